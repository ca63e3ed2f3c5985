// One delay-line stage
module l1d_delay_cell (
  input  logic in,
  output logic out
);

  sg13g2_dlygate4sd3_1 u_delay (
    .A (in),
    .X (out)
  );

endmodule
