// ----------------------------------------------------------------------------
// runs_channels.svh  Channel context runs after a short capture
// ----------------------------------------------------------------------------

  localparam logic [31:0] NOMINAL_CODE_RATE = 32'h0800_0000;
  localparam longint      CARRIER_AID       = 2788940;

  // ==========================================================================
  // Capture from a chip reset, C/A starts
  // ==========================================================================

  int capture_base;

  // G1 and G2 after a number of steps from all ones, as {ca_g2, ca_g1} with stage i in bit i-1
  function automatic logic [19:0] ca_registers(input int steps);
    logic [10:1] g1;
    logic [10:1] g2;
    g1 = '1;
    g2 = '1;
    for (int i = 0; i < steps; i++) begin
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return {g2, g1};
  endfunction

  // The registers given with a start put out chip code_chip - 1 first.
  task automatic commit_ca_start(input int channel, input int prn, input logic [31:0] carrier_rate,
                                 input logic [31:0] code_rate, input int code_chip, input int target);
    logic [31:0] request [$];
    request = '{carrier_rate, code_rate, 32'h0,
                {ca_registers((code_chip + 1022) % 1023), 12'(code_chip)},
                32'((prn - 1) << 1) | 32'(TEST_SPACING << 6)};
    spi.write_burst(REG_REQ_CARR_RATE, request);
    spi.write(REG_REQ_COMMIT, 32'(channel) | 32'(KIND_START << 6) | 32'(target << 8));
  endtask

  // Chip reset with capture stopped, loop gains 0 and the given measurement setup
  task automatic fresh_start(input logic [31:0] disc_shift, input logic [31:0] period, input logic [31:0] control);
    if (fe.fe_en)
      fe.set_enable(0);
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    mark_reset();
    watch_count = 0;
    spi.write_burst(REG_CARR_K1, '{32'h0, 32'h0, 32'h0, 32'h0, disc_shift});
    if (period != 0)
      spi.write(REG_MEAS_PERIOD, period);
    if (control != 0)
      spi.write(REG_CONTROL, control);
  endtask

  // Block j of the capture is tracker block capture_base + j.
  task automatic begin_capture();
    #(4.0 * fe_period_ns);
    capture_base     = fe.block_done.size();
    completions_seen = capture_base;
    fe.set_enable(1);
  endtask

  // Follows the blocks up to block last of the capture, lowering fe_en as soon as that one is complete.
  task automatic capture_through(input int last, input string what);
    int k;
    do begin
      next_completion(k);
      if (k == capture_base + last)
        fe.set_enable(0);
      follow(k, what);
    end while (k < capture_base + last);
  endtask

  // Reset, capture and the first block followed; starts committed then are for block first + 2.
  task automatic first_block(input logic [31:0] disc_shift, input logic [31:0] period, input logic [31:0] control,
                             input string what, output logic [15:0] first);
    int k;
    fresh_start(disc_shift, period, control);
    begin_capture();
    next_completion(k);
    follow(k, what);
    first = last_number;
  endtask

  // ==========================================================================
  // Carrier aid: code_rate after one epoch with the loop gains at 0
  // ==========================================================================

  // aid = (carrier_rate' x 2,788,940) >>> 32, signed
  function automatic logic [31:0] carrier_aid(input logic [31:0] carrier_rate);
    longint product;
    product = longint'($signed(carrier_rate)) * CARRIER_AID;
    return 32'(product >>> 32);
  endfunction

  // With every gain 0 the update keeps both rates and loop states, so code_rate' is 2^27 + aid. Each
  // channel's epoch falls in its first block, 736 samples in, and there is no second one.
  task automatic run_carrier_aid();
    int          channels [6];
    logic [31:0] rates [6];
    logic [31:0] halves [$];
    logic [31:0] expected;
    logic [15:0] first;
    string       what;
    channels = '{0, 11, 22, 3, 14, 25};
    rates    = '{32'd4040943, -32'sd4040943, 32'd123456789, -32'sd987654321, 32'd2000000000, -32'sd2147483647};

    first_block(32'd4, 32'd0, 32'd0, "carrier_aid", first);
    foreach (channels[i])
      commit_ca_start(channels[i], 1 + i, rates[i], NOMINAL_CODE_RATE, 1000, first + 2);
    capture_through(3, "carrier_aid");

    foreach (channels[i]) begin
      what = $sformatf("carrier_aid: channel %0d with carrier_rate %0d", channels[i], $signed(rates[i]));
      spi.read_burst(state_address(channels[i], 0, 0), 8, halves);
      expected = NOMINAL_CODE_RATE + carrier_aid(rates[i]);
      if (halves[7] !== 32'd1)
        fail($sformatf("%s: epoch_count is %0d after blocks %0d and %0d, expected 1",
                       what, halves[7], first + 2, first + 3));
      if (halves[4] !== expected)
        fail($sformatf("%s: code_rate is 0x%08h (aid %0d) after its epoch, expected 0x%08h (aid %0d)",
                       what, halves[4], $signed(halves[4] - NOMINAL_CODE_RATE), expected,
                       $signed(carrier_aid(rates[i]))));
      if (halves[1] !== rates[i] || halves[5] !== rates[i] || halves[6] !== 32'h0)
        fail($sformatf("%s: carrier_rate %0d, freq_state %0d and code_state %0d after its epoch, expected %0d, %0d and 0",
                       what, $signed(halves[1]), $signed(halves[5]), $signed(halves[6]), $signed(rates[i]),
                       $signed(rates[i])));
    end
  endtask

  // ==========================================================================
  // Write-back of the last slot at the end of a block
  // ==========================================================================

  // Identical starts in slots 8 and 9 of every lane. The carrier is too slow for an aid, so the code runs
  // at 2^27 throughout and crosses its epoch once, 3,936 samples into its first block.
  localparam logic [31:0] WRITEBACK_CARR_RATE = 32'd1000;
  localparam int          WRITEBACK_CHIP      = 900;
  localparam int          WRITEBACK_PRN       = 5;

  // Context words 0 to 9 after two blocks of 4,096 samples
  task automatic writeback_expected(output logic [31:0] expected [20], output logic [31:0] mask [20]);
    longint chips;
    chips    = WRITEBACK_CHIP + (2 * BLOCK_SAMPLES * longint'(NOMINAL_CODE_RATE)) / (longint'(1) << 32);
    expected = '{default: 32'h0};
    mask     = '{default: 32'h0};
    expected[0]  = 32'(2 * BLOCK_SAMPLES * WRITEBACK_CARR_RATE);
    expected[1]  = WRITEBACK_CARR_RATE;
    expected[2]  = 32'h0;
    expected[3]  = 32'(chips % 1023);
    expected[4]  = NOMINAL_CODE_RATE;
    expected[5]  = WRITEBACK_CARR_RATE;
    expected[6]  = 32'h0;
    expected[7]  = 32'(chips / 1023);
    expected[8]  = 32'h0;
    expected[10] = 32'h1 | 32'((WRITEBACK_PRN - 1) << 2) | 32'(TEST_SPACING << 7);
    for (int i = 0; i < 9; i++)
      mask[i] = '1;
    mask[3]  = 32'h0000_1FFF;
    mask[10] = 32'h007F_FFFF;
  endtask

  function automatic string context_field(input int half);
    string names [12];
    names = '{"carrier_phase", "carrier_rate", "code_frac", "code_chip and borrow", "code_rate", "freq_state",
              "code_state", "epoch_count", "carrier_cycles", "ca_g1, ca_g2 and chip_window", "word 5 low",
              "word 5 high"};
    return half < 12 ? names[half] : $sformatf("accumulator half %0d", half);
  endfunction

  task automatic read_context(input int channel, output logic [31:0] halves [$]);
    spi.read_burst(state_address(channel, 0, 0), 20, halves);
  endtask

  task automatic check_context(input int channel, input logic [31:0] halves [$], input logic [31:0] expected [20],
                               input logic [31:0] mask [20], input string what);
    for (int i = 0; i < 20; i++)
      if ((halves[i] & mask[i]) !== (expected[i] & mask[i])) begin
        fail($sformatf("%s: channel %0d %s is 0x%08h, expected 0x%08h under mask 0x%08h", what, channel,
                       context_field(i), halves[i], expected[i], mask[i]));
        break;
      end
  endtask

  // Both slots ran the same samples from the same state, so every half but the skipped ones must agree.
  task automatic compare_context(input int channel, input logic [31:0] halves [$], input int reference_channel,
                                 input logic [31:0] reference [$], input int skip_first, input int skip_last,
                                 input string what);
    for (int i = 0; i < 20; i++)
      if ((i < skip_first || i > skip_last) && halves[i] !== reference[i]) begin
        fail($sformatf("%s: channel %0d %s is 0x%08h, channel %0d held 0x%08h after the block", what, channel,
                       context_field(i), halves[i], reference_channel, reference[i]));
        break;
      end
  endtask

  task automatic run_slot9_writeback();
    logic [31:0] expected [20];
    logic [31:0] mask [20];
    logic [31:0] slot8 [3][$];
    logic [31:0] slot9 [3][$];
    logic [31:0] halves [$];
    logic [15:0] first;
    string       what;

    first_block(32'd0, 32'd0, 32'd0, "slot9_writeback", first);
    for (int lane = 0; lane < 3; lane++)
      for (int slot = 8; slot < 10; slot++)
        commit_ca_start(10 * lane + slot, WRITEBACK_PRN, WRITEBACK_CARR_RATE, NOMINAL_CODE_RATE, WRITEBACK_CHIP,
                        first + 2);
    capture_through(3, "slot9_writeback");
    writeback_expected(expected, mask);

    // Engine idle after block first + 3, capture stopped
    what = $sformatf("slot9_writeback, engine idle after block %0d", first + 3);
    for (int lane = 0; lane < 3; lane++) begin
      read_context(10 * lane + 8, slot8[lane]);
      read_context(10 * lane + 9, slot9[lane]);
    end
    for (int lane = 0; lane < 3; lane++)
      check_context(10 * lane + 8, slot8[lane], expected, mask, what);
    for (int lane = 0; lane < 3; lane++) begin
      check_context(10 * lane + 9, slot9[lane], expected, mask, what);
      compare_context(10 * lane + 9, slot9[lane], 10 * lane + 8, slot8[lane], 20, 20, what);
    end

    // Still so while capture stays stopped
    #200000;
    what = $sformatf("slot9_writeback, 200 us after block %0d with capture stopped", first + 3);
    for (int lane = 0; lane < 3; lane++) begin
      read_context(10 * lane + 9, halves);
      compare_context(10 * lane + 9, halves, 10 * lane + 8, slot8[lane], 20, 20, what);
    end

    // A core reset clears only word 5; the saved copies of both slots stay.
    spi.write(REG_CONTROL, CORE_RESET);
    spi.write(REG_CONTROL, 32'h0);
    mark_reset();
    what = $sformatf("slot9_writeback, after a core reset given once block %0d was processed", first + 3);
    for (int lane = 0; lane < 3; lane++)
      for (int slot = 8; slot < 10; slot++) begin
        read_context(10 * lane + slot, halves);
        if (halves[10][0] !== 1'b0)
          fail($sformatf("%s: channel %0d is still enabled", what, 10 * lane + slot));
        compare_context(10 * lane + slot, halves, 10 * lane + 8, slot8[lane], 10, 11, what);
      end
  endtask

  // ==========================================================================
  // Carrier wraps: two a quad at carrier rates of 2^30 and more
  // ==========================================================================

  // The instant is an epoch at sample 1,003 of the fourth block, sample k = 3 of quad 250.
  localparam int WRAPS_INDEX = 1003;
  localparam int WRAPS_CHIP  = 10;

  // Wraps from phase 0 over a number of samples: floor((P + 4W) / 2^32) for each whole quad, then
  // floor((P + kW) / 2^32) for the remaining k samples
  function automatic longint carrier_wraps(input logic [31:0] rate, input int samples);
    longint rate_value;
    longint phase;
    longint sum;
    longint count;
    rate_value = longint'($signed(rate));
    phase      = 0;
    count      = 0;
    for (int q = 0; q < samples / 4; q++) begin
      sum   = phase + 4 * rate_value;
      count = count + (sum >>> 32);
      phase = sum - ((sum >>> 32) <<< 32);
    end
    sum = phase + (samples % 4) * rate_value;
    return count + (sum >>> 32);
  endfunction

  task automatic run_carrier_wraps();
    int          channels [4];
    logic [31:0] rates [4];
    logic [31:0] halves [$];
    logic [31:0] expected [7];
    logic [31:0] mask [7];
    logic [31:0] value;
    logic [15:0] first;
    longint      chips;
    longint      wraps;
    int          samples;
    string       names [7];
    string       what;
    channels = '{1, 12, 23, 4};
    rates    = '{32'h8000_0000, -32'sd1073754169, 32'h5555_5555, 32'h7FFF_FFFF};
    names    = '{"code_frac", "code_chip, borrow, enable and type", "carrier_phase", "carrier_rate", "epoch_count",
                 "carrier_cycles", "code_rate"};

    first_block(32'd0, 32'(3 * BLOCK_SAMPLES + WRAPS_INDEX + 1), MEAS_ENABLE, "carrier_wraps", first);
    foreach (channels[i])
      commit_ca_start(channels[i], 3 + i, rates[i], NOMINAL_CODE_RATE, WRAPS_CHIP, first + 2);
    capture_through(3, "carrier_wraps");

    // Context after blocks first + 2 and first + 3
    samples = 2 * BLOCK_SAMPLES;
    foreach (channels[i]) begin
      what = $sformatf("carrier_wraps: channel %0d with carrier_rate %0d after %0d samples", channels[i],
                       $signed(rates[i]), samples);
      spi.read_burst(state_address(channels[i], 0, 0), 9, halves);
      if (halves[8] !== 32'(carrier_wraps(rates[i], samples)))
        fail($sformatf("%s: carrier_cycles is %0d, expected %0d", what, $signed(halves[8]),
                       carrier_wraps(rates[i], samples)));
      if (halves[0] !== 32'(samples * longint'($signed(rates[i]))) || halves[1] !== rates[i])
        fail($sformatf("%s: carrier_phase 0x%08h and carrier_rate 0x%08h, expected 0x%08h and 0x%08h", what,
                       halves[0], halves[1], 32'(samples * longint'($signed(rates[i]))), rates[i]));
    end

    // Measurement set 0 holds the instant, and each record the instant sample's own phases.
    expect_read(REG_MEAS_SET0, 32'h1 | 32'(WRAPS_INDEX << 2) | 32'((first + 3) << 16), '1,
                "carrier_wraps: MEAS_SET0 after the block of the instant");
    samples = BLOCK_SAMPLES + WRAPS_INDEX;
    chips   = WRAPS_CHIP * (longint'(1) << 32) + samples * longint'(NOMINAL_CODE_RATE);
    foreach (channels[i]) begin
      what = $sformatf("carrier_wraps: channel %0d with carrier_rate %0d, record of the instant %0d samples in",
                       channels[i], $signed(rates[i]), samples);
      wraps    = carrier_wraps(rates[i], samples);
      expected = '{32'(chips), 32'(chips >> 32) | 32'h2000, 32'(samples * longint'($signed(rates[i]))), rates[i],
                   32'h0, 32'(wraps), NOMINAL_CODE_RATE};
      mask     = '{'1, 32'h7FFF, '1, '1, '1, '1, '1};
      spi.read_burst(state_address(channels[i], 10, 0), 7, halves);
      foreach (expected[j])
        if ((halves[j] & mask[j]) !== expected[j]) begin
          fail($sformatf("%s: %s is 0x%08h (%0d), expected 0x%08h (%0d)", what, names[j], halves[j] & mask[j],
                         $signed(halves[j] & mask[j]), expected[j], $signed(expected[j])));
          break;
        end
    end
  endtask
