// Register port, reg_clk side.
// A request from the host is captured with its payload, which then stays unchanged while a request level
// crosses to clk. The clk side answers with a level of its own and read data that is stable while the answer
// is high, and rp_ack is raised once the answer has been synchronized back. Both levels return to low before
// the next transfer, so a reset of either side never makes the other side act twice.
module l1d_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [3:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        answer,
  input  logic [31:0] answer_data
);

  logic req_seen;
  logic answer_seen;
  logic core_alive;
  logic core_ready;
  logic start;
  logic finish;
  logic rdata_rst_n;

  // Host request
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= rp_req;
    end
  end

  // State of the clk domain
  // core_alive falls as soon as the clk domain enters reset and rises two reg_clk edges after it leaves.
  // core_ready is its copy for the handshake logic, synchronized again because its fall is asynchronous.
  l1d_reset_sync u_core_reset (
    .clk       (reg_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_alive)
  );

  l1d_sync u_core_ready (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  l1d_sync u_answer (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (answer),
    .q     (answer_seen)
  );

  // Handshake
  assign start = req_seen & ~request & ~rp_ack & ~answer_seen & core_ready;
  assign finish = request & (answer_seen | ~core_ready);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rp_ack <= 1'b0;
    end else if (finish) begin
      rp_ack <= 1'b1;
    end else if (!req_seen) begin
      rp_ack <= 1'b0;
    end
  end

  // Payload
  // Not reset, so that a reset of this domain never changes a payload that the clk side has already taken.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= rp_write;
      hold_addr <= rp_addr;
      hold_wdata <= rp_wdata;
    end
  end

  // Read data
  // Cleared at once when the clk domain enters reset, so that a transfer under way completes with zero.
  assign rdata_rst_n = reg_rst_n & core_alive;

  always_ff @(posedge reg_clk or negedge rdata_rst_n) begin
    if (!rdata_rst_n) begin
      rp_rdata <= '0;
    end else if (finish) begin
      rp_rdata <= answer_data;
    end
  end

endmodule
