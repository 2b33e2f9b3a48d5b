// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic synced_n;
  logic rst_late;

  // Synchronize assertion and release
  sync_cell u_sync (
    .clk(clk),
    .d(rst_in_n),
    .q(synced_n)
  );

  // Delay the main reset by one cycle
  always_ff @(posedge clk) begin
    rst_late <= ~synced_n;
  end

  // Bypass both stages in test mode so that scan controls the reset
  // Written as an OR rather than a select, so that synthesis builds no
  // consensus term that would join the raw reset to the core registers in
  // functional mode.
  assign rst_early = ~synced_n | test_mode & ~rst_in_n;
  assign rst = rst_late | test_mode & ~rst_in_n;

endmodule
