// Reset from unknown state

module xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int AFTER_PCLK_CYCLES = 32;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  wire [3:0] eng_ready;
  wire flt_valid;
  wire [143:0] flt_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mon_alert;
  wire [7:0] scan_out;

  // Hold every input but the clocks and resets idle
  collector dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out),
    .eng0_valid(1'b0),
    .eng0_ready(eng_ready[0]),
    .eng0_type(4'h0),
    .eng0_data(128'h0),
    .eng1_valid(1'b0),
    .eng1_ready(eng_ready[1]),
    .eng1_type(4'h0),
    .eng1_data(128'h0),
    .eng2_valid(1'b0),
    .eng2_ready(eng_ready[2]),
    .eng2_type(4'h0),
    .eng2_data(128'h0),
    .eng3_valid(1'b0),
    .eng3_ready(eng_ready[3]),
    .eng3_type(4'h0),
    .eng3_data(128'h0),
    .flt_valid(flt_valid),
    .flt_ready(1'b1),
    .flt_data(flt_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mon_alert(mon_alert)
  );

  // Run both clocks from time 0, out of phase
  // The core clock starts after a zero delay, so that the main block has
  // read the period (period_ns, 1.25 ns unless given) first.
  real clk_ns = 1.25;
  initial begin
    #0;
    forever #(clk_ns / 2.0) clk = ~clk;
  end
  initial begin
    #(PCLK_NS * 0.37);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  bit checking;
  int unknown [string];
  int samples;

  function automatic void sample(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("xreset: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  // Sample the core outputs before each rising clk edge
  always @(posedge clk) begin
    if (checking) begin
      samples++;
      for (int engine = 0; engine < 4; engine++)
        sample($sformatf("eng%0d_ready", engine), eng_ready[engine]);
      sample("flt_valid", flt_valid);
      sample("mon_alert", mon_alert);
      sample("scan_out", scan_out);
    end
  end

  // Sample the APB outputs before each rising pclk edge
  always @(posedge pclk) begin
    if (checking) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    $display("xreset: clk %0.3f ns, pclk %0.1f ns", clk_ns, PCLK_NS);
    $display("xreset: both resets low for %0d pclk cycles from unknown state, clocks running", RESET_PCLK_CYCLES);
    #(RESET_PCLK_CYCLES * PCLK_NS);

    // Release both resets between clock edges, then watch the outputs
    #(clk_ns * 0.3);
    rst_n = 1;
    presetn = 1;
    $display("xreset: resets released at %0.3f ns", $realtime);
    #(clk_ns * 0.2);
    checking = 1;
    #(AFTER_PCLK_CYCLES * PCLK_NS);
    checking = 0;

    $display("xreset: %0d clk samples over %0d pclk cycles after release, %0d outputs ever unknown",
             samples, AFTER_PCLK_CYCLES, unknown.size());
    foreach (unknown[name])
      $display("xreset: %s unknown in %0d samples", name, unknown[name]);
    if (samples > 0 && unknown.size() == 0) begin
      $display("xreset: PASS");
    end else begin
      $display("xreset: FAIL");
      $error("xreset failed");
    end
    $finish;
  end

endmodule
