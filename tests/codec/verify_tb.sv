`timescale 1ns/1ps

module verify_tb;

  localparam int MAX_VECTORS = 1000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   phase = 2'd0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [35:0]  read_data = '0;
  logic [35:0]  expect_data = '0;
  logic         done;
  logic         pass;
  logic [63:0]  mask;

  wve_verify dut (
    .clk         (clk),
    .rst         (rst),
    .phase       (phase),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .read_data   (read_data),
    .expect_data (expect_data),
    .done        (done),
    .pass        (pass),
    .mask        (mask)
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
  logic [575:0] read_back [MAX_VECTORS];
  logic [575:0] expected [MAX_VECTORS];
  logic         passes [MAX_VECTORS];
  logic [63:0]  masks [MAX_VECTORS];
  int           vector_count = 0;

  task automatic load_vectors(input string path);
    int    handle;
    string text;
    logic [575:0] in_read;
    logic [575:0] in_expected;
    int    out_pass;
    logic [63:0]  out_mask;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      if ($sscanf(text, "%h %h %d %h", in_read, in_expected, out_pass, out_mask) != 4) begin
        $display("FAIL unreadable vector line: %s", text);
        $display("0 passed, 1 failed");
        $finish;
      end
      read_back[vector_count] = in_read;
      expected[vector_count] = in_expected;
      passes[vector_count] = out_pass != 0;
      masks[vector_count] = out_mask;
      vector_count++;
    end
    $fclose(handle);
  endtask

  int     passed = 0;
  int     failed = 0;
  int     corrupt = -1;
  int     expect_index [$];
  longint expect_launch [$];
  int     expect_parity [$];
  int     start_parity;
  int     latency [2] = '{-1, -1};

  task automatic fail(input string text);
    failed++;
    if (failed <= 12)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // the beats come from clk_ck registers: each task step ends a little after a clk_ck edge
  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_DELAY;
  endtask

  task automatic send_line(input int index);
    for (int beat = 0; beat < 16; beat++) begin
      in_valid = 1'b1;
      in_first = beat == 0;
      if (beat == 0)
        start_parity = int'(phase[0]);
      read_data = read_back[index][36 * beat +: 36];
      expect_data = expected[index][36 * beat +: 36];
      if (beat == 15) begin
        expect_index.push_back(index);
        expect_launch.push_back(cycle);
        expect_parity.push_back(start_parity);
      end
      next_cycle();
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    read_data = 'x;
    expect_data = 'x;
  endtask

  task automatic wait_phase(input int wanted);
    while (int'(phase) != wanted)
      next_cycle();
  endtask

  // lines may start in any ck_phase; the random gaps mix the phases
  task automatic run_pass(input int start_phase, input bit random_gaps);
    wait_phase(start_phase);
    for (int index = 0; index < vector_count; index++) begin
      send_line(index);
      if (random_gaps)
        repeat ($urandom_range(0, 10))
          next_cycle();
    end
  endtask

  // outputs are sampled a little before every clk_ck edge; they may change only at the start of ck_phase 1 or 3,
  // and clk_dfi takes them at the edges that begin ck_phase 0 and 2
  logic        previous_done = 1'b0;
  logic        previous_pass;
  logic [63:0] previous_mask;
  int          done_cycles = 0;

  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (!rst) begin
      if (!phase[0] && (done !== previous_done || pass !== previous_pass || mask !== previous_mask))
        fail($sformatf("output changed at the start of ck_phase %0d", phase));
      if (phase[0] && done) begin
        if (expect_index.size() == 0) begin
          fail("done with no line");
        end else begin
          int index;
          int parity;
          int measured;
          logic wanted_pass;
          index = expect_index.pop_front();
          parity = expect_parity.pop_front();
          measured = int'(cycle + 1 - expect_launch.pop_front());
          if (latency[parity] < 0)
            latency[parity] = measured;
          else if (measured != latency[parity])
            fail($sformatf("latency %0d, earlier %0d", measured, latency[parity]));
          wanted_pass = passes[index];
          if (index == corrupt)
            wanted_pass = !wanted_pass;
          if (pass === wanted_pass && mask === masks[index])
            passed++;
          else
            fail($sformatf("vector %0d: pass %b mask %h, expected %b %h", index, pass, mask, wanted_pass,
                           masks[index]));
        end
      end
      if (done)
        done_cycles++;
      else if (previous_done && done_cycles != 2)
        fail($sformatf("done held %0d cycles", done_cycles));
      if (!done)
        done_cycles = 0;
    end
    previous_done = done;
    previous_pass = pass;
    previous_mask = mask;
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/codec_verify.txt";
    void'($value$plusargs("corrupt=%d", corrupt));
    load_vectors(path);
    repeat (6)
      next_cycle();
    rst = 1'b0;
    run_pass(0, 1'b0);
    run_pass(1, 1'b0);
    run_pass(2, 1'b0);
    run_pass(3, 1'b0);
    run_pass(0, 1'b1);
    repeat (20)
      next_cycle();
    if (expect_index.size() != 0)
      fail($sformatf("%0d lines never finished", expect_index.size()));
    for (int parity = 0; parity < 2; parity++)
      if (latency[parity] < 0 || latency[parity] > 8)
        fail($sformatf("last beat to done %0d clk_ck for lines from ck_phase %0d or %0d", latency[parity], parity,
                       parity + 2));
    $display("last beat in to done at clk_dfi %0d clk_ck for lines from ck_phase 0 or 2, %0d from ck_phase 1 or 3",
             latency[0], latency[1]);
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
