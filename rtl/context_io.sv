// ----------------------------------------------------------------------------
// context_io.sv  State memory port, shadow set and staging requests
// ----------------------------------------------------------------------------

module context_io
  import lualaba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_active,

  // swap
  input  logic             swap,
  input  logic [3:0]       pass_slot,
  input  logic [15:0]      pass_block,
  input  context_t         active,
  output context_t         shadow,
  output logic             shadow_ready,

  // shadow code words
  output logic             shadow_fetch,
  output logic [4:0]       shadow_code_number,
  output logic [5:0]       shadow_word,
  input  logic             shadow_fetched,

  // measurement record
  input  logic [3:0][63:0] meas_words,
  input  logic [3:0]       meas_slot,
  input  logic             meas_set,
  input  logic             meas_pending,
  output logic             meas_written,

  // state memory
  output logic             mem_men,
  output logic             mem_wen,
  output logic             mem_ren,
  output logic [7:0]       mem_addr,
  output logic [63:0]      mem_din,
  input  logic [63:0]      mem_dout,

  // host access
  input  logic             host_read_valid,
  input  logic [7:0]       host_read_addr,
  output logic             host_read_done,
  output logic [63:0]      host_read_data,
  input  logic             host_commit_valid,
  input  logic [3:0]       host_commit_slot,
  input  staging_t         host_commit_record,
  output logic             host_commit_done,
  output logic             start_late,
  output logic [3:0]       start_late_slot
);

  // ==========================================================================
  // Record layout
  // ==========================================================================

  localparam logic [7:0] STAGING_RATES   = 8'(WORD_STAGING);
  localparam logic [7:0] STAGING_PHASE   = 8'(WORD_STAGING + 1);
  localparam logic [7:0] STAGING_CONTROL = 8'(WORD_STAGING + 2);

  function automatic logic [CONTEXT_WORDS-1:0][63:0] pack(input context_t channel);
    logic [255:0] acc_words;
    acc_words = {16'd0, channel.acc};
    pack[0] = {channel.carrier_rate, channel.carrier_phase};
    pack[1] = {19'd0, channel.borrow, channel.code_chip, channel.code_frac};
    pack[2] = {channel.freq_state, channel.code_rate};
    pack[3] = {channel.epoch_count, channel.code_state};
    pack[4] = {9'd0, channel.chip_window, channel.ca_g2, channel.ca_g1, channel.carrier_cycles};
    pack[5] = {41'd0, channel.bj_counter, channel.bj_threshold, channel.bj_enable,
               channel.half_spacing, channel.code_number, channel.code_type, channel.enable};
    pack[6] = acc_words[63:0];
    pack[7] = acc_words[127:64];
    pack[8] = acc_words[191:128];
    pack[9] = acc_words[255:192];
  endfunction

  function automatic context_t unpack(input logic [CONTEXT_WORDS-1:0][63:0] words);
    context_t channel;
    channel.carrier_phase  = words[0][31:0];
    channel.carrier_rate   = words[0][63:32];
    channel.code_frac      = words[1][31:0];
    channel.code_chip      = words[1][43:32];
    channel.borrow         = words[1][44];
    channel.code_rate      = words[2][31:0];
    channel.freq_state     = words[2][63:32];
    channel.code_state     = words[3][31:0];
    channel.epoch_count    = words[3][63:32];
    channel.carrier_cycles = words[4][31:0];
    channel.ca_g1          = words[4][41:32];
    channel.ca_g2          = words[4][51:42];
    channel.chip_window    = words[4][54:52];
    channel.enable         = words[5][0];
    channel.code_type      = words[5][1];
    channel.code_number    = words[5][6:2];
    channel.half_spacing   = words[5][10:7];
    channel.bj_enable      = words[5][11];
    channel.bj_threshold   = words[5][16:12];
    channel.bj_counter     = words[5][22:17];
    channel.acc            = {words[9][47:0], words[8], words[7], words[6]};
    unpack = channel;
  endfunction

  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    slot_base = {slot, 4'd0} + {1'b0, slot, 3'd0};
  endfunction

  // ==========================================================================
  // Read return
  // ==========================================================================

  // A read issued in cycle t reaches the DOUT flop at the end of t + 2
  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_CONTROL,
    TAG_RATES,
    TAG_POSITION,
    TAG_HOST
  } tag_kind_t;

  typedef struct packed {
    tag_kind_t  kind;
    logic [3:0] position;
  } read_tag_t;

  read_tag_t   issue_tag;
  read_tag_t   tag_macro;
  read_tag_t   tag_output;
  read_tag_t   tag_data;
  logic [63:0] mem_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_macro  <= '{TAG_NONE, 4'd0};
      tag_output <= '{TAG_NONE, 4'd0};
      tag_data   <= '{TAG_NONE, 4'd0};
    end else begin
      tag_macro  <= issue_tag;
      tag_output <= tag_macro;
      tag_data   <= tag_output;
    end
  end

  // The DOUT flop and the staging decision below load only while a tagged
  // read is at the macro output or in the data stage. Every reader of
  // mem_data is qualified by its tag.
  logic read_clock;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (tag_output.kind != TAG_NONE || tag_data.kind != TAG_NONE),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else begin
      mem_data <= mem_dout;
    end
  end

  assign host_read_done = tag_data.kind == TAG_HOST;
  assign host_read_data = mem_data;

  // ==========================================================================
  // Staging decision
  // ==========================================================================

  logic        control_arrival;
  logic [15:0] target_distance;
  logic        request_due;
  logic        request_late;
  logic        start_apply;
  logic        retune_apply;
  logic        stop_apply;
  logic        consume;
  logic [15:0] config_bits;
  logic [31:0] held_rate;
  logic [3:0]  load_slot;
  logic [15:0] load_block;

  assign control_arrival = tag_data.kind == TAG_CONTROL;
  assign target_distance = mem_data[34:19] - load_block;
  assign request_due     = mem_data[0] && (target_distance == 16'd0);
  assign request_late    = mem_data[0] && target_distance[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_late <= 1'b0;
    end else begin
      start_late <= control_arrival && request_late;
    end
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      start_apply     <= 1'b0;
      retune_apply    <= 1'b0;
      stop_apply      <= 1'b0;
      consume         <= 1'b0;
      config_bits     <= '0;
      held_rate       <= '0;
      start_late_slot <= '0;
    end else begin
      if (control_arrival) begin
        start_apply     <= request_due && (mem_data[2:1] == KIND_START);
        retune_apply    <= request_due && (mem_data[2:1] == KIND_RETUNE);
        stop_apply      <= request_due && (mem_data[2:1] == KIND_STOP);
        consume         <= request_due || request_late;
        config_bits     <= mem_data[18:3];
        start_late_slot <= load_slot;
      end
      if (tag_data.kind == TAG_RATES) begin
        held_rate <= mem_data[31:0];
      end
    end
  end

  // ==========================================================================
  // Incoming context word
  // ==========================================================================

  logic        rate_apply;
  logic [63:0] chain_in;
  logic [2:0]  fill_chips;
  logic [9:0]  fill_g1 [4];
  logic [9:0]  fill_g2 [4];

  assign rate_apply = start_apply || retune_apply;

  // A start gives the registers of chip n-1, so three steps fill the window
  assign fill_g1[0] = mem_data[53:44];
  assign fill_g2[0] = mem_data[63:54];

  for (genvar step = 0; step < 3; step++) begin : g_fill
    ca_gen u_ca_gen (
      .code_number (config_bits[5:1]),
      .g1          (fill_g1[step]),
      .g2          (fill_g2[step]),
      .chip        (fill_chips[step]),
      .g1_next     (fill_g1[step+1]),
      .g2_next     (fill_g2[step+1])
    );
  end

  always_comb begin
    chain_in = mem_data;
    unique case (tag_data.position)
      4'd0: begin
        if (rate_apply) begin
          chain_in[63:32] = held_rate;
        end
        if (start_apply) begin
          chain_in[31:0] = '0;
        end
      end
      4'd1: begin
        if (start_apply) begin
          chain_in = {20'd0, mem_data[43:0]};
        end
      end
      4'd2: begin
        if (rate_apply) begin
          chain_in = {mem_data[31:0], mem_data[63:32]};
        end
      end
      4'd3: begin
        if (rate_apply) begin
          chain_in[31:0] = '0;
        end
        if (start_apply) begin
          chain_in[63:32] = '0;
        end
      end
      4'd4: begin
        if (start_apply) begin
          chain_in = {9'd0, fill_chips, fill_g2[3], fill_g1[3], 32'd0};
        end
      end
      4'd5: begin
        if (start_apply) begin
          chain_in = {41'd0, 6'd0, config_bits, 1'b1};
        end else if (retune_apply) begin
          chain_in[16:7] = config_bits[15:6];
        end else if (stop_apply) begin
          chain_in[0] = 1'b0;
        end
      end
      default: begin
        if (start_apply) begin
          chain_in = '0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  // The shadow is a chain of record words. Write-back shifts it out at word
  // 0 and a load shifts the new words in at word 9.
  logic                               chain_shift;
  logic                               writeback_shift;
  logic                               position_arrival;
  logic                               chain_clock;
  logic [CONTEXT_WORDS-1:0][63:0]     chain;
  logic [CONTEXT_WORDS-1:0][63:0]     active_words;

  assign position_arrival = tag_data.kind == TAG_POSITION;
  assign chain_shift      = writeback_shift || position_arrival;
  assign active_words     = pack(active);

  clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (swap || chain_shift),
    .scan_en   (scan_en),
    .gated_clk (chain_clock)
  );

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (swap) begin
      chain <= active_words;
    end else begin
      chain <= {chain_in, chain[CONTEXT_WORDS-1:1]};
    end
  end

  assign shadow = unpack(chain);

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic       active_loaded;
  logic [3:0] active_slot;
  logic       writeback_pending;
  logic [3:0] writeback_slot;
  logic       load_pending;
  logic       load_deferred;
  logic       block_turn;
  logic       loading;
  logic       fetch_wait;
  logic       load_finish;
  logic       load_settled;
  logic       fetch_needed;

  // At the swap after a block's tenth pass the shadow holds slot 0 while
  // pass_slot still reads 9. The load of slot 1 then waits for the next
  // block's first pass, as every other load waits for the pass before its slot.
  assign block_turn   = pass_slot != load_slot;
  assign load_finish  = position_arrival && (tag_data.position == 4'(CONTEXT_WORDS - 1));
  assign fetch_needed = chain[5][0] && chain[5][1];

  assign shadow_code_number = chain[5][6:2];
  assign shadow_word        = chain[1][43:38];

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    WRITEBACK,
    LOAD,
    MEASURE,
    COMMIT
  } burst_t;

  burst_t     burst;
  logic [4:0] step;
  logic       clear_pending;
  logic       start_clear;
  logic       burst_end;
  logic       start_writeback;
  logic       start_load;
  logic       start_measure;
  logic       start_commit;
  logic       start_read;
  logic       read_busy;
  logic       read_guard;

  always_comb begin
    unique case (burst)
      CLEAR:     burst_end = step == 5'(2 * SLOTS - 1);
      WRITEBACK: burst_end = step == 5'(CONTEXT_WORDS - 1);
      LOAD:      burst_end = step == 5'd13;
      MEASURE:   burst_end = step == 5'(MEAS_WORDS - 1);
      COMMIT:    burst_end = step == 5'(STAGING_WORDS - 1);
      default:   burst_end = 1'b0;
    endcase
  end

  // Host accesses go first at each burst boundary, so one waits for one burst
  always_comb begin
    start_commit    = 1'b0;
    start_read      = 1'b0;
    start_writeback = 1'b0;
    start_load      = 1'b0;
    start_measure   = 1'b0;
    start_clear     = 1'b0;
    if (burst == IDLE && !bist_active) begin
      if (clear_pending) begin
        start_clear = 1'b1;
      end else if (host_commit_valid && !host_commit_done) begin
        start_commit = 1'b1;
      end else if (host_read_valid && !read_busy && !read_guard) begin
        start_read = 1'b1;
      end else if (writeback_pending) begin
        start_writeback = 1'b1;
      end else if (load_pending) begin
        start_load = 1'b1;
      end else if (meas_pending) begin
        start_measure = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= IDLE;
      step  <= '0;
    end else if (!bist_active) begin
      if (start_clear) begin
        burst <= CLEAR;
        step  <= '0;
      end else if (start_commit) begin
        burst <= COMMIT;
        step  <= '0;
      end else if (start_writeback) begin
        burst <= WRITEBACK;
        step  <= '0;
      end else if (start_load) begin
        burst <= LOAD;
        step  <= '0;
      end else if (start_measure) begin
        burst <= MEASURE;
        step  <= '0;
      end else if (burst != IDLE) begin
        if (burst_end) begin
          burst <= IDLE;
        end
        step <= step + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic       issue_valid;
  logic       issue_write;
  logic [7:0] issue_addr;
  logic [63:0] issue_data;
  logic [3:0] load_position;
  logic [7:0] position_addr;

  assign load_position = (step == 5'd2) ? 4'd0 : 4'(step - 5'd3);

  always_comb begin
    position_addr = slot_base(load_slot) + 8'(load_position);
    if (start_apply && (load_position == 4'd1 || load_position == 4'd4)) begin
      position_addr = slot_base(load_slot) + STAGING_PHASE;
    end else if (rate_apply && load_position == 4'd2) begin
      position_addr = slot_base(load_slot) + STAGING_RATES;
    end
  end

  always_comb begin
    issue_valid     = 1'b0;
    issue_write     = 1'b0;
    issue_addr      = '0;
    issue_data      = '0;
    issue_tag       = '{TAG_NONE, 4'd0};
    writeback_shift = 1'b0;
    if (start_read) begin
      issue_valid = 1'b1;
      issue_addr  = host_read_addr;
      issue_tag   = '{TAG_HOST, 4'd0};
    end else if (!bist_active) begin
      unique case (burst)
        CLEAR: begin
          issue_valid = 1'b1;
          issue_write = 1'b1;
          issue_addr  = slot_base(step[4:1]) + (step[0] ? STAGING_CONTROL : 8'(WORD_CONTEXT + 5));
        end
        WRITEBACK: begin
          issue_valid     = 1'b1;
          issue_write     = 1'b1;
          issue_addr      = slot_base(writeback_slot) + 8'(step);
          issue_data      = chain[0];
          writeback_shift = 1'b1;
        end
        LOAD: begin
          if (step == 5'd0) begin
            issue_valid = 1'b1;
            issue_addr  = slot_base(load_slot) + STAGING_CONTROL;
            issue_tag   = '{TAG_CONTROL, 4'd0};
          end else if (step == 5'd1) begin
            issue_valid = 1'b1;
            issue_addr  = slot_base(load_slot) + STAGING_RATES;
            issue_tag   = '{TAG_RATES, 4'd0};
          end else if (step == 5'd13) begin
            issue_valid = consume;
            issue_write = 1'b1;
            issue_addr  = slot_base(load_slot) + STAGING_CONTROL;
          end else if (step != 5'd3) begin
            issue_valid = 1'b1;
            issue_addr  = position_addr;
            issue_tag   = '{TAG_POSITION, load_position};
          end
        end
        MEASURE: begin
          issue_valid = 1'b1;
          issue_write = 1'b1;
          issue_addr  = slot_base(meas_slot) + 8'(WORD_MEAS0) + {5'd0, meas_set, 2'd0} + 8'(step);
          issue_data  = meas_words[step[1:0]];
        end
        COMMIT: begin
          issue_valid = 1'b1;
          issue_write = 1'b1;
          issue_addr  = slot_base(host_commit_slot) + STAGING_RATES + 8'(step);
          unique case (step[1:0])
            2'd0:    issue_data = host_commit_record.rates;
            2'd1:    issue_data = host_commit_record.phase;
            default: issue_data = host_commit_record.control;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  logic men_command;
  logic command_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_command <= 1'b0;
      mem_wen     <= 1'b0;
      mem_ren     <= 1'b0;
    end else begin
      men_command <= issue_valid;
      mem_wen     <= issue_valid && issue_write;
      mem_ren     <= issue_valid && !issue_write;
    end
  end

  // A command needs a burst or a host read
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (burst != IDLE || host_read_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
      mem_din  <= '0;
    end else if (issue_valid) begin
      mem_addr <= issue_addr;
      mem_din  <= issue_data;
    end
  end

  // Slot records come up random, so every enable and staging word is
  // cleared once after each reset, ahead of the first load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
    end else if (burst == CLEAR && burst_end && !bist_active) begin
      clear_pending <= 1'b0;
    end
  end

  // BIST owns the macro from the cycle it starts
  assign mem_men = men_command && !bist_active;

  assign meas_written = burst == MEASURE && burst_end && !bist_active;

  // ==========================================================================
  // Job flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_loaded     <= 1'b0;
      active_slot       <= '0;
      writeback_pending <= 1'b0;
      writeback_slot    <= '0;
      load_pending      <= 1'b1;
      load_deferred     <= 1'b0;
      load_slot         <= '0;
      load_block        <= '0;
      loading           <= 1'b0;
      load_settled      <= 1'b0;
      fetch_wait        <= 1'b0;
      shadow_fetch      <= 1'b0;
      shadow_ready      <= 1'b0;
      host_commit_done  <= 1'b0;
      read_busy         <= 1'b0;
      read_guard        <= 1'b0;
    end else begin
      shadow_fetch     <= 1'b0;
      load_settled     <= 1'b0;
      host_commit_done <= burst == COMMIT && burst_end && !bist_active;

      if (swap) begin
        active_loaded     <= 1'b1;
        active_slot       <= load_slot;
        writeback_pending <= active_loaded;
        writeback_slot    <= active_slot;
        load_pending      <= !block_turn;
        load_deferred     <= block_turn;
        load_slot         <= (load_slot == 4'(SLOTS - 1)) ? 4'd0 : load_slot + 4'd1;
        load_block        <= (pass_slot == 4'(SLOTS - 1)) ? pass_block + 16'd1 : pass_block;
        shadow_ready      <= 1'b0;
      end else begin
        if (load_deferred && pass_slot != 4'(SLOTS - 1)) begin
          load_deferred <= 1'b0;
          load_pending  <= 1'b1;
        end
        if (start_writeback) begin
          writeback_pending <= 1'b0;
        end
        if (start_load) begin
          load_pending <= 1'b0;
          loading      <= 1'b1;
        end
        if (load_finish) begin
          loading      <= 1'b0;
          load_settled <= loading;
        end

        // Shadow code words follow the load, since a start moves the chip
        if (load_settled) begin
          if (fetch_needed) begin
            fetch_wait   <= 1'b1;
            shadow_fetch <= 1'b1;
          end else begin
            shadow_ready <= 1'b1;
          end
        end
        if (fetch_wait && shadow_fetched && !shadow_fetch) begin
          fetch_wait   <= 1'b0;
          shadow_ready <= 1'b1;
        end
      end

      if (start_read) begin
        read_busy <= 1'b1;
      end else if (host_read_done) begin
        read_busy <= 1'b0;
      end
      read_guard <= host_read_done;
    end
  end

endmodule
