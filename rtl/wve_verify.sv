module wve_verify (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    phase,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic [35:0]   read_data,
  input  logic [35:0]   expect_data,
  output logic          done,
  output logic          pass,
  output logic [63:0]   mask
);

  // any and several differing bits of a vector, by a tree of pairs
  function automatic logic [1:0] count_class(input logic [35:0] bits);
    logic [35:0] any;
    logic [35:0] several;
    any = bits;
    several = '0;
    for (int width = 36; width > 1; width = (width + 1) / 2)
      for (int i = 0; i < width / 2; i++) begin
        several[i] = several[2 * i] || several[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i] = any[2 * i] || any[2 * i + 1];
        if (width % 2 == 1 && i == width / 2 - 1) begin
          several[i + 1] = several[width - 1];
          any[i + 1] = any[width - 1];
        end
      end
    return {several[0], any[0]};
  endfunction

  // every beat is folded into the line state in its own cycle
  logic [35:0] difference;
  logic [3:0]  beat_groups;
  logic [1:0]  beat_class;
  logic [3:0]  beats_seen;
  logic [3:0]  beat_number;
  logic        line_end;
  logic        line_any;
  logic        line_several;
  logic [63:0] line_mask;
  logic        any_next;
  logic        several_next;

  assign difference = read_data ^ expect_data;
  assign beat_class = count_class(difference);
  assign beat_number = in_first ? 4'd0 : beats_seen;
  assign line_end = in_valid && beat_number == 4'd15;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign beat_groups[g] = |difference[9 * g +: 9];
  end

  assign any_next = beat_class[0] || (!in_first && line_any);
  assign several_next = beat_class[1] || (!in_first && (line_several || (line_any && beat_class[0])));

  always_ff @(posedge clk)
    if (rst)
      beats_seen <= 4'd0;
    else if (in_valid)
      beats_seen <= beat_number + 4'd1;

  // the mask fills from the top, so beat j ends in bits 4j + 3 .. 4j
  always_ff @(posedge clk)
    if (in_valid) begin
      line_any <= any_next;
      line_several <= several_next;
      line_mask <= {beat_groups, line_mask[63:4]};
    end

  // the result changes only at the start of ck_phase 1 or 3, held for one clk_dfi cycle. A line that ends in
  // ck_phase 1 or 3 leaves one cycle later, from the line state.
  logic result_now;
  logic line_ended;

  assign result_now = line_end && !phase[0];

  always_ff @(posedge clk)
    if (rst)
      line_ended <= 1'b0;
    else
      line_ended <= line_end && phase[0];

  always_ff @(posedge clk)
    if (rst)
      done <= 1'b0;
    else if (!phase[0])
      done <= result_now || line_ended;

  always_ff @(posedge clk)
    if (result_now) begin
      pass <= !several_next;
      mask <= {beat_groups, line_mask[63:4]};
    end else if (line_ended) begin
      pass <= !line_several;
      mask <= line_mask;
    end

endmodule
