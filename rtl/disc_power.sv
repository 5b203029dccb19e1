// ----------------------------------------------------------------------------
// disc_power.sv  Tap powers, side-peak comparison and bump-jump
// ----------------------------------------------------------------------------

module disc_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prompt_step,
  input  logic        decide_step,
  input  logic [31:0] power,
  input  logic        code_type,
  input  logic        bj_enable,
  input  logic [4:0]  bj_threshold,
  input  logic [5:0]  bj_counter,
  output logic [5:0]  new_counter,
  output logic        jump_valid,
  output logic        jump_back
);

  logic [31:0]       prompt_power;
  logic [31:0]       last_power;
  logic              very_early_wins;
  logic              very_early_not_below;
  logic              very_late_wins;
  logic signed [5:0] counter;
  logic signed [6:0] threshold;
  logic signed [1:0] direction;
  logic signed [6:0] stepped;
  logic signed [5:0] saturated;
  logic              jump_forward;
  logic              jump_backward;

  // ==========================================================================
  // Powers and comparison
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_power <= '0;
    end else if (prompt_step) begin
      prompt_power <= power;
    end
  end

  // Very early power arrives the cycle before very late power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_power           <= '0;
      very_early_wins      <= 1'b0;
      very_early_not_below <= 1'b0;
      very_late_wins       <= 1'b0;
    end else begin
      last_power           <= power;
      very_early_wins      <= last_power > prompt_power;
      very_early_not_below <= last_power >= power;
      very_late_wins       <= power > prompt_power;
    end
  end

  // ==========================================================================
  // Up-down counter
  // ==========================================================================

  assign counter   = bj_counter;
  assign threshold = {2'b00, bj_threshold};

  always_comb begin
    if (very_early_wins && very_early_not_below) begin
      direction = 2'sd1;
    end else if (very_late_wins) begin
      direction = -2'sd1;
    end else if (counter > 6'sd0) begin
      direction = -2'sd1;
    end else if (counter < 6'sd0) begin
      direction = 2'sd1;
    end else begin
      direction = 2'sd0;
    end
  end

  assign stepped = 7'(counter) + 7'(direction);

  always_comb begin
    if (stepped > 7'sd31) begin
      saturated = 6'sd31;
    end else if (stepped < -7'sd32) begin
      saturated = -6'sd32;
    end else begin
      saturated = stepped[5:0];
    end
  end

  // A threshold of 0 never jumps
  assign jump_forward  = (threshold != 7'sd0) && (7'(saturated) >= threshold);
  assign jump_backward = (threshold != 7'sd0) && (7'(saturated) <= -threshold);

  // C/A channels and channels without bump-jump keep their counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_counter <= '0;
      jump_valid  <= 1'b0;
      jump_back   <= 1'b0;
    end else if (decide_step) begin
      if (!(code_type && bj_enable)) begin
        new_counter <= bj_counter;
        jump_valid  <= 1'b0;
        jump_back   <= 1'b0;
      end else if (jump_forward || jump_backward) begin
        new_counter <= '0;
        jump_valid  <= 1'b1;
        jump_back   <= jump_backward;
      end else begin
        new_counter <= saturated;
        jump_valid  <= 1'b0;
        jump_back   <= 1'b0;
      end
    end
  end

endmodule
