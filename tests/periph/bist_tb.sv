// Unit bench of the BIST controller against models of the 16 data SRAMs and 4 tag SRAMs
`timescale 1ns/1ps

module bist_tb;

  localparam int ADDRESSES = 512;
  localparam int OPS = ADDRESSES * 10;
  localparam int TAG_CLEAR_CYCLES = 260;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4.235 clk = ~clk;

  // Device
  logic        bist_start = 1'b0;
  logic        tag_clear_busy = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [19:0] bist_fail;
  logic        bist_tag_clear_req;
  logic        way_bist_en;
  logic        way_bist_men;
  logic        way_bist_wen;
  logic        way_bist_ren;
  logic [8:0]  way_bist_addr;
  logic        way_bist_data;
  logic        way_bist_compare;
  logic        way_bist_expect;
  logic        way_bist_clear;
  wire  [15:0] way_bist_fail;
  logic        tag_bist_en;
  logic        tag_bist_men;
  logic        tag_bist_wen;
  logic        tag_bist_ren;
  logic [7:0]  tag_bist_addr;
  logic        tag_bist_data;
  logic        tag_bist_compare;
  logic        tag_bist_expect;
  logic        tag_bist_clear;
  wire  [3:0]  tag_bist_fail;

  l1d_bist_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_start         (bist_start),
    .tag_clear_busy     (tag_clear_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .bist_tag_clear_req (bist_tag_clear_req),
    .way_bist_en        (way_bist_en),
    .way_bist_men       (way_bist_men),
    .way_bist_wen       (way_bist_wen),
    .way_bist_ren       (way_bist_ren),
    .way_bist_addr      (way_bist_addr),
    .way_bist_data      (way_bist_data),
    .way_bist_compare   (way_bist_compare),
    .way_bist_expect    (way_bist_expect),
    .way_bist_clear     (way_bist_clear),
    .way_bist_fail      (way_bist_fail),
    .tag_bist_en        (tag_bist_en),
    .tag_bist_men       (tag_bist_men),
    .tag_bist_wen       (tag_bist_wen),
    .tag_bist_ren       (tag_bist_ren),
    .tag_bist_addr      (tag_bist_addr),
    .tag_bist_data      (tag_bist_data),
    .tag_bist_compare   (tag_bist_compare),
    .tag_bist_expect    (tag_bist_expect),
    .tag_bist_clear     (tag_bist_clear),
    .tag_bist_fail      (tag_bist_fail)
  );

  // SRAMs: fail bit 4n+0 even data, +1 odd data, +2 even check, +3 odd check of way n, 16+n tag of way n
  logic [19:0] stuck_select = 20'd0;
  logic [8:0]  stuck_addr = 9'd0;
  logic [5:0]  stuck_bit = 6'd0;
  logic        stuck_value = 1'b0;

  for (genvar n = 0; n < 16; n++) begin : g_data
    wire fail_bit;
    assign way_bist_fail[n] = fail_bit;
    bist_sram_model #(.DEPTH(512), .WIDTH(n % 4 < 2 ? 64 : 16), .ADDR_BITS(9)) u_sram (
      .clk          (clk),
      .en           (way_bist_en),
      .men          (way_bist_men),
      .wen          (way_bist_wen),
      .ren          (way_bist_ren),
      .addr         (way_bist_addr),
      .data         (way_bist_data),
      .compare      (way_bist_compare),
      .expect_value (way_bist_expect),
      .clear        (way_bist_clear),
      .stuck_on     (stuck_select[n]),
      .stuck_addr   (stuck_addr),
      .stuck_bit    (stuck_bit),
      .stuck_value  (stuck_value),
      .fail         (fail_bit)
    );
  end

  for (genvar n = 0; n < 4; n++) begin : g_tag
    wire fail_bit;
    assign tag_bist_fail[n] = fail_bit;
    bist_sram_model #(.DEPTH(256), .WIDTH(32), .ADDR_BITS(8)) u_sram (
      .clk          (clk),
      .en           (tag_bist_en),
      .men          (tag_bist_men),
      .wen          (tag_bist_wen),
      .ren          (tag_bist_ren),
      .addr         (tag_bist_addr),
      .data         (tag_bist_data),
      .compare      (tag_bist_compare),
      .expect_value (tag_bist_expect),
      .clear        (tag_bist_clear),
      .stuck_on     (stuck_select[16 + n]),
      .stuck_addr   (stuck_addr),
      .stuck_bit    (stuck_bit),
      .stuck_value  (stuck_value),
      .fail         (fail_bit)
    );
  end

  // Pipeline's tag clear: starts two cycles after the request
  always @(posedge clk) begin
    if (bist_tag_clear_req) begin
      repeat (2) @(posedge clk);
      tag_clear_busy <= 1'b1;
      repeat (TAG_CLEAR_CYCLES) @(posedge clk);
      tag_clear_busy <= 1'b0;
    end
  end

  // Bookkeeping
  int errors = 0;
  int group_errors = 0;

  task automatic fail(input string text);
    errors++;
    group_errors++;
    if (errors < 40) begin
      $display("FAIL %0t %s", $time, text);
    end
  endtask

  task automatic group_begin(input string name);
    group_errors = 0;
    $display("CHECK %s", name);
  endtask

  task automatic group_end(input string name);
    if (group_errors == 0) begin
      $display("CHECK %s ok", name);
    end else begin
      $display("CHECK %s FAILED", name);
    end
  endtask

  // Expected March C- operations, in order
  logic       expected_write [OPS];
  logic [8:0] expected_addr [OPS];
  logic       expected_data [OPS];

  initial begin
    int k;
    k = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < ADDRESSES; step++) begin
        int address;
        address = element < 3 ? step : ADDRESSES - 1 - step;
        if (element > 0) begin
          expected_write[k] = 1'b0;
          expected_addr[k] = address[8:0];
          expected_data[k] = element == 2 || element == 4;
          k++;
        end
        if (element < 5) begin
          expected_write[k] = 1'b1;
          expected_addr[k] = address[8:0];
          expected_data[k] = element == 1 || element == 3;
          k++;
        end
      end
    end
  end

  // Operation monitor, sampled at each edge (values of the cycle before it)
  int  op_index = 0;
  int  tag_ops = 0;
  int  way_compares = 0;
  int  tag_compares = 0;
  int  clear_requests = 0;
  int  cycles_busy = 0;
  logic watch_ops = 1'b1;
  logic en_previous = 1'b0;
  logic men_previous = 1'b0;
  logic en_low_seen = 1'b0;
  logic after_clear = 1'b0;
  logic [8:0] read_addr_d1;
  logic [8:0] read_addr_d2;
  logic       read_d1 = 1'b0;
  logic       read_d2 = 1'b0;
  logic       read_data_d1;
  logic       read_data_d2;

  always @(posedge clk) begin
    if (rst_n && watch_ops) begin
      if (bist_busy) begin
        cycles_busy++;
      end

      // Enables only inside bist_en, one at a time, never in test mode
      if (way_bist_men && !way_bist_en) begin
        fail("enable without bist_en");
      end
      if (way_bist_men && way_bist_wen == way_bist_ren) begin
        fail("operation is not exactly one of read and write");
      end
      if (test_mode && (way_bist_en || tag_bist_en)) begin
        fail("bist_en high in test mode");
      end
      if (way_bist_en != tag_bist_en) begin
        fail("tag and way bist_en differ");
      end

      // A cycle with every enable low on each side of a bist_en change
      if (way_bist_en != en_previous && (way_bist_men || men_previous || tag_bist_men)) begin
        fail("enable next to a bist_en change");
      end
      en_previous = way_bist_en;
      men_previous = way_bist_men || tag_bist_men;

      // Operation order
      if (way_bist_men) begin
        if (op_index >= OPS) begin
          fail("operation beyond March C-");
        end else if (way_bist_wen != expected_write[op_index] || way_bist_addr != expected_addr[op_index]
                     || (way_bist_wen && way_bist_data != expected_data[op_index])) begin
          fail($sformatf("operation %0d: write %0b address %0d data %0b, expected write %0b address %0d data %0b",
                         op_index, way_bist_wen, way_bist_addr, way_bist_data, expected_write[op_index],
                         expected_addr[op_index], expected_data[op_index]));
        end
        op_index++;
      end

      // Tag bundle: the same operations below 256, nothing above
      if (tag_bist_men != (way_bist_men && way_bist_addr < 9'd256)) begin
        fail($sformatf("tag enable %0b at address %0d", tag_bist_men, way_bist_addr));
      end
      if (tag_bist_men) begin
        tag_ops++;
        if (tag_bist_wen != way_bist_wen || tag_bist_ren != way_bist_ren || tag_bist_addr != way_bist_addr[7:0]
            || tag_bist_data != way_bist_data) begin
          fail("tag operation differs from the way operation");
        end
      end

      // Compare two cycles after each read, with that read's expected value
      if (way_bist_compare != read_d2) begin
        fail("compare strobe not two cycles after a read");
      end
      if (way_bist_compare) begin
        way_compares++;
        if (way_bist_expect != read_data_d2) begin
          fail("expected value of a compare");
        end
      end
      if (tag_bist_compare != (read_d2 && read_addr_d2 < 9'd256)) begin
        fail("tag compare strobe");
      end
      if (tag_bist_compare) begin
        tag_compares++;
      end
      read_d2 = read_d1;
      read_addr_d2 = read_addr_d1;
      read_data_d2 = read_data_d1;
      read_d1 = way_bist_ren && way_bist_men;
      read_addr_d1 = way_bist_addr;
      read_data_d1 = op_index > 0 ? expected_data[op_index - 1] : 1'b0;

      // Tag clear after bist_en has fallen, with no enable after it
      if (bist_tag_clear_req) begin
        clear_requests++;
        if (way_bist_en || !en_low_seen) begin
          fail("tag clear requested before bist_en fell");
        end
        after_clear = 1'b1;
      end
      if (after_clear && (way_bist_men || tag_bist_men || way_bist_en)) begin
        fail("SRAM enabled after the tag clear request");
      end
      if (bist_busy && op_index == OPS && !way_bist_en) begin
        en_low_seen = 1'b1;
      end
      if (after_clear && !bist_busy && !bist_done) begin
        fail("busy fell without done");
      end
      if (after_clear && !bist_busy && tag_clear_busy) begin
        fail("busy fell while the tags were being cleared");
      end
    end
  end

  task automatic start_bist;
    op_index = 0;
    tag_ops = 0;
    way_compares = 0;
    tag_compares = 0;
    clear_requests = 0;
    cycles_busy = 0;
    en_low_seen = 1'b0;
    after_clear = 1'b0;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_done;
    int waited;
    waited = 0;
    while (!bist_done && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done) begin
      fail("BIST never finished");
    end
    @(negedge clk);
  endtask

  task automatic check_run(input string text, input logic [19:0] expected_fail);
    if (op_index != OPS) begin
      fail($sformatf("%s: %0d operations, expected %0d", text, op_index, OPS));
    end
    if (tag_ops != OPS / 2) begin
      fail($sformatf("%s: %0d tag operations, expected %0d", text, tag_ops, OPS / 2));
    end
    if (way_compares != ADDRESSES * 5 || tag_compares != ADDRESSES * 5 / 2) begin
      fail($sformatf("%s: %0d and %0d compares", text, way_compares, tag_compares));
    end
    if (clear_requests != 1) begin
      fail($sformatf("%s: %0d tag clear requests", text, clear_requests));
    end
    if (bist_busy || !bist_done) begin
      fail($sformatf("%s: busy %0b done %0b", text, bist_busy, bist_done));
    end
    if (bist_fail != expected_fail) begin
      fail($sformatf("%s: bist_fail %05h, expected %05h", text, bist_fail, expected_fail));
    end
    if (bist_pass != (expected_fail == 20'd0)) begin
      fail($sformatf("%s: bist_pass %0b", text, bist_pass));
    end
  endtask

  task automatic run_with_fault(input string text, input int index, input int address, input int bit_number,
                                input logic value);
    stuck_select = index < 0 ? 20'd0 : 20'd1 << index;
    stuck_addr = address[8:0];
    stuck_bit = bit_number[5:0];
    stuck_value = value;
    start_bist();
    wait_done();
    check_run(text, index < 0 ? 20'd0 : 20'd1 << index);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (bist_busy || bist_done || way_bist_en || way_bist_men || tag_bist_men) begin
      fail("controller not idle after reset");
    end

    group_begin("march");
    run_with_fault("clean run", -1, 0, 0, 1'b0);
    $display("FIGURE bist_busy_cycles %0d", cycles_busy);
    group_end("march");

    group_begin("stuck");
    run_with_fault("way 2 odd check bit 9 stuck at 1, address 300", 11, 300, 9, 1'b1);
    run_with_fault("tag 1 bit 31 stuck at 0, address 255", 17, 255, 31, 1'b0);
    run_with_fault("way 0 even data bit 63 stuck at 0, address 511", 0, 511, 63, 1'b0);
    run_with_fault("way 3 even check bit 0 stuck at 1, address 0", 14, 0, 0, 1'b1);
    run_with_fault("clean run after faults", -1, 0, 0, 1'b0);
    group_end("stuck");

    // A second start while running is ignored, test mode forces bist_en low, reset stops a run
    group_begin("control");
    start_bist();
    repeat (1000) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait_done();
    check_run("start while running", 20'd0);
    watch_ops = 1'b0;
    start_bist();
    repeat (100) @(negedge clk);
    test_mode = 1'b1;
    repeat (3) @(negedge clk);
    if (way_bist_en || tag_bist_en) begin
      fail("bist_en not forced low in test mode");
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (bist_busy || bist_done || way_bist_men || tag_bist_men || way_bist_en) begin
      fail("controller not stopped by reset");
    end
    test_mode = 1'b0;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (way_bist_en || way_bist_men || bist_busy) begin
      fail("controller active after reset");
    end
    watch_ops = 1'b1;
    en_previous = 1'b0;
    men_previous = 1'b0;
    read_d1 = 1'b0;
    read_d2 = 1'b0;
    run_with_fault("run after reset", 5, 17, 40, 1'b1);
    group_end("control");

    $display("FIGURE bist_errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
