// Way partition held in shift, for the SRAM enable proof

module way_shift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  input  logic        acc_even_men,
  input  logic        acc_even_wen,
  input  logic [8:0]  acc_even_addr,
  input  logic [63:0] acc_even_wdata,
  input  logic        acc_odd_men,
  input  logic        acc_odd_wen,
  input  logic [8:0]  acc_odd_addr,
  input  logic [63:0] acc_odd_wdata,
  input  logic [2:0]  acc_inj_en,
  input  logic [6:0]  acc_inj_pos0,
  input  logic [6:0]  acc_inj_pos1,
  input  logic [6:0]  acc_inj_pos2,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic [55:0] ft_o2s_in,
  input  logic [35:0] ft_s2o_in
);

  logic [1:0]  scan_out;
  logic [63:0] rd_even_data;
  logic [63:0] rd_odd_data;
  logic        rd_even_nz;
  logic        rd_even_ue;
  logic        rd_odd_nz;
  logic        rd_odd_ue;
  logic [63:0] rd_corr_data;
  logic        rd_corr_ue;
  logic [3:0]  bist_fail;
  logic [55:0] ft_o2s_out;
  logic [35:0] ft_s2o_out;

  l1d_way dut (.*);

  // Shift as the tester holds it, every other input free in every cycle
  always_comb begin
    assume (test_mode);
    assume (scan_en);
  end

endmodule
