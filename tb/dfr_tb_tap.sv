// IEEE 1149.1 TAP master
module dfr_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int IR_W = 4;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 1'b0, unused);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_state();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(1'b0);
  endtask

  // Shift from Run-Test/Idle and back to it; the first bit in is bit 0. With pause_at above 0
  // the shift leaves after that many bits through Exit1 to Pause, stays there for two more
  // cycles and goes on through Exit2.
  task automatic shift(input bit instruction, input int length, input int pause_at, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    bit sampled;
    bit leave;
    data_out = '0;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < length; k++) begin
      leave = (k == length - 1) || (k == pause_at - 1);
      step(leave, data_in[k], sampled);
      data_out[k] = sampled;
      if (leave && k < length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(input logic [IR_W-1:0] code, output logic [IR_W-1:0] captured);
    logic [63:0] out;
    shift(1'b1, IR_W, 0, 64'(code), out);
    captured = out[IR_W-1:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, 0, data_in, data_out);
  endtask

  task automatic shift_ir_paused(input logic [IR_W-1:0] code, input int pause_at, output logic [IR_W-1:0] captured);
    logic [63:0] out;
    shift(1'b1, IR_W, pause_at, 64'(code), out);
    captured = out[IR_W-1:0];
  endtask

  task automatic shift_dr_paused(input int length, input int pause_at, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    shift(1'b0, length, pause_at, data_in, data_out);
  endtask

endmodule
