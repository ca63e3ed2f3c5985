// Logic models of the standard cells behind the clock wrappers, without delay

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dlygate4sd3_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule

// The enable latch is left out, because no proof here depends on the gated clock's timing
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK & (GATE | SCE);
endmodule
