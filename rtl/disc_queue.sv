// ----------------------------------------------------------------------------
// disc_queue.sv  Epoch holding registers and oldest-first grant
// ----------------------------------------------------------------------------

module disc_queue
  import lualaba_pkg::*;
#(
  parameter int LANES     = 4,
  parameter int LANE_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     epoch_valid,
  input  epoch_t [LANES-1:0]   epoch,
  output epoch_t [LANES-1:0]   held,
  output logic                 grant,
  output logic [LANE_BITS-1:0] grant_lane,
  output logic                 grant_alone
);

  logic [LANES-1:0]            pending;
  logic [LANES-1:0]            fresh;
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0]            oldest;
  logic [3:0]                  spacing;

  // ==========================================================================
  // Records
  // ==========================================================================

  // A lane sends no new epoch before its update returns, and the record is
  // read until then, so one entry a lane is enough. Each entry has its own
  // clock gate, opened by the lane's epoch strobe.
  logic [LANES-1:0] record_clock;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_record
    epoch_t record;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (epoch_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (record_clock[lane])
    );

    always_ff @(posedge record_clock[lane] or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= epoch[lane];
      end
    end

    assign held[lane] = record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      fresh   <= '0;
    end else begin
      pending <= epoch_valid | (pending & ~({LANES{grant}} & oldest));
      fresh   <= epoch_valid;
    end
  end

  // ==========================================================================
  // Age order
  // ==========================================================================

  // older[i][j] is set when lane i's entry arrived before lane j's, or in the
  // same cycle from a lower lane
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            older[i][j] <= 1'b0;
          end else if (epoch_valid[i] && epoch_valid[j]) begin
            older[i][j] <= (i < j);
          end else if (epoch_valid[j]) begin
            older[i][j] <= pending[i];
          end else if (epoch_valid[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      oldest[i] = pending[i];
      for (int j = 0; j < LANES; j++) begin
        if (pending[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // An entry granted in its ready cycle did not wait
  assign grant       = (|pending) && (spacing == 4'd0);
  assign grant_alone = |(oldest & fresh);

  always_comb begin
    grant_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (oldest[lane]) begin
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (grant) begin
      spacing <= 4'(GRANT_SPACING - 1);
    end else if (spacing != 4'd0) begin
      spacing <= spacing - 4'd1;
    end
  end

endmodule
