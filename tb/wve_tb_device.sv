`timescale 1ns/1ps

module wve_tb_device (
  input  logic        clk_ck,
  input  logic [1:0]  phase,
  input  logic        cs_n,
  input  logic        we_n,
  input  logic [27:0] address,
  input  logic        wrdata_en_p0,
  input  logic        wrdata_en_p1,
  input  logic [35:0] wrdata_p0,
  input  logic [35:0] wrdata_p1,
  input  logic [3:0]  wrdata_mask_p0,
  input  logic [3:0]  wrdata_mask_p1,
  input  logic        rddata_en_p0,
  input  logic        rddata_en_p1,
  output logic [35:0] rddata_w0,
  output logic [35:0] rddata_w1,
  output logic        rddata_valid_w0,
  output logic        rddata_valid_w1,
  output logic        init_complete
);
  import wve_tb_pkg::*;

  // device timing in clk_dfi cycles
  localparam int WRITE_DATA_FIRST = 7;
  localparam int READ_DATA_FIRST = 10;
  localparam int BURST = 8;
  localparam int SAME_COMMAND_GAP = 8;
  localparam int WRITE_TO_READ = 4;
  localparam int READ_TO_WRITE_IDLE = 1;

  typedef enum {IDLE, WRITING, VERIFYING, REWRITE_DUE} line_state_t;

  typedef struct {
    int          cycle;
    logic [27:0] line;
    bit          rewrite;
    line_t       data;
    logic [63:0] mask;
  } write_burst_t;

  typedef struct {
    int    cycle;
    line_t data;
    bit    cut;
  } read_burst_t;

  line_t       stored [logic [27:0]];
  line_t       target [logic [27:0]];
  int          write_of_line [logic [27:0]];
  line_state_t state [logic [27:0]];
  write_t      current [logic [27:0]];
  int          attempts [logic [27:0]];
  logic [63:0] failed_groups [logic [27:0]];
  int          reads_passed [logic [27:0]];
  int          pass_count_until [logic [27:0]];
  line_t       read_error [logic [27:0]];
  bit          unchecked_line [logic [27:0]];

  write_burst_t write_bursts [$];
  read_burst_t  read_bursts [$];

  bit enabled = 0;
  bit in_reset = 0;
  int reset_cycle = 0;
  bit verbose = 0;
  int cycle = 0;
  int last_write = -1000;
  int last_read = -1000;
  int last_command = -1000;
  int init_cycle = -1;
  int init_delay = 0;
  bit init_request = 0;
  int stray_request = 0;
  bit stray_counted = 1;
  int stray_sent = 0;

  int commands_write = 0;
  int commands_rewrite = 0;
  int commands_read = 0;
  int commands_verify = 0;
  int most_reads_passed = 0;
  int read_pass_observed [$];

  // batches: write commands with no read command between them
  int batch_writes = 0;
  int largest_batch = 0;
  int batch_sizes [$];
  int batch_count = 0;
  int plain_reads = 0;
  int plain_reads_at_batch = 0;
  int first_batches_of [logic [27:0]][$];
  int rewrite_batches_of [logic [27:0]][$];

  // cycle of each line's latest first write command, and of the read or verify read command before it
  int first_write_at [logic [27:0]];
  int read_before_write [logic [27:0]];

  // a missing key is never read: the simulator may add it, with a random default, before exists() is seen
  function automatic line_t read_value(logic [27:0] line);
    if (stored.exists(line))
      return stored[line];
    return '0;
  endfunction

  function automatic line_t target_value(logic [27:0] line);
    if (target.exists(line))
      return target[line];
    return '0;
  endfunction

  function automatic line_t read_error_of(logic [27:0] line);
    if (read_error.exists(line))
      return read_error[line];
    return '0;
  endfunction

  function automatic int write_id_of(logic [27:0] line);
    if (write_of_line.exists(line))
      return write_of_line[line];
    return 0;
  endfunction

  function automatic logic [63:0] failed_groups_of(logic [27:0] line);
    if (failed_groups.exists(line))
      return failed_groups[line];
    return '0;
  endfunction

  function automatic line_state_t state_of(logic [27:0] line);
    if (state.exists(line))
      return state[line];
    return IDLE;
  endfunction

  function automatic bit rewrite_due(logic [27:0] line);
    return state_of(line) == REWRITE_DUE;
  endfunction

  function automatic void set_read_error(logic [27:0] line, line_t pattern);
    read_error[line] = pattern;
    anthem_wve_tb.scoreboard.injected_read_errors(pattern);
  endfunction

  function automatic bit idle();
    foreach (state[line])
      if (state[line] != IDLE)
        return 0;
    return write_bursts.size() == 0 && read_bursts.size() == 0;
  endfunction

  function automatic int busy_lines();
    int count;
    count = 0;
    foreach (state[line])
      if (state[line] != IDLE)
        count++;
    return count;
  endfunction

  // a read in flight when rst_n falls is lost, and the block may stop expecting its data
  function automatic void reset_begins();
    in_reset = 1;
    reset_cycle = cycle;
    foreach (read_bursts[i]) begin
      read_burst_t burst;
      burst = read_bursts[i];
      burst.cut = 1;
      read_bursts[i] = burst;
    end
  endfunction

  // the block forgets lines in flight; the medium keeps what was written
  function automatic void channel_reset();
    if (write_bursts.size() > 0)
      anthem_wve_tb.scoreboard.fail("a write burst is still in flight when the channel reset ends");
    foreach (state[line])
      state[line] = IDLE;
    reads_passed.delete();
    pass_count_until.delete();
    batch_writes = 0;
    in_reset = 0;
    anthem_wve_tb.scoreboard.channel_reset();
  endfunction

  function automatic void command(int n);
    logic [27:0] line;
    line = address;
    // three clk_fe cycles after rst_n falls
    if (in_reset && n > reset_cycle + 6)
      anthem_wve_tb.scoreboard.fail($sformatf("dfi command in cycle %0d, %0d cycles into a channel reset", n, n - reset_cycle));
    if (!init_request || init_cycle < 0 || n <= init_cycle)
      anthem_wve_tb.scoreboard.fail($sformatf("dfi command in cycle %0d before dfi_init_complete was sampled high", n));
    if (!we_n) begin
      if (n - last_write < SAME_COMMAND_GAP)
        anthem_wve_tb.scoreboard.fail($sformatf("write command %0d cycles after the previous write", n - last_write));
      if (n + WRITE_DATA_FIRST < last_read + READ_DATA_FIRST + BURST + READ_TO_WRITE_IDLE)
        anthem_wve_tb.scoreboard.fail($sformatf("write data %0d cycles after read command, bus gap too short",
                                                n + WRITE_DATA_FIRST - last_read));
      if (batch_writes == 0) begin
        batch_count++;
        anthem_wve_tb.batch_begins(n - last_read, plain_reads - plain_reads_at_batch);
        plain_reads_at_batch = plain_reads;
      end
      commands_write++;
      batch_writes++;
      if (batch_writes > 8)
        anthem_wve_tb.scoreboard.fail($sformatf("write command %0d of one batch, at most 8", batch_writes));
      write_command(n, line);
      last_write = n;
    end
    else begin
      if (n - last_read < SAME_COMMAND_GAP)
        anthem_wve_tb.scoreboard.fail($sformatf("read command %0d cycles after the previous read", n - last_read));
      if (n < last_write + WRITE_DATA_FIRST + BURST - 1 + WRITE_TO_READ)
        anthem_wve_tb.scoreboard.fail($sformatf("read command %0d cycles after the last write data cycle",
                                                n - (last_write + WRITE_DATA_FIRST + BURST - 1)));
      commands_read++;
      if (batch_writes > 0) begin
        batch_sizes.push_back(batch_writes);
        if (batch_writes > largest_batch)
          largest_batch = batch_writes;
      end
      batch_writes = 0;
      read_command(n, line);
      last_read = n;
    end
    last_command = n;
    if (verbose)
      $display("dfi %0d: %s line %07h, now %s", n, we_n ? "read" : "write", line, state_of(line).name());
  endfunction

  function automatic void write_command(int n, logic [27:0] line);
    write_burst_t burst;
    burst.cycle = n;
    burst.line = line;
    burst.data = '0;
    burst.mask = '0;
    case (state_of(line))
      IDLE: begin
        write_t w;
        burst.rewrite = 0;
        if (!anthem_wve_tb.scoreboard.take_write(line, w)) begin
          anthem_wve_tb.scoreboard.fail($sformatf("write command to line %07h, which has no accepted write", line));
          w = anthem_wve_tb.scoreboard.new_write(line, '0, '0);
          w.unchecked = 1;
        end
        current[line] = w;
        attempts[line] = 0;
        first_batches_of[line].push_back(batch_count);
        first_write_at[line] = n;
        read_before_write[line] = last_read;
      end
      REWRITE_DUE: begin
        burst.rewrite = 1;
        commands_rewrite++;
        rewrite_batches_of[line].push_back(batch_count);
        anthem_wve_tb.scoreboard.count_rewrites++;
        attempts[line] = attempts[line] + 1;
        if (reads_passed.exists(line)) begin
          read_pass_observed.push_back(reads_passed[line]);
          if (reads_passed[line] > most_reads_passed)
            most_reads_passed = reads_passed[line];
          reads_passed.delete(line);
          pass_count_until.delete(line);
        end
      end
      default: begin
        line_state_t now;
        now = state_of(line);
        anthem_wve_tb.scoreboard.fail($sformatf("write command to line %07h while it is %s", line, now.name()));
        burst.rewrite = 1;
      end
    endcase
    state[line] = WRITING;
    write_bursts.push_back(burst);
  endfunction

  function automatic void write_done(write_burst_t burst);
    logic [27:0] line;
    write_t w;
    line_t value;
    line_t error;
    line = burst.line;
    w = current[line];
    if (!burst.rewrite) begin
      if (burst.mask != '0)
        anthem_wve_tb.scoreboard.fail($sformatf("first write of line %07h with write mask %016h, expected all zero",
                                                line, burst.mask));
      if (!w.unchecked && burst.data !== w.codeword)
        anthem_wve_tb.scoreboard.fail($sformatf("first write of line %07h (tag %02h): %0d codeword bits wrong, groups %016h",
                                                line, w.tag, ones(burst.data ^ w.codeword),
                                                groups_of(burst.data ^ w.codeword)));
      target[line] = w.unchecked ? burst.data : w.codeword;
      write_of_line[line] = w.id;
      if (w.unchecked)
        unchecked_line[line] = 1;
      else if (unchecked_line.exists(line))
        unchecked_line.delete(line);
    end
    else begin
      if (burst.mask !== ~failed_groups_of(line))
        anthem_wve_tb.scoreboard.fail($sformatf("rewrite %0d of line %07h with write mask %016h, expected %016h (failed groups %016h)",
                                                attempts[line], line, burst.mask, ~failed_groups_of(line), failed_groups_of(line)));
      if (burst.data !== target_value(line))
        anthem_wve_tb.scoreboard.fail($sformatf("rewrite %0d of line %07h sends %0d codeword bits wrong",
                                                attempts[line], line, ones(burst.data ^ target_value(line))));
    end
    value = read_value(line);
    error = '0;
    if (anthem_wve_tb.scoreboard.write_errors.exists(4 * w.id + attempts[line]))
      error = anthem_wve_tb.scoreboard.write_errors[4 * w.id + attempts[line]];
    for (int g = 0; g < 64; g++)
      if (!burst.mask[g])
        value[9 * g +: 9] = burst.data[9 * g +: 9] ^ error[9 * g +: 9];
    stored[line] = value;
    state[line] = VERIFYING;
    if (verbose)
      $display("dfi: line %07h attempt %0d written with mask %016h, %0d bits injected, %0d bits now differ",
               line, attempts[line], burst.mask, ones(error), ones(value ^ target_value(line)));
  endfunction

  function automatic void count_passing_read(int n);
    logic [27:0] finished [$];
    foreach (reads_passed[pending])
      if (n > pass_count_until[pending])
        finished.push_back(pending);
      else begin
        reads_passed[pending] = reads_passed[pending] + 1;
        if (reads_passed[pending] == anthem_wve_tb.expected_read_pass_limit + 1)
          anthem_wve_tb.scoreboard.fail($sformatf("read command %0d after the verify read of line %07h, before it retired or was rewritten; READ_PASS_LIMIT %0d",
                                                  reads_passed[pending], pending, anthem_wve_tb.expected_read_pass_limit));
      end
    foreach (finished[i]) begin
      reads_passed.delete(finished[i]);
      pass_count_until.delete(finished[i]);
    end
  endfunction

  function automatic void read_command(int n, logic [27:0] line);
    read_burst_t burst;
    burst.cycle = n;
    burst.cut = in_reset;
    case (state_of(line))
      VERIFYING: begin
        line_t difference;
        response_t response;
        commands_verify++;
        burst.data = read_value(line);
        // reads are counted from the verify read command until the line retires, which is no earlier than
        // its last data cycle, or until its rewrite's write command
        reads_passed[line] = 0;
        pass_count_until[line] = n + READ_DATA_FIRST + BURST - 1;
        difference = burst.data ^ target_value(line);
        response.tag = current[line].tag;
        response.line = line;
        if (ones(difference) <= 1) begin
          response.fail = 0;
          anthem_wve_tb.scoreboard.expect_response(response);
          state[line] = IDLE;
        end
        else if (attempts[line] < anthem_wve_tb.expected_retry_limit) begin
          failed_groups[line] = groups_of(difference);
          state[line] = REWRITE_DUE;
          pass_count_until[line] = 1 << 30;
        end
        else begin
          response.fail = 1;
          anthem_wve_tb.scoreboard.expect_response(response);
          state[line] = IDLE;
        end
      end
      IDLE: begin
        dfi_read_t d;
        d.line = line;
        d.received = read_value(line) ^ read_error_of(line);
        d.target = target_value(line);
        d.write_id = write_id_of(line);
        d.unchecked = unchecked_line.exists(line);
        burst.data = d.received;
        anthem_wve_tb.scoreboard.read_issued(d);
        count_passing_read(n);
        plain_reads++;
      end
      default: begin
        line_state_t now;
        now = state_of(line);
        anthem_wve_tb.scoreboard.fail($sformatf("read command to line %07h while it is %s", line, now.name()));
        burst.data = read_value(line);
      end
    endcase
    read_bursts.push_back(burst);
  endfunction

  // sample: the cycle's outputs, just before the clk_dfi edge that ends it
  function automatic void sample(int n);
    bit write_due;
    bit read_due;
    bit read_cut;
    write_due = 0;
    read_due = 0;
    foreach (write_bursts[i])
      if (n >= write_bursts[i].cycle + WRITE_DATA_FIRST && n < write_bursts[i].cycle + WRITE_DATA_FIRST + BURST) begin
        int k;
        write_burst_t burst;
        k = n - write_bursts[i].cycle - WRITE_DATA_FIRST;
        write_due = 1;
        burst = write_bursts[i];
        burst.data[72 * k +: 36] = wrdata_p0;
        burst.data[72 * k + 36 +: 36] = wrdata_p1;
        burst.mask[8 * k +: 4] = wrdata_mask_p0;
        burst.mask[8 * k + 4 +: 4] = wrdata_mask_p1;
        write_bursts[i] = burst;
      end
    read_cut = 0;
    foreach (read_bursts[i])
      if (n >= read_bursts[i].cycle + READ_DATA_FIRST && n < read_bursts[i].cycle + READ_DATA_FIRST + BURST) begin
        read_due = 1;
        read_cut = read_bursts[i].cut;
      end
    if (read_cut)
      read_due = rddata_en_p0;
    if (wrdata_en_p0 !== write_due || wrdata_en_p1 !== write_due)
      anthem_wve_tb.scoreboard.fail($sformatf("dfi cycle %0d: wrdata_en %b%b, expected %0d", n, wrdata_en_p1, wrdata_en_p0, write_due));
    if (rddata_en_p0 !== read_due || rddata_en_p1 !== read_due)
      anthem_wve_tb.scoreboard.fail($sformatf("dfi cycle %0d: rddata_en %b%b, expected %0d", n, rddata_en_p1, rddata_en_p0, read_due));
    while (write_bursts.size() > 0 && n >= write_bursts[0].cycle + WRITE_DATA_FIRST + BURST - 1)
      write_done(write_bursts.pop_front());
    while (read_bursts.size() > 0 && n >= read_bursts[0].cycle + READ_DATA_FIRST + BURST - 1)
      void'(read_bursts.pop_front());
    if (cs_n === 1'b0)
      command(n);
    else if (cs_n !== 1'b1)
      anthem_wve_tb.scoreboard.fail($sformatf("dfi cycle %0d: cs_n is %b", n, cs_n));
  endfunction

  // drive: the read data of the cycle that has just begun
  function automatic void drive(int n);
    bit driven;
    driven = 0;
    foreach (read_bursts[i])
      if (n >= read_bursts[i].cycle + READ_DATA_FIRST && n < read_bursts[i].cycle + READ_DATA_FIRST + BURST) begin
        int k;
        k = n - read_bursts[i].cycle - READ_DATA_FIRST;
        rddata_w0 = read_bursts[i].data[72 * k +: 36];
        rddata_w1 = read_bursts[i].data[72 * k + 36 +: 36];
        driven = 1;
      end
    if (!driven && stray_request > 0 && n - last_read > READ_DATA_FIRST + BURST && $urandom_range(3, 0) == 0) begin
      // unsolicited beat, away from every read burst
      rddata_w0 = {$urandom(), 4'($urandom())};
      rddata_w1 = {$urandom(), 4'($urandom())};
      stray_request--;
      stray_sent++;
      if (stray_counted)
        anthem_wve_tb.scoreboard.count_stray++;
      driven = 1;
    end
    if (!driven) begin
      rddata_w0 = {$urandom(), 4'($urandom())};
      rddata_w1 = {$urandom(), 4'($urandom())};
    end
    rddata_valid_w0 = driven;
    rddata_valid_w1 = driven;
    if (init_request && !init_complete && n >= init_delay) begin
      init_cycle = n;
      init_complete = 1;
    end
  endfunction

  initial begin
    rddata_w0 = '0;
    rddata_w1 = '0;
    rddata_valid_w0 = 0;
    rddata_valid_w1 = 0;
    init_complete = 0;
  end

  // drive after the clk_dfi edge, sample before the next one
  always @(negedge clk_ck) begin
    if (!enabled)
      ;
    else if (phase == 2'd0 || phase == 2'd2) begin
      cycle++;
      drive(cycle);
    end
    else
      sample(cycle);
  end

endmodule
