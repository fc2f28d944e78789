module wve_passthru (
  input  logic clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic [287:0] south_stage;

  always_ff @(posedge clk) begin
    south_stage <= pt_in;
    pt_out <= south_stage;
  end

endmodule
