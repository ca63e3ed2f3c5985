// Checker bound into every SRAM macro of a shift-mode proof

module sram_idle (
  input logic A_MEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN
);

  // A macro with both enables low and its BIST port deselected takes no access
  always_comb begin
    assert (!A_MEN);
    assert (!A_BIST_EN);
    assert (!A_BIST_MEN);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_idle u_idle (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_idle u_idle (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_idle u_idle (.*);
