// ============================================================================
// re_input.sv
// Input port registers, symbol tracking and protocol checks
// ============================================================================

module re_input
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  chest_cfg_t  cfg,
  input  logic        apply_request,
  input  logic        apply_disables,

  input  logic        s_axis_re_tvalid,
  output logic        s_axis_re_tready,
  input  logic [31:0] s_axis_re_tdata,
  input  logic [19:0] s_axis_re_tuser,
  input  logic        s_axis_re_tlast,

  output logic        idle,
  output logic        apply_hold,
  output logic        error_event,

  output logic        s1_beat,
  output logic [19:0] s1_tuser,
  output logic        s1_symbol_start,
  output logic        s1_in_symbol,
  output logic        s1_symbol_dmrs,
  output logic        s1_end_ok,

  output logic        s2_beat,
  output logic [31:0] s2_tdata,
  output logic [19:0] s2_tuser,
  output logic        s2_tlast,
  output logic        s2_error,
  output logic        s2_beat_dmrs,
  output logic        s2_beat_trs,
  output logic        s2_symbol_start,
  output logic        s2_in_symbol,
  output logic        s2_symbol_dmrs,
  output logic        s2_symbol_trs,
  output logic        s2_end_ok,
  output logic        s2_damage_event
);

  localparam logic [6:0] QUIET_LIMIT = 7'(IDLE_CYCLES);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       accept;
  logic [6:0] quiet_cycles;
  logic       quiet;
  logic       near_quiet;
  logic       hold_start;

  assign accept     = s_axis_re_tvalid & s_axis_re_tready;
  assign quiet      = (quiet_cycles == QUIET_LIMIT);
  assign near_quiet = (quiet_cycles == QUIET_LIMIT - 7'd1);
  assign idle       = quiet;

  // An apply is taken behind a hold: the hold starts at an edge that accepts
  // no beat, from the 64th edge after the last accepted beat on, and the
  // apply is taken at the next edge, when the block is idle. A beat accepted
  // at the 64th edge or later is the first of a symbol, which then runs whole
  // under the old configuration and restarts the quiet count. For an apply
  // that clears ENABLE, tready is low at the two edges after the hold's
  // start, so no beat meets its take or follows it.
  assign hold_start = apply_request & (quiet | near_quiet) & !accept & !apply_hold;

  // Every state change follows a beat within the quiet count, or an apply
  // request
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (accept | !quiet | (s_axis_re_tready != cfg.enable) | apply_request | apply_hold | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      apply_hold <= 1'b0;
    end else begin
      apply_hold <= hold_start;
    end
  end

  // --------------------------------------------------------------------------
  // S1 port registers
  // --------------------------------------------------------------------------

  logic [31:0] s1_tdata;
  logic        s1_tlast;

  // The one asynchronous clear besides the synchronizers: no beat is taken
  // from the cycle in which the synchronized reset asserts. For an apply that
  // clears ENABLE, tready is low at the two edges after the hold's start and
  // then follows the applied ENABLE, which is 0.
  always_ff @(posedge gclk or posedge rst) begin
    if (rst) begin
      s_axis_re_tready <= 1'b0;
    end else begin
      s_axis_re_tready <= cfg.enable & !(apply_disables & (hold_start | apply_hold));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_beat <= 1'b0;
    end else begin
      s1_beat <= accept;
    end
  end

  always_ff @(posedge gclk) begin
    s1_tdata <= s_axis_re_tdata;
    s1_tuser <= s_axis_re_tuser;
    s1_tlast <= s_axis_re_tlast;
  end

  // Quiet cycles since the last beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      quiet_cycles <= '0;
    end else if (accept) begin
      quiet_cycles <= '0;
    end else if (!quiet) begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // S2 classification
  // --------------------------------------------------------------------------

  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic [10:0] subcarrier;
  logic [11:0] next_subcarrier;
  logic        last_place;
  logic [15:0] dmrs_mask_wide;
  logic [15:0] trs_mask_wide;
  logic        beat_dmrs;
  logic        beat_trs;

  assign slot            = s1_tuser[19:15];
  assign symbol          = s1_tuser[14:11];
  assign subcarrier      = s1_tuser[10:0];
  assign next_subcarrier = {1'b0, subcarrier} + 12'd1;
  assign last_place      = (next_subcarrier == {1'b0, cfg.n_sc});

  // Symbol type from the beat's own symbol field
  assign dmrs_mask_wide = {2'b00, cfg.dmrs_mask};
  assign trs_mask_wide  = {2'b00, cfg.trs_mask};
  assign beat_dmrs      = dmrs_mask_wide[symbol];
  assign beat_trs       = trs_mask_wide[symbol] & !beat_dmrs;

  // Symbol state
  logic        in_progress;
  logic        damaged;
  logic        outside_run;
  logic        symbol_dmrs;
  logic        symbol_trs;
  logic [10:0] expected_subcarrier;
  logic [4:0]  symbol_slot;
  logic [3:0]  symbol_index;

  // Beat kinds
  logic start;
  logic continuing;
  logic outside;
  logic gap;

  assign start      = s1_beat & (subcarrier == 11'd0);
  assign continuing = s1_beat & !start & in_progress;
  assign outside    = s1_beat & !start & !in_progress;
  assign gap        = !s1_beat & in_progress;

  // Protocol checks
  logic start_fault;
  logic beat_fault;
  logic symbol_end;

  assign start_fault = (symbol >= 4'd14) | s1_tlast;
  assign beat_fault  = (s1_tlast != last_place)
                     | (subcarrier != expected_subcarrier)
                     | (slot != symbol_slot)
                     | (symbol != symbol_index);
  assign symbol_end  = continuing & last_place;

  // Damage events
  logic interrupt_event;
  logic fault_event;
  logic start_event;
  logic damage_event;
  logic run_event;
  logic next_damaged;
  logic beat_error;

  assign interrupt_event = start & in_progress & !damaged;
  assign fault_event     = ((continuing & beat_fault) | gap) & !damaged;
  assign start_event     = start & start_fault;
  assign damage_event    = interrupt_event | fault_event | start_event;
  assign run_event       = outside & !outside_run;

  assign next_damaged = start ? start_fault : (damaged | fault_event);
  assign beat_error   = outside | (s1_beat & next_damaged);

  // Symbol state registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      in_progress <= 1'b0;
      damaged     <= 1'b0;
      outside_run <= 1'b0;
      symbol_dmrs <= 1'b0;
      symbol_trs  <= 1'b0;
    end else begin
      in_progress <= start | (in_progress & !symbol_end);
      damaged     <= next_damaged;
      outside_run <= !start & (outside_run | outside);
      if (start) begin
        symbol_dmrs <= beat_dmrs;
        symbol_trs  <= beat_trs;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_beat) begin
      expected_subcarrier <= next_subcarrier[10:0];
    end
    if (start) begin
      symbol_slot  <= slot;
      symbol_index <= symbol;
    end
  end

  // --------------------------------------------------------------------------
  // Error events for the status count
  // --------------------------------------------------------------------------

  // A subcarrier-0 beat with a bad symbol field that interrupts a clean
  // symbol damages two symbols at once; the second pulse follows a cycle
  // later. At most one pulse can be waiting.
  logic event_pending;
  logic any_event;

  assign any_event = damage_event | run_event;

  always_ff @(posedge gclk) begin
    if (rst) begin
      error_event   <= 1'b0;
      event_pending <= 1'b0;
    end else begin
      error_event   <= any_event | event_pending;
      event_pending <= (interrupt_event & start_event) | (any_event & event_pending);
    end
  end

  // --------------------------------------------------------------------------
  // S2 registers
  // --------------------------------------------------------------------------

  logic in_symbol;
  logic type_dmrs;
  logic type_trs;
  logic end_ok;

  assign in_symbol = start | continuing;
  assign type_dmrs = start ? beat_dmrs : (continuing & symbol_dmrs);
  assign type_trs  = start ? beat_trs : (continuing & symbol_trs);
  assign end_ok    = symbol_end & !next_damaged;

  // Classification of the S1 beat, for the buffer decisions
  assign s1_symbol_start = start;
  assign s1_in_symbol    = in_symbol;
  assign s1_symbol_dmrs  = type_dmrs;
  assign s1_end_ok       = end_ok;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_beat         <= 1'b0;
      s2_error        <= 1'b0;
      s2_beat_dmrs    <= 1'b0;
      s2_beat_trs     <= 1'b0;
      s2_symbol_start <= 1'b0;
      s2_in_symbol    <= 1'b0;
      s2_symbol_dmrs  <= 1'b0;
      s2_symbol_trs   <= 1'b0;
      s2_end_ok       <= 1'b0;
      s2_damage_event <= 1'b0;
    end else begin
      s2_beat         <= s1_beat;
      s2_error        <= beat_error;
      s2_beat_dmrs    <= s1_beat & beat_dmrs;
      s2_beat_trs     <= s1_beat & beat_trs;
      s2_symbol_start <= start;
      s2_in_symbol    <= in_symbol;
      s2_symbol_dmrs  <= type_dmrs;
      s2_symbol_trs   <= type_trs;
      s2_end_ok       <= end_ok;
      s2_damage_event <= damage_event;
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_beat) begin
      s2_tdata <= s1_tdata;
      s2_tuser <= s1_tuser;
      s2_tlast <= s1_tlast;
    end
  end

endmodule
