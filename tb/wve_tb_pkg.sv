`timescale 1ns/1ps

package wve_tb_pkg;

  typedef logic [575:0] line_t;

  // gf(2^10), p(x) = x^10 + x^3 + 1
  int gf_exp [0:2045];
  int gf_log [0:1023];
  logic [40:0] generator;

  // loop bounds held in variables, so that the simulator keeps these loops rolled
  int line_bits = 576;
  int message_bits = 536;
  int group_count = 64;
  int parity_bits = 40;
  int data_words = 16;

  // one host write as the scoreboard and the device model see it
  typedef struct {
    int          id;
    logic [27:0] line;
    logic [7:0]  tag;
    logic [511:0] data;
    logic [23:0] meta;
    line_t       codeword;
    bit          unchecked;
  } write_t;

  typedef struct {
    logic [27:0] line;
    logic [7:0]  tag;
    int          accepted_id;
    longint      accepted_cycle;
    bit          on_live;
    int          row;
    int          behind;
    int          limit;
  } read_t;

  // a plain read as issued on the dfi
  typedef struct {
    logic [27:0] line;
    line_t       received;
    line_t       target;
    int          write_id;
    bit          unchecked;
  } dfi_read_t;

  typedef struct {
    logic [7:0] tag;
    bit         fail;
    logic [27:0] line;
  } response_t;

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // product of (x - alpha^j) over the cyclotomic coset of i, as a binary polynomial
  function automatic logic [10:0] minimal_polynomial(int i);
    int coefficient [0:10];
    int degree;
    int j;
    logic [10:0] result;
    for (int k = 0; k <= 10; k++)
      coefficient[k] = 0;
    coefficient[0] = 1;
    degree = 0;
    j = i;
    do begin
      int root;
      root = gf_exp[j];
      for (int k = degree + 1; k >= 1; k--)
        coefficient[k] = coefficient[k - 1] ^ gf_mul(coefficient[k], root);
      coefficient[0] = gf_mul(coefficient[0], root);
      degree++;
      j = (j * 2) % 1023;
    end while (j != i);
    result = '0;
    for (int k = 0; k <= degree; k++) begin
      if (coefficient[k] > 1)
        $fatal(1, "BENCH FAIL minimal polynomial of alpha^%0d is not binary", i);
      result[k] = coefficient[k][0];
    end
    return result;
  endfunction

  function automatic void code_setup();
    int value;
    logic [40:0] product;
    value = 1;
    for (int k = 0; k < 1023; k++) begin
      gf_exp[k] = value;
      gf_exp[k + 1023] = value;
      gf_log[value] = k;
      value = value << 1;
      if (value & 1024)
        value = value ^ 1033;
    end
    product = 41'd1;
    for (int odd = 1; odd <= 7; odd += 2) begin
      logic [10:0] factor;
      logic [40:0] next;
      factor = minimal_polynomial(odd);
      next = '0;
      for (int a = 0; a <= 40; a++)
        for (int b = 0; b <= 10; b++)
          if (product[a] && factor[b] && a + b <= 40)
            next[a + b] = next[a + b] ^ 1'b1;
      product = next;
    end
    generator = product;
    if (!generator[40] || !generator[0])
      $fatal(1, "BENCH FAIL generator polynomial is not of degree 40");
  endfunction

  // codeword bit i is the coefficient of x^(575 - i)
  function automatic line_t encode(logic [511:0] data, logic [23:0] meta);
    logic [39:0] remainder;
    line_t codeword;
    codeword = '0;
    codeword[511:0] = data;
    codeword[535:512] = meta;
    remainder = '0;
    for (int i = 0; i < message_bits; i++) begin
      logic feedback;
      feedback = codeword[i] ^ remainder[39];
      remainder = {remainder[38:0], 1'b0};
      if (feedback)
        remainder = remainder ^ generator[39:0];
    end
    for (int k = 0; k < parity_bits; k++)
      codeword[536 + k] = remainder[39 - k];
    return codeword;
  endfunction

  function automatic int syndrome(line_t word, int j);
    int sum;
    sum = 0;
    for (int i = 0; i < line_bits; i++)
      if (word[i])
        sum = sum ^ gf_exp[(j * (575 - i)) % 1023];
    return sum;
  endfunction

  function automatic int ones(line_t word);
    return $countones(word);
  endfunction

  function automatic logic [63:0] groups_of(line_t word);
    logic [63:0] result;
    result = '0;
    for (int g = 0; g < group_count; g++)
      result[g] = |word[9 * g +: 9];
    return result;
  endfunction

  function automatic line_t random_errors(int count);
    line_t pattern;
    pattern = '0;
    while (ones(pattern) < count)
      pattern[$urandom_range(575, 0)] = 1'b1;
    return pattern;
  endfunction

  // errors confined to the given groups, at least one bit in each
  function automatic line_t group_errors(logic [63:0] groups, int bits_per_group);
    line_t pattern;
    pattern = '0;
    for (int g = 0; g < group_count; g++)
      if (groups[g])
        while (ones(pattern & (line_t'(9'h1ff) << (9 * g))) < bits_per_group)
          pattern[9 * g + $urandom_range(8, 0)] = 1'b1;
    return pattern;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int k = 0; k < data_words; k++)
      data[32 * k +: 32] = $urandom();
    return data;
  endfunction

endpackage
