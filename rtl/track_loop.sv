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

  // Valid 6 cycles after s4_symbol_start, held until the next start
  output logic [23:0]        sym_theta0,
  output logic [23:0]        sym_dslope,

  output logic [23:0]        freq_step,
  output logic [23:0]        time_drift,
  output logic               update_event
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ITERATIONS = 20;

  // round(atan(2^-i) / (2 pi) * 2^24)
  localparam logic [23:0] ANGLE [ITERATIONS] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669,
    24'd83416,   24'd41718,   24'd20860,  24'd10430,  24'd5215,
    24'd2608,    24'd1304,    24'd652,    24'd326,    24'd163,
    24'd81,      24'd41,      24'd20,     24'd10,     24'd5
  };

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

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  logic       stage5_valid;
  logic       cordic_run;
  logic       angle_done;
  logic       measure_run;
  logic       measure_done;
  logic       measure_ready;
  logic       error_ready;
  logic [6:0] end_age;
  logic       age_due;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s4_symbol_start | s4_symbol_end_ok | corr_valid
              | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid
              | cordic_run | angle_done | measure_run | measure_done | measure_ready
              | error_ready | update_event | !age_due | rst),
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

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= s4_symbol_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_symbol_start) begin
      stage1_absolute   <= {s4_slot, 3'b000} + {1'b0, s4_slot, 2'b00}
                         + {2'b00, s4_slot, 1'b0} + {5'd0, s4_symbol};
      stage1_replace    <= s4_dmrs_replace;
      stage1_average    <= s4_dmrs_average;
      stage1_commit_new <= commit_new;
      stage1_commit_old <= commit_old;
    end
  end

  assign frame_symbols = {cfg.slots_per_frame, 3'b000} + {1'b0, cfg.slots_per_frame, 2'b00}
                       + {2'b00, cfg.slots_per_frame, 1'b0};
  assign raw_distance  = {1'b0, stage1_absolute} - {1'b0, last_absolute};
  assign distance      = raw_distance[9] ? (raw_distance + {1'b0, frame_symbols}) : raw_distance;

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
  // Stage 2: phase and slope steps
  // --------------------------------------------------------------------------

  logic signed [9:0] stage2_distance;
  logic              stage2_keep;
  logic              stage2_average;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage1_valid) begin
      if (stage1_replace | stage1_average | !last_known) begin
        stage2_distance <= '0;
      end else begin
        stage2_distance <= distance;
      end
      stage2_keep    <= !(stage1_replace | stage1_average);
      stage2_average <= stage1_average;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: phase and slope
  // --------------------------------------------------------------------------

  // The distance multiply is split at bit 5 and summed into the state
  logic signed [23:0] freq_signed;
  logic signed [23:0] drift_signed;
  logic [23:0]        freq_half;
  logic [23:0]        drift_half;
  logic [23:0]        stage3_freq_low;
  logic [18:0]        stage3_freq_high;
  logic [23:0]        stage3_drift_low;
  logic [18:0]        stage3_drift_high;
  logic               stage3_keep;
  logic [23:0]        phase;
  logic [23:0]        dslope;

  assign freq_signed  = freq_step;
  assign drift_signed = time_drift;

  // Half of the step, rounded away from zero on ties
  assign freq_half  = {freq_step[23], freq_step[23:1]} + {23'd0, freq_step[0] & !freq_step[23]};
  assign drift_half = {time_drift[23], time_drift[23:1]} + {23'd0, time_drift[0] & !time_drift[23]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage2_valid) begin
      if (stage2_average) begin
        stage3_freq_low  <= freq_half;
        stage3_drift_low <= drift_half;
      end else begin
        stage3_freq_low  <= 24'(freq_signed * $signed({1'b0, stage2_distance[4:0]}));
        stage3_drift_low <= 24'(drift_signed * $signed({1'b0, stage2_distance[4:0]}));
      end
      stage3_freq_high  <= 19'(freq_signed * $signed(stage2_distance[9:5]));
      stage3_drift_high <= 19'(drift_signed * $signed(stage2_distance[9:5]));
      stage3_keep       <= stage2_keep;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase  <= '0;
      dslope <= '0;
    end else if (stage3_valid) begin
      phase  <= (stage3_keep ? phase : 24'd0) + stage3_freq_low + {stage3_freq_high, 5'd0};
      dslope <= (stage3_keep ? dslope : 24'd0) + stage3_drift_low + {stage3_drift_high, 5'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5: phase at subcarrier 0
  // --------------------------------------------------------------------------

  // The DC pivot multiply is split at bit 6 of K_DC
  logic signed [23:0] dslope_signed;
  logic [23:0]        stage4_theta_part;
  logic [17:0]        stage4_pivot_high;
  logic [23:0]        stage4_dslope;

  assign dslope_signed = dslope;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage4_valid) begin
      stage4_theta_part <= phase - 24'(dslope_signed * $signed({1'b0, cfg.k_dc[5:0]}));
      stage4_pivot_high <= 18'(dslope_signed * $signed({1'b0, cfg.k_dc[10:6]}));
      stage4_dslope     <= dslope;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sym_theta0 <= '0;
      sym_dslope <= '0;
    end else if (stage5_valid) begin
      sym_theta0 <= stage4_theta_part - {stage4_pivot_high, 6'd0};
      sym_dslope <= stage4_dslope;
    end
  end

  // --------------------------------------------------------------------------
  // Angle sequence
  // --------------------------------------------------------------------------

  // The time sum runs first. When the symbol paired, the held frequency
  // sum follows, and the measure multiplier starts after each angle.
  logic signed [33:0] hold_re;
  logic signed [33:0] hold_im;
  logic               hold_pair;
  logic [3:0]         hold_span;
  logic               second_angle;
  logic [23:0]        time_angle;
  logic               load_time;
  logic               load_freq;
  logic               start_time_measure;
  logic               start_freq_measure;

  logic signed [36:0] cordic_x;
  logic signed [36:0] cordic_y;
  logic [23:0]        cordic_z;

  assign load_time          = corr_valid;
  assign load_freq          = angle_done & !second_angle & hold_pair;
  assign start_time_measure = load_freq;
  assign start_freq_measure = angle_done & second_angle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      angle_done <= 1'b0;
    end else begin
      angle_done <= cordic_run & (iteration == 5'(ITERATIONS - 1));
    end
  end

  always_ff @(posedge gclk) begin
    if (corr_valid) begin
      hold_re      <= corr_freq_re;
      hold_im      <= corr_freq_im;
      hold_pair    <= corr_pair;
      hold_span    <= corr_span;
      second_angle <= 1'b0;
    end else if (load_freq) begin
      second_angle <= 1'b1;
    end

    if (angle_done & !second_angle) begin
      time_angle <= cordic_z;
    end
  end

  // --------------------------------------------------------------------------
  // CORDIC, one iteration a cycle
  // --------------------------------------------------------------------------

  logic [4:0]         iteration;
  logic [18:0]        round_select;
  logic [17:0]        sticky_mask;
  logic signed [33:0] load_re;
  logic signed [33:0] load_im;
  logic               load_negate;
  logic signed [36:0] load_x;
  logic signed [36:0] load_y;

  // Vectors in the left half-plane are turned by half a turn first
  assign load_re     = load_time ? corr_time_re : hold_re;
  assign load_im     = load_time ? corr_time_im : hold_im;
  assign load_negate = load_re[33];
  assign load_x      = load_negate ? -37'(load_re) : 37'(load_re);
  assign load_y      = load_negate ? -37'(load_im) : 37'(load_im);

  // Shifted operands, rounded to nearest with ties away from zero
  logic               y_positive;
  logic signed [36:0] shift_x;
  logic signed [36:0] shift_y;
  logic               round_x;
  logic               round_y;
  logic [36:0]        operand_x;
  logic [36:0]        operand_y;
  logic               carry_x;
  logic               carry_y;
  logic [37:0]        next_x;
  logic [37:0]        next_y;
  logic [24:0]        next_z;

  assign y_positive = !cordic_y[36];
  assign shift_x    = cordic_x >>> iteration;
  assign shift_y    = cordic_y >>> iteration;
  assign round_x    = (|(cordic_x[18:0] & round_select))
                    & (!cordic_x[36] | (|(cordic_x[17:0] & sticky_mask)));
  assign round_y    = (|(cordic_y[18:0] & round_select))
                    & (!cordic_y[36] | (|(cordic_y[17:0] & sticky_mask)));

  // x -/+ rnd(y) and y +/- rnd(x) as additions with a carry in
  assign operand_x = y_positive ? shift_y : ~shift_y;
  assign carry_x   = y_positive ? round_y : !round_y;
  assign operand_y = y_positive ? ~shift_x : shift_x;
  assign carry_y   = y_positive ? !round_x : round_x;

  assign next_x = {cordic_x, 1'b1} + {operand_x, carry_x};
  assign next_y = {cordic_y, 1'b1} + {operand_y, carry_y};
  assign next_z = {cordic_z, 1'b1} + {(y_positive ? ANGLE[iteration] : ~ANGLE[iteration]), !y_positive};

  always_ff @(posedge gclk) begin
    if (rst) begin
      cordic_run <= 1'b0;
    end else if (load_time | load_freq) begin
      cordic_run <= 1'b1;
    end else if (iteration == 5'(ITERATIONS - 1)) begin
      cordic_run <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_time | load_freq) begin
      cordic_x     <= load_x;
      cordic_y     <= load_y;
      cordic_z     <= load_negate ? HALF_TURN : 24'd0;
      iteration    <= 5'd0;
      round_select <= '0;
      sticky_mask  <= '0;
    end else if (cordic_run) begin
      cordic_x     <= next_x[37:1];
      cordic_y     <= next_y[37:1];
      cordic_z     <= next_z[24:1];
      iteration    <= iteration + 5'd1;
      round_select <= {round_select[17:0], (iteration == 5'd0)};
      sticky_mask  <= {sticky_mask[16:0], round_select[0] | sticky_mask[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Measure multiplier, radix-4 Booth, two bits a cycle
  // --------------------------------------------------------------------------

  // angle * round(65536 / span), nine steps from the low digit up
  logic signed [23:0] multiplicand;
  logic [18:0]        booth_bits;
  logic [3:0]         measure_step;
  logic               measure_freq;
  logic signed [26:0] product_high;
  logic [17:0]        product_low;
  logic [23:0]        time_difference;
  logic               digit_negative;
  logic [26:0]        digit_magnitude;
  logic signed [26:0] partial_sum;

  assign time_difference = cordic_z - time_angle;

  always_comb begin
    case (booth_bits[2:0])
      3'b001, 3'b010: digit_magnitude = 27'(multiplicand);
      3'b011:         digit_magnitude = 27'(multiplicand) <<< 1;
      3'b100:         digit_magnitude = 27'(multiplicand) <<< 1;
      3'b101, 3'b110: digit_magnitude = 27'(multiplicand);
      default:        digit_magnitude = '0;
    endcase
  end

  assign digit_negative = booth_bits[2] & !(booth_bits[1] & booth_bits[0]);

  assign partial_sum = 27'({product_high, 1'b1} + {(digit_negative ? ~digit_magnitude : digit_magnitude), digit_negative} >> 1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      measure_run  <= 1'b0;
      measure_done <= 1'b0;
    end else begin
      if (start_time_measure | start_freq_measure) begin
        measure_run <= 1'b1;
      end else if (measure_step == 4'd8) begin
        measure_run <= 1'b0;
      end
      measure_done <= measure_run & (measure_step == 4'd8);
    end
  end

  always_ff @(posedge gclk) begin
    if (start_time_measure | start_freq_measure) begin
      multiplicand <= start_freq_measure ? cordic_z : time_difference;
      booth_bits   <= {1'b0, reciprocal(hold_span), 1'b0};
      measure_step <= 4'd0;
      measure_freq <= start_freq_measure;
      product_high <= '0;
      product_low  <= '0;
    end else if (measure_run) begin
      booth_bits   <= booth_bits >> 2;
      measure_step <= measure_step + 4'd1;
      product_high <= partial_sum >>> 2;
      product_low  <= {partial_sum[1:0], product_low[17:2]};
    end
  end

  // --------------------------------------------------------------------------
  // Loop filters
  // --------------------------------------------------------------------------

  // Frequency measure = rnd(product, 16), timing measure = rnd(product, 18)
  logic [23:0] measure_shifted;
  logic        measure_round;
  logic [23:0] measure_value;
  logic [24:0] filter_error;
  logic [23:0] filter_state;
  logic [2:0]  filter_shift;
  logic [23:0] error_shifted;
  logic [7:0]  error_below;
  logic        error_round;
  logic [23:0] filter_next;

  always_comb begin
    if (measure_freq) begin
      measure_shifted = {product_high[21:0], product_low[17:16]};
      measure_round   = product_low[15] & (!product_high[26] | (|product_low[14:0]));
    end else begin
      measure_shifted = product_high[23:0];
      measure_round   = product_low[17] & (!product_high[26] | (|product_low[16:0]));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      measure_ready <= 1'b0;
      error_ready   <= 1'b0;
      update_event  <= 1'b0;
    end else begin
      measure_ready <= measure_done;
      error_ready   <= measure_ready;
      update_event  <= error_ready & measure_freq;
    end
  end

  assign filter_state = measure_freq ? freq_filter : drift_filter;
  assign filter_shift = measure_freq ? cfg.freq_shift : cfg.time_shift;

  always_ff @(posedge gclk) begin
    if (measure_done) begin
      measure_value <= measure_shifted + {23'd0, measure_round};
    end
    if (measure_ready) begin
      filter_error <= {measure_value[23], measure_value} - {filter_state[23], filter_state};
    end
  end

  // Step = rnd(error, shift), then wrap to 24 bits
  assign error_shifted = 24'($signed(filter_error) >>> filter_shift);
  assign error_below   = {filter_error[6:0], 1'b0} << (3'd7 - filter_shift);
  assign error_round   = (filter_shift != 3'd0)
                       & error_below[7]
                       & (!filter_error[24] | (|error_below[6:0]));
  assign filter_next   = filter_state + error_shifted + {23'd0, error_round};

  always_ff @(posedge gclk) begin
    if (rst) begin
      freq_filter  <= '0;
      drift_filter <= '0;
    end else if (error_ready) begin
      if (measure_freq) begin
        freq_filter <= filter_next;
      end else begin
        drift_filter <= filter_next;
      end
    end
  end

endmodule
