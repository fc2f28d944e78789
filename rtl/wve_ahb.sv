module wve_ahb (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [7:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic dfi_phase,
  output logic [1:0] retry_limit,
  output logic [3:0] read_pass_limit,
  input  logic event_corrected_fe,
  input  logic event_uncorrectable_fe,
  input  logic event_frame_error_fe,
  input  logic event_rewrite,
  input  logic event_verify_fail,
  input  logic event_stray_beat
);

  localparam logic [3:0] WORD_RETRY_LIMIT = 4'h0;
  localparam logic [3:0] WORD_READ_PASS_LIMIT = 4'h1;
  localparam logic [3:0] WORD_STATUS = 4'h2;
  localparam logic [3:0] WORD_FIRST_COUNTER = 4'h4;
  localparam logic [3:0] WORD_LAST_COUNTER = 4'h9;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int COUNTERS = 6;

  logic host_rst;
  logic transfer;
  logic mapped;
  logic writable;
  logic bad;
  logic data_write;
  logic data_read;
  logic data_limit;
  logic [3:0] data_word;
  logic [1:0] retry_register;
  logic [3:0] read_pass_register;
  logic config_pending;
  logic config_req;
  logic config_idle;
  logic config_send;
  logic [5:0] config_held;
  logic config_ack_seen;
  logic config_req_seen;
  logic config_ack;
  logic channel_reset_seen;
  logic [2:0] fe_event_seen;
  logic [COUNTERS-1:0] event_now;
  logic [16*COUNTERS-1:0] counts;
  logic snapshot_req;
  logic snapshot_ack_seen;
  logic snapshot_send;
  logic [16*COUNTERS-1:0] snapshot;
  logic snapshot_req_seen;
  logic snapshot_ack;
  logic [16*COUNTERS-1:0] shadow;

  assign host_rst = ~hresetn;

  // address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign mapped = (haddr[7:6] == 2'b00) & (haddr[1:0] == 2'b00) & (haddr[5:2] != 4'h3) & (haddr[5:2] <= WORD_LAST_COUNTER);
  assign writable = (haddr[5:2] == WORD_RETRY_LIMIT) | (haddr[5:2] == WORD_READ_PASS_LIMIT);
  assign bad = (hsize != SIZE_WORD) | ~mapped | (hwrite & ~writable);

  // data phase and response
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= 4'h0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      data_write <= transfer & ~bad & hwrite;
      data_read <= transfer & ~bad & ~hwrite;
      if (transfer) begin
        data_word <= haddr[5:2];
      end
      if (transfer & bad) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  assign data_limit = (data_word == WORD_RETRY_LIMIT) | (data_word == WORD_READ_PASS_LIMIT);

  // limit registers, a larger value stores the maximum
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      retry_register <= 2'd3;
      read_pass_register <= 4'd8;
    end else if (data_write) begin
      if (data_word == WORD_RETRY_LIMIT) begin
        retry_register <= (hwdata > 32'd3) ? 2'd3 : hwdata[1:0];
      end
      if (data_word == WORD_READ_PASS_LIMIT) begin
        read_pass_register <= (hwdata > 32'd8) ? 4'd8 : hwdata[3:0];
      end
    end
  end

  // read data
  always_comb begin
    hrdata = 32'h0;
    if (data_read) begin
      case (data_word)
        WORD_RETRY_LIMIT: hrdata[1:0] = retry_register;
        WORD_READ_PASS_LIMIT: hrdata[3:0] = read_pass_register;
        WORD_STATUS: hrdata[1:0] = {config_pending | ~config_idle, channel_reset_seen};
        default: begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (data_word == WORD_FIRST_COUNTER + 4'(i)) begin
              hrdata[15:0] = shadow[16*i +: 16];
            end
          end
        end
      endcase
    end
  end

  // configuration to the channel
  wve_sync u_channel_reset_sync (
    .clk(hclk),
    .rst(host_rst),
    .d(rst_dfi),
    .q(channel_reset_seen)
  );

  wve_sync u_config_ack_sync (
    .clk(hclk),
    .rst(host_rst),
    .d(config_ack),
    .q(config_ack_seen)
  );

  assign config_idle = config_req == config_ack_seen;
  assign config_send = hresetn & config_pending & config_idle & ~channel_reset_seen;

  // the request toggle rests at 0 while the channel is in reset, matching
  // the channel's acknowledge, and the limits are sent again afterwards
  always_ff @(posedge hclk) begin
    if (host_rst) begin
      config_pending <= 1'b1;
      config_req <= 1'b0;
    end else if (channel_reset_seen) begin
      config_pending <= 1'b1;
      config_req <= 1'b0;
    end else begin
      if (config_send) begin
        config_req <= ~config_req;
      end
      if (data_write & data_limit) begin
        config_pending <= 1'b1;
      end else if (config_send) begin
        config_pending <= 1'b0;
      end
    end
  end

  // held configuration has no reset, so that an AHB reset during a
  // transfer can't change it while the channel samples it
  always_ff @(posedge hclk) begin
    if (config_send) begin
      config_held <= {read_pass_register, retry_register};
    end
  end

  wve_sync u_config_req_sync (
    .clk(clk_dfi),
    .rst(rst_dfi),
    .d(config_req),
    .q(config_req_seen)
  );

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      retry_limit <= 2'd3;
      read_pass_limit <= 4'd8;
      config_ack <= 1'b0;
    end else if (config_req_seen != config_ack) begin
      retry_limit <= config_held[1:0];
      read_pass_limit <= config_held[5:2];
      config_ack <= config_req_seen;
    end
  end

  // events, front-end events counted once in dfi_phase 0
  always_ff @(posedge clk_dfi) begin
    if (dfi_phase) begin
      fe_event_seen <= 3'b000;
    end else begin
      fe_event_seen <= {event_frame_error_fe, event_uncorrectable_fe, event_corrected_fe};
    end
  end

  assign event_now = {fe_event_seen[2], event_stray_beat, event_verify_fail, event_rewrite, fe_event_seen[1:0]};

  // saturating counters
  always_ff @(posedge clk_dfi) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst_dfi) begin
        counts[16*i +: 16] <= 16'h0;
      end else if (event_now[i] && counts[16*i +: 16] != 16'hffff) begin
        counts[16*i +: 16] <= counts[16*i +: 16] + 16'h1;
      end
    end
  end

  // counters to the host side
  wve_sync u_snapshot_ack_sync (
    .clk(clk_dfi),
    .rst(rst_dfi),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  assign snapshot_send = snapshot_req == snapshot_ack_seen;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_send) begin
      snapshot_req <= ~snapshot_req;
    end
  end

  // snapshot has no reset for the same reason as the held configuration
  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi && snapshot_send) begin
      snapshot <= counts;
    end
  end

  wve_sync u_snapshot_req_sync (
    .clk(hclk),
    .rst(host_rst),
    .d(snapshot_req),
    .q(snapshot_req_seen)
  );

  always_ff @(posedge hclk) begin
    if (host_rst) begin
      snapshot_ack <= 1'b0;
      shadow <= '0;
    end else if (snapshot_req_seen != snapshot_ack) begin
      shadow <= snapshot;
      snapshot_ack <= snapshot_req_seen;
    end
  end

endmodule
