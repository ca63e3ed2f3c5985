// Reset synchronizer with asynchronous assertion and release after two clock edges.
// In test mode the synchronizer is bypassed so that the tester drives the reset from the pin.
module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  l1d_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_pin),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n = test_mode ? rst_n_pin : released;

endmodule
