// Carrier input driver
module dfr_tb_source
  import dfr_pkg::*;
  import dfr_tb_pkg::*;
(
  input  logic             clk,
  output logic             valid,
  output logic [SYM_W-1:0] sym_i,
  output logic [SYM_W-1:0] sym_q
);

  dfr_tb_stream stream;

  initial begin
    valid = 1'b0;
    sym_i = '0;
    sym_q = '0;
  end

  // Driven with nonblocking assignments, so the top samples the new symbol at the next edge.
  // A delayed drive would cost the simulator a time step of its own in every cycle.
  always @(posedge clk) begin
    byte next_i;
    byte next_q;
    bit  sending;
    sending = 1'b0;
    if (stream != null)
      sending = stream.next(next_i, next_q);
    valid <= sending;
    if (sending) begin
      sym_i <= next_i;
      sym_q <= next_q;
    end
  end

endmodule
