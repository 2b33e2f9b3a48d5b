// Monitor control registers

module monitor_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // settings from the APB side
  input  logic cfg_load,
  input  logic cfg_enable,
  input  logic [7:0] cfg_threshold,
  output logic settings_lost,
  // monitor pins
  output logic enable,
  output logic [7:0] threshold,
  input  logic [9:0] sensor_code,
  input  logic sensor_alert,
  // registered monitor outputs
  output logic [9:0] code,
  output logic mon_alert
);

  logic gclk;
  logic [1:0] draining;

  // Keep the clock for two cycles after a disable, so that code and alert
  // return to 0 before it stops.
  clock_gate u_gate (
    .clk(clk),
    .enable(rst | cfg_load | enable | (|draining)),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Load settings
  always_ff @(posedge gclk) begin
    if (rst) begin
      enable <= 1'b0;
      threshold <= 8'hff;
      settings_lost <= 1'b1;
    end else if (cfg_load) begin
      enable <= cfg_enable;
      threshold <= cfg_threshold;
      settings_lost <= 1'b0;
    end
  end

  // Register monitor outputs
  always_ff @(posedge gclk) begin
    if (rst) begin
      code <= '0;
      mon_alert <= 1'b0;
      draining <= '0;
    end else begin
      code <= sensor_code;
      mon_alert <= sensor_alert;
      draining <= {draining[0], enable};
    end
  end

endmodule
