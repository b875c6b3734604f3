// ============================================================================
// apb_regs.sv
// APB register file and clock-domain crossings
// ============================================================================

module apb_regs
  import chest_pkg::*;
#(
  parameter int NUM_TAPS = 6
) (
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         dsp_clk,
  input  logic         dsp_rst,
  input  logic         power_on_rst,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  output chest_cfg_t   cfg,
  output logic         config_taken,
  input  logic         idle,
  input  logic         apply_hold,
  output logic         apply_request,
  output logic         apply_disables,
  input  logic         error_event,
  input  logic         update_event,
  input  logic [23:0]  freq_step,
  input  logic [23:0]  time_drift,

  output logic         kernel_access_valid,
  output logic         kernel_access_write,
  output logic [7:0]   kernel_access_address,
  output logic [127:0] kernel_access_wdata,
  input  logic [127:0] kernel_access_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_APPLY        = 12'h008;
  localparam logic [11:0] ADDR_CARRIER      = 12'h00C;
  localparam logic [11:0] ADDR_SYMBOLS      = 12'h010;
  localparam logic [11:0] ADDR_DMRS_ID      = 12'h014;
  localparam logic [11:0] ADDR_TRS_ID       = 12'h018;
  localparam logic [11:0] ADDR_TRACKING     = 12'h01C;
  localparam logic [11:0] ADDR_DMRS_X1      = 12'h020;
  localparam logic [11:0] ADDR_DMRS_X2_JUMP = 12'h024;
  localparam logic [11:0] ADDR_TRS_X1       = 12'h028;
  localparam logic [11:0] ADDR_TRS_X2_JUMP  = 12'h02C;
  localparam logic [11:0] ADDR_STATUS       = 12'h040;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h044;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h048;
  localparam logic [11:0] ADDR_FREQ_STEP    = 12'h04C;
  localparam logic [11:0] ADDR_TIME_DRIFT   = 12'h050;
  localparam logic [11:0] ADDR_REVISION     = 12'h054;
  localparam logic [11:0] ADDR_KERNEL_CMD   = 12'h060;
  localparam logic [11:0] ADDR_KERNEL_DATA  = 12'h070;

  localparam logic [31:0] ID_VALUE = {16'hC4E5, 8'(latency(NUM_TAPS)), 8'(NUM_TAPS)};

  // All-layer release 1.3, major and minor in one nibble each
  localparam logic [7:0] RELEASE = 8'h13;
  localparam int         METAL_WIDTH = 4;

  // Word indexes of the staged registers CARRIER to TRS_X2_JUMP
  localparam int WORD_CARRIER      = int'(ADDR_CARRIER[11:2]);
  localparam int WORD_SYMBOLS      = int'(ADDR_SYMBOLS[11:2]);
  localparam int WORD_DMRS_ID      = int'(ADDR_DMRS_ID[11:2]);
  localparam int WORD_TRS_ID       = int'(ADDR_TRS_ID[11:2]);
  localparam int WORD_TRACKING     = int'(ADDR_TRACKING[11:2]);
  localparam int WORD_DMRS_X1      = int'(ADDR_DMRS_X1[11:2]);
  localparam int WORD_DMRS_X2_JUMP = int'(ADDR_DMRS_X2_JUMP[11:2]);
  localparam int WORD_TRS_X1       = int'(ADDR_TRS_X1[11:2]);
  localparam int WORD_TRS_X2_JUMP  = int'(ADDR_TRS_X2_JUMP[11:2]);
  localparam int CONFIG_FIRST      = WORD_CARRIER;
  localparam int CONFIG_LAST       = WORD_TRS_X2_JUMP;

  // Writable bits of each staged word
  function automatic logic [31:0] config_mask(input int index);
    case (index)
      WORD_CARRIER:      config_mask = 32'h003F_317F;
      WORD_SYMBOLS:      config_mask = 32'h3FFF_3FFF;
      WORD_DMRS_ID:      config_mask = 32'h0001_FFFF;
      WORD_TRS_ID:       config_mask = 32'h0000_03FF;
      WORD_TRACKING:     config_mask = 32'h07FF_0377;
      WORD_DMRS_X1:      config_mask = 32'h7FFF_FFFF;
      WORD_DMRS_X2_JUMP: config_mask = 32'h7FFF_FFFF;
      WORD_TRS_X1:       config_mask = 32'h7FFF_FFFF;
      WORD_TRS_X2_JUMP:  config_mask = 32'h7FFF_FFFF;
      default:           config_mask = 32'h0000_0000;
    endcase
  endfunction

  // Reset value of each staged word
  function automatic logic [31:0] config_default(input int index);
    case (index)
      WORD_CARRIER:      config_default = {10'd0, DEFAULT_SLOTS_PER_FRAME, 9'd0, DEFAULT_N_RB};
      WORD_SYMBOLS:      config_default = {2'd0, DEFAULT_TRS_MASK, 2'd0, DEFAULT_DMRS_MASK};
      WORD_TRACKING:     config_default = {5'd0, DEFAULT_K_DC, 9'd0, DEFAULT_LOOP_SHIFT, 1'b0, DEFAULT_LOOP_SHIFT};
      WORD_DMRS_X1:      config_default = {1'b0, DEFAULT_X1};
      WORD_DMRS_X2_JUMP: config_default = {1'b0, DEFAULT_X2_JUMP};
      WORD_TRS_X1:       config_default = {1'b0, DEFAULT_X1};
      WORD_TRS_X2_JUMP:  config_default = {1'b0, DEFAULT_X2_JUMP};
      default:           config_default = 32'h0000_0000;
    endcase
  endfunction

  // Holdoffs after a requester's own reset, at least four cycles of the
  // other clock: 2 apb cycles cover 4 dsp cycles, 48 dsp cycles cover 4 apb
  // cycles at the functional periods.
  localparam int APB_HOLDOFF = 2;
  localparam int DSP_HOLDOFF = 48;

  localparam int KERNEL_ADDRESS_WIDTH = 8;
  localparam int KERNEL_DATA_WIDTH    = 128;
  localparam int KERNEL_WORDS         = KERNEL_DATA_WIDTH / 32;

  // Crossing payloads
  typedef struct packed {
    logic        enabled;
    logic        idle;
    logic [7:0]  error_count;
    logic [7:0]  update_count;
    logic [23:0] freq_step;
    logic [23:0] time_drift;
    logic        error_changed;
    logic        update_changed;
  } status_word_t;

  typedef struct packed {
    logic                            write;
    logic [KERNEL_ADDRESS_WIDTH-1:0] address;
    logic [KERNEL_DATA_WIDTH-1:0]    data;
  } kernel_request_t;

  // --------------------------------------------------------------------------
  // APB decode
  // --------------------------------------------------------------------------

  logic        decode;
  logic        write_decode;
  logic        transfer_decoded;
  logic        transfer_done;
  logic [11:0] register_address;
  logic [9:0]  word_index;

  logic        select_id;
  logic        select_ctrl;
  logic        select_apply;
  logic        select_config;
  logic        select_status;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        select_freq_step;
  logic        select_time_drift;
  logic        select_revision;
  logic        select_kernel_cmd;
  logic        select_kernel_data;
  logic        select_read_only;
  logic        mapped;

  logic        carrier_invalid;
  logic        kernel_refused;
  logic        write_error;
  logic        access_error;
  logic        write_accepted;
  logic        kernel_command;

  assign decode           = apb_psel & !transfer_decoded;
  assign write_decode     = decode & apb_pwrite;
  assign transfer_done    = apb_psel & apb_penable & apb_pready;
  assign register_address = {apb_paddr[11:2], 2'b00};
  assign word_index       = apb_paddr[11:2];

  assign select_id          = (register_address == ADDR_ID);
  assign select_ctrl        = (register_address == ADDR_CTRL);
  assign select_apply       = (register_address == ADDR_APPLY);
  assign select_config      = (word_index >= 10'(CONFIG_FIRST)) & (word_index <= 10'(CONFIG_LAST));
  assign select_status      = (register_address == ADDR_STATUS);
  assign select_irq_status  = (register_address == ADDR_IRQ_STATUS);
  assign select_irq_enable  = (register_address == ADDR_IRQ_ENABLE);
  assign select_freq_step   = (register_address == ADDR_FREQ_STEP);
  assign select_time_drift  = (register_address == ADDR_TIME_DRIFT);
  assign select_revision    = (register_address == ADDR_REVISION);
  assign select_kernel_cmd  = (register_address == ADDR_KERNEL_CMD);
  assign select_kernel_data = (register_address[11:4] == ADDR_KERNEL_DATA[11:4]);

  assign select_read_only = select_id | select_status | select_freq_step | select_time_drift
                          | select_revision;

  assign mapped = select_read_only | select_ctrl | select_apply | select_config | select_irq_status
                | select_irq_enable | select_kernel_cmd | select_kernel_data;

  // --------------------------------------------------------------------------
  // Access checks
  // --------------------------------------------------------------------------

  logic         apply_pending;
  logic         kernel_channel_busy;
  logic         dsp_reset_synced;
  status_word_t status;

  assign carrier_invalid = (apb_pwdata[6:0] < 7'd6) | (apb_pwdata[6:0] > 7'd106)
                         | (apb_pwdata[21:16] < 6'd1) | (apb_pwdata[21:16] > 6'd32);

  // A pending apply may enable the estimator before any status word shows
  // it, so a kernel command is refused until the apply has completed.
  assign kernel_refused = status.enabled
                        | !status.idle
                        | dsp_reset_synced
                        | kernel_channel_busy
                        | apply_pending;

  assign write_error = !mapped
                     | select_read_only
                     | ((select_ctrl | select_apply | select_config) & apply_pending)
                     | ((register_address == ADDR_CARRIER) & carrier_invalid)
                     | (select_kernel_cmd & kernel_refused);

  assign access_error   = apb_pwrite ? write_error : !mapped;
  assign write_accepted = write_decode & !write_error;
  assign kernel_command = write_accepted & select_kernel_cmd;

  // --------------------------------------------------------------------------
  // Staged configuration
  // --------------------------------------------------------------------------

  logic        ctrl_enable;
  logic [31:0] config_word [CONFIG_FIRST:CONFIG_LAST];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ctrl_enable <= 1'b0;
    end else if (write_accepted && select_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // One gate per word, opened by its write select
  for (genvar index = CONFIG_FIRST; index <= CONFIG_LAST; index++) begin : g_config
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (apb_clk),
      .enable  ((write_accepted & (word_index == 10'(index))) | apb_rst),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (apb_rst) begin
        value <= config_default(index);
      end else begin
        value <= apb_pwdata & config_mask(index);
      end
    end

    assign config_word[index] = value;
  end

  // --------------------------------------------------------------------------
  // Apply channel, apb to dsp
  // --------------------------------------------------------------------------

  chest_cfg_t apply_data;
  chest_cfg_t apply_received;
  logic       apply_wanted;
  logic       apply_ready;
  logic       apply_busy;
  logic       apply_done;
  logic       apply_take;
  logic [6:0] staged_n_rb;

  assign staged_n_rb = config_word[WORD_CARRIER][6:0];

  // Staged fields, with N_SC = 12 N_RB
  always_comb begin
    apply_data.enable          = ctrl_enable;
    apply_data.n_rb            = staged_n_rb;
    apply_data.n_sc            = 11'(staged_n_rb) * 11'd12;
    apply_data.dmrs_offset     = config_word[WORD_CARRIER][8];
    apply_data.trs_k0          = config_word[WORD_CARRIER][13:12];
    apply_data.slots_per_frame = config_word[WORD_CARRIER][21:16];
    apply_data.dmrs_mask       = config_word[WORD_SYMBOLS][13:0];
    apply_data.trs_mask        = config_word[WORD_SYMBOLS][29:16];
    apply_data.dmrs_n_id       = config_word[WORD_DMRS_ID][15:0];
    apply_data.dmrs_n_scid     = config_word[WORD_DMRS_ID][16];
    apply_data.trs_n_id        = config_word[WORD_TRS_ID][9:0];
    apply_data.freq_shift      = config_word[WORD_TRACKING][2:0];
    apply_data.time_shift      = config_word[WORD_TRACKING][6:4];
    apply_data.delay_class     = config_word[WORD_TRACKING][9:8];
    apply_data.k_dc            = config_word[WORD_TRACKING][26:16];
    apply_data.dmrs_x1         = config_word[WORD_DMRS_X1][30:0];
    apply_data.dmrs_x2_jump    = config_word[WORD_DMRS_X2_JUMP][30:0];
    apply_data.trs_x1          = config_word[WORD_TRS_X1][30:0];
    apply_data.trs_x2_jump     = config_word[WORD_TRS_X2_JUMP][30:0];
  end

  // Apply command
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apply_wanted <= 1'b0;
    end else if (write_accepted && select_apply && apb_pwdata[0]) begin
      apply_wanted <= 1'b1;
    end else if (apply_ready) begin
      apply_wanted <= 1'b0;
    end
  end

  assign apply_pending = apply_wanted | apply_busy;

  cdc_handshake #(
    .DATA_WIDTH          ($bits(chest_cfg_t)),
    .SOURCE_HOLDOFF      (APB_HOLDOFF),
    .DESTINATION_HOLDOFF (0)
  ) u_apply_channel (
    .scan_en                 (scan_en),
    .source_clk              (apb_clk),
    .source_rst              (apb_rst),
    .source_start            (apply_wanted),
    .source_withdraw         (1'b0),
    .source_data             (apply_data),
    .source_ready            (apply_ready),
    .source_busy             (apply_busy),
    .source_acknowledged     (),
    .source_done             (apply_done),
    .destination_clk         (dsp_clk),
    .destination_rst         (dsp_rst),
    .destination_acknowledge (apply_take),
    .destination_request     (apply_request),
    .destination_fresh       (),
    .destination_data        (apply_received)
  );

  // Applied configuration
  // Only a power-on reset opens this gate: a lone dsp reset keeps the
  // applied configuration.
  logic applied_clk;

  // Taken at the edge after the input stage's hold has started, at an edge
  // that accepted no beat, from the 64th after the last accepted beat on.
  // The input stage holds tready low for an apply that clears ENABLE.
  assign apply_disables = !apply_received.enable;
  assign apply_take     = apply_request & apply_hold;
  assign config_taken   = apply_take;

  clock_gate u_applied_gate (
    .clk     (dsp_clk),
    .enable  (apply_take | power_on_rst),
    .scan_en (scan_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (power_on_rst) begin
      cfg <= DEFAULT_CFG;
    end else begin
      cfg <= apply_received;
    end
  end

  // --------------------------------------------------------------------------
  // Status channel, dsp to apb
  // --------------------------------------------------------------------------

  logic [7:0]   error_count;
  logic [7:0]   update_count;
  status_word_t status_data;
  status_word_t status_held;
  logic         status_request;

  logic         status_load;
  logic         status_acknowledged;
  logic [1:0]   count_cleared;
  logic [1:0]   count_cleared_sent;

  // Event counts
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      error_count  <= 8'd0;
      update_count <= 8'd0;
    end else begin
      error_count  <= error_count + 8'(error_event);
      update_count <= update_count + 8'(update_event);
    end
  end

  // Counts cleared by a dsp reset while not 0
  // Each flag is set by a dsp reset that clears a count that is not 0, and
  // every word loaded while it is set carries the change. A second flag
  // tells whether the held word is such a word. The first flag is cleared
  // once the apb side has acknowledged a word that carries it, whether or not
  // the request is still high, since a dsp reset drops the request at once
  // while the apb side may still take the held word. A reset that clears a
  // count that is not 0 sets the flag again and marks the held word as not
  // carrying it, since that word was loaded before the reset. Power-on
  // clears both.
  logic [1:0] count_nonzero;

  assign count_nonzero = {update_count != 8'd0, error_count != 8'd0};

  // Index 0 is ERROR_COUNT, index 1 UPDATE_COUNT
  always_ff @(posedge dsp_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (power_on_rst) begin
        count_cleared[index]      <= 1'b0;
        count_cleared_sent[index] <= 1'b0;
      end else if (dsp_rst && count_nonzero[index]) begin
        count_cleared[index]      <= 1'b1;
        count_cleared_sent[index] <= 1'b0;
      end else if (status_acknowledged && count_cleared_sent[index]) begin
        count_cleared[index]      <= 1'b0;
        count_cleared_sent[index] <= 1'b0;
      end else if (status_load) begin
        count_cleared_sent[index] <= count_cleared[index];
      end
    end
  end

  // Word with its changes against the last word sent
  always_comb begin
    status_data.enabled        = cfg.enable;
    status_data.idle           = idle;
    status_data.error_count    = error_count;
    status_data.update_count   = update_count;
    status_data.freq_step      = freq_step;
    status_data.time_drift     = time_drift;
    status_data.error_changed  = count_cleared[0] | (error_count != status_held.error_count);
    status_data.update_changed = count_cleared[1] | (update_count != status_held.update_count);
  end

  // A new word is sent as soon as the previous one has completed
  cdc_handshake #(
    .DATA_WIDTH          ($bits(status_word_t)),
    .SOURCE_HOLDOFF      (DSP_HOLDOFF),
    .DESTINATION_HOLDOFF (0)
  ) u_status_channel (
    .scan_en                 (scan_en),
    .source_clk              (dsp_clk),
    .source_rst              (dsp_rst),
    .source_start            (1'b1),
    .source_withdraw         (1'b0),
    .source_data             (status_data),
    .source_ready            (status_load),
    .source_busy             (),
    .source_acknowledged     (status_acknowledged),
    .source_done             (),
    .destination_clk         (apb_clk),
    .destination_rst         (apb_rst),
    .destination_acknowledge (1'b1),
    .destination_request     (status_request),
    .destination_fresh       (),
    .destination_data        (status_held)
  );

  // Status word, zero until the first arrives
  logic status_clk;
  logic status_arrived;
  logic status_valid;
  logic status_has_previous;

  clock_gate u_status_gate (
    .clk     (apb_clk),
    .enable  (status_request | apb_rst),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (apb_rst) begin
      status <= '0;
    end else begin
      status <= status_held;
    end
  end

  // The first word after a reset has no previous word to differ from
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_arrived      <= 1'b0;
      status_valid        <= 1'b0;
      status_has_previous <= 1'b0;
    end else begin
      status_arrived <= status_request;
      if (status_request) begin
        status_valid        <= 1'b1;
        status_has_previous <= status_valid;
      end
    end
  end

  // dsp reset state, live
  sync_2ff u_dsp_reset_status_sync (
    .clk (apb_clk),
    .d   (dsp_rst),
    .q   (dsp_reset_synced)
  );

  // --------------------------------------------------------------------------
  // Kernel access channel, apb side
  // --------------------------------------------------------------------------

  logic                            kernel_cmd_clk;
  logic                            kernel_cmd_write;
  logic [KERNEL_ADDRESS_WIDTH-1:0] kernel_cmd_address;
  logic [31:0]                     kernel_data [KERNEL_WORDS];
  logic                            kernel_wanted;
  logic                            kernel_waiting;
  logic                            kernel_abort;
  logic                            kernel_ended;
  logic                            kernel_finish;
  logic                            kernel_ready;
  logic                            kernel_busy;
  logic                            kernel_acknowledged;
  logic                            kernel_done;
  logic                            kernel_response_load;
  logic                            kernel_response_accepted;
  logic [KERNEL_DATA_WIDTH-1:0]    kernel_response_data;
  kernel_request_t                 kernel_request_data;
  kernel_request_t                 kernel_received;
  logic                            kernel_request;
  logic                            kernel_fresh;
  logic                            kernel_answer;

  // Command register, written whatever the outcome
  clock_gate u_kernel_cmd_gate (
    .clk     (apb_clk),
    .enable  ((write_decode & select_kernel_cmd) | apb_rst),
    .scan_en (scan_en),
    .gclk    (kernel_cmd_clk)
  );

  always_ff @(posedge kernel_cmd_clk) begin
    if (apb_rst) begin
      kernel_cmd_write   <= 1'b0;
      kernel_cmd_address <= '0;
    end else begin
      kernel_cmd_write   <= apb_pwdata[31];
      kernel_cmd_address <= apb_pwdata[KERNEL_ADDRESS_WIDTH-1:0];
    end
  end

  // Data words, written by APB or by a read answer
  assign kernel_response_load = kernel_done & !kernel_cmd_write;

  for (genvar word = 0; word < KERNEL_WORDS; word++) begin : g_kernel_data
    logic        word_clk;
    logic        word_write;
    logic [31:0] value;

    assign word_write = write_accepted & select_kernel_data & (apb_paddr[3:2] == 2'(word));

    clock_gate u_gate (
      .clk     (apb_clk),
      .enable  (word_write | kernel_response_load | apb_rst),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (apb_rst) begin
        value <= 32'd0;
      end else if (kernel_response_load) begin
        value <= kernel_response_data[32*word +: 32];
      end else begin
        value <= apb_pwdata;
      end
    end

    assign kernel_data[word] = value;
  end

  // Access sequence
  // The bus waits in the access phase until the dsp side answers, or until
  // the dsp reset is seen, and then until the handshake is back at rest, so
  // that the next command finds the channel free.
  assign kernel_abort  = kernel_waiting & !kernel_ended & dsp_reset_synced & !kernel_done;
  assign kernel_finish = kernel_ended & !kernel_busy & !kernel_acknowledged;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      kernel_wanted  <= 1'b0;
      kernel_waiting <= 1'b0;
      kernel_ended   <= 1'b0;
    end else begin
      if (kernel_command) begin
        kernel_wanted <= 1'b1;
      end else if (kernel_ready || kernel_abort) begin
        kernel_wanted <= 1'b0;
      end

      if (kernel_command) begin
        kernel_waiting <= 1'b1;
      end else if (kernel_finish) begin
        kernel_waiting <= 1'b0;
      end

      if (kernel_done || kernel_abort) begin
        kernel_ended <= 1'b1;
      end else if (kernel_finish) begin
        kernel_ended <= 1'b0;
      end
    end
  end

  assign kernel_channel_busy = kernel_wanted | kernel_busy | kernel_acknowledged;

  always_comb begin
    kernel_request_data.write   = kernel_cmd_write;
    kernel_request_data.address = kernel_cmd_address;
    kernel_request_data.data    = {kernel_data[3], kernel_data[2], kernel_data[1], kernel_data[0]};
  end

  cdc_handshake #(
    .DATA_WIDTH          ($bits(kernel_request_t)),
    .SOURCE_HOLDOFF      (APB_HOLDOFF),
    .DESTINATION_HOLDOFF (DSP_HOLDOFF)
  ) u_kernel_channel (
    .scan_en                 (scan_en),
    .source_clk              (apb_clk),
    .source_rst              (apb_rst),
    .source_start            (kernel_wanted & !kernel_abort),
    .source_withdraw         (kernel_abort),
    .source_data             (kernel_request_data),
    .source_ready            (kernel_ready),
    .source_busy             (kernel_busy),
    .source_acknowledged     (kernel_acknowledged),
    .source_done             (kernel_done),
    .destination_clk         (dsp_clk),
    .destination_rst         (dsp_rst),
    .destination_acknowledge (kernel_answer),
    .destination_request     (kernel_request),
    .destination_fresh       (kernel_fresh),
    .destination_data        (kernel_received)
  );

  // --------------------------------------------------------------------------
  // Kernel access channel, dsp side
  // --------------------------------------------------------------------------

  logic       kernel_serve;
  logic       kernel_accept;
  logic       kernel_refuse;
  logic       kernel_refusing;
  logic [3:0] kernel_step;
  logic       kernel_accepted;
  logic       kernel_read_capture;
  logic       kernel_word_clk;

  // A request still high when the dsp side left reset is refused, because
  // it may have been served before the reset.
  assign kernel_serve  = kernel_request & !(|kernel_step) & !kernel_refusing;
  assign kernel_accept = kernel_serve & kernel_fresh & !cfg.enable & idle;
  assign kernel_refuse = kernel_serve & !kernel_accept;

  // Steps: pulse, wait, read data, answer
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      kernel_step     <= 4'd0;
      kernel_refusing <= 1'b0;
    end else begin
      kernel_step     <= {kernel_step[2:0], kernel_accept};
      kernel_refusing <= kernel_refuse;
    end
  end

  assign kernel_access_valid = kernel_step[0];
  assign kernel_read_capture = kernel_step[2] & !kernel_access_write;
  assign kernel_answer       = kernel_step[3] | kernel_refusing;

  // Access and answer registers, never reset
  // They also carry the answer back to the apb side, which reads them while
  // the synchronized acknowledge is high. A refused request takes in its own
  // data, so that a refused read returns the data words unchanged.
  clock_gate u_kernel_word_gate (
    .clk     (dsp_clk),
    .enable  (kernel_serve | kernel_read_capture),
    .scan_en (scan_en),
    .gclk    (kernel_word_clk)
  );

  always_ff @(posedge kernel_word_clk) begin
    if (kernel_serve) begin
      kernel_accepted       <= kernel_accept;
      kernel_access_write   <= kernel_received.write;
      kernel_access_address <= kernel_received.address;
      kernel_access_wdata   <= kernel_received.data;
    end else begin
      kernel_access_wdata   <= kernel_access_rdata;
    end
  end

  assign kernel_response_accepted = kernel_accepted;
  assign kernel_response_data     = kernel_access_wdata;

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_set;

  assign irq_set = {apply_done,
                    status_arrived & status_has_previous & status.update_changed,
                    status_arrived & status_has_previous & status.error_changed};

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq        <= 1'b0;
    end else begin
      if (write_accepted && select_irq_status) begin
        irq_status <= (irq_status & ~apb_pwdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      if (write_accepted && select_irq_enable) begin
        irq_enable <= apb_pwdata[2:0];
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Metal revision
  // --------------------------------------------------------------------------

  logic [METAL_WIDTH-1:0] metal;

  metal_revision #(
    .WIDTH (METAL_WIDTH)
  ) u_metal_revision (
    .value (metal)
  );

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        response_clk;

  always_comb begin
    read_data = 32'd0;
    if (select_config) begin
      read_data = config_word[word_index[3:0]];
    end
    case (register_address)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {31'd0, ctrl_enable};
      ADDR_APPLY:       read_data = {31'd0, apply_pending};
      ADDR_STATUS:      read_data = {8'd0, status.update_count, status.error_count, 3'd0,
                                     kernel_channel_busy, apply_pending, dsp_reset_synced,
                                     status.idle, status.enabled};
      ADDR_IRQ_STATUS:  read_data = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
      ADDR_FREQ_STEP:   read_data = {{8{status.freq_step[23]}}, status.freq_step};
      ADDR_TIME_DRIFT:  read_data = {{8{status.time_drift[23]}}, status.time_drift};
      ADDR_REVISION:    read_data = {16'd0, RELEASE, 4'd0, metal};
      ADDR_KERNEL_CMD:  read_data = {kernel_cmd_write, 23'd0, kernel_cmd_address};
      default:          ;
    endcase
    if (select_kernel_data) begin
      read_data = kernel_data[apb_paddr[3:2]];
    end
  end

  // Read data only in the access phase of a read
  clock_gate u_response_gate (
    .clk     (apb_clk),
    .enable  (decode | transfer_done | apb_rst),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (apb_rst || !decode || apb_pwrite || access_error) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_data;
    end
  end

  // Each transfer is decoded once, in its setup phase. A transfer that
  // meets the synchronized reset waits with PREADY low and is decoded in the
  // first cycle after the reset.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      transfer_decoded <= 1'b0;
    end else if (decode) begin
      transfer_decoded <= 1'b1;
    end else if (!apb_psel || transfer_done) begin
      transfer_decoded <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (decode) begin
      apb_pready  <= !kernel_command;
      apb_pslverr <= access_error;
    end else if (kernel_done) begin
      apb_pslverr <= !kernel_response_accepted;
    end else if (kernel_abort) begin
      apb_pslverr <= 1'b1;
    end else if (kernel_finish) begin
      apb_pready  <= 1'b1;
    end
  end

endmodule
