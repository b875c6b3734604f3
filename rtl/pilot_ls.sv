// ============================================================================
// pilot_ls.sv
// Pilot selection and least-squares estimate
// ============================================================================

module pilot_ls
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  chest_cfg_t  cfg,

  input  logic        s2_beat,
  input  logic [31:0] s2_tdata,
  input  logic [19:0] s2_tuser,
  input  logic        s2_tlast,
  input  logic        s2_error,
  input  logic        s2_beat_dmrs,
  input  logic        s2_beat_trs,
  input  logic        s2_symbol_start,
  input  logic        s2_in_symbol,
  input  logic        s2_symbol_dmrs,
  input  logic        s2_symbol_trs,
  input  logic        s2_end_ok,
  input  logic        s2_damage_event,

  input  logic        s2_dmrs_replace,
  input  logic        s2_dmrs_average,
  input  logic        s2_stored,
  input  logic        s2_empty,

  input  logic [1:0]  s3_gold,
  output logic        s3_own_pilot,

  output logic        s4_beat,
  output logic        s4_symbol_start,
  output logic [4:0]  s4_slot,
  output logic [3:0]  s4_symbol,
  output logic        s4_trs_symbol,
  output logic        s4_dmrs_replace,
  output logic        s4_dmrs_average,
  output logic        s4_trs_pilot_strobe,
  output logic [31:0] s4_pilot,
  output logic [8:0]  s4_pilot_index,
  output logic        s4_symbol_end_ok,
  output logic        s4_damage_event,

  output logic [19:0] s4_tuser,
  output logic        s4_tlast,
  output logic        s4_error,
  output logic        s4_beat_dmrs,
  output logic        s4_beat_trs,
  output logic        s4_dmrs_pilot,
  output logic        s4_stored,
  output logic        s4_empty
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic s3_beat;
  logic s3_damage_event;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s2_beat | s2_damage_event | s3_beat | s3_damage_event | s4_beat | s4_damage_event | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // S3 pilot selection and estimate candidates
  // --------------------------------------------------------------------------

  logic dmrs_comb;
  logic trs_comb;

  assign dmrs_comb = (s2_tuser[0] == cfg.dmrs_offset);
  assign trs_comb  = (s2_tuser[1:0] == cfg.trs_k0);

  // The estimate is one of +-(I + Q)/2 and +-(I - Q)/2, so all four are
  // rounded and saturated ahead of the Gold bits, which then only select.
  // Rounding half away from zero commutes with the sign.
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [17:0] data_i;
  logic signed [17:0] data_q;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [16:0] half_sum;
  logic signed [16:0] half_difference;

  assign data_i          = 18'(signed'(s2_tdata[15:0]));
  assign data_q          = 18'(signed'(s2_tdata[31:16]));
  assign sum             = data_i + data_q;
  assign difference      = data_i - data_q;
  assign half_sum        = 17'((sum + 18'(!sum[17])) >>> 1);
  assign half_difference = 17'((difference + 18'(!difference[17])) >>> 1);

  logic [19:0] s3_tuser;
  logic        s3_tlast;
  logic        s3_error;
  logic        s3_beat_dmrs;
  logic        s3_beat_trs;
  logic        s3_symbol_start;
  logic        s3_symbol_trs;
  logic        s3_dmrs_pilot;
  logic        s3_trs_pilot;
  logic        s3_end_ok;
  logic        s3_dmrs_replace;
  logic        s3_dmrs_average;
  logic        s3_stored;
  logic        s3_empty;

  logic [15:0] s3_plus_sum;
  logic [15:0] s3_minus_sum;
  logic [15:0] s3_plus_difference;
  logic [15:0] s3_minus_difference;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_beat         <= 1'b0;
      s3_error        <= 1'b0;
      s3_beat_dmrs    <= 1'b0;
      s3_beat_trs     <= 1'b0;
      s3_symbol_start <= 1'b0;
      s3_symbol_trs   <= 1'b0;
      s3_dmrs_pilot   <= 1'b0;
      s3_trs_pilot    <= 1'b0;
      s3_own_pilot    <= 1'b0;
      s3_end_ok       <= 1'b0;
      s3_damage_event <= 1'b0;
      s3_dmrs_replace <= 1'b0;
      s3_dmrs_average <= 1'b0;
      s3_stored       <= 1'b0;
      s3_empty        <= 1'b0;
    end else begin
      s3_beat         <= s2_beat;
      s3_error        <= s2_error;
      s3_beat_dmrs    <= s2_beat_dmrs;
      s3_beat_trs     <= s2_beat_trs;
      s3_symbol_start <= s2_symbol_start;
      s3_symbol_trs   <= s2_symbol_trs;
      s3_dmrs_pilot   <= s2_in_symbol & dmrs_comb;
      s3_trs_pilot    <= s2_symbol_trs & trs_comb;
      s3_own_pilot    <= (s2_symbol_dmrs & dmrs_comb) | (s2_symbol_trs & trs_comb);
      s3_end_ok       <= s2_end_ok;
      s3_damage_event <= s2_damage_event;
      s3_dmrs_replace <= s2_in_symbol & s2_dmrs_replace;
      s3_dmrs_average <= s2_in_symbol & s2_dmrs_average;
      s3_stored       <= s2_in_symbol & s2_stored;
      s3_empty        <= s2_in_symbol & s2_empty;
    end
  end

  always_ff @(posedge gclk) begin
    s3_tuser            <= s2_tuser;
    s3_tlast            <= s2_tlast;
    s3_plus_sum         <= saturate(half_sum);
    s3_minus_sum        <= saturate(-half_sum);
    s3_plus_difference  <= saturate(half_difference);
    s3_minus_difference <= saturate(-half_difference);
  end

  // --------------------------------------------------------------------------
  // S4 least-squares estimate
  // --------------------------------------------------------------------------

  // Multiply by the conjugate of ((1 - 2 c0) + j (1 - 2 c1)) / 2
  logic [15:0] ls_i;
  logic [15:0] ls_q;

  always_comb begin
    case (s3_gold)
      2'b00: begin
        ls_i = s3_plus_sum;
        ls_q = s3_minus_difference;
      end
      2'b10: begin
        ls_i = s3_plus_difference;
        ls_q = s3_plus_sum;
      end
      2'b01: begin
        ls_i = s3_minus_difference;
        ls_q = s3_minus_sum;
      end
      default: begin
        ls_i = s3_minus_sum;
        ls_q = s3_plus_difference;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // S4 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_beat             <= 1'b0;
      s4_symbol_start     <= 1'b0;
      s4_trs_symbol       <= 1'b0;
      s4_dmrs_replace     <= 1'b0;
      s4_dmrs_average     <= 1'b0;
      s4_trs_pilot_strobe <= 1'b0;
      s4_symbol_end_ok    <= 1'b0;
      s4_damage_event     <= 1'b0;
      s4_error            <= 1'b0;
      s4_beat_dmrs        <= 1'b0;
      s4_beat_trs         <= 1'b0;
      s4_dmrs_pilot       <= 1'b0;
      s4_stored           <= 1'b0;
      s4_empty            <= 1'b0;
    end else begin
      s4_beat             <= s3_beat;
      s4_symbol_start     <= s3_symbol_start;
      s4_trs_symbol       <= s3_symbol_trs;
      s4_dmrs_replace     <= s3_dmrs_replace;
      s4_dmrs_average     <= s3_dmrs_average;
      s4_trs_pilot_strobe <= s3_trs_pilot;
      s4_symbol_end_ok    <= s3_end_ok;
      s4_damage_event     <= s3_damage_event;
      s4_error            <= s3_error;
      s4_beat_dmrs        <= s3_beat_dmrs;
      s4_beat_trs         <= s3_beat_trs;
      s4_dmrs_pilot       <= s3_dmrs_pilot;
      s4_stored           <= s3_stored;
      s4_empty            <= s3_empty;
    end
  end

  always_ff @(posedge gclk) begin
    s4_tuser <= s3_tuser;
    s4_tlast <= s3_tlast;
    s4_pilot <= {ls_q, ls_i};
  end

  assign s4_slot        = s4_tuser[19:15];
  assign s4_symbol      = s4_tuser[14:11];
  assign s4_pilot_index = s4_tuser[10:2];

endmodule
