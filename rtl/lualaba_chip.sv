// ----------------------------------------------------------------------------
// lualaba_chip.sv  Pad ring and core of the chip
// ----------------------------------------------------------------------------

module lualaba_chip (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       time_mark,
  input  wire       bist_start,
  output wire       bist_done,
  output wire       bist_fail,
  input  wire       fe_clk,
  input  wire [1:0] fe_i,
  input  wire [1:0] fe_q,
  input  wire       fe_en,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  output wire       epoch_stb,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // Core side of the pads
  wire core_clk_core;
  wire rst_n_core;
  wire time_mark_core;
  wire bist_start_core;
  wire fe_clk_core;
  wire fe_i_0_core;
  wire fe_i_1_core;
  wire fe_q_0_core;
  wire fe_q_1_core;
  wire fe_en_core;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire test_mode_core;
  wire scan_en_core;
  wire scan_in_0_core;
  wire scan_in_1_core;
  wire scan_in_2_core;
  wire scan_in_3_core;
  wire bist_done_core;
  wire bist_fail_core;
  wire spi_miso_core;
  wire irq_core;
  wire epoch_stb_core;
  wire scan_out_0_core;
  wire scan_out_1_core;
  wire scan_out_2_core;
  wire scan_out_3_core;
  wire scan_out_0_pad;
  wire scan_out_1_pad;
  wire scan_out_2_pad;
  wire scan_out_3_pad;

  // Input pads
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_core));
  sg13g2_IOPadIn u_pad_time_mark (.pad (time_mark), .p2c (time_mark_core));
  sg13g2_IOPadIn u_pad_bist_start (.pad (bist_start), .p2c (bist_start_core));
  sg13g2_IOPadIn u_pad_fe_clk (.pad (fe_clk), .p2c (fe_clk_core));
  sg13g2_IOPadIn u_pad_fe_i_0 (.pad (fe_i[0]), .p2c (fe_i_0_core));
  sg13g2_IOPadIn u_pad_fe_i_1 (.pad (fe_i[1]), .p2c (fe_i_1_core));
  sg13g2_IOPadIn u_pad_fe_q_0 (.pad (fe_q[0]), .p2c (fe_q_0_core));
  sg13g2_IOPadIn u_pad_fe_q_1 (.pad (fe_q[1]), .p2c (fe_q_1_core));
  sg13g2_IOPadIn u_pad_fe_en (.pad (fe_en), .p2c (fe_en_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad (spi_sck), .p2c (spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad (scan_in[0]), .p2c (scan_in_0_core));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad (scan_in[1]), .p2c (scan_in_1_core));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad (scan_in[2]), .p2c (scan_in_2_core));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad (scan_in[3]), .p2c (scan_in_3_core));

  // Output pads
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad (bist_done), .c2p (bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad (bist_fail), .c2p (bist_fail_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (irq_core));
  sg13g2_IOPadOut16mA u_pad_epoch_stb (.pad (epoch_stb), .c2p (epoch_stb_core));

  // Scan outputs, gated low outside shift
  // The gates are kit cells, so synthesis keeps them while the core still
  // ties scan_out low. A tri-state pad was avoided because its delay tables
  // stop at 10 pF, below the board load and the bond pad.
  (* keep *) sg13g2_and2_2 u_scan_out_gate_0 (.A (scan_out_0_core), .B (scan_en_core), .X (scan_out_0_pad));
  (* keep *) sg13g2_and2_2 u_scan_out_gate_1 (.A (scan_out_1_core), .B (scan_en_core), .X (scan_out_1_pad));
  (* keep *) sg13g2_and2_2 u_scan_out_gate_2 (.A (scan_out_2_core), .B (scan_en_core), .X (scan_out_2_pad));
  (* keep *) sg13g2_and2_2 u_scan_out_gate_3 (.A (scan_out_3_core), .B (scan_en_core), .X (scan_out_3_pad));

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (scan_out_0_pad));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (scan_out_1_pad));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (scan_out_2_pad));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (scan_out_3_pad));

  // Supply pads, a core pair on every side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  lualaba_core #(
    .LANES             (3),
    .CHANNELS_PER_LANE (10)
  ) u_core (
    .core_clk   (core_clk_core),
    .fe_clk     (fe_clk_core),
    .spi_sck    (spi_sck_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    ({scan_in_3_core, scan_in_2_core, scan_in_1_core, scan_in_0_core}),
    .scan_out   ({scan_out_3_core, scan_out_2_core, scan_out_1_core, scan_out_0_core}),
    .fe_i       ({fe_i_1_core, fe_i_0_core}),
    .fe_q       ({fe_q_1_core, fe_q_0_core}),
    .fe_en      (fe_en_core),
    .time_mark  (time_mark_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .epoch_stb  (epoch_stb_core),
    .bist_start (bist_start_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core)
  );

endmodule
