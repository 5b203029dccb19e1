// ----------------------------------------------------------------------------
// reg_file.sv  Host registers and memory access sequencing
// ----------------------------------------------------------------------------

module reg_file
  import lualaba_pkg::*;
#(
  parameter int LANES             = 4,
  parameter int CHANNELS_PER_LANE = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  // host requests
  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic                        request_late,
  input  logic [15:0]                 request_address,
  input  logic [31:0]                 request_data,
  output logic                        response_valid,
  output logic [31:0]                 response_data,

  // control
  output logic                        core_reset,
  output logic                        fe_reset,
  output logic                        meas_enable,
  output logic                        meas_source,
  output logic [23:0]                 meas_period,
  output gains_t                      gains,

  // code store
  output logic                        code_valid,
  output logic                        code_write,
  output logic [4:0]                  code_number,
  output logic [5:0]                  code_word,
  output logic [63:0]                 code_wdata,
  input  logic                        code_done,
  input  logic [63:0]                 code_rdata,

  // state memories
  output logic [LANES-1:0]            state_valid,
  output logic [7:0]                  state_addr,
  input  logic [LANES-1:0]            state_done,
  input  logic [LANES-1:0][63:0]      state_rdata,
  output logic [LANES-1:0]            commit_valid,
  output logic [3:0]                  commit_slot,
  output staging_t                    commit_record,
  input  logic [LANES-1:0]            commit_done,

  // events and status
  input  logic                        overrun,
  input  logic                        instant_lost,
  input  logic [LANES-1:0]            start_late,
  input  logic [LANES-1:0][3:0]       start_late_slot,
  input  logic [1:0]                  meas_ready,
  output logic [1:0]                  meas_release,
  input  logic [1:0]                  set_frozen,
  input  logic [1:0]                  set_source,
  input  logic [1:0][11:0]            set_index,
  input  logic [1:0][15:0]            set_block,
  input  logic [15:0]                 block_number,
  input  logic                        sequencer_busy,
  input  logic [LANES-1:0]            latency_valid,
  input  logic [LANES-1:0][7:0]       latency_cycles,
  input  logic [LANES-1:0]            latency_alone,
  input  logic [9:0]                  bist_fail_macro,
  input  logic [3:0]                  bist_fail_port,
  input  logic                        bist_result_done,
  output logic                        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h03;
  localparam logic [7:0] REG_MEAS_PERIOD   = 8'h04;
  localparam logic [7:0] REG_BLOCK         = 8'h05;
  localparam logic [7:0] REG_MEAS_SET0     = 8'h06;
  localparam logic [7:0] REG_MEAS_SET1     = 8'h07;
  localparam logic [7:0] REG_MEAS_RELEASE  = 8'h08;
  localparam logic [7:0] REG_BIST_RESULT   = 8'h09;
  localparam logic [7:0] REG_CYCLES        = 8'h0A;
  localparam logic [7:0] REG_BUSY          = 8'h0B;
  localparam logic [7:0] REG_LATENCY       = 8'h0C;
  localparam logic [7:0] REG_LATE_CHANNEL  = 8'h0D;
  localparam logic [7:0] REG_CARR_K1       = 8'h10;
  localparam logic [7:0] REG_CARR_K2       = 8'h11;
  localparam logic [7:0] REG_CODE_K1       = 8'h12;
  localparam logic [7:0] REG_CODE_K2       = 8'h13;
  localparam logic [7:0] REG_DISC_SHIFT    = 8'h14;
  localparam logic [7:0] REG_REQ_CARR_RATE = 8'h18;
  localparam logic [7:0] REG_REQ_CODE_RATE = 8'h19;
  localparam logic [7:0] REG_REQ_CODE_FRAC = 8'h1A;
  localparam logic [7:0] REG_REQ_CODE_CHIP = 8'h1B;
  localparam logic [7:0] REG_REQ_CONFIG    = 8'h1C;
  localparam logic [7:0] REG_REQ_COMMIT    = 8'h1D;

  localparam logic [31:0] CHIP_ID = 32'h4C4C_0000 + 32'(256 * LANES + CHANNELS_PER_LANE);

  localparam int STATUS_BITS = 7;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] irq_enable;
  logic [STATUS_BITS-1:0] status_event;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status_next;
  logic [STATUS_BITS-1:0] irq_enable_next;
  logic                   irq_target;
  logic [1:0]             irq_held;
  logic [31:0]            cycles;
  logic [31:0]            busy;
  logic                   busy_sample;
  logic                   latency_sample_alone;
  logic [7:0]             latency_sample;
  logic [7:0]             latency_alone_max;
  logic [7:0]             latency_all_max;
  logic [5:0]             late_channel;
  logic [31:0]            req_carr_rate;
  logic [31:0]            req_code_rate;
  logic [31:0]            req_code_frac;
  logic [31:0]            req_code_chip;
  logic [15:0]            req_config;
  logic [31:0]            code_low_half;

  logic                   register_hit;
  logic                   code_hit;
  logic                   state_hit;
  logic                   commit_hit;
  logic                   memory_hit;
  logic [7:0]             register_index;
  logic                   register_write;
  logic                   refused;
  logic                   code_low_write;
  logic                   code_start;
  logic                   state_start;
  logic                   commit_start;
  logic                   immediate;
  logic [LANES-1:0]       state_select;
  logic [LANES-1:0]       commit_select;
  logic [3:0]             commit_slot_next;
  logic [5:0]             channel;
  logic                   code_finish;
  logic                   state_finish;
  logic                   commit_finish;
  logic [63:0]            state_word;
  logic [31:0]            register_value;
  logic                   late_any;
  logic [5:0]             late_channel_next;
  logic                   latency_alone_any;
  logic [7:0]             latency_merged;
  logic                   counters_clear;
  logic                   latency_clear;
  logic [7:0]             latency_all_base;
  logic [7:0]             latency_alone_base;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  assign register_index = request_address[7:0];
  assign register_hit   = request_address[15:8] == 8'h00;
  assign code_hit       = request_address[15:12] == 4'h1;
  assign state_hit      = request_address[15:12] == 4'h2 && request_address[11:9] <= 3'd4;
  assign commit_hit     = register_hit && register_index == REG_REQ_COMMIT && request_write;
  assign memory_hit     = code_hit || state_hit || commit_hit;

  // Code and state memories are refused while the core is in reset
  assign refused        = request_valid && memory_hit && !core_rst_n;
  assign register_write = request_valid && request_write && register_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      state_select[lane] = request_address[11:9] == 3'(lane);
    end
  end

  // Channel c is slot c mod 10 of lane c / 10
  assign channel = request_data[5:0];

  always_comb begin
    commit_select    = '0;
    commit_slot_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (channel >= 6'(lane * CHANNELS_PER_LANE) && channel < 6'((lane + 1) * CHANNELS_PER_LANE)) begin
        commit_select[lane] = 1'b1;
        commit_slot_next    = 4'(channel - 6'(lane * CHANNELS_PER_LANE));
      end
    end
  end

  // Access kinds
  assign code_low_write = request_valid && code_hit && core_rst_n && request_write && !request_address[0];
  assign code_start     = request_valid && code_hit && core_rst_n && !(request_write && !request_address[0]);
  assign state_start    = request_valid && state_hit && core_rst_n && !request_write && |state_select;
  assign commit_start   = request_valid && commit_hit && core_rst_n && |commit_select;
  assign immediate      = request_valid && !code_start && !state_start && !commit_start;

  // ==========================================================================
  // Memory handshakes
  // ==========================================================================

  assign code_finish   = code_valid && code_done;
  assign state_finish  = |(state_valid & state_done);
  assign commit_finish = |(commit_valid & commit_done);

  // Request fields are held by the crossing until the response
  assign code_number = request_address[11:7];
  assign code_word   = request_address[6:1];
  assign code_write  = request_write;
  assign code_wdata  = {request_data, code_low_half};
  assign state_addr  = request_address[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid    <= 1'b0;
      state_valid   <= '0;
      commit_valid  <= '0;
      commit_slot   <= '0;
    end else begin
      if (code_start) begin
        code_valid <= 1'b1;
      end else if (code_done) begin
        code_valid <= 1'b0;
      end

      if (state_start) begin
        state_valid <= state_select;
      end else begin
        state_valid <= state_valid & ~state_done;
      end

      if (commit_start) begin
        commit_valid <= commit_select;
        commit_slot  <= commit_slot_next;
      end else begin
        commit_valid <= commit_valid & ~commit_done;
      end
    end
  end

  // Host writes
  logic write_clock;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (request_valid && request_write),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      code_low_half <= '0;
    end else if (code_low_write) begin
      code_low_half <= request_data;
    end
  end

  // Staging record words 18 to 20. A commit of kind 0 writes valid low, which
  // withdraws a request still posted for the slot.
  assign commit_record.rates   = {req_code_rate, req_carr_rate};
  assign commit_record.phase   = {req_code_chip, req_code_frac};
  assign commit_record.control = {29'd0, request_data[23:8], req_config, request_data[7:6], |request_data[7:6]};

  // ==========================================================================
  // Response
  // ==========================================================================

  always_comb begin
    state_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      state_word = state_word | (state_rdata[lane] & {64{state_valid[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= immediate || code_finish || state_finish || commit_finish;
    end
  end

  // A response needs a new request or a memory access in flight
  logic response_clock;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (request_valid || code_valid || (|state_valid)),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      if (immediate) begin
        response_data <= register_hit && !request_write ? register_value : '0;
      end else if (code_finish) begin
        response_data <= request_address[0] ? code_rdata[63:32] : code_rdata[31:0];
      end else if (state_finish) begin
        response_data <= request_address[0] ? state_word[63:32] : state_word[31:0];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (register_index)
      REG_ID:            register_value = CHIP_ID;
      REG_CONTROL:       register_value = {28'd0, meas_source, meas_enable, fe_reset, core_reset};
      REG_STATUS:        register_value = {25'd0, status};
      REG_IRQ_ENABLE:    register_value = {25'd0, irq_enable};
      REG_MEAS_PERIOD:   register_value = {8'd0, meas_period};
      REG_BLOCK:         register_value = {15'd0, sequencer_busy, block_number};
      REG_MEAS_SET0:     register_value = {set_block[0], 2'd0, set_index[0], set_source[0], set_frozen[0]};
      REG_MEAS_SET1:     register_value = {set_block[1], 2'd0, set_index[1], set_source[1], set_frozen[1]};
      REG_BIST_RESULT:   register_value = {16'd0, bist_fail_port, |bist_fail_macro, bist_result_done, bist_fail_macro};
      REG_CYCLES:        register_value = cycles;
      REG_BUSY:          register_value = busy;
      REG_LATENCY:       register_value = {16'd0, latency_all_max, latency_alone_max};
      REG_LATE_CHANNEL:  register_value = {26'd0, late_channel};
      REG_CARR_K1:       register_value = {16'd0, gains.carr_k1};
      REG_CARR_K2:       register_value = {16'd0, gains.carr_k2};
      REG_CODE_K1:       register_value = {16'd0, gains.code_k1};
      REG_CODE_K2:       register_value = {16'd0, gains.code_k2};
      REG_DISC_SHIFT:    register_value = {28'd0, gains.disc_shift};
      REG_REQ_CARR_RATE: register_value = req_carr_rate;
      REG_REQ_CODE_RATE: register_value = req_code_rate;
      REG_REQ_CODE_FRAC: register_value = req_code_frac;
      REG_REQ_CODE_CHIP: register_value = req_code_chip;
      REG_REQ_CONFIG:    register_value = {16'd0, req_config};
      default:           register_value = '0;
    endcase
  end

  // ==========================================================================
  // Control, gains and channel request registers
  // ==========================================================================

  // The release bits are a one-cycle pulse, so they stay on the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_release <= '0;
    end else if (register_write && register_index == REG_MEAS_RELEASE) begin
      meas_release <= request_data[1:0];
    end else begin
      meas_release <= '0;
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      core_reset    <= 1'b0;
      fe_reset      <= 1'b0;
      meas_enable   <= 1'b0;
      meas_source   <= 1'b0;
      irq_enable    <= '0;
      meas_period   <= '0;
      gains         <= '0;
      req_carr_rate <= '0;
      req_code_rate <= '0;
      req_code_frac <= '0;
      req_code_chip <= '0;
      req_config    <= '0;
    end else begin
      if (register_write) begin
        case (register_index)
          REG_CONTROL: begin
            core_reset  <= request_data[0];
            fe_reset    <= request_data[1];
            meas_enable <= request_data[2];

            // The fe domain takes the source as static while measurement runs
            if (!meas_enable) begin
              meas_source <= request_data[3];
            end
          end
          REG_IRQ_ENABLE:    irq_enable        <= request_data[STATUS_BITS-1:0];
          REG_CARR_K1:       gains.carr_k1     <= request_data[15:0];
          REG_CARR_K2:       gains.carr_k2     <= request_data[15:0];
          REG_CODE_K1:       gains.code_k1     <= request_data[15:0];
          REG_CODE_K2:       gains.code_k2     <= request_data[15:0];
          REG_DISC_SHIFT:    gains.disc_shift  <= request_data[3:0];
          REG_REQ_CARR_RATE: req_carr_rate     <= request_data;
          REG_REQ_CODE_RATE: req_code_rate     <= request_data;
          REG_REQ_CODE_FRAC: req_code_frac     <= request_data;
          REG_REQ_CODE_CHIP: req_code_chip     <= request_data;
          REG_REQ_CONFIG:    req_config        <= request_data[15:0];
          default:           ;
        endcase

        // The fe domain takes the period as static while measurement runs
        if (register_index == REG_MEAS_PERIOD && !meas_enable) begin
          meas_period <= request_data[23:0];
        end
      end
    end
  end

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================

  assign late_any = |start_late;

  // An event in the cycle of a clearing write keeps its bit set
  assign status_event = {request_valid && request_late,
                         refused,
                         late_any,
                         instant_lost,
                         meas_ready[1],
                         meas_ready[0],
                         overrun};

  assign status_clear = register_write && register_index == REG_STATUS ? request_data[STATUS_BITS-1:0] : '0;

  // Several lanes can find a late request at one load. The highest channel is
  // kept then.
  always_comb begin
    late_channel_next = late_channel;
    for (int lane = 0; lane < LANES; lane++) begin
      if (start_late[lane]) begin
        late_channel_next = 6'(lane * CHANNELS_PER_LANE) + 6'(start_late_slot[lane]);
      end
    end
  end

  assign status_next     = (status & ~status_clear) | status_event;
  assign irq_enable_next = (register_write && register_index == REG_IRQ_ENABLE) ? request_data[STATUS_BITS-1:0] : irq_enable;
  assign irq_target      = |(status_next & irq_enable_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status       <= '0;
      late_channel <= '0;
    end else begin
      status       <= status_next;
      late_channel <= late_channel_next;
    end
  end

  // irq moves to a new level only after four cycles at the last one, so that
  // an edge-triggered host never misses a short gap or pulse. It compares the
  // values that STATUS and IRQ_ENABLE take at this edge, so it follows them
  // within three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq      <= 1'b0;
      irq_held <= 2'd3;
    end else if (irq_target != irq && irq_held == 2'd3) begin
      irq      <= irq_target;
      irq_held <= 2'd0;
    end else if (irq_held != 2'd3) begin
      irq_held <= irq_held + 2'd1;
    end
  end

  // ==========================================================================
  // Cycle and busy counters
  // ==========================================================================

  assign counters_clear = register_write && (register_index == REG_CYCLES || register_index == REG_BUSY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_sample <= 1'b0;
      cycles      <= '0;
      busy        <= '0;
    end else begin
      busy_sample <= sequencer_busy;

      if (counters_clear) begin
        cycles <= '0;
        busy   <= '0;
      end else begin
        cycles <= cycles + 32'd1;
        busy   <= busy + 32'(busy_sample);
      end
    end
  end

  // ==========================================================================
  // Epoch latency maxima
  // ==========================================================================

  // Updates share one bus, so at most one lane reports a latency in a cycle.
  // A cycle with no report merges to zero, which never raises a maximum.
  always_comb begin
    latency_alone_any = |(latency_valid & latency_alone);
    latency_merged    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      latency_merged = latency_merged | (latency_cycles[lane] & {8{latency_valid[lane]}});
    end
  end

  // A latency that arrives with the clearing write starts the new maxima
  assign latency_clear      = register_write && register_index == REG_LATENCY;
  assign latency_all_base   = latency_clear ? 8'd0 : latency_all_max;
  assign latency_alone_base = latency_clear ? 8'd0 : latency_alone_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_sample_alone <= 1'b0;
      latency_sample       <= '0;
      latency_alone_max    <= '0;
      latency_all_max      <= '0;
    end else begin
      latency_sample_alone <= latency_alone_any;
      latency_sample       <= latency_merged;

      if (latency_sample > latency_all_base) begin
        latency_all_max <= latency_sample;
      end else begin
        latency_all_max <= latency_all_base;
      end

      if (latency_sample_alone && latency_sample > latency_alone_base) begin
        latency_alone_max <= latency_sample;
      end else begin
        latency_alone_max <= latency_alone_base;
      end
    end
  end

endmodule
