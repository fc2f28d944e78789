`timescale 1ps / 1ps
`include "dividers.vh"

module reset_fourstate_tb;

  localparam int RESET_CYCLES = 128;
  localparam int PHY_SYNC_CYCLE = 80;
  localparam int AHB_RESET_CYCLES = 16;
  localparam int CHECK_FROM = 64;
  localparam int INIT_COMPLETE_AFTER = 128;

  logic clk_ck = 1'b0;
  logic hclk = 1'b0;
  logic clk_pt = 1'b0;
  logic rst_n = 1'b0;
  logic phy_sync = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic dfi_init_complete = 1'b0;
  logic [287:0] pt_in = '0;

  wire [15:0] scan_out;
  wire dfi_cs_n_p0;
  wire dfi_we_n_p0;
  wire [27:0] dfi_address_p0;
  wire dfi_wrdata_en_p0;
  wire dfi_wrdata_en_p1;
  wire [35:0] dfi_wrdata_p0;
  wire [35:0] dfi_wrdata_p1;
  wire [3:0] dfi_wrdata_mask_p0;
  wire [3:0] dfi_wrdata_mask_p1;
  wire dfi_rddata_en_p0;
  wire dfi_rddata_en_p1;
  wire fe_wr_ready;
  wire fe_wrsp_valid;
  wire [7:0] fe_wrsp_tag;
  wire fe_wrsp_fail;
  wire fe_rd_ready;
  wire fe_rdata_valid;
  wire [255:0] fe_rdata_data;
  wire fe_rdata_last;
  wire [7:0] fe_rdata_tag;
  wire [23:0] fe_rdata_meta;
  wire [1:0] fe_rdata_status;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [287:0] pt_out;

  // functional mode, every request input idle, the hosts ready to take responses
  anthem_wve dut (
    .clk_ck(clk_ck),
    .rst_n(rst_n),
    .phy_sync(phy_sync),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .dfi_init_complete(dfi_init_complete),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_address_p0(dfi_address_p0),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_wrdata_mask_p0(dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1(dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_w0(36'd0),
    .dfi_rddata_w1(36'd0),
    .dfi_rddata_valid_w0(1'b0),
    .dfi_rddata_valid_w1(1'b0),
    .fe_wr_valid(1'b0),
    .fe_wr_ready(fe_wr_ready),
    .fe_wr_addr(28'd0),
    .fe_wr_tag(8'd0),
    .fe_wr_meta(24'd0),
    .fe_wr_data(256'd0),
    .fe_wr_last(1'b0),
    .fe_wrsp_valid(fe_wrsp_valid),
    .fe_wrsp_ready(1'b1),
    .fe_wrsp_tag(fe_wrsp_tag),
    .fe_wrsp_fail(fe_wrsp_fail),
    .fe_rd_valid(1'b0),
    .fe_rd_ready(fe_rd_ready),
    .fe_rd_addr(28'd0),
    .fe_rd_tag(8'd0),
    .fe_rdata_valid(fe_rdata_valid),
    .fe_rdata_ready(1'b1),
    .fe_rdata_data(fe_rdata_data),
    .fe_rdata_last(fe_rdata_last),
    .fe_rdata_tag(fe_rdata_tag),
    .fe_rdata_meta(fe_rdata_meta),
    .fe_rdata_status(fe_rdata_status),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .clk_pt(clk_pt),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // clocks, hclk and clk_pt each with a phase of its own
  always begin
    #417 clk_ck = 1'b1;
    #416 clk_ck = 1'b0;
  end

  initial begin
    #100;
    forever #1250 hclk = ~hclk;
  end

  initial begin
    #211;
    forever begin
      #415 clk_pt = 1'b1;
      #414 clk_pt = 1'b0;
    end
  end

  always @(posedge clk_pt) begin
    pt_in <= #100 {9{$random}};
  end

  // the dividers have no reset and power up in some state, which a four-state simulation never leaves, so
  // the first clk_ck edge loads the state chosen by +divider and phy_sync then sets the phase as in silicon
  int divider = 0;
  initial begin
    void'($value$plusargs("divider=%d", divider));
    `DIVIDER_FORCE(divider[1], divider[0])
    @(posedge clk_ck);
    #50;
    `DIVIDER_RELEASE
  end

  // channel reset from power-up with a phy_sync pulse inside its window, the AHB reset released on hclk
  int cycle = 0;
  int after = 512;
  int released = -1;
  always @(posedge clk_ck) begin
    cycle <= cycle + 1;
  end

  initial begin
    void'($value$plusargs("after=%d", after));
    repeat (PHY_SYNC_CYCLE) @(posedge clk_ck);
    #50 phy_sync = 1'b1;
    @(posedge clk_ck);
    #50 phy_sync = 1'b0;
    repeat (RESET_CYCLES - PHY_SYNC_CYCLE - 1) @(posedge clk_ck);
    #50 rst_n = 1'b1;
    released = cycle;
    repeat (INIT_COMPLETE_AFTER) @(posedge clk_ck);
    #50 dfi_init_complete = 1'b1;
    repeat (after - INIT_COMPLETE_AFTER) @(posedge clk_ck);
    finish_run();
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #100 ahb_hresetn = 1'b1;
  end

  // output checks, data only while its qualifier is not 0
  localparam int OUTPUTS = 25;
  string names [OUTPUTS];
  string kinds [OUTPUTS];
  int unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int samples = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1;
    end
  end

  task automatic sample(input int index, input string name, input string kind, input logic [287:0] value,
                        input logic qualifier);
    names[index] = name;
    kinds[index] = kind;
    if ((^value) === 1'bx) begin
      last_unknown[index] = cycle;
      if (cycle >= CHECK_FROM && qualifier !== 1'b0) begin
        if (unknown[index] < 5) begin
          $display("FAIL %s unknown at clk_ck cycle %0d", name, cycle);
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk_ck) begin
    #1;
    samples++;
    sample(0, "dfi_cs_n_p0", "control", dfi_cs_n_p0, 1'b1);
    sample(1, "dfi_we_n_p0", "control", dfi_we_n_p0, 1'b1);
    sample(2, "dfi_wrdata_en_p0", "control", dfi_wrdata_en_p0, 1'b1);
    sample(3, "dfi_wrdata_en_p1", "control", dfi_wrdata_en_p1, 1'b1);
    sample(4, "dfi_rddata_en_p0", "control", dfi_rddata_en_p0, 1'b1);
    sample(5, "dfi_rddata_en_p1", "control", dfi_rddata_en_p1, 1'b1);
    sample(6, "fe_wr_ready", "control", fe_wr_ready, 1'b1);
    sample(7, "fe_rd_ready", "control", fe_rd_ready, 1'b1);
    sample(8, "fe_wrsp_valid", "control", fe_wrsp_valid, 1'b1);
    sample(9, "fe_rdata_valid", "control", fe_rdata_valid, 1'b1);
    sample(10, "ahb_hreadyout", "control", ahb_hreadyout, 1'b1);
    sample(11, "ahb_hresp", "control", ahb_hresp, 1'b1);
    sample(12, "dfi_address_p0", "data while dfi_cs_n_p0 = 0", dfi_address_p0, ~dfi_cs_n_p0);
    sample(13, "dfi_wrdata_p0", "data while dfi_wrdata_en_p0", dfi_wrdata_p0, dfi_wrdata_en_p0);
    sample(14, "dfi_wrdata_mask_p0", "data while dfi_wrdata_en_p0", dfi_wrdata_mask_p0, dfi_wrdata_en_p0);
    sample(15, "dfi_wrdata_p1", "data while dfi_wrdata_en_p1", dfi_wrdata_p1, dfi_wrdata_en_p1);
    sample(16, "dfi_wrdata_mask_p1", "data while dfi_wrdata_en_p1", dfi_wrdata_mask_p1, dfi_wrdata_en_p1);
    sample(17, "fe_wrsp_tag", "data while fe_wrsp_valid", fe_wrsp_tag, fe_wrsp_valid);
    sample(18, "fe_wrsp_fail", "data while fe_wrsp_valid", fe_wrsp_fail, fe_wrsp_valid);
    sample(19, "fe_rdata_data", "data while fe_rdata_valid", fe_rdata_data, fe_rdata_valid);
    sample(20, "fe_rdata_last", "data while fe_rdata_valid", fe_rdata_last, fe_rdata_valid);
    sample(21, "fe_rdata_tag", "data while fe_rdata_valid", fe_rdata_tag, fe_rdata_valid);
    sample(22, "fe_rdata_meta", "data while fe_rdata_valid", fe_rdata_meta, fe_rdata_valid);
    sample(23, "fe_rdata_status", "data while fe_rdata_valid", fe_rdata_status, fe_rdata_valid);
    sample(24, "pt_out", "data, known from two clk_pt cycles", pt_out, 1'b1);
  end

  // ahb_hrdata (no read is made) and scan_out (a test output) are not checked, and a block still in reset at
  // the end would pass the sampling trivially, so the ready outputs must have risen
  task automatic finish_run();
    int failures = 0;
    if (fe_wr_ready !== 1'b1 || fe_rd_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $display("FAIL the block has not left reset: fe_wr_ready %b, fe_rd_ready %b, ahb_hreadyout %b", fe_wr_ready,
               fe_rd_ready, ahb_hreadyout);
      failures++;
    end
    $display("%-20s %-36s %13s %9s  %s", "output", "kind", "last unknown", "unknown", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-20s %-36s %13d %9d  %s", names[index], kinds[index], last_unknown[index], unknown[index],
               unknown[index] ? "FAIL" : "pass");
      failures += unknown[index] ? 1 : 0;
    end
    $display("rst_n rose at clk_ck cycle %0d, checked from cycle %0d to %0d, %0d samples, divider start %0d",
             released, CHECK_FROM, cycle, samples, divider);
    if (failures) begin
      $display("RESET FOURSTATE FAIL");
    end else begin
      $display("RESET FOURSTATE PASS");
    end
    $finish;
  endtask

endmodule
