// ----------------------------------------------------------------------------
// runs_meas.svh  Measurement source and irq timing runs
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

  // ==========================================================================
  // irq: every level held four core cycles, near events and W1C writes
  // ==========================================================================

  // Offsets in core cycles of a W1C write from a meas_ready event, as the pin would show each alone:
  // ahead of the event clearing the other set's bit, then after it clearing the event's own bit.
  localparam int GAP_FIRST   = -1;
  localparam int GAP_LAST    = 6;
  localparam int PULSE_FIRST = 0;
  localparam int PULSE_LAST  = 6;

  realtime w1c_latency;
  realtime event_delay;

  // The 56th spi_sck rise of the write, its last data bit, lands at the given time.
  task automatic write_at(input realtime moment, input logic [15:0] address, input logic [31:0] data,
                          input string what);
    if ($realtime > moment - write_frame_ns() || spi.last_raise > moment - write_frame_ns() - spi.period_ns)
      fail($sformatf("%s: the host port is not free in time for a write at %0.3f us", what, moment / 1000.0));
    wait_until(moment - write_frame_ns());
    spi.write(address, data);
    if (spi.last_rise < moment - 0.01 || spi.last_rise > moment + 0.01)
      fail($sformatf("%s: the write's last bit came at %0.3f ns, not at %0.3f ns", what, spi.last_rise, moment));
  endtask

  function automatic string ready_name(input logic [31:0] bits);
    return bits == MEAS_READY0 ? "meas_ready0" : "meas_ready1";
  endfunction

  // irq edges from a given one: each level lasts at least four core cycles, and the pin settles on the
  // given level within four core cycles of the later change. The changes are placed from the irq edges
  // that each gives alone, so the bound holds one cycle for their placement.
  task automatic check_irq_window(input int first_edge, input realtime last_change, input logic level,
                                  input string what);
    realtime length;
    realtime settled;
    string   levels;
    levels = "";
    for (int i = first_edge; i < irq_edges.size(); i++) begin
      if (i == 0)
        continue;
      length = irq_edges[i] - irq_edges[i-1];
      if (i > first_edge)
        levels = {levels, $sformatf(" %0d for %0.1f,", irq_levels[i-1], length / core_period_ns)};
      if (length < 4.0 * core_period_ns - 0.01)
        fail($sformatf("%s: irq was %0d for %0.3f ns (%0.1f core cycles) from %0.3f us, expected every level to last at least four core cycles",
                       what, irq_levels[i-1], length, length / core_period_ns, irq_edges[i-1] / 1000.0));
    end
    note($sformatf("%s: %0d irq edges,%s then %b", what, irq_edges.size() - first_edge, levels, irq));
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b with STATUS & IRQ_ENABLE %s", what, irq, level,
                     level ? "set" : "clear"));
    if (irq_edges.size() > first_edge) begin
      settled = irq_edges[irq_edges.size()-1];
      if (settled > last_change + 4.0 * core_period_ns + 1.0)
        fail($sformatf("%s: irq settled %0.1f core cycles after the later change, expected at most 4", what,
                       (settled - last_change) / core_period_ns));
    end
  endtask

  // Latency from a W1C write's last bit to the irq fall, with irq high for long before
  task automatic irq_calibrate();
    realtime moment;
    int      first_edge;
    spi.write(REG_IRQ_ENABLE, REFUSED);
    spi.write(REG_CONTROL, CORE_RESET);
    expect_read(state_address(0, 0, 0), 32'h0, '1, "irq_hold: state memory read during a core reset");
    spi.write(REG_CONTROL, 32'h0);
    if (irq !== 1'b1)
      fail("irq_hold: irq is low with STATUS.refused set and enabled");
    first_edge = irq_edges.size();
    moment     = $realtime + write_frame_ns() + 2.0 * spi.period_ns;
    write_at(moment, REG_STATUS, REFUSED, "irq_hold, W1C of STATUS.refused");
    #1000;
    if (irq_edges.size() != first_edge + 1 || irq !== 1'b0)
      fail($sformatf("irq_hold: irq made %0d edges and is %b 1 us after a W1C of STATUS.refused, expected one fall",
                     irq_edges.size() - first_edge, irq));
    w1c_latency = irq_edges[first_edge] - moment;
    note($sformatf("irq_hold: irq falls %0.3f ns after the last bit of a W1C", w1c_latency));
    spi.write(REG_IRQ_ENABLE, MEAS_READY0 | MEAS_READY1);
  endtask

  // Every block freezes a set at the end of its tenth pass and sets its meas_ready bit.
  task automatic run_irq_hold();
    int          k;
    int          first_edge;
    realtime     event_time;
    realtime     write_time;
    realtime     later;
    logic [31:0] held;
    logic [31:0] taken;
    logic [31:0] status;
    string       what;

    fresh_start(32'd0, 32'(BLOCK_SAMPLES), 32'h0);
    irq_calibrate();
    spi.write(REG_CONTROL, MEAS_ENABLE);
    begin_capture();

    // A lone event on the first block gives the delay from a block's completion to the irq rise.
    next_completion(k);
    first_edge = irq_edges.size();
    wait_until(fe.block_done[k] + 100000.0);
    if (irq_edges.size() != first_edge + 1 || irq !== 1'b1)
      fail($sformatf("irq_hold: irq made %0d edges and is %b 100 us after the first block, expected one rise",
                     irq_edges.size() - first_edge, irq));
    event_delay = irq_edges[first_edge] - fe.block_done[k];
    expect_read(REG_STATUS, MEAS_READY0, '1, "irq_hold: STATUS after the first block");
    note($sformatf("irq_hold: irq rises %0.3f us after a block completes", event_delay / 1000.0));

    // The W1C of the held set's bit lands just ahead of the next block's event, which sets the other bit.
    held = MEAS_READY0;
    for (int offset = GAP_FIRST; offset <= GAP_LAST; offset++) begin
      taken = held ^ (MEAS_READY0 | MEAS_READY1);
      next_completion(k);
      what       = $sformatf("irq_hold, STATUS.%s cleared %0d core cycles ahead of %s being set",
                             ready_name(held), offset, ready_name(taken));
      event_time = fe.block_done[k] + event_delay;
      write_time = event_time - offset * core_period_ns;
      later      = write_time > event_time ? write_time : event_time;
      if (irq !== 1'b1)
        fail($sformatf("%s: irq is low ahead of the write", what));
      first_edge = irq_edges.size();
      write_at(write_time - w1c_latency, REG_STATUS, held, what);
      wait_until(later + 16.0 * core_period_ns);
      expect_read(REG_STATUS, taken, '1, {what, ": STATUS"});
      check_irq_window(first_edge, later, 1'b1, what);
      spi.write(REG_MEAS_RELEASE, held >> 1);
      held = taken;
    end
    spi.write(REG_MEAS_RELEASE, held >> 1);
    spi.write(REG_STATUS, held);

    // The W1C of an event's own bit lands just after it.
    for (int offset = PULSE_FIRST; offset <= PULSE_LAST; offset++) begin
      next_completion(k);
      what       = $sformatf("irq_hold, STATUS.meas_ready0 cleared %0d core cycles after being set", offset);
      event_time = fe.block_done[k] + event_delay;
      write_time = event_time + offset * core_period_ns;
      later      = write_time > event_time ? write_time : event_time;
      if (irq !== 1'b0)
        fail($sformatf("%s: irq is high ahead of the event", what));
      first_edge = irq_edges.size();
      write_at(write_time - w1c_latency, REG_STATUS, MEAS_READY0, what);
      wait_until(later + 16.0 * core_period_ns);
      spi.read(REG_STATUS, status);
      if ((status & ~MEAS_READY0) !== 32'h0)
        fail($sformatf("%s: STATUS reads 0x%08h, expected no bit but meas_ready0", what, status));
      check_irq_window(first_edge, later, status[1], what);
      spi.write(REG_MEAS_RELEASE, 32'h1);
      spi.write(REG_STATUS, MEAS_READY0);
    end
  endtask
