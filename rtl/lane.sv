// ----------------------------------------------------------------------------
// lane.sv  One correlator lane with its active and shadow channel
// ----------------------------------------------------------------------------

module lane
  import lualaba_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           bist_active,

  // samples and passes
  input  stream_t        stream,
  input  pass_t          pass,
  output logic           ready,

  // epoch loop
  output logic           epoch_valid,
  output epoch_t         epoch,
  input  logic           update_valid,
  input  update_t        update,
  output logic           latency_valid,
  output logic [7:0]     latency_cycles,
  output logic           latency_alone,

  // code store
  output code_request_t  code_request,
  input  logic           code_request_ready,
  input  code_response_t code_response,

  // state memory
  output logic           mem_men,
  output logic           mem_wen,
  output logic           mem_ren,
  output logic [7:0]     mem_addr,
  output logic [63:0]    mem_din,
  input  logic [63:0]    mem_dout,

  // host access
  input  logic           host_read_valid,
  input  logic [7:0]     host_read_addr,
  output logic           host_read_done,
  output logic [63:0]    host_read_data,
  input  logic           host_commit_valid,
  input  logic [3:0]     host_commit_slot,
  input  staging_t       host_commit_record,
  output logic           host_commit_done,
  output logic           start_late,
  output logic [3:0]     start_late_slot
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  context_t         active;
  context_t         shadow;
  logic             swap;
  logic             pass_running;
  logic             advance;
  logic             apply;
  update_t          update_held;
  logic             jump_forward;
  logic             jump_back;
  logic             nco_write;

  // carrier NCO
  logic [3:0][2:0]  phase_index;
  logic [31:0]      phase_next;
  logic [31:0]      cycles_next;
  logic [31:0]      instant_cycles;

  // code NCO
  logic [3:0]       sample_carry;
  logic [3:0][4:0]  sample_frac_top;
  logic [31:0]      frac_next;
  logic [11:0]      chip_next;
  logic             chip_advance;
  logic             borrow_next;
  logic [31:0]      epoch_count_next;
  logic             epoch_detected;
  logic [2:0]       split;
  logic             word_forward;
  logic             word_back;
  logic [1:0]       instant_offset;
  logic [11:0]      instant_chip;
  logic             instant_borrow;
  logic [31:0]      instant_epoch_count;

  // code window
  logic [2:0]       tap_chips;
  logic [2:0]       chip_window_next;
  logic [9:0]       ca_g1_next;
  logic [9:0]       ca_g2_next;
  logic             fetch_idle;
  logic             shadow_fetch;
  logic [4:0]       shadow_code_number;
  logic [5:0]       shadow_word;
  logic             shadow_fetched;

  // correlator
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc_next;
  logic             acc_write;
  logic             pipeline_busy;

  // context and measurement
  logic             shadow_ready;
  logic [3:0][63:0] meas_words;
  logic [3:0]       meas_slot;
  logic             meas_set;
  logic             meas_pending;
  logic             meas_written;

  // gated clocks of the active set
  logic             nco_clock;
  logic             loop_clock;
  logic             acc_clock;
  logic             config_clock;

  assign advance        = stream.valid && active.enable;
  assign instant_offset = advance ? pass.inst_index[1:0] : 2'd0;

  // Jumps are a bump-jump feature of E1-C, and a C/A generator cannot step back
  assign jump_forward = apply && update_held.jump_valid && !update_held.jump_back && active.code_type;
  assign jump_back    = apply && update_held.jump_valid && update_held.jump_back && active.code_type;
  assign nco_write    = advance || apply;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  lane_ctrl u_lane_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .swap                (swap),
    .scan_en             (scan_en),
    .pass                (pass),
    .stream_valid        (stream.valid),
    .stream_quad         (stream.quad),
    .pass_running        (pass_running),
    .ready               (ready),
    .epoch_detected      (epoch_detected),
    .pipeline_busy       (pipeline_busy),
    .shadow_ready        (shadow_ready),
    .fetch_idle          (fetch_idle),
    .update_valid        (update_valid),
    .update              (update),
    .apply               (apply),
    .update_held         (update_held),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles),
    .latency_alone       (latency_alone),
    .instant_offset      (instant_offset),
    .instant_chip        (instant_chip),
    .instant_borrow      (instant_borrow),
    .instant_epoch_count (instant_epoch_count),
    .instant_cycles      (instant_cycles),
    .code_frac           (active.code_frac),
    .carrier_phase       (active.carrier_phase),
    .carrier_rate        (active.carrier_rate),
    .code_rate           (active.code_rate),
    .enable              (active.enable),
    .code_type           (active.code_type),
    .meas_words          (meas_words),
    .meas_slot           (meas_slot),
    .meas_set            (meas_set),
    .meas_pending        (meas_pending),
    .meas_written        (meas_written)
  );

  // ==========================================================================
  // Stage A: NCOs
  // ==========================================================================

  // Both NCOs hold the next quad's sums in flops of the phase group
  carrier_nco u_carrier_nco (
    .clk            (nco_clock),
    .rst_n          (rst_n),
    .advance        (advance),
    .apply          (apply),
    .phase          (active.carrier_phase),
    .rate           (active.carrier_rate),
    .cycles         (active.carrier_cycles),
    .update_rate    (update_held.carrier_rate),
    .instant_sample (pass.inst_index[1:0]),
    .phase_index    (phase_index),
    .phase_next     (phase_next),
    .cycles_next    (cycles_next),
    .instant_cycles (instant_cycles)
  );

  code_nco u_code_nco (
    .clk                 (nco_clock),
    .rst_n               (rst_n),
    .advance             (advance),
    .apply               (apply),
    .code_type           (active.code_type),
    .frac                (active.code_frac),
    .rate                (active.code_rate),
    .chip                (active.code_chip),
    .borrow              (active.borrow),
    .epoch_count         (active.epoch_count),
    .update_rate         (update_held.code_rate),
    .jump_forward        (jump_forward),
    .jump_back           (jump_back),
    .instant_sample      (pass.inst_index[1:0]),
    .sample_carry        (sample_carry),
    .sample_frac_top     (sample_frac_top),
    .frac_next           (frac_next),
    .chip_next           (chip_next),
    .chip_advance        (chip_advance),
    .borrow_next         (borrow_next),
    .epoch_count_next    (epoch_count_next),
    .epoch               (epoch_detected),
    .split               (split),
    .word_forward        (word_forward),
    .word_back           (word_back),
    .instant_chip        (instant_chip),
    .instant_borrow      (instant_borrow),
    .instant_epoch_count (instant_epoch_count)
  );

  code_window #(
    .LANE_INDEX (LANE_INDEX)
  ) u_code_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .swap               (swap),
    .pass_running       (pass_running),
    .enable             (active.enable),
    .code_type          (active.code_type),
    .code_number        (active.code_number),
    .chip               (active.code_chip),
    .chip_advance       (chip_advance),
    .word_forward       (word_forward),
    .word_back          (word_back),
    .chip_window        (active.chip_window),
    .ca_g1              (active.ca_g1),
    .ca_g2              (active.ca_g2),
    .tap_chips          (tap_chips),
    .chip_window_next   (chip_window_next),
    .ca_g1_next         (ca_g1_next),
    .ca_g2_next         (ca_g2_next),
    .fetch_idle         (fetch_idle),
    .shadow_fetch       (shadow_fetch),
    .shadow_code_number (shadow_code_number),
    .shadow_word        (shadow_word),
    .shadow_fetched     (shadow_fetched),
    .code_request       (code_request),
    .code_request_ready (code_request_ready),
    .code_response      (code_response)
  );

  // ==========================================================================
  // Stages B to D: correlation
  // ==========================================================================

  correlator u_correlator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid           (advance),
    .samples         (stream.samples),
    .phase_index     (phase_index),
    .sample_carry    (sample_carry),
    .sample_frac_top (sample_frac_top),
    .tap_chips       (tap_chips),
    .epoch           (epoch_detected),
    .split           (split),
    .code_type       (active.code_type),
    .half_spacing    (active.half_spacing),
    .acc             (active.acc),
    .acc_next        (acc_next),
    .acc_write       (acc_write),
    .epoch_valid     (epoch_valid),
    .busy            (pipeline_busy)
  );

  assign epoch.acc          = active.acc;
  assign epoch.freq_state   = active.freq_state;
  assign epoch.code_state   = active.code_state;
  assign epoch.code_type    = active.code_type;
  assign epoch.bj_enable    = active.bj_enable;
  assign epoch.bj_threshold = active.bj_threshold;
  assign epoch.bj_counter   = active.bj_counter;

  // ==========================================================================
  // Active set
  // ==========================================================================

  // The NCO sums are rebuilt in the cycle after the swap
  logic swap_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_settle <= 1'b0;
    end else begin
      swap_settle <= swap;
    end
  end

  // Four gated groups, each written by the swap and by its own event
  clock_gate u_nco_gate (
    .clk       (clk),
    .enable    (swap || swap_settle || nco_write),
    .scan_en   (scan_en),
    .gated_clk (nco_clock)
  );

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (swap || apply),
    .scan_en   (scan_en),
    .gated_clk (loop_clock)
  );

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (swap || acc_write),
    .scan_en   (scan_en),
    .gated_clk (acc_clock)
  );

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  typedef struct packed {
    logic [31:0] carrier_phase;
    logic [31:0] carrier_cycles;
    logic [31:0] code_frac;
    logic [11:0] code_chip;
    logic        borrow;
    logic [31:0] epoch_count;
    logic [2:0]  chip_window;
    logic [9:0]  ca_g1;
    logic [9:0]  ca_g2;
  } nco_group_t;

  typedef struct packed {
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [31:0] freq_state;
    logic [31:0] code_state;
    logic [5:0]  bj_counter;
  } loop_group_t;

  typedef struct packed {
    logic        enable;
    logic        code_type;
    logic [4:0]  code_number;
    logic [3:0]  half_spacing;
    logic        bj_enable;
    logic [4:0]  bj_threshold;
  } config_group_t;

  nco_group_t                             nco_group;
  nco_group_t                             nco_swap;
  nco_group_t                             nco_step;
  loop_group_t                            loop_group;
  loop_group_t                            loop_swap;
  loop_group_t                            loop_update;
  config_group_t                          config_group;
  config_group_t                          config_swap;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc_group;

  assign nco_swap = '{
    carrier_phase:  shadow.carrier_phase,
    carrier_cycles: shadow.carrier_cycles,
    code_frac:      shadow.code_frac,
    code_chip:      shadow.code_chip,
    borrow:         shadow.borrow,
    epoch_count:    shadow.epoch_count,
    chip_window:    shadow.chip_window,
    ca_g1:          shadow.ca_g1,
    ca_g2:          shadow.ca_g2
  };

  assign nco_step = '{
    carrier_phase:  phase_next,
    carrier_cycles: cycles_next,
    code_frac:      frac_next,
    code_chip:      chip_next,
    borrow:         borrow_next,
    epoch_count:    epoch_count_next,
    chip_window:    chip_window_next,
    ca_g1:          ca_g1_next,
    ca_g2:          ca_g2_next
  };

  assign loop_swap = '{
    carrier_rate: shadow.carrier_rate,
    code_rate:    shadow.code_rate,
    freq_state:   shadow.freq_state,
    code_state:   shadow.code_state,
    bj_counter:   shadow.bj_counter
  };

  assign loop_update = '{
    carrier_rate: update_held.carrier_rate,
    code_rate:    update_held.code_rate,
    freq_state:   update_held.freq_state,
    code_state:   update_held.code_state,
    bj_counter:   update_held.bj_counter
  };

  assign config_swap = '{
    enable:       shadow.enable,
    code_type:    shadow.code_type,
    code_number:  shadow.code_number,
    half_spacing: shadow.half_spacing,
    bj_enable:    shadow.bj_enable,
    bj_threshold: shadow.bj_threshold
  };

  // phases and counts
  always_ff @(posedge nco_clock or negedge rst_n) begin
    if (!rst_n) begin
      nco_group <= '0;
    end else begin
      nco_group <= swap ? nco_swap : nco_step;
    end
  end

  // rates and loop states
  always_ff @(posedge loop_clock or negedge rst_n) begin
    if (!rst_n) begin
      loop_group <= '0;
    end else begin
      loop_group <= swap ? loop_swap : loop_update;
    end
  end

  // accumulators
  always_ff @(posedge acc_clock or negedge rst_n) begin
    if (!rst_n) begin
      acc_group <= '0;
    end else begin
      acc_group <= swap ? shadow.acc : acc_next;
    end
  end

  // configuration
  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_group <= '0;
    end else begin
      config_group <= config_swap;
    end
  end

  assign active = '{
    acc:            acc_group,
    bj_counter:     loop_group.bj_counter,
    bj_threshold:   config_group.bj_threshold,
    bj_enable:      config_group.bj_enable,
    half_spacing:   config_group.half_spacing,
    code_number:    config_group.code_number,
    code_type:      config_group.code_type,
    enable:         config_group.enable,
    chip_window:    nco_group.chip_window,
    ca_g2:          nco_group.ca_g2,
    ca_g1:          nco_group.ca_g1,
    carrier_cycles: nco_group.carrier_cycles,
    epoch_count:    nco_group.epoch_count,
    code_state:     loop_group.code_state,
    freq_state:     loop_group.freq_state,
    code_rate:      loop_group.code_rate,
    borrow:         nco_group.borrow,
    code_chip:      nco_group.code_chip,
    code_frac:      nco_group.code_frac,
    carrier_rate:   loop_group.carrier_rate,
    carrier_phase:  nco_group.carrier_phase
  };

  // ==========================================================================
  // State memory and shadow set
  // ==========================================================================

  context_io u_context_io (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_active        (bist_active),
    .swap               (swap),
    .pass_slot          (pass.slot),
    .pass_block         (pass.block),
    .active             (active),
    .shadow             (shadow),
    .shadow_ready       (shadow_ready),
    .shadow_fetch       (shadow_fetch),
    .shadow_code_number (shadow_code_number),
    .shadow_word        (shadow_word),
    .shadow_fetched     (shadow_fetched),
    .meas_words         (meas_words),
    .meas_slot          (meas_slot),
    .meas_set           (meas_set),
    .meas_pending       (meas_pending),
    .meas_written       (meas_written),
    .mem_men            (mem_men),
    .mem_wen            (mem_wen),
    .mem_ren            (mem_ren),
    .mem_addr           (mem_addr),
    .mem_din            (mem_din),
    .mem_dout           (mem_dout),
    .host_read_valid    (host_read_valid),
    .host_read_addr     (host_read_addr),
    .host_read_done     (host_read_done),
    .host_read_data     (host_read_data),
    .host_commit_valid  (host_commit_valid),
    .host_commit_slot   (host_commit_slot),
    .host_commit_record (host_commit_record),
    .host_commit_done   (host_commit_done),
    .start_late         (start_late),
    .start_late_slot    (start_late_slot)
  );

endmodule
