// AHB-Lite slave for the deframer registers
//
// Every word access is handed to the register bridge and held in wait states until the core
// answers. Other sizes, and accesses while the core is in reset, get the two-cycle ERROR response.
// An access waiting as the core resets ends with ERROR, or OKAY if the core had answered it first.
module dfr_ahb_slave
  import dfr_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // HTRANS[0] only tells SEQ from NONSEQ, and BUSY from IDLE, which this slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // No register holds more than REG_DATA_W bits, so the upper write data is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register bridge
  output logic        bus_start,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [REG_DATA_W-1:0] bus_wdata,
  input  logic        bus_idle,
  input  logic        bus_done,
  input  logic        bus_core_ready,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    READY,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  state_t state;
  state_t state_next;

  // Address phase
  // A misaligned word access is answered like a wrong size.
  logic accept;
  logic size_ok;

  assign accept  = ahb_hreadyout & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'b00);

  logic       addr_clk;
  logic       write_q;
  logic [9:0] addr_q;

  dfr_clock_gate u_addr_gate (
    .clk     (hclk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
    end else begin
      write_q <= ahb_hwrite;
      addr_q  <= ahb_haddr[11:2];
    end
  end

  // Transfer state
  always_comb begin
    state_next = state;
    case (state)
      READY,
      ERROR_LAST: begin
        if (!accept) begin
          state_next = READY;
        end else if (size_ok && bus_core_ready) begin
          state_next = LAUNCH;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      LAUNCH: begin
        if (!bus_core_ready) begin
          state_next = ERROR_FIRST;
        end else if (bus_idle) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!bus_core_ready) begin
          state_next = ERROR_FIRST;
        end else if (bus_done) begin
          state_next = READY;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= READY;
    end else begin
      state <= state_next;
    end
  end

  // Launch into the bridge
  // HWDATA is held by the master through the wait states, so it can be taken in any LAUNCH cycle.
  assign bus_start = (state == LAUNCH) & bus_core_ready & bus_idle;
  assign bus_write = write_q;
  assign bus_addr  = addr_q;
  assign bus_wdata = ahb_hwdata[REG_DATA_W-1:0];

  // Response
  logic read_done;

  assign read_done = (state == WAIT) & bus_core_ready & bus_done & ~write_q;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      ahb_hreadyout <= (state_next == READY) | (state_next == ERROR_LAST);
      ahb_hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      ahb_hrdata    <= read_done ? bus_rdata : 32'd0;
    end
  end

endmodule
