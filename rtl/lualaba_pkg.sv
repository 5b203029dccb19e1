// ----------------------------------------------------------------------------
// lualaba_pkg.sv  Shared constants and records between units
// ----------------------------------------------------------------------------

package lualaba_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS          = 10;
  localparam int QUADS_PER_PASS = 1024;
  localparam int ACC_WIDTH      = 24;
  localparam int TAPS           = 5;
  localparam int ACCUMULATORS   = 2 * TAPS;
  localparam int CA_LENGTH      = 1023;
  localparam int E1C_LENGTH     = 4092;
  localparam int SLOT_STRIDE    = 24;

  // state memory words within a slot record
  localparam int WORD_CONTEXT   = 0;
  localparam int CONTEXT_WORDS  = 10;
  localparam int WORD_MEAS0     = 10;
  localparam int WORD_MEAS1     = 14;
  localparam int MEAS_WORDS     = 4;
  localparam int WORD_STAGING   = 18;
  localparam int STAGING_WORDS  = 3;

  // discriminator timing, in core cycles
  localparam int EPOCH_READY_DELAY = 5;
  localparam int GRANT_SPACING     = 9;
  localparam int GRANT_TO_EFFECT   = 13;

  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h0800_0000;
  localparam logic [21:0] CARRIER_AID       = 22'd2788940;

  // request kinds
  localparam logic [1:0] KIND_START  = 2'd1;
  localparam logic [1:0] KIND_RETUNE = 2'd2;
  localparam logic [1:0] KIND_STOP   = 2'd3;

  // accumulator order
  localparam int ACC_VE_I = 0;
  localparam int ACC_VE_Q = 1;
  localparam int ACC_E_I  = 2;
  localparam int ACC_E_Q  = 3;
  localparam int ACC_P_I  = 4;
  localparam int ACC_P_Q  = 5;
  localparam int ACC_L_I  = 6;
  localparam int ACC_L_Q  = 7;
  localparam int ACC_VL_I = 8;
  localparam int ACC_VL_Q = 9;

  // ==========================================================================
  // Channel context, as held in the active and shadow sets
  // ==========================================================================

  typedef struct packed {
    logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc;
    logic [5:0]  bj_counter;
    logic [4:0]  bj_threshold;
    logic        bj_enable;
    logic [3:0]  half_spacing;
    logic [4:0]  code_number;
    logic        code_type;
    logic        enable;
    logic [2:0]  chip_window;
    logic [9:0]  ca_g2;
    logic [9:0]  ca_g1;
    logic [31:0] carrier_cycles;
    logic [31:0] epoch_count;
    logic [31:0] code_state;
    logic [31:0] freq_state;
    logic [31:0] code_rate;
    logic        borrow;
    logic [11:0] code_chip;
    logic [31:0] code_frac;
    logic [31:0] carrier_rate;
    logic [31:0] carrier_phase;
  } context_t;

  // ==========================================================================
  // Sample stream and pass control
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [9:0]  quad;
    logic [15:0] samples;
  } stream_t;

  typedef struct packed {
    logic        start;
    logic [3:0]  slot;
    logic [15:0] block;
    logic        inst_valid;
    logic [11:0] inst_index;
    logic        inst_set;
  } pass_t;

  // ==========================================================================
  // Epoch loop
  // ==========================================================================

  typedef struct packed {
    logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc;
    logic [31:0] freq_state;
    logic [31:0] code_state;
    logic        code_type;
    logic        bj_enable;
    logic [4:0]  bj_threshold;
    logic [5:0]  bj_counter;
  } epoch_t;

  typedef struct packed {
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [31:0] freq_state;
    logic [31:0] code_state;
    logic [5:0]  bj_counter;
    logic        jump_valid;
    logic        jump_back;
    logic        alone;
  } update_t;

  typedef struct packed {
    logic [15:0] carr_k1;
    logic [15:0] carr_k2;
    logic [15:0] code_k1;
    logic [15:0] code_k2;
    logic [3:0]  disc_shift;
  } gains_t;

  // ==========================================================================
  // Code store
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [4:0] code_number;
    logic [5:0] word;
    logic [2:0] tag;
  } code_request_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  lane;
    logic [2:0]  tag;
    logic [63:0] data;
  } code_response_t;

  // ==========================================================================
  // Host access from the register file to memories
  // ==========================================================================

  typedef struct packed {
    logic [63:0] rates;
    logic [63:0] phase;
    logic [63:0] control;
  } staging_t;

endpackage
