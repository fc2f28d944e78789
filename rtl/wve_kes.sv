module wve_kes (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [3:0][9:0]  syndrome,
  output logic             done,
  output logic [4:0][9:0]  locator,
  output logic [2:0]       degree,
  output logic             clean
);

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  // row k has a 1 at i * 10 + j when x^(i + j) mod p(x) has bit k
  function automatic logic [9:0][99:0] product_matrix();
    logic [9:0][99:0] rows;
    logic [18:0][9:0] reduced;
    rows = '0;
    reduced[0] = 10'd1;
    for (int n = 1; n < 19; n++)
      reduced[n] = times_alpha(reduced[n - 1]);
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++)
        for (int k = 0; k < 10; k++)
          rows[k][i * 10 + j] = reduced[i + j][k];
    return rows;
  endfunction

  // row k marks the bits of a whose sum is bit k of a^2
  function automatic logic [9:0][9:0] square_matrix();
    logic [9:0][9:0] rows;
    logic [9:0] column;
    rows = '0;
    column = 10'd1;
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 10; k++)
        rows[k][s] = column[k];
      column = times_alpha(times_alpha(column));
    end
    return rows;
  endfunction

  localparam logic [9:0][99:0] PRODUCT = product_matrix();
  localparam logic [9:0][9:0] SQUARE = square_matrix();

  function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
    logic [99:0] terms;
    logic [9:0] product;
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++)
        terms[i * 10 + j] = a[i] & b[j];
    for (int k = 0; k < 10; k++)
      product[k] = ^(terms & PRODUCT[k]);
    return product;
  endfunction

  function automatic logic [9:0] gf_square(input logic [9:0] a);
    logic [9:0] result;
    for (int k = 0; k < 10; k++)
      result[k] = ^(a & SQUARE[k]);
    return result;
  endfunction

  // even syndromes are squares of the odd ones
  logic [9:0] syndrome_2;
  logic [9:0] syndrome_4;
  logic [9:0] syndrome_6;

  assign syndrome_2 = gf_square(syndrome[0]);
  assign syndrome_4 = gf_square(syndrome_2);
  assign syndrome_6 = gf_square(syndrome[1]);

  // window[i] holds S(2 step + 1 - i), upcoming holds the syndromes still to enter it
  logic [4:0][9:0] window;
  logic [5:0][9:0] upcoming;
  logic [4:0][9:0] previous;
  logic [9:0]      gamma;
  logic [9:0]      delta;
  logic [1:0]      step;
  logic            busy;
  logic            update_phase;

  // the five locator products serve the discrepancy, then the update (with gamma); their second operand
  // is registered a cycle ahead, since selecting it by update_phase in the same cycle left the discrepancy
  // path 112 ps short of the clock period at the slow corner after routing
  logic [4:0][9:0] operand;
  logic [4:0][9:0] product;
  logic [9:0]      discrepancy;
  logic            take_update;

  always_comb begin
    discrepancy = '0;
    for (int i = 0; i < 5; i++) begin
      product[i] = gf_multiply(locator[i], operand[i]);
      discrepancy ^= product[i];
    end
  end

  assign take_update = delta != 10'd0 && {1'b0, degree} <= {2'b00, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && update_phase && step == 2'd3;
      if (start)
        busy <= 1'b1;
      else if (update_phase && step == 2'd3)
        busy <= 1'b0;
    end
  end

  // the first discrepancy is S1 itself, so the first step starts with its update
  always_ff @(posedge clk) begin
    if (start) begin
      locator <= {40'd0, 10'd1};
      previous <= {40'd0, 10'd1};
      gamma <= 10'd1;
      delta <= syndrome[0];
      degree <= 3'd0;
      step <= 2'd0;
      update_phase <= 1'b1;
      operand <= {5{10'd1}};
      window <= {40'd0, syndrome[0]};
      upcoming <= {syndrome[3], syndrome_6, syndrome[2], syndrome_4, syndrome[1], syndrome_2};
      clean <= syndrome == '0;
    end else if (busy && !update_phase) begin
      delta <= discrepancy;
      update_phase <= 1'b1;
      operand <= {5{gamma}};
    end else if (busy) begin
      for (int i = 0; i < 5; i++)
        locator[i] <= product[i] ^ (i == 0 ? 10'd0 : gf_multiply(delta, previous[i - 1]));
      if (take_update) begin
        previous <= {locator[3:0], 10'd0};
        degree <= 3'(2 * step + 1) - degree;
        gamma <= delta;
      end else begin
        previous <= {previous[2:0], 20'd0};
      end
      window <= {window[2:0], upcoming[0], upcoming[1]};
      operand <= {window[2:0], upcoming[0], upcoming[1]};
      upcoming <= {20'd0, upcoming[5:2]};
      step <= step + 2'd1;
      update_phase <= 1'b0;
    end
  end

endmodule
