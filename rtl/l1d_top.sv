// Top level of the data cache: the four way partitions, the tag arrays and the spine logic between them.
// The load/store port crosses the west partitions and the register port the east partitions on feedthroughs,
// so the spine sees both ports at the partitions' spine edges. The partitions run on their own stagger group
// clocks, which equal clk outside shift, and the spine logic runs on group 2.
module l1d_top #(
  parameter int SB_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic         ls_req_write,
  input  logic [31:0]  ls_req_addr,
  input  logic [7:0]   ls_req_be,
  input  logic [63:0]  ls_req_wdata,
  output logic         ls_rsp_valid,
  output logic [63:0]  ls_rsp_rdata,
  output logic         ls_rsp_replay,
  output logic         ls_rsp_error,

  output logic         bus_req_valid,
  input  logic         bus_req_ready,
  output logic [26:0]  bus_req_addr,
  output logic         bus_req_excl,
  input  logic         bus_fill_valid,
  output logic         bus_fill_ready,
  input  logic [127:0] bus_fill_data,
  input  logic         bus_fill_excl,
  output logic         bus_vic_valid,
  input  logic         bus_vic_ready,
  output logic [26:0]  bus_vic_addr,
  output logic [127:0] bus_vic_data,
  output logic         bus_vic_beat,
  output logic         bus_vic_snoop,
  output logic         bus_vic_poison,
  input  logic         bus_snp_valid,
  output logic         bus_snp_ready,
  input  logic [26:0]  bus_snp_addr,
  input  logic         bus_snp_inv,
  output logic         bus_ack_valid,
  output logic         bus_ack_dirty,

  input  logic [143:0] icf_in_bus,
  output logic [143:0] icf_out_bus,

  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [3:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // clocks and resets
  logic [4:0]   group_clk;
  logic [7:0]   segment_in;
  logic [7:0]   segment_out;
  logic         reg_clk_muxed;
  logic         core_rst_n;
  logic         reg_side_rst_n;
  logic         spine_clk;

  // feedthroughs
  logic [105:0] ls_in;
  logic [67:0]  ls_out;
  logic [37:0]  rp_in;
  logic [2:0]   ls_spare0;
  logic [2:0]   ls_spare1;
  logic [36:0]  rp_spare2;
  logic [36:0]  rp_spare3;
  logic [25:0]  rp_out;
  logic [55:0]  ft_o2s_out0;
  logic [55:0]  ft_o2s_out1;
  logic [55:0]  ft_o2s_out2;
  logic [55:0]  ft_o2s_out3;
  logic [35:0]  ft_s2o_out0;
  logic [35:0]  ft_s2o_out1;
  logic [35:0]  ft_s2o_out2;
  logic [35:0]  ft_s2o_out3;
  logic [105:0] ls_spine;
  logic [37:0]  rp_spine;

  // spine side of the ports
  logic         req_valid;
  logic         req_write;
  logic [31:0]  req_addr;
  logic [7:0]   req_be;
  logic [63:0]  req_wdata;
  logic         req_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_rdata;
  logic         rsp_replay;
  logic         rsp_error;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // data arrays
  logic [3:0]   acc_even_men;
  logic [3:0]   acc_even_wen;
  logic [8:0]   acc_even_addr;
  logic [63:0]  acc_even_wdata;
  logic [3:0]   acc_odd_men;
  logic [3:0]   acc_odd_wen;
  logic [8:0]   acc_odd_addr;
  logic [63:0]  acc_odd_wdata;
  logic [11:0]  acc_inj_en;
  logic [255:0] rd_even_data;
  logic [255:0] rd_odd_data;
  logic [3:0]   rd_even_nz;
  logic [3:0]   rd_even_ue;
  logic [3:0]   rd_odd_nz;
  logic [3:0]   rd_odd_ue;
  logic [255:0] rd_corr_data;
  logic [3:0]   rd_corr_ue;

  // tag arrays
  logic [3:0]   tag_men;
  logic [3:0]   tag_wen;
  logic [7:0]   tag_addr;
  logic [20:0]  tag_wdata;
  logic [31:0]  tag_flip;
  logic [3:0]   tag_flip_way;
  logic [127:0] tag_q;

  // registers
  logic         cfg_enable;
  logic [3:0]   cfg_lockout;
  logic         inj_data_arm;
  logic         inj_tag_arm;
  logic [1:0]   inj_count;
  logic [6:0]   inj_pos0;
  logic [6:0]   inj_pos1;
  logic [6:0]   inj_pos2;
  logic         inj_data_used;
  logic         inj_tag_used;
  logic         pipe_busy;
  logic         evt_data_corr;
  logic         evt_data_uncorr;
  logic         evt_tag_corr;
  logic         evt_tag_uncorr;
  logic         pipe_data_corr;
  logic         pipe_data_uncorr;
  logic         seq_data_corr;
  logic         seq_data_uncorr;

  // BIST
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [19:0]  bist_fail;
  logic         bist_tag_clear_req;
  logic         tag_clear_busy;
  logic         way_bist_en;
  logic         way_bist_men;
  logic         way_bist_wen;
  logic         way_bist_ren;
  logic [8:0]   way_bist_addr;
  logic         way_bist_data;
  logic         way_bist_compare;
  logic         way_bist_expect;
  logic         way_bist_clear;
  logic [15:0]  way_bist_fail;
  logic         tag_bist_en;
  logic         tag_bist_men;
  logic         tag_bist_wen;
  logic         tag_bist_ren;
  logic [7:0]   tag_bist_addr;
  logic         tag_bist_data;
  logic         tag_bist_compare;
  logic         tag_bist_expect;
  logic         tag_bist_clear;
  logic [3:0]   tag_bist_fail;

  // pipeline and sequencer
  logic         seq_accept_ok;
  logic         seq_hold;
  logic         seq_own;
  logic         seq_probe;
  logic [31:5]  seq_probe_addr;
  logic [3:0]   seq_tag_men;
  logic [3:0]   seq_tag_wen;
  logic [7:0]   seq_tag_addr;
  logic [20:0]  seq_tag_wdata;
  logic [3:0]   seq_even_men;
  logic [3:0]   seq_even_wen;
  logic [8:0]   seq_even_addr;
  logic [63:0]  seq_even_wdata;
  logic [3:0]   seq_odd_men;
  logic [3:0]   seq_odd_wen;
  logic [8:0]   seq_odd_addr;
  logic [63:0]  seq_odd_wdata;
  logic         seq_error;
  logic         pipe_empty;
  logic         sb_empty;
  logic         window_pending;
  logic         ev_miss;
  logic         ev_tfix;
  logic [31:3]  s4_addr;
  logic         s4_write;
  logic [3:0]   s4_hit_way;
  logic [1:0]   s4_hit_state;
  logic [127:0] s4_tags;
  logic [3:0]   s4_tag_nz;

  // victim buffer
  logic         victim_capture;
  logic         victim_capture_pair;
  logic [3:0]   victim_capture_way;
  logic         victim_poison_clear;
  logic [3:0]   victim_poison_set;
  logic         victim_patch;
  logic [1:0]   victim_patch_index;
  logic [63:0]  victim_patch_data;
  logic         victim_send;
  logic [26:0]  victim_send_addr;
  logic         victim_send_snoop;
  logic         victim_busy;

  // Clocks
  l1d_clocking u_clocking (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .group_clk     (group_clk),
    .reg_clk_muxed (reg_clk_muxed)
  );

  assign spine_clk = group_clk[2];

  // Resets
  l1d_reset_sync u_reset_sync (
    .clk       (spine_clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  l1d_reset_sync u_reg_reset_sync (
    .clk       (reg_clk_muxed),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_side_rst_n)
  );

  // Port feedthroughs
  // The load/store port crosses u_way0 and u_way1, the register port u_way2 and u_way3.
  assign ls_in = {ls_req_wdata, ls_req_be, ls_req_addr, ls_req_write, ls_req_valid};
  assign ls_spine = {ft_o2s_out1[52:0], ft_o2s_out0[52:0]};
  assign req_valid = ls_spine[0];
  assign req_write = ls_spine[1];
  assign req_addr = ls_spine[33:2];
  assign req_be = ls_spine[41:34];
  assign req_wdata = ls_spine[105:42];

  assign ls_out = {rsp_error, rsp_replay, rsp_rdata, rsp_valid, req_ready};
  assign ls_req_ready = ft_s2o_out0[0];
  assign ls_rsp_valid = ft_s2o_out0[1];
  assign ls_rsp_rdata = {ft_s2o_out1[31:0], ft_s2o_out0[33:2]};
  assign ls_rsp_replay = ft_s2o_out1[32];
  assign ls_rsp_error = ft_s2o_out1[33];

  assign rp_in = {rp_wdata, rp_addr, rp_write, rp_req};
  assign rp_spine = {ft_o2s_out3[18:0], ft_o2s_out2[18:0]};
  // No register has bits above 24, so rp_rdata[31:25] are tied here and take no feedthrough
  assign rp_out = {reg_rdata[24:0], reg_ack};
  assign rp_ack = ft_s2o_out2[0];
  assign rp_rdata = {7'd0, ft_s2o_out3[8:0], ft_s2o_out2[16:1]};

  // Spare feedthrough inputs on the outer edge
  // The top has no rows beside a partition's outer edge, so a spare input there takes a used port instead
  // of a tie cell, at most two spares to a port, nearest first.
  assign ls_spare0 = {ls_in[50], ls_in[51], ls_in[52]};
  assign ls_spare1 = {ls_in[103], ls_in[104], ls_in[105]};
  always_comb begin
    for (int i = 0; i < 37; i++) begin
      rp_spare2[i] = rp_in[18 - (i % 19)];
      rp_spare3[i] = rp_in[37 - (i % 19)];
    end
  end

  // Way partitions
  l1d_way u_way0 (
    .clk            (group_clk[0]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (segment_in[5:4]),
    .scan_out       (segment_out[5:4]),
    .acc_even_men   (acc_even_men[0]),
    .acc_even_wen   (acc_even_wen[0]),
    .acc_even_addr  (acc_even_addr),
    .acc_even_wdata (acc_even_wdata),
    .acc_odd_men    (acc_odd_men[0]),
    .acc_odd_wen    (acc_odd_wen[0]),
    .acc_odd_addr   (acc_odd_addr),
    .acc_odd_wdata  (acc_odd_wdata),
    .acc_inj_en     (acc_inj_en[2:0]),
    .acc_inj_pos0   (inj_pos0),
    .acc_inj_pos1   (inj_pos1),
    .acc_inj_pos2   (inj_pos2),
    .rd_even_data   (rd_even_data[63:0]),
    .rd_odd_data    (rd_odd_data[63:0]),
    .rd_even_nz     (rd_even_nz[0]),
    .rd_even_ue     (rd_even_ue[0]),
    .rd_odd_nz      (rd_odd_nz[0]),
    .rd_odd_ue      (rd_odd_ue[0]),
    .rd_corr_data   (rd_corr_data[63:0]),
    .rd_corr_ue     (rd_corr_ue[0]),
    .bist_en        (way_bist_en),
    .bist_men       (way_bist_men),
    .bist_wen       (way_bist_wen),
    .bist_ren       (way_bist_ren),
    .bist_addr      (way_bist_addr),
    .bist_data      (way_bist_data),
    .bist_compare   (way_bist_compare),
    .bist_expect    (way_bist_expect),
    .bist_clear     (way_bist_clear),
    .bist_fail      (way_bist_fail[3:0]),
    .ft_o2s_in      ({ls_spare0, ls_in[52:0]}),
    .ft_o2s_out     (ft_o2s_out0),
    .ft_s2o_in      ({2'b00, ls_out[33:0]}),
    .ft_s2o_out     (ft_s2o_out0)
  );

  l1d_way u_way1 (
    .clk            (group_clk[1]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (segment_in[1:0]),
    .scan_out       (segment_out[1:0]),
    .acc_even_men   (acc_even_men[1]),
    .acc_even_wen   (acc_even_wen[1]),
    .acc_even_addr  (acc_even_addr),
    .acc_even_wdata (acc_even_wdata),
    .acc_odd_men    (acc_odd_men[1]),
    .acc_odd_wen    (acc_odd_wen[1]),
    .acc_odd_addr   (acc_odd_addr),
    .acc_odd_wdata  (acc_odd_wdata),
    .acc_inj_en     (acc_inj_en[5:3]),
    .acc_inj_pos0   (inj_pos0),
    .acc_inj_pos1   (inj_pos1),
    .acc_inj_pos2   (inj_pos2),
    .rd_even_data   (rd_even_data[127:64]),
    .rd_odd_data    (rd_odd_data[127:64]),
    .rd_even_nz     (rd_even_nz[1]),
    .rd_even_ue     (rd_even_ue[1]),
    .rd_odd_nz      (rd_odd_nz[1]),
    .rd_odd_ue      (rd_odd_ue[1]),
    .rd_corr_data   (rd_corr_data[127:64]),
    .rd_corr_ue     (rd_corr_ue[1]),
    .bist_en        (way_bist_en),
    .bist_men       (way_bist_men),
    .bist_wen       (way_bist_wen),
    .bist_ren       (way_bist_ren),
    .bist_addr      (way_bist_addr),
    .bist_data      (way_bist_data),
    .bist_compare   (way_bist_compare),
    .bist_expect    (way_bist_expect),
    .bist_clear     (way_bist_clear),
    .bist_fail      (way_bist_fail[7:4]),
    .ft_o2s_in      ({ls_spare1, ls_in[105:53]}),
    .ft_o2s_out     (ft_o2s_out1),
    .ft_s2o_in      ({2'b00, ls_out[67:34]}),
    .ft_s2o_out     (ft_s2o_out1)
  );

  l1d_way u_way2 (
    .clk            (group_clk[3]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (segment_in[7:6]),
    .scan_out       (segment_out[7:6]),
    .acc_even_men   (acc_even_men[2]),
    .acc_even_wen   (acc_even_wen[2]),
    .acc_even_addr  (acc_even_addr),
    .acc_even_wdata (acc_even_wdata),
    .acc_odd_men    (acc_odd_men[2]),
    .acc_odd_wen    (acc_odd_wen[2]),
    .acc_odd_addr   (acc_odd_addr),
    .acc_odd_wdata  (acc_odd_wdata),
    .acc_inj_en     (acc_inj_en[8:6]),
    .acc_inj_pos0   (inj_pos0),
    .acc_inj_pos1   (inj_pos1),
    .acc_inj_pos2   (inj_pos2),
    .rd_even_data   (rd_even_data[191:128]),
    .rd_odd_data    (rd_odd_data[191:128]),
    .rd_even_nz     (rd_even_nz[2]),
    .rd_even_ue     (rd_even_ue[2]),
    .rd_odd_nz      (rd_odd_nz[2]),
    .rd_odd_ue      (rd_odd_ue[2]),
    .rd_corr_data   (rd_corr_data[191:128]),
    .rd_corr_ue     (rd_corr_ue[2]),
    .bist_en        (way_bist_en),
    .bist_men       (way_bist_men),
    .bist_wen       (way_bist_wen),
    .bist_ren       (way_bist_ren),
    .bist_addr      (way_bist_addr),
    .bist_data      (way_bist_data),
    .bist_compare   (way_bist_compare),
    .bist_expect    (way_bist_expect),
    .bist_clear     (way_bist_clear),
    .bist_fail      (way_bist_fail[11:8]),
    .ft_o2s_in      ({rp_spare2, rp_in[18:0]}),
    .ft_o2s_out     (ft_o2s_out2),
    .ft_s2o_in      ({19'd0, rp_out[16:0]}),
    .ft_s2o_out     (ft_s2o_out2)
  );

  l1d_way u_way3 (
    .clk            (group_clk[4]),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (segment_in[3:2]),
    .scan_out       (segment_out[3:2]),
    .acc_even_men   (acc_even_men[3]),
    .acc_even_wen   (acc_even_wen[3]),
    .acc_even_addr  (acc_even_addr),
    .acc_even_wdata (acc_even_wdata),
    .acc_odd_men    (acc_odd_men[3]),
    .acc_odd_wen    (acc_odd_wen[3]),
    .acc_odd_addr   (acc_odd_addr),
    .acc_odd_wdata  (acc_odd_wdata),
    .acc_inj_en     (acc_inj_en[11:9]),
    .acc_inj_pos0   (inj_pos0),
    .acc_inj_pos1   (inj_pos1),
    .acc_inj_pos2   (inj_pos2),
    .rd_even_data   (rd_even_data[255:192]),
    .rd_odd_data    (rd_odd_data[255:192]),
    .rd_even_nz     (rd_even_nz[3]),
    .rd_even_ue     (rd_even_ue[3]),
    .rd_odd_nz      (rd_odd_nz[3]),
    .rd_odd_ue      (rd_odd_ue[3]),
    .rd_corr_data   (rd_corr_data[255:192]),
    .rd_corr_ue     (rd_corr_ue[3]),
    .bist_en        (way_bist_en),
    .bist_men       (way_bist_men),
    .bist_wen       (way_bist_wen),
    .bist_ren       (way_bist_ren),
    .bist_addr      (way_bist_addr),
    .bist_data      (way_bist_data),
    .bist_compare   (way_bist_compare),
    .bist_expect    (way_bist_expect),
    .bist_clear     (way_bist_clear),
    .bist_fail      (way_bist_fail[15:12]),
    .ft_o2s_in      ({rp_spare3, rp_in[37:19]}),
    .ft_o2s_out     (ft_o2s_out3),
    .ft_s2o_in      ({27'd0, rp_out[25:17]}),
    .ft_s2o_out     (ft_s2o_out3)
  );
  // Tag arrays
  l1d_tag_array u_tag_array (
    .clk          (spine_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .men          (tag_men),
    .wen          (tag_wen),
    .addr         (tag_addr),
    .wdata        (tag_wdata),
    .flip         (tag_flip),
    .flip_way     (tag_flip_way),
    .tag_q        (tag_q),
    .bist_en      (tag_bist_en),
    .bist_men     (tag_bist_men),
    .bist_wen     (tag_bist_wen),
    .bist_ren     (tag_bist_ren),
    .bist_addr    (tag_bist_addr),
    .bist_data    (tag_bist_data),
    .bist_compare (tag_bist_compare),
    .bist_expect  (tag_bist_expect),
    .bist_clear   (tag_bist_clear),
    .bist_fail    (tag_bist_fail)
  );

  // Load/store pipeline
  l1d_pipeline #(
    .SB_DEPTH (SB_DEPTH)
  ) u_pipeline (
    .clk             (spine_clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_be          (req_be),
    .req_wdata       (req_wdata),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_replay      (rsp_replay),
    .rsp_error       (rsp_error),
    .tag_men         (tag_men),
    .tag_wen         (tag_wen),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_flip        (tag_flip),
    .tag_flip_way    (tag_flip_way),
    .tag_q           (tag_q),
    .acc_even_men    (acc_even_men),
    .acc_even_wen    (acc_even_wen),
    .acc_even_addr   (acc_even_addr),
    .acc_even_wdata  (acc_even_wdata),
    .acc_odd_men     (acc_odd_men),
    .acc_odd_wen     (acc_odd_wen),
    .acc_odd_addr    (acc_odd_addr),
    .acc_odd_wdata   (acc_odd_wdata),
    .acc_inj_en      (acc_inj_en),
    .rd_even_data    (rd_even_data),
    .rd_odd_data     (rd_odd_data),
    .rd_even_nz      (rd_even_nz),
    .rd_odd_nz       (rd_odd_nz),
    .rd_corr_data    (rd_corr_data),
    .rd_corr_ue      (rd_corr_ue),
    .cfg_enable      (cfg_enable),
    .bist_busy       (bist_busy),
    .inj_data_arm    (inj_data_arm),
    .inj_tag_arm     (inj_tag_arm),
    .inj_count       (inj_count),
    .inj_pos0        (inj_pos0),
    .inj_pos1        (inj_pos1),
    .inj_pos2        (inj_pos2),
    .inj_data_used   (inj_data_used),
    .inj_tag_used    (inj_tag_used),
    .evt_data_corr   (pipe_data_corr),
    .evt_data_uncorr (pipe_data_uncorr),
    .seq_accept_ok   (seq_accept_ok),
    .seq_hold        (seq_hold),
    .seq_own         (seq_own),
    .seq_probe       (seq_probe),
    .seq_probe_addr  (seq_probe_addr),
    .seq_tag_men     (seq_tag_men),
    .seq_tag_wen     (seq_tag_wen),
    .seq_tag_addr    (seq_tag_addr),
    .seq_tag_wdata   (seq_tag_wdata),
    .seq_even_men    (seq_even_men),
    .seq_even_wen    (seq_even_wen),
    .seq_even_addr   (seq_even_addr),
    .seq_even_wdata  (seq_even_wdata),
    .seq_odd_men     (seq_odd_men),
    .seq_odd_wen     (seq_odd_wen),
    .seq_odd_addr    (seq_odd_addr),
    .seq_odd_wdata   (seq_odd_wdata),
    .seq_error       (seq_error),
    .pipe_empty      (pipe_empty),
    .sb_empty        (sb_empty),
    .window_pending  (window_pending),
    .ev_miss         (ev_miss),
    .ev_tfix         (ev_tfix),
    .s4_addr         (s4_addr),
    .s4_write        (s4_write),
    .s4_hit_way      (s4_hit_way),
    .s4_hit_state    (s4_hit_state),
    .s4_tags         (s4_tags),
    .s4_tag_nz       (s4_tag_nz)
  );

  // Misses, snoops, flushes and tag clearing
  l1d_sequencer u_sequencer (
    .clk                 (spine_clk),
    .rst_n               (core_rst_n),
    .cfg_enable          (cfg_enable),
    .cfg_lockout         (cfg_lockout),
    .bist_busy           (bist_busy),
    .bist_tag_clear_req  (bist_tag_clear_req),
    .inj_data_arm        (inj_data_arm),
    .pipe_busy           (pipe_busy),
    .tag_clear_busy      (tag_clear_busy),
    .evt_tag_corr        (evt_tag_corr),
    .evt_tag_uncorr      (evt_tag_uncorr),
    .evt_data_corr       (seq_data_corr),
    .evt_data_uncorr     (seq_data_uncorr),
    .pipe_empty          (pipe_empty),
    .sb_empty            (sb_empty),
    .window_pending      (window_pending),
    .ev_miss             (ev_miss),
    .ev_tfix             (ev_tfix),
    .s4_addr             (s4_addr),
    .s4_write            (s4_write),
    .s4_hit_way          (s4_hit_way),
    .s4_hit_state        (s4_hit_state),
    .s4_tags             (s4_tags),
    .s4_tag_nz           (s4_tag_nz),
    .seq_accept_ok       (seq_accept_ok),
    .seq_hold            (seq_hold),
    .seq_own             (seq_own),
    .seq_probe           (seq_probe),
    .seq_probe_addr      (seq_probe_addr),
    .seq_tag_men         (seq_tag_men),
    .seq_tag_wen         (seq_tag_wen),
    .seq_tag_addr        (seq_tag_addr),
    .seq_tag_wdata       (seq_tag_wdata),
    .seq_even_men        (seq_even_men),
    .seq_even_wen        (seq_even_wen),
    .seq_even_addr       (seq_even_addr),
    .seq_even_wdata      (seq_even_wdata),
    .seq_odd_men         (seq_odd_men),
    .seq_odd_wen         (seq_odd_wen),
    .seq_odd_addr        (seq_odd_addr),
    .seq_odd_wdata       (seq_odd_wdata),
    .seq_error           (seq_error),
    .rd_even_nz          (rd_even_nz),
    .rd_even_ue          (rd_even_ue),
    .rd_odd_nz           (rd_odd_nz),
    .rd_odd_ue           (rd_odd_ue),
    .rd_corr_data        (rd_corr_data),
    .rd_corr_ue          (rd_corr_ue),
    .victim_capture      (victim_capture),
    .victim_capture_pair (victim_capture_pair),
    .victim_capture_way  (victim_capture_way),
    .victim_poison_clear (victim_poison_clear),
    .victim_poison_set   (victim_poison_set),
    .victim_patch        (victim_patch),
    .victim_patch_index  (victim_patch_index),
    .victim_patch_data   (victim_patch_data),
    .victim_send         (victim_send),
    .victim_send_addr    (victim_send_addr),
    .victim_send_snoop   (victim_send_snoop),
    .victim_busy         (victim_busy),
    .bus_req_valid       (bus_req_valid),
    .bus_req_ready       (bus_req_ready),
    .bus_req_addr        (bus_req_addr),
    .bus_req_excl        (bus_req_excl),
    .bus_fill_valid      (bus_fill_valid),
    .bus_fill_ready      (bus_fill_ready),
    .bus_fill_data       (bus_fill_data),
    .bus_fill_excl       (bus_fill_excl),
    .bus_snp_valid       (bus_snp_valid),
    .bus_snp_ready       (bus_snp_ready),
    .bus_snp_addr        (bus_snp_addr),
    .bus_snp_inv         (bus_snp_inv),
    .bus_ack_valid       (bus_ack_valid),
    .bus_ack_dirty       (bus_ack_dirty)
  );

  assign evt_data_corr = pipe_data_corr | seq_data_corr;
  assign evt_data_uncorr = pipe_data_uncorr | seq_data_uncorr;

  // Victim buffer
  l1d_victim_buffer u_victim_buffer (
    .clk            (spine_clk),
    .rst_n          (core_rst_n),
    .capture        (victim_capture),
    .capture_pair   (victim_capture_pair),
    .capture_way    (victim_capture_way),
    .even_data      (rd_even_data),
    .odd_data       (rd_odd_data),
    .poison_clear   (victim_poison_clear),
    .poison_set     (victim_poison_set),
    .patch          (victim_patch),
    .patch_index    (victim_patch_index),
    .patch_data     (victim_patch_data),
    .send           (victim_send),
    .send_addr      (victim_send_addr),
    .send_snoop     (victim_send_snoop),
    .busy           (victim_busy),
    .bus_vic_valid  (bus_vic_valid),
    .bus_vic_ready  (bus_vic_ready),
    .bus_vic_addr   (bus_vic_addr),
    .bus_vic_data   (bus_vic_data),
    .bus_vic_beat   (bus_vic_beat),
    .bus_vic_snoop  (bus_vic_snoop),
    .bus_vic_poison (bus_vic_poison)
  );

  // Register port
  l1d_regs u_regs (
    .clk             (spine_clk),
    .rst_n           (core_rst_n),
    .reg_clk         (reg_clk_muxed),
    .reg_rst_n       (reg_side_rst_n),
    .test_mode       (test_mode),
    .rp_req          (rp_spine[0]),
    .rp_write        (rp_spine[1]),
    .rp_addr         (rp_spine[5:2]),
    .rp_wdata        (rp_spine[37:6]),
    .rp_ack          (reg_ack),
    .rp_rdata        (reg_rdata),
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
    .pipe_ready      (req_ready),
    .evt_data_corr   (evt_data_corr),
    .evt_data_uncorr (evt_data_uncorr),
    .evt_tag_corr    (evt_tag_corr),
    .evt_tag_uncorr  (evt_tag_uncorr),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail)
  );

  // Memory BIST
  l1d_bist_ctrl u_bist_ctrl (
    .clk                (spine_clk),
    .rst_n              (core_rst_n),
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

  // Instruction cache fill bus, one register without reset
  always_ff @(posedge spine_clk) begin
    icf_out_bus <= icf_in_bus;
  end

  // Scan chains
  // Chains 0 to 7 enter a partition segment, chains 8 and 9 the top's own flops, each through its entry
  // stages; the flow stitches the top's flops behind them and into the exit flops.
  l1d_scan_ports u_scan_ports (
    .clk_g0      (group_clk[0]),
    .clk_g2      (group_clk[2]),
    .scan_in     (scan_in),
    .segment_in  (segment_in),
    .segment_out (segment_out),
    .scan_out    (scan_out)
  );

endmodule
