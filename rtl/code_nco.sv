// ----------------------------------------------------------------------------
// code_nco.sv  Code phase, epoch detection, borrow and jump
// ----------------------------------------------------------------------------

module code_nco
  import lualaba_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic            apply,
  input  logic            code_type,
  input  logic [31:0]     frac,
  input  logic [31:0]     rate,
  input  logic [11:0]     chip,
  input  logic            borrow,
  input  logic [31:0]     epoch_count,
  input  logic [31:0]     update_rate,
  input  logic            jump_forward,
  input  logic            jump_back,
  input  logic [1:0]      instant_sample,
  output logic [3:0]      sample_carry,
  output logic [3:0][4:0] sample_frac_top,
  output logic [31:0]     frac_next,
  output logic [11:0]     chip_next,
  output logic            chip_advance,
  output logic            borrow_next,
  output logic [31:0]     epoch_count_next,
  output logic            epoch,
  output logic [2:0]      split,
  output logic            word_forward,
  output logic            word_back,
  output logic [11:0]     instant_chip,
  output logic            instant_borrow,
  output logic [31:0]     instant_epoch_count
);

  // ==========================================================================
  // Sample phases of the quad, held from the cycle before
  // ==========================================================================

  // The sums F + kR are added one cycle ahead and written with the phase, so
  // every decision of the quad starts from a flop rather than a carry chain.
  // Samples 1 to 3 keep only their carry and top fraction bits.
  logic [32:0]     quad_sum;
  logic [3:1][5:0] sample_top;
  logic [3:0]      carry;

  assign carry[0] = 1'b0;
  assign carry[1] = advance && sample_top[1][5];
  assign carry[2] = advance && sample_top[2][5];
  assign carry[3] = advance && sample_top[3][5];

  assign sample_carry       = carry;
  assign sample_frac_top[0] = frac[31:27];
  assign sample_frac_top[1] = sample_top[1][4:0];
  assign sample_frac_top[2] = sample_top[2][4:0];
  assign sample_frac_top[3] = sample_top[3][4:0];

  // ==========================================================================
  // Chip candidates modulo the code length
  // ==========================================================================

  logic [11:0] last_chip;
  logic        at_last;
  logic        at_second_last;
  logic        at_zero;
  logic [11:0] chip_minus;
  logic [11:0] chip_plus;
  logic [11:0] chip_plus_two;

  assign last_chip      = code_type ? 12'(E1C_LENGTH - 1) : 12'(CA_LENGTH - 1);
  assign at_last        = chip == last_chip;
  assign at_second_last = chip == last_chip - 12'd1;
  assign at_zero        = chip == 12'd0;

  assign chip_minus    = at_zero ? last_chip : chip - 12'd1;
  assign chip_plus     = at_last ? 12'd0 : chip + 12'd1;
  assign chip_plus_two = at_last ? 12'd1 : (at_second_last ? 12'd0 : chip + 12'd2);

  // ==========================================================================
  // Advance by the quad, then the jump
  // ==========================================================================

  logic        advance_carry;
  logic [31:0] frac_advanced;
  logic        forward_step;
  logic        back_step;
  logic        advance_crossing;
  logic        forward_crossing;
  logic        back_crossing;
  logic        crossing;
  logic        advanced_at_last;
  logic        advanced_at_zero;

  assign advance_carry = advance && quad_sum[32];
  assign chip_advance  = advance_carry;
  assign frac_advanced = advance ? quad_sum[31:0] : frac;

  // A half-chip jump flips bit 31 and moves the chip on its carry or borrow
  assign forward_step = jump_forward && frac_advanced[31];
  assign back_step    = jump_back && !frac_advanced[31];
  assign frac_next    = frac_advanced ^ {(jump_forward || jump_back), 31'd0};

  logic select_plus_two;
  logic select_plus;
  logic select_minus;

  assign select_plus_two = advance_carry && forward_step;
  assign select_plus     = advance_carry ? !forward_step && !back_step : forward_step;
  assign select_minus    = !advance_carry && back_step;

  always_comb begin
    if (select_plus_two) begin
      chip_next = chip_plus_two;
    end else if (select_plus) begin
      chip_next = chip_plus;
    end else if (select_minus) begin
      chip_next = chip_minus;
    end else begin
      chip_next = chip;
    end
  end

  assign advanced_at_last = advance_carry ? at_second_last : at_last;
  assign advanced_at_zero = advance_carry ? at_last : at_zero;

  assign advance_crossing = advance_carry && at_last;
  assign forward_crossing = forward_step && advanced_at_last;
  assign back_crossing    = back_step && advanced_at_zero;
  assign crossing         = advance_crossing || forward_crossing;

  // A crossing after a backward jump over the epoch only clears borrow
  logic [31:0] epoch_count_up;

  assign epoch_count_up   = epoch_count + 32'd1;
  assign epoch            = crossing && !borrow;
  assign borrow_next      = back_crossing || (borrow && !crossing);
  assign epoch_count_next = epoch ? epoch_count_up : epoch_count;

  always_comb begin
    if (!advance_crossing) begin
      split = 3'd4;
    end else if (carry[1]) begin
      split = 3'd1;
    end else if (carry[2]) begin
      split = 3'd2;
    end else if (carry[3]) begin
      split = 3'd3;
    end else begin
      split = 3'd4;
    end
  end

  // ==========================================================================
  // Word changes of the E1-C window
  // ==========================================================================

  // Each case is decided from flops, and advance and the jumps only select at
  // the end, since the stream valid and the update arrive late in the cycle.
  logic word_last_chip;
  logic word_second_last_chip;
  logic word_first_chip;
  logic advanced_forward;
  logic advanced_forward_jump;
  logic advanced_back_jump;
  logic advanced_back;
  logic held_forward;
  logic held_back;

  // E1-C word boundaries
  assign word_last_chip        = code_type && ((chip[5:0] == 6'd63) || at_last);
  assign word_second_last_chip = code_type && ((chip[5:0] == 6'd62) || at_second_last);
  assign word_first_chip       = code_type && (chip[5:0] == 6'd0);

  // advance with no jump, a forward jump or a backward jump
  assign advanced_forward      = quad_sum[32] && word_last_chip;
  assign advanced_forward_jump = quad_sum[32] ? word_last_chip || (quad_sum[31] && word_second_last_chip)
                                              : quad_sum[31] && word_last_chip;
  assign advanced_back_jump    = quad_sum[32] && quad_sum[31] && word_last_chip;
  assign advanced_back         = !quad_sum[32] && !quad_sum[31] && word_first_chip;

  // jump alone
  assign held_forward = frac[31] && word_last_chip;
  assign held_back    = !frac[31] && word_first_chip;

  always_comb begin
    if (advance) begin
      if (jump_forward) begin
        word_forward = advanced_forward_jump;
      end else if (jump_back) begin
        word_forward = advanced_back_jump;
      end else begin
        word_forward = advanced_forward;
      end
      word_back = jump_back && advanced_back;
    end else begin
      word_forward = jump_forward && held_forward;
      word_back    = jump_back && held_back;
    end
  end

  // ==========================================================================
  // Sums for the next quad
  // ==========================================================================

  // One add per sum, from the phase and rate that the active set takes at
  // this edge. After a swap the sums are rebuilt a cycle later from the new
  // active set, since the pass start arrives from the sequencer with little
  // of the cycle left. The third multiple goes through a carry-save stage.
  logic [31:0] base;
  logic [31:0] step_rate;
  logic [32:0] rate_once;
  logic [32:0] rate_twice;
  logic [32:0] rate_four;
  logic [32:0] save_sum;
  logic [31:0] save_majority;
  logic [32:0] save_carry;
  logic [32:0] next_1;
  logic [32:0] next_2;
  logic [32:0] next_3;
  logic [32:0] next_4;

  assign base = frac_next;

  always_comb begin
    if (apply) begin
      step_rate = update_rate;
    end else begin
      step_rate = rate;
    end
  end

  assign rate_once  = {1'b0, step_rate};
  assign rate_twice = {step_rate, 1'b0};
  assign rate_four  = {step_rate[30:0], 2'b00};

  assign save_sum      = {1'b0, base} ^ rate_once ^ rate_twice;
  assign save_majority = (base & rate_once[31:0]) | (base & rate_twice[31:0]) | (rate_once[31:0] & rate_twice[31:0]);
  assign save_carry    = {save_majority, 1'b0};

  assign next_1 = {1'b0, base} + rate_once;
  assign next_2 = {1'b0, base} + rate_twice;
  assign next_3 = save_sum + save_carry;
  assign next_4 = {1'b0, base} + rate_four;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_sum   <= '0;
      sample_top <= '0;
    end else begin
      quad_sum      <= next_4;
      sample_top[1] <= next_1[32:27];
      sample_top[2] <= next_2[32:27];
      sample_top[3] <= next_3[32:27];
    end
  end

  // ==========================================================================
  // Instant sample
  // ==========================================================================

  logic instant_carry;
  logic instant_crossing;

  assign instant_carry       = carry[instant_sample];
  assign instant_crossing    = instant_carry && at_last;
  assign instant_chip        = instant_carry ? chip_plus : chip;
  assign instant_borrow      = borrow && !instant_crossing;
  assign instant_epoch_count = (instant_crossing && !borrow) ? epoch_count_up : epoch_count;

endmodule
