// Droop monitor stimulus

package droop_monitor_env;

  // Measured supply level, set by a testbench
  logic [9:0] level = '0;

endpackage
