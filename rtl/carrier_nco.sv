// ----------------------------------------------------------------------------
// carrier_nco.sv  Per-sample carrier phases and cycle count
// ----------------------------------------------------------------------------

module carrier_nco (
  input  logic            advance,
  input  logic [31:0]     phase,
  input  logic [31:0]     rate,
  input  logic [31:0]     cycles,
  input  logic [1:0]      instant_sample,
  output logic [3:0][2:0] phase_index,
  output logic [31:0]     phase_next,
  output logic [31:0]     cycles_next,
  output logic [31:0]     instant_phase,
  output logic [31:0]     instant_cycles
);

  // ==========================================================================
  // Sample phases
  // ==========================================================================

  // Sums are exact in 35 bits so that the cycle count can see the sign
  logic signed [34:0] phase_wide;
  logic signed [34:0] rate_wide;
  logic signed [34:0] sum_1;
  logic signed [34:0] sum_2;
  logic signed [34:0] sum_3;
  logic signed [34:0] sum_4;

  assign phase_wide = {3'b000, phase};
  assign rate_wide  = {{3{rate[31]}}, rate};

  assign sum_1 = phase_wide + rate_wide;
  assign sum_2 = phase_wide + (rate_wide <<< 1);
  assign sum_3 = phase_wide + rate_wide + (rate_wide <<< 1);
  assign sum_4 = phase_wide + (rate_wide <<< 2);

  assign phase_index[0] = phase[31:29];
  assign phase_index[1] = sum_1[31:29];
  assign phase_index[2] = sum_2[31:29];
  assign phase_index[3] = sum_3[31:29];

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  function automatic logic wrap_up(input logic signed [34:0] sum, input logic negative_rate);
    wrap_up = !negative_rate && !sum[34] && (sum[33] || sum[32]);
  endfunction

  function automatic logic wrap_down(input logic signed [34:0] sum, input logic negative_rate);
    wrap_down = negative_rate && sum[34];
  endfunction

  logic [31:0] cycles_up;
  logic [31:0] cycles_down;

  assign cycles_up   = cycles + 32'd1;
  assign cycles_down = cycles - 32'd1;

  always_comb begin
    phase_next  = phase;
    cycles_next = cycles;
    if (advance) begin
      phase_next = sum_4[31:0];
      if (wrap_up(sum_4, rate[31])) begin
        cycles_next = cycles_up;
      end else if (wrap_down(sum_4, rate[31])) begin
        cycles_next = cycles_down;
      end
    end
  end

  // ==========================================================================
  // Instant sample
  // ==========================================================================

  logic signed [34:0] instant_sum;

  always_comb begin
    unique case (instant_sample)
      2'd1:    instant_sum = sum_1;
      2'd2:    instant_sum = sum_2;
      2'd3:    instant_sum = sum_3;
      default: instant_sum = phase_wide;
    endcase
  end

  always_comb begin
    instant_phase  = phase;
    instant_cycles = cycles;
    if (advance) begin
      instant_phase = instant_sum[31:0];
      if (wrap_up(instant_sum, rate[31])) begin
        instant_cycles = cycles_up;
      end else if (wrap_down(instant_sum, rate[31])) begin
        instant_cycles = cycles_down;
      end
    end
  end

endmodule
