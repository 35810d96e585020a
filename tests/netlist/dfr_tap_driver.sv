// TAP master that clocks tck only while it has work, so tck is still between calls
module dfr_tap_driver #(
  parameter real PERIOD_NS = 50.0
)(
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG     = 4'h2;
  localparam logic [3:0] IR_MBIST_RUN    = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  initial begin
    tck    = 1'b0;
    trst_n = 1'b1;
    tms    = 1'b0;
    tdi    = 1'b0;
  end

  // One tck cycle: TMS and TDI set while tck is low, TDO sampled just before the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(PERIOD_NS / 4);
    sampled = tdo;
    #(PERIOD_NS / 4);
    tck = 1'b1;
    #(PERIOD_NS / 2);
    tck = 1'b0;
  endtask

  task automatic move(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(1'b0);
  endtask

  // trst_n for four cycles, then five TMS ones, of which the first two are ignored after the
  // reset, and Run-Test/Idle
  task automatic reset();
    trst_n = 1'b0;
    repeat (4) move(1'b1);
    trst_n = 1'b1;
    repeat (5) move(1'b1);
    move(1'b0);
    tms = 1'b0;
  endtask

  // Shift from Run-Test/Idle and back to it, bit 0 first
  task automatic shift(input logic instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, data_in[k], sampled);
      data_out[k] = sampled;
    end
    move(1'b1);
    move(1'b0);
    tms = 1'b0;
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // SCAN_CFG write, returning the value that the register held before
  task automatic write_scan_mode(input logic value, output logic previous);
    logic [3:0]  captured;
    logic [63:0] out;
    shift_ir(IR_SCAN_CFG, captured);
    shift_dr(1, 64'(value), out);
    previous = out[0];
  endtask

endmodule
