`timescale 1ns/1ps

module wve_passthru_tb;

  logic clk = 1'b0;
  logic [287:0] pt_in = '0;
  logic [287:0] pt_out;
  logic [287:0] sent [$];
  int passed = 0;
  int failed = 0;

  wve_passthru dut (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  always #0.409 clk = ~clk;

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

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // the word driven before each edge must appear exactly two edges later
  initial begin
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk);
      #0.1;
      if (sent.size() == 2) begin
        check(pt_out === sent[0], $sformatf("cycle %0d: output is not the input of two cycles earlier", cycle));
        check(pt_out !== sent[1] || sent[0] === sent[1], "output one cycle early");
        void'(sent.pop_front());
      end
      pt_in = (cycle % 7 == 3) ? ~sent[$] : random_word();
      sent.push_back(pt_in);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
