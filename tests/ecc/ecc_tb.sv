// Unit bench of the data and tag codecs against a table-based reference decoder
module ecc_tb;

  // Reference field tables, built here from the primitive polynomials
  int data_exp [0:253];
  int data_log [0:127];
  int tag_exp [0:61];
  int tag_log [0:31];

  int errors;
  int trials;
  int data_root_ue;

  function automatic int field_mul(input int a, input int b, input int order, input bit is_data);
    if (a == 0 || b == 0) begin
      return 0;
    end
    if (is_data) begin
      return data_exp[(data_log[a] + data_log[b]) % order];
    end
    return tag_exp[(tag_log[a] + tag_log[b]) % order];
  endfunction

  function automatic int field_div(input int a, input int b, input int order, input bit is_data);
    if (a == 0) begin
      return 0;
    end
    if (is_data) begin
      return data_exp[(data_log[a] - data_log[b] + order) % order];
    end
    return tag_exp[(tag_log[a] - tag_log[b] + order) % order];
  endfunction

  function automatic int field_power(input int e, input int order, input bit is_data);
    if (is_data) begin
      return data_exp[e % order];
    end
    return tag_exp[e % order];
  endfunction

  // Reference decoder following the code definition: positions 0..data-1 are
  // x^(checks+i), the next checks positions are x^j, the last one is parity.
  typedef struct {
    int  s1;
    int  s3;
    bit  parity;
    bit  nz;
    bit  ue;
    bit  final_ue;
    logic [78:0] flips;
  } decode_t;

  function automatic decode_t reference_decode(input logic [78:0] word, input bit is_data);
    decode_t result;
    int order;
    int data_bits;
    int checks;
    int bch_bits;
    int e;
    int d;
    int product;
    int value;
    int roots;
    order = is_data ? 127 : 31;
    data_bits = is_data ? 64 : 21;
    checks = is_data ? 14 : 10;
    bch_bits = data_bits + checks;
    result.s1 = 0;
    result.s3 = 0;
    result.parity = 1'b0;
    result.flips = '0;
    for (int position = 0; position <= bch_bits; position++) begin
      result.parity = result.parity ^ word[position];
    end
    for (int position = 0; position < bch_bits; position++) begin
      e = (position < data_bits) ? position + checks : position - data_bits;
      if (word[position]) begin
        result.s1 = result.s1 ^ field_power(e, order, is_data);
        result.s3 = result.s3 ^ field_power(3 * e, order, is_data);
      end
    end
    product = field_mul(result.s1, field_mul(result.s1, result.s1, order, is_data), order, is_data);
    d = result.s3 ^ product;
    result.nz = result.parity || result.s1 != 0 || result.s3 != 0;
    result.ue = result.parity ? (d != 0) : (result.s1 == 0 && result.s3 != 0);
    roots = 0;
    if (result.s1 != 0) begin
      for (int position = 0; position < bch_bits; position++) begin
        e = (position < data_bits) ? position + checks : position - data_bits;
        value = field_power(2 * e, order, is_data)
              ^ field_mul(result.s1, field_power(e, order, is_data), order, is_data)
              ^ field_div(d, result.s1, order, is_data);
        if (value == 0) begin
          roots++;
          result.flips[position] = 1'b1;
        end
      end
    end
    result.final_ue = result.ue;
    if (result.s1 != 0 && d != 0 && roots != 2) begin
      result.final_ue = 1'b1;
    end
    if (result.s1 != 0 && d == 0 && roots != 1) begin
      result.final_ue = 1'b1;
    end
    return result;
  endfunction

  // Data code under test
  logic [63:0] data_in;
  logic [14:0] data_check;
  logic [78:0] data_received;
  logic [6:0]  data_s1;
  logic [6:0]  data_s3;
  logic [6:0]  data_cube_diff;
  logic        data_parity;
  logic        data_nz;
  logic        data_ue;
  logic [6:0]  coef_s1;
  logic [6:0]  coef_d;
  logic        expect_one;
  logic        expect_two;
  logic [63:0] data_corrected;
  logic        data_final_ue;

  l1d_ecc_data_encode u_data_encode (
    .data  (data_in),
    .check (data_check)
  );

  l1d_ecc_data_syndrome u_data_syndrome (
    .word      (data_received),
    .s1        (data_s1),
    .s3        (data_s3),
    .cube_diff (data_cube_diff),
    .parity    (data_parity),
    .nz        (data_nz),
    .ue        (data_ue)
  );

  l1d_ecc_data_locate u_data_locate (
    .s1         (data_s1),
    .cube_diff  (data_cube_diff),
    .coef_s1    (coef_s1),
    .coef_d     (coef_d),
    .expect_one (expect_one),
    .expect_two (expect_two)
  );

  l1d_ecc_data_correct u_data_correct (
    .data       (data_received[63:0]),
    .coef_s1    (coef_s1),
    .coef_d     (coef_d),
    .expect_one (expect_one),
    .expect_two (expect_two),
    .ue_in      (data_ue),
    .corrected  (data_corrected),
    .ue         (data_final_ue)
  );

  // Tag code under test
  logic        clk;
  logic [20:0] tag_in;
  logic [10:0] tag_check;
  logic [31:0] tag_received;
  logic [4:0]  tag_s1;
  logic [4:0]  tag_s3;
  logic [4:0]  tag_cube_diff;
  logic        tag_parity;
  logic        tag_nz;
  logic        tag_ue;
  logic [20:0] tag_corrected;
  logic        tag_final_ue;

  l1d_ecc_tag_encode u_tag_encode (
    .data  (tag_in),
    .check (tag_check)
  );

  l1d_ecc_tag_syndrome u_tag_syndrome (
    .word      (tag_received),
    .s1        (tag_s1),
    .s3        (tag_s3),
    .cube_diff (tag_cube_diff),
    .parity    (tag_parity),
    .nz        (tag_nz),
    .ue        (tag_ue)
  );

  l1d_ecc_tag_correct u_tag_correct (
    .clk  (clk),
    .word (tag_received),
    .data (tag_corrected),
    .ue   (tag_final_ue)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", what);
    end
  endtask

  // One data trial: encode, flip, decode, compare with the reference and the weight class
  task automatic data_trial(input logic [63:0] value, input logic [78:0] flips);
    decode_t expected;
    int weight;
    data_in = value;
    #1;
    data_received = {data_check, value} ^ flips;
    #1;
    trials++;
    weight = $countones(flips);
    expected = reference_decode(data_received, 1'b1);
    if (data_s1 !== 7'(expected.s1) || data_s3 !== 7'(expected.s3) || data_parity !== expected.parity) begin
      fail($sformatf("data syndrome %h %h %b, reference %h %h %b, flips %h", data_s1, data_s3, data_parity, expected.s1, expected.s3, expected.parity, flips));
    end
    if (data_nz !== expected.nz || data_ue !== expected.ue || data_final_ue !== expected.final_ue) begin
      fail($sformatf("data flags nz %b ue %b final %b, reference %b %b %b, flips %h", data_nz, data_ue, data_final_ue, expected.nz, expected.ue, expected.final_ue, flips));
    end
    if (expected.final_ue && !expected.ue) begin
      data_root_ue++;
    end
    if (!expected.final_ue && data_corrected !== (data_received[63:0] ^ expected.flips[63:0])) begin
      fail($sformatf("data correction %h, reference %h, flips %h", data_corrected, data_received[63:0] ^ expected.flips[63:0], flips));
    end
    // Weight classes, independent of the reference decoder
    if (weight == 0 && (data_nz || data_ue || data_final_ue || data_corrected !== value)) begin
      fail($sformatf("clean word %h not clean", value));
    end
    if ((weight == 1 || weight == 2) && (!data_nz || data_ue || data_final_ue || data_corrected !== value)) begin
      fail($sformatf("data weight %0d not corrected, flips %h", weight, flips));
    end
    if (weight == 3 && (!data_nz || !data_ue || !data_final_ue)) begin
      fail($sformatf("data triple not flagged, flips %h", flips));
    end
  endtask

  function automatic logic [78:0] random_flips(input int weight, input int width);
    logic [78:0] flips;
    int position;
    flips = '0;
    while ($countones(flips) < weight) begin
      position = $urandom_range(width - 1);
      flips[position] = 1'b1;
    end
    return flips;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Tag trials stream one word a cycle through the two-stage corrector
  logic [31:0] tag_pipe_word [0:2];
  logic [31:0] tag_pipe_flips [0:2];
  bit          tag_pipe_valid [0:2];

  task automatic tag_check_output();
    decode_t expected;
    logic [31:0] received;
    int weight;
    if (!tag_pipe_valid[2]) begin
      return;
    end
    received = tag_pipe_word[2] ^ tag_pipe_flips[2];
    weight = $countones(tag_pipe_flips[2]);
    expected = reference_decode({47'b0, received}, 1'b0);
    if (tag_final_ue !== expected.final_ue) begin
      fail($sformatf("tag final ue %b, reference %b, flips %h", tag_final_ue, expected.final_ue, tag_pipe_flips[2]));
    end
    if (!expected.final_ue && tag_corrected !== (received[20:0] ^ expected.flips[20:0])) begin
      fail($sformatf("tag correction %h, reference %h", tag_corrected, received[20:0] ^ expected.flips[20:0]));
    end
    if (weight <= 2 && (tag_final_ue || tag_corrected !== tag_pipe_word[2][20:0])) begin
      fail($sformatf("tag weight %0d not corrected, flips %h", weight, tag_pipe_flips[2]));
    end
    if (weight == 3 && !tag_final_ue) begin
      fail($sformatf("tag triple not flagged, flips %h", tag_pipe_flips[2]));
    end
  endtask

  task automatic tag_trial(input logic [20:0] value, input logic [31:0] flips);
    decode_t expected;
    int weight;
    tag_in = value;
    #1;
    tag_received = {tag_check, value} ^ flips;
    #1;
    trials++;
    weight = $countones(flips);
    expected = reference_decode({47'b0, tag_received}, 1'b0);
    if (tag_s1 !== 5'(expected.s1) || tag_s3 !== 5'(expected.s3) || tag_parity !== expected.parity) begin
      fail($sformatf("tag syndrome %h %h %b, reference %h %h %b", tag_s1, tag_s3, tag_parity, expected.s1, expected.s3, expected.parity));
    end
    if (tag_nz !== expected.nz || tag_ue !== expected.ue) begin
      fail($sformatf("tag flags nz %b ue %b, reference %b %b, flips %h", tag_nz, tag_ue, expected.nz, expected.ue, flips));
    end
    if (weight == 0 && (tag_nz || tag_ue)) begin
      fail("clean tag not clean");
    end
    if ((weight == 1 || weight == 2) && (!tag_nz || tag_ue)) begin
      fail($sformatf("tag weight %0d flagged uncorrectable, flips %h", weight, flips));
    end
    if (weight == 3 && (!tag_nz || !tag_ue)) begin
      fail($sformatf("tag triple not flagged, flips %h", flips));
    end
    tag_pipe_word[0] = {tag_check, value};
    tag_pipe_flips[0] = flips;
    tag_pipe_valid[0] = 1'b1;
    @(posedge clk);
    #1;
    tag_pipe_word[2] = tag_pipe_word[1];
    tag_pipe_flips[2] = tag_pipe_flips[1];
    tag_pipe_valid[2] = tag_pipe_valid[1];
    tag_pipe_word[1] = tag_pipe_word[0];
    tag_pipe_flips[1] = tag_pipe_flips[0];
    tag_pipe_valid[1] = tag_pipe_valid[0];
    tag_check_output();
  endtask

  int seed;
  int data_triples;
  int data_multiples;
  int tag_multiples;
  int x;

  initial begin
    errors = 0;
    trials = 0;
    data_root_ue = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    x = $urandom(seed);
    if (!$value$plusargs("data_triples=%d", data_triples)) begin
      data_triples = 200000;
    end
    data_multiples = 50000;
    tag_multiples = 50000;
    tag_pipe_valid[0] = 1'b0;
    tag_pipe_valid[1] = 1'b0;
    tag_pipe_valid[2] = 1'b0;

    // Tables from x^7 + x^3 + 1 and x^5 + x^2 + 1
    x = 1;
    for (int i = 0; i < 127; i++) begin
      data_exp[i] = x;
      data_exp[i + 127] = x;
      data_log[x] = i;
      x = x << 1;
      if (x & 128) begin
        x = x ^ 'h89;
      end
    end
    x = 1;
    for (int i = 0; i < 31; i++) begin
      tag_exp[i] = x;
      tag_exp[i + 31] = x;
      tag_log[x] = i;
      x = x << 1;
      if (x & 32) begin
        x = x ^ 'h25;
      end
    end

    // Data code: clean words and corner values
    data_trial(64'h0, '0);
    data_trial(64'hffff_ffff_ffff_ffff, '0);
    for (int i = 0; i < 1000; i++) begin
      data_trial(random_word(), '0);
    end
    $display("data clean: %0d trials, %0d errors", trials, errors);

    // Every single error, on eight words
    for (int w = 0; w < 8; w++) begin
      logic [63:0] value;
      value = (w == 0) ? 64'h0 : random_word();
      for (int p = 0; p < 79; p++) begin
        data_trial(value, 79'(1) << p);
      end
    end
    $display("data singles: %0d trials, %0d errors", trials, errors);

    // Every double error, a new random word each
    for (int p = 0; p < 79; p++) begin
      for (int q = p + 1; q < 79; q++) begin
        data_trial(random_word(), (79'(1) << p) | (79'(1) << q));
      end
    end
    $display("data doubles: %0d trials, %0d errors", trials, errors);

    // Random triples
    for (int i = 0; i < data_triples; i++) begin
      data_trial(random_word(), random_flips(3, 79));
    end
    $display("data triples: %0d trials, %0d errors", trials, errors);

    // Four to eight errors against the reference, which reaches the out-of-range roots
    for (int i = 0; i < data_multiples; i++) begin
      data_trial(random_word(), random_flips(4 + (i % 5), 79));
    end
    $display("data 4 to 8 errors: %0d trials, %0d errors, %0d uncorrectable by their roots alone", trials, errors, data_root_ue);

    // Tag code: every single, double and triple error
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 32; p++) begin
        tag_trial(21'($urandom), 32'(1) << p);
      end
    end
    for (int p = 0; p < 32; p++) begin
      for (int q = p + 1; q < 32; q++) begin
        tag_trial(21'($urandom), (32'(1) << p) | (32'(1) << q));
      end
    end
    for (int p = 0; p < 32; p++) begin
      for (int q = p + 1; q < 32; q++) begin
        for (int r = q + 1; r < 32; r++) begin
          tag_trial(21'($urandom), (32'(1) << p) | (32'(1) << q) | (32'(1) << r));
        end
      end
    end
    tag_trial(21'h0, '0);
    for (int i = 0; i < 1000; i++) begin
      tag_trial(21'($urandom), '0);
    end
    for (int i = 0; i < tag_multiples; i++) begin
      tag_trial(21'($urandom), 32'(random_flips(4 + (i % 5), 32)));
    end
    tag_trial(21'h0, '0);
    tag_trial(21'h0, '0);
    $display("tag: %0d trials in all, %0d errors", trials, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
