module wve_encoder (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    phase,
  input  logic          scan_en,
  input  logic          start,
  input  logic [535:0]  message,
  input  logic [5:0]    slot,
  output logic          done,
  output logic [39:0]   parity,
  output logic [5:0]    done_slot
);

  localparam int CHUNKS = 7;
  localparam int CHUNK_BITS = 77;
  localparam int PADDING = CHUNKS * CHUNK_BITS - 536;

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = 10'd0;
    shifted = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  // g(x) is the product of (x + alpha^e) over the conjugates of alpha, alpha^3, alpha^5 and alpha^7
  function automatic logic [40:0] generator_polynomial();
    logic [40:0][9:0] coefficient;
    logic [40:0] result;
    logic [9:0] root;
    logic [9:0] first_root;
    int degree;
    coefficient = '0;
    coefficient[0] = 10'd1;
    degree = 0;
    first_root = times_alpha(10'd1);
    for (int power = 1; power < 8; power += 2) begin
      root = first_root;
      for (int conjugate = 0; conjugate < 10; conjugate++) begin
        for (int i = degree + 1; i > 0; i--)
          coefficient[i] = coefficient[i - 1] ^ gf_multiply(coefficient[i], root);
        coefficient[0] = gf_multiply(coefficient[0], root);
        degree++;
        root = gf_multiply(root, root);
      end
      first_root = gf_multiply(first_root, gf_multiply(times_alpha(10'd1), times_alpha(10'd1)));
    end
    for (int i = 0; i < 41; i++)
      result[i] = coefficient[i][0];
    return result;
  endfunction

  // one chunk of the division: next = (remainder x^77 + chunk(x) x^40) mod g(x), as rows over {chunk, remainder}
  function automatic logic [39:0][116:0] chunk_matrix();
    logic [39:0][116:0] rows;
    logic [40:0] generator;
    logic [40:0] power;
    generator = generator_polynomial();
    rows = '0;
    power = 41'd1;
    for (int n = 0; n < 117; n++) begin
      for (int k = 0; k < 40; k++) begin
        if (n >= 77)
          rows[k][n - 77] = power[k];
        if (n >= 40)
          rows[k][40 + 116 - n] = power[k];
      end
      power = power << 1;
      if (power[40])
        power ^= generator;
    end
    return rows;
  endfunction

  localparam logic [39:0][116:0] UPDATE = chunk_matrix();

  // the landing register takes the staged message at the end of ck_phase 0, then shifts one chunk a cycle,
  // highest powers first; its clock runs only for those cycles
  logic [2:0]                       chunk;
  logic                             encoding;
  logic                             shifting;
  logic                             last_chunk;
  logic                             start_landed;
  logic                             landing_clock;
  logic [CHUNKS*CHUNK_BITS-1:0]     message_landed;
  logic [5:0]                       slot_landed;
  logic [CHUNK_BITS-1:0]            chunk_bits;
  logic [39:0]                      remainder;
  logic [39:0]                      feedback;
  logic [39:0]                      remainder_next;

  // encoding waits for ck_phase 2, so the seventh chunk ends on the edge that starts ck_phase 1 and the result
  // never changes on a clk_fe edge
  assign encoding = (start_landed && phase == 2'd2) || chunk != 3'd0;
  assign last_chunk = chunk == 3'(CHUNKS - 1);
  assign shifting = encoding && !last_chunk;

  always_ff @(posedge clk)
    if (rst)
      start_landed <= 1'b0;
    else if (phase == 2'd0)
      start_landed <= start;

  wve_clock_gate u_landing_gate (
    .clk     (clk),
    .en      (rst || phase == 2'd0 || shifting),
    .test_en (scan_en),
    .gclk    (landing_clock)
  );

  // the last chunk is read in ck_phase 0, so the next message can land behind it
  always_ff @(posedge landing_clock)
    if (shifting)
      message_landed <= message_landed >> CHUNK_BITS;
    else
      message_landed <= {message, PADDING'(0)};

  always_ff @(posedge clk)
    if (phase == 2'd0 && !shifting)
      slot_landed <= slot;

  start_spacing: assert property (@(posedge clk) disable iff (rst) !(start_landed && phase == 2'd2) || chunk == 3'd0);

  // seven chunks from ck_phase 2 to the next ck_phase 0
  assign chunk_bits = message_landed[CHUNK_BITS-1:0];
  assign feedback = chunk == 3'd0 ? 40'd0 : remainder;

  for (genvar k = 0; k < 40; k++) begin : g_remainder
    assign remainder_next[k] = ^({chunk_bits, feedback} & UPDATE[k]);
  end

  always_ff @(posedge clk)
    if (rst)
      chunk <= 3'd0;
    else if (encoding)
      chunk <= last_chunk ? 3'd0 : chunk + 3'd1;

  always_ff @(posedge clk)
    if (encoding)
      remainder <= remainder_next;

  // result from the start of ck_phase 1, held for one clk_fe period
  always_ff @(posedge clk)
    if (rst)
      done <= 1'b0;
    else if (phase == 2'd0)
      done <= encoding && last_chunk;

  always_ff @(posedge clk)
    if (encoding && last_chunk) begin
      for (int k = 0; k < 40; k++)
        parity[k] <= remainder_next[39 - k];
      done_slot <= slot_landed;
    end

endmodule
