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

  // slot states
  localparam int HIGH_WATER = 48;

  logic              retire;
  logic [63:0]       live;
  logic [63:0]       ready;
  logic [63:0]       rewrite;
  logic [27:0]       address [64];
  logic [7:0]        tag [64];
  logic [6:0]        occupied;
  logic [63:0]       live_next;
  logic              take_held;
  logic [5:0]        last_pick;

  assign retire = decision_valid && !decision_rewrite;

  // slot tables
  always_ff @(posedge clk_fe) begin
    if (alloc) begin
      address[free_slot] <= alloc_addr;
      tag[free_slot] <= alloc_tag;
    end
  end

  always_comb begin
    live_next = live;
    if (alloc) begin
      live_next[free_slot] = 1'b1;
    end
    if (retire) begin
      live_next[decision_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      live <= '0;
      occupied <= '0;
    end else begin
      live <= live_next;
      occupied <= occupied + 7'(alloc) - 7'(retire);
    end
  end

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

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      occupancy_high <= 1'b0;
    end else begin
      occupancy_high <= occupied >= 7'(HIGH_WATER);
    end
  end

  // address match against live slots
  logic [63:0] match;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      match[i] = live[i] && address[i] == query_addr;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      query_hit <= 1'b0;
    end else begin
      query_hit <= |match;
    end
  end

  // retirement and its write response
  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (retire) begin
      retire_fail <= decision_fail;
      retire_tag <= tag[decision_slot];
    end
  end

  // round-robin offer of ready slots
  logic        taken;
  logic [63:0] candidates;
  logic [63:0] ahead;
  logic        pick_valid;
  logic [5:0]  pick;

  // take crosses from clk_dfi into take_held before any logic uses it
  assign taken = take_held && offer_valid;

  always_comb begin
    candidates = ready;
    if (taken) begin
      candidates[offer_slot] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      ahead[i] = candidates[i] && 6'(i) > last_pick;
    end
    pick_valid = |candidates;
    pick = '0;
    for (int i = 63; i >= 0; i--) begin
      if (candidates[i]) begin
        pick = 6'(i);
      end
    end
    for (int i = 63; i >= 0; i--) begin
      if (ahead[i]) begin
        pick = 6'(i);
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst_fe) begin
      ready <= '0;
      rewrite <= '0;
      take_held <= 1'b0;
      offer_valid <= 1'b0;
      offer_seq <= 1'b0;
      last_pick <= '0;
    end else begin
      take_held <= offer_take;
      if (taken) begin
        ready[offer_slot] <= 1'b0;
      end
      if (code_written) begin
        ready[code_written_slot] <= 1'b1;
        rewrite[code_written_slot] <= 1'b0;
      end
      if (mask_written) begin
        ready[mask_written_slot] <= 1'b1;
        rewrite[mask_written_slot] <= 1'b1;
      end
      if (taken || !offer_valid) begin
        offer_valid <= pick_valid;
        if (pick_valid) begin
          offer_seq <= ~offer_seq;
          last_pick <= pick;
        end
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (taken || !offer_valid) begin
      offer_slot <= pick;
      offer_addr <= address[pick];
      offer_rewrite <= rewrite[pick];
    end
  end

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
