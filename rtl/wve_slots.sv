module wve_slots (
  input  logic        clk,
  input  logic        rst,

  // allocation
  output logic        free_valid,
  output logic [5:0]  free_slot,
  input  logic        alloc,
  input  logic [27:0] alloc_addr,
  input  logic [7:0]  alloc_tag,
  output logic        occupancy_high,

  // address match
  input  logic [27:0] query_addr,
  output logic        query_hit,

  // slot ready after its code or mask word is written
  input  logic        code_written,
  input  logic [5:0]  code_slot,
  input  logic        mask_written,
  input  logic [5:0]  mask_slot,

  // retirement
  input  logic        retire,
  input  logic [5:0]  retire_slot,
  input  logic        retire_fail_in,
  output logic        retire_valid,
  output logic        retire_fail,
  output logic [7:0]  retire_tag,

  // offer of ready slots to the scheduler
  output logic        offer_valid,
  output logic        offer_seq,
  output logic [5:0]  offer_slot,
  output logic [27:0] offer_addr,
  output logic        offer_rewrite,
  input  logic        offer_take
);

  localparam int HIGH_WATER = 48;

  logic [63:0]       live;
  logic [63:0]       ready;
  logic [63:0]       rewrite;
  logic [27:0]       address [64];
  logic [7:0]        tag [64];
  logic [6:0]        occupied;
  logic [63:0]       live_next;
  logic              take_held;
  logic [5:0]        last_pick;

  // slot tables
  always_ff @(posedge clk) begin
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
      live_next[retire_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      occupied <= '0;
    end else begin
      live <= live_next;
      occupied <= occupied + 7'(alloc) - 7'(retire);
    end
  end

  // lowest free slot, from the next state so that it never repeats
  always_ff @(posedge clk) begin
    if (rst) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      query_hit <= 1'b0;
    end else begin
      query_hit <= |match;
    end
  end

  // retirement and its write response
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_fail <= retire_fail_in;
      retire_tag <= tag[retire_slot];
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

  always_ff @(posedge clk) begin
    if (rst) begin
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
        ready[code_slot] <= 1'b1;
        rewrite[code_slot] <= 1'b0;
      end
      if (mask_written) begin
        ready[mask_slot] <= 1'b1;
        rewrite[mask_slot] <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (taken || !offer_valid) begin
      offer_slot <= pick;
      offer_addr <= address[pick];
      offer_rewrite <= rewrite[pick];
    end
  end

endmodule
