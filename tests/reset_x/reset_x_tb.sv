// Known control outputs after both resets, on the netlists
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLOCK_PERIOD = 8.47;
  localparam real REGISTER_PERIOD = 40.0;
  localparam real RESET_LENGTH = 160.0;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire         ls_req_ready;
  wire         ls_rsp_valid;
  wire [63:0]  ls_rsp_rdata;
  wire         ls_rsp_replay;
  wire         ls_rsp_error;
  wire         bus_req_valid;
  wire [26:0]  bus_req_addr;
  wire         bus_req_excl;
  wire         bus_fill_ready;
  wire         bus_vic_valid;
  wire [26:0]  bus_vic_addr;
  wire [127:0] bus_vic_data;
  wire         bus_vic_beat;
  wire         bus_vic_snoop;
  wire         bus_vic_poison;
  wire         bus_snp_ready;
  wire         bus_ack_valid;
  wire         bus_ack_dirty;
  wire [143:0] icf_out_bus;
  wire         rp_ack;
  wire [31:0]  rp_rdata;
  wire [9:0]   scan_out;

  // Design
  // Requests are idle and the directory is ready, with every input at a known value.
  l1d_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .ls_req_valid   (1'b0),
    .ls_req_ready   (ls_req_ready),
    .ls_req_write   (1'b0),
    .ls_req_addr    (32'h0000_1040),
    .ls_req_be      (8'hff),
    .ls_req_wdata   (64'h0123_4567_89ab_cdef),
    .ls_rsp_valid   (ls_rsp_valid),
    .ls_rsp_rdata   (ls_rsp_rdata),
    .ls_rsp_replay  (ls_rsp_replay),
    .ls_rsp_error   (ls_rsp_error),
    .bus_req_valid  (bus_req_valid),
    .bus_req_ready  (1'b1),
    .bus_req_addr   (bus_req_addr),
    .bus_req_excl   (bus_req_excl),
    .bus_fill_valid (1'b0),
    .bus_fill_ready (bus_fill_ready),
    .bus_fill_data  (128'd0),
    .bus_fill_excl  (1'b0),
    .bus_vic_valid  (bus_vic_valid),
    .bus_vic_ready  (1'b1),
    .bus_vic_addr   (bus_vic_addr),
    .bus_vic_data   (bus_vic_data),
    .bus_vic_beat   (bus_vic_beat),
    .bus_vic_snoop  (bus_vic_snoop),
    .bus_vic_poison (bus_vic_poison),
    .bus_snp_valid  (1'b0),
    .bus_snp_ready  (bus_snp_ready),
    .bus_snp_addr   (27'd0),
    .bus_snp_inv    (1'b0),
    .bus_ack_valid  (bus_ack_valid),
    .bus_ack_dirty  (bus_ack_dirty),
    .icf_in_bus     ({9{16'ha5c3}}),
    .icf_out_bus    (icf_out_bus),
    .rp_req         (1'b0),
    .rp_ack         (rp_ack),
    .rp_write       (1'b0),
    .rp_addr        (4'd0),
    .rp_wdata       (32'd0),
    .rp_rdata       (rp_rdata),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // Delays
  initial begin
    string top_sdf;
    string way_sdf;
    if ($value$plusargs("top_sdf=%s", top_sdf)) begin
      $sdf_annotate(top_sdf, dut);
    end
    if ($value$plusargs("way_sdf=%s", way_sdf)) begin
      $sdf_annotate(way_sdf, dut.u_way0);
      $sdf_annotate(way_sdf, dut.u_way1);
      $sdf_annotate(way_sdf, dut.u_way2);
      $sdf_annotate(way_sdf, dut.u_way3);
    end
  end

  // Clocks
  // reg_clk starts out of phase with clk, since the two are asynchronous.
  initial begin
    forever begin
      #(CLOCK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
    end
  end

  // Both resets for the specification's minimum length
  bit released = 1'b0;
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
  end

  // Judged outputs
  wire [9:0] control = {ls_req_ready, ls_rsp_valid, ls_rsp_replay, ls_rsp_error, bus_req_valid,
                        bus_fill_ready, bus_vic_valid, bus_snp_ready, bus_ack_valid, rp_ack};
  string control_name [10] = '{"ls_req_ready", "ls_rsp_valid", "ls_rsp_replay", "ls_rsp_error", "bus_req_valid",
                               "bus_fill_ready", "bus_vic_valid", "bus_snp_ready", "bus_ack_valid", "rp_ack"};

  // Reported outputs
  wire [4:0] flag = {bus_req_excl, bus_vic_beat, bus_vic_snoop, bus_vic_poison, bus_ack_dirty};
  string flag_name [5] = '{"bus_req_excl", "bus_vic_beat", "bus_vic_snoop", "bus_vic_poison", "bus_ack_dirty"};
  wire [181:0] data_bus = {bus_req_addr, bus_vic_addr, bus_vic_data};

  // Sampling
  // Outputs are sampled just before each rising clk edge, in reset and for CYCLES after it.
  int cycle = 0;
  int unknown_after [10];
  int unknown_during [10];
  int first_unknown [10];
  int flag_unknown [5];
  int data_unknown [5];
  int ready_cycle = -1;
  initial begin
    for (int i = 0; i < 10; i++) begin
      unknown_after[i] = 0;
      unknown_during[i] = 0;
      first_unknown[i] = -1;
    end
    for (int i = 0; i < 5; i++) begin
      flag_unknown[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      data_unknown[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (released) begin
      cycle++;
    end
    for (int i = 0; i < 10; i++) begin
      if (control[9 - i] !== 1'b0 && control[9 - i] !== 1'b1) begin
        if (released) begin
          unknown_after[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
        end else begin
          unknown_during[i]++;
        end
      end
    end
    if (released) begin
      for (int i = 0; i < 5; i++) begin
        if (flag[4 - i] !== 1'b0 && flag[4 - i] !== 1'b1) begin
          flag_unknown[i]++;
        end
      end
      data_unknown[0] += (^ls_rsp_rdata === 1'bx) ? 1 : 0;
      data_unknown[1] += (^data_bus === 1'bx) ? 1 : 0;
      data_unknown[2] += (^icf_out_bus === 1'bx) ? 1 : 0;
      data_unknown[3] += (^rp_rdata === 1'bx) ? 1 : 0;
      data_unknown[4] += (^scan_out === 1'bx) ? 1 : 0;
      if (ready_cycle < 0 && ls_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    if (cycle == CYCLES) begin
      report();
    end
  end

  // Watchdog
  initial begin
    #(RESET_LENGTH + (CYCLES + 50) * CLOCK_PERIOD);
    $display("RESET X FAIL the clock gave %0d of %0d cycles", cycle, CYCLES);
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int i = 0; i < 10; i++) begin
      $display("control %-15s unknown after reset %0d cycles (first %0d), in reset %0d",
               control_name[i], unknown_after[i], first_unknown[i], unknown_during[i]);
      if (unknown_after[i] != 0) begin
        failed++;
      end
    end
    for (int i = 0; i < 5; i++) begin
      $display("flag    %-15s unknown after reset %0d cycles", flag_name[i], flag_unknown[i]);
    end
    $display("data    unknown cycles: ls_rsp_rdata %0d, bus addresses and victim data %0d, icf_out_bus %0d, rp_rdata %0d, scan_out %0d",
             data_unknown[0], data_unknown[1], data_unknown[2], data_unknown[3], data_unknown[4]);
    $display("ls_req_ready rises %0d cycles after release", ready_cycle);
    if (failed == 0) begin
      $display("RESET X PASS %0d control outputs known for %0d cycles", 10, CYCLES);
    end else begin
      $display("RESET X FAIL %0d control outputs unknown after reset", failed);
    end
    $finish;
  endtask

endmodule
