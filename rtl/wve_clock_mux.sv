module wve_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // the select is static in each mode, so a plain and-or needs no glitch protection
  INVx1_ASAP7_75t_L u_select_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x1_ASAP7_75t_L u_cell (
    .A1(clk1),
    .A2(sel),
    .B1(clk0),
    .B2(sel_n),
    .Y(clk)
  );

endmodule
