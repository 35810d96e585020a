// Reset synchronizer: asynchronous assertion, release after two clock edges
module dfr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_n <= meta;
    end
  end

  // Scan modes take the reset straight from its port. An OR rather than a multiplexer keeps the
  // output high while scan_mode changes with both inputs high.
  assign rst_out_n = sync_n | (scan_mode & rst_in_n);

endmodule
