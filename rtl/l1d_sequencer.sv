// Sequencer for the work that takes the arrays away from the load/store pipeline: tag clearing after reset and
// BIST, tag correction, misses with their victims and fills, snoops, and the write-back of lines when the cache is
// disabled or a way is locked out. Apart from a tag correction found by an access, a job starts only when the
// pipeline is empty, and snoops, misses and flushes also wait for an empty store buffer, so their line reads never
// miss a buffered store. Each job first looks up its set through the pipeline, corrects and writes back any tag
// with a nonzero syndrome and looks the set up again. Line reads are checked word by word, and a word with a
// nonzero syndrome is corrected and written back before the whole line is read again. A word that is still
// nonzero after its write-back, such as one with a stuck bit, is not read again: its corrected copy from the
// partition goes straight into the victim buffer, so every line read ends.
module l1d_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_enable,
  input  logic [3:0]   cfg_lockout,
  input  logic         bist_busy,
  input  logic         bist_tag_clear_req,
  input  logic         inj_data_arm,
  output logic         pipe_busy,
  output logic         tag_clear_busy,
  output logic         evt_tag_corr,
  output logic         evt_tag_uncorr,
  output logic         evt_data_corr,
  output logic         evt_data_uncorr,

  // pipeline
  input  logic         pipe_empty,
  input  logic         sb_empty,
  input  logic         window_pending,
  input  logic         ev_miss,
  input  logic         ev_tfix,
  input  logic [31:3]  s4_addr,
  input  logic         s4_write,
  input  logic [3:0]   s4_hit_way,
  input  logic [1:0]   s4_hit_state,
  input  logic [127:0] s4_tags,
  input  logic [3:0]   s4_tag_nz,
  output logic         seq_accept_ok,
  output logic         seq_hold,
  output logic         seq_own,
  output logic         seq_probe,
  output logic [31:5]  seq_probe_addr,
  output logic [3:0]   seq_tag_men,
  output logic [3:0]   seq_tag_wen,
  output logic [7:0]   seq_tag_addr,
  output logic [20:0]  seq_tag_wdata,
  output logic [3:0]   seq_even_men,
  output logic [3:0]   seq_even_wen,
  output logic [8:0]   seq_even_addr,
  output logic [63:0]  seq_even_wdata,
  output logic [3:0]   seq_odd_men,
  output logic [3:0]   seq_odd_wen,
  output logic [8:0]   seq_odd_addr,
  output logic [63:0]  seq_odd_wdata,
  output logic         seq_error,

  // partition read results
  input  logic [3:0]   rd_even_nz,
  input  logic [3:0]   rd_even_ue,
  input  logic [3:0]   rd_odd_nz,
  input  logic [3:0]   rd_odd_ue,
  input  logic [255:0] rd_corr_data,
  input  logic [3:0]   rd_corr_ue,

  // victim buffer
  output logic         victim_capture,
  output logic         victim_capture_pair,
  output logic [3:0]   victim_capture_way,
  output logic         victim_poison_clear,
  output logic [3:0]   victim_poison_set,
  output logic         victim_patch,
  output logic [1:0]   victim_patch_index,
  output logic [63:0]  victim_patch_data,
  output logic         victim_send,
  output logic [26:0]  victim_send_addr,
  output logic         victim_send_snoop,
  input  logic         victim_busy,

  // bus link
  output logic         bus_req_valid,
  input  logic         bus_req_ready,
  output logic [26:0]  bus_req_addr,
  output logic         bus_req_excl,
  input  logic         bus_fill_valid,
  output logic         bus_fill_ready,
  input  logic [127:0] bus_fill_data,
  input  logic         bus_fill_excl,
  input  logic         bus_snp_valid,
  output logic         bus_snp_ready,
  input  logic [26:0]  bus_snp_addr,
  input  logic         bus_snp_inv,
  output logic         bus_ack_valid,
  output logic         bus_ack_dirty
);

  typedef enum logic [4:0] {
    IDLE,
    INIT,
    MISS_WAIT,
    PROBE,
    PROBE_WAIT,
    EVALUATE,
    TAG_FIX,
    FLUSH_WAY,
    LINE_READ0,
    LINE_READ1,
    LINE_WAIT,
    LINE_CAPTURE0,
    LINE_CAPTURE1,
    LINE_CHECK,
    WORD_READ,
    WORD_WAIT,
    WORD_WRITE,
    TAG_WRITE,
    VICTIM_SEND,
    VICTIM_WAIT,
    REQUEST,
    FILL,
    FILL_ODD,
    ACK
  } state_t;

  typedef enum logic [1:0] {
    JOB_ACCESS,
    JOB_MISS,
    JOB_SNOOP,
    JOB_FLUSH
  } job_t;

  state_t      state;
  job_t        job;
  logic [2:0]  timer;

  // current line
  logic [7:0]  line_set;
  logic [18:0] line_tag;
  logic [3:0]  line_way;
  logic        line_dirty;
  logic [20:0] tag_value;

  // miss
  logic        miss_active;
  logic [31:5] miss_addr;
  logic        miss_write;
  logic [3:0]  miss_way;
  logic        miss_beat;
  logic        fill_excl;
  logic [63:0] fill_hold;
  logic        beat_valid;
  logic [127:0] beat_data;
  logic        beat_excl;
  logic [1:0]  round_robin;

  // snoop
  logic        snoop_pending;
  logic [26:0] snoop_addr;
  logic        snoop_inv;

  // tag correction
  logic [3:0]  fix_remaining;
  logic [3:0]  fix_way1;
  logic [3:0]  fix_way2;
  logic        fix_uncorrectable;
  logic [3:0]  fix_now;
  logic [3:0]  fix_apply;
  logic        fix_start;
  logic [31:0] fix_word;
  logic [20:0] fix_data;
  logic        fix_ue;

  // line check
  logic [1:0]  word_need;
  logic [3:0]  word_poisoned;
  logic [3:0]  word_fixed;
  logic [3:0]  word_rest;
  logic        word_patch;
  logic [1:0]  word_index;
  logic [2:0]  uncorr_backlog;
  logic [3:0]  new_ue;
  logic        even_nz;
  logic        even_ue;
  logic        odd_nz;
  logic        odd_ue;
  logic [3:0]  line_flags;
  logic [1:0]  pair_need;
  logic [3:0]  line_need;
  logic [63:0] corr_word;
  logic        corr_ue;

  // flush
  logic        flush_active;
  logic        flush_disable;
  logic [3:0]  flush_scope;
  logic [3:0]  flush_done;
  logic [7:0]  flush_set;
  logic        disabled_done;
  logic [3:0]  lock_done;
  logic [3:0]  lock_pending;
  logic        flush_need;

  // init
  logic        init_done;
  logic        init_request;
  logic [7:0]  init_set;

  // set state from the probe
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;
  logic [3:0]  victim_invalid;
  logic [3:0]  victim_rotated;
  logic [3:0]  victim_pick;
  logic [3:0]  flush_pick;
  logic        fill_fire;
  logic        snoop_accept;
  logic        window_first;
  logic        snoop_wait;
  logic        seq_busy;
  logic        start_ok;

  function automatic logic [3:0] first_one(input logic [3:0] bits);
    first_one = bits & ~(bits - 1'b1);
  endfunction

  function automatic logic [1:0] encode_way(input logic [3:0] onehot);
    encode_way = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [18:0] way_tag(input logic [127:0] tags, input logic [3:0] onehot);
    way_tag = '0;
    for (int w = 0; w < 4; w++) begin
      way_tag = way_tag | ({19{onehot[w]}} & tags[32*w +: 19]);
    end
  endfunction

  // Probe results
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = s4_tags[32*w+19 +: 2] != 2'b00;
      way_dirty[w] = s4_tags[32*w+19 +: 2] == 2'b11;
    end
  end

  // Victim choice among ways not locked out, an invalid one first, else round robin
  always_comb begin
    logic [1:0] index;
    victim_invalid = first_one(~cfg_lockout & ~way_valid);
    victim_rotated = '0;
    for (int k = 3; k >= 0; k--) begin
      index = round_robin + 2'(k);
      if (!cfg_lockout[index]) begin
        victim_rotated = 4'b0001 << index;
      end
    end
    if (|victim_invalid) begin
      victim_pick = victim_invalid;
    end else begin
      victim_pick = victim_rotated;
    end
  end

  assign flush_pick = first_one(flush_scope & way_valid & ~flush_done);

  // Tag correction pipeline
  assign fix_start = (state == IDLE && ev_tfix) || (state == EVALUATE && |s4_tag_nz);
  assign fix_now = fix_start ? s4_tag_nz : fix_remaining;
  assign fix_apply = (fix_start || state == TAG_FIX) ? first_one(fix_now) : 4'b0000;

  always_comb begin
    fix_word = '0;
    for (int w = 0; w < 4; w++) begin
      fix_word = fix_word | ({32{fix_apply[w]}} & s4_tags[32*w +: 32]);
    end
  end

  l1d_ecc_tag_correct u_tag_correct (
    .clk  (clk),
    .word (fix_word),
    .data (fix_data),
    .ue   (fix_ue)
  );

  // Line read flags of the way being read
  // The partitions' flags arrive late in their cycle, so they are registered here before any use. The flags of
  // a beat are seen one cycle after its data is captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flags <= '0;
    end else begin
      line_flags <= {|(rd_odd_ue & line_way), |(rd_odd_nz & line_way), |(rd_even_ue & line_way),
                     |(rd_even_nz & line_way)};
    end
  end

  assign even_nz = line_flags[0];
  assign even_ue = line_flags[1];
  assign odd_nz = line_flags[2];
  assign odd_ue = line_flags[3];
  assign pair_need = {odd_nz & ~odd_ue, even_nz & ~even_ue};
  assign line_need = {pair_need, word_need} & ~word_poisoned;

  always_comb begin
    corr_word = '0;
    corr_ue = 1'b0;
    for (int w = 0; w < 4; w++) begin
      corr_word = corr_word | ({64{line_way[w]}} & rd_corr_data[64*w +: 64]);
      corr_ue = corr_ue | (line_way[w] & rd_corr_ue[w]);
    end
  end

  always_comb begin
    new_ue = '0;
    if (state == LINE_CAPTURE1) begin
      new_ue = {2'b00, odd_ue, even_ue} & ~word_poisoned;
    end else if (state == LINE_CHECK) begin
      new_ue = {odd_ue, even_ue, 2'b00} & ~word_poisoned;
    end else if (state == WORD_WRITE && corr_ue) begin
      new_ue = (4'b0001 << word_index) & ~word_poisoned;
    end
  end

  // Flush requests
  assign lock_pending = cfg_lockout & ~lock_done;
  assign flush_need = ~flush_active & ((~cfg_enable & ~disabled_done) | |lock_pending);

  // Snoop port
  assign bus_snp_ready = init_done & ~snoop_pending;
  assign snoop_accept = bus_snp_valid & bus_snp_ready;

  // Fill port
  // A beat is registered as it is taken and written from that register in the next cycle of state FILL. The
  // register is emptied in every cycle of FILL, so ready needs no look at it.
  assign bus_fill_ready = state == FILL && !bus_req_valid;
  assign fill_fire = beat_valid & state == FILL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (bus_fill_valid && bus_fill_ready) begin
      beat_valid <= 1'b1;
    end else if (fill_fire) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_fill_valid && bus_fill_ready) begin
      beat_data <= bus_fill_data;
      beat_excl <= bus_fill_excl;
    end
  end

  assign start_ok = pipe_empty & sb_empty;

  // Main state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job <= JOB_ACCESS;
      timer <= '0;
      line_set <= '0;
      line_tag <= '0;
      line_way <= '0;
      line_dirty <= 1'b0;
      tag_value <= '0;
      miss_active <= 1'b0;
      miss_addr <= '0;
      miss_write <= 1'b0;
      miss_way <= '0;
      miss_beat <= 1'b0;
      fill_excl <= 1'b0;
      round_robin <= '0;
      snoop_pending <= 1'b0;
      snoop_addr <= '0;
      snoop_inv <= 1'b0;
      window_first <= 1'b0;
      fix_remaining <= '0;
      fix_way1 <= '0;
      fix_way2 <= '0;
      fix_uncorrectable <= 1'b0;
      word_need <= '0;
      word_poisoned <= '0;
      word_fixed <= '0;
      word_rest <= '0;
      word_patch <= 1'b0;
      word_index <= '0;
      uncorr_backlog <= '0;
      flush_active <= 1'b0;
      flush_disable <= 1'b0;
      flush_scope <= '0;
      flush_done <= '0;
      flush_set <= '0;
      disabled_done <= 1'b0;
      lock_done <= '0;
      init_request <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
      bus_req_valid <= 1'b0;
      bus_req_addr <= '0;
      bus_req_excl <= 1'b0;
    end else begin
      // snoop capture
      if (snoop_accept) begin
        snoop_pending <= 1'b1;
        snoop_addr <= bus_snp_addr;
        snoop_inv <= bus_snp_inv;
      end

      // After a miss, the accesses waiting in the replay window run again before a held snoop is served
      if (miss_active) begin
        window_first <= 1'b1;
      end else if (!window_pending) begin
        window_first <= 1'b0;
      end

      // miss request handshake
      if (bus_req_valid && bus_req_ready) begin
        bus_req_valid <= 1'b0;
      end

      if (bist_tag_clear_req) begin
        init_request <= 1'b1;
      end

      // configuration tracking
      if (cfg_enable) begin
        disabled_done <= 1'b0;
      end
      if (!cfg_enable && disabled_done) begin
        lock_done <= cfg_lockout;
      end else begin
        lock_done <= lock_done & cfg_lockout;
      end

      // tag correction stages
      fix_way1 <= fix_apply;
      fix_way2 <= fix_way1;
      if (fix_start || state == TAG_FIX) begin
        fix_remaining <= fix_now & ~fix_apply;
      end
      if (|fix_way2 && fix_ue) begin
        fix_uncorrectable <= 1'b1;
      end

      // uncorrectable words, counted one a cycle
      uncorr_backlog <= uncorr_backlog + 3'(new_ue[0]) + 3'(new_ue[1]) + 3'(new_ue[2]) + 3'(new_ue[3])
                      - 3'(uncorr_backlog != 3'd0);
      word_poisoned <= word_poisoned | new_ue;

      case (state)
        IDLE: begin
          if (ev_tfix) begin
            job <= JOB_ACCESS;
            line_set <= s4_addr[12:5];
            fix_uncorrectable <= 1'b0;
            state <= TAG_FIX;
          end else if (ev_miss) begin
            miss_active <= 1'b1;
            miss_addr <= s4_addr[31:5];
            miss_write <= s4_write;
            state <= MISS_WAIT;
          end else if (init_request && pipe_empty) begin
            init_request <= 1'b0;
            init_set <= '0;
            state <= INIT;
          end else if (snoop_pending && bist_busy) begin
            line_dirty <= 1'b0;
            state <= ACK;
          end else if (snoop_pending && init_done && start_ok && !window_first) begin
            job <= JOB_SNOOP;
            line_set <= snoop_addr[7:0];
            line_tag <= snoop_addr[26:8];
            state <= PROBE;
          end else if ((flush_active || flush_need) && init_done && !bist_busy && start_ok && !window_pending) begin
            if (!flush_active) begin
              flush_active <= 1'b1;
              flush_disable <= ~cfg_enable;
              flush_scope <= cfg_enable ? lock_pending : 4'b1111;
              flush_set <= '0;
            end
            job <= JOB_FLUSH;
            line_set <= flush_active ? flush_set : 8'd0;
            line_tag <= '0;
            state <= PROBE;
          end
        end

        INIT: begin
          init_set <= init_set + 1'b1;
          if (init_set == 8'hFF) begin
            init_done <= 1'b1;
            state <= IDLE;
          end
        end

        MISS_WAIT: begin
          if (start_ok) begin
            job <= JOB_MISS;
            line_set <= miss_addr[12:5];
            line_tag <= miss_addr[31:13];
            state <= PROBE;
          end
        end

        PROBE: begin
          timer <= '0;
          state <= PROBE_WAIT;
        end

        PROBE_WAIT: begin
          timer <= timer + 1'b1;
          if (timer == 3'd2) begin
            state <= EVALUATE;
          end
        end

        EVALUATE: begin
          word_poisoned <= '0;
          word_fixed <= '0;
          if (|s4_tag_nz) begin
            fix_uncorrectable <= 1'b0;
            state <= TAG_FIX;
          end else begin
            case (job)
              JOB_MISS: begin
                if (|s4_hit_way && (!miss_write || s4_hit_state[1])) begin
                  miss_active <= 1'b0;
                  state <= IDLE;
                end else if (|s4_hit_way) begin
                  miss_way <= s4_hit_way;
                  state <= REQUEST;
                end else if (!(|victim_pick)) begin
                  miss_active <= 1'b0;
                  state <= IDLE;
                end else begin
                  miss_way <= victim_pick;
                  line_way <= victim_pick;
                  line_tag <= way_tag(s4_tags, victim_pick);
                  line_dirty <= |(way_dirty & victim_pick);
                  tag_value <= '0;
                  if (!(|victim_invalid)) begin
                    round_robin <= encode_way(victim_pick) + 1'b1;
                  end
                  if (|(way_dirty & victim_pick)) begin
                    state <= LINE_READ0;
                  end else begin
                    state <= REQUEST;
                  end
                end
              end

              JOB_SNOOP: begin
                line_way <= s4_hit_way;
                line_dirty <= s4_hit_state == 2'b11;
                tag_value <= snoop_inv ? 21'd0 : {2'b01, line_tag};
                if (!(|s4_hit_way)) begin
                  line_dirty <= 1'b0;
                  state <= ACK;
                end else if (s4_hit_state == 2'b11) begin
                  state <= LINE_READ0;
                end else begin
                  state <= TAG_WRITE;
                end
              end

              default: begin
                flush_done <= '0;
                state <= FLUSH_WAY;
              end
            endcase
          end
        end

        TAG_FIX: begin
          if (!(|fix_remaining) && !(|fix_way1)) begin
            if (job == JOB_ACCESS) begin
              state <= IDLE;
            end else begin
              state <= PROBE;
            end
          end
        end

        FLUSH_WAY: begin
          word_poisoned <= '0;
          word_fixed <= '0;
          tag_value <= '0;
          line_way <= flush_pick;
          line_tag <= way_tag(s4_tags, flush_pick);
          line_dirty <= |(way_dirty & flush_pick);
          flush_done <= flush_done | flush_pick;
          if (|flush_pick) begin
            if (|(way_dirty & flush_pick)) begin
              state <= LINE_READ0;
            end else begin
              state <= TAG_WRITE;
            end
          end else begin
            flush_set <= flush_set + 1'b1;
            if (flush_set == 8'hFF) begin
              flush_active <= 1'b0;
              if (flush_disable) begin
                disabled_done <= 1'b1;
              end
              lock_done <= (lock_done | flush_scope) & cfg_lockout;
            end
            state <= IDLE;
          end
        end

        LINE_READ0: begin
          state <= LINE_READ1;
        end

        LINE_READ1: begin
          state <= LINE_WAIT;
        end

        LINE_WAIT: begin
          state <= LINE_CAPTURE0;
        end

        LINE_CAPTURE0: begin
          state <= LINE_CAPTURE1;
        end

        LINE_CAPTURE1: begin
          word_need <= pair_need;
          state <= LINE_CHECK;
        end

        // Words seen nonzero for the first time are written back and the line is read again. Once only
        // words already written back are left, each is read once more and taken from the corrector.
        LINE_CHECK: begin
          if (|(line_need & ~word_fixed)) begin
            word_index <= encode_way(first_one(line_need & ~word_fixed));
            word_patch <= 1'b0;
            state <= WORD_READ;
          end else if (|line_need) begin
            word_index <= encode_way(first_one(line_need));
            word_rest <= line_need & ~first_one(line_need);
            word_patch <= 1'b1;
            state <= WORD_READ;
          end else begin
            state <= TAG_WRITE;
          end
        end

        WORD_READ: begin
          timer <= '0;
          state <= WORD_WAIT;
        end

        WORD_WAIT: begin
          timer <= timer + 1'b1;
          if (timer == 3'd4) begin
            state <= WORD_WRITE;
          end
        end

        WORD_WRITE: begin
          word_fixed <= word_fixed | (4'b0001 << word_index);
          if (!word_patch) begin
            state <= LINE_READ0;
          end else if (|word_rest) begin
            word_index <= encode_way(first_one(word_rest));
            word_rest <= word_rest & ~first_one(word_rest);
            state <= WORD_READ;
          end else begin
            state <= TAG_WRITE;
          end
        end

        TAG_WRITE: begin
          if (line_dirty) begin
            state <= VICTIM_SEND;
          end else if (job == JOB_SNOOP) begin
            state <= ACK;
          end else if (job == JOB_FLUSH) begin
            state <= FLUSH_WAY;
          end else begin
            state <= REQUEST;
          end
        end

        VICTIM_SEND: begin
          state <= VICTIM_WAIT;
        end

        VICTIM_WAIT: begin
          if (!victim_busy) begin
            if (job == JOB_SNOOP) begin
              state <= ACK;
            end else if (job == JOB_FLUSH) begin
              state <= FLUSH_WAY;
            end else begin
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          bus_req_valid <= 1'b1;
          bus_req_addr <= miss_addr;
          bus_req_excl <= miss_write;
          miss_beat <= 1'b0;
          state <= FILL;
        end

        FILL: begin
          if (fill_fire) begin
            fill_excl <= beat_excl;
            if (inj_data_arm) begin
              state <= FILL_ODD;
            end else if (miss_beat) begin
              miss_active <= 1'b0;
              state <= IDLE;
            end else begin
              miss_beat <= 1'b1;
            end
          end else if (snoop_pending && !miss_beat) begin
            job <= JOB_SNOOP;
            line_set <= snoop_addr[7:0];
            line_tag <= snoop_addr[26:8];
            state <= PROBE;
          end
        end

        FILL_ODD: begin
          if (miss_beat) begin
            miss_active <= 1'b0;
            state <= IDLE;
          end else begin
            miss_beat <= 1'b1;
            state <= FILL;
          end
        end

        ACK: begin
          snoop_pending <= 1'b0;
          if (miss_active) begin
            state <= FILL;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL && fill_fire) begin
      fill_hold <= beat_data[127:64];
    end
  end

  // Array requests
  always_comb begin
    seq_own = 1'b0;
    seq_probe = 1'b0;
    seq_probe_addr = {line_tag, line_set};
    seq_tag_men = '0;
    seq_tag_wen = '0;
    seq_tag_addr = line_set;
    seq_tag_wdata = tag_value;
    seq_even_men = '0;
    seq_even_wen = '0;
    seq_even_addr = {line_set, 1'b0};
    seq_even_wdata = corr_word;
    seq_odd_men = '0;
    seq_odd_wen = '0;
    seq_odd_addr = {line_set, 1'b0};
    seq_odd_wdata = corr_word;
    evt_tag_corr = 1'b0;
    evt_tag_uncorr = 1'b0;
    evt_data_corr = 1'b0;
    seq_error = 1'b0;

    case (state)
      INIT: begin
        seq_own = 1'b1;
        seq_tag_men = 4'b1111;
        seq_tag_wen = 4'b1111;
        seq_tag_addr = init_set;
        seq_tag_wdata = '0;
      end

      PROBE: begin
        seq_own = 1'b1;
        seq_probe = 1'b1;
      end

      TAG_FIX: begin
        if (|fix_way2) begin
          seq_own = 1'b1;
          seq_tag_men = fix_way2;
          seq_tag_wen = fix_way2;
          seq_tag_wdata = fix_ue ? 21'd0 : fix_data;
          evt_tag_corr = ~fix_ue;
          evt_tag_uncorr = fix_ue;
        end
        if (!(|fix_remaining) && !(|fix_way1) && job == JOB_ACCESS) begin
          seq_error = fix_uncorrectable | (|fix_way2 & fix_ue);
        end
      end

      EVALUATE: begin
        if (job == JOB_MISS && !(|s4_tag_nz) && !(|s4_hit_way) && !(|victim_pick)) begin
          seq_error = 1'b1;
        end
      end

      LINE_READ0: begin
        seq_own = 1'b1;
        seq_even_men = line_way;
        seq_odd_men = line_way;
      end

      LINE_READ1: begin
        seq_own = 1'b1;
        seq_even_men = line_way;
        seq_odd_men = line_way;
        seq_even_addr = {line_set, 1'b1};
        seq_odd_addr = {line_set, 1'b1};
      end

      WORD_READ: begin
        seq_own = 1'b1;
        seq_even_men = word_index[0] ? 4'b0000 : line_way;
        seq_odd_men = word_index[0] ? line_way : 4'b0000;
        seq_even_addr = {line_set, word_index[1]};
        seq_odd_addr = {line_set, word_index[1]};
      end

      WORD_WRITE: begin
        seq_own = 1'b1;
        seq_even_addr = {line_set, word_index[1]};
        seq_odd_addr = {line_set, word_index[1]};
        if (!corr_ue) begin
          seq_even_men = word_index[0] ? 4'b0000 : line_way;
          seq_even_wen = word_index[0] ? 4'b0000 : line_way;
          seq_odd_men = word_index[0] ? line_way : 4'b0000;
          seq_odd_wen = word_index[0] ? line_way : 4'b0000;
          evt_data_corr = 1'b1;
        end
      end

      TAG_WRITE: begin
        seq_own = 1'b1;
        seq_tag_men = line_way;
        seq_tag_wen = line_way;
      end

      FILL: begin
        seq_tag_addr = miss_addr[12:5];
        seq_even_addr = {miss_addr[12:5], miss_beat};
        seq_odd_addr = {miss_addr[12:5], miss_beat};
        seq_even_wdata = beat_data[63:0];
        seq_odd_wdata = beat_data[127:64];
        seq_tag_wdata = {fill_excl_state(beat_excl, miss_write), miss_addr[31:13]};
        if (fill_fire) begin
          seq_own = 1'b1;
          seq_even_men = miss_way;
          seq_even_wen = miss_way;
          if (!inj_data_arm) begin
            seq_odd_men = miss_way;
            seq_odd_wen = miss_way;
          end
          if (!inj_data_arm && miss_beat) begin
            seq_tag_men = miss_way;
            seq_tag_wen = miss_way;
          end
        end
      end

      FILL_ODD: begin
        seq_own = 1'b1;
        seq_tag_addr = miss_addr[12:5];
        seq_odd_addr = {miss_addr[12:5], miss_beat};
        seq_odd_wdata = fill_hold;
        seq_odd_men = miss_way;
        seq_odd_wen = miss_way;
        seq_tag_wdata = {fill_excl_state(fill_excl, miss_write), miss_addr[31:13]};
        if (miss_beat) begin
          seq_tag_men = miss_way;
          seq_tag_wen = miss_way;
        end
      end

      default: begin
      end
    endcase
  end

  function automatic logic [1:0] fill_excl_state(input logic excl, input logic write);
    if (!excl) begin
      fill_excl_state = 2'b01;
    end else if (write) begin
      fill_excl_state = 2'b11;
    end else begin
      fill_excl_state = 2'b10;
    end
  endfunction

  assign evt_data_uncorr = uncorr_backlog != 3'd0;

  // Victim buffer
  assign victim_capture = state == LINE_CAPTURE0 || state == LINE_CAPTURE1;
  assign victim_capture_pair = state == LINE_CAPTURE1;
  assign victim_capture_way = line_way;
  assign victim_poison_clear = state == EVALUATE || state == FLUSH_WAY;
  assign victim_poison_set = new_ue;
  assign victim_patch = state == WORD_WRITE && word_patch;
  assign victim_patch_index = word_index;
  assign victim_patch_data = corr_word;
  assign victim_send = state == VICTIM_SEND;
  assign victim_send_addr = {line_tag, line_set};
  assign victim_send_snoop = job == JOB_SNOOP;

  // Snoop acknowledge
  assign bus_ack_valid = state == ACK;
  assign bus_ack_dirty = line_dirty;

  // Status
  // The accesses already accepted run to their final responses before a write-back starts and, after a miss,
  // before a held snoop is served, so neither holds back the window's issue. Both still keep new accesses out.
  assign seq_busy = state != IDLE || init_request || flush_active || miss_active || ev_tfix || ev_miss;
  assign snoop_wait = snoop_pending && !bist_busy;
  assign seq_hold = seq_busy || (snoop_wait && !window_first);
  assign seq_accept_ok = init_done & ~seq_busy & ~snoop_wait & ~flush_need;
  assign pipe_busy = init_request | state == INIT | flush_active | flush_need;
  assign tag_clear_busy = init_request | state == INIT;

endmodule
