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
  output logic         occupancy_high,

  // line writes from the front end (clk_fe)
  input  logic         data_wen_low,
  input  logic         data_wen_high,
  input  logic [5:0]   data_slot,
  input  logic [255:0] data_beat,
  input  logic         code_wen,
  input  logic [5:0]   code_slot,
  input  logic [63:0]  code_word,

  // write responses (clk_fe)
  output logic         retire_valid,
  output logic         retire_fail,
  output logic [7:0]   retire_tag,

  // ready slots to the scheduler (clk_fe registers)
  output logic         offer_valid,
  output logic         offer_seq,
  output logic [5:0]   offer_slot,
  output logic [27:0]  offer_addr,
  output logic         offer_rewrite,
  input  logic         offer_take,

  // verify decisions from the scheduler (clk_dfi registers, one clk_fe cycle)
  input  logic         decide_valid,
  input  logic         decide_rewrite,
  input  logic         decide_fail,
  input  logic [5:0]   decide_slot,
  input  logic [63:0]  decide_mask,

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
  logic [63:0] decision_mask;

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
    decision_mask <= decide_mask;
  end

  // ready one clk_fe cycle after the code or mask word is written
  logic       code_written;
  logic [5:0] code_written_slot;
  logic       mask_written;
  logic [5:0] mask_written_slot;

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      code_written <= 1'b0;
      mask_written <= 1'b0;
    end else begin
      code_written <= code_wen;
      mask_written <= decision_valid && decision_rewrite;
    end
  end

  always_ff @(posedge clk_fe) begin
    code_written_slot <= code_slot;
    mask_written_slot <= decision_slot;
  end

  wve_slots u_slots (
    .clk            (clk_fe),
    .rst            (rst_fe),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .alloc          (alloc),
    .alloc_addr     (alloc_addr),
    .alloc_tag      (alloc_tag),
    .occupancy_high (occupancy_high),
    .query_addr     (query_addr),
    .query_hit      (query_hit),
    .code_written   (code_written),
    .code_slot      (code_written_slot),
    .mask_written   (mask_written),
    .mask_slot      (mask_written_slot),
    .retire         (decision_valid && !decision_rewrite),
    .retire_slot    (decision_slot),
    .retire_fail_in (decision_fail),
    .retire_valid   (retire_valid),
    .retire_fail    (retire_fail),
    .retire_tag     (retire_tag),
    .offer_valid    (offer_valid),
    .offer_seq      (offer_seq),
    .offer_slot     (offer_slot),
    .offer_addr     (offer_addr),
    .offer_rewrite  (offer_rewrite),
    .offer_take     (offer_take)
  );

  // slot read port registers in the spine
  logic       read_enable;
  logic [5:0] read_slot;
  logic       read_rewrite;
  logic       load;
  logic       load_rewrite;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      read_enable <= 1'b0;
      load <= 1'b0;
    end else begin
      read_enable <= stream_start;
      load <= read_enable;
    end
  end

  always_ff @(posedge clk_dfi) begin
    read_slot <= stream_slot;
    read_rewrite <= stream_rewrite;
    load_rewrite <= read_rewrite;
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
    .wen   (decision_valid && decision_rewrite),
    .waddr (decision_slot),
    .wdata (decision_mask),
    .wmask ({64{1'b1}}),
    .rclk  (clk_dfi),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (mask_read)
  );

  // slot register and write gearbox
  logic [2:0]   shift_count;
  logic         shifting;
  logic         slot_enable;
  logic         slot_clk;
  logic [575:0] line;
  logic [63:0]  group_mask;

  assign shifting = shift_count != 3'd0;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      shift_count <= '0;
    end else if (load) begin
      shift_count <= 3'd7;
    end else if (shifting) begin
      shift_count <= shift_count - 3'd1;
    end
  end

  assign slot_enable = load || shifting || rst_dfi;

  wve_clock_gate u_slot_gate (
    .clk     (clk_dfi),
    .en      (slot_enable),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  // dfi mask: 1 leaves a group unwritten, so a rewrite sends the inverse of the stored mask
  always_ff @(posedge slot_clk) begin
    if (load) begin
      line <= {code_read, data_word[7], data_word[6], data_word[5], data_word[4],
               data_word[3], data_word[2], data_word[1], data_word[0]};
      group_mask <= load_rewrite ? ~mask_read : '0;
    end else begin
      line <= {72'b0, line[575:72]};
      group_mask <= {8'b0, group_mask[63:8]};
    end
  end

  assign beat_data = line[71:0];
  assign beat_mask = group_mask[7:0];

endmodule
