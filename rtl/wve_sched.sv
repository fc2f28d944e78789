module wve_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        dfi_phase,
  input  logic        chan_stop,
  input  logic        init_done,
  input  logic [1:0]  retry_limit,
  input  logic [3:0]  read_pass_limit,

  // lines encoded and ready for their first write (clk_fe registers)
  input  logic        offer_valid,
  input  logic        offer_seq,
  input  logic [5:0]  offer_slot,
  input  logic [27:0] offer_addr,
  input  logic [7:0]  offer_tag,
  output logic        offer_take,

  // rewrite mask written one clk_fe cycle ago (clk_fe registers, one clk_fe cycle)
  input  logic        rewrite_ready,
  input  logic [5:0]  rewrite_slot,

  // reads (clk_fe registers)
  input  logic        read_offer_valid,
  input  logic        read_offer_seq,
  input  logic [27:0] read_offer_addr,
  output logic        read_take,
  output logic        read_issued,

  // batch closing conditions and credits (clk_fe registers)
  input  logic        write_held,
  input  logic [5:0]  write_held_slot,
  input  logic        head_blocked,
  input  logic [5:0]  head_blocked_slot,
  input  logic        high_water,
  input  logic        response_pop,
  input  logic        return_free,

  // verify result (clk_ck registers, held for one clk_dfi cycle)
  input  logic        verify_done,
  input  logic        verify_pass,
  input  logic [63:0] verify_mask,

  // decisions (from the start of dfi_phase 1, for one clk_fe cycle)
  output logic        decide_valid,
  output logic        decide_rewrite,
  output logic        decide_fail,
  output logic [5:0]  decide_slot,
  output logic [7:0]  decide_tag,
  output logic [63:0] decide_mask,

  // slot read for the write gearbox
  output logic        stream_start,
  output logic [5:0]  stream_slot,
  output logic        stream_rewrite,

  // dfi gearing
  output logic        command_valid,
  output logic        command_write,
  output logic [27:0] command_addr,
  output logic        write_beat,
  output logic        read_window,
  output logic        read_verify,

  // counter events
  output logic        event_rewrite,
  output logic        event_verify_fail
);

  localparam int QUEUE = 8;
  localparam int READ_QUEUE = 2;
  localparam int VERIFY_QUEUE = 4;
  localparam int RESPONSE_CREDITS = 8;
  localparam int RETURN_LINES = 7;
  localparam int PASS_LIMIT = 8;
  localparam int IDLE_LIMIT = 16;

  // device timing in clk_dfi cycles between command registers
  localparam int SAME_GAP = 8;
  localparam int WRITE_TO_READ = 18;
  localparam int READ_TO_WRITE = 12;

  // samples of clk_fe registers, taken in the first clk_dfi cycle of each clk_fe cycle
  logic        sample;
  logic        stop;
  logic        slot_offered;
  logic        slot_offer_seq;
  logic [5:0]  slot_offer_slot;
  logic [27:0] slot_offer_addr;
  logic [7:0]  slot_offer_tag;
  logic        mask_sampled;
  logic        mask_ready;
  logic [5:0]  mask_ready_slot;
  logic        read_offered;
  logic        read_offered_seq;
  logic [27:0] read_offered_addr;
  logic        held_write;
  logic [5:0]  held_slot;
  logic        blocked_head;
  logic [5:0]  blocking_slot;
  logic        high_sampled;
  logic        pop_sampled;
  logic        free_sampled;
  logic        popped;
  logic        freed;

  assign sample = !dfi_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b1;
      slot_offered <= 1'b0;
      read_offered <= 1'b0;
      held_write <= 1'b0;
      blocked_head <= 1'b0;
      high_sampled <= 1'b0;
      mask_sampled <= 1'b0;
      pop_sampled <= 1'b0;
      free_sampled <= 1'b0;
    end else begin
      if (sample) begin
        mask_sampled <= rewrite_ready;
        pop_sampled <= response_pop;
        free_sampled <= return_free;
        stop <= chan_stop;
        slot_offered <= offer_valid;
        read_offered <= read_offer_valid;
        held_write <= write_held;
        blocked_head <= head_blocked;
        high_sampled <= high_water;
      end
    end
  end

  // a one-cycle clk_fe event counts in the clk_dfi cycle right after it is sampled
  assign mask_ready = mask_sampled && dfi_phase;
  assign popped = pop_sampled && dfi_phase;
  assign freed = free_sampled && dfi_phase;

  always_ff @(posedge clk) begin
    if (sample) begin
      slot_offer_seq <= offer_seq;
      slot_offer_slot <= offer_slot;
      slot_offer_addr <= offer_addr;
      slot_offer_tag <= offer_tag;
      mask_ready_slot <= rewrite_slot;
      read_offered_seq <= read_offer_seq;
      read_offered_addr <= read_offer_addr;
      held_slot <= write_held_slot;
      blocking_slot <= head_blocked_slot;
    end
  end

  // verify result capture. The decision waits for dfi_phase 0, so that the decision registers read by clk_fe
  // change only at the start of dfi_phase 1; verify_mask holds until the next line's result.
  logic        verified;
  logic        verified_pass;
  logic        decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      verified <= 1'b0;
    end else begin
      verified <= verify_done || (verified && !decision);
    end
  end

  always_ff @(posedge clk) begin
    if (verify_done) begin
      verified_pass <= verify_pass;
    end
  end

  // write queue: a batch at the head, then slots waiting for the next batch
  logic [5:0]  queue_slot [QUEUE];
  logic [27:0] queue_addr [QUEUE];
  logic [7:0]  queue_tag [QUEUE];
  logic        queue_rewrite [QUEUE];
  logic [1:0]  queue_retries [QUEUE];
  logic [3:0]  queue_passed [QUEUE];
  logic        queue_ready [QUEUE];
  logic [2:0]  queue_head;
  logic [3:0]  queue_count;
  logic [3:0]  batch_count;
  logic [3:0]  write_index;

  // verify reads in flight
  logic [5:0]  verify_slot [VERIFY_QUEUE];
  logic [27:0] verify_addr [VERIFY_QUEUE];
  logic [7:0]  verify_tag [VERIFY_QUEUE];
  logic [1:0]  verify_retries [VERIFY_QUEUE];
  logic [3:0]  verify_passed [VERIFY_QUEUE];
  logic [1:0]  verify_head;
  logic [2:0]  verify_count;

  // reads taken from the front end
  logic [27:0] read_addr [READ_QUEUE];
  logic [1:0]  read_count;
  logic        read_taken_seq;
  logic        slot_taken_seq;

  // credits and device timing
  logic [3:0]  response_credits;
  logic [2:0]  return_credits;
  logic [4:0]  since_write;
  logic [4:0]  since_read;
  logic [4:0]  idle;
  logic        write_allowed;
  logic        read_allowed;
  logic        issue_ok;

  assign write_allowed = since_write >= 5'(SAME_GAP) && since_read >= 5'(READ_TO_WRITE);
  assign read_allowed = since_read >= 5'(SAME_GAP) && since_write >= 5'(WRITE_TO_READ);
  // commands stop within three clk_fe cycles of rst_n falling, ahead of the channel reset sequence
  logic reset_seen;

  wve_sync u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (!rst_n),
    .q   (reset_seen)
  );

  assign issue_ok = init_done && !stop && !reset_seen;

  function automatic logic [2:0] queue_index(input logic [3:0] position);
    return queue_head + 3'(position);
  endfunction

  function automatic logic [1:0] verify_index(input logic [2:0] position);
    return verify_head + 2'(position);
  endfunction

  // batch closing rules, registered a cycle ahead; reads count from the verify read of a line that may
  // need a rewrite
  logic       pass_limit_hit;
  logic       rewrite_limit_hit;
  logic       verify_limit_hit;
  logic [3:0] ready_prefix;
  logic       ready_run;
  logic       limit_reached;
  logic       rewrite_blocked;
  logic       verify_blocked;
  logic       blocked;
  logic [3:0] ready_lines;
  logic       head_moved;
  logic       close;

  always_comb begin
    pass_limit_hit = 1'b0;
    rewrite_limit_hit = 1'b0;
    verify_limit_hit = 1'b0;
    ready_prefix = '0;
    ready_run = 1'b1;
    for (int i = 0; i < QUEUE; i++) begin
      if (4'(i) < queue_count && 4'(i) >= write_index) begin
        if (queue_rewrite[queue_index(4'(i))] && queue_passed[queue_index(4'(i))] >= read_pass_limit) begin
          pass_limit_hit = 1'b1;
          rewrite_limit_hit = 1'b1;
        end
        if (queue_passed[queue_index(4'(i))] >= 4'(PASS_LIMIT)) begin
          pass_limit_hit = 1'b1;
        end
      end
      if (4'(i) < queue_count && ready_run && queue_ready[queue_index(4'(i))]) begin
        ready_prefix = ready_prefix + 4'd1;
      end else begin
        ready_run = 1'b0;
      end
    end
    for (int i = 0; i < VERIFY_QUEUE; i++) begin
      if (3'(i) < verify_count && verify_passed[verify_index(3'(i))] >= read_pass_limit) begin
        verify_limit_hit = 1'b1;
      end
    end
  end

  assign blocked = rewrite_blocked || verify_blocked;

  // blocking slots of the held write and the head read, against the write queue and the verify reads
  logic held_queued;
  logic held_ready;
  logic held_verifying;
  logic head_queued;
  logic head_ready;
  logic head_verifying;
  logic ready_through;
  logic queue_room;
  logic held_close;
  logic held_wait;
  logic head_waits;
  logic head_close;
  logic head_wait;
  logic block_close;
  logic block_wait;

  always_comb begin
    held_queued = 1'b0;
    held_ready = 1'b0;
    head_queued = 1'b0;
    head_ready = 1'b0;
    ready_through = 1'b1;
    for (int i = 0; i < QUEUE; i++) begin
      ready_through = ready_through && 4'(i) < queue_count && queue_ready[queue_index(4'(i))];
      if (4'(i) < queue_count && queue_slot[queue_index(4'(i))] == held_slot) begin
        held_queued = 1'b1;
        held_ready = ready_through;
      end
      if (4'(i) < queue_count && queue_slot[queue_index(4'(i))] == blocking_slot) begin
        head_queued = 1'b1;
        head_ready = ready_through;
      end
    end
    held_verifying = 1'b0;
    head_verifying = 1'b0;
    for (int i = 0; i < VERIFY_QUEUE; i++) begin
      if (3'(i) < verify_count && verify_slot[verify_index(3'(i))] == held_slot) begin
        held_verifying = 1'b1;
      end
      if (3'(i) < verify_count && verify_slot[verify_index(3'(i))] == blocking_slot) begin
        head_verifying = 1'b1;
      end
    end
  end

  assign queue_room = queue_count + 4'(verify_count) < 4'(QUEUE);
  assign held_close = held_write && (held_ready || (!held_queued && !held_verifying && !queue_room));
  assign held_wait = held_write && ((held_queued && !held_ready) || (!held_queued && !held_verifying && queue_room));
  // the front end's head is the head read only once the reads taken here have issued
  assign head_waits = blocked_head && read_count == 2'd0;
  assign head_close = head_waits && (head_ready || (!head_queued && !head_verifying && !queue_room));
  assign head_wait = head_waits && ((head_queued && !head_ready) || (!head_queued && !head_verifying && queue_room));

  // read turn after each batch
  logic       read_turn;
  logic [3:0] turn_reads;
  logic       reads_held;

  assign reads_held = read_count != 2'd0 || (read_offered && read_offered_seq != read_taken_seq);

  // close waits a cycle after a pop, so the registered count never includes a line that has left the queue.
  // a blocking line on its way to the write queue, or behind a line that is not ready, holds every rule.
  assign close = batch_count == 4'd0
              && !head_moved
              && ready_lines != 4'd0
              && !block_wait
              && (block_close
                  || limit_reached
                  || idle >= 5'(IDLE_LIMIT)
                  || (!read_turn && (high_sampled || ready_lines == 4'(QUEUE))));

  // command choice: the batch's writes, then its verify reads, with reads between batches
  logic issue_write;
  logic issue_verify;
  logic issue_read;

  assign issue_write = issue_ok
                    && write_index != batch_count
                    && write_allowed;
  assign issue_verify = issue_ok
                     && batch_count != 4'd0
                     && write_index == batch_count
                     && read_allowed
                     && response_credits != 4'd0
                     && verify_count != 3'(VERIFY_QUEUE);
  assign issue_read = issue_ok
                   && write_index == batch_count
                   && !issue_verify
                   && read_allowed
                   && read_count != 2'd0
                   && return_credits != 3'd0
                   && !blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= 1'b0;
      turn_reads <= '0;
    end else if (close) begin
      read_turn <= 1'b1;
      turn_reads <= '0;
    end else begin
      if (turn_reads == 4'(PASS_LIMIT) || (batch_count == 4'd0 && !reads_held)) begin
        read_turn <= 1'b0;
      end
      if (issue_read && read_turn) begin
        turn_reads <= turn_reads + 4'd1;
      end
    end
  end

  // the idle timer holds while the head read waits only for a verify decision
  logic idle_hold;

  assign idle_hold = batch_count == 4'd0
                  && read_count != 2'd0
                  && verify_blocked
                  && !rewrite_blocked
                  && return_credits != 3'd0;

  // verify decision
  logic       decision_rewrite;
  logic       decision_fail;

  assign decision = verified && !dfi_phase;
  assign decision_rewrite = !verified_pass && verify_retries[verify_head] < retry_limit;
  assign decision_fail = !verified_pass && verify_retries[verify_head] >= retry_limit;

  // takes are decided in dfi_phase 1, apart from decisions, and raised from the start of the next dfi_phase 1
  // for one clk_fe cycle; room is kept for every verify read in flight
  logic take_slot;
  logic take_read;
  logic slot_took;
  logic read_took;

  assign take_slot = dfi_phase
                  && slot_offered
                  && slot_offer_seq != slot_taken_seq
                  && queue_count + 4'(verify_count) < 4'(QUEUE);
  assign take_read = dfi_phase
                  && read_offered
                  && read_offered_seq != read_taken_seq
                  && read_count != 2'(READ_QUEUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_take <= 1'b0;
      read_take <= 1'b0;
      slot_took <= 1'b0;
      read_took <= 1'b0;
      slot_taken_seq <= 1'b0;
      read_taken_seq <= 1'b0;
    end else begin
      slot_took <= take_slot;
      read_took <= take_read;
      if (!dfi_phase) begin
        offer_take <= slot_took;
        read_take <= read_took;
      end
      if (take_slot) begin
        slot_taken_seq <= slot_offer_seq;
      end
      if (take_read) begin
        read_taken_seq <= read_offered_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_reached <= 1'b0;
      rewrite_blocked <= 1'b0;
      verify_blocked <= 1'b0;
      block_close <= 1'b0;
      block_wait <= 1'b0;
      ready_lines <= '0;
      head_moved <= 1'b0;
    end else begin
      limit_reached <= pass_limit_hit;
      rewrite_blocked <= rewrite_limit_hit;
      verify_blocked <= verify_limit_hit;
      block_close <= held_close || head_close;
      block_wait <= held_wait || head_wait;
      ready_lines <= ready_prefix;
      head_moved <= issue_verify;
    end
  end

  // write queue
  logic       append;
  logic [2:0] append_index;

  assign append = take_slot || (decision && decision_rewrite);
  assign append_index = queue_index(queue_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_count <= '0;
      batch_count <= '0;
      write_index <= '0;
    end else begin
      if (issue_verify) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(append) - 4'(issue_verify);
      if (close) begin
        batch_count <= ready_lines;
      end else if (issue_verify) begin
        batch_count <= batch_count - 4'd1;
      end
      write_index <= write_index + 4'(issue_write) - 4'(issue_verify);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (issue_read && queue_passed[i] != 4'hf) begin
        queue_passed[i] <= queue_passed[i] + 4'd1;
      end
      if (mask_ready && queue_slot[i] == mask_ready_slot) begin
        queue_ready[i] <= 1'b1;
      end
    end
    if (take_slot) begin
      queue_slot[append_index] <= slot_offer_slot;
      queue_addr[append_index] <= slot_offer_addr;
      queue_tag[append_index] <= slot_offer_tag;
      queue_rewrite[append_index] <= 1'b0;
      queue_retries[append_index] <= '0;
      queue_passed[append_index] <= '0;
      queue_ready[append_index] <= 1'b1;
    end else if (decision && decision_rewrite) begin
      queue_slot[append_index] <= verify_slot[verify_head];
      queue_addr[append_index] <= verify_addr[verify_head];
      queue_tag[append_index] <= verify_tag[verify_head];
      queue_rewrite[append_index] <= 1'b1;
      queue_retries[append_index] <= verify_retries[verify_head] + 2'd1;
      queue_passed[append_index] <= verify_passed[verify_head] + 4'(issue_read);
      queue_ready[append_index] <= 1'b0;
    end
  end

  // verify queue
  always_ff @(posedge clk) begin
    if (rst) begin
      verify_head <= '0;
      verify_count <= '0;
    end else begin
      if (decision) begin
        verify_head <= verify_head + 2'd1;
      end
      verify_count <= verify_count + 3'(issue_verify) - 3'(decision);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VERIFY_QUEUE; i++) begin
      if (issue_read && verify_passed[i] != 4'hf) begin
        verify_passed[i] <= verify_passed[i] + 4'd1;
      end
    end
    if (issue_verify) begin
      verify_slot[verify_index(verify_count)] <= queue_slot[queue_head];
      verify_addr[verify_index(verify_count)] <= queue_addr[queue_head];
      verify_tag[verify_index(verify_count)] <= queue_tag[queue_head];
      verify_retries[verify_index(verify_count)] <= queue_retries[queue_head];
      verify_passed[verify_index(verify_count)] <= '0;
    end
  end

  // read queue
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 2'(take_read) - 2'(issue_read);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_addr[0] <= read_addr[1];
    end
    if (take_read) begin
      read_addr[1'(read_count - 2'(issue_read))] <= read_offered_addr;
    end
  end

  // credits and timing counters
  always_ff @(posedge clk) begin
    if (rst) begin
      response_credits <= 4'(RESPONSE_CREDITS);
      return_credits <= 3'(RETURN_LINES);
      since_write <= '1;
      since_read <= '1;
      idle <= '0;
    end else begin
      response_credits <= response_credits - 4'(issue_verify) + 4'(decision && decision_rewrite) + 4'(popped);
      return_credits <= return_credits - 3'(issue_read) + 3'(freed);
      since_write <= issue_write ? 5'd1 : (since_write == '1 ? since_write : since_write + 5'd1);
      since_read <= issue_verify || issue_read ? 5'd1 : (since_read == '1 ? since_read : since_read + 5'd1);
      idle <= issue_verify || issue_read ? 5'd0 : (idle == '1 || idle_hold ? idle : idle + 5'd1);
    end
  end

  // command register
  logic [5:0]  write_slot_held;
  logic        write_rewrite_held;
  logic [5:0]  verify_slot_held;
  logic        command_is_verify;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_is_verify <= 1'b0;
      event_rewrite <= 1'b0;
    end else begin
      command_valid <= issue_write || issue_verify || issue_read;
      command_write <= issue_write;
      command_is_verify <= issue_verify;
      event_rewrite <= issue_write && queue_rewrite[queue_index(write_index)];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      command_addr <= queue_addr[queue_index(write_index)];
      write_slot_held <= queue_slot[queue_index(write_index)];
      write_rewrite_held <= queue_rewrite[queue_index(write_index)];
    end else if (issue_verify) begin
      command_addr <= queue_addr[queue_head];
      verify_slot_held <= queue_slot[queue_head];
    end else if (issue_read) begin
      command_addr <= read_addr[0];
    end
  end

  // data cycles follow the command register at the device's fixed latencies. these registers have no reset,
  // so a burst issued before a channel reset keeps its cycles; they clear themselves because the command
  // register holds no command while the domain is in reset.
  logic [12:0] write_history;
  logic [15:0] read_history;
  logic [15:0] verify_history;

  always_ff @(posedge clk) begin
    write_history <= {write_history[11:0], command_valid && command_write};
    read_history <= {read_history[14:0], command_valid && !command_write};
    verify_history <= {verify_history[14:0], command_is_verify};
    stream_start <= write_history[2] || verify_history[6];
    write_beat <= |write_history[12:5];
    read_window <= |read_history[15:8];
    read_verify <= |verify_history[15:8];
  end

  always_ff @(posedge clk) begin
    if (write_history[2]) begin
      stream_slot <= write_slot_held;
      stream_rewrite <= write_rewrite_held;
    end else begin
      stream_slot <= verify_slot_held;
      stream_rewrite <= 1'b0;
    end
  end

  // registers read by clk_fe change only at the start of dfi_phase 1, which is no clk_fe edge, and hold
  // through the next clk_fe edge
  logic issued_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      issued_pending <= 1'b0;
      decide_valid <= 1'b0;
      event_verify_fail <= 1'b0;
    end else begin
      event_verify_fail <= decision && decision_fail;
      if (!dfi_phase) begin
        read_issued <= issued_pending || issue_read;
        issued_pending <= 1'b0;
        decide_valid <= decision;
      end else begin
        issued_pending <= issue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      decide_rewrite <= decision_rewrite;
      decide_fail <= decision_fail;
      decide_slot <= verify_slot[verify_head];
      decide_tag <= verify_tag[verify_head];
      decide_mask <= verify_mask;
    end
  end

endmodule
