// Unit bench of the register port across asynchronous clk and reg_clk
`timescale 1ns/1ps

module regs_tb;

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] ERR_DATA_CORR = 4'd2;
  localparam logic [3:0] ERR_DATA_UNCORR = 4'd3;
  localparam logic [3:0] ERR_TAG_CORR = 4'd4;
  localparam logic [3:0] ERR_TAG_UNCORR = 4'd5;
  localparam logic [3:0] INJECT = 4'd6;
  localparam logic [3:0] BIST_CTRL = 4'd7;
  localparam logic [3:0] BIST_FAIL = 4'd8;

  // Reset length of the specification, with margin for the reset synchronizers
  localparam real RESET_NS = 175.0;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #4.235 clk = ~clk;

  initial begin
    #13.7;
    forever #20 reg_clk = ~reg_clk;
  end

  // Resets
  logic rst_n_pin = 1'b0;
  logic reg_rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  l1d_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  l1d_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n_pin),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // Device
  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [3:0]  rp_addr = 4'd0;
  logic [31:0] rp_wdata = 32'd0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        cfg_enable;
  logic [3:0]  cfg_lockout;
  logic        inj_data_arm;
  logic        inj_tag_arm;
  logic [1:0]  inj_count;
  logic [6:0]  inj_pos0;
  logic [6:0]  inj_pos1;
  logic [6:0]  inj_pos2;
  logic        inj_data_used = 1'b0;
  logic        inj_tag_used = 1'b0;
  logic        pipe_busy = 1'b0;
  logic        pipe_ready = 1'b1;
  logic [3:0]  events = 4'd0;
  logic        bist_start;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [19:0] bist_fail = 20'd0;

  l1d_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .rp_req          (rp_req),
    .rp_write        (rp_write),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_lockout     (cfg_lockout),
    .inj_data_arm    (inj_data_arm),
    .inj_tag_arm     (inj_tag_arm),
    .inj_count       (inj_count),
    .inj_pos0        (inj_pos0),
    .inj_pos1        (inj_pos1),
    .inj_pos2        (inj_pos2),
    .inj_data_used   (inj_data_used),
    .inj_tag_used    (inj_tag_used),
    .pipe_busy       (pipe_busy),
    .pipe_ready      (pipe_ready),
    .evt_data_corr   (events[0]),
    .evt_data_uncorr (events[1]),
    .evt_tag_corr    (events[2]),
    .evt_tag_uncorr  (events[3]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail)
  );

  // Bookkeeping
  int errors = 0;
  int group_errors = 0;
  int bist_starts = 0;

  task automatic fail(input string text);
    errors++;
    group_errors++;
    $display("FAIL %0t %s", $time, text);
  endtask

  task automatic check_eq(input string text, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: got %08h, expected %08h", text, got, expected));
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

  always @(posedge clk) begin
    if (bist_start) begin
      bist_starts++;
    end
  end

  // rp_ack is low whenever the reg_clk domain is in reset
  always @(posedge reg_clk) begin
    #0.5;
    if (!reg_rst_n_pin && rp_ack) begin
      fail("rp_ack high during reg_rst_n");
    end
  end

  // CTRL only ever holds one of the values a reset test allows
  logic        watch_ctrl = 1'b0;
  logic [7:0]  allowed_first;
  logic [7:0]  allowed_second;

  always @(posedge clk) begin
    #0.5;
    if (watch_ctrl) begin
      if ({cfg_lockout, 3'd0, cfg_enable} != allowed_first && {cfg_lockout, 3'd0, cfg_enable} != allowed_second) begin
        fail($sformatf("CTRL outputs hold %02h", {cfg_lockout, 3'd0, cfg_enable}));
      end
    end
  end

  // Host side of the four-phase handshake, driven 3 ns after the reg_clk edge
  int longest_transfer = 0;

  task automatic transfer(input logic write, input logic [3:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #3;
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (!rp_ack && waited < 64);
    if (!rp_ack) begin
      fail($sformatf("no rp_ack for register %0d", addr));
    end
    if (waited > longest_transfer) begin
      longest_transfer = waited;
    end
    rdata = rp_rdata;
    #2;
    rp_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
    end while (rp_ack && waited < 64);
    if (rp_ack) begin
      fail("rp_ack stays high");
    end
  endtask

  task automatic write_reg(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [3:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(input string text, input logic [3:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check_eq(text, rdata, expected);
  endtask

  task automatic pulse_event(input int index, input int count);
    repeat (count) begin
      @(negedge clk);
      events[index] = 1'b1;
      @(negedge clk);
      events[index] = 1'b0;
    end
  endtask

  task automatic reset_both;
    rst_n_pin = 1'b0;
    reg_rst_n_pin = 1'b0;
    #(RESET_NS);
    rst_n_pin = 1'b1;
    #7.3;
    reg_rst_n_pin = 1'b1;
  endtask

  // Handshake, register map and read-only registers
  task automatic test_access;
    logic [31:0] rdata;
    group_begin("access");
    longest_transfer = 0;
    expect_reg("CTRL after reset", CTRL, 32'h0000_0001);
    check_eq("cfg_enable after reset", {31'd0, cfg_enable}, 32'd1);
    write_reg(CTRL, 32'hFFFF_FF5E);
    expect_reg("CTRL written", CTRL, 32'h0000_0050);
    check_eq("cfg_lockout", {28'd0, cfg_lockout}, 32'h5);
    check_eq("cfg_enable", {31'd0, cfg_enable}, 32'd0);
    write_reg(CTRL, 32'h0000_00A1);
    expect_reg("CTRL rewritten", CTRL, 32'h0000_00A1);
    expect_reg("STATUS ready", STATUS, 32'h0000_0001);
    pipe_ready = 1'b0;
    pipe_busy = 1'b1;
    bist_busy = 1'b1;
    expect_reg("STATUS busy", STATUS, 32'h0000_0006);
    pipe_busy = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_pass = 1'b1;
    expect_reg("STATUS done", STATUS, 32'h0000_0018);
    bist_done = 1'b0;
    bist_pass = 1'b0;
    pipe_ready = 1'b1;
    bist_fail = 20'hA5C3E;
    expect_reg("BIST_FAIL", BIST_FAIL, 32'h000A_5C3E);
    bist_fail = 20'h5A3C1;
    expect_reg("BIST_FAIL changed", BIST_FAIL, 32'h0005_A3C1);
    bist_fail = 20'd0;
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(BIST_FAIL, 32'hFFFF_FFFF);
    expect_reg("STATUS after write", STATUS, 32'h0000_0001);
    expect_reg("CTRL after read-only writes", CTRL, 32'h0000_00A1);
    expect_reg("BIST_CTRL reads 0", BIST_CTRL, 32'd0);
    for (int number = 9; number < 16; number++) begin
      write_reg(number[3:0], 32'hFFFF_FFFF);
      expect_reg($sformatf("unused register %0d", number), number[3:0], 32'd0);
    end
    expect_reg("CTRL after unused writes", CTRL, 32'h0000_00A1);
    $display("FIGURE regs_transfer_reg_clk_cycles %0d", longest_transfer);
    group_end("access");
  endtask

  // Error counters: separate counts, saturation, clear on write
  task automatic test_counters;
    group_begin("counters");
    fork
      pulse_event(0, 5);
      pulse_event(1, 7);
      pulse_event(2, 9);
      pulse_event(3, 11);
    join
    expect_reg("ERR_DATA_CORR", ERR_DATA_CORR, 32'd5);
    expect_reg("ERR_DATA_UNCORR", ERR_DATA_UNCORR, 32'd7);
    expect_reg("ERR_TAG_CORR", ERR_TAG_CORR, 32'd9);
    expect_reg("ERR_TAG_UNCORR", ERR_TAG_UNCORR, 32'd11);
    write_reg(ERR_DATA_UNCORR, 32'd0);
    expect_reg("ERR_DATA_UNCORR cleared", ERR_DATA_UNCORR, 32'd0);
    expect_reg("ERR_DATA_CORR kept", ERR_DATA_CORR, 32'd5);
    expect_reg("ERR_TAG_CORR kept", ERR_TAG_CORR, 32'd9);

    // Saturation: one event every cycle for more than 2^16 cycles
    @(negedge clk);
    events = 4'b1101;
    repeat (65540) @(negedge clk);
    events = 4'd0;
    expect_reg("ERR_DATA_CORR saturated", ERR_DATA_CORR, 32'h0000_FFFF);
    expect_reg("ERR_TAG_CORR saturated", ERR_TAG_CORR, 32'h0000_FFFF);
    expect_reg("ERR_TAG_UNCORR saturated", ERR_TAG_UNCORR, 32'h0000_FFFF);
    expect_reg("ERR_DATA_UNCORR idle", ERR_DATA_UNCORR, 32'd0);
    pulse_event(0, 3);
    expect_reg("ERR_DATA_CORR stays saturated", ERR_DATA_CORR, 32'h0000_FFFF);
    write_reg(ERR_DATA_CORR, 32'h1234_5678);
    write_reg(ERR_TAG_CORR, 32'd0);
    write_reg(ERR_TAG_UNCORR, 32'hFFFF_FFFF);
    expect_reg("ERR_DATA_CORR cleared", ERR_DATA_CORR, 32'd0);
    expect_reg("ERR_TAG_CORR cleared", ERR_TAG_CORR, 32'd0);
    expect_reg("ERR_TAG_UNCORR cleared", ERR_TAG_UNCORR, 32'd0);
    pulse_event(3, 2);
    expect_reg("ERR_TAG_UNCORR counts again", ERR_TAG_UNCORR, 32'd2);
    group_end("counters");
  endtask

  // INJECT: fields, arm bits clearing themselves when used
  task automatic test_inject;
    logic [31:0] value;
    group_begin("inject");
    expect_reg("INJECT after reset", INJECT, 32'd0);
    value = {7'h7F, 7'd78, 7'd33, 7'd5, 2'd3, 1'b1, 1'b1};
    write_reg(INJECT, value);
    expect_reg("INJECT written", INJECT, {7'd0, value[24:0]});
    check_eq("inj arms", {30'd0, inj_tag_arm, inj_data_arm}, 32'd3);
    check_eq("inj_count", {30'd0, inj_count}, 32'd3);
    check_eq("inj_pos0", {25'd0, inj_pos0}, 32'd5);
    check_eq("inj_pos1", {25'd0, inj_pos1}, 32'd33);
    check_eq("inj_pos2", {25'd0, inj_pos2}, 32'd78);
    @(negedge clk);
    inj_data_used = 1'b1;
    @(negedge clk);
    inj_data_used = 1'b0;
    @(negedge clk);
    check_eq("data arm used", {30'd0, inj_tag_arm, inj_data_arm}, 32'd2);
    expect_reg("INJECT after data use", INJECT, {7'd0, value[24:2], 2'b10});
    @(negedge clk);
    inj_tag_used = 1'b1;
    @(negedge clk);
    inj_tag_used = 1'b0;
    @(negedge clk);
    check_eq("tag arm used", {30'd0, inj_tag_arm, inj_data_arm}, 32'd0);
    expect_reg("INJECT after tag use", INJECT, {7'd0, value[24:2], 2'b00});
    check_eq("positions kept", {11'd0, inj_pos2, inj_pos1, inj_pos0}, {11'd0, 7'd78, 7'd33, 7'd5});
    write_reg(INJECT, 32'h0000_0016);
    check_eq("arm tag alone", {30'd0, inj_tag_arm, inj_data_arm}, 32'd2);
    check_eq("one flip", {30'd0, inj_count}, 32'd1);
    write_reg(INJECT, 32'd0);
    group_end("inject");
  endtask

  // BIST start only while disabled, idle and BIST idle
  task automatic bist_attempt(input string text, input logic accepted);
    logic [31:0] status;
    int starts_before;
    starts_before = bist_starts;
    write_reg(BIST_CTRL, 32'h0000_0001);
    check_eq({text, ": start pulses"}, bist_starts - starts_before, accepted ? 32'd1 : 32'd0);
    read_reg(STATUS, status);
    check_eq({text, ": refused bit"}, {31'd0, status[5]}, accepted ? 32'd0 : 32'd1);
  endtask

  task automatic test_bist_start;
    int starts_before;
    group_begin("bist_start");
    write_reg(CTRL, 32'h0000_0001);
    bist_attempt("enabled", 1'b0);
    write_reg(CTRL, 32'h0000_0000);
    bist_attempt("disabled", 1'b1);
    pipe_busy = 1'b1;
    bist_attempt("write-back running", 1'b0);
    pipe_busy = 1'b0;
    bist_busy = 1'b1;
    bist_attempt("BIST running", 1'b0);
    bist_busy = 1'b0;
    starts_before = bist_starts;
    write_reg(BIST_CTRL, 32'hFFFF_FFFE);
    check_eq("start bit clear", bist_starts - starts_before, 32'd0);
    expect_reg("refused bit kept", STATUS, 32'h0000_0021);
    bist_attempt("idle again", 1'b1);
    write_reg(CTRL, 32'h0000_0001);
    group_end("bist_start");
  endtask

  // reg_rst_n alone at every point of a write: the write is done or not, never half
  task automatic test_reset_reg;
    int done_count;
    int skipped_count;
    logic [31:0] rdata;
    group_begin("reset_reg");
    done_count = 0;
    skipped_count = 0;
    for (real offset = 0.0; offset < 420.0; offset += 6.3) begin
      write_reg(CTRL, 32'h0000_0001);
      allowed_first = 8'h01;
      allowed_second = 8'hF0;
      watch_ctrl = 1'b1;
      @(posedge reg_clk);
      #3;
      rp_req = 1'b1;
      rp_write = 1'b1;
      rp_addr = CTRL;
      rp_wdata = 32'h0000_00F0;
      #(offset);
      reg_rst_n_pin = 1'b0;
      #0.2;
      if (rp_ack) begin
        fail("rp_ack did not fall with reg_rst_n");
      end
      #(RESET_NS / 2.0);
      rp_req = 1'b0;
      #(RESET_NS / 2.0);
      reg_rst_n_pin = 1'b1;

      // First access after release
      read_reg(CTRL, rdata);
      if (rdata == 32'h0000_0001) begin
        skipped_count++;
      end else if (rdata == 32'h0000_00F0) begin
        done_count++;
      end else begin
        fail($sformatf("CTRL reads %08h after reg_rst_n", rdata));
      end
      watch_ctrl = 1'b0;
    end
    $display("reset_reg: write done %0d times, not started %0d times", done_count, skipped_count);
    if (done_count == 0 || skipped_count == 0) begin
      fail("reset sweep did not reach both outcomes");
    end
    write_reg(CTRL, 32'h0000_0001);
    group_end("reset_reg");
  endtask

  // rst_n alone at every point of a read and of a write: completed with zero data and no effect
  task automatic test_reset_core;
    int waited;
    int zero_count;
    logic ack_at_reset;
    group_begin("reset_core");
    zero_count = 0;
    for (int write = 0; write < 2; write++) begin
      for (real offset = 0.0; offset < 300.0; offset += 5.9) begin
        write_reg(CTRL, 32'h0000_00A1);
        expect_reg("CTRL before reset", CTRL, 32'h0000_00A1);
        @(posedge reg_clk);
        #3;
        rp_req = 1'b1;
        rp_write = write[0];
        rp_addr = write[0] ? CTRL : STATUS;
        rp_wdata = 32'h0000_00F0;
        waited = 0;
        ack_at_reset = 1'b0;
        fork
          begin
            #(offset);
            rst_n_pin = 1'b0;
            ack_at_reset = rp_ack;
            #(RESET_NS);
            rst_n_pin = 1'b1;
          end
          begin
            do begin
              @(posedge reg_clk);
              #1;
              waited++;
            end while (!rp_ack && waited < 64);
          end
        join_any
        wait fork;
        if (!rp_ack) begin
          fail("transfer under rst_n never completed");
        end

        // A transfer that was still open when rst_n fell returns zero
        if (!ack_at_reset) begin
          zero_count++;
          check_eq($sformatf("read data under rst_n, offset %0.1f", offset), rp_rdata, 32'd0);
        end
        rp_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          #1;
          waited++;
        end while (rp_ack && waited < 64);

        // First access after release finds the reset value
        expect_reg($sformatf("CTRL after rst_n, offset %0.1f", offset), CTRL, 32'h0000_0001);
      end
    end
    $display("reset_core: %0d transfers checked for zero read data", zero_count);
    group_end("reset_core");
  endtask

  // Both resets at every point of a write
  task automatic test_reset_both;
    logic [31:0] rdata;
    group_begin("reset_both");
    for (real offset = 0.0; offset < 420.0; offset += 8.1) begin
      write_reg(CTRL, 32'h0000_00A1);
      allowed_first = 8'hA1;
      allowed_second = 8'hF0;
      @(posedge reg_clk);
      #3;
      rp_req = 1'b1;
      rp_write = 1'b1;
      rp_addr = CTRL;
      rp_wdata = 32'h0000_00F0;
      watch_ctrl = 1'b1;
      #(offset);
      rst_n_pin = 1'b0;
      reg_rst_n_pin = 1'b0;
      watch_ctrl = 1'b0;
      #0.2;
      if (rp_ack) begin
        fail("rp_ack did not fall with both resets");
      end
      #(RESET_NS / 2.0);
      rp_req = 1'b0;
      #(RESET_NS / 2.0);
      reg_rst_n_pin = 1'b1;
      #(offset / 3.0);
      rst_n_pin = 1'b1;
      read_reg(CTRL, rdata);
      check_eq("CTRL after both resets", rdata, 32'h0000_0001);
    end
    write_reg(ERR_TAG_CORR, 32'd0);
    expect_reg("access after both resets", ERR_TAG_CORR, 32'd0);

    // A request while only rst_n is still held waits for its release
    write_reg(CTRL, 32'h0000_00A1);
    rst_n_pin = 1'b0;
    reg_rst_n_pin = 1'b0;
    #(RESET_NS);
    reg_rst_n_pin = 1'b1;
    fork
      begin
        read_reg(CTRL, rdata);
      end
      begin
        while (!rp_ack) begin
          @(posedge reg_clk);
          #1;
          if (rp_ack && !rst_n_pin) begin
            fail("rp_ack while rst_n is held");
          end
        end
      end
      begin
        #1000;
        rst_n_pin = 1'b1;
      end
    join
    check_eq("read held over rst_n", rdata, 32'h0000_0001);
    group_end("reset_both");
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    reset_both();
    if (test_name == "all" || test_name == "access") begin
      test_access();
    end
    if (test_name == "all" || test_name == "counters") begin
      test_counters();
    end
    if (test_name == "all" || test_name == "inject") begin
      test_inject();
    end
    if (test_name == "all" || test_name == "bist_start") begin
      test_bist_start();
    end
    if (test_name == "all" || test_name == "reset_reg") begin
      test_reset_reg();
    end
    if (test_name == "all" || test_name == "reset_core") begin
      test_reset_core();
    end
    if (test_name == "all" || test_name == "reset_both") begin
      test_reset_both();
    end
    $display("FIGURE regs_errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
