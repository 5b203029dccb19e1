// ----------------------------------------------------------------------------
// runs_reset_sweeps.svh  Resets swept over the clock-domain crossings
// ----------------------------------------------------------------------------

  localparam logic [31:0] MEAS_ENABLE = 32'h0000_0004;
  localparam logic [31:0] READ_LATE   = 32'h0000_0040;

  // Staging record posted with valid clear, so the lane never applies it and its word 18 stays
  localparam int          PARKED_CHANNEL   = 29;
  localparam logic [31:0] PARKED_CARR_RATE = 32'h3A5C_0F96;
  localparam logic [31:0] PARKED_CODE_RATE = 32'h0812_4C21;

  // Targets of the cut read frames
  localparam int          CUT_CODE      = 9;
  localparam int          CUT_WORD      = 7;
  localparam logic [31:0] CUT_CODE_LOW  = 32'h6B2D_91E4;
  localparam logic [31:0] CUT_CODE_HIGH = 32'h1F70_C358;
  localparam logic [31:0] CUT_FRAC      = 32'h4D3C_2B1A;
  localparam logic [31:0] CUT_RATE      = 32'h0A1B_2C3D;

  // Block event sweeps. Step n starts the reset (rst_n falls, or the 56th spi_sck rise of the write to
  // CONTROL) FIRST + n core cycles after the fe_clk rise two before the block completes.
  localparam int CHIP_FIRST   = 6;
  localparam int CHIP_STEPS   = 14;
  localparam int FE_FIRST     = 3;
  localparam int FE_STEPS     = 12;
  localparam int CORE_FIRST   = 6;
  localparam int CORE_STEPS   = 10;
  localparam int ANCHOR_AHEAD = 120;

  // ==========================================================================
  // First frames around rst_n and spi_cs_n
  // ==========================================================================

  // Frames while rst_n is low are not taken; a frame whose spi_cs_n falls 1 ns after rst_n rises is served.
  task automatic reset_first_frames();
    logic [31:0] value;
    spi.write(REG_REQ_CODE_FRAC, 32'h0F1E_2D3C);

    rst_n = 1'b0;
    spi.write(REG_REQ_CODE_RATE, 32'h7E57_0001);
    spi.read(REG_ID, value);
    if (value !== 32'h0)
      fail($sformatf("ID read while rst_n is low returns 0x%08h, expected 0", value));
    #(spi.period_ns);
    rst_n = 1'b1;
    #1;
    spi.write(REG_REQ_CARR_RATE, 32'h7E57_0002);
    mark_reset();
    expect_read(REG_REQ_CARR_RATE, 32'h7E57_0002, '1, "write in a frame starting 1 ns after rst_n");
    expect_read(REG_REQ_CODE_RATE, 32'h0, '1, "REQ_CODE_RATE written while rst_n was low");
    expect_read(REG_REQ_CODE_FRAC, 32'h0, '1, "REQ_CODE_FRAC after rst_n");

    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #1;
    expect_read(REG_ID, CHIP_ID, '1, "ID read in a frame starting 1 ns after rst_n");
    mark_reset();
  endtask

  // A write and a read clocked with spi_cs_n high change nothing, and the frame right after them is served.
  task automatic reset_deselected_clocks();
    spi.write(REG_REQ_CODE_RATE, 32'h5EC7_0003);
    spi.deselected({8'h02, REG_REQ_CODE_RATE, 32'hDEAD_BEEF, 8'h00}, 56);
    spi.deselected({8'h03, REG_REQ_CODE_RATE, 40'h0}, 64);
    expect_read(REG_REQ_CODE_RATE, 32'h5EC7_0003, '1, "after a write frame clocked with spi_cs_n high");
    spi.deselected({8'h02, REG_REQ_CODE_RATE, 32'hDEAD_BEEF, 8'h00}, 56);
    spi.write(REG_REQ_CODE_FRAC, 32'h5EC7_0004);
    expect_read(REG_REQ_CODE_FRAC, 32'h5EC7_0004, '1, "write frame right after deselected clocks");
    expect_read(REG_REQ_CODE_RATE, 32'h5EC7_0003, '1, "REQ_CODE_RATE after deselected clocks");
    expect_read(REG_STATUS, 32'h0, '1, "STATUS after deselected clocks");
  endtask

  task automatic park_request();
    spi.write_burst(REG_REQ_CARR_RATE, '{PARKED_CARR_RATE, PARKED_CODE_RATE});
    spi.write(REG_REQ_COMMIT, 32'(PARKED_CHANNEL) | 32'(16'h0FFF << 8));
    expect_read(state_address(PARKED_CHANNEL, 18, 1), PARKED_CODE_RATE, '1, "parked staging record");
  endtask

  // ==========================================================================
  // SPI request and acknowledge
  // ==========================================================================

  // rst_n in each core cycle from a state memory read's request to past its answer
  task automatic reset_state_read_crossing();
    logic [31:0] value;
    for (int offset = 0; offset < 32; offset++) begin
      fork
        spi.read(state_address(PARKED_CHANNEL, 18, 1), value);
        begin
          wait_rise(24);
          #(offset * core_period_ns + 0.25);
          reset_during_frame();
        end
      join
      mark_reset();
      expect_read(state_address(PARKED_CHANNEL, 18, 0), PARKED_CARR_RATE, '1,
                  $sformatf("state memory read after rst_n %0d cycles into an earlier one", offset));
      expect_read(REG_STATUS, 32'h0, '1, "STATUS after rst_n in a state memory read");
    end
  endtask

  // Read frames cut by spi_cs_n at each rise from the request to past the next word's request, each followed
  // after one period by a whole read of the neighbouring address. The cut read is served and never returned.
  task automatic cut_read_sweep();
    logic [15:0] cut_address  [3];
    logic [15:0] read_address [3];
    logic [31:0] expected     [3];
    string       kinds        [3];
    spi.write_burst(code_address(CUT_CODE, CUT_WORD, 0), '{CUT_CODE_LOW, CUT_CODE_HIGH});
    spi.write_burst(REG_REQ_CODE_RATE, '{CUT_RATE, CUT_FRAC});

    cut_address[0]  = REG_REQ_CODE_FRAC;
    read_address[0] = REG_REQ_CODE_RATE;
    expected[0]     = CUT_RATE;
    kinds[0]        = "register";
    cut_address[1]  = code_address(CUT_CODE, CUT_WORD, 0);
    read_address[1] = code_address(CUT_CODE, CUT_WORD, 1);
    expected[1]     = CUT_CODE_HIGH;
    kinds[1]        = "code memory";
    cut_address[2]  = state_address(PARKED_CHANNEL, 18, 1);
    read_address[2] = state_address(PARKED_CHANNEL, 18, 0);
    expected[2]     = PARKED_CARR_RATE;
    kinds[2]        = "state memory";

    // The pause after each pair lets the block follower in, which would otherwise wait for the bus.
    for (int rise = 24; rise <= 42; rise++)
      foreach (kinds[i]) begin
        spi.raw({8'h03, cut_address[i], 40'h0}, rise);
        expect_read(read_address[i], expected[i], '1,
                    $sformatf("%s read right after a read frame cut at rise %0d", kinds[i], rise));
        #1;
      end
    expect_read(REG_STATUS, 32'h0, READ_LATE, "STATUS.read_late after the cut read frames");
  endtask

  // Blocks are followed while the cut frames run, so the lanes keep the memories busy.
  task automatic cut_reads_in_traffic();
    bit done;
    done = 1'b0;
    fork
      begin
        cut_read_sweep();
        done = 1'b1;
      end
      while (!done)
        follow_next("block during cut read frames");
    join
  endtask

  // ==========================================================================
  // meas_enable
  // ==========================================================================

  // rst_n in each core cycle after the write that sets meas_enable, through its crossing into the fe domain
  task automatic reset_meas_crossing();
    for (int offset = 0; offset < 20; offset++) begin
      spi.write(REG_MEAS_PERIOD, 32'(BLOCK_SAMPLES));
      fork
        spi.write(REG_CONTROL, MEAS_ENABLE);
        begin
          wait_rise(56);
          #(offset * core_period_ns + 0.25);
          rst_n = 1'b0;
          wait (spi_cs_n);
          #100;
          rst_n = 1'b1;
        end
      join
      mark_reset();
      expect_read(REG_CONTROL, 32'h0, '1, $sformatf("CONTROL after rst_n %0d cycles into setting meas_enable", offset));
      expect_read(REG_MEAS_PERIOD, 32'h0, '1, "MEAS_PERIOD after rst_n");
    end

    // Set again with capture stopped: the first epoch is defined.
    spi.write(REG_MEAS_PERIOD, 32'(BLOCK_SAMPLES));
    spi.write(REG_CONTROL, MEAS_ENABLE);
  endtask

  // The first two epochs after capture started, then epochs off
  task automatic check_first_epochs(input int unsigned start);
    wait (fe.rise > start + 2 * BLOCK_SAMPLES + 8);
    check_strobes(start, start + 2 + 2 * BLOCK_SAMPLES, BLOCK_SAMPLES, "first epochs after rst_n in meas_enable");
    spi.write(REG_CONTROL, 32'h0);
  endtask

  // ==========================================================================
  // Block toggle and record
  // ==========================================================================

  // Time of the fe_clk rise two before the tracker's next block completes, taken well ahead of it
  task automatic block_end_anchor(output realtime anchor);
    wait (fe.fill == BLOCK_SAMPLES - ANCHOR_AHEAD);
    anchor           = fe.rise_time + (ANCHOR_AHEAD - 2) * fe_period_ns;
    completions_seen = fe.block_done.size();
  endtask

  // The outcomes of a sweep, earliest start first, must change once, from one given value to the other.
  task automatic check_sweep(input bit outcomes [$], input bit first, input string what);
    int changes;
    changes = 0;
    for (int i = 1; i < outcomes.size(); i++)
      if (outcomes[i] != outcomes[i-1])
        changes++;
    if (outcomes[0] != first || changes != 1)
      fail($sformatf("%s: outcomes %p over the sweep, expected one change from %0d", what, outcomes, first));
    else
      note($sformatf("%s: outcomes %p", what, outcomes));
  endtask

  // rst_n and the core and fe resets together: rst_n clears both bits, and blocks resume.
  task automatic reset_chip_over_soft();
    int k;
    next_completion(k);
    wait (fe.fill >= 1000);
    spi.write(REG_CONTROL, CORE_RESET | FE_RESET);
    chip_pulse(0.0);
    expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n during core and fe resets");
    expect_quiet(fill_done() - 3000.0, "after rst_n during core and fe resets");
    next_completion(k);
    follow(k, "first block after rst_n during core and fe resets");
  endtask

  // rst_n from each core cycle around a block event, from just before the block completes to past the
  // core's sight of the toggle: no block is processed.
  task automatic reset_chip_block_sweep();
    realtime anchor;
    for (int step = 0; step < CHIP_STEPS; step++) begin
      block_end_anchor(anchor);
      wait_until(anchor + (CHIP_FIRST + step) * core_period_ns + 0.25);
      chip_pulse(0.0);
      completions_seen = fe.block_done.size();
      expect_quiet(fill_done() - 6000.0, $sformatf("after rst_n at step %0d of a block event", step));
    end
    follow_next("first block after rst_n at a block event");
  endtask

  // Restarts capture by fe_en, so that the tracker knows the next block exactly.
  task automatic restart_capture();
    fe.set_enable(0);
    #(3.0 * fe_period_ns);
    fe.set_enable(1);
    completions_seen = fe.block_done.size();
  endtask

  // The fe reset from each core cycle around a block event: the block is either sent whole and processed,
  // or not sent. The watched channels' sums over every block sent are checked after the sweep.
  task automatic reset_fe_block_sweep();
    realtime     anchor;
    bit          sent [$];
    int          k;
    logic [15:0] number;
    logic [31:0] value;

    // Capture restarts as soon as the block in process ends, ahead of the next block event.
    next_completion(k);
    expect_processing(k, number);
    restart_capture();
    for (int i = 0; i < watch_count; i++)
      credit(i, k, number);

    for (int step = 0; step < FE_STEPS; step++) begin
      block_end_anchor(anchor);
      wait_until(anchor + (FE_FIRST + step) * core_period_ns - write_frame_ns());
      spi.write(REG_CONTROL, FE_RESET);
      spi.write(REG_CONTROL, 32'h0);
      next_completion(k);
      spi.read(REG_BLOCK, value);
      sent.push_back(value[16]);
      restart_capture();
      if (value[16]) begin
        expect_processing(k, number);
        for (int i = 0; i < watch_count; i++)
          credit(i, k, number);
      end else if (number_known && value[15:0] != last_number) begin
        fail($sformatf("BLOCK is 0x%08h after an fe reset at step %0d of a block event, expected %0d",
                       value, step, last_number));
      end
    end
    check_sweep(sent, 1'b0, "fe reset at a block event, block sent");
    follow_next("blocks sent in the fe reset sweep");
  endtask

  // The core reset ending in each core cycle around a block event: a toggle seen after the end starts the
  // block, one seen before is dropped. The first frame after each end reads a state memory. Every channel
  // is stopped, so only blocks are followed.
  task automatic reset_core_block_sweep();
    realtime     anchor;
    bit          processed [$];
    int          k;
    logic [15:0] number;
    logic [31:0] value;
    watch_count = 0;
    for (int step = 0; step < CORE_STEPS; step++) begin
      spi.write(REG_CONTROL, CORE_RESET);
      block_end_anchor(anchor);
      wait_until(anchor + (CORE_FIRST + step) * core_period_ns - write_frame_ns());
      spi.write(REG_CONTROL, 32'h0);
      mark_reset();
      expect_read(state_address(PARKED_CHANNEL, 18, 0), PARKED_CARR_RATE, '1,
                  $sformatf("state memory read in the first frame after a core reset (step %0d)", step));
      expect_read(REG_STATUS, 32'h0, REFUSED, "STATUS.refused after a core reset ended");
      next_completion(k);
      spi.read(REG_BLOCK, value);
      processed.push_back(value[16]);
      if (value[16])
        expect_processing(k, number);
      else
        expect_quiet(fe.block_done[k] + BLOCK_SAMPLES * fe_period_ns - 12000.0,
                     $sformatf("block toggle seen before a core reset ended (step %0d)", step));
    end
    check_sweep(processed, 1'b1, "core reset ending at a block event, block processed");
  endtask
