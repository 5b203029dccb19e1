// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In test mode the pin drives the reset directly so that scan controls it
  assign rst_out_n = test_mode ? test_rst_n : held;

endmodule
