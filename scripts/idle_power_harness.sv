// Activity dump around the testbench

module idle_power_harness;

  timeunit 1ns;
  timeprecision 1ps;

  collector_tb bench ();

  real from_ns;
  real to_ns;
  string dump_path;
  bit dumping;

  // Dump one window of the run and stop at its end
  // The power analysis matches the dump to cell pins, so the dump goes one
  // level below the netlist to take the ports of every cell. A dump cannot be
  // paused cleanly, so each window gets a run of its own.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", dump_path)) begin
      if (to_ns <= from_ns) begin
        $display("activity: FAIL, empty window %0.1f to %0.1f ns", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_path);
      $dumpvars(2, bench.dut);
      dumping = 1;
      $display("activity: dumping %s from %0.1f ns", dump_path, $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

  // Report the span of the dump, also when the testbench ends the run first
  final begin
    if (dumping)
      $display("activity: dumped from %0.1f to %0.1f ns", from_ns, $realtime);
  end

endmodule
