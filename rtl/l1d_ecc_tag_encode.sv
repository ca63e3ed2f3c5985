// Check bits of a tag entry, ordered {parity, c[9:0]}
module l1d_ecc_tag_encode
  import l1d_ecc_pkg::*;
(
  input  logic [20:0] data,
  output logic [10:0] check
);

  // BCH checks
  for (genvar j = 0; j < TAG_BCH_CHECKS; j++) begin : g_check
    localparam logic [TAG_BITS-1:0] MASK = tag_check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // Parity taken straight from the data
  localparam logic [TAG_BITS-1:0] PARITY_MASK = tag_parity_mask();
  assign check[10] = ^(data & PARITY_MASK);

endmodule
