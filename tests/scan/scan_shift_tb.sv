// Scan shift through every chain of the final netlists
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 10;
`endif
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Design
  // Every functional input is held at 0, so only the scan path moves data.
`ifdef PARTITION
  l1d_way dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .acc_even_men   (1'b0),
    .acc_even_wen   (1'b0),
    .acc_even_addr  (9'd0),
    .acc_even_wdata (64'd0),
    .acc_odd_men    (1'b0),
    .acc_odd_wen    (1'b0),
    .acc_odd_addr   (9'd0),
    .acc_odd_wdata  (64'd0),
    .acc_inj_en     (3'd0),
    .acc_inj_pos0   (7'd0),
    .acc_inj_pos1   (7'd0),
    .acc_inj_pos2   (7'd0),
    .rd_even_data   (),
    .rd_odd_data    (),
    .rd_even_nz     (),
    .rd_even_ue     (),
    .rd_odd_nz      (),
    .rd_odd_ue      (),
    .rd_corr_data   (),
    .rd_corr_ue     (),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'd0),
    .bist_data      (1'b0),
    .bist_compare   (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .ft_o2s_in      (56'd0),
    .ft_o2s_out     (),
    .ft_s2o_in      (36'd0),
    .ft_s2o_out     ()
  );
`else
  l1d_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (1'b0),
    .reg_rst_n      (rst_n),
    .ls_req_valid   (1'b0),
    .ls_req_ready   (),
    .ls_req_write   (1'b0),
    .ls_req_addr    (32'd0),
    .ls_req_be      (8'd0),
    .ls_req_wdata   (64'd0),
    .ls_rsp_valid   (),
    .ls_rsp_rdata   (),
    .ls_rsp_replay  (),
    .ls_rsp_error   (),
    .bus_req_valid  (),
    .bus_req_ready  (1'b0),
    .bus_req_addr   (),
    .bus_req_excl   (),
    .bus_fill_valid (1'b0),
    .bus_fill_ready (),
    .bus_fill_data  (128'd0),
    .bus_fill_excl  (1'b0),
    .bus_vic_valid  (),
    .bus_vic_ready  (1'b0),
    .bus_vic_addr   (),
    .bus_vic_data   (),
    .bus_vic_beat   (),
    .bus_vic_snoop  (),
    .bus_vic_poison (),
    .bus_snp_valid  (1'b0),
    .bus_snp_ready  (),
    .bus_snp_addr   (27'd0),
    .bus_snp_inv    (1'b0),
    .bus_ack_valid  (),
    .bus_ack_dirty  (),
    .icf_in_bus     (144'd0),
    .icf_out_bus    (),
    .rp_req         (1'b0),
    .rp_ack         (),
    .rp_write       (1'b0),
    .rp_addr        (4'd0),
    .rp_wdata       (32'd0),
    .rp_rdata       (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Chain lengths and inversions from the chain trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    int parity;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("ERROR no +lengths file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        invert[chain] = parity[0];
      end
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("ERROR no length for chain %0d", i);
        $finish;
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
    cycles = 2 * longest + MARGIN;
  end

  // Delays
  initial begin
    string top_sdf;
    string way_sdf;
    if (!$value$plusargs("way_sdf=%s", way_sdf)) begin
      $display("ERROR no +way_sdf file");
      $finish;
    end
`ifdef PARTITION
    $sdf_annotate(way_sdf, dut);
`else
    if (!$value$plusargs("top_sdf=%s", top_sdf)) begin
      $display("ERROR no +top_sdf file");
      $finish;
    end
    $sdf_annotate(top_sdf, dut);
    $sdf_annotate(way_sdf, dut.u_way0);
    $sdf_annotate(way_sdf, dut.u_way1);
    $sdf_annotate(way_sdf, dut.u_way2);
    $sdf_annotate(way_sdf, dut.u_way3);
`endif
  end

  // Reset and clock
  // Reset is applied with the clock low, and the shift clock starts after it.
  bit running = 1'b0;
  initial begin
    #(4 * PERIOD);
    rst_n = 1'b1;
    #(2 * PERIOD);
    running = 1'b1;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  // Pattern
  // The tester times scan_in and scan_out against the clk pin. A new bit is
  // driven on every chain at clk's falling edge, the end of the 50% input
  // budget.
  localparam int HISTORY = 8192;
  logic [CHAINS-1:0] pattern [HISTORY];
  int drives = 0;
  int seed = 1;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  logic [CHAINS-1:0] settled;
  always @(negedge clk) begin
    if (running) begin
      logic [CHAINS-1:0] value;
      settled = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        value[i] = $urandom;
      end
      scan_in <= value;
      pattern[drives % HISTORY] = value;
      drives++;
    end
  end

  // Comparison
  // A bit driven before edge n reaches scan_out after the chain's length in
  // edges, so scan_out just before clk's rising edge n shows the bit driven
  // length drives earlier. It must already show it at the falling edge
  // before, the end of the 50% output budget.
  int edges = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int late [CHAINS];
  int first_miss [CHAINS];
  int near_miss [CHAINS][5];
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      mismatches[i] = 0;
      unknown[i] = 0;
      late[i] = 0;
      first_miss[i] = -1;
      for (int k = 0; k < 5; k++) begin
        near_miss[i][k] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (running) begin
      edges++;
      if (edges % 200 == 0) begin
        $display("edge %0d at %0t", edges, $time);
      end
      for (int i = 0; i < CHAINS; i++) begin
        int index;
        logic expected;
        index = drives - 1 - length[i];
        if (index >= 0) begin
          expected = pattern[index % HISTORY][i] ^ invert[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (scan_out[i] === 1'bx || scan_out[i] === 1'bz) begin
              unknown[i]++;
            end
            if (first_miss[i] < 0) begin
              first_miss[i] = edges;
            end
          end
          if (settled[i] !== scan_out[i]) begin
            late[i]++;
          end

          // Lengths one or two flops off, which point at a bit that passed
          // two flops on one edge or was held for two
          for (int k = 0; k < 5; k++) begin
            if (index + k - 2 >= 0 && index + k - 2 < drives && scan_out[i] !== (pattern[(index + k - 2) % HISTORY][i] ^ invert[i])) begin
              near_miss[i][k]++;
            end
          end
        end
      end
      if (edges == cycles) begin
        report();
      end
    end
  end

  // Group clock offsets
  // The rising edge of each group clock at its mux, measured from the clk edge before it.
  // Instance names are plain here, with dots and brackets written as underscores.
  realtime clock_rise = 0.0;
  realtime group_offset [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  always @(posedge clk) begin
    clock_rise = $realtime;
  end
`ifndef PARTITION
  wire [4:0] group_clock = {dut.u_clocking_g_group_4__u_mux_u_mux.X, dut.u_clocking_g_group_3__u_mux_u_mux.X,
                            dut.u_clocking_g_group_2__u_mux_u_mux.X, dut.u_clocking_g_group_1__u_mux_u_mux.X,
                            dut.u_clocking_g_group_0__u_mux_u_mux.X};
  for (genvar g = 0; g < 5; g++) begin : g_offset
    always @(posedge group_clock[g]) begin
      group_offset[g] = $realtime - clock_rise;
    end
  end
`endif

  // Output timing
  // Every change of scan_out, measured from the clk rising edge before it.
  realtime output_earliest = 1.0e9;
  realtime output_latest = -1.0;
  always @(scan_out) begin
    if (running && clock_rise > 0.0) begin
      output_earliest = ($realtime - clock_rise < output_earliest) ? $realtime - clock_rise : output_earliest;
      output_latest = ($realtime - clock_rise > output_latest) ? $realtime - clock_rise : output_latest;
    end
  end

  task automatic report();
    int failed;
    int stopped;
    failed = 0;
    stopped = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d late %0d first_miss_edge %0d",
               i, length[i], invert[i], compared[i], mismatches[i], unknown[i], late[i], first_miss[i]);
      if (mismatches[i] != 0 || late[i] != 0 || compared[i] <= length[i]) begin
        failed++;
        for (int k = 0; k < 5; k++) begin
          if (k != 2 && near_miss[i][k] == 0) begin
            $display("chain %0d behaves as %0d flops long", i, length[i] + 2 - k);
          end
        end
      end
    end
    $display("edges %0d time %0t", edges, $time);
    $display("scan_out changes %.2f to %.2f ns after clk", output_earliest, output_latest);
`ifndef PARTITION
    $display("group clocks rise %.2f %.2f %.2f %.2f %.2f ns after clk (G0 to G4)",
             group_offset[0], group_offset[1], group_offset[2], group_offset[3], group_offset[4]);
    for (int g = 0; g < 5; g++) begin
      if (group_offset[g] < 0.0) begin
        $display("ERROR group clock G%0d never rose", g);
        stopped++;
      end
    end
`endif
    if (failed == 0 && stopped == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d edges", CHAINS, edges);
    end else if (stopped != 0) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains, %0d group clocks stopped", failed, CHAINS, stopped);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  endtask

endmodule
