// BIST collar of one SRAM, with background data and a sticky compare of its pin register
module l1d_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             background,
  output logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,
  input  logic             compare,
  input  logic             expect_bit,
  input  logic             clear,
  output logic             fail
);

  logic mismatch;

  assign write_data = {WIDTH{background}};
  assign mismatch = |(read_data ^ {WIDTH{expect_bit}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
