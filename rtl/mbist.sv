// ----------------------------------------------------------------------------
// mbist.sv  Memory BIST controller, collars and result flags
// ----------------------------------------------------------------------------

module mbist #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   fe_clk,
  input  logic                   chip_rst_n_raw,
  input  logic                   test_mode,
  input  logic                   bist_start,
  output logic                   bist_active,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [9:0]             fail_macro,
  output logic [3:0]             fail_port,
  output logic                   result_done,

  // sample buffers, port A on the fe clock net
  output logic [1:0]             sbuf_a_en,
  output logic [1:0]             sbuf_a_men,
  output logic [1:0]             sbuf_a_wen,
  output logic [1:0]             sbuf_a_ren,
  output logic [1:0][8:0]        sbuf_a_addr,
  output logic [1:0][31:0]       sbuf_a_din,
  input  logic [1:0][31:0]       sbuf_a_dout,

  // sample buffers, port B
  output logic [1:0]             sbuf_b_en,
  output logic [1:0]             sbuf_b_men,
  output logic [1:0]             sbuf_b_wen,
  output logic [1:0]             sbuf_b_ren,
  output logic [1:0][8:0]        sbuf_b_addr,
  output logic [1:0][31:0]       sbuf_b_din,
  input  logic [1:0][31:0]       sbuf_b_dout,

  // code memories
  output logic [3:0]             code_en,
  output logic [3:0]             code_men,
  output logic [3:0]             code_wen,
  output logic [3:0]             code_ren,
  output logic [3:0][8:0]        code_addr,
  output logic [3:0][63:0]       code_din,
  input  logic [3:0][63:0]       code_dout,

  // state memories
  output logic [LANES-1:0]       state_en,
  output logic [LANES-1:0]       state_men,
  output logic [LANES-1:0]       state_wen,
  output logic [LANES-1:0]       state_ren,
  output logic [LANES-1:0][7:0]  state_addr,
  output logic [LANES-1:0][63:0] state_din,
  input  logic [LANES-1:0][63:0] state_dout
);

  localparam int PORTS = 8 + LANES;

  logic             fe_rst_n;
  logic             sbuf_window;
  logic             single_window;
  logic [8:0]       address;
  logic             phase_one_write;
  logic             phase_one_read;
  logic             phase_two_write;
  logic             phase_two_read;
  logic             background;
  logic [1:0]       fail_a;
  logic [1:0]       fail_b;
  logic [3:0]       fail_code;
  logic [LANES-1:0] fail_state;

  // ==========================================================================
  // Controller
  // ==========================================================================

  mbist_ctrl #(
    .PORTS (PORTS)
  ) u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .bist_start      (bist_start),
    .port_fail       ({fail_state, fail_code, fail_b, fail_a}),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .sbuf_window     (sbuf_window),
    .single_window   (single_window),
    .address         (address),
    .phase_one_write (phase_one_write),
    .phase_one_read  (phase_one_read),
    .phase_two_write (phase_two_write),
    .phase_two_read  (phase_two_read),
    .background      (background)
  );

  // ==========================================================================
  // Sample buffer collars
  // ==========================================================================

  // Port A collars share the macro's clock net. In func mode their inputs are
  // static, and their release follows the fe clock.
  reset_sync u_fe_reset_sync (
    .clk        (fe_clk),
    .rst_n      (chip_rst_n_raw),
    .test_mode  (test_mode),
    .test_rst_n (chip_rst_n_raw),
    .rst_out_n  (fe_rst_n)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_sbuf
    mbist_collar #(
      .DATA_WIDTH    (32),
      .ADDRESS_WIDTH (9)
    ) u_collar_a (
      .clk        (fe_clk),
      .rst_n      (fe_rst_n),
      .scan_en    (scan_en),
      .window     (sbuf_window),
      .address    (address),
      .write      (phase_one_write),
      .read       (phase_one_read),
      .background (background),
      .bist_en    (sbuf_a_en[bank]),
      .bist_men   (sbuf_a_men[bank]),
      .bist_wen   (sbuf_a_wen[bank]),
      .bist_ren   (sbuf_a_ren[bank]),
      .bist_addr  (sbuf_a_addr[bank]),
      .bist_din   (sbuf_a_din[bank]),
      .dout       (sbuf_a_dout[bank]),
      .fail_flag  (fail_a[bank])
    );

    mbist_collar #(
      .DATA_WIDTH    (32),
      .ADDRESS_WIDTH (9)
    ) u_collar_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .window     (sbuf_window),
      .address    (address),
      .write      (phase_two_write),
      .read       (phase_two_read),
      .background (background),
      .bist_en    (sbuf_b_en[bank]),
      .bist_men   (sbuf_b_men[bank]),
      .bist_wen   (sbuf_b_wen[bank]),
      .bist_ren   (sbuf_b_ren[bank]),
      .bist_addr  (sbuf_b_addr[bank]),
      .bist_din   (sbuf_b_din[bank]),
      .dout       (sbuf_b_dout[bank]),
      .fail_flag  (fail_b[bank])
    );
  end

  // ==========================================================================
  // Code memory collars
  // ==========================================================================

  for (genvar index = 0; index < 4; index++) begin : g_code
    mbist_collar #(
      .DATA_WIDTH    (64),
      .ADDRESS_WIDTH (9)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .window     (single_window),
      .address    (address),
      .write      (phase_one_write),
      .read       (phase_one_read),
      .background (background),
      .bist_en    (code_en[index]),
      .bist_men   (code_men[index]),
      .bist_wen   (code_wen[index]),
      .bist_ren   (code_ren[index]),
      .bist_addr  (code_addr[index]),
      .bist_din   (code_din[index]),
      .dout       (code_dout[index]),
      .fail_flag  (fail_code[index])
    );
  end

  // ==========================================================================
  // State memory collars
  // ==========================================================================

  for (genvar index = 0; index < LANES; index++) begin : g_state
    mbist_collar #(
      .DATA_WIDTH    (64),
      .ADDRESS_WIDTH (8)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .window     (single_window),
      .address    (address),
      .write      (phase_one_write),
      .read       (phase_one_read),
      .background (background),
      .bist_en    (state_en[index]),
      .bist_men   (state_men[index]),
      .bist_wen   (state_wen[index]),
      .bist_ren   (state_ren[index]),
      .bist_addr  (state_addr[index]),
      .bist_din   (state_din[index]),
      .dout       (state_dout[index]),
      .fail_flag  (fail_state[index])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // The port A flags are static outside a BIST run, which is clocked from
  // core_clk through the fe clock mux.
  assign fail_port   = {fail_b[1], fail_a[1], fail_b[0], fail_a[0]};
  assign result_done = bist_done;

  assign fail_macro[0]   = fail_a[0] || fail_b[0];
  assign fail_macro[1]   = fail_a[1] || fail_b[1];
  assign fail_macro[5:2] = fail_code;

  for (genvar index = 0; index < 4; index++) begin : g_state_flag
    if (index < LANES) begin : g_present
      assign fail_macro[6 + index] = fail_state[index];
    end else begin : g_absent
      assign fail_macro[6 + index] = 1'b0;
    end
  end

endmodule
