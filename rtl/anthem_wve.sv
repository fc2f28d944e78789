module anthem_wve (
  input  logic         clk_ck,
  input  logic         rst_n,
  input  logic         phy_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dfi_init_complete,
  output logic         dfi_cs_n_p0,
  output logic         dfi_we_n_p0,
  output logic [27:0]  dfi_address_p0,
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic [35:0]  dfi_wrdata_p0,
  output logic [35:0]  dfi_wrdata_p1,
  output logic [3:0]   dfi_wrdata_mask_p0,
  output logic [3:0]   dfi_wrdata_mask_p1,
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  input  logic [35:0]  dfi_rddata_w0,
  input  logic [35:0]  dfi_rddata_w1,
  input  logic         dfi_rddata_valid_w0,
  input  logic         dfi_rddata_valid_w1,

  input  logic         fe_wr_valid,
  output logic         fe_wr_ready,
  input  logic [27:0]  fe_wr_addr,
  input  logic [7:0]   fe_wr_tag,
  input  logic [23:0]  fe_wr_meta,
  input  logic [255:0] fe_wr_data,
  input  logic         fe_wr_last,
  output logic         fe_wrsp_valid,
  input  logic         fe_wrsp_ready,
  output logic [7:0]   fe_wrsp_tag,
  output logic         fe_wrsp_fail,
  input  logic         fe_rd_valid,
  output logic         fe_rd_ready,
  input  logic [27:0]  fe_rd_addr,
  input  logic [7:0]   fe_rd_tag,
  output logic         fe_rdata_valid,
  input  logic         fe_rdata_ready,
  output logic [255:0] fe_rdata_data,
  output logic         fe_rdata_last,
  output logic [7:0]   fe_rdata_tag,
  output logic [23:0]  fe_rdata_meta,
  output logic [1:0]   fe_rdata_status,

  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         clk_pt,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // clocks and resets
  logic       clk_dfi;
  logic       clk_fe;
  logic       hclk_root;
  logic       clk_pt_root;
  logic       rst_ck;
  logic       rst_dfi;
  logic       rst_fe;
  logic       chan_stop;
  logic [1:0] ck_phase;
  logic       dfi_phase;

  wve_clkgen u_clkgen (
    .clk_ck      (clk_ck),
    .rst_n       (rst_n),
    .phy_sync    (phy_sync),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .hclk        (hclk),
    .clk_pt      (clk_pt),
    .clk_dfi     (clk_dfi),
    .clk_fe      (clk_fe),
    .hclk_root   (hclk_root),
    .clk_pt_root (clk_pt_root),
    .rst_ck      (rst_ck),
    .rst_dfi     (rst_dfi),
    .rst_fe      (rst_fe),
    .chan_stop   (chan_stop),
    .ck_phase    (ck_phase),
    .dfi_phase   (dfi_phase)
  );

  wve_passthru u_passthru (
    .clk    (clk_pt_root),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // registers
  logic [1:0] retry_limit;
  logic [3:0] read_pass_limit;
  logic       event_corrected;
  logic       event_uncorrectable;
  logic       event_frame_error;
  logic       event_rewrite;
  logic       event_verify_fail;
  logic       event_stray_beat;

  wve_ahb u_ahb (
    .hclk                   (hclk_root),
    .hresetn                (ahb_hresetn),
    .hsel                   (ahb_hsel),
    .haddr                  (ahb_haddr),
    .htrans                 (ahb_htrans),
    .hwrite                 (ahb_hwrite),
    .hsize                  (ahb_hsize),
    .hwdata                 (ahb_hwdata),
    .hready                 (ahb_hready),
    .hreadyout              (ahb_hreadyout),
    .hrdata                 (ahb_hrdata),
    .hresp                  (ahb_hresp),
    .clk_dfi                (clk_dfi),
    .rst_dfi                (rst_dfi),
    .dfi_phase              (dfi_phase),
    .retry_limit            (retry_limit),
    .read_pass_limit        (read_pass_limit),
    .event_corrected_fe     (event_corrected),
    .event_uncorrectable_fe (event_uncorrectable),
    .event_frame_error_fe   (event_frame_error),
    .event_rewrite          (event_rewrite),
    .event_verify_fail      (event_verify_fail),
    .event_stray_beat       (event_stray_beat)
  );

  // front end to write buffer
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         alloc;
  logic [27:0]  alloc_addr;
  logic [7:0]   alloc_tag;
  logic         data_wen_low;
  logic         data_wen_high;
  logic [5:0]   data_slot;
  logic [255:0] data_beat;
  logic         code_wen;
  logic [5:0]   code_slot;
  logic [63:0]  code_word;
  logic [27:0]  query_addr;
  logic         query_hit;
  logic [5:0]   query_slot;
  logic         high_water;
  logic [5:0]   table_slot;
  logic [27:0]  table_addr;
  logic [7:0]   table_tag;
  logic         retire_valid;
  logic         retire_fail;
  logic [7:0]   retire_tag;

  // encoder
  logic         encode_start;
  logic [535:0] encode_message;
  logic [5:0]   encode_slot;
  logic         encode_done;
  logic [39:0]  encode_parity;

  // decoder
  logic         decode_in_valid;
  logic         decode_in_first;
  logic [35:0]  decode_in_data;
  logic         decode_out_valid;
  logic [1:0]   decode_out_quarter;
  logic [143:0] decode_out_data;
  logic [1:0]   decode_out_status;

  // verify
  logic         verify_in_valid;
  logic         verify_in_first;
  logic [35:0]  verify_in_read;
  logic [35:0]  verify_in_expect;
  logic         verify_done;
  logic         verify_pass;
  logic [63:0]  verify_mask;

  // scheduler to front end
  logic         read_offer_valid;
  logic         read_offer_seq;
  logic [27:0]  read_offer_addr;
  logic         read_take;
  logic         read_issued;
  logic         write_held;
  logic [5:0]   write_held_slot;
  logic         head_blocked;
  logic [5:0]   head_blocked_slot;
  logic         response_pop;
  logic         return_free;

  // ready lines and verify decisions
  logic         offer_valid;
  logic         offer_seq;
  logic [5:0]   offer_slot;
  logic [27:0]  offer_addr;
  logic [7:0]   offer_tag;
  logic         offer_take;
  logic         rewrite_ready;
  logic [5:0]   rewrite_slot;
  logic         stream_start;
  logic [5:0]   stream_slot;
  logic         stream_rewrite;
  logic         decide_valid;
  logic         decide_rewrite;
  logic         decide_fail;
  logic [5:0]   decide_slot;
  logic [7:0]   decide_tag;
  logic [63:0]  decide_mask;
  logic [71:0]  beat_data;
  logic [7:0]   beat_mask;

  // scheduler to dfi gearing
  logic         command_valid;
  logic         command_write;
  logic [27:0]  command_addr;
  logic         write_beat;
  logic         read_window;
  logic         read_verify;
  logic         init_done;

  wve_frontend u_frontend (
    .clk                 (clk_fe),
    .rst                 (rst_fe),
    .chan_stop           (chan_stop),
    .fe_wr_valid         (fe_wr_valid),
    .fe_wr_ready         (fe_wr_ready),
    .fe_wr_addr          (fe_wr_addr),
    .fe_wr_tag           (fe_wr_tag),
    .fe_wr_meta          (fe_wr_meta),
    .fe_wr_data          (fe_wr_data),
    .fe_wr_last          (fe_wr_last),
    .fe_wrsp_valid       (fe_wrsp_valid),
    .fe_wrsp_ready       (fe_wrsp_ready),
    .fe_wrsp_tag         (fe_wrsp_tag),
    .fe_wrsp_fail        (fe_wrsp_fail),
    .fe_rd_valid         (fe_rd_valid),
    .fe_rd_ready         (fe_rd_ready),
    .fe_rd_addr          (fe_rd_addr),
    .fe_rd_tag           (fe_rd_tag),
    .fe_rdata_valid      (fe_rdata_valid),
    .fe_rdata_ready      (fe_rdata_ready),
    .fe_rdata_data       (fe_rdata_data),
    .fe_rdata_last       (fe_rdata_last),
    .fe_rdata_tag        (fe_rdata_tag),
    .fe_rdata_meta       (fe_rdata_meta),
    .fe_rdata_status     (fe_rdata_status),
    .scan_en             (scan_en),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .alloc               (alloc),
    .alloc_addr          (alloc_addr),
    .alloc_tag           (alloc_tag),
    .data_wen_low        (data_wen_low),
    .data_wen_high       (data_wen_high),
    .data_slot           (data_slot),
    .data_beat           (data_beat),
    .code_wen            (code_wen),
    .code_slot           (code_slot),
    .code_word           (code_word),
    .query_addr          (query_addr),
    .query_hit           (query_hit),
    .query_slot          (query_slot),
    .table_slot          (table_slot),
    .table_addr          (table_addr),
    .table_tag           (table_tag),
    .retire_valid        (retire_valid),
    .retire_fail         (retire_fail),
    .retire_tag          (retire_tag),
    .encode_start        (encode_start),
    .encode_message      (encode_message),
    .encode_slot         (encode_slot),
    .encode_done         (encode_done),
    .encode_parity       (encode_parity),
    .decode_valid        (decode_out_valid),
    .decode_quarter      (decode_out_quarter),
    .decode_data         (decode_out_data),
    .decode_status       (decode_out_status),
    .offer_valid         (offer_valid),
    .offer_seq           (offer_seq),
    .offer_slot          (offer_slot),
    .offer_addr          (offer_addr),
    .offer_tag           (offer_tag),
    .offer_take          (offer_take),
    .read_offer_valid    (read_offer_valid),
    .read_offer_seq      (read_offer_seq),
    .read_offer_addr     (read_offer_addr),
    .read_take           (read_take),
    .read_issued         (read_issued),
    .write_held          (write_held),
    .write_held_slot     (write_held_slot),
    .head_blocked        (head_blocked),
    .head_blocked_slot   (head_blocked_slot),
    .response_pop        (response_pop),
    .return_free         (return_free),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_frame_error   (event_frame_error)
  );

  wve_encoder u_encoder (
    .clk       (clk_ck),
    .rst       (rst_ck),
    .scan_en   (scan_en),
    .phase     (ck_phase),
    .start     (encode_start),
    .message   (encode_message),
    .slot      (encode_slot),
    .done      (encode_done),
    .parity    (encode_parity),
    .done_slot ()
  );

  wve_wbuf u_wbuf (
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .clk_dfi         (clk_dfi),
    .rst_dfi         (rst_dfi),
    .scan_en         (scan_en),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .alloc           (alloc),
    .alloc_addr      (alloc_addr),
    .alloc_tag       (alloc_tag),
    .data_wen_low    (data_wen_low),
    .data_wen_high   (data_wen_high),
    .data_slot       (data_slot),
    .data_beat       (data_beat),
    .code_wen        (code_wen),
    .code_slot       (code_slot),
    .code_word       (code_word),
    .query_addr      (query_addr),
    .query_hit       (query_hit),
    .query_slot      (query_slot),
    .high_water      (high_water),
    .table_slot      (table_slot),
    .table_addr      (table_addr),
    .table_tag       (table_tag),
    .retire_valid    (retire_valid),
    .retire_fail     (retire_fail),
    .retire_tag      (retire_tag),
    .decide_valid    (decide_valid),
    .decide_rewrite  (decide_rewrite),
    .decide_fail     (decide_fail),
    .decide_slot     (decide_slot),
    .decide_tag      (decide_tag),
    .decide_mask     (decide_mask),
    .rewrite_ready   (rewrite_ready),
    .rewrite_slot    (rewrite_slot),
    .stream_start    (stream_start),
    .stream_slot     (stream_slot),
    .stream_rewrite  (stream_rewrite),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask)
  );

  wve_sched u_sched (
    .clk              (clk_dfi),
    .rst              (rst_dfi),
    .rst_n            (rst_n),
    .dfi_phase        (dfi_phase),
    .chan_stop        (chan_stop),
    .init_done        (init_done),
    .retry_limit      (retry_limit),
    .read_pass_limit  (read_pass_limit),
    .offer_valid      (offer_valid),
    .offer_seq        (offer_seq),
    .offer_slot       (offer_slot),
    .offer_addr       (offer_addr),
    .offer_tag        (offer_tag),
    .offer_take       (offer_take),
    .rewrite_ready    (rewrite_ready),
    .rewrite_slot     (rewrite_slot),
    .read_offer_valid (read_offer_valid),
    .read_offer_seq   (read_offer_seq),
    .read_offer_addr  (read_offer_addr),
    .read_take        (read_take),
    .read_issued      (read_issued),
    .write_held       (write_held),
    .write_held_slot  (write_held_slot),
    .head_blocked     (head_blocked),
    .head_blocked_slot(head_blocked_slot),
    .high_water       (high_water),
    .response_pop     (response_pop),
    .return_free      (return_free),
    .verify_done      (verify_done),
    .verify_pass      (verify_pass),
    .verify_mask      (verify_mask),
    .decide_valid     (decide_valid),
    .decide_rewrite   (decide_rewrite),
    .decide_fail      (decide_fail),
    .decide_slot      (decide_slot),
    .decide_tag       (decide_tag),
    .decide_mask      (decide_mask),
    .stream_start     (stream_start),
    .stream_slot      (stream_slot),
    .stream_rewrite   (stream_rewrite),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_addr     (command_addr),
    .write_beat       (write_beat),
    .read_window      (read_window),
    .read_verify      (read_verify),
    .event_rewrite    (event_rewrite),
    .event_verify_fail(event_verify_fail)
  );

  wve_dfi_gear u_dfi_gear (
    .clk_dfi             (clk_dfi),
    .rst_dfi             (rst_dfi),
    .clk_ck              (clk_ck),
    .rst_ck              (rst_ck),
    .ck_phase            (ck_phase),
    .dfi_init_complete   (dfi_init_complete),
    .dfi_cs_n_p0         (dfi_cs_n_p0),
    .dfi_we_n_p0         (dfi_we_n_p0),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .init_done           (init_done),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_addr        (command_addr),
    .write_beat          (write_beat),
    .read_window         (read_window),
    .read_verify         (read_verify),
    .beat_data           (beat_data),
    .beat_mask           (beat_mask),
    .decode_valid        (decode_in_valid),
    .decode_first        (decode_in_first),
    .decode_data         (decode_in_data),
    .verify_valid        (verify_in_valid),
    .verify_first        (verify_in_first),
    .verify_read         (verify_in_read),
    .verify_expect       (verify_in_expect),
    .event_stray_beat    (event_stray_beat)
  );

  wve_decoder u_decoder (
    .clk         (clk_ck),
    .rst         (rst_ck),
    .scan_en     (scan_en),
    .phase       (ck_phase),
    .in_valid    (decode_in_valid),
    .in_first    (decode_in_first),
    .in_data     (decode_in_data),
    .out_valid   (decode_out_valid),
    .out_quarter (decode_out_quarter),
    .out_data    (decode_out_data),
    .out_status  (decode_out_status)
  );

  wve_verify u_verify (
    .clk         (clk_ck),
    .rst         (rst_ck),
    .phase       (ck_phase),
    .in_valid    (verify_in_valid),
    .in_first    (verify_in_first),
    .read_data   (verify_in_read),
    .expect_data (verify_in_expect),
    .done        (verify_done),
    .pass        (verify_pass),
    .mask        (verify_mask)
  );

endmodule
