// ----------------------------------------------------------------------------
// code_window.sv  Tap chip window, E1-C code words and fetches
// ----------------------------------------------------------------------------

module code_window
  import lualaba_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // active channel
  input  logic           swap,
  input  logic           pass_running,
  input  logic           enable,
  input  logic           code_type,
  input  logic [4:0]     code_number,
  input  logic [11:0]    chip,
  input  logic           chip_advance,
  input  logic           word_forward,
  input  logic           word_back,
  input  logic [2:0]     chip_window,
  input  logic [9:0]     ca_g1,
  input  logic [9:0]     ca_g2,
  output logic [2:0]     tap_chips,
  output logic [2:0]     chip_window_next,
  output logic [9:0]     ca_g1_next,
  output logic [9:0]     ca_g2_next,
  output logic           fetch_idle,

  // shadow channel
  input  logic           shadow_fetch,
  input  logic [4:0]     shadow_code_number,
  input  logic [5:0]     shadow_word,
  output logic           shadow_fetched,

  // code store
  output code_request_t  code_request,
  input  logic           code_request_ready,
  input  code_response_t code_response
);

  localparam int PREVIOUS = 0;
  localparam int CURRENT  = 1;
  localparam int NEXT     = 2;

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic       response_here;
  logic       active_response;
  logic       shadow_response;
  logic [5:0] word_now;
  logic [5:0] active_request_word;
  logic [5:0] request_offset;
  logic [4:0] request_near;
  logic [2:0] shadow_fill;

  assign response_here   = code_response.valid && (code_response.lane == 3'(LANE_INDEX));
  assign active_response = response_here && !code_response.tag[2];
  assign shadow_response = response_here && code_response.tag[2];

  assign word_now       = chip[11:6];
  assign request_offset = active_request_word - word_now;

  // Responded word against the current word -2 to +2
  for (genvar offset = 0; offset < 5; offset++) begin : g_request_near
    assign request_near[offset] = active_response && (request_offset == 6'(offset - 2));
  end

  for (genvar position = 0; position < 3; position++) begin : g_shadow_fill
    assign shadow_fill[position] = shadow_response && (code_response.tag[1:0] == 2'(position));
  end

  // ==========================================================================
  // Fills for each window move
  // ==========================================================================

  // An active word lands where it belongs after this cycle's move, if anywhere.
  // The move only selects among fills compared from flops, because the stream
  // valid and the update arrive late. A C/A channel never has an active word in
  // flight, so the C/A wrap from chip 1,022 to 0 needs no case.
  logic [2:0] fill_still;
  logic [2:0] fill_forward;
  logic [2:0] fill_back;

  assign fill_still   = request_near[3:1];
  assign fill_forward = request_near[4:2];
  assign fill_back    = request_near[2:0];

  // ==========================================================================
  // Active and shadow code words
  // ==========================================================================

  logic [63:0]      active_previous;
  logic [63:0]      active_current;
  logic [63:0]      active_next;
  logic [63:0]      previous_forward;
  logic [63:0]      current_forward;
  logic [63:0]      current_back;
  logic [63:0]      next_back;
  logic [63:0]      previous_input;
  logic [63:0]      current_input;
  logic [63:0]      next_input;
  logic [2:0][63:0] active_words;
  logic [2:0][63:0] shadow_words;
  logic [2:0]       active_enable;
  logic [2:0]       active_clock;
  logic [2:0]       shadow_clock;

  // Inputs for each move
  assign previous_forward = fill_forward[PREVIOUS] ? code_response.data : active_current;
  assign current_forward  = fill_forward[CURRENT] ? code_response.data : active_next;
  assign current_back     = fill_back[CURRENT] ? code_response.data : active_previous;
  assign next_back        = fill_back[NEXT] ? code_response.data : active_current;

  // With no move a word is written only by its fill
  always_comb begin
    if (swap) begin
      previous_input = shadow_words[PREVIOUS];
      current_input  = shadow_words[CURRENT];
      next_input     = shadow_words[NEXT];
    end else if (word_forward) begin
      previous_input = previous_forward;
      current_input  = current_forward;
      next_input     = code_response.data;
    end else if (word_back) begin
      previous_input = code_response.data;
      current_input  = current_back;
      next_input     = next_back;
    end else begin
      previous_input = code_response.data;
      current_input  = code_response.data;
      next_input     = code_response.data;
    end
  end

  always_comb begin
    if (swap) begin
      active_enable = 3'b111;
    end else if (word_forward) begin
      active_enable = {fill_forward[NEXT], 2'b11};
    end else if (word_back) begin
      active_enable = {2'b11, fill_back[PREVIOUS]};
    end else begin
      active_enable = fill_still;
    end
  end

  for (genvar position = 0; position < 3; position++) begin : g_word_gate
    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (active_enable[position]),
      .scan_en   (scan_en),
      .gated_clk (active_clock[position])
    );

    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_fill[position]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clock[position])
    );

    always_ff @(posedge shadow_clock[position] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_words[position] <= '0;
      end else begin
        shadow_words[position] <= code_response.data;
      end
    end
  end

  always_ff @(posedge active_clock[PREVIOUS] or negedge rst_n) begin
    if (!rst_n) begin
      active_previous <= '0;
    end else begin
      active_previous <= previous_input;
    end
  end

  always_ff @(posedge active_clock[CURRENT] or negedge rst_n) begin
    if (!rst_n) begin
      active_current <= '0;
    end else begin
      active_current <= current_input;
    end
  end

  always_ff @(posedge active_clock[NEXT] or negedge rst_n) begin
    if (!rst_n) begin
      active_next <= '0;
    end else begin
      active_next <= next_input;
    end
  end

  assign active_words = {active_next, active_current, active_previous};

  // ==========================================================================
  // Word validity
  // ==========================================================================

  logic [2:0] active_valid;
  logic [2:0] valid_still;
  logic [2:0] valid_forward;
  logic [2:0] valid_back;
  logic [2:0] valid_moved;
  logic [2:0] shadow_received;

  assign valid_still   = active_valid | fill_still;
  assign valid_forward = {1'b0, active_valid[NEXT], active_valid[CURRENT]} | fill_forward;
  assign valid_back    = {active_valid[CURRENT], active_valid[PREVIOUS], 1'b0} | fill_back;

  always_comb begin
    if (word_forward) begin
      valid_moved = valid_forward;
    end else if (word_back) begin
      valid_moved = valid_back;
    end else begin
      valid_moved = valid_still;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid    <= '0;
      shadow_received <= '0;
    end else if (swap) begin
      active_valid    <= {3{shadow_fetched}};
      shadow_received <= '0;
    end else begin
      active_valid <= valid_moved;
      if (shadow_fetch) begin
        shadow_received <= '0;
      end else begin
        shadow_received <= shadow_received | shadow_fill;
      end
    end
  end

  assign shadow_fetched = &shadow_received;

  // ==========================================================================
  // Request port
  // ==========================================================================

  logic       active_busy;
  logic       active_need;
  logic [1:0] active_position;
  logic [2:0] shadow_pending;
  logic [4:0] shadow_number;
  logic [5:0] shadow_base;
  logic [1:0] shadow_position;
  logic       request_free;

  assign active_need = pass_running && enable && code_type && !(&active_valid) && !active_busy;

  always_comb begin
    if (!active_valid[CURRENT]) begin
      active_position = 2'(CURRENT);
    end else if (!active_valid[NEXT]) begin
      active_position = 2'(NEXT);
    end else begin
      active_position = 2'(PREVIOUS);
    end
  end

  always_comb begin
    if (shadow_pending[PREVIOUS]) begin
      shadow_position = 2'(PREVIOUS);
    end else if (shadow_pending[CURRENT]) begin
      shadow_position = 2'(CURRENT);
    end else begin
      shadow_position = 2'(NEXT);
    end
  end

  assign request_free = !code_request.valid || code_request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_request        <= '0;
      active_busy         <= 1'b0;
      active_request_word <= '0;
      shadow_pending      <= '0;
      shadow_number       <= '0;
      shadow_base         <= '0;
    end else begin
      if (active_response) begin
        active_busy <= 1'b0;
      end

      if (shadow_fetch) begin
        shadow_pending <= 3'b111;
        shadow_number  <= shadow_code_number;
        shadow_base    <= shadow_word;
      end

      // Active window first, so a word change never waits behind a load
      if (request_free) begin
        if (active_need) begin
          code_request.valid       <= 1'b1;
          code_request.code_number <= code_number;
          code_request.word        <= word_now + 6'(active_position) - 6'd1;
          code_request.tag         <= {1'b0, active_position};
          active_busy              <= 1'b1;
          active_request_word      <= word_now + 6'(active_position) - 6'd1;
        end else if (|shadow_pending && !shadow_fetch) begin
          code_request.valid       <= 1'b1;
          code_request.code_number <= shadow_number;
          code_request.word        <= shadow_base + 6'(shadow_position) - 6'd1;
          code_request.tag         <= {1'b1, shadow_position};
          shadow_pending[shadow_position] <= 1'b0;
        end else begin
          code_request.valid <= 1'b0;
        end
      end
    end
  end

  assign fetch_idle = !active_busy && !(code_request.valid && !code_request.tag[2]);

  // ==========================================================================
  // Tap chips n-1, n and n+1
  // ==========================================================================

  logic [5:0]  bit_index;
  logic [63:0] words_up;
  logic [63:0] words_down;
  logic        last_word;
  logic        e1c_minus;
  logic        e1c_chip;
  logic        e1c_plus;

  assign bit_index = chip[5:0];
  assign last_word = word_now == 6'd63;

  // Word 63 holds 60 chips, so chip 4,091 is followed by bit 0 of word 0
  assign words_up   = {active_words[NEXT][0], active_words[CURRENT][63:1]};
  assign words_down = {active_words[CURRENT][62:0],
                       (word_now == 6'd0) ? active_words[PREVIOUS][59] : active_words[PREVIOUS][63]};

  assign e1c_chip  = active_words[CURRENT][bit_index];
  assign e1c_minus = words_down[bit_index];
  assign e1c_plus  = (last_word && bit_index == 6'd59) ? active_words[NEXT][0] : words_up[bit_index];

  assign tap_chips = code_type ? {e1c_plus, e1c_chip, e1c_minus} : chip_window;

  // ==========================================================================
  // C/A window step
  // ==========================================================================

  logic       generator_chip;
  logic [9:0] generator_g1;
  logic [9:0] generator_g2;
  logic       ca_step;

  ca_gen u_ca_gen (
    .code_number (code_number),
    .g1          (ca_g1),
    .g2          (ca_g2),
    .chip        (generator_chip),
    .g1_next     (generator_g1),
    .g2_next     (generator_g2)
  );

  assign ca_step          = chip_advance && !code_type;
  assign chip_window_next = ca_step ? {generator_chip, chip_window[2:1]} : chip_window;
  assign ca_g1_next       = ca_step ? generator_g1 : ca_g1;
  assign ca_g2_next       = ca_step ? generator_g2 : ca_g2;

endmodule
