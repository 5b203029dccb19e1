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
