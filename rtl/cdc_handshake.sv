// ============================================================================
// cdc_handshake.sv
// Four-phase request and acknowledge with held data
// ============================================================================

module cdc_handshake #(
  parameter int DATA_WIDTH          = 32,
  parameter int SOURCE_HOLDOFF      = 2,
  parameter int DESTINATION_HOLDOFF = 0
) (
  input  logic                  scan_en,

  input  logic                  source_clk,
  input  logic                  source_rst,
  input  logic                  source_start,
  input  logic                  source_withdraw,
  input  logic [DATA_WIDTH-1:0] source_data,
  output logic                  source_ready,
  output logic                  source_busy,
  output logic                  source_acknowledged,
  output logic                  source_done,

  input  logic                  destination_clk,
  input  logic                  destination_rst,
  input  logic                  destination_acknowledge,
  output logic                  destination_request,
  output logic                  destination_fresh,
  output logic [DATA_WIDTH-1:0] destination_data
);

  localparam int SOURCE_COUNT_WIDTH      = $clog2(SOURCE_HOLDOFF + 2);
  localparam int DESTINATION_COUNT_WIDTH = $clog2(DESTINATION_HOLDOFF + 2);

  logic                               source_load;
  logic                               source_launch;
  logic                               source_request;
  logic                               source_settled;
  logic [SOURCE_COUNT_WIDTH-1:0]      source_holdoff_count;
  logic                               acknowledge_synced;
  logic                               data_clk;
  logic [DATA_WIDTH-1:0]              held_data;

  logic                               request_synced;
  logic                               acknowledge;
  logic                               request_seen_low;
  logic                               destination_settled;
  logic [DESTINATION_COUNT_WIDTH-1:0] destination_holdoff_count;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  // Holdoff after source reset
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      source_holdoff_count <= SOURCE_COUNT_WIDTH'(SOURCE_HOLDOFF);
    end else if (!source_settled) begin
      source_holdoff_count <= source_holdoff_count - 1'b1;
    end
  end

  assign source_settled = (source_holdoff_count == '0);

  sync_2ff u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Start conditions
  assign source_ready        = source_settled & !source_rst & !source_launch & !source_request & !acknowledge_synced;
  assign source_busy         = source_launch | source_request;
  assign source_acknowledged = acknowledge_synced;
  assign source_done         = source_request & acknowledge_synced;
  assign source_load         = source_start & source_ready;

  // Held data, never reset
  // The gate enable leaves out the reset on purpose: the data must stay
  // unchanged through a source reset while the destination may still read it.
  clock_gate u_data_gate (
    .clk     (source_clk),
    .enable  (source_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= source_data;
  end

  // Request one cycle after the data
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      source_launch  <= 1'b0;
      source_request <= 1'b0;
    end else begin
      source_launch <= source_load;
      if (source_withdraw || source_done) begin
        source_request <= 1'b0;
      end else if (source_launch) begin
        source_request <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk (destination_clk),
    .d   (source_request),
    .q   (request_synced)
  );

  // Holdoff after destination reset
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      destination_holdoff_count <= DESTINATION_COUNT_WIDTH'(DESTINATION_HOLDOFF);
    end else if (!destination_settled) begin
      destination_holdoff_count <= destination_holdoff_count - 1'b1;
    end
  end

  assign destination_settled = (destination_holdoff_count == '0);

  // Request seen low since reset
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      request_seen_low <= 1'b0;
    end else if (!request_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  // Acknowledge
  always_ff @(posedge destination_clk) begin
    if (destination_rst || !request_synced) begin
      acknowledge <= 1'b0;
    end else if (destination_request && destination_acknowledge) begin
      acknowledge <= 1'b1;
    end
  end

  assign destination_request = request_synced & !acknowledge & destination_settled & !destination_rst;
  assign destination_fresh   = request_seen_low;
  assign destination_data    = held_data;

  // Data check for simulation
  // The held data must be still for a destination cycle before its take. A
  // requester that reloads too soon after its own reset breaks this.
  logic [DATA_WIDTH-1:0] data_seen;

  always_ff @(posedge destination_clk) begin
    data_seen <= held_data;
  end

  always_ff @(posedge destination_clk) begin
    if (destination_request && destination_acknowledge) begin
      assert (held_data === data_seen) else $error("cdc_handshake: held data moved before its take");
    end
  end

endmodule
