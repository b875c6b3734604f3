// ============================================================================
// idle_power_tb.sv
// Workload slot followed by an idle stretch, for power
// ============================================================================

// The power window between slots is counted in dsp_clk cycles from the first
// falling edge of the idle stretch, at the run's period, and handed to the
// activity counter (scripts/power/activity.cpp) when the stretch starts.

`timescale 1ns/1ps

module idle_power_tb;

  import "DPI-C" function void power_window(input real from_ns, input real to_ns, input real now_ns);

  // Case file depths
  localparam int STIM_DEPTH   = 40000;
  localparam int EXPECT_DEPTH = 40000;
  localparam int OP_DEPTH     = 4096;

  // Run constants
  localparam int  RESET_CYCLES   = 8;
  localparam int  READY_LIMIT    = 1000;
  localparam int  POLL_LIMIT     = 2000;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam real APB_OFFSET_NS  = 3.217;
  localparam int  DEFAULT_IDLE   = 4000;

  // STATUS fields expected between slots: enabled, idle, out of reset, no apply pending
  localparam logic [11:0] STATUS_ADDRESS = 12'h040;
  localparam logic [3:0]  STATUS_BETWEEN = 4'b0011;

  // APB operation codes
  localparam logic [3:0] OP_WRITE       = 4'd1;
  localparam logic [3:0] OP_WRITE_ERROR = 4'd2;
  localparam logic [3:0] OP_READ        = 4'd3;
  localparam logic [3:0] OP_READ_ERROR  = 4'd4;
  localparam logic [3:0] OP_POLL        = 4'd5;
  localparam logic [3:0] OP_WAIT        = 4'd7;
  localparam logic [3:0] OP_IRQ         = 4'd8;
  localparam logic [3:0] OP_END         = 4'd15;

  // Clocks and resets
  logic dsp_clk   = 1'b0;
  logic apb_clk   = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // RE input stream
  logic        s_axis_re_tvalid = 1'b0;
  wire         s_axis_re_tready;
  logic [31:0] s_axis_re_tdata  = 32'd0;
  logic [19:0] s_axis_re_tuser  = 20'd0;
  logic        s_axis_re_tlast  = 1'b0;

  // Estimate stream
  wire        m_axis_est_tvalid;
  wire [31:0] m_axis_est_tdata;
  wire [23:0] m_axis_est_tuser;
  wire        m_axis_est_tlast;

  // APB and interrupt
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  // Scan held off
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  chest dut (
    .dsp_clk           (dsp_clk),
    .apb_clk           (apb_clk),
    .dsp_rst_n         (dsp_rst_n),
    .apb_rst_n         (apb_rst_n),
    .s_axis_re_tvalid  (s_axis_re_tvalid),
    .s_axis_re_tready  (s_axis_re_tready),
    .s_axis_re_tdata   (s_axis_re_tdata),
    .s_axis_re_tuser   (s_axis_re_tuser),
    .s_axis_re_tlast   (s_axis_re_tlast),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Case contents
  logic [63:0] stim_lines   [STIM_DEPTH];
  logic [63:0] expect_lines [EXPECT_DEPTH];
  logic [95:0] reg_ops      [OP_DEPTH];
  logic [95:0] event_ops    [OP_DEPTH];

  string case_name    = "workload";
  int    stim_count   = 0;
  int    expect_count = 0;
  int    idle_cycles  = DEFAULT_IDLE;
  int    period_ps    = 0;
  int    failures     = 0;

  // Power window, in dsp_clk cycles from the idle stretch's first falling edge
  int    window_from_cycles = 0;
  int    window_cycles      = 0;

  // Run state
  bit  stream_start   = 1'b0;
  bit  stream_done    = 1'b0;
  int  line_index     = 0;
  int  event_request  = 0;
  int  output_count   = 0;
  int  dsp_cycle      = 0;
  bit  monitor_on     = 1'b0;
  real last_estimate  = 0.0;

  // APB samples at the rising edge
  logic        apb_ready_sample  = 1'b0;
  logic        apb_slverr_sample = 1'b0;
  logic [31:0] apb_rdata_sample  = 32'd0;

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case();
    string folder;
    real   period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("IDLE BENCH FAIL: no dsp_clk period given (+period_ns)");
      $finish;
      return;
    end
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("power_window_from_cycles=%d", window_from_cycles)
        || !$value$plusargs("power_window_cycles=%d", window_cycles)) begin
      $display("IDLE BENCH FAIL: no power window given (+power_window_from_cycles, +power_window_cycles)");
      $finish;
      return;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (period_ps < 2 || idle_cycles < 1 || window_cycles < 1) begin
      $display("IDLE BENCH FAIL: period %0d ps, %0d idle cycles, window of %0d cycles", period_ps, idle_cycles,
               window_cycles);
      $finish;
      return;
    end
    folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < OP_DEPTH; i++) begin
      reg_ops[i]   = '0;
      event_ops[i] = '0;
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_lines[i] = {1'b1, 63'd0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_lines[i] = {1'b1, 63'd0};
    end
    $readmemh({folder, "regs.hex"}, reg_ops);
    $readmemh({folder, "events.hex"}, event_ops);
    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);

    while (stim_count < STIM_DEPTH && !stim_lines[stim_count][63]) begin
      stim_count++;
    end
    while (expect_count < EXPECT_DEPTH && !expect_lines[expect_count][63]) begin
      expect_count++;
    end
    if (stim_count == 0 || expect_count == 0 || reg_ops[0][95:92] == 4'd0) begin
      $display("IDLE BENCH FAIL: case %s is empty or missing", case_name);
      $finish;
      return;
    end
    $display("idle bench: case %s, %0d stimulus lines, %0d expected beats, %0d idle cycles, dsp_clk %0d ps",
             case_name, stim_count, expect_count, idle_cycles, period_ps);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : dsp_clock
    real high_ns;
    real low_ns;
    #0;
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    // Without a usable period the bench has failed and the clock stays low
    while (period_ps >= 2) begin
      #(low_ns);
      dsp_clk = 1'b1;
      #(high_ns);
      dsp_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_OFFSET_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // APB driver
  // ==========================================================================

  always @(posedge apb_clk) begin
    apb_ready_sample  <= apb_pready;
    apb_slverr_sample <= apb_pslverr;
    apb_rdata_sample  <= apb_prdata;
  end

  task automatic apb_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output logic        slave_error);
    int waited = 0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'd0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (!apb_ready_sample && waited < READY_LIMIT);
    read_data   = apb_rdata_sample;
    slave_error = apb_slverr_sample;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    if (!apb_ready_sample) begin
      $display("idle bench: no PREADY at address 0x%03h", address);
      failures++;
    end
  endtask

  // Register operations of the case; interrupt checks are left to the locked testbench
  task automatic run_list(input bit from_events, input int start);
    logic [95:0] op;
    logic [31:0] read_data;
    logic        slave_error;
    int          polls;
    for (int index = start; index < OP_DEPTH; index++) begin
      op = from_events ? event_ops[index] : reg_ops[index];
      case (op[95:92])
        OP_WRITE, OP_WRITE_ERROR: begin
          apb_transfer(1'b1, op[91:80], op[31:0], read_data, slave_error);
          if (slave_error != (op[95:92] == OP_WRITE_ERROR)) begin
            $display("idle bench: write to 0x%03h gave PSLVERR %0d", op[91:80], slave_error);
            failures++;
          end
        end
        OP_READ, OP_READ_ERROR: begin
          apb_transfer(1'b0, op[91:80], 32'd0, read_data, slave_error);
          if ((read_data & op[63:32]) != op[31:0]) begin
            $display("idle bench: read 0x%08h at 0x%03h, expected 0x%08h", read_data, op[91:80], op[31:0]);
            failures++;
          end
        end
        OP_POLL: begin
          polls = 0;
          do begin
            apb_transfer(1'b0, op[91:80], 32'd0, read_data, slave_error);
            polls++;
          end while ((slave_error || (read_data & op[63:32]) != op[31:0]) && polls < POLL_LIMIT);
          if (polls == POLL_LIMIT) begin
            $display("idle bench: poll at 0x%03h timed out", op[91:80]);
            failures++;
          end
        end
        OP_WAIT: begin
          repeat (op[31:0]) @(negedge apb_clk);
        end
        OP_IRQ: begin
        end
        OP_END: begin
          return;
        end
        default: begin
          $display("IDLE BENCH FAIL: operation %0d is not supported here", op[95:92]);
          $finish;
        end
      endcase
    end
  endtask

  // Start of event list n: the line after the n-1th END
  function automatic int event_start(input int list);
    int found = 1;
    for (int i = 0; i < OP_DEPTH; i++) begin
      if (found == list) begin
        return i;
      end
      if (event_ops[i][95:92] == OP_END) begin
        found++;
      end
    end
    return OP_DEPTH;
  endfunction

  // ==========================================================================
  // Stream driver and estimate check
  // ==========================================================================

  always @(negedge dsp_clk) begin
    logic [63:0] line;
    if (stream_start && !stream_done) begin
      if (line_index >= stim_count) begin
        stream_done      = 1'b1;
        s_axis_re_tvalid = 1'b0;
        s_axis_re_tdata  = 32'd0;
        s_axis_re_tuser  = 20'd0;
        s_axis_re_tlast  = 1'b0;
        dsp_rst_n        = 1'b1;
      end
      else begin
        line             = stim_lines[line_index];
        s_axis_re_tdata  = line[31:0];
        s_axis_re_tuser  = line[51:32];
        s_axis_re_tvalid = line[52];
        s_axis_re_tlast  = line[53];
        dsp_rst_n        = !line[54];
        if (line[59:56] != 4'd0) begin
          event_request = int'(line[59:56]);
        end
      end
    end
  end

  always @(posedge dsp_clk) begin
    logic [63:0] expected;
    dsp_cycle++;
    if (stream_start && !stream_done && (!s_axis_re_tvalid || s_axis_re_tready)) begin
      line_index++;
    end
    if (monitor_on && m_axis_est_tvalid) begin
      expected = expect_lines[output_count];
      if (output_count >= expect_count || m_axis_est_tdata != expected[31:0]
          || m_axis_est_tuser != expected[55:32] || m_axis_est_tlast != expected[56]) begin
        if (failures < 5) begin
          $display("idle bench: beat %0d differs from the expected estimate", output_count);
        end
        failures++;
      end
      output_count++;
      last_estimate = $realtime;
    end
  end

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  initial begin : run_sequence
    logic [31:0] status;
    logic        slave_error;
    int          waited;
    real         stretch_start;
    real         window_from_ns;
    real         window_to_ns;

    load_case();

    // Power-on reset and setup
    repeat (RESET_CYCLES) @(negedge apb_clk);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n  = 1'b1;
    monitor_on = 1'b1;
    run_list(1'b0, 0);

    // Slot with its event lists
    stream_start = 1'b1;
    while (!stream_done || event_request != 0) begin
      @(negedge apb_clk);
      if (event_request != 0) begin
        run_list(1'b1, event_start(event_request));
        event_request = 0;
      end
    end

    // Last estimate, then the idle stretch with the bus quiet
    waited = 0;
    while (output_count < expect_count && waited < 1000) begin
      @(negedge dsp_clk);
      waited++;
    end
    $display("idle bench: %0d of %0d estimates, last at %0.3f ns", output_count, expect_count, last_estimate);

    // Power window from the stretch's first falling edge. The window is not
    // judged here: the activity check stops on one that holds an RE beat, an
    // estimate, a register access or time before this call.
    @(negedge dsp_clk);
    stretch_start  = $realtime;
    window_from_ns = stretch_start + real'(window_from_cycles) * real'(period_ps) / 1000.0;
    window_to_ns   = stretch_start + real'(window_from_cycles + window_cycles) * real'(period_ps) / 1000.0;
    power_window(window_from_ns, window_to_ns, $realtime);
    $display("idle bench: idle stretch from %0.3f ns to its cycle %0d, power window %0.3f to %0.3f ns (cycles %0d to %0d)",
             stretch_start, idle_cycles - 1, window_from_ns, window_to_ns, window_from_cycles,
             window_from_cycles + window_cycles);
    repeat (idle_cycles - 1) @(negedge dsp_clk);
    $display("idle bench: idle stretch ends at %0.3f ns", $realtime);

    // State between slots
    @(negedge apb_clk);
    apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status, slave_error);
    $display("idle bench: STATUS 0x%08h", status);
    if (slave_error || status[3:0] != STATUS_BETWEEN) begin
      $display("idle bench: STATUS is not enabled and idle");
      failures++;
    end
    if (output_count != expect_count) begin
      failures++;
    end

    if (failures == 0) begin
      $display("IDLE BENCH PASS");
    end
    else begin
      $display("IDLE BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
