// ----------------------------------------------------------------------------
// mbist_collar.sv  BIST pin drive and read compare for one port
// ----------------------------------------------------------------------------

module mbist_collar #(
  parameter int DATA_WIDTH    = 64,
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // broadcast from the controller
  input  logic                     window,
  input  logic [8:0]               address,
  input  logic                     write,
  input  logic                     read,
  input  logic                     background,

  // macro port
  output logic                     bist_en,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [ADDRESS_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0]    bist_din,
  input  logic [DATA_WIDTH-1:0]    dout,

  output logic                     fail_flag
);

  logic                  in_range;
  logic                  even_trunk;
  logic                  odd_trunk;
  logic                  read_pending;
  logic                  read_check;
  logic                  expect_pending;
  logic                  expect_check;
  logic [DATA_WIDTH-1:0] dout_sample;
  logic [DATA_WIDTH-1:0] expected;
  logic                  mismatch;

  // ==========================================================================
  // Address range
  // ==========================================================================

  // A smaller macro sits out the upper addresses of the march
  if (ADDRESS_WIDTH < 9) begin : g_partial
    assign in_range = address[8:ADDRESS_WIDTH] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Every register below is idle, or unread, while the window is down and no
  // read is still in the compare pipeline
  logic collar_clock;

  clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (window || bist_en || read_pending || read_check),
    .scan_en   (scan_en),
    .gated_clk (collar_clock)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      even_trunk <= 1'b0;
      odd_trunk  <= 1'b1;
    end else begin
      bist_en    <= window;
      bist_men   <= (write || read) && in_range;
      bist_wen   <= write && in_range;
      bist_ren   <= read && in_range;
      bist_addr  <= address[ADDRESS_WIDTH-1:0];
      even_trunk <= background;
      odd_trunk  <= !background;
    end
  end

  // Background D0 has the odd bits set, D1 the even bits
  assign bist_din = {(DATA_WIDTH / 2){odd_trunk, even_trunk}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // DOUT is valid in the cycle after the read and is sampled at the macro
  // before the compare, because the read leaves too little of the period.
  always_ff @(posedge collar_clock) begin
    dout_sample <= dout;
  end

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      read_check     <= 1'b0;
      expect_pending <= 1'b0;
      expect_check   <= 1'b0;
      fail_flag      <= 1'b0;
    end else begin
      read_pending   <= bist_ren;
      read_check     <= read_pending;
      expect_pending <= even_trunk;
      expect_check   <= expect_pending;
      fail_flag      <= fail_flag || mismatch;
    end
  end

  assign expected = {(DATA_WIDTH / 2){!expect_check, expect_check}};
  assign mismatch = read_check && |(dout_sample ^ expected);

endmodule
