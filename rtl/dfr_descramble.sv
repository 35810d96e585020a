// Physical-layer descrambler of the carrier pipeline.
// Four 18-bit registers produce the DVB-S2 Gold sequence (x and y at index i,
// and again at i+131072); they restart from the working seeds at each frame's
// first data symbol and step on every data and pilot symbol. The rotation
// index R selects an exact rotation of the symbol by -R*90 degrees, applied in
// the single register stage of the unit.
module dfr_descramble
  import dfr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fc_valid,
  input  logic [SYM_W-1:0]  fc_i,
  input  logic [SYM_W-1:0]  fc_q,
  input  logic [1:0]        fc_tag,
  input  logic              fc_first,
  input  logic              fc_last,
  input  frame_info_t       fc_info,

  input  logic [17:0]       cfg_seed_a,
  input  logic [17:0]       cfg_seed_b,

  output logic              ds_valid,
  output logic [SYM_W-1:0]  ds_i,
  output logic [SYM_W-1:0]  ds_q,
  output logic [1:0]        ds_tag,
  output logic              ds_first,
  output logic              ds_last,
  output frame_info_t       ds_info
);

  // y start states at index 0 and 131072
  localparam logic [17:0] Y_START_A = 18'h3FFFF;
  localparam logic [17:0] Y_START_B = 18'h2FAA8;

  function automatic logic [17:0] step_x(input logic [17:0] state);
    step_x = {state[7] ^ state[0], state[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] state);
    step_y = {state[10] ^ state[7] ^ state[5] ^ state[0], state[17:1]};
  endfunction

  // Saturating negation keeps the rotation inside -128..127
  function automatic logic [SYM_W-1:0] negate(input logic [SYM_W-1:0] value);
    if (value == 8'h80) begin
      negate = 8'h7F;
    end else begin
      negate = -value;
    end
  endfunction

  logic [17:0] x_a;
  logic [17:0] x_b;
  logic [17:0] y_a;
  logic [17:0] y_b;
  logic [17:0] cur_x_a;
  logic [17:0] cur_x_b;
  logic [17:0] cur_y_a;
  logic [17:0] cur_y_b;
  logic        start;
  logic        step;
  logic [1:0]  rotation;
  logic [SYM_W-1:0] rot_i;
  logic [SYM_W-1:0] rot_q;
  logic        gen_clk;
  logic        sym_clk;
  logic        info_clk;

  // Generator state for this symbol
  assign start = fc_valid & fc_first;
  assign step  = fc_valid & fc_tag[1];

  assign cur_x_a = start ? cfg_seed_a : x_a;
  assign cur_x_b = start ? cfg_seed_b : x_b;
  assign cur_y_a = start ? Y_START_A : y_a;
  assign cur_y_b = start ? Y_START_B : y_b;

  assign rotation = {cur_x_b[0] ^ cur_y_b[0], cur_x_a[0] ^ cur_y_a[0]};

  dfr_clock_gate u_gen_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (gen_clk)
  );

  always_ff @(posedge gen_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_a <= '0;
      x_b <= '0;
      y_a <= '0;
      y_b <= '0;
    end else begin
      x_a <= step_x(cur_x_a);
      x_b <= step_x(cur_x_b);
      y_a <= step_y(cur_y_a);
      y_b <= step_y(cur_y_b);
    end
  end

  // Rotation by -R*90 degrees, header and idle symbols untouched
  always_comb begin
    rot_i = fc_i;
    rot_q = fc_q;
    if (fc_tag[1]) begin
      case (rotation)
        2'd1: begin
          rot_i = fc_q;
          rot_q = negate(fc_i);
        end
        2'd2: begin
          rot_i = negate(fc_i);
          rot_q = negate(fc_q);
        end
        2'd3: begin
          rot_i = negate(fc_q);
          rot_q = fc_i;
        end
        default: begin
          rot_i = fc_i;
          rot_q = fc_q;
        end
      endcase
    end
  end

  // Output stage
  dfr_clock_gate u_sym_gate (
    .clk     (clk),
    .enable  (fc_valid),
    .scan_en (scan_en),
    .gclk    (sym_clk)
  );

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_i   <= '0;
      ds_q   <= '0;
      ds_tag <= '0;
    end else begin
      ds_i   <= rot_i;
      ds_q   <= rot_q;
      ds_tag <= fc_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_first <= 1'b0;
      ds_last  <= 1'b0;
    end else begin
      ds_valid <= fc_valid;
      ds_first <= start;
      ds_last  <= fc_valid & fc_last;
    end
  end

  // Frame info held from the first data symbol
  dfr_clock_gate u_info_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_info <= '0;
    end else begin
      ds_info <= fc_info;
    end
  end

endmodule
