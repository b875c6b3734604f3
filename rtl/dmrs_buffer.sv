// ============================================================================
// dmrs_buffer.sv
// DMRS pilot buffer, time averager and pilot stream
// ============================================================================

module dmrs_buffer
  import chest_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  chest_cfg_t       cfg,
  input  logic             config_taken,

  input  logic             s1_beat,
  input  logic [19:0]      s1_tuser,
  input  logic             s1_symbol_start,
  input  logic             s1_in_symbol,
  input  logic             s1_symbol_dmrs,
  input  logic             s1_end_ok,

  output logic             s2_dmrs_replace,
  output logic             s2_dmrs_average,
  output logic             s2_stored,
  output logic             s2_empty,

  input  logic             s4_beat,
  input  logic [19:0]      s4_tuser,
  input  logic             s4_tlast,
  input  logic             s4_error,
  input  logic             s4_beat_dmrs,
  input  logic             s4_beat_trs,
  input  logic             s4_symbol_start,
  input  logic             s4_dmrs_pilot,
  input  logic [31:0]      s4_pilot,
  input  logic             s4_dmrs_replace,
  input  logic             s4_dmrs_average,
  input  logic             s4_stored,
  input  logic             s4_empty,
  input  logic             s4_damage_event,

  output logic             s5_beat,
  output logic [10:0]      s5_subcarrier,
  output logic [19:0]      s5_tuser,
  output logic             s5_tlast,
  output logic             s5_error,
  output logic             s5_empty,
  output logic             s5_dmrs,
  output logic             s5_trs,
  output logic             s5_symbol_start,
  output logic             s5_pilot_strobe,
  output logic [31:0]      s5_pilot,
  output logic             s5_damage_event,

  output logic [1:0]       dmrs_ram_ce,
  output logic [1:0]       dmrs_ram_we,
  output logic [1:0][7:0]  dmrs_ram_addr,
  output logic [1:0][63:0] dmrs_ram_wdata,
  input  logic [1:0][63:0] dmrs_ram_rdata
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic [1:0] read_request;
  logic       read_pending;
  logic       write_pending;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s1_beat | (|read_request) | read_pending | write_pending | s4_beat | s4_damage_event
              | s5_beat | s5_damage_event | config_taken | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Buffer state and symbol mode, decided at the symbol start
  // --------------------------------------------------------------------------

  logic       buffer_valid;
  logic [4:0] epoch_slot;
  logic [3:0] epoch_symbol;

  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic [3:0]  previous_symbol;
  logic [15:0] dmrs_mask_wide;
  logic        epoch_match;
  logic        start_average;
  logic        start_replace;
  logic        start_stored;
  logic        start_empty;

  assign slot            = s1_tuser[19:15];
  assign symbol          = s1_tuser[14:11];
  assign previous_symbol = symbol - 4'd1;
  assign dmrs_mask_wide  = {2'b00, cfg.dmrs_mask};

  // Symbol 0 looks up mask bit 15, which is zero
  assign epoch_match = buffer_valid
                     & dmrs_mask_wide[previous_symbol]
                     & (epoch_slot == slot)
                     & (epoch_symbol == previous_symbol);

  assign start_average = s1_symbol_dmrs & epoch_match;
  assign start_replace = s1_symbol_dmrs & !epoch_match;
  assign start_stored  = !s1_symbol_dmrs & buffer_valid;
  assign start_empty   = !s1_symbol_dmrs & !buffer_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      buffer_valid    <= 1'b0;
      s2_dmrs_replace <= 1'b0;
      s2_dmrs_average <= 1'b0;
      s2_stored       <= 1'b0;
      s2_empty        <= 1'b0;
    end else begin
      if (s1_symbol_start) begin
        s2_dmrs_replace <= start_replace;
        s2_dmrs_average <= start_average;
        s2_stored       <= start_stored;
        s2_empty        <= start_empty;
      end
      // A new configuration may change N_RB or the comb offset, so the
      // buffer's words no longer match the carrier.
      if (config_taken) begin
        buffer_valid <= 1'b0;
      end else if (s1_symbol_start & s1_symbol_dmrs) begin
        buffer_valid <= 1'b0;
      end else if (s1_end_ok & s1_symbol_dmrs) begin
        buffer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_end_ok & s1_symbol_dmrs) begin
      epoch_slot   <= slot;
      epoch_symbol <= symbol;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------

  // Pilot m = subcarrier >> 1 sits in bank m[1], address m >> 2, half m[0].
  // A word is read as its even pilot moves from S2 to S3 and captured as the
  // pilot enters S4, because the SRAM data is valid for one cycle only. The
  // odd pilot two beats later takes the upper half of the same capture.
  logic       reads_buffer;
  logic       even_pilot;
  logic       read_next;
  logic [7:0] read_address;
  logic       read_bank;

  assign reads_buffer = s1_symbol_start ? (start_average | start_stored)
                                        : (s2_dmrs_average | s2_stored);
  assign even_pilot   = (s1_tuser[0] == cfg.dmrs_offset) & !s1_tuser[1];
  assign read_next    = s1_in_symbol & even_pilot & reads_buffer;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_request <= 2'b00;
      read_pending <= 1'b0;
    end else begin
      read_request <= {read_next & s1_tuser[2], read_next & !s1_tuser[2]};
      read_pending <= |read_request;
    end
  end

  logic [63:0] read_word;

  always_ff @(posedge gclk) begin
    if (read_next) begin
      read_address <= s1_tuser[10:3];
    end
    if (|read_request) begin
      read_bank <= read_request[1];
    end
    if (read_pending) begin
      read_word <= dmrs_ram_rdata[read_bank];
    end
  end

  // --------------------------------------------------------------------------
  // S5 pilot value
  // --------------------------------------------------------------------------

  logic [31:0]        stored_pilot;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [15:0]        average_i;
  logic [15:0]        average_q;
  logic [31:0]        pilot_next;

  assign stored_pilot = s4_tuser[1] ? read_word[63:32] : read_word[31:0];

  // rnd(LS + stored, 1) stays within 16 bits
  assign sum_i = 17'(signed'(s4_pilot[15:0]))  + 17'(signed'(stored_pilot[15:0]));
  assign sum_q = 17'(signed'(s4_pilot[31:16])) + 17'(signed'(stored_pilot[31:16]));

  assign average_i = 16'((sum_i + 17'(!sum_i[16])) >>> 1);
  assign average_q = 16'((sum_q + 17'(!sum_q[16])) >>> 1);

  always_comb begin
    if (s4_error) begin
      pilot_next = '0;
    end else if (s4_dmrs_average) begin
      pilot_next = {average_q, average_i};
    end else if (s4_dmrs_replace) begin
      pilot_next = s4_pilot;
    end else if (s4_stored) begin
      pilot_next = stored_pilot;
    end else begin
      pilot_next = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer writes and SRAM ports
  // --------------------------------------------------------------------------

  // A word is written from the write register the cycle after its odd pilot
  // leaves S4. A read of the same bank goes first and the write waits. They
  // meet only when a symbol that reads the buffer starts one idle cycle after
  // a DMRS symbol ends, and that bank is not read again for eight cycles.
  logic        write_pilot;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic        write_now;

  assign write_pilot = s4_dmrs_pilot & !s4_error & (s4_dmrs_replace | s4_dmrs_average);
  assign write_now   = write_pending & !read_request[write_bank];

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (write_pilot & s4_tuser[1]) | (write_pending & !write_now);
    end
  end

  always_ff @(posedge gclk) begin
    if (write_pilot & !s4_tuser[1]) begin
      write_word[31:0] <= pilot_next;
    end
    if (write_pilot & s4_tuser[1]) begin
      write_word[63:32] <= pilot_next;
      write_address     <= s4_tuser[10:3];
      write_bank        <= s4_tuser[2];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;

    assign write_here        = write_now & (write_bank == 1'(b));
    assign dmrs_ram_ce[b]    = read_request[b] | write_here;
    assign dmrs_ram_we[b]    = write_here;
    assign dmrs_ram_addr[b]  = write_here ? write_address : read_address;
    assign dmrs_ram_wdata[b] = write_word;
  end

  // --------------------------------------------------------------------------
  // S5 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      s5_beat         <= 1'b0;
      s5_error        <= 1'b0;
      s5_empty        <= 1'b0;
      s5_dmrs         <= 1'b0;
      s5_trs          <= 1'b0;
      s5_symbol_start <= 1'b0;
      s5_pilot_strobe <= 1'b0;
      s5_damage_event <= 1'b0;
    end else begin
      s5_beat         <= s4_beat;
      s5_error        <= s4_error;
      s5_empty        <= s4_empty;
      s5_dmrs         <= s4_beat_dmrs;
      s5_trs          <= s4_beat_trs;
      s5_symbol_start <= s4_symbol_start;
      s5_pilot_strobe <= s4_dmrs_pilot;
      s5_damage_event <= s4_damage_event;
    end
  end

  always_ff @(posedge gclk) begin
    s5_tuser <= s4_tuser;
    s5_tlast <= s4_tlast;
    if (s4_dmrs_pilot) begin
      s5_pilot <= pilot_next;
    end
  end

  assign s5_subcarrier = s5_tuser[10:0];

endmodule
