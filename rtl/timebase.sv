// ----------------------------------------------------------------------------
// timebase.sv  Measurement set assignment, freeze and release
// ----------------------------------------------------------------------------

module timebase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block_start,
  input  logic             block_done,
  input  logic [15:0]      block_number,
  input  logic             record_source,
  input  logic [11:0]      record_index,
  input  logic             instant_taken,
  output logic             free_set_valid,
  output logic             free_set,
  input  logic [1:0]       release_set,
  output logic [1:0]       meas_ready,
  output logic [1:0]       set_frozen,
  output logic [1:0]       set_source,
  output logic [1:0][11:0] set_index,
  output logic [1:0][15:0] set_block
);

  logic [1:0] filling;
  logic [1:0] free;
  logic [1:0] taken;

  // ==========================================================================
  // Free set
  // ==========================================================================

  assign free           = ~filling & ~set_frozen;
  assign free_set_valid = |free;
  assign free_set       = ~free[0];

  // The sample reader takes the instant in its block_start cycle, from the
  // free set shown in that cycle
  assign taken[0] = block_start & instant_taken & free[0];
  assign taken[1] = block_start & instant_taken & ~free[0] & free[1];

  // ==========================================================================
  // Set states
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling    <= '0;
      set_frozen <= '0;
      meas_ready <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (taken[set]) begin
          filling[set] <= 1'b1;
        end else if (block_done) begin
          filling[set] <= 1'b0;
        end

        if (block_done && filling[set]) begin
          set_frozen[set] <= 1'b1;
        end else if (release_set[set]) begin
          set_frozen[set] <= 1'b0;
        end

        meas_ready[set] <= block_done & filling[set];
      end
    end
  end

  // ==========================================================================
  // Set tags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_source <= '0;
      set_index  <= '0;
      set_block  <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (taken[set]) begin
          set_source[set] <= record_source;
          set_index[set]  <= record_index;
          set_block[set]  <= block_number;
        end
      end
    end
  end

endmodule
