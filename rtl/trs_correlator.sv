// ============================================================================
// trs_correlator.sv
// TRS pilot store and correlation sums
// ============================================================================

module trs_correlator
  import chest_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  chest_cfg_t          cfg,
  input  logic                config_taken,

  input  logic                s4_symbol_start,
  input  logic [4:0]          s4_slot,
  input  logic [3:0]          s4_symbol,
  input  logic                s4_trs_symbol,
  input  logic                s4_trs_pilot_strobe,
  input  logic [31:0]         s4_pilot,
  input  logic [8:0]          s4_pilot_index,
  input  logic                s4_symbol_end_ok,
  input  logic                s4_damage_event,

  // Time sums are valid with corr_valid, frequency sums in the cycle after
  output logic                corr_valid,
  output logic signed [33:0]  corr_time_re,
  output logic signed [33:0]  corr_time_im,
  output logic                corr_pair,
  output logic signed [33:0]  corr_freq_re,
  output logic signed [33:0]  corr_freq_im,
  output logic [3:0]          corr_span,

  output logic [1:0]          trs_ram_ce,
  output logic [1:0]          trs_ram_we,
  output logic [1:0][7:0]     trs_ram_addr,
  output logic [1:0][63:0]    trs_ram_wdata,
  input  logic [1:0][63:0]    trs_ram_rdata
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       trs_active;
  logic       phase_run;
  logic       product_valid;
  logic       sum_valid;
  logic [4:0] end_delay;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s4_symbol_start | trs_active | phase_run | product_valid | sum_valid
              | (|end_delay) | corr_valid | (|trs_ram_ce) | config_taken | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Symbol state
  // --------------------------------------------------------------------------

  logic       stored_valid;
  logic [4:0] stored_slot;
  logic [3:0] stored_symbol;
  logic       stored_bank;
  logic [8:0] stored_count;

  logic [4:0] symbol_slot;
  logic [3:0] symbol_index;
  logic       symbol_bank;
  logic       symbol_pair;
  logic [3:0] symbol_span;

  logic       trs_start;
  logic       ok_end;
  logic       killed;
  logic       start_pair;
  logic [8:0] pilot_count;

  assign trs_start = s4_symbol_start & s4_trs_symbol;
  assign ok_end    = s4_symbol_end_ok & trs_active;
  assign killed    = trs_active & (s4_symbol_start | s4_damage_event);

  // A TRS symbol still in progress at a start is interrupted, so the
  // stored symbol is lost before the new one can pair with it.
  assign start_pair = stored_valid
                    & !trs_active
                    & (stored_slot == s4_slot)
                    & (stored_symbol < s4_symbol);

  assign pilot_count = {cfg.n_rb, 1'b0} + {2'b00, cfg.n_rb};

  always_ff @(posedge gclk) begin
    if (rst) begin
      trs_active   <= 1'b0;
      stored_valid <= 1'b0;
      stored_bank  <= 1'b0;
    end else begin
      if (s4_symbol_start) begin
        trs_active <= s4_trs_symbol;
      end else if (s4_symbol_end_ok | s4_damage_event) begin
        trs_active <= 1'b0;
      end

      // A new configuration may change N_RB or TRS_K0
      if (killed | config_taken) begin
        stored_valid <= 1'b0;
      end else if (ok_end) begin
        stored_valid <= 1'b1;
      end

      if (ok_end) begin
        stored_bank <= symbol_bank;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (trs_start) begin
      symbol_slot  <= s4_slot;
      symbol_index <= s4_symbol;
      symbol_bank  <= !stored_bank;
      symbol_pair  <= start_pair;
      symbol_span  <= s4_symbol - stored_symbol;
    end

    if (ok_end) begin
      stored_slot   <= symbol_slot;
      stored_symbol <= symbol_index;
      stored_count  <= pilot_count;
      corr_pair     <= symbol_pair;
      corr_span     <= symbol_span;
    end
  end

  // --------------------------------------------------------------------------
  // Pilot take
  // --------------------------------------------------------------------------

  logic        take;
  logic        take_pair;
  logic        take_bank;
  logic        take_freq;
  logic [11:0] pilot_i;
  logic [11:0] pilot_q;

  assign take      = s4_trs_pilot_strobe
                   & (s4_symbol_start ? s4_trs_symbol : (trs_active & !s4_damage_event));
  assign take_pair = s4_symbol_start ? start_pair : symbol_pair;
  assign take_bank = s4_symbol_start ? !stored_bank : symbol_bank;

  // Pilots beyond the stored symbol's length have no partner
  assign take_freq = take_pair & (s4_pilot_index < stored_count);

  // Round by 16 and saturate to 12 bits
  function automatic logic [11:0] round_pilot(input logic [15:0] value);
    logic [11:0] high;
    logic        round_up;
    high     = value[15:4];
    round_up = value[3] & (!value[15] | (value[2:0] != 3'd0));
    if ((high == 12'h7FF) && round_up) begin
      round_pilot = 12'h7FF;
    end else begin
      round_pilot = high + {11'd0, round_up};
    end
  endfunction

  assign pilot_i = round_pilot(s4_pilot[15:0]);
  assign pilot_q = round_pilot(s4_pilot[31:16]);

  // --------------------------------------------------------------------------
  // Operands and phases
  // --------------------------------------------------------------------------

  // Each pilot takes four phases, one product pair each:
  //   0: time real   1: time imaginary   2: frequency real   3: frequency imaginary
  // The x registers swap every phase so that the products stay in place.
  logic signed [11:0] x_first;
  logic signed [11:0] x_second;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [12:0] y_im_negated;
  logic [1:0]         phase;
  logic               swapped;
  logic               time_on;
  logic               freq_on;
  logic               time_first;
  logic               freq_first;
  logic               odd_pilot;
  logic               read_bank;
  logic [63:0]        read_word;

  assign swapped   = phase_run & phase[0];
  assign read_word = trs_ram_rdata[read_bank];

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase_run <= 1'b0;
    end else if (take) begin
      phase_run <= 1'b1;
    end else if (phase == 2'd3) begin
      phase_run <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      phase        <= 2'd0;
      x_first      <= pilot_i;
      x_second     <= pilot_q;
      y_re         <= swapped ? x_second : x_first;
      y_im         <= swapped ? x_first : x_second;
      y_im_negated <= swapped ? -13'(x_first) : -13'(x_second);
      time_on      <= (s4_pilot_index != 9'd0);
      freq_on      <= take_freq;
      time_first   <= (s4_pilot_index == 9'd1);
      freq_first   <= (s4_pilot_index == 9'd0);
      odd_pilot    <= s4_pilot_index[0];
      read_bank    <= stored_bank;
    end else if (phase_run) begin
      phase    <= phase + 2'd1;
      x_first  <= x_second;
      x_second <= x_first;

      // Read data of the stored word, issued in phase 0
      if ((phase == 2'd1) && freq_on) begin
        y_re         <= odd_pilot ? read_word[43:32] : read_word[11:0];
        y_im         <= odd_pilot ? read_word[59:48] : read_word[27:16];
        y_im_negated <= odd_pilot ? -13'($signed(read_word[59:48])) : -13'($signed(read_word[27:16]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pilot memories
  // --------------------------------------------------------------------------

  // The new pilot is written in the cycle after its take, while y still
  // holds the previous pilot, so an odd pilot writes the whole word.
  logic [7:0]  ram_address;
  logic [63:0] ram_word;

  always_ff @(posedge gclk) begin
    if (rst) begin
      trs_ram_ce <= 2'b00;
      trs_ram_we <= 2'b00;
    end else begin
      trs_ram_we[0] <= take & !take_bank;
      trs_ram_we[1] <= take & take_bank;
      trs_ram_ce[0] <= take & (!take_bank | (take_freq & !stored_bank));
      trs_ram_ce[1] <= take & (take_bank | (take_freq & stored_bank));
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      ram_address <= s4_pilot_index[8:1];
    end
  end

  assign ram_word = odd_pilot ? {4'd0, x_second, 4'd0, x_first, 4'd0, y_im, 4'd0, y_re}
                              : {32'd0, 4'd0, x_second, 4'd0, x_first};

  assign trs_ram_addr[0]  = ram_address;
  assign trs_ram_addr[1]  = ram_address;
  assign trs_ram_wdata[0] = ram_word;
  assign trs_ram_wdata[1] = ram_word;

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic [1:0]         product_phase;
  logic               product_first;
  logic signed [12:0] y_im_wide;
  logic signed [12:0] y_im_signed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= phase_run & (phase[1] ? freq_on : time_on);
    end
  end

  always_ff @(posedge gclk) begin
    product_phase <= phase;
    product_first <= phase[1] ? freq_first : time_first;
  end

  // Odd phases take the difference of the two products. The negated
  // multiplier is loaded with y_im, to keep the negation off this path.
  assign y_im_wide   = 13'(y_im);
  assign y_im_signed = phase[0] ? y_im_negated : y_im_wide;

  // --------------------------------------------------------------------------
  // Product pair sum
  // --------------------------------------------------------------------------

  // Two register stages, as the product and sum registers they replace
  logic signed [24:0] sum_value;
  logic [1:0]         sum_phase;
  logic               sum_first;

  csa_sum #(
    .TERMS              (2),
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (13),
    .SUM_WIDTH          (25),
    .REG_LEVEL          (3)
  ) u_pair_sum (
    .clk           (gclk),
    .multiplicands ({x_second, x_first}),
    .multipliers   ({y_im_signed, 13'(y_re)}),
    .sum           (sum_value)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sum_phase <= product_phase;
    sum_first <= product_first;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // The first term of each sum loads, so the previous symbol's sums stay
  // readable until the new symbol's first products arrive.
  logic signed [33:0] accumulator;
  logic signed [33:0] accumulated;

  always_comb begin
    case (sum_phase)
      2'd0:    accumulator = corr_time_re;
      2'd1:    accumulator = corr_time_im;
      2'd2:    accumulator = corr_freq_re;
      default: accumulator = corr_freq_im;
    endcase
  end

  assign accumulated = (sum_first ? 34'sd0 : accumulator) + 34'(sum_value);

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      case (sum_phase)
        2'd0:    corr_time_re <= accumulated;
        2'd1:    corr_time_im <= accumulated;
        2'd2:    corr_freq_re <= accumulated;
        default: corr_freq_im <= accumulated;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Result strobe
  // --------------------------------------------------------------------------

  // The last pilot comes 3 - TRS_K0 beats before the symbol end. Its time
  // sums are complete 5 cycles after the pilot and its frequency sums 7
  // cycles after, so they are read at end + 3 + TRS_K0 and the cycle after.
  always_ff @(posedge gclk) begin
    if (rst) begin
      end_delay  <= '0;
      corr_valid <= 1'b0;
    end else begin
      end_delay  <= {end_delay[3:0], ok_end};
      corr_valid <= end_delay[3'd1 + {1'b0, cfg.trs_k0}];
    end
  end

endmodule
