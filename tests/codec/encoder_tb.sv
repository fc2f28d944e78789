`timescale 1ns/1ps

module encoder_tb;

  localparam int MAX_VECTORS = 1000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   phase = 2'd0;
  logic         start = 1'b0;
  logic [535:0] message = '0;
  logic [5:0]   slot = '0;
  logic         done;
  logic [39:0]  parity;
  logic [5:0]   done_slot;

  wve_encoder dut (
    .clk       (clk),
    .rst       (rst),
    .phase     (phase),
    .scan_en   (1'b0),
    .start     (start),
    .message   (message),
    .slot      (slot),
    .done      (done),
    .parity    (parity),
    .done_slot (done_slot)
  );

  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime SAMPLE_DELAY = 0.733;

  always #0.4165 clk = !clk;

  always @(posedge clk)
    phase <= phase + 2'd1;

  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // vectors
  logic [535:0] messages [MAX_VECTORS];
  logic [39:0]  parities [MAX_VECTORS];
  int           vector_count = 0;

  task automatic load_vectors(input string path);
    int    handle;
    string text;
    logic [535:0] in_message;
    logic [39:0]  out_parity;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      if ($sscanf(text, "%h %h", in_message, out_parity) != 2) begin
        $display("FAIL unreadable vector line: %s", text);
        $display("0 passed, 1 failed");
        $finish;
      end
      messages[vector_count] = in_message;
      parities[vector_count] = out_parity;
      vector_count++;
    end
    $fclose(handle);
  endtask

  int     passed = 0;
  int     failed = 0;
  int     corrupt = -1;
  int     expect_index [$];
  longint expect_launch [$];
  int     latency = -1;

  task automatic fail(input string text);
    failed++;
    if (failed <= 12)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // start, message and slot are clk_fe registers: they change a little after the edge that begins ck_phase 0
  task automatic wait_fe_edge();
    do begin
      @(posedge clk);
      #DRIVE_DELAY;
    end while (phase != 2'd0);
  endtask

  task automatic send(input int index, input int gap);
    wait_fe_edge();
    start = 1'b1;
    message = messages[index];
    slot = 6'(index);
    expect_index.push_back(index);
    expect_launch.push_back(cycle);
    wait_fe_edge();
    start = 1'b0;
    message = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    slot = 6'($urandom);
    for (int i = 1; i < gap; i++)
      wait_fe_edge();
  endtask

  // outputs are sampled a little before every clk_ck edge; they may change only at the start of ck_phase 1, and
  // clk_fe takes them at the edges that begin ck_phase 0
  logic        previous_done = 1'b0;
  logic [39:0] previous_parity;
  logic [5:0]  previous_slot;

  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (!rst) begin
      if (phase != 2'd1 && (done !== previous_done || parity !== previous_parity || done_slot !== previous_slot))
        fail($sformatf("output changed at the start of ck_phase %0d", phase));
      if (phase == 2'd3 && done) begin
        if (expect_index.size() == 0) begin
          fail("done with no start");
        end else begin
          int index;
          int measured;
          logic [39:0] wanted;
          index = expect_index.pop_front();
          measured = int'(cycle + 1 - expect_launch.pop_front());
          if (latency < 0)
            latency = measured;
          else if (measured != latency)
            fail($sformatf("latency %0d, earlier %0d", measured, latency));
          wanted = parities[index];
          if (index == corrupt)
            wanted[3] = !wanted[3];
          if (parity === wanted && done_slot === 6'(index))
            passed++;
          else
            fail($sformatf("vector %0d: parity %h, expected %h, slot %0d", index, parity, wanted, done_slot));
        end
      end
    end
    previous_done = done;
    previous_parity = parity;
    previous_slot = done_slot;
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/codec_encoder.txt";
    void'($value$plusargs("corrupt=%d", corrupt));
    load_vectors(path);
    repeat (6)
      @(posedge clk);
    #DRIVE_DELAY;
    rst = 1'b0;
    for (int index = 0; index < vector_count; index++)
      send(index, 2);
    for (int index = 0; index < vector_count; index++)
      send(index, 2 + $urandom_range(0, 3));
    repeat (40)
      @(posedge clk);
    if (expect_index.size() != 0)
      fail($sformatf("%0d starts never completed", expect_index.size()));
    if (latency > 12)
      fail($sformatf("latency %0d clk_ck is over three clk_fe cycles", latency));
    $display("start to done at clk_fe %0d clk_ck", latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
