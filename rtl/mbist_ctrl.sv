// ----------------------------------------------------------------------------
// mbist_ctrl.sv  March C- sequencer and BIST result pins
// ----------------------------------------------------------------------------

module mbist_ctrl #(
  parameter int PORTS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             bist_start,
  input  logic [PORTS-1:0] port_fail,
  output logic             bist_active,
  output logic             bist_done,
  output logic             bist_fail,

  // broadcast to the collars
  output logic             sbuf_window,
  output logic             single_window,
  output logic [8:0]       address,
  output logic             phase_one_write,
  output logic             phase_one_read,
  output logic             phase_two_write,
  output logic             phase_two_read,
  output logic             background
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LEAD,
    STATE_RUN,
    STATE_TAIL
  } state_t;

  // LEAD gives the functional ports two cycles to go idle before BIST_EN
  // rises. TAIL covers the collar register, the read and the compare.
  localparam logic [2:0] LEAD_LAST = 3'd1;
  localparam logic [2:0] TAIL_LAST = 3'd4;
  localparam logic [2:0] TAIL_SBUF = 3'd1;

  localparam logic [8:0] ADDRESS_LAST = 9'd511;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  state_t     state;
  logic [2:0] wait_count;
  logic       start_seen;
  logic       start_last;
  logic       start;

  logic       phase;
  logic [2:0] element;
  logic       step;
  logic [8:0] op_address;
  logic [1:0] phase_one_end;

  logic       running;
  logic       element_down;
  logic       element_end;
  logic       address_end;
  logic       march_end;
  logic       address_move;
  logic       op_write;
  logic       op_background;

  // ==========================================================================
  // Start edge
  // ==========================================================================

  // Left without reset because a level held through reset is not an edge
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_start),
    .q     (start_seen)
  );

  always_ff @(posedge clk) begin
    start_last <= start_seen;
  end

  assign start = test_mode && start_seen && !start_last && state == STATE_IDLE;

  // ==========================================================================
  // March C- element decode
  // ==========================================================================

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign running       = state == STATE_RUN;
  assign element_down  = element == 3'd3 || element == 3'd4;
  assign element_end   = element == 3'd0 || element == ELEMENT_LAST || step;
  assign address_end   = element_down ? op_address == 9'd0 : op_address == ADDRESS_LAST;
  assign march_end     = element == ELEMENT_LAST && address_end;
  assign op_write      = element == 3'd0 || step;
  assign op_background = step ^ (element == 3'd2 || element == 3'd4);

  // The address wraps into the next element unless the direction turns
  assign address_move  = element_end && !(address_end && (element == 3'd2 || element == 3'd4));

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Closed while the sequencer sits in IDLE with no start and no phase one
  // end in flight. The broadcast registers follow the sequencer a cycle
  // later, so settle holds the gate open for that cycle.
  logic settle;
  logic sequencer_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= start || state != STATE_IDLE;
    end
  end

  clock_gate u_sequencer_gate (
    .clk       (clk),
    .enable    (start || state != STATE_IDLE || phase_one_end != 2'b00 || settle),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clock)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      wait_count    <= '0;
      phase         <= 1'b0;
      element       <= '0;
      step          <= 1'b0;
      op_address    <= '0;
      phase_one_end <= '0;
      bist_active   <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      sbuf_window   <= 1'b0;
      single_window <= 1'b0;
    end else if (state != STATE_IDLE && !test_mode) begin
      // A run stops when test_mode falls, so the port A controls stay static
      // in func mode.
      state         <= STATE_IDLE;
      bist_active   <= 1'b0;
      sbuf_window   <= 1'b0;
      single_window <= 1'b0;
    end else begin
      phase_one_end <= {phase_one_end[0], running && march_end && !phase};

      if (phase_one_end[1]) begin
        single_window <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_LEAD;
            wait_count  <= '0;
            phase       <= 1'b0;
            element     <= '0;
            step        <= 1'b0;
            op_address  <= '0;
            bist_active <= 1'b1;
            bist_done   <= 1'b0;
            bist_fail   <= 1'b0;
          end
        end

        STATE_LEAD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == LEAD_LAST) begin
            state         <= STATE_RUN;
            sbuf_window   <= 1'b1;
            single_window <= 1'b1;
          end
        end

        STATE_RUN: begin
          step <= !element_end;

          if (address_move) begin
            op_address <= element_down ? op_address - 9'd1 : op_address + 9'd1;
          end

          if (element_end && address_end) begin
            element <= element == ELEMENT_LAST ? 3'd0 : element + 3'd1;
          end

          if (march_end) begin
            phase <= 1'b1;
            if (phase) begin
              state      <= STATE_TAIL;
              wait_count <= '0;
            end
          end
        end

        STATE_TAIL: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == TAIL_SBUF) begin
            sbuf_window <= 1'b0;
          end
          if (wait_count == TAIL_LAST) begin
            state       <= STATE_IDLE;
            bist_active <= 1'b0;
            bist_done   <= 1'b1;
            bist_fail   <= |port_fail;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      address         <= '0;
      phase_one_write <= 1'b0;
      phase_one_read  <= 1'b0;
      phase_two_write <= 1'b0;
      phase_two_read  <= 1'b0;
      background      <= 1'b0;
    end else begin
      address         <= op_address;
      phase_one_write <= running && test_mode && !phase && op_write;
      phase_one_read  <= running && test_mode && !phase && !op_write;
      phase_two_write <= running && test_mode && phase && op_write;
      phase_two_read  <= running && test_mode && phase && !op_write;
      background      <= op_background;
    end
  end

endmodule
