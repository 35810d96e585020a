// Watch on the SRAM enables of one partition while its scan_mode is set
module dfr_sram_enable_probe #(
  parameter int BANKS = 4
)(
  input logic             scan_mode,
  input logic [BANKS-1:0] men,
  input logic [BANKS-1:0] bist_men,
  input logic [BANKS-1:0] bist_en
);

  int samples = 0;
  int violations = 0;

  // Sampled every nanosecond, half a nanosecond off the clock edges, so that the zero-delay
  // netlist has settled and no delta-cycle glitch is counted
  initial begin
    #0.5;
    forever begin
      if (scan_mode === 1'b1) begin
        samples++;
        if ({men, bist_men, bist_en} !== '0) begin
          violations++;
          if (violations <= 5) begin
            $display("%t %m: SRAM enable not low in scan mode: A_MEN %b A_BIST_MEN %b A_BIST_EN %b", $realtime,
                     men, bist_men, bist_en);
          end
        end
      end
      #1;
    end
  end

endmodule

// Every partition instance, at either level, gets one probe on its four banks
bind dfr_carrier dfr_sram_enable_probe u_sram_enable_probe (
  .scan_mode (scan_mode),
  .men       ({\u_buf.g_bank[3].u_sram.u_macro .A_MEN, \u_buf.g_bank[2].u_sram.u_macro .A_MEN,
               \u_buf.g_bank[1].u_sram.u_macro .A_MEN, \u_buf.g_bank[0].u_sram.u_macro .A_MEN}),
  .bist_men  ({\u_buf.g_bank[3].u_sram.u_macro .A_BIST_MEN, \u_buf.g_bank[2].u_sram.u_macro .A_BIST_MEN,
               \u_buf.g_bank[1].u_sram.u_macro .A_BIST_MEN, \u_buf.g_bank[0].u_sram.u_macro .A_BIST_MEN}),
  .bist_en   ({\u_buf.g_bank[3].u_sram.u_macro .A_BIST_EN, \u_buf.g_bank[2].u_sram.u_macro .A_BIST_EN,
               \u_buf.g_bank[1].u_sram.u_macro .A_BIST_EN, \u_buf.g_bank[0].u_sram.u_macro .A_BIST_EN})
);
