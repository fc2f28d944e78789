`timescale 1ns/1ps

module wve_tb_host (
  input  logic         clk_ck,
  input  logic [1:0]   phase,
  input  logic         rst_n,
  output logic         fe_wr_valid,
  input  logic         fe_wr_ready,
  output logic [27:0]  fe_wr_addr,
  output logic [7:0]   fe_wr_tag,
  output logic [23:0]  fe_wr_meta,
  output logic [255:0] fe_wr_data,
  output logic         fe_wr_last,
  input  logic         fe_wrsp_valid,
  output logic         fe_wrsp_ready,
  input  logic [7:0]   fe_wrsp_tag,
  input  logic         fe_wrsp_fail,
  output logic         fe_rd_valid,
  input  logic         fe_rd_ready,
  output logic [27:0]  fe_rd_addr,
  output logic [7:0]   fe_rd_tag,
  input  logic         fe_rdata_valid,
  output logic         fe_rdata_ready,
  input  logic [255:0] fe_rdata_data,
  input  logic         fe_rdata_last,
  input  logic [7:0]   fe_rdata_tag,
  input  logic [23:0]  fe_rdata_meta,
  input  logic [1:0]   fe_rdata_status
);
  import wve_tb_pkg::*;

  write_t      write_queue [$];
  logic [27:0] read_queue [$];

  // traffic shape
  int  write_gap_percent = 0;
  int  read_gap_percent = 0;
  int  response_ready_percent = 100;
  int  rdata_ready_percent = 100;
  bit  mix_gate = 0;
  // keep requests valid through a channel reset instead of withdrawing them
  bit  hold_valid_in_reset = 0;
  // read data is not taken until this many write responses have come back
  int  rdata_hold_until = 0;
  // a new read goes out only together with the last beat of a write
  bit  read_with_write_last = 0;
  // the second beat of a write is not presented while this is set
  bit  hold_second_beat = 0;
  int  same_cycle_pairs = 0;
  int  mix_window = 16;
  // clk_fe cycles from one read's transfer to the next read's first presentation
  int  read_spacing_fe = 0;
  int  since_read_fe = 0;

  int  writes_accepted = 0;
  int  reads_accepted = 0;
  int  reads_returned = 0;
  int  responses_returned = 0;
  longint completion_cycle [$];
  longint last_progress = 0;
  logic [7:0] read_tag = 0;

  // reset window: transfers stop, and the ports must stay quiet once the reset has reached them
  bit  in_reset = 0;
  int  edges_in_reset = 0;
  realtime reset_edge_time = 0;
  localparam int QUIET_AFTER_EDGES = 3;
  localparam int READY_AFTER_EDGES = 6;
  int  edges_after_reset = 100;
  bit  wr_ready_seen = 0;
  bit  rd_ready_seen = 0;

  // at power-up the logic behind the port starts in a random state with the divider phase unknown, so nothing is
  // taken or judged before the fourth clk_fe edge in any phase, 16 clk_ck after rst_n falls (Anthem-WVE interface,
  // Resets: third edge, fourth when the first sample is metastable); later resets find a known state
  localparam int POWER_UP_BLIND_CK = 16;
  int  power_up_ck = 0;

  int  write_beat = 0;
  bit  rdata_second = 0;
  logic [255:0] rdata_low;
  longint       rdata_first_cycle;
  logic [7:0]   rdata_tag_first;
  logic [23:0]  rdata_meta_first;
  logic [1:0]   rdata_status_first;

  bit wr_fire = 0;
  bit rd_fire = 0;
  bit wrsp_fire = 0;
  bit rdata_fire = 0;
  logic [7:0]   wrsp_tag_seen;
  logic         wrsp_fail_seen;
  logic [255:0] rdata_data_seen;
  logic         rdata_last_seen;
  logic [7:0]   rdata_tag_seen;
  logic [23:0]  rdata_meta_seen;
  logic [1:0]   rdata_status_seen;
  bit           wrsp_waiting = 0;
  bit           rdata_waiting = 0;

  function automatic int write(logic [27:0] line, logic [511:0] data, logic [23:0] meta);
    write_t w;
    w = anthem_wve_tb.scoreboard.new_write(line, data, meta);
    write_queue.push_back(w);
    return w.id;
  endfunction

  function automatic void write_failing(logic [27:0] line, logic [511:0] data, logic [23:0] meta, line_t error0,
                                        line_t error1 = '0, line_t error2 = '0, line_t error3 = '0);
    int id;
    id = write(line, data, meta);
    if (error0 != '0 || error1 != '0 || error2 != '0 || error3 != '0) begin
      anthem_wve_tb.scoreboard.write_errors_used = 1;
      anthem_wve_tb.scoreboard.injected_write_errors(error0, error1, error2, error3);
    end
    anthem_wve_tb.scoreboard.write_errors[4 * id] = error0;
    anthem_wve_tb.scoreboard.write_errors[4 * id + 1] = error1;
    anthem_wve_tb.scoreboard.write_errors[4 * id + 2] = error2;
    anthem_wve_tb.scoreboard.write_errors[4 * id + 3] = error3;
  endfunction

  // the second beat of the newest write goes out with fe_wr_last low
  function automatic void frame_error_last();
    write_t w;
    w = write_queue.pop_back();
    w.unchecked = 1;
    write_queue.push_back(w);
  endfunction

  function automatic void read(logic [27:0] line);
    read_queue.push_back(line);
  endfunction

  function automatic bit idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && write_beat == 0 && !rdata_second;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void sample();
    if (power_up_ck < POWER_UP_BLIND_CK) begin
      wr_fire = 0;
      rd_fire = 0;
      wrsp_fire = 0;
      rdata_fire = 0;
      wrsp_waiting = 0;
      rdata_waiting = 0;
      return;
    end
    wr_fire = fe_wr_valid && fe_wr_ready === 1'b1;
    rd_fire = fe_rd_valid && fe_rd_ready === 1'b1;
    wrsp_fire = fe_wrsp_valid === 1'b1 && fe_wrsp_ready;
    rdata_fire = fe_rdata_valid === 1'b1 && fe_rdata_ready;
    if (anthem_wve_tb.checks_on && in_reset && edges_in_reset >= QUIET_AFTER_EDGES
        && (fe_wr_ready !== 1'b0 || fe_rd_ready !== 1'b0 || fe_wrsp_valid !== 1'b0 || fe_rdata_valid !== 1'b0))
      anthem_wve_tb.scoreboard.fail($sformatf("front-end port active %0d clk_fe cycles into the channel reset: wr_ready %b rd_ready %b wrsp_valid %b rdata_valid %b",
                                              edges_in_reset, fe_wr_ready, fe_rd_ready, fe_wrsp_valid, fe_rdata_valid));
    // ready again within six clk_fe cycles of the end of a channel reset
    if (!in_reset && edges_after_reset <= READY_AFTER_EDGES) begin
      wr_ready_seen |= fe_wr_ready === 1'b1;
      rd_ready_seen |= fe_rd_ready === 1'b1;
      if (edges_after_reset == READY_AFTER_EDGES && anthem_wve_tb.checks_on && !(wr_ready_seen && rd_ready_seen))
        anthem_wve_tb.scoreboard.fail($sformatf("fe_wr_ready %0s and fe_rd_ready %0s within %0d clk_fe cycles of rst_n rising",
                                                wr_ready_seen ? "rose" : "stayed low", rd_ready_seen ? "rose" : "stayed low",
                                                READY_AFTER_EDGES));
    end
    // a response held by back-pressure must not change
    if (!in_reset && wrsp_waiting && (fe_wrsp_valid !== 1'b1 || fe_wrsp_tag !== wrsp_tag_seen || fe_wrsp_fail !== wrsp_fail_seen))
      anthem_wve_tb.scoreboard.fail("write response changed or withdrawn before it was taken");
    if (!in_reset && rdata_waiting && (fe_rdata_valid !== 1'b1 || fe_rdata_data !== rdata_data_seen || fe_rdata_last !== rdata_last_seen
        || fe_rdata_tag !== rdata_tag_seen || fe_rdata_meta !== rdata_meta_seen || fe_rdata_status !== rdata_status_seen))
      anthem_wve_tb.scoreboard.fail("read data changed or withdrawn before it was taken");
    wrsp_waiting = fe_wrsp_valid === 1'b1 && !fe_wrsp_ready;
    rdata_waiting = fe_rdata_valid === 1'b1 && !fe_rdata_ready;
    wrsp_tag_seen = fe_wrsp_tag;
    wrsp_fail_seen = fe_wrsp_fail;
    rdata_data_seen = fe_rdata_data;
    rdata_last_seen = fe_rdata_last;
    rdata_tag_seen = fe_rdata_tag;
    rdata_meta_seen = fe_rdata_meta;
    rdata_status_seen = fe_rdata_status;
  endfunction

  function automatic void complete();
    completion_cycle.push_back(anthem_wve_tb.cycle_ck);
    last_progress = anthem_wve_tb.cycle_ck;
  endfunction

  function automatic void take();
    if (wrsp_fire) begin
      anthem_wve_tb.scoreboard.response_returned(wrsp_tag_seen, wrsp_fail_seen);
      responses_returned++;
      complete();
    end
    if (rdata_fire) begin
      if (!rdata_second) begin
        if (rdata_last_seen !== 1'b0)
          anthem_wve_tb.scoreboard.fail($sformatf("read data tag %02h: first beat with last = %b", rdata_tag_seen, rdata_last_seen));
        rdata_low = rdata_data_seen;
        rdata_first_cycle = anthem_wve_tb.cycle_ck;
        rdata_tag_first = rdata_tag_seen;
        rdata_meta_first = rdata_meta_seen;
        rdata_status_first = rdata_status_seen;
        rdata_second = 1;
      end
      else begin
        if (rdata_last_seen !== 1'b1)
          anthem_wve_tb.scoreboard.fail($sformatf("read data tag %02h: second beat with last = %b", rdata_tag_seen, rdata_last_seen));
        if (rdata_tag_seen !== rdata_tag_first || rdata_meta_seen !== rdata_meta_first || rdata_status_seen !== rdata_status_first)
          anthem_wve_tb.scoreboard.fail($sformatf("read data: tag, metadata or status differ between beats (tag %02h, %02h)",
                                                  rdata_tag_first, rdata_tag_seen));
        anthem_wve_tb.scoreboard.read_returned(rdata_tag_first, {rdata_data_seen, rdata_low}, rdata_meta_first, rdata_status_first,
                                               rdata_first_cycle);
        rdata_second = 0;
        reads_returned++;
        complete();
      end
    end
    // a write's last beat and a read taken at the same edge count as write first
    if (wr_fire && rd_fire && write_beat == 1 && write_queue[0].line == read_queue[0])
      same_cycle_pairs++;
    if (wr_fire) begin
      if (write_beat == 0)
        write_beat = 1;
      else begin
        anthem_wve_tb.scoreboard.write_accepted(write_queue[0]);
        if (write_queue[0].unchecked)
          anthem_wve_tb.scoreboard.count_frame_errors++;
        void'(write_queue.pop_front());
        writes_accepted++;
        write_beat = 0;
      end
    end
    since_read_fe++;
    if (rd_fire) begin
      since_read_fe = 1;
      anthem_wve_tb.scoreboard.read_accepted(read_queue[0], fe_rd_tag);
      void'(read_queue.pop_front());
      reads_accepted++;
      read_tag++;
    end
  endfunction

  function automatic void drive();
    bit present;
    // write channel: a presented beat stays until it is taken
    present = fe_wr_valid && !wr_fire;
    if (!present && !in_reset && write_queue.size() > 0) begin
      present = write_beat == 1 || !chance(write_gap_percent);
      if (write_beat == 1 && hold_second_beat)
        present = 0;
      if (mix_gate && write_beat == 0 && 2 * writes_accepted - reads_accepted > mix_window)
        present = 0;
    end
    if (in_reset && !hold_valid_in_reset)
      present = 0;
    fe_wr_valid = present;
    if (present) begin
      write_t w;
      w = write_queue[0];
      if (write_beat == 0) begin
        fe_wr_addr = w.line;
        fe_wr_tag = w.tag;
        fe_wr_meta = w.meta;
        fe_wr_data = w.data[255:0];
        fe_wr_last = 0;
      end
      else begin
        // address, tag and metadata are taken with the first beat only
        fe_wr_addr = 28'($urandom());
        fe_wr_tag = 8'($urandom());
        fe_wr_meta = 24'($urandom());
        fe_wr_data = w.data[511:256];
        fe_wr_last = !w.unchecked;
      end
    end
    else begin
      fe_wr_addr = 28'($urandom());
      fe_wr_tag = 8'($urandom());
      fe_wr_meta = 24'($urandom());
      fe_wr_data = {8{$urandom()}};
      fe_wr_last = 1'($urandom());
    end

    present = fe_rd_valid && !rd_fire;
    if (!present && !in_reset && read_queue.size() > 0) begin
      present = !chance(read_gap_percent);
      if (mix_gate && reads_accepted - 2 * writes_accepted > mix_window)
        present = 0;
      if (read_with_write_last && !(fe_wr_valid && write_beat == 1))
        present = 0;
      if (since_read_fe < read_spacing_fe)
        present = 0;
    end
    if (in_reset && !hold_valid_in_reset)
      present = 0;
    fe_rd_valid = present;
    if (present) begin
      fe_rd_addr = read_queue[0];
      fe_rd_tag = read_tag;
    end
    else begin
      fe_rd_addr = 28'($urandom());
      fe_rd_tag = 8'($urandom());
    end

    fe_wrsp_ready = chance(response_ready_percent);
    fe_rdata_ready = responses_returned >= rdata_hold_until && chance(rdata_ready_percent);
  endfunction

  initial begin
    fe_wr_valid = 0;
    fe_rd_valid = 0;
    fe_wrsp_ready = 0;
    fe_rdata_ready = 0;
    fe_wr_addr = '0;
    fe_wr_tag = '0;
    fe_wr_meta = '0;
    fe_wr_data = '0;
    fe_wr_last = 0;
    fe_rd_addr = '0;
    fe_rd_tag = '0;
  end

  // sample before the clk_fe edge, act and drive after it
  always @(negedge clk_ck) begin
    if (power_up_ck < POWER_UP_BLIND_CK)
      power_up_ck++;
    if (phase == 2'd3)
      sample();
    else if (phase == 2'd0) begin
      take();
      // count only clk_fe edges after the change of rst_n, half a clk_ck before this point
      if ($realtime - anthem_wve_tb.high_ck > reset_edge_time) begin
        if (in_reset)
          edges_in_reset++;
        else if (edges_after_reset <= READY_AFTER_EDGES)
          edges_after_reset++;
      end
      drive();
    end
  end

  always @(negedge rst_n) begin
    in_reset = 1;
    edges_in_reset = 0;
    reset_edge_time = $realtime;
    anthem_wve_tb.device.reset_begins();
  end

  always @(posedge rst_n) begin
    if (in_reset) begin
      anthem_wve_tb.device.channel_reset();
      in_reset = 0;
      write_beat = 0;
      rdata_second = 0;
      wrsp_waiting = 0;
      rdata_waiting = 0;
      wr_fire = 0;
      rd_fire = 0;
      wrsp_fire = 0;
      rdata_fire = 0;
      edges_after_reset = 0;
      reset_edge_time = $realtime;
      wr_ready_seen = 0;
      rd_ready_seen = 0;
      if (!hold_valid_in_reset) begin
        fe_wr_valid = 0;
        fe_rd_valid = 0;
      end
    end
  end

endmodule
