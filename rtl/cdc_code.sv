// Monitor code transfer to the APB domain

module cdc_code (
  input  logic clk,
  input  logic rst,
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,
  // core side
  input  logic [9:0] code,
  input  logic alert,
  // APB side
  output logic [9:0] held_code,
  output logic held_alert
);

  logic req;
  logic ack;
  logic req_seen;
  logic ack_seen;
  logic start;
  logic capture;
  logic source_clk;
  logic sink_clk;
  logic [9:0] sample_code;
  logic sample_alert;

  // Start a new transfer once the last one has fully completed
  sync_cell u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_seen)
  );

  assign start = ~req & ~ack_seen & ~rst;

  clock_gate u_source_gate (
    .clk(clk),
    .enable(rst | start | (req & ack_seen)),
    .test_enable(scan_en),
    .gclk(source_clk)
  );

  // Hold req until acknowledged, also during a core reset. Dropping it early
  // could let a new sample overwrite the data while the APB side captures it.
  always_ff @(posedge source_clk) begin
    req <= ~ack_seen & (req | start);
  end

  // Sample code and alert
  always_ff @(posedge source_clk) begin
    if (start) begin
      sample_code <= code;
      sample_alert <= alert;
    end
  end

  // Capture on the rising request
  sync_cell u_req_sync (
    .clk(pclk),
    .d(req),
    .q(req_seen)
  );

  assign capture = req_seen & ~ack;

  clock_gate u_sink_gate (
    .clk(pclk),
    .enable(prst | (req_seen ^ ack)),
    .test_enable(scan_en),
    .gclk(sink_clk)
  );

  // Acknowledge without capture during an APB reset. The core side then
  // finishes its transfer, and a request left unknown at power-up is cleared.
  always_ff @(posedge sink_clk) begin
    ack <= prst | req_seen;
  end

  always_ff @(posedge sink_clk) begin
    if (prst) begin
      held_code <= '0;
      held_alert <= 1'b0;
    end else if (capture) begin
      held_code <= sample_code;
      held_alert <= sample_alert;
    end
  end

endmodule
