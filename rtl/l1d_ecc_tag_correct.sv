// Two-stage corrector of the tag code. The first stage takes the syndrome and
// the inversion-free locator S1 X^2 + S1^2 X + D (D = S3 + S1^3), the second
// runs the Chien search over the 31 positions and flips the matching tag and
// state bits. The code is not shortened, so a locator with S1 nonzero that
// finds no root is the only class the syndrome alone does not flag.
// Latency: a word applied in cycle N gives data and ue after edge N+2.
module l1d_ecc_tag_correct
  import l1d_ecc_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] word,
  output logic [20:0] data,
  output logic        ue
);

  logic [4:0]  s1;
  logic [4:0]  s3;
  logic [4:0]  cube_diff;
  logic        parity;
  logic        nz;
  logic        syndrome_ue;
  logic        s1_zero;

  logic [20:0] loc_data;
  logic [4:0]  loc_s1;
  logic [4:0]  loc_d;
  logic        loc_expect;
  logic        loc_ue;

  logic [TAG_BCH_BITS-1:0] match;

  // Syndrome and locator
  l1d_ecc_tag_syndrome u_syndrome (
    .word      (word),
    .s1        (s1),
    .s3        (s3),
    .cube_diff (cube_diff),
    .parity    (parity),
    .nz        (nz),
    .ue        (syndrome_ue)
  );

  assign s1_zero = ~|s1;

  always_ff @(posedge clk) begin
    loc_data <= word[TAG_BITS-1:0];
    loc_s1 <= s1;
    loc_d <= {cube_diff[4:1], cube_diff[0] | s1_zero};
    loc_expect <= ~s1_zero;
    loc_ue <= syndrome_ue;
  end

  // Chien search
  for (genvar position = 0; position < TAG_BCH_BITS; position++) begin : g_position
    logic [4:0] value;
    for (genvar k = 0; k < 5; k++) begin : g_bit
      localparam logic [4:0] MASK = tag_chien_mask(position, k);
      assign value[k] = ^(loc_s1 & MASK);
    end
    assign match[position] = (value == loc_d);
  end

  always_ff @(posedge clk) begin
    data <= loc_data ^ match[TAG_BITS-1:0];
    ue <= loc_ue | (loc_expect & ~|match);
  end

endmodule
