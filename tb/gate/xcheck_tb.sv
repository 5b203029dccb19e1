// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam int OUTPUTS = 9;

  // Pins

  logic       core_clk;
  logic       rst_n;
  logic       time_mark;
  logic       bist_start;
  wire        bist_done;
  wire        bist_fail;
  logic       fe_clk;
  logic [1:0] fe_i;
  logic [1:0] fe_q;
  logic       fe_en;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        epoch_stb;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  lualaba_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .time_mark  (time_mark),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .fe_clk     (fe_clk),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_en      (fe_en),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .epoch_stb  (epoch_stb),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks

  real core_period_ns;
  real fe_period_ns;
  real reset_ns;
  int  cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.474;
    if (!$value$plusargs("fe_period_ns=%f", fe_period_ns))
      fe_period_ns = 30.547;
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 200.0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    core_clk = 1'b0;
    fe_clk   = 1'b0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #1.3;
        forever #(fe_period_ns / 2.0) fe_clk = ~fe_clk;
      end
    join_none
  end

  // Front-end samples, captured once fe_en rises

  logic [15:0] sample_lfsr;

  always @(negedge fe_clk) begin
    sample_lfsr <= {sample_lfsr[14:0], sample_lfsr[15] ^ sample_lfsr[13] ^ sample_lfsr[12] ^ sample_lfsr[10]};
    {fe_i, fe_q} <= sample_lfsr[3:0];
  end

  // Control outputs and the levels that they hold after a chip reset in function mode.
  // spi_miso reads 0 outside read data, and each scan_out pad is held at 0 by its
  // gate while scan_en is low.

  string names    [OUTPUTS] = '{"bist_done", "bist_fail", "irq", "epoch_stb", "spi_miso",
                                "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};
  logic  expected [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int    unknown  [OUTPUTS];
  int    wrong    [OUTPUTS];
  real   first_at [OUTPUTS];

  function automatic logic level(input int index);
    case (index)
      0:       return bist_done;
      1:       return bist_fail;
      2:       return irq;
      3:       return epoch_stb;
      4:       return spi_miso;
      5:       return scan_out[0];
      6:       return scan_out[1];
      7:       return scan_out[2];
      8:       return scan_out[3];
      default: return 1'bx;
    endcase
  endfunction

  // X, or Z where a level is expected, counts as unknown
  task automatic judge(input int cycle);
    logic value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = level(index);
      if (value === expected[index])
        continue;
      if (value === 1'bx || (value === 1'bz && expected[index] !== 1'bz))
        unknown[index]++;
      else
        wrong[index]++;
      if (unknown[index] + wrong[index] == 1) begin
        first_at[index] = $realtime;
        $display("XCHECK %0s is %b at %0.1f ns, core cycle %0d after reset, expected %b",
                 names[index], value, $realtime, cycle, expected[index]);
      end
    end
  endtask

  // Reset with the clocks running, then every half core cycle judged

  initial begin
    int failures;
    rst_n       = 1'b0;
    time_mark   = 1'b0;
    bist_start  = 1'b0;
    fe_en       = 1'b0;
    fe_i        = 2'b00;
    fe_q        = 2'b00;
    spi_sck     = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 4'b0000;
    sample_lfsr = 16'hACE1;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      wrong[index]   = 0;
    end

    // +skip_reset leaves every flop at its power-up X, to see the check fail
    if ($test$plusargs("skip_reset"))
      rst_n = 1'b1;
    #(reset_ns);
    rst_n = 1'b1;
    #(core_period_ns / 4.0);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == cycles / 4)
        fe_en = 1'b1;
      judge(cycle);
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      judge(cycle);
      @(negedge core_clk);
      #(core_period_ns / 4.0);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] + wrong[index] == 0)
        $display("XCHECK PASS %0s %b for %0d core cycles after reset", names[index], expected[index], cycles);
      else
        $display("XCHECK FAIL %0s unknown in %0d and wrong in %0d of %0d samples, first at %0.1f ns",
                 names[index], unknown[index], wrong[index], 2 * cycles, first_at[index]);
      failures += unknown[index] + wrong[index];
    end
    $display("XCHECK %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
