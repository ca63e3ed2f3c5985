// SRAM with its BIST collar as the controller sees it: pin register and sticky compare
`timescale 1ns/1ps

module bist_sram_model #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic                 data,
  input  logic                 compare,
  input  logic                 expect_value,
  input  logic                 clear,
  input  logic                 stuck_on,
  input  logic [8:0]           stuck_addr,
  input  logic [5:0]           stuck_bit,
  input  logic                 stuck_value,
  output logic                 fail
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] sram_q;
  logic [WIDTH-1:0] pin_q;

  always @(posedge clk) begin
    if (en && men) begin
      if (wen) begin
        memory[addr] <= {WIDTH{data}};
      end
      // A stuck cell reads its stuck value whatever was written
      if (ren) begin
        sram_q <= memory[addr];
        if (stuck_on && addr == stuck_addr[ADDR_BITS-1:0]) begin
          sram_q[stuck_bit] <= stuck_value;
        end
      end
    end
    pin_q <= sram_q;
    if (clear) begin
      fail <= 1'b0;
    end else if (compare && pin_q != {WIDTH{expect_value}}) begin
      fail <= 1'b1;
    end
  end

endmodule
