module wve_syndrome (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [35:0]      in_data,
  output logic             done,
  output logic [3:0][9:0]  syndrome
);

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

  // one beat of horner's rule: next = state * alpha^(36 j) + sum of data[b] * alpha^(j (35 - b)),
  // as rows over {data, state}
  function automatic logic [9:0][45:0] beat_matrix(input int power);
    logic [9:0][45:0] rows;
    logic [9:0] column;
    rows = '0;
    column = alpha_power(36 * power);
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 10; k++)
        rows[k][s] = column[k];
      column = times_alpha(column);
    end
    column = 10'd1;
    for (int b = 35; b >= 0; b--) begin
      for (int k = 0; k < 10; k++)
        rows[k][10 + b] = column[k];
      column = alpha_power(power * (36 - b));
    end
    return rows;
  endfunction

  logic [3:0] beats_seen;
  logic [3:0] beat_number;

  assign beat_number = in_first ? 4'd0 : beats_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_seen <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= in_valid && beat_number == 4'd15;
      if (in_valid)
        beats_seen <= beat_number + 4'd1;
    end
  end

  line_framing: assert property (@(posedge clk) disable iff (rst) !in_valid || (in_first == (beats_seen == 4'd0)));

  // S1, S3, S5, S7 accumulate while the line arrives; they are read in the done cycle
  for (genvar j = 0; j < 4; j++) begin : g_power
    localparam logic [9:0][45:0] UPDATE = beat_matrix(2 * j + 1);

    logic [9:0] feedback;

    assign feedback = in_first ? 10'd0 : syndrome[j];

    always_ff @(posedge clk)
      if (in_valid)
        for (int k = 0; k < 10; k++)
          syndrome[j][k] <= ^({in_data, feedback} & UPDATE[k]);
  end

endmodule
