`timescale 1ns/1ps

module wve_ahb_tb;

  localparam real CK_HALF = 0.417;
  localparam real DFI_PERIOD = 4.0 * CK_HALF;
  // slightly off 2.5 ns, so that hclk drifts across every phase of clk_dfi
  localparam real HCLK_HALF = 1.2493;
  localparam real HCLK_PERIOD = 2.0 * HCLK_HALF;
  localparam real DRIVE_DELAY = 0.2;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int CHANNEL_RESET_CYCLES = 96;
  localparam real LATENCY_BOUND = 4.0 * HCLK_PERIOD + 8.0 * DFI_PERIOD;

  localparam logic [7:0] RETRY_LIMIT = 8'h00;
  localparam logic [7:0] READ_PASS_LIMIT = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] CORRECTED = 8'h10;
  localparam logic [7:0] UNCORRECTABLE = 8'h14;
  localparam logic [7:0] REWRITES = 8'h18;
  localparam logic [7:0] VERIFY_FAILS = 8'h1c;
  localparam logic [7:0] STRAY_BEATS = 8'h20;
  localparam logic [7:0] FRAME_ERRORS = 8'h24;

  logic clk_ck = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic phy_sync = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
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
  logic [1:0] retry_limit;
  logic [3:0] read_pass_limit;
  logic event_corrected_fe = 1'b0;
  logic event_uncorrectable_fe = 1'b0;
  logic event_frame_error_fe = 1'b0;
  logic event_rewrite = 1'b0;
  logic event_verify_fail = 1'b0;
  logic event_stray_beat = 1'b0;

  int passed = 0;
  int failed = 0;

  wve_clkgen u_clkgen (
    .clk_ck(clk_ck),
    .rst_n(rst_n),
    .phy_sync(phy_sync),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .hclk(hclk),
    .clk_pt(1'b0),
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

  wve_ahb dut (
    .hclk(hclk_root),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .dfi_phase(dfi_phase),
    .retry_limit(retry_limit),
    .read_pass_limit(read_pass_limit),
    .event_corrected_fe(event_corrected_fe),
    .event_uncorrectable_fe(event_uncorrectable_fe),
    .event_frame_error_fe(event_frame_error_fe),
    .event_rewrite(event_rewrite),
    .event_verify_fail(event_verify_fail),
    .event_stray_beat(event_stray_beat)
  );

  always #(CK_HALF) clk_ck = ~clk_ck;
  always #(HCLK_HALF) hclk = ~hclk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // bus master

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] trans;
    bit select;
    bit error;
    bit first_resp;
    int waits;
    logic [31:0] rdata;
    real done_time;
  } transfer_t;

  function automatic transfer_t make(input bit write, input logic [7:0] addr, input logic [31:0] wdata = 32'h0,
                                     input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                                     input bit select = 1'b1);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    t.trans = trans;
    t.select = select;
    t.error = 1'b0;
    t.first_resp = 1'b0;
    t.waits = 0;
    t.rdata = 32'h0;
    t.done_time = -1.0;
    return t;
  endfunction

  task automatic sync_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // runs transfers back to back; starts in the current cycle, DRIVE_DELAY after its edge
  task automatic bus(ref transfer_t list[$]);
    int next;
    int address;
    int data;
    bit first;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    next = 0;
    address = -1;
    data = -1;
    first = 1'b0;
    while (next < list.size() || address >= 0 || data >= 0) begin
      if (address < 0 && next < list.size()) begin
        address = next;
        next++;
      end
      if (address >= 0) begin
        hsel = list[address].select;
        haddr = list[address].addr;
        htrans = list[address].trans;
        hwrite = list[address].write;
        hsize = list[address].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      hwdata = (data >= 0 && list[data].write) ? list[data].wdata : 32'hdead_beef;
      ready = hreadyout;
      resp = hresp;
      rdata = hrdata;
      if (data >= 0) begin
        if (first) begin
          list[data].first_resp = resp;
        end
        if (!ready) begin
          list[data].waits++;
        end else begin
          list[data].error = resp;
          list[data].rdata = rdata;
        end
      end
      @(posedge hclk);
      if (ready) begin
        if (data >= 0) begin
          list[data].done_time = $realtime;
        end
        data = -1;
        if (address >= 0 && list[address].select && list[address].trans[1]) begin
          data = address;
        end
        address = -1;
        first = 1'b1;
      end else begin
        first = 1'b0;
      end
      #(DRIVE_DELAY);
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic expect_okay(input transfer_t t);
    check(!t.error && !t.first_resp && t.waits == 0, $sformatf("OKAY response at 0x%02h", t.addr));
  endtask

  task automatic expect_error(input transfer_t t);
    check(t.error && t.first_resp && t.waits == 1, $sformatf("two-cycle ERROR at 0x%02h size %0d write %0d", t.addr, t.size, t.write));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value, output real done_time);
    transfer_t list[$];
    list.push_back(make(1'b1, addr, value));
    bus(list);
    expect_okay(list[0]);
    done_time = list[0].done_time;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] value);
    transfer_t list[$];
    list.push_back(make(1'b0, addr));
    bus(list);
    expect_okay(list[0]);
    value = list[0].rdata;
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(addr, value);
    check(value === expected, $sformatf("%s: read 0x%0h at 0x%02h, expected 0x%0h", what, value, addr, expected));
  endtask

  // waits until STATUS shows the limits taken by the channel
  task automatic wait_settled(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'h2;
    while (value[1] && polls < 200) begin
      read(STATUS, value);
      polls++;
    end
    check(!value[1], $sformatf("%s: limit update taken", what));
  endtask

  // resets

  task automatic host_reset(input int cycles);
    sync_hclk();
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic channel_reset(input int low_cycles);
    @(posedge clk_ck);
    #($urandom_range(50, 780) / 1000.0);
    rst_n = 1'b0;
    #(70 * 2.0 * CK_HALF);
    phy_sync = 1'b1;
    @(posedge clk_ck);
    #0.1;
    phy_sync = 1'b0;
    #((low_cycles - 71) * 2.0 * CK_HALF);
    rst_n = 1'b1;
  endtask

  task automatic wait_channel_running();
    while (rst_dfi !== 1'b0 || chan_stop !== 1'b0) begin
      @(posedge clk_dfi);
    end
  endtask

  // channel-side observers

  logic [5:0] channel_value;
  logic [5:0] seen_values [$];
  real channel_change_time = 0.0;
  real held_change_time = -100.0;
  real snapshot_change_time = -100.0;
  bit config_capture_pending = 1'b0;
  bit snapshot_capture_pending = 1'b0;

  assign channel_value = {read_pass_limit, retry_limit};

  logic [5:0] last_channel_value;

  // the channel's limits change only on clk_dfi edges
  always @(posedge clk_dfi) begin
    #0.01;
    if (channel_value !== last_channel_value) begin
      channel_change_time = $realtime - 0.01;
      last_channel_value = channel_value;
      seen_values.push_back(channel_value);
    end
  end

  // the old value, the new one, the state between the two writes, or the defaults after a reset
  function automatic bit allowed(input logic [5:0] seen, input logic [5:0] old_value, input logic [1:0] retry, input logic [3:0] read_pass);
    return seen === old_value || seen === {old_value[5:2], retry} || seen === {read_pass, retry} || seen === 6'b1000_11;
  endfunction

  logic [5:0] last_held;
  logic [95:0] last_snapshot;

  // the held registers change only on edges of their own clocks
  always @(posedge hclk_root) begin
    #0.01;
    if (dut.config_held !== last_held) begin
      held_change_time = $realtime - 0.01;
      last_held = dut.config_held;
    end
  end

  always @(posedge clk_dfi) begin
    #0.01;
    if (dut.snapshot !== last_snapshot) begin
      snapshot_change_time = $realtime - 0.01;
      last_snapshot = dut.snapshot;
    end
  end

  // the held registers must be stable for a full period of the capturing clock before a capture
  always @(negedge clk_dfi) begin
    config_capture_pending = !rst_dfi && (dut.config_req_seen != dut.config_ack);
  end

  always @(posedge clk_dfi) begin
    if (config_capture_pending) begin
      check($realtime - held_change_time > DFI_PERIOD, $sformatf("configuration captured %0.3f ns after it changed", $realtime - held_change_time));
    end
  end

  always @(negedge hclk) begin
    snapshot_capture_pending = hresetn && (dut.snapshot_req_seen != dut.snapshot_ack);
  end

  always @(posedge hclk) begin
    if (snapshot_capture_pending) begin
      check($realtime - snapshot_change_time > HCLK_PERIOD, $sformatf("snapshot captured %0.3f ns after it changed", $realtime - snapshot_change_time));
    end
  end

  // event sources and the counts expected on the channel side

  int expected_count [6];
  bit drive_events = 1'b0;
  int event_percent = 30;

  always @(posedge clk_fe) begin
    if (drive_events && !rst_dfi) begin
      event_corrected_fe <= ($urandom_range(0, 99) < event_percent);
      event_uncorrectable_fe <= ($urandom_range(0, 99) < event_percent);
      event_frame_error_fe <= ($urandom_range(0, 99) < event_percent);
    end else begin
      event_corrected_fe <= 1'b0;
      event_uncorrectable_fe <= 1'b0;
      event_frame_error_fe <= 1'b0;
    end
  end

  always @(posedge clk_dfi) begin
    if (drive_events && !rst_dfi) begin
      event_rewrite <= ($urandom_range(0, 99) < event_percent);
      event_verify_fail <= ($urandom_range(0, 99) < event_percent);
      event_stray_beat <= ($urandom_range(0, 99) < event_percent);
    end else begin
      event_rewrite <= 1'b0;
      event_verify_fail <= 1'b0;
      event_stray_beat <= 1'b0;
    end
  end

  // every clk_fe cycle with an event counts once, every clk_dfi cycle with a pulse counts once
  always @(posedge clk_fe) begin
    #0.01;
    if (rst_dfi) begin
      expected_count[0] = 0;
      expected_count[1] = 0;
      expected_count[5] = 0;
    end else begin
      expected_count[0] += event_corrected_fe;
      expected_count[1] += event_uncorrectable_fe;
      expected_count[5] += event_frame_error_fe;
    end
  end

  always @(posedge clk_dfi) begin
    #0.01;
    if (rst_dfi) begin
      expected_count[2] = 0;
      expected_count[3] = 0;
      expected_count[4] = 0;
    end else begin
      expected_count[2] += event_rewrite;
      expected_count[3] += event_verify_fail;
      expected_count[4] += event_stray_beat;
    end
  end

  function automatic logic [7:0] counter_address(input int index);
    return CORRECTED + 8'(4 * index);
  endfunction

  task automatic check_counters(input string what);
    for (int i = 0; i < 6; i++) begin
      int saturated;
      saturated = (expected_count[i] > 65535) ? 65535 : expected_count[i];
      read_expect(counter_address(i), 32'(saturated), $sformatf("%s counter %0d", what, i));
    end
  endtask

  // waits for events to stop, then for a fresh snapshot
  task automatic quiet_events();
    drive_events = 1'b0;
    repeat (4) @(posedge clk_fe);
    repeat (20) sync_hclk();
  endtask

  task automatic check_limits(input logic [1:0] retry, input logic [3:0] read_pass, input string what);
    read_expect(RETRY_LIMIT, 32'(retry), what);
    read_expect(READ_PASS_LIMIT, 32'(read_pass), what);
    check(retry_limit === retry && read_pass_limit === read_pass,
          $sformatf("%s: channel uses %0d and %0d, expected %0d and %0d", what, retry_limit, read_pass_limit, retry, read_pass));
  endtask

  // tests

  real done_time;
  real latency_max = 0.0;
  logic [31:0] value;
  transfer_t list[$];

  initial begin
    // both resets from power-up
    fork
      channel_reset(CHANNEL_RESET_CYCLES);
      host_reset(HOST_RESET_CYCLES);
    join
    wait_channel_running();
    sync_hclk();

    // reset values
    wait_settled("power-up");
    check_limits(2'd3, 4'd8, "reset value");
    read_expect(STATUS, 32'h0, "status after reset");
    check_counters("reset value");

    // every value of each limit, with saturation and the latency to the channel
    for (int v = 0; v < 12; v++) begin
      logic [31:0] written;
      logic [1:0] stored;
      written = (v < 4) ? 32'(v) : (v == 4) ? 32'h4 : (v == 5) ? 32'h7 : (v == 6) ? 32'h100 : (v == 7) ? 32'h8000_0000 : 32'(v % 4);
      stored = (written > 3) ? 2'd3 : written[1:0];
      write(RETRY_LIMIT, written, done_time);
      wait_settled("retry limit");
      check_limits(stored, read_pass_limit, $sformatf("retry limit write 0x%0h", written));
    end
    for (int v = 0; v < 16; v++) begin
      logic [31:0] written;
      logic [3:0] stored;
      written = (v < 9) ? 32'(v) : (v == 9) ? 32'h9 : (v == 10) ? 32'hf : (v == 11) ? 32'h10 : (v == 12) ? 32'hffff_ffff : 32'(v - 10);
      stored = (written > 8) ? 4'd8 : written[3:0];
      write(READ_PASS_LIMIT, written, done_time);
      wait_settled("read-pass limit");
      check_limits(retry_limit, stored, $sformatf("read-pass limit write 0x%0h", written));
    end

    // latency from the end of a write to the channel, with writes spaced 0 to 15 cycles
    for (int trial = 0; trial < 300; trial++) begin
      logic [1:0] target;
      real start;
      target = 2'(trial % 4);
      write(RETRY_LIMIT, 32'(target), start);
      while (retry_limit !== target && $realtime - start < 100.0) begin
        @(posedge clk_dfi);
      end
      #0.02;
      if (retry_limit === target && channel_change_time - start > latency_max) begin
        latency_max = channel_change_time - start;
      end
      check(retry_limit === target, "limit reached the channel");
      repeat (trial % 16) sync_hclk();
    end
    // a second write while the first is still crossing
    for (int trial = 0; trial < 200; trial++) begin
      real start;
      wait_settled("before a write pair");
      list.delete();
      list.push_back(make(1'b1, READ_PASS_LIMIT, 32'(trial % 8)));
      list.push_back(make(1'b1, READ_PASS_LIMIT, 32'((trial + 3) % 8)));
      repeat (trial % 5) sync_hclk();
      bus(list);
      start = list[1].done_time;
      while (read_pass_limit !== 4'((trial + 3) % 8) && $realtime - start < 100.0) begin
        @(posedge clk_dfi);
      end
      #0.02;
      check(read_pass_limit === 4'((trial + 3) % 8), "second write reached the channel");
      if (channel_change_time - start > latency_max) begin
        latency_max = channel_change_time - start;
      end
    end
    $display("write to channel latency: %0.3f ns at most, bound %0.3f ns", latency_max, LATENCY_BOUND);
    check(latency_max <= LATENCY_BOUND, "latency within its bound");

    // read after write, back to back, and transfers that are not for this slave
    list.delete();
    list.push_back(make(1'b1, RETRY_LIMIT, 32'h1));
    list.push_back(make(1'b0, RETRY_LIMIT));
    list.push_back(make(1'b1, READ_PASS_LIMIT, 32'h5));
    list.push_back(make(1'b0, READ_PASS_LIMIT));
    list.push_back(make(1'b1, RETRY_LIMIT, 32'h2, 3'b010, 2'b10, 1'b0));
    list.push_back(make(1'b1, RETRY_LIMIT, 32'h2, 3'b010, 2'b01));
    list.push_back(make(1'b1, RETRY_LIMIT, 32'h2, 3'b010, 2'b00));
    list.push_back(make(1'b0, RETRY_LIMIT, 32'h0, 3'b010, 2'b11));
    bus(list);
    expect_okay(list[0]);
    check(list[1].rdata === 32'h1, "read right after a write");
    check(list[3].rdata === 32'h5, "read right after a write");
    check(list[7].rdata === 32'h1, "idle, busy and unselected transfers ignored");

    // error responses, each followed at once by a good read
    begin
      logic [7:0] bad_addresses [$];
      bad_addresses = '{8'h01, 8'h02, 8'h03, 8'h06, 8'h0c, 8'h28, 8'h2c, 8'h40, 8'h80, 8'hfc, 8'h4c};
      foreach (bad_addresses[i]) begin
        list.delete();
        list.push_back(make(1'b0, bad_addresses[i]));
        list.push_back(make(1'b0, RETRY_LIMIT));
        list.push_back(make(1'b1, bad_addresses[i], 32'h0));
        list.push_back(make(1'b0, READ_PASS_LIMIT));
        bus(list);
        expect_error(list[0]);
        expect_error(list[2]);
        expect_okay(list[1]);
        check(list[1].rdata === 32'h1 && list[3].rdata === 32'h5, "good reads around errors");
      end
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          list.delete();
          list.push_back(make(1'b1, RETRY_LIMIT, 32'h0, 3'(size)));
          list.push_back(make(1'b0, RETRY_LIMIT, 32'h0, 3'(size)));
          list.push_back(make(1'b0, RETRY_LIMIT));
          bus(list);
          expect_error(list[0]);
          expect_error(list[1]);
          check(list[2].rdata === 32'h1, "a write of the wrong size changes nothing");
        end
      end
      for (int index = 0; index < 7; index++) begin
        logic [7:0] address;
        address = (index == 0) ? STATUS : counter_address(index - 1);
        list.delete();
        list.push_back(make(1'b1, address, 32'hffff));
        list.push_back(make(1'b0, address));
        bus(list);
        expect_error(list[0]);
        expect_okay(list[1]);
        check(index == 0 || list[1].rdata === 32'h0, "a write to a read-only register changes nothing");
      end
    end

    // a write and a read in the first cycle after an AHB reset, with the channel running
    wait_settled("before AHB reset");
    for (int trial = 0; trial < 6; trial++) begin
      host_reset(HOST_RESET_CYCLES);
      list.delete();
      list.push_back(make(1'b1, RETRY_LIMIT, 32'(trial % 3)));
      list.push_back(make(1'b0, RETRY_LIMIT));
      list.push_back(make(1'b0, READ_PASS_LIMIT));
      bus(list);
      expect_okay(list[0]);
      check(list[1].rdata === 32'(trial % 3), "write in the first cycle after an AHB reset");
      check(list[2].rdata === 32'h8, "read-pass limit back to its default after an AHB reset");
      wait_settled("after AHB reset");
      check_limits(2'(trial % 3), 4'd8, "channel after an AHB reset");
      repeat (trial) sync_hclk();
    end
    host_reset(HOST_RESET_CYCLES);
    read_expect(RETRY_LIMIT, 32'h3, "read in the first cycle after an AHB reset");

    // an AHB reset of minimum length in each cycle of a configuration transfer
    for (int delay = 0; delay < 16; delay++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        logic [1:0] new_retry;
        logic [3:0] new_read_pass;
        logic [5:0] old_value;
        wait_settled("before an AHB reset in a transfer");
        old_value = channel_value;
        new_retry = 2'((delay + repeat_index) % 3);
        new_read_pass = 4'((delay * 3 + repeat_index) % 8);
        seen_values.delete();
        seen_values.push_back(channel_value);
        list.delete();
        list.push_back(make(1'b1, RETRY_LIMIT, 32'(new_retry)));
        list.push_back(make(1'b1, READ_PASS_LIMIT, 32'(new_read_pass)));
        bus(list);
        #($urandom_range(0, 2500) / 1000.0);
        repeat (delay) @(posedge hclk);
        host_reset(HOST_RESET_CYCLES);
        wait_settled("after an AHB reset in a transfer");
        check_limits(2'd3, 4'd8, "defaults after an AHB reset in a transfer");
        foreach (seen_values[i]) begin
          check(allowed(seen_values[i], old_value, new_retry, new_read_pass),
                $sformatf("channel took 0x%0h after old 0x%0h and new %0d, %0d", seen_values[i], old_value, new_read_pass, new_retry));
        end
      end
    end

    // counters, exact and with events in back-to-back cycles
    drive_events = 1'b1;
    repeat (300) @(posedge clk_fe);
    quiet_events();
    check_counters("random events");
    event_percent = 100;
    drive_events = 1'b1;
    repeat (57) @(posedge clk_fe);
    quiet_events();
    check_counters("back-to-back events");
    event_percent = 30;

    // an AHB reset alone keeps the channel's counts, which come back with the next snapshot
    host_reset(HOST_RESET_CYCLES);
    repeat (20) sync_hclk();
    check_counters("after an AHB reset");

    // a channel reset alone: defaults at once, then the registers again; counters restart
    wait_settled("before a channel reset");
    write(RETRY_LIMIT, 32'h1, done_time);
    write(READ_PASS_LIMIT, 32'h2, done_time);
    wait_settled("before a channel reset");
    for (int delay = 0; delay < 16; delay++) begin
      logic [1:0] new_retry;
      logic [3:0] new_read_pass;
      logic [5:0] old_value;
      old_value = channel_value;
      new_retry = 2'(delay % 3);
      new_read_pass = (delay % 2 == 1) ? old_value[5:2] : 4'((delay + 1) % 8);
      seen_values.delete();
      seen_values.push_back(channel_value);
      drive_events = 1'b1;
      // one write or two, so that the request toggle rests at either level
      list.delete();
      list.push_back(make(1'b1, RETRY_LIMIT, 32'(new_retry)));
      if (delay % 2 == 0) begin
        list.push_back(make(1'b1, READ_PASS_LIMIT, 32'(new_read_pass)));
      end
      bus(list);
      repeat (delay) @(posedge hclk);
      fork
        channel_reset(CHANNEL_RESET_CYCLES);
        begin
          // registers stay readable while the channel is in reset
          @(posedge rst_dfi);
          repeat (3) sync_hclk();
          read(STATUS, value);
          check(value[0] === 1'b1 && value[1] === 1'b1, "status shows the channel in reset and the update pending");
          read_expect(RETRY_LIMIT, 32'(new_retry), "register during a channel reset");
          check(retry_limit === 2'd3 && read_pass_limit === 4'd8, "channel uses the defaults in reset");
        end
      join
      wait_channel_running();
      quiet_events();
      wait_settled("after a channel reset");
      check_limits(new_retry, new_read_pass, "after a channel reset");
      check_counters("after a channel reset");
      foreach (seen_values[i]) begin
        check(allowed(seen_values[i], old_value, new_retry, new_read_pass),
              $sformatf("channel took 0x%0h", seen_values[i]));
      end
    end

    // a write in the first hclk cycle after the channel leaves reset
    fork
      channel_reset(CHANNEL_RESET_CYCLES);
      begin
        @(negedge rst_dfi);
        sync_hclk();
        write(RETRY_LIMIT, 32'h2, done_time);
      end
    join
    wait_channel_running();
    wait_settled("write as the channel leaves reset");
    check_limits(2'd2, read_pass_limit, "write as the channel leaves reset");

    // both resets together at their minimum lengths, from random traffic
    for (int trial = 0; trial < 8; trial++) begin
      drive_events = 1'b1;
      write(READ_PASS_LIMIT, 32'(trial), done_time);
      repeat (trial * 3) sync_hclk();
      fork
        channel_reset(CHANNEL_RESET_CYCLES);
        begin
          #($urandom_range(0, 60000) / 1000.0);
          host_reset(HOST_RESET_CYCLES);
        end
      join
      wait_channel_running();
      quiet_events();
      wait_settled("after both resets");
      check_limits(2'd3, 4'd8, "after both resets");
      check_counters("after both resets");
    end

    // saturation: every counter past 65535
    event_percent = 100;
    drive_events = 1'b1;
    repeat (66000) @(posedge clk_fe);
    quiet_events();
    check_counters("saturated");
    drive_events = 1'b1;
    repeat (100) @(posedge clk_fe);
    quiet_events();
    check_counters("still saturated");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
