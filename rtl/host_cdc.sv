// ----------------------------------------------------------------------------
// host_cdc.sv  Core side of the SPI request and acknowledge
// ----------------------------------------------------------------------------

module host_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI side
  input  logic        request_toggle,
  input  logic        hold_write,
  input  logic        hold_late,
  input  logic [15:0] hold_address,
  input  logic [31:0] hold_data,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // register file side
  output logic        request_valid,
  output logic        request_write,
  output logic        request_late,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  logic request_seen;
  logic last_seen;
  logic pending;
  logic take;

  // ==========================================================================
  // Request toggle
  // ==========================================================================

  // Left without reset. While the core side is in reset, last_seen follows this
  // output, and the release then creates no request.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign take = !pending && request_seen != last_seen;

  // pending is held low in reset, so last_seen loads the synchronizer then
  always_ff @(posedge clk) begin
    if (!pending) begin
      last_seen <= request_seen;
    end
  end

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The holding register is stable from the toggle change to the next
  // request, at least 16 SPI periods later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;

      if (take) begin
        pending <= 1'b1;
      end else if (response_valid) begin
        pending <= 1'b0;
      end
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_late    <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_write   <= hold_write;
      request_late    <= hold_late;
      request_address <= hold_address;
      request_data    <= hold_data;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // The acknowledge carries the toggle value of the request served, so the
  // SPI side sees the data ready only for its latest request.
  logic response_clock;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      read_data          <= '0;
    end else begin
      acknowledge_toggle <= last_seen;
      read_data          <= response_data;
    end
  end

endmodule
