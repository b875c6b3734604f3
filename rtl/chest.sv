// ============================================================================
// chest.sv
// Channel estimator top level
// ============================================================================

module chest
  import chest_pkg::*;
#(
  parameter int NUM_TAPS = 6
) (
  input  logic        dsp_clk,
  input  logic        apb_clk,
  input  logic        dsp_rst_n,
  input  logic        apb_rst_n,

  input  logic        s_axis_re_tvalid,
  output logic        s_axis_re_tready,
  input  logic [31:0] s_axis_re_tdata,
  input  logic [19:0] s_axis_re_tuser,
  input  logic        s_axis_re_tlast,

  output logic        m_axis_est_tvalid,
  output logic [31:0] m_axis_est_tdata,
  output logic [23:0] m_axis_est_tuser,
  output logic        m_axis_est_tlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic dsp_rst;
  logic apb_rst;
  logic apb_rst_dsp;
  logic power_on_rst;

  reset_sync u_dsp_reset_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .rst   (dsp_rst)
  );

  reset_sync u_apb_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  reset_sync u_apb_reset_sync_dsp (
    .clk   (dsp_clk),
    .rst_n (apb_rst_n),
    .rst   (apb_rst_dsp)
  );

  assign power_on_rst = dsp_rst & apb_rst_dsp;

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  chest_cfg_t   cfg;
  logic         config_taken;
  logic         idle;
  logic         apply_hold;
  logic         apply_request;
  logic         apply_disables;
  logic         error_event;
  logic         update_event;
  logic [23:0]  freq_step;
  logic [23:0]  time_drift;
  logic         kernel_access_valid;
  logic         kernel_access_write;
  logic [7:0]   kernel_access_address;
  logic [127:0] kernel_access_wdata;
  logic [127:0] kernel_access_rdata;

  apb_regs #(
    .NUM_TAPS (NUM_TAPS)
  ) u_apb_regs (
    .apb_clk               (apb_clk),
    .apb_rst               (apb_rst),
    .dsp_clk               (dsp_clk),
    .dsp_rst               (dsp_rst),
    .power_on_rst          (power_on_rst),
    .scan_en               (scan_en),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .irq                   (irq),
    .cfg                   (cfg),
    .config_taken          (config_taken),
    .idle                  (idle),
    .apply_hold            (apply_hold),
    .apply_request         (apply_request),
    .apply_disables        (apply_disables),
    .error_event           (error_event),
    .update_event          (update_event),
    .freq_step             (freq_step),
    .time_drift            (time_drift),
    .kernel_access_valid   (kernel_access_valid),
    .kernel_access_write   (kernel_access_write),
    .kernel_access_address (kernel_access_address),
    .kernel_access_wdata   (kernel_access_wdata),
    .kernel_access_rdata   (kernel_access_rdata)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic        s1_beat;
  logic [19:0] s1_tuser;
  logic        s1_symbol_start;
  logic        s1_in_symbol;
  logic        s1_symbol_dmrs;
  logic        s1_end_ok;

  logic        s2_beat;
  logic [31:0] s2_tdata;
  logic [19:0] s2_tuser;
  logic        s2_tlast;
  logic        s2_error;
  logic        s2_beat_dmrs;
  logic        s2_beat_trs;
  logic        s2_symbol_start;
  logic        s2_in_symbol;
  logic        s2_symbol_dmrs;
  logic        s2_symbol_trs;
  logic        s2_end_ok;
  logic        s2_damage_event;

  re_input u_re_input (
    .clk              (dsp_clk),
    .rst              (dsp_rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .apply_request    (apply_request),
    .apply_disables   (apply_disables),
    .s_axis_re_tvalid (s_axis_re_tvalid),
    .s_axis_re_tready (s_axis_re_tready),
    .s_axis_re_tdata  (s_axis_re_tdata),
    .s_axis_re_tuser  (s_axis_re_tuser),
    .s_axis_re_tlast  (s_axis_re_tlast),
    .idle             (idle),
    .apply_hold       (apply_hold),
    .error_event      (error_event),
    .s1_beat          (s1_beat),
    .s1_tuser         (s1_tuser),
    .s1_symbol_start  (s1_symbol_start),
    .s1_in_symbol     (s1_in_symbol),
    .s1_symbol_dmrs   (s1_symbol_dmrs),
    .s1_end_ok        (s1_end_ok),
    .s2_beat          (s2_beat),
    .s2_tdata         (s2_tdata),
    .s2_tuser         (s2_tuser),
    .s2_tlast         (s2_tlast),
    .s2_error         (s2_error),
    .s2_beat_dmrs     (s2_beat_dmrs),
    .s2_beat_trs      (s2_beat_trs),
    .s2_symbol_start  (s2_symbol_start),
    .s2_in_symbol     (s2_in_symbol),
    .s2_symbol_dmrs   (s2_symbol_dmrs),
    .s2_symbol_trs    (s2_symbol_trs),
    .s2_end_ok        (s2_end_ok),
    .s2_damage_event  (s2_damage_event)
  );

  // --------------------------------------------------------------------------
  // Gold sequence and least-squares estimate
  // --------------------------------------------------------------------------

  logic [1:0]  s3_gold;
  logic        s3_own_pilot;
  logic        s2_dmrs_replace;
  logic        s2_dmrs_average;
  logic        s2_stored;
  logic        s2_empty;

  logic        s4_beat;
  logic        s4_symbol_start;
  logic [4:0]  s4_slot;
  logic [3:0]  s4_symbol;
  logic        s4_trs_symbol;
  logic        s4_dmrs_replace;
  logic        s4_dmrs_average;
  logic        s4_trs_pilot_strobe;
  logic [31:0] s4_pilot;
  logic [8:0]  s4_pilot_index;
  logic        s4_symbol_end_ok;
  logic        s4_damage_event;
  logic [19:0] s4_tuser;
  logic        s4_tlast;
  logic        s4_error;
  logic        s4_beat_dmrs;
  logic        s4_beat_trs;
  logic        s4_dmrs_pilot;
  logic        s4_stored;
  logic        s4_empty;

  gold_gen u_gold_gen (
    .clk             (dsp_clk),
    .rst             (dsp_rst),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .s1_beat         (s1_beat),
    .s1_tuser        (s1_tuser),
    .s2_symbol_start (s2_symbol_start),
    .s3_own_pilot    (s3_own_pilot),
    .s3_gold         (s3_gold)
  );

  pilot_ls u_pilot_ls (
    .clk                 (dsp_clk),
    .rst                 (dsp_rst),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .s2_beat             (s2_beat),
    .s2_tdata            (s2_tdata),
    .s2_tuser            (s2_tuser),
    .s2_tlast            (s2_tlast),
    .s2_error            (s2_error),
    .s2_beat_dmrs        (s2_beat_dmrs),
    .s2_beat_trs         (s2_beat_trs),
    .s2_symbol_start     (s2_symbol_start),
    .s2_in_symbol        (s2_in_symbol),
    .s2_symbol_dmrs      (s2_symbol_dmrs),
    .s2_symbol_trs       (s2_symbol_trs),
    .s2_end_ok           (s2_end_ok),
    .s2_damage_event     (s2_damage_event),
    .s2_dmrs_replace     (s2_dmrs_replace),
    .s2_dmrs_average     (s2_dmrs_average),
    .s2_stored           (s2_stored),
    .s2_empty            (s2_empty),
    .s3_gold             (s3_gold),
    .s3_own_pilot        (s3_own_pilot),
    .s4_beat             (s4_beat),
    .s4_symbol_start     (s4_symbol_start),
    .s4_slot             (s4_slot),
    .s4_symbol           (s4_symbol),
    .s4_trs_symbol       (s4_trs_symbol),
    .s4_dmrs_replace     (s4_dmrs_replace),
    .s4_dmrs_average     (s4_dmrs_average),
    .s4_trs_pilot_strobe (s4_trs_pilot_strobe),
    .s4_pilot            (s4_pilot),
    .s4_pilot_index      (s4_pilot_index),
    .s4_symbol_end_ok    (s4_symbol_end_ok),
    .s4_damage_event     (s4_damage_event),
    .s4_tuser            (s4_tuser),
    .s4_tlast            (s4_tlast),
    .s4_error            (s4_error),
    .s4_beat_dmrs        (s4_beat_dmrs),
    .s4_beat_trs         (s4_beat_trs),
    .s4_dmrs_pilot       (s4_dmrs_pilot),
    .s4_stored           (s4_stored),
    .s4_empty            (s4_empty)
  );

  // --------------------------------------------------------------------------
  // DMRS buffer and its memories
  // --------------------------------------------------------------------------

  logic             s5_beat;
  logic [10:0]      s5_subcarrier;
  logic [19:0]      s5_tuser;
  logic             s5_tlast;
  logic             s5_error;
  logic             s5_empty;
  logic             s5_dmrs;
  logic             s5_trs;
  logic             s5_symbol_start;
  logic             s5_pilot_strobe;
  logic [31:0]      s5_pilot;
  logic             s5_damage_event;

  logic [1:0]       dmrs_ram_ce;
  logic [1:0]       dmrs_ram_we;
  logic [1:0][7:0]  dmrs_ram_addr;
  logic [1:0][63:0] dmrs_ram_wdata;
  logic [1:0][63:0] dmrs_ram_rdata;

  dmrs_buffer u_dmrs_buffer (
    .clk             (dsp_clk),
    .rst             (dsp_rst),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .config_taken    (config_taken),
    .s1_beat         (s1_beat),
    .s1_tuser        (s1_tuser),
    .s1_symbol_start (s1_symbol_start),
    .s1_in_symbol    (s1_in_symbol),
    .s1_symbol_dmrs  (s1_symbol_dmrs),
    .s1_end_ok       (s1_end_ok),
    .s2_dmrs_replace (s2_dmrs_replace),
    .s2_dmrs_average (s2_dmrs_average),
    .s2_stored       (s2_stored),
    .s2_empty        (s2_empty),
    .s4_beat         (s4_beat),
    .s4_tuser        (s4_tuser),
    .s4_tlast        (s4_tlast),
    .s4_error        (s4_error),
    .s4_beat_dmrs    (s4_beat_dmrs),
    .s4_beat_trs     (s4_beat_trs),
    .s4_symbol_start (s4_symbol_start),
    .s4_dmrs_pilot   (s4_dmrs_pilot),
    .s4_pilot        (s4_pilot),
    .s4_dmrs_replace (s4_dmrs_replace),
    .s4_dmrs_average (s4_dmrs_average),
    .s4_stored       (s4_stored),
    .s4_empty        (s4_empty),
    .s4_damage_event (s4_damage_event),
    .s5_beat         (s5_beat),
    .s5_subcarrier   (s5_subcarrier),
    .s5_tuser        (s5_tuser),
    .s5_tlast        (s5_tlast),
    .s5_error        (s5_error),
    .s5_empty        (s5_empty),
    .s5_dmrs         (s5_dmrs),
    .s5_trs          (s5_trs),
    .s5_symbol_start (s5_symbol_start),
    .s5_pilot_strobe (s5_pilot_strobe),
    .s5_pilot        (s5_pilot),
    .s5_damage_event (s5_damage_event),
    .dmrs_ram_ce     (dmrs_ram_ce),
    .dmrs_ram_we     (dmrs_ram_we),
    .dmrs_ram_addr   (dmrs_ram_addr),
    .dmrs_ram_wdata  (dmrs_ram_wdata),
    .dmrs_ram_rdata  (dmrs_ram_rdata)
  );

  sram_256x64 u_dmrs_ram0 (
    .clk     (dsp_clk),
    .rst     (dsp_rst),
    .scan_en (scan_en),
    .ce      (dmrs_ram_ce[0]),
    .we      (dmrs_ram_we[0]),
    .addr    (dmrs_ram_addr[0]),
    .wdata   (dmrs_ram_wdata[0]),
    .rdata   (dmrs_ram_rdata[0])
  );

  sram_256x64 u_dmrs_ram1 (
    .clk     (dsp_clk),
    .rst     (dsp_rst),
    .scan_en (scan_en),
    .ce      (dmrs_ram_ce[1]),
    .we      (dmrs_ram_we[1]),
    .addr    (dmrs_ram_addr[1]),
    .wdata   (dmrs_ram_wdata[1]),
    .rdata   (dmrs_ram_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Pilot window, interpolator and kernel memory
  // --------------------------------------------------------------------------

  logic                      kernel_read;
  logic [7:0]                kernel_address;
  logic                      s17_beat;
  logic                      s17_symbol_start;
  logic [NUM_TAPS-1:0][31:0] s21_window;
  logic                      s21_beat;
  logic [19:0]               s21_tuser;
  logic                      s21_tlast;
  logic                      s21_error;
  logic                      s21_invalid;
  logic                      s21_dmrs;
  logic                      s21_trs;

  logic                      kernel_ram_ce;
  logic                      kernel_ram_we;
  logic [7:0]                kernel_ram_addr;
  logic [127:0]              kernel_ram_wdata;
  logic [127:0]              kernel_ram_rdata;

  logic [15:0]               s25_est_i;
  logic [15:0]               s25_est_q;
  logic                      s25_beat;
  logic [19:0]               s25_tuser;
  logic                      s25_tlast;
  logic                      s25_error;
  logic                      s25_invalid;
  logic                      s25_dmrs;
  logic                      s25_trs;

  pilot_window #(
    .NUM_TAPS (NUM_TAPS)
  ) u_pilot_window (
    .clk              (dsp_clk),
    .rst              (dsp_rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .s5_beat          (s5_beat),
    .s5_subcarrier    (s5_subcarrier),
    .s5_tuser         (s5_tuser),
    .s5_tlast         (s5_tlast),
    .s5_error         (s5_error),
    .s5_empty         (s5_empty),
    .s5_dmrs          (s5_dmrs),
    .s5_trs           (s5_trs),
    .s5_symbol_start  (s5_symbol_start),
    .s5_pilot_strobe  (s5_pilot_strobe),
    .s5_pilot         (s5_pilot),
    .s5_damage_event  (s5_damage_event),
    .kernel_read      (kernel_read),
    .kernel_address   (kernel_address),
    .s17_beat         (s17_beat),
    .s17_symbol_start (s17_symbol_start),
    .s21_window       (s21_window),
    .s21_beat         (s21_beat),
    .s21_tuser        (s21_tuser),
    .s21_tlast        (s21_tlast),
    .s21_error        (s21_error),
    .s21_invalid      (s21_invalid),
    .s21_dmrs         (s21_dmrs),
    .s21_trs          (s21_trs)
  );

  wiener_interp #(
    .NUM_TAPS (NUM_TAPS)
  ) u_wiener_interp (
    .clk                   (dsp_clk),
    .rst                   (dsp_rst),
    .scan_en               (scan_en),
    .config_taken          (config_taken),
    .kernel_read           (kernel_read),
    .kernel_address        (kernel_address),
    .s21_window            (s21_window),
    .s21_beat              (s21_beat),
    .s21_tuser             (s21_tuser),
    .s21_tlast             (s21_tlast),
    .s21_error             (s21_error),
    .s21_invalid           (s21_invalid),
    .s21_dmrs              (s21_dmrs),
    .s21_trs               (s21_trs),
    .kernel_ram_ce         (kernel_ram_ce),
    .kernel_ram_we         (kernel_ram_we),
    .kernel_ram_addr       (kernel_ram_addr),
    .kernel_ram_wdata      (kernel_ram_wdata),
    .kernel_ram_rdata      (kernel_ram_rdata),
    .kernel_access_valid   (kernel_access_valid),
    .kernel_access_write   (kernel_access_write),
    .kernel_access_address (kernel_access_address),
    .kernel_access_wdata   (kernel_access_wdata),
    .kernel_access_rdata   (kernel_access_rdata),
    .s25_est_i             (s25_est_i),
    .s25_est_q             (s25_est_q),
    .s25_beat              (s25_beat),
    .s25_tuser             (s25_tuser),
    .s25_tlast             (s25_tlast),
    .s25_error             (s25_error),
    .s25_invalid           (s25_invalid),
    .s25_dmrs              (s25_dmrs),
    .s25_trs               (s25_trs)
  );

  sram_256x128 u_kernel_ram (
    .clk     (dsp_clk),
    .rst     (dsp_rst),
    .scan_en (scan_en),
    .ce      (kernel_ram_ce),
    .we      (kernel_ram_we),
    .addr    (kernel_ram_addr),
    .wdata   (kernel_ram_wdata),
    .rdata   (kernel_ram_rdata)
  );

  // --------------------------------------------------------------------------
  // TRS correlator, tracking loop and their memories
  // --------------------------------------------------------------------------

  logic                corr_valid;
  logic signed [33:0]  corr_time_re;
  logic signed [33:0]  corr_time_im;
  logic                corr_pair;
  logic signed [33:0]  corr_freq_re;
  logic signed [33:0]  corr_freq_im;
  logic [3:0]          corr_span;

  logic [1:0]          trs_ram_ce;
  logic [1:0]          trs_ram_we;
  logic [1:0][7:0]     trs_ram_addr;
  logic [1:0][63:0]    trs_ram_wdata;
  logic [1:0][63:0]    trs_ram_rdata;

  logic [23:0]         sym_theta0;
  logic [23:0]         sym_dslope;

  trs_correlator u_trs_correlator (
    .clk                 (dsp_clk),
    .rst                 (dsp_rst),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .config_taken        (config_taken),
    .s4_symbol_start     (s4_symbol_start),
    .s4_slot             (s4_slot),
    .s4_symbol           (s4_symbol),
    .s4_trs_symbol       (s4_trs_symbol),
    .s4_trs_pilot_strobe (s4_trs_pilot_strobe),
    .s4_pilot            (s4_pilot),
    .s4_pilot_index      (s4_pilot_index),
    .s4_symbol_end_ok    (s4_symbol_end_ok),
    .s4_damage_event     (s4_damage_event),
    .corr_valid          (corr_valid),
    .corr_time_re        (corr_time_re),
    .corr_time_im        (corr_time_im),
    .corr_pair           (corr_pair),
    .corr_freq_re        (corr_freq_re),
    .corr_freq_im        (corr_freq_im),
    .corr_span           (corr_span),
    .trs_ram_ce          (trs_ram_ce),
    .trs_ram_we          (trs_ram_we),
    .trs_ram_addr        (trs_ram_addr),
    .trs_ram_wdata       (trs_ram_wdata),
    .trs_ram_rdata       (trs_ram_rdata)
  );

  sram_256x64 u_trs_ram0 (
    .clk     (dsp_clk),
    .rst     (dsp_rst),
    .scan_en (scan_en),
    .ce      (trs_ram_ce[0]),
    .we      (trs_ram_we[0]),
    .addr    (trs_ram_addr[0]),
    .wdata   (trs_ram_wdata[0]),
    .rdata   (trs_ram_rdata[0])
  );

  sram_256x64 u_trs_ram1 (
    .clk     (dsp_clk),
    .rst     (dsp_rst),
    .scan_en (scan_en),
    .ce      (trs_ram_ce[1]),
    .we      (trs_ram_we[1]),
    .addr    (trs_ram_addr[1]),
    .wdata   (trs_ram_wdata[1]),
    .rdata   (trs_ram_rdata[1])
  );

  track_loop u_track_loop (
    .clk              (dsp_clk),
    .rst              (dsp_rst),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .s4_symbol_start  (s4_symbol_start),
    .s4_slot          (s4_slot),
    .s4_symbol        (s4_symbol),
    .s4_dmrs_replace  (s4_dmrs_replace),
    .s4_dmrs_average  (s4_dmrs_average),
    .s4_symbol_end_ok (s4_symbol_end_ok),
    .corr_valid       (corr_valid),
    .corr_time_re     (corr_time_re),
    .corr_time_im     (corr_time_im),
    .corr_pair        (corr_pair),
    .corr_freq_re     (corr_freq_re),
    .corr_freq_im     (corr_freq_im),
    .corr_span        (corr_span),
    .sym_theta0       (sym_theta0),
    .sym_dslope       (sym_dslope),
    .freq_step        (freq_step),
    .time_drift       (time_drift),
    .update_event     (update_event)
  );

  // --------------------------------------------------------------------------
  // Rotator and estimate stream
  // --------------------------------------------------------------------------

  rotator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_rotator (
    .clk               (dsp_clk),
    .rst               (dsp_rst),
    .scan_en           (scan_en),
    .sym_theta0        (sym_theta0),
    .sym_dslope        (sym_dslope),
    .s17_beat          (s17_beat),
    .s17_symbol_start  (s17_symbol_start),
    .s25_est_i         (s25_est_i),
    .s25_est_q         (s25_est_q),
    .s25_beat          (s25_beat),
    .s25_tuser         (s25_tuser),
    .s25_tlast         (s25_tlast),
    .s25_error         (s25_error),
    .s25_invalid       (s25_invalid),
    .s25_dmrs          (s25_dmrs),
    .s25_trs           (s25_trs),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tlast  (m_axis_est_tlast)
  );

endmodule
