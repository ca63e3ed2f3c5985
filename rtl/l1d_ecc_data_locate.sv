// Error locator of the data code in inversion-free form. With D = S3 + S1^3,
// the locations X of one or two errors are the roots of S1 X^2 + S1^2 X + D,
// so the corrector only needs S1 and D and the number of roots to expect:
// two when D is nonzero, one when D is zero (one BCH bit, or one BCH bit and
// the parity bit).
module l1d_ecc_data_locate (
  input  logic [6:0] s1,
  input  logic [6:0] cube_diff,
  output logic [6:0] coef_s1,
  output logic [6:0] coef_d,
  output logic       expect_one,
  output logic       expect_two
);

  logic s1_zero;
  logic d_zero;

  assign s1_zero = ~|s1;
  assign d_zero = ~|cube_diff;

  // With S1 = 0 the polynomial is constant. A nonzero D then keeps every
  // position from matching, including the parity-only error where D is 0.
  assign coef_s1 = s1;
  assign coef_d = {cube_diff[6:1], cube_diff[0] | s1_zero};

  assign expect_one = ~s1_zero & d_zero;
  assign expect_two = ~s1_zero & ~d_zero;

endmodule
