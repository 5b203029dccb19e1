// ----------------------------------------------------------------------------
// discriminator.sv  Shared epoch discriminator and loop update
// ----------------------------------------------------------------------------

module discriminator
  import lualaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  gains_t             gains,
  input  logic [LANES-1:0]   epoch_valid,
  input  epoch_t [LANES-1:0] epoch,
  output logic [LANES-1:0]   update_valid,
  output update_t            update
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // ==========================================================================
  // Epoch queue
  // ==========================================================================

  epoch_t [LANES-1:0]   held;
  logic                 grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant_alone;

  disc_queue #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .epoch_valid (epoch_valid),
    .epoch       (epoch),
    .held        (held),
    .grant       (grant),
    .grant_lane  (grant_lane),
    .grant_alone (grant_alone)
  );

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // stage[k] is high k cycles after a grant. Grants are at least 9 cycles
  // apart, so two epochs overlap only in stages 9 and 10 of the older one and
  // 0 and 1 of the newer one. Each shared register below is written and read
  // within fewer than 9 stages.
  //
  //   stage  scale  multiplier operands     products used
  //   1      P
  //   2      E      carrier gains
  //   3      L      P power
  //   4      VE     code error terms
  //   5      VL     VE power                carrier loop
  //   6             VL power                P power
  //   7             code gains              code error
  //   8                                     VE power
  //   9                                     VL power, comparison
  //   10                                    code loop, bump-jump

  logic [10:1]          stage;
  logic [LANE_BITS-1:0] current_lane;
  logic [LANE_BITS-1:0] late_lane;
  logic                 current_alone;
  logic                 late_alone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:1], grant};
    end
  end

  // The datapath below loads only in stages 1 to 10, so it runs on a clock
  // gated by a registered copy of their OR. Registers loaded every cycle
  // hold between epochs instead, and none of them is read there.
  logic busy;
  logic epoch_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= grant || (|stage[9:1]);
    end
  end

  clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (epoch_clock)
  );

  // The next grant can replace the current lane in stage 9, so the closing
  // stages take a copy made in stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_lane  <= '0;
      current_alone <= 1'b0;
    end else if (grant) begin
      current_lane  <= grant_lane;
      current_alone <= grant_alone;
    end
  end

  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      late_lane  <= '0;
      late_alone <= 1'b0;
    end else if (stage[5]) begin
      late_lane  <= current_lane;
      late_alone <= current_alone;
    end
  end

  // ==========================================================================
  // Record selection
  // ==========================================================================

  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] granted_acc;
  logic [31:0]                            granted_freq_state;
  logic [31:0]                            closing_code_state;
  logic                                   closing_code_type;
  logic                                   closing_bj_enable;
  logic [4:0]                             closing_bj_threshold;
  logic [5:0]                             closing_bj_counter;

  assign granted_acc = held[current_lane].acc;

  // The loop states are copied every cycle, so the loop additions start from
  // a register rather than from the lane multiplexer
  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      granted_freq_state <= '0;
      closing_code_state <= '0;
    end else begin
      granted_freq_state <= held[current_lane].freq_state;
      closing_code_state <= held[late_lane].code_state;
    end
  end

  assign closing_code_type    = held[late_lane].code_type;
  assign closing_bj_enable    = held[late_lane].bj_enable;
  assign closing_bj_threshold = held[late_lane].bj_threshold;
  assign closing_bj_counter   = held[late_lane].bj_counter;

  // ==========================================================================
  // Accumulator scaling
  // ==========================================================================

  logic [ACC_WIDTH-1:0] raw_i;
  logic [ACC_WIDTH-1:0] raw_q;
  logic [15:0]          scaled_i;
  logic [15:0]          scaled_q;
  logic [15:0]          prompt_i;
  logic [15:0]          prompt_q;
  logic [15:0]          tap_i;
  logic [15:0]          tap_q;
  logic [15:0]          previous_i;
  logic [15:0]          previous_q;

  always_comb begin
    unique case (1'b1)
      stage[1]: begin
        raw_i = granted_acc[ACC_P_I];
        raw_q = granted_acc[ACC_P_Q];
      end
      stage[2]: begin
        raw_i = granted_acc[ACC_E_I];
        raw_q = granted_acc[ACC_E_Q];
      end
      stage[3]: begin
        raw_i = granted_acc[ACC_L_I];
        raw_q = granted_acc[ACC_L_Q];
      end
      stage[4]: begin
        raw_i = granted_acc[ACC_VE_I];
        raw_q = granted_acc[ACC_VE_Q];
      end
      stage[5]: begin
        raw_i = granted_acc[ACC_VL_I];
        raw_q = granted_acc[ACC_VL_Q];
      end
      default: begin
        raw_i = '0;
        raw_q = '0;
      end
    endcase
  end

  disc_scale u_scale_i (
    .value  (raw_i),
    .shift  (gains.disc_shift),
    .scaled (scaled_i)
  );

  disc_scale u_scale_q (
    .value  (raw_q),
    .shift  (gains.disc_shift),
    .scaled (scaled_q)
  );

  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      prompt_i <= '0;
      prompt_q <= '0;
    end else if (stage[1]) begin
      prompt_i <= scaled_i;
      prompt_q <= scaled_q;
    end
  end

  // Each scaled pair is used in the next two cycles only
  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_i      <= '0;
      tap_q      <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      tap_i      <= scaled_i;
      tap_q      <= scaled_q;
      previous_i <= tap_i;
      previous_q <= tap_q;
    end
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic [16:0] carrier_error;
  logic [16:0] code_error;
  logic [32:0] product_0;
  logic [31:0] product_1;
  logic        next_dot;
  logic [16:0] next_multiplicand_0;
  logic [16:0] next_multiplicand_1;
  logic [15:0] next_multiplier_0;
  logic [15:0] next_multiplier_1;
  logic        dot;
  logic [16:0] multiplicand_0;
  logic [16:0] multiplicand_1;
  logic [15:0] multiplier_0;
  logic [15:0] multiplier_1;

  // Costas error, 17 bits so that -(-32,768) stays exact
  assign carrier_error = prompt_i[15] ? -{prompt_q[15], prompt_q} : {prompt_q[15], prompt_q};

  // Dot sum of the stage 4 terms, at most 65,535 in magnitude after the shift
  assign code_error = product_0[32:16];

  assign next_dot = stage[3] | stage[4] | stage[5] | stage[6];

  always_comb begin
    unique case (1'b1)
      stage[2]: begin
        next_multiplicand_0 = carrier_error;
        next_multiplier_0   = gains.carr_k2;
        next_multiplicand_1 = carrier_error;
        next_multiplier_1   = gains.carr_k1;
      end
      stage[3]: begin
        next_multiplicand_0 = {prompt_i[15], prompt_i};
        next_multiplier_0   = prompt_i;
        next_multiplicand_1 = {prompt_q[15], prompt_q};
        next_multiplier_1   = prompt_q;
      end
      stage[4]: begin
        next_multiplicand_0 = {previous_i[15], previous_i} - {tap_i[15], tap_i};
        next_multiplier_0   = prompt_i;
        next_multiplicand_1 = {previous_q[15], previous_q} - {tap_q[15], tap_q};
        next_multiplier_1   = prompt_q;
      end
      stage[5], stage[6]: begin
        next_multiplicand_0 = {tap_i[15], tap_i};
        next_multiplier_0   = tap_i;
        next_multiplicand_1 = {tap_q[15], tap_q};
        next_multiplier_1   = tap_q;
      end
      stage[7]: begin
        next_multiplicand_0 = code_error;
        next_multiplier_0   = gains.code_k2;
        next_multiplicand_1 = code_error;
        next_multiplier_1   = gains.code_k1;
      end
      default: begin
        next_multiplicand_0 = '0;
        next_multiplier_0   = '0;
        next_multiplicand_1 = '0;
        next_multiplier_1   = '0;
      end
    endcase
  end

  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      dot            <= 1'b0;
      multiplicand_0 <= '0;
      multiplier_0   <= '0;
      multiplicand_1 <= '0;
      multiplier_1   <= '0;
    end else begin
      dot            <= next_dot;
      multiplicand_0 <= next_multiplicand_0;
      multiplier_0   <= next_multiplier_0;
      multiplicand_1 <= next_multiplicand_1;
      multiplier_1   <= next_multiplier_1;
    end
  end

  disc_multiplier u_multiplier (
    .clk            (epoch_clock),
    .rst_n          (rst_n),
    .dot            (dot),
    .multiplicand_0 (multiplicand_0),
    .multiplier_0   (multiplier_0),
    .multiplicand_1 (multiplicand_1),
    .multiplier_1   (multiplier_1),
    .product_0      (product_0),
    .product_1      (product_1)
  );

  // ==========================================================================
  // Loop filters and bump-jump
  // ==========================================================================

  logic [31:0] new_freq_state;
  logic [31:0] new_carrier_rate;
  logic [31:0] new_code_state;
  logic [31:0] new_code_rate;
  logic [5:0]  new_counter;
  logic        jump_valid;
  logic        jump_back;

  loop_filter u_loop_filter (
    .clk                  (epoch_clock),
    .rst_n                (rst_n),
    .carrier_step         (stage[5]),
    .code_step            (stage[10]),
    .freq_state           (granted_freq_state),
    .code_state           (closing_code_state),
    .integral_product     (product_0[31:0]),
    .proportional_product (product_1),
    .new_freq_state       (new_freq_state),
    .new_carrier_rate     (new_carrier_rate),
    .new_code_state       (new_code_state),
    .new_code_rate        (new_code_rate)
  );

  disc_power u_power (
    .clk          (epoch_clock),
    .rst_n        (rst_n),
    .prompt_step  (stage[6]),
    .decide_step  (stage[10]),
    .power        (product_0[31:0]),
    .code_type    (closing_code_type),
    .bj_enable    (closing_bj_enable),
    .bj_threshold (closing_bj_threshold),
    .bj_counter   (closing_bj_counter),
    .new_counter  (new_counter),
    .jump_valid   (jump_valid),
    .jump_back    (jump_back)
  );

  // ==========================================================================
  // Update return
  // ==========================================================================

  logic update_alone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        update_valid[lane] <= stage[10] && (late_lane == LANE_BITS'(lane));
      end
    end
  end

  always_ff @(posedge epoch_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_alone <= 1'b0;
    end else if (stage[10]) begin
      update_alone <= late_alone;
    end
  end

  assign update.carrier_rate = new_carrier_rate;
  assign update.code_rate    = new_code_rate;
  assign update.freq_state   = new_freq_state;
  assign update.code_state   = new_code_state;
  assign update.bj_counter   = new_counter;
  assign update.jump_valid   = jump_valid;
  assign update.jump_back    = jump_back;
  assign update.alone        = update_alone;

endmodule
