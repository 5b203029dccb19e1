// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv  Clock gate model for the Liberty-derived cell set
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
