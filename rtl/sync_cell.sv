// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Each cell inverts, so the second output has the input's polarity
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(d),
    .QN(first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_n),
    .QN(q)
  );

endmodule
