// ----------------------------------------------------------------------------
// disc_scale.sv  Accumulator shift and clamp to 16 bits
// ----------------------------------------------------------------------------

module disc_scale
  import lualaba_pkg::*;
(
  input  logic [ACC_WIDTH-1:0] value,
  input  logic [3:0]           shift,
  output logic [15:0]          scaled
);

  logic signed [ACC_WIDTH-1:0] shifted;
  logic                        overflow;

  assign shifted = $signed(value) >>> shift;

  // Saturate when the bits above bit 15 are not all sign copies
  assign overflow = (shifted[ACC_WIDTH-1:15] != {(ACC_WIDTH - 15){shifted[ACC_WIDTH-1]}});
  assign scaled   = overflow ? {shifted[ACC_WIDTH-1], {15{~shifted[ACC_WIDTH-1]}}} : shifted[15:0];

endmodule
