module wve_clkgen (
  input  logic clk_ck,
  input  logic rst_n,
  input  logic phy_sync,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic hclk,
  input  logic clk_pt,
  output logic clk_dfi,
  output logic clk_fe,
  output logic hclk_root,
  output logic clk_pt_root,
  output logic rst_ck,
  output logic rst_dfi,
  output logic rst_fe,
  output logic chan_stop,
  output logic [1:0] ck_phase,
  output logic dfi_phase
);

  logic phy_sync_pin;
  logic restart;
  logic dfi_div;
  logic fe_div;
  logic dfi_next;
  logic fe_next;
  logic dfi_phase_next;
  logic request;
  logic [8:1] request_delay;
  logic stop_slow;

  // phy_sync at the pin
  always_ff @(posedge clk_ck) begin
    phy_sync_pin <= phy_sync;
  end

  // dividers, (fe, dfi) runs 11 10 01 00
  assign restart = phy_sync_pin & rst_ck;
  assign dfi_next = ~dfi_div;
  assign fe_next = fe_div ^ ~dfi_div;

  // the restart is the else branch so that a four-state simulation also
  // leaves the unknown power-up state of the dividers at a phy_sync pulse
  always_ff @(posedge clk_ck) begin
    if (!restart) begin
      dfi_div <= dfi_next;
      fe_div <= fe_next;
      ck_phase <= {~fe_next, ~dfi_next};
    end else begin
      dfi_div <= 1'b0;
      fe_div <= 1'b0;
      ck_phase <= 2'd3;
    end
  end

  // clock roots
  wve_clock_mux u_dfi_mux (
    .clk0(dfi_div),
    .clk1(clk_ck),
    .sel(scan_mode),
    .clk(clk_dfi)
  );

  wve_clock_mux u_fe_mux (
    .clk0(fe_div),
    .clk1(clk_ck),
    .sel(scan_mode),
    .clk(clk_fe)
  );

  wve_clock_mux u_hclk_mux (
    .clk0(hclk),
    .clk1(clk_ck),
    .sel(scan_mode),
    .clk(hclk_root)
  );

  wve_clock_mux u_pt_mux (
    .clk0(clk_pt),
    .clk1(clk_ck),
    .sel(scan_mode),
    .clk(clk_pt_root)
  );

  // clk_dfi phase
  // dfi_phase_next changes only on falling edges of clk_dfi. Simulation
  // raises the divided clocks one delta after clk_ck, so a clk_ck register
  // that changed on a rising edge of clk_dfi would be sampled new there,
  // while the balanced tree in silicon samples it old.
  always_ff @(posedge clk_ck) begin
    dfi_phase_next <= ~ck_phase[1];
  end

  always_ff @(posedge clk_dfi) begin
    dfi_phase <= dfi_phase_next;
  end

  // reset request
  wve_sync u_reset_sync (
    .clk(clk_fe),
    .rst(1'b0),
    .d(~rst_n),
    .q(request)
  );

  // reset sequence
  // rst_dfi and rst_ck follow chan_stop by eight clk_fe cycles, so that a
  // write burst already at the port ends before its registers clear
  always_ff @(posedge clk_fe) begin
    request_delay <= {request_delay[7:1], request};
    chan_stop <= request | request_delay[1] | request_delay[2];
    rst_fe <= request_delay[1];
    stop_slow <= request & request_delay[8];
  end

  // rst_dfi and rst_ck take stop_slow only at edges that clk_fe does not
  // share. A restart moves ck_phase with the dividers, and dfi_phase is
  // right again one clk_dfi cycle later, both while stop_slow holds 1.
  always_ff @(posedge clk_dfi) begin
    if (!dfi_phase) begin
      rst_dfi <= stop_slow;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (ck_phase == 2'd0) begin
      rst_ck <= stop_slow;
    end
  end

endmodule
