// ----------------------------------------------------------------------------
// carrier_nco_wraps.sv  Carrier phases and wrap counts against their rule
// ----------------------------------------------------------------------------

module carrier_nco_wraps #(
  parameter int WRAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        apply,
  input  logic [31:0] phase,
  input  logic [31:0] rate,
  input  logic [31:0] cycles,
  input  logic [31:0] update_rate,
  input  logic [1:0]  instant_sample
);

  logic [11:0] phase_index;
  logic [31:0] phase_next;
  logic [31:0] cycles_next;
  logic [31:0] instant_cycles;

  carrier_nco u_carrier_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .apply          (apply),
    .phase          (phase),
    .rate           (rate),
    .cycles         (cycles),
    .update_rate    (update_rate),
    .instant_sample (instant_sample),
    .phase_index    (phase_index),
    .phase_next     (phase_next),
    .cycles_next    (cycles_next),
    .instant_cycles (instant_cycles)
  );

  // ==========================================================================
  // Environment of the lane
  // ==========================================================================

  // A quad advances from the phase and rate that the active set took at the
  // edge before, which the lane keeps to by idling a cycle after each swap
  logic        started;
  logic [31:0] phase_before;
  logic [31:0] rate_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      phase_before <= '0;
      rate_before  <= '0;
    end else begin
      started      <= 1'b1;
      phase_before <= phase_next;
      rate_before  <= apply ? update_rate : rate;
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
    if (advance) begin
      assume (started && phase == phase_before && rate == rate_before);
    end
  end

  // ==========================================================================
  // Rule: P + k W exact, wraps floor((P + k W) / 2^32)
  // ==========================================================================

  function automatic logic signed [35:0] sample_sum(input logic [31:0] base, input logic [31:0] step,
                                                   input logic [2:0] k);
    sample_sum = 36'(base) + 36'($signed(step)) * $signed({1'b0, k});
  endfunction

  function automatic logic [31:0] wrapped(input logic [31:0] count, input logic signed [35:0] sum);
    logic signed [35:0] wraps;
    wraps = sum >>> 32;
    if (wraps > WRAPS) begin
      wraps = WRAPS;
    end else if (wraps < -WRAPS) begin
      wraps = -WRAPS;
    end
    wrapped = count + 32'(wraps);
  endfunction

  logic signed [35:0] quad_sum;
  logic signed [35:0] instant_sum;
  logic signed [35:0] sample_sums [4];

  assign quad_sum    = sample_sum(phase, rate, 3'd4);
  assign instant_sum = sample_sum(phase, rate, {1'b0, instant_sample});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_sums[k] = sample_sum(phase, rate, 3'(k));
    end
  end

  always_comb begin
    if (rst_n && advance) begin
      assert (phase_next == quad_sum[31:0]);
      assert (cycles_next == wrapped(cycles, quad_sum));
      assert (instant_cycles == wrapped(cycles, instant_sum));
      for (int k = 0; k < 4; k++) begin
        assert (phase_index[3*k +: 3] == sample_sums[k][31:29]);
      end
    end
    if (rst_n && !advance) begin
      assert (phase_next == phase);
      assert (cycles_next == cycles);
      assert (instant_cycles == cycles);
    end
  end

endmodule
