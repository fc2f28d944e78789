module wve_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = en || test_en;

  assign gclk = clk && enable_latched;

endmodule
