module wve_dfi_gear (
  input  logic        clk_dfi,
  input  logic        rst_dfi,
  input  logic        clk_ck,
  input  logic        rst_ck,
  input  logic [1:0]  ck_phase,

  // dfi port
  input  logic        dfi_init_complete,
  output logic        dfi_cs_n_p0,
  output logic        dfi_we_n_p0,
  output logic [27:0] dfi_address_p0,
  output logic        dfi_wrdata_en_p0,
  output logic        dfi_wrdata_en_p1,
  output logic [35:0] dfi_wrdata_p0,
  output logic [35:0] dfi_wrdata_p1,
  output logic [3:0]  dfi_wrdata_mask_p0,
  output logic [3:0]  dfi_wrdata_mask_p1,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  input  logic [35:0] dfi_rddata_w0,
  input  logic [35:0] dfi_rddata_w1,
  input  logic        dfi_rddata_valid_w0,
  input  logic        dfi_rddata_valid_w1,

  // scheduler and write gearbox (clk_dfi)
  output logic        init_done,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [27:0] command_addr,
  input  logic        write_beat,
  input  logic        read_window,
  input  logic        read_verify,
  input  logic [71:0] beat_data,
  input  logic [7:0]  beat_mask,

  // read beats to the decoder and the verify comparator (clk_ck)
  output logic        decode_valid,
  output logic        decode_first,
  output logic [35:0] decode_data,
  output logic        verify_valid,
  output logic        verify_first,
  output logic [35:0] verify_read,
  output logic [35:0] verify_expect,

  output logic        event_stray_beat
);

  // command and write data port registers
  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      init_done <= 1'b0;
      dfi_cs_n_p0 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
    end else begin
      init_done <= dfi_init_complete;
      dfi_cs_n_p0 <= !command_valid;
      dfi_we_n_p0 <= !(command_valid && command_write);
    end
  end

  // the data enables of a burst issued before a channel reset run to its end
  always_ff @(posedge clk_dfi) begin
    dfi_wrdata_en_p0 <= write_beat;
    dfi_wrdata_en_p1 <= write_beat;
    dfi_rddata_en_p0 <= read_window;
    dfi_rddata_en_p1 <= read_window;
  end

  always_ff @(posedge clk_dfi) begin
    if (command_valid) begin
      dfi_address_p0 <= command_addr;
    end
    if (write_beat) begin
      dfi_wrdata_p0 <= beat_data[35:0];
      dfi_wrdata_p1 <= beat_data[71:36];
      dfi_wrdata_mask_p0 <= beat_mask[3:0];
      dfi_wrdata_mask_p1 <= beat_mask[7:4];
    end
  end

  // read data port registers; beats count only inside a read window
  logic        window_verify;
  logic [2:0]  window_beat;
  logic        captured;
  logic        captured_first;
  logic        captured_verify;
  logic [71:0] captured_data;
  logic [71:0] expected_data;

  always_ff @(posedge clk_dfi) begin
    window_verify <= read_verify;
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      window_beat <= '0;
      captured <= 1'b0;
      captured_first <= 1'b0;
      captured_verify <= 1'b0;
      event_stray_beat <= 1'b0;
    end else begin
      if (dfi_rddata_en_p0) begin
        window_beat <= window_beat + 3'd1;
      end
      captured <= dfi_rddata_en_p0;
      captured_first <= dfi_rddata_en_p0 && window_beat == 3'd0;
      captured_verify <= dfi_rddata_en_p0 && window_verify;
      event_stray_beat <= (dfi_rddata_valid_w0 || dfi_rddata_valid_w1) && !dfi_rddata_en_p0;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (dfi_rddata_en_p0) begin
      captured_data <= {dfi_rddata_w1, dfi_rddata_w0};
    end
    if (dfi_rddata_en_p0 && window_verify) begin
      expected_data <= beat_data;
    end
  end

  // clk_ck side: each clk_dfi beat is taken in its first clk_ck cycle and sent as two beats
  logic        early;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_verify;
  logic [35:0] beat_read;
  logic [35:0] beat_expect;
  logic [35:0] high_read;
  logic [35:0] high_expect;

  assign early = !ck_phase[0];

  always_ff @(posedge clk_ck) begin
    if (rst_ck) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_verify <= 1'b0;
    end else if (early) begin
      beat_valid <= captured;
      beat_first <= captured_first;
      beat_verify <= captured_verify;
    end else begin
      beat_first <= 1'b0;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (early) begin
      beat_read <= captured_data[35:0];
      beat_expect <= expected_data[35:0];
      high_read <= captured_data[71:36];
      high_expect <= expected_data[71:36];
    end else begin
      beat_read <= high_read;
      beat_expect <= high_expect;
    end
  end

  // verify takes the beats at once, to keep the verify turnaround short
  assign verify_valid = beat_valid && beat_verify;
  assign verify_first = beat_first;
  assign verify_read = beat_read;
  assign verify_expect = beat_expect;

  // the decoder takes them one clk_ck later, so that a line starts at ck_phase 0 or 2
  always_ff @(posedge clk_ck) begin
    if (rst_ck) begin
      decode_valid <= 1'b0;
      decode_first <= 1'b0;
    end else begin
      decode_valid <= beat_valid && !beat_verify;
      decode_first <= beat_first && !beat_verify;
    end
  end

  always_ff @(posedge clk_ck) begin
    decode_data <= beat_read;
  end

endmodule
