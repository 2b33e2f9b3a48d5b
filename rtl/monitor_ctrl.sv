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
  logic [4:0] hold_count;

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
      mon_alert <= sensor_alert | (|hold_count);
      draining <= {draining[0], enable};
    end
  end

  // Count the cycles left in the alert hold
  // The alert stays high until the monitor's alert has been low for 16
  // cycles, so that a level hovering at the threshold gives the power manager
  // one rising edge. A disable clears the hold, and a reload with the enable
  // at 1 leaves it as it is.
  always_ff @(posedge gclk) begin
    if (rst || !enable) begin
      hold_count <= '0;
    end else if (sensor_alert) begin
      hold_count <= 5'd16;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

endmodule
