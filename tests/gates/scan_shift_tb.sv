`timescale 1ns / 1ps

module scan_shift_tb;

  logic clk_ck = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
  int cycles;
  int log;

  // shift mode, with the asynchronous clocks and the resets held quiet
  anthem_wve dut (
    .clk_ck(clk_ck),
    .rst_n(1'b1),
    .phy_sync(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hclk(1'b0),
    .ahb_hresetn(1'b1),
    .clk_pt(1'b0)
  );

  // 200 MHz shift, scan_in changed while the clock is low and scan_out read after the falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    log = $fopen("scan_shift.trace", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[40:25];
      #2.5;
      clk_ck = 1'b1;
      #2.5;
      clk_ck = 1'b0;
      #0.1;
      $fwrite(log, "%0d %04h %04h\n", cycle, scan_in, scan_out);
    end
    $fwrite(log, "done %0d\n", cycles);
    $fclose(log);
    $finish;
  end

endmodule
