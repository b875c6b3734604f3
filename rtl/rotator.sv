// ============================================================================
// rotator.sv
// Phase accumulator, sine table and estimate rotation
// ============================================================================

module rotator
  import chest_pkg::*;
#(
  parameter int NUM_TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Symbol phase from the tracking loop
  input  logic [23:0]  sym_theta0,
  input  logic [23:0]  sym_dslope,

  // Phase accumulator input at S17
  input  logic         s17_beat,
  input  logic         s17_symbol_start,

  // Estimate and beat at S25
  input  logic [15:0]  s25_est_i,
  input  logic [15:0]  s25_est_q,
  input  logic         s25_beat,
  input  logic [19:0]  s25_tuser,
  input  logic         s25_tlast,
  input  logic         s25_error,
  input  logic         s25_invalid,
  input  logic         s25_dmrs,
  input  logic         s25_trs,

  // Estimate stream
  output logic         m_axis_est_tvalid,
  output logic [31:0]  m_axis_est_tdata,
  output logic [23:0]  m_axis_est_tuser,
  output logic         m_axis_est_tlast
);

  // |cos| + |sin| is at most 23170, so I cos - Q sin fits in 31 bits
  localparam int SUM_WIDTH   = 31;
  localparam int ROUND_SHIFT = 14;

  // Three 3:2 levels of six ahead of the register. The first stage is kept
  // the lighter one because its operands come from the interpolator.
  localparam int SUM_REG_LEVEL = 3;

  // The accumulator takes its beat from the window unit at S17 (S16 at 6
  // taps), while the tracking loop holds the symbol's values, and its phase
  // must reach S25 with the estimate. The table index waits from S19 to S23.
  localparam int PHASE_TAP    = phase_tap(NUM_TAPS);
  localparam int PHASE_STAGES = 2 * NUM_TAPS + 4 - PHASE_TAP;
  localparam int INDEX_DELAY  = PHASE_STAGES - 4;

  // --------------------------------------------------------------------------
  // Tables and rounding
  // --------------------------------------------------------------------------

  // round(16384 sin(pi step / 512)), step 0 to 256, by Taylor series in Q60.
  // 3243F6A8885A308D is pi in Q60.
  function automatic logic [14:0] quarter_sine(input int step);
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] total;
    angle  = (128'sh3243F6A8885A308D * step) >>> 9;
    square = (angle * angle) >>> 60;
    term   = angle;
    total  = angle;
    for (int order = 1; order <= 14; order++) begin
      term  = -((term * square) >>> 60) / ((2 * order) * (2 * order + 1));
      total = total + term;
    end
    return 15'((total * 16384 + (128'sd1 <<< 59)) >>> 60);
  endfunction

  // Sine of the first quadrant indexed by step; the cosine table holds
  // the mirror image T[256 - step]
  function automatic logic [256*15-1:0] quarter_table(input logic mirror);
    logic [256*15-1:0] values;
    for (int step = 0; step < 256; step++) begin
      values[15*step +: 15] = quarter_sine(mirror ? 256 - step : step);
    end
    return values;
  endfunction

  localparam logic [256*15-1:0] SINE_TABLE   = quarter_table(1'b0);
  localparam logic [256*15-1:0] COSINE_TABLE = quarter_table(1'b1);

  // Round half away from zero, saturate to 16 bits. The rounding bit is
  // dropped on a negative tie, and the range checks look at the truncated
  // value, so only the low 16 bits take the increment.
  function automatic logic [15:0] round_saturate(input logic [SUM_WIDTH-1:0] value);
    logic [SUM_WIDTH-ROUND_SHIFT-1:0] truncated;
    logic                             negative;
    logic                             increment;
    logic                             above;
    logic                             below;
    truncated = value[SUM_WIDTH-1:ROUND_SHIFT];
    negative  = value[SUM_WIDTH-1];
    increment = value[ROUND_SHIFT-1] & (!negative | (|value[ROUND_SHIFT-2:0]));
    above     = !negative & ((|truncated[SUM_WIDTH-ROUND_SHIFT-1:15]) | (&truncated[14:0] & increment));
    below     = negative & !(&truncated[SUM_WIDTH-ROUND_SHIFT-1:15]);
    if (above) begin
      return 16'h7FFF;
    end else if (below) begin
      return 16'h8000;
    end else begin
      return truncated[15:0] + 16'(increment);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Phase stage n is S(17+n); estimate stage n is S(25+n), the last one
  // being the output register
  logic [PHASE_STAGES-1:1] phase_beat;
  logic [2:1]              stage_beat;
  logic                    gated_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst | s17_beat | (|phase_beat) | s25_beat | (|stage_beat) | m_axis_est_tvalid),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase_beat <= '0;
    end else begin
      phase_beat <= {phase_beat[PHASE_STAGES-2:1], s17_beat};
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator (S18)
  // --------------------------------------------------------------------------

  // The first beat of a symbol loads its start phase and latches its slope;
  // every later beat steps the phase by that slope.
  logic [23:0] phase;
  logic [23:0] slope;
  logic [23:0] next_phase;

  // Kogge-Stone carries. The keep attribute holds each prefix level through
  // synthesis, which otherwise folds the one-cycle adder into a ripple
  // chain. The carry out of the top bit is not needed.
  (* keep *) logic [22:0] carries;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    (* keep *) logic [22:0] carry_generate;
    (* keep *) logic [22:0] carry_propagate;

    if (level == 0) begin : g_bits
      assign carry_generate  = phase[22:0] & slope[22:0];
      assign carry_propagate = phase[22:0] ^ slope[22:0];
    end else begin : g_span
      localparam int SPAN = 1 << (level - 1);

      assign carry_generate  = g_prefix[level - 1].carry_generate
                             | (g_prefix[level - 1].carry_propagate & (g_prefix[level - 1].carry_generate << SPAN));
      assign carry_propagate = g_prefix[level - 1].carry_propagate & (g_prefix[level - 1].carry_propagate << SPAN);
    end
  end

  assign carries = g_prefix[4].carry_generate
                 | (g_prefix[4].carry_propagate & (g_prefix[4].carry_generate << 16));

  assign next_phase = phase ^ slope ^ {carries, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (s17_beat) begin
      if (s17_symbol_start) begin
        phase <= sym_theta0;
        slope <= sym_dslope;
      end else begin
        phase <= next_phase;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table index (S19 .. S23)
  // --------------------------------------------------------------------------

  // idx = (theta + 2^13) >> 14, modulo 1024
  logic [INDEX_DELAY:0][9:0] table_index;

  always_ff @(posedge gated_clk) begin
    table_index[0] <= phase[23:14] + 10'(phase[13]);
    for (int stage = 1; stage <= INDEX_DELAY; stage++) begin
      table_index[stage] <= table_index[stage - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup (S24) and quadrant (S25)
  // --------------------------------------------------------------------------

  logic [1:0]         quadrant;
  logic [14:0]        sine_value;
  logic [14:0]        cosine_value;
  logic signed [15:0] sine_positive;
  logic signed [15:0] sine_negative;
  logic signed [15:0] cosine_positive;
  logic signed [15:0] cosine_negative;
  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic [15:0]        negative_sine;

  always_ff @(posedge gated_clk) begin
    quadrant     <= table_index[INDEX_DELAY][9:8];
    sine_value   <= SINE_TABLE[15*table_index[INDEX_DELAY][7:0] +: 15];
    cosine_value <= COSINE_TABLE[15*table_index[INDEX_DELAY][7:0] +: 15];
  end

  assign sine_positive   = signed'({1'b0, sine_value});
  assign sine_negative   = -sine_positive;
  assign cosine_positive = signed'({1'b0, cosine_value});
  assign cosine_negative = -cosine_positive;

  always_ff @(posedge gated_clk) begin
    case (quadrant)
      2'd0: begin
        cosine        <= cosine_positive;
        sine          <= sine_positive;
        negative_sine <= sine_negative;
      end
      2'd1: begin
        cosine        <= sine_negative;
        sine          <= cosine_positive;
        negative_sine <= cosine_negative;
      end
      2'd2: begin
        cosine        <= cosine_negative;
        sine          <= sine_negative;
        negative_sine <= sine_positive;
      end
      default: begin
        cosine        <= sine_positive;
        sine          <= cosine_negative;
        negative_sine <= cosine_positive;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Complex multiply (S26, S27)
  // --------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] in_phase_sum;
  logic [SUM_WIDTH-1:0] quadrature_sum;

  // I cos - Q sin
  csa_sum #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .SUM_WIDTH          (SUM_WIDTH),
    .REG_LEVEL          (SUM_REG_LEVEL)
  ) u_in_phase_sum (
    .clk           (gated_clk),
    .multiplicands ({s25_est_q, s25_est_i}),
    .multipliers   ({negative_sine, cosine}),
    .sum           (in_phase_sum)
  );

  // I sin + Q cos
  csa_sum #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .SUM_WIDTH          (SUM_WIDTH),
    .REG_LEVEL          (SUM_REG_LEVEL)
  ) u_quadrature_sum (
    .clk           (gated_clk),
    .multiplicands ({s25_est_q, s25_est_i}),
    .multipliers   ({cosine, sine}),
    .sum           (quadrature_sum)
  );

  // --------------------------------------------------------------------------
  // Beat pipeline (S26, S27)
  // --------------------------------------------------------------------------

  logic [2:1][19:0] stage_tuser;
  logic [2:1]       stage_tlast;
  logic [2:1]       stage_error;
  logic [2:1]       stage_invalid;
  logic [2:1]       stage_dmrs;
  logic [2:1]       stage_trs;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_beat <= '0;
    end else begin
      stage_beat <= {stage_beat[1], s25_beat};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_tuser   <= {stage_tuser[1], s25_tuser};
    stage_tlast   <= {stage_tlast[1], s25_tlast};
    stage_error   <= {stage_error[1], s25_error};
    stage_invalid <= {stage_invalid[1], s25_invalid};
    stage_dmrs    <= {stage_dmrs[1], s25_dmrs};
    stage_trs     <= {stage_trs[1], s25_trs};
  end

  // --------------------------------------------------------------------------
  // Round, saturate and output registers (S28)
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_est_tvalid <= 1'b0;
    end else begin
      m_axis_est_tvalid <= stage_beat[2];
    end
  end

  // The port registers clear with the valid bit, so that the ports are zero
  // from the first cycle of a reset taken with a beat at S27.
  always_ff @(posedge gated_clk) begin
    if (rst || !stage_beat[2] || stage_invalid[2]) begin
      m_axis_est_tdata <= '0;
    end else begin
      m_axis_est_tdata <= {round_saturate(quadrature_sum), round_saturate(in_phase_sum)};
    end

    if (rst || !stage_beat[2]) begin
      m_axis_est_tuser <= '0;
      m_axis_est_tlast <= 1'b0;
    end else begin
      m_axis_est_tuser <= {stage_trs[2], stage_dmrs[2], stage_error[2], stage_invalid[2], stage_tuser[2]};
      m_axis_est_tlast <= stage_tlast[2];
    end
  end

endmodule
