// ----------------------------------------------------------------------------
// disc_multiplier.sv  Two pipelined 17 x 16 Booth multipliers with dot sum
// ----------------------------------------------------------------------------

module disc_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dot,
  input  logic [16:0] multiplicand_0,
  input  logic [15:0] multiplier_0,
  input  logic [16:0] multiplicand_1,
  input  logic [15:0] multiplier_1,
  output logic [32:0] product_0,
  output logic [31:0] product_1
);

  logic [1:0][16:0]      multiplicand;
  logic [1:0][15:0]      multiplier;
  logic [1:0][7:0][18:0] partial;
  logic [1:0][7:0]       negate;
  logic [1:0][24:0]      lower_sum;
  logic [1:0][24:0]      upper_sum;
  logic [1:0][24:0]      lower_half;
  logic [1:0][24:0]      upper_half;
  logic                  dot_sum;
  logic [32:0]           second_upper;
  logic [32:0]           second_lower;

  assign multiplicand[0] = multiplicand_0;
  assign multiplicand[1] = multiplicand_1;
  assign multiplier[0]   = multiplier_0;
  assign multiplier[1]   = multiplier_1;

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  // Each digit selects 0, X or 2X and inverts it for a negative digit. The
  // missing +1 of each inversion is added back at the digit's weight.
  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      for (int digit = 0; digit < 8; digit++) begin
        logic       below;
        logic       middle;
        logic       above;
        logic       single;
        logic       double;
        logic [18:0] magnitude;

        below  = (digit == 0) ? 1'b0 : multiplier[unit][2*digit-1];
        middle = multiplier[unit][2*digit];
        above  = multiplier[unit][2*digit+1];
        single = middle ^ below;
        double = (above & ~middle & ~below) | (~above & middle & below);

        if (single) begin
          magnitude = {{2{multiplicand[unit][16]}}, multiplicand[unit]};
        end else if (double) begin
          magnitude = {multiplicand[unit][16], multiplicand[unit], 1'b0};
        end else begin
          magnitude = '0;
        end

        partial[unit][digit] = magnitude ^ {19{above}};
        negate[unit][digit]  = above;
      end
    end
  end

  // Digits 0 to 3 and 4 to 7 are summed apart, each within 25 signed bits
  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      lower_sum[unit] = 25'($signed(partial[unit][0]))
                      + (25'($signed(partial[unit][1])) << 2)
                      + (25'($signed(partial[unit][2])) << 4)
                      + (25'($signed(partial[unit][3])) << 6)
                      + 25'({negate[unit][3], 1'b0, negate[unit][2], 1'b0, negate[unit][1], 1'b0, negate[unit][0]});
      upper_sum[unit] = 25'($signed(partial[unit][4]))
                      + (25'($signed(partial[unit][5])) << 2)
                      + (25'($signed(partial[unit][6])) << 4)
                      + (25'($signed(partial[unit][7])) << 6)
                      + 25'({negate[unit][7], 1'b0, negate[unit][6], 1'b0, negate[unit][5], 1'b0, negate[unit][4]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_half <= '0;
      upper_half <= '0;
      dot_sum    <= 1'b0;
    end else begin
      lower_half <= lower_sum;
      upper_half <= upper_sum;
      dot_sum    <= dot;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Every operand pair in use keeps a product within 32 signed bits, so a dot
  // sum of two fits 33
  assign second_upper = dot_sum ? {upper_half[1], 8'd0} : '0;
  assign second_lower = dot_sum ? 33'($signed(lower_half[1])) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_0 <= '0;
      product_1 <= '0;
    end else begin
      product_0 <= {upper_half[0], 8'd0} + 33'($signed(lower_half[0])) + second_upper + second_lower;
      product_1 <= {upper_half[1][23:0], 8'd0} + 32'($signed(lower_half[1]));
    end
  end

endmodule
