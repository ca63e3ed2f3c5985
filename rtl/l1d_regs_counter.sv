// Saturating event counter, cleared by a register write
module l1d_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_event,
  input  logic        clear,
  output logic [15:0] count
);

  // An event in the cycle of the clear is kept, so that none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, count_event};
    end else if (count_event && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
