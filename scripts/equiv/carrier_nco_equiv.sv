// ----------------------------------------------------------------------------
// carrier_nco_equiv.sv  Miter of carrier_nco against a mutated copy
// ----------------------------------------------------------------------------

module carrier_nco_equiv (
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

  logic [11:0]     gold_phase_index;
  logic [31:0]     gold_phase_next;
  logic [31:0]     gold_cycles_next;
  logic [31:0]     gold_instant_cycles;
  logic [11:0]     mutant_phase_index;
  logic [31:0]     mutant_phase_next;
  logic [31:0]     mutant_cycles_next;
  logic [31:0]     mutant_instant_cycles;

  carrier_nco u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .apply          (apply),
    .phase          (phase),
    .rate           (rate),
    .cycles         (cycles),
    .update_rate    (update_rate),
    .instant_sample (instant_sample),
    .phase_index    (gold_phase_index),
    .phase_next     (gold_phase_next),
    .cycles_next    (gold_cycles_next),
    .instant_cycles (gold_instant_cycles)
  );

  carrier_nco_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .apply          (apply),
    .phase          (phase),
    .rate           (rate),
    .cycles         (cycles),
    .update_rate    (update_rate),
    .instant_sample (instant_sample),
    .phase_index    (mutant_phase_index),
    .phase_next     (mutant_phase_next),
    .cycles_next    (mutant_cycles_next),
    .instant_cycles (mutant_instant_cycles)
  );

  // ==========================================================================
  // Environment of the lane
  // ==========================================================================

  // advance stays low until a clock edge has passed with rst_n high. The
  // advance task of carrier_nco.sby proves that the lane keeps to this.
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

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!released) begin
      assume (!advance);
    end
  end

  // ==========================================================================
  // Outputs equal in every cycle
  // ==========================================================================

  always_comb begin
    assert (mutant_phase_index == gold_phase_index);
    assert (mutant_phase_next == gold_phase_next);
    assert (mutant_cycles_next == gold_cycles_next);
    assert (mutant_instant_cycles == gold_instant_cycles);
  end

endmodule
