// ----------------------------------------------------------------------------
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv  Macro model with a stuck output bit
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire  [63:0] array_dout;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_level;
  logic        shorted;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    stuck_mask  = '0;
    stuck_level = '0;
    shorted     = fault_pkg::shorted();
    if ($test$plusargs("fault_paths"))
      $display("macro %m");
    if (fault_pkg::selected($sformatf("%m"), "A")) begin
      stuck_mask[fault_pkg::stuck_bit()]  = 1'b1;
      stuck_level[fault_pkg::stuck_bit()] = fault_pkg::stuck_value();
      fault_pkg::injected++;
      $display("fault: %m A_DOUT[%0d] %s", fault_pkg::stuck_bit(), fault_pkg::shorted() ? "shorted to its lower neighbour" : $sformatf("stuck at %0d", fault_pkg::stuck_value()));
    end
  end

  assign A_DOUT = (array_dout & ~stuck_mask) | ((shorted ? array_dout << 1 : stuck_level) & stuck_mask);

endmodule
