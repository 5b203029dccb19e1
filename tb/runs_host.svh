// ----------------------------------------------------------------------------
// runs_host.svh  Host port run: registers, memories and frames
// ----------------------------------------------------------------------------

  // Register table: address, reset value, writable bits, type
  typedef enum { RW, RO, W1C, WO, CLEAR_ON_WRITE, NONE } access_kind;

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
    access_kind  kind;
    string       name;
  } register_entry;

  function automatic void register_table(output register_entry table_out [$]);
    table_out = '{
      '{16'h00, CHIP_ID,      32'h0000_0000, RO,             "ID"},
      '{16'h01, 32'h0,        32'h0000_000F, RW,             "CONTROL"},
      '{16'h02, 32'h0,        32'h0000_007F, W1C,            "STATUS"},
      '{16'h03, 32'h0,        32'h0000_007F, RW,             "IRQ_ENABLE"},
      '{16'h04, 32'h0,        32'h00FF_FFFF, RW,             "MEAS_PERIOD"},
      '{16'h05, 32'h0,        32'h0000_0000, RO,             "BLOCK"},
      '{16'h06, 32'h0,        32'h0000_0000, RO,             "MEAS_SET0"},
      '{16'h07, 32'h0,        32'h0000_0000, RO,             "MEAS_SET1"},
      '{16'h08, 32'h0,        32'h0000_0000, WO,             "MEAS_RELEASE"},
      '{16'h09, 32'h0,        32'h0000_0000, RO,             "BIST_RESULT"},
      '{16'h0A, 32'h0,        32'h0000_0000, CLEAR_ON_WRITE, "CYCLES"},
      '{16'h0B, 32'h0,        32'h0000_0000, CLEAR_ON_WRITE, "BUSY"},
      '{16'h0C, 32'h0,        32'h0000_0000, CLEAR_ON_WRITE, "LATENCY"},
      '{16'h0D, 32'h0,        32'h0000_0000, RO,             "LATE_CHANNEL"},
      '{16'h0E, 32'h0,        32'h0000_0000, NONE,           "0x0E"},
      '{16'h0F, 32'h0,        32'h0000_0000, NONE,           "0x0F"},
      '{16'h10, 32'h0,        32'h0000_FFFF, RW,             "CARR_K1"},
      '{16'h11, 32'h0,        32'h0000_FFFF, RW,             "CARR_K2"},
      '{16'h12, 32'h0,        32'h0000_FFFF, RW,             "CODE_K1"},
      '{16'h13, 32'h0,        32'h0000_FFFF, RW,             "CODE_K2"},
      '{16'h14, 32'h0,        32'h0000_000F, RW,             "DISC_SHIFT"},
      '{16'h15, 32'h0,        32'h0000_0000, NONE,           "0x15"},
      '{16'h16, 32'h0,        32'h0000_0000, NONE,           "0x16"},
      '{16'h17, 32'h0,        32'h0000_0000, NONE,           "0x17"},
      '{16'h18, 32'h0,        32'hFFFF_FFFF, RW,             "REQ_CARR_RATE"},
      '{16'h19, 32'h0,        32'hFFFF_FFFF, RW,             "REQ_CODE_RATE"},
      '{16'h1A, 32'h0,        32'hFFFF_FFFF, RW,             "REQ_CODE_FRAC"},
      '{16'h1B, 32'h0,        32'hFFFF_FFFF, RW,             "REQ_CODE_CHIP"},
      '{16'h1C, 32'h0,        32'h0000_FFFF, RW,             "REQ_CONFIG"},
      '{16'h1D, 32'h0,        32'h0000_0000, WO,             "REQ_COMMIT"},
      '{16'h1E, 32'h0,        32'h0000_0000, NONE,           "0x1E"},
      '{16'h1F, 32'h0,        32'h0000_0000, NONE,           "0x1F"}
    };
  endfunction

  task automatic run_spi();
    register_entry registers [$];
    logic [31:0]   value;
    logic [31:0]   second;
    longint        released;

    register_table(registers);

    // Frame right after the chip reset
    spi_reset_values(registers, released);

    // Writable bits and read-only registers
    spi_register_access(registers);

    // Cycle counters
    spi.write(REG_CYCLES, 32'hFFFF_FFFF);
    spi.read(REG_CYCLES, value);
    spi.read(REG_CYCLES, second);
    if (value == 0 || value > 32'd2000 || second <= value)
      fail($sformatf("CYCLES after a write reads %0d then %0d, expected a small count that grows", value, second));
    spi.write(REG_BUSY, 32'h0);
    spi.read(REG_CYCLES, second);
    if (second > 32'd1500)
      fail($sformatf("CYCLES is %0d after a write to BUSY, expected it cleared", second));
    expect_read(REG_BUSY, 32'h0, '1, "BUSY with no block");

    // Writes to other registers leave the counters running
    spi.read(REG_CYCLES, value);
    spi.write(REG_LATENCY, 32'h0);
    spi.write(REG_IRQ_ENABLE, 32'h0);
    spi.read(REG_CYCLES, second);
    if (second <= value || second - value < 32'd300)
      fail($sformatf("CYCLES went from %0d to %0d over writes to LATENCY and IRQ_ENABLE, expected it to keep counting",
                     value, second));

    // Frames that write nothing
    spi_frame_rules();

    // Memories
    spi_code_memory();
    spi_state_memory();
    spi_unmapped();

    // Refusal during a core reset, STATUS and irq
    spi_refusal();
  endtask

  // Reset values, read in one burst that starts as soon as rst_n is high
  task automatic spi_reset_values(input register_entry registers [$], output longint released);
    logic [31:0] words [$];
    longint      cycles_at_read;
    #(3.0 * fe_period_ns);
    chip_reset(100.0);
    released = core_cycles;
    #1;
    spi.read_burst(REG_ID, registers.size(), words);
    cycles_at_read = core_cycles - released;

    foreach (registers[i]) begin
      if (registers[i].kind == CLEAR_ON_WRITE && registers[i].address == REG_CYCLES) begin
        if (words[i] == 0 || longint'(words[i]) > cycles_at_read)
          fail($sformatf("CYCLES after reset reads %0d, expected 1 to %0d", words[i], cycles_at_read));
      end else if (words[i] !== registers[i].reset_value) begin
        fail($sformatf("%s after reset reads 0x%08h, expected 0x%08h",
                       registers[i].name, words[i], registers[i].reset_value));
      end
    end
    if (irq !== 1'b0 || bist_done !== 1'b0)
      fail($sformatf("after reset irq is %b and bist_done %b, expected 0", irq, bist_done));

    // The lanes clear every enable bit and staging record after a reset.
    for (int channel = 0; channel < 30; channel += 7) begin
      spi.read(state_address(channel, 5, 0), words[0]);
      spi.read(state_address(channel, 20, 0), words[1]);
      if (words[0][0] !== 1'b0 || words[1][0] !== 1'b0)
        fail($sformatf("channel %0d has enable %b and a staged request %b after reset", channel, words[0][0], words[1][0]));
    end
  endtask

  task automatic spi_register_access(input register_entry registers [$]);
    logic [31:0] patterns [4];
    logic [31:0] words [$];
    logic [31:0] expected;
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    // One register at a time
    foreach (registers[i]) begin
      if (registers[i].kind == RW) begin
        foreach (patterns[p]) begin
          // CONTROL is cleared ahead of each pattern, so that meas_enable is 0 when meas_source is written.
          if (registers[i].address == REG_CONTROL)
            spi.write(REG_CONTROL, 32'h0);
          spi.write(registers[i].address, patterns[p]);
          expect_read(registers[i].address, patterns[p] & registers[i].writable, '1,
                      $sformatf("%s after writing 0x%08h", registers[i].name, patterns[p]));
        end
      end else if (registers[i].kind == RO || registers[i].kind == NONE
                   || registers[i].address == REG_MEAS_RELEASE) begin
        spi.write(registers[i].address, 32'hFFFF_FFFF);
        expect_read(registers[i].address, registers[i].reset_value, '1,
                    $sformatf("%s after writing ones", registers[i].name));
      end
    end

    // MEAS_PERIOD ignores writes while meas_enable is set
    spi.write(REG_MEAS_PERIOD, 32'h0000_4000);
    spi.write(REG_CONTROL, 32'h0000_0004);
    spi.write(REG_MEAS_PERIOD, 32'h0000_5000);
    spi.write(REG_CONTROL, 32'h0);
    expect_read(REG_MEAS_PERIOD, 32'h0000_4000, '1, "MEAS_PERIOD written while meas_enable was set");
    spi.write(REG_MEAS_PERIOD, 32'h0);

    // STATUS holds no event, so neither pattern sets a bit
    spi.write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0, '1, "STATUS after writing ones");

    // Bursts over the loop gains and the request registers, address counting up
    spi.write_burst(REG_CARR_K1, '{32'h1234_8001, 32'h5678_7FFE, 32'h9ABC_0101, 32'hDEF0_FEFE, 32'h0000_0009});
    spi.write_burst(REG_REQ_CARR_RATE, '{32'h8000_0001, 32'h0800_0000, 32'h2000_0000, 32'hFFFF_F001, 32'hFFFF_ABCD});
    spi.read_burst(REG_CARR_K1, 16, words);
    expected = 0;
    if (words[0] !== 32'h8001 || words[1] !== 32'h7FFE || words[2] !== 32'h0101 || words[3] !== 32'hFEFE
        || words[4] !== 32'h9 || words[5] !== 0 || words[6] !== 0 || words[7] !== 0
        || words[8] !== 32'h8000_0001 || words[9] !== 32'h0800_0000 || words[10] !== 32'h2000_0000
        || words[11] !== 32'hFFFF_F001 || words[12] !== 32'h0000_ABCD || words[13] !== 0
        || words[14] !== 0 || words[15] !== 0)
      fail($sformatf("burst read of 0x10-0x1F after burst writes gives %p", words));

    // Back-to-back single frames, each at the earliest legal time
    for (int i = 0; i < 5; i++)
      spi.write(REG_REQ_CARR_RATE + 16'(i), 32'h0101_0101 * (i + 1));
    for (int i = 0; i < 5; i++)
      expect_read(REG_REQ_CARR_RATE + 16'(i), 32'h0101_0101 * (i + 1), i == 4 ? 32'hFFFF : '1,
                  "request register after back-to-back writes");
    spi.write_burst(REG_CARR_K1, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
  endtask

  // Unknown commands, a partial last word and frames cut short write nothing.
  task automatic spi_frame_rules();
    logic [31:0] words [$];
    spi.write(REG_REQ_CODE_RATE, 32'h1111_1111);

    spi.partial(8'h00, REG_REQ_CODE_RATE, 32'h2222_2222, 32);
    spi.partial(8'h12, REG_REQ_CODE_RATE, 32'h2222_2222, 32);
    spi.partial(8'h82, REG_REQ_CODE_RATE, 32'h2222_2222, 32);
    spi.partial(8'hFF, REG_REQ_CODE_RATE, 32'h2222_2222, 32);
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "after frames with unknown commands");

    spi.partial(8'h02, REG_REQ_CODE_RATE, 32'h3333_3333, 31);
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "after a write frame of 31 data bits");

    spi.partial(8'h02, REG_REQ_CODE_RATE, 32'h4444_4444, 16);
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "after spi_cs_n rose in the 17th data bit");

    spi.partial(8'h02, REG_REQ_CODE_RATE, 32'h0, 0);
    spi.partial(8'h02, REG_REQ_CODE_RATE, 32'h0, 1);
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "after frames of no data and of one data bit");

    // A burst whose second word is cut: the first word is written, the second is not
    spi.cut_burst(REG_REQ_CARR_RATE, '{32'h5555_AAAA, 32'h6666_0000}, 48);
    expect_read(REG_REQ_CARR_RATE, 32'h5555_AAAA, '1, "first word of a cut burst");
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "cut second word of a burst");

    // Frames cut in the command byte and in the address
    spi.raw({8'h02, REG_REQ_CODE_RATE, 40'h0}, 4);
    spi.raw({8'h02, REG_REQ_CODE_RATE, 40'h0}, 19);
    expect_read(REG_ID, CHIP_ID, '1, "ID after frames cut in the header");
    expect_read(REG_REQ_CODE_RATE, 32'h1111_1111, '1, "after frames cut in the header");
    spi.write_burst(REG_REQ_CARR_RATE, '{32'h0, 32'h0});
  endtask

  // Code memory contents; the middle row is inverted so that every bit is seen at both levels.
  function automatic logic [31:0] code_pattern(input int code, input int row, input int half);
    logic [31:0] value;
    value = {(half ? 8'hD0 : 8'hC0) + 8'(code), 8'(row), half ? 16'h0505 : 16'h0A0A};
    return row == 37 ? ~value : value;
  endfunction

  // Low half into the holding register, high half writes the word; reads see the macro.
  task automatic spi_code_memory();
    int          codes [4];
    int          rows  [3];
    logic [31:0] words [$];
    logic [31:0] low;
    logic [31:0] high;
    codes = '{0, 9, 18, 31};
    rows  = '{0, 37, 63};

    foreach (codes[c])
      foreach (rows[r]) begin
        low  = code_pattern(codes[c], rows[r], 0);
        high = code_pattern(codes[c], rows[r], 1);
        spi.write_burst(code_address(codes[c], rows[r], 0), '{low, high});
      end

    foreach (codes[c])
      foreach (rows[r]) begin
        spi.read_burst(code_address(codes[c], rows[r], 0), 2, words);
        low  = code_pattern(codes[c], rows[r], 0);
        high = code_pattern(codes[c], rows[r], 1);
        if (words[0] !== low || words[1] !== high)
          fail($sformatf("code %0d word %0d reads %08h_%08h, expected %08h_%08h",
                         codes[c], rows[r], words[1], words[0], high, low));
      end

    // Low half alone stays in the holding register
    spi.write(code_address(18, 37, 0), 32'h1357_9BDF);
    expect_read(code_address(18, 37, 0), code_pattern(18, 37, 0), '1, "code low half written alone");
    expect_read(code_address(18, 37, 1), code_pattern(18, 37, 1), '1,
                "code high half after a low half written alone");
    spi.write(code_address(18, 37, 1), 32'h2468_ACE0);
    spi.read_burst(code_address(18, 37, 0), 2, words);
    if (words[0] !== 32'h1357_9BDF || words[1] !== 32'h2468_ACE0)
      fail($sformatf("code 18 word 37 reads %08h_%08h after the high half, expected 2468ace0_13579bdf",
                     words[1], words[0]));

    // The holding register is shared: a low half meant for one word lands in the next word written
    spi.write(code_address(31, 63, 0), 32'hAAAA_0001);
    spi.write(code_address(0, 0, 1), 32'hBBBB_0002);
    spi.read_burst(code_address(0, 0, 0), 2, words);
    if (words[0] !== 32'hAAAA_0001 || words[1] !== 32'hBBBB_0002)
      fail($sformatf("code 0 word 0 reads %08h_%08h, expected bbbb0002_aaaa0001", words[1], words[0]));
    expect_read(code_address(31, 63, 0), code_pattern(31, 63, 0), '1, "code 31 word 63 low half");
  endtask

  // Staging records written by REQ_COMMIT and read back; host writes to the range are ignored.
  task automatic spi_state_memory();
    int          channels [5];
    logic [31:0] words [$];
    logic [31:0] expected_words [$];
    logic [31:0] config_word;
    logic [31:0] expected [6];
    int          target;
    channels = '{0, 13, 27, 29, 13};

    foreach (channels[i]) begin
      config_word = 32'h0000_8000 | 32'(i << 11) | 32'((channels[i] % 32) << 1) | 32'(i % 2);
      target      = 16'h1230 + i;
      spi.write_burst(REG_REQ_CARR_RATE, '{32'hC000_0000 + i, 32'h0800_0000 + i, 32'h1000_0000 * i,
                                           32'h3FF0_0000 | 32'(channels[i]), config_word});
      spi.write(REG_REQ_COMMIT, 32'(channels[i]) | 32'((1 + i % 3) << 6) | 32'(target << 8));
      expected = '{32'hC000_0000 + i, 32'h0800_0000 + i, 32'h1000_0000 * i,
                   32'h3FF0_0000 | 32'(channels[i]),
                   32'h1 | 32'((1 + i % 3) << 1) | (config_word << 3) | 32'((target & 16'h1FFF) << 19),
                   32'(target >> 13)};
      spi.read_burst(state_address(channels[i], 18, 0), 6, words);
      for (int w = 0; w < 6; w++)
        if ((words[w] & (w == 5 ? 32'h7 : '1)) !== expected[w])
          fail($sformatf("channel %0d staging half %0d reads 0x%08h, expected 0x%08h (commit %0d)",
                         channels[i], w, words[w], expected[w], i));
    end

    // Kind 0 posts a record with valid clear; a channel beyond the last lane is ignored.
    spi.write(REG_REQ_COMMIT, 32'(27) | 32'(16'h0456 << 8));
    spi.read_burst(state_address(27, 20, 0), 2, words);
    if (words[0] !== ((config_word << 3) | 32'((16'h0456 & 16'h1FFF) << 19)) || (words[1] & 32'h7) !== 0)
      fail($sformatf("channel 27 staging word 20 is %08h_%08h after a commit of kind 0", words[1], words[0]));
    for (int slot = 0; slot < 4; slot++)
      for (int lane = 0; lane < 3; lane++) begin
        spi.read_burst(state_address(10 * lane + slot, 18, 0), 6, words);
        expected_words = {expected_words, words};
      end
    for (int channel = 30; channel < 64; channel += 11)
      spi.write(REG_REQ_COMMIT, 32'(channel) | 32'(KIND_START << 6) | 32'(16'h0789 << 8));
    for (int slot = 0; slot < 4; slot++)
      for (int lane = 0; lane < 3; lane++) begin
        spi.read_burst(state_address(10 * lane + slot, 18, 0), 6, words);
        foreach (words[i])
          if (words[i] !== expected_words[18 * slot + 6 * lane + i])
            fail($sformatf("channel %0d staging half %0d changed to 0x%08h after commits to channels 30 and up",
                           10 * lane + slot, i, words[i]));
      end

    // Writes to the state range are ignored
    spi.read(state_address(13, 18, 0), config_word);
    spi.write(state_address(13, 18, 0), ~config_word);
    spi.write(state_address(27, 3, 1), 32'h0);
    expect_read(state_address(13, 18, 0), config_word, '1, "staging record after a host write to it");
  endtask

  task automatic spi_unmapped();
    logic [15:0] addresses [7];
    addresses = '{16'h0020, 16'h00FF, 16'h0100, 16'h0FFF, 16'h2600, 16'h29FF, 16'hFFFF};
    foreach (addresses[i]) begin
      spi.write(addresses[i], 32'hFFFF_FFFF);
      expect_read(addresses[i], 32'h0, '1, "unmapped address after writing ones");
    end
    expect_read(REG_ID, CHIP_ID, '1, "ID after writes to unmapped addresses");
  endtask

  task automatic spi_refusal();
    logic [31:0] words [$];
    spi.write(REG_IRQ_ENABLE, REFUSED);

    spi.write(REG_CONTROL, CORE_RESET);
    spi.write_burst(REG_CARR_K1, '{32'h0000_1357});
    expect_read(REG_CARR_K1, 32'h1357, '1, "CARR_K1 written during a core reset");
    expect_read(REG_STATUS, 32'h0, '1, "STATUS before any refused access");
    if (irq !== 1'b0)
      fail("irq is high with STATUS clear");

    spi.write_burst(code_address(0, 0, 0), '{32'h0F0F_0F0F, 32'hF0F0_F0F0});
    expect_read(code_address(0, 0, 0), 32'h0, '1, "code memory read during a core reset");
    expect_read(state_address(0, 18, 0), 32'h0, '1, "state memory read during a core reset");
    spi.write_burst(REG_REQ_CARR_RATE, '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5});
    spi.write(REG_REQ_COMMIT, 32'h0000_4440);
    expect_read(REG_STATUS, REFUSED, '1, "STATUS after refused accesses");
    if (irq !== 1'b1)
      fail("irq is low with STATUS.refused set and enabled");

    // W1C: a zero bit leaves it, a one clears it
    spi.write(REG_STATUS, ~REFUSED);
    expect_read(REG_STATUS, REFUSED, '1, "STATUS after writing 1 to every other bit");
    spi.write(REG_STATUS, REFUSED);
    expect_read(REG_STATUS, 32'h0, '1, "STATUS after writing 1 to refused");
    if (irq !== 1'b0)
      fail("irq stays high after STATUS.refused was cleared");

    // After the reset the memories answer again and hold what they held
    spi.write(REG_CONTROL, 32'h0);
    spi.read_burst(code_address(0, 0, 0), 2, words);
    if (words[0] !== 32'hAAAA_0001 || words[1] !== 32'hBBBB_0002)
      fail($sformatf("code 0 word 0 reads %08h_%08h after a refused write, expected bbbb0002_aaaa0001",
                     words[1], words[0]));
    spi.read_burst(state_address(0, 20, 0), 2, words);
    if (words[0] !== 0 || words[1] !== 0)
      fail($sformatf("channel 0 staging word 20 is %08h_%08h after a core reset, expected cleared", words[1], words[0]));
    expect_read(REG_STATUS, 32'h0, '1, "STATUS after the core reset ended");
    spi.write_burst(REG_CARR_K1, '{32'h0});
    spi.write(REG_IRQ_ENABLE, 32'h0);
  endtask
