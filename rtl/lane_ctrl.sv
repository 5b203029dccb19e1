// ----------------------------------------------------------------------------
// lane_ctrl.sv  Pass sequencing, epoch loop and measurement latch
// ----------------------------------------------------------------------------

module lane_ctrl
  import lualaba_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // pass and stream
  input  pass_t           pass,
  input  logic            stream_valid,
  input  logic [9:0]      stream_quad,
  output logic            swap,
  output logic            pass_running,
  output logic            ready,

  // lane status
  input  logic            epoch_detected,
  input  logic            pipeline_busy,
  input  logic            shadow_ready,
  input  logic            fetch_idle,

  // update
  input  logic            update_valid,
  input  update_t         update,
  output logic            apply,
  output update_t         update_held,
  output logic            latency_valid,
  output logic [7:0]      latency_cycles,
  output logic            latency_alone,

  // instant sample values
  input  logic [1:0]      instant_offset,
  input  logic [11:0]     instant_chip,
  input  logic            instant_borrow,
  input  logic [31:0]     instant_epoch_count,
  input  logic [31:0]     instant_cycles,
  input  logic [31:0]     code_frac,
  input  logic [31:0]     carrier_phase,
  input  logic [31:0]     carrier_rate,
  input  logic [31:0]     code_rate,
  input  logic            enable,
  input  logic            code_type,

  // measurement record to context_io
  output logic [3:0][63:0] meas_words,
  output logic [3:0]      meas_slot,
  output logic            meas_set,
  output logic            meas_pending,
  input  logic            meas_written
);

  // ==========================================================================
  // Pass tracking
  // ==========================================================================

  logic last_quad;
  logic epoch_outstanding;
  logic meas_finish;
  logic settled;
  logic block_turn;
  logic turned;

  // Once the tenth pass of a block has settled, the lane swaps without a
  // pass, so slot 9 goes to the shadow set and is written back at once. Slot
  // 0 of the next block then waits in the active set, and that block's first
  // pass starts without a swap.
  assign swap      = (pass.start && !turned) || block_turn;
  assign last_quad = stream_valid && (stream_quad == 10'(QUADS_PER_PASS - 1));
  assign settled   = !pass.start && !pass_running && !pipeline_busy && !epoch_outstanding
                     && !meas_finish && !meas_pending && fetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      ready        <= 1'b0;
      block_turn   <= 1'b0;
      turned       <= 1'b0;
    end else begin
      if (pass.start) begin
        pass_running <= 1'b1;
      end else if (last_quad) begin
        pass_running <= 1'b0;
      end

      // After the turn the next pass swaps nothing, so it needs no shadow set
      ready      <= settled && (shadow_ready || turned);
      block_turn <= settled && shadow_ready && !turned && !block_turn && pass.slot == 4'(SLOTS - 1);

      if (block_turn) begin
        turned <= 1'b1;
      end else if (pass.start) begin
        turned <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Update and latency monitor
  // ==========================================================================

  logic [7:0] latency_count;

  // The shared update bus is taken only in the cycle of this lane's update,
  // since every reader of the copy waits for apply
  logic update_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= update_valid;
    end
  end

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_held <= '0;
    end else begin
      update_held <= update;
    end
  end

  // The count reads q + 1 - c in cycle c, so it gives g + 13 - q when applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_outstanding <= 1'b0;
      latency_count     <= '0;
    end else begin
      if (epoch_detected) begin
        epoch_outstanding <= 1'b1;
        latency_count     <= 8'd2;
      end else if (apply) begin
        epoch_outstanding <= 1'b0;
      end else if (epoch_outstanding && latency_count != 8'hFF) begin
        latency_count <= latency_count + 8'd1;
      end
    end
  end

  assign latency_valid  = apply;
  assign latency_cycles = latency_count;
  assign latency_alone  = update_held.alone;

  // ==========================================================================
  // Measurement latch
  // ==========================================================================

  // The record is captured with the phases at the start of the quad, and the
  // instant sample's offset is added to them in the cycle after. This keeps
  // the two adds off the cycle in which the quad's own sums are decoded.
  function automatic logic [31:0] add_multiple(input logic [31:0] base,
                                               input logic [31:0] rate,
                                               input logic [1:0]  multiple);
    logic [31:0] once;
    logic [31:0] twice;
    logic [31:0] save_sum;
    logic [30:0] save_majority;
    once          = multiple[0] ? rate : 32'd0;
    twice         = multiple[1] ? {rate[30:0], 1'b0} : 32'd0;
    save_sum      = base ^ once ^ twice;
    save_majority = (base[30:0] & once[30:0]) | (base[30:0] & twice[30:0]) | (once[30:0] & twice[30:0]);
    add_multiple  = save_sum + {save_majority, 1'b0};
  endfunction

  logic       capture;
  logic       meas_clock;
  logic [1:0] meas_offset;

  assign capture = pass_running && stream_valid && pass.inst_valid
                   && (stream_quad == pass.inst_index[11:2]);

  clock_gate u_meas_gate (
    .clk       (clk),
    .enable    (capture || meas_finish),
    .scan_en   (scan_en),
    .gated_clk (meas_clock)
  );

  always_ff @(posedge meas_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_words  <= '0;
      meas_slot   <= '0;
      meas_set    <= 1'b0;
      meas_offset <= '0;
    end else if (capture) begin
      meas_words[0] <= {17'd0, code_type, enable, instant_borrow, instant_chip, code_frac};
      meas_words[1] <= {carrier_rate, carrier_phase};
      meas_words[2] <= {instant_cycles, instant_epoch_count};
      meas_words[3] <= {32'd0, code_rate};
      meas_slot     <= pass.slot;
      meas_set      <= pass.inst_set;
      meas_offset   <= instant_offset;
    end else begin
      meas_words[0][31:0] <= add_multiple(meas_words[0][31:0], meas_words[3][31:0], meas_offset);
      meas_words[1][31:0] <= add_multiple(meas_words[1][31:0], meas_words[1][63:32], meas_offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_finish  <= 1'b0;
      meas_pending <= 1'b0;
    end else begin
      meas_finish <= capture;
      if (meas_finish) begin
        meas_pending <= 1'b1;
      end else if (meas_written) begin
        meas_pending <= 1'b0;
      end
    end
  end

endmodule
