// Register access crossing from hclk into clk
//
// A four-phase request and acknowledge carries one register access at a time from the AHB slave
// into the core. The fabric end holds address and data stable while its request is open. The core
// end serves a request only after it has seen the request low since its own reset, so a request
// raised before a core reset is never served after it, and the fabric end ends its transfer when
// the synchronized core_ready flag drops. A fabric reset reaches the core end as a synchronized
// flag that clears the acknowledge and blocks new strobes.
module dfr_reg_bridge
  import dfr_pkg::*;
(
  // Fabric end
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        h_start,
  input  logic        h_write,
  input  logic [9:0]  h_addr,
  input  logic [REG_DATA_W-1:0] h_wdata,
  output logic        h_idle,
  output logic        h_done,
  output logic        h_core_ready,
  output logic [31:0] h_rdata,

  // Core end
  input  logic        clk,
  input  logic        rst_n,
  output logic        c_strobe,
  output logic        c_write,
  output logic [9:0]  c_addr,
  output logic [REG_DATA_W-1:0] c_wdata,
  input  logic        c_done,
  input  logic [31:0] c_rdata
);

  logic req_h;
  logic ack_h;
  logic req_c;
  logic ack_c;
  logic ready_c;
  logic fabric_up_c;

  // Fabric end: flags from the core
  dfr_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack_c),
    .q     (ack_h)
  );

  // Resets to 1, so that the first access after a fabric reset is not refused while the flag
  // is still on its way. If the core is in fact down, the flag falls two edges later and the
  // open request is dropped.
  dfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ready_c),
    .q     (h_core_ready)
  );

  // Fabric end: out of reset, the flag that the core end synchronizes
  logic fabric_up_h;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fabric_up_h <= 1'b0;
    end else begin
      fabric_up_h <= 1'b1;
    end
  end

  // Fabric end: request
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      req_h <= 1'b0;
    end else if (!h_core_ready) begin
      req_h <= 1'b0;
    end else if (h_start) begin
      req_h <= 1'b1;
    end else if (ack_h) begin
      req_h <= 1'b0;
    end
  end

  assign h_idle = ~req_h & ~ack_h;
  assign h_done = req_h & ack_h;

  // Holding registers
  // No reset: a fabric reset while the core end is taking an access must not change the address
  // or data under it. They load only at h_start, which the slave raises only with the handshake
  // at rest.
  logic        hold_clk;
  logic        write_hold;
  logic [9:0]  addr_hold;
  logic [REG_DATA_W-1:0] wdata_hold;

  dfr_clock_gate u_hold_gate (
    .clk     (hclk),
    .enable  (h_start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= h_write;
    addr_hold  <= h_addr;
    wdata_hold <= h_wdata;
  end

  assign c_write = write_hold;
  assign c_addr  = addr_hold;
  assign c_wdata = wdata_hold;

  // Read data stays in the register file's output register, which changes only when an access
  // completes, so it is stable while the acknowledge crosses.
  assign h_rdata = c_rdata;

  // Core end: flags from the fabric
  // The request synchronizer resets to 1, so that ready_c waits for a real low sample of req_h.
  dfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_h),
    .q     (req_c)
  );

  dfr_sync u_fabric_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_up_h),
    .q     (fabric_up_c)
  );

  // Core end: handshake
  logic busy_c;
  logic live_c;

  assign c_strobe = req_c & ready_c & fabric_up_c & ~busy_c & ~ack_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_c <= 1'b0;
    end else if (!req_c) begin
      ready_c <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_c <= 1'b0;
    end else if (c_strobe) begin
      busy_c <= 1'b1;
    end else if (c_done) begin
      busy_c <= 1'b0;
    end
  end

  // An access still open in the register file when the fabric resets completes there, but its
  // answer must not acknowledge a later request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_c <= 1'b0;
    end else if (c_strobe) begin
      live_c <= 1'b1;
    end else if (c_done || !fabric_up_c) begin
      live_c <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_c <= 1'b0;
    end else if (!fabric_up_c || !req_c) begin
      ack_c <= 1'b0;
    end else if (c_done && live_c) begin
      ack_c <= 1'b1;
    end
  end

endmodule
