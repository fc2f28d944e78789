module wve_wbuf (
  input  logic         clk_fe,
  input  logic         rst_fe,
  input  logic         clk_dfi,
  input  logic         rst_dfi,
  input  logic         scan_en,

  // slot allocation and address match (clk_fe)
  output logic         free_valid,
  output logic [5:0]   free_slot,
  input  logic         alloc,
  input  logic [27:0]  alloc_addr,
  input  logic [7:0]   alloc_tag,
  input  logic [27:0]  query_addr,
  output logic         query_hit,
  output logic [5:0]   query_slot,
  output logic         high_water,

  // table read by slot for the offer register (clk_fe)
  input  logic [5:0]   table_slot,
  output logic [27:0]  table_addr,
  output logic [7:0]   table_tag,

  // line writes from the front end (clk_fe)
  input  logic         data_wen_low,
  input  logic         data_wen_high,
  input  logic [5:0]   data_slot,
  input  logic [255:0] data_beat,
  input  logic         code_wen,
  input  logic [5:0]   code_slot,
  input  logic [63:0]  code_word,

  // retirements to the front end (clk_fe)
  output logic         retire_valid,
  output logic         retire_fail,
  output logic [7:0]   retire_tag,

  // verify decisions from the scheduler (clk_dfi registers, one clk_fe cycle)
  input  logic         decide_valid,
  input  logic         decide_rewrite,
  input  logic         decide_fail,
  input  logic [5:0]   decide_slot,
  input  logic [7:0]   decide_tag,
  input  logic [63:0]  decide_mask,

  // rewrite mask written one clk_fe cycle ago (clk_fe registers)
  output logic         rewrite_ready,
  output logic [5:0]   rewrite_slot,

  // slot read and write gearbox (clk_dfi)
  input  logic         stream_start,
  input  logic [5:0]   stream_slot,
  input  logic         stream_rewrite,
  output logic [71:0]  beat_data,
  output logic [7:0]   beat_mask
);

  // decision capture in clk_fe
  logic        decision_valid;
  logic        decision_rewrite;
  logic        decision_fail;
  logic [5:0]  decision_slot;
  logic [7:0]  decision_tag;
  logic [63:0] decision_mask;
  logic        mask_wen;
  logic        retire;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    decision_rewrite <= decide_rewrite;
    decision_fail <= decide_fail;
    decision_slot <= decide_slot;
    decision_tag <= decide_tag;
    decision_mask <= decide_mask;
  end

  assign mask_wen = decision_valid && decision_rewrite;
  assign retire = decision_valid && !decision_rewrite;

  // the macro has no write-to-read arc, so a rewrite is announced one clk_fe cycle after its mask write
  logic       mask_written;
  logic [5:0] mask_written_slot;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      mask_written <= 1'b0;
      rewrite_ready <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      mask_written <= mask_wen;
      rewrite_ready <= mask_written;
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk_fe) begin
    mask_written_slot <= decision_slot;
    rewrite_slot <= mask_written_slot;
    if (retire) begin
      retire_fail <= decision_fail;
      retire_tag <= decision_tag;
    end
  end

  // live slots with their line addresses and tags
  logic [63:0] live;
  logic [63:0] live_next;
  logic [6:0]  live_count;
  logic [6:0]  live_count_next;
  logic [27:0] address [64];
  logic [7:0]  tag [64];

  always_comb begin
    live_next = live;
    if (alloc) begin
      live_next[free_slot] = 1'b1;
    end
    if (retire) begin
      live_next[decision_slot] = 1'b0;
    end
  end

  assign live_count_next = live_count + 7'(alloc) - 7'(retire);

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      live <= '0;
      live_count <= '0;
      high_water <= 1'b0;
    end else begin
      live <= live_next;
      live_count <= live_count_next;
      high_water <= live_count_next >= 7'd48;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_address
    logic        address_clk;
    logic [27:0] stored;
    logic [7:0]  stored_tag;

    wve_clock_gate u_gate (
      .clk     (clk_fe),
      .en      (rst_fe || (alloc && free_slot == 6'(i))),
      .test_en (scan_en),
      .gclk    (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored <= alloc_addr;
      stored_tag <= alloc_tag;
    end

    assign address[i] = stored;
    assign tag[i] = stored_tag;
  end

  assign table_addr = address[table_slot];
  assign table_tag = tag[table_slot];

  // lowest free slot, from the next state so that it never repeats
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= ~&live_next;
      free_slot <= '0;
      for (int i = 63; i >= 0; i--) begin
        if (!live_next[i]) begin
          free_slot <= 6'(i);
        end
      end
    end
  end

  // address match against the live slots; a line is live in one slot at most
  logic [63:0] match;
  logic [5:0]  match_slot;

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < 64; i++) begin
      match[i] = live[i] && address[i] == query_addr;
      if (match[i]) begin
        match_slot = match_slot | 6'(i);
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      query_hit <= 1'b0;
      query_slot <= '0;
    end else begin
      query_hit <= |match;
      query_slot <= match_slot;
    end
  end

  // slot read port registers in the spine; like the burst timing they run through a reset
  logic       read_enable;
  logic [5:0] read_slot;

  always_ff @(posedge clk_dfi) begin
    read_enable <= stream_start;
    read_slot <= stream_slot;
  end

  // ten macros
  logic [63:0] data_word [8];
  logic [63:0] code_read;
  logic [63:0] mask_read;

  for (genvar m = 0; m < 8; m++) begin : g_data
    wve_sram_64x64 u_data (
      .wclk  (clk_fe),
      .wen   (m < 4 ? data_wen_low : data_wen_high),
      .waddr (data_slot),
      .wdata (data_beat[64 * (m % 4) +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (clk_dfi),
      .ren   (read_enable),
      .raddr (read_slot),
      .rdata (data_word[m])
    );
  end

  wve_sram_64x64 u_code (
    .wclk  (clk_fe),
    .wen   (code_wen),
    .waddr (code_slot),
    .wdata (code_word),
    .wmask ({64{1'b1}}),
    .rclk  (clk_dfi),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (code_read)
  );

  wve_sram_64x64 u_mask (
    .wclk  (clk_fe),
    .wen   (mask_wen),
    .waddr (decision_slot),
    .wdata (decision_mask),
    .wmask ({64{1'b1}}),
    .rclk  (clk_dfi),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (mask_read)
  );

  // write gearbox: the macros hold the slot's words on their read ports while eight beats are taken
  logic [7:0]   beat_stage;
  logic         rewrite_held;
  logic         rewrite_line;
  logic         beat_clk;
  logic [575:0] line;
  logic [71:0]  beat_next;
  logic [7:0]   mask_next;

  assign line = {code_read, data_word[7], data_word[6], data_word[5], data_word[4],
                 data_word[3], data_word[2], data_word[1], data_word[0]};

  always_ff @(posedge clk_dfi) begin
    beat_stage <= {beat_stage[6:0], read_enable};
    rewrite_held <= stream_rewrite;
    if (read_enable) begin
      rewrite_line <= rewrite_held;
    end
  end

  always_comb begin
    beat_next = '0;
    mask_next = '0;
    for (int k = 0; k < 8; k++) begin
      if (beat_stage[k]) begin
        beat_next = beat_next | line[72 * k +: 72];
        mask_next = mask_next | mask_read[8 * k +: 8];
      end
    end
  end

  wve_clock_gate u_beat_gate (
    .clk     (clk_dfi),
    .en      (rst_dfi || |beat_stage),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  // dfi mask: 1 leaves a group unwritten, so a rewrite sends the inverse of the stored mask
  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next;
    beat_mask <= rewrite_line ? ~mask_next : 8'b0;
  end

endmodule
