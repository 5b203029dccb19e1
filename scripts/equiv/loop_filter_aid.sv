// ----------------------------------------------------------------------------
// loop_filter_aid.sv  Carrier aid stages of loop_filter against their sums
// ----------------------------------------------------------------------------

module loop_filter_aid #(
  parameter logic signed [63:0] AID = ((64'sd1 <<< 32) + 64'sd770) / 64'sd1540
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        carrier_step,
  input  logic        code_step,
  input  logic [31:0] freq_state,
  input  logic [31:0] code_state,
  input  logic [31:0] integral_product,
  input  logic [31:0] proportional_product
);

  // Factors of the aid constant, 28 x (5 x 2^8 + 21) + 21 x 2^17
  localparam logic signed [63:0] LOW    = 5;
  localparam logic signed [63:0] ADDEND = 21;
  localparam logic signed [63:0] OUTER  = 28;

  logic [31:0]        new_freq_state;
  logic [31:0]        new_carrier_rate;
  logic [31:0]        new_code_state;
  logic [31:0]        new_code_rate;
  logic signed [34:0] rate_x5;
  logic signed [36:0] rate_x21;
  logic signed [42:0] rate_x1301;
  logic [21:0]        aid;
  logic [31:0]        aid_base;

  // The stage registers are ports of the exposed loop_filter
  loop_filter u_loop_filter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .carrier_step         (carrier_step),
    .code_step            (code_step),
    .freq_state           (freq_state),
    .code_state           (code_state),
    .integral_product     (integral_product),
    .proportional_product (proportional_product),
    .new_freq_state       (new_freq_state),
    .new_carrier_rate     (new_carrier_rate),
    .new_code_state       (new_code_state),
    .new_code_rate        (new_code_rate),
    .rate_x5              (rate_x5),
    .rate_x21             (rate_x21),
    .rate_x1301           (rate_x1301),
    .aid                  (aid),
    .aid_base             (aid_base)
  );

  // ==========================================================================
  // Values of the cycle before
  // ==========================================================================

  logic               started;
  logic signed [31:0] rate_before;
  logic signed [34:0] x5_before;
  logic signed [36:0] x21_before;
  logic signed [42:0] x1301_before;
  logic signed [21:0] aid_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      rate_before  <= '0;
      x5_before    <= '0;
      x21_before   <= '0;
      x1301_before <= '0;
      aid_before   <= '0;
    end else begin
      started      <= 1'b1;
      rate_before  <= new_carrier_rate;
      x5_before    <= rate_x5;
      x21_before   <= rate_x21;
      x1301_before <= rate_x1301;
      aid_before   <= aid;
    end
  end

  // The proof starts in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Each stage holds the exact sum of the stage before
  // ==========================================================================

  // With the rate held for four edges, the stages then give 1,301 w, and the
  // aid floor((28 x 1,301 + 21 x 2^17) w / 2^32), which is the rule's as
  // long as the factors make up AID
  logic signed [63:0] x5_sum;
  logic signed [63:0] x21_sum;
  logic signed [63:0] x1301_sum;
  logic signed [63:0] aid_sum;

  assign x5_sum    = LOW * 64'(rate_before);
  assign x21_sum   = ADDEND * 64'(rate_before);
  assign x1301_sum = (64'(x5_before) <<< 8) + 64'(x21_before);
  assign aid_sum   = (OUTER * 64'(x1301_before) + (64'(x21_before) <<< 17)) >>> 32;

  always_comb begin
    assert (OUTER * (LOW * 64'sd256 + ADDEND) + ADDEND * (64'sd1 <<< 17) == AID);
    if (rst_n && started) begin
      assert (64'(rate_x5) == x5_sum);
      assert (64'(rate_x21) == x21_sum);
      assert (64'(rate_x1301) == x1301_sum);
      assert (aid == 22'(aid_sum));
      assert (aid_base == 32'h0800_0000 + 32'(aid_before));
    end
  end

endmodule
