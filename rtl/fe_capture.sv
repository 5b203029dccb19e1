// ----------------------------------------------------------------------------
// fe_capture.sv  Sample capture, packing and ping-pong buffer writes
// ----------------------------------------------------------------------------

module fe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_en,
  input  logic        time_mark,
  input  logic        meas_enable,
  input  logic        meas_source,
  input  logic [23:0] meas_period,
  input  logic        bist_active,
  output logic [1:0]  buf_men,
  output logic        buf_wen,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_din,
  output logic        block_toggle,
  output logic        record_valid,
  output logic        record_source,
  output logic [11:0] record_index,
  output logic        epoch_stb
);

  localparam logic [11:0] LAST_SAMPLE = 12'd4095;

  // ==========================================================================
  // Pads and synchronizers
  // ==========================================================================

  logic [3:0] sample;
  logic       capture_enable;
  logic       mark_level;
  logic       mark_previous;
  logic       meas_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 4'b0000;
    end else begin
      sample <= {fe_i, fe_q};
    end
  end

  // The sample register and each synchronizer output move on the same edge,
  // so the sample captured on the second rise after a pin change is the
  // first one that sees the new level.
  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_en),
    .q     (capture_enable)
  );

  sync_2ff u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_mark),
    .q     (mark_level)
  );

  sync_2ff u_meas_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (meas_enable),
    .q     (meas_on)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_previous <= 1'b0;
    end else begin
      mark_previous <= mark_level;
    end
  end

  // ==========================================================================
  // Sample count and packing
  // ==========================================================================

  logic        capturing;
  logic        word_last;
  logic        block_last;
  logic [11:0] sample_index;
  logic [27:0] pack;

  assign capturing  = capture_enable & ~bist_active;
  assign word_last  = capturing & (sample_index[2:0] == 3'd7);
  assign block_last = capturing & (sample_index == LAST_SAMPLE);

  // A stop restarts the bank being written at its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (!capturing) begin
      sample_index <= '0;
    end else begin
      sample_index <= sample_index + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else if (capturing) begin
      pack <= {sample, pack[27:4]};
    end
  end

  // ==========================================================================
  // Port A writes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men <= 2'b00;
      buf_wen <= 1'b0;
    end else begin
      buf_men[0] <= word_last & ~block_toggle;
      buf_men[1] <= word_last & block_toggle;
      buf_wen    <= word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_addr <= '0;
      buf_din  <= '0;
    end else if (word_last) begin
      buf_addr <= sample_index[11:3];
      buf_din  <= {sample, pack};
    end
  end

  // ==========================================================================
  // Measurement epoch
  // ==========================================================================

  logic [23:0] epoch_countdown;
  logic        epoch_hit;
  logic        epoch_pulse;

  // Counts captured samples only, so the first epoch is the period's last
  // sample counted from the first capture after meas_enable is seen
  assign epoch_hit = meas_on & capturing & (epoch_countdown == 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_countdown <= '0;
    end else if (!meas_on) begin
      epoch_countdown <= meas_period - 24'd1;
    end else if (epoch_hit) begin
      epoch_countdown <= meas_period - 24'd1;
    end else if (capturing) begin
      epoch_countdown <= epoch_countdown - 24'd1;
    end
  end

  // Strobe for two periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pulse <= 1'b0;
      epoch_stb   <= 1'b0;
    end else begin
      epoch_pulse <= epoch_hit;
      epoch_stb   <= epoch_hit | epoch_pulse;
    end
  end

  // ==========================================================================
  // Block instant
  // ==========================================================================

  logic        instant_hit;
  logic        instant_new;
  logic        instant_found;
  logic        instant_source;
  logic [11:0] instant_index;

  assign instant_hit = meas_on & (meas_source ? (mark_level & ~mark_previous) : epoch_hit);
  assign instant_new = capturing & instant_hit & ~instant_found;

  // meas_source is read only while meas_on is high. The register file keeps
  // it while meas_enable is 1, and meas_on falls within three fe_clk periods
  // of meas_enable, long before another CONTROL write can land. The record
  // keeps the source of its own instant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_found  <= 1'b0;
      instant_source <= 1'b0;
      instant_index  <= '0;
    end else if (!capturing || block_last) begin
      instant_found <= 1'b0;
    end else if (instant_new) begin
      instant_found  <= 1'b1;
      instant_source <= meas_source;
      instant_index  <= sample_index;
    end
  end

  // ==========================================================================
  // Block hand-over
  // ==========================================================================

  logic block_end;

  // The record and the toggle survive an fe reset, so the core never sees
  // the record change while it may still be sampling it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      record_valid  <= 1'b0;
      record_source <= 1'b0;
      record_index  <= '0;
    end else if (block_last) begin
      record_valid  <= instant_found | instant_new;
      record_source <= instant_new ? meas_source : instant_source;
      record_index  <= instant_found ? instant_index : sample_index;
    end
  end

  // The toggle flips one edge after the record, with the last word's write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
    end else begin
      block_end <= block_last;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      block_toggle <= 1'b0;
    end else if (block_end) begin
      block_toggle <= ~block_toggle;
    end
  end

endmodule
