// Syndromes and error class of a 32-bit tag codeword. S1 and S3 are flat
// XOR trees over the 31 BCH positions, and the class flags use only S1^3 == S3
// and the overall parity, so they fit beside the tag compare in the cycle of
// the pin register.
module l1d_ecc_tag_syndrome
  import l1d_ecc_pkg::*;
(
  input  logic [31:0] word,
  output logic [4:0]  s1,
  output logic [4:0]  s3,
  output logic [4:0]  cube_diff,
  output logic        parity,
  output logic        nz,
  output logic        ue
);

  logic [4:0] s1_square;
  logic [4:0] s1_cube;
  logic       s1_zero;
  logic       s3_zero;
  logic       cube_match;

  // Syndrome trees
  for (genvar k = 0; k < 5; k++) begin : g_syndrome
    localparam logic [TAG_BCH_BITS-1:0] S1_MASK = tag_syndrome_mask(1, k);
    localparam logic [TAG_BCH_BITS-1:0] S3_MASK = tag_syndrome_mask(3, k);
    assign s1[k] = ^(word[TAG_BCH_BITS-1:0] & S1_MASK);
    assign s3[k] = ^(word[TAG_BCH_BITS-1:0] & S3_MASK);
  end

  // S1^2 is taken as S2 from its own tree instead of squaring S1, which
  // takes a few gate levels off the uncorrectable flag.
  for (genvar k = 0; k < 5; k++) begin : g_square
    localparam logic [TAG_BCH_BITS-1:0] S2_MASK = tag_syndrome_mask(2, k);
    assign s1_square[k] = ^(word[TAG_BCH_BITS-1:0] & S2_MASK);
  end

  assign parity = ^word;

  // S3 + S1^3
  assign s1_cube = gf5_mul(s1, s1_square);
  assign cube_diff = s3 ^ s1_cube;

  // Error class
  assign s1_zero = ~|s1;
  assign s3_zero = ~|s3;
  assign cube_match = ~|cube_diff;
  assign nz = parity | ~s1_zero | ~s3_zero;
  assign ue = parity ? ~cube_match : (s1_zero & ~s3_zero);

endmodule
