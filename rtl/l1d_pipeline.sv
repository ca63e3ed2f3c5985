// Load/store pipeline of the spine. An access is issued at edge 1 into the request register, which drives the
// tag and data SRAM requests, and is checked in cycle 3 against the four tags read into the pin registers. Its
// response is registered at edge 4. A miss, a nonzero tag syndrome, a nonzero data syndrome or a first store to
// an E line is registered as an event at edge 4, and in cycle 4 the accesses issued behind it are cancelled and
// the replay window is rewound. Data corrections and the E to M tag update are finished here; the sequencer
// takes the other events. Store-buffer entries drain into the bank that the issuing access does not read.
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

  // tag request register
  output logic [3:0]   tag_men,
  output logic [3:0]   tag_wen,
  output logic [7:0]   tag_addr,
  output logic [20:0]  tag_wdata,
  output logic [31:0]  tag_flip,
  output logic [3:0]   tag_flip_way,
  input  logic [127:0] tag_q,

  // data request register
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
  logic [INDEX_WIDTH:0]   sb_count;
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
  logic                   drain;
  logic                   drain_blocked;

  // cycle 3
  logic [3:0]             hit_way;
  logic                   hit;
  logic [1:0]             hit_state;
  logic [3:0]             tag_nz;
  logic                   data_nz;
  logic [63:0]            word;
  logic                   hit_ok;
  logic                   s3_access;
  logic                   event_tfix;
  logic                   event_miss;
  logic                   event_dfix;
  logic                   event_mark;
  logic                   event_now;

  // events
  logic                   ev_dfix;
  logic                   ev_mark;
  logic                   cancel;
  logic                   kill_first;
  logic                   dfix_pending;
  logic [1:0]             dfix_count;
  logic                   dfix_finish;
  logic [63:0]            corr_word;
  logic                   corr_ue;
  logic [63:0]            dfix_base;

  // request register next state
  logic [3:0]             even_men_d;
  logic [3:0]             even_wen_d;
  logic [8:0]             even_addr_d;
  logic [63:0]            even_wdata_d;
  logic [3:0]             odd_men_d;
  logic [3:0]             odd_wen_d;
  logic [8:0]             odd_addr_d;
  logic [63:0]            odd_wdata_d;
  logic [3:0]             tag_men_d;
  logic [3:0]             tag_wen_d;
  logic [7:0]             tag_addr_d;
  logic [20:0]            tag_wdata_d;
  logic [3:0]             written_way;
  logic [2:0]             inj_enable;
  logic [31:0]            tag_flip_d;
  logic [3:0]             tag_flip_way_d;
  logic                   ready_d;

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
  assign accept = req_valid & req_ready;
  assign reissue = window_pending & ~seq_hold & ~cancel & ~dfix_pending
                 & (~window_write | sb_count < (INDEX_WIDTH+1)'(SB_DEPTH));
  assign issue_probe = seq_probe;
  assign issue_valid = accept | reissue | issue_probe;

  always_comb begin
    if (issue_probe) begin
      issue_write = 1'b0;
      issue_addr = {seq_probe_addr, 2'b00};
      issue_be = '0;
      issue_data = '0;
      issue_slot = '0;
    end else if (reissue) begin
      issue_write = window_write;
      issue_addr = window_addr;
      issue_be = window_be;
      issue_data = window_data;
      issue_slot = window_slot;
    end else begin
      issue_write = req_write;
      issue_addr = req_addr[31:3];
      issue_be = req_be;
      issue_data = req_wdata;
      issue_slot = accept_slot;
    end
  end

  // A store with no byte enabled takes no lookup, and a full-word store reads no data word
  assign issue_nop = issue_write & ~|issue_be;
  assign issue_reads = issue_valid & ~issue_probe & ~issue_nop & ~(issue_write & &issue_be);
  assign issue_alloc = issue_valid & issue_write & ~issue_nop;

  // Store buffer
  l1d_store_buffer #(
    .DEPTH (SB_DEPTH)
  ) u_store_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc          (issue_alloc),
    .alloc_addr     (issue_addr),
    .alloc_be       (issue_be),
    .alloc_data     (issue_data),
    .tail           (sb_tail),
    .count          (sb_count),
    .empty          (sb_empty),
    .match_addr     (s1.addr),
    .match_position (s1.sb_index),
    .match_own      (s1.alloc),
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
    .drain          (drain)
  );

  // Stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s1.valid <= issue_valid;
      s1.probe <= issue_probe;
      s1.write <= issue_write;
      s1.nop <= issue_nop;
      s1.reads <= issue_reads;
      s1.alloc <= issue_alloc;
      s1.addr <= issue_addr;
      s1.slot <= issue_slot;
      s1.sb_index <= sb_tail;
      if (issue_alloc) begin
        s1.sb_after <= sb_tail == INDEX_WIDTH'(SB_DEPTH - 1) ? '0 : sb_tail + 1'b1;
      end else begin
        s1.sb_after <= sb_tail;
      end

      s2 <= s1;
      s2.valid <= s1.valid & ~cancel;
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
    end
  end

  assign s4_addr = s4.addr;
  assign s4_write = s4.write;

  // Cycle 3
  assign sb_read_select = dfix_pending ? s4_select : s3_select;

  l1d_lookup u_lookup (
    .tag_q         (tag_q),
    .tag           (s3.addr[31:13]),
    .bank          (s3.addr[3]),
    .even_data     (rd_even_data),
    .odd_data      (rd_odd_data),
    .even_nz       (rd_even_nz),
    .odd_nz        (rd_odd_nz),
    .buffered      (s3_buffered),
    .buffered_word (sb_read_data),
    .hit_way       (hit_way),
    .hit           (hit),
    .hit_state     (hit_state),
    .tag_nz        (tag_nz),
    .data_nz       (data_nz),
    .word          (word)
  );

  // Outcome
  assign hit_ok = hit & (~s3.write | hit_state[1]);
  assign s3_access = s3.valid & ~s3.probe & ~s3.nop & ~cancel;
  assign event_tfix = s3_access & |tag_nz;
  assign event_miss = s3_access & ~|tag_nz & ~hit_ok;
  assign event_dfix = s3_access & ~|tag_nz & hit_ok & data_nz;
  assign event_mark = s3_access & ~|tag_nz & hit_ok & ~data_nz & s3.write & hit_state == 2'b10;
  assign event_now = event_tfix | event_miss | event_dfix | event_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tfix <= 1'b0;
      ev_miss <= 1'b0;
      ev_dfix <= 1'b0;
      ev_mark <= 1'b0;
    end else begin
      ev_tfix <= event_tfix;
      ev_miss <= event_miss;
      ev_dfix <= event_dfix;
      ev_mark <= event_mark;
    end
  end

  // Cancel of the accesses behind an event
  // A miss or a tag correction runs the access itself again, so its own store entry goes too.
  assign cancel = ev_tfix | ev_miss | ev_dfix | ev_mark;
  assign kill_first = ev_tfix | ev_miss;

  // Data correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfix_pending <= 1'b0;
      dfix_count <= '0;
    end else if (event_dfix) begin
      dfix_pending <= 1'b1;
      dfix_count <= '0;
    end else if (dfix_finish) begin
      dfix_pending <= 1'b0;
    end else if (dfix_pending) begin
      dfix_count <= dfix_count + 1'b1;
    end
  end

  // The partition's corrected word of the access's read appears three cycles after its pin register
  assign dfix_finish = dfix_pending & dfix_count == 2'd2;

  always_comb begin
    corr_word = '0;
    corr_ue = 1'b0;
    for (int w = 0; w < 4; w++) begin
      corr_word = corr_word | ({64{s4_hit_way[w]}} & rd_corr_data[64*w +: 64]);
      corr_ue = corr_ue | (s4_hit_way[w] & rd_corr_ue[w]);
    end
  end

  assign dfix_base = s4_buffered ? sb_read_data : corr_word;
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
      sb_complete_base = dfix_base;
    end else if (s3.valid && s3.alloc && !cancel) begin
      sb_complete = 1'b1;
    end
  end

  // Store cancel
  always_comb begin
    sb_kill = '0;
    sb_rollback = 1'b0;
    sb_rollback_tail = s4.sb_after;
    if (cancel) begin
      sb_kill = decode_index(s1.sb_index, s1.valid & s1.alloc)
              | decode_index(s2.sb_index, s2.valid & s2.alloc)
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

  // Drain
  // No entry drains to a word that an access in flight has read, or that is waiting for its corrected copy.
  always_comb begin
    drain_blocked = 1'b0;
    if (s1.valid && s1.reads && s1.addr[12:3] == head_addr[12:3]) begin
      drain_blocked = 1'b1;
    end
    if (s2.valid && s2.reads && s2.addr[12:3] == head_addr[12:3]) begin
      drain_blocked = 1'b1;
    end
    if (s3.valid && s3.reads && s3.addr[12:3] == head_addr[12:3]) begin
      drain_blocked = 1'b1;
    end
    if (dfix_pending && s4.addr[12:3] == head_addr[12:3]) begin
      drain_blocked = 1'b1;
    end
  end

  assign drain = head_ready & ~drain_blocked & ~seq_own & ~cancel & ~dfix_finish
               & ~(issue_reads & issue_addr[3] == head_addr[3]);

  // Data request register
  always_comb begin
    even_men_d = '0;
    even_wen_d = '0;
    even_addr_d = {head_addr[12:5], head_addr[4]};
    even_wdata_d = head_data;
    odd_men_d = '0;
    odd_wen_d = '0;
    odd_addr_d = {head_addr[12:5], head_addr[4]};
    odd_wdata_d = head_data;
    if (seq_own) begin
      even_men_d = seq_even_men;
      even_wen_d = seq_even_wen;
      even_addr_d = seq_even_addr;
      even_wdata_d = seq_even_wdata;
      odd_men_d = seq_odd_men;
      odd_wen_d = seq_odd_wen;
      odd_addr_d = seq_odd_addr;
      odd_wdata_d = seq_odd_wdata;
    end else if (dfix_finish) begin
      even_addr_d = {s4.addr[12:5], s4.addr[4]};
      even_wdata_d = corr_word;
      odd_addr_d = {s4.addr[12:5], s4.addr[4]};
      odd_wdata_d = corr_word;
      if (!corr_ue && !s4.addr[3]) begin
        even_men_d = s4_hit_way;
        even_wen_d = s4_hit_way;
      end
      if (!corr_ue && s4.addr[3]) begin
        odd_men_d = s4_hit_way;
        odd_wen_d = s4_hit_way;
      end
    end else begin
      if (issue_reads && !issue_addr[3]) begin
        even_men_d = 4'b1111;
        even_addr_d = {issue_addr[12:5], issue_addr[4]};
      end
      if (issue_reads && issue_addr[3]) begin
        odd_men_d = 4'b1111;
        odd_addr_d = {issue_addr[12:5], issue_addr[4]};
      end
      if (drain && !head_addr[3]) begin
        even_men_d = 4'b0001 << head_way;
        even_wen_d = 4'b0001 << head_way;
      end
      if (drain && head_addr[3]) begin
        odd_men_d = 4'b0001 << head_way;
        odd_wen_d = 4'b0001 << head_way;
      end
    end
  end

  // Data error injection
  assign written_way = even_wen_d | odd_wen_d;
  assign inj_data_used = inj_data_arm & |written_way;
  assign inj_enable = {inj_count > 2'd2, inj_count > 2'd1, inj_count > 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_even_men <= '0;
      acc_even_wen <= '0;
      acc_odd_men <= '0;
      acc_odd_wen <= '0;
      acc_inj_en <= '0;
    end else begin
      acc_even_men <= even_men_d;
      acc_even_wen <= even_wen_d;
      acc_odd_men <= odd_men_d;
      acc_odd_wen <= odd_wen_d;
      for (int w = 0; w < 4; w++) begin
        acc_inj_en[3*w +: 3] <= inj_enable & {3{inj_data_arm & written_way[w]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    acc_even_addr <= even_addr_d;
    acc_even_wdata <= even_wdata_d;
    acc_odd_addr <= odd_addr_d;
    acc_odd_wdata <= odd_wdata_d;
  end

  // Tag request register
  always_comb begin
    tag_men_d = '0;
    tag_wen_d = '0;
    tag_addr_d = issue_addr[12:5];
    tag_wdata_d = {2'b11, s4.addr[31:13]};
    if (dfix_finish) begin
      tag_addr_d = s4.addr[12:5];
      if (!corr_ue && s4.write && s4_hit_state == 2'b10) begin
        tag_men_d = s4_hit_way;
        tag_wen_d = s4_hit_way;
      end
    end else if (ev_mark) begin
      tag_addr_d = s4.addr[12:5];
      tag_men_d = s4_hit_way;
      tag_wen_d = s4_hit_way;
    end else if (seq_own && !seq_probe) begin
      tag_men_d = seq_tag_men;
      tag_wen_d = seq_tag_wen;
      tag_addr_d = seq_tag_addr;
      tag_wdata_d = seq_tag_wdata;
    end else if (issue_valid && !issue_nop) begin
      tag_men_d = 4'b1111;
    end
  end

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
    tag_flip_way_d = tag_wen_d & ~(tag_wen_d - 1'b1);
  end

  assign inj_tag_used = inj_tag_arm & |tag_wen_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_men <= '0;
      tag_wen <= '0;
      tag_flip_way <= '0;
    end else begin
      tag_men <= tag_men_d;
      tag_wen <= tag_wen_d;
      tag_flip_way <= tag_flip_way_d & {4{inj_tag_arm}};
    end
  end

  always_ff @(posedge clk) begin
    tag_addr <= tag_addr_d;
    tag_wdata <= tag_wdata_d;
    tag_flip <= tag_flip_d;
  end

  // Response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_replay <= 1'b0;
      rsp_error <= 1'b0;
    end else if (dfix_finish) begin
      rsp_valid <= 1'b1;
      rsp_replay <= 1'b0;
      rsp_error <= corr_ue;
    end else if (seq_error) begin
      rsp_valid <= 1'b1;
      rsp_replay <= 1'b0;
      rsp_error <= 1'b1;
    end else if (s3.valid && !s3.probe && !cancel) begin
      rsp_valid <= s3.nop | |tag_nz | hit_ok;
      rsp_replay <= ~s3.nop & (|tag_nz | (hit_ok & data_nz));
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_replay <= 1'b0;
      rsp_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dfix_finish) begin
      rsp_rdata <= s4.write ? '0 : dfix_base;
    end else if (s3.write || seq_error) begin
      rsp_rdata <= '0;
    end else begin
      rsp_rdata <= word;
    end
  end

  // Ready
  // A free store-buffer entry is kept for an access accepted at this edge and one for the next.
  assign ready_d = seq_accept_ok & cfg_enable & ~bist_busy & ~cancel & ~dfix_pending & ~event_now
                 & (~window_pending | (reissue & window_last))
                 & (sb_count + (INDEX_WIDTH+1)'(issue_alloc) < (INDEX_WIDTH+1)'(SB_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_d;
    end
  end

  assign pipe_empty = ~s1.valid & ~s2.valid & ~s3.valid & ~req_ready & ~cancel & ~dfix_pending;

endmodule
