module wve_chien #(
  parameter int CHIEN_POSITIONS = 36
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic [4:0][9:0]             locator,
  input  logic [2:0]                  degree,
  input  logic                        clean,
  output logic                        flags_valid,
  output logic                        flags_first,
  output logic [CHIEN_POSITIONS-1:0]  flags,
  output logic                        done,
  output logic [2:0]                  root_count,
  output logic [2:0]                  line_degree,
  output logic                        line_clean
);

  localparam int WINDOWS = (576 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int LAST_LANES = 576 - (WINDOWS - 1) * CHIEN_POSITIONS;
  localparam int GROUPS = (CHIEN_POSITIONS + 7) / 8;
  localparam int WINDOW_BITS = $clog2(WINDOWS);

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int i = 0; i < exponent % 1023; i++)
      value = times_alpha(value);
    return value;
  endfunction

  // rows of the constant multiplier by alpha^exponent
  function automatic logic [9:0][9:0] scale_matrix(input int exponent);
    logic [9:0][9:0] rows;
    logic [9:0] column;
    rows = '0;
    column = alpha_power(exponent);
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 10; k++)
        rows[k][s] = column[k];
      column = times_alpha(column);
    end
    return rows;
  endfunction

  // lane p adds term[k] * alpha^((k + 1) p) over the four terms, as rows over the 40 term bits
  function automatic logic [9:0][39:0] lane_matrix(input int lane);
    logic [9:0][39:0] rows;
    logic [9:0] column;
    rows = '0;
    for (int k = 0; k < 4; k++) begin
      column = alpha_power((k + 1) * lane);
      for (int s = 0; s < 10; s++) begin
        for (int b = 0; b < 10; b++)
          rows[b][10 * k + s] = column[b];
        column = times_alpha(column);
      end
    end
    return rows;
  endfunction

  function automatic logic [9:0] scale(input logic [9:0] value, input logic [9:0][9:0] rows);
    logic [9:0] result;
    for (int k = 0; k < 10; k++)
      result[k] = ^(value & rows[k]);
    return result;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total += {3'd0, bits[i]};
    return total;
  endfunction

  // term[k] steps through locator[k + 1] * alpha^((k + 1) (i - 575)) for the first bit i of each window
  logic [3:0][9:0]          term;
  logic [9:0]               constant_term;
  logic [WINDOW_BITS-1:0]   window;
  logic                     evaluating;
  logic                     last_window;
  logic [2:0]               degree_held;
  logic                     clean_held;

  assign last_window = window == WINDOW_BITS'(WINDOWS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      evaluating <= 1'b0;
      window <= '0;
    end else if (start) begin
      evaluating <= 1'b1;
      window <= '0;
    end else if (evaluating) begin
      evaluating <= !last_window;
      window <= window + WINDOW_BITS'(1);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_term
    localparam logic [9:0][9:0] INITIAL = scale_matrix(448 * (k + 1));
    localparam logic [9:0][9:0] STEP = scale_matrix(CHIEN_POSITIONS * (k + 1));

    always_ff @(posedge clk)
      if (start)
        term[k] <= scale(locator[k + 1], INITIAL);
      else if (evaluating)
        term[k] <= scale(term[k], STEP);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      constant_term <= locator[0];
      degree_held <= degree;
      clean_held <= clean;
    end
    if (evaluating && last_window) begin
      line_degree <= degree_held;
      line_clean <= clean_held;
    end
  end

  // lanes past bit 575 in the last window lie outside the shortened code
  for (genvar p = 0; p < CHIEN_POSITIONS; p++) begin : g_lane
    localparam logic [9:0][39:0] LANE = lane_matrix(p);

    logic [9:0] value;

    for (genvar b = 0; b < 10; b++) begin : g_bit
      assign value[b] = constant_term[b] ^ ^(term & LANE[b]);
    end

    always_ff @(posedge clk)
      flags[p] <= value == 10'd0 && (p < LAST_LANES || !last_window);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_valid <= 1'b0;
      flags_first <= 1'b0;
    end else begin
      flags_valid <= evaluating;
      flags_first <= evaluating && window == '0;
    end
  end

  // root count, two stages
  logic                    flags_last;
  logic                    count_valid;
  logic                    count_first;
  logic                    count_last;
  logic [GROUPS-1:0][3:0]  group_count;
  logic [GROUPS*8-1:0]     padded_flags;
  logic [2:0]              window_roots;

  assign padded_flags = (GROUPS * 8)'(flags);

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_last <= 1'b0;
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      done <= 1'b0;
    end else begin
      flags_last <= evaluating && last_window;
      count_valid <= flags_valid;
      count_first <= flags_first;
      count_last <= flags_last;
      done <= count_valid && count_last;
    end
  end

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      group_count[g] <= count_ones(padded_flags[8 * g +: 8]);

  // a locator of degree four with a nonzero constant term has at most four roots, so three bits hold the count
  always_comb begin
    window_roots = 3'd0;
    for (int g = 0; g < GROUPS; g++)
      window_roots += group_count[g][2:0];
  end

  always_ff @(posedge clk)
    if (count_valid)
      root_count <= (count_first ? 3'd0 : root_count) + window_roots;

endmodule
