// Load/store pipeline of the spine. An access enters the request register at edge 1, straight from the port or
// from the replay window or the sequencer, and in cycle 1 the request register drives the tag and data SRAM pins
// through a few multiplexers, beside the drain of the oldest store-buffer entry and the array writes registered
// for that cycle. The access is checked in cycle 3 against the four tags read into the pin registers, and its
// response is registered at edge 4. A miss, a nonzero tag syndrome or a nonzero data syndrome is registered as
// an event at edge 4, and in cycle 4 the accesses issued behind it are cancelled and the replay window is
// rewound. The first store to an E line cancels nothing and writes the tag to M in cycle 5, which only keeps the
// port from accepting in cycle 4. Data corrections and that tag update are finished here, and the sequencer takes
// the other events.
module l1d_pipeline #(
  parameter int SB_DEPTH = 8,
  localparam int INDEX_WIDTH = $clog2(SB_DEPTH)
) (
  input  logic         clk,
  input  logic         rst_n,

  // load/store port
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [7:0]   req_be,
  input  logic [63:0]  req_wdata,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [63:0]  rsp_rdata,
  output logic         rsp_replay,
  output logic         rsp_error,

  // tag SRAM requests
  output logic [3:0]   tag_men,
  output logic [3:0]   tag_wen,
  output logic [7:0]   tag_addr,
  output logic [20:0]  tag_wdata,
  output logic [31:0]  tag_flip,
  output logic [3:0]   tag_flip_way,
  input  logic [127:0] tag_q,

  // data SRAM requests
  output logic [3:0]   acc_even_men,
  output logic [3:0]   acc_even_wen,
  output logic [8:0]   acc_even_addr,
  output logic [63:0]  acc_even_wdata,
  output logic [3:0]   acc_odd_men,
  output logic [3:0]   acc_odd_wen,
  output logic [8:0]   acc_odd_addr,
  output logic [63:0]  acc_odd_wdata,
  output logic [11:0]  acc_inj_en,

  // partition read results
  input  logic [255:0] rd_even_data,
  input  logic [255:0] rd_odd_data,
  input  logic [3:0]   rd_even_nz,
  input  logic [3:0]   rd_odd_nz,
  input  logic [255:0] rd_corr_data,
  input  logic [3:0]   rd_corr_ue,

  // configuration and injection
  input  logic         cfg_enable,
  input  logic         bist_busy,
  input  logic         inj_data_arm,
  input  logic         inj_tag_arm,
  input  logic [1:0]   inj_count,
  input  logic [6:0]   inj_pos0,
  input  logic [6:0]   inj_pos1,
  input  logic [6:0]   inj_pos2,
  output logic         inj_data_used,
  output logic         inj_tag_used,
  output logic         evt_data_corr,
  output logic         evt_data_uncorr,

  // sequencer
  input  logic         seq_accept_ok,
  input  logic         seq_hold,
  input  logic         seq_own,
  input  logic         seq_probe,
  input  logic [31:5]  seq_probe_addr,
  input  logic [3:0]   seq_tag_men,
  input  logic [3:0]   seq_tag_wen,
  input  logic [7:0]   seq_tag_addr,
  input  logic [20:0]  seq_tag_wdata,
  input  logic [3:0]   seq_even_men,
  input  logic [3:0]   seq_even_wen,
  input  logic [8:0]   seq_even_addr,
  input  logic [63:0]  seq_even_wdata,
  input  logic [3:0]   seq_odd_men,
  input  logic [3:0]   seq_odd_wen,
  input  logic [8:0]   seq_odd_addr,
  input  logic [63:0]  seq_odd_wdata,
  input  logic         seq_error,
  output logic         pipe_empty,
  output logic         sb_empty,
  output logic         window_pending,
  output logic         ev_miss,
  output logic         ev_tfix,
  output logic [31:3]  s4_addr,
  output logic         s4_write,
  output logic [3:0]   s4_hit_way,
  output logic [1:0]   s4_hit_state,
  output logic [127:0] s4_tags,
  output logic [3:0]   s4_tag_nz
);

  // stage contents
  typedef struct packed {
    logic                   valid;
    logic                   probe;
    logic                   write;
    logic                   nop;
    logic                   reads;
    logic                   alloc;
    logic [31:3]            addr;
    logic [2:0]             slot;
    logic [INDEX_WIDTH-1:0] sb_index;
    logic [INDEX_WIDTH-1:0] sb_after;
  } stage_t;

  stage_t                 s1;
  stage_t                 s2;
  stage_t                 s3;
  stage_t                 s4;
  logic [7:0]             s1_be;
  logic [63:0]            s1_data;
  logic [SB_DEPTH-1:0]    s2_select;
  logic [SB_DEPTH-1:0]    s3_select;
  logic [SB_DEPTH-1:0]    s4_select;
  logic                   s2_buffered;
  logic                   s3_buffered;
  logic                   s4_buffered;

  // issue
  logic                   accept;
  logic                   reissue;
  logic                   issue_valid;
  logic                   issue_probe;
  logic                   issue_write;
  logic [31:3]            issue_addr;
  logic [7:0]             issue_be;
  logic [63:0]            issue_data;
  logic [2:0]             issue_slot;
  logic                   issue_nop;
  logic                   issue_reads;
  logic                   issue_alloc;
  logic                   window_last;
  logic                   window_write;
  logic [31:3]            window_addr;
  logic [7:0]             window_be;
  logic [63:0]            window_data;
  logic [2:0]             window_slot;
  logic [2:0]             accept_slot;

  // store buffer
  logic [INDEX_WIDTH-1:0] sb_tail;
  logic [INDEX_WIDTH-1:0] sb_tail_next;
  logic [INDEX_WIDTH:0]   sb_count;
  logic [INDEX_WIDTH+1:0] sb_used;
  logic                   sb_alloc;
  logic [SB_DEPTH-1:0]    sb_match;
  logic [SB_DEPTH-1:0]    sb_read_select;
  logic [63:0]            sb_read_data;
  logic                   sb_complete;
  logic [INDEX_WIDTH-1:0] sb_complete_index;
  logic [1:0]             sb_complete_way;
  logic [63:0]            sb_complete_base;
  logic [SB_DEPTH-1:0]    sb_kill;
  logic                   sb_rollback;
  logic [INDEX_WIDTH-1:0] sb_rollback_tail;
  logic                   head_ready;
  logic [31:3]            head_addr;
  logic [1:0]             head_way;
  logic [63:0]            head_data;
  logic                   second_ready;
  logic [31:3]            second_addr;
  logic [1:0]             second_way;
  logic [63:0]            second_data;
  logic                   head_clear;
  logic                   second_clear;
  logic                   drain_clear;
  logic                   drain;

  // drain prepared for the next cycle
  logic                   dfix_finish_next;
  logic                   candidate_d;
  logic [31:3]            candidate_addr_d;
  logic [1:0]             candidate_way_d;
  logic [63:0]            candidate_data_d;
  logic                   candidate;
  logic                   candidate_bank;
  logic [3:0]             candidate_way;

  // cycle 3
  logic [3:0]             hit_way;
  logic                   hit;
  logic [1:0]             hit_state;
  logic [3:0]             tag_nz;
  logic                   data_nz;
  logic [63:0]            word;
  logic                   bypass;
  logic [63:0]            bypass_word;
  logic                   rsp_zero;
  logic                   hit_ok;
  logic                   marked_line;
  logic                   mark_needed;
  logic                   s3_access;
  logic                   access_ok;
  logic                   event_any;

  // events
  logic                   checked;
  logic                   tag_error;
  logic                   missed;
  logic                   data_error;
  logic                   marking;
  logic [1:0]             mark_recent;
  logic [31:5]            mark_line [2];
  logic                   s4_mark;
  logic                   any_event;
  logic                   ev_dfix;
  logic                   ev_mark;
  logic                   cancel;
  logic                   kill_first;
  logic                   dfix_active;
  logic                   dfix_pending;
  logic [1:0]             dfix_count;
  logic                   dfix_finish;
  logic [63:0]            corr_word;
  logic                   corr_ue;

  // array writes registered for the next cycle
  logic                   own_data_d;
  logic [3:0]             own_even_men_d;
  logic [3:0]             own_even_wen_d;
  logic [8:0]             own_even_addr_d;
  logic [63:0]            own_even_wdata_d;
  logic [3:0]             own_odd_men_d;
  logic [3:0]             own_odd_wen_d;
  logic [8:0]             own_odd_addr_d;
  logic [63:0]            own_odd_wdata_d;
  logic                   own_data;
  logic [3:0]             own_even_men;
  logic [3:0]             own_even_wen;
  logic [3:0]             own_odd_men;
  logic [3:0]             own_odd_wen;
  logic [8:0]             write_even_addr;
  logic [63:0]            write_even_wdata;
  logic [8:0]             write_odd_addr;
  logic [63:0]            write_odd_wdata;
  logic                   own_tag_d;
  logic [3:0]             own_tag_men_d;
  logic [3:0]             own_tag_wen_d;
  logic [7:0]             own_tag_addr_d;
  logic [20:0]            tag_wdata_d;
  logic                   own_tag;
  logic [3:0]             own_tag_men;
  logic [3:0]             own_tag_wen;
  logic [7:0]             own_tag_addr;

  // cycle 1 requests
  logic                   read_even;
  logic                   read_odd;
  logic                   drain_even;
  logic                   drain_odd;
  logic [3:0]             written_way;
  logic [3:0]             inj_way;
  logic [2:0]             inj_enable;
  logic [31:0]            tag_flip_d;
  logic [3:0]             tag_flip_way_d;
  logic                   issue_may_alloc;
  logic                   ready_d;
  logic                   ready_q;
  logic                   rsp_hit;
  logic                   rsp_data_replay;
  logic                   rsp_checked;

  function automatic logic [1:0] encode_way(input logic [3:0] onehot);
    encode_way = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [SB_DEPTH-1:0] decode_index(input logic [INDEX_WIDTH-1:0] index, input logic enable);
    decode_index = '0;
    decode_index[index] = enable;
  endfunction

  // Replay window
  l1d_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .capture      (req_ready),
    .accept       (accept),
    .accept_write (req_write),
    .accept_addr  (req_addr[31:3]),
    .accept_be    (req_be),
    .accept_data  (req_wdata),
    .accept_slot  (accept_slot),
    .rewind       (cancel),
    .rewind_slot  (kill_first ? s4.slot : s4.slot + 3'd1),
    .skip         (seq_error),
    .issue        (reissue),
    .pending      (window_pending),
    .last         (window_last),
    .issue_slot   (window_slot),
    .issue_write  (window_write),
    .issue_addr   (window_addr),
    .issue_be     (window_be),
    .issue_data   (window_data)
  );

  // Issue select
  // While ready is high nothing else issues (see ready below), so the port fields pass through one multiplexer
  // into the request register, selected by the ready register rather than by the late valid input.
  assign accept = req_valid & req_ready;
  assign reissue = window_pending & ~seq_hold & ~cancel & ~dfix_pending & ~marking
                 & (~window_write | sb_used < (INDEX_WIDTH+2)'(SB_DEPTH));
  assign issue_probe = seq_probe;
  assign issue_valid = accept | reissue | issue_probe;

  always_comb begin
    if (ready_q) begin
      issue_write = req_write;
      issue_addr = req_addr[31:3];
      issue_be = req_be;
      issue_data = req_wdata;
      issue_slot = accept_slot;
    end else if (issue_probe) begin
      issue_write = 1'b0;
      issue_addr = {seq_probe_addr, 2'b00};
      issue_be = '0;
      issue_data = '0;
      issue_slot = '0;
    end else begin
      issue_write = window_write;
      issue_addr = window_addr;
      issue_be = window_be;
      issue_data = window_data;
      issue_slot = window_slot;
    end
  end

  // A store with no byte enabled takes no lookup, and a full-word store reads no data word
  assign issue_nop = issue_write & ~|issue_be;
  assign issue_reads = issue_valid & ~issue_probe & ~issue_nop & ~(issue_write & &issue_be);
  assign issue_alloc = issue_valid & issue_write & ~issue_nop;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
    end else begin
      s1.valid <= issue_valid;
      s1.probe <= issue_probe;
      s1.write <= issue_write;
      s1.nop <= issue_nop;
      s1.reads <= issue_reads;
      s1.alloc <= issue_alloc;
      s1.addr <= issue_addr;
      s1.slot <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    s1_be <= issue_be;
    s1_data <= issue_data;
  end

  // Store buffer
  // The store in the request register takes its entry at edge 2. A cancel in cycle 1 removes it first.
  assign sb_alloc = s1.alloc & ~sb_rollback;
  assign sb_tail_next = sb_tail == INDEX_WIDTH'(SB_DEPTH - 1) ? '0 : sb_tail + 1'b1;
  assign sb_used = (INDEX_WIDTH+2)'(sb_count) + (INDEX_WIDTH+2)'(s1.alloc);

  l1d_store_buffer #(
    .DEPTH (SB_DEPTH)
  ) u_store_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc          (sb_alloc),
    .alloc_addr     (s1.addr),
    .alloc_be       (s1_be),
    .alloc_data     (s1_data),
    .tail           (sb_tail),
    .count          (sb_count),
    .empty          (sb_empty),
    .match_addr     (s1.addr),
    .match_select   (sb_match),
    .read_select    (sb_read_select),
    .read_data      (sb_read_data),
    .complete       (sb_complete),
    .complete_index (sb_complete_index),
    .complete_way   (sb_complete_way),
    .complete_base  (sb_complete_base),
    .kill           (sb_kill),
    .rollback       (sb_rollback),
    .rollback_tail  (sb_rollback_tail),
    .head_ready     (head_ready),
    .head_addr      (head_addr),
    .head_way       (head_way),
    .head_data      (head_data),
    .second_ready   (second_ready),
    .second_addr    (second_addr),
    .second_way     (second_way),
    .second_data    (second_data),
    .drain          (drain)
  );

  // Stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s2 <= s1;
      s2.valid <= s1.valid & ~cancel;
      s2.sb_index <= sb_tail;
      s2.sb_after <= s1.alloc ? sb_tail_next : sb_tail;
      s3 <= s2;
      s3.valid <= s2.valid & ~cancel;
      if (s3.valid && !cancel) begin
        s4 <= s3;
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_select <= sb_match;
    s2_buffered <= |sb_match;
    s3_select <= s2_select;
    s3_buffered <= s2_buffered;
    if (s3.valid && !cancel) begin
      s4_select <= s3_select;
      s4_buffered <= s3_buffered;
      s4_hit_way <= hit_way;
      s4_hit_state <= hit_state;
      s4_tags <= tag_q;
      s4_tag_nz <= tag_nz;
      s4_mark <= mark_needed;
    end
  end

  assign s4_addr = s4.addr;
  assign s4_write = s4.write;

  // Cycle 3
  // A corrected word replaces the array word of cycle 3 in the lookup, so that one select feeds the response and
  // the store-buffer merge. The corrected word is taken from the buffered store when it holds the whole word.
  // The buffered word follows the correction only from the cycle after its event, because the access in cycle 3
  // is cancelled in the event's own cycle, and this keeps the late event flags off the store-buffer read.
  assign sb_read_select = dfix_active ? s4_select : s3_select;
  assign bypass = dfix_finish | s3_buffered;
  assign bypass_word = dfix_finish & ~s4_buffered ? corr_word : sb_read_data;

  l1d_lookup u_lookup (
    .tag_q         (tag_q),
    .tag           (s3.addr[31:13]),
    .bank          (s3.addr[3]),
    .even_data     (rd_even_data),
    .odd_data      (rd_odd_data),
    .even_nz       (rd_even_nz),
    .odd_nz        (rd_odd_nz),
    .bypass        (bypass),
    .bypass_word   (bypass_word),
    .hit_way       (hit_way),
    .hit           (hit),
    .hit_state     (hit_state),
    .tag_nz        (tag_nz),
    .data_nz       (data_nz),
    .word          (word)
  );

  // Outcome
  // The tag syndromes and the partitions' data flags come late in cycle 3, so the outcomes are registered at
  // edge 4 without the tag syndromes, with data_nz at their last gate, and the tag syndromes are combined with
  // them from registers in cycle 4.
  assign hit_ok = hit & (~s3.write | hit_state[1]);
  assign mark_needed = s3.write & hit_state == 2'b10 & ~marked_line;
  assign s3_access = s3.valid & ~s3.probe & ~s3.nop & ~cancel;
  assign access_ok = s3_access & hit_ok;
  assign event_any = s3_access & (~hit_ok | data_nz);

  // Tag update in flight
  // An access in cycle 3 read its tags two cycles before the M state of a tag update issued in this cycle or
  // the two before it reached the array, so it still sees E for that line. A store of the same line then needs
  // no second update, which would also overwrite a flip injected into the first.
  assign marked_line = (marking & s4.addr[31:5] == s3.addr[31:5])
                     | (mark_recent[0] & mark_line[0] == s3.addr[31:5])
                     | (mark_recent[1] & mark_line[1] == s3.addr[31:5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_recent <= '0;
    end else begin
      mark_recent <= {mark_recent[0], ev_mark};
    end
  end

  always_ff @(posedge clk) begin
    mark_line[0] <= s4.addr[31:5];
    mark_line[1] <= mark_line[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= 1'b0;
      tag_error <= 1'b0;
      missed <= 1'b0;
      data_error <= 1'b0;
      marking <= 1'b0;
      any_event <= 1'b0;
    end else begin
      checked <= s3_access;
      tag_error <= |tag_nz;
      missed <= s3_access & ~hit_ok;
      data_error <= access_ok & data_nz;
      marking <= access_ok & mark_needed & ~data_nz;
      any_event <= event_any;
    end
  end

  // Events of cycle 4
  assign ev_tfix = checked & tag_error;
  assign ev_miss = missed & ~tag_error;
  assign ev_dfix = data_error & ~tag_error;
  assign ev_mark = marking & ~tag_error;

  // Cancel of the accesses behind an event
  // A miss or a tag correction runs the access itself again, so its own store entry goes too.
  assign cancel = tag_error ? checked : any_event;
  assign kill_first = ev_tfix | ev_miss;

  // Data correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfix_active <= 1'b0;
      dfix_count <= '0;
    end else if (ev_dfix) begin
      dfix_active <= 1'b1;
      dfix_count <= 2'd1;
    end else if (dfix_finish) begin
      dfix_active <= 1'b0;
    end else if (dfix_active) begin
      dfix_count <= dfix_count + 1'b1;
    end
  end

  // The partition's corrected word of the access's read appears three cycles after its pin register
  assign dfix_pending = dfix_active | ev_dfix;
  assign dfix_finish = dfix_active & dfix_count == 2'd2;

  always_comb begin
    corr_word = '0;
    corr_ue = 1'b0;
    for (int w = 0; w < 4; w++) begin
      corr_word = corr_word | ({64{s4_hit_way[w]}} & rd_corr_data[64*w +: 64]);
      corr_ue = corr_ue | (s4_hit_way[w] & rd_corr_ue[w]);
    end
  end

  assign evt_data_corr = dfix_finish & ~corr_ue;
  assign evt_data_uncorr = dfix_finish & corr_ue;

  // Store completion
  always_comb begin
    sb_complete = 1'b0;
    sb_complete_index = s3.sb_index;
    sb_complete_way = encode_way(hit_way);
    sb_complete_base = word;
    if (dfix_finish) begin
      sb_complete = s4.alloc & ~corr_ue;
      sb_complete_index = s4.sb_index;
      sb_complete_way = encode_way(s4_hit_way);
    end else if (s3.valid && s3.alloc && !cancel) begin
      sb_complete = 1'b1;
    end
  end

  // Store cancel
  // Entries of the stages behind the event go. The request register holds no entry yet.
  always_comb begin
    sb_kill = '0;
    sb_rollback = 1'b0;
    sb_rollback_tail = s4.sb_after;
    if (cancel) begin
      sb_kill = decode_index(s2.sb_index, s2.valid & s2.alloc)
              | decode_index(s3.sb_index, s3.valid & s3.alloc)
              | decode_index(s4.sb_index, kill_first & s4.alloc);
      sb_rollback = 1'b1;
      if (kill_first) begin
        sb_rollback_tail = s4.sb_index;
      end
    end else if (dfix_finish && corr_ue) begin
      sb_kill = decode_index(s4.sb_index, s4.alloc);
      sb_rollback = 1'b1;
      sb_rollback_tail = s4.sb_index;
    end
  end

  // Array writes of the sequencer and of the data correction, registered for cycle 1
  always_comb begin
    own_data_d = seq_own | dfix_finish;
    own_even_men_d = '0;
    own_even_wen_d = '0;
    own_even_addr_d = {s4.addr[12:5], s4.addr[4]};
    own_even_wdata_d = corr_word;
    own_odd_men_d = '0;
    own_odd_wen_d = '0;
    own_odd_addr_d = {s4.addr[12:5], s4.addr[4]};
    own_odd_wdata_d = corr_word;
    if (seq_own) begin
      own_even_men_d = seq_even_men;
      own_even_wen_d = seq_even_wen;
      own_even_addr_d = seq_even_addr;
      own_even_wdata_d = seq_even_wdata;
      own_odd_men_d = seq_odd_men;
      own_odd_wen_d = seq_odd_wen;
      own_odd_addr_d = seq_odd_addr;
      own_odd_wdata_d = seq_odd_wdata;
    end else if (dfix_finish) begin
      if (!corr_ue && !s4.addr[3]) begin
        own_even_men_d = s4_hit_way;
        own_even_wen_d = s4_hit_way;
      end
      if (!corr_ue && s4.addr[3]) begin
        own_odd_men_d = s4_hit_way;
        own_odd_wen_d = s4_hit_way;
      end
    end
  end

  always_comb begin
    own_tag_d = 1'b1;
    own_tag_men_d = '0;
    own_tag_wen_d = '0;
    own_tag_addr_d = s4.addr[12:5];
    tag_wdata_d = {2'b11, s4.addr[31:13]};
    if (dfix_finish) begin
      if (!corr_ue && s4_mark) begin
        own_tag_men_d = s4_hit_way;
        own_tag_wen_d = s4_hit_way;
      end
    end else if (ev_mark) begin
      own_tag_men_d = s4_hit_way;
      own_tag_wen_d = s4_hit_way;
    end else if (seq_own && !seq_probe) begin
      own_tag_men_d = seq_tag_men;
      own_tag_wen_d = seq_tag_wen;
      own_tag_addr_d = seq_tag_addr;
      tag_wdata_d = seq_tag_wdata;
    end else begin
      own_tag_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_data <= 1'b0;
      own_even_men <= '0;
      own_even_wen <= '0;
      own_odd_men <= '0;
      own_odd_wen <= '0;
      own_tag <= 1'b0;
      own_tag_men <= '0;
      own_tag_wen <= '0;
    end else begin
      own_data <= own_data_d;
      own_even_men <= own_even_men_d;
      own_even_wen <= own_even_wen_d;
      own_odd_men <= own_odd_men_d;
      own_odd_wen <= own_odd_wen_d;
      own_tag <= own_tag_d;
      own_tag_men <= own_tag_men_d;
      own_tag_wen <= own_tag_wen_d;
    end
  end

  always_ff @(posedge clk) begin
    own_tag_addr <= own_tag_addr_d;
    tag_wdata <= tag_wdata_d;
  end

  // Drain candidate
  // The entry that is to drain in the next cycle is chosen here and registered with its address and data, so
  // that cycle 1 only checks it against the bank that the request register reads and against a cancel. It is
  // the head, or the entry behind it when the head drains now. An entry is held back while an access that has
  // read its word, or reads it at the next edge, is before its syndrome check, while its word waits for the
  // corrected copy, and in cycles where the arrays are taken or entries may be removed.
  function automatic logic word_clear(input logic [12:3] word_addr, input stage_t issued, input stage_t reading,
                                      input stage_t checking, input stage_t correcting, input logic pending);
    word_clear = ~(issued.reads & issued.addr[12:3] == word_addr)
               & ~(reading.valid & reading.reads & reading.addr[12:3] == word_addr)
               & ~(checking.valid & checking.reads & checking.addr[12:3] == word_addr)
               & ~(pending & correcting.addr[12:3] == word_addr);
  endfunction

  assign head_clear = word_clear(head_addr[12:3], s1, s2, s3, s4, dfix_pending);
  assign second_clear = word_clear(second_addr[12:3], s1, s2, s3, s4, dfix_pending);
  assign dfix_finish_next = dfix_active & dfix_count == 2'd1;

  always_comb begin
    if (drain_clear) begin
      candidate_d = second_ready & second_clear;
      candidate_addr_d = second_addr;
      candidate_way_d = second_way;
      candidate_data_d = second_data;
    end else begin
      candidate_d = head_ready & head_clear;
      candidate_addr_d = head_addr;
      candidate_way_d = head_way;
      candidate_data_d = head_data;
    end
    candidate_d = candidate_d & ~own_data_d & ~dfix_finish_next & ~cancel & ~sb_rollback;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= candidate_d;
    end
  end

  // Write address and data registers, shared by the candidate and the sequencer's and correction's writes
  always_ff @(posedge clk) begin
    candidate_bank <= candidate_addr_d[3];
    candidate_way <= 4'b0001 << candidate_way_d;
    if (own_data_d) begin
      write_even_addr <= own_even_addr_d;
      write_even_wdata <= own_even_wdata_d;
      write_odd_addr <= own_odd_addr_d;
      write_odd_wdata <= own_odd_wdata_d;
    end else begin
      write_even_addr <= {candidate_addr_d[12:5], candidate_addr_d[4]};
      write_even_wdata <= candidate_data_d;
      write_odd_addr <= {candidate_addr_d[12:5], candidate_addr_d[4]};
      write_odd_wdata <= candidate_data_d;
    end
  end

  // Drain
  // The next candidate is chosen before the cancel is known, because a cancel clears that candidate anyway.
  assign drain_clear = candidate & ~(s1.reads & s1.addr[3] == candidate_bank);
  assign drain = drain_clear & ~cancel;

  // Data SRAM requests of cycle 1
  assign read_even = s1.reads & ~s1.addr[3];
  assign read_odd = s1.reads & s1.addr[3];
  assign drain_even = drain & ~candidate_bank;
  assign drain_odd = drain & candidate_bank;

  assign acc_even_men = own_even_men | {4{read_even}} | (candidate_way & {4{drain_even}});
  assign acc_even_wen = own_even_wen | (candidate_way & {4{drain_even}});
  assign acc_even_addr = read_even ? {s1.addr[12:5], s1.addr[4]} : write_even_addr;
  assign acc_even_wdata = write_even_wdata;
  assign acc_odd_men = own_odd_men | {4{read_odd}} | (candidate_way & {4{drain_odd}});
  assign acc_odd_wen = own_odd_wen | (candidate_way & {4{drain_odd}});
  assign acc_odd_addr = read_odd ? {s1.addr[12:5], s1.addr[4]} : write_odd_addr;
  assign acc_odd_wdata = write_odd_wdata;

  // Data error injection
  // The flips only act on a word that is written, so they are enabled on the candidate's way whether or not
  // it drains, which keeps the late drain decision off these pins. Only the use of the arm bit waits for it.
  assign written_way = acc_even_wen | acc_odd_wen;
  assign inj_data_used = inj_data_arm & |written_way;
  assign inj_enable = {inj_count > 2'd2, inj_count > 2'd1, inj_count > 2'd0};
  assign inj_way = own_data ? own_even_wen | own_odd_wen : candidate_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      acc_inj_en[3*w +: 3] = inj_enable & {3{inj_data_arm & inj_way[w]}};
    end
  end

  // Tag SRAM requests of cycle 1
  assign tag_men = own_tag ? own_tag_men : {4{s1.valid & ~s1.nop}};
  assign tag_wen = own_tag_wen;
  assign tag_addr = own_tag ? own_tag_addr : s1.addr[12:5];

  // Tag error injection, on the lowest way written
  always_comb begin
    tag_flip_d = '0;
    if (inj_count > 2'd0 && inj_pos0[6:5] == 2'b00) begin
      tag_flip_d[inj_pos0[4:0]] = 1'b1;
    end
    if (inj_count > 2'd1 && inj_pos1[6:5] == 2'b00) begin
      tag_flip_d[inj_pos1[4:0]] = tag_flip_d[inj_pos1[4:0]] ^ 1'b1;
    end
    if (inj_count > 2'd2 && inj_pos2[6:5] == 2'b00) begin
      tag_flip_d[inj_pos2[4:0]] = tag_flip_d[inj_pos2[4:0]] ^ 1'b1;
    end
    tag_flip_way_d = own_tag_wen_d & ~(own_tag_wen_d - 1'b1);
  end

  assign inj_tag_used = inj_tag_arm & |own_tag_wen_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_flip_way <= '0;
    end else begin
      tag_flip_way <= tag_flip_way_d & {4{inj_tag_arm}};
    end
  end

  always_ff @(posedge clk) begin
    tag_flip <= tag_flip_d;
  end

  // Response register
  // A nonzero tag syndrome turns the response of a checked access into a replay in cycle 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_hit <= 1'b0;
      rsp_data_replay <= 1'b0;
      rsp_error <= 1'b0;
      rsp_checked <= 1'b0;
    end else if (dfix_finish) begin
      rsp_hit <= 1'b1;
      rsp_data_replay <= 1'b0;
      rsp_error <= corr_ue;
      rsp_checked <= 1'b0;
    end else if (seq_error) begin
      rsp_hit <= 1'b1;
      rsp_data_replay <= 1'b0;
      rsp_error <= 1'b1;
      rsp_checked <= 1'b0;
    end else if (s3.valid && !s3.probe && !cancel) begin
      rsp_hit <= s3.nop | hit_ok;
      rsp_data_replay <= ~s3.nop & hit_ok & data_nz;
      rsp_error <= 1'b0;
      rsp_checked <= ~s3.nop;
    end else begin
      rsp_hit <= 1'b0;
      rsp_data_replay <= 1'b0;
      rsp_error <= 1'b0;
      rsp_checked <= 1'b0;
    end
  end

  assign rsp_valid = rsp_hit | (rsp_checked & tag_error);
  assign rsp_replay = rsp_data_replay | (rsp_checked & tag_error);

  assign rsp_zero = dfix_finish ? s4.write : s3.write | seq_error;

  always_ff @(posedge clk) begin
    rsp_rdata <= word & {64{~rsp_zero}};
  end

  // Ready
  // A free store-buffer entry is kept for the store in the request register, for one accepted or issued at this
  // edge and for one accepted at the next. The ready register alone stands for an accept, since valid arrives
  // too late. An event found in cycle 3 drops ready in cycle 4 through the cancel it raises, which keeps the
  // partitions' late syndrome flags out of the ready register. A tag update to M drops it in the same way,
  // because the update takes the tag arrays in cycle 5 from an access that would enter the request register.
  assign issue_may_alloc = ready_q | (reissue & window_write);
  assign ready_d = seq_accept_ok & cfg_enable & ~bist_busy & ~cancel & ~dfix_pending
                 & (~window_pending | (reissue & window_last))
                 & (sb_used + (INDEX_WIDTH+2)'(issue_may_alloc) < (INDEX_WIDTH+2)'(SB_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign req_ready = ready_q & ~cancel & ~marking;

  // A tag update to M counts until it is written, so that no snoop or miss can look its line up as E
  assign pipe_empty = ~s1.valid & ~s2.valid & ~s3.valid & ~ready_q & ~cancel & ~dfix_pending & ~marking
                    & ~mark_recent[0];

endmodule
