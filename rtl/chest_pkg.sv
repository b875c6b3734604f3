// ============================================================================
// chest_pkg.sv
// Shared configuration type and pipeline constants
// ============================================================================

package chest_pkg;

  // Applied configuration, dsp_clk domain
  typedef struct packed {
    logic        enable;
    logic [6:0]  n_rb;
    logic [10:0] n_sc;
    logic        dmrs_offset;
    logic [1:0]  trs_k0;
    logic [5:0]  slots_per_frame;
    logic [13:0] dmrs_mask;
    logic [13:0] trs_mask;
    logic [15:0] dmrs_n_id;
    logic        dmrs_n_scid;
    logic [9:0]  trs_n_id;
    logic [2:0]  freq_shift;
    logic [2:0]  time_shift;
    logic [1:0]  delay_class;
    logic [10:0] k_dc;
    logic [30:0] dmrs_x1;
    logic [30:0] dmrs_x2_jump;
    logic [30:0] trs_x1;
    logic [30:0] trs_x2_jump;
  } chest_cfg_t;

  // Register defaults
  localparam logic [6:0]  DEFAULT_N_RB            = 7'd106;
  localparam logic [5:0]  DEFAULT_SLOTS_PER_FRAME = 6'd10;
  localparam logic [13:0] DEFAULT_DMRS_MASK       = 14'h0004;
  localparam logic [13:0] DEFAULT_TRS_MASK        = 14'h0110;
  localparam logic [2:0]  DEFAULT_LOOP_SHIFT      = 3'd2;
  localparam logic [10:0] DEFAULT_K_DC            = 11'd636;
  localparam logic [30:0] DEFAULT_X1              = 31'h5E485840;
  localparam logic [30:0] DEFAULT_X2_JUMP         = 31'h0099110E;

  // Positional, so that every simulator reads it
  localparam chest_cfg_t DEFAULT_CFG = {
    1'b0,                     // enable
    DEFAULT_N_RB,             // n_rb
    11'd1272,                 // n_sc
    1'b0,                     // dmrs_offset
    2'd0,                     // trs_k0
    DEFAULT_SLOTS_PER_FRAME,  // slots_per_frame
    DEFAULT_DMRS_MASK,        // dmrs_mask
    DEFAULT_TRS_MASK,         // trs_mask
    16'd0,                    // dmrs_n_id
    1'b0,                     // dmrs_n_scid
    10'd0,                    // trs_n_id
    DEFAULT_LOOP_SHIFT,       // freq_shift
    DEFAULT_LOOP_SHIFT,       // time_shift
    2'd0,                     // delay_class
    DEFAULT_K_DC,             // k_dc
    DEFAULT_X1,               // dmrs_x1
    DEFAULT_X2_JUMP,          // dmrs_x2_jump
    DEFAULT_X1,               // trs_x1
    DEFAULT_X2_JUMP           // trs_x2_jump
  };

  // Pipeline
  localparam int IDLE_CYCLES  = 64;
  localparam int UPDATE_DELAY = 64;

  function automatic int latency(input int num_taps);
    latency = 2 * num_taps + 12;
  endfunction

  // Stage after S5 at which the rotator takes a symbol's phase
  function automatic int phase_tap(input int num_taps);
    phase_tap = (2 * num_taps - 1 < 12) ? 2 * num_taps - 1 : 12;
  endfunction

endpackage
