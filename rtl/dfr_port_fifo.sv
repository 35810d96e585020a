// Decoder port FIFO: output register in front of a ring of storage entries.
// The output register drives the port; it reloads from the oldest stored word,
// or straight from the input when nothing is stored, so a word reaches an empty
// port one cycle after it arrives. DEPTH counts the output register too.
module dfr_port_fifo
  import dfr_pkg::*;
#(
  parameter int DEPTH = PORT_FIFO_DEPTH
)(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Input from the crossbar
  input  logic              in_valid,
  input  logic [WORD_W-1:0] in_data,
  input  logic              in_last,

  // Port
  output logic              out_valid,
  output logic [WORD_W-1:0] out_data,
  output logic              out_last,
  input  logic              out_ready
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int AW      = $clog2(ENTRIES);
  localparam int NW      = $clog2(ENTRIES + 1);

  logic [AW-1:0] write_ptr;
  logic [AW-1:0] read_ptr;
  logic [NW-1:0] stored;
  logic [WORD_W:0] entry [ENTRIES];

  // Output register load
  logic stored_none;
  logic load;
  logic take_stored;
  logic bypass;
  logic write;

  assign stored_none = stored == NW'(0);
  assign load = !out_valid || out_ready;
  assign take_stored = load && !stored_none;
  assign bypass = load && stored_none && in_valid;
  assign write = in_valid && !bypass;

  // Ring pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == AW'(ENTRIES - 1)) ? '0 : write_ptr + AW'(1);
      end
      if (take_stored) begin
        read_ptr <= (read_ptr == AW'(ENTRIES - 1)) ? '0 : read_ptr + AW'(1);
      end
      if (write && !take_stored) begin
        stored <= stored + NW'(1);
      end else if (take_stored && !write) begin
        stored <= stored - NW'(1);
      end
    end
  end

  // Storage entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic            entry_clk;
    logic [WORD_W:0] word;

    dfr_clock_gate u_cg (
      .clk     (clk),
      .enable  (write && write_ptr == AW'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {in_last, in_data};
      end
    end

    assign entry[e] = word;
  end

  // Output register
  logic [WORD_W:0] oldest;
  logic [WORD_W:0] head_word;
  logic            out_clk;

  // AND-OR select over the real entries, so no pointer value past the ring
  // reaches the logic.
  always_comb begin
    oldest = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_ptr == AW'(e)) begin
        oldest = oldest | entry[e];
      end
    end
  end

  assign head_word = stored_none ? {in_last, in_data} : oldest;

  dfr_clock_gate u_out_cg (
    .clk     (clk),
    .enable  (take_stored || bypass),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      {out_last, out_data} <= head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= !stored_none || in_valid;
    end
  end

  // Overflow check
  // The assertions read rst_n only to stay quiet during reset, so the warning is waived.
  // verilator lint_off SYNCASYNCNET
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && stored == NW'(ENTRIES)));
  // verilator lint_on SYNCASYNCNET

endmodule
