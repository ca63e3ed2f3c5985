// One way of the data array, with its even and odd word banks (each a 512x64
// data SRAM and a 512x16 check SRAM) and the DEC-TED code around them. Writes are
// encoded on the unregistered request path. Reads are registered at the SRAM
// pins, both banks' syndrome flags leave unregistered in that cycle, and the
// selected bank's word runs through the locator and the Chien search to a
// corrected word three edges after the pin register.
module l1d_way
  import l1d_ecc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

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

  output logic [63:0] rd_even_data,
  output logic [63:0] rd_odd_data,
  output logic        rd_even_nz,
  output logic        rd_even_ue,
  output logic        rd_odd_nz,
  output logic        rd_odd_ue,
  output logic [63:0] rd_corr_data,
  output logic        rd_corr_ue,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  input  logic [55:0] ft_o2s_in,
  output logic [55:0] ft_o2s_out,
  input  logic [35:0] ft_s2o_in,
  output logic [35:0] ft_s2o_out
);

  logic [78:0] inject_flip;

  logic [14:0] even_check;
  logic [14:0] odd_check;
  logic [78:0] even_write_word;
  logic [78:0] odd_write_word;

  logic        even_men;
  logic        odd_men;
  logic        sram_bist_en;
  logic        sram_bist_men;

  logic [63:0] even_data_dout;
  logic [15:0] even_check_dout;
  logic [63:0] odd_data_dout;
  logic [15:0] odd_check_dout;
  logic [63:0] even_data_bist_din;
  logic [15:0] even_check_bist_din;
  logic [63:0] odd_data_bist_din;
  logic [15:0] odd_check_bist_din;

  logic        even_read_issue;
  logic        odd_read_issue;
  logic        even_read;
  logic        odd_read;
  logic [63:0] even_data_q;
  logic [15:0] even_check_q;
  logic [63:0] odd_data_q;
  logic [15:0] odd_check_q;

  logic [6:0]  even_s1;
  logic [6:0]  even_s3;
  logic [6:0]  even_cube_diff;
  logic        even_parity;
  logic        even_nz;
  logic        even_ue;
  logic [6:0]  odd_s1;
  logic [6:0]  odd_s3;
  logic [6:0]  odd_cube_diff;
  logic        odd_parity;
  logic        odd_nz;
  logic        odd_ue;

  logic        select_even;
  logic [63:0] sel_data;
  logic [6:0]  sel_s1;
  logic [6:0]  sel_cube_diff;
  logic        sel_ue;

  logic [6:0]  coef_s1;
  logic [6:0]  coef_d;
  logic        expect_one;
  logic        expect_two;
  logic [63:0] loc_data;
  logic [6:0]  loc_s1;
  logic [6:0]  loc_d;
  logic        loc_expect_one;
  logic        loc_expect_two;
  logic        loc_ue;

  logic [63:0] corrected;
  logic        corrected_ue;

  // Error injection, positions 79 to 127 flip nothing
  for (genvar position = 0; position < DATA_WORD_BITS; position++) begin : g_inject
    assign inject_flip[position] = (acc_inj_en[0] & (acc_inj_pos0 == 7'(position)))
                                 | (acc_inj_en[1] & (acc_inj_pos1 == 7'(position)))
                                 | (acc_inj_en[2] & (acc_inj_pos2 == 7'(position)));
  end

  // Write encoders
  l1d_ecc_data_encode u_even_encode (
    .data  (acc_even_wdata),
    .check (even_check)
  );

  l1d_ecc_data_encode u_odd_encode (
    .data  (acc_odd_wdata),
    .check (odd_check)
  );

  assign even_write_word = {even_check, acc_even_wdata} ^ inject_flip;
  assign odd_write_word = {odd_check, acc_odd_wdata} ^ inject_flip;

  // SRAM enables, off in shift
  assign even_men = acc_even_men & ~scan_en;
  assign odd_men = acc_odd_men & ~scan_en;
  assign sram_bist_en = bist_en & ~test_mode;
  assign sram_bist_men = bist_men & ~scan_en;

  // Even bank
  l1d_sram_512x64 u_even_data (
    .clk       (clk),
    .men       (even_men),
    .wen       (acc_even_wen),
    .ren       (~acc_even_wen),
    .addr      (acc_even_addr),
    .din       (even_write_word[63:0]),
    .dout      (even_data_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (even_data_bist_din)
  );

  l1d_sram_512x16 u_even_check (
    .clk       (clk),
    .men       (even_men),
    .wen       (acc_even_wen),
    .ren       (~acc_even_wen),
    .addr      (acc_even_addr),
    .din       ({1'b0, even_write_word[78:64]}),
    .dout      (even_check_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (even_check_bist_din)
  );

  // Odd bank
  l1d_sram_512x64 u_odd_data (
    .clk       (clk),
    .men       (odd_men),
    .wen       (acc_odd_wen),
    .ren       (~acc_odd_wen),
    .addr      (acc_odd_addr),
    .din       (odd_write_word[63:0]),
    .dout      (odd_data_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (odd_data_bist_din)
  );

  l1d_sram_512x16 u_odd_check (
    .clk       (clk),
    .men       (odd_men),
    .wen       (acc_odd_wen),
    .ren       (~acc_odd_wen),
    .addr      (acc_odd_addr),
    .din       ({1'b0, odd_write_word[78:64]}),
    .dout      (odd_check_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (odd_check_bist_din)
  );

  // Bank read bits, aligned with the pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read_issue <= 1'b0;
      odd_read_issue <= 1'b0;
      even_read <= 1'b0;
      odd_read <= 1'b0;
    end else begin
      even_read_issue <= even_men & ~acc_even_wen;
      odd_read_issue <= odd_men & ~acc_odd_wen;
      even_read <= even_read_issue;
      odd_read <= odd_read_issue;
    end
  end

  // Pin registers. The SRAMs are disabled in shift and hold an unknown word
  // in capture, so the registers load zero in test mode.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      even_data_q <= '0;
      even_check_q <= '0;
      odd_data_q <= '0;
      odd_check_q <= '0;
    end else begin
      even_data_q <= even_data_dout;
      even_check_q <= even_check_dout;
      odd_data_q <= odd_data_dout;
      odd_check_q <= odd_check_dout;
    end
  end

  assign rd_even_data = even_data_q;
  assign rd_odd_data = odd_data_q;

  // Syndromes and flags, unregistered to the spine
  l1d_ecc_data_syndrome u_even_syndrome (
    .word      ({even_check_q[14:0], even_data_q}),
    .s1        (even_s1),
    .s3        (even_s3),
    .cube_diff (even_cube_diff),
    .parity    (even_parity),
    .nz        (even_nz),
    .ue        (even_ue)
  );

  l1d_ecc_data_syndrome u_odd_syndrome (
    .word      ({odd_check_q[14:0], odd_data_q}),
    .s1        (odd_s1),
    .s3        (odd_s3),
    .cube_diff (odd_cube_diff),
    .parity    (odd_parity),
    .nz        (odd_nz),
    .ue        (odd_ue)
  );

  assign rd_even_nz = even_read & even_nz;
  assign rd_even_ue = even_read & even_ue;
  assign rd_odd_nz = odd_read & odd_nz;
  assign rd_odd_ue = odd_read & odd_ue;

  // Edge 4, selected bank
  assign select_even = even_read & even_nz;

  always_ff @(posedge clk) begin
    if (select_even) begin
      sel_data <= even_data_q;
      sel_s1 <= even_s1;
      sel_cube_diff <= even_cube_diff;
      sel_ue <= even_ue;
    end else begin
      sel_data <= odd_data_q;
      sel_s1 <= odd_s1;
      sel_cube_diff <= odd_cube_diff;
      sel_ue <= odd_ue;
    end
  end

  // Edge 5, locator
  l1d_ecc_data_locate u_locate (
    .s1         (sel_s1),
    .cube_diff  (sel_cube_diff),
    .coef_s1    (coef_s1),
    .coef_d     (coef_d),
    .expect_one (expect_one),
    .expect_two (expect_two)
  );

  always_ff @(posedge clk) begin
    loc_data <= sel_data;
    loc_s1 <= coef_s1;
    loc_d <= coef_d;
    loc_expect_one <= expect_one;
    loc_expect_two <= expect_two;
    loc_ue <= sel_ue;
  end

  // Edge 6, corrected word
  l1d_ecc_data_correct u_correct (
    .data       (loc_data),
    .coef_s1    (loc_s1),
    .coef_d     (loc_d),
    .expect_one (loc_expect_one),
    .expect_two (loc_expect_two),
    .ue_in      (loc_ue),
    .corrected  (corrected),
    .ue         (corrected_ue)
  );

  always_ff @(posedge clk) begin
    rd_corr_data <= corrected;
    rd_corr_ue <= corrected_ue;
  end

  // BIST collars, one per SRAM
  l1d_bist_collar #(.WIDTH(64)) u_even_data_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .background (bist_data),
    .write_data (even_data_bist_din),
    .read_data  (even_data_q),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail[0])
  );

  l1d_bist_collar #(.WIDTH(64)) u_odd_data_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .background (bist_data),
    .write_data (odd_data_bist_din),
    .read_data  (odd_data_q),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail[1])
  );

  l1d_bist_collar #(.WIDTH(16)) u_even_check_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .background (bist_data),
    .write_data (even_check_bist_din),
    .read_data  (even_check_q),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail[2])
  );

  l1d_bist_collar #(.WIDTH(16)) u_odd_check_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .background (bist_data),
    .write_data (odd_check_bist_din),
    .read_data  (odd_check_q),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .clear      (bist_clear),
    .fail       (bist_fail[3])
  );

  // Feedthroughs, buffered in the flow
  assign ft_o2s_out = ft_o2s_in;
  assign ft_s2o_out = ft_s2o_in;

  // Scan chains are inserted in the flow
  assign scan_out = 2'b00;

endmodule
