// ----------------------------------------------------------------------------
// runs_blocks.svh  Capture and overrun runs
// ----------------------------------------------------------------------------

  task automatic run_capture();
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    mark_reset();
    #(4.0 * fe_period_ns);
    fe.set_enable(1);
    start_watch(0, 7, 28, 23, "capture");

    // fe_en low in several phases of a bank: early and late in the previous block's passes, and near the end
    capture_gap(100, 1000);
    capture_gap(2048, 3);
    capture_gap(3500, 40);
    capture_gap(4090, 2);

    // Core reset alone, held while a block completes
    capture_core_reset();

    expect_read(REG_STATUS, 32'h0, '1, "STATUS after capture gaps at the nominal clock ratio");
  endtask

  // The bank restarts from sample 0 when fe_en rises again, and no block is sent for the part written.
  task automatic capture_gap(input int phase, input int low_samples);
    int    k;
    string what;
    what = $sformatf("fe_en low at sample %0d of a bank for %0d samples", phase, low_samples);
    next_completion(k);
    fork
      follow(k, {what, ", block in process"});
      begin
        wait (fe.fill >= phase);
        fe.set_enable(0);
        #(low_samples * fe_period_ns);
        fe.set_enable(1);
      end
    join
    expect_quiet(fill_done() - 3000.0, what);
    follow_next({what, ", next block"});
  endtask

  // The reset lands in the sixth pass and ends after the next block completed: that block is not processed,
  // and the stopped channels keep their sums through the block after it.
  task automatic capture_core_reset();
    int          k;
    int          skipped;
    logic [31:0] value;
    next_completion(k);
    wait_until(fe.block_done[k] + 48000.0 - 55.5 * spi.period_ns);
    spi.write(REG_CONTROL, CORE_RESET);
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK during a core reset");
    next_completion(skipped);
    #15000;
    spi.write(REG_CONTROL, 32'h0);
    mark_reset();
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK right after a core reset held across a block event");

    credit(0, k, 0);
    stop_watch();
    check_watched("after a core reset held across a block event");
    expect_quiet(fe.block_done[skipped] + BLOCK_SAMPLES * fe_period_ns - 3000.0,
                 "after a core reset held across a block event");
    follow_next("stopped channels held still after a core reset");
  endtask

  // ==========================================================================
  // Overrun: a faster sample clock brings blocks in faster than ten passes
  // ==========================================================================

  // At 16 ns the writer, after the dropped block, refills the bank still in process from about 65 us into
  // its passes, so only channels in slots 0 to 6 see that block whole. The watched ones are in slots 0 and 5.

  int overrun_step;

  task automatic run_overrun();
    int  k;
    int  processed;
    int  dropped;
    bit  was_dropped;
    real nominal;

    nominal = fe_period_ns;
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    mark_reset();
    #(4.0 * fe_period_ns);
    spi.write(REG_IRQ_ENABLE, OVERRUN);
    fe.set_enable(1);
    start_watch(10, 11, 5, 29, "overrun");
    follow_next("overrun, nominal ratio");

    // The faster clock starts just after a block completes, so the next block lands well inside its passes.
    next_completion(k);
    set_fe_period(16.0);
    overrun_step = 0;
    processed    = 0;
    dropped      = 0;
    while (processed < 4 || dropped < 3) begin
      if (processed + dropped > 0)
        next_completion(k);
      overrun_block(k, 1'b1, was_dropped);
      if (was_dropped)
        dropped++;
      else
        processed++;
    end
    note($sformatf("overrun: %0d blocks processed, %0d dropped, BLOCK steps by %0d across a drop",
                   processed, dropped, overrun_step));

    // Back at the nominal ratio no block is dropped once the last fast one is through.
    set_fe_period(nominal);
    processed = 0;
    while (processed < 3) begin
      next_completion(k);
      overrun_block(k, processed == 0, was_dropped);
      if (!was_dropped)
        processed++;
      if (processed == 1)
        spi.write(REG_STATUS, OVERRUN);
    end
    expect_read(REG_STATUS, 32'h0, OVERRUN, "STATUS.overrun at the nominal ratio again");
    if (irq !== 1'b0)
      fail("irq is high with no status bit set");
  endtask

  // A block that completes while the passes of the last one run is dropped whole.
  task automatic overrun_block(input int k, input bit drop_allowed, output bit was_dropped);
    logic [15:0] previous_number;
    logic [15:0] number;
    was_dropped = fe.block_done[k] < busy_seen;
    if (fe.block_done[k] >= busy_seen - 2000.0 && fe.block_done[k] <= idle_seen + 500.0)
      fail("overrun run: a block completed too close to the end of the passes to judge");

    if (was_dropped) begin
      if (!drop_allowed)
        fail("overrun run: a block was due to be dropped at the nominal ratio");
      wait_until(fe.block_done[k] + 1000.0);
      expect_read(REG_STATUS, OVERRUN, OVERRUN, "STATUS.overrun after a block came in during the passes");
      if (irq !== 1'b1)
        fail("irq is low with STATUS.overrun set and enabled");
      spi.write(REG_STATUS, OVERRUN);
      expect_read(REG_STATUS, 32'h0, OVERRUN, "STATUS.overrun after it was cleared");
      if (irq !== 1'b0)
        fail("irq stays high after STATUS.overrun was cleared");
      number_known = 1'b0;
      return;
    end

    // A dropped block may or may not take a number; the step must stay the same.
    if (number_known) begin
      follow(k, "overrun");
      return;
    end
    previous_number = last_number;
    expect_processing(k, number);
    if (overrun_step == 0)
      overrun_step = int'(number - previous_number);
    if ((overrun_step != 1 && overrun_step != 2) || number - previous_number != 16'(overrun_step))
      fail($sformatf("BLOCK went from %0d to %0d across a dropped block", previous_number, number));
    for (int i = 0; i < watch_count; i++)
      credit(i, k, number);
    check_watched($sformatf("overrun, block %0d", number));
  endtask
