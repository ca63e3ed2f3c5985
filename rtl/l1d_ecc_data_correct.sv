// Chien search of the data code over the 78 BCH positions. Position i holds
// X = alpha^e(i) and is in error when S1 X^2 + S1^2 X equals D, which is a
// constant linear map of S1 compared with D. Data positions are flipped where
// they match, and the word is uncorrectable when fewer roots fall inside the
// shortened range than the locator expects.
module l1d_ecc_data_correct
  import l1d_ecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [6:0]  coef_s1,
  input  logic [6:0]  coef_d,
  input  logic        expect_one,
  input  logic        expect_two,
  input  logic        ue_in,
  output logic [63:0] corrected,
  output logic        ue
);

  logic [DATA_BCH_BITS-1:0] match;
  logic [127:0]             any_node;
  logic [127:0]             two_node;
  logic                     root_any;
  logic                     root_two;

  // Root test per position
  for (genvar position = 0; position < DATA_BCH_BITS; position++) begin : g_position
    logic [6:0] value;
    for (genvar k = 0; k < 7; k++) begin : g_bit
      localparam logic [6:0] MASK = data_chien_mask(position, k);
      assign value[k] = ^(coef_s1 & MASK);
    end
    assign match[position] = (value == coef_d);
  end

  assign corrected = data ^ match[DATA_BITS-1:0];

  // Balanced tree of "at least one" and "at least two" over the matches
  always_comb begin
    any_node = {{(128 - DATA_BCH_BITS){1'b0}}, match};
    two_node = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i < (64 >> level)) begin
          two_node[i] = two_node[2*i] | two_node[2*i+1] | (any_node[2*i] & any_node[2*i+1]);
          any_node[i] = any_node[2*i] | any_node[2*i+1];
        end
      end
    end
  end

  assign root_any = any_node[0];
  assign root_two = two_node[0];

  assign ue = ue_in | (expect_two & ~root_two) | (expect_one & ~root_any);

endmodule
