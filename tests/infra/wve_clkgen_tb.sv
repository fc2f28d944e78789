`timescale 1ns/1ps

module wve_clkgen_tb;

  localparam real CK_HALF = 0.417;
  localparam real CK_PERIOD = 2.0 * CK_HALF;
  localparam real FIRST_EDGE = CK_HALF;

  logic clk_ck = 1'b0;
  logic hclk = 1'b0;
  logic clk_pt = 1'b0;
  logic rst_n = 1'b0;
  logic phy_sync = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_dfi;
  logic clk_fe;
  logic hclk_root;
  logic clk_pt_root;
  logic rst_ck;
  logic rst_dfi;
  logic rst_fe;
  logic chan_stop;
  logic [1:0] ck_phase;
  logic dfi_phase;

  int passed = 0;
  int failed = 0;

  wve_clkgen dut (
    .clk_ck(clk_ck),
    .rst_n(rst_n),
    .phy_sync(phy_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .hclk(hclk),
    .clk_pt(clk_pt),
    .clk_dfi(clk_dfi),
    .clk_fe(clk_fe),
    .hclk_root(hclk_root),
    .clk_pt_root(clk_pt_root),
    .rst_ck(rst_ck),
    .rst_dfi(rst_dfi),
    .rst_fe(rst_fe),
    .chan_stop(chan_stop),
    .ck_phase(ck_phase),
    .dfi_phase(dfi_phase)
  );

  always #(CK_HALF) clk_ck = ~clk_ck;
  always #1.25 hclk = ~hclk;
  always #0.409 clk_pt = ~clk_pt;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  // clk_ck rising edges at or before time t
  function automatic int edges_until(input real t);
    return $floor((t - FIRST_EDGE) / CK_PERIOD + 1.0e-6) + 1;
  endfunction

  // edge monitors
  real ck_rise_time = -1.0;
  real dfi_rise_time = -1.0;
  real fe_rise_time = -1.0;
  real dfi_period = 0.0;
  real fe_period = 0.0;
  bit check_periods = 1'b0;
  bit check_phases = 1'b0;
  int expected_ck_phase = 0;
  real restart_check_edge = -1.0;
  real fe_rise_after_sync = -1.0;

  always @(posedge clk_ck) begin
    ck_rise_time = $realtime;
  end

  always @(posedge clk_dfi) begin
    if (!scan_mode) begin
      if (dfi_rise_time >= 0.0) begin
        dfi_period = $realtime - dfi_rise_time;
      end
      dfi_rise_time = $realtime;
      #0.05;
      check(dfi_rise_time == ck_rise_time, "clk_dfi rise without a clk_ck rise");
      if (check_periods) begin
        check(dfi_period > 2.0 * CK_PERIOD - 0.01 && dfi_period < 2.0 * CK_PERIOD + 0.01, $sformatf("clk_dfi period %0.3f", dfi_period));
      end
      if (check_phases) begin
        check(dfi_phase == (fe_rise_time == dfi_rise_time ? 1'b0 : 1'b1), "dfi_phase against clk_fe");
      end
    end
  end

  always @(posedge clk_fe) begin
    if (!scan_mode) begin
      if (fe_rise_time >= 0.0) begin
        fe_period = $realtime - fe_rise_time;
      end
      fe_rise_time = $realtime;
      #0.05;
      check(fe_rise_time == dfi_rise_time, "clk_fe rise without a clk_dfi rise");
      if (check_periods) begin
        check(fe_period > 4.0 * CK_PERIOD - 0.01 && fe_period < 4.0 * CK_PERIOD + 0.01, $sformatf("clk_fe period %0.3f", fe_period));
      end
    end
  end

  always @(posedge clk_ck) begin
    if (!scan_mode) begin
      #0.05;
      expected_ck_phase = (fe_rise_time == ck_rise_time) ? 0 : (expected_ck_phase + 1) % 4;
      if (check_phases) begin
        check(ck_phase == 2'(expected_ck_phase), $sformatf("ck_phase %0d, expected %0d", ck_phase, expected_ck_phase));
      end
    end
  end

  // reset nesting: every domain reset lies inside chan_stop, rst_ck and rst_dfi inside rst_fe
  always @(posedge clk_ck) begin
    if (!scan_mode && rst_n !== 1'bx) begin
      #0.05;
      if (rst_ck || rst_dfi || rst_fe) begin
        check(chan_stop, "domain in reset without chan_stop");
      end
      if (rst_ck || rst_dfi) begin
        check(rst_fe, "rst_ck or rst_dfi without rst_fe");
      end
    end
  end

  // rst_ck and rst_dfi change only at edges that clk_fe does not share
  logic rst_ck_seen = 1'b0;
  logic rst_dfi_seen = 1'b0;

  always @(posedge clk_ck) begin
    if (!scan_mode && rst_n !== 1'bx) begin
      #0.05;
      if (rst_ck !== rst_ck_seen) begin
        check(ck_phase == 2'd1, $sformatf("rst_ck changed at the start of ck_phase %0d", ck_phase));
      end
      if (rst_dfi !== rst_dfi_seen) begin
        check(dfi_phase == 1'b1, "rst_dfi changed at the start of dfi_phase 0");
      end
      rst_ck_seen = rst_ck;
      rst_dfi_seen = rst_dfi;
    end
  end

  // With early_launch set, stop_slow takes its next value half a clk_ck
  // cycle before each clk_fe edge. This is how a capture clock that arrives
  // late sees it in silicon, so a capture at a shared edge shows up here.
  bit early_launch = 1'b0;

  always @(negedge clk_ck) begin
    if (early_launch && !scan_mode && ck_phase == 2'd3) begin
      force dut.stop_slow = dut.request & dut.request_delay[8];
      @(posedge clk_ck);
      #0.02;
      release dut.stop_slow;
    end
  end

  // sequence measurement
  int fall_chan_stop_min = 1000;
  int fall_chan_stop_max = 0;
  int fall_fe_min = 1000;
  int fall_fe_max = 0;
  int fall_ck_min = 1000;
  int fall_ck_max = 0;
  int fall_dfi_min = 1000;
  int fall_dfi_max = 0;
  int rise_ck_min = 1000;
  int rise_ck_max = 0;
  int rise_dfi_min = 1000;
  int rise_dfi_max = 0;
  int rise_fe_min = 1000;
  int rise_fe_max = 0;
  int rise_chan_stop_min = 1000;
  int rise_chan_stop_max = 0;

  task automatic note_range(input int value, inout int low, inout int high);
    if (value < low) begin
      low = value;
    end
    if (value > high) begin
      high = value;
    end
  endtask

  task automatic wait_ck(input int cycles);
    repeat (cycles) @(posedge clk_ck);
  endtask

  // waits for a signal to reach a level and returns the clk_ck edges since t0
  task automatic edges_to(ref logic signal, input logic level, input real t0, output int edges);
    while (signal !== level) begin
      @(signal);
    end
    edges = edges_until($realtime) - edges_until(t0);
  endtask

  // a reset with rst_n low for low_cycles clk_ck cycles, a phy_sync pulse at
  // sync_at cycles after the fall (none if negative); returns the clk_ck edge
  // that sampled phy_sync
  task automatic channel_reset(input int low_cycles, input int sync_at, input real offset, input bit measure);
    real t_fall;
    real t_rise;
    int n_stop;
    int n_fe;
    int n_ck;
    int n_dfi;
    restart_check_edge = -1.0;
    fe_rise_after_sync = -1.0;
    @(posedge clk_ck);
    #(offset);
    rst_n = 1'b0;
    t_fall = $realtime;
    fork
      begin
        edges_to(chan_stop, 1'b1, t_fall, n_stop);
        edges_to(rst_fe, 1'b1, t_fall, n_fe);
      end
      edges_to(rst_ck, 1'b1, t_fall, n_ck);
      edges_to(rst_dfi, 1'b1, t_fall, n_dfi);
      begin
        if (sync_at >= 0) begin
          #(sync_at * CK_PERIOD);
          phy_sync = 1'b1;
          @(posedge clk_ck);
          restart_check_edge = $realtime;
          #0.1;
          phy_sync = 1'b0;
        end
      end
      #(low_cycles * CK_PERIOD);
    join
    if (measure) begin
      note_range(n_stop, fall_chan_stop_min, fall_chan_stop_max);
      note_range(n_fe, fall_fe_min, fall_fe_max);
      note_range(n_ck, fall_ck_min, fall_ck_max);
      note_range(n_dfi, fall_dfi_min, fall_dfi_max);
    end
    check(n_fe == n_stop + 4, $sformatf("rst_fe %0d edges after chan_stop", n_fe - n_stop));
    check(n_ck == n_stop + 33, $sformatf("rst_ck %0d edges after chan_stop", n_ck - n_stop));
    check(n_dfi == n_ck + 1, $sformatf("rst_dfi %0d edges after rst_ck", n_dfi - n_ck));
    if (measure) begin
      check(n_dfi <= 46, $sformatf("rst_dfi %0d edges after the fall", n_dfi));
    end
    if (sync_at >= 0) begin
      check(sync_at + 1 < low_cycles, "phy_sync inside the low time");
    end
    rst_n = 1'b1;
    t_rise = $realtime;
    fork
      edges_to(rst_ck, 1'b0, t_rise, n_ck);
      edges_to(rst_dfi, 1'b0, t_rise, n_dfi);
      begin
        edges_to(rst_fe, 1'b0, t_rise, n_fe);
        edges_to(chan_stop, 1'b0, t_rise, n_stop);
      end
    join
    if (measure) begin
      note_range(n_ck, rise_ck_min, rise_ck_max);
      note_range(n_dfi, rise_dfi_min, rise_dfi_max);
      note_range(n_fe, rise_fe_min, rise_fe_max);
      note_range(n_stop, rise_chan_stop_min, rise_chan_stop_max);
    end
    check(n_dfi == n_ck + 1, "rst_dfi released one clk_ck after rst_ck");
    check(n_fe == n_ck + 3, $sformatf("rst_fe released %0d edges after rst_ck", n_fe - n_ck));
    check(n_stop == n_fe + 4, $sformatf("chan_stop released %0d edges after rst_fe", n_stop - n_fe));
  endtask

  initial begin
    #20000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // restart check: record the clk_fe rise that follows a phy_sync edge
  always @(posedge clk_fe) begin
    if (restart_check_edge > 0.0 && fe_rise_after_sync < 0.0 && $realtime > restart_check_edge) begin
      fe_rise_after_sync = $realtime;
    end
  end

  task automatic expect_restart(input real edge_time);
    check(edge_time > 0.0, "phy_sync was sampled");
    check(fe_rise_after_sync > edge_time + 2.0 * CK_PERIOD - 0.01 && fe_rise_after_sync < edge_time + 2.0 * CK_PERIOD + 0.01,
          $sformatf("clk_fe rose %0.3f ns after the phy_sync edge", fe_rise_after_sync - edge_time));
  endtask

  initial begin
    // power-up: phy_sync inside the first reset, then a quiet check of edges and phases
    channel_reset(120, 70, 0.2, 1'b0);
    expect_restart(restart_check_edge);
    wait_ck(8);
    check_periods = 1'b1;
    check_phases = 1'b1;
    wait_ck(200);

    // reset sequence at the minimum length, phy_sync at the start of its window
    for (int trial = 0; trial < 24; trial++) begin
      check_periods = 1'b0;
      check_phases = 1'b0;
      early_launch = trial[0];
      channel_reset(96, 60, 0.05 + 0.03 * trial, 1'b1);
      expect_restart(restart_check_edge);
      wait_ck(8);
      check_periods = 1'b1;
      check_phases = 1'b1;
      wait_ck(40 + trial);
    end

    // phy_sync late in the window, just before rst_n rises
    for (int trial = 0; trial < 8; trial++) begin
      check_periods = 1'b0;
      check_phases = 1'b0;
      early_launch = trial[0];
      channel_reset(96, 93 - trial, 0.05 + 0.09 * trial, 1'b1);
      expect_restart(restart_check_edge);
      wait_ck(8);
      check_periods = 1'b1;
      check_phases = 1'b1;
      wait_ck(30);
    end

    early_launch = 1'b0;

    // phy_sync outside reset and in the first part of a reset leaves the periods alone
    check_periods = 1'b1;
    check_phases = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      wait_ck(3 + trial);
      #0.1;
      phy_sync = 1'b1;
      wait_ck(1 + trial % 3);
      #0.1;
      phy_sync = 1'b0;
    end
    wait_ck(20);
    fork
      begin
        wait_ck(5);
        #0.1;
        phy_sync = 1'b1;
        wait_ck(30);
        #0.1;
        phy_sync = 1'b0;
      end
      begin
        @(posedge clk_ck);
        #0.2;
        rst_n = 1'b0;
        wait_ck(35);
        #0.2;
        rst_n = 1'b1;
      end
    join
    wait_ck(60);
    check(!chan_stop && !rst_fe && !rst_dfi && !rst_ck, "short reset without a phy_sync ends");

    // scan mode: every root follows clk_ck
    check_periods = 1'b0;
    check_phases = 1'b0;
    @(negedge clk_ck);
    scan_mode = 1'b1;
    for (int sample = 0; sample < 64; sample++) begin
      #0.13;
      check(clk_dfi === clk_ck && clk_fe === clk_ck && hclk_root === clk_ck && clk_pt_root === clk_ck, "scan mode roots");
    end
    scan_mode = 1'b0;
    for (int sample = 0; sample < 64; sample++) begin
      #0.13;
      check(hclk_root === hclk && clk_pt_root === clk_pt, "functional roots");
    end

    // after scan, a reset with phy_sync restores the phase
    channel_reset(96, 70, 0.3, 1'b1);
    expect_restart(restart_check_edge);
    wait_ck(8);
    check_periods = 1'b1;
    check_phases = 1'b1;
    wait_ck(100);

    $display("rst_n fall to chan_stop: %0d..%0d clk_ck edges", fall_chan_stop_min, fall_chan_stop_max);
    $display("rst_n fall to rst_fe: %0d..%0d", fall_fe_min, fall_fe_max);
    $display("rst_n fall to rst_ck: %0d..%0d", fall_ck_min, fall_ck_max);
    $display("rst_n fall to rst_dfi: %0d..%0d", fall_dfi_min, fall_dfi_max);
    $display("rst_n rise to rst_ck low: %0d..%0d", rise_ck_min, rise_ck_max);
    $display("rst_n rise to rst_dfi low: %0d..%0d", rise_dfi_min, rise_dfi_max);
    $display("rst_n rise to rst_fe low: %0d..%0d", rise_fe_min, rise_fe_max);
    $display("rst_n rise to chan_stop low: %0d..%0d", rise_chan_stop_min, rise_chan_stop_max);
    check(fall_chan_stop_min == 9 && fall_chan_stop_max == 12, "chan_stop range");
    check(fall_ck_min == 42 && fall_ck_max == 45, "rst_ck range");
    check(rise_ck_min == 10 && rise_ck_max == 13, "rst_ck release range");
    check(rise_chan_stop_min == 17 && rise_chan_stop_max == 20, "chan_stop release range");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
