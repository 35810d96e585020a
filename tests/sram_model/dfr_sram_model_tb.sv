// Lockstep of the testbench's SRAM model with the kit's functional model, on random accesses

module dfr_sram_model_tb;

  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        men, wen, ren, bist_en, bist_men, bist_wen, bist_ren;
  logic [10:0] addr, bist_addr;
  logic [63:0] din, bm, bist_din, bist_bm;
  logic [63:0] kit_dout, model_dout;
  int          errors = 0;
  int          compared = 0;
  int          known = 0;

  always #5 clk = ~clk;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(11)) u_kit (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DLY(1'b1), .A_DIN(din),
    .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_model (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DLY(1'b1), .A_DIN(din),
    .A_DOUT(model_dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // Most accesses fall on 32 words, so reads meet earlier writes often
  function automatic logic [10:0] pick_address();
    return ($urandom_range(0, 7) == 0) ? 11'($urandom) : {6'd0, 5'($urandom)};
  endfunction

  function automatic logic [63:0] pick_mask();
    case ($urandom_range(0, 3))
      0:       return '0;
      1:       return {$urandom, $urandom};
      default: return '1;
    endcase
  endfunction

  // Inputs change on the falling edge, and the outputs are compared before it
  initial begin
    {men, wen, ren, bist_en, bist_men, bist_wen, bist_ren} = '0;
    {addr, bist_addr, din, bm, bist_din, bist_bm} = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (kit_dout !== model_dout) begin
        errors++;
        if (errors <= 10)
          $display("FAIL cycle %0d: kit %h, model %h", cycle, kit_dout, model_dout);
      end
      compared++;
      if (!$isunknown(kit_dout))
        known++;
      if ($urandom_range(0, 63) == 0)
        bist_en = ~bist_en;
      men       = $urandom_range(0, 7) != 0;
      wen       = $urandom_range(0, 2) == 0;
      ren       = $urandom_range(0, 1) == 0;
      addr      = pick_address();
      din       = {$urandom, $urandom};
      bm        = pick_mask();
      bist_men  = $urandom_range(0, 7) != 0;
      bist_wen  = $urandom_range(0, 2) == 0;
      bist_ren  = $urandom_range(0, 1) == 0;
      bist_addr = pick_address();
      bist_din  = {$urandom, $urandom};
      bist_bm   = pick_mask();
    end
    if (errors == 0)
      $display("sram model lockstep: passed, %0d cycles compared, %0d of them with known data", compared, known);
    else
      $display("FAIL sram model lockstep: %0d of %0d cycles differ", errors, compared);
    $finish;
  end

endmodule
