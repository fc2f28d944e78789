`timescale 1ns/1ps

module anthem_wve_tb;
  import wve_tb_pkg::*;

  // the specification's reset lengths
  localparam int CHANNEL_RESET_CK = 96;
  localparam int AHB_RESET_HCLK = 8;
  localparam int PHY_SYNC_EARLIEST_CK = 60;

  localparam logic [7:0] RETRY_LIMIT = 8'h00;
  localparam logic [7:0] READ_PASS_LIMIT = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] CORRECTED = 8'h10;
  localparam logic [7:0] UNCORRECTABLE = 8'h14;
  localparam logic [7:0] REWRITES = 8'h18;
  localparam logic [7:0] VERIFY_FAILS = 8'h1C;
  localparam logic [7:0] STRAY_BEATS = 8'h20;
  localparam logic [7:0] FRAME_ERRORS = 8'h24;

  realtime period_ck = 0.833ns;
  realtime high_ck;
  realtime low_ck;

  logic clk_ck = 0;
  logic hclk = 0;
  logic clk_pt = 0;
  logic rst_n = 0;
  logic phy_sync = 0;
  logic ahb_hresetn;

  logic         dfi_init_complete;
  logic         dfi_cs_n_p0;
  logic         dfi_we_n_p0;
  logic [27:0]  dfi_address_p0;
  logic         dfi_wrdata_en_p0;
  logic         dfi_wrdata_en_p1;
  logic [35:0]  dfi_wrdata_p0;
  logic [35:0]  dfi_wrdata_p1;
  logic [3:0]   dfi_wrdata_mask_p0;
  logic [3:0]   dfi_wrdata_mask_p1;
  logic         dfi_rddata_en_p0;
  logic         dfi_rddata_en_p1;
  logic [35:0]  dfi_rddata_w0;
  logic [35:0]  dfi_rddata_w1;
  logic         dfi_rddata_valid_w0;
  logic         dfi_rddata_valid_w1;

  logic         fe_wr_valid;
  logic         fe_wr_ready;
  logic [27:0]  fe_wr_addr;
  logic [7:0]   fe_wr_tag;
  logic [23:0]  fe_wr_meta;
  logic [255:0] fe_wr_data;
  logic         fe_wr_last;
  logic         fe_wrsp_valid;
  logic         fe_wrsp_ready;
  logic [7:0]   fe_wrsp_tag;
  logic         fe_wrsp_fail;
  logic         fe_rd_valid;
  logic         fe_rd_ready;
  logic [27:0]  fe_rd_addr;
  logic [7:0]   fe_rd_tag;
  logic         fe_rdata_valid;
  logic         fe_rdata_ready;
  logic [255:0] fe_rdata_data;
  logic         fe_rdata_last;
  logic [7:0]   fe_rdata_tag;
  logic [23:0]  fe_rdata_meta;
  logic [1:0]   fe_rdata_status;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [287:0] pt_in = '0;
  logic [287:0] pt_out;
  logic [15:0]  scan_out;

  anthem_wve dut (
    .clk_ck              (clk_ck),
    .rst_n               (rst_n),
    .phy_sync            (phy_sync),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .dfi_init_complete   (dfi_init_complete),
    .dfi_cs_n_p0         (dfi_cs_n_p0),
    .dfi_we_n_p0         (dfi_we_n_p0),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .fe_wr_valid         (fe_wr_valid),
    .fe_wr_ready         (fe_wr_ready),
    .fe_wr_addr          (fe_wr_addr),
    .fe_wr_tag           (fe_wr_tag),
    .fe_wr_meta          (fe_wr_meta),
    .fe_wr_data          (fe_wr_data),
    .fe_wr_last          (fe_wr_last),
    .fe_wrsp_valid       (fe_wrsp_valid),
    .fe_wrsp_ready       (fe_wrsp_ready),
    .fe_wrsp_tag         (fe_wrsp_tag),
    .fe_wrsp_fail        (fe_wrsp_fail),
    .fe_rd_valid         (fe_rd_valid),
    .fe_rd_ready         (fe_rd_ready),
    .fe_rd_addr          (fe_rd_addr),
    .fe_rd_tag           (fe_rd_tag),
    .fe_rdata_valid      (fe_rdata_valid),
    .fe_rdata_ready      (fe_rdata_ready),
    .fe_rdata_data       (fe_rdata_data),
    .fe_rdata_last       (fe_rdata_last),
    .fe_rdata_tag        (fe_rdata_tag),
    .fe_rdata_meta       (fe_rdata_meta),
    .fe_rdata_status     (fe_rdata_status),
    .hclk                (hclk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .clk_pt              (clk_pt),
    .pt_in               (pt_in),
    .pt_out              (pt_out)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  wve_tb_scoreboard scoreboard ();

  wve_tb_device device (
    .clk_ck          (clk_ck),
    .phase           (phase),
    .cs_n            (dfi_cs_n_p0),
    .we_n            (dfi_we_n_p0),
    .address         (dfi_address_p0),
    .wrdata_en_p0    (dfi_wrdata_en_p0),
    .wrdata_en_p1    (dfi_wrdata_en_p1),
    .wrdata_p0       (dfi_wrdata_p0),
    .wrdata_p1       (dfi_wrdata_p1),
    .wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .rddata_en_p0    (dfi_rddata_en_p0),
    .rddata_en_p1    (dfi_rddata_en_p1),
    .rddata_w0       (dfi_rddata_w0),
    .rddata_w1       (dfi_rddata_w1),
    .rddata_valid_w0 (dfi_rddata_valid_w0),
    .rddata_valid_w1 (dfi_rddata_valid_w1),
    .init_complete   (dfi_init_complete)
  );

  wve_tb_host host (
    .clk_ck          (clk_ck),
    .phase           (phase),
    .rst_n           (rst_n),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_ready     (fe_wr_ready),
    .fe_wr_addr      (fe_wr_addr),
    .fe_wr_tag       (fe_wr_tag),
    .fe_wr_meta      (fe_wr_meta),
    .fe_wr_data      (fe_wr_data),
    .fe_wr_last      (fe_wr_last),
    .fe_wrsp_valid   (fe_wrsp_valid),
    .fe_wrsp_ready   (fe_wrsp_ready),
    .fe_wrsp_tag     (fe_wrsp_tag),
    .fe_wrsp_fail    (fe_wrsp_fail),
    .fe_rd_valid     (fe_rd_valid),
    .fe_rd_ready     (fe_rd_ready),
    .fe_rd_addr      (fe_rd_addr),
    .fe_rd_tag       (fe_rd_tag),
    .fe_rdata_valid  (fe_rdata_valid),
    .fe_rdata_ready  (fe_rdata_ready),
    .fe_rdata_data   (fe_rdata_data),
    .fe_rdata_last   (fe_rdata_last),
    .fe_rdata_tag    (fe_rdata_tag),
    .fe_rdata_meta   (fe_rdata_meta),
    .fe_rdata_status (fe_rdata_status)
  );

  wve_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // clocks: 833 ps as 417 ps high and 416 ps low
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ck = value * 1ns;
    high_ck = $rtoi(period_ck * 1000.0 / 2.0 + 0.5) / 1000.0;
    low_ck = period_ck - high_ck;
    forever begin
      #(low_ck) clk_ck = 1;
      #(high_ck) clk_ck = 0;
    end
  end

  initial begin
    #0.3ns;
    forever begin
      #1.25ns hclk = 1;
      #1.25ns hclk = 0;
    end
  end

  initial begin
    #0.19ns;
    forever begin
      #(low_ck) clk_pt = 1;
      #(high_ck) clk_pt = 0;
    end
  end

  // divider phase as the specification defines it: 0 in the clk_ck cycle that starts at a clk_fe edge
  logic [1:0] phase = 0;
  bit         phase_known = 0;
  logic       phy_sync_q = 0;
  int         reset_low_ck = 0;
  int         reset_high_ck = 0;
  longint     cycle_ck = 0;
  int         phase_restarts = 0;

  // rst_ck is asserted 42 to 45 clk_ck after rst_n falls until 10 to 13 after it rises, and a sample acts
  // only while it is. A sample within one edge of either end may go both ways, so the test keeps its pulses
  // clear of them.
  localparam int SYNC_SPAN_OPENS_CK = 42;
  localparam int SYNC_SPAN_OPEN_CK = 45;
  localparam int SYNC_SPAN_CLOSES_CK = 10;
  localparam int SYNC_SPAN_CLOSED_CK = 13;
  int sync_edge;
  bit sync_acts;
  bit sync_unsure;

  always @(posedge clk_ck) begin
    cycle_ck <= cycle_ck + 1;
    // clk_ck edges since rst_n last changed, this one included
    sync_edge = rst_n ? reset_high_ck + 1 : reset_low_ck + 1;
    if (rst_n) begin
      sync_acts = sync_edge < SYNC_SPAN_CLOSES_CK - 1;
      sync_unsure = !sync_acts && sync_edge <= SYNC_SPAN_CLOSED_CK + 1;
    end
    else begin
      sync_acts = sync_edge > SYNC_SPAN_OPEN_CK + 1;
      sync_unsure = !sync_acts && sync_edge >= SYNC_SPAN_OPENS_CK - 1;
    end
    if (phy_sync === 1'b1 && sync_unsure)
      scoreboard.fail($sformatf("test fault: phy_sync sampled %0d clk_ck edges after rst_n %0s, at the edge of the span in which the block acts",
                                sync_edge, rst_n ? "rose" : "fell"));
    phy_sync_q <= phy_sync && sync_acts;
    if (phy_sync_q) begin
      phase <= 2'd3;
      phase_known <= 1;
      phase_restarts <= phase_restarts + 1;
    end
    else
      phase <= phase + 2'd1;
    reset_low_ck <= rst_n ? 0 : reset_low_ck + 1;
    reset_high_ck <= rst_n ? reset_high_ck + 1 : 0;
  end

  // port registers change only at their own clock's edge
  logic [299:0] fe_outputs;
  logic [299:0] fe_outputs_before = '0;
  logic [159:0] dfi_outputs;
  logic [159:0] dfi_outputs_before = '0;
  bit           checks_on = 0;

  assign fe_outputs = {fe_wr_ready, fe_wrsp_valid, fe_wrsp_tag, fe_wrsp_fail, fe_rd_ready, fe_rdata_valid,
                       fe_rdata_data, fe_rdata_last, fe_rdata_tag, fe_rdata_meta, fe_rdata_status};
  assign dfi_outputs = 160'({dfi_cs_n_p0, dfi_we_n_p0, dfi_address_p0, dfi_wrdata_en_p0, dfi_wrdata_en_p1,
                             dfi_wrdata_p0, dfi_wrdata_p1, dfi_wrdata_mask_p0, dfi_wrdata_mask_p1,
                             dfi_rddata_en_p0, dfi_rddata_en_p1});

  always @(negedge clk_ck) begin
    if (checks_on && phase_known) begin
      if (fe_outputs !== fe_outputs_before && phase != 2'd0)
        scoreboard.fail($sformatf("a front-end output changed at a clk_ck edge that is no clk_fe edge (phase %0d)", phase));
      if (dfi_outputs !== dfi_outputs_before && phase[0] != 1'b0)
        scoreboard.fail($sformatf("a dfi output changed at a clk_ck edge that is no clk_dfi edge (phase %0d)", phase));
    end
    fe_outputs_before = fe_outputs;
    dfi_outputs_before = dfi_outputs;
  end

  // pass-through: pt_out is pt_in two clk_pt edges later
  logic [287:0] pt_stage1 = '0;
  logic [287:0] pt_stage2 = '0;
  int           pt_edges = 0;
  int           pt_failures = 0;

  always @(posedge clk_pt) begin
    pt_stage1 <= pt_in;
    pt_stage2 <= pt_stage1;
    pt_edges <= pt_edges + 1;
  end

  always @(negedge clk_pt) begin
    if (pt_edges >= 3 && pt_out !== pt_stage2 && pt_failures < 5) begin
      pt_failures++;
      scoreboard.fail($sformatf("pt_out differs from pt_in two clk_pt cycles earlier in %0d bits", ones(576'(pt_out ^ pt_stage2))));
    end
    for (int k = 0; k < 9; k++)
      pt_in[32 * k +: 32] = $urandom();
  end

  // limits the channel is expected to use
  int expected_retry_limit = 3;
  int expected_read_pass_limit = 8;

  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_ck = 200000;
  bit     run_done = 0;
  bit     abort_run = 0;

  function automatic void report_state();
    $display("state: host writes queued %0d, reads queued %0d, accepted %0d writes %0d reads, returned %0d reads %0d responses",
             host.write_queue.size(), host.read_queue.size(), host.writes_accepted, host.reads_accepted,
             host.reads_returned, host.responses_returned);
    $display("state: writes not yet on the dfi %0d, reads outstanding %0d, responses due %0d, lines in flight on the dfi %0d",
             scoreboard.pending_writes.size(), scoreboard.expected_reads.size(), scoreboard.expected_responses.size(),
             device.busy_lines());
    $display("state: dfi commands write %0d rewrite %0d verify %0d read %0d",
             device.commands_write - device.commands_rewrite, device.commands_rewrite, device.commands_verify,
             device.commands_read - device.commands_verify);
  endfunction

  // the end of every run: the test finished, a check gave up, too many failures, or the watchdog
  initial begin
    while (!run_done && !abort_run && scoreboard.failures < 20 && cycle_ck < watchdog_ck)
      @(negedge clk_ck);
    if (cycle_ck >= watchdog_ck)
      scoreboard.fail($sformatf("watchdog: test %s still running after %0d clk_ck cycles", test_name, watchdog_ck));
    if (!run_done)
      report_state();
    else
      scoreboard.final_checks();
    $display("summary: %0d reads checked (clean %0d, corrected %0d, uncorrectable %0d), %0d write responses, %0d decoded beyond four errors",
             scoreboard.reads_checked, scoreboard.status_seen[0], scoreboard.status_seen[1], scoreboard.status_seen[2],
             scoreboard.responses_checked, scoreboard.miscorrected);
    $display("summary: %0d clk_ck cycles, %0d phase restarts, %0d channel resets, %0d dfi rewrites, most reads passing a pending rewrite %0d, %0d writes and reads of one line taken together",
             cycle_ck, phase_restarts, channel_resets, device.commands_rewrite, device.most_reads_passed, host.same_cycle_pairs);
    scoreboard.table_report();
    if (scoreboard.failures == 0 && run_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", scoreboard.failures);
    $finish;
  end

  // a check that gives up stops the test thread here
  task automatic give_up(string message);
    scoreboard.fail(message);
    abort_run = 1;
    forever
      @(negedge clk_ck);
  endtask

  task automatic wait_ck(int count);
    repeat (count) @(negedge clk_ck);
  endtask

  function automatic bit all_idle();
    return host.idle() && scoreboard.idle() && device.idle();
  endfunction

  task automatic wait_idle(longint limit_ck, string what);
    longint begun;
    begun = cycle_ck;
    while (!all_idle()) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > limit_ck)
        give_up($sformatf("%s not finished within %0d clk_ck cycles", what, limit_ck));
    end
  endtask

  task automatic wait_accepted(int writes, int reads);
    longint begun;
    begun = cycle_ck;
    while (host.writes_accepted < writes || host.reads_accepted < reads) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > 20000)
        give_up($sformatf("the front end did not accept %0d writes and %0d reads", writes, reads));
    end
  endtask

  function automatic logic [27:0] random_line();
    return 28'($urandom());
  endfunction

  function automatic logic [23:0] random_meta();
    return 24'($urandom());
  endfunction

  // channel reset: rst_n low for the minimum time, or for the length a test sets, from an arbitrary point of the
  // clk_ck cycle, with an optional phy_sync pulse the given number of clk_ck cycles into it or after it
  bit channel_reset_request = 0;
  bit channel_reset_busy = 0;
  bit channel_reset_random_start = 1;
  int channel_reset_sync_ck = -1;
  int channel_reset_sync_length = 1;
  int channel_reset_sync_after_ck = -1;
  int channel_reset_length_ck = CHANNEL_RESET_CK;
  int channel_resets = 0;

  initial begin
    forever begin
      realtime begun;
      int ck;
      int sync_left;
      while (!channel_reset_request)
        @(negedge clk_ck);
      channel_reset_busy = 1;
      channel_reset_request = 0;
      if (channel_reset_random_start)
        #($urandom_range(832, 0) * 1ps);
      begun = $realtime;
      rst_n = 0;
      ck = 0;
      sync_left = 0;
      while ($realtime + period_ck < begun + channel_reset_length_ck * period_ck) begin
        @(negedge clk_ck);
        ck++;
        // the pulse starts where a restart moves the phase, as in pulse_phy_sync
        if (channel_reset_sync_ck >= 0 && ck >= channel_reset_sync_ck && phase[0] == 1'b0) begin
          sync_left = channel_reset_sync_length;
          channel_reset_sync_ck = -1;
        end
        phy_sync = sync_left > 0;
        if (sync_left > 0)
          sync_left--;
      end
      phy_sync = 0;
      #(begun + channel_reset_length_ck * period_ck - $realtime);
      rst_n = 1;
      if (channel_reset_sync_after_ck >= 0) begin
        wait_ck(channel_reset_sync_after_ck);
        pulse_phy_sync();
      end
      channel_resets++;
      channel_reset_sync_ck = -1;
      channel_reset_sync_length = 1;
      channel_reset_sync_after_ck = -1;
      channel_reset_length_ck = CHANNEL_RESET_CK;
      channel_reset_random_start = 1;
      channel_reset_busy = 0;
    end
  end

  task automatic channel_reset(int sync_at_ck = -1);
    channel_reset_sync_ck = sync_at_ck;
    channel_reset_request = 1;
    while (channel_reset_request || channel_reset_busy)
      @(negedge clk_ck);
  endtask

  // The pulse is raised in a cycle of even phase. A restart would then move the phase by one clk_ck, so a
  // pulse that the block wrongly takes or wrongly ignores shows at the front-end and dfi ports.
  task automatic pulse_phy_sync();
    do
      @(negedge clk_ck);
    while (phase[0] != 1'b0);
    phy_sync = 1;
    @(negedge clk_ck);
    phy_sync = 0;
  endtask

  // ahb: the test thread and a background poller share one bus engine
  bit poll_on = 0;

  initial begin
    forever begin
      @(negedge hclk);
      if (poll_on && !ahb.busy && !ahb.request && ahb.reset_cycles == 0) begin
        ahb.ops.delete();
        ahb.add(0, $urandom_range(1, 0) ? STATUS : CORRECTED);
        ahb.request = 1;
      end
    end
  end

  task automatic ahb_go();
    poll_on = 0;
    while (ahb.busy || ahb.request)
      @(negedge hclk);
    ahb.request = 1;
    while (ahb.busy || ahb.request)
      @(negedge hclk);
  endtask

  function automatic void ahb_clear();
    ahb.ops.delete();
  endfunction

  // ahb_hresetn for the minimum time from a random point, then a read in the first hclk cycle after it
  task automatic ahb_reset(realtime offset = -1ns);
    poll_on = 0;
    ahb.after_reset.delete();
    ahb.add_after_reset_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT in the first hclk cycle after ahb_hresetn");
    ahb.reset_offset = offset < 0ns ? $urandom_range(1200, 0) * 1ps : offset;
    ahb.reset_cycles = AHB_RESET_HCLK;
    while (ahb.reset_cycles > 0 || ahb.busy || ahb.request)
      @(negedge hclk);
    expected_retry_limit = 3;
    expected_read_pass_limit = 8;
  endtask

  // wait until the channel is out of reset and has taken the latest limits
  task automatic wait_limits_taken();
    int tries;
    tries = 0;
    do begin
      ahb_clear();
      ahb.add(0, STATUS);
      ahb_go();
      tries++;
      if (tries > 200)
        give_up($sformatf("STATUS still %08h after 200 reads", ahb.ops[0].rdata));
    end while (ahb.ops[0].rdata[1:0] != 2'b00);
  endtask

  task automatic set_limits(int retry, int read_pass);
    ahb_clear();
    ahb.add(1, RETRY_LIMIT, retry);
    ahb.add(1, READ_PASS_LIMIT, read_pass);
    ahb_go();
    expected_retry_limit = retry > 3 ? 3 : retry;
    expected_read_pass_limit = read_pass > 8 ? 8 : read_pass;
    wait_limits_taken();
  endtask

  task automatic check_counters(string when);
    ahb_clear();
    for (int k = 0; k < 24; k++)
      ahb.add(0, STATUS);
    ahb.add_check(CORRECTED, scoreboard.count_corrected, 32'hffff, {"CORRECTED ", when});
    ahb.add_check(UNCORRECTABLE, scoreboard.count_uncorrectable, 32'hffff, {"UNCORRECTABLE ", when});
    ahb.add_check(REWRITES, scoreboard.count_rewrites, 32'hffff, {"REWRITES ", when});
    ahb.add_check(VERIFY_FAILS, scoreboard.count_verify_fails, 32'hffff, {"VERIFY_FAILS ", when});
    ahb.add_check(STRAY_BEATS, scoreboard.count_stray, 32'hffff, {"STRAY_BEATS ", when});
    ahb.add_check(FRAME_ERRORS, scoreboard.count_frame_errors, 32'hffff, {"FRAME_ERRORS ", when});
    ahb_go();
  endtask

  function automatic real cycles_per_line(int first, int last);
    if (first < 0 || last <= first || last >= host.completion_cycle.size())
      return -1.0;
    return real'(host.completion_cycle[last] - host.completion_cycle[first]) / real'(last - first);
  endfunction

  // traffic

  logic [27:0] pool [$];

  function automatic void make_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(random_line());
  endfunction

  function automatic logic [27:0] pool_line();
    return pool[$urandom_range(pool.size() - 1, 0)];
  endfunction

  // two bits in each of one or two groups: fails verify
  function automatic line_t failing_pattern();
    logic [63:0] groups;
    groups = '0;
    groups[$urandom_range(63, 0)] = 1'b1;
    if ($urandom_range(1, 0))
      groups[$urandom_range(63, 0)] = 1'b1;
    return group_errors(groups, 2);
  endfunction

  function automatic void random_traffic(int writes, int reads, int fail_percent);
    for (int i = 0; i < writes; i++)
      host.write_failing(pool_line(), random_data(), random_meta(), $urandom_range(99, 0) < fail_percent ? failing_pattern() : '0);
    for (int i = 0; i < reads; i++)
      host.read(pool_line());
  endfunction

  // the same bits stuck on every attempt
  function automatic void stuck_write(logic [27:0] line);
    line_t error;
    error = failing_pattern();
    host.write_failing(line, random_data(), random_meta(), error, error, error, error);
  endfunction

  // every codeword of the reference encoder has zero syndromes, and one flipped bit does not
  function automatic void code_self_test();
    for (int k = 0; k < 4; k++) begin
      line_t codeword;
      codeword = encode(random_data(), random_meta());
      for (int j = 1; j <= 7; j += 2)
        if (syndrome(codeword, j) != 0)
          scoreboard.fail($sformatf("reference encoder: syndrome S%0d of a codeword is not zero", j));
      if (syndrome(codeword ^ random_errors(1), 1) == 0)
        scoreboard.fail("reference encoder: a single error leaves S1 zero");
    end
  endfunction

  function automatic void expect_rewrites(int rewrites_before, int expected, string what);
    if (device.commands_rewrite - rewrites_before != expected)
      scoreboard.fail($sformatf("%s: %0d rewrites, expected %0d", what, device.commands_rewrite - rewrites_before, expected));
  endfunction

  // an always failing line is rewritten exactly RETRY_LIMIT times
  task automatic check_retry_behaviour(int limit, string when);
    int rewrites_before;
    rewrites_before = device.commands_rewrite;
    stuck_write(random_line());
    wait_idle(20000, {"an always failing write ", when});
    expect_rewrites(rewrites_before, limit, {"an always failing write ", when});
  endtask

  // with a steady read stream and no other write, only the read-pass rule closes the rewrite's batch, so
  // exactly READ_PASS_LIMIT reads issue between the failed verify read and the rewrite
  task automatic check_read_pass_behaviour(int limit, string when);
    int observed;
    int reads;
    int seen_before;
    reads = host.reads_accepted;
    seen_before = device.read_pass_observed.size();
    for (int i = 0; i < 48 + 8 * limit; i++)
      host.read(random_line());
    wait_accepted(host.writes_accepted, reads + 6);
    host.write_failing(random_line(), random_data(), random_meta(), failing_pattern());
    wait_idle(20000, {"a rewrite among reads ", when});
    if (device.read_pass_observed.size() == seen_before)
      scoreboard.fail({"no rewrite seen among reads ", when});
    else begin
      observed = device.read_pass_observed[$];
      $display("%0d reads passed a pending rewrite %s, READ_PASS_LIMIT %0d", observed, when, limit);
      if (observed != limit)
        scoreboard.fail($sformatf("%0d reads passed a pending rewrite %s, expected READ_PASS_LIMIT %0d", observed, when, limit));
    end
  endtask

  // power-up: phy_sync inside the first channel reset sets the divider phase
  task automatic power_up(bit release_ahb = 1, int init_delay = 30);
    host.in_reset = 1;
    wait_ck(PHY_SYNC_EARLIEST_CK + 10);
    pulse_phy_sync();
    wait_ck(CHANNEL_RESET_CK - PHY_SYNC_EARLIEST_CK);
    rst_n = 1;
    checks_on = 1;
    device.enabled = 1;
    device.init_delay = init_delay;
    device.init_request = 1;
    if (release_ahb) begin
      ahb.after_reset.delete();
      ahb.reset_cycles = AHB_RESET_HCLK;
      while (ahb.reset_cycles > 0 || ahb.busy)
        @(negedge hclk);
    end
  endtask

  // a run that lists several tests powers up once, and each later test adds its own time to the watchdog
  bit powered = 0;

  task automatic start(longint limit_ck, int init_delay = 30);
    if (powered) begin
      watchdog_ck = cycle_ck + limit_ck;
      return;
    end
    watchdog_ck = limit_ck;
    power_up(1, init_delay);
    powered = 1;
  endtask

  task automatic test_sustained_reads();
    int first;
    real figure;
    start(60000);
    make_pool(16);
    foreach (pool[i])
      void'(host.write(pool[i], random_data(), random_meta()));
    wait_idle(20000, "writing the read set");
    for (int i = 0; i < 4; i++)
      device.set_read_error(pool[i], random_errors(i + 1));
    first = host.completion_cycle.size();
    for (int i = 0; i < 1000; i++)
      host.read(i % 8 == 7 ? random_line() : pool_line());
    wait_idle(40000, "the sustained reads");
    figure = cycles_per_line(first + 100, host.completion_cycle.size() - 1);
    $display("FIGURE read_cycles_per_line %0.2f", figure);
    // one line per 16 clk_ck, with a little room for the rounding of a partial window
    if (figure < 0.0 || figure > 16.05)
      scoreboard.fail($sformatf("sustained reads at %0.2f clk_ck a line, the interface gives 16", figure));
    // the same stream while a write waits for its second beat: no write is live, so the rate holds
    host.hold_second_beat = 1;
    void'(host.write(random_line(), random_data(), random_meta()));
    while (host.write_beat != 1)
      @(negedge clk_ck);
    first = host.completion_cycle.size();
    for (int i = 0; i < 400; i++)
      host.read(pool_line());
    while (host.read_queue.size() > 0 || host.reads_returned < host.reads_accepted)
      @(negedge clk_ck);
    figure = cycles_per_line(first + 20, host.completion_cycle.size() - 1);
    $display("sustained reads with a write's second beat withheld: %0.2f clk_ck a line", figure);
    if (figure < 0.0 || figure > 16.05)
      scoreboard.fail($sformatf("sustained reads at %0.2f clk_ck a line while a write waits for its second beat, the interface gives 16",
                                figure));
    host.hold_second_beat = 0;
    wait_idle(20000, "the write after the second read stream");
    check_counters("after the sustained reads");
  endtask

  // 2:1 reads to writes, one write in a hundred failing verify once
  task automatic test_workload();
    int total;
    real figure;
    start(150000);
    make_pool(4096);
    host.mix_gate = 1;
    for (int i = 0; i < 600; i++) begin
      host.write_failing(pool_line(), random_data(), random_meta(), i % 100 == 50 ? failing_pattern() : '0);
      host.read(pool_line());
      host.read(pool_line());
    end
    wait_idle(120000, "the workload");
    total = host.completion_cycle.size();
    figure = cycles_per_line(200, total - 200);
    $display("FIGURE mix_cycles_per_line %0.2f", figure);
    if (figure < 0.0 || figure > 25.0)
      scoreboard.fail($sformatf("2:1 mix at %0.2f clk_ck a line, the interface gives 25 or better", figure));
    check_counters("after the workload");
  endtask

  // a small pool, so that lines meet in the write buffer, with back-pressure and errors
  task automatic test_mixed_traffic();
    start(150000);
    make_pool(48);
    host.write_gap_percent = 30;
    host.read_gap_percent = 20;
    host.response_ready_percent = 60;
    host.rdata_ready_percent = 70;
    for (int i = 0; i < 8; i++)
      device.set_read_error(pool[i], random_errors(i % 6));
    random_traffic(150, 300, 5);
    for (int i = 0; i < 3; i++)
      stuck_write(pool_line());
    random_traffic(150, 300, 5);
    wait_idle(120000, "the mixed traffic");
    check_counters("after the mixed traffic");
  endtask

  task automatic test_error_counts();
    line_t pattern;
    start(80000);
    make_pool(40);
    pool.push_back(28'h0000000);
    pool.push_back(28'hfffffff);
    foreach (pool[i])
      host.write_failing(pool[i], random_data(), random_meta(),
                 i % 12 == 5 ? random_errors(1) : i % 12 == 7 ? failing_pattern() : '0);
    wait_idle(30000, "writing the error set");
    foreach (pool[i])
      device.set_read_error(pool[i], random_errors(i % 10));
    // errors confined to the metadata, to the parity, and on the first and last bit
    pattern = '0;
    for (int k = 0; k < 4; k++)
      pattern[512 + 6 * k] = 1'b1;
    device.set_read_error(pool[10], pattern);
    pattern = '0;
    for (int k = 0; k < 4; k++)
      pattern[536 + 9 * k] = 1'b1;
    device.set_read_error(pool[11], pattern);
    pattern = '0;
    pattern[0] = 1'b1;
    pattern[575] = 1'b1;
    device.set_read_error(pool[12], pattern);
    pattern = '0;
    for (int k = 0; k < 5; k++)
      pattern[536 + 7 * k] = 1'b1;
    device.set_read_error(pool[13], pattern);
    device.set_read_error(pool[40], random_errors(3));
    device.set_read_error(pool[41], random_errors(4));
    host.rdata_ready_percent = 60;
    for (int pass = 0; pass < 2; pass++)
      foreach (pool[i])
        host.read(pool[i]);
    for (int i = 0; i < 40; i++)
      host.read(random_line());
    wait_idle(40000, "reading the error set");
    if (scoreboard.status_seen[2] == 0)
      scoreboard.fail("no read came back uncorrectable");
    check_counters("after the error reads");
  endtask

  function automatic line_t bits_at(int first, int second = -1);
    line_t pattern;
    pattern = '0;
    pattern[first] = 1'b1;
    if (second >= 0)
      pattern[second] = 1'b1;
    return pattern;
  endfunction

  // the verify decision over every bit position and across beats; the device model checks each mask
  task automatic verify_patterns();
    int rewrites_before;
    int expected;
    rewrites_before = device.commands_rewrite;
    // one differing bit passes, in each of the 576 positions
    for (int i = 0; i < 576; i++)
      host.write_failing(random_line(), random_data(), random_meta(), bits_at(i));
    wait_idle(60000, "writes with one failed bit in each position");
    expect_rewrites(rewrites_before, 0, "writes with one failed bit in each position");
    // two bits of one 36-bit beat, at distances that meet in every node of a pairwise reduction
    rewrites_before = device.commands_rewrite;
    expected = 0;
    for (int p = 0; p < 36; p++)
      for (int d = 1; d < 36; d = d * 2)
        if (p + d < 36 || p != 35) begin
          int q;
          int beat;
          q = p + d < 36 ? p + d : 35;
          beat = (p + q) % 16;
          host.write_failing(random_line(), random_data(), random_meta(), bits_at(36 * beat + p, 36 * beat + q));
          expected++;
        end
    // one bit in each of two beats, in groups that cover all 64
    for (int j = 0; j < 16; j++)
      for (int k = j + 1; k < 16; k++) begin
        host.write_failing(random_line(), random_data(), random_meta(),
                           bits_at(36 * j + 9 * (k % 4) + j % 9, 36 * k + 9 * (j % 4) + k % 9));
        expected++;
      end
    wait_idle(60000, "writes with two failed bits");
    expect_rewrites(rewrites_before, expected, "writes with two failed bits");
  endtask

  task automatic test_verify_fail();
    longint begun;
    int rewrites_before;
    line_t first;
    line_t second;
    logic [63:0] groups;
    start(80000);
    // a single write on an idle channel, and no read at all
    begun = cycle_ck;
    void'(host.write(random_line(), random_data(), random_meta()));
    wait_idle(3000, "a single write on an idle channel");
    $display("a single write on an idle channel took %0d clk_ck cycles", cycle_ck - begun);
    // the failed groups change from one attempt to the next; the device model checks each mask
    rewrites_before = device.commands_rewrite;
    groups = '0;
    groups[3] = 1'b1;
    groups[17] = 1'b1;
    groups[60] = 1'b1;
    first = group_errors(groups, 2);
    groups = '0;
    groups[17] = 1'b1;
    second = group_errors(groups, 3);
    host.write_failing(random_line(), random_data(), random_meta(), first, second);
    wait_idle(5000, "a failing write on an idle channel");
    expect_rewrites(rewrites_before, 2, "a write failing twice");
    // one failed bit passes and is left to the code
    rewrites_before = device.commands_rewrite;
    host.write_failing(random_line(), random_data(), random_meta(), random_errors(1));
    wait_idle(5000, "a write with one failed bit");
    expect_rewrites(rewrites_before, 0, "a write with one failed bit");
    verify_patterns();
    check_retry_behaviour(3, "at the default limit");
    set_limits(1, 8);
    check_retry_behaviour(1, "with RETRY_LIMIT 1");
    set_limits(0, 8);
    check_retry_behaviour(0, "with RETRY_LIMIT 0");
    set_limits(2, 8);
    check_retry_behaviour(2, "with RETRY_LIMIT 2");
    check_counters("after the retry runs");
  endtask

  // The host takes no write response. Eight lines fill the response queue, and four more are accepted while it
  // is full: none of them is verified, their slots stay live, and reads go on. Every response comes once the host
  // takes them again.
  localparam int RESPONSE_QUEUE = 8;
  int  held_verifies_from = -1;
  bit  held_verifies_failed = 0;

  always @(negedge clk_ck)
    if (held_verifies_from >= 0 && !held_verifies_failed && device.commands_verify - held_verifies_from > RESPONSE_QUEUE) begin
      held_verifies_failed = 1;
      scoreboard.fail($sformatf("%0d verify reads while no write response was taken, but the response queue holds %0d",
                                device.commands_verify - held_verifies_from, RESPONSE_QUEUE));
    end

  task automatic response_queue_full();
    logic [27:0] lines [$];
    logic [27:0] live;
    int writes;
    int responses;
    int returned;
    int written;
    longint begun;
    writes = host.writes_accepted;
    responses = host.responses_returned;
    returned = host.reads_returned;
    written = device.commands_write;
    host.response_ready_percent = 0;
    held_verifies_failed = 0;
    held_verifies_from = device.commands_verify;
    for (int i = 0; i < 12; i++)
      lines.push_back(random_line());
    for (int i = 0; i < RESPONSE_QUEUE; i++) begin
      void'(host.write(lines[i], random_data(), random_meta()));
      if (i % 3 == 1)
        host.read(pool_line());
    end
    begun = cycle_ck;
    while (device.commands_verify - held_verifies_from < RESPONSE_QUEUE) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > 8000)
        give_up($sformatf("%0d of %0d writes verified with write responses held back", device.commands_verify - held_verifies_from,
                          RESPONSE_QUEUE));
    end

    // the queue is full: writes are still accepted, and reads still return once those writes have gone out
    for (int i = RESPONSE_QUEUE; i < 12; i++)
      void'(host.write(lines[i], random_data(), random_meta()));
    wait_accepted(writes + 12, host.reads_accepted);
    wait_ck(600);
    for (int i = 0; i < 4; i++)
      host.read(pool_line());
    begun = cycle_ck;
    while (host.reads_returned < returned + 7) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > 4000)
        give_up($sformatf("with the response queue full, %0d of 7 reads returned", host.reads_returned - returned));
    end

    // a read of a line still live waits for that line to retire
    live = lines[0];
    foreach (lines[i]) begin
      bit retired;
      retired = 0;
      foreach (scoreboard.expected_responses[k])
        retired |= scoreboard.expected_responses[k].line == lines[i];
      if (!retired)
        live = lines[i];
    end
    host.read(live);
    wait_ck(1500);
    $display("response queue full: %0d dfi writes, %0d verify reads, %0d reads returned, write response valid %b",
             device.commands_write - written, device.commands_verify - held_verifies_from, host.reads_returned - returned,
             fe_wrsp_valid);
    if (device.commands_verify - held_verifies_from != RESPONSE_QUEUE)
      scoreboard.fail($sformatf("%0d verify reads while no write response was taken, expected the response queue's %0d",
                                device.commands_verify - held_verifies_from, RESPONSE_QUEUE));
    if (fe_wrsp_valid !== 1'b1)
      scoreboard.fail("no write response offered with the response queue full");
    if (host.reads_returned != returned + 7)
      scoreboard.fail($sformatf("a read of line %07h returned before the write to it was verified", live));

    host.response_ready_percent = 100;
    held_verifies_from = -1;
    wait_idle(8000, "the writes behind a full response queue");
    if (host.responses_returned - responses != 12 || host.reads_returned - returned != 8)
      scoreboard.fail($sformatf("after the response queue was full, %0d of 12 write responses and %0d of 8 reads returned",
                                host.responses_returned - responses, host.reads_returned - returned));
  endtask

  // With no write response taken, at most eight lines retire, the rest keep their slots, and one complete line
  // more can wait in staging. 80 lines are more than that, so the write port must stop, and fe_wr_ready must stay
  // low while reads go on. Where it stops is not specified and is only printed.
  localparam int WRITE_SLOTS = 64;
  localparam int STALL_QUIET_CK = 1000;
  localparam int STALL_HOLD_CK = 3000;

  function automatic bit retired(logic [27:0] line);
    foreach (scoreboard.expected_responses[k])
      if (scoreboard.expected_responses[k].line == line)
        return 1;
    return 0;
  endfunction

  task automatic write_port_full();
    logic [27:0] lines [$];
    logic [27:0] live;
    int offered;
    int writes;
    int responses;
    int returned;
    int accepted;
    int beats;
    int waiting;
    bit others_returned;
    bit ready_failed;
    longint begun;
    longint quiet;
    offered = WRITE_SLOTS + RESPONSE_QUEUE + 8;
    writes = host.writes_accepted;
    responses = host.responses_returned;
    returned = host.reads_returned;
    host.response_ready_percent = 0;
    held_verifies_failed = 0;
    held_verifies_from = device.commands_verify;
    for (int i = 0; i < offered; i++) begin
      lines.push_back(random_line());
      void'(host.write(lines[i], random_data(), random_meta()));
    end

    // acceptance stops
    begun = cycle_ck;
    quiet = cycle_ck;
    beats = 0;
    while (cycle_ck - quiet < STALL_QUIET_CK) begin
      @(negedge clk_ck);
      if (2 * host.writes_accepted + host.write_beat != beats) begin
        beats = 2 * host.writes_accepted + host.write_beat;
        quiet = cycle_ck;
      end
      if (host.writes_accepted - writes == offered)
        give_up($sformatf("all %0d writes accepted with no write response taken", offered));
      if (cycle_ck - begun > 20000)
        give_up("write beats still taken 20000 clk_ck cycles after the host stopped taking write responses");
    end
    accepted = host.writes_accepted - writes;
    if (accepted == 0)
      give_up("no write accepted with the write response queue empty");
    $display("write port full: %0d of %0d writes accepted with no write response taken", accepted, offered);

    // reads during the stop
    for (int i = 0; i < 8; i++)
      host.read(pool_line());
    waiting = 0;
    others_returned = 0;
    ready_failed = 0;
    begun = cycle_ck;
    while (cycle_ck - begun < STALL_HOLD_CK) begin
      @(negedge clk_ck);
      if (fe_wr_ready !== 1'b0 && !ready_failed) begin
        ready_failed = 1;
        scoreboard.fail($sformatf("fe_wr_ready %b with %0d of %0d writes accepted and no write response taken",
                                  fe_wr_ready, host.writes_accepted - writes, offered));
      end
      if (!others_returned && host.reads_returned == returned + 8) begin
        others_returned = 1;
        for (int i = accepted - 1; i >= 0; i--)
          if (!retired(lines[i])) begin
            live = lines[i];
            waiting = 1;
          end
        if (waiting)
          host.read(live);
      end
    end
    if (!others_returned)
      scoreboard.fail($sformatf("with the write port stopped, %0d of 8 reads of other lines returned within %0d clk_ck cycles",
                                host.reads_returned - returned, STALL_HOLD_CK));
    else if (!waiting)
      scoreboard.note("every accepted write retired, so no read of a live line was tried");
    else if (host.reads_returned != returned + 8)
      scoreboard.fail($sformatf("a read of line %07h returned while the write to it waited for a write response to be taken", live));

    // responses taken again
    host.response_ready_percent = 100;
    held_verifies_from = -1;
    wait_idle(16000, "the writes behind a full write port");
    if (host.writes_accepted - writes != offered || host.responses_returned - responses != offered
        || host.reads_returned - returned != 8 + waiting)
      scoreboard.fail($sformatf("after the write port was full, %0d of %0d writes accepted, %0d write responses, %0d of %0d reads returned",
                                host.writes_accepted - writes, offered, host.responses_returned - responses,
                                host.reads_returned - returned, 8 + waiting));
    foreach (lines[i])
      host.read(lines[i]);
    wait_idle(8000, "reading back the lines of a full write port");
    if (host.reads_returned - returned != 8 + waiting + offered)
      scoreboard.fail($sformatf("%0d of %0d lines of a full write port read back", host.reads_returned - returned - 8 - waiting,
                                offered));
  endtask

  task automatic test_ordering();
    longint begun;
    logic [27:0] line;
    logic [27:0] other;
    int writes;
    int reads;
    line_t error;
    start(100000);
    make_pool(32);
    foreach (pool[i])
      void'(host.write(pool[i], random_data(), random_meta()));
    wait_idle(20000, "writing the read set");
    // two writes to one line and a read stream: each write responds within 1,024 clk_dfi cycles of its
    // acceptance or of the retirement it waits for, and each read within 512 of its acceptance
    line = random_line();
    begun = cycle_ck;
    void'(host.write(line, random_data(), random_meta()));
    void'(host.write(line, random_data(), random_meta()));
    for (int i = 0; i < 32; i++)
      host.read(i % 8 == 3 ? line : pool_line());
    wait_idle(3 * 2048 + 32 * 16, "two writes to one line and a read stream");
    $display("two writes to one line and 32 reads took %0d clk_ck cycles", cycle_ck - begun);
    // write A, read A, read A, write A
    line = random_line();
    void'(host.write(line, random_data(), random_meta()));
    host.read(line);
    host.read(line);
    void'(host.write(line, random_data(), random_meta()));
    wait_idle(3 * 2048, "write, read, read, write on one line");
    // a read before a held write returns the older line, a read after it the newer one
    line = random_line();
    error = failing_pattern();
    writes = host.writes_accepted;
    reads = host.reads_accepted;
    host.write_failing(line, random_data(), random_meta(), error, error);
    wait_accepted(writes + 1, reads);
    host.read(line);
    wait_accepted(writes + 1, reads + 1);
    void'(host.write(line, random_data(), random_meta()));
    wait_accepted(writes + 2, reads + 1);
    host.read(line);
    for (int i = 0; i < 8; i++)
      host.read(pool_line());
    wait_idle(8000, "reads around a held write");
    // read A, read A, then write A while the reads wait in the queue behind a full return buffer
    line = pool_line();
    host.rdata_hold_until = 1 << 30;
    for (int i = 0; i < 7; i++)
      host.read(pool_line());
    host.read(line);
    host.read(line);
    wait_accepted(host.writes_accepted, host.reads_accepted + 9);
    void'(host.write(line, random_data(), random_meta()));
    host.read(line);
    wait_ck(400);
    host.rdata_hold_until = 0;
    wait_idle(8000, "a write behind queued reads of its line");
    // write B, reads, read A, read A, write A, read B, with read data withheld until write B responds
    line = random_line();
    other = random_line();
    host.rdata_hold_until = host.responses_returned + 1;
    void'(host.write(other, random_data(), random_meta()));
    wait_accepted(host.writes_accepted + 1, host.reads_accepted);
    for (int i = 0; i < 8; i++)
      host.read(pool_line());
    host.read(line);
    host.read(line);
    wait_accepted(host.writes_accepted, host.reads_accepted + 10);
    void'(host.write(line, random_data(), random_meta()));
    host.read(other);
    wait_idle(3 * 2048, "read data withheld until an earlier write responds");
    host.rdata_hold_until = 0;
    // a write failing its first verify with a read of its line right behind it
    line = random_line();
    host.write_failing(line, random_data(), random_meta(), failing_pattern());
    host.read(line);
    wait_idle(8000, "a failing write followed by a read of its line");
    // write A with read A in the same clk_fe cycle, failing once, then read A and write A during the rewrite
    line = random_line();
    host.read_with_write_last = 1;
    host.write_failing(line, random_data(), random_meta(), failing_pattern());
    host.read(line);
    wait_accepted(host.writes_accepted + 1, host.reads_accepted + 1);
    host.read_with_write_last = 0;
    wait_ck(60);
    host.read(line);
    void'(host.write(line, random_data(), random_meta()));
    wait_idle(8000, "a write and a read of one line in the same cycle");
    // writes to one line with reads of it in between
    line = pool_line();
    for (int i = 0; i < 6; i++) begin
      host.write_failing(line, random_data(), random_meta(), i == 2 ? failing_pattern() : '0);
      host.read(line);
      host.read(pool_line());
    end
    wait_idle(12000, "writes and reads on one line");
    // writes on four lines with a read stream, so that batches meet held writes
    for (int i = 0; i < 40; i++) begin
      void'(host.write(pool[i % 4], random_data(), random_meta()));
      host.read(pool[(i + 1) % 4]);
      host.read(pool_line());
    end
    wait_idle(30000, "writes on four lines");
    response_queue_full();
    write_port_full();
    check_counters("after the ordering cases");
  endtask

  // rst_n at its minimum length while a read burst is in flight, a read and a write in the first clk_fe
  // cycle after it, and unsolicited beats right after it
  task automatic reset_during_read(int sync_at_ck);
    int delay;
    for (int i = 0; i < 6; i++)
      host.read(pool_line());
    delay = $urandom_range(7, 1);
    while (device.last_read <= 0 || device.cycle != device.last_read + delay)
      @(negedge clk_ck);
    host.read(pool_line());
    void'(host.write(random_line(), random_data(), random_meta()));
    channel_reset(sync_at_ck);
    // unsolicited beats once the channel is out of reset
    while (fe_rd_ready !== 1'b1)
      @(negedge clk_ck);
    device.stray_counted = 1;
    device.stray_request = 4;
    wait_idle(10000, "traffic after a channel reset during a read burst");
  endtask

  // rst_n at its minimum length in data cycle k of a write burst, then a read of the line
  task automatic reset_during_write(int k);
    logic [27:0] line;
    line = random_line();
    random_traffic(4, 8, 0);
    void'(host.write(line, random_data(), random_meta()));
    while (device.last_write <= 0 || device.cycle != device.last_write + 7 + k)
      @(negedge clk_ck);
    channel_reset();
    host.read(line);
    wait_idle(10000, "a read after a channel reset during a write burst");
  endtask

  // rst_n at its minimum length at a random point of traffic, a read and a write in the first cycle after it
  task automatic reset_in_traffic(int sync_at_ck);
    random_traffic(20, 40, 0);
    wait_ck($urandom_range(1500, 100));
    host.read(pool_line());
    void'(host.write(pool_line(), random_data(), random_meta()));
    channel_reset(sync_at_ck);
    wait_idle(20000, "traffic after a channel reset");
  endtask

  task automatic test_resets();
    start(150000);
    make_pool(64);
    foreach (pool[i])
      void'(host.write(pool[i], random_data(), random_meta()));
    wait_idle(30000, "writing the read set");
    reset_during_read(-1);
    // the channel-in-reset bit while rst_n is low
    random_traffic(10, 20, 0);
    wait_ck(200);
    channel_reset_request = 1;
    while (!channel_reset_busy || rst_n)
      @(negedge clk_ck);
    wait_ck(50);
    ahb_clear();
    ahb.add_check(STATUS, 1, 32'h1, "STATUS bit 0 during a channel reset");
    ahb_go();
    while (channel_reset_busy)
      @(negedge clk_ck);
    wait_idle(20000, "traffic after the channel reset");
    ahb_clear();
    for (int k = 0; k < 16; k++)
      ahb.add(0, RETRY_LIMIT);
    ahb.add_check(STATUS, 0, 32'h1, "STATUS bit 0 after a channel reset");
    ahb_go();
    // unsolicited beats are dropped and counted
    device.stray_counted = 1;
    device.stray_request = 7;
    random_traffic(10, 30, 0);
    while (device.stray_request > 0)
      @(negedge clk_ck);
    wait_idle(20000, "traffic with unsolicited beats");
    check_counters("after unsolicited beats");
    // a reset in each data cycle of a write burst
    for (int k = 0; k < 8; k++)
      reset_during_write(k);
    // resets in mid-traffic, with requests withdrawn or held valid through the reset
    for (int i = 0; i < 6; i++) begin
      host.hold_valid_in_reset = i % 2;
      reset_in_traffic(-1);
    end
    host.hold_valid_in_reset = 0;
    reset_during_read(PHY_SYNC_EARLIEST_CK + 7);
    random_traffic(20, 40, 0);
    wait_idle(20000, "the final traffic");
    check_counters("after the channel resets");
  endtask

  // channel resets of 96 to 300 clk_ck in traffic, with reads spaced 24 clk_dfi, half of them of untouched lines,
  // and writes at the full rate to untouched lines or, in alternate cases, to a pool of 64 lines, so that reads
  // and writes meet live lines
  localparam int SPACED_READ_FE = 12;

  task automatic spaced_reset_case(bit pool_writes);
    for (int i = 0; i < 60; i++)
      host.read($urandom_range(1, 0) ? pool_line() : fresh_line());
    for (int i = 0; i < 60; i++)
      void'(host.write(pool_writes ? pool_line() : fresh_line(), random_data(), random_meta()));
    wait_ck($urandom_range(3000, 300));
    channel_reset_length_ck = $urandom_range(300, CHANNEL_RESET_CK);
    channel_reset();
    wait_idle(40000, "spaced reads after a channel reset");
  endtask

  task automatic test_resets_spaced();
    int limits [3] = '{8, 1, 0};
    start(250000);
    make_pool(64);
    host.read_spacing_fe = SPACED_READ_FE;
    for (int i = 0; i < 10; i++) begin
      if (i % 4 == 0) begin
        scoreboard.window_report(i > 0 ? $sformatf("at READ_PASS_LIMIT %0d:", expected_read_pass_limit) : "");
        set_limits(3, limits[i / 4]);
      end
      spaced_reset_case(i % 2);
    end
    scoreboard.window_report($sformatf("at READ_PASS_LIMIT %0d:", expected_read_pass_limit));
    host.read_spacing_fe = 0;
    set_limits(3, 8);
    check_counters("after the spaced resets");
  endtask

  // A phy_sync pulse well clear of the span in which the block acts leaves the divider phase as it was, and one
  // inside the legal window restarts the dividers. So does one between the start of the span and the window, or
  // just after rst_n rises.
  task automatic test_phy_sync();
    int ahead [4] = '{5, 20, 30, 35};
    start(100000);
    make_pool(64);
    foreach (pool[i])
      void'(host.write(pool[i], random_data(), random_meta()));
    wait_idle(30000, "writing the read set");
    random_traffic(20, 60, 2);
    for (int i = 0; i < 4; i++) begin
      wait_ck($urandom_range(300, 50));
      pulse_phy_sync();
    end
    wait_idle(20000, "traffic around phy_sync pulses outside reset");
    // ahead of the span, and after it
    foreach (ahead[i])
      reset_in_traffic(ahead[i]);
    channel_reset_sync_after_ck = 20;
    reset_in_traffic(-1);
    channel_reset_sync_after_ck = 40;
    reset_in_traffic(-1);
    $display("phy_sync outside the span: %0d phase restarts so far", phase_restarts);
    // inside the window
    for (int i = 0; i < 4; i++)
      reset_in_traffic(PHY_SYNC_EARLIEST_CK + 2 + i + $urandom_range(3, 0));
    reset_in_traffic(CHANNEL_RESET_CK - 6);
    channel_reset_sync_length = 3;
    reset_in_traffic(PHY_SYNC_EARLIEST_CK + 10);
    // inside the span, outside the window
    reset_in_traffic(PHY_SYNC_EARLIEST_CK - 10);
    channel_reset_sync_after_ck = 3;
    reset_in_traffic(-1);
    $display("phy_sync inside the span: %0d phase restarts in all", phase_restarts);
    check_counters("after the phy_sync pulses");
  endtask

  task automatic test_ahb_registers();
    start(100000);
    // a write and reads in the first hclk cycles after ahb_hresetn rises
    ahb.after_reset.delete();
    ahb.add(1, READ_PASS_LIMIT, 5);
    ahb.after_reset.push_back(ahb.ops.pop_back());
    ahb.add_after_reset_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT right after reset");
    ahb.add_after_reset_check(READ_PASS_LIMIT, 5, 32'hffffffff, "READ_PASS_LIMIT after a write in the first cycle");
    ahb.add_after_reset_check(STATUS, 2, 32'h2, "STATUS bit 1 right after a limit write");
    ahb.reset_offset = 0.7ns;
    ahb.reset_cycles = AHB_RESET_HCLK;
    while (ahb.reset_cycles > 0 || ahb.busy || ahb.request)
      @(negedge hclk);
    expected_read_pass_limit = 5;
    wait_limits_taken();
    check_counters("after reset");
    // limits saturate, and erroring transfers change nothing
    ahb_clear();
    ahb.add(1, RETRY_LIMIT, 7);
    ahb.add_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT after a write of 7");
    ahb.add(1, RETRY_LIMIT, 0);
    ahb.add_check(RETRY_LIMIT, 0, 32'hffffffff, "RETRY_LIMIT after a write of 0");
    ahb.add(1, READ_PASS_LIMIT, 12);
    ahb.add_check(READ_PASS_LIMIT, 8, 32'hffffffff, "READ_PASS_LIMIT after a write of 12");
    ahb.add(1, READ_PASS_LIMIT, 9);
    ahb.add_check(READ_PASS_LIMIT, 8, 32'hffffffff, "READ_PASS_LIMIT after a write of 9");
    ahb.add(1, READ_PASS_LIMIT, 32'h13);
    ahb.add_check(READ_PASS_LIMIT, 8, 32'hffffffff, "READ_PASS_LIMIT after a write of 0x13");
    ahb.add(1, RETRY_LIMIT, 32'h100);
    ahb.add_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT after a write of 0x100");
    ahb.add(1, RETRY_LIMIT, 32'hffffffff);
    ahb.add_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT after a write of 0xffffffff");
    ahb.add(1, RETRY_LIMIT, 0);
    ahb.add(1, READ_PASS_LIMIT, 3);
    ahb.add_check(READ_PASS_LIMIT, 3, 32'hffffffff, "READ_PASS_LIMIT after a write of 3");
    ahb.add(1, RETRY_LIMIT, 1, 3'b000, 1, 0, 0, "byte write");
    ahb.add(1, RETRY_LIMIT, 1, 3'b001, 1, 0, 0, "halfword write");
    ahb.add(0, RETRY_LIMIT, 0, 3'b000, 1, 0, 0, "byte read");
    ahb.add(0, READ_PASS_LIMIT, 0, 3'b001, 1, 0, 0, "halfword read");
    ahb.add(1, 8'h01, 1, 3'b010, 1, 0, 0, "misaligned write");
    ahb.add(0, 8'h06, 0, 3'b010, 1, 0, 0, "misaligned read");
    ahb.add(0, 8'h0C, 0, 3'b010, 1, 0, 0, "unmapped read");
    ahb.add(1, 8'h28, 1, 3'b010, 1, 0, 0, "unmapped write");
    ahb.add(0, 8'hFC, 0, 3'b010, 1, 0, 0, "unmapped read");
    ahb.add(1, STATUS, 1, 3'b010, 1, 0, 0, "write to STATUS");
    ahb.add(1, CORRECTED, 1, 3'b010, 1, 0, 0, "write to CORRECTED");
    ahb.add(1, STRAY_BEATS, 1, 3'b010, 1, 0, 0, "write to STRAY_BEATS");
    ahb.add(1, FRAME_ERRORS, 1, 3'b010, 1, 0, 0, "write to FRAME_ERRORS");
    ahb.add_check(RETRY_LIMIT, 0, 32'hffffffff, "RETRY_LIMIT after erroring writes");
    ahb.add_check(READ_PASS_LIMIT, 3, 32'hffffffff, "READ_PASS_LIMIT after erroring writes");
    ahb_go();
    // every counter moves
    set_limits(2, 8);
    make_pool(24);
    foreach (pool[i])
      host.write_failing(pool[i], random_data(), random_meta(), i % 6 == 1 ? failing_pattern() : '0);
    stuck_write(random_line());
    wait_idle(20000, "the counter writes");
    foreach (pool[i])
      device.set_read_error(pool[i], random_errors(i % 8));
    foreach (pool[i])
      host.read(pool[i]);
    device.stray_request = 5;
    while (device.stray_request > 0)
      @(negedge clk_ck);
    wait_idle(20000, "the counter reads");
    check_counters("after traffic");
    // an ahb reset of minimum length in each cycle of a pair of limit writes; the channel gets the reset values
    for (int k = 0; k < 4; k++) begin
      poll_on = 0;
      while (ahb.busy || ahb.request)
        @(negedge hclk);
      ahb_clear();
      ahb.add(1, RETRY_LIMIT, 1);
      ahb.add(1, READ_PASS_LIMIT, 2);
      #0.5ns;
      ahb.request = 1;
      repeat (k) @(negedge hclk);
      if (k > 0)
        #0.5ns;
      ahb.after_reset.delete();
      ahb.add_after_reset_check(RETRY_LIMIT, 3, 32'hffffffff, "RETRY_LIMIT after an ahb reset in mid-transfer");
      ahb.add_after_reset_check(READ_PASS_LIMIT, 8, 32'hffffffff, "READ_PASS_LIMIT after an ahb reset in mid-transfer");
      ahb.reset_offset = $urandom_range(1100, 100) * 1ps;
      ahb.reset_cycles = AHB_RESET_HCLK;
      while (ahb.reset_cycles > 0 || ahb.busy || ahb.request)
        @(negedge hclk);
      expected_retry_limit = 3;
      expected_read_pass_limit = 8;
      wait_limits_taken();
    end
    check_retry_behaviour(3, "after ahb resets in mid-transfer");
    check_read_pass_behaviour(8, "after ahb resets in mid-transfer");
    // the ahb reset alone, in mid-traffic, catching a transfer
    set_limits(1, 4);
    random_traffic(30, 60, 0);
    poll_on = 1;
    wait_ck($urandom_range(600, 100));
    ahb_reset();
    wait_idle(20000, "traffic across an ahb reset");
    wait_limits_taken();
    check_counters("after an ahb reset alone");
    check_retry_behaviour(3, "after an ahb reset");
    // a write beat whose last flag disagrees with its position is counted
    void'(host.write(random_line(), random_data(), random_meta()));
    host.frame_error_last();
    void'(host.write(random_line(), random_data(), random_meta()));
    wait_idle(20000, "a write with a framing error");
    check_counters("after a framing error");
  endtask

  task automatic test_reset_limits();
    start(150000);
    // each limit written twice
    ahb_clear();
    ahb.add(1, RETRY_LIMIT, 1);
    ahb.add(1, RETRY_LIMIT, 2);
    ahb.add(1, READ_PASS_LIMIT, 5);
    ahb.add(1, READ_PASS_LIMIT, 2);
    ahb_go();
    expected_retry_limit = 2;
    expected_read_pass_limit = 2;
    wait_limits_taken();
    check_retry_behaviour(2, "after two writes");
    check_read_pass_behaviour(2, "after two writes");
    // the channel reset alone
    channel_reset();
    wait_ck(100);
    wait_limits_taken();
    check_retry_behaviour(2, "after a channel reset");
    check_read_pass_behaviour(2, "after a channel reset");
    // the ahb reset alone
    ahb_reset();
    wait_ck(100);
    ahb_clear();
    ahb.add_check(READ_PASS_LIMIT, 8, 32'hffffffff, "READ_PASS_LIMIT after an ahb reset");
    ahb_go();
    wait_limits_taken();
    check_retry_behaviour(3, "after an ahb reset");
    check_read_pass_behaviour(8, "after an ahb reset");
    // written twice again, then the channel reset once more
    ahb_clear();
    ahb.add(1, RETRY_LIMIT, 0);
    ahb.add(1, RETRY_LIMIT, 1);
    ahb.add(1, READ_PASS_LIMIT, 8);
    ahb.add(1, READ_PASS_LIMIT, 3);
    ahb_go();
    expected_retry_limit = 1;
    expected_read_pass_limit = 3;
    wait_limits_taken();
    check_retry_behaviour(1, "after two more writes");
    channel_reset();
    wait_ck(100);
    wait_limits_taken();
    check_retry_behaviour(1, "after a second channel reset");
    check_read_pass_behaviour(3, "after a second channel reset");
    check_counters("after the limit runs");
  endtask

  // both resets from a random point of traffic, rst_n falling in each clk_ck cycle of a clk_fe cycle
  task automatic test_resets_together();
    start(150000);
    make_pool(64);
    set_limits(1, 4);
    for (int i = 0; i < 8; i++) begin
      random_traffic(20, 40, 3);
      poll_on = 1;
      wait_ck($urandom_range(900, 60));
      while (phase != 2'(i))
        @(negedge clk_ck);
      #(0.05ns + (i / 4) * 0.3ns);
      host.read(pool_line());
      void'(host.write(pool_line(), random_data(), random_meta()));
      channel_reset_random_start = 0;
      channel_reset_sync_ck = i % 2 ? PHY_SYNC_EARLIEST_CK + 4 : -1;
      channel_reset_request = 1;
      ahb_reset($urandom_range(20000, 0) * 1ps);
      while (channel_reset_request || channel_reset_busy)
        @(negedge clk_ck);
      wait_idle(20000, "traffic after both resets");
      wait_limits_taken();
      check_counters("after both resets");
      if (i == 3)
        check_retry_behaviour(3, "after both resets");
      set_limits(1, 4);
    end
  endtask

  // writes collect while dfi_init_complete is low, so that every batch after the first closes with more than
  // eight lines ready and must take eight
  task automatic batch_of_eight();
    for (int i = 0; i < 12; i++)
      void'(host.write(pool[i], random_data(), random_meta()));
    for (int i = 0; i < 12; i++)
      host.read(pool[32 + i]);
    while (dfi_init_complete !== 1'b1)
      @(negedge clk_ck);
    if (host.writes_accepted != 12)
      give_up($sformatf("%0d of 12 writes accepted before dfi_init_complete", host.writes_accepted));
    wait_idle(20000, "writes collected before initialization");
    $display("batches after initialization: %p", device.batch_sizes);
    if (device.batch_sizes.size() < 2 || device.batch_sizes[1] != 8)
      scoreboard.fail($sformatf("second batch of %0d writes with at least nine lines ready, expected 8",
                                device.batch_sizes.size() < 2 ? 0 : device.batch_sizes[1]));
  endtask

  // read data withheld, so that the read queue fills; a write to line A, a read of A in queue position
  // `position`, a second write to A held behind that read, and a read of A after it
  task automatic queue_position_case(int position);
    logic [27:0] line;
    int writes;
    int reads;
    line = random_line();
    writes = host.writes_accepted;
    reads = host.reads_accepted;
    host.rdata_hold_until = 1 << 30;
    for (int i = 0; i < 9 + position; i++)
      host.read(pool_line());
    wait_accepted(writes, reads + 9);
    void'(host.write(line, random_data(), random_meta()));
    host.read(line);
    void'(host.write(line, random_data(), random_meta()));
    host.read(line);
    wait_ck(300);
    host.rdata_hold_until = 0;
    wait_idle(8000, $sformatf("a held write behind a read in queue position %0d", position));
  endtask

  // a read stream with a write every five reads, one in three failing once, so that verify reads meet reads
  // in every state of the scheduler's queues; the device model counts the reads after each verify read
  task automatic read_pass_stream(int limit);
    int passed_before;
    set_limits(3, limit);
    passed_before = device.read_pass_observed.size();
    for (int i = 0; i < 40; i++) begin
      int writes;
      int reads;
      writes = host.writes_accepted;
      reads = host.reads_accepted;
      for (int k = 0; k < 5; k++)
        host.read(pool_line());
      host.write_failing(random_line(), random_data(), random_meta(), i % 3 == 1 ? failing_pattern() : '0);
      wait_accepted(writes + 1, reads + 5);
    end
    wait_idle(30000, $sformatf("a read stream with writes at READ_PASS_LIMIT %0d", limit));
    $display("READ_PASS_LIMIT %0d: reads passing each rewrite %p", limit,
             device.read_pass_observed[passed_before:device.read_pass_observed.size() - 1]);
  endtask

  // release 2.0: a full write buffer, the high-water rule, and requests blocked on the youngest line

  localparam int HIGH_WATER = 48;
  localparam int IDLE_CLOSE_DFI = 16;
  localparam int READ_TURN = 8;

  bit used_line [logic [27:0]];

  function automatic logic [27:0] fresh_line();
    logic [27:0] line;
    do
      line = random_line();
    while (used_line.exists(line));
    used_line[line] = 1;
    return line;
  endfunction

  // Lines accepted and not yet retired. The bench retires a line at its verify read command and the block
  // some 30 clk_dfi later, and one accepted line may still wait in staging, so the block has at least this
  // many live slots less one.
  function automatic int live_lines();
    return host.writes_accepted - scoreboard.responses_checked - scoreboard.expected_responses.size();
  endfunction

  always @(negedge clk_ck)
    if (phase == 2'd0)
      scoreboard.table_overdue();

  // batches as the device model sees them begin
  bit watch_high_water = 0;
  bit watch_read_turn = 0;
  int high_water_batches = 0;
  int read_turns = 0;
  int fewest_turn_reads = 1000;
  int most_turn_reads = 0;
  int most_live_at_batch = 0;

  function automatic void batch_begins(int gap, int reads);
    int live;
    live = live_lines();
    if (live > most_live_at_batch)
      most_live_at_batch = live;
    // with no read at all, only the high-water rule closes a batch before the idle rule's 16 cycles
    if (watch_high_water && live > HIGH_WATER) begin
      high_water_batches++;
      if (high_water_batches == 1)
        $display("high water: first batch with %0d lines live began %0d clk_dfi cycles after the last read command", live, gap);
      if (gap >= IDLE_CLOSE_DFI)
        scoreboard.fail($sformatf("a batch with %0d lines live and no read waiting began %0d clk_dfi cycles after the last read command; at 48 live slots it closes once the verify reads have issued",
                                  live, gap));
    end
    // reads waiting: every batch at the high-water mark follows a read turn of one to eight reads
    if (watch_read_turn && live > HIGH_WATER && host.read_queue.size() > 4) begin
      read_turns++;
      if (reads < fewest_turn_reads)
        fewest_turn_reads = reads;
      if (reads > most_turn_reads)
        most_turn_reads = reads;
      if (reads < 1 || reads > READ_TURN)
        scoreboard.fail($sformatf("a batch with %0d lines live began after %0d reads with reads waiting, expected a read turn of 1 to %0d",
                                  live, reads, READ_TURN));
    end
  endfunction

  task automatic wait_write_stop(int quiet_ck, longint limit_ck, string what);
    longint begun;
    longint quiet;
    int beats;
    begun = cycle_ck;
    quiet = cycle_ck;
    beats = 2 * host.writes_accepted + host.write_beat;
    while (cycle_ck - quiet < quiet_ck) begin
      @(negedge clk_ck);
      if (2 * host.writes_accepted + host.write_beat != beats) begin
        beats = 2 * host.writes_accepted + host.write_beat;
        quiet = cycle_ck;
      end
      if (cycle_ck - begun > limit_ck)
        give_up($sformatf("%s: write beats still taken after %0d clk_ck cycles", what, limit_ck));
    end
  endtask

  task automatic wait_dfi_quiet(int quiet_dfi, longint limit_ck, string what);
    longint begun;
    begun = cycle_ck;
    while (device.cycle - device.last_command < quiet_dfi || device.write_bursts.size() > 0 || device.read_bursts.size() > 0) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > limit_ck)
        give_up($sformatf("%s: dfi commands still issued after %0d clk_ck cycles", what, limit_ck));
    end
  endtask

  task automatic expect_write_ready_low(int count_ck, string what);
    repeat (count_ck) begin
      @(negedge clk_ck);
      if (fe_wr_ready !== 1'b0) begin
        scoreboard.fail($sformatf("fe_wr_ready %b %s", fe_wr_ready, what));
        break;
      end
    end
  endtask

  // The next batch that closes, or the one after when eight lines are already in the scheduler. A batch that
  // closed just before the request can still begin at the dfi after it, so up to three may begin. The line
  // in the slot at the request is counted, by its first write from that batch on, and not the held write to
  // the same line, which is written later.
  function automatic void expect_taken_ahead(logic [27:0] line, int batches_before, int most, bit rewrite, string what);
    int batches [$];
    int batch;
    if (rewrite ? !device.rewrite_batches_of.exists(line) : !device.first_batches_of.exists(line)) begin
      scoreboard.fail($sformatf("%s: line %07h was never %0s", what, line, rewrite ? "rewritten" : "written"));
      return;
    end
    batches = rewrite ? device.rewrite_batches_of[line] : device.first_batches_of[line];
    batch = batches[$] - batches_before;
    foreach (batches[k])
      if (batches[k] >= batches_before && batches[k] - batches_before < batch)
        batch = batches[k] - batches_before;
    if (batch >= 1)
      $display("%s: line %07h %0s in batch %0d after the request", what, line, rewrite ? "rewritten" : "written", batch);
    if (batch < 1)
      scoreboard.note($sformatf("%s: line %07h was already %0s before the request", what, line, rewrite ? "rewritten" : "written"));
    else if (batch > most)
      scoreboard.fail($sformatf("%s: line %07h %0s in batch %0d after the request, expected within %0d", what, line,
                                rewrite ? "rewritten" : "written", batch, most));
  endfunction

  task automatic wait_rewrite_due(logic [27:0] line, longint limit_ck, string what);
    longint begun;
    begun = cycle_ck;
    while (!device.rewrite_due(line)) begin
      @(negedge clk_ck);
      if (cycle_ck - begun > limit_ck)
        give_up($sformatf("%s: line %07h did not fail its verify read within %0d clk_ck cycles", what, line, limit_ck));
    end
  endtask

  // With dfi_init_complete low no line is written or retired while the buffer fills, and the lowest free slot
  // is taken, so the k-th line accepted holds slot k. Lines 61, 62 and 63 then meet a waiting read, a held
  // write and a rewrite. Interface, where requests meet: with all 64 slots live, one complete line waits in
  // staging, so 65 lines are accepted before fe_wr_ready stays low.
  task automatic test_full_buffer();
    logic [27:0] lines [$];
    logic [27:0] untouched [$];
    logic [27:0] youngest;
    int accepted;
    int retired;
    int batches;
    int writes;
    int reads;
    start(150000, 1 << 30);
    host.response_ready_percent = 0;
    for (int i = 0; i < WRITE_SLOTS + RESPONSE_QUEUE + 1; i++)
      lines.push_back(fresh_line());
    for (int i = 0; i < 3; i++)
      untouched.push_back(fresh_line());
    foreach (lines[i])
      if (i == WRITE_SLOTS - 1)
        host.write_failing(lines[i], random_data(), random_meta(), failing_pattern());
      else
        void'(host.write(lines[i], random_data(), random_meta()));

    // every slot live before initialization
    wait_write_stop(1000, 20000, "filling the write buffer before initialization");
    accepted = host.writes_accepted;
    $display("full buffer: %0d of %0d writes to distinct lines accepted before dfi_init_complete", accepted, lines.size());
    if (accepted != WRITE_SLOTS + 1)
      give_up($sformatf("%0d writes to distinct lines accepted with nothing retired before fe_wr_ready stayed low, expected %0d: %0d live slots and one line in staging",
                        accepted, WRITE_SLOTS + 1, WRITE_SLOTS));
    expect_write_ready_low(1000, "with every slot live and a line in staging");

    // a read returns, a read of slot 61's line waits with a read behind it, and responses stay held
    host.read(untouched[0]);
    host.read(lines[WRITE_SLOTS - 3]);
    host.read(untouched[1]);
    wait_accepted(accepted, 3);
    batches = device.batch_count;
    device.init_delay = device.cycle + 1;
    wait_write_stop(1000, 30000, "the full buffer with write responses held back");
    wait_dfi_quiet(500, 30000, "the full buffer with write responses held back");
    retired = scoreboard.expected_responses.size();
    $display("full buffer with responses held back: %0d writes accepted, %0d retired, %0d live or in staging",
             host.writes_accepted, retired, host.writes_accepted - retired);
    if (host.writes_accepted - retired != WRITE_SLOTS + 1)
      scoreboard.fail($sformatf("with write responses held back, %0d writes accepted and %0d retired before fe_wr_ready stayed low, expected %0d live slots and one line in staging",
                                host.writes_accepted, retired, WRITE_SLOTS));
    expect_write_ready_low(1000, "with write responses held back and every slot live");
    if (host.reads_returned != 1)
      scoreboard.fail($sformatf("with every slot live, %0d reads returned, expected the read of an untouched line alone",
                                host.reads_returned));
    // Rule 5 has no read to wait for before initialization, so the first line taken closes a batch of its own
    // that begins only after the request. The scheduler then holds eight lines, and slot 61's line may be in
    // the batch after the next one.
    expect_taken_ahead(lines[WRITE_SLOTS - 3], batches, 3, 0, $sformatf("slot %0d, a read waiting on it", WRITE_SLOTS - 3));

    // a held write on slot 62's line, accepted once a slot frees, and responses taken again
    writes = host.writes_accepted;
    reads = host.reads_accepted;
    void'(host.write(lines[WRITE_SLOTS - 2], random_data(), random_meta()));
    host.response_ready_percent = 100;
    wait_accepted(writes + 1, reads);
    batches = device.batch_count;

    // a held write and a read on slot 63's line while its rewrite is pending
    wait_rewrite_due(lines[WRITE_SLOTS - 1], 40000, $sformatf("slot %0d", WRITE_SLOTS - 1));
    void'(host.write(lines[WRITE_SLOTS - 1], random_data(), random_meta()));
    host.read(lines[WRITE_SLOTS - 1]);
    expect_taken_ahead(lines[WRITE_SLOTS - 2], batches, 3, 0, $sformatf("slot %0d, a held write on it", WRITE_SLOTS - 2));
    batches = device.batch_count;
    wait_idle(40000, "the full buffer after write responses were taken again");
    expect_taken_ahead(lines[WRITE_SLOTS - 1], batches, 3, 1, $sformatf("slot %0d, a held write and a read on its pending rewrite", WRITE_SLOTS - 1));
    if (host.responses_returned != host.writes_accepted)
      scoreboard.fail($sformatf("%0d write responses for %0d writes", host.responses_returned, host.writes_accepted));
    reads = host.reads_returned;
    foreach (lines[i])
      host.read(lines[i]);
    wait_idle(20000, "reading back the full buffer");
    if (host.reads_returned - reads != lines.size())
      scoreboard.fail($sformatf("%0d of %0d lines of the full buffer read back", host.reads_returned - reads, lines.size()));

    // the high-water rule from idle, with no read, then the bounds under a full buffer; the failing line has
    // retired, so every verify passes from here. Below 48 live slots the stream gains only about four lines
    // a batch, so it runs until the buffer is nearly full and not for a fixed number of writes.
    scoreboard.write_errors_used = 0;
    most_live_at_batch = 0;
    watch_high_water = 1;
    fill_buffer(youngest);
    watch_high_water = 0;
    $display("write stream with no read: %0d batches began with more than %0d lines live, at most %0d",
             high_water_batches, HIGH_WATER, most_live_at_batch);
    if (high_water_batches == 0)
      scoreboard.fail($sformatf("a write stream with no read never began a batch with more than %0d lines live (at most %0d)",
                                HIGH_WATER, most_live_at_batch));
    for (int i = 0; i < 16; i++)
      host.read(fresh_line());
    for (int i = 0; i < 24; i++)
      void'(host.write(fresh_line(), random_data(), random_meta()));
    wait_idle(30000, "the write stream after the full buffer");
    check_counters("after the full buffer");
  endtask

  // review row DR-19: writes to distinct lines at the front end's full rate with reads of untouched lines
  task automatic test_write_stream();
    start(100000);
    watch_read_turn = 1;
    for (int i = 0; i < 200; i++) begin
      void'(host.write(fresh_line(), random_data(), random_meta()));
      host.read(fresh_line());
    end
    wait_idle(80000, "the write stream with reads beside it");
    $display("write stream: most lines live at a batch %0d, %0d read turns at the high-water mark of %0d to %0d reads",
             most_live_at_batch, read_turns, fewest_turn_reads, most_turn_reads);
    if (read_turns == 0)
      scoreboard.fail($sformatf("the write stream never began a batch with more than %0d lines live while reads waited (at most %0d)",
                                HIGH_WATER, most_live_at_batch));
    check_counters("after the write stream");
  endtask

  // writes to distinct lines with no read until the buffer is full; the last of them is the youngest live line
  task automatic fill_buffer(output logic [27:0] youngest);
    longint begun;
    begun = cycle_ck;
    while (live_lines() < WRITE_SLOTS - 2) begin
      if (host.write_queue.size() < 2) begin
        youngest = fresh_line();
        void'(host.write(youngest, random_data(), random_meta()));
      end
      @(negedge clk_ck);
      if (cycle_ck - begun > 30000)
        give_up($sformatf("a write stream with no read brought at most %0d lines live in %0d clk_ck cycles, the buffer holds %0d",
                          most_live_at_batch, cycle_ck - begun, WRITE_SLOTS));
    end
    while (host.write_queue.size() > 0)
      @(negedge clk_ck);
  endtask

  // review row DR-20: a held write and a read on the youngest live line of a full buffer, in either order, then
  // reads of untouched lines behind them while writes keep the buffer full
  task automatic blocked_youngest_case(bit read_first);
    logic [27:0] youngest;
    int writes;
    int reads;
    int batches;
    fill_buffer(youngest);
    writes = host.writes_accepted;
    reads = host.reads_accepted;
    batches = device.batch_count;
    if (read_first) begin
      host.read(youngest);
      wait_accepted(writes, reads + 1);
      void'(host.write(youngest, random_data(), random_meta()));
      wait_accepted(writes + 1, reads + 1);
    end
    else begin
      void'(host.write(youngest, random_data(), random_meta()));
      wait_accepted(writes + 1, reads);
      host.read(youngest);
      wait_accepted(writes + 1, reads + 1);
    end
    for (int i = 0; i < 4; i++)
      host.read(fresh_line());
    for (int i = 0; i < 24; i++)
      void'(host.write(fresh_line(), random_data(), random_meta()));
    wait_idle(40000, $sformatf("a held write and a read on the youngest live line, %0s first", read_first ? "read" : "write"));
    expect_taken_ahead(youngest, batches, 3, 0, $sformatf("youngest live line, %0s first", read_first ? "read" : "write"));
  endtask

  task automatic test_blocked_youngest();
    start(150000);
    blocked_youngest_case(0);
    blocked_youngest_case(1);
    if (scoreboard.table_count[scoreboard.ROW_HELD_WRITE] < 2 || scoreboard.table_count[scoreboard.ROW_READ_BEHIND] < 2)
      scoreboard.fail($sformatf("%0d held writes and %0d reads behind a waiting read measured, expected 2 and at least 2",
                                scoreboard.table_count[scoreboard.ROW_HELD_WRITE], scoreboard.table_count[scoreboard.ROW_READ_BEHIND]));
    check_counters("after the blocked requests");
  endtask

  // a blocking line among the verify reads is not on its way, since its decision retires it or queues its
  // rewrite; closing rule 5 acts a cycle after its idle count reaches 16 and the command register adds one
  localparam int READY_WRITE_DFI = IDLE_CLOSE_DFI + 2;

  // write A, write B, then a second write A held on A's slot, with no read; B is taken after A's batch closed
  task automatic held_on_verify_case(int spacing_ck);
    logic [27:0] line;
    logic [27:0] other;
    int gap;
    line = fresh_line();
    other = fresh_line();
    void'(host.write(line, random_data(), random_meta()));
    void'(host.write(other, random_data(), random_meta()));
    void'(host.write(line, random_data(), random_meta()));
    wait_idle(8000, "a write held on a line in verify");
    if (!device.first_batches_of.exists(other) || device.first_batches_of[line].size() < 2)
      give_up($sformatf("lines %07h and %07h not both written", line, other));
    if (device.first_batches_of[other][0] <= device.first_batches_of[line][0])
      scoreboard.fail($sformatf("line %07h written in the batch of line %07h, so no write waited behind its verify read",
                                other, line));
    else begin
      gap = device.first_write_at[other] - device.read_before_write[other];
      $display("held write on a line in verify: write of another line %0d clk_dfi after the verify read", gap);
      if (gap > READY_WRITE_DFI)
        scoreboard.fail($sformatf("a ready write %0d clk_dfi cycles after the last verify read, with no read and the held write's line among the verify reads, expected at most %0d",
                                  gap, READY_WRITE_DFI));
    end
    wait_ck(spacing_ck);
  endtask

  task automatic test_held_on_verify();
    start(40000);
    for (int i = 0; i < 8; i++)
      held_on_verify_case(i);
    check_counters("after the writes held on lines in verify");
  endtask

  task automatic test_batching();
    start(100000, 600);
    make_pool(64);
    batch_of_eight();
    for (int i = 0; i < 8; i++)
      queue_position_case(i % 4);
    for (int limit = 0; limit < 4; limit++)
      read_pass_stream(limit);
    read_pass_stream(8);
    // a lone rewrite in each entry of the scheduler's write queue: each turn moves the queue by two lines,
    // and a passing write in every other turn by one more
    set_limits(3, 5);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 1) begin
        void'(host.write(random_line(), random_data(), random_meta()));
        wait_idle(3000, "a passing write between rewrites");
      end
      check_read_pass_behaviour(5, $sformatf("in turn %0d", i));
    end
    check_counters("after the batching cases");
  endtask

  string tests [$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    device.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    code_setup();
    code_self_test();
    $display("test %s seed %0d clk_ck period %0d ps", test_name, seed, $rtoi(period_ck * 1000.0));
    // +test= takes one name or several separated by commas, run in turn after one power-up, because sign-off
    // runs at most twelve entries
    tests.delete();
    begin
      string rest;
      int comma;
      rest = test_name;
      do begin
        comma = -1;
        for (int k = 0; k < rest.len(); k++)
          if (comma < 0 && rest[k] == ",")
            comma = k;
        tests.push_back(comma < 0 ? rest : rest.substr(0, comma - 1));
        if (comma >= 0)
          rest = rest.substr(comma + 1, rest.len() - 1);
      end while (comma >= 0);
    end
    foreach (tests[i])
      run_test(tests[i]);
    run_done = 1;
  end

  task automatic run_test(string name);
    case (name)
      "sustained_reads": test_sustained_reads();
      "workload": test_workload();
      "mixed_traffic": test_mixed_traffic();
      "error_counts": test_error_counts();
      "verify_fail": test_verify_fail();
      "ordering": test_ordering();
      "resets": test_resets();
      "resets_spaced": test_resets_spaced();
      "phy_sync": test_phy_sync();
      "ahb_registers": test_ahb_registers();
      "reset_limits": test_reset_limits();
      "resets_together": test_resets_together();
      "batching": test_batching();
      "full_buffer": test_full_buffer();
      "write_stream": test_write_stream();
      "blocked_youngest": test_blocked_youngest();
      "held_on_verify": test_held_on_verify();
      default: scoreboard.fail({"unknown test ", name});
    endcase
  endtask

endmodule
