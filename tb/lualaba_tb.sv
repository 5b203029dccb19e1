// ----------------------------------------------------------------------------
// lualaba_tb.sv  Self-checking top-level testbench of the chip
// ----------------------------------------------------------------------------

module lualaba_tb;

  localparam int          BLOCK_SAMPLES = 4096;
  localparam logic [31:0] CHIP_ID       = 32'h4C4C_030A;

  // Register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0003;
  localparam logic [15:0] REG_MEAS_PERIOD   = 16'h0004;
  localparam logic [15:0] REG_BLOCK         = 16'h0005;
  localparam logic [15:0] REG_MEAS_SET0     = 16'h0006;
  localparam logic [15:0] REG_MEAS_SET1     = 16'h0007;
  localparam logic [15:0] REG_MEAS_RELEASE  = 16'h0008;
  localparam logic [15:0] REG_BIST_RESULT   = 16'h0009;
  localparam logic [15:0] REG_CYCLES        = 16'h000A;
  localparam logic [15:0] REG_BUSY          = 16'h000B;
  localparam logic [15:0] REG_LATENCY       = 16'h000C;
  localparam logic [15:0] REG_LATE_CHANNEL  = 16'h000D;
  localparam logic [15:0] REG_CARR_K1       = 16'h0010;
  localparam logic [15:0] REG_DISC_SHIFT    = 16'h0014;
  localparam logic [15:0] REG_REQ_CARR_RATE = 16'h0018;
  localparam logic [15:0] REG_REQ_CODE_RATE = 16'h0019;
  localparam logic [15:0] REG_REQ_CODE_FRAC = 16'h001A;
  localparam logic [15:0] REG_REQ_CODE_CHIP = 16'h001B;
  localparam logic [15:0] REG_REQ_CONFIG    = 16'h001C;
  localparam logic [15:0] REG_REQ_COMMIT    = 16'h001D;

  // Register bits
  localparam logic [31:0] CORE_RESET   = 32'h0000_0001;
  localparam logic [31:0] FE_RESET     = 32'h0000_0002;
  localparam logic [31:0] OVERRUN      = 32'h0000_0001;
  localparam logic [31:0] REFUSED      = 32'h0000_0020;
  localparam logic [31:0] BUSY_FLAG    = 32'h0001_0000;
  localparam logic [31:0] BIST_PASSED  = 32'h0000_0400;
  localparam int          KIND_START   = 1;

  // Open-loop test channel: the code stands still, so every tap sums the same wiped samples, and the
  // carrier turns an eighth of a cycle a sample, so the sums depend on where a block starts.
  localparam logic [31:0] TEST_CARR_RATE = 32'h2000_0000;
  localparam logic [31:0] TEST_CODE_FRAC = 32'h2000_0000;
  localparam logic [31:0] TEST_CODE_CHIP = 32'hFFFF_F001;
  localparam int          TEST_SPACING   = 4;

  // ==========================================================================
  // Pins, design and bench modules
  // ==========================================================================

  logic       core_clk;
  logic       rst_n;
  logic       bist_start;
  wire        bist_done;
  wire        bist_fail;
  logic       fe_clk;
  wire  [1:0] fe_i;
  wire  [1:0] fe_q;
  wire        fe_en;
  wire        time_mark;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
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

  spi_master spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  fe_driver fe (
    .fe_clk    (fe_clk),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .fe_en     (fe_en),
    .time_mark (time_mark)
  );

  program_runner runner ();

  // ==========================================================================
  // Settings, clocks and watchdog
  // ==========================================================================

  string  test = "workload";
  real    core_period_ns = 8.474;
  real    fe_period_ns;
  real    fe_phase_ns = 1.3;
  real    watchdog_us;
  int     seed = 1;
  bit     failed;
  bit     keep_going;
  int     failures;
  longint core_cycles;

  initial begin
    core_clk    = 1'b0;
    fe_clk      = 1'b0;
    rst_n       = 1'b0;
    bist_start  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 4'b0000;
    failed      = 1'b0;
    failures    = 0;
    keep_going  = $test$plusargs("keep_going");
    core_cycles = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fe_period_ns = core_period_ns * 30.547 / 8.474;
    void'($value$plusargs("fe_period_ns=%f", fe_period_ns));
    void'($value$plusargs("fe_phase_ns=%f", fe_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    fe.period_ns = fe_period_ns;
    void'($urandom(seed));

    case (test)
      "spi":       watchdog_us = 8000.0;
      "bist":      watchdog_us = 500.0;
      "bist_live": watchdog_us = 3000.0;
      "resets":    watchdog_us = 12000.0;
      "capture":   watchdog_us = 12000.0;
      "overrun":   watchdog_us = 10000.0;
      default:     watchdog_us = 30000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(fe_phase_ns);
        forever #(fe_period_ns / 2.0) fe_clk = ~fe_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s has not finished after %0.0f us", test, watchdog_us));
      end
    join_none

    dispatch();
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  task automatic set_fe_period(input real period);
    fe_period_ns = period;
    fe.period_ns = period;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // With +keep_going a failure is listed and the run goes on, for diagnosis; the verdict stays a fail.
  task automatic fail(input string message);
    failed = 1'b1;
    failures++;
    if (keep_going && failures < 200) begin
      $display("ERROR %s (at %0.3f us)", message, $realtime / 1000.0);
      return;
    end
    $display("BENCH FAIL %s (run %s, at %0.3f us)", message, test, $realtime / 1000.0);
    $finish;
    wait (1'b0);
  endtask

  task automatic note(input string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic finish_pass();
    if (spi.dummy_errors != 0)
      fail($sformatf("spi_miso was not 0 in the dummy bits of %0d read frames", spi.dummy_errors));
    if (strobe_errors != 0)
      fail($sformatf("%0d epoch_stb pulses were not two fe_clk periods long", strobe_errors));
    if (irq_errors != 0)
      fail($sformatf("%0d irq levels lasted less than four core cycles", irq_errors));
    if (failed) begin
      keep_going = 1'b0;
      fail($sformatf("%0d checks failed", failures));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // epoch_stb is high for exactly two fe_clk periods whenever the fe domain runs on fe_clk.
  // A pulse that began before the first reset ended comes from the power-up state and is not judged.
  int      strobe_errors;
  realtime strobe_rise;
  realtime first_release;

  initial begin
    strobe_errors = 0;
    first_release = -1.0;
  end

  always @(posedge rst_n)
    if (first_release < 0.0)
      first_release = $realtime;

  always @(posedge epoch_stb)
    strobe_rise = $realtime;

  always @(negedge epoch_stb) begin
    if (!test_mode && rst_n && first_release >= 0.0 && strobe_rise > first_release
        && ($realtime - strobe_rise < 2.0 * fe_period_ns - 0.5
            || $realtime - strobe_rise > 2.0 * fe_period_ns + 0.5)) begin
      strobe_errors++;
      note($sformatf("epoch_stb high for %0.3f ns", $realtime - strobe_rise));
    end
  end

  // irq holds each level for at least four core cycles. Levels are judged from the end of the first
  // chip reset of 100 ns or more, and a level that rst_n began or cut short is not judged.
  int      irq_errors;
  realtime irq_change;
  realtime reset_fall;
  realtime reset_edge;
  realtime irq_judged_from;
  realtime irq_edges  [$];
  logic    irq_levels [$];

  initial begin
    irq_errors      = 0;
    irq_change      = 0.0;
    reset_fall      = 0.0;
    reset_edge      = 0.0;
    irq_judged_from = -1.0;
  end

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    reset_edge = $realtime;
  end

  always @(posedge rst_n) begin
    reset_edge = $realtime;
    if (irq_judged_from < 0.0 && $realtime - reset_fall >= 100.0)
      irq_judged_from = $realtime;
  end

  always @(irq) begin
    if (!test_mode && rst_n && irq_judged_from >= 0.0 && irq_change > irq_judged_from && irq_change > reset_edge
        && $realtime - irq_change < 4.0 * core_period_ns - 0.01) begin
      irq_errors++;
      note($sformatf("irq %b for %0.3f ns", !irq, $realtime - irq_change));
    end
    irq_change = $realtime;
    irq_edges.push_back($realtime);
    irq_levels.push_back(irq);
  end

  // epoch_stb and fe_en edges as fe_clk rise numbers of the tracker
  int unsigned strobe_rises [$];
  int unsigned strobe_falls [$];
  int unsigned enable_rise;
  int unsigned disable_rise;

  function automatic int unsigned fe_edge();
    return fe.rise_time == $realtime ? fe.rise : fe.rise + 1;
  endfunction

  always @(posedge epoch_stb)
    strobe_rises.push_back(fe_edge());

  always @(negedge epoch_stb)
    strobe_falls.push_back(fe_edge());

  always @(posedge fe_en)
    enable_rise = fe.rise;

  always @(negedge fe_en)
    disable_rise = fe.rise;

  // Capture that began with meas_enable set: strobe i rises on rise start + 2 + i x period and falls two
  // rises later. Strobes that rise after start and up to last are judged.
  task automatic check_strobes(input int unsigned start, input int unsigned last, input int unsigned period,
                               input string what);
    int unsigned expected [$];
    int unsigned seen [$];
    int unsigned fall;
    for (int unsigned rise = start + 2 + period; period > 0 && rise <= last; rise += period)
      expected.push_back(rise);
    foreach (strobe_rises[i])
      if (strobe_rises[i] > start && strobe_rises[i] <= last)
        seen.push_back(strobe_rises[i]);
    if (expected.size() == 0)
      fail($sformatf("%s: no epoch falls within the capture (MEAS_PERIOD %0d)", what, period));
    if (seen != expected)
      fail($sformatf("%s: epoch_stb rose on fe_clk rises %p after capture started on rise %0d, expected %p",
                     what, seen, start + 2, expected));
    foreach (seen[i]) begin
      fall = 0;
      foreach (strobe_falls[j])
        if (fall == 0 && strobe_falls[j] > seen[i])
          fall = strobe_falls[j];
      if (fall != seen[i] + 2)
        fail($sformatf("%s: epoch_stb rose on rise %0d and fell on rise %0d, expected two periods high",
                       what, seen[i], fall));
    end
    note($sformatf("%s: %0d epoch strobes, %0d samples apart, each two fe_clk periods high", what, seen.size(), period));
  endtask

  task automatic check_workload_strobes();
    logic [31:0] control;
    logic [31:0] period;
    spi.read(REG_CONTROL, control);
    spi.read(REG_MEAS_PERIOD, period);
    if (control[3:2] !== 2'b01)
      fail($sformatf("workload: CONTROL is 0x%08h at the end, expected measurement epochs enabled", control));
    check_strobes(enable_rise, disable_rise + 2, period[23:0], "workload");
  endtask

  // ==========================================================================
  // Host access
  // ==========================================================================

  function automatic logic [15:0] state_address(input int channel, input int word, input int half);
    return 16'h2000 + 16'h0200 * (channel / 10) + 2 * (24 * (channel % 10) + word) + half;
  endfunction

  function automatic logic [15:0] code_address(input int code, input int word, input int half);
    return 16'h1000 + 128 * code + 2 * word + half;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  task automatic chip_reset(input real length_ns);
    spi.acquire();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    spi.release_bus();
  endtask

  // ==========================================================================
  // Reference for the open-loop test channels
  // ==========================================================================

  localparam int G2_TAP_A [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                   1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_B [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                   4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  function automatic logic ca_chip(input int prn, input int index);
    logic [10:1] g1;
    logic [10:1] g2;
    logic        chip;
    g1 = '1;
    g2 = '1;
    chip = 1'b0;
    for (int i = 0; i <= index; i++) begin
      chip = g1[10] ^ g2[G2_TAP_A[prn-1]] ^ g2[G2_TAP_B[prn-1]];
      g1   = {g1[9:1], g1[3] ^ g1[10]};
      g2   = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return chip;
  endfunction

  // The first ten chips of PRN 1 are 1440 in octal.
  task automatic check_reference();
    logic [9:0] chips;
    for (int i = 0; i < 10; i++)
      chips[9-i] = ca_chip(1, i);
    if (chips !== 10'o1440)
      fail($sformatf("bench C/A generator gives %o for PRN 1", chips));
  endtask

  // Watched channels

  int watch_count;
  int watch_channel [4];
  int watch_prn     [4];
  int watch_target  [4];
  bit watch_started [4];
  bit watch_stopped [4];
  int watch_sum_i   [4];
  int watch_sum_q   [4];
  int watch_last    [4];
  int watch_blocks  [4];

  task automatic commit_start(input int channel, input int prn, input int target);
    logic [31:0] request [$];
    request = '{TEST_CARR_RATE, 32'd0, TEST_CODE_FRAC, TEST_CODE_CHIP,
                32'((prn - 1) << 1) | 32'(TEST_SPACING << 6)};
    spi.write_burst(REG_REQ_CARR_RATE, request);
    spi.write(REG_REQ_COMMIT, 32'(channel) | 32'(KIND_START << 6) | 32'(target << 8));
  endtask

  task automatic start_channel(input int channel, input int prn, input int target);
    watch_channel[watch_count] = channel;
    watch_prn[watch_count]     = prn;
    watch_count++;
    restart_channel(watch_count - 1, target);
  endtask

  task automatic restart_channel(input int index, input int target);
    commit_start(watch_channel[index], watch_prn[index], target);
    watch_target[index]  = target;
    watch_started[index] = 1'b0;
    watch_stopped[index] = 1'b0;
    watch_sum_i[index]   = 0;
    watch_sum_q[index]   = 0;
    watch_last[index]    = -1;
    watch_blocks[index]  = 0;
  endtask

  // A chip or core reset stops every channel and leaves its sums where they were.
  task automatic stop_watch();
    for (int i = 0; i < watch_count; i++)
      watch_stopped[i] = watch_started[i];
  endtask

  // Adds block k of the tracker to a watched channel that has reached its target.
  task automatic credit(input int index, input int k, input logic [15:0] number);
    int sum_i;
    int sum_q;
    if (watch_stopped[index])
      return;
    if (!watch_started[index] && number == 16'(watch_target[index])) begin
      watch_started[index] = 1'b1;
      watch_sum_i[index]   = 0;
      watch_sum_q[index]   = 0;
    end
    if (watch_started[index]) begin
      fe.block_sums(fe.block_first[k], sum_i, sum_q);
      watch_sum_i[index] += sum_i;
      watch_sum_q[index] += sum_q;
      watch_last[index]   = k;
      watch_blocks[index]++;
    end
  endtask

  task automatic read_accumulators(input int channel, output logic [31:0] cycles,
                                   output logic [31:0] config_word, output logic [23:0] taps [10]);
    logic [31:0]  halves [$];
    logic [255:0] packed_taps;
    spi.read_burst(state_address(channel, 4, 0), 12, halves);
    cycles      = halves[0];
    config_word = halves[2];
    packed_taps = {halves[11], halves[10], halves[9], halves[8], halves[7], halves[6], halves[5], halves[4]};
    for (int t = 0; t < 10; t++)
      taps[t] = packed_taps[24*t +: 24];
  endtask

  // VE, E, P and L sit on chip 1, VL on chip 0; a chip bit of 1 is a replica of -1.
  task automatic check_channel(input int index, input string what);
    logic [31:0] cycles;
    logic [31:0] config_word;
    logic [31:0] expected_config;
    logic [31:0] config_mask;
    logic [23:0] taps [10];
    logic [23:0] expected;
    int          replica;
    string       names [10];
    names = '{"VE_I", "VE_Q", "E_I", "E_Q", "P_I", "P_Q", "L_I", "L_Q", "VL_I", "VL_Q"};

    read_accumulators(watch_channel[index], cycles, config_word, taps);
    if (cycles !== 32'(512 * watch_blocks[index]))
      fail($sformatf("%s: channel %0d carrier_cycles is %0d after %0d blocks, expected %0d",
                     what, watch_channel[index], cycles, watch_blocks[index], 512 * watch_blocks[index]));

    // A stopped channel keeps its other words; only its enable bit is defined in word 5.
    expected_config = 32'h1 | 32'((watch_prn[index] - 1) << 2) | 32'(TEST_SPACING << 7);
    config_mask     = 32'h007F_FFFF;
    if (watch_stopped[index]) begin
      expected_config = 32'h0;
      config_mask     = 32'h0000_0001;
    end
    if ((config_word & config_mask) !== expected_config)
      fail($sformatf("%s: channel %0d context word 5 is 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, watch_channel[index], config_word, expected_config, config_mask));
    for (int t = 0; t < 10; t++) begin
      replica  = ca_chip(watch_prn[index], t < 8 ? 1 : 0) ? -1 : 1;
      expected = 24'(replica * ((t % 2) ? watch_sum_q[index] : watch_sum_i[index]));
      if (taps[t] !== expected) begin
        fail($sformatf("%s: channel %0d %s is %0d, expected %0d%s", what, watch_channel[index],
                       names[t], $signed(taps[t]), $signed(expected), locate(index, taps)));
        break;
      end
    end
  endtask

  // For a failure message: which stretch of samples near the expected one the last block's sums match
  function automatic string locate(input int index, input logic [23:0] taps [10]);
    int          k;
    int          replica;
    int          sum_i;
    int          sum_q;
    int unsigned first;
    int          hits;
    k = watch_last[index];
    if (k < 0)
      return "";
    fe.block_sums(fe.block_first[k], sum_i, sum_q);
    replica = ca_chip(watch_prn[index], 1) ? -1 : 1;
    sum_i   = replica * $signed(taps[4]) - (watch_sum_i[index] - sum_i);
    sum_q   = replica * $signed(taps[5]) - (watch_sum_q[index] - sum_q);
    find_block_start(sum_i, sum_q, fe.block_first[k] - 64, fe.block_first[k] + 64, first, hits);
    if (hits == 0)
      return "; the last block matches no 4,096 samples within 64 of the expected start";
    return $sformatf("; the last block matches the samples from %0d, expected from %0d", first, fe.block_first[k]);
  endfunction

  // Phase, rates and counts: the carrier makes 512 whole cycles a block, and the code never moves.
  task automatic check_channel_phase(input int index, input string what);
    logic [31:0] halves [$];
    logic [31:0] expected [9];
    expected = '{32'h0, TEST_CARR_RATE, TEST_CODE_FRAC, 32'h1, 32'h0, TEST_CARR_RATE, 32'h0, 32'h0,
                 32'(512 * watch_blocks[index])};
    spi.read_burst(state_address(watch_channel[index], 0, 0), 9, halves);
    halves[3] = halves[3] & 32'h1FFF;
    foreach (expected[i])
      if (halves[i] !== expected[i])
        fail($sformatf("%s: channel %0d context half %0d is 0x%08h, expected 0x%08h",
                       what, watch_channel[index], i, halves[i], expected[i]));
  endtask

  // Starts every watched channel again, at the block after the next one.
  task automatic restart_watch();
    int next;
    next = number_known ? int'(last_number) + 1 : first_number;
    for (int i = 0; i < watch_count; i++)
      restart_channel(i, next + 1);
  endtask

  // Slot 0 is read first, as its next write-back comes soonest.
  task automatic check_watched(input string what, input bit with_phase = 1'b0);
    for (int i = 0; i < watch_count; i++)
      if (watch_started[i]) begin
        if (with_phase)
          check_channel_phase(i, what);
        check_channel(i, what);
      end
  endtask

  // ==========================================================================
  // Block following
  // ==========================================================================

  int          completions_seen;
  logic [15:0] last_number;
  bit          number_known;
  bit          after_reset;
  int          first_number;
  realtime     busy_seen;
  realtime     idle_seen;

  initial begin
    number_known = 1'b0;
    after_reset  = 1'b1;
    first_number = -1;
  end

  task automatic next_completion(output int k);
    wait (fe.block_done.size() > completions_seen);
    k = completions_seen;
    completions_seen++;
  endtask

  // After any reset the first block takes the same number; after that each block adds one.
  task automatic check_number(input logic [15:0] number);
    if (number_known) begin
      if (number != last_number + 16'd1)
        fail($sformatf("BLOCK went from %0d to %0d for one new block", last_number, number));
    end else if (after_reset) begin
      if (first_number < 0)
        first_number = number;
      else if (number != 16'(first_number))
        fail($sformatf("first block after a reset is number %0d, earlier %0d", number, first_number));
    end
    after_reset = 1'b0;
  endtask

  task automatic mark_reset();
    number_known = 1'b0;
    after_reset  = 1'b1;
  endtask

  // Busy shortly after tracker block k completes, idle again once its ten passes end
  task automatic expect_processing(input int k, output logic [15:0] number);
    logic [31:0] value;
    wait_until(fe.block_done[k] + 1500.0);
    spi.read(REG_BLOCK, value);
    if (!value[16])
      fail($sformatf("block of samples %0d-%0d: BLOCK is 0x%08h, not busy 1.5 us after it completed",
                     fe.block_first[k], fe.block_first[k] + BLOCK_SAMPLES - 1, value));
    number = value[15:0];
    check_number(number);

    wait_until(fe.block_done[k] + 84000.0);
    forever begin
      busy_seen = spi.last_request;
      spi.read(REG_BLOCK, value);
      if (!value[16])
        break;
      if ($realtime > fe.block_done[k] + 100000.0)
        fail($sformatf("block %0d still busy 100 us after it completed", number));
    end
    idle_seen = spi.last_request;
    if (value[15:0] != number)
      fail($sformatf("BLOCK changed from %0d to %0d during processing", number, value[15:0]));
    last_number  = number;
    number_known = 1'b1;
  endtask

  task automatic follow(input int k, input string what, input bit with_phase = 1'b0);
    logic [15:0] number;
    expect_processing(k, number);
    note($sformatf("block %0d processed: samples from rise %0d", number, fe.block_first[k]));
    for (int i = 0; i < watch_count; i++)
      credit(i, k, number);
    check_watched($sformatf("%s, block %0d", what, number), with_phase);
  endtask

  task automatic follow_next(input string what);
    int k;
    next_completion(k);
    follow(k, what);
  endtask

  // No block is seen, and BLOCK keeps its number, up to the given time
  task automatic expect_quiet(input realtime deadline, input string what);
    logic [31:0] value;
    while ($realtime + 4000.0 < deadline) begin
      spi.read(REG_BLOCK, value);
      if (value[16] || (number_known && value[15:0] != last_number))
        fail($sformatf("%s: BLOCK is 0x%08h, expected %0d and idle", what, value, last_number));
      if ($realtime + 14000.0 < deadline)
        #10000;
    end
  endtask

  // Time at which the bank now being written completes, if capture goes on
  function automatic realtime fill_done();
    return $realtime + (BLOCK_SAMPLES - fe.fill) * fe_period_ns;
  endfunction

  // Finds the first sample of a block whose sums the watched channels show, within a window.
  function automatic void find_block_start(input int sum_i, input int sum_q,
                                           input int unsigned low, input int unsigned high,
                                           output int unsigned first, output int hits);
    int window_i;
    int window_q;
    hits  = 0;
    first = 0;
    for (int unsigned g = low; g <= high; g++) begin
      fe.block_sums(g, window_i, window_q);
      if (24'(window_i) == 24'(sum_i) && 24'(window_q) == 24'(sum_q)) begin
        hits++;
        first = g;
      end
    end
  endfunction

  // Block k started within a window of samples; its true start is found from the first watched channel.
  task automatic follow_uncertain(input int k, input int window, input string what);
    logic [15:0] number;
    logic [31:0] cycles;
    logic [31:0] config_word;
    logic [23:0] taps [10];
    int          replica;
    int          sum_i;
    int          sum_q;
    int unsigned first;
    int          hits;
    expect_processing(k, number);
    if (watch_count > 0) begin
      read_accumulators(watch_channel[0], cycles, config_word, taps);
      replica = ca_chip(watch_prn[0], 1) ? -1 : 1;
      sum_i   = replica * $signed(taps[4]) - watch_sum_i[0];
      sum_q   = replica * $signed(taps[5]) - watch_sum_q[0];
      find_block_start(sum_i, sum_q, fe.block_first[k] - window, fe.block_first[k] + window, first, hits);
      if (hits != 1)
        fail($sformatf("%s: channel %0d shows a block that hits %0d stretches of samples within %0d of %0d",
                       what, watch_channel[0], hits, window, fe.block_first[k]));
      fe.realign(k, first);
    end
    for (int i = 0; i < watch_count; i++)
      credit(i, k, number);
    check_watched($sformatf("%s, block %0d", what, number));
  endtask

  task automatic start_watch(input int channel_a, input int prn_a, input int channel_b, input int prn_b,
                             input string what);
    int k;
    watch_count      = 0;
    completions_seen = fe.block_done.size();
    next_completion(k);
    follow(k, what);
    start_channel(channel_a, prn_a, last_number + 2);
    start_channel(channel_b, prn_b, last_number + 2);
    repeat (2)
      follow_next(what);
    next_completion(k);
    follow(k, what, 1'b1);
    for (int i = 0; i < watch_count; i++)
      if (!watch_started[i])
        fail($sformatf("%s: channel %0d never reached target block %0d", what, watch_channel[i], watch_target[i]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic dispatch();
    check_reference();
    case (test)
      "resets":     run_resets();
      "bist":       run_bist();
      "bist_live":  run_bist_live();

      // The sign-off allows twelve runs, so the checks of the host pins,
      // measurement sources, write-back and carrier arithmetic follow the
      // run of their interface, each from a chip reset
      "spi": begin
        run_spi();
        run_irq_hold();
      end
      "capture": begin
        run_capture();
        run_meas_source();
        run_slot9_writeback();
      end
      "overrun": begin
        run_overrun();
        run_carrier_aid();
        run_carrier_wraps();
      end
      "workload",
      "bumpjump",
      "passend",
      "startphase",
      "timemark",
      "meassets":   run_case(test);
      default:      fail($sformatf("no run named %s", test));
    endcase
    finish_pass();
  endtask

  task automatic run_case(input string name);
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    runner.run(name);
    if (name == "workload")
      check_workload_strobes();
  endtask

  `include "runs_host.svh"
  `include "runs_reset.svh"
  `include "runs_reset_sweeps.svh"
  `include "runs_blocks.svh"
  `include "runs_bist.svh"
  `include "runs_channels.svh"
  `include "runs_meas.svh"

endmodule
