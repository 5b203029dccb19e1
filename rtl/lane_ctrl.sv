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
  input  logic [31:0]     instant_frac,
  input  logic [11:0]     instant_chip,
  input  logic            instant_borrow,
  input  logic [31:0]     instant_epoch_count,
  input  logic [31:0]     instant_phase,
  input  logic [31:0]     instant_cycles,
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

  assign swap      = pass.start;
  assign last_quad = stream_valid && (stream_quad == 10'(QUADS_PER_PASS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      ready        <= 1'b0;
    end else begin
      if (pass.start) begin
        pass_running <= 1'b1;
      end else if (last_quad) begin
        pass_running <= 1'b0;
      end

      ready <= !pass.start && !pass_running && !pipeline_busy && !epoch_outstanding
               && !meas_pending && shadow_ready && fetch_idle;
    end
  end

  // ==========================================================================
  // Update and latency monitor
  // ==========================================================================

  logic [7:0] latency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply       <= 1'b0;
      update_held <= '0;
    end else begin
      apply       <= update_valid;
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

  logic capture;
  logic meas_clock;

  assign capture = pass_running && stream_valid && pass.inst_valid
                   && (stream_quad == pass.inst_index[11:2]);

  clock_gate u_meas_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (meas_clock)
  );

  always_ff @(posedge meas_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_words <= '0;
      meas_slot  <= '0;
      meas_set   <= 1'b0;
    end else begin
      meas_words[0] <= {17'd0, code_type, enable, instant_borrow, instant_chip, instant_frac};
      meas_words[1] <= {carrier_rate, instant_phase};
      meas_words[2] <= {instant_cycles, instant_epoch_count};
      meas_words[3] <= {32'd0, code_rate};
      meas_slot     <= pass.slot;
      meas_set      <= pass.inst_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_pending <= 1'b0;
    end else if (capture) begin
      meas_pending <= 1'b1;
    end else if (meas_written) begin
      meas_pending <= 1'b0;
    end
  end

endmodule
