`timescale 1ns/1ps

module smoke_tb;

  localparam realtime PERIOD_CK = 0.833;
  localparam logic [40:0] GENERATOR = 41'h182ebe91e9b;

  logic         clk_ck = 0;
  logic         hclk = 0;
  logic         clk_pt = 0;
  logic         rst_n = 0;
  logic         phy_sync = 0;
  logic         dfi_init_complete = 0;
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
  logic [35:0]  dfi_rddata_w0 = '0;
  logic [35:0]  dfi_rddata_w1 = '0;
  logic         dfi_rddata_valid_w0 = 0;
  logic         dfi_rddata_valid_w1 = 0;
  logic         fe_wr_valid = 0;
  logic         fe_wr_ready;
  logic [27:0]  fe_wr_addr = '0;
  logic [7:0]   fe_wr_tag = '0;
  logic [23:0]  fe_wr_meta = '0;
  logic [255:0] fe_wr_data = '0;
  logic         fe_wr_last = 0;
  logic         fe_wrsp_valid;
  logic         fe_wrsp_ready = 1;
  logic [7:0]   fe_wrsp_tag;
  logic         fe_wrsp_fail;
  logic         fe_rd_valid = 0;
  logic         fe_rd_ready;
  logic [27:0]  fe_rd_addr = '0;
  logic [7:0]   fe_rd_tag = '0;
  logic         fe_rdata_valid;
  logic         fe_rdata_ready = 1;
  logic [255:0] fe_rdata_data;
  logic         fe_rdata_last;
  logic [7:0]   fe_rdata_tag;
  logic [23:0]  fe_rdata_meta;
  logic [1:0]   fe_rdata_status;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [287:0] pt_out;
  logic [15:0]  scan_out;

  always #(PERIOD_CK / 2) clk_ck = ~clk_ck;
  always #1.25 hclk = ~hclk;
  always #0.41 clk_pt = ~clk_pt;

  anthem_wve dut (
    .clk_ck (clk_ck), .rst_n (rst_n), .phy_sync (phy_sync), .scan_mode (1'b0), .scan_en (1'b0),
    .scan_in ('0), .scan_out (scan_out),
    .dfi_init_complete (dfi_init_complete), .dfi_cs_n_p0 (dfi_cs_n_p0), .dfi_we_n_p0 (dfi_we_n_p0),
    .dfi_address_p0 (dfi_address_p0), .dfi_wrdata_en_p0 (dfi_wrdata_en_p0), .dfi_wrdata_en_p1 (dfi_wrdata_en_p1),
    .dfi_wrdata_p0 (dfi_wrdata_p0), .dfi_wrdata_p1 (dfi_wrdata_p1), .dfi_wrdata_mask_p0 (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1 (dfi_wrdata_mask_p1), .dfi_rddata_en_p0 (dfi_rddata_en_p0), .dfi_rddata_en_p1 (dfi_rddata_en_p1),
    .dfi_rddata_w0 (dfi_rddata_w0), .dfi_rddata_w1 (dfi_rddata_w1), .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .fe_wr_valid (fe_wr_valid), .fe_wr_ready (fe_wr_ready), .fe_wr_addr (fe_wr_addr), .fe_wr_tag (fe_wr_tag),
    .fe_wr_meta (fe_wr_meta), .fe_wr_data (fe_wr_data), .fe_wr_last (fe_wr_last),
    .fe_wrsp_valid (fe_wrsp_valid), .fe_wrsp_ready (fe_wrsp_ready), .fe_wrsp_tag (fe_wrsp_tag), .fe_wrsp_fail (fe_wrsp_fail),
    .fe_rd_valid (fe_rd_valid), .fe_rd_ready (fe_rd_ready), .fe_rd_addr (fe_rd_addr), .fe_rd_tag (fe_rd_tag),
    .fe_rdata_valid (fe_rdata_valid), .fe_rdata_ready (fe_rdata_ready), .fe_rdata_data (fe_rdata_data),
    .fe_rdata_last (fe_rdata_last), .fe_rdata_tag (fe_rdata_tag), .fe_rdata_meta (fe_rdata_meta),
    .fe_rdata_status (fe_rdata_status),
    .hclk (hclk), .ahb_hresetn (1'b0), .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_htrans ('0), .ahb_hwrite (1'b0),
    .ahb_hsize ('0), .ahb_hwdata ('0), .ahb_hready (1'b1), .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp),
    .clk_pt (clk_pt), .pt_in ('0), .pt_out (pt_out)
  );

  wire clk_dfi = dut.clk_dfi;
  wire clk_fe = dut.clk_fe;

  int failures = 0;
  bit verbose = 0;

  initial verbose = $test$plusargs("verbose");

  task automatic fail(string text);
    failures++;
    $display("SMOKE FAIL: %s", text);
  endtask

  function automatic logic [575:0] encode(logic [511:0] data, logic [23:0] meta);
    logic [535:0] message;
    logic [39:0] remainder;
    logic feedback;
    message = {meta, data};
    remainder = '0;
    for (int i = 0; i < 536; i++) begin
      feedback = remainder[39] ^ message[i];
      remainder = {remainder[38:0], 1'b0} ^ (feedback ? GENERATOR[39:0] : 40'b0);
    end
    encode[535:0] = message;
    for (int p = 0; p < 40; p++)
      encode[536 + p] = remainder[39 - p];
  endfunction

  // dfi responder: fixed latencies, a stuck error pattern on chosen write attempts
  logic [575:0] memory [logic [27:0]];
  logic [575:0] write_error [logic [27:0]][int];
  int           attempts [logic [27:0]];
  int           dfi_cycle = 0;
  int           write_commands = 0;
  int           read_commands = 0;
  int           last_command_cycle = -100;
  logic [63:0]  last_write_mask;
  int           last_read_command_ck;
  int           last_read_data_cycle;
  longint       cycle_ck = 0;

  typedef struct {
    int          cycle;
    logic [27:0] line;
    logic        write;
  } command_t;

  command_t commands [$];
  logic [575:0] burst;
  logic [63:0]  burst_mask;

  always @(posedge clk_ck) cycle_ck <= cycle_ck + 1;

  // outputs are unknown until the first reset has reached the dfi domain
  bit powered = 0;
  always @(posedge clk_dfi)
    if (dut.rst_dfi === 1'b1)
      powered <= 1;

  always @(posedge clk_dfi) begin
    dfi_cycle <= dfi_cycle + 1;
    if (!dfi_cs_n_p0 && powered) begin
      command_t c;
      c.cycle = dfi_cycle;
      c.line = dfi_address_p0;
      c.write = !dfi_we_n_p0;
      if (!dfi_init_complete)
        fail("command before init_complete");
      commands.push_back(c);
      if (verbose) $display("%t dfi cycle %0d: %s %07h", $realtime, dfi_cycle, c.write ? "write" : "read", c.line);
      if (c.write)
        write_commands++;
      else begin
        read_commands++;
        last_read_command_ck = int'(cycle_ck);
      end
    end
  end

  // write data capture and read data drive, relative to each command
  always @(posedge clk_dfi) begin
    dfi_rddata_valid_w0 <= 0;
    dfi_rddata_valid_w1 <= 0;
    foreach (commands[i]) begin
      int k;
      k = dfi_cycle - commands[i].cycle;
      if (commands[i].write && k >= 7 && k <= 14) begin
        if (!dfi_wrdata_en_p0 || !dfi_wrdata_en_p1)
          fail($sformatf("write data enable missing in beat %0d", k - 7));
        burst[72 * (k - 7) +: 72] = {dfi_wrdata_p1, dfi_wrdata_p0};
        burst_mask[8 * (k - 7) +: 8] = {dfi_wrdata_mask_p1, dfi_wrdata_mask_p0};
        if (k == 14) begin
          logic [575:0] stored;
          logic [575:0] error;
          int attempt;
          attempt = attempts.exists(commands[i].line) ? attempts[commands[i].line] : 0;
          stored = memory.exists(commands[i].line) ? memory[commands[i].line] : '0;
          error = write_error.exists(commands[i].line) && write_error[commands[i].line].exists(attempt)
                ? write_error[commands[i].line][attempt] : '0;
          for (int g = 0; g < 64; g++)
            if (!burst_mask[g])
              stored[9 * g +: 9] = burst[9 * g +: 9] ^ error[9 * g +: 9];
          memory[commands[i].line] = stored;
          attempts[commands[i].line] = attempt + 1;
          last_write_mask = burst_mask;
        end
      end
      if (!commands[i].write && k >= 9 && k <= 16) begin
        logic [575:0] line;
        line = memory.exists(commands[i].line) ? memory[commands[i].line] : '0;
        dfi_rddata_w0 <= line[72 * (k - 9) +: 36];
        dfi_rddata_w1 <= line[72 * (k - 9) + 36 +: 36];
        dfi_rddata_valid_w0 <= 1;
        dfi_rddata_valid_w1 <= 1;
        if (k == 16)
          last_read_data_cycle = dfi_cycle + 1;
      end
    end
    while (commands.size() > 0 && dfi_cycle - commands[0].cycle > 20)
      void'(commands.pop_front());
  end

  // rddata_en must match the data cycles
  always @(posedge clk_dfi) begin
    if (dfi_rddata_en_p0 !== dfi_rddata_valid_w0 && dfi_init_complete)
      fail($sformatf("dfi cycle %0d: rddata_en %b, device data valid %b", dfi_cycle, dfi_rddata_en_p0, dfi_rddata_valid_w0));
  end

  // host
  task automatic write_line(logic [27:0] line, logic [7:0] tag, logic [511:0] data, logic [23:0] meta);
    @(negedge clk_fe);
    fe_wr_valid = 1;
    fe_wr_addr = line;
    fe_wr_tag = tag;
    fe_wr_meta = meta;
    fe_wr_data = data[255:0];
    fe_wr_last = 0;
    do @(posedge clk_fe); while (!fe_wr_ready);
    @(negedge clk_fe);
    fe_wr_data = data[511:256];
    fe_wr_last = 1;
    do @(posedge clk_fe); while (!fe_wr_ready);
    @(negedge clk_fe);
    fe_wr_valid = 0;
  endtask

  task automatic wait_response(logic [7:0] tag, logic fail_expected);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fe);
      waited++;
    end while (!(fe_wrsp_valid && fe_wrsp_ready) && waited < 2000);
    if (waited >= 2000)
      fail("no write response");
    else if (fe_wrsp_tag !== tag || fe_wrsp_fail !== fail_expected)
      fail($sformatf("write response tag %02h fail %b, expected %02h %b", fe_wrsp_tag, fe_wrsp_fail, tag, fail_expected));
  endtask

  task automatic read_line(logic [27:0] line, logic [7:0] tag, logic [575:0] expected, logic [1:0] status);
    int waited;
    int command_ck;
    @(negedge clk_fe);
    fe_rd_valid = 1;
    fe_rd_addr = line;
    fe_rd_tag = tag;
    do @(posedge clk_fe); while (!fe_rd_ready);
    @(negedge clk_fe);
    fe_rd_valid = 0;
    waited = 0;
    do begin
      @(posedge clk_fe);
      waited++;
    end while (!fe_rdata_valid && waited < 2000);
    $display("read command to first read data beat: %0d clk_ck", int'(cycle_ck) - last_read_command_ck);
    for (int b = 0; b < 2; b++) begin
      if (!fe_rdata_valid)
        fail("read data beat missing");
      if (fe_rdata_data !== expected[256 * b +: 256] || fe_rdata_tag !== tag || fe_rdata_last !== 1'(b)
          || fe_rdata_meta !== expected[535:512] || fe_rdata_status !== status)
        fail($sformatf("read beat %0d of line %07h differs (tag %02h status %b)", b, line, fe_rdata_tag, fe_rdata_status));
      if (b == 0)
        @(posedge clk_fe);
    end
  endtask

  // verify turnaround: the clk_dfi edge taking the last verify beat to the captured decision
  int decision_ck;
  always @(posedge clk_ck)
    if (dut.u_sched.verified)
      decision_ck = int'(cycle_ck);

  // throughput: completions of write responses and read lines, in clk_ck
  longint completions [$];

  always @(posedge clk_fe) begin
    if (fe_wrsp_valid && fe_wrsp_ready)
      completions.push_back(cycle_ck);
    if (fe_rdata_valid && fe_rdata_ready && fe_rdata_last)
      completions.push_back(cycle_ck);
  end

  int writes_sent = 0;
  int reads_sent = 0;

  task automatic write_stream(int count, int fail_every);
    for (int i = 0; i < count; i++) begin
      logic [511:0] line_data;
      logic [27:0] line;
      for (int j = 0; j < 16; j++)
        line_data[32 * j +: 32] = $urandom();
      line = 28'($urandom_range(4095, 0)) << 4;
      if (fail_every != 0 && i % fail_every == fail_every / 2) begin
        logic [575:0] failing;
        failing = '0;
        failing[9 * $urandom_range(63, 0) + 3] = 1;
        failing[9 * $urandom_range(63, 0) + 5] = 1;
        write_error[line][attempts.exists(line) ? attempts[line] : 0] = failing;
      end
      while (reads_sent < 2 * writes_sent - 4)
        @(negedge clk_fe);
      write_line(line, 8'(i), line_data, 24'(i));
      writes_sent++;
    end
  endtask

  task automatic read_stream(int count, bit paced);
    for (int i = 0; i < count; i++) begin
      while (paced && reads_sent > 2 * writes_sent + 4)
        @(negedge clk_fe);
      @(negedge clk_fe);
      fe_rd_valid = 1;
      fe_rd_addr = 28'($urandom_range(4095, 0)) << 4;
      fe_rd_tag = 8'(i);
      do @(posedge clk_fe); while (!fe_rd_ready);
      reads_sent++;
      #0.1;
      fe_rd_valid = 0;
    end
  endtask

  function automatic real cycles_per_line(int skip);
    if (completions.size() < 2 * skip + 2)
      return -1.0;
    return real'(completions[completions.size() - 1 - skip] - completions[skip])
         / real'(completions.size() - 1 - 2 * skip);
  endfunction

  task automatic wait_quiet();
    int count;
    do begin
      count = completions.size();
      repeat (200) @(negedge clk_fe);
    end while (completions.size() != count);
  endtask

  task automatic throughput();
    real figure;
    completions.delete();
    read_stream(600, 0);
    wait_quiet();
    figure = cycles_per_line(100);
    $display("sustained reads: %0.2f clk_ck per line", figure);
    if (figure < 0 || figure > 16.05)
      fail("sustained reads slower than one line per 16 clk_ck");
    completions.delete();
    writes_sent = 0;
    reads_sent = 0;
    fork
      write_stream(300, 100);
      read_stream(600, 1);
    join
    wait_quiet();
    figure = cycles_per_line(100);
    $display("2:1 mix with 1%% rewrites: %0.2f clk_ck per line", figure);
    if (figure < 0 || figure > 25.0)
      fail("2:1 mix slower than one line per 25 clk_ck");
  endtask

  logic [511:0] data;
  logic [23:0]  meta;
  logic [575:0] codeword;
  logic [575:0] error;

  initial begin
    repeat (70) @(negedge clk_ck);
    phy_sync = 1;
    @(negedge clk_ck);
    phy_sync = 0;
    repeat (40) @(negedge clk_ck);
    rst_n = 1;
    repeat (100) @(negedge clk_ck);
    dfi_init_complete = 1;
    repeat (20) @(negedge clk_ck);

    // one write, its verify and response, then a read
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom();
    meta = 24'h5a5a17;
    codeword = encode(data, meta);
    write_line(28'h0123456, 8'h11, data, meta);
    wait_response(8'h11, 0);
    if (write_commands != 1 || read_commands != 1)
      fail($sformatf("%0d write and %0d read commands for one write", write_commands, read_commands));
    if (memory[28'h0123456] !== codeword)
      fail("stored line is not the codeword");
    if (last_write_mask !== '0)
      fail("first write mask is not zero");
    $display("verify turnaround: %0d clk_ck from the edge taking the last beat to the decision register",
             decision_ck - (last_read_command_ck + 2 * 17));
    read_line(28'h0123456, 8'h21, codeword, 2'b00);

    // a rewrite: two bits in groups 5 and 40 fail on the first attempt
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom();
    meta = 24'h00c0de;
    codeword = encode(data, meta);
    error = '0;
    error[9 * 5 + 2] = 1;
    error[9 * 40 + 7] = 1;
    write_error[28'h0000777][0] = error;
    write_commands = 0;
    read_commands = 0;
    write_line(28'h0000777, 8'h12, data, meta);
    wait_response(8'h12, 0);
    if (write_commands != 2 || read_commands != 2)
      fail($sformatf("%0d write and %0d read commands for one rewrite", write_commands, read_commands));
    if (last_write_mask !== ~((64'b1 << 5) | (64'b1 << 40)))
      fail($sformatf("rewrite mask %016h", last_write_mask));
    if (memory[28'h0000777] !== codeword)
      fail("rewritten line is not the codeword");
    read_line(28'h0000777, 8'h22, codeword, 2'b00);

    // failing twice with different groups: groups 3, 17 and 60 first, then group 17 alone
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = $urandom();
    meta = 24'h0bad01;
    codeword = encode(data, meta);
    error = '0;
    error[9 * 3 + 1] = 1;
    error[9 * 3 + 4] = 1;
    error[9 * 17] = 1;
    error[9 * 17 + 8] = 1;
    error[9 * 60 + 2] = 1;
    error[9 * 60 + 3] = 1;
    write_error[28'h0000999][0] = error;
    error = '0;
    error[9 * 17 + 1] = 1;
    error[9 * 17 + 5] = 1;
    error[9 * 17 + 6] = 1;
    write_error[28'h0000999][1] = error;
    write_commands = 0;
    read_commands = 0;
    write_line(28'h0000999, 8'h13, data, meta);
    wait_response(8'h13, 0);
    if (write_commands != 3 || read_commands != 3)
      fail($sformatf("%0d write and %0d read commands for a write failing twice", write_commands, read_commands));
    if (last_write_mask !== ~(64'b1 << 17))
      fail($sformatf("second rewrite mask %016h", last_write_mask));
    if (memory[28'h0000999] !== codeword)
      fail("line failing twice is not the codeword");

    // a read of a line never written is the all-zero codeword
    read_line(28'h7654321, 8'h23, '0, 2'b00);

    if ($test$plusargs("throughput"))
      throughput();

    repeat (50) @(negedge clk_fe);
    if (failures == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL %0d", failures);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("SMOKE FAIL %0d", failures);
    $finish;
  end

endmodule
