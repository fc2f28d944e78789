module wve_frontend (
  input  logic           clk,
  input  logic           rst,
  input  logic           chan_stop,
  input  logic           scan_en,

  // host ports
  input  logic           fe_wr_valid,
  output logic           fe_wr_ready,
  input  logic [27:0]    fe_wr_addr,
  input  logic [7:0]     fe_wr_tag,
  input  logic [23:0]    fe_wr_meta,
  input  logic [255:0]   fe_wr_data,
  input  logic           fe_wr_last,
  output logic           fe_wrsp_valid,
  input  logic           fe_wrsp_ready,
  output logic [7:0]     fe_wrsp_tag,
  output logic           fe_wrsp_fail,
  input  logic           fe_rd_valid,
  output logic           fe_rd_ready,
  input  logic [27:0]    fe_rd_addr,
  input  logic [7:0]     fe_rd_tag,
  output logic           fe_rdata_valid,
  input  logic           fe_rdata_ready,
  output logic [255:0]   fe_rdata_data,
  output logic           fe_rdata_last,
  output logic [7:0]     fe_rdata_tag,
  output logic [23:0]    fe_rdata_meta,
  output logic [1:0]     fe_rdata_status,

  // write buffer
  input  logic           free_valid,
  input  logic [5:0]     free_slot,
  output logic           alloc,
  output logic [27:0]    alloc_addr,
  output logic [7:0]     alloc_tag,
  output logic           data_wen_low,
  output logic           data_wen_high,
  output logic [5:0]     data_slot,
  output logic [255:0]   data_beat,
  output logic           code_wen,
  output logic [5:0]     code_slot,
  output logic [63:0]    code_word,
  output logic [27:0]    query_addr,
  input  logic           query_hit,
  input  logic [5:0]     query_slot,
  output logic [5:0]     table_slot,
  input  logic [27:0]    table_addr,
  input  logic [7:0]     table_tag,
  input  logic           retire_valid,
  input  logic           retire_fail,
  input  logic [7:0]     retire_tag,

  // encoder (clk_ck side)
  output logic           encode_start,
  output logic [535:0]   encode_message,
  output logic [5:0]     encode_slot,
  input  logic           encode_done,
  input  logic [39:0]    encode_parity,

  // decoder (clk_ck side)
  input  logic           decode_valid,
  input  logic [1:0]     decode_quarter,
  input  logic [143:0]   decode_data,
  input  logic [1:0]     decode_status,

  // scheduler (clk_dfi side)
  output logic           offer_valid,
  output logic           offer_seq,
  output logic [5:0]     offer_slot,
  output logic [27:0]    offer_addr,
  output logic [7:0]     offer_tag,
  input  logic           offer_take,
  output logic           read_offer_valid,
  output logic           read_offer_seq,
  output logic [27:0]    read_offer_addr,
  input  logic           read_take,
  input  logic           read_issued,
  output logic           write_held,
  output logic [5:0]     write_held_slot,
  output logic           head_blocked,
  output logic [5:0]     head_blocked_slot,
  output logic           response_pop,
  output logic           return_free,

  // counter events
  output logic           event_corrected,
  output logic           event_uncorrectable,
  output logic           event_frame_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FORWARD_DEPTH = 4;
  localparam int RETURN_LINES = 7;
  localparam int TAG_DEPTH = 12;
  localparam int RESPONSE_DEPTH = 8;
  localparam int READY_DEPTH = 64;

  typedef enum logic [2:0] {
    STAGE_EMPTY,
    STAGE_LOW,
    STAGE_FULL,
    STAGE_WRITE_LOW,
    STAGE_WRITE_HIGH
  } stage_state_t;

  // crossing registers from the scheduler
  logic take_held;
  logic issued_held;
  logic offer_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_held <= 1'b0;
      issued_held <= 1'b0;
      offer_taken <= 1'b0;
    end else begin
      take_held <= read_take;
      issued_held <= read_issued;
      offer_taken <= offer_take;
    end
  end

  // write staging
  stage_state_t stage_state;
  logic         write_ready;
  logic         write_accept;
  logic         first_accept;
  logic         last_accept;
  logic [255:0] stage_low;
  logic [255:0] stage_high;
  logic [27:0]  stage_addr;
  logic [7:0]   stage_tag;
  logic [23:0]  stage_meta;
  logic         stage_waiting;
  logic         write_checked;
  logic         write_hit;
  logic [5:0]   write_slot;
  logic         older_read_same_line;
  logic         encode_busy;
  logic         code_written;

  assign fe_wr_ready = write_ready && !chan_stop;
  assign write_accept = fe_wr_valid && fe_wr_ready;
  assign first_accept = write_accept && stage_state != STAGE_LOW;
  assign last_accept = write_accept && stage_state == STAGE_LOW;
  assign stage_waiting = stage_state == STAGE_LOW || stage_state == STAGE_FULL;

  assign alloc = stage_state == STAGE_FULL
              && write_checked
              && !write_hit
              && !older_read_same_line
              && free_valid
              && !encode_busy;
  assign alloc_addr = stage_addr;
  assign alloc_tag = stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_state <= STAGE_EMPTY;
      write_ready <= 1'b0;
      event_frame_error <= 1'b0;
    end else begin
      event_frame_error <= write_accept && fe_wr_last != (stage_state == STAGE_LOW);
      case (stage_state)
        STAGE_EMPTY: begin
          if (write_accept) begin
            stage_state <= STAGE_LOW;
          end
          write_ready <= 1'b1;
        end
        STAGE_LOW: begin
          if (write_accept) begin
            stage_state <= STAGE_FULL;
            write_ready <= 1'b0;
          end else begin
            write_ready <= 1'b1;
          end
        end
        STAGE_FULL: begin
          if (alloc) begin
            stage_state <= STAGE_WRITE_LOW;
          end
          write_ready <= 1'b0;
        end
        STAGE_WRITE_LOW: begin
          stage_state <= STAGE_WRITE_HIGH;
          write_ready <= 1'b1;
        end
        default: begin
          stage_state <= write_accept ? STAGE_LOW : STAGE_EMPTY;
          write_ready <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      stage_low <= fe_wr_data;
      stage_addr <= fe_wr_addr;
      stage_tag <= fe_wr_tag;
      stage_meta <= fe_wr_meta;
    end
    if (write_accept && stage_state == STAGE_LOW) begin
      stage_high <= fe_wr_data;
    end
  end

  // data words into macros 0 to 7, then the encoder
  logic [23:0] encode_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_wen_low <= 1'b0;
      data_wen_high <= 1'b0;
      encode_start <= 1'b0;
    end else begin
      data_wen_low <= alloc;
      data_wen_high <= data_wen_low;
      encode_start <= data_wen_low;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      data_slot <= free_slot;
      encode_meta <= stage_meta;
    end
  end

  assign data_beat = data_wen_high ? stage_high : stage_low;
  assign encode_message = {stage_meta, stage_high, stage_low};
  assign encode_slot = data_slot;

  // parity and metadata into macro 8
  logic [39:0] parity_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_wen <= 1'b0;
      encode_busy <= 1'b0;
    end else begin
      code_wen <= encode_done;
      if (alloc) begin
        encode_busy <= 1'b1;
      end else if (code_wen) begin
        encode_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    parity_held <= encode_parity;
  end

  assign code_slot = data_slot;
  assign code_word = {parity_held, encode_meta};

  // the macro has no write-to-read arc, so a slot joins the ready queue one clk_fe cycle after its code word
  // is written. entries move up toward the head, so that one can leave from any position.
  logic [5:0] ready_slot [READY_DEPTH];
  logic [6:0] ready_count;
  logic       ready_pop;
  logic       offer_load;

  assign ready_pop = offer_taken && offer_valid;
  assign offer_load = ready_pop || !offer_valid;

  // take-ahead of a blocking slot: from the queue, or nothing while it is still being encoded
  logic [READY_DEPTH-1:0] held_match;
  logic [READY_DEPTH-1:0] head_match;
  logic                   held_queued;
  logic                   head_queued;
  logic                   blocking_encoded;
  logic [READY_DEPTH-1:0] remove_at;
  logic [READY_DEPTH-1:0] shift;
  logic                   shift_run;
  logic                   remove;
  logic [6:0]             push_index;

  always_comb begin
    for (int i = 0; i < READY_DEPTH; i++) begin
      held_match[i] = 7'(i) < ready_count && ready_slot[i] == write_held_slot;
      head_match[i] = 7'(i) < ready_count && ready_slot[i] == head_blocked_slot;
    end
  end

  assign held_queued = write_held && |held_match;
  assign head_queued = head_blocked && |head_match;
  assign blocking_encoded = (encode_busy || code_written)
                         && ((write_held && data_slot == write_held_slot)
                             || (head_blocked && data_slot == head_blocked_slot));

  always_comb begin
    if (held_queued) begin
      remove_at = held_match;
      table_slot = write_held_slot;
    end else if (head_queued) begin
      remove_at = head_match;
      table_slot = head_blocked_slot;
    end else begin
      remove_at = READY_DEPTH'(1);
      table_slot = ready_slot[0];
    end
  end

  assign remove = offer_load
               && (held_queued || head_queued || (!blocking_encoded && ready_count != 7'd0));

  always_comb begin
    shift_run = 1'b0;
    for (int i = 0; i < READY_DEPTH; i++) begin
      shift_run = shift_run || (remove && remove_at[i]);
      shift[i] = shift_run;
    end
  end

  assign push_index = ready_count - 7'(remove);

  always_ff @(posedge clk) begin
    for (int i = 0; i < READY_DEPTH - 1; i++) begin
      if (shift[i]) begin
        ready_slot[i] <= ready_slot[i + 1];
      end
    end
    for (int i = 0; i < READY_DEPTH; i++) begin
      if (code_written && push_index == 7'(i)) begin
        ready_slot[i] <= data_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_written <= 1'b0;
      ready_count <= '0;
      offer_valid <= 1'b0;
      offer_seq <= 1'b0;
    end else begin
      code_written <= code_wen;
      ready_count <= push_index + 7'(code_written);
      if (offer_load) begin
        offer_valid <= remove;
        if (remove) begin
          offer_seq <= ~offer_seq;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remove) begin
      offer_slot <= table_slot;
      offer_addr <= table_addr;
      offer_tag <= table_tag;
    end
  end

  // read queue
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_checked;
  logic [QUEUE_DEPTH-1:0] entry_hit;
  logic [QUEUE_DEPTH-1:0] entry_after_write;
  logic [QUEUE_DEPTH-1:0] entry_before_write;
  logic [QUEUE_DEPTH-1:0] entry_epoch;
  logic [QUEUE_DEPTH-1:0] entry_stage_match;
  logic [27:0]            entry_addr [QUEUE_DEPTH];
  logic [7:0]             entry_tag [QUEUE_DEPTH];
  logic [5:0]             entry_slot [QUEUE_DEPTH];
  logic [1:0]             head;
  logic [1:0]             tail;
  logic                   read_ready;
  logic                   read_accept;
  logic                   read_pop;
  logic [2:0]             queue_count;

  assign fe_rd_ready = read_ready && !chan_stop;
  assign read_accept = fe_rd_valid && fe_rd_ready;
  assign read_pop = take_held && read_offer_valid;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_stage_match[i] = entry_valid[i] && entry_addr[i] == stage_addr;
    end
  end

  // reads forwarded to the scheduler and not yet issued
  logic [27:0] forward_addr [FORWARD_DEPTH];
  logic [FORWARD_DEPTH-1:0] forward_valid;
  logic [1:0]  forward_head;
  logic [1:0]  forward_tail;
  logic [2:0]  forward_count;
  logic        forward_same_line;

  always_comb begin
    forward_same_line = 1'b0;
    for (int i = 0; i < FORWARD_DEPTH; i++) begin
      if (forward_valid[i] && forward_addr[i] == stage_addr) begin
        forward_same_line = 1'b1;
      end
    end
  end

  assign older_read_same_line = |(entry_stage_match & entry_before_write) || forward_same_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= '0;
      forward_head <= '0;
      forward_tail <= '0;
      forward_count <= '0;
    end else begin
      forward_count <= forward_count + 3'(read_pop) - 3'(issued_held);
      if (read_pop) begin
        forward_valid[forward_tail] <= 1'b1;
        forward_tail <= forward_tail + 2'd1;
      end
      if (issued_held) begin
        forward_valid[forward_head] <= 1'b0;
        forward_head <= forward_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      forward_addr[forward_tail] <= entry_addr[head];
    end
  end

  // address match queries alternate between the staged write and the read queue
  logic       query_turn;
  logic       query_valid;
  logic       query_is_read;
  logic [1:0] query_entry;
  logic       query_epoch;
  logic       result_valid;
  logic       result_is_read;
  logic [1:0] result_entry;
  logic       result_epoch;
  logic       alloc_before;
  logic       read_target_valid;
  logic [1:0] read_target;

  always_comb begin
    read_target_valid = 1'b0;
    read_target = head;
    for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[2'(head + 2'(k))] && (!entry_checked[2'(head + 2'(k))] || entry_hit[2'(head + 2'(k))])) begin
        read_target_valid = 1'b1;
        read_target = 2'(head + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_turn <= 1'b0;
      query_valid <= 1'b0;
      query_is_read <= 1'b0;
      result_valid <= 1'b0;
      result_is_read <= 1'b0;
      alloc_before <= 1'b0;
    end else begin
      query_turn <= ~query_turn;
      alloc_before <= alloc;
      if (stage_waiting && (!query_turn || !read_target_valid)) begin
        query_valid <= 1'b1;
        query_is_read <= 1'b0;
      end else if (read_target_valid) begin
        query_valid <= 1'b1;
        query_is_read <= 1'b1;
      end else begin
        query_valid <= 1'b0;
      end
      result_valid <= query_valid;
      result_is_read <= query_is_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_waiting && (!query_turn || !read_target_valid)) begin
      query_addr <= stage_addr;
    end else begin
      query_addr <= entry_addr[read_target];
    end
    query_entry <= read_target;
    query_epoch <= entry_epoch[read_target];
    result_entry <= query_entry;
    result_epoch <= query_epoch;
  end

  // staged write check
  always_ff @(posedge clk) begin
    if (rst) begin
      write_checked <= 1'b0;
      write_hit <= 1'b0;
    end else if (!stage_waiting) begin
      write_checked <= 1'b0;
      write_hit <= 1'b0;
    end else if (result_valid && !result_is_read) begin
      write_checked <= 1'b1;
      write_hit <= query_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_is_read) begin
      write_slot <= query_slot;
    end
  end

  // read queue entries
  logic result_read_fresh;

  assign result_read_fresh = result_valid
                          && result_is_read
                          && !alloc
                          && !alloc_before
                          && entry_epoch[result_entry] == result_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_checked <= '0;
      entry_hit <= '0;
      entry_after_write <= '0;
      entry_before_write <= '0;
      entry_epoch <= '0;
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      read_ready <= 1'b0;
    end else begin
      if (result_read_fresh) begin
        entry_checked[result_entry] <= 1'b1;
        entry_hit[result_entry] <= query_hit;
      end
      // a write is accepted with its second beat; reads queued before then are older
      if (last_accept) begin
        entry_before_write <= entry_valid;
      end
      if (alloc) begin
        entry_after_write <= '0;
        entry_hit <= entry_hit | entry_stage_match;
      end
      if (read_accept) begin
        entry_valid[tail] <= 1'b1;
        entry_checked[tail] <= 1'b0;
        entry_hit[tail] <= alloc && fe_rd_addr == stage_addr;
        entry_before_write[tail] <= 1'b0;
        entry_after_write[tail] <= !alloc && (stage_state == STAGE_FULL || last_accept) && fe_rd_addr == stage_addr;
        entry_epoch[tail] <= ~entry_epoch[tail];
        tail <= tail + 2'd1;
      end
      if (read_pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      queue_count <= queue_count + 3'(read_accept) - 3'(read_pop);
      read_ready <= queue_count + 3'(read_accept) - 3'(read_pop) < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      entry_addr[tail] <= fe_rd_addr;
      entry_tag[tail] <= fe_rd_tag;
    end
  end

  // blocking slot of each read that matches a live line
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (alloc && entry_stage_match[i]) begin
        entry_slot[i] <= free_slot;
      end
    end
    if (result_read_fresh) begin
      entry_slot[result_entry] <= query_slot;
    end
    if (read_accept && alloc) begin
      entry_slot[tail] <= free_slot;
    end
  end

  // offer of the oldest eligible read
  logic [3:0] tags_held;
  logic       room;
  logic [1:0] offer_entry;
  logic       offer_ok;

  // room for the tag and the forward entry of the read about to be offered
  assign room = tags_held + 4'(read_pop) < 4'(TAG_DEPTH)
             && forward_count + 3'(read_pop) < 3'(FORWARD_DEPTH);
  assign offer_entry = read_pop ? head + 2'd1 : head;
  assign offer_ok = entry_valid[offer_entry]
                 && entry_checked[offer_entry]
                 && !entry_hit[offer_entry]
                 && !(entry_after_write[offer_entry] && stage_state == STAGE_FULL)
                 && !alloc
                 && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_offer_valid <= 1'b0;
      read_offer_seq <= 1'b0;
    end else if (read_pop || !read_offer_valid) begin
      read_offer_valid <= offer_ok;
      if (offer_ok) begin
        read_offer_seq <= ~read_offer_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop || !read_offer_valid) begin
      read_offer_addr <= entry_addr[offer_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_held <= 1'b0;
      head_blocked <= 1'b0;
    end else begin
      write_held <= stage_state == STAGE_FULL && write_checked && write_hit;
      head_blocked <= entry_valid[head] && entry_checked[head] && entry_hit[head];
    end
  end

  always_ff @(posedge clk) begin
    write_held_slot <= write_slot;
    head_blocked_slot <= entry_slot[head];
  end

  // decoder stream capture
  logic         decoded_valid;
  logic [1:0]   decoded_quarter;
  logic [143:0] decoded_data;
  logic [1:0]   decoded_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_quarter <= decode_quarter;
    decoded_data <= decode_data;
    decoded_status <= decode_status;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_corrected <= decoded_valid && decoded_quarter == 2'd3 && decoded_status == 2'b01;
      event_uncorrectable <= decoded_valid && decoded_quarter == 2'd3 && decoded_status == 2'b10;
    end
  end

  // read return buffer
  logic [3:0]   tag_head;
  logic [3:0]   tag_tail;
  logic [7:0]   tags [TAG_DEPTH];
  logic [2:0]   fill_index;
  logic [2:0]   drain_index;
  logic [RETURN_LINES-1:0] line_complete;
  logic [143:0] quarter0 [RETURN_LINES];
  logic [143:0] quarter1 [RETURN_LINES];
  logic [143:0] quarter2 [RETURN_LINES];
  logic [103:0] quarter3 [RETURN_LINES];
  logic [1:0]   line_status [RETURN_LINES];
  logic         drain_beat;
  logic         rdata_valid;
  logic         output_load;
  logic         line_free;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == 3'(RETURN_LINES - 1) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [3:0] next_tag(input logic [3:0] index);
    return index == 4'(TAG_DEPTH - 1) ? 4'd0 : index + 4'd1;
  endfunction

  for (genvar e = 0; e < RETURN_LINES; e++) begin : g_line
    logic [3:0]   quarter_clk;
    logic [143:0] stored0;
    logic [143:0] stored1;
    logic [143:0] stored2;
    logic [103:0] stored3;
    logic [1:0]   stored_status;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      wve_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || (decoded_valid && fill_index == 3'(e) && decoded_quarter == 2'(q))),
        .test_en (scan_en),
        .gclk    (quarter_clk[q])
      );
    end

    always_ff @(posedge quarter_clk[0]) begin
      stored0 <= decoded_data;
    end

    always_ff @(posedge quarter_clk[1]) begin
      stored1 <= decoded_data;
    end

    always_ff @(posedge quarter_clk[2]) begin
      stored2 <= decoded_data;
    end

    always_ff @(posedge quarter_clk[3]) begin
      stored3 <= decoded_data[103:0];
      stored_status <= decoded_status;
    end

    assign quarter0[e] = stored0;
    assign quarter1[e] = stored1;
    assign quarter2[e] = stored2;
    assign quarter3[e] = stored3;
    assign line_status[e] = stored_status;
  end

  // tags of forwarded reads, in order; lines are reserved by the scheduler when it issues a read
  always_ff @(posedge clk) begin
    if (read_pop) begin
      tags[tag_tail] <= entry_tag[head];
    end
  end

  assign output_load = line_complete[drain_index] && (!rdata_valid || (fe_rdata_valid && fe_rdata_ready));
  assign line_free = output_load && drain_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_head <= '0;
      tag_tail <= '0;
      tags_held <= '0;
      return_free <= 1'b0;
      fill_index <= '0;
      drain_index <= '0;
      line_complete <= '0;
      drain_beat <= 1'b0;
    end else begin
      if (read_pop) begin
        tag_tail <= next_tag(tag_tail);
      end
      if (line_free) begin
        tag_head <= next_tag(tag_head);
      end
      tags_held <= tags_held + 4'(read_pop) - 4'(line_free);
      return_free <= line_free;
      if (decoded_valid && decoded_quarter == 2'd3) begin
        line_complete[fill_index] <= 1'b1;
        fill_index <= next_index(fill_index);
      end
      if (output_load) begin
        drain_beat <= ~drain_beat;
      end
      if (line_free) begin
        line_complete[drain_index] <= 1'b0;
        drain_index <= next_index(drain_index);
      end
    end
  end

  // read data port registers
  assign fe_rdata_valid = rdata_valid && !chan_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
    end else if (output_load) begin
      rdata_valid <= 1'b1;
    end else if (fe_rdata_valid && fe_rdata_ready) begin
      rdata_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      fe_rdata_data <= drain_beat
        ? {quarter3[drain_index][79:0], quarter2[drain_index], quarter1[drain_index][143:112]}
        : {quarter1[drain_index][111:0], quarter0[drain_index]};
      fe_rdata_last <= drain_beat;
      fe_rdata_tag <= tags[tag_head];
      fe_rdata_meta <= quarter3[drain_index][103:80];
      fe_rdata_status <= line_status[drain_index];
    end
  end

  // write responses
  logic [8:0] response [RESPONSE_DEPTH];
  logic [2:0] response_head;
  logic [2:0] response_tail;
  logic [3:0] response_count;
  logic       response_valid;
  logic       response_load;

  assign fe_wrsp_valid = response_valid && !chan_stop;
  assign response_load = response_count != 4'd0 && (!response_valid || (fe_wrsp_valid && fe_wrsp_ready));

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      response[response_tail] <= {retire_fail, retire_tag};
    end
    if (response_load) begin
      {fe_wrsp_fail, fe_wrsp_tag} <= response[response_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_head <= '0;
      response_tail <= '0;
      response_count <= '0;
      response_valid <= 1'b0;
      response_pop <= 1'b0;
    end else begin
      response_pop <= fe_wrsp_valid && fe_wrsp_ready;
      if (retire_valid) begin
        response_tail <= response_tail + 3'd1;
      end
      if (response_load) begin
        response_head <= response_head + 3'd1;
      end
      response_count <= response_count + 4'(retire_valid) - 4'(response_load);
      if (response_load) begin
        response_valid <= 1'b1;
      end else if (fe_wrsp_valid && fe_wrsp_ready) begin
        response_valid <= 1'b0;
      end
    end
  end

endmodule
