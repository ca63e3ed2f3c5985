// Victim buffer: one line read from the data arrays for an eviction, a flush or a snoop, sent as two beats
module l1d_victim_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         capture,
  input  logic         capture_pair,
  input  logic [3:0]   capture_way,
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,

  input  logic         poison_clear,
  input  logic [3:0]   poison_set,

  input  logic         patch,
  input  logic [1:0]   patch_index,
  input  logic [63:0]  patch_data,

  input  logic         send,
  input  logic [26:0]  send_addr,
  input  logic         send_snoop,
  output logic         busy,

  output logic         bus_vic_valid,
  input  logic         bus_vic_ready,
  output logic [26:0]  bus_vic_addr,
  output logic [127:0] bus_vic_data,
  output logic         bus_vic_beat,
  output logic         bus_vic_snoop,
  output logic         bus_vic_poison
);

  logic [63:0] word [4];
  logic [3:0]  poison;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  // Way select
  always_comb begin
    even_word = '0;
    odd_word = '0;
    for (int w = 0; w < 4; w++) begin
      even_word = even_word | ({64{capture_way[w]}} & even_data[64*w +: 64]);
      odd_word = odd_word | ({64{capture_way[w]}} & odd_data[64*w +: 64]);
    end
  end

  // Line data
  always_ff @(posedge clk) begin
    if (capture) begin
      word[{capture_pair, 1'b0}] <= even_word;
      word[{capture_pair, 1'b1}] <= odd_word;
    end else if (patch) begin
      word[patch_index] <= patch_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poison <= '0;
    end else if (poison_clear) begin
      poison <= '0;
    end else begin
      poison <= poison | poison_set;
    end
  end

  // Beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_vic_valid <= 1'b0;
      bus_vic_beat <= 1'b0;
      bus_vic_addr <= '0;
      bus_vic_snoop <= 1'b0;
    end else if (send) begin
      bus_vic_valid <= 1'b1;
      bus_vic_beat <= 1'b0;
      bus_vic_addr <= send_addr;
      bus_vic_snoop <= send_snoop;
    end else if (bus_vic_valid && bus_vic_ready) begin
      if (bus_vic_beat) begin
        bus_vic_valid <= 1'b0;
        bus_vic_beat <= 1'b0;
      end else begin
        bus_vic_beat <= 1'b1;
      end
    end
  end

  assign busy = bus_vic_valid;
  assign bus_vic_data = bus_vic_beat ? {word[3], word[2]} : {word[1], word[0]};
  assign bus_vic_poison = bus_vic_beat ? |poison[3:2] : |poison[1:0];

endmodule
