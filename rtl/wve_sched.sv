module wve_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        dfi_phase,
  input  logic        chan_stop,
  input  logic        init_done,
  input  logic [1:0]  retry_limit,
  input  logic [3:0]  read_pass_limit,

  // ready slots (clk_fe registers)
  input  logic        offer_valid,
  input  logic        offer_seq,
  input  logic [5:0]  offer_slot,
  input  logic [27:0] offer_addr,
  input  logic        offer_rewrite,
  output logic        offer_take,

  // reads (clk_fe registers)
  input  logic        read_offer_valid,
  input  logic        read_offer_seq,
  input  logic [27:0] read_offer_addr,
  output logic        read_take,
  output logic        read_issued,

  // batch closing conditions and response credits (clk_fe registers)
  input  logic        write_held,
  input  logic        head_blocked,
  input  logic        occupancy_high,
  input  logic        response_pop,
  input  logic        return_free,

  // verify result (clk_ck registers, held for one clk_dfi cycle)
  input  logic        verify_done,
  input  logic        verify_pass,
  input  logic [63:0] verify_mask,

  // decisions to the write buffer (held for one clk_fe cycle)
  output logic        decide_valid,
  output logic        decide_rewrite,
  output logic        decide_fail,
  output logic [5:0]  decide_slot,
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

  localparam int BATCH = 8;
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
  logic        slot_offer_rewrite;
  logic        read_offered;
  logic        read_offered_seq;
  logic [27:0] read_offered_addr;
  logic        held_write;
  logic        blocked_head;
  logic        buffer_high;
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
      buffer_high <= 1'b0;
      popped <= 1'b0;
      freed <= 1'b0;
    end else begin
      popped <= sample && response_pop;
      freed <= sample && return_free;
      if (sample) begin
        stop <= chan_stop;
        slot_offered <= offer_valid;
        read_offered <= read_offer_valid;
        held_write <= write_held;
        blocked_head <= head_blocked;
        buffer_high <= occupancy_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      slot_offer_seq <= offer_seq;
      slot_offer_slot <= offer_slot;
      slot_offer_addr <= offer_addr;
      slot_offer_rewrite <= offer_rewrite;
      read_offered_seq <= read_offer_seq;
      read_offered_addr <= read_offer_addr;
    end
  end

  // verify result capture
  logic        verified;
  logic        verified_pass;
  logic [63:0] verified_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      verified <= 1'b0;
    end else begin
      verified <= verify_done;
    end
  end

  always_ff @(posedge clk) begin
    if (verify_done) begin
      verified_pass <= verify_pass;
      verified_mask <= verify_mask;
    end
  end

  // ready slots waiting for a batch
  logic [5:0]  pending_slot [BATCH];
  logic [27:0] pending_addr [BATCH];
  logic        pending_rewrite [BATCH];
  logic [3:0]  pending_passed [BATCH];
  logic [3:0]  pending_count;

  // batch being issued
  logic [5:0]  batch_slot [BATCH];
  logic [27:0] batch_addr [BATCH];
  logic        batch_rewrite [BATCH];
  logic [3:0]  batch_count;
  logic [3:0]  write_index;
  logic [3:0]  verify_index;

  // reads taken from the front end
  logic [27:0] read_addr [READ_QUEUE];
  logic [1:0]  read_count;
  logic        read_taken_seq;
  logic        slot_taken_seq;

  // verify reads in flight
  logic [5:0]  verify_slot [VERIFY_QUEUE];
  logic [1:0]  verify_head;
  logic [1:0]  verify_tail;
  logic [2:0]  verify_count;
  logic [3:0]  verify_passed [VERIFY_QUEUE];
  logic [1:0]  retries [64];
  logic [1:0]  head_retries;

  // rewrites decided and not yet offered back as ready
  logic [3:0]  transit_count;
  logic [3:0]  transit_passed;
  logic [3:0]  credits;
  logic [2:0]  return_credits;

  // device timing
  logic [4:0]  since_write;
  logic [4:0]  since_read;
  logic [4:0]  idle;
  logic        write_allowed;
  logic        read_allowed;
  logic        issue_ok;

  assign write_allowed = since_write >= 5'(SAME_GAP) && since_read >= 5'(READ_TO_WRITE);
  assign read_allowed = since_read >= 5'(SAME_GAP) && since_write >= 5'(WRITE_TO_READ);
  assign issue_ok = init_done && !stop;

  // batch closing rules
  logic pass_limit_hit;
  logic reads_blocked;
  logic batch_idle;
  logic close;

  // reads are counted from the verify read command of a line that may need a rewrite
  always_comb begin
    pass_limit_hit = 1'b0;
    reads_blocked = transit_count != 4'd0 && transit_passed >= read_pass_limit;
    for (int i = 0; i < VERIFY_QUEUE; i++) begin
      if (3'(i) < verify_count && verify_passed[2'(verify_head + 2'(i))] >= read_pass_limit) begin
        reads_blocked = 1'b1;
      end
    end
    for (int i = 0; i < BATCH; i++) begin
      if (4'(i) < pending_count) begin
        if (pending_rewrite[i] && pending_passed[i] >= read_pass_limit) begin
          pass_limit_hit = 1'b1;
          reads_blocked = 1'b1;
        end
        if (pending_passed[i] >= 4'(PASS_LIMIT)) begin
          pass_limit_hit = 1'b1;
        end
      end
    end
  end

  assign batch_idle = verify_index == batch_count;
  assign close = batch_idle
              && pending_count != 4'd0
              && (held_write
                  || blocked_head
                  || buffer_high
                  || pass_limit_hit
                  || idle >= 5'(IDLE_LIMIT)
                  || pending_count == 4'(BATCH));

  // command choice
  logic issue_write;
  logic issue_verify;
  logic issue_read;

  assign issue_write = issue_ok
                    && write_index != batch_count
                    && write_allowed;
  assign issue_verify = issue_ok
                     && write_index == batch_count
                     && !batch_idle
                     && read_allowed
                     && credits != 4'd0
                     && verify_count != 3'(VERIFY_QUEUE);
  assign issue_read = issue_ok
                   && write_index == batch_count
                   && !issue_verify
                   && read_allowed
                   && read_count != 2'd0
                   && return_credits != 3'd0
                   && !reads_blocked;

  // takes are raised for exactly one clk_fe cycle
  logic take_slot;
  logic take_read;

  assign take_slot = dfi_phase
                  && slot_offered
                  && slot_offer_seq != slot_taken_seq
                  && pending_count != 4'(BATCH)
                  && !close;
  assign take_read = dfi_phase
                  && read_offered
                  && read_offered_seq != read_taken_seq
                  && read_count != 2'(READ_QUEUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_take <= 1'b0;
      read_take <= 1'b0;
      slot_taken_seq <= 1'b0;
      read_taken_seq <= 1'b0;
    end else begin
      if (dfi_phase) begin
        offer_take <= take_slot;
        read_take <= take_read;
      end
      if (take_slot) begin
        slot_taken_seq <= slot_offer_seq;
      end
      if (take_read) begin
        read_taken_seq <= read_offered_seq;
      end
    end
  end

  // pending list
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
    end else if (close) begin
      pending_count <= '0;
    end else if (take_slot) begin
      pending_count <= pending_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BATCH; i++) begin
      if (issue_read && pending_passed[i] != 4'hf) begin
        pending_passed[i] <= pending_passed[i] + 4'd1;
      end
    end
    if (take_slot) begin
      pending_slot[pending_count[2:0]] <= slot_offer_slot;
      pending_addr[pending_count[2:0]] <= slot_offer_addr;
      pending_rewrite[pending_count[2:0]] <= slot_offer_rewrite;
      pending_passed[pending_count[2:0]] <= slot_offer_rewrite ? transit_passed + 4'(issue_read) : '0;
    end
  end

  // batch
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_count <= '0;
      write_index <= '0;
      verify_index <= '0;
    end else if (close) begin
      batch_count <= pending_count;
      write_index <= '0;
      verify_index <= '0;
    end else begin
      if (issue_write) begin
        write_index <= write_index + 4'd1;
      end
      if (issue_verify) begin
        verify_index <= verify_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      batch_slot <= pending_slot;
      batch_addr <= pending_addr;
      batch_rewrite <= pending_rewrite;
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

  // timing counters
  always_ff @(posedge clk) begin
    if (rst) begin
      since_write <= '1;
      since_read <= '1;
      idle <= '0;
    end else begin
      since_write <= issue_write ? 5'd1 : (since_write == '1 ? since_write : since_write + 5'd1);
      since_read <= issue_verify || issue_read ? 5'd1 : (since_read == '1 ? since_read : since_read + 5'd1);
      idle <= issue_verify || issue_read ? 5'd0 : (idle == '1 ? idle : idle + 5'd1);
    end
  end

  // command register
  logic [5:0]  write_slot_held;
  logic        write_rewrite_held;
  logic [5:0]  verify_slot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_valid <= issue_write || issue_verify || issue_read;
      command_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      command_addr <= batch_addr[write_index[2:0]];
      write_slot_held <= batch_slot[write_index[2:0]];
      write_rewrite_held <= batch_rewrite[write_index[2:0]];
    end else if (issue_verify) begin
      command_addr <= batch_addr[verify_index[2:0]];
      verify_slot_held <= batch_slot[verify_index[2:0]];
    end else if (issue_read) begin
      command_addr <= read_addr[0];
    end
  end

  logic command_is_verify;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_is_verify <= 1'b0;
    end else begin
      command_is_verify <= issue_verify;
    end
  end

  // data timing from the command register (section on DFI device timing)
  logic [12:0] write_history;
  logic [15:0] read_history;
  logic [15:0] verify_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_history <= '0;
      read_history <= '0;
      verify_history <= '0;
      stream_start <= 1'b0;
      write_beat <= 1'b0;
      read_window <= 1'b0;
      read_verify <= 1'b0;
    end else begin
      write_history <= {write_history[11:0], command_valid && command_write};
      read_history <= {read_history[14:0], command_valid && !command_write};
      verify_history <= {verify_history[14:0], command_valid && !command_write && command_is_verify};
      stream_start <= write_history[2] || verify_history[6];
      write_beat <= |write_history[12:5];
      read_window <= |read_history[15:8];
      read_verify <= |verify_history[15:8];
    end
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

  // verify reads in flight and the decision
  logic decision;
  logic decision_rewrite;
  logic decision_fail;
  logic [5:0] decision_slot;

  assign decision = verified;
  assign decision_slot = verify_slot[verify_head];
  assign decision_rewrite = !verified_pass && head_retries < retry_limit;
  assign decision_fail = !verified_pass && head_retries >= retry_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      verify_head <= '0;
      verify_tail <= '0;
      verify_count <= '0;
      credits <= 4'(RESPONSE_CREDITS);
      return_credits <= 3'(RETURN_LINES);
      head_retries <= '0;
      transit_count <= '0;
      transit_passed <= '0;
    end else begin
      if (issue_verify) begin
        verify_tail <= verify_tail + 2'd1;
      end
      if (decision) begin
        verify_head <= verify_head + 2'd1;
      end
      verify_count <= verify_count + 3'(issue_verify) - 3'(decision);
      credits <= credits - 4'(issue_verify) + 4'(decision && decision_rewrite) + 4'(popped);
      return_credits <= return_credits - 3'(issue_read) + 3'(freed);
      head_retries <= retries[verify_slot[decision ? verify_head + 2'd1 : verify_head]];
      transit_count <= transit_count + 4'(decision && decision_rewrite) - 4'(take_slot && slot_offer_rewrite);
      if (decision && decision_rewrite && transit_count == 4'd0) begin
        transit_passed <= verify_passed[verify_head] + 4'(issue_read);
      end else if (transit_count == 4'd0) begin
        transit_passed <= '0;
      end else if (issue_read && transit_passed != 4'hf) begin
        transit_passed <= transit_passed + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VERIFY_QUEUE; i++) begin
      if (issue_read && verify_passed[i] != 4'hf) begin
        verify_passed[i] <= verify_passed[i] + 4'd1;
      end
    end
    if (issue_verify) begin
      verify_slot[verify_tail] <= batch_slot[verify_index[2:0]];
      verify_passed[verify_tail] <= '0;
    end
    if (issue_write && !batch_rewrite[write_index[2:0]]) begin
      retries[batch_slot[write_index[2:0]]] <= '0;
    end
    if (decision && decision_rewrite) begin
      retries[decision_slot] <= retries[decision_slot] + 2'd1;
    end
  end

  // events to clk_fe change only at the start of a clk_fe cycle
  logic issued_pending;
  logic decide_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      issued_pending <= 1'b0;
      decide_valid <= 1'b0;
      decide_pending <= 1'b0;
    end else if (dfi_phase) begin
      read_issued <= issued_pending || issue_read;
      issued_pending <= 1'b0;
      decide_valid <= decide_pending || decision;
      decide_pending <= 1'b0;
    end else begin
      issued_pending <= issued_pending || issue_read;
      decide_pending <= decide_pending || decision;
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      decide_rewrite <= decision_rewrite;
      decide_fail <= decision_fail;
      decide_slot <= decision_slot;
    end
  end

  assign decide_mask = verified_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_rewrite <= 1'b0;
      event_verify_fail <= 1'b0;
    end else begin
      event_rewrite <= issue_write && batch_rewrite[write_index[2:0]];
      event_verify_fail <= decision && decision_fail;
    end
  end

endmodule
