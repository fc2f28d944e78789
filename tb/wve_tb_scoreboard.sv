`timescale 1ns/1ps

module wve_tb_scoreboard;
  import wve_tb_pkg::*;

  int failures = 0;
  int next_write_id = 1;

  write_t    pending_writes [$];
  read_t     expected_reads [$];
  dfi_read_t issued_reads [$];
  response_t expected_responses [$];
  int        last_accepted [logic [27:0]];

  // bits stored wrong on each write attempt, at 4 * write id + attempt (0 the first write, 1 to 3 the rewrites)
  line_t write_errors [int];

  // expected counter values since the last channel reset
  int count_corrected = 0;
  int count_uncorrectable = 0;
  int count_rewrites = 0;
  int count_verify_fails = 0;
  int count_stray = 0;
  int count_frame_errors = 0;

  bit     write_errors_used = 0;
  int     writes_outstanding [logic [27:0]];

  // the interface's latency bounds table, in clk_dfi cycles between clk_fe edges, at READ_PASS_LIMIT 2 to 8,
  // with what READ_PASS_LIMIT 1 and 0 add
  localparam int ROW_WRITE = 0;
  localparam int ROW_HELD_WRITE = 1;
  localparam int ROW_READ = 2;
  localparam int ROW_READ_BEHIND = 3;
  localparam int ROW_HELD_BEHIND_READ = 4;
  localparam int ROWS = 5;
  // the host takes at once, so a response or read beat first offered at one clk_fe edge transfers at the next
  localparam longint OFFER_CK = 4;

  typedef struct {
    logic [7:0] tag;
    logic [7:0] after;
  } held_write_t;

  longint      table_limit [ROWS] = '{1796, 1648, 238, 581, 1986};
  longint      table_limit_1 [ROWS] = '{56, 56, 7, 7, 63};
  longint      table_limit_0 [ROWS] = '{120, 120, 15, 15, 135};
  string       table_name [ROWS] = '{"write", "held_write", "read", "read_behind_waiting_read", "write_held_behind_read"};
  longint      table_worst [ROWS] = '{default: -1};
  // the worst since a test last asked, for a test that runs at several limits
  longint      window_worst [ROWS] = '{default: -1};
  int          window_count [ROWS] = '{default: 0};
  int          table_count [ROWS] = '{default: 0};
  int          write_row [logic [7:0]];
  longint      write_start [logic [7:0]];
  longint      write_accepted_ck [logic [7:0]];
  int          write_limit [logic [7:0]];
  logic [27:0] write_line [logic [7:0]];
  held_write_t held_writes [$];
  bit          write_late [logic [7:0]];
  bit          read_late [logic [7:0]];
  // the last clk_fe edge at which the table's conditions did not hold; only a request accepted after it counts
  longint      bounds_off_ck = 0;

  int reads_checked = 0;
  int responses_checked = 0;
  int miscorrected = 0;
  int status_seen [0:3] = '{default: 0};

  // the most bits the test puts wrong on one line, on the read path and over a write's attempts
  int most_read_error_bits = 0;
  int most_write_error_bits = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("note %0t ps: %s", $time, message);
  endfunction

  function automatic write_t new_write(logic [27:0] line, logic [511:0] data, logic [23:0] meta);
    write_t w;
    w.id = next_write_id++;
    w.line = line;
    w.tag = 8'(w.id);
    w.data = data;
    w.meta = meta;
    w.codeword = '0;
    w.unchecked = 0;
    return w;
  endfunction

  function automatic int outstanding(logic [27:0] line);
    if (writes_outstanding.exists(line))
      return writes_outstanding[line];
    return 0;
  endfunction

  // A request still open when rst_n falls is lost, so its bound ends there and not when the reset ends
  // (Anthem-WVE interface, Resets: every accepted write, read, response and read data not yet taken is lost).
  function automatic bit bounds_apply();
    return anthem_wve_tb.dfi_init_complete === 1'b1 && anthem_wve_tb.rst_n === 1'b1 && !write_errors_used
           && anthem_wve_tb.host.response_ready_percent == 100 && anthem_wve_tb.host.rdata_ready_percent == 100
           && anthem_wve_tb.host.rdata_hold_until == 0;
  endfunction

  function automatic bit read_queued(logic [27:0] line);
    for (int i = issued_reads.size(); i < expected_reads.size(); i++)
      if (expected_reads[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void write_accepted(write_t w);
    // a held write counts from the response of the write accepted before it on its line, also when a read of
    // the line was accepted between them
    if (bounds_apply() && outstanding(w.line) > 0) begin
      held_write_t held;
      held.tag = w.tag;
      held.after = 8'(last_accepted[w.line]);
      held_writes.push_back(held);
      table_blocked();
      table_start(w, ROW_HELD_WRITE, -1);
    end
    else if (read_queued(w.line)) begin
      if (bounds_apply() && !blocking_pending())
        table_start(w, ROW_HELD_BEHIND_READ, anthem_wve_tb.cycle_ck);
      table_blocked();
    end
    else if (bounds_apply() && !blocking_pending())
      table_start(w, ROW_WRITE, anthem_wve_tb.cycle_ck);
    writes_outstanding[w.line] = outstanding(w.line) + 1;
    w.codeword = encode(w.data, w.meta);
    pending_writes.push_back(w);
    if (anthem_wve_tb.device.verbose)
      $display("host: write %0d tag %02h line %07h accepted", w.id, w.tag, w.line);
    last_accepted[w.line] = w.id;
  endfunction

  function automatic void read_accepted(logic [27:0] line, logic [7:0] tag);
    read_t r;
    r.line = line;
    r.tag = tag;
    r.accepted_id = 0;
    if (last_accepted.exists(line))
      r.accepted_id = last_accepted[line];
    r.accepted_cycle = anthem_wve_tb.cycle_ck;
    r.on_live = outstanding(line) > 0;
    r.row = -1;
    r.behind = 0;
    r.limit = anthem_wve_tb.expected_read_pass_limit;
    if (r.on_live)
      table_blocked();
    else if (bounds_apply()) begin
      logic [27:0] waiting [$];
      r.row = blocking_pending() ? -1 : ROW_READ;
      for (int i = issued_reads.size(); i < expected_reads.size(); i++)
        if (expected_reads[i].on_live) begin
          bit seen;
          seen = 0;
          foreach (waiting[k])
            seen |= waiting[k] == expected_reads[i].line;
          if (!seen)
            waiting.push_back(expected_reads[i].line);
        end
      if (waiting.size() > 0) begin
        r.row = ROW_READ_BEHIND;
        r.behind = waiting.size();
      end
    end
    expected_reads.push_back(r);
    if (anthem_wve_tb.device.verbose)
      $display("host: read tag %02h line %07h accepted", tag, line);
  endfunction

  // the oldest accepted write to a line that has not reached the dfi yet
  function automatic bit take_write(logic [27:0] line, output write_t w);
    foreach (pending_writes[i])
      if (pending_writes[i].line == line) begin
        w = pending_writes[i];
        pending_writes.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void read_issued(dfi_read_t d);
    issued_reads.push_back(d);
  endfunction

  function automatic void expect_response(response_t r);
    expected_responses.push_back(r);
    if (r.fail)
      count_verify_fails++;
  endfunction

  function automatic void response_returned(logic [7:0] tag, logic fail_flag);
    response_t r;
    if (expected_responses.size() == 0) begin
      fail($sformatf("write response tag %02h fail %0d with no write retired on the dfi", tag, fail_flag));
      return;
    end
    r = expected_responses.pop_front();
    responses_checked++;
    if (outstanding(r.line) > 0)
      writes_outstanding[r.line] = outstanding(r.line) - 1;
    table_response(r);
    if (tag !== r.tag || fail_flag !== r.fail)
      fail($sformatf("write response tag %02h fail %0d, expected tag %02h fail %0d (line %07h)",
                     tag, fail_flag, r.tag, r.fail, r.line));
  endfunction

  function automatic void read_returned(logic [7:0] tag, logic [511:0] data, logic [23:0] meta, logic [1:0] status,
                                       longint first_beat_cycle);
    read_t r;
    dfi_read_t d;
    int errors;
    line_t returned;
    if (expected_reads.size() == 0) begin
      fail($sformatf("read data tag %02h with no read outstanding", tag));
      return;
    end
    r = expected_reads.pop_front();
    if (issued_reads.size() == 0) begin
      fail($sformatf("read data tag %02h (line %07h) with no read command on the dfi", tag, r.line));
      return;
    end
    d = issued_reads.pop_front();
    reads_checked++;
    if (r.row >= 0 && r.accepted_cycle > bounds_off_ck)
      table_measure(r.row, r.accepted_cycle, first_beat_cycle - OFFER_CK, read_late.exists(r.tag),
                    $sformatf("read tag %02h of line %07h", r.tag, r.line), r.limit, r.behind);
    if (read_late.exists(r.tag))
      read_late.delete(r.tag);
    status_seen[status]++;
    if (status == 2'b01)
      count_corrected++;
    if (status == 2'b10)
      count_uncorrectable++;
    if (tag !== r.tag)
      fail($sformatf("read data tag %02h, expected %02h (line %07h)", tag, r.tag, r.line));
    if (d.line !== r.line) begin
      fail($sformatf("read tag %02h of line %07h, but the dfi read in its place was of line %07h", r.tag, r.line, d.line));
      return;
    end
    // a read returns the last write accepted before it, as left by that write's last verify
    if (d.write_id != r.accepted_id)
      fail($sformatf("read tag %02h of line %07h returned write %0d, expected write %0d, the last one accepted before it",
                     r.tag, r.line, d.write_id, r.accepted_id));
    if (d.unchecked)
      return;
    errors = ones(d.received ^ d.target);
    // a model fault can make expected and returned data agree while neither is what the test meant
    if (errors > most_read_error_bits + most_write_error_bits)
      fail($sformatf("read tag %02h line %07h comes with %0d bit errors, but the test put at most %0d on a line",
                     tag, r.line, errors, most_read_error_bits + most_write_error_bits));
    returned = d.target;
    returned[511:0] = data;
    returned[535:512] = meta;
    if (errors == 0) begin
      if (status !== 2'b00 || returned[535:0] !== d.target[535:0])
        fail($sformatf("read tag %02h line %07h with no error: status %b, %0d data or metadata bits wrong",
                       tag, r.line, status, ones((returned ^ d.target) & {40'd0, {536{1'b1}}})));
    end
    else if (errors <= 4) begin
      if (status !== 2'b01 || returned[535:0] !== d.target[535:0])
        fail($sformatf("read tag %02h line %07h with %0d errors: status %b, %0d data or metadata bits wrong",
                       tag, r.line, errors, status, ones((returned ^ d.target) & {40'd0, {536{1'b1}}})));
    end
    else if (status == 2'b10) begin
      if (returned[535:0] !== d.received[535:0])
        fail($sformatf("read tag %02h line %07h uncorrectable with %0d errors, but %0d bits differ from the received word",
                       tag, r.line, errors, ones((returned ^ d.received) & {40'd0, {536{1'b1}}})));
    end
    else if (status == 2'b01) begin
      // beyond four errors a bounded-distance decoder may land on another codeword
      if (ones(encode(data, meta) ^ d.received) <= 4) begin
        miscorrected++;
        note($sformatf("read tag %02h line %07h with %0d errors decoded to another codeword within distance 4", tag, r.line, errors));
      end
      else
        fail($sformatf("read tag %02h line %07h with %0d errors returned as corrected, but its data is no codeword within 4 bits",
                       tag, r.line, errors));
    end
    else
      fail($sformatf("read tag %02h line %07h with %0d errors returned status %b", tag, r.line, errors, status));
  endfunction

  // a held write waiting for the response it counts from, or a read waiting on a live line
  function automatic bit blocking_pending();
    foreach (write_row[tag])
      if ((write_row[tag] == ROW_HELD_WRITE && write_start[tag] < 0)
          || (write_row[tag] == ROW_HELD_BEHIND_READ && read_queued(write_line[tag])))
        return 1;
    for (int i = issued_reads.size(); i < expected_reads.size(); i++)
      if (expected_reads[i].on_live)
        return 1;
    return 0;
  endfunction

  // The table's rows hold while no other write is held and no other read waits on a live line, so a new
  // blocked request takes the bound from every write and read already waiting, except the reads behind a
  // waiting read, which that row names.
  function automatic void table_blocked();
    logic [7:0] waiting [$];
    foreach (write_row[tag])
      if (write_row[tag] == ROW_WRITE)
        waiting.push_back(tag);
    foreach (waiting[i]) begin
      table_forget(waiting[i]);
    end
    foreach (expected_reads[i])
      if (expected_reads[i].row == ROW_READ) begin
        read_t r;
        r = expected_reads[i];
        r.row = -1;
        expected_reads[i] = r;
      end
  endfunction

  function automatic void table_start(write_t w, int row, longint start_ck);
    write_row[w.tag] = row;
    write_start[w.tag] = start_ck;
    write_accepted_ck[w.tag] = anthem_wve_tb.cycle_ck;
    write_limit[w.tag] = anthem_wve_tb.expected_read_pass_limit;
    write_line[w.tag] = w.line;
  endfunction

  function automatic void table_forget(logic [7:0] tag);
    write_row.delete(tag);
    write_start.delete(tag);
    write_accepted_ck.delete(tag);
    write_limit.delete(tag);
    write_line.delete(tag);
  endfunction

  // the bound at the lower of the limits in force at acceptance and now; behind is the last row's n
  function automatic longint table_bound(int row, int limit, int behind);
    longint bound;
    if (anthem_wve_tb.expected_read_pass_limit < limit)
      limit = anthem_wve_tb.expected_read_pass_limit;
    bound = table_limit[row];
    if (limit == 1)
      bound += table_limit_1[row];
    if (limit == 0)
      bound += table_limit_0[row];
    if (behind > 1)
      bound += (limit == 0 ? 259 : 212) * (behind - 1);
    return bound;
  endfunction

  function automatic void table_measure(int row, longint start_ck, longint rise_ck, bit reported, string what, int limit,
                                        int behind);
    longint cycles;
    longint bound;
    cycles = (rise_ck - start_ck) / 2;
    bound = table_bound(row, limit, behind);
    table_count[row]++;
    if (cycles > table_worst[row])
      table_worst[row] = cycles;
    window_count[row]++;
    if (cycles > window_worst[row])
      window_worst[row] = cycles;
    if (cycles > bound && !reported)
      fail($sformatf("%s: %0d clk_dfi cycles, the interface bounds a %s at %0d", what, cycles, table_name[row], bound));
  endfunction

  function automatic void table_response(response_t r);
    longint rise;
    rise = anthem_wve_tb.cycle_ck - OFFER_CK;
    if (write_row.exists(r.tag)) begin
      if (write_start[r.tag] >= 0 && write_accepted_ck[r.tag] > bounds_off_ck)
        table_measure(write_row[r.tag], write_start[r.tag], rise, write_late.exists(r.tag),
                      $sformatf("write response tag %02h of line %07h", r.tag, r.line), write_limit[r.tag], 0);
      table_forget(r.tag);
    end
    if (write_late.exists(r.tag))
      write_late.delete(r.tag);
    // the held write behind this one starts its count
    foreach (held_writes[i])
      if (held_writes[i].after == r.tag) begin
        if (write_start.exists(held_writes[i].tag))
          write_start[held_writes[i].tag] = rise;
        held_writes.delete(i);
        break;
      end
  endfunction

  // a request well past its bound fails at once, rather than when the run gives up; the exact check is made
  // when it completes, so this one leaves two clk_fe cycles for the completion to be taken
  function automatic void table_overdue();
    longint now;
    longint bound;
    if (!bounds_apply())
      bounds_off_ck = anthem_wve_tb.cycle_ck;
    now = anthem_wve_tb.cycle_ck - 3 * OFFER_CK;
    foreach (write_start[tag])
      if (write_start[tag] >= 0 && write_accepted_ck[tag] > bounds_off_ck && !write_late.exists(tag)) begin
        bound = table_bound(write_row[tag], write_limit[tag], 0);
        if (now - write_start[tag] > 2 * bound) begin
          write_late[tag] = 1;
          fail($sformatf("write tag %02h: no response %0d clk_dfi cycles after its start, the interface bounds a %s at %0d",
                         tag, (now - write_start[tag]) / 2, table_name[write_row[tag]], bound));
        end
      end
    foreach (expected_reads[i])
      if (expected_reads[i].row >= 0 && expected_reads[i].accepted_cycle > bounds_off_ck
          && !read_late.exists(expected_reads[i].tag)) begin
        bound = table_bound(expected_reads[i].row, expected_reads[i].limit, expected_reads[i].behind);
        if (now - expected_reads[i].accepted_cycle > 2 * bound) begin
          read_late[expected_reads[i].tag] = 1;
          fail($sformatf("read tag %02h of line %07h: no data %0d clk_dfi cycles after it transferred, the interface bounds a %s at %0d",
                         expected_reads[i].tag, expected_reads[i].line, (now - expected_reads[i].accepted_cycle) / 2,
                         table_name[expected_reads[i].row], bound));
        end
      end
  endfunction

  function automatic void table_report();
    for (int row = 0; row < ROWS; row++)
      if (table_count[row] > 0)
        $display("BOUND %s worst %0d of %0d clk_dfi over %0d", table_name[row], table_worst[row], table_limit[row],
                 table_count[row]);
      else
        $display("BOUND %s none measured, bound %0d clk_dfi", table_name[row], table_limit[row]);
  endfunction

  function automatic void window_report(string what);
    for (int row = 0; row < ROWS; row++) begin
      if (what != "" && window_count[row] > 0)
        $display("BOUND %s %s worst %0d of %0d clk_dfi over %0d", what, table_name[row], window_worst[row],
                 table_bound(row, anthem_wve_tb.expected_read_pass_limit, 1), window_count[row]);
      window_worst[row] = -1;
      window_count[row] = 0;
    end
  endfunction

  // transfers caught by a channel reset are lost; the memory keeps what reached the dfi
  function automatic void channel_reset();
    pending_writes.delete();
    expected_reads.delete();
    issued_reads.delete();
    expected_responses.delete();
    writes_outstanding.delete();
    // whole arrays: deleting the current entry ends Verilator's foreach there and leaves the rest standing
    write_row.delete();
    write_start.delete();
    write_accepted_ck.delete();
    write_limit.delete();
    write_line.delete();
    held_writes.delete();
    write_late.delete();
    read_late.delete();
    bounds_off_ck = anthem_wve_tb.cycle_ck;
    foreach (last_accepted[line])
      last_accepted[line] = anthem_wve_tb.device.write_id_of(line);
    count_corrected = 0;
    count_uncorrectable = 0;
    count_rewrites = 0;
    count_verify_fails = 0;
    count_stray = 0;
    count_frame_errors = 0;
  endfunction

  function automatic void injected_read_errors(line_t pattern);
    if (ones(pattern) > most_read_error_bits)
      most_read_error_bits = ones(pattern);
  endfunction

  function automatic void injected_write_errors(line_t error0, line_t error1, line_t error2, line_t error3);
    int bits;
    bits = ones(error0) + ones(error1) + ones(error2) + ones(error3);
    if (bits > most_write_error_bits)
      most_write_error_bits = bits;
  endfunction

  // a run that reads lines it left clean must see clean reads
  function automatic void final_checks();
    if (reads_checked >= 16 && status_seen[0] == 0)
      fail($sformatf("none of %0d reads came back clean", reads_checked));
  endfunction

  function automatic bit idle();
    return pending_writes.size() == 0 && expected_reads.size() == 0 && expected_responses.size() == 0;
  endfunction

endmodule
