// Scan entry and exit stages of the ten chains
// In shift, group G0 takes clk through the stagger line's gate and its mux and no delay cell, so it clocks at
// clk's arrival and the later groups follow it by their taps. Every scan_in is first sampled by a G0 flop and
// every scan_out is driven by one, so the tester and the chip time both against clk. From the entry flop a
// chain goes on into its first segment:
// - chains 4 and 5 into u_way0, which is in G0 itself;
// - chains 0 and 1 into u_way1 (G1) through a lockup latch on G0;
// - chains 2 and 3 into u_way3 (G4) and chains 6 and 7 into u_way2 (G3) through a lockup latch on G0, a G2
//   flop and a lockup latch on G2, since G3 and G4 follow G0 by more than half the shift period at the slow
//   corner, where a latch on G0 alone would let them take a bit one position early;
// - chains 8 and 9 into the top's own flops (G2) through a lockup latch on G0.
// Each step from one group to a later one is shorter than half the shift period at both corners, so each
// lockup latch holds its bit until the later group has taken it. The flow stitches the top's flops behind
// each partition segment and behind the latches of chains 8 and 9, and joins the last of them to the scan
// input of the chain's exit flop. The exit flops' data inputs take the partitions' scan outputs and the
// entry latches of chains 8 and 9, which the flow's stitching leaves in place, and are read only outside
// shift, where nothing uses scan_out.
module l1d_scan_ports (
  input  logic       clk_g0,
  input  logic       clk_g2,
  input  logic [9:0] scan_in,
  output logic [7:0] segment_in,
  input  logic [7:0] segment_out,
  output logic [9:0] scan_out
);

  logic [9:0] entry_q;
  logic [9:0] entry_held;
  logic [9:0] exit_q;

  always_ff @(posedge clk_g0) begin
    entry_q <= scan_in;
  end

  for (genvar c = 0; c < 10; c++) begin : g_chain
    if (c == 4 || c == 5) begin : g_same_group
      assign entry_held[c] = entry_q[c];
    end else begin : g_later_group
      l1d_lockup_latch u_entry_latch (
        .clk (clk_g0),
        .d   (entry_q[c]),
        .q   (entry_held[c])
      );
    end
  end

  // Middle stage of the chains into G3 and G4
  for (genvar c = 0; c < 8; c++) begin : g_segment
    if (c == 2 || c == 3 || c == 6 || c == 7) begin : g_middle
      logic middle_q;
      logic middle_held;
      always_ff @(posedge clk_g2) begin
        middle_q <= entry_held[c];
      end
      l1d_lockup_latch u_middle_latch (
        .clk (clk_g2),
        .d   (middle_q),
        .q   (middle_held)
      );
      assign segment_in[c] = middle_held;
    end else begin : g_direct
      assign segment_in[c] = entry_held[c];
    end
  end

  always_ff @(posedge clk_g0) begin
    exit_q <= {entry_held[9:8], segment_out};
  end

  assign scan_out = exit_q;

endmodule
