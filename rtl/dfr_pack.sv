// Data symbol packer: gain, rounding to 6-bit I/Q and five symbols per word.
// The first stage scales each data symbol by the frame's Q2.6 gain and rounds
// half away from zero; the second saturates to 6 bits and writes the symbol
// into its field of the word register. The word leaves when its fifth field
// is written.
module dfr_pack
  import dfr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ds_valid,
  input  logic [SYM_W-1:0]  ds_i,
  input  logic [SYM_W-1:0]  ds_q,
  input  logic [1:0]        ds_tag,
  input  logic              ds_first,
  input  logic              ds_last,
  input  frame_info_t       ds_info,

  output logic              pk_valid,
  output logic [WORD_W-1:0] pk_data,
  output logic              pk_first,
  output logic              pk_last,
  output frame_info_t       pk_info
);

  localparam int FIELD_W = 2 * OUT_W;

  function automatic logic [OUT_W-1:0] saturate(input logic [8:0] value);
    if ($signed(value) > 9'sd31) begin
      saturate = 6'h1F;
    end else if ($signed(value) < -9'sd32) begin
      saturate = 6'h20;
    end else begin
      saturate = value[OUT_W-1:0];
    end
  endfunction

  logic       keep;
  logic signed [8:0]  gain_signed;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  // Bits 7:0 of the rounded products are the fraction dropped by the scaling
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       scaled_keep;
  logic       scaled_first;
  logic       scaled_last;
  logic [8:0] scaled_i;
  logic [8:0] scaled_q;
  logic       scale_clk;
  logic [2:0] count;
  logic [2:0] field;
  logic       word_done;
  logic       word_has_first;
  logic [SYM_PER_WORD-1:0] field_clk;
  logic [SYM_PER_WORD-1:0][FIELD_W-1:0] fields;

  // Scale and round half away from zero
  assign keep = ds_valid & (ds_tag == 2'd2);

  assign gain_signed = {1'b0, ds_info.gain};
  assign product_i   = $signed(ds_i) * gain_signed;
  assign product_q   = $signed(ds_q) * gain_signed;
  assign rounded_i   = product_i + 17'sd127 + 17'(!product_i[16]);
  assign rounded_q   = product_q + 17'sd127 + 17'(!product_q[16]);

  dfr_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= rounded_i[16:8];
      scaled_q <= rounded_q[16:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_keep  <= 1'b0;
      scaled_first <= 1'b0;
      scaled_last  <= 1'b0;
    end else begin
      scaled_keep  <= keep;
      scaled_first <= keep & ds_first;
      scaled_last  <= keep & ds_last;
    end
  end

  // Field selection, restarted by the frame's first symbol
  assign field     = scaled_first ? 3'd0 : count;
  assign word_done = scaled_keep & (field == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count          <= '0;
      word_has_first <= 1'b0;
    end else if (scaled_keep) begin
      count          <= word_done ? 3'd0 : field + 3'd1;
      word_has_first <= scaled_first | (word_has_first & ~word_done);
    end
  end

  // Word register
  for (genvar k = 0; k < SYM_PER_WORD; k++) begin : g_field
    dfr_clock_gate u_field_gate (
      .clk     (clk),
      .enable  (scaled_keep & (field == 3'(k))),
      .scan_en (scan_en),
      .gclk    (field_clk[k])
    );

    logic [FIELD_W-1:0] field_value;

    always_ff @(posedge field_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        field_value <= '0;
      end else begin
        field_value <= {saturate(scaled_q), saturate(scaled_i)};
      end
    end

    assign fields[k] = field_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_first <= 1'b0;
      pk_last  <= 1'b0;
    end else begin
      pk_valid <= word_done;
      pk_first <= word_done & word_has_first;
      pk_last  <= word_done & scaled_last;
    end
  end

  assign pk_data = {{(WORD_W - SYM_PER_WORD * FIELD_W){1'b0}}, fields};
  assign pk_info = ds_info;

endmodule
