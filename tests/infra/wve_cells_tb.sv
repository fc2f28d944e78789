`timescale 1ns/1ps

module wve_cells_tb;

  logic clk = 1'b0;
  logic other = 1'b0;
  logic sel = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic sync_rst = 1'b1;
  logic sync_d = 1'b0;
  logic mux_out;
  logic gclk;
  logic sync_q;
  int gated_edges = 0;
  int passed = 0;
  int failed = 0;

  wve_clock_mux u_mux (
    .clk0(other),
    .clk1(clk),
    .sel(sel),
    .clk(mux_out)
  );

  wve_clock_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  wve_sync u_sync (
    .clk(clk),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync_q)
  );

  always #0.5 clk = ~clk;
  always #1.3 other = ~other;

  always @(posedge gclk) begin
    gated_edges++;
  end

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

  initial begin
    // mux follows its select
    for (int sample = 0; sample < 200; sample++) begin
      #0.071;
      if (sample == 100) begin
        sel = 1'b1;
        #0.003;
      end
      check(mux_out === (sel ? clk : other), "mux output");
    end

    // gate: enable taken while clk is low, test enable forces it open
    @(negedge clk);
    en = 1'b1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #0.1;
    check(gated_edges == 10, $sformatf("%0d gated edges with en", gated_edges));
    en = 1'b0;
    #0.1;
    check(gclk === 1'b1, "gated clock high phase not cut by a change of en");
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #0.1;
    check(gated_edges == 0, $sformatf("%0d gated edges without en", gated_edges));
    check(gclk === 1'b0, "gated clock stays low without en");
    test_en = 1'b1;
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #0.1;
    check(gated_edges == 10, $sformatf("%0d gated edges with test_en", gated_edges));
    test_en = 1'b0;

    // synchronizer: two edges of latency, reset to 0
    @(negedge clk);
    sync_rst = 1'b0;
    sync_d = 1'b1;
    @(posedge clk);
    #0.1;
    check(sync_q === 1'b0, "synchronizer output after one edge");
    @(posedge clk);
    #0.1;
    check(sync_q === 1'b1, "synchronizer output after two edges");
    sync_rst = 1'b1;
    @(posedge clk);
    #0.1;
    check(sync_q === 1'b0, "synchronizer reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
