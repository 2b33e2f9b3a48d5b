// Configuration transfer to the core

module cdc_config
  import collector_pkg::*;
(
  input  logic pclk,
  input  logic prst,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // APB side
  input  logic send,
  input  config_transfer_t send_data,
  output logic busy,
  // core side
  output logic cfg_load,
  output config_transfer_t cfg
);

  logic req;
  logic ack;
  logic req_seen;
  logic ack_seen;
  logic start;
  logic capture;
  logic source_clk;
  logic sink_clk;
  config_transfer_t payload;

  // Accept a send only while idle
  sync_cell u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_seen)
  );

  assign busy = req | ack_seen;
  assign start = send & ~busy & ~prst;

  clock_gate u_source_gate (
    .clk(pclk),
    .enable(prst | start | (req & ack_seen)),
    .test_enable(scan_en),
    .gclk(source_clk)
  );

  // Drive the request
  always_ff @(posedge source_clk) begin
    if (prst) begin
      req <= 1'b0;
    end else begin
      req <= ~ack_seen & (req | start);
    end
  end

  // Hold the payload from start to the next start
  always_ff @(posedge source_clk) begin
    if (start) begin
      payload <= send_data;
    end
  end

  // Capture on the rising request
  sync_cell u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  assign capture = req_seen & ~ack & ~rst;

  clock_gate u_sink_gate (
    .clk(clk),
    .enable(rst | (req_seen ^ ack) | cfg_load),
    .test_enable(scan_en),
    .gclk(sink_clk)
  );

  // Acknowledge every request, also during a core reset. A request seen
  // then is dropped without a load.
  always_ff @(posedge sink_clk) begin
    ack <= req_seen;
    cfg_load <= capture;
  end

  always_ff @(posedge sink_clk) begin
    if (capture) begin
      cfg <= payload;
    end
  end

endmodule
