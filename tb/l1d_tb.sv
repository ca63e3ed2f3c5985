// Top-level self-checking testbench of the data cache
`timescale 1ns/1ps

module l1d_tb;

  import l1d_ref_pkg::*;

  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_ERR_DATA_CORR = 2;
  localparam int REG_ERR_DATA_UNCORR = 3;
  localparam int REG_ERR_TAG_CORR = 4;
  localparam int REG_ERR_TAG_UNCORR = 5;
  localparam int REG_INJECT = 6;
  localparam int REG_BIST_CTRL = 7;
  localparam int REG_BIST_FAIL = 8;

  // clocks
  real clk_period = 8.47;
  real reg_period = 40.0;
  bit  clk_stopped = 0;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (clk_stopped)
        clk = 1'b0;
      else
        clk = ~clk;
    end
  end

  // reg_clk starts at an arbitrary phase, since it is asynchronous to clk
  initial begin
    reg_clk = 1'b0;
    #7.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // design ports
  logic         ls_req_valid;
  logic         ls_req_ready;
  logic         ls_req_write;
  logic [31:0]  ls_req_addr;
  logic [7:0]   ls_req_be;
  logic [63:0]  ls_req_wdata;
  logic         ls_rsp_valid;
  logic [63:0]  ls_rsp_rdata;
  logic         ls_rsp_replay;
  logic         ls_rsp_error;
  logic         bus_req_valid;
  logic         bus_req_ready;
  logic [26:0]  bus_req_addr;
  logic         bus_req_excl;
  logic         bus_fill_valid;
  logic         bus_fill_ready;
  logic [127:0] bus_fill_data;
  logic         bus_fill_excl;
  logic         bus_vic_valid;
  logic         bus_vic_ready;
  logic [26:0]  bus_vic_addr;
  logic [127:0] bus_vic_data;
  logic         bus_vic_beat;
  logic         bus_vic_snoop;
  logic         bus_vic_poison;
  logic         bus_snp_valid;
  logic         bus_snp_ready;
  logic [26:0]  bus_snp_addr;
  logic         bus_snp_inv;
  logic         bus_ack_valid;
  logic         bus_ack_dirty;
  logic [143:0] icf_in_bus;
  logic [143:0] icf_out_bus;
  logic         rp_req;
  logic         rp_ack;
  logic         rp_write;
  logic [3:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic [31:0]  rp_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  l1d_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .ls_req_valid   (ls_req_valid),
    .ls_req_ready   (ls_req_ready),
    .ls_req_write   (ls_req_write),
    .ls_req_addr    (ls_req_addr),
    .ls_req_be      (ls_req_be),
    .ls_req_wdata   (ls_req_wdata),
    .ls_rsp_valid   (ls_rsp_valid),
    .ls_rsp_rdata   (ls_rsp_rdata),
    .ls_rsp_replay  (ls_rsp_replay),
    .ls_rsp_error   (ls_rsp_error),
    .bus_req_valid  (bus_req_valid),
    .bus_req_ready  (bus_req_ready),
    .bus_req_addr   (bus_req_addr),
    .bus_req_excl   (bus_req_excl),
    .bus_fill_valid (bus_fill_valid),
    .bus_fill_ready (bus_fill_ready),
    .bus_fill_data  (bus_fill_data),
    .bus_fill_excl  (bus_fill_excl),
    .bus_vic_valid  (bus_vic_valid),
    .bus_vic_ready  (bus_vic_ready),
    .bus_vic_addr   (bus_vic_addr),
    .bus_vic_data   (bus_vic_data),
    .bus_vic_beat   (bus_vic_beat),
    .bus_vic_snoop  (bus_vic_snoop),
    .bus_vic_poison (bus_vic_poison),
    .bus_snp_valid  (bus_snp_valid),
    .bus_snp_ready  (bus_snp_ready),
    .bus_snp_addr   (bus_snp_addr),
    .bus_snp_inv    (bus_snp_inv),
    .bus_ack_valid  (bus_ack_valid),
    .bus_ack_dirty  (bus_ack_dirty),
    .icf_in_bus     (icf_in_bus),
    .icf_out_bus    (icf_out_bus),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  l1d_ref_model model;

  // random numbers
  bit [63:0] prng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] rand32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0];
  endfunction

  function automatic bit [63:0] rand64();
    bit [63:0] value;
    value[31:0] = rand32();
    value[63:32] = rand32();
    return value;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic bit [31:0] make_addr(bit [18:0] tag, bit [7:0] set, bit [1:0] word);
    return {tag, set, word, 3'b000};
  endfunction

  // run settings
  string test_name = "random";
  int    seed = 1;
  int    fill_latency = 6;
  int    fill_gap_max = 0;
  int    grant_excl_pct = 50;
  int    req_ready_pct = 100;
  int    vic_ready_pct = 100;
  int    other_write_pct = 0;
  longint max_cycles = 400000;
  int    stall_limit = 4000;

  // load/store driver
  typedef struct {
    bit        idle;
    int        count;
    bit        write;
    bit [31:0] addr;
    bit [7:0]  be;
    bit [63:0] wdata;
  } ls_item_t;

  ls_item_t drive_q[$];
  int       issue_count = 0;
  bit       offer_in_reset = 0;

  // snoop driver
  typedef struct {
    bit [26:0] line;
    bit        inv;
  } snoop_item_t;

  snoop_item_t snoop_q[$];
  int          snoop_issue_count = 0;

  // L2 and directory
  bit          l2_req_pending = 0;
  bit [26:0]   l2_line = 0;
  bit          l2_grant = 0;
  int          l2_countdown = 0;
  int          l2_beat = 0;
  bit          hold_fill = 0;
  bit          hold_beat1 = 0;
  int          force_grant = -1;
  int          fill_wait_low = 0;
  int          fill_stall_worst = 0;

  // observation
  longint      cycle = 0;
  longint      accepted_count = 0;
  longint      bus_req_count = 0;
  longint      fill_beat_count = 0;
  longint      vic_beat_count = 0;
  longint      snoop_beat_count = 0;
  longint      ack_count = 0;
  longint      release_cycle = 0;
  bit          in_reset = 0;
  bit          reset_edge_seen = 0;
  int          reset_epoch = 0;
  longint      ready_rise_cycle = 0;
  bit          check_not_ready = 0;
  bit          icf_check = 1;
  bit          icf_toggle = 1;
  bit [143:0]  icf_prev_in = 0;
  int          icf_valid_history = 0;
  bit          shift_mode = 0;
  bit          req_prev_valid = 0;
  bit [27:0]   req_prev_payload = 0;
  bit          vic_prev_valid = 0;
  bit [157:0]  vic_prev_payload = 0;
  bit          capture_mode = 0;

  // victim lines as taken from the bus, for the directed cases
  typedef struct {
    bit [26:0]  line;
    bit         snoop;
    bit         poison;
    bit [255:0] data;
    longint     beat0_cycle;
    longint     beat1_cycle;
  } victim_record_t;

  victim_record_t victim_log[$];
  bit [26:0]   vic_beat0_line = 0;
  bit [127:0]  vic_beat0_data = 0;
  longint      vic_beat0_cycle = 0;
  bit          vic_hold_second = 0;
  bit          vic_holding = 0;
  longint      last_req_cycle = -1;
  bit [26:0]   last_req_line = 0;

  // a snoop of the filling line offered in the cycle after the fill's first beat is taken
  bit          snoop_on_beat0 = 0;
  bit          snoop_on_beat0_inv = 0;
  int          beat0_snoop_id = -1;

  // The directory snoops one line away in each of its fills, up to a count. The invalidating snoop is offered
  // once beat 0 is taken, and beat 1 is either held until the snoop is taken or offered beside it.
  bit [26:0]   fill_snoop_line = 0;
  int          fill_snoops_left = 0;
  int          fill_snoop_count = 0;
  bit          fill_snoop_between = 0;
  bit          fill_snoop_hold = 0;
  int          fill_snoop_first = -1;
  int          fill_snoop_last = -1;
  longint      fill_snoop_beat_cycle[2];

  // register port acknowledge as seen at clk edges, and acceptances it forbids
  bit          rp_ack_seen = 0;
  longint      rp_ack_rise_cycle = -1;
  bit          block_on_ack = 0;
  bit          unblock_on_req = 0;
  int          lockout_ways_on_ack = 0;
  bit          accept_blocked = 0;

  // figures printed at the end
  string       figure_names[$];
  longint      figure_values[$];

  function void figure(string name, longint value);
    figure_names.push_back(name);
    figure_values.push_back(value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // Directed cases that can hang report their failure and let the run go on, so that one run shows every case
  // that fails. The run then fails at its end.
  int          case_failures = 0;

  function void case_fail(string reason);
    case_failures++;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
  endfunction

  function void cases_verdict(string what);
    if (case_failures > 0)
      model.fail($sformatf("%s: %0d directed cases failed", what, case_failures));
  endfunction

  // one clocked process samples every port, feeds the model in a fixed order and drives the next cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    model.cycle = cycle;

    if (rst_n)
      reset_edge_seen = 0;

    if (!rst_n && !shift_mode) begin
      bit first_edge;
      first_edge = !reset_edge_seen;
      reset_edge_seen = 1;
      if (!in_reset)
        abort_for_reset();
      in_reset = 1;

      // Reset states are judged from the second edge in reset. rst_n falling in the time step of an edge races
      // with it, and a flop model that starts low on its reset pin, with no falling edge, resets only at the
      // first clock edge.
      if (!first_edge && (ls_req_ready || bus_snp_ready || bus_fill_ready))
        model.fail($sformatf("a ready output is high while rst_n is low (ls_req_ready %0d bus_snp_ready %0d bus_fill_ready %0d)",
                             ls_req_ready, bus_snp_ready, bus_fill_ready));
      if (!first_edge && (ls_rsp_valid || bus_req_valid || bus_vic_valid || bus_ack_valid))
        model.fail($sformatf("a valid output is high while rst_n is low (ls_rsp %0d bus_req %0d bus_vic %0d bus_ack %0d)",
                             ls_rsp_valid, bus_req_valid, bus_vic_valid, bus_ack_valid));
      ls_req_valid <= offer_in_reset && drive_q.size() > 0 && !drive_q[0].idle;
      bus_snp_valid <= 1'b0;
      bus_fill_valid <= 1'b0;
      bus_req_ready <= 1'b0;
      bus_vic_ready <= 1'b0;
      if (offer_in_reset && drive_q.size() > 0 && !drive_q[0].idle)
        drive_ls_payload();
    end else if (!shift_mode && !capture_mode) begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        ready_rise_cycle = -1;
      end
      if (ready_rise_cycle < 0 && ls_req_ready)
        ready_rise_cycle = cycle;
      if (ready_rise_cycle < 0 && ls_req_valid && cycle - release_cycle > 275)
        model.fail($sformatf("ls_req_ready still low %0d cycles after rst_n was released", cycle - release_cycle));
      if (cycle - release_cycle < 250 && (ls_req_ready || bus_snp_ready || bus_fill_ready))
        model.fail($sformatf("a ready output is high %0d cycles after rst_n release, before the tags are cleared",
                             cycle - release_cycle));
      if (check_not_ready && ls_req_ready)
        model.fail("ls_req_ready high while the cache is disabled");
      if (rp_ack && !rp_ack_seen)
        rp_ack_rise_cycle = cycle;
      rp_ack_seen = rp_ack;
      if (block_on_ack && rp_ack) begin
        accept_blocked = 1;
        block_on_ack = 0;
      end
      if (lockout_ways_on_ack > 0 && rp_ack) begin
        model.lockout_done(lockout_ways_on_ack);
        lockout_ways_on_ack = 0;
      end
      if (unblock_on_req && rp_req) begin
        accept_blocked = 0;
        unblock_on_req = 0;
      end
      if (accept_blocked && ls_req_valid && ls_req_ready)
        model.fail("access accepted after the acknowledge of the register write that cleared enable");
      sample_ls();
      sample_bus();
      drive_ls();
      drive_bus();
      watchdog();
    end

    icf_sample_and_drive();

    if (cycle > max_cycles)
      model.fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    if (model.failed) begin
      print_stats();
      $finish;
    end
  end

  function void abort_for_reset();
    reset_epoch++;
    model.reset();
    if (!offer_in_reset)
      drive_q.delete();
    snoop_q.delete();
    issue_count = model.next_id;
    foreach (drive_q[i])
      if (!drive_q[i].idle)
        issue_count++;
    snoop_issue_count = model.next_snoop_id;
    l2_req_pending = 0;
    l2_beat = 0;
    fill_wait_low = 0;
    req_prev_valid = 0;
    vic_prev_valid = 0;
    vic_holding = 0;
    snoop_on_beat0 = 0;
    fill_snoops_left = 0;
    fill_snoop_hold = 0;
  endfunction

  // load/store port
  function void sample_ls();
    model.response(ls_rsp_valid, ls_rsp_replay, ls_rsp_error, ls_rsp_rdata);
    if (ls_req_valid && ls_req_ready) begin
      void'(model.accept(ls_req_write, ls_req_addr, ls_req_be, ls_req_wdata));
      accepted_count++;
      if (drive_q.size() == 0 || drive_q[0].idle)
        model.fail("acceptance with nothing offered");
      else
        void'(drive_q.pop_front());
    end
  endfunction

  function void drive_ls_payload();
    ls_req_write <= drive_q[0].write;
    ls_req_addr <= drive_q[0].addr;
    ls_req_be <= drive_q[0].be;
    ls_req_wdata <= drive_q[0].wdata;
  endfunction

  function void drive_ls();
    if (drive_q.size() > 0 && drive_q[0].idle) begin
      if (drive_q[0].count <= 1)
        void'(drive_q.pop_front());
      else
        drive_q[0].count--;
      ls_req_valid <= 1'b0;
    end else if (drive_q.size() > 0) begin
      ls_req_valid <= 1'b1;
      drive_ls_payload();
    end else begin
      ls_req_valid <= 1'b0;
    end
  endfunction

  // bus link
  function void sample_bus();
    // miss request
    if (req_prev_valid && !(bus_req_valid && {bus_req_addr, bus_req_excl} == req_prev_payload))
      model.fail("bus_req_valid dropped or its payload changed before bus_req_ready");
    if (bus_req_valid && bus_req_ready) begin
      bus_req_count++;
      last_req_cycle = cycle;
      last_req_line = bus_req_addr;
      // a dirty victim's two beats are taken before the miss request
      if (!model.flush_active && ((model.victim_open && !model.victim_snoop) || (bus_vic_valid && !bus_vic_snoop)))
        model.fail($sformatf("miss request for line 0x%07h sent before both beats of the write-back were taken",
                             bus_req_addr));
      model.bus_request(bus_req_addr, bus_req_excl);
      if (l2_req_pending)
        model.fail("miss request while a fill is still owed");
      l2_req_pending = 1;
      l2_line = bus_req_addr;
      l2_grant = bus_req_excl ? 1'b1 : (force_grant >= 0 ? force_grant[0] : chance(grant_excl_pct));
      l2_countdown = fill_latency;
      l2_beat = 0;
      req_prev_valid = 0;
    end else begin
      req_prev_valid = bus_req_valid;
      req_prev_payload = {bus_req_addr, bus_req_excl};
    end

    // fill beats
    if (bus_fill_valid && bus_fill_ready) begin
      fill_beat_count++;
      model.fill_beat(l2_beat[0], l2_grant);
      if (l2_beat == 0 && snoop_on_beat0) begin
        snoop_on_beat0 = 0;
        beat0_snoop_id = snoop(l2_line, snoop_on_beat0_inv);
      end
      if (fill_snoop_count == 1 && fill_snoop_line == l2_line && fill_snoop_beat_cycle[1] < 0 && l2_beat == 1)
        fill_snoop_beat_cycle[1] = cycle;
      if (l2_beat == 0 && fill_snoops_left > 0 && fill_snoop_line == l2_line) begin
        fill_snoops_left--;
        fill_snoop_count++;
        fill_snoop_last = snoop(l2_line, 1'b1);
        fill_snoop_hold = fill_snoop_between;
        if (fill_snoop_count == 1) begin
          fill_snoop_first = fill_snoop_last;
          fill_snoop_beat_cycle[0] = cycle;
        end
      end
      fill_wait_low = 0;
      if (l2_beat == 1)
        l2_req_pending = 0;
      l2_beat++;
      l2_countdown = fill_gap_max > 0 ? rand_below(fill_gap_max + 1) : 0;
    end else if (bus_fill_valid) begin
      fill_wait_low++;
      if (fill_wait_low > fill_stall_worst)
        fill_stall_worst = fill_wait_low;
      if (fill_wait_low > 1 && model.snoops.size() == 0 && snoop_q.size() == 0 && !model.flush_active)
        model.fail($sformatf("bus_fill_ready low for %0d cycles in a row with a fill beat offered", fill_wait_low));
      if (fill_wait_low > 24)
        model.fail($sformatf("bus_fill_ready low for %0d cycles in a row with a fill beat offered", fill_wait_low));
    end

    // victim channel
    if (vic_prev_valid && !(bus_vic_valid && {bus_vic_addr, bus_vic_data, bus_vic_beat, bus_vic_snoop,
                                               bus_vic_poison} == vic_prev_payload))
      model.fail("bus_vic_valid dropped or its payload changed before bus_vic_ready");
    if (bus_vic_valid && bus_vic_ready) begin
      vic_beat_count++;
      if (bus_vic_snoop)
        snoop_beat_count++;
      model.victim_beat(bus_vic_addr, bus_vic_beat, bus_vic_data, bus_vic_snoop, bus_vic_poison);
      vic_prev_valid = 0;
      if (!bus_vic_beat) begin
        vic_beat0_line = bus_vic_addr;
        vic_beat0_data = bus_vic_data;
        vic_beat0_cycle = cycle;
        if (vic_hold_second)
          vic_holding = 1;
      end else begin
        victim_record_t record;
        record.line = bus_vic_addr;
        record.snoop = bus_vic_snoop;
        record.poison = bus_vic_poison;
        record.data = {bus_vic_data, vic_beat0_data};
        record.beat0_cycle = vic_beat0_cycle;
        record.beat1_cycle = cycle;
        victim_log.push_back(record);
      end
    end else begin
      vic_prev_valid = bus_vic_valid;
      vic_prev_payload = {bus_vic_addr, bus_vic_data, bus_vic_beat, bus_vic_snoop, bus_vic_poison};
    end

    // acknowledges, then snoops accepted in this cycle
    if (bus_ack_valid) begin
      snoop_t s;
      ack_count++;
      if (model.snoops.size() > 0) begin
        s = model.snoops[0];
        model.snoop_ack(bus_ack_dirty);
        if (other_write_pct > 0 && s.inv && chance(other_write_pct) && !model.line_busy(s.line)
            && !line_queued(s.line) && model.get_state(s.line) == LINE_I && model.certain(s.line))
          model.other_write(s.line, rand_below(4), rand64());
      end else begin
        model.snoop_ack(bus_ack_dirty);
      end
    end
    if (bus_snp_valid && bus_snp_ready) begin
      if (snoop_q.size() == 0)
        model.fail("snoop accepted with nothing offered");
      else begin
        void'(model.snoop_accept(snoop_q[0].line, snoop_q[0].inv));
        if (fill_snoop_hold && snoop_q[0].line == fill_snoop_line)
          fill_snoop_hold = 0;
        void'(snoop_q.pop_front());
      end
    end
  endfunction

  function void drive_bus();
    bus_req_ready <= chance(req_ready_pct);
    bus_vic_ready <= chance(vic_ready_pct) && !vic_holding;

    if (snoop_q.size() > 0) begin
      bus_snp_valid <= 1'b1;
      bus_snp_addr <= snoop_q[0].line;
      bus_snp_inv <= snoop_q[0].inv;
    end else begin
      bus_snp_valid <= 1'b0;
    end

    if (l2_req_pending && l2_beat < 2) begin
      if (l2_countdown > 0)
        l2_countdown--;
      if (l2_countdown == 0 && !hold_fill && !(l2_beat == 1 && (hold_beat1 || fill_snoop_hold))) begin
        bus_fill_valid <= 1'b1;
        bus_fill_data <= model.mem_beat(l2_line, l2_beat[0]);
        bus_fill_excl <= l2_grant;
      end else begin
        bus_fill_valid <= 1'b0;
      end
    end else begin
      bus_fill_valid <= 1'b0;
    end
  endfunction

  function automatic bit line_queued(bit [26:0] line);
    foreach (drive_q[i])
      if (!drive_q[i].idle && drive_q[i].addr[31:5] == line)
        return 1;
    foreach (snoop_q[i])
      if (snoop_q[i].line == line)
        return 1;
    return 0;
  endfunction

  function void watchdog();
    if (model.inflight.size() > 0 && cycle - model.inflight[0].accept_cycle > stall_limit)
      model.fail($sformatf("access %0d (0x%08h) has had no final response for %0d cycles",
                           model.inflight[0].id, model.inflight[0].addr, stall_limit));
    if (model.snoops.size() > 0 && cycle - model.snoops[0].accept_cycle > stall_limit)
      model.fail($sformatf("snoop of line 0x%07h has had no acknowledge for %0d cycles",
                           model.snoops[0].line, stall_limit));
  endfunction

  // instruction cache fill bus: registered once, not reset, unchecked in shift
  function void icf_sample_and_drive();
    if (icf_check && !shift_mode && icf_valid_history >= 2 && icf_out_bus !== icf_prev_in)
      model.fail($sformatf("icf_out_bus is %036h, the input one cycle earlier was %036h", icf_out_bus, icf_prev_in));
    icf_prev_in = icf_in_bus;
    if (shift_mode)
      icf_valid_history = 0;
    else if (icf_valid_history < 2)
      icf_valid_history++;
    if (icf_toggle) begin
      bit [31:0] top;
      top = rand32();
      icf_in_bus <= {top[15:0], rand64(), rand64()};
    end
  endfunction

  function void print_stats();
    $display("stats: cycles %0d accepted %0d hits %0d misses %0d fill lines %0d write-backs %0d snoop lines %0d snoops %0d replays %0d corrected %0d errors %0d",
             cycle, accepted_count, model.stat_hits, model.stat_misses, model.stat_fill_lines,
             model.stat_victim_lines, model.stat_snoop_lines, model.stat_snoops, model.stat_replays,
             model.stat_corrected, model.stat_errors);
  endfunction

  // access tasks for the tests
  function int issue(bit write, bit [31:0] addr, bit [7:0] be, bit [63:0] wdata);
    ls_item_t item;
    item.idle = 0;
    item.count = 0;
    item.write = write;
    item.addr = {addr[31:3], 3'b000};
    item.be = write ? be : 8'h00;
    item.wdata = write ? wdata : 64'd0;
    drive_q.push_back(item);
    return issue_count++;
  endfunction

  function int load(bit [31:0] addr);
    return issue(1'b0, addr, 8'h00, 64'd0);
  endfunction

  function int store(bit [31:0] addr, bit [7:0] be, bit [63:0] wdata);
    return issue(1'b1, addr, be, wdata);
  endfunction

  function void gap(int count);
    ls_item_t item;
    item.idle = 1;
    item.count = count;
    item.write = 0;
    item.addr = 0;
    item.be = 0;
    item.wdata = 0;
    drive_q.push_back(item);
  endfunction

  function int snoop(bit [26:0] line, bit inv);
    snoop_item_t item;
    item.line = line;
    item.inv = inv;
    snoop_q.push_back(item);
    return snoop_issue_count++;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_id(int id);
    while (!(model.results.exists(id) && model.results[id].done))
      @(posedge clk);
  endtask

  task automatic wait_snoop(int id, output bit dirty);
    while (!(model.snoop_results.exists(id) && model.snoop_results[id].done))
      @(posedge clk);
    dirty = model.snoop_results[id].dirty;
  endtask

  // every queue empty, then a few cycles for the store buffer to drain
  task automatic wait_quiet(int settle = 24);
    while (drive_q.size() > 0 || model.inflight.size() > 0 || snoop_q.size() > 0 || model.snoops.size() > 0
           || l2_req_pending || model.victim_open || bus_vic_valid)
      @(posedge clk);
    cycles(settle);
  endtask

  // the falling edge after the edge that accepted an access, so that what follows is cycle-exact
  task automatic wait_accepted(int id);
    while (!model.results.exists(id))
      @(negedge clk);
  endtask

  task automatic wait_holding();
    while (!vic_holding)
      @(negedge clk);
  endtask

  function automatic int victim_index(bit [26:0] line, bit snoop, longint since);
    foreach (victim_log[i])
      if (victim_log[i].line == line && victim_log[i].snoop == snoop && victim_log[i].beat0_cycle >= since)
        return i;
    return -1;
  endfunction

  function automatic bit [63:0] victim_word(int index, bit [1:0] word);
    return victim_log[index].data[64 * word +: 64];
  endfunction

  // accesses taken one per cycle, as the interface promises for hits
  function automatic void expect_back_to_back(int first, int last, string what);
    for (int id = first; id < last; id++)
      if (result(id + 1).accept_cycle != result(id).accept_cycle + 1)
        model.fail($sformatf("%s: accesses %0d and %0d were not accepted in consecutive cycles", what, id, id + 1));
  endfunction

  function automatic result_t result(int id);
    return model.results[id];
  endfunction

  function automatic int latency(int id);
    return int'(model.results[id].final_cycle - model.results[id].accept_cycle);
  endfunction

  // register port host, four-phase on reg_clk
  bit reg_aborted = 0;

  task automatic reg_transfer(bit write, bit [3:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    reg_aborted = 0;
    rdata = 0;
    while (!reg_rst_n)
      @(posedge reg_clk);
    @(posedge reg_clk);
    rp_write <= write;
    rp_addr <= addr;
    rp_wdata <= wdata;
    rp_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_aborted = 1;
        break;
      end
      if (waited > 600) begin
        model.fail($sformatf("register port: no acknowledge for register %0d", addr));
        break;
      end
    end while (!rp_ack);
    rdata = rp_rdata;
    rp_req <= 1'b0;
    if (reg_aborted) begin
      while (!reg_rst_n)
        @(posedge reg_clk);
      return;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_aborted = 1;
        break;
      end
      if (waited > 600) begin
        model.fail($sformatf("register port: rp_ack of register %0d did not fall", addr));
        break;
      end
    end while (rp_ack);
  endtask

  task automatic reg_write(bit [3:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    reg_transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(bit [3:0] addr, output bit [31:0] rdata);
    reg_transfer(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(bit [3:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      model.fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  function automatic bit [31:0] inject_value(bit arm_data, bit arm_tag, int flips, int pos0, int pos1, int pos2);
    bit [31:0] value;
    value = 0;
    value[0] = arm_data;
    value[1] = arm_tag;
    value[3:2] = flips[1:0];
    value[10:4] = pos0[6:0];
    value[17:11] = pos1[6:0];
    value[24:18] = pos2[6:0];
    return value;
  endfunction

  // poll STATUS until busy (bit 1) is clear
  task automatic wait_not_busy(string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        model.fail($sformatf("%s: STATUS busy did not clear", what));
        break;
      end
    end while (status[1] && !model.failed);
  endtask

  // disable, write back and invalidate everything, enable again
  task automatic flush_all(bit enable_again = 1);
    wait_quiet();
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h0);
    check_not_ready = 1;
    wait_not_busy("flush");
    wait_quiet();
    model.flush_active = 0;
    model.flush_done();
    if (enable_again) begin
      check_not_ready = 0;
      reg_write(REG_CTRL, 32'h1);
    end
  endtask

  task automatic final_check();
    wait_quiet();
    flush_all(1'b0);
    model.end_check();
  endtask

  task automatic pass();
    wait_quiet(4);
    if (model.failed)
      $finish;
    print_stats();
    $display("BENCH PASS");
    $finish;
  endtask

  // resets
  // an access is offered through the reset, so it must be taken in the first ready cycle
  task automatic power_on_reset();
    int id;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    offer_in_reset = 1;
    #200;
    id = load(make_addr(19'h7ff00, 8'd255, 2'd3));
    @(negedge clk);
    rst_n = 1'b1;
    #13.1;
    reg_rst_n = 1'b1;
    wait_id(id);
    offer_in_reset = 0;
    if (result(id).accept_cycle != ready_rise_cycle)
      model.fail("the access offered through reset was not accepted in the first ready cycle");
    if (ready_rise_cycle - release_cycle > 270)
      model.fail($sformatf("ls_req_ready rose %0d cycles after rst_n release", ready_rise_cycle - release_cycle));
    wait_quiet(4);
  endtask

  task automatic wait_init();
    while (in_reset || !rst_n)
      @(posedge clk);
    while (ready_rise_cycle < 0 && cycle - release_cycle < 290)
      @(posedge clk);
  endtask

  // lines held in state M or E for the hit tests
  task automatic make_lines(bit [18:0] tag, int first_set, int count, bit dirty);
    for (int i = 0; i < count; i++) begin
      if (dirty)
        void'(store(make_addr(tag, 8'(first_set + i), 2'd0), 8'hff, rand64()));
      else
        void'(load(make_addr(tag, 8'(first_set + i), 2'd0)));
    end
    wait_quiet(8);
  endtask

  // constrained-random traffic checked by the model
  int pool_sets = 4;
  int pool_tags = 7;
  int pool_set_base = 16;
  int snoop_pct = 4;
  int idle_pct = 10;
  int store_pct = 50;

  function automatic bit [31:0] random_addr();
    bit [18:0] tag;
    bit [7:0]  set;
    tag = 19'(16 + rand_below(pool_tags));
    set = 8'(pool_set_base + rand_below(pool_sets));
    return make_addr(tag, set, 2'(rand_below(4)));
  endfunction

  function automatic bit [7:0] random_be();
    int pick;
    pick = rand_below(100);
    if (pick < 30)
      return 8'hff;
    if (pick < 45)
      return 8'h01 << rand_below(8);
    return 8'(rand32()) | 8'h01;
  endfunction

  task automatic random_traffic(int count);
    for (int c = 0; c < count && !model.failed; c++) begin
      @(posedge clk);
      if (!rst_n || in_reset)
        continue;
      while (drive_q.size() < 3) begin
        if (chance(idle_pct)) begin
          gap(1 + rand_below(3));
        end else begin
          bit [31:0] addr;
          int        tries;
          tries = 0;
          do begin
            addr = random_addr();
            tries++;
          end while ((model.snoop_outstanding(addr[31:5]) || snoop_queued(addr[31:5])) && tries < 20);
          if (tries >= 20)
            gap(1);
          else if (chance(store_pct))
            void'(store(addr, random_be(), rand64()));
          else
            void'(load(addr));
        end
      end
      if (snoop_q.size() == 0 && chance(snoop_pct)) begin
        bit [31:0] addr;
        addr = random_addr();
        if (!model.line_busy(addr[31:5]) && !line_queued(addr[31:5]))
          void'(snoop(addr[31:5], chance(60)));
      end
    end
  endtask

  function automatic bit snoop_queued(bit [26:0] line);
    foreach (snoop_q[i])
      if (snoop_q[i].line == line)
        return 1;
    return 0;
  endfunction

  // place an error in one data word: arm, then a full-word store whose drain carries it
  task automatic inject_data(bit [31:0] addr, bit [63:0] value, int flips, int pos0, int pos1, int pos2);
    bit [31:0] inject;
    int        id;
    id = store(addr, 8'hff, value);
    wait_quiet(8);
    reg_write(REG_INJECT, inject_value(1'b1, 1'b0, flips, pos0, pos1, pos2));
    id = store(addr, 8'hff, value);
    wait_quiet(16);
    reg_read(REG_INJECT, inject);
    if (inject[0])
      model.fail($sformatf("data injection still armed after the store drain to 0x%08h", addr));
    model.set_data_error(addr, flips);
  endtask

  // place an error in a tag: the store that turns an E line into M writes the tag
  task automatic inject_tag(bit [31:0] addr, bit [63:0] value, int flips, int pos0, int pos1, int pos2);
    bit [31:0] inject;
    int        id;
    wait_quiet(8);
    force_grant = 1;
    id = load(addr);
    wait_quiet(8);
    force_grant = -1;
    if (model.get_state(addr[31:5]) != LINE_E)
      model.fail($sformatf("line of 0x%08h is not in state E before the tag injection", addr));
    reg_write(REG_INJECT, inject_value(1'b0, 1'b1, flips, pos0, pos1, pos2));
    id = store(addr, 8'hff, value);
    wait_quiet(16);
    reg_read(REG_INJECT, inject);
    if (inject[1])
      model.fail($sformatf("tag injection still armed after the store to the E line of 0x%08h", addr));
    model.set_tag_error(addr, flips);
  endtask

  // test=workload: sustained hits, then a fill every fourth access with the icache bus toggling
  task automatic test_workload();
    longint    start_cycle;
    longint    start_accepted;
    longint    start_fills;
    longint    start_vic;
    longint    start_hits;
    realtime   start_time;
    int        miss_tag;
    int        miss_set;

    fill_latency = 2;
    make_lines(19'h100, 0, 128, 1'b1);
    make_lines(19'h101, 128, 64, 1'b0);

    // back-to-back hits
    start_cycle = cycle;
    start_accepted = accepted_count;
    for (int i = 0; i < 3000; i++) begin
      bit [31:0] addr;
      if (chance(67))
        addr = make_addr(19'h100, 8'(rand_below(128)), 2'(rand_below(4)));
      else
        addr = make_addr(19'h101, 8'(128 + rand_below(64)), 2'(rand_below(4)));
      if (addr[31:13] == 19'h100 && chance(50))
        void'(store(addr, chance(50) ? 8'hff : random_be(), rand64()));
      else
        void'(load(addr));
      while (drive_q.size() > 4)
        @(posedge clk);
    end
    while (drive_q.size() > 0)
      @(posedge clk);
    figure("hit_accesses_per_kcycle", (accepted_count - start_accepted) * 1000 / (cycle - start_cycle));
    wait_quiet(8);

    // a fill every fourth access
    start_cycle = cycle;
    start_time = $realtime;
    start_accepted = accepted_count;
    start_fills = fill_beat_count;
    start_vic = vic_beat_count;
    start_hits = model.stat_hits;
    miss_tag = 19'h200;
    miss_set = 192;
    for (int i = 0; i < 4000; i++) begin
      bit [31:0] addr;
      if (i % 4 == 3) begin
        addr = make_addr(19'(miss_tag), 8'(miss_set), 2'(rand_below(4)));
        miss_set++;
        if (miss_set == 256) begin
          miss_set = 192;
          miss_tag++;
        end
        if (chance(50))
          void'(store(addr, 8'hff, rand64()));
        else
          void'(load(addr));
      end else begin
        addr = make_addr(19'h100, 8'(rand_below(128)), 2'(rand_below(4)));
        if (chance(50))
          void'(store(addr, chance(50) ? 8'hff : random_be(), rand64()));
        else
          void'(load(addr));
      end
      while (drive_q.size() > 4)
        @(posedge clk);
    end
    while (drive_q.size() > 0)
      @(posedge clk);
    figure("fill_accesses_per_kcycle", (accepted_count - start_accepted) * 1000 / (cycle - start_cycle));
    figure("workload_hits_per_kcycle", (model.stat_hits - start_hits) * 1000 / (cycle - start_cycle));
    figure("workload_fill_lines_per_kcycle", (fill_beat_count - start_fills) * 500 / (cycle - start_cycle));
    figure("workload_bus_beats_per_kcycle",
           (fill_beat_count - start_fills + vic_beat_count - start_vic) * 1000 / (cycle - start_cycle));
    figure("workload_victim_beats_per_kcycle", (vic_beat_count - start_vic) * 1000 / (cycle - start_cycle));
    figure("workload_start_ns", longint'(start_time));
    figure("workload_end_ns", longint'($realtime));
    figure("fill_latency_cycles", fill_latency);
    wait_quiet(8);
    figure("hit_latency_cycles", model.worst_exact_latency);
    if (model.worst_exact_latency == 0)
      model.fail("no clean hit was measured");
    final_check();
    pass();
  endtask

  // test=stream: full-word stores to words of one bank at one access per cycle
  task automatic test_stream();
    longint start_cycle;
    longint start_accepted;
    int     rate;
    int     low_cycles;
    make_lines(19'h150, 0, 64, 1'b1);
    for (int bank = 0; bank < 2; bank++) begin
      for (int pass_index = 0; pass_index < 12; pass_index++)
        for (int i = 0; i < 128; i++)
          void'(store(make_addr(19'h150, 8'(i / 2), 2'((i % 2) * 2 + bank)), 8'hff, rand64()));
      cycles(60);
      start_cycle = cycle;
      start_accepted = accepted_count;
      low_cycles = 0;
      repeat (1000) begin
        @(posedge clk);
        if (!ls_req_ready)
          low_cycles++;
      end
      rate = int'((accepted_count - start_accepted) * 1000 / (cycle - start_cycle));
      figure(bank == 0 ? "stream_even_accesses_per_kcycle" : "stream_odd_accesses_per_kcycle", rate);
      if (rate < 1000)
        model.fail($sformatf("full-word stores to the %s bank ran at %0d accesses per 1000 cycles (ready low %0d cycles)",
                             bank == 0 ? "even" : "odd", rate, low_cycles));
      wait_quiet(8);
    end

    // the same stream mixed with loads of the other bank
    for (int i = 0; i < 1024; i++) begin
      if (i % 2 == 0)
        void'(store(make_addr(19'h150, 8'(rand_below(64)), 2'(2 * rand_below(2))), 8'hff, rand64()));
      else
        void'(load(make_addr(19'h150, 8'(rand_below(64)), 2'(2 * rand_below(2) + 1))));
    end
    start_cycle = cycle + 40;
    cycles(40);
    start_accepted = accepted_count;
    cycles(800);
    rate = int'((accepted_count - start_accepted) * 1000 / (cycle - start_cycle));
    figure("stream_mixed_accesses_per_kcycle", rate);
    if (rate < 1000)
      model.fail($sformatf("full-word stores with loads of the other bank ran at %0d accesses per 1000 cycles", rate));
    wait_quiet(8);
    figure("stream_hit_latency_cycles", model.worst_exact_latency);
    stream_partial_stores();
    final_check();
    pass();
  endtask

  `include "tb/l1d_tb_stream_partial.svh"

  // test=order: same-word sequences, replays with work queued behind them
  task automatic test_order();
    bit [31:0] x;
    bit [31:0] y;
    int        id_load;
    int        id_other[3];
    int        id;
    int        id2;
    bit [63:0] old_word;

    make_lines(19'h0a0, 32, 16, 1'b1);

    // R3: back-to-back same-word stores and loads with random byte enables
    for (int round = 0; round < 60; round++) begin
      x = make_addr(19'h0a0, 8'(32 + rand_below(16)), 2'(rand_below(4)));
      for (int k = 0; k < 6; k++) begin
        if (chance(55))
          void'(store(x, chance(20) ? 8'hff : random_be(), rand64()));
        else
          void'(load(x));
      end
      if (chance(50))
        gap(1 + rand_below(3));
    end
    wait_quiet();

    // load then store: the load returns the old word
    x = make_addr(19'h0a0, 8'd33, 2'd1);
    old_word = model.arch(x[31:3]);
    id_load = load(x);
    id = store(x, 8'hff, 64'h1111_2222_3333_4444);
    wait_quiet();
    if (result(id_load).rdata !== old_word)
      model.fail("load followed by a store to the same word did not return the old word");

    // a store with no byte enable changes nothing, and an E line stays clean
    force_grant = 1;
    x = make_addr(19'h0a8, 8'd40, 2'd2);
    id = load(x);
    wait_quiet(8);
    force_grant = -1;
    id = store(x, 8'h00, 64'hdead_beef_dead_beef);
    id_load = load(x);
    wait_quiet(8);
    begin
      bit dirty;
      wait_snoop(snoop(x[31:5], 1'b1), dirty);
      if (dirty)
        model.fail("a store with no byte enable made an E line dirty");
    end

    // R5: clean hits queued behind a corrected word keep their order
    x = make_addr(19'h0a0, 8'd34, 2'd0);
    inject_data(x, 64'h0123_4567_89ab_cdef, 1, 17, 0, 0);
    id_load = load(x);
    id_other[0] = load(make_addr(19'h0a0, 8'd35, 2'd1));
    id_other[1] = store(make_addr(19'h0a0, 8'd36, 2'd2), 8'h0f, 64'h5555_6666_7777_8888);
    id_other[2] = load(make_addr(19'h0a0, 8'd36, 2'd2));
    wait_quiet();
    check_corrected(id_load, "R5");
    for (int i = 0; i < 3; i++)
      if (result(id_other[i]).final_cycle <= result(id_load).final_cycle)
        model.fail("an access behind a replayed load was answered before it");

    // R6: a partial store reads the word with a flipped bit and is replayed, the load behind sees both
    x = make_addr(19'h0a0, 8'd37, 2'd1);
    inject_data(x, 64'hfedc_ba98_7654_3210, 1, 40, 0, 0);
    id = store(x, 8'h0f, 64'h0000_0000_aaaa_bbbb);
    id_load = load(x);
    wait_quiet();
    if (result(id).replays == 0)
      model.fail("R6: partial store over a word with a flipped bit was not replayed");

    // R6 and A: a buffered full-word store over a word with a flipped bit, the load of it is replayed,
    // then an access to the other bank lets the store drain; the load returns the store and the store survives
    for (int variant = 0; variant < 2; variant++) begin
      x = make_addr(19'h0a0, 8'(38 + variant), 2'd2);
      y = make_addr(19'h0a0, 8'd45, 2'd1);
      inject_data(x, 64'h1357_9bdf_2468_ace0, 1, 3 + variant * 70, 0, 0);
      id = store(x, 8'hff, 64'h9999_8888_7777_6666 + 64'(variant));
      id_load = load(x);
      if (variant == 1) begin
        id_other[0] = load(y);
        id_other[1] = load(make_addr(19'h0a0, 8'd46, 2'd3));
      end
      wait_quiet();
      if (result(id_load).replays == 0)
        model.fail($sformatf("case %s: load of a word with a flipped bit behind a full-word store was not replayed",
                             variant == 0 ? "R6" : "A"));
      if (result(id_load).rdata !== 64'h9999_8888_7777_6666 + 64'(variant))
        model.fail($sformatf("case %s: load returned %016h, not the buffered store", variant == 0 ? "R6" : "A",
                             result(id_load).rdata));
      id = load(x);
      wait_quiet();
      if (result(id).rdata !== 64'h9999_8888_7777_6666 + 64'(variant))
        model.fail($sformatf("case %s: the store did not survive the correction write-back", variant == 0 ? "R6" : "A"));
    end

    // B: a store merged into an entry behind a replay is cancelled with the replay; both variants of where
    // the flip is found (the first store reads it when partial, the load when the first store is full-word)
    for (int variant = 0; variant < 2; variant++) begin
      bit [63:0] first_data;
      x = make_addr(19'h0a0, 8'(41 + variant), 2'd0);
      inject_data(x, 64'h0f0f_0f0f_f0f0_f000, 1, 9 + variant, 0, 0);
      first_data = variant == 0 ? 64'h11 : 64'h0101_0101_0101_0111;
      id = store(x, variant == 0 ? 8'h01 : 8'hff, first_data);
      id_load = load(x);
      id_other[0] = store(x, 8'h01, 64'h22);
      wait_quiet();
      if (result(id).replays == 0 && result(id_load).replays == 0)
        model.fail("case B: neither the first store nor the load was replayed");
      if (result(id_load).rdata[7:0] !== 8'h11)
        model.fail($sformatf("case B: load returned byte 0x%02h, expected 0x11", result(id_load).rdata[7:0]));
      id = load(x);
      wait_quiet();
      if (result(id).rdata[7:0] !== 8'h22)
        model.fail($sformatf("case B: word holds byte 0x%02h after both stores, expected 0x22", result(id).rdata[7:0]));
    end

    // two partial stores and loads to one word around a double flip
    x = make_addr(19'h0a0, 8'd43, 2'd3);
    inject_data(x, 64'h7777_0000_7777_0000, 2, 5, 70, 0);
    id = store(x, 8'h02, 64'h3300);
    id_load = load(x);
    id_other[0] = store(x, 8'h04, 64'h44_0000);
    id_other[1] = load(x);
    wait_quiet();

    // LOAD_OLDER_ONLY and MERGE_AFTER_CHECK, store, load, load, store to one word back to back. The loads see
    // the first store only, whether the second store writes the same byte, another byte or the whole word.
    for (int variant = 0; variant < 6; variant++) begin
      bit [7:0]  be_first;
      bit [7:0]  be_second;
      bit [63:0] first_data;
      bit [63:0] second_data;
      bit [63:0] expected;
      int        ids[4];
      x = make_addr(19'h0a0, 8'(32 + variant), 2'(variant % 4));
      be_first = variant < 3 ? 8'h01 : 8'hff;
      be_second = variant % 3 == 0 ? 8'h01 : (variant % 3 == 1 ? 8'h06 : 8'hff);
      first_data = rand64();
      second_data = rand64();
      expected = model.merge(model.arch(x[31:3]), first_data, be_first);
      ids[0] = store(x, be_first, first_data);
      ids[1] = load(x);
      ids[2] = load(x);
      ids[3] = store(x, be_second, second_data);
      id = load(x);
      wait_quiet();
      expect_back_to_back(ids[0], ids[3], "store, load, load, store");
      for (int k = 1; k <= 2; k++)
        if (result(ids[k]).rdata !== expected)
          model.fail($sformatf("store, load, load, store (be %02h then %02h): load %0d returned %016h, expected %016h",
                               be_first, be_second, k, result(ids[k]).rdata, expected));
      if (result(id).rdata !== model.merge(expected, second_data, be_second))
        model.fail("store, load, load, store: the word does not hold both stores in order");
    end

    // DRAIN_HOLD, a store, loads of the other bank, then a load of the store's word one to five cycles later
    for (int distance = 1; distance <= 5; distance++) begin
      bit [63:0] data;
      bit [63:0] expected;
      bit [7:0]  be;
      int        id_first;
      x = make_addr(19'h0a0, 8'(36 + distance), 2'(distance % 2 == 0 ? 0 : 2));
      data = rand64();
      be = distance == 3 ? 8'hff : 8'h81;
      expected = model.merge(model.arch(x[31:3]), data, be);
      id_first = store(x, be, data);
      for (int k = 1; k < distance; k++)
        id = load({x[31:5], 2'(k % 2 == 0 ? 1 : 3), 3'b000});
      id_load = load(x);
      wait_quiet();
      expect_back_to_back(id_first, id_load, "store, loads of the other bank, load");
      if (result(id_load).rdata !== expected)
        model.fail($sformatf("load %0d cycles after a store to its word returned %016h, expected %016h",
                             distance, result(id_load).rdata, expected));
    end

    // DRAIN_OTHER_BANK, a store to an even word, then loads of even words with gaps where the entry can drain
    for (int variant = 0; variant < 2; variant++) begin
      bit [63:0] data;
      bit [63:0] expected;
      bit [7:0]  be;
      int        ids[$];
      ids.delete();
      x = make_addr(19'h0a0, 8'(44 + variant), 2'd0);
      y = make_addr(19'h0a0, 8'(44 + variant), 2'd2);
      data = rand64();
      be = variant == 0 ? 8'h3c : 8'hff;
      expected = model.merge(model.arch(x[31:3]), data, be);
      id = store(x, be, data);
      ids.push_back(load(x));
      ids.push_back(load(x));
      id2 = load(y);
      gap(1);
      ids.push_back(load(x));
      id2 = load({x[31:5], 2'd1, 3'b000});
      ids.push_back(load(x));
      gap(2);
      ids.push_back(load(x));
      id2 = load(y);
      ids.push_back(load(x));
      wait_quiet();
      foreach (ids[i])
        if (result(ids[i]).rdata !== expected)
          model.fail($sformatf("load %0d of an even word behind a store to it returned %016h, expected %016h",
                               i, result(ids[i]).rdata, expected));
    end

    // REPLAY_CANCELS_YOUNGER, a load with a flipped bit, then a store and a load of the same word back to back
    for (int variant = 0; variant < 2; variant++) begin
      bit [63:0] data;
      bit [63:0] corrected;
      bit [7:0]  be;
      x = make_addr(19'h0a0, 8'(46 + variant), 2'(1 + variant));
      inject_data(x, rand64(), 1 + variant, 29, 71, 0);
      corrected = model.arch(x[31:3]);
      data = rand64();
      be = variant == 0 ? 8'h30 : 8'hff;
      id_load = load(x);
      id = store(x, be, data);
      id2 = load(x);
      wait_quiet();
      check_corrected(id_load, "load, store, load behind a replay");
      if (result(id_load).rdata !== corrected)
        model.fail($sformatf("replayed load returned %016h, expected the corrected word %016h", result(id_load).rdata,
                             corrected));
      if (!(result(id_load).final_cycle < result(id).final_cycle && result(id).final_cycle < result(id2).final_cycle))
        model.fail("the store and the load behind a replayed load were not answered after it and in order");
      if (result(id2).rdata !== model.merge(corrected, data, be))
        model.fail($sformatf("load behind a replay and a store returned %016h, expected %016h", result(id2).rdata,
                             model.merge(corrected, data, be)));
    end

    // the first store to an E line writes the tag, and clean hits behind it still answer in cycle 4
    for (int round = 0; round < 4; round++) begin
      force_grant = 1;
      x = make_addr(19'h0b0 + 19'(round), 8'd50, 2'd0);
      id = load(x);
      wait_quiet(8);
      force_grant = -1;
      id = store(x, 8'h0f, rand64());
      for (int k = 0; k < 3; k++)
        id_other[k] = load(make_addr(19'h0a0, 8'(32 + k + round), 2'(k)));
      wait_quiet();
      for (int k = 0; k < 3; k++)
        if (latency(id_other[k]) != 4)
          model.fail($sformatf("clean hit %0d behind the first store to an E line answered in cycle %0d, not 4",
                               k, latency(id_other[k])));
    end

    final_check();
    pass();
  endtask

  task automatic check_corrected(int id, string what);
    result_t r;
    r = result(id);
    if (r.replays == 0)
      model.fail($sformatf("%s: access of a word with a flipped bit was not replayed", what));
    else if (r.first_replay_cycle - r.accept_cycle != 4)
      model.fail($sformatf("%s: replay flag came in cycle %0d, not cycle 4", what, r.first_replay_cycle - r.accept_cycle));
    if (latency(id) > 7)
      model.fail($sformatf("%s: corrected value came in cycle %0d, later than cycle 7", what, latency(id)));
  endtask

  // allow fills into way `way` alone; the other ways are written back and invalidated
  task automatic only_way(int way);
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h1 | ((32'hf & ~(32'h1 << way)) << 4));
    wait_not_busy($sformatf("lockout of every way but way %0d", way));
    wait_quiet();
    model.flush_active = 0;
    model.lockout_done(1);
  endtask

  // flip positions of data test n in one way: distinct, spread over data and check bits
  function automatic void flip_positions(int way, int n, int flips, output int pos[3]);
    pos[0] = (n * 5 + way * 3) % 79;
    pos[1] = (pos[0] + 1 + (n * 13 + way * 7) % 77) % 79;
    pos[2] = (pos[1] + 1 + (n * 29 + way * 11) % 76) % 79;
    if (pos[2] == pos[0])
      pos[2] = (pos[2] + 1) % 79;
    if (flips < 3)
      pos[2] = 0;
    if (flips < 2)
      pos[1] = 0;
  endfunction

  task automatic expect_counters(int data_corr, int data_uncorr, int tag_corr, int tag_uncorr, string what);
    reg_expect(REG_ERR_DATA_CORR, 32'(data_corr), {what, ", corrected data words"});
    reg_expect(REG_ERR_DATA_UNCORR, 32'(data_uncorr), {what, ", uncorrectable data words"});
    reg_expect(REG_ERR_TAG_CORR, 32'(tag_corr), {what, ", corrected tags"});
    reg_expect(REG_ERR_TAG_UNCORR, 32'(tag_uncorr), {what, ", uncorrectable tags"});
  endtask

  // Every code position, and double and triple flips, in a line of each way, with fills kept to that way by
  // the lockout bits. Tag errors are placed by the fill that writes the tag. Each count passes 64.
  task automatic ecc_every_way();
    int        data_corr;
    int        data_uncorr;
    int        tag_corr;
    int        tag_uncorr;
    int        pos[3];
    int        id;
    bit [31:0] x;
    bit [31:0] line_addr;
    bit [31:0] inject;

    wait_quiet();
    for (int r = REG_ERR_DATA_CORR; r <= REG_ERR_TAG_UNCORR; r++)
      reg_write(4'(r), rand32());
    data_corr = 0;
    data_uncorr = 0;
    tag_corr = 0;
    tag_uncorr = 0;
    expect_counters(0, 0, 0, 0, "counters cleared by writes");

    for (int way = 0; way < 4; way++) begin
      only_way(way);
      line_addr = make_addr(19'h0f0 + 19'(way), 8'(160 + way), 2'd0);
      for (int w = 0; w < 4; w++)
        id = store(line_addr | 32'(w << 3), 8'hff, rand64());
      wait_quiet(8);

      // one and two flips, corrected in cycle 7 and written back
      for (int n = 0; n < 79 + 20; n++) begin
        int flips;
        flips = n < 79 ? 1 : 2;
        if (flips == 1) begin
          pos[0] = n;
          pos[1] = 0;
          pos[2] = 0;
        end else begin
          flip_positions(way, n, 2, pos);
        end
        x = line_addr | 32'((n % 4) << 3);
        reg_write(REG_INJECT, inject_value(1'b1, 1'b0, flips, pos[0], pos[1], pos[2]));
        id = store(x, 8'hff, rand64());
        wait_quiet(8);
        model.set_data_error(x, flips);
        id = load(x);
        wait_quiet(8);
        check_corrected(id, $sformatf("way %0d, flips at %0d %0d (%0d flips)", way, pos[0], pos[1], flips));
        data_corr++;
        if (n % 16 == 5) begin
          id = load(x);
          wait_quiet(8);
          if (result(id).replays != 0 || latency(id) != 4)
            model.fail($sformatf("way %0d: word corrected at %0d %0d was not written back", way, pos[0], pos[1]));
        end
      end
      reg_read(REG_INJECT, inject);
      if (inject[0])
        model.fail($sformatf("way %0d: data injection still armed after its store drained", way));

      // three flips: error flag, then a full-word store repairs the word
      for (int n = 0; n < 17; n++) begin
        flip_positions(way, n, 3, pos);
        x = line_addr | 32'((n % 4) << 3);
        reg_write(REG_INJECT, inject_value(1'b1, 1'b0, 3, pos[0], pos[1], pos[2]));
        id = store(x, 8'hff, rand64());
        wait_quiet(8);
        model.set_data_error(x, 3);
        id = load(x);
        wait_quiet(8);
        if (!result(id).error)
          model.fail($sformatf("way %0d: three flips at %0d %0d %0d gave no error flag", way, pos[0], pos[1], pos[2]));
        data_uncorr++;
        id = store(x, 8'hff, rand64());
        wait_quiet(8);
      end

      // every tag position once with one flip, placed by the fill and corrected by the access that missed
      for (int p = 0; p < 32; p++) begin
        x = make_addr(19'h100 + 19'(p % 2), 8'(168 + way), 2'(p % 4));
        reg_write(REG_INJECT, inject_value(1'b0, 1'b1, 1, p, 0, 0));
        model.fill_tag_flips = 1;
        id = load(x);
        wait_quiet(8);
        if (result(id).error)
          model.fail($sformatf("way %0d: a fill with one tag flip at %0d gave an error", way, p));
        tag_corr++;
        id = load(x);
        wait_quiet(8);
        if (result(id).replays != 0 || result(id).missed || latency(id) != 4)
          model.fail($sformatf("way %0d: tag corrected at %0d was not written back as a hit", way, p));
      end

      // three tag flips: error flag and the line is gone
      for (int n = 0; n < 17; n++) begin
        flip_positions(way, n, 3, pos);
        for (int k = 0; k < 3; k++)
          pos[k] = pos[k] % 32;
        if (pos[1] == pos[0] || pos[2] == pos[0] || pos[2] == pos[1]) begin
          pos[0] = n % 32;
          pos[1] = (n + 11) % 32;
          pos[2] = (n + 21 + way) % 32;
        end
        x = make_addr(19'h108 + 19'(n % 2), 8'(172 + way), 2'(n % 4));
        reg_write(REG_INJECT, inject_value(1'b0, 1'b1, 3, pos[0], pos[1], pos[2]));
        model.fill_tag_flips = 3;
        id = load(x);
        wait_quiet(8);
        if (!result(id).error)
          model.fail($sformatf("way %0d: a fill with tag flips at %0d %0d %0d gave no error flag", way, pos[0], pos[1], pos[2]));
        tag_uncorr++;
      end
      reg_read(REG_INJECT, inject);
      if (inject[1])
        model.fail($sformatf("way %0d: tag injection still armed after the fill", way));
      expect_counters(data_corr, data_uncorr, tag_corr, tag_uncorr, $sformatf("after way %0d", way));
    end

    // clear on a write of any value, each counter alone
    for (int r = REG_ERR_DATA_CORR; r <= REG_ERR_TAG_UNCORR; r++) begin
      reg_write(4'(r), 32'h8000_0001 << (r - REG_ERR_DATA_CORR));
      expect_counters(0, r >= REG_ERR_DATA_UNCORR ? 0 : data_uncorr, r >= REG_ERR_TAG_CORR ? 0 : tag_corr,
                      r >= REG_ERR_TAG_UNCORR ? 0 : tag_uncorr, "clear one by one");
    end
    reg_write(REG_CTRL, 32'h1);
    model.lockout_done(4);
  endtask

  // test=ecc: one, two and three flipped bits in data words and tags
  task automatic test_ecc();
    bit [31:0] x;
    bit [31:0] count;
    int        id;
    int        ids[4];
    int        corrected;
    int        worst;
    int        positions[$];

    make_lines(19'h0c0, 64, 32, 1'b1);
    reg_expect(REG_ERR_DATA_CORR, 0, "counter after reset");
    worst = 0;
    corrected = 0;

    // single flips over data, check and parity positions
    positions = '{0, 1, 13, 31, 32, 50, 63, 64, 65, 70, 77, 78};
    foreach (positions[i]) begin
      x = make_addr(19'h0c0, 8'(64 + i), 2'(i % 4));
      inject_data(x, rand64(), 1, positions[i], 0, 0);
      id = load(x);
      wait_quiet();
      check_corrected(id, $sformatf("single flip at position %0d", positions[i]));
      if (latency(id) > worst)
        worst = latency(id);
      corrected++;
      id = load(x);
      wait_quiet();
      if (result(id).replays != 0 || latency(id) != 4)
        model.fail($sformatf("word corrected at position %0d was not written back", positions[i]));
    end
    reg_expect(REG_ERR_DATA_CORR, corrected, "corrected data words");

    // double flips, data with data, data with check bits, check with parity
    // The last three pairs are chosen for the corrector's root count and root test: 58 and 61 are found in one
    // group of eight positions, 9 and 14 in two neighbouring groups of four, and 23 and 24 give a D with bit 2 set.
    positions = '{3, 60, 10, 72, 66, 78, 0, 63, 44, 45, 58, 61, 9, 14, 23, 24};
    for (int i = 0; i < positions.size(); i += 2) begin
      x = make_addr(19'h0c0, 8'(80 + i), 2'(i % 4));
      inject_data(x, rand64(), 2, positions[i], positions[i + 1], 0);
      id = load(x);
      wait_quiet();
      check_corrected(id, $sformatf("double flip at %0d and %0d", positions[i], positions[i + 1]));
      if (latency(id) > worst)
        worst = latency(id);
      corrected++;
    end
    reg_expect(REG_ERR_DATA_CORR, corrected, "corrected data words after double flips");
    figure("corrected_latency_cycles", worst);

    // counters clear on a write
    reg_write(REG_ERR_DATA_CORR, 32'h0);
    reg_expect(REG_ERR_DATA_CORR, 0, "counter after clear");

    // positions 79 and above are ignored
    x = make_addr(19'h0c0, 8'd90, 2'd1);
    reg_write(REG_INJECT, inject_value(1'b1, 1'b0, 1, 100, 0, 0));
    id = store(x, 8'hff, 64'h4242_4242_4242_4242);
    wait_quiet();
    id = load(x);
    wait_quiet();
    if (result(id).replays != 0)
      model.fail("an injection at position 100 flipped a bit");

    // three flips: error response, the word is left as it is, a full-word store repairs it
    x = make_addr(19'h0c0, 8'd91, 2'd2);
    inject_data(x, rand64(), 3, 4, 20, 68);
    id = load(x);
    wait_quiet();
    if (!result(id).error)
      model.fail("load of a word with three flipped bits got no error flag");
    if (result(id).replays == 0 || result(id).first_replay_cycle - result(id).accept_cycle != 4)
      model.fail("load of a word with three flipped bits was not flagged replay in cycle 4");
    id = load(x);
    wait_quiet();
    if (!result(id).error)
      model.fail("an uncorrectable word did not stay uncorrectable");
    id = store(x, 8'h0f, 64'h1234);
    wait_quiet();
    if (!result(id).error)
      model.fail("partial store to an uncorrectable word got no error flag");
    reg_read(REG_ERR_DATA_UNCORR, count);
    if (count == 0)
      model.fail("uncorrectable data words were not counted");
    id = store(x, 8'hff, 64'h0bad_c0de_0bad_c0de);
    wait_quiet();
    id = load(x);
    wait_quiet();
    if (result(id).error || result(id).replays != 0)
      model.fail("a full-word store did not repair an uncorrectable word");

    // an error placed by a fill word
    x = make_addr(19'h0c8, 8'd100, 2'd0);
    wait_quiet(8);
    reg_write(REG_INJECT, inject_value(1'b1, 1'b0, 1, 12, 0, 0));
    model.fill_injection = 1;
    ids[0] = load(x);
    wait_quiet(16);
    id = ids[0];
    begin
      bit [31:0] inject;
      reg_read(REG_INJECT, inject);
      if (inject[0])
        model.fail("data injection still armed after a fill");
    end
    for (int w = 0; w < 4; w++) begin
      ids[w] = load({x[31:5], w[1:0], 3'b000});
      gap(10);
    end
    wait_quiet();
    begin
      int replays;
      replays = result(id).replays > 0;
      for (int w = 0; w < 4; w++)
        replays += result(ids[w]).replays > 0;
      if (replays == 0)
        model.fail("no word of a line filled with an armed injection was replayed");
    end

    // tag errors: one and two flips are corrected, lookup again within 12 cycles
    reg_read(REG_ERR_TAG_CORR, count);
    positions = '{5, 19, 25, 31};
    foreach (positions[i]) begin
      x = make_addr(19'h0d0 + 19'(i), 8'(110 + i), 2'd1);
      inject_tag(x, rand64(), 1, positions[i], 0, 0);
      id = load(x);
      wait_quiet();
      if (result(id).replays == 0)
        model.fail($sformatf("access to a line with a flipped tag bit at %0d was not replayed", positions[i]));
      if (latency(id) > 12)
        model.fail($sformatf("access after a tag correction answered in cycle %0d, later than 12", latency(id)));
    end
    x = make_addr(19'h0d8, 8'd120, 2'd3);
    inject_tag(x, rand64(), 2, 2, 27, 0);
    id = load(make_addr(19'h0d9, 8'd120, 2'd0));
    gap(1);
    wait_quiet();
    id = load(x);
    wait_quiet();
    if (result(id).replays != 0)
      model.fail("tag corrected by an access to its set was not written back");
    begin
      bit [31:0] tags;
      reg_read(REG_ERR_TAG_CORR, tags);
      if (tags - count != 5)
        model.fail($sformatf("tag corrections counted %0d, expected 5", tags - count));
    end

    // three flips in a tag: error response and the line is invalidated
    x = make_addr(19'h0da, 8'd121, 2'd0);
    inject_tag(x, 64'h7171_7171_7171_7171, 3, 22, 25, 29);
    id = load(x);
    wait_quiet();
    if (!result(id).error)
      model.fail("access to a line with three flipped tag bits got no error flag");
    id = load(x);
    wait_quiet();
    if (!result(id).missed)
      model.fail("line with an uncorrectable tag was not invalidated");
    reg_read(REG_ERR_TAG_UNCORR, count);
    if (count == 0)
      model.fail("uncorrectable tags were not counted");

    ecc_every_way();
    final_check();
    pass();
  endtask

`ifdef L1D_SRAM_UPSETS
  // test=upsets, only in the extra bench that binds the SRAM model taps (tests/inject): flips written straight
  // into the data, check and tag SRAMs by physical row and bit, and stuck cells during BIST. Data SRAM row
  // {set, address bit 4} of the bank that address bit 3 chooses, tag SRAM row set. The way of each line is read
  // from the tag SRAMs. Flips of 4 to 8 bits are taken only where the code detects them (the partition's own
  // bench checks the miscorrections).
  function automatic string data_sram(int way, bit [31:0] addr, bit check);
    string bank;
    string kind;
    bank = addr[3] ? "odd" : "even";
    kind = check ? "check" : "data";
    return $sformatf("u_way%0d.u_%s_%s", way, bank, kind);
  endfunction

  function automatic string tag_sram(int way);
    return $sformatf("u_tag_array.g_way[%0d].u_sram", way);
  endfunction

  function automatic int data_row(bit [31:0] addr);
    return int'({addr[12:5], addr[4]});
  endfunction

  function automatic bit [31:0] tag_entry(bit [26:0] line, line_state_t st);
    bit [20:0] data;
    data = {2'(st), line[26:8]};
    return {l1d_code_ref_pkg::tag_check(data), data};
  endfunction

  // the stored codeword of a word is the core's data with its check bits, in the way given
  task automatic expect_stored_word(int way, bit [31:0] addr, string what);
    logic [63:0] data_row_value;
    logic [63:0] check_row_value;
    bit [63:0]   value;
    value = model.arch(addr[31:3]);
    l1d_sram_tap_pkg::peek(data_sram(way, addr, 1'b0), data_row(addr), data_row_value);
    l1d_sram_tap_pkg::peek(data_sram(way, addr, 1'b1), data_row(addr), check_row_value);
    if (data_row_value !== value || check_row_value[15:0] !== {1'b0, l1d_code_ref_pkg::data_check(value)})
      model.fail($sformatf("%s: %s row %0d holds %016h %04h, expected %016h %04h", what, data_sram(way, addr, 1'b0),
                           data_row(addr), data_row_value, check_row_value[15:0], value,
                           {1'b0, l1d_code_ref_pkg::data_check(value)}));
  endtask

  // the way of each of the lines of a set, from the tag SRAMs' row of that set
  task automatic find_ways(bit [26:0] lines[4], output int ways[4]);
    logic [63:0] entry;
    for (int i = 0; i < 4; i++)
      ways[i] = -1;
    for (int w = 0; w < 4; w++) begin
      l1d_sram_tap_pkg::peek(tag_sram(w), int'(lines[0][7:0]), entry);
      for (int i = 0; i < 4; i++)
        if (entry[31:0] === tag_entry(lines[i], model.get_state(lines[i])))
          ways[i] = w;
    end
    for (int i = 0; i < 4; i++)
      if (ways[i] < 0)
        model.fail($sformatf("line 0x%07h in state %s is in no tag SRAM's row %0d", lines[i],
                             model.get_state(lines[i]).name(), lines[i][7:0]));
  endtask

  // flips of a codeword: positions 0 to 63 in the data SRAM, 64 to 78 in the check SRAM
  task automatic flip_word(int way, bit [31:0] addr, logic [78:0] pattern);
    if (pattern[63:0] != 0)
      l1d_sram_tap_pkg::flip(data_sram(way, addr, 1'b0), data_row(addr), pattern[63:0]);
    if (pattern[78:64] != 0)
      l1d_sram_tap_pkg::flip(data_sram(way, addr, 1'b1), data_row(addr), 64'(pattern[78:64]));
  endtask

  // a pattern of flips over the first positions of a word; with detected set, one that the code flags
  // uncorrectable, as the reference decoder reads it
  task automatic draw_pattern(int weight, int width, bit detected, output logic [78:0] pattern);
    int tries;
    bit found;
    tries = 0;
    found = 0;
    pattern = '0;
    while (!found && tries < 1000) begin
      pattern = '0;
      while ($countones(pattern) < weight)
        pattern[rand_below(width)] = 1'b1;
      found = !detected || l1d_code_ref_pkg::decode(pattern, 1'b1).final_ue;
      tries++;
    end
    if (!found)
      model.fail($sformatf("no detected pattern of %0d flips in 1000 draws", weight));
  endtask

  task automatic upsets_in_set(bit [7:0] set, ref int data_corr, ref int data_uncorr, ref int tag_corr,
                               ref int tag_uncorr);
    bit [26:0]   lines[4];
    int          ways[4];
    int          id;
    int          weight;
    bit [31:0]   x;
    logic [78:0] pattern;
    logic [63:0] entry;

    // four dirty lines fill the set's four ways
    for (int i = 0; i < 4; i++) begin
      lines[i] = {19'h1e0 + 19'(i) + 19'(set), set};
      for (int w = 0; w < 4; w++)
        id = store({lines[i], w[1:0], 3'b000}, 8'hff, rand64());
    end
    wait_quiet(8);
    find_ways(lines, ways);
    if (model.failed)
      return;

    for (int i = 0; i < 4; i++) begin
      // data words: one to three flips, or four to eight that the code detects
      for (int w = 0; w < 4; w++) begin
        x = {lines[i], w[1:0], 3'b000};
        expect_stored_word(ways[i], x, "before the upset");
        weight = 1 + (w + i + set) % 3;
        if (w == 3)
          weight = 4 + (i + set) % 5;
        draw_pattern(weight, 79, weight > 3, pattern);
        flip_word(ways[i], x, pattern);
        model.set_data_error(x, weight <= 2 ? weight : 3);
        id = load(x);
        wait_quiet(8);
        if (weight <= 2) begin
          check_corrected(id, $sformatf("way %0d row %0d, %0d flips %h", ways[i], data_row(x), weight, pattern));
          expect_stored_word(ways[i], x, "after the correction's write-back");
          data_corr++;
        end else begin
          if (!result(id).error)
            model.fail($sformatf("way %0d row %0d: %0d flips %h gave no error flag", ways[i], data_row(x), weight,
                                 pattern));
          data_uncorr++;
          id = store(x, 8'hff, rand64());
          wait_quiet(8);
          expect_stored_word(ways[i], x, "after a full-word store over the uncorrectable word");
        end
      end

      // the tag entry: one or two flips are corrected and written back, three lose the line
      weight = 1 + (i + set) % 3;
      draw_pattern(weight, 32, 1'b0, pattern);
      l1d_sram_tap_pkg::flip(tag_sram(ways[i]), int'(set), pattern[63:0]);
      model.set_tag_error({lines[i], 5'd0}, weight);
      x = {lines[i], 2'(i), 3'b000};
      id = load(x);
      wait_quiet(8);
      if (weight <= 2) begin
        if (result(id).replays == 0 || result(id).error)
          model.fail($sformatf("way %0d set %0d: tag flips %h not corrected (replays %0d, error %0d)", ways[i], set,
                               pattern[31:0], result(id).replays, result(id).error));
        l1d_sram_tap_pkg::peek(tag_sram(ways[i]), int'(set), entry);
        if (entry[31:0] !== tag_entry(lines[i], model.get_state(lines[i])))
          model.fail($sformatf("way %0d set %0d: tag entry %08h after the correction, expected %08h", ways[i], set,
                               entry[31:0], tag_entry(lines[i], model.get_state(lines[i]))));
        tag_corr++;
      end else begin
        if (!result(id).error)
          model.fail($sformatf("way %0d set %0d: tag flips %h gave no error flag", ways[i], set, pattern[31:0]));
        id = load(x);
        wait_quiet(8);
        if (!result(id).missed)
          model.fail($sformatf("way %0d set %0d: line with an uncorrectable tag was not invalidated", ways[i], set));
        tag_uncorr++;
      end
    end
  endtask

  // stuck cells in some SRAMs fail their BIST bits and no others; released, BIST passes again
  task automatic bist_with_stuck_cells(string names[$], int fail_bits[$]);
    bit [31:0] status;
    bit [31:0] bits;
    bit [31:0] expected;
    longint    start_cycle;
    expected = 0;
    foreach (names[i]) begin
      int rows;
      int width;
      rows = l1d_sram_tap_pkg::tap_rows[names[i]];
      width = l1d_sram_tap_pkg::tap_width[names[i]];
      l1d_sram_tap_pkg::stick(names[i], rand_below(rows), rand_below(width), rand32() % 2);
      expected[fail_bits[i]] = 1'b1;
    end
    for (int run = 0; run < 2; run++) begin
      reg_write(REG_BIST_CTRL, 32'h1);
      start_cycle = cycle;
      do begin
        reg_read(REG_STATUS, status);
        if (cycle - start_cycle > 200000) begin
          model.fail("BIST did not finish within 200000 cycles");
          break;
        end
      end while (!status[3] && !model.failed);
      reg_read(REG_BIST_FAIL, bits);
      if (bits !== expected || status[4] !== (expected == 0))
        model.fail($sformatf("BIST with stuck cells in %0d SRAMs: BIST_FAIL 0x%05h, expected 0x%05h, STATUS 0x%08h",
                             names.size(), bits, expected, status));
      $display("BIST run %0d: %0d stuck cells, BIST_FAIL 0x%05h, passed %0d", run, run == 0 ? names.size() : 0, bits,
               status[4]);
      wait_not_busy("tag clear after BIST");
      l1d_sram_tap_pkg::release_all();
      expected = 0;
    end
  endtask

  // upsets during BIST: after each BIST read of a row, the same row of another SRAM is inverted (the taps' ring).
  // March C- reads a row and then writes it, or reads it for the last time, so a correct run overwrites or never
  // reads those words again and passes; an SRAM that runs BIST over other rows than its ring neighbour reads them.
  task automatic bist_with_shadow_upsets();
    bit [31:0] status;
    bit [31:0] bits;
    longint    start_cycle;
    int        rows;
    rows = 0;
    foreach (l1d_sram_tap_pkg::tap_rows[name])
      rows += l1d_sram_tap_pkg::tap_rows[name];
    l1d_sram_tap_pkg::shadow_ring();
    reg_write(REG_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start_cycle > 200000) begin
        model.fail("BIST with upsets did not finish within 200000 cycles");
        break;
      end
    end while (!status[3] && !model.failed);
    l1d_sram_tap_pkg::shadow_off();
    reg_read(REG_BIST_FAIL, bits);
    $display("BIST with upsets: %0d words inverted over %0d rows, BIST_FAIL 0x%05h, passed %0d",
             l1d_sram_tap_pkg::shadow_flips, rows, bits, status[4]);
    if (bits != 0 || !status[4])
      model.fail($sformatf("BIST with upsets behind its reads: BIST_FAIL 0x%05h, STATUS 0x%08h", bits, status));
    if (l1d_sram_tap_pkg::shadow_flips != 5 * rows)
      model.fail($sformatf("BIST with upsets: %0d words inverted, expected five reads of each of %0d rows",
                           l1d_sram_tap_pkg::shadow_flips, rows));
    wait_not_busy("tag clear after BIST with upsets");
  endtask

  task automatic test_upsets();
    int        data_corr;
    int        data_uncorr;
    int        tag_corr;
    int        tag_uncorr;
    string     names[$];
    int        fail_bits[$];
    bit [7:0]  sets[4];

    wait_quiet();
    for (int r = REG_ERR_DATA_CORR; r <= REG_ERR_TAG_UNCORR; r++)
      reg_write(4'(r), 32'h0);
    data_corr = 0;
    data_uncorr = 0;
    tag_corr = 0;
    tag_uncorr = 0;
    // sets with each set bit once high and once low
    sets = '{8'h00, 8'h5a, 8'ha5, 8'hff};
    for (int k = 0; k < 4 && !model.failed; k++)
      upsets_in_set(sets[k], data_corr, data_uncorr, tag_corr, tag_uncorr);
    expect_counters(data_corr, data_uncorr, tag_corr, tag_uncorr, "after the upsets");
    $display("upsets: %0d data words corrected, %0d uncorrectable, %0d tags corrected, %0d uncorrectable",
             data_corr, data_uncorr, tag_corr, tag_uncorr);

    // stuck cells during BIST: a data, a check and a tag SRAM, each in a way drawn by the seed
    flush_all(1'b0);
    begin
      int way;
      way = rand_below(4);
      names.push_back($sformatf("u_way%0d.u_%s_data", way, way % 2 ? string'("odd") : string'("even")));
      fail_bits.push_back(4 * way + way % 2);
      way = rand_below(4);
      names.push_back($sformatf("u_way%0d.u_%s_check", way, way % 2 ? string'("even") : string'("odd")));
      fail_bits.push_back(4 * way + 2 + (way + 1) % 2);
      way = rand_below(4);
      names.push_back(tag_sram(way));
      fail_bits.push_back(16 + way);
    end
    bist_with_stuck_cells(names, fail_bits);
    bist_with_shadow_upsets();
    wait_quiet();
    model.all_invalid();
    check_not_ready = 0;
    reg_write(REG_CTRL, 32'h1);
    cycles(20);
    random_traffic(1000);
    final_check();
    pass();
  endtask
`endif

  // test=coherence: snoops in every state and against misses, stores, victims and errors
  task automatic snoop_expect(bit [31:0] addr, bit inv, bit expect_dirty, string what);
    bit dirty;
    wait_snoop(snoop(addr[31:5], inv), dirty);
    if (dirty !== expect_dirty)
      model.fail($sformatf("%s: snoop acknowledged dirty %0d, expected %0d", what, dirty, expect_dirty));
  endtask

  task automatic test_coherence();
    bit [31:0] x;
    int        id;
    int        id2;
    longint    requests;
    bit        dirty;

    other_write_pct = 100;

    // every state, both snoop kinds
    for (int inv = 0; inv < 2; inv++) begin
      x = make_addr(19'h0e0, 8'(10 + inv), 2'd0);
      snoop_expect(x, inv[0], 1'b0, "state I");
      force_grant = 0;
      id = load(x);
      wait_quiet(8);
      snoop_expect(x, inv[0], 1'b0, "state S");
      requests = bus_req_count;
      id = store(x, 8'h0f, rand64());
      wait_quiet(8);
      if (bus_req_count == requests)
        model.fail("store to a line after a snoop did not ask for ownership");
      snoop_expect(x, inv[0], 1'b1, "state M");
      force_grant = 1;
      x = make_addr(19'h0e1, 8'(10 + inv), 2'd1);
      id = load(x);
      wait_quiet(8);
      snoop_expect(x, inv[0], 1'b0, "state E");
      force_grant = 0;
      requests = bus_req_count;
      id = load(x);
      wait_quiet(8);
      force_grant = -1;
      if (inv && bus_req_count == requests)
        model.fail("load of an invalidated line did not miss");
      if (!inv && bus_req_count != requests)
        model.fail("load of a downgraded line missed");
      requests = bus_req_count;
      id = store(x, 8'hff, rand64());
      wait_quiet(8);
      if (bus_req_count == requests)
        model.fail("store to an S line did not ask for ownership");
    end

    // snoop ahead of a pending miss: answered from the state before the fill
    model.no_exact = 1;
    x = make_addr(19'h0e2, 8'd20, 2'd2);
    hold_fill = 1;
    force_grant = 1;
    id = load(x);
    while (!l2_req_pending)
      @(posedge clk);
    cycles(3);
    snoop_expect(x, 1'b1, 1'b0, "snoop ahead of a load miss");
    hold_fill = 0;
    wait_id(id);
    wait_quiet(8);
    force_grant = -1;
    requests = bus_req_count;
    id = store(x, 8'h01, 64'h5a);
    wait_quiet(8);
    if (bus_req_count != requests)
      model.fail("line filled after a snoop did not keep its granted state E");
    snoop_expect(x, 1'b0, 1'b1, "line made M after the fill");

    // the same with an upgrade: S line, store miss, snoop before the fill
    x = make_addr(19'h0e3, 8'd21, 2'd0);
    force_grant = 0;
    id = load(x);
    wait_quiet(8);
    force_grant = -1;
    hold_fill = 1;
    id = store(x, 8'hff, 64'h0123_0123_0123_0123);
    while (!l2_req_pending)
      @(posedge clk);
    cycles(2);
    snoop_expect(x, 1'b1, 1'b0, "snoop ahead of an upgrade");
    hold_fill = 0;
    wait_id(id);
    wait_quiet(8);
    snoop_expect(x, 1'b1, 1'b1, "line owned after the upgrade fill");

    // snoop while the line is being filled: held, then answered from the new state
    x = make_addr(19'h0e4, 8'd22, 2'd1);
    hold_beat1 = 1;
    id = store(x, 8'hff, 64'h7e7e_7e7e_7e7e_7e7e);
    while (!(l2_req_pending && l2_beat == 1))
      @(posedge clk);
    id2 = snoop(x[31:5], 1'b1);
    cycles(6);
    hold_beat1 = 0;
    wait_snoop(id2, dirty);
    wait_quiet(8);
    if (!dirty)
      model.fail("snoop during a store miss's fill was not answered from the new state M");
    model.no_exact = 0;

    // snoop and a buffered store: the store is in the snoop's data
    for (int round = 0; round < 8; round++) begin
      x = make_addr(19'h0e5, 8'(30 + round), 2'(round % 4));
      id = store(x, 8'hff, rand64());
      wait_quiet(8);
      id = store(x, 8'(8'h01 << round), rand64());
      // keep the store's bank busy with loads so that the entry stays buffered
      for (int k = 0; k < 6; k++)
        id2 = load({x[31:5], x[4:3] ^ 2'd2, 3'b000});
      wait_id(id);
      snoop_expect(x, round[0], 1'b1, "snoop behind a buffered store");
      wait_quiet(8);
    end

    // snoop and the line in the victim buffer
    for (int t = 0; t < 4; t++)
      id = store(make_addr(19'h0f0 + 19'(t), 8'd50, 2'(t)), 8'hff, rand64());
    wait_quiet(8);
    vic_ready_pct = 0;
    id = load(make_addr(19'h0f8, 8'd50, 2'd0));
    while (!bus_vic_valid)
      @(posedge clk);
    for (int t = 0; t < 4; t++)
      id2 = snoop(make_addr(19'h0f0 + 19'(t), 8'd50, 2'd0) >> 5, 1'b1);
    cycles(20);
    vic_ready_pct = 100;
    wait_quiet(8);

    // Snoop during a replay, replayed accesses see what the snoop left. The snoop is offered in the cycle after
    // the replay flag, before the cancelled accesses can enter the request register again at edge 8, so both
    // run after it on an invalid line and the load misses.
    begin
      bit [31:0] y;
      int        ids[2];
      int        snoop_id;
      snoop_t    s;

      model.no_exact = 1;
      x = make_addr(19'h0e6, 8'd60, 2'd0);
      y = make_addr(19'h0e7, 8'd61, 2'd1);
      id = store(y, 8'hff, rand64());
      wait_quiet(8);
      inject_data(x, rand64(), 1, 33, 0, 0);
      id = load(x);
      ids[0] = load(y);
      ids[1] = store({y[31:5], 2'd0, 3'b000}, 8'h80, rand64());
      wait_accepted(id);
      repeat (3)
        @(negedge clk);
      snoop_id = snoop(y[31:5], 1'b1);
      wait_quiet(8);
      model.no_exact = 0;
      check_corrected(id, "snoop during a replay");
      s = model.snoop_results[snoop_id];
      if (s.accept_cycle > result(id).accept_cycle + 6)
        model.fail($sformatf("snoop during a replay: snoop taken %0d cycles after the replayed load, too late for the case",
                             s.accept_cycle - result(id).accept_cycle));
      if (!s.dirty)
        model.fail("snoop during a replay: the M line was acknowledged clean");
      for (int k = 0; k < 2; k++)
        if (result(ids[k]).final_cycle <= s.ack_cycle)
          model.fail($sformatf("snoop during a replay: replayed %0s answered in cycle %0d, before the acknowledge in cycle %0d",
                               k == 0 ? "load" : "store", result(ids[k]).final_cycle, s.ack_cycle));
      if (!result(ids[0]).missed)
        model.fail("snoop during a replay: the replayed load hit the line that the snoop invalidated");
    end

    // C: a flipped tag bit on an M line must not hide it from a snoop
    x = make_addr(19'h0e8, 8'd70, 2'd3);
    inject_tag(x, 64'hc0c0_c0c0_c0c0_c0c0, 1, 7, 0, 0);
    snoop_expect(x, 1'b1, 1'b1, "case C: M line with a flipped tag bit");
    x = make_addr(19'h0e9, 8'd71, 2'd0);
    inject_tag(x, 64'hc1c1_c1c1_c1c1_c1c1, 1, 20, 0, 0);
    snoop_expect(x, 1'b0, 1'b1, "case C: M line with a flipped state bit");

    // C: a dirty word with a flipped bit, snooped and evicted
    x = make_addr(19'h0ea, 8'd72, 2'd1);
    id = store(x, 8'hff, rand64());
    inject_data(x, rand64(), 1, 21, 0, 0);
    snoop_expect(x, 1'b1, 1'b1, "case C: snoop of a word with a flipped bit");
    x = make_addr(19'h0eb, 8'd73, 2'd2);
    id = store(x, 8'hff, rand64());
    inject_data(x, rand64(), 2, 2, 75, 0);
    for (int t = 0; t < 8; t++)
      id = load(make_addr(19'h1e0 + 19'(t), 8'd73, 2'd0));
    wait_quiet(8);
    if (model.get_state(x[31:5]) != LINE_I)
      model.fail("case C: the dirty line with a flipped bit was not evicted by eight misses to its set");

    // C: three flips give poison, on a snoop and on an eviction
    x = make_addr(19'h0ec, 8'd74, 2'd0);
    id = store(x, 8'hff, rand64());
    inject_data(x, rand64(), 3, 8, 9, 71);
    snoop_expect(x, 1'b1, 1'b1, "case C: snoop of an uncorrectable word");
    x = make_addr(19'h0ed, 8'd75, 2'd3);
    id = store(x, 8'hff, rand64());
    inject_data(x, rand64(), 3, 60, 61, 62);
    for (int t = 0; t < 8; t++)
      id = load(make_addr(19'h1f0 + 19'(t), 8'd75, 2'd0));
    wait_quiet(8);

    // VICTIM_BEFORE_REQUEST and SNOOP_AFTER_VICTIM. A miss evicts one of four dirty lines and the write-back's
    // second beat is held. The request waits for it, and a snoop of the victim meanwhile is acknowledged clean after it.
    for (int round = 0; round < 3; round++) begin
      bit [7:0]  set;
      bit [26:0] victim;
      longint    since;
      int        index;
      set = 8'(80 + round);
      for (int t = 0; t < 4; t++)
        id = store(make_addr(19'h190 + 19'(t), set, 2'(t)), 8'hff, rand64());
      wait_quiet(8);
      since = cycle;
      vic_hold_second = 1;
      id = load(make_addr(19'h198, set, 2'd0));
      wait_holding();
      victim = vic_beat0_line;
      if (round > 0)
        id2 = snoop(victim, round == 1);
      cycles(12);
      if (last_req_cycle >= since)
        model.fail("miss request sent while the second beat of its write-back was held");
      vic_hold_second = 0;
      vic_holding = 0;
      wait_quiet(8);
      index = victim_index(victim, 1'b0, since);
      if (index < 0)
        model.fail($sformatf("no write-back of line 0x%07h was seen", victim));
      else if (last_req_cycle <= victim_log[index].beat1_cycle || last_req_line != {19'h198, set})
        model.fail("the miss request did not follow both beats of its write-back");
      if (round > 0 && index >= 0) begin
        snoop_t s;
        s = model.snoop_results[id2];
        if (s.dirty || s.ack_cycle <= victim_log[index].beat1_cycle)
          model.fail($sformatf("snoop of the line in the victim buffer acknowledged dirty %0d in cycle %0d, second beat in cycle %0d",
                               s.dirty, s.ack_cycle, victim_log[index].beat1_cycle));
      end
    end

    // ACK_AFTER_DATA, a snoop of an M line whose second data beat is held gets no acknowledge until it is taken
    for (int inv = 0; inv < 2; inv++) begin
      longint since;
      int     index;
      x = make_addr(19'h19a, 8'(84 + inv), 2'd1);
      id = store(x, 8'hff, rand64());
      wait_quiet(8);
      since = cycle;
      vic_hold_second = 1;
      id2 = snoop(x[31:5], inv[0]);
      wait_holding();
      cycles(10);
      if (model.snoop_results[id2].done)
        model.fail("snoop of an M line acknowledged before its second data beat was taken");
      vic_hold_second = 0;
      vic_holding = 0;
      wait_snoop(id2, dirty);
      wait_quiet(8);
      index = victim_index(x[31:5], 1'b1, since);
      if (!dirty || index < 0)
        model.fail($sformatf("snoop of an M line: acknowledged dirty %0d, snoop data seen %0d", dirty, index >= 0));
      else if (model.snoop_results[id2].ack_cycle <= victim_log[index].beat1_cycle)
        model.fail("dirty acknowledge came before the second snoop data beat");
    end

    // DIR_SNOOP_AFTER_FILL. The directory snoops the filling line in the cycle after the fill's first beat is taken,
    // and the snoop is answered from the installed state (M after a store miss, E after a load miss granted exclusive).
    for (int variant = 0; variant < 3; variant++) begin
      bit [63:0] data;
      longint    since;
      int        index;
      x = make_addr(19'h19c + 19'(variant), 8'(86 + variant), 2'd2);
      beat0_snoop_id = -1;
      snoop_on_beat0_inv = variant != 1;
      snoop_on_beat0 = 1;
      force_grant = 1;
      data = rand64();
      since = cycle;
      requests = bus_req_count;
      if (variant == 0)
        id = store(x, 8'hff, data);
      else
        id = load(x);
      wait_id(id);
      while (beat0_snoop_id < 0)
        @(posedge clk);
      wait_snoop(beat0_snoop_id, dirty);
      wait_quiet(8);
      force_grant = -1;
      if (dirty != (variant == 0))
        model.fail($sformatf("snoop right after fill beat 0 of a %0s acknowledged dirty %0d", variant == 0 ? "store miss" : "load miss",
                             dirty));
      // the store either went out in the snoop data or asked for the line again after it
      if (variant == 0) begin
        index = victim_index(x[31:5], 1'b1, since);
        if (!(index >= 0 && victim_word(index, x[4:3]) === data) && bus_req_count - requests < 2)
          model.fail("a store miss snooped right after fill beat 0 was neither in the snoop data nor fetched again");
        continue;
      end

      // an invalidated line may come back only through a second request of the access that missed
      if (variant == 2 && bus_req_count - requests > 1)
        continue;
      requests = bus_req_count;
      if (variant == 1)
        id = store(x, 8'h01, rand64());
      else
        id = load(x);
      wait_quiet(8);
      if (bus_req_count == requests)
        model.fail($sformatf("line %0s by a snoop right after its fill was still %0s", variant == 1 ? "downgraded" : "invalidated",
                             variant == 1 ? "owned" : "held"));
    end

    // SNOOP_DRAINS_FIRST. A partial store to an M line is held in the buffer by loads of its bank, and a snoop of
    // the line is offered one to three cycles after the store is accepted. The snoop data holds the store.
    for (int distance = 1; distance <= 3; distance++) begin
      bit [63:0] data;
      bit [63:0] expected;
      bit [7:0]  be;
      longint    since;
      int        index;
      x = make_addr(19'h1a0 + 19'(distance), 8'(90 + distance), 2'(distance));
      id = store(x, 8'hff, rand64());
      wait_quiet(8);
      data = rand64();
      be = 8'h10 | (8'h01 << distance);
      expected = model.merge(model.arch(x[31:3]), data, be);
      since = cycle;
      id = store(x, be, data);
      for (int k = 0; k < 4; k++)
        id2 = load({x[31:5], x[4:3] ^ 2'd2, 3'b000});
      wait_accepted(id);
      repeat (distance - 1)
        @(negedge clk);
      id2 = snoop(x[31:5], distance == 2);
      wait_snoop(id2, dirty);
      wait_quiet(8);
      index = victim_index(x[31:5], 1'b1, since);
      if (!dirty || index < 0)
        model.fail($sformatf("snoop %0d cycles after a store to an M line acknowledged dirty %0d", distance, dirty));
      else if (victim_word(index, x[4:3]) !== expected)
        model.fail($sformatf("snoop %0d cycles after a store: data word %016h, expected %016h with the store", distance,
                             victim_word(index, x[4:3]), expected));
    end

    // VICTIM_DRAINS_FIRST. A store goes to each of four dirty lines of a set, then at once a miss evicts one of
    // them. The write-back holds its store.
    for (int round = 0; round < 2; round++) begin
      bit [7:0] set;
      longint   since;
      int       found;
      set = 8'(96 + round);
      for (int t = 0; t < 4; t++)
        id = store(make_addr(19'h1b0 + 19'(t), set, 2'(t)), 8'hff, rand64());
      wait_quiet(8);
      since = cycle;
      for (int t = 0; t < 4; t++)
        id = store(make_addr(19'h1b0 + 19'(t), set, 2'(round * 2)), round == 0 ? 8'hff : 8'h42, rand64());
      id = load(make_addr(19'h1b8, set, 2'd1));
      wait_quiet(8);
      found = -1;
      foreach (victim_log[i])
        if (found < 0 && !victim_log[i].snoop && victim_log[i].line[7:0] == set && victim_log[i].beat0_cycle >= since)
          found = i;
      if (found < 0)
        model.fail("a miss to a set of four dirty lines wrote no line back");
      else
        for (int w = 0; w < 4; w++)
          if (victim_word(found, 2'(w)) !== model.arch({victim_log[found].line, 2'(w)}))
            model.fail($sformatf("write-back of line 0x%07h word %0d is %016h, expected %016h with the store just before the miss",
                                 victim_log[found].line, w, victim_word(found, 2'(w)), model.arch({victim_log[found].line, 2'(w)})));
    end

    // CORRECT_BEFORE_SEND, a snoop of an M line with a flipped bit in an even word gets corrected data, no poison
    for (int w = 0; w < 4; w += 2) begin
      longint    since;
      int        index;
      bit [63:0] expected;
      x = make_addr(19'h1c0, 8'(100 + w), 2'(w));
      id = store(x, 8'hff, rand64());
      inject_data(x, rand64(), 1, 40 + w, 0, 0);
      since = cycle;
      expected = model.arch(x[31:3]);
      snoop_expect(x, w == 0, 1'b1, "snoop of an M line with a flipped bit in an even word");
      wait_quiet(8);
      index = victim_index(x[31:5], 1'b1, since);
      if (index < 0)
        model.fail("snoop of an M line with a flipped bit sent no data");
      else if (victim_word(index, x[4:3]) !== expected || victim_log[index].poison)
        model.fail($sformatf("snoop data word is %016h poison %0d, expected the corrected %016h and no poison",
                             victim_word(index, x[4:3]), victim_log[index].poison, expected));
    end

    // A flip armed before the snoop is taken by the write-back of the corrected word, so the word is still
    // nonzero when the line is read again. The snoop data must hold the corrected word all the same.
    for (int w = 1; w < 4; w += 2) begin
      longint    since;
      int        index;
      bit [63:0] expected;
      bit [31:0] inject;
      x = make_addr(19'h1c4, 8'(104 + w), 2'(w));
      inject_data(x, rand64(), 1, 12 + w, 0, 0);
      reg_write(REG_INJECT, inject_value(1'b1, 1'b0, 1, 44 + w, 0, 0));
      since = cycle;
      expected = model.arch(x[31:3]);
      snoop_expect(x, 1'b1, 1'b1, "snoop of an M line whose corrected word is written back with a flip");
      wait_quiet(8);
      reg_read(REG_INJECT, inject);
      if (inject[0])
        model.fail("the write-back of a word corrected for a snoop did not take the armed flip");
      index = victim_index(x[31:5], 1'b1, since);
      if (index < 0)
        model.fail("snoop of an M line whose corrected word took a flip sent no data");
      else if (victim_word(index, x[4:3]) !== expected || victim_log[index].poison)
        model.fail($sformatf("snoop data word %0d is %016h poison %0d after a flipped write-back, expected %016h and no poison",
                             w, victim_word(index, x[4:3]), victim_log[index].poison, expected));
    end

    // Line snooped away in every fill. The directory snoops the line of a miss once the fill's beat 0 is taken, up
    // to eight fills, with the snoop taken between the beats or together with beat 1. The access that the first
    // fill answers is performed on the line before the held snoop is served, so the snoop data holds a store, the
    // acknowledge follows it and the line is asked for once.
    other_write_pct = 0;
    for (int variant = 0; variant < 4; variant++) begin
      bit        write;
      bit        between;
      bit        answered;
      bit [63:0] data;
      bit [63:0] expected;
      bit [7:0]  be;
      longint    since;
      int        index;
      string     what;
      snoop_t    first;
      result_t   answer;

      write = variant < 2;
      between = variant % 2 == 0;
      x = make_addr(19'h2a0 + 19'(variant), 8'(110 + variant), 2'd1);
      be = 8'h0f;
      data = rand64();
      expected = write ? model.merge(model.mem(x[31:3]), data, be) : model.mem(x[31:3]);
      what = $sformatf("%0s miss of 0x%08h snooped %0s", write ? "store" : "load", x,
                       between ? "between the fill's beats" : "together with fill beat 1");
      force_grant = variant == 3 ? 0 : 1;
      fill_snoop_line = x[31:5];
      fill_snoops_left = 8;
      fill_snoop_count = 0;
      fill_snoop_between = between;
      fill_snoop_first = -1;
      fill_snoop_last = -1;
      fill_snoop_beat_cycle[0] = -1;
      fill_snoop_beat_cycle[1] = -1;
      since = cycle;
      requests = bus_req_count;
      id = write ? store(x, be, data) : load(x);
      do begin
        @(negedge clk);
        answered = model.results.exists(id) && model.results[id].done;
      end while (!answered && cycle < since + 2000
                 && !(fill_snoops_left == 0 && model.snoop_results.exists(fill_snoop_last)
                      && model.snoop_results[fill_snoop_last].done));
      fill_snoops_left = 0;
      if (!answered) begin
        case_fail($sformatf("coherence: %s: no final response after %0d fills of line 0x%07h, each snooped away",
                            what, fill_snoop_count, x[31:5]));
        wait_quiet(8);
        force_grant = -1;
        continue;
      end
      wait_quiet(8);
      force_grant = -1;
      answer = result(id);
      first = model.snoop_results[fill_snoop_first];
      if (between && !(first.accept_cycle > fill_snoop_beat_cycle[0] && first.accept_cycle < fill_snoop_beat_cycle[1]))
        case_fail($sformatf("coherence: %s: directory snoop taken in cycle %0d, not between beats in cycles %0d and %0d",
                            what, first.accept_cycle, fill_snoop_beat_cycle[0], fill_snoop_beat_cycle[1]));
      if (!between && first.accept_cycle != fill_snoop_beat_cycle[1])
        case_fail($sformatf("coherence: %s: directory snoop taken in cycle %0d, beat 1 in cycle %0d", what,
                            first.accept_cycle, fill_snoop_beat_cycle[1]));
      if (bus_req_count - requests != 1)
        case_fail($sformatf("coherence: %s: line asked for %0d times", what, bus_req_count - requests));
      if (write) begin
        index = victim_index(x[31:5], 1'b1, since);
        if (!first.dirty || index < 0)
          case_fail($sformatf("coherence: %s: snoop acknowledged dirty %0d, snoop data seen %0d", what, first.dirty,
                              index >= 0));
        else if (victim_word(index, x[4:3]) !== expected)
          case_fail($sformatf("coherence: %s: snoop data word %016h, expected %016h with the store's bytes", what,
                              victim_word(index, x[4:3]), expected));
        else if (answer.final_cycle >= victim_log[index].beat0_cycle || first.ack_cycle <= victim_log[index].beat1_cycle)
          case_fail($sformatf("coherence: %s: store answered in cycle %0d, snoop data in cycles %0d and %0d, acknowledge in cycle %0d",
                              what, answer.final_cycle, victim_log[index].beat0_cycle, victim_log[index].beat1_cycle,
                              first.ack_cycle));
      end else begin
        if (answer.rdata !== expected)
          case_fail($sformatf("coherence: %s: load returned %016h, expected the filled word %016h", what,
                              answer.rdata, expected));
        if (first.dirty || answer.final_cycle >= first.ack_cycle)
          case_fail($sformatf("coherence: %s: load answered in cycle %0d, snoop acknowledged dirty %0d in cycle %0d",
                              what, answer.final_cycle, first.dirty, first.ack_cycle));
      end
    end
    other_write_pct = 100;
    cases_verdict("coherence");

    // random snoops over a busy pool
    snoop_pct = 25;
    random_traffic(3000);
    wait_quiet();
    final_check();
    pass();
  endtask

  // test=random: constrained-random mix against the model
  task automatic test_random();
    other_write_pct = 50;
    fill_gap_max = 3;
    grant_excl_pct = 50;
    req_ready_pct = 70;
    vic_ready_pct = 70;
    fill_latency = 3 + rand_below(8);
    random_traffic(20000);
    pool_sets = 2;
    pool_tags = 9;
    snoop_pct = 10;
    random_traffic(20000);
    pool_sets = 64;
    pool_tags = 3;
    pool_set_base = 0;
    snoop_pct = 2;
    idle_pct = 2;
    req_ready_pct = 100;
    vic_ready_pct = 100;
    random_traffic(20000);
    wait_quiet();
    figure("random_accesses", accepted_count);
    final_check();
    pass();
  endtask

  // test=regs: register port, enable and lockout write-back
  task automatic test_regs();
    bit [31:0] value;
    longint    lines_before;
    longint    requests;
    int        id;

    // reset values
    reg_expect(REG_CTRL, 32'h1, "CTRL after reset");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[5:1] !== 5'b0)
      model.fail($sformatf("STATUS after reset reads 0x%08h", value));
    for (int r = 2; r <= 6; r++)
      reg_expect(4'(r), 32'h0, "register after reset");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    for (int r = 9; r < 16; r++)
      reg_expect(4'(r), 32'h0, "unused register number");

    // INJECT holds what is written while disarmed
    value = inject_value(1'b0, 1'b0, 2, 7'h55, 7'h2a, 7'h33);
    reg_write(REG_INJECT, value);
    reg_expect(REG_INJECT, value, "INJECT read back");
    reg_write(REG_INJECT, 32'hffff_fff0);
    reg_expect(REG_INJECT, 32'h01ff_fff0, "INJECT unused bits");
    reg_write(REG_INJECT, 32'h0);
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h0000_fff0);
    check_not_ready = 1;
    reg_expect(REG_CTRL, 32'h0000_00f0, "CTRL unused bits");
    wait_not_busy("disable with every way locked out");
    model.flush_active = 0;
    model.flush_done();
    check_not_ready = 0;
    reg_write(REG_CTRL, 32'h1);
    model.lockout_done(4);

    // four dirty lines in each of eight sets, then lock way 2 out
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        id = store(make_addr(19'h120 + 19'(t), 8'(200 + s), 2'(t)), 8'hff, rand64());
    wait_quiet();
    lines_before = model.stat_victim_lines;
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h41);
    reg_read(REG_STATUS, value);
    wait_not_busy("lockout of way 2");
    wait_quiet();
    model.flush_active = 0;
    model.lockout_done(3);
    if (model.stat_victim_lines - lines_before != 8)
      model.fail($sformatf("lockout of way 2 wrote back %0d lines of 32 dirty ones in four ways, expected 8",
                           model.stat_victim_lines - lines_before));
    reg_expect(REG_CTRL, 32'h41, "CTRL with a way locked out");
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        id = load(make_addr(19'h120 + 19'(t), 8'(200 + s), 2'(t)));
    wait_quiet();

    // with three ways locked out a set holds one line
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'he1);
    wait_not_busy("lockout of ways 1 to 3");
    wait_quiet();
    model.flush_active = 0;
    model.lockout_done(1);
    requests = bus_req_count;
    for (int k = 0; k < 3; k++) begin
      id = load(make_addr(19'h130, 8'd210, 2'd0));
      wait_quiet(4);
      id = load(make_addr(19'h131, 8'd210, 2'd0));
      wait_quiet(4);
    end
    if (bus_req_count - requests != 6)
      model.fail($sformatf("with one way usable, alternating lines of a set made %0d misses, expected 6",
                           bus_req_count - requests));
    reg_write(REG_CTRL, 32'h01);
    model.lockout_done(4);
    requests = bus_req_count;
    for (int k = 0; k < 3; k++) begin
      id = load(make_addr(19'h130, 8'd210, 2'd0));
      id = load(make_addr(19'h131, 8'd210, 2'd0));
    end
    wait_quiet();
    if (bus_req_count - requests > 2)
      model.fail("a way unlocked again was not filled");

    // disable with dirty lines, snoops served meanwhile
    for (int s = 0; s < 16; s++)
      id = store(make_addr(19'h140, 8'(s), 2'(s % 4)), random_be(), rand64());
    wait_quiet();
    vic_ready_pct = 30;
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h0);
    check_not_ready = 1;
    for (int s = 0; s < 16; s += 3)
      id = snoop(make_addr(19'h140, 8'(s), 2'd0) >> 5, s[0]);
    wait_not_busy("disable");
    wait_quiet();
    vic_ready_pct = 100;
    model.flush_active = 0;
    model.flush_done();

    // the write-back runs once, so STATUS stays not ready and not busy until enable is set
    for (int k = 0; k < 12; k++) begin
      reg_read(REG_STATUS, value);
      if (value[1:0] !== 2'b00)
        model.fail($sformatf("STATUS reads 0x%08h while disabled after the write-back", value));
      if (k == 6)
        id = snoop(make_addr(19'h140, 8'd2, 2'd0) >> 5, 1'b0);
      cycles(40);
    end
    check_not_ready = 0;
    reg_write(REG_CTRL, 32'h1);
    cycles(10);
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b01)
      model.fail($sformatf("STATUS reads 0x%08h after enable was set again", value));
    for (int s = 0; s < 16; s++)
      id = load(make_addr(19'h140, 8'(s), 2'(s % 4)));
    wait_quiet();

    // a correction counted, and the count cleared
    inject_data(make_addr(19'h140, 8'd1, 2'd1), rand64(), 1, 6, 0, 0);
    id = load(make_addr(19'h140, 8'd1, 2'd1));
    wait_quiet();
    reg_expect(REG_ERR_DATA_CORR, 32'h1, "one corrected word counted");
    reg_write(REG_ERR_DATA_CORR, 32'h1234);
    reg_expect(REG_ERR_DATA_CORR, 32'h0, "counter cleared");

    register_write_and_access();
    writeback_meets_access();
    cases_verdict("regs");
    final_check();
    pass();
  endtask

  // register write and an access
  task automatic register_write_and_access();
    bit        stream_stop;
    int        id;
    int        head_id;
    int        lock_ids[$];
    int        after[$];
    longint    ack_cycle;
    bit [31:0] line_a;
    bit [31:0] line_b;

    // Enable is cleared under a stream of hits. Nothing is accepted after the acknowledge, and the access left
    // offered is taken once enable is set again.
    for (int s = 0; s < 16; s++)
      id = store(make_addr(19'h1d0, 8'(s), 2'(s % 4)), 8'hff, rand64());
    wait_quiet();
    model.flush_active = 1;
    stream_stop = 0;
    fork
      while (!stream_stop) begin
        if (drive_q.size() < 3) begin
          bit [31:0] addr;
          addr = make_addr(19'h1d0, 8'(rand_below(16)), 2'(rand_below(4)));
          if (chance(50))
            void'(store(addr, chance(50) ? 8'hff : random_be(), rand64()));
          else
            void'(load(addr));
        end
        @(negedge clk);
      end
      begin
        block_on_ack = 1;
        reg_write(REG_CTRL, 32'h0);
        stream_stop = 1;
      end
    join
    @(negedge clk);
    while (drive_q.size() > 1) begin
      void'(drive_q.pop_back());
      issue_count--;
    end
    head_id = issue_count - 1;
    if (!accept_blocked)
      model.fail("the acknowledge of the write that cleared enable was not seen");
    wait_not_busy("disable under traffic");
    while (model.inflight.size() > 0 || l2_req_pending || model.victim_open || bus_vic_valid || model.snoops.size() > 0)
      @(posedge clk);
    cycles(24);
    model.flush_active = 0;
    model.flush_done();
    unblock_on_req = 1;
    reg_write(REG_CTRL, 32'h1);
    ack_cycle = rp_ack_rise_cycle;
    while (!model.results.exists(head_id) && cycle < ack_cycle + 40)
      @(negedge clk);
    if (!model.results.exists(head_id))
      model.fail("the access offered while disabled was not accepted after enable was set");
    else if (result(head_id).accept_cycle > ack_cycle + 4)
      model.fail($sformatf("the access offered while disabled was accepted %0d cycles after the acknowledge of enable",
                           result(head_id).accept_cycle - ack_cycle));
    wait_quiet();

    // Ways 1 to 3 are locked out while two lines of one set alternate. After the acknowledge one way is left,
    // so every access but the first misses.
    line_a = make_addr(19'h1d8, 8'd230, 2'd0);
    line_b = make_addr(19'h1d9, 8'd230, 2'd1);
    id = load(line_a);
    id = load(line_b);
    wait_quiet();
    model.flush_active = 1;
    model.lockout_done(1);
    lockout_ways_on_ack = 1;
    lock_ids.delete();
    stream_stop = 0;
    fork
      while (!stream_stop) begin
        if (drive_q.size() < 2)
          lock_ids.push_back(load(lock_ids.size() % 2 == 0 ? line_a : line_b));
        @(negedge clk);
      end
      begin
        int taken;
        reg_write(REG_CTRL, 32'he1);
        ack_cycle = rp_ack_rise_cycle;
        do begin
          @(negedge clk);
          taken = 0;
          foreach (lock_ids[i])
            if (model.results.exists(lock_ids[i]) && result(lock_ids[i]).accept_cycle >= ack_cycle)
              taken++;
        end while (taken < 12 && cycle < ack_cycle + 6000);
        stream_stop = 1;
      end
    join
    wait_not_busy("lockout under traffic");
    wait_quiet();
    model.flush_active = 0;
    after.delete();
    foreach (lock_ids[i])
      if (result(lock_ids[i]).accept_cycle >= ack_cycle)
        after.push_back(lock_ids[i]);
    if (after.size() < 12)
      model.fail($sformatf("only %0d accesses were accepted in 6000 cycles after a lockout", after.size()));
    for (int i = 1; i < after.size(); i++)
      if (!result(after[i]).missed)
        model.fail($sformatf("access %0d of two alternating lines hit after ways 1 to 3 were locked out", after[i]));
    reg_write(REG_CTRL, 32'h1);
    model.lockout_done(4);
  endtask

  // CTRL write that meets a waiting access
  // The write that starts the write-back engine lands while an access waits for its fill, for the write-back of
  // its dirty victim, or for its replay after a corrected word or tag. The access must still get its final
  // response, and the engine then writes the dirty lines back and STATUS busy falls. Each kind is swept over a few
  // cycles between rp_req and the access, or the release of the held victim. Accesses offered later than about
  // rp_req + 7 are no longer taken before the write, so those sweeps end at rp_req + 6.

  function automatic ls_item_t access_item(bit write, bit [31:0] addr, bit [7:0] be, bit [63:0] wdata);
    ls_item_t item;
    item.idle = 0;
    item.count = 0;
    item.write = write;
    item.addr = addr;
    item.be = be;
    item.wdata = wdata;
    return item;
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "store";
    return "load";
  endfunction

  // a cycle as counted from the clk edge that first sees rp_req high
  function automatic string from_request(longint delta);
    if (delta < 0)
      return $sformatf("rp_req - %0d", -delta);
    return $sformatf("rp_req + %0d", delta);
  endfunction

  function automatic int open_access(int ids[$]);
    foreach (ids[i])
      if (model.results.exists(ids[i]) && !model.results[ids[i]].done)
        return ids[i];
    return -1;
  endfunction

  // The CTRL write is raised, and `offset` cycles after rp_req is seen the accesses are offered, or the held
  // victim channel is released
  task automatic ctrl_write_meets(bit [31:0] ctrl, int offset, ls_item_t accesses[$], bit release_victim,
                                  output int ids[$], output longint req_cycle);
    int     issued[$];
    longint seen;
    fork
      reg_write(REG_CTRL, ctrl);
      begin
        while (!rp_req)
          @(negedge clk);
        seen = cycle;
        repeat (offset)
          @(negedge clk);
        if (release_victim)
          vic_ready_pct = 100;
        foreach (accesses[i])
          issued.push_back(issue(accesses[i].write, accesses[i].addr, accesses[i].be, accesses[i].wdata));
      end
    join
    ids = issued;
    req_cycle = seen;
  endtask

  // A case whose access never gets its final response is ended with a core reset, so that the cases after it
  // still run
  task automatic recover_from_hang();
    check_not_ready = 0;
    block_on_ack = 0;
    accept_blocked = 0;
    unblock_on_req = 0;
    vic_ready_pct = 100;
    pulse_rst(reset_min_ns_default());
    wait_init();
    wait_quiet(4);
  endtask

  // Every accepted access answered, STATUS busy seen and then clear, and the expected lines written back. With
  // enable cleared, the stores are in the write-backs and the accesses left offered are taken after enable is set.
  // The write has met the case when all its accesses were accepted before the acknowledge. Accesses taken after
  // enable is set again leave lines, which are written back before the next case.
  task automatic meet_finish(string what, bit [31:0] ctrl, int ids[$], longint req_cycle, longint since,
                             longint lines_before, int lines_expected, output bit hung, output bit met);
    bit [31:0] status;
    bit        busy_seen;
    int        polls;
    int        open_id;
    int        index;
    longint    ack_cycle;
    longint    waited;

    hung = 0;
    ack_cycle = rp_ack_rise_cycle;
    met = 1;
    foreach (ids[i])
      if (!model.results.exists(ids[i]) || result(ids[i]).accept_cycle >= ack_cycle)
        met = 0;
    if (!ctrl[0])
      check_not_ready = 1;

    // final responses
    while (open_access(ids) >= 0 && cycle < ack_cycle + 400)
      @(negedge clk);
    open_id = open_access(ids);
    if (open_id >= 0) begin
      waited = cycle - ack_cycle;
      reg_read(REG_STATUS, status);
      case_fail($sformatf("regs: %s: access %0d (%s 0x%08h, accepted at %s) has no final response %0d cycles after the acknowledge of CTRL = 0x%02h (ls_req_ready %0d, STATUS 0x%02h, write-backs %0d)",
                          what, open_id, access_name(result(open_id).write), result(open_id).addr,
                          from_request(result(open_id).accept_cycle - req_cycle), waited, ctrl, ls_req_ready,
                          status, model.stat_victim_lines - lines_before));
      recover_from_hang();
      hung = 1;
      return;
    end

    // write-back engine
    busy_seen = 0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      busy_seen |= status[1];
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) begin
      case_fail($sformatf("regs: %s: STATUS busy still set %0d cycles after the acknowledge of CTRL = 0x%02h (STATUS 0x%02h, write-backs %0d)",
                          what, cycle - ack_cycle, ctrl, status, model.stat_victim_lines - lines_before));
      recover_from_hang();
      hung = 1;
      return;
    end
    if (!busy_seen)
      case_fail($sformatf("regs: %s: STATUS busy not seen after CTRL = 0x%02h", what, ctrl));
    while (model.inflight.size() > 0 || l2_req_pending || model.victim_open || bus_vic_valid || model.snoops.size() > 0)
      @(posedge clk);
    cycles(24);
    if (model.stat_victim_lines - lines_before != lines_expected)
      case_fail($sformatf("regs: %s: %0d lines written back after CTRL = 0x%02h, expected %0d",
                          what, model.stat_victim_lines - lines_before, ctrl, lines_expected));

    // the stored bytes in the write-back of their line
    if (!ctrl[0])
      foreach (ids[i])
        if (model.results.exists(ids[i]) && result(ids[i]).write) begin
          index = victim_index(result(ids[i]).addr[31:5], 1'b0, since);
          if (index < 0)
            case_fail($sformatf("regs: %s: line of store %0d (0x%08h) was not written back", what, ids[i],
                                result(ids[i]).addr));
          else if (victim_word(index, result(ids[i]).addr[4:3]) !== model.arch(result(ids[i]).addr[31:3]))
            case_fail($sformatf("regs: %s: write-back of store %0d (0x%08h) holds %016h, expected %016h", what,
                                ids[i], result(ids[i]).addr, victim_word(index, result(ids[i]).addr[4:3]),
                                model.arch(result(ids[i]).addr[31:3])));
        end

    // enable or every way again
    model.flush_active = 0;
    if (!ctrl[0]) begin
      model.flush_done();
      check_not_ready = 0;
      unblock_on_req = 1;
      reg_write(REG_CTRL, 32'h1);
    end else begin
      model.lockout_done(3);
      reg_write(REG_CTRL, 32'h1);
      model.lockout_done(4);
    end
    wait_quiet();
    if (!met && !ctrl[0])
      flush_all();
  endtask

  // A load or store miss, with accesses behind it from offset 4. Four dirty lines fill another set, so that a
  // lockout of one way writes back exactly one line.
  task automatic meet_miss(int offset, bit [31:0] ctrl, output bit met);
    string     what;
    ls_item_t  accesses[$];
    int        ids[$];
    longint    req_cycle;
    longint    since;
    longint    lines_before;
    longint    requests;
    bit [31:0] target;
    bit        write;
    bit        hung;

    write = ctrl[0] == 1'b0 && offset % 4 == 2;
    what = $sformatf("%s miss offered at rp_req + %0d, CTRL = 0x%02h", access_name(write), offset, ctrl);
    for (int t = 0; t < 4; t++)
      void'(store(make_addr(19'h2c0 + 19'(t), 8'd120, 2'(t)), 8'hff, rand64()));
    wait_quiet(8);
    target = make_addr(19'h2c8 + 19'(offset), 8'd121, 2'd1);
    accesses.push_back(access_item(write, target, 8'h0f, rand64()));
    if (offset >= 4) begin
      accesses.push_back(access_item(1'b0, make_addr(19'h2c0, 8'd120, 2'd0), 8'h00, 64'd0));
      accesses.push_back(access_item(1'b1, make_addr(19'h2c1, 8'd120, 2'd1), 8'hf0, rand64()));
    end
    since = cycle;
    lines_before = model.stat_victim_lines;
    model.flush_active = 1;
    block_on_ack = !ctrl[0];
    ctrl_write_meets(ctrl, offset, accesses, 1'b0, ids, req_cycle);
    meet_finish(what, ctrl, ids, req_cycle, since, lines_before, ctrl[0] ? 1 : 4 + int'(write), hung, met);
    if (hung || !met || ctrl[0])
      return;

    // the filled line went with the others
    requests = bus_req_count;
    void'(load(target));
    wait_quiet();
    if (bus_req_count == requests)
      case_fail($sformatf("regs: %s: line 0x%07h still held after the write-back of every line", what, target[31:5]));
  endtask

  // A load miss whose dirty victim is offered on the victim channel and held there until `offset` cycles after
  // rp_req
  task automatic meet_victim(int offset, output bit met);
    string     what;
    ls_item_t  none[$];
    int        ids[$];
    int        offered[$];
    longint    req_cycle;
    longint    since;
    longint    lines_before;
    bit        hung;

    what = $sformatf("load miss with its dirty victim held until rp_req + %0d, CTRL = 0x00", offset);
    for (int t = 0; t < 4; t++)
      void'(store(make_addr(19'h2d0 + 19'(t), 8'd122, 2'(t)), 8'hff, rand64()));
    wait_quiet(8);
    since = cycle;
    lines_before = model.stat_victim_lines;
    vic_ready_pct = 0;
    ids.push_back(load(make_addr(19'h2d8 + 19'(offset), 8'd122, 2'd2)));
    while (!(bus_vic_valid && !bus_vic_snoop) && cycle < since + 200)
      @(negedge clk);
    met = 0;
    if (!bus_vic_valid) begin
      case_fail($sformatf("regs: %s: no write-back was offered for the miss", what));
      vic_ready_pct = 100;
      wait_quiet();
      return;
    end
    model.flush_active = 1;
    block_on_ack = 1;
    ctrl_write_meets(32'h0, offset, none, 1'b1, offered, req_cycle);
    meet_finish(what, 32'h0, ids, req_cycle, since, lines_before, 4, hung, met);
  endtask

  // A load of an M line's word with one flipped bit, followed back to back by a partial store and a load to
  // another line of the set, which the correction cancels and runs again
  task automatic meet_data_replay(int offset, output bit met);
    string     what;
    ls_item_t  accesses[$];
    int        ids[$];
    longint    req_cycle;
    longint    since;
    longint    lines_before;
    bit [31:0] flipped;
    bit [31:0] other;
    bit        hung;

    what = $sformatf("data replay offered at rp_req + %0d, CTRL = 0x00", offset);
    flipped = make_addr(19'h2e0, 8'd123, 2'd1);
    other = make_addr(19'h2e1, 8'd123, 2'd2);
    void'(store(other, 8'hff, rand64()));
    inject_data(flipped, rand64(), 1, 3 + 7 * offset, 0, 0);
    accesses.push_back(access_item(1'b0, flipped, 8'h00, 64'd0));
    accesses.push_back(access_item(1'b1, other, 8'h3c, rand64()));
    accesses.push_back(access_item(1'b0, other, 8'h00, 64'd0));
    since = cycle;
    lines_before = model.stat_victim_lines;
    model.flush_active = 1;
    block_on_ack = 1;
    ctrl_write_meets(32'h0, offset, accesses, 1'b0, ids, req_cycle);
    meet_finish(what, 32'h0, ids, req_cycle, since, lines_before, 2, hung, met);
  endtask

  // The same with one flipped bit in the tag of an M line of the set, so that the access is looked up again
  task automatic meet_tag_replay(int offset, output bit met);
    string     what;
    ls_item_t  accesses[$];
    int        ids[$];
    longint    req_cycle;
    longint    since;
    longint    lines_before;
    bit [31:0] flipped;
    bit [31:0] other;
    bit        hung;

    what = $sformatf("tag replay offered at rp_req + %0d, CTRL = 0x00", offset);
    flipped = make_addr(19'h2f0, 8'd124, 2'd0);
    other = make_addr(19'h2f1, 8'd124, 2'd3);
    void'(store(other, 8'hff, rand64()));
    inject_tag(flipped, rand64(), 1, offset, 0, 0);
    accesses.push_back(access_item(1'b0, flipped, 8'h00, 64'd0));
    accesses.push_back(access_item(1'b1, other, 8'hc3, rand64()));
    accesses.push_back(access_item(1'b0, other, 8'h00, 64'd0));
    since = cycle;
    lines_before = model.stat_victim_lines;
    model.flush_active = 1;
    block_on_ack = 1;
    ctrl_write_meets(32'h0, offset, accesses, 1'b0, ids, req_cycle);
    meet_finish(what, 32'h0, ids, req_cycle, since, lines_before, 2, hung, met);
  endtask

  // Each kind must meet the write in at least one phase
  task automatic writeback_meets_access();
    bit    met;
    int    count[5];
    string kinds[5];

    kinds = '{"miss", "victim", "data replay", "tag replay", "lockout during a miss"};
    count = '{0, 0, 0, 0, 0};
    wait_quiet();
    flush_all();
    for (int offset = 0; offset <= 6; offset++) begin
      meet_miss(offset, 32'h0, met);
      count[0] += int'(met);
    end
    for (int offset = 4; offset <= 22; offset += 6) begin
      meet_victim(offset, met);
      count[1] += int'(met);
    end
    for (int offset = 0; offset <= 6; offset++) begin
      meet_data_replay(offset, met);
      count[2] += int'(met);
    end
    for (int offset = 0; offset <= 6; offset++) begin
      meet_tag_replay(offset, met);
      count[3] += int'(met);
    end
    meet_miss(1, 32'h21, met);
    count[4] += int'(met);
    meet_miss(5, 32'h81, met);
    count[4] += int'(met);
    $display("regs: CTRL write met its accesses in %0d of 7 miss, %0d of 4 victim, %0d of 7 data replay, %0d of 7 tag replay and %0d of 2 lockout cases",
             count[0], count[1], count[2], count[3], count[4]);
    foreach (kinds[k])
      if (count[k] == 0)
        case_fail($sformatf("regs: no %s case had its access accepted before the acknowledge of the CTRL write", kinds[k]));
  endtask

  // test=reset: each reset alone, mid-traffic, at minimum length, and within register transfers
  real reset_min_ns = 160.0;

  task automatic pulse_rst(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(realtime length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // register port across resets, as the reset table gives it
  // A write raised before rst_n falls is under way, so it completes with no effect, and if it was done first the
  // reset clears it again. Either way INJECT reads its reset value afterwards.
  task automatic write_cut_by_core_reset(int step, bit [31:0] value, string what);
    bit [31:0] read_back;
    fork
      reg_write(REG_INJECT, value);
      begin
        @(posedge reg_clk);
        #(step * clk_period + 1.0);
        pulse_rst(reset_min_ns);
      end
    join
    reg_read(REG_INJECT, read_back);
    if (read_back !== 32'h0)
      model.fail($sformatf("%s: INJECT reads 0x%08h after rst_n fell in cycle %0d of its write, expected 0",
                           what, read_back, step));
  endtask

  // a request raised while rst_n is low waits for the release and is then done
  task automatic request_during_core_reset(realtime delay, bit [31:0] value, string what);
    bit [31:0] read_back;
    bit        released;
    released = 0;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        #(2.0 * reset_min_ns);
        rst_n = 1'b1;
        released = 1;
      end
      begin
        #(delay);
        rp_write <= 1'b1;
        rp_addr <= 4'(REG_INJECT);
        rp_wdata <= value;
        rp_req <= 1'b1;
        while (!released) begin
          @(posedge clk or posedge reg_clk);
          if (rp_ack && !released)
            model.fail($sformatf("%s: rp_ack rose while rst_n is low", what));
        end
        while (!rp_ack)
          @(posedge reg_clk);
        rp_req <= 1'b0;
        while (rp_ack)
          @(posedge reg_clk);
      end
    join
    reg_read(REG_INJECT, read_back);
    if (read_back !== value)
      model.fail($sformatf("%s: INJECT reads 0x%08h, the write raised %0.1f ns into rst_n was 0x%08h",
                           what, read_back, delay, value));
  endtask

  // reg_rst_n with rp_ack high drops it at once, and the clk side keeps INJECT
  task automatic register_reset_at_ack(bit [31:0] kept, string what);
    realtime start;
    int      steps;
    @(posedge reg_clk);
    rp_write <= 1'b0;
    rp_addr <= 4'(REG_CTRL);
    rp_req <= 1'b1;
    steps = 0;
    while (!rp_ack && steps < 600) begin
      @(posedge reg_clk);
      steps++;
    end
    if (!rp_ack)
      model.fail($sformatf("%s: no acknowledge before reg_rst_n", what));
    #3;
    reg_rst_n = 1'b0;
    #1;
    if (rp_ack !== 1'b0)
      model.fail($sformatf("%s: rp_ack still high 1 ns after reg_rst_n fell", what));
    rp_req = 1'b0;
    start = $realtime;
    while ($realtime - start < reset_min_ns) begin
      @(posedge clk or negedge clk or posedge reg_clk or negedge reg_clk);
      if (rp_ack !== 1'b0)
        model.fail($sformatf("%s: rp_ack high while reg_rst_n is low", what));
    end
    #1;
    reg_rst_n = 1'b1;
    reg_expect(REG_CTRL, 32'h1, $sformatf("%s: CTRL after reg_rst_n", what));
    reg_expect(REG_INJECT, kept, $sformatf("%s: INJECT after reg_rst_n alone", what));
  endtask

  task automatic register_port_resets(string what);
    bit [31:0] value;
    value = inject_value(1'b0, 1'b0, 3, 7'h4c, 7'h23, 7'h70);
    for (int step = 0; step < 44; step += 3)
      write_cut_by_core_reset(step, value, what);
    request_during_core_reset(3.0 * reg_period + 0.5, value, what);
    reg_write(REG_INJECT, value);
    register_reset_at_ack(value, what);
    reg_write(REG_INJECT, 32'h0);
  endtask

  // The same in test mode, where the port runs on the top's group clock and both resets bypass their synchronizers.
  // The tester's rules for entering and leaving test mode are kept, and both resets follow, as after any test.
  task automatic register_port_resets_in_test_mode();
    @(negedge clk);
    clk_stopped = 1;
    capture_mode = 1;
    #(80.0);
    test_mode = 1'b1;
    #(80.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_stopped = 0;
    reg_expect(REG_CTRL, 32'h1, "test mode: CTRL after both resets");
    register_port_resets("test mode");
    @(negedge clk);
    clk_stopped = 1;
    #(80.0);
    test_mode = 1'b0;
    #(80.0);
    clk_stopped = 0;
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    capture_mode = 0;
    #(reset_min_ns);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic test_reset();
    bit [31:0] value;
    bit [31:0] pattern[2];
    realtime   start;
    realtime   transfer_ns;
    int        id;
    int        steps;

    reset_min_ns = 4.0 * (clk_period > reg_period ? clk_period : reg_period);
    figure("reset_to_ready_cycles", ready_rise_cycle - release_cycle);

    // rst_n alone in mid-traffic, with an access offered through the reset
    offer_in_reset = 1;
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(900);
        begin
          cycles(300 + rand_below(300));
          #(0.5 + rand_below(7000) / 1000.0);
          pulse_rst(reset_min_ns);
        end
      join
      wait_quiet();
      if (ready_rise_cycle - release_cycle > 270)
        model.fail("ls_req_ready rose too late after rst_n");
    end

    // reg_rst_n alone: the clk side keeps its registers and traffic goes on
    pattern[0] = inject_value(1'b0, 1'b0, 1, 7'h15, 7'h6a, 7'h01);
    reg_write(REG_INJECT, pattern[0]);
    fork
      random_traffic(600);
      begin
        cycles(200);
        pulse_reg_rst(reset_min_ns);
      end
    join
    wait_quiet();
    reg_expect(REG_INJECT, pattern[0], "INJECT after reg_rst_n alone");

    // a request raised during reg_rst_n is taken after release
    fork
      begin
        reg_rst_n = 1'b0;
        #(reset_min_ns);
        reg_rst_n = 1'b1;
      end
      begin
        #1;
        @(posedge reg_clk);
        rp_write <= 1'b0;
        rp_addr <= 4'(REG_CTRL);
        rp_req <= 1'b1;
        while (!reg_rst_n) begin
          @(posedge reg_clk);
          if (rp_ack)
            model.fail("rp_ack high while reg_rst_n is low");
        end
        while (!rp_ack)
          @(posedge reg_clk);
        if (rp_rdata !== 32'h1)
          model.fail($sformatf("CTRL read across reg_rst_n returned 0x%08h", rp_rdata));
        rp_req <= 1'b0;
        while (rp_ack)
          @(posedge reg_clk);
      end
    join

    // reg_rst_n while rp_ack is high: the acknowledge falls with the reset, and the port works after release
    @(posedge reg_clk);
    rp_write <= 1'b0;
    rp_addr <= 4'(REG_CTRL);
    rp_req <= 1'b1;
    steps = 0;
    while (!rp_ack && steps < 600) begin
      @(posedge reg_clk);
      steps++;
    end
    if (!rp_ack)
      model.fail("register port: no acknowledge before reg_rst_n");
    #3;
    reg_rst_n = 1'b0;
    #1;
    rp_req = 1'b0;
    start = $realtime;
    while ($realtime - start < reset_min_ns) begin
      if (rp_ack !== 1'b0)
        model.fail("rp_ack high while reg_rst_n is low after a transfer was acknowledged");
      @(posedge reg_clk or negedge reg_clk);
    end
    #1;
    reg_rst_n = 1'b1;
    reg_expect(REG_CTRL, 32'h1, "CTRL read after reg_rst_n cut an acknowledged transfer");
    reg_expect(REG_INJECT, pattern[0], "INJECT after reg_rst_n cut an acknowledged transfer");

    // both resets at minimum length from a random start
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(800);
        begin
          realtime offset;
          cycles(200 + rand_below(300));
          #(0.5 + rand_below(7000) / 1000.0);
          offset = (rand_below(200) - 100) * 1.0;
          if (offset >= 0) begin
            fork
              pulse_rst(reset_min_ns);
              begin
                #(offset);
                pulse_reg_rst(reset_min_ns);
              end
            join
          end else begin
            fork
              pulse_reg_rst(reset_min_ns);
              begin
                #(-offset);
                pulse_rst(reset_min_ns);
              end
            join
          end
        end
      join
      wait_quiet();
      reg_expect(REG_CTRL, 32'h1, "CTRL after both resets");
      reg_expect(REG_INJECT, 32'h0, "INJECT after both resets");
    end
    offer_in_reset = 0;

    // measure one register write
    start = $realtime;
    reg_write(REG_INJECT, pattern[0]);
    transfer_ns = $realtime - start;
    steps = int'(transfer_ns / clk_period) + 2;
    figure("register_write_ns", longint'(transfer_ns));

    // reg_rst_n in each clk cycle of a write: the write is done or not, never half
    pattern[1] = inject_value(1'b0, 1'b0, 2, 7'h6a, 7'h15, 7'h7e);
    for (int step = 0; step < steps; step++) begin
      bit [31:0] old_value;
      old_value = pattern[step % 2];
      reg_write(REG_INJECT, old_value);
      fork
        reg_write(REG_INJECT, pattern[(step + 1) % 2]);
        begin
          @(posedge reg_clk);
          #(step * clk_period + 1.0);
          pulse_reg_rst(reset_min_ns);
        end
      join
      reg_read(REG_INJECT, value);
      if (value !== pattern[0] && value !== pattern[1])
        model.fail($sformatf("INJECT reads 0x%08h after reg_rst_n in cycle %0d of its write, neither old nor new",
                             value, step));
    end

    // rst_n in each clk cycle of a read: completed, with data 0 or the value
    for (int step = 0; step < steps; step++) begin
      fork
        begin
          reg_read(REG_CTRL, value);
          if (value !== 32'h0 && value !== 32'h1)
            model.fail($sformatf("CTRL read with rst_n in cycle %0d returned 0x%08h", step, value));
        end
        begin
          @(posedge reg_clk);
          #(step * clk_period + 1.0);
          pulse_rst(reset_min_ns);
        end
      join
      reg_write(REG_INJECT, pattern[step % 2]);
      reg_expect(REG_INJECT, pattern[step % 2], "INJECT written after rst_n");
    end

    // rst_n during a lockout write: afterwards CTRL is back at its reset value
    fork
      reg_write(REG_CTRL, 32'h21);
      begin
        @(posedge reg_clk);
        #(2 * clk_period);
        pulse_rst(reset_min_ns);
      end
    join
    wait_init();
    reg_expect(REG_CTRL, 32'h1, "CTRL after rst_n during its write");

    // register port across each reset alone, in functional and in test mode
    wait_init();
    register_port_resets("functional");
    wait_init();
    register_port_resets_in_test_mode();

    // an access in the first cycle after release
    offer_in_reset = 1;
    rst_n = 1'b0;
    #1;
    id = load(make_addr(19'h1a0, 8'd3, 2'd1));
    #(reset_min_ns);
    rst_n = 1'b1;
    wait_id(id);
    if (result(id).accept_cycle != ready_rise_cycle)
      model.fail("access offered through reset was not accepted in the first ready cycle");
    offer_in_reset = 0;
    random_traffic(500);
    final_check();
    pass();
  endtask

  // test=bist: refused starts, a full run over every SRAM, traffic before and after
  task automatic test_bist();
    bit [31:0] status;
    bit [31:0] fail_bits;
    longint    start_cycle;
    bit        seen_running;
    int        id;

    // dirty lines before
    for (int s = 0; s < 48; s++)
      id = store(make_addr(19'h160 + 19'(s % 4), 8'(s), 2'(s % 4)), random_be(), rand64());
    wait_quiet();

    // refused while enabled, and nothing is lost
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[5] || status[2])
      model.fail($sformatf("BIST start while enabled was not refused (STATUS 0x%08h)", status));
    for (int s = 0; s < 48; s++)
      id = load(make_addr(19'h160 + 19'(s % 4), 8'(s), 2'(s % 4)));
    wait_quiet();

    // refused while the write-back runs
    vic_ready_pct = 10;
    model.flush_active = 1;
    reg_write(REG_CTRL, 32'h0);
    check_not_ready = 1;
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (status[1] && (!status[5] || status[2]))
      model.fail($sformatf("BIST start during the write-back was not refused (STATUS 0x%08h)", status));
    if (!status[1])
      $display("note: write-back finished before the second BIST start");
    wait_not_busy("write-back before BIST");
    wait_quiet();
    vic_ready_pct = 100;
    model.flush_active = 0;
    model.flush_done();

    // the run
    reg_write(REG_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    seen_running = 0;
    reg_read(REG_STATUS, status);
    seen_running = status[2];
    if (status[5])
      model.fail("BIST start with the cache disabled and idle was refused");
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (status[2] && !status[5])
      model.fail("a second BIST start while BIST runs was not refused");
    for (int s = 0; s < 6; s++)
      id = snoop(make_addr(19'h160, 8'(s), 2'd0) >> 5, s[0]);
    do begin
      reg_read(REG_STATUS, status);
      seen_running |= status[2];
      if (cycle - start_cycle > 200000) begin
        model.fail("BIST did not finish within 200000 cycles");
        break;
      end
    end while (!status[3] && !model.failed);
    figure("bist_cycles", cycle - start_cycle);
    if (!seen_running)
      model.fail("STATUS never showed BIST running");
    if (!status[4])
      model.fail($sformatf("BIST did not pass (STATUS 0x%08h)", status));
    reg_read(REG_BIST_FAIL, fail_bits);
    if (fail_bits != 0)
      model.fail($sformatf("BIST_FAIL reads 0x%05h", fail_bits));
    wait_not_busy("tag clear after BIST");
    wait_quiet();
    model.all_invalid();

    // traffic after, every line fetched again
    check_not_ready = 0;
    reg_write(REG_CTRL, 32'h1);
    cycles(20);
    for (int s = 0; s < 48; s++)
      id = load(make_addr(19'h160 + 19'(s % 4), 8'(s), 2'(s % 4)));
    wait_quiet();
    random_traffic(1500);
    final_check();
    bist_clear_takes_tag_injection();
    final_check();
    bist_in_test_mode();
    random_traffic(300);
    final_check();
    pass();
  endtask

  // test_mode high from the edge after `first` to edge `last`, with clk stopped for 80 ns around each change
  task automatic test_mode_window(longint first, longint last);
    while (cycle < first)
      @(negedge clk);
    clk_stopped = 1;
    capture_mode = 1;
    #(80.0);
    test_mode = 1'b1;
    #(80.0);
    clk_stopped = 0;
    while (cycle < last)
      @(negedge clk);
    clk_stopped = 1;
    #(80.0);
    test_mode = 1'b0;
    #(80.0);
    clk_stopped = 0;
    capture_mode = 0;
  endtask

  // BIST with test_mode raised twice while it runs, to show that BIST reads the SRAM pin registers that test mode
  // clears. In test mode A_BIST_EN is low and every pin register loads 0, so the operations of a window are lost
  // and its compares see 0. March C- takes one operation a cycle, so element 4 (down r1 w0) starts 3600 cycles
  // after the start and element 5 (down r0) 4624. The first window lies in element 4 between addresses 385 and
  // 285, where the tag SRAMs are idle, and every data collar reads 0 against an expected 1. The words that it
  // left at 1 are read again in element 5, so the second window runs from address 460 there to past the end,
  // where 0 is expected. BIST_FAIL must then show every data SRAM failed and every tag SRAM passed.
  // The start is taken 10 cycles before the acknowledge of its write, and the windows leave about 50 cycles
  // either way.
  localparam int BIST_START_TO_ACK = 10;

  task automatic bist_in_test_mode();
    bit [31:0] status;
    bit [31:0] fail_bits;
    longint    start;

    reg_write(REG_BIST_CTRL, 32'h1);
    start = rp_ack_rise_cycle - BIST_START_TO_ACK;
    test_mode_window(start + 3850, start + 4050);
    test_mode_window(start + 4675, start + 5300);

    // the register port's clock was switched twice, so its side is reset as after any test
    pulse_reg_rst(reset_min_ns);
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 20000) begin
        model.fail("BIST with test_mode windows did not finish");
        break;
      end
    end while (!status[3] && !model.failed);
    if (status[4])
      model.fail($sformatf("BIST with test_mode windows passed (STATUS 0x%08h)", status));
    reg_read(REG_BIST_FAIL, fail_bits);
    if (fail_bits != 32'h0ffff)
      model.fail($sformatf("BIST with test_mode windows: BIST_FAIL reads 0x%05h, expected 0x0ffff", fail_bits));
    wait_not_busy("tag clear after BIST with test_mode windows");

    // both resets, as after any test; the cache comes back enabled and empty
    check_not_ready = 0;
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_min_ns);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init();
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after the reset that follows test mode");
  endtask

  // An armed tag injection is taken by the next tag write, here the tag clear that ends BIST. The clear writes
  // the four ways of a set at once, and the interface leaves open which set and way take the flip, so every
  // set is looked up and the corrections are counted. Exactly one entry must carry it.
  task automatic bist_clear_takes_tag_injection();
    bit [31:0] status;
    bit [31:0] inject;
    int        ids[256];
    int        replayed;
    longint    start_cycle;

    for (int r = REG_ERR_DATA_CORR; r <= REG_ERR_TAG_UNCORR; r++)
      reg_write(4'(r), 32'h0);
    reg_write(REG_INJECT, inject_value(1'b0, 1'b1, 1, 9, 0, 0));
    reg_write(REG_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start_cycle > 200000) begin
        model.fail("BIST with a tag injection armed did not finish within 200000 cycles");
        break;
      end
    end while (!status[3] && !model.failed);
    if (!status[4] || status[5])
      model.fail($sformatf("BIST with a tag injection armed did not pass (STATUS 0x%08h)", status));
    wait_not_busy("tag clear after BIST with a tag injection armed");
    wait_quiet();
    reg_read(REG_INJECT, inject);
    if (inject[1])
      model.fail("tag injection still armed after the tag clear that followed BIST");
    model.all_invalid();

    // any set may hold the flipped entry
    for (int s = 0; s < 256; s++)
      model.set_tag_error(make_addr(19'h1a0, 8'(s), 2'd0), 1);
    check_not_ready = 0;
    reg_write(REG_CTRL, 32'h1);
    cycles(20);
    for (int s = 0; s < 256; s++)
      ids[s] = load(make_addr(19'h1a0, 8'(s), 2'd0));
    wait_quiet();
    replayed = 0;
    for (int s = 0; s < 256; s++)
      if (result(ids[s]).replays != 0)
        replayed++;
    if (replayed != 1)
      model.fail($sformatf("%0d loads after the tag clear were replayed, expected the one in the set holding the flip",
                           replayed));
    expect_counters(0, 0, 1, 0, "tag clear after BIST with one tag flip armed");
  endtask

  // launch and capture pulses at speed, with scan_en low and clk stopped before and after
  // The SRAM pin registers' zero in test mode shows at no port here, only in BIST (bist_in_test_mode).
  task automatic capture_pulses(string what);
    clk_period = period_from_plusarg;
    clk_stopped = 0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge clk);
      @(negedge clk);
      if (pulse == 1)
        clk_stopped = 1;
      if (icf_out_bus !== icf_prev_in)
        model.fail($sformatf("%s: icf_out_bus does not hold the input of the %0s edge", what, pulse == 0 ? "launch" : "capture"));
    end
    #(80.0);
  endtask

  // Scan outputs in shift. Every chain runs from a G0 entry flop to a G0
  // exit flop that drives its scan_out. Chains 8 and 9 hold top flops only,
  // so in every netlist they repeat their scan_in a fixed number of cycles
  // later once flushed (two in the RTL, where the flow has not yet stitched
  // the top's flops between the stages). Chains 0 to 7 pass through a
  // partition segment, which the RTL ties low, so their output may also stay
  // 0, or flush to 0 and stay there where the partition is simulated as its
  // RTL; anything else fails. The scan shift simulation of the final
  // netlist (scripts/scan_shift_sim.sh) checks chain lengths and contents
  // with the partitions' netlists.
  logic [9:0] scan_in_sent [2000];
  logic [9:0] scan_out_seen [2000];

  task automatic check_scan_outputs(int cycles);
    for (int c = 0; c < 10; c++) begin
      bit tied = 1;
      int length = 0;
      for (int t = 0; t < cycles; t++)
        if (scan_out_seen[t][c] !== 1'b0)
          tied = 0;
      if (tied && c < 8)
        continue;
      for (int l = 1; l < cycles - 200 && length == 0; l++) begin
        bit same = 1;
        for (int t = l; t < cycles && same; t++)
          if (scan_out_seen[t][c] !== scan_in_sent[t - l][c])
            same = 0;
        if (same)
          length = l;
      end
      if (length != 0) begin
        $display("scan chain %0d: scan_out repeats scan_in after %0d shift cycles", c, length);
        continue;
      end
      // a chain through a partition that is simulated as its RTL, whose
      // scan_out is tied low, flushes to 0 once the top's part of it is shifted out
      for (int t = 0; t < cycles; t++)
        if (scan_out_seen[t][c] !== 1'b0)
          length = t + 1;
      if (c >= 8)
        model.fail($sformatf("scan_out[%0d] in shift is not a delayed copy of scan_in[%0d], a chain of top flops", c, c));
      else if (length < cycles - 200)
        $display("scan chain %0d: scan_out flushes to 0 after %0d shift cycles (its partition segment is RTL)", c, length);
      else
        model.fail($sformatf("scan_out[%0d] in shift is neither tied low nor a delayed copy of scan_in[%0d]", c, c));
    end
  endtask

  // test=shift, capture and scan shift at 40 ns with scan_in toggling
  task automatic test_shift();
    int     shift_cycles;
    realtime start;
    int     id;

    for (int s = 0; s < 16; s++)
      id = store(make_addr(19'h170, 8'(s), 2'(s % 4)), 8'hff, rand64());
    wait_quiet();

    // capture straight from functional traffic, so that the pin registers hold read data when test_mode rises
    for (int s = 0; s < 16; s++)
      id = load(make_addr(19'h170, 8'(s), 2'(s % 4)));
    repeat (4)
      @(negedge clk);
    clk_stopped = 1;
    capture_mode = 1;
    #(80.0);
    test_mode = 1'b1;
    #(80.0);
    capture_pulses("capture from functional mode");

    // scan_en changes only after clk has been low for two shift periods
    clk_stopped = 1;
    #(80.0);
    capture_mode = 0;
    shift_mode = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(10.0);
    clk_period = 40.0;
    clk_stopped = 0;
    start = $realtime;
    shift_cycles = 2000;
    for (int i = 0; i < shift_cycles; i++) begin
      @(negedge clk);
      scan_out_seen[i] = scan_out;
      scan_in_sent[i] = 10'(rand32());
      scan_in <= scan_in_sent[i];
    end
    check_scan_outputs(shift_cycles);
    figure("shift_cycles", shift_cycles);
    figure("shift_start_ns", longint'(start));
    figure("shift_end_ns", longint'($realtime));
    @(negedge clk);
    clk_stopped = 1;
    #(80.0);

    // capture as the tester gives it after a shift
    scan_en = 1'b0;
    shift_mode = 0;
    capture_mode = 1;
    #(80.0);
    capture_pulses("capture after shift");
    scan_en = 1'b1;
    capture_mode = 0;
    shift_mode = 1;
    #(80.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'd0;
    #(80.0);
    clk_period = period_from_plusarg;
    clk_stopped = 0;

    // functional again after both resets
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    shift_mode = 0;
    #(reset_min_ns_default());
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init();
    reg_expect(REG_CTRL, 32'h1, "CTRL after shift and reset");
    random_traffic(1000);
    final_check();
    pass();
  endtask

  real period_from_plusarg = 8.47;

  function automatic real reset_min_ns_default();
    return 4.0 * (clk_period > reg_period ? clk_period : reg_period);
  endfunction

  initial begin
    model = new();
    if ($value$plusargs("period_ns=%f", period_from_plusarg))
      clk_period = period_from_plusarg;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fill_latency=%d", fill_latency));
    model.trace = $test$plusargs("trace");
    prng_state = prng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rand32());

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_reset = 1;
    ls_req_valid = 1'b0;
    ls_req_write = 1'b0;
    ls_req_addr = 32'd0;
    ls_req_be = 8'd0;
    ls_req_wdata = 64'd0;
    bus_req_ready = 1'b0;
    bus_fill_valid = 1'b0;
    bus_fill_data = 128'd0;
    bus_fill_excl = 1'b0;
    bus_vic_ready = 1'b0;
    bus_snp_valid = 1'b0;
    bus_snp_addr = 27'd0;
    bus_snp_inv = 1'b0;
    icf_in_bus = 144'd0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 4'd0;
    rp_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 10'd0;
    ready_rise_cycle = -1;

    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, clk_period);
    case (test_name)
      "workload": max_cycles = 120000;
      "bist": max_cycles = 300000;
      default: max_cycles = 150000;
    endcase

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "stream_partial": test_stream_partial();
      "order": test_order();
      "ecc": test_ecc();
      "coherence": test_coherence();
      "random": test_random();
      "regs": test_regs();
      "reset": test_reset();
      "bist": test_bist();
      "shift": test_shift();
`ifdef L1D_SRAM_UPSETS
      "upsets": test_upsets();
`endif
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(2);
    $finish;
  end

endmodule
