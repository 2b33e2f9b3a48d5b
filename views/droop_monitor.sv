// Droop monitor model

module droop_monitor (
  input  logic clk,
  input  logic enable,
  input  logic [7:0] threshold,
  output logic [9:0] code,
  output logic alert
);

  // Sample the level
  always_ff @(posedge clk) begin
    if (enable) begin
      code <= droop_monitor_env::level;
      alert <= droop_monitor_env::level[9:2] >= threshold;
    end else begin
      code <= '0;
      alert <= 1'b0;
    end
  end

endmodule
