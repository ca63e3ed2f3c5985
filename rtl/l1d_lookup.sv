// Tag check and way select of the third pipeline cycle. The compare runs on the raw tag bits from the pin
// registers, in parallel with the tag syndromes, and a nonzero syndrome only forces a replay. The word of the
// hit way is taken from the bank the access read, unless the pipeline bypasses the arrays with a word of its own
// (an older buffered store holding the whole word, or a corrected word). The partitions' syndrome flags arrive
// late in the cycle and are used only for the replay flag, at the end of the cone.
module l1d_lookup (
  input  logic [127:0] tag_q,
  input  logic [31:13] tag,
  input  logic         bank,
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,
  input  logic [3:0]   even_nz,
  input  logic [3:0]   odd_nz,
  input  logic         bypass,
  input  logic [63:0]  bypass_word,

  output logic [3:0]   hit_way,
  output logic         hit,
  output logic [1:0]   hit_state,
  output logic [3:0]   tag_nz,
  output logic         data_nz,
  output logic [63:0]  word
);

  logic [255:0] bank_data;
  logic [3:0]   bank_nz;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [31:0] entry;

    assign entry = tag_q[32*w +: 32];

    // Raw compare
    assign hit_way[w] = entry[20:19] != 2'b00 && entry[18:0] == tag;

    l1d_ecc_tag_syndrome u_syndrome (
      .word      (entry),
      .s1        (),
      .s3        (),
      .cube_diff (),
      .parity    (),
      .nz        (tag_nz[w]),
      .ue        ()
    );

    // Bank of each way, chosen while the tags are compared, and cleared under a bypass
    assign bank_data[64*w +: 64] = bypass ? '0 : bank ? odd_data[64*w +: 64] : even_data[64*w +: 64];
    assign bank_nz[w] = bank ? odd_nz[w] : even_nz[w];
  end

  assign hit = |hit_way;

  // Way select
  // The bypass clears the array words before the hit arrives and its own word is ORed in, so that the hit
  // drives the AND-OR select directly and the word passes no multiplexer on its way to the response and
  // store-buffer registers.
  always_comb begin
    word = bypass_word & {64{bypass}};
    hit_state = '0;
    for (int w = 0; w < 4; w++) begin
      word = word | ({64{hit_way[w]}} & bank_data[64*w +: 64]);
      hit_state = hit_state | ({2{hit_way[w]}} & tag_q[32*w+19 +: 2]);
    end
  end

  // Data syndrome of the hit word
  assign data_nz = |(hit_way & bank_nz);

endmodule
