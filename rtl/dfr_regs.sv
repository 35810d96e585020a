// Top register file and the four carrier register windows
//
// A strobe from the register bridge reads or writes a top register at once, or starts one request
// on the addressed carrier's reg_ bus and waits for its acknowledge. Either way done pulses once,
// with the read data in rdata, which then holds until the next access completes.
module dfr_regs
  import dfr_pkg::*;
#(
  parameter logic [31:0] ID_CODE = 32'h1DF40001
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Access from the bridge
  input  logic                      strobe,
  input  logic                      write,
  input  logic [9:0]                addr,
  input  logic [REG_DATA_W-1:0]     wdata,
  output logic                      done,
  output logic [31:0]               rdata,

  // Carrier register buses
  output logic [CARRIERS-1:0]       reg_req,
  output logic                      reg_we,
  output logic [5:0]                reg_addr,
  output logic [REG_DATA_W-1:0]     reg_wdata,
  input  logic [CARRIERS-1:0]       reg_ack,
  input  logic [CARRIERS-1:0][31:0] reg_rdata,

  // Top status and control
  output logic                      dispatch_enable,
  input  logic [CARRIERS-1:0][5:0]  held,
  input  logic [PORTS-1:0]          port_done,
  input  logic [23:0]               bist_status
);

  // Word indexes in the top page
  localparam logic [5:0] IDX_ID           = 6'h00;
  localparam logic [5:0] IDX_TOP_CTRL     = 6'h01;
  localparam logic [5:0] IDX_QUEUE_STATUS = 6'h02;
  localparam logic [5:0] IDX_PORT0_FRAMES = 6'h03;
  localparam logic [5:0] IDX_BIST_STATUS  = 6'h06;

  // Decode
  logic [3:0] page;
  logic [5:0] index;
  logic       top_access;
  logic       carrier_access;
  logic [1:0] carrier;

  assign page           = addr[9:6];
  assign index          = addr[5:0];
  assign top_access     = strobe & (page == 4'd0);
  assign carrier_access = strobe & (page >= 4'd1) & (page <= 4'd4);
  assign carrier        = 2'(page - 4'd1);

  // Local accesses answer in the next cycle, unmapped pages included
  logic local_access;

  assign local_access = strobe & ~carrier_access;

  // TOP_CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_enable <= 1'b1;
    end else if (top_access && write && index == IDX_TOP_CTRL) begin
      dispatch_enable <= wdata[0];
    end
  end

  // Frame counters
  logic [PORTS-1:0][15:0] frames;

  for (genvar p = 0; p < PORTS; p++) begin : g_frames
    logic clear;
    logic count_clk;

    assign clear = top_access & write & (index == IDX_PORT0_FRAMES + 6'(p));

    dfr_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (clear | port_done[p]),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    // A frame finished in the clearing cycle is kept, as in the carriers' counters
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        frames[p] <= '0;
      end else if (clear) begin
        frames[p] <= 16'(port_done[p]);
      end else begin
        frames[p] <= frames[p] + 16'd1;
      end
    end
  end

  // Top read mux
  logic [31:0] top_value;

  always_comb begin
    case (index)
      IDX_ID: begin
        top_value = ID_CODE;
      end
      IDX_TOP_CTRL: begin
        top_value = {31'd0, dispatch_enable};
      end
      IDX_QUEUE_STATUS: begin
        top_value = {2'd0, held[3], 2'd0, held[2], 2'd0, held[1], 2'd0, held[0]};
      end
      IDX_PORT0_FRAMES: begin
        top_value = {16'd0, frames[0]};
      end
      IDX_PORT0_FRAMES + 6'd1: begin
        top_value = {16'd0, frames[1]};
      end
      IDX_PORT0_FRAMES + 6'd2: begin
        top_value = {16'd0, frames[2]};
      end
      IDX_BIST_STATUS: begin
        top_value = {8'd0, bist_status};
      end
      default: begin
        top_value = 32'd0;
      end
    endcase
  end

  // Carrier request
  logic       pending;
  logic [1:0] pending_carrier;
  logic       pending_ack;

  assign pending_ack = pending & reg_ack[pending_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= '0;
    end else begin
      reg_req <= carrier_access ? (CARRIERS'(1) << carrier) : '0;
    end
  end

  logic request_clk;

  dfr_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (carrier_access),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_we          <= 1'b0;
      reg_addr        <= '0;
      reg_wdata       <= '0;
      pending_carrier <= '0;
    end else begin
      reg_we          <= write;
      reg_addr        <= index;
      reg_wdata       <= wdata;
      pending_carrier <= carrier;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (carrier_access) begin
      pending <= 1'b1;
    end else if (pending_ack) begin
      pending <= 1'b0;
    end
  end

  // Answer
  logic read_load;
  logic read_clk;

  assign read_load = (local_access & ~write) | (pending_ack & ~reg_we);

  dfr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // No reset: the fabric end may take the data of a completed read in the cycles after a core
  // reset begins, before the synchronized core_ready flag has reached it.
  always_ff @(posedge read_clk) begin
    if (pending_ack) begin
      rdata <= reg_rdata[pending_carrier];
    end else if (top_access) begin
      rdata <= top_value;
    end else begin
      rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= local_access | pending_ack;
    end
  end

endmodule
