// ----------------------------------------------------------------------------
// runs_meas.svh  Measurement source run
// ----------------------------------------------------------------------------

  localparam logic [31:0] MEAS_SOURCE = 32'h0000_0008;
  localparam logic [31:0] MEAS_READY0 = 32'h0000_0002;
  localparam logic [31:0] MEAS_READY1 = 32'h0000_0004;

  // ==========================================================================
  // Measurement source: each set carries the source of its own instant
  // ==========================================================================

  localparam logic [31:0] SOURCE_PERIOD = 32'd5096;
  localparam int          SOURCE_SWITCH = 1030;

  task automatic run_meas_source();
    // The epoch falls at sample 999 of the second block, and CONTROL then selects the time mark.
    meas_source_case(1'b0, SOURCE_PERIOD - 1 - BLOCK_SAMPLES, "epoch instant, then meas_source set");

    // The time mark selects sample 455 of the second block, and CONTROL then selects the epoch.
    meas_source_case(1'b1, 455, "time-mark instant, then meas_source cleared");
  endtask

  // meas_enable is set with capture stopped. The source is switched once sample 1,030 of the block that
  // holds the instant has been captured, well before the block ends.
  task automatic meas_source_case(input bit source, input int index, input string what);
    int          k;
    logic [15:0] number;
    logic [31:0] control;
    logic [31:0] expected;
    what    = {"meas_source, ", what};
    control = MEAS_ENABLE | (source ? MEAS_SOURCE : 32'h0);
    fresh_start(32'd0, SOURCE_PERIOD, control);
    begin_capture();
    fork
      begin
        next_completion(k);
        follow(k, what);
        next_completion(k);
        follow(k, what);
        number = last_number;
      end
      begin
        wait (fe.block_done.size() == capture_base + 1);
        if (source)
          fe.mark_index(index);
        wait (fe.block_done.size() == capture_base + 1 && fe.fill > SOURCE_SWITCH);
        spi.write(REG_CONTROL, control ^ MEAS_SOURCE);
        if (fe.block_done.size() != capture_base + 1)
          fail($sformatf("%s: CONTROL was written after the block of the instant ended", what));
      end
    join

    expected = 32'h1 | 32'(source << 1) | 32'(index << 2) | 32'(number << 16);
    expect_read(REG_MEAS_SET0, expected, '1, $sformatf("%s: MEAS_SET0 after block %0d", what, number));
    expect_read(REG_STATUS, MEAS_READY0, MEAS_READY0 | MEAS_READY1, $sformatf("%s: STATUS after block %0d", what, number));
  endtask
