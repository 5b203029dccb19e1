// ----------------------------------------------------------------------------
// lane_advance.sv  Lane holds advance low until after its reset
// ----------------------------------------------------------------------------

module lane_advance (
  input  logic clk,
  input  logic rst_n
);

  logic advance;

  // Every other port is left open, so the proof takes it as a free input
  lane u_lane (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (advance)
  );

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The proof starts in reset
  logic first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!released) begin
      assert (!advance);
    end
  end

endmodule
