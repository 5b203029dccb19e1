// ----------------------------------------------------------------------------
// runs_reset.svh  Reset run: each reset alone, together and mid-transfer
// ----------------------------------------------------------------------------

  // Time from a frame's spi_cs_n fall to its 56th rise, the last bit of a one-word write
  function automatic real write_frame_ns();
    return 55.5 * spi.period_ns;
  endfunction

  task automatic wait_rise(input int count);
    do
      @(spi.rise_event);
    while (spi.rises != count);
  endtask

  // rst_n for 100 ns with the frame in flight cut, so that spi_cs_n is high when rst_n rises
  task automatic reset_during_frame();
    realtime fall;
    rst_n             = 1'b0;
    fall              = $realtime;
    spi.abort_request = 1'b1;
    wait (spi_cs_n);
    wait_until(fall + 100.0);
    rst_n = 1'b1;
  endtask

  task automatic run_resets();
    int unsigned capture_start;

    // Random start: the design runs from its random initial state under random pin activity.
    rst_n = 1'b1;
    reset_random_start();

    // SPI crossings, and the first frames after rst_n and after deselected clocks
    reset_spi_frames();
    reset_write_crossing();
    reset_read_crossing();
    reset_first_frames();
    reset_deselected_clocks();
    park_request();
    reset_state_read_crossing();

    // meas_enable crossing, then epochs from a defined start
    reset_meas_crossing();

    // Traffic, then the core and fe resets alone, together and around the block event crossing
    fe.set_enable(1);
    capture_start = fe.rise;
    start_watch(20, 3, 18, 17, "resets");
    check_first_epochs(capture_start);
    cut_reads_in_traffic();
    reset_core_long();
    reset_core_minimum();
    reset_fe_minimum();
    reset_together_minimum();
    reset_fe_block_sweep();
    reset_core_block_sweep();

    // Chip reset in mid-traffic, over the soft resets and around the block event crossing
    reset_chip_traffic();
    reset_chip_over_soft();
    reset_chip_block_sweep();
  endtask

  task automatic reset_random_start();
    repeat (3 + $urandom_range(0, 5)) begin
      fork
        spi.raw({$urandom, $urandom}, $urandom_range(1, 60));
        begin
          #($urandom_range(0, 800));
          fe.fe_en = 1'($urandom);
          #($urandom_range(0, 800));
          fe.time_mark = 1'($urandom);
        end
      join
    end

    // Mid-frame with spi_cs_n low, raised before rst_n rises
    fork
      spi.raw({$urandom, $urandom}, 64);
      begin
        wait_rise($urandom_range(1, 40));
        #($urandom_range(1, 40));
        fe.fe_en     = 1'b0;
        fe.time_mark = 1'b0;
        reset_during_frame();
      end
    join
    mark_reset();

    // Access right after the reset
    expect_read(REG_ID, CHIP_ID, '1, "ID in the first frame after rst_n");
    for (logic [15:0] address = REG_CONTROL; address <= REG_REQ_CONFIG; address++)
      if (address != REG_ID && address != REG_CYCLES)
        expect_read(address, 32'h0, '1, "register after rst_n from a random state");
  endtask

  // rst_n mid-frame, and spi_cs_n raised in mid-word
  task automatic reset_spi_frames();
    spi.write(REG_REQ_CARR_RATE, 32'h7654_3210);
    fork
      spi.write(REG_REQ_CODE_RATE, 32'hFEDC_BA98);
      begin
        wait_rise(44);
        reset_during_frame();
      end
    join
    mark_reset();
    expect_read(REG_REQ_CODE_RATE, 32'h0, '1, "REQ_CODE_RATE after rst_n in its write frame");
    expect_read(REG_REQ_CARR_RATE, 32'h0, '1, "REQ_CARR_RATE after rst_n");
    spi.write(REG_REQ_CODE_RATE, 32'hFEDC_BA98);
    expect_read(REG_REQ_CODE_RATE, 32'hFEDC_BA98, '1, "REQ_CODE_RATE written after rst_n");

    // spi_cs_n high for exactly one period clears the frame
    spi.partial(8'h02, REG_REQ_CODE_RATE, 32'h0123_4567, 24);
    spi.write(REG_REQ_CARR_RATE, 32'h0BAD_F00D);
    expect_read(REG_REQ_CODE_RATE, 32'hFEDC_BA98, '1, "REQ_CODE_RATE after a frame cut at 24 data bits");
    expect_read(REG_REQ_CARR_RATE, 32'h0BAD_F00D, '1, "REQ_CARR_RATE written right after a cut frame");
  endtask

  // rst_n asserted in each core cycle after the last bit of a write
  task automatic reset_write_crossing();
    for (int offset = 0; offset < 12; offset++) begin
      spi.write(REG_REQ_CODE_FRAC, 32'h0C0C_0C0C);
      fork
        spi.write(REG_REQ_CONFIG, 32'h0000_A5C3);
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
      expect_read(REG_REQ_CONFIG, 32'h0, '1, $sformatf("REQ_CONFIG after rst_n %0d cycles into its write", offset));
      expect_read(REG_REQ_CODE_FRAC, 32'h0, '1, "REQ_CODE_FRAC after rst_n");
      spi.write(REG_REQ_CONFIG, 32'(offset));
      expect_read(REG_REQ_CONFIG, 32'(offset), '1, "REQ_CONFIG written after rst_n");
    end
  endtask

  // rst_n in each core cycle of a read request and its answer, the frame then cut
  task automatic reset_read_crossing();
    logic [31:0] value;
    for (int offset = 0; offset < 20; offset++) begin
      spi.write(REG_REQ_CODE_RATE, 32'h3C3C_0000 + offset);
      fork
        spi.read(REG_REQ_CODE_RATE, value);
        begin
          wait_rise(24);
          #(offset * core_period_ns + 0.25);
          reset_during_frame();
        end
      join
      mark_reset();
      spi.write(REG_REQ_CARR_RATE, 32'h5A00_0000 + offset);
      expect_read(REG_REQ_CARR_RATE, 32'h5A00_0000 + offset, '1,
                  $sformatf("read after rst_n %0d cycles into an earlier read", offset));
      expect_read(REG_REQ_CODE_RATE, 32'h0, '1, "REQ_CODE_RATE after rst_n");
    end
  endtask

  // Accesses to the memories are refused while the core is in reset, and every channel stops.
  task automatic reset_core_long();
    int          k;
    logic [31:0] words [$];

    spi.write_burst(code_address(5, 3, 0), '{32'h1111_2222, 32'h3333_4444});

    // Reset in the third pass of a block
    next_completion(k);
    wait_until(fe.block_done[k] + 20000.0 - write_frame_ns());
    spi.write(REG_CONTROL, CORE_RESET);

    spi.write(REG_CARR_K1, 32'h0000_0777);
    expect_read(REG_CARR_K1, 32'h777, '1, "CARR_K1 written during a core reset");
    spi.write_burst(code_address(5, 3, 0), '{32'h5555_6666, 32'h7777_8888});
    expect_read(state_address(20, 6, 0), 32'h0, '1, "state memory read during a core reset");
    spi.write(REG_REQ_COMMIT, 32'(25) | 32'(KIND_START << 6) | 32'(16'h0100 << 8));
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK during a core reset");
    expect_read(REG_STATUS, REFUSED, REFUSED, "STATUS.refused after accesses during a core reset");
    spi.write(REG_STATUS, REFUSED);
    spi.write(REG_CARR_K1, 32'h0);
    spi.write(REG_CONTROL, 32'h0);
    mark_reset();
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK right after a core reset");

    // First accesses after the reset are answered; the lanes have withdrawn every staged request.
    spi.read_burst(code_address(5, 3, 0), 2, words);
    if (words[0] !== 32'h1111_2222 || words[1] !== 32'h3333_4444)
      fail($sformatf("code 5 word 3 is %08h_%08h after a write refused in a core reset", words[1], words[0]));
    expect_read(REG_STATUS, 32'h0, REFUSED, "STATUS.refused after the core reset ended");
    spi.read_burst(state_address(25, 20, 0), 2, words);
    if (words[0] !== 0 || words[1] !== 0)
      fail($sformatf("channel 25 staging word 20 is %08h_%08h after a core reset, expected cleared", words[1], words[0]));

    // Slot 0 had been written back during pass 1; slot 8 had not been reached.
    credit(0, k, 0);
    stop_watch();
    check_watched("after a core reset in pass 2");
    restart_watch();
    expect_quiet(fe.block_done[k] + BLOCK_SAMPLES * fe_period_ns - 3000.0, "after a core reset");
    follow_next("first block after a core reset");
    follow_next("channels started after a core reset");
  endtask

  // Two back-to-back frames: the shortest core reset the host can give, in the seventh pass
  task automatic reset_core_minimum();
    int k;
    next_completion(k);
    wait_until(fe.block_done[k] + 57000.0 - write_frame_ns());
    spi.write(REG_CONTROL, CORE_RESET);
    spi.write(REG_CONTROL, 32'h0);
    mark_reset();
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK right after a minimum core reset");
    credit(0, k, 0);
    stop_watch();
    check_watched("after a minimum core reset in pass 6");
    restart_watch();
    expect_quiet(fe.block_done[k] + BLOCK_SAMPLES * fe_period_ns - 3000.0, "after a minimum core reset");
    follow_next("first block after a minimum core reset");
    follow_next("channels started after a minimum core reset");
  endtask

  // Bench tracker follows an fe reset given by two frames; the true restart is found from the sums.
  task automatic fe_reset_frames(input logic [31:0] bits);
    spi.write(REG_CONTROL, bits);
    fe.capture_hold = 1'b1;
    spi.write(REG_CONTROL, 32'h0);
    #75;
    fe.capture_hold = 1'b0;
  endtask

  // fe reset while the previous block is processed: that block completes, no block is sent.
  task automatic reset_fe_minimum();
    int k;
    int next;
    next_completion(k);
    fork
      follow(k, "block in process during an fe reset");
      begin
        wait (fe.fill >= 1000);
        fe_reset_frames(FE_RESET);
      end
    join
    expect_quiet(fill_done() - 3000.0, "after an fe reset");
    next_completion(next);
    follow_uncertain(next, 16, "first block after an fe reset");
  endtask

  task automatic reset_together_minimum();
    int k;
    int next;
    next_completion(k);
    wait (fe.fill >= 2000);
    fe_reset_frames(CORE_RESET | FE_RESET);
    mark_reset();
    expect_read(REG_BLOCK, 32'h0, BUSY_FLAG, "BLOCK right after core and fe resets");
    credit(0, k, 0);
    stop_watch();
    check_watched("after core and fe resets in pass 6");
    restart_watch();
    expect_quiet(fill_done() - 3000.0, "after core and fe resets");
    next_completion(next);
    follow(next, "first block after core and fe resets");
    next_completion(next);
    follow_uncertain(next, 16, "channels started after core and fe resets");
  endtask

  // rst_n of minimum length during processing; contexts after it are not specified, so only blocks are followed.
  task automatic reset_chip_traffic();
    int k;
    next_completion(k);
    wait (fe.fill >= 1500);
    chip_pulse(0.0);
    expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n in mid-traffic");
    expect_read(REG_STATUS, 32'h0, '1, "STATUS after rst_n in mid-traffic");
    expect_read(REG_BLOCK, 32'h0, '1, "BLOCK after rst_n in mid-traffic");
    expect_quiet(fill_done() - 3000.0, "after rst_n in mid-traffic");
    next_completion(k);
    follow(k, "first block after rst_n");
  endtask

  // rst_n for 100 ns; the tracker restarts two fe_clk periods after it, as the fe domain does.
  task automatic chip_pulse(input real delay_ns);
    #(delay_ns);
    watch_count = 0;
    spi.acquire();
    rst_n           = 1'b0;
    fe.capture_hold = 1'b1;
    #100;
    rst_n = 1'b1;
    spi.release_bus();
    mark_reset();
    #(2.5 * fe_period_ns);
    fe.capture_hold = 1'b0;
  endtask
