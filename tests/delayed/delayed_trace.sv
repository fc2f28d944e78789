`timescale 1ns/1ps

module delayed_trace;

  int      fe_delay_ps = 0;
  int      dfi_delay_ps = 0;
  realtime fe_edge = 0;
  realtime dfi_edge = 0;

  initial begin
    void'($value$plusargs("fe_delay_ps=%d", fe_delay_ps));
    void'($value$plusargs("dfi_delay_ps=%d", dfi_delay_ps));
  end

  // the divider outputs rise at the clk_ck edge, ahead of the mux cells' delays
  always @(posedge anthem_wve_tb.dut.u_clkgen.fe_div)
    fe_edge = $realtime;

  always @(posedge anthem_wve_tb.dut.u_clkgen.dfi_div)
    dfi_edge = $realtime;

  // an rst_n edge between the undelayed and the delayed edge of a clock that samples it
  always @(anthem_wve_tb.rst_n) begin
    int fe_after;
    int dfi_after;
    fe_after = int'(($realtime - fe_edge) / 1ps);
    dfi_after = int'(($realtime - dfi_edge) / 1ps);
    if ($realtime > 0 && fe_after < fe_delay_ps)
      $display("W %0d rst_n %b %0d ps after a clk_fe edge", anthem_wve_tb.cycle_ck, anthem_wve_tb.rst_n, fe_after);
    if ($realtime > 0 && dfi_after < dfi_delay_ps)
      $display("W %0d rst_n %b %0d ps after a clk_dfi edge", anthem_wve_tb.cycle_ck, anthem_wve_tb.rst_n, dfi_after);
  end

  // compared events with their clk_ck cycle, sampled where the bench samples
  // (dfi at every clk_ck, front end once a clk_fe cycle)
  always @(negedge anthem_wve_tb.clk_ck) begin
    longint cycle;
    cycle = anthem_wve_tb.cycle_ck;
    if (anthem_wve_tb.dfi_cs_n_p0 === 1'b0)
      $display("T %0d dfi %s %07h", cycle, anthem_wve_tb.dfi_we_n_p0 ? "read" : "write", anthem_wve_tb.dfi_address_p0);
    if (anthem_wve_tb.dfi_wrdata_en_p0 || anthem_wve_tb.dfi_wrdata_en_p1)
      $display("T %0d wrdata %b%b %09h %09h mask %h %h", cycle, anthem_wve_tb.dfi_wrdata_en_p0, anthem_wve_tb.dfi_wrdata_en_p1,
               anthem_wve_tb.dfi_wrdata_p0, anthem_wve_tb.dfi_wrdata_p1, anthem_wve_tb.dfi_wrdata_mask_p0,
               anthem_wve_tb.dfi_wrdata_mask_p1);
    if (anthem_wve_tb.dfi_rddata_en_p0 || anthem_wve_tb.dfi_rddata_en_p1)
      $display("T %0d rddata_en %b%b", cycle, anthem_wve_tb.dfi_rddata_en_p0, anthem_wve_tb.dfi_rddata_en_p1);
    if (anthem_wve_tb.phase == 2'd3) begin
      if (anthem_wve_tb.fe_wr_valid && anthem_wve_tb.fe_wr_ready)
        $display("T %0d fe_wr %07h tag %02h last %b", cycle, anthem_wve_tb.fe_wr_addr, anthem_wve_tb.fe_wr_tag,
                 anthem_wve_tb.fe_wr_last);
      if (anthem_wve_tb.fe_rd_valid && anthem_wve_tb.fe_rd_ready)
        $display("T %0d fe_rd %07h tag %02h", cycle, anthem_wve_tb.fe_rd_addr, anthem_wve_tb.fe_rd_tag);
      if (anthem_wve_tb.fe_wrsp_valid && anthem_wve_tb.fe_wrsp_ready)
        $display("T %0d fe_wrsp tag %02h fail %b", cycle, anthem_wve_tb.fe_wrsp_tag, anthem_wve_tb.fe_wrsp_fail);
      if (anthem_wve_tb.fe_rdata_valid && anthem_wve_tb.fe_rdata_ready)
        $display("T %0d fe_rdata tag %02h last %b status %b data %h", cycle, anthem_wve_tb.fe_rdata_tag,
                 anthem_wve_tb.fe_rdata_last, anthem_wve_tb.fe_rdata_status, anthem_wve_tb.fe_rdata_data[63:0]);
      $display("T %0d fe wr_ready %b rd_ready %b wrsp_valid %b rdata_valid %b", cycle, anthem_wve_tb.fe_wr_ready,
               anthem_wve_tb.fe_rd_ready, anthem_wve_tb.fe_wrsp_valid, anthem_wve_tb.fe_rdata_valid);
    end
  end

  always @(anthem_wve_tb.rst_n)
    $display("T %0d rst_n %b", anthem_wve_tb.cycle_ck, anthem_wve_tb.rst_n);

endmodule

bind anthem_wve_tb delayed_trace u_delayed_trace ();
