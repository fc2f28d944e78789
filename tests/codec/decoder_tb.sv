`timescale 1ns/1ps

module decoder_tb;

  parameter int CHIEN_POSITIONS = 36;

  localparam int WINDOWS = (576 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int RAW_SPACING = WINDOWS > 16 ? WINDOWS : 16;
  localparam int SPACING = RAW_SPACING + RAW_SPACING % 2;
  localparam int MAX_VECTORS = 1000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   phase = 2'd0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [35:0]  in_data = '0;
  logic         out_valid;
  logic [1:0]   out_quarter;
  logic [143:0] out_data;
  logic [1:0]   out_status;

  wve_decoder #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .phase       (phase),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_quarter (out_quarter),
    .out_data    (out_data),
    .out_status  (out_status)
  );

  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime SAMPLE_DELAY = 0.733;

  always #0.4165 clk = !clk;

  always @(posedge clk)
    phase <= phase + 2'd1;

  // vectors
  logic [575:0] received [MAX_VECTORS];
  logic [575:0] corrected [MAX_VECTORS];
  int           status [MAX_VECTORS];
  int           errors [MAX_VECTORS];
  int           vector_count = 0;

  task automatic load_vectors(input string path);
    int    handle;
    string text;
    logic [575:0] in_line;
    logic [575:0] out_line;
    int    line_status;
    int    line_errors;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      if ($sscanf(text, "%h %h %d %d", in_line, out_line, line_status, line_errors) != 4) begin
        $display("FAIL unreadable vector line: %s", text);
        $display("0 passed, 1 failed");
        $finish;
      end
      received[vector_count] = in_line;
      corrected[vector_count] = out_line;
      status[vector_count] = line_status;
      errors[vector_count] = line_errors;
      vector_count++;
    end
    $fclose(handle);
  endtask

  // expected lines in output order
  int           expect_index [$];
  longint       expect_launch [$];
  int           expect_phase [$];
  int           passed = 0;
  int           failed = 0;
  longint       cycle = 0;
  int           latency [4];
  int           corrupt = -1;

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
      if (beat == 0) begin
        expect_index.push_back(index);
        expect_launch.push_back(cycle);
        expect_phase.push_back(int'(phase));
      end
      in_valid = 1'b1;
      in_first = beat == 0;
      in_data = received[index][36 * beat +: 36];
      next_cycle();
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 'x;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      next_cycle();
  endtask

  task automatic wait_phase(input int wanted);
    while (int'(phase) != wanted)
      next_cycle();
  endtask

  // run: back to back from ck_phase 0, back to back from ck_phase 2, then random even gaps
  task automatic run_pass(input int start_phase, input bit random_gaps);
    wait_phase(start_phase);
    for (int index = 0; index < vector_count; index++) begin
      send_line(index);
      if (random_gaps)
        idle(SPACING - 16 + 2 * $urandom_range(0, 6));
      else
        idle(SPACING - 16);
    end
  endtask

  always @(posedge clk)
    cycle++;

  // outputs are sampled a little before every clk_ck edge; they may change only at the start of ck_phase 1, and
  // clk_fe takes them at the edges that begin ck_phase 0
  logic         previous_valid = 1'b0;
  logic [1:0]   previous_quarter;
  logic [143:0] previous_data;
  logic [1:0]   previous_status;
  int           quarters_seen = 0;
  logic [575:0] assembled;
  logic [1:0]   line_status;

  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (!rst) begin
      if (phase != 2'd1 && (out_valid !== previous_valid || out_quarter !== previous_quarter ||
                            out_data !== previous_data || out_status !== previous_status))
        fail($sformatf("output changed at the start of ck_phase %0d", phase));
      if (phase == 2'd3 && out_valid) begin
        if (out_quarter !== 2'(quarters_seen))
          fail($sformatf("quarter %0d where %0d was due", out_quarter, quarters_seen));
        if (quarters_seen == 0) begin
          if (expect_index.size() == 0) begin
            fail("line out with none sent");
          end else begin
            int measured;
            measured = int'(cycle + 1 - expect_launch[0]);
            if (latency[expect_phase[0]] < 0)
              latency[expect_phase[0]] = measured;
            else if (latency[expect_phase[0]] != measured)
              fail($sformatf("latency %0d, earlier %0d", measured, latency[expect_phase[0]]));
          end
          line_status = out_status;
        end else if (out_status !== line_status) begin
          fail("status changed within a line");
        end
        assembled[144 * quarters_seen +: 144] = out_data;
        quarters_seen++;
        if (quarters_seen == 4) begin
          quarters_seen = 0;
          if (expect_index.size() != 0) begin
            int index;
            logic [575:0] wanted;
            index = expect_index.pop_front();
            void'(expect_launch.pop_front());
            void'(expect_phase.pop_front());
            wanted = corrected[index];
            if (index == corrupt)
              wanted[7] = !wanted[7];
            if (assembled === wanted && int'(line_status) == status[index]) begin
              passed++;
            end else begin
              fail($sformatf("vector %0d (%0d errors): status %0d, expected %0d, data %s", index,
                   errors[index], line_status, status[index], assembled === wanted ? "right" : "wrong"));
            end
          end
        end
      end else if (phase == 2'd3 && quarters_seen != 0) begin
        fail("line stopped after a partial output");
        quarters_seen = 0;
      end
    end
    previous_valid = out_valid;
    previous_quarter = out_quarter;
    previous_data = out_data;
    previous_status = out_status;
  end

  initial begin
    string path;
    for (int p = 0; p < 4; p++)
      latency[p] = -1;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/codec_decoder.txt";
    void'($value$plusargs("corrupt=%d", corrupt));
    load_vectors(path);
    idle(6);
    rst = 1'b0;
    idle(3);
    run_pass(0, 1'b0);
    run_pass(2, 1'b0);
    run_pass(0, 1'b1);
    idle(120);
    if (expect_index.size() != 0)
      fail($sformatf("%0d lines never came out", expect_index.size()));
    if (latency[0] < 0 || latency[2] < 0)
      fail("a start phase was not measured");
    $display("CHIEN_POSITIONS %0d: first beat in to first quarter at clk_fe %0d clk_ck from ck_phase 0, %0d from ck_phase 2",
             CHIEN_POSITIONS, latency[0], latency[2]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
