// ============================================================================
// pilot_window.sv
// Pilot lookahead line, window select and kernel address
// ============================================================================

module pilot_window
  import chest_pkg::*;
#(
  parameter int NUM_TAPS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  chest_cfg_t                cfg,

  // S5 pilot stream
  input  logic                      s5_beat,
  input  logic [10:0]               s5_subcarrier,
  input  logic [19:0]               s5_tuser,
  input  logic                      s5_tlast,
  input  logic                      s5_error,
  input  logic                      s5_empty,
  input  logic                      s5_dmrs,
  input  logic                      s5_trs,
  input  logic                      s5_symbol_start,
  input  logic                      s5_pilot_strobe,
  input  logic [31:0]               s5_pilot,
  input  logic                      s5_damage_event,

  // Kernel read at S20
  output logic                      kernel_read,
  output logic [7:0]                kernel_address,

  // Phase accumulator input at S17
  output logic                      s17_beat,
  output logic                      s17_symbol_start,

  // Window and beat at S21
  output logic [NUM_TAPS-1:0][31:0] s21_window,
  output logic                      s21_beat,
  output logic [19:0]               s21_tuser,
  output logic                      s21_tlast,
  output logic                      s21_error,
  output logic                      s21_invalid,
  output logic                      s21_dmrs,
  output logic                      s21_trs
);

  // Stage n of this unit is S(5+n): S6 .. S20 look ahead, S21 holds the window
  localparam int LOOKAHEAD    = 2 * NUM_TAPS - 1;
  localparam int WINDOW_STAGE = LOOKAHEAD + 1;

  // The rotator samples the symbol phase when the first beat is here (S17),
  // 13 cycles after the tracking loop saw the start. At 6 taps a following
  // symbol may start 11 cycles later and leave this one valid, so the tap
  // moves up to S16.
  localparam int PHASE_STAGE  = phase_tap(NUM_TAPS);
  localparam int HALF_WINDOW  = NUM_TAPS / 2 - 1;
  localparam int UPPER_SPAN   = 2 * HALF_WINDOW + 2;

  // A window ends at most LOOKAHEAD pilots behind the newest one
  localparam int LINE_LENGTH  = LOOKAHEAD + NUM_TAPS - 1;
  localparam int OFFSET_WIDTH = (LOOKAHEAD < 16) ? 4 : 5;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic [WINDOW_STAGE:1] stage_beat;
  logic                  pilot_shift;
  logic                  gated_clk;
  logic                  line_clk;

  assign pilot_shift = s5_beat & s5_pilot_strobe;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst | s5_beat | (|stage_beat)),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  clock_gate u_line_clock_gate (
    .clk     (clk),
    .enable  (rst | pilot_shift),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------

  logic [WINDOW_STAGE:1][19:0] stage_tuser;
  logic [WINDOW_STAGE:1]       stage_tlast;
  logic [WINDOW_STAGE:1]       stage_error;
  logic [WINDOW_STAGE:1]       stage_invalid;
  logic [WINDOW_STAGE:1]       stage_dmrs;
  logic [WINDOW_STAGE:1]       stage_trs;
  logic [PHASE_STAGE:1]        stage_symbol_start;
  logic                        late_damage;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_beat <= '0;
    end else begin
      stage_beat <= {stage_beat[WINDOW_STAGE-1:1], s5_beat};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_tuser        <= {stage_tuser[WINDOW_STAGE-1:1], s5_tuser};
    stage_tlast        <= {stage_tlast[WINDOW_STAGE-1:1], s5_tlast};
    stage_error        <= {stage_error[WINDOW_STAGE-1:1], s5_error};
    stage_dmrs         <= {stage_dmrs[WINDOW_STAGE-1:1], s5_dmrs};
    stage_trs          <= {stage_trs[WINDOW_STAGE-1:1], s5_trs};
    stage_symbol_start <= {stage_symbol_start[PHASE_STAGE-1:1], s5_symbol_start};

    stage_invalid[1]            <= s5_error | s5_empty;
    stage_invalid[LOOKAHEAD:2]  <= stage_invalid[LOOKAHEAD-1:1];
    stage_invalid[WINDOW_STAGE] <= stage_invalid[LOOKAHEAD] | late_damage;
  end

  assign s17_beat         = stage_beat[PHASE_STAGE];
  assign s17_symbol_start = stage_symbol_start[PHASE_STAGE];

  assign s21_beat    = stage_beat[WINDOW_STAGE];
  assign s21_tuser   = stage_tuser[WINDOW_STAGE];
  assign s21_tlast   = stage_tlast[WINDOW_STAGE];
  assign s21_error   = stage_error[WINDOW_STAGE];
  assign s21_invalid = stage_invalid[WINDOW_STAGE];
  assign s21_dmrs    = stage_dmrs[WINDOW_STAGE];
  assign s21_trs     = stage_trs[WINDOW_STAGE];

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  // Pilots are numbered modulo 32 in arrival order. A beat carries the
  // number of the last pilot of its window, so the window is found by its
  // distance from the newest pilot whatever the symbol boundaries and gaps.
  logic [4:0]                  pilot_count;
  logic [4:0]                  anchor;
  logic [10:0]                 upper_threshold;
  logic [10:0]                 subcarrier;
  logic [4:0]                  offset_subcarrier;
  logic [4:0]                  upper_distance;
  logic                        lower_edge;
  logic                        upper_edge;
  logic signed [4:0]           half_distance;
  logic                        odd;
  logic [4:0]                  anchor_held;
  logic [LOOKAHEAD:3][4:0]     stage_position;
  logic [LOOKAHEAD-1:3][4:0]   stage_last_pilot;
  logic [OFFSET_WIDTH-1:0]     window_offset;

  // Pilot count
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pilot_count <= '0;
    end else if (pilot_shift) begin
      pilot_count <= pilot_count + 5'd1;
    end
  end

  // Subcarrier, and number of the latest pilot at or below it plus one (S6)
  always_ff @(posedge gated_clk) begin
    subcarrier <= s5_subcarrier;
    anchor     <= pilot_count + 5'(pilot_shift);
  end

  // First subcarrier of the upper edge. The register follows the applied
  // configuration and is read from S6 on, one edge after the clock restarts.
  always_ff @(posedge gated_clk) begin
    upper_threshold <= cfg.n_sc - 11'(2 * NUM_TAPS - UPPER_SPAN) + 11'(cfg.dmrs_offset);
  end

  // Distance d = c - w from the window start (S7)
  assign offset_subcarrier = subcarrier[4:0] - 5'(cfg.dmrs_offset);
  assign upper_distance    = subcarrier[4:0] - upper_threshold[4:0] + 5'(UPPER_SPAN);
  assign lower_edge        = subcarrier < 11'(2 * HALF_WINDOW) + 11'(cfg.dmrs_offset);
  assign upper_edge        = subcarrier >= upper_threshold;

  always_ff @(posedge gated_clk) begin
    if (lower_edge) begin
      half_distance <= signed'(offset_subcarrier) >>> 1;
    end else if (upper_edge) begin
      half_distance <= signed'(upper_distance >> 1);
    end else begin
      half_distance <= 5'(HALF_WINDOW);
    end
    odd         <= offset_subcarrier[0];
    anchor_held <= anchor;
  end

  // Kernel position and last window pilot (S8)
  always_ff @(posedge gated_clk) begin
    stage_position[3]   <= {half_distance[3:0], odd} + 5'd1;
    stage_last_pilot[3] <= anchor_held + 5'(NUM_TAPS - 2) - half_distance;
  end

  always_ff @(posedge gated_clk) begin
    stage_position[LOOKAHEAD:4]     <= stage_position[LOOKAHEAD-1:3];
    stage_last_pilot[LOOKAHEAD-1:4] <= stage_last_pilot[LOOKAHEAD-2:3];
  end

  // Distance of the window from the newest pilot (S20)
  always_ff @(posedge gated_clk) begin
    window_offset <= OFFSET_WIDTH'(pilot_count + 5'(pilot_shift) - stage_last_pilot[LOOKAHEAD-1]);
  end

  assign kernel_read    = stage_beat[LOOKAHEAD];
  assign kernel_address = {cfg.delay_class, 1'b0, stage_position[LOOKAHEAD]};

  // --------------------------------------------------------------------------
  // Pilot line and window select
  // --------------------------------------------------------------------------

  logic [LINE_LENGTH-1:0][31:0] pilot_line;
  logic [LINE_LENGTH:0][31:0]   line_with_head;
  logic [NUM_TAPS-1:0][31:0]    newest_first;

  always_ff @(posedge line_clk) begin
    pilot_line <= {pilot_line[LINE_LENGTH-2:0], s5_pilot};
  end

  // The S5 pilot heads the line, as the edge window of subcarrier 0 ends on it
  assign line_with_head = {pilot_line, s5_pilot};
  assign newest_first   = line_with_head >> (32 * window_offset);

  always_ff @(posedge gated_clk) begin
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      s21_window[tap] <= newest_first[NUM_TAPS - 1 - tap];
    end
  end

  // --------------------------------------------------------------------------
  // Damage window
  // --------------------------------------------------------------------------

  // A beat at S20 is invalid if its symbol is damaged after the beat and at or
  // before its last window pilot, that is at an age of POS to LOOKAHEAD - 1
  // cycles behind S5.
  logic [LOOKAHEAD-1:1] damage_history;
  logic [LOOKAHEAD-1:0] damage_recent;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      damage_history <= '0;
    end else begin
      damage_history <= damage_recent[LOOKAHEAD-2:0];
    end
  end

  assign damage_recent = {damage_history, s5_damage_event};

  always_comb begin
    late_damage = 1'b0;
    for (int age = 0; age < LOOKAHEAD; age++) begin
      if (age >= int'(stage_position[LOOKAHEAD]) && damage_recent[age]) begin
        late_damage = 1'b1;
      end
    end
  end

endmodule
