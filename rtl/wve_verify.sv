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

  // per beat: four group flags and the class of its difference
  logic [35:0] difference;
  logic [3:0]  beat_groups;
  logic [3:0]  beats_seen;
  logic [3:0]  beat_number;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_any;
  logic        beat_several;
  logic [3:0]  groups;

  assign difference = read_data ^ expect_data;
  assign beat_number = in_first ? 4'd0 : beats_seen;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign beat_groups[g] = |difference[9 * g +: 9];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_seen <= 4'd0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      if (in_valid)
        beats_seen <= beat_number + 4'd1;
      beat_valid <= in_valid;
      beat_last <= in_valid && beat_number == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
    groups <= beat_groups;
    {beat_several, beat_any} <= count_class(difference);
  end

  // line accumulation; the mask fills from the top, beat j ending in bits 4j + 3 .. 4j
  logic        line_any;
  logic        line_several;
  logic [63:0] line_mask;
  logic        any_next;
  logic        several_next;
  logic        complete;
  logic        waiting;

  assign any_next = beat_any || (!beat_first && line_any);
  assign several_next = beat_several || (!beat_first && (line_several || (line_any && beat_any)));

  always_ff @(posedge clk)
    if (beat_valid) begin
      line_any <= any_next;
      line_several <= several_next;
      line_mask <= {groups, line_mask[63:4]};
    end

  always_ff @(posedge clk)
    if (rst)
      complete <= 1'b0;
    else
      complete <= beat_valid && beat_last;

  always_ff @(posedge clk)
    if (complete) begin
      pass <= !line_several;
      mask <= line_mask;
    end

  // done for one clk_dfi cycle, changing at ck_phase 0 or 2
  always_ff @(posedge clk)
    if (rst) begin
      done <= 1'b0;
      waiting <= 1'b0;
    end else if (phase[0]) begin
      done <= complete || waiting;
      waiting <= 1'b0;
    end else begin
      waiting <= waiting || complete;
    end

endmodule
