module wve_decoder #(
  parameter int CHIEN_POSITIONS = 36
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    phase,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic [35:0]   in_data,
  output logic          out_valid,
  output logic [1:0]    out_quarter,
  output logic [143:0]  out_data,
  output logic [1:0]    out_status
);

  logic                        syndrome_done;
  logic [3:0][9:0]             syndrome;
  logic                        kes_done;
  logic [4:0][9:0]             locator;
  logic [2:0]                  degree;
  logic                        clean;
  logic                        flags_valid;
  logic                        flags_first;
  logic [CHIEN_POSITIONS-1:0]  flags;
  logic                        line_done;
  logic [2:0]                  root_count;
  logic [2:0]                  line_degree;
  logic                        line_clean;

  wve_syndrome u_syndrome (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_data  (in_data),
    .done     (syndrome_done),
    .syndrome (syndrome)
  );

  wve_kes u_kes (
    .clk      (clk),
    .rst      (rst),
    .start    (syndrome_done),
    .syndrome (syndrome),
    .done     (kes_done),
    .locator  (locator),
    .degree   (degree),
    .clean    (clean)
  );

  wve_chien #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_chien (
    .clk         (clk),
    .rst         (rst),
    .start       (kes_done),
    .locator     (locator),
    .degree      (degree),
    .clean       (clean),
    .flags_valid (flags_valid),
    .flags_first (flags_first),
    .flags       (flags),
    .done        (line_done),
    .root_count  (root_count),
    .line_degree (line_degree),
    .line_clean  (line_clean)
  );

  wve_correct #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) u_correct (
    .clk         (clk),
    .rst         (rst),
    .phase       (phase),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .flags_valid (flags_valid),
    .flags_first (flags_first),
    .flags       (flags),
    .line_done   (line_done),
    .root_count  (root_count),
    .line_degree (line_degree),
    .line_clean  (line_clean),
    .out_valid   (out_valid),
    .out_quarter (out_quarter),
    .out_data    (out_data),
    .out_status  (out_status)
  );

endmodule
