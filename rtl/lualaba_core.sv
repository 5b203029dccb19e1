// ----------------------------------------------------------------------------
// lualaba_core.sv  Core integration, clocks, resets and macros
// ----------------------------------------------------------------------------

module lualaba_core
  import lualaba_pkg::*;
#(
  parameter int LANES             = 4,
  parameter int CHANNELS_PER_LANE = 10
) (
  input  logic       core_clk,
  input  logic       fe_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       fe_en,
  input  logic       time_mark,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       epoch_stb,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  // Chains are stitched after placement, which replaces these ties
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic fe_clock;
  logic spi_clock;
  logic chip_rst_n;
  logic core_rst_n;
  logic fe_rst_n;
  logic core_reset;
  logic fe_reset;
  logic core_reset_source_n;
  logic fe_reset_source_n;

  clock_mux u_fe_clock_mux (
    .func_clk  (fe_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (fe_clock)
  );

  clock_mux u_spi_clock_mux (
    .func_clk  (spi_sck),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (spi_clock)
  );

  reset_sync u_chip_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (chip_rst_n)
  );

  // Soft resets join the pin ahead of their synchronizers. They come from
  // scan flops, so test_mode blocks them to keep the synchronizer flops out
  // of reset while the chains shift.
  assign core_reset_source_n = rst_n & ~(core_reset & ~test_mode);
  assign fe_reset_source_n   = rst_n & ~(fe_reset & ~test_mode);

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_reset_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_fe_reset_sync (
    .clk        (fe_clock),
    .rst_n      (fe_reset_source_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (fe_rst_n)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // sample buffers
  logic [1:0]        sbuf_a_men;
  logic              sbuf_a_wen;
  logic [8:0]        sbuf_a_addr;
  logic [31:0]       sbuf_a_din;
  logic [1:0][31:0]  sbuf_a_dout;
  logic [1:0]        sbuf_b_men;
  logic              sbuf_b_ren;
  logic [8:0]        sbuf_b_addr;
  logic [1:0][31:0]  sbuf_b_dout;

  // block hand-over from capture
  logic              block_toggle;
  logic              record_valid;
  logic              record_source;
  logic [11:0]       record_index;

  // sequencer
  stream_t [LANES-1:0] stream;
  pass_t   [LANES-1:0] pass;
  logic [LANES-1:0]  lane_ready;
  logic              block_start;
  logic              block_done;
  logic [15:0]       block_number;
  logic              sequencer_busy;
  logic              overrun;
  logic              instant_taken;
  logic              instant_lost;
  logic              free_set_valid;
  logic              free_set;

  // epoch loop
  logic [LANES-1:0]  epoch_valid;
  epoch_t [LANES-1:0] epoch;
  logic [LANES-1:0]  update_valid;
  update_t           update;
  gains_t            gains;

  // latency monitor
  logic [LANES-1:0]       latency_valid;
  logic [LANES-1:0][7:0]  latency_cycles;
  logic [LANES-1:0]       latency_alone;

  // code store
  code_request_t [LANES-1:0] code_request;
  logic [LANES-1:0]  code_request_ready;
  code_response_t    code_response;
  logic [3:0]        code_men;
  logic [3:0]        code_wen;
  logic [3:0]        code_ren;
  logic [3:0][8:0]   code_addr;
  logic [63:0]       code_din;
  logic [3:0][63:0]  code_dout;

  // state memories
  logic [LANES-1:0]        state_men;
  logic [LANES-1:0]        state_wen;
  logic [LANES-1:0]        state_ren;
  logic [LANES-1:0][7:0]   state_addr;
  logic [LANES-1:0][63:0]  state_din;
  logic [LANES-1:0][63:0]  state_dout;

  // host access
  logic              host_code_valid;
  logic              host_code_write;
  logic [4:0]        host_code_number;
  logic [5:0]        host_code_word;
  logic [63:0]       host_code_wdata;
  logic              host_code_done;
  logic [63:0]       host_code_rdata;
  logic [LANES-1:0]  host_state_valid;
  logic [7:0]        host_state_addr;
  logic [LANES-1:0]  host_state_done;
  logic [LANES-1:0][63:0] host_state_rdata;
  logic [LANES-1:0]  host_commit_valid;
  logic [3:0]        host_commit_slot;
  staging_t          host_commit_record;
  logic [LANES-1:0]  host_commit_done;

  // status
  logic [LANES-1:0]      start_late;
  logic [LANES-1:0][3:0] start_late_slot;
  logic              meas_enable;
  logic              meas_source;
  logic [23:0]       meas_period;
  logic [1:0]        meas_release;
  logic [1:0]        meas_ready;
  logic [1:0]        set_frozen;
  logic [1:0]        set_source;
  logic [1:0][11:0]  set_index;
  logic [1:0][15:0]  set_block;

  // memory BIST
  logic              bist_active;
  logic [9:0]        bist_fail_macro;
  logic [3:0]        bist_fail_port;
  logic              bist_result_done;
  logic [1:0]        sbuf_a_bist_en;
  logic [1:0]        sbuf_a_bist_men;
  logic [1:0]        sbuf_a_bist_wen;
  logic [1:0]        sbuf_a_bist_ren;
  logic [1:0][8:0]   sbuf_a_bist_addr;
  logic [1:0][31:0]  sbuf_a_bist_din;
  logic [1:0]        sbuf_b_bist_en;
  logic [1:0]        sbuf_b_bist_men;
  logic [1:0]        sbuf_b_bist_wen;
  logic [1:0]        sbuf_b_bist_ren;
  logic [1:0][8:0]   sbuf_b_bist_addr;
  logic [1:0][31:0]  sbuf_b_bist_din;
  logic [3:0]        code_bist_en;
  logic [3:0]        code_bist_men;
  logic [3:0]        code_bist_wen;
  logic [3:0]        code_bist_ren;
  logic [3:0][8:0]   code_bist_addr;
  logic [3:0][63:0]  code_bist_din;
  logic [LANES-1:0]       state_bist_en;
  logic [LANES-1:0]       state_bist_men;
  logic [LANES-1:0]       state_bist_wen;
  logic [LANES-1:0]       state_bist_ren;
  logic [LANES-1:0][7:0]  state_bist_addr;
  logic [LANES-1:0][63:0] state_bist_din;

  // ==========================================================================
  // Capture and sample buffers
  // ==========================================================================

  fe_capture u_fe_capture (
    .clk           (fe_clock),
    .rst_n         (fe_rst_n),
    .chip_rst_n    (rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_en         (fe_en),
    .time_mark     (time_mark),
    .meas_enable   (meas_enable),
    .meas_source   (meas_source),
    .meas_period   (meas_period),
    .bist_active   (bist_active),
    .buf_men       (sbuf_a_men),
    .buf_wen       (sbuf_a_wen),
    .buf_addr      (sbuf_a_addr),
    .buf_din       (sbuf_a_din),
    .block_toggle  (block_toggle),
    .record_valid  (record_valid),
    .record_source (record_source),
    .record_index  (record_index),
    .epoch_stb     (epoch_stb)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_sbuf
    sram_2p_512x32 u_sbuf (
      .a_clk       (fe_clock),
      .a_men       (sbuf_a_men[bank]),
      .a_wen       (sbuf_a_wen),
      .a_ren       (1'b0),
      .a_addr      (sbuf_a_addr),
      .a_din       (sbuf_a_din),
      .a_dout      (sbuf_a_dout[bank]),
      .a_bist_en   (sbuf_a_bist_en[bank]),
      .a_bist_men  (sbuf_a_bist_men[bank]),
      .a_bist_wen  (sbuf_a_bist_wen[bank]),
      .a_bist_ren  (sbuf_a_bist_ren[bank]),
      .a_bist_addr (sbuf_a_bist_addr[bank]),
      .a_bist_din  (sbuf_a_bist_din[bank]),
      .b_clk       (core_clk),
      .b_men       (sbuf_b_men[bank]),
      .b_wen       (1'b0),
      .b_ren       (sbuf_b_ren),
      .b_addr      (sbuf_b_addr),
      .b_din       (32'h0000_0000),
      .b_dout      (sbuf_b_dout[bank]),
      .b_bist_en   (sbuf_b_bist_en[bank]),
      .b_bist_men  (sbuf_b_bist_men[bank]),
      .b_bist_wen  (sbuf_b_bist_wen[bank]),
      .b_bist_ren  (sbuf_b_bist_ren[bank]),
      .b_bist_addr (sbuf_b_bist_addr[bank]),
      .b_bist_din  (sbuf_b_bist_din[bank])
    );
  end

  // ==========================================================================
  // Pass sequencer and sample fan-out
  // ==========================================================================

  sample_reader #(
    .LANES (LANES)
  ) u_sample_reader (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bist_active    (bist_active),
    .block_toggle   (block_toggle),
    .record_valid   (record_valid),
    .record_source  (record_source),
    .record_index   (record_index),
    .buf_men        (sbuf_b_men),
    .buf_ren        (sbuf_b_ren),
    .buf_addr       (sbuf_b_addr),
    .buf_dout       (sbuf_b_dout),
    .lane_ready     (lane_ready),
    .stream         (stream),
    .pass           (pass),
    .free_set_valid (free_set_valid),
    .free_set       (free_set),
    .instant_taken  (instant_taken),
    .instant_lost   (instant_lost),
    .block_start    (block_start),
    .block_done     (block_done),
    .block_number   (block_number),
    .busy           (sequencer_busy),
    .overrun        (overrun)
  );

  // ==========================================================================
  // Lanes and their state memories
  // ==========================================================================

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(
      .LANE_INDEX (index)
    ) u_lane (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .bist_active        (bist_active),
      .stream             (stream[index]),
      .pass               (pass[index]),
      .ready              (lane_ready[index]),
      .epoch_valid        (epoch_valid[index]),
      .epoch              (epoch[index]),
      .update_valid       (update_valid[index]),
      .update             (update),
      .latency_valid      (latency_valid[index]),
      .latency_cycles     (latency_cycles[index]),
      .latency_alone      (latency_alone[index]),
      .code_request       (code_request[index]),
      .code_request_ready (code_request_ready[index]),
      .code_response      (code_response),
      .mem_men            (state_men[index]),
      .mem_wen            (state_wen[index]),
      .mem_ren            (state_ren[index]),
      .mem_addr           (state_addr[index]),
      .mem_din            (state_din[index]),
      .mem_dout           (state_dout[index]),
      .host_read_valid    (host_state_valid[index]),
      .host_read_addr     (host_state_addr),
      .host_read_done     (host_state_done[index]),
      .host_read_data     (host_state_rdata[index]),
      .host_commit_valid  (host_commit_valid[index]),
      .host_commit_slot   (host_commit_slot),
      .host_commit_record (host_commit_record),
      .host_commit_done   (host_commit_done[index]),
      .start_late         (start_late[index]),
      .start_late_slot    (start_late_slot[index])
    );

    sram_1p_256x64 u_state (
      .clk       (core_clk),
      .men       (state_men[index]),
      .wen       (state_wen[index]),
      .ren       (state_ren[index]),
      .addr      (state_addr[index]),
      .din       (state_din[index]),
      .dout      (state_dout[index]),
      .bist_en   (state_bist_en[index]),
      .bist_men  (state_bist_men[index]),
      .bist_wen  (state_bist_wen[index]),
      .bist_ren  (state_bist_ren[index]),
      .bist_addr (state_bist_addr[index]),
      .bist_din  (state_bist_din[index])
    );
  end

  // ==========================================================================
  // Shared discriminator and code store
  // ==========================================================================

  discriminator #(
    .LANES (LANES)
  ) u_discriminator (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .gains        (gains),
    .epoch_valid  (epoch_valid),
    .epoch        (epoch),
    .update_valid (update_valid),
    .update       (update)
  );

  code_store #(
    .LANES (LANES)
  ) u_code_store (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .request         (code_request),
    .request_ready   (code_request_ready),
    .response        (code_response),
    .host_valid      (host_code_valid),
    .host_write      (host_code_write),
    .host_code       (host_code_number),
    .host_word       (host_code_word),
    .host_wdata      (host_code_wdata),
    .host_done       (host_code_done),
    .host_rdata      (host_code_rdata),
    .mem_men         (code_men),
    .mem_wen         (code_wen),
    .mem_ren         (code_ren),
    .mem_addr        (code_addr),
    .mem_din         (code_din),
    .mem_dout        (code_dout)
  );

  for (genvar index = 0; index < 4; index++) begin : g_code
    sram_1p_512x64 u_code (
      .clk       (core_clk),
      .men       (code_men[index]),
      .wen       (code_wen[index]),
      .ren       (code_ren[index]),
      .addr      (code_addr[index]),
      .din       (code_din),
      .dout      (code_dout[index]),
      .bist_en   (code_bist_en[index]),
      .bist_men  (code_bist_men[index]),
      .bist_wen  (code_bist_wen[index]),
      .bist_ren  (code_bist_ren[index]),
      .bist_addr (code_bist_addr[index]),
      .bist_din  (code_bist_din[index])
    );
  end

  // ==========================================================================
  // Host interface and timebase
  // ==========================================================================

  host_if #(
    .LANES             (LANES),
    .CHANNELS_PER_LANE (CHANNELS_PER_LANE)
  ) u_host_if (
    .spi_clk            (spi_clock),
    .chip_rst_n_raw     (rst_n),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .clk                (core_clk),
    .rst_n              (chip_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .fe_reset           (fe_reset),
    .meas_enable        (meas_enable),
    .meas_source        (meas_source),
    .meas_period        (meas_period),
    .gains              (gains),
    .code_valid         (host_code_valid),
    .code_write         (host_code_write),
    .code_number        (host_code_number),
    .code_word          (host_code_word),
    .code_wdata         (host_code_wdata),
    .code_done          (host_code_done),
    .code_rdata         (host_code_rdata),
    .state_valid        (host_state_valid),
    .state_addr         (host_state_addr),
    .state_done         (host_state_done),
    .state_rdata        (host_state_rdata),
    .commit_valid       (host_commit_valid),
    .commit_slot        (host_commit_slot),
    .commit_record      (host_commit_record),
    .commit_done        (host_commit_done),
    .overrun            (overrun),
    .instant_lost       (instant_lost),
    .start_late         (start_late),
    .start_late_slot    (start_late_slot),
    .meas_ready         (meas_ready),
    .meas_release       (meas_release),
    .set_frozen         (set_frozen),
    .set_source         (set_source),
    .set_index          (set_index),
    .set_block          (set_block),
    .block_number       (block_number),
    .sequencer_busy     (sequencer_busy),
    .latency_valid      (latency_valid),
    .latency_cycles     (latency_cycles),
    .latency_alone      (latency_alone),
    .bist_fail_macro    (bist_fail_macro),
    .bist_fail_port     (bist_fail_port),
    .bist_result_done   (bist_result_done),
    .irq                (irq)
  );

  timebase u_timebase (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .block_start    (block_start),
    .block_done     (block_done),
    .block_number   (block_number),
    .record_source  (record_source),
    .record_index   (record_index),
    .instant_taken  (instant_taken),
    .free_set_valid (free_set_valid),
    .free_set       (free_set),
    .release_set    (meas_release),
    .meas_ready     (meas_ready),
    .set_frozen     (set_frozen),
    .set_source     (set_source),
    .set_index      (set_index),
    .set_block      (set_block)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk             (core_clk),
    .rst_n           (chip_rst_n),
    .scan_en         (scan_en),
    .fe_clk          (fe_clock),
    .chip_rst_n_raw  (rst_n),
    .test_mode       (test_mode),
    .bist_start      (bist_start),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .fail_macro      (bist_fail_macro),
    .fail_port       (bist_fail_port),
    .result_done     (bist_result_done),
    .sbuf_a_en       (sbuf_a_bist_en),
    .sbuf_a_men      (sbuf_a_bist_men),
    .sbuf_a_wen      (sbuf_a_bist_wen),
    .sbuf_a_ren      (sbuf_a_bist_ren),
    .sbuf_a_addr     (sbuf_a_bist_addr),
    .sbuf_a_din      (sbuf_a_bist_din),
    .sbuf_a_dout     (sbuf_a_dout),
    .sbuf_b_en       (sbuf_b_bist_en),
    .sbuf_b_men      (sbuf_b_bist_men),
    .sbuf_b_wen      (sbuf_b_bist_wen),
    .sbuf_b_ren      (sbuf_b_bist_ren),
    .sbuf_b_addr     (sbuf_b_bist_addr),
    .sbuf_b_din      (sbuf_b_bist_din),
    .sbuf_b_dout     (sbuf_b_dout),
    .code_en         (code_bist_en),
    .code_men        (code_bist_men),
    .code_wen        (code_bist_wen),
    .code_ren        (code_bist_ren),
    .code_addr       (code_bist_addr),
    .code_din        (code_bist_din),
    .code_dout       (code_dout),
    .state_en        (state_bist_en),
    .state_men       (state_bist_men),
    .state_wen       (state_bist_wen),
    .state_ren       (state_bist_ren),
    .state_addr      (state_bist_addr),
    .state_din       (state_bist_din),
    .state_dout      (state_dout)
  );

endmodule
