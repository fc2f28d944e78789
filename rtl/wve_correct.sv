module wve_correct #(
  parameter int CHIEN_POSITIONS = 36
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  phase,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [35:0]                 in_data,
  input  logic                        flags_valid,
  input  logic                        flags_first,
  input  logic [CHIEN_POSITIONS-1:0]  flags,
  input  logic                        line_done,
  input  logic [2:0]                  root_count,
  input  logic [2:0]                  line_degree,
  input  logic                        line_clean,
  output logic                        out_valid,
  output logic [1:0]                  out_quarter,
  output logic [143:0]                out_data,
  output logic [1:0]                  out_status
);

  localparam int WINDOWS = (576 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int MASK_BITS = WINDOWS * CHIEN_POSITIONS;
  localparam int SLOTS = 3;

  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // line buffer, one gated 36-bit word per beat. Three lines are enough: quarter q of a line is read before beat
  // 4q of the line three places later arrives, because lines are at least max(16, ceil(576 / N)) cycles apart.
  logic [3:0]                  beats_seen;
  logic [3:0]                  beat_number;
  logic [1:0]                  write_slot;
  logic [1:0]                  slot_number;
  logic [SLOTS-1:0][15:0][35:0] stored;

  assign beat_number = in_first ? 4'd0 : beats_seen;
  assign slot_number = in_first ? next_slot(write_slot) : write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_seen <= 4'd0;
      write_slot <= 2'(SLOTS - 1);
    end else if (in_valid) begin
      beats_seen <= beat_number + 4'd1;
      write_slot <= slot_number;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < 16; b++) begin : g_beat
      logic        write_clock;
      logic [35:0] word;

      wve_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || (in_valid && slot_number == 2'(s) && beat_number == 4'(b))),
        .test_en (scan_en),
        .gclk    (write_clock)
      );

      always_ff @(posedge write_clock)
        word <= in_data;

      assign stored[s][b] = word;
    end
  end

  // error masks, filled by the chien search in bit order and used in turn. The last quarter of a line is read no
  // later than the edge at which the line two places later starts filling the same mask.
  logic [1:0][MASK_BITS-1:0] mask;
  logic                      fill_select;
  logic                      fill_now;

  assign fill_now = flags_first ? !fill_select : fill_select;

  always_ff @(posedge clk)
    if (rst)
      fill_select <= 1'b1;
    else if (flags_valid)
      fill_select <= fill_now;

  always_ff @(posedge clk)
    if (flags_valid)
      mask[fill_now] <= {flags, mask[fill_now][MASK_BITS-1:CHIEN_POSITIONS]};

  // line status, usable in the cycle of line_done already
  logic       pending;
  logic [1:0] found_status;
  logic [1:0] line_status;
  logic [1:0] status_now;

  always_comb
    if (line_clean)
      found_status = STATUS_CLEAN;
    else if (root_count == line_degree)
      found_status = STATUS_CORRECTED;
    else
      found_status = STATUS_UNCORRECTABLE;

  always_ff @(posedge clk)
    if (line_done)
      line_status <= found_status;

  assign status_now = line_done ? found_status : line_status;

  // quarter stream, changing at the start of ck_phase 1 and held for one clk_fe period
  logic         sending;
  logic         load;
  logic [1:0]   quarter;
  logic [1:0]   read_slot;
  logic         read_select;
  logic [143:0] quarter_data;
  logic [143:0] quarter_mask;

  assign load = phase == 2'd0 && (sending || pending || line_done);
  assign quarter_data = stored[read_slot][4 * quarter +: 4];
  assign quarter_mask = mask[read_select][144 * quarter +: 144];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      sending <= 1'b0;
      quarter <= 2'd0;
      read_slot <= 2'd0;
      read_select <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load && quarter == 2'd0)
        pending <= 1'b0;
      else if (line_done)
        pending <= 1'b1;
      if (phase == 2'd0)
        out_valid <= load;
      if (load) begin
        sending <= quarter != 2'd3;
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3) begin
          read_slot <= next_slot(read_slot);
          read_select <= !read_select;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (load) begin
      out_quarter <= quarter;
      out_status <= status_now;
      out_data <= status_now == STATUS_CORRECTED ? quarter_data ^ quarter_mask : quarter_data;
    end

endmodule
