// ----------------------------------------------------------------------------
// host_if.sv  SPI host port, crossing and register file
// ----------------------------------------------------------------------------

module host_if
  import lualaba_pkg::*;
#(
  parameter int LANES             = 4,
  parameter int CHANNELS_PER_LANE = 10
) (
  // SPI domain
  input  logic                   spi_clk,
  input  logic                   chip_rst_n_raw,
  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,

  // core domain
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  output logic                   core_reset,
  output logic                   fe_reset,
  output logic                   meas_enable,
  output logic                   meas_source,
  output logic [23:0]            meas_period,
  output gains_t                 gains,

  // code store
  output logic                   code_valid,
  output logic                   code_write,
  output logic [4:0]             code_number,
  output logic [5:0]             code_word,
  output logic [63:0]            code_wdata,
  input  logic                   code_done,
  input  logic [63:0]            code_rdata,

  // state memories
  output logic [LANES-1:0]       state_valid,
  output logic [7:0]             state_addr,
  input  logic [LANES-1:0]       state_done,
  input  logic [LANES-1:0][63:0] state_rdata,
  output logic [LANES-1:0]       commit_valid,
  output logic [3:0]             commit_slot,
  output staging_t               commit_record,
  input  logic [LANES-1:0]       commit_done,

  // events and status
  input  logic                   overrun,
  input  logic                   instant_lost,
  input  logic [LANES-1:0]       start_late,
  input  logic [LANES-1:0][3:0]  start_late_slot,
  input  logic [1:0]             meas_ready,
  output logic [1:0]             meas_release,
  input  logic [1:0]             set_frozen,
  input  logic [1:0]             set_source,
  input  logic [1:0][11:0]       set_index,
  input  logic [1:0][15:0]       set_block,
  input  logic [15:0]            block_number,
  input  logic                   sequencer_busy,
  input  logic [LANES-1:0]       latency_valid,
  input  logic [LANES-1:0][7:0]  latency_cycles,
  input  logic [LANES-1:0]       latency_alone,
  input  logic [9:0]             bist_fail_macro,
  input  logic [3:0]             bist_fail_port,
  input  logic                   bist_result_done,
  output logic                   irq
);

  // SPI to core
  logic        request_toggle;
  logic        hold_write;
  logic        hold_late;
  logic [15:0] hold_address;
  logic [31:0] hold_data;

  // core to SPI
  logic        acknowledge_toggle;
  logic [31:0] read_data;

  // register file requests
  logic        request_valid;
  logic        request_write;
  logic        request_late;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [31:0] response_data;

  // ==========================================================================
  // SPI slave
  // ==========================================================================

  spi_slave u_spi_slave (
    .spi_clk            (spi_clk),
    .rst_n              (chip_rst_n_raw),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .request_toggle     (request_toggle),
    .hold_write         (hold_write),
    .hold_late          (hold_late),
    .hold_address       (hold_address),
    .hold_data          (hold_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  host_cdc u_host_cdc (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .hold_write         (hold_write),
    .hold_late          (hold_late),
    .hold_address       (hold_address),
    .hold_data          (hold_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_late       (request_late),
    .request_address    (request_address),
    .request_data       (request_data),
    .response_valid     (response_valid),
    .response_data      (response_data)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  reg_file #(
    .LANES             (LANES),
    .CHANNELS_PER_LANE (CHANNELS_PER_LANE)
  ) u_reg_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_late     (request_late),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .core_reset       (core_reset),
    .fe_reset         (fe_reset),
    .meas_enable      (meas_enable),
    .meas_source      (meas_source),
    .meas_period      (meas_period),
    .gains            (gains),
    .code_valid       (code_valid),
    .code_write       (code_write),
    .code_number      (code_number),
    .code_word        (code_word),
    .code_wdata       (code_wdata),
    .code_done        (code_done),
    .code_rdata       (code_rdata),
    .state_valid      (state_valid),
    .state_addr       (state_addr),
    .state_done       (state_done),
    .state_rdata      (state_rdata),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_record    (commit_record),
    .commit_done      (commit_done),
    .overrun          (overrun),
    .instant_lost     (instant_lost),
    .start_late       (start_late),
    .start_late_slot  (start_late_slot),
    .meas_ready       (meas_ready),
    .meas_release     (meas_release),
    .set_frozen       (set_frozen),
    .set_source       (set_source),
    .set_index        (set_index),
    .set_block        (set_block),
    .block_number     (block_number),
    .sequencer_busy   (sequencer_busy),
    .latency_valid    (latency_valid),
    .latency_cycles   (latency_cycles),
    .latency_alone    (latency_alone),
    .bist_fail_macro  (bist_fail_macro),
    .bist_fail_port   (bist_fail_port),
    .bist_result_done (bist_result_done),
    .irq              (irq)
  );

endmodule
