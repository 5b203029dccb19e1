// ----------------------------------------------------------------------------
// loop_filter.sv  Carrier and carrier-aided code loop filters
// ----------------------------------------------------------------------------

module loop_filter
  import lualaba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        carrier_step,
  input  logic        code_step,
  input  logic [31:0] freq_state,
  input  logic [31:0] code_state,
  input  logic [31:0] integral_product,
  input  logic [31:0] proportional_product,
  output logic [31:0] new_freq_state,
  output logic [31:0] new_carrier_rate,
  output logic [31:0] new_code_state,
  output logic [31:0] new_code_rate
);

  logic [31:0] integral_term;
  logic [31:0] proportional_term;

  // Gain products scaled by 2^-8, floor
  assign integral_term     = 32'($signed(integral_product) >>> 8);
  assign proportional_term = 32'($signed(proportional_product) >>> 8);

  // ==========================================================================
  // Carrier loop
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_freq_state   <= '0;
      new_carrier_rate <= '0;
    end else if (carrier_step) begin
      new_freq_state   <= freq_state + integral_term;
      new_carrier_rate <= freq_state + integral_term + proportional_term;
    end
  end

  // ==========================================================================
  // Carrier aid
  // ==========================================================================

  // The aid constant is 2,788,940 = 28 x 1,301 + 21 x 2^17 and 1,301 = 5 x
  // 256 + 21, so the 54-bit product takes four short additions. The last one
  // resolves the carry into bit 32 first and the upper bits a cycle later,
  // which keeps every carry chain within 35 bits. All stages follow the held
  // carrier rate, so the aid settles four cycles after the carrier step and
  // stays until the next one.
  logic signed [31:0] rate;
  logic signed [34:0] rate_x5;
  logic signed [36:0] rate_x21;
  logic signed [42:0] rate_x1301;
  logic [53:0]        addend_high;
  logic [53:0]        addend_middle;
  logic [53:0]        addend_low;
  logic [53:0]        sum_bits;
  logic [53:0]        carry_bits;
  logic               lower_carry;
  logic [21:0]        sum_upper;
  logic [21:0]        carry_upper;
  logic               carry_32;
  logic [21:0]        aid;
  logic [31:0]        aid_base;

  assign rate = new_carrier_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_x5  <= '0;
      rate_x21 <= '0;
    end else begin
      rate_x5  <= 35'(rate) + (35'(rate) <<< 2);
      rate_x21 <= (37'(rate) <<< 4) + (37'(rate) <<< 2) + 37'(rate);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_x1301 <= '0;
    end else begin
      rate_x1301 <= (43'(rate_x5) <<< 8) + 43'(rate_x21);
    end
  end

  // Carry-save sum of 32 v - 4 v + 2^17 x 21 w, with v = 1,301 w. The
  // subtrahend goes in inverted, and its +1 takes the free bit 0 of the
  // carry word.
  assign addend_high   = 54'(rate_x1301) << 5;
  assign addend_middle = ~(54'(rate_x1301) << 2);
  assign addend_low    = 54'(rate_x21) << 17;
  assign sum_bits      = addend_high ^ addend_middle ^ addend_low;
  assign carry_bits    = {((addend_high[52:0] & addend_middle[52:0])
                           | (addend_high[52:0] & addend_low[52:0])
                           | (addend_middle[52:0] & addend_low[52:0])), 1'b1};
  assign lower_carry   = 1'(({1'b0, sum_bits[31:0]} + {1'b0, carry_bits[31:0]}) >> 32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_upper   <= '0;
      carry_upper <= '0;
      carry_32    <= 1'b0;
    end else begin
      sum_upper   <= sum_bits[53:32];
      carry_upper <= carry_bits[53:32];
      carry_32    <= lower_carry;
    end
  end

  assign aid = sum_upper + carry_upper + 22'(carry_32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_base <= '0;
    end else begin
      aid_base <= CODE_RATE_NOMINAL + 32'($signed(aid));
    end
  end

  // ==========================================================================
  // Code loop
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_code_state <= '0;
      new_code_rate  <= '0;
    end else if (code_step) begin
      new_code_state <= code_state + integral_term;
      new_code_rate  <= aid_base + code_state + integral_term + proportional_term;
    end
  end

endmodule
