// Field arithmetic and code constants of the data and tag codes
package l1d_ecc_pkg;

  // Data code, GF(2^7) with x^7 + x^3 + 1
  localparam int DATA_BITS = 64;
  localparam int DATA_BCH_CHECKS = 14;
  localparam int DATA_BCH_BITS = 78;
  localparam int DATA_WORD_BITS = 79;
  localparam int DATA_FIELD_ORDER = 127;

  // m1(x) m3(x) = (x^7 + x^3 + 1)(x^7 + x^3 + x^2 + x + 1)
  localparam logic [14:0] DATA_GENERATOR = 15'h4377;

  // Tag code, GF(2^5) with x^5 + x^2 + 1, full length 31
  localparam int TAG_BITS = 21;
  localparam int TAG_BCH_CHECKS = 10;
  localparam int TAG_BCH_BITS = 31;
  localparam int TAG_FIELD_ORDER = 31;

  // m1(x) m3(x) = (x^5 + x^2 + 1)(x^5 + x^4 + x^3 + x^2 + 1)
  localparam logic [10:0] TAG_GENERATOR = 11'h769;

  // Multipliers, also used on signals
  function automatic logic [6:0] gf7_mul(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] product;
    logic [6:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 7; i++) begin
      product = product ^ (shifted & {7{b[i]}});
      shifted = {shifted[5:0], 1'b0} ^ ({7{shifted[6]}} & 7'h09);
    end
    return product;
  endfunction

  function automatic logic [4:0] gf5_mul(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] product;
    logic [4:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 5; i++) begin
      product = product ^ (shifted & {5{b[i]}});
      shifted = {shifted[3:0], 1'b0} ^ ({5{shifted[4]}} & 5'h05);
    end
    return product;
  endfunction

  function automatic logic [6:0] gf7_power(input int exponent);
    logic [6:0] value;
    value = 7'h01;
    for (int i = 0; i < exponent % DATA_FIELD_ORDER; i++) begin
      value = gf7_mul(value, 7'h02);
    end
    return value;
  endfunction

  function automatic logic [4:0] gf5_power(input int exponent);
    logic [4:0] value;
    value = 5'h01;
    for (int i = 0; i < exponent % TAG_FIELD_ORDER; i++) begin
      value = gf5_mul(value, 5'h02);
    end
    return value;
  endfunction

  // Power of x carried by each codeword position
  function automatic int data_exponent(input int position);
    if (position < DATA_BITS) begin
      return position + DATA_BCH_CHECKS;
    end
    return position - DATA_BITS;
  endfunction

  function automatic int tag_exponent(input int position);
    if (position < TAG_BITS) begin
      return position + TAG_BCH_CHECKS;
    end
    return position - TAG_BITS;
  endfunction

  // Encoder masks: data bit i feeds check bit j when x^(14+i) mod g(x) has term x^j
  function automatic logic [DATA_BITS-1:0] data_check_mask(input int check);
    logic [DATA_BITS-1:0] mask;
    logic [DATA_BCH_CHECKS-1:0] remainder;
    remainder = DATA_GENERATOR[DATA_BCH_CHECKS-1:0];
    for (int i = 0; i < DATA_BITS; i++) begin
      mask[i] = remainder[check];
      remainder = {remainder[DATA_BCH_CHECKS-2:0], 1'b0} ^ ({DATA_BCH_CHECKS{remainder[DATA_BCH_CHECKS-1]}} & DATA_GENERATOR[DATA_BCH_CHECKS-1:0]);
    end
    return mask;
  endfunction

  // The overall parity folded onto the data bits
  function automatic logic [DATA_BITS-1:0] data_parity_mask();
    logic [DATA_BITS-1:0] mask;
    logic [DATA_BCH_CHECKS-1:0] remainder;
    remainder = DATA_GENERATOR[DATA_BCH_CHECKS-1:0];
    for (int i = 0; i < DATA_BITS; i++) begin
      mask[i] = ~(^remainder);
      remainder = {remainder[DATA_BCH_CHECKS-2:0], 1'b0} ^ ({DATA_BCH_CHECKS{remainder[DATA_BCH_CHECKS-1]}} & DATA_GENERATOR[DATA_BCH_CHECKS-1:0]);
    end
    return mask;
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_check_mask(input int check);
    logic [TAG_BITS-1:0] mask;
    logic [TAG_BCH_CHECKS-1:0] remainder;
    remainder = TAG_GENERATOR[TAG_BCH_CHECKS-1:0];
    for (int i = 0; i < TAG_BITS; i++) begin
      mask[i] = remainder[check];
      remainder = {remainder[TAG_BCH_CHECKS-2:0], 1'b0} ^ ({TAG_BCH_CHECKS{remainder[TAG_BCH_CHECKS-1]}} & TAG_GENERATOR[TAG_BCH_CHECKS-1:0]);
    end
    return mask;
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_parity_mask();
    logic [TAG_BITS-1:0] mask;
    logic [TAG_BCH_CHECKS-1:0] remainder;
    remainder = TAG_GENERATOR[TAG_BCH_CHECKS-1:0];
    for (int i = 0; i < TAG_BITS; i++) begin
      mask[i] = ~(^remainder);
      remainder = {remainder[TAG_BCH_CHECKS-2:0], 1'b0} ^ ({TAG_BCH_CHECKS{remainder[TAG_BCH_CHECKS-1]}} & TAG_GENERATOR[TAG_BCH_CHECKS-1:0]);
    end
    return mask;
  endfunction

  // Syndrome masks: bit k of r(alpha^power) over the BCH positions
  function automatic logic [DATA_BCH_BITS-1:0] data_syndrome_mask(input int power, input int bit_index);
    logic [DATA_BCH_BITS-1:0] mask;
    logic [6:0] element;
    for (int position = 0; position < DATA_BCH_BITS; position++) begin
      element = gf7_power(power * data_exponent(position));
      mask[position] = element[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [TAG_BCH_BITS-1:0] tag_syndrome_mask(input int power, input int bit_index);
    logic [TAG_BCH_BITS-1:0] mask;
    logic [4:0] element;
    for (int position = 0; position < TAG_BCH_BITS; position++) begin
      element = gf5_power(power * tag_exponent(position));
      mask[position] = element[bit_index];
    end
    return mask;
  endfunction

  // Chien masks: bit k of S1 X^2 + S1^2 X at X = alpha^e, as a linear map of the S1 bits
  function automatic logic [6:0] data_chien_mask(input int position, input int bit_index);
    logic [6:0] mask;
    logic [6:0] column;
    int exponent;
    exponent = data_exponent(position);
    for (int j = 0; j < 7; j++) begin
      column = gf7_power(j + 2 * exponent) ^ gf7_power(2 * j + exponent);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [4:0] tag_chien_mask(input int position, input int bit_index);
    logic [4:0] mask;
    logic [4:0] column;
    int exponent;
    exponent = tag_exponent(position);
    for (int j = 0; j < 5; j++) begin
      column = gf5_power(j + 2 * exponent) ^ gf5_power(2 * j + exponent);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

endpackage
