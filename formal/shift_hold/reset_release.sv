// Reset synchronizer release, for the hold exclusion on the reset pins

module reset_release (
  input clk,
  input rst_n_pin,
  input test_mode
);

  wire rst_n;

  l1d_reset_sync dut (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Values of the previous solver step
  reg clk_past = 1'b0;
  reg rst_n_past = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clk_past <= clk;
    rst_n_past <= rst_n;
    started <= 1'b1;
  end

  // Asserted with the pin in every mode, released by a clk edge outside test mode, and the pin itself in test mode
  always @* begin
    if (!rst_n_pin) begin
      assert (!rst_n);
    end
    if (started && !test_mode && !rst_n_past && rst_n) begin
      assert (clk && !clk_past);
    end
    if (test_mode) begin
      assert (rst_n == rst_n_pin);
    end
  end

endmodule
