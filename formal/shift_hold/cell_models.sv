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

// Scan lockup latch: transparent while GATE_N is low
module sg13g2_dllrq_1 (
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B,
  output logic Q
);
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end
endmodule
