// ============================================================================
// track_loop.sv
// Tracking angles, loop filters and symbol phase
// ============================================================================

module track_loop
  import chest_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  chest_cfg_t         cfg,

  input  logic               s4_symbol_start,
  input  logic [4:0]         s4_slot,
  input  logic [3:0]         s4_symbol,
  input  logic               s4_dmrs_replace,
  input  logic               s4_dmrs_average,
  input  logic               s4_symbol_end_ok,

  input  logic               corr_valid,
  input  logic signed [33:0] corr_time_re,
  input  logic signed [33:0] corr_time_im,
  input  logic               corr_pair,
  input  logic signed [33:0] corr_freq_re,
  input  logic signed [33:0] corr_freq_im,
  input  logic [3:0]         corr_span,

  // Valid 7 cycles after s4_symbol_start, held until the next start
  output logic [23:0]        sym_theta0,
  output logic [23:0]        sym_dslope,

  output logic [23:0]        freq_step,
  output logic [23:0]        time_drift,
  output logic               update_event
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // round(atan(2^-i) / (2 pi) * 2^24), i = 0..19
  function automatic logic [23:0] angle(input logic [4:0] iteration);
    case (iteration)
      5'd0:    angle = 24'd2097152;
      5'd1:    angle = 24'd1238021;
      5'd2:    angle = 24'd654136;
      5'd3:    angle = 24'd332050;
      5'd4:    angle = 24'd166669;
      5'd5:    angle = 24'd83416;
      5'd6:    angle = 24'd41718;
      5'd7:    angle = 24'd20860;
      5'd8:    angle = 24'd10430;
      5'd9:    angle = 24'd5215;
      5'd10:   angle = 24'd2608;
      5'd11:   angle = 24'd1304;
      5'd12:   angle = 24'd652;
      5'd13:   angle = 24'd326;
      5'd14:   angle = 24'd163;
      5'd15:   angle = 24'd81;
      5'd16:   angle = 24'd41;
      5'd17:   angle = 24'd20;
      5'd18:   angle = 24'd10;
      5'd19:   angle = 24'd5;
      default: angle = 24'd0;
    endcase
  endfunction

  localparam logic [23:0] HALF_TURN = 24'h800000;
  localparam logic [6:0]  AGE_DUE   = 7'(UPDATE_DELAY);

  // round(65536 / span), span 1..13
  function automatic logic [16:0] reciprocal(input logic [3:0] span);
    case (span)
      4'd1:    reciprocal = 17'd65536;
      4'd2:    reciprocal = 17'd32768;
      4'd3:    reciprocal = 17'd21845;
      4'd4:    reciprocal = 17'd16384;
      4'd5:    reciprocal = 17'd13107;
      4'd6:    reciprocal = 17'd10923;
      4'd7:    reciprocal = 17'd9362;
      4'd8:    reciprocal = 17'd8192;
      4'd9:    reciprocal = 17'd7282;
      4'd10:   reciprocal = 17'd6554;
      4'd11:   reciprocal = 17'd5958;
      4'd12:   reciprocal = 17'd5461;
      4'd13:   reciprocal = 17'd5041;
      default: reciprocal = 17'd0;
    endcase
  endfunction

  // Radix-4 Booth digit of bits {2i+1, 2i, 2i-1}: {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2] & !(bits[1] & bits[0]);
    booth_digit[1] = (bits == 3'b011) | (bits == 3'b100);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // Digit times multiplicand, inverted when negative, modulo 2^24. The +1 of
  // a negative row is added separately.
  function automatic logic [23:0] booth_row(input logic [23:0] multiplicand, input logic [2:0] digit);
    logic [23:0] magnitude;
    magnitude = ({24{digit[0]}} & multiplicand) | ({24{digit[1]}} & {multiplicand[22:0], 1'b0});
    booth_row = magnitude ^ {24{digit[2]}};
  endfunction

  // Three rows to a sum row and a carry row, modulo 2^24
  function automatic logic [1:0][23:0] compress(input logic [23:0] first, input logic [23:0] second,
                                                input logic [23:0] third);
    logic [23:0] majority;
    majority    = (first & second) | (first & third) | (second & third);
    compress[0] = first ^ second ^ third;
    compress[1] = {majority[22:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  logic       stage5_valid;
  logic       stage6_valid;
  logic       cordic_run;
  logic [1:0] measure_run;
  logic [1:0] measure_done;
  logic       error_ready;
  logic       step_ready;
  logic [6:0] end_age;
  logic       age_due;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s4_symbol_start | s4_symbol_end_ok | corr_valid
              | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid
              | cordic_run | (|measure_run) | (|measure_done) | error_ready | step_ready
              | update_event | !age_due | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Commit tracking
  // --------------------------------------------------------------------------

  // An update is due at a start that is the second or later after its
  // symbol's start and at least 64 cycles after its symbol's last beat.
  // Both are counted from the latest symbol end, which is the producing
  // symbol's until a later symbol ends; any start after a later end is due.
  logic        start_after_end;
  logic        new_pending;
  logic        new_later_end;
  logic        new_due;
  logic        old_pending;
  logic [23:0] old_freq;
  logic [23:0] old_drift;
  logic        create;
  logic        shift_old;
  logic        commit_new;
  logic        commit_old;
  logic [23:0] freq_filter;
  logic [23:0] drift_filter;

  assign age_due    = (end_age == AGE_DUE);
  assign new_due    = new_pending & (new_later_end | (start_after_end & age_due));
  assign create     = corr_valid & corr_pair;
  assign commit_new = s4_symbol_start & new_due;
  assign shift_old  = create & new_pending & !commit_new;

  // An older update has seen a later symbol end, so it is due at the next
  // start. A third pending update cannot occur, because a symbol lasts at
  // least 72 cycles.
  assign commit_old = s4_symbol_start & old_pending & !new_due;

  always_ff @(posedge gclk) begin
    if (rst) begin
      end_age         <= AGE_DUE;
      start_after_end <= 1'b0;
      new_pending     <= 1'b0;
      new_later_end   <= 1'b0;
      old_pending     <= 1'b0;
    end else begin
      if (s4_symbol_end_ok) begin
        end_age <= 7'd1;
      end else if (!age_due) begin
        end_age <= end_age + 7'd1;
      end

      if (s4_symbol_end_ok) begin
        start_after_end <= 1'b0;
      end else if (s4_symbol_start) begin
        start_after_end <= 1'b1;
      end

      if (create) begin
        new_pending <= 1'b1;
      end else if (commit_new) begin
        new_pending <= 1'b0;
      end

      if (create) begin
        new_later_end <= 1'b0;
      end else if (s4_symbol_end_ok) begin
        new_later_end <= 1'b1;
      end

      if (shift_old) begin
        old_pending <= 1'b1;
      end else if (s4_symbol_start) begin
        old_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (shift_old) begin
      old_freq  <= freq_filter;
      old_drift <= drift_filter;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: commit and symbol distance
  // --------------------------------------------------------------------------

  logic [8:0]  stage1_absolute;
  logic        stage1_replace;
  logic        stage1_average;
  logic        stage1_commit_new;
  logic        stage1_commit_old;
  logic [8:0]  last_absolute;
  logic        last_known;
  logic [8:0]  frame_symbols;
  logic [9:0]  raw_distance;
  logic [9:0]  distance;
  logic [10:0] distance_bits;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= s4_symbol_start;
    end
  end

  always_ff @(posedge gclk) begin
    stage1_absolute   <= {s4_slot, 3'b000} + {1'b0, s4_slot, 2'b00}
                       + {2'b00, s4_slot, 1'b0} + {5'd0, s4_symbol};
    stage1_replace    <= s4_dmrs_replace;
    stage1_average    <= s4_dmrs_average;
    stage1_commit_new <= commit_new;
    stage1_commit_old <= commit_old;
  end

  assign frame_symbols = {cfg.slots_per_frame, 3'b000} + {1'b0, cfg.slots_per_frame, 2'b00}
                       + {2'b00, cfg.slots_per_frame, 1'b0};
  assign raw_distance  = {1'b0, stage1_absolute} - {1'b0, last_absolute};
  assign distance      = raw_distance[9] ? (raw_distance + {1'b0, frame_symbols}) : raw_distance;
  assign distance_bits = (stage1_replace | stage1_average | !last_known) ? 11'd0 : {distance, 1'b0};

  always_ff @(posedge gclk) begin
    if (rst) begin
      freq_step  <= '0;
      time_drift <= '0;
      last_known <= 1'b0;
    end else if (stage1_valid) begin
      if (stage1_commit_new) begin
        freq_step  <= freq_filter;
        time_drift <= drift_filter;
      end else if (stage1_commit_old) begin
        freq_step  <= old_freq;
        time_drift <= old_drift;
      end
      last_known <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage1_valid) begin
      last_absolute <= stage1_absolute;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: distance digits
  // --------------------------------------------------------------------------

  // The signed distance (0 for a DMRS symbol or an unknown last symbol) as
  // five radix-4 Booth digits
  logic [4:0][2:0] stage2_digit;
  logic            stage2_keep;
  logic            stage2_average;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int digit = 0; digit < 5; digit++) begin
      stage2_digit[digit] <= booth_digit(distance_bits[2 * digit +: 3]);
    end
    stage2_keep    <= !(stage1_replace | stage1_average);
    stage2_average <= stage1_average;
  end

  // --------------------------------------------------------------------------
  // Stage 3: phase and slope steps, carry-save
  // --------------------------------------------------------------------------

  // g x dn for lane 0 and f x dn for lane 1, modulo 2^24, reduced to a sum
  // row and a carry row. The +1 of negative digit i sits in the free low
  // bits of row i + 1, and that of digit 4 in a row of its own. An averaging
  // DMRS symbol takes the half step, rounded away from zero on ties, with
  // the rounding bit as the carry row.
  logic [1:0][23:0] stage3_step_sum;
  logic [1:0][23:0] stage3_step_carry;
  logic             stage3_keep;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_step
    logic [23:0]      multiplicand;
    logic [5:0][23:0] rows;
    logic [1:0][23:0] first_low;
    logic [1:0][23:0] first_high;
    logic [1:0][23:0] second;
    logic [1:0][23:0] third;

    assign multiplicand = lane ? freq_step : time_drift;

    for (genvar digit = 0; digit < 5; digit++) begin : g_row
      logic [23:0] shifted;

      assign shifted = booth_row(multiplicand, stage2_digit[digit]) << (2 * digit);

      if (digit == 0) begin : g_first
        assign rows[digit] = shifted;
      end else begin : g_next
        assign rows[digit] = shifted | (24'(stage2_digit[digit - 1][2]) << (2 * digit - 2));
      end
    end

    assign rows[5]    = 24'(stage2_digit[4][2]) << 8;
    assign first_low  = compress(rows[0], rows[1], rows[2]);
    assign first_high = compress(rows[3], rows[4], rows[5]);
    assign second     = compress(first_low[0], first_low[1], first_high[0]);
    assign third      = compress(second[0], second[1], first_high[1]);

    always_ff @(posedge gclk) begin
      if (stage2_average) begin
        stage3_step_sum[lane]   <= {multiplicand[23], multiplicand[23:1]};
        stage3_step_carry[lane] <= {23'd0, multiplicand[0] & !multiplicand[23]};
      end else begin
        stage3_step_sum[lane]   <= third[0];
        stage3_step_carry[lane] <= third[1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    stage3_keep <= stage2_keep;
  end

  // --------------------------------------------------------------------------
  // Stage 4: phase and slope
  // --------------------------------------------------------------------------

  logic [23:0] stage4_freq_step;
  logic [23:0] stage4_drift_step;
  logic        stage4_keep;
  logic [23:0] phase;
  logic [23:0] dslope;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage4_freq_step  <= stage3_step_sum[1] + stage3_step_carry[1];
    stage4_drift_step <= stage3_step_sum[0] + stage3_step_carry[0];
    stage4_keep       <= stage3_keep;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase  <= '0;
      dslope <= '0;
    end else if (stage4_valid) begin
      phase  <= (stage4_keep ? phase : 24'd0) + stage4_freq_step;
      dslope <= (stage4_keep ? dslope : 24'd0) + stage4_drift_step;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: phase at subcarrier 0
  // --------------------------------------------------------------------------

  // phase - K_DC x dslope as phase plus the rows of -K_DC x dslope, in six
  // Booth digits of K_DC with their signs turned. Stage 5 reduces the eight
  // rows to three, stage 6 to two and adds them.
  logic [12:0]      k_dc_bits;
  logic [7:0][23:0] pivot_rows;
  logic [1:0][23:0] pivot_first_low;
  logic [1:0][23:0] pivot_first_high;
  logic [1:0][23:0] pivot_second_low;
  logic [1:0][23:0] pivot_second_high;
  logic [1:0][23:0] pivot_third;
  logic [1:0][23:0] theta_rows;
  logic [2:0][23:0] stage5_theta;
  logic [23:0]      stage5_dslope;

  assign k_dc_bits = {1'b0, cfg.k_dc, 1'b0};

  for (genvar digit = 0; digit < 6; digit++) begin : g_pivot
    logic [2:0]  positive;
    logic [2:0]  turned;
    logic [23:0] shifted;

    assign positive = booth_digit(k_dc_bits[2 * digit +: 3]);
    assign turned   = {!positive[2] & (positive[1] | positive[0]), positive[1:0]};
    assign shifted  = booth_row(dslope, turned) << (2 * digit);

    if (digit == 0) begin : g_first
      assign pivot_rows[digit] = shifted;
    end else begin : g_next
      assign pivot_rows[digit] = shifted | (24'(g_pivot[digit - 1].turned[2]) << (2 * digit - 2));
    end
  end

  assign pivot_rows[6]     = 24'(g_pivot[5].turned[2]) << 10;
  assign pivot_rows[7]     = phase;
  assign pivot_first_low   = compress(pivot_rows[0], pivot_rows[1], pivot_rows[2]);
  assign pivot_first_high  = compress(pivot_rows[3], pivot_rows[4], pivot_rows[5]);
  assign pivot_second_low  = compress(pivot_first_low[0], pivot_first_low[1], pivot_first_high[0]);
  assign pivot_second_high = compress(pivot_first_high[1], pivot_rows[6], pivot_rows[7]);
  assign pivot_third       = compress(pivot_second_low[0], pivot_second_low[1], pivot_second_high[0]);
  assign theta_rows        = compress(stage5_theta[0], stage5_theta[1], stage5_theta[2]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage5_theta[0] <= pivot_third[0];
    stage5_theta[1] <= pivot_third[1];
    stage5_theta[2] <= pivot_second_high[1];
    stage5_dslope   <= dslope;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sym_theta0 <= '0;
      sym_dslope <= '0;
    end else if (stage6_valid) begin
      sym_theta0 <= theta_rows[0] + theta_rows[1];
      sym_dslope <= stage5_dslope;
    end
  end

  // --------------------------------------------------------------------------
  // Angle sequence
  // --------------------------------------------------------------------------

  // Both sums go through one CORDIC of two stages, interleaved: the time sum
  // enters stage A in even ring steps, the frequency sum in odd ones. Each
  // angle then starts its own measure multiplier.
  logic [5:0]  ring_step;
  logic        hold_pair;
  logic [3:0]  hold_span;
  logic        time_done;
  logic        freq_done;
  logic [23:0] time_angle;
  logic [23:0] time_difference;
  logic        load_second;

  logic signed [36:0] a_x;
  logic signed [36:0] a_y;
  logic [23:0]        a_z;

  assign time_done       = cordic_run & (ring_step == 6'd40);
  assign freq_done       = cordic_run & (ring_step == 6'd41);
  assign time_difference = a_z - time_angle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cordic_run  <= 1'b0;
      load_second <= 1'b0;
    end else begin
      if (corr_valid) begin
        cordic_run <= 1'b1;
      end else if (freq_done) begin
        cordic_run <= 1'b0;
      end
      load_second <= corr_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (corr_valid) begin
      ring_step <= 6'd63;
      hold_pair <= corr_pair;
      hold_span <= corr_span;
    end else begin
      ring_step <= ring_step + 6'd1;
    end

    if (time_done) begin
      time_angle <= a_z;
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC stage A: shifted and rounded operands
  // --------------------------------------------------------------------------

  // x -/+ rnd(y, i) and y +/- rnd(x, i) as additions with a carry in, where
  // rnd(v, i) = (v >>> i) + (v[i-1] & (v >= 0 | v[i-2:0] != 0))
  logic [4:0]         a_iteration;
  logic [18:0]        round_select;
  logic [17:0]        sticky_mask;
  logic               a_positive;
  logic [36:0]        select_x;
  logic [36:0]        select_y;
  logic               round_x;
  logic               round_y;

  assign a_iteration  = ring_step[5:1];
  assign round_select = 19'((20'd1 << a_iteration) >> 1);
  assign sticky_mask  = 18'(round_select - 19'(a_iteration != 5'd0));
  assign a_positive   = !a_y[36];
  assign select_x     = a_positive ? ~a_x : a_x;
  assign select_y     = a_positive ? a_y : ~a_y;
  assign round_x      = (|(a_x[18:0] & round_select)) & (!a_x[36] | (|(a_x[17:0] & sticky_mask)));
  assign round_y      = (|(a_y[18:0] & round_select)) & (!a_y[36] | (|(a_y[17:0] & sticky_mask)));

  // A sum is loaded as a pass through stage B: 0 + v, or 0 + ~v + 1 with
  // half a turn for a vector in the left half-plane. The frequency sum
  // follows the time sum by one cycle.
  logic signed [33:0] load_re;
  logic signed [33:0] load_im;
  logic               load_negate;

  assign load_re     = load_second ? corr_freq_re : corr_time_re;
  assign load_im     = load_second ? corr_freq_im : corr_time_im;
  assign load_negate = load_re[33];

  logic signed [36:0] b_x;
  logic signed [36:0] b_y;
  logic [23:0]        b_z;
  logic [36:0]        b_operand_x;
  logic [36:0]        b_operand_y;
  logic               b_carry_x;
  logic               b_carry_y;
  logic               b_rotate;
  logic               b_positive;
  logic [4:0]         b_iteration;

  always_ff @(posedge gclk) begin
    if (corr_valid | load_second) begin
      b_x         <= '0;
      b_y         <= '0;
      b_z         <= load_negate ? HALF_TURN : 24'd0;
      b_operand_x <= load_negate ? ~37'(load_re) : 37'(load_re);
      b_operand_y <= load_negate ? ~37'(load_im) : 37'(load_im);
      b_carry_x   <= load_negate;
      b_carry_y   <= load_negate;
      b_rotate    <= 1'b0;
    end else begin
      b_x         <= a_x;
      b_y         <= a_y;
      b_z         <= a_z;
      b_operand_x <= 37'($signed(select_y) >>> a_iteration);
      b_operand_y <= 37'($signed(select_x) >>> a_iteration);
      b_carry_x   <= a_positive ? round_y : !round_y;
      b_carry_y   <= a_positive ? !round_x : round_x;
      b_rotate    <= 1'b1;
    end
    b_positive  <= a_positive;
    b_iteration <= a_iteration;
  end

  // --------------------------------------------------------------------------
  // CORDIC stage B: additions
  // --------------------------------------------------------------------------

  logic [37:0] next_x;
  logic [37:0] next_y;
  logic [24:0] next_z;
  logic [23:0] angle_step;

  always_comb begin
    if (!b_rotate) begin
      angle_step = '0;
    end else if (b_positive) begin
      angle_step = angle(b_iteration);
    end else begin
      angle_step = ~angle(b_iteration);
    end
  end

  assign next_x = {b_x, 1'b1} + {b_operand_x, b_carry_x};
  assign next_y = {b_y, 1'b1} + {b_operand_y, b_carry_y};
  assign next_z = {b_z, 1'b1} + {angle_step, b_rotate & !b_positive};

  always_ff @(posedge gclk) begin
    a_x <= next_x[37:1];
    a_y <= next_y[37:1];
    a_z <= next_z[24:1];
  end

  // --------------------------------------------------------------------------
  // Measure multipliers, radix-4 Booth, two bits a cycle
  // --------------------------------------------------------------------------

  // angle * round(65536 / span) in nine steps from the low digit up, lane 0
  // for the timing, lane 1 for the frequency. A product starts at the
  // rounding constant 2^(n-1) - sign, so that the measure rnd(product, n) is
  // a plain shift at the end: n = 18 for the timing, 16 for the frequency.
  // Only the last two low bits are kept.
  logic [1:0]        measure_start;
  logic [1:0][23:0]  measure_operand;
  logic [1:0][26:0]  measure_init;
  logic [1:0][23:0]  measure_value;
  logic [16:0]       recip;

  assign measure_start[0]   = time_done & hold_pair;
  assign measure_start[1]   = freq_done & hold_pair;
  assign measure_operand[0] = time_difference;
  assign measure_operand[1] = a_z;
  assign measure_init[0]    = 27'(19'h20000 - {18'd0, time_difference[23]});
  assign measure_init[1]    = 27'(17'h08000 - {16'd0, a_z[23]});
  assign recip              = reciprocal(hold_span);

  // The digit of the next step is decoded one cycle ahead and registered, so
  // that a step holds only the row select and the addition.
  for (genvar lane = 0; lane < 2; lane++) begin : g_measure
    logic signed [23:0] multiplicand;
    logic [18:0]        booth_bits;
    logic [2:0]         next_bits;
    logic [3:0]         step;
    logic signed [26:0] product_high;
    logic [1:0]         product_low;
    logic               digit_negative;
    logic               digit_one;
    logic               digit_two;
    logic [26:0]        digit_magnitude;
    logic signed [26:0] partial_sum;

    assign next_bits       = measure_start[lane] ? {recip[1:0], 1'b0} : booth_bits[4:2];
    assign digit_magnitude = ({27{digit_one}} & 27'(multiplicand))
                           | ({27{digit_two}} & (27'(multiplicand) <<< 1));
    assign partial_sum     = 27'({product_high, 1'b1}
                                 + {(digit_negative ? ~digit_magnitude : digit_magnitude), digit_negative} >> 1);

    always_ff @(posedge gclk) begin
      if (rst) begin
        measure_run[lane]  <= 1'b0;
        measure_done[lane] <= 1'b0;
      end else begin
        if (measure_start[lane]) begin
          measure_run[lane] <= 1'b1;
        end else if (step == 4'd8) begin
          measure_run[lane] <= 1'b0;
        end
        measure_done[lane] <= measure_run[lane] & (step == 4'd8);
      end
    end

    always_ff @(posedge gclk) begin
      if (measure_start[lane]) begin
        multiplicand <= measure_operand[lane];
        booth_bits   <= {1'b0, recip, 1'b0};
        step         <= 4'd0;
        product_high <= measure_init[lane];
      end else if (measure_run[lane]) begin
        booth_bits   <= booth_bits >> 2;
        step         <= step + 4'd1;
        product_high <= partial_sum >>> 2;
        product_low  <= partial_sum[1:0];
      end

      if (measure_start[lane] | measure_run[lane]) begin
        {digit_negative, digit_two, digit_one} <= booth_digit(next_bits);
      end
    end
  end

  assign measure_value[0] = g_measure[0].product_high[23:0];
  assign measure_value[1] = {g_measure[1].product_high[21:0], g_measure[1].product_low};

  // --------------------------------------------------------------------------
  // Loop filters
  // --------------------------------------------------------------------------

  // The timing measure is ready one cycle before the frequency measure, so
  // both filters share one error and step pipeline.
  logic        error_freq;
  logic [23:0] error_measure;
  logic [23:0] error_state;
  logic [24:0] filter_error;
  logic [2:0]  filter_shift;
  logic [23:0] error_shifted;
  logic [7:0]  error_below;
  logic        error_round;
  logic        step_freq;
  logic [23:0] filter_step;
  logic [23:0] filter_state;

  assign error_measure = measure_done[1] ? measure_value[1] : measure_value[0];
  assign error_state   = measure_done[1] ? freq_filter : drift_filter;

  always_ff @(posedge gclk) begin
    if (rst) begin
      error_ready  <= 1'b0;
      step_ready   <= 1'b0;
      update_event <= 1'b0;
    end else begin
      error_ready  <= |measure_done;
      step_ready   <= error_ready;
      update_event <= step_ready & step_freq;
    end
  end

  always_ff @(posedge gclk) begin
    filter_error <= {error_measure[23], error_measure} - {error_state[23], error_state};
    error_freq   <= measure_done[1];
    filter_step  <= error_shifted + {23'd0, error_round};
    step_freq    <= error_freq;
  end

  // Step = rnd(error, shift)
  assign filter_shift  = error_freq ? cfg.freq_shift : cfg.time_shift;
  assign error_shifted = 24'($signed(filter_error) >>> filter_shift);
  assign error_below   = {filter_error[6:0], 1'b0} << (3'd7 - filter_shift);
  assign error_round   = (filter_shift != 3'd0)
                       & error_below[7]
                       & (!filter_error[24] | (|error_below[6:0]));
  assign filter_state  = step_freq ? freq_filter : drift_filter;

  always_ff @(posedge gclk) begin
    if (rst) begin
      freq_filter  <= '0;
      drift_filter <= '0;
    end else if (step_ready) begin
      if (step_freq) begin
        freq_filter <= filter_state + filter_step;
      end else begin
        drift_filter <= filter_state + filter_step;
      end
    end
  end

endmodule
