// Scan lockup latch: transparent while its clock is low, so that a bit launched on one group's rising edge is
// held for half a period before a later group takes it. The kit cell is instantiated, since a flip-flop in
// simulation must take the latch's old value at the edge on which it closes.
module l1d_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
