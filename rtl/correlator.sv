// ----------------------------------------------------------------------------
// correlator.sv  Carrier wipe-off, five taps and accumulation
// ----------------------------------------------------------------------------

module correlator
  import lualaba_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // stage A inputs
  input  logic                                   valid,
  input  logic [15:0]                            samples,
  input  logic [3:0][2:0]                        phase_index,
  input  logic [3:0]                             sample_carry,
  input  logic [3:0][4:0]                        sample_frac_top,
  input  logic [2:0]                             tap_chips,
  input  logic                                   epoch,
  input  logic [2:0]                             split,

  // channel
  input  logic                                   code_type,
  input  logic [3:0]                             half_spacing,
  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc,
  output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc_next,
  output logic                                   acc_write,
  output logic                                   epoch_valid,
  output logic                                   busy
);

  localparam int VE = 0;
  localparam int E  = 1;
  localparam int P  = 2;
  localparam int L  = 3;
  localparam int VL = 4;

  // ==========================================================================
  // Stage A register
  // ==========================================================================

  logic            a_valid;
  logic [15:0]     a_samples;
  logic [3:0][2:0] a_phase_index;
  logic [3:0]      a_carry;
  logic [3:0][4:0] a_frac_top;
  logic [2:0]      a_chips;
  logic            a_epoch;
  logic [2:0]      a_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid       <= 1'b0;
      a_samples     <= '0;
      a_phase_index <= '0;
      a_carry       <= '0;
      a_frac_top    <= '0;
      a_chips       <= '0;
      a_epoch       <= 1'b0;
      a_split       <= 3'd4;
    end else begin
      a_valid       <= valid;
      a_samples     <= samples;
      a_phase_index <= phase_index;
      a_carry       <= sample_carry;
      a_frac_top    <= sample_frac_top;
      a_chips       <= tap_chips;
      a_epoch       <= epoch;
      a_split       <= epoch ? split : 3'd4;
    end
  end

  // ==========================================================================
  // Stage B: tap replicas and carrier wipe-off
  // ==========================================================================

  logic [TAPS-1:0][3:0]     b_negate_next;
  logic [3:0][4:0]          b_wiped_i_next;
  logic [3:0][4:0]          b_wiped_q_next;

  for (genvar k = 0; k < 4; k++) begin : g_sample
    logic [4:0]        top;
    logic [5:0]        early_sum;
    logic [5:0]        late_difference;
    logic [TAPS-1:0]   tap_carry;
    logic [TAPS-1:0]   tap_borrow;
    logic [TAPS-1:0]   tap_half;

    assign top             = a_frac_top[k];
    assign early_sum       = {1'b0, top} + {2'b00, half_spacing};
    assign late_difference = {1'b0, top} - {2'b00, half_spacing};

    // Taps sit at multiples of 1/32 chip, so only the top five fraction bits move
    assign tap_carry[VE]  = top[4];
    assign tap_borrow[VE] = 1'b0;
    assign tap_half[VE]   = !top[4];
    assign tap_carry[E]   = early_sum[5];
    assign tap_borrow[E]  = 1'b0;
    assign tap_half[E]    = early_sum[4];
    assign tap_carry[P]   = 1'b0;
    assign tap_borrow[P]  = 1'b0;
    assign tap_half[P]    = top[4];
    assign tap_carry[L]   = 1'b0;
    assign tap_borrow[L]  = late_difference[5];
    assign tap_half[L]    = late_difference[4];
    assign tap_carry[VL]  = 1'b0;
    assign tap_borrow[VL] = !top[4];
    assign tap_half[VL]   = !top[4];

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [1:0] offset;
      logic       chip;

      // Window index 0, 1, 2 holds chips n-1, n, n+1
      assign offset = 2'd1 + 2'(a_carry[k]) + 2'(tap_carry[tap]) - 2'(tap_borrow[tap]);
      assign chip   = (offset == 2'd0) ? a_chips[0] : (offset == 2'd1) ? a_chips[1] : a_chips[2];

      // BOC(1,1) sine phase inverts the second half of each E1-C chip
      assign b_negate_next[tap][k] = chip ^ (code_type && tap_half[tap]);
    end

    logic signed [2:0] in_phase;
    logic signed [2:0] quadrature;
    logic signed [4:0] rotation [4];
    logic signed [4:0] wiped_i;
    logic signed [4:0] wiped_q;
    logic [1:0]        quarter;

    assign in_phase   = a_samples[4*k+3] ? (a_samples[4*k+2] ? -3'sd3 : -3'sd1)
                                         : (a_samples[4*k+2] ?  3'sd3 :  3'sd1);
    assign quadrature = a_samples[4*k+1] ? (a_samples[4*k]   ? -3'sd3 : -3'sd1)
                                         : (a_samples[4*k]   ?  3'sd3 :  3'sd1);

    // Wiped I for phase indices 0 to 3; index + 4 negates, and Q is I two indices on
    assign rotation[0] = 5'(2 * in_phase) + 5'(quadrature);
    assign rotation[1] = 5'(in_phase) + 5'(2 * quadrature);
    assign rotation[2] = 5'(2 * quadrature) - 5'(in_phase);
    assign rotation[3] = 5'(quadrature) - 5'(2 * in_phase);

    assign quarter = a_phase_index[k][1:0] + 2'd2;
    assign wiped_i = a_phase_index[k][2] ? -rotation[a_phase_index[k][1:0]] : rotation[a_phase_index[k][1:0]];
    assign wiped_q = (a_phase_index[k][2] ^ a_phase_index[k][1]) ? -rotation[quarter] : rotation[quarter];

    assign b_wiped_i_next[k] = wiped_i;
    assign b_wiped_q_next[k] = wiped_q;
  end

  logic                 b_valid;
  logic [TAPS-1:0][3:0] b_negate;
  logic [3:0][4:0]      b_wiped_i;
  logic [3:0][4:0]      b_wiped_q;
  logic                 b_epoch;
  logic [2:0]           b_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_epoch <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_epoch <= a_epoch;
    end
  end

  // Stage C reads the stage B data only under b_valid
  logic b_clock;

  clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clock)
  );

  always_ff @(posedge b_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_negate  <= '0;
      b_wiped_i <= '0;
      b_wiped_q <= '0;
      b_split   <= 3'd4;
    end else begin
      b_negate  <= b_negate_next;
      b_wiped_i <= b_wiped_i_next;
      b_wiped_q <= b_wiped_q_next;
      b_split   <= a_split;
    end
  end

  // ==========================================================================
  // Stage C: sums before and after the epoch sample
  // ==========================================================================

  logic [ACCUMULATORS-1:0][6:0] c_before_next;
  logic [ACCUMULATORS-1:0][6:0] c_after_next;
  logic [3:0][4:0]              negated_i;
  logic [3:0][4:0]              negated_q;
  logic [3:1]                   before_split;

  for (genvar k = 0; k < 4; k++) begin : g_negate
    assign negated_i[k] = -b_wiped_i[k];
    assign negated_q[k] = -b_wiped_q[k];
  end

  for (genvar k = 1; k < 4; k++) begin : g_mask
    assign before_split[k] = 3'(k) < b_split;
  end

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_sum
    logic signed [4:0] term [4];
    logic signed [4:0] before_term [4];
    logic signed [4:0] after_term [4];
    logic signed [5:0] before_low;
    logic signed [5:0] before_high;
    logic signed [5:0] after_low;

    for (genvar k = 0; k < 4; k++) begin : g_term
      if (index % 2 == 0) begin : g_in_phase
        assign term[k] = b_negate[index/2][k] ? negated_i[k] : b_wiped_i[k];
      end else begin : g_quadrature
        assign term[k] = b_negate[index/2][k] ? negated_q[k] : b_wiped_q[k];
      end
    end

    // Sample 0 always belongs to the finished set
    assign before_term[0] = term[0];
    assign after_term[0]  = '0;
    for (genvar k = 1; k < 4; k++) begin : g_split
      assign before_term[k] = before_split[k] ? term[k] : 5'sd0;
      assign after_term[k]  = before_split[k] ? 5'sd0 : term[k];
    end

    assign before_low  = 6'(before_term[0]) + 6'(before_term[1]);
    assign before_high = 6'(before_term[2]) + 6'(before_term[3]);
    assign after_low   = 6'(after_term[1]) + 6'(after_term[2]);

    assign c_before_next[index] = b_valid ? 7'(before_low) + 7'(before_high) : 7'd0;
    assign c_after_next[index]  = b_valid ? 7'(after_low) + 7'(after_term[3]) : 7'd0;
  end

  logic                         c_valid;
  logic                         c_epoch;
  logic [ACCUMULATORS-1:0][6:0] c_before;
  logic [ACCUMULATORS-1:0][6:0] c_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_epoch <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_epoch <= b_epoch;
    end
  end

  // The sums also load in the cycle after the last valid one, so that a
  // restart with no valid quad adds zero
  logic before_clock;
  logic after_clock;

  clock_gate u_before_gate (
    .clk       (clk),
    .enable    (b_valid || c_valid),
    .scan_en   (scan_en),
    .gated_clk (before_clock)
  );

  always_ff @(posedge before_clock or negedge rst_n) begin
    if (!rst_n) begin
      c_before <= '0;
    end else begin
      c_before <= c_before_next;
    end
  end

  // Kept until the restart that follows its epoch
  clock_gate u_after_gate (
    .clk       (clk),
    .enable    (b_epoch),
    .scan_en   (scan_en),
    .gated_clk (after_clock)
  );

  always_ff @(posedge after_clock or negedge rst_n) begin
    if (!rst_n) begin
      c_after <= '0;
    end else begin
      c_after <= c_after_next;
    end
  end

  // ==========================================================================
  // Stage D: accumulate, split and restart
  // ==========================================================================

  // The finished set stays in the accumulators for the epoch cycle, and the
  // new set restarts from the samples after the split in the cycle after.
  logic restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= c_epoch;
    end
  end

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_acc
    logic [ACC_WIDTH-1:0] base;

    assign base            = restart ? ACC_WIDTH'(signed'(c_after[index])) : acc[index];
    assign acc_next[index] = base + ACC_WIDTH'(signed'(c_before[index]));
  end

  assign acc_write   = c_valid || restart;
  assign epoch_valid = restart;
  assign busy        = a_valid || b_valid || c_valid || a_epoch || b_epoch || c_epoch || restart;

endmodule
