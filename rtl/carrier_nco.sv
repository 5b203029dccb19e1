// ----------------------------------------------------------------------------
// carrier_nco.sv  Per-sample carrier phases and cycle count
// ----------------------------------------------------------------------------

module carrier_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic            apply,
  input  logic [31:0]     phase,
  input  logic [31:0]     rate,
  input  logic [31:0]     cycles,
  input  logic [31:0]     update_rate,
  input  logic [1:0]      instant_sample,
  output logic [3:0][2:0] phase_index,
  output logic [31:0]     phase_next,
  output logic [31:0]     cycles_next,
  output logic [31:0]     instant_cycles
);

  // ==========================================================================
  // Sample phases of the quad, held from the cycle before
  // ==========================================================================

  // The sums P + kW are exact in 35 bits, so that the cycle count can see
  // the sign. They are added one cycle ahead and written with the phase.
  // Samples 1 to 3 keep only the three bits above the phase and its index.
  logic signed [34:0] quad_sum;
  logic [3:1][5:0]    sample_top;

  assign phase_index[0] = phase[31:29];
  assign phase_index[1] = sample_top[1][2:0];
  assign phase_index[2] = sample_top[2][2:0];
  assign phase_index[3] = sample_top[3][2:0];

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  // The bits above the phase give floor((P + kW) / 2^32) as a signed count
  // of -2 to +2. P + 4W can wrap twice in a quad once |W| reaches 2^30.
  logic signed [2:0] quad_wraps;

  assign quad_wraps = quad_sum[34:32];

  always_comb begin
    phase_next  = phase;
    cycles_next = cycles;
    if (advance) begin
      phase_next  = quad_sum[31:0];
      cycles_next = cycles + 32'(quad_wraps);
    end
  end

  // ==========================================================================
  // Sums for the next quad
  // ==========================================================================

  // One add per sum, from the phase and rate that the active set takes at
  // this edge. After a swap the sums are rebuilt a cycle later from the new
  // active set, since the pass start arrives from the sequencer with little
  // of the cycle left. The third multiple goes through a carry-save stage.
  logic [31:0]        base;
  logic [31:0]        step_rate;
  logic signed [34:0] base_wide;
  logic signed [34:0] rate_once;
  logic signed [34:0] rate_twice;
  logic signed [34:0] rate_four;
  logic [34:0]        save_sum;
  logic [33:0]        save_majority;
  logic [34:0]        save_carry;
  logic signed [34:0] next_1;
  logic signed [34:0] next_2;
  logic signed [34:0] next_3;
  logic signed [34:0] next_4;

  assign base = phase_next;

  always_comb begin
    if (apply) begin
      step_rate = update_rate;
    end else begin
      step_rate = rate;
    end
  end

  assign base_wide  = {3'b000, base};
  assign rate_once  = {{3{step_rate[31]}}, step_rate};
  assign rate_twice = rate_once <<< 1;
  assign rate_four  = rate_once <<< 2;

  assign save_sum      = base_wide ^ rate_once ^ rate_twice;
  assign save_majority = (base_wide[33:0] & rate_once[33:0])
                         | (base_wide[33:0] & rate_twice[33:0])
                         | (rate_once[33:0] & rate_twice[33:0]);
  assign save_carry    = {save_majority, 1'b0};

  assign next_1 = base_wide + rate_once;
  assign next_2 = base_wide + rate_twice;
  assign next_3 = save_sum + save_carry;
  assign next_4 = base_wide + rate_four;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_sum   <= '0;
      sample_top <= '0;
    end else begin
      quad_sum      <= next_4;
      sample_top[1] <= next_1[34:29];
      sample_top[2] <= next_2[34:29];
      sample_top[3] <= next_3[34:29];
    end
  end

  // ==========================================================================
  // Instant sample
  // ==========================================================================

  logic signed [2:0] instant_wraps;

  always_comb begin
    unique case (instant_sample)
      2'd1:    instant_wraps = sample_top[1][5:3];
      2'd2:    instant_wraps = sample_top[2][5:3];
      2'd3:    instant_wraps = sample_top[3][5:3];
      default: instant_wraps = 3'sd0;
    endcase
  end

  always_comb begin
    instant_cycles = cycles;
    if (advance) begin
      instant_cycles = cycles + 32'(instant_wraps);
    end
  end

endmodule
