// ----------------------------------------------------------------------------
// ca_gen.sv  GPS C/A G1 and G2 step and chip output
// ----------------------------------------------------------------------------

module ca_gen (
  input  logic [4:0] code_number,
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  output logic       chip,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next
);

  function automatic logic [9:0] taps(input int first, input int second);
    taps = (10'd1 << (first - 1)) | (10'd1 << (second - 1));
  endfunction

  logic [9:0] g2_taps;
  logic       g1_feedback;
  logic       g2_feedback;

  // G2 phase taps by PRN
  always_comb begin
    unique case (code_number)
      5'd0:    g2_taps = taps(2, 6);
      5'd1:    g2_taps = taps(3, 7);
      5'd2:    g2_taps = taps(4, 8);
      5'd3:    g2_taps = taps(5, 9);
      5'd4:    g2_taps = taps(1, 9);
      5'd5:    g2_taps = taps(2, 10);
      5'd6:    g2_taps = taps(1, 8);
      5'd7:    g2_taps = taps(2, 9);
      5'd8:    g2_taps = taps(3, 10);
      5'd9:    g2_taps = taps(2, 3);
      5'd10:   g2_taps = taps(3, 4);
      5'd11:   g2_taps = taps(5, 6);
      5'd12:   g2_taps = taps(6, 7);
      5'd13:   g2_taps = taps(7, 8);
      5'd14:   g2_taps = taps(8, 9);
      5'd15:   g2_taps = taps(9, 10);
      5'd16:   g2_taps = taps(1, 4);
      5'd17:   g2_taps = taps(2, 5);
      5'd18:   g2_taps = taps(3, 6);
      5'd19:   g2_taps = taps(4, 7);
      5'd20:   g2_taps = taps(5, 8);
      5'd21:   g2_taps = taps(6, 9);
      5'd22:   g2_taps = taps(1, 3);
      5'd23:   g2_taps = taps(4, 6);
      5'd24:   g2_taps = taps(5, 7);
      5'd25:   g2_taps = taps(6, 8);
      5'd26:   g2_taps = taps(7, 9);
      5'd27:   g2_taps = taps(8, 10);
      5'd28:   g2_taps = taps(1, 6);
      5'd29:   g2_taps = taps(2, 7);
      5'd30:   g2_taps = taps(3, 8);
      default: g2_taps = taps(4, 9);
    endcase
  end

  assign chip = g1[9] ^ (^(g2 & g2_taps));

  // G1 is 1 + x^3 + x^10, G2 is 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  assign g1_next = {g1[8:0], g1_feedback};
  assign g2_next = {g2[8:0], g2_feedback};

endmodule
