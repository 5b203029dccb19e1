// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS      = 4;
  localparam int STREAM_BITS = 65536;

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

  // Traced lengths and the patterns

  real  period_ns;
  int   flop_count;
  int   only_chain;
  int   corrupt_chain;
  int   corrupt_bit;
  logic corrupt_value;
  int   traced       [CHAINS];
  int   pattern_bits [CHAINS];
  int   limit        [CHAINS];
  logic stream       [CHAINS][STREAM_BITS];

  // The first bit marks the pattern's arrival, 0011 fills half a chain and a PRBS31 run the rest
  task automatic build_stream(input int chain);
    logic [30:0] prbs;
    int          fill;
    fill                = traced[chain] > 0 ? traced[chain] : flop_count;
    pattern_bits[chain] = fill + 1;
    limit[chain]        = flop_count + 1;
    prbs                = 31'h2545_F491 ^ (31'h0101_0101 * (chain + 1));
    for (int k = 0; k < limit[chain] + pattern_bits[chain] + 2; k++) begin
      if (k <= fill / 2) begin
        stream[chain][k] = ((k >> 1) & 1) == 0;
      end else begin
        stream[chain][k] = prbs[30] ^ prbs[27];
        prbs             = {prbs[29:0], prbs[30] ^ prbs[27]};
      end
    end
  endtask

  // +corrupt_chain, +corrupt_bit and +corrupt_x spoil one driven bit, to see the check fail
  task automatic read_arguments();
    int    length;
    string format;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 40.0;
    if (!$value$plusargs("flop_count=%d", flop_count))
      flop_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      format = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(format, length))
        length = -1;
      traced[chain] = length;
    end
    if (!$value$plusargs("only_chain=%d", only_chain))
      only_chain = -1;
    if (!$value$plusargs("corrupt_chain=%d", corrupt_chain))
      corrupt_chain = -1;
    if (!$value$plusargs("corrupt_bit=%d", corrupt_bit))
      corrupt_bit = -1;
    corrupt_value = $test$plusargs("corrupt_x") ? 1'bx : 1'b0;
    if (flop_count <= 0 || 2 * flop_count + 8 > STREAM_BITS) begin
      $display("SCAN FLUSH FAIL no usable flop count from the trace (%0d)", flop_count);
      $finish;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      build_stream(chain);
  endtask

  // Shift clock

  initial begin
    core_clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Checks at scan_out

  int   cycle;
  int   arrival  [CHAINS];
  int   checked  [CHAINS];
  logic finished [CHAINS];
  logic failed   [CHAINS];

  function automatic logic driven_bit(input int chain, input int k);
    if (only_chain >= 0 && chain != only_chain)
      return 1'b0;
    if (chain == corrupt_chain && k == corrupt_bit)
      return corrupt_value === 1'bx ? 1'bx : ~stream[chain][k];
    return stream[chain][k];
  endfunction

  task automatic stop_chain(input int chain, input string message);
    $display("SCAN FLUSH FAIL chain %0d %0s", chain, message);
    failed[chain]   = 1'b1;
    finished[chain] = 1'b1;
  endtask

  // Before the first pattern bit the chain shows its reset or power-up state, 0 or X, never a known 1
  task automatic judge(input int chain, input logic value);
    int expected_bit;
    if (finished[chain])
      return;
    if (arrival[chain] < 0) begin
      if (value === 1'b1) begin
        arrival[chain] = cycle;
        if (traced[chain] < 0)
          stop_chain(chain, $sformatf("length %0d, but the trace found no whole chain", cycle));
        else if (cycle != traced[chain])
          stop_chain(chain, $sformatf("length %0d, traced %0d", cycle, traced[chain]));
      end else if (cycle >= limit[chain]) begin
        stop_chain(chain, $sformatf("delivers no pattern within %0d shift cycles", cycle));
      end
      return;
    end

    expected_bit = cycle - arrival[chain];
    if (value !== 1'b0 && value !== 1'b1) begin
      stop_chain(chain, $sformatf("scan_out is %b at pattern bit %0d, after the chain was loaded", value, expected_bit));
    end else if (value !== stream[chain][expected_bit]) begin
      stop_chain(chain, $sformatf("pattern bit %0d reads %b, expected %b", expected_bit, value,
                                  stream[chain][expected_bit]));
    end else begin
      checked[chain] = expected_bit;
      if (expected_bit + 1 == pattern_bits[chain])
        finished[chain] = 1'b1;
    end
  endtask

  // Reset in test mode, then shift with every chain in step

  initial begin
    int any_failed;
    read_arguments();
    rst_n      = 1'b0;
    time_mark  = 1'b0;
    bist_start = 1'b0;
    fe_clk     = 1'b0;
    fe_i       = 2'b00;
    fe_q       = 2'b00;
    fe_en      = 1'b0;
    spi_sck    = 1'b0;
    spi_cs_n   = 1'b0;
    spi_mosi   = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 4'b0000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain]  = -1;
      checked[chain]  = -1;
      finished[chain] = only_chain >= 0 && chain != only_chain;
      failed[chain]   = 1'b0;
    end

    #100;
    rst_n = 1'b1;
    @(negedge core_clk);

    // scan_out is read before each new bit goes in, so the bit read at cycle n entered n rises earlier
    cycle = 0;
    while (!(finished[0] && finished[1] && finished[2] && finished[3])) begin
      for (int chain = 0; chain < CHAINS; chain++)
        judge(chain, scan_out[chain]);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = driven_bit(chain, cycle);
      @(negedge core_clk);
      cycle++;
    end

    any_failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (only_chain >= 0 && chain != only_chain)
        continue;
      if (!failed[chain])
        $display("SCAN FLUSH PASS chain %0d length %0d, %0d pattern bits in order", chain, arrival[chain],
                 checked[chain] + 1);
      any_failed += failed[chain];
    end
    $display("SCAN FLUSH %0s after %0d shift cycles", any_failed ? "FAIL" : only_chain >= 0 ? "PARTIAL" : "PASS",
             cycle);
    $finish;
  end

endmodule
