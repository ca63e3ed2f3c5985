// Replay window. Every access accepted from the load/store port is also written here in acceptance order, so that
// the accesses behind a miss, a correction or a tag update can be cancelled and issued again in the same order.
// At most four accepted accesses can be unfinished at once (the three pipeline stages and the one accepted in the
// cycle an event is found), so four slots are enough. Slot pointers carry one extra bit to tell full from empty.
// The slot at the tail is written in every cycle where the port is ready, and the tail moves on an accept only.
// That slot is free while ready is high, so the late valid input only reaches the pointers.
module l1d_replay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        capture,
  input  logic        accept,
  input  logic        accept_write,
  input  logic [31:3] accept_addr,
  input  logic [7:0]  accept_be,
  input  logic [63:0] accept_data,
  output logic [2:0]  accept_slot,

  input  logic        rewind,
  input  logic [2:0]  rewind_slot,
  input  logic        skip,
  input  logic        issue,

  output logic        pending,
  output logic        last,
  output logic [2:0]  issue_slot,
  output logic        issue_write,
  output logic [31:3] issue_addr,
  output logic [7:0]  issue_be,
  output logic [63:0] issue_data
);

  logic        write [4];
  logic [31:3] addr [4];
  logic [7:0]  be [4];
  logic [63:0] data [4];
  logic [2:0]  tail;
  logic [2:0]  next;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      next <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 1'b1;
        next <= tail + 1'b1;
      end else if (rewind) begin
        next <= rewind_slot;
      end else if (skip || issue) begin
        next <= next + 1'b1;
      end
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (capture) begin
      write[tail[1:0]] <= accept_write;
      addr[tail[1:0]] <= accept_addr;
      be[tail[1:0]] <= accept_be;
      data[tail[1:0]] <= accept_data;
    end
  end

  assign accept_slot = tail;
  assign pending = next != tail;
  assign last = next + 1'b1 == tail;
  assign issue_slot = next;
  assign issue_write = write[next[1:0]];
  assign issue_addr = addr[next[1:0]];
  assign issue_be = be[next[1:0]];
  assign issue_data = data[next[1:0]];

endmodule
