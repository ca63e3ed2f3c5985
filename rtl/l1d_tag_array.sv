// Tag arrays of the four ways, one 256x32 SRAM each, with their pin registers and BIST collars.
// The request inputs come straight from the pipeline's tag request register. Write data is encoded here in
// the cycle before the SRAM edge, and error-injection flips are applied to the encoded word of the way chosen.
// The pin registers load 0 in test mode, so capture sees known values while the SRAMs are disabled.
module l1d_tag_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [3:0]   men,
  input  logic [3:0]   wen,
  input  logic [7:0]   addr,
  input  logic [20:0]  wdata,
  input  logic [31:0]  flip,
  input  logic [3:0]   flip_way,
  output logic [127:0] tag_q,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  logic [10:0] check;
  logic [31:0] codeword;
  logic        sram_bist_en;
  logic        sram_bist_men;

  // Encoder
  l1d_ecc_tag_encode u_encode (
    .data  (wdata),
    .check (check)
  );

  assign codeword = {check, wdata};

  // Test gating
  assign sram_bist_en = bist_en & ~test_mode;
  assign sram_bist_men = bist_men & ~scan_en;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic        way_men;
    logic [31:0] way_din;
    logic [31:0] dout;
    logic [31:0] bist_din;
    logic [31:0] pin_q;

    assign way_men = men[w] & ~scan_en;
    assign way_din = codeword ^ (flip & {32{flip_way[w]}});

    l1d_sram_256x32 u_sram (
      .clk       (clk),
      .men       (way_men),
      .wen       (wen[w]),
      .ren       (~wen[w]),
      .addr      (addr),
      .din       (way_din),
      .dout      (dout),
      .bist_en   (sram_bist_en),
      .bist_men  (sram_bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // Pin register
    always_ff @(posedge clk) begin
      if (test_mode) begin
        pin_q <= '0;
      end else begin
        pin_q <= dout;
      end
    end

    l1d_bist_collar #(
      .WIDTH (32)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .background (bist_data),
      .write_data (bist_din),
      .read_data  (pin_q),
      .compare    (bist_compare),
      .expect_bit (bist_expect),
      .clear      (bist_clear),
      .fail       (bist_fail[w])
    );

    assign tag_q[32*w +: 32] = pin_q;
  end

endmodule
