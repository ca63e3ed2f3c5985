// Memory BIST controller for the 16 data SRAMs of the partitions and the four tag SRAMs.
// It runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) over 512 addresses, one
// operation a cycle, broadcast to every collar. The tag collars see only addresses below 256. A read issued
// in cycle c is compared against its expected value in cycle c+2, when the word sits in the pin registers.
// bist_en changes only with every enable low in the cycles before and after, and at the end the tags are
// cleared again by the pipeline before busy falls.
module l1d_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_start,
  input  logic        tag_clear_busy,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [19:0] bist_fail,
  output logic        bist_tag_clear_req,

  output logic        way_bist_en,
  output logic        way_bist_men,
  output logic        way_bist_wen,
  output logic        way_bist_ren,
  output logic [8:0]  way_bist_addr,
  output logic        way_bist_data,
  output logic        way_bist_compare,
  output logic        way_bist_expect,
  output logic        way_bist_clear,
  input  logic [15:0] way_bist_fail,

  output logic        tag_bist_en,
  output logic        tag_bist_men,
  output logic        tag_bist_wen,
  output logic        tag_bist_ren,
  output logic [7:0]  tag_bist_addr,
  output logic        tag_bist_data,
  output logic        tag_bist_compare,
  output logic        tag_bist_expect,
  output logic        tag_bist_clear,
  input  logic [3:0]  tag_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    CLEAR,
    CLEAR_WAIT
  } state_t;

  // Sixteen idle cycles before bist_en rises let pipeline accesses started before busy finish.
  localparam logic [3:0] SETTLE_LAST = 4'd15;

  // After the last operation bist_en falls at the end of drain cycle 1, and the fail bits are taken at the end
  // of cycle 7, after the last compare has reached the collars.
  localparam logic [3:0] DRAIN_EN_OFF = 4'd1;
  localparam logic [3:0] DRAIN_LAST = 4'd7;

  // The pipeline must raise tag_clear_busy within three cycles of bist_tag_clear_req.
  localparam logic [3:0] CLEAR_WAIT_MIN = 4'd3;

  state_t      state;
  logic [3:0]  timer;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  address;
  logic        descending;
  logic        two_ops;
  logic        op_read;
  logic        op_write;
  logic        read_value;
  logic        write_value;
  logic        address_last;
  logic        element_last;
  logic        enable_q;
  logic        way_read_d1;
  logic        tag_read_d1;
  logic        expect_d0;
  logic        expect_d1;
  logic [19:0] fail_collected;

  // March element decode
  assign descending = element >= 3'd3;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_read = element != 3'd0 && !phase;
  assign op_write = element == 3'd0 || phase;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign address_last = descending ? address == 9'd0 : address == 9'd511;
  assign element_last = element == 3'd5;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 4'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
      enable_q <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 20'd0;
      bist_tag_clear_req <= 1'b0;
    end else begin
      bist_tag_clear_req <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= SETTLE;
            timer <= 4'd0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 9'd0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= 20'd0;
          end
        end

        SETTLE: begin
          timer <= timer + 4'd1;
          if (timer == SETTLE_LAST) begin
            state <= MARCH;
            enable_q <= 1'b1;
          end
        end

        MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (!element_last) begin
              element <= element + 3'd1;
              address <= element >= 3'd2 ? 9'd511 : 9'd0;
            end else begin
              state <= DRAIN;
              timer <= 4'd0;
            end
          end
        end

        DRAIN: begin
          timer <= timer + 4'd1;
          if (timer == DRAIN_EN_OFF) begin
            enable_q <= 1'b0;
          end
          if (timer == DRAIN_LAST) begin
            state <= CLEAR;
            bist_fail <= fail_collected;
            bist_pass <= fail_collected == 20'd0;
          end
        end

        CLEAR: begin
          state <= CLEAR_WAIT;
          timer <= 4'd0;
          bist_tag_clear_req <= 1'b1;
        end

        CLEAR_WAIT: begin
          if (timer != CLEAR_WAIT_MIN) begin
            timer <= timer + 4'd1;
          end else if (!tag_clear_busy) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign fail_collected = {tag_bist_fail, way_bist_fail};

  // Collar controls, registered one cycle behind the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_bist_men <= 1'b0;
      way_bist_wen <= 1'b0;
      way_bist_ren <= 1'b0;
      way_bist_addr <= 9'd0;
      way_bist_data <= 1'b0;
      way_bist_clear <= 1'b0;
      tag_bist_men <= 1'b0;
      tag_bist_wen <= 1'b0;
      tag_bist_ren <= 1'b0;
      expect_d0 <= 1'b0;
    end else begin
      way_bist_men <= state == MARCH;
      way_bist_wen <= state == MARCH && op_write;
      way_bist_ren <= state == MARCH && op_read;
      way_bist_addr <= address;
      way_bist_data <= write_value;
      way_bist_clear <= state == IDLE && bist_start;
      tag_bist_men <= state == MARCH && !address[8];
      tag_bist_wen <= state == MARCH && op_write && !address[8];
      tag_bist_ren <= state == MARCH && op_read && !address[8];
      expect_d0 <= read_value;
    end
  end

  assign tag_bist_addr = way_bist_addr[7:0];
  assign tag_bist_data = way_bist_data;
  assign tag_bist_clear = way_bist_clear;

  // Compare strobes at the pin-register cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_read_d1 <= 1'b0;
      tag_read_d1 <= 1'b0;
      expect_d1 <= 1'b0;
      way_bist_compare <= 1'b0;
      tag_bist_compare <= 1'b0;
      way_bist_expect <= 1'b0;
    end else begin
      way_read_d1 <= way_bist_ren;
      tag_read_d1 <= tag_bist_ren;
      expect_d1 <= expect_d0;
      way_bist_compare <= way_read_d1;
      tag_bist_compare <= tag_read_d1;
      way_bist_expect <= expect_d1;
    end
  end

  assign tag_bist_expect = way_bist_expect;

  // A_BIST_EN is never raised in test mode.
  assign way_bist_en = enable_q & ~test_mode;
  assign tag_bist_en = enable_q & ~test_mode;

endmodule
