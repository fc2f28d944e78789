`timescale 1ns/1ps

// the kit clock mux with a transport delay on the clk_fe or clk_dfi root (+fe_delay_ps, +dfi_delay_ps);
// every other instance, and a delay of 0, is the plain cell
module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  logic value;
  logic late = 1'b0;
  bit   delayed = 0;
  int   delay_ps = 0;

  assign value = (A1 & A2) | (B1 & B2);

  function automatic bit named(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (named(path, "u_fe_mux."))
      void'($value$plusargs("fe_delay_ps=%d", delay_ps));
    if (named(path, "u_dfi_mux."))
      void'($value$plusargs("dfi_delay_ps=%d", delay_ps));
    delayed = delay_ps > 0;
    if (delayed)
      $display("delay: %0d ps at %s", delay_ps, path);
  end

  always @(value)
    late <= #(delay_ps * 1ps) value;

  assign Y = delayed ? late : value;

endmodule
