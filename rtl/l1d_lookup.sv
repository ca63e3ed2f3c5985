// Tag check and way select of the third pipeline cycle. The compare runs on the raw tag bits from the pin
// registers, in parallel with the tag syndromes, and a nonzero syndrome only forces a replay. The word of the
// hit way is taken from the bank the access read, unless an older buffered store holds the whole word. The
// partitions' syndrome flags arrive late in the cycle and are used only for the replay flag, at the end of the cone.
module l1d_lookup (
  input  logic [127:0] tag_q,
  input  logic [31:13] tag,
  input  logic         bank,
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,
  input  logic [3:0]   even_nz,
  input  logic [3:0]   odd_nz,
  input  logic         buffered,
  input  logic [63:0]  buffered_word,

  output logic [3:0]   hit_way,
  output logic         hit,
  output logic [1:0]   hit_state,
  output logic [3:0]   tag_nz,
  output logic         data_nz,
  output logic [63:0]  word
);

  logic [63:0] array_word;
  logic [3:0]  select_even;
  logic [3:0]  select_odd;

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
  end

  assign hit = |hit_way;

  // Way select
  // The bank bit is folded into eight word selects here, so that it does not fan out over all 512 data bits.
  assign select_even = hit_way & {4{~bank}};
  assign select_odd = hit_way & {4{bank}};

  always_comb begin
    array_word = '0;
    hit_state = '0;
    for (int w = 0; w < 4; w++) begin
      array_word = array_word | ({64{select_even[w]}} & even_data[64*w +: 64]);
      array_word = array_word | ({64{select_odd[w]}} & odd_data[64*w +: 64]);
      hit_state = hit_state | ({2{hit_way[w]}} & tag_q[32*w+19 +: 2]);
    end
  end

  assign word = buffered ? buffered_word : array_word;

  // Data syndrome of the hit word
  assign data_nz = |((select_even & even_nz) | (select_odd & odd_nz));

endmodule
