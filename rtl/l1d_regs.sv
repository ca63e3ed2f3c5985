// Register file of the register port.
// Requests arrive from the reg_clk side (l1d_regs_port) as a synchronized level with a payload that is held
// stable, and each one is performed here in the single cycle after the level is seen. The read value is
// registered in that cycle and the answer level rises with it, so the read data is stable when the reg_clk
// side samples it. A BIST start is passed on only while the cache is disabled and idle and BIST is not running.
module l1d_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output logic        cfg_enable,
  output logic [3:0]  cfg_lockout,
  output logic        inj_data_arm,
  output logic        inj_tag_arm,
  output logic [1:0]  inj_count,
  output logic [6:0]  inj_pos0,
  output logic [6:0]  inj_pos1,
  output logic [6:0]  inj_pos2,
  input  logic        inj_data_used,
  input  logic        inj_tag_used,

  input  logic        pipe_busy,
  input  logic        pipe_ready,
  input  logic        evt_data_corr,
  input  logic        evt_data_uncorr,
  input  logic        evt_tag_corr,
  input  logic        evt_tag_uncorr,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [19:0] bist_fail
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] ERR_DATA_CORR = 4'd2;
  localparam logic [3:0] ERR_DATA_UNCORR = 4'd3;
  localparam logic [3:0] ERR_TAG_CORR = 4'd4;
  localparam logic [3:0] ERR_TAG_UNCORR = 4'd5;
  localparam logic [3:0] INJECT = 4'd6;
  localparam logic [3:0] BIST_CTRL = 4'd7;
  localparam logic [3:0] BIST_FAIL = 4'd8;

  logic        request;
  logic        request_seen;
  logic        answer;
  logic [31:0] answer_data;
  logic        hold_write;
  logic [3:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic        start_write;
  logic        start_allowed;
  logic        bist_refused;
  logic [15:0] count_data_corr;
  logic [15:0] count_data_uncorr;
  logic [15:0] count_tag_corr;
  logic [15:0] count_tag_uncorr;

  // reg_clk side
  l1d_regs_port u_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode),
    .rp_req      (rp_req),
    .rp_write    (rp_write),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .answer      (answer),
    .answer_data (answer_data)
  );

  // Request crossing
  // The payload is read only in the cycle after request_seen rises, when it has been stable for at least
  // one clk period.
  l1d_sync u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= request_seen;
    end
  end

  assign access = request_seen & ~answer;
  assign write = access & hold_write;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_lockout <= 4'd0;
    end else if (write && hold_addr == CTRL) begin
      cfg_enable <= hold_wdata[0];
      cfg_lockout <= hold_wdata[7:4];
    end
  end

  // Error counters
  l1d_regs_counter u_data_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (evt_data_corr),
    .clear       (write && hold_addr == ERR_DATA_CORR),
    .count       (count_data_corr)
  );

  l1d_regs_counter u_data_uncorr (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (evt_data_uncorr),
    .clear       (write && hold_addr == ERR_DATA_UNCORR),
    .count       (count_data_uncorr)
  );

  l1d_regs_counter u_tag_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (evt_tag_corr),
    .clear       (write && hold_addr == ERR_TAG_CORR),
    .count       (count_tag_corr)
  );

  l1d_regs_counter u_tag_uncorr (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_event (evt_tag_uncorr),
    .clear       (write && hold_addr == ERR_TAG_UNCORR),
    .count       (count_tag_uncorr)
  );

  // INJECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_data_arm <= 1'b0;
      inj_tag_arm <= 1'b0;
      inj_count <= 2'd0;
      inj_pos0 <= 7'd0;
      inj_pos1 <= 7'd0;
      inj_pos2 <= 7'd0;
    end else if (write && hold_addr == INJECT) begin
      inj_data_arm <= hold_wdata[0];
      inj_tag_arm <= hold_wdata[1];
      inj_count <= hold_wdata[3:2];
      inj_pos0 <= hold_wdata[10:4];
      inj_pos1 <= hold_wdata[17:11];
      inj_pos2 <= hold_wdata[24:18];
    end else begin
      if (inj_data_used) begin
        inj_data_arm <= 1'b0;
      end
      if (inj_tag_used) begin
        inj_tag_arm <= 1'b0;
      end
    end
  end

  // BIST start
  assign start_write = write && hold_addr == BIST_CTRL && hold_wdata[0];
  assign start_allowed = ~cfg_enable & ~pipe_busy & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= start_write & start_allowed;
      if (start_write) begin
        bist_refused <= ~start_allowed;
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (hold_addr)
      CTRL:            read_value = {24'd0, cfg_lockout, 3'd0, cfg_enable};
      STATUS:          read_value = {26'd0, bist_refused, bist_pass, bist_done, bist_busy, pipe_busy, pipe_ready};
      ERR_DATA_CORR:   read_value = {16'd0, count_data_corr};
      ERR_DATA_UNCORR: read_value = {16'd0, count_data_uncorr};
      ERR_TAG_CORR:    read_value = {16'd0, count_tag_corr};
      ERR_TAG_UNCORR:  read_value = {16'd0, count_tag_uncorr};
      INJECT:          read_value = {7'd0, inj_pos2, inj_pos1, inj_pos0, inj_count, inj_tag_arm, inj_data_arm};
      BIST_FAIL:       read_value = {12'd0, bist_fail};
      default:         read_value = '0;
    endcase
  end

  // Not reset: loaded with each access and read by the reg_clk side only while the answer is high.
  always_ff @(posedge clk) begin
    if (access) begin
      answer_data <= read_value;
    end
  end

endmodule
