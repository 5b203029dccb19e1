// ----------------------------------------------------------------------------
// runs_bist.svh  Memory BIST runs, idle and with the function live
// ----------------------------------------------------------------------------

  localparam longint BIST_CYCLE_LIMIT = 14000;

  // Cycles from the bench's bist_start rise to bist_done; bist_fail must stay low.
  task automatic run_march(input string what, output longint cycles);
    longint start;
    fork
      begin
        bist_start = 1'b1;
        repeat (8) @(posedge core_clk);
        #1.3;
        bist_start = 1'b0;
      end
      begin
        start = core_cycles;
        while (bist_done !== 1'b1 && core_cycles - start < BIST_CYCLE_LIMIT)
          @(posedge core_clk or posedge bist_done);
        cycles = core_cycles - start;
      end
    join
    if (bist_done !== 1'b1)
      fail($sformatf("%s: bist_done not high %0d core cycles after bist_start", what, BIST_CYCLE_LIMIT));
    $display("FIGURE bist_cycles %0d", cycles);
    repeat (4) @(posedge core_clk);
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail is high with good memories", what));
  endtask

  // In test mode the SPI logic runs on core_clk, so one bit moves per core cycle. Each bit is driven a
  // quarter period after a rise and miso is read a quarter period before one, so a slave on the wrong
  // edge reads or answers one bit off.
  task automatic test_mode_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    real spi_period;
    spi_period    = spi.period_ns;
    spi.period_ns = core_period_ns;
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    expect_read(address, expected, '1, what);
    spi.period_ns = spi_period;
  endtask

  task automatic check_bist_result(input string what);
    expect_read(REG_BIST_RESULT, BIST_PASSED, '1, what);
  endtask

  task automatic run_bist();
    longint cycles;

    // bist_start is ignored while test_mode is low.
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    #(2.3 * core_period_ns);
    bist_start = 1'b1;
    #200;
    bist_start = 1'b0;
    #2000;
    if (bist_done !== 1'b0)
      fail("bist_done rose after bist_start with test_mode low");
    expect_read(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after bist_start with test_mode low");

    // BIST mode from a reset
    test_mode = 1'b1;
    chip_reset(100.0);
    repeat (20) @(posedge core_clk);
    #2.1;
    if (bist_done !== 1'b0)
      fail("bist_done is high before BIST started");
    run_march("BIST from reset", cycles);
    test_mode_read(REG_ID, CHIP_ID, "ID read in test mode");
    test_mode_read(REG_BIST_RESULT, BIST_PASSED, "BIST_RESULT read in test mode");

    // Result over SPI once the chip is back in function mode
    test_mode = 1'b0;
    #500;
    check_bist_result("BIST_RESULT after a passing BIST");
  endtask

  // BIST started while capture, passes and host reads are running; a core reset then restores function.
  task automatic run_bist_live();
    longint      cycles;
    int          k;
    logic [31:0] words [$];

    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    mark_reset();
    #(4.0 * fe_period_ns);
    fe.set_enable(1);
    start_watch(0, 5, 28, 19, "bist_live");

    // Into test mode in the fourth pass of a block, with samples still arriving
    next_completion(k);
    wait_until(fe.block_done[k] + 30000.0);
    fork
      spi.read_burst(state_address(0, 0, 0), 20, words);
      begin
        #2000;
        test_mode = 1'b1;
        #(3.7 * core_period_ns);
        run_march("BIST with traffic live", cycles);
      end
    join
    test_mode = 1'b0;
    #500;
    check_bist_result("BIST_RESULT after BIST with traffic live");

    // A core reset alone brings the function back; the channels start again from scratch.
    spi.write(REG_CONTROL, CORE_RESET);
    spi.write(REG_CONTROL, 32'h0);
    mark_reset();
    bist_resync();
    check_bist_result("BIST_RESULT after the core reset that follows BIST");
    for (int i = 0; i < watch_count; i++)
      restart_channel(i, last_number + 1);
    next_completion(k);
    follow_uncertain(k, 140, "bist_live, channels started after BIST");
    follow_next("bist_live, after BIST");
  endtask

  // Capture resumes where BIST left the bank address, so the next block event is found by polling.
  // The tracker is set to the latest rise the event can have come on, so its estimates are never early.
  task automatic bist_resync();
    logic [31:0] value;
    realtime     start;
    logic [15:0] number;
    start = $realtime;
    forever begin
      spi.read(REG_BLOCK, value);
      if (value[16])
        break;
      if ($realtime > start + 300000.0)
        fail("no block is processed within 300 us of the core reset after BIST");
    end
    fe.resync(fe.rise - int'(($realtime - spi.last_request) / fe_period_ns));
    completions_seen = fe.block_done.size();
    number = value[15:0];
    check_number(number);
    last_number  = number;
    number_known = 1'b1;
  endtask
