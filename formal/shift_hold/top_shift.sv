// Top held in shift, for the SRAM enable proof over all 20 macros

module top_shift #(
  parameter int SB_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         ls_req_valid,
  input  logic         ls_req_write,
  input  logic [31:0]  ls_req_addr,
  input  logic [7:0]   ls_req_be,
  input  logic [63:0]  ls_req_wdata,
  input  logic         bus_req_ready,
  input  logic         bus_fill_valid,
  input  logic [127:0] bus_fill_data,
  input  logic         bus_fill_excl,
  input  logic         bus_vic_ready,
  input  logic         bus_snp_valid,
  input  logic [26:0]  bus_snp_addr,
  input  logic         bus_snp_inv,
  input  logic [143:0] icf_in_bus,
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [3:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in
);

  logic         ls_req_ready;
  logic         ls_rsp_valid;
  logic [63:0]  ls_rsp_rdata;
  logic         ls_rsp_replay;
  logic         ls_rsp_error;
  logic         bus_req_valid;
  logic [26:0]  bus_req_addr;
  logic         bus_req_excl;
  logic         bus_fill_ready;
  logic         bus_vic_valid;
  logic [26:0]  bus_vic_addr;
  logic [127:0] bus_vic_data;
  logic         bus_vic_beat;
  logic         bus_vic_snoop;
  logic         bus_vic_poison;
  logic         bus_snp_ready;
  logic         bus_ack_valid;
  logic         bus_ack_dirty;
  logic [143:0] icf_out_bus;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [9:0]   scan_out;

  l1d_top #(.SB_DEPTH(SB_DEPTH)) dut (.*);

  // Shift as the tester holds it, every other input free in every cycle
  always_comb begin
    assume (test_mode);
    assume (scan_en);
  end

endmodule
