// Check bits of a data word, ordered {parity, c[13:0]}
module l1d_ecc_data_encode
  import l1d_ecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [14:0] check
);

  // BCH checks
  for (genvar j = 0; j < DATA_BCH_CHECKS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = data_check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // Parity taken straight from the data to keep the write path one tree deep
  localparam logic [DATA_BITS-1:0] PARITY_MASK = data_parity_mask();
  assign check[14] = ^(data & PARITY_MASK);

endmodule
