// ----------------------------------------------------------------------------
// sample_reader.sv  Pass sequencer, port B reads and sample fan-out
// ----------------------------------------------------------------------------

module sample_reader
  import lualaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_active,
  input  logic                block_toggle,
  input  logic                record_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                record_source,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]         record_index,
  output logic [1:0]          buf_men,
  output logic                buf_ren,
  output logic [8:0]          buf_addr,
  input  logic [1:0][31:0]    buf_dout,
  input  logic [LANES-1:0]    lane_ready,
  output stream_t [LANES-1:0] stream,
  output pass_t [LANES-1:0]   pass,
  input  logic                free_set_valid,
  input  logic                free_set,
  output logic                instant_taken,
  output logic                instant_lost,
  output logic                block_start,
  output logic                block_done,
  output logic [15:0]         block_number,
  output logic                busy,
  output logic                overrun
);

  localparam logic [3:0] SLOT_END       = 4'(SLOTS);
  localparam logic [8:0] LAST_WORD      = 9'd511;
  localparam logic [9:0] LAST_QUAD      = 10'(QUADS_PER_PASS - 1);

  // ==========================================================================
  // Block toggle
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen;
  logic toggle_event;

  // The synchronizer has no reset so that it follows the toggle through a
  // core reset. The detector loads the synchronized value in every cycle,
  // in reset too, so the end of a core reset creates no block.
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (block_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign toggle_event = toggle_sync ^ toggle_seen;

  // ==========================================================================
  // Block start and instant
  // ==========================================================================

  logic        in_block;
  logic        block_open;
  logic        block_counted;
  logic        bank;
  logic        record_held;
  logic [11:0] record_index_held;
  logic        instant_assigned;
  logic        instant_set;

  assign block_open = toggle_event & ~in_block & ~bist_active;

  // The record is stable for the whole block once the toggle has moved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank              <= 1'b0;
      block_counted     <= 1'b0;
      block_number      <= '0;
      record_held       <= 1'b0;
      record_index_held <= '0;
    end else if (block_open) begin
      bank              <= ~toggle_sync;
      block_counted     <= 1'b1;
      block_number      <= block_counted ? block_number + 16'd1 : 16'd0;
      record_held       <= record_valid;
      record_index_held <= record_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      block_start <= block_open;
      overrun     <= toggle_event & in_block;
    end
  end

  // Set assignment with the timebase in the block_start cycle
  assign instant_taken = block_start & record_held & free_set_valid;
  assign instant_lost  = block_start & record_held & ~free_set_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_assigned <= 1'b0;
      instant_set      <= 1'b0;
    end else if (block_start) begin
      instant_assigned <= record_held & free_set_valid;
      instant_set      <= free_set;
    end
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic       lanes_ready;
  logic       pass_go;
  logic       block_finish;
  logic       pass_running;
  logic [3:0] next_slot;
  pass_t      pass_centre;
  stream_t    centre;

  // Lane ready arrives from the far corners, so it is registered here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &lane_ready;
    end
  end

  assign pass_go = in_block
                 & ~block_start
                 & ~pass_running
                 & lanes_ready
                 & ~bist_active
                 & (next_slot != SLOT_END);

  assign block_finish = in_block
                      & ~pass_running
                      & lanes_ready
                      & (next_slot == SLOT_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
    end else if (block_open) begin
      in_block <= 1'b1;
    end else if (block_finish) begin
      in_block <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else if (block_open) begin
      next_slot <= '0;
    end else if (pass_go) begin
      next_slot <= next_slot + 4'd1;
    end
  end

  // Running from the go until quad 1023 reaches the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
    end else if (pass_go) begin
      pass_running <= 1'b1;
    end else if (centre.valid && centre.quad == LAST_QUAD) begin
      pass_running <= 1'b0;
    end
  end

  // Centre pass register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_centre <= '0;
    end else begin
      pass_centre.start <= pass_go;
      if (pass_go) begin
        pass_centre.slot       <= next_slot;
        pass_centre.block      <= block_number;
        pass_centre.inst_valid <= instant_assigned;
        pass_centre.inst_index <= record_index_held;
        pass_centre.inst_set   <= instant_set;
      end
    end
  end

  // Block status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      block_done <= 1'b0;
    end else begin
      block_done <= block_finish;
      if (pass_centre.start && pass_centre.slot == 4'd0) begin
        busy <= 1'b1;
      end else if (block_finish) begin
        busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port B reads
  // ==========================================================================

  logic       read_active;
  logic       read_issue;
  logic       issue_next;
  logic [8:0] word_next;

  // One word every two cycles from the lanes' start cycle on
  assign issue_next = pass_centre.start | (read_active & ~read_issue);
  assign word_next  = pass_centre.start           ? 9'd0 :
                      (read_active & ~read_issue) ? buf_addr + 9'd1 :
                                                    buf_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (pass_centre.start) begin
      read_active <= 1'b1;
    end else if (read_issue && buf_addr == LAST_WORD) begin
      read_active <= 1'b0;
    end
  end

  // The reads keep their pace in BIST with the macro disabled, so a pass
  // in flight still ends and nothing waits on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      buf_ren    <= 1'b0;
      buf_men    <= 2'b00;
      buf_addr   <= '0;
    end else begin
      read_issue <= issue_next;
      buf_ren    <= issue_next & ~bist_active;
      buf_men[0] <= issue_next & ~bist_active & ~bank;
      buf_men[1] <= issue_next & ~bist_active & bank;
      buf_addr   <= word_next;
    end
  end

  // ==========================================================================
  // Sample fan-out
  // ==========================================================================

  logic        word_on_pins;
  logic        word_low;
  logic        word_high;
  logic        centre_load;
  logic [1:0][31:0] dout_pins;
  logic [31:0]      dout_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_on_pins <= 1'b0;
      word_low     <= 1'b0;
      word_high    <= 1'b0;
    end else begin
      word_on_pins <= read_issue;
      word_low     <= word_on_pins;
      word_high    <= word_low;
    end
  end

  // Pin registers, one a buffer, loaded in every cycle because DOUT holds
  // between reads. Nothing may stand ahead of them: the read leaves about
  // 0.9 ns of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_pins <= '0;
    end else begin
      dout_pins <= buf_dout;
    end
  end

  assign dout_bank = bank ? dout_pins[1] : dout_pins[0];

  // Centre register, low quad of a word first
  assign centre_load = word_low | word_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
    end else begin
      centre.valid <= centre_load;
      if (centre_load) begin
        centre.quad    <= centre.valid ? centre.quad + 10'd1 : 10'd0;
        centre.samples <= word_high ? dout_bank[31:16] : dout_bank[15:0];
      end
    end
  end

  // Lane registers, kept apart so that each sits at its own lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    stream_t stream_lane;
    pass_t   pass_lane;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_lane <= '0;
        pass_lane   <= '0;
      end else begin
        stream_lane <= centre;
        pass_lane   <= pass_centre;
      end
    end

    assign stream[lane] = stream_lane;
    assign pass[lane]   = pass_lane;
  end

endmodule
