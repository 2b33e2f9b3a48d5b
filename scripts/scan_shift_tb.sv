// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;
  wire [3:0] eng_ready;
  wire flt_valid;
  wire [143:0] flt_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mon_alert;

  // Hold every functional input, with both clocks from one source as the tester drives them
  collector dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .flt_ready(1'b0),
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

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  bit pattern [MAX_CHAINS][];
  int longest;
  int errors;
  int checked [MAX_CHAINS];

  // Give each chain its own pseudo-random pattern, so that a chain one flop
  // short or long, or two chains swapped, cannot match
  function automatic void make_patterns();
    for (int chain = 0; chain < chains; chain++) begin
      logic [15:0] state = 16'hace1 ^ (16'h1357 * (chain + 1));
      pattern[chain] = new[PATTERN_BITS];
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // Read the chains that the trace found
  function automatic bit read_chains();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("scan shift: FAIL, no chain count in the plusargs");
      return 0;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string length_arg = $sformatf("length_%0d=%%d", chain);
      string invert_arg = $sformatf("invert_%0d=%%d", chain);
      int value;
      if (!$value$plusargs(length_arg, length[chain]) || length[chain] < 1
          || !$value$plusargs(invert_arg, value)) begin
        $display("scan shift: FAIL, no length or polarity for chain %0d in the plusargs", chain);
        return 0;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      $display("scan shift: chain %0d, %0d flops, %s", chain, length[chain], invert[chain] ? "inverting" : "not inverting");
    end
    return 1;
  endfunction

  // Drive the pattern bit of each chain for the coming edge
  function automatic void drive(int edge_index);
    for (int chain = 0; chain < chains; chain++)
      scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
  endfunction

  // Compare scan_out after a number of edges with the bit shifted in that many flops earlier
  function automatic void compare(int edges);
    for (int chain = 0; chain < chains; chain++) begin
      int bit_index = edges - length[chain];
      logic want;
      if (bit_index < 0 || bit_index >= PATTERN_BITS) continue;
      want = pattern[chain][bit_index] ^ invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== want) begin
        errors++;
        if (errors <= 10)
          $display("scan shift: chain %0d after %0d edges gives %b, expected %b (bit %0d of the pattern)",
                   chain, edges, scan_out[chain], want, bit_index);
      end
    end
  endfunction

  initial begin
    if (!read_chains()) begin
      $error("scan shift failed");
      $finish;
    end
    make_patterns();
    $display("scan shift: flushing %0d bits through %0d chains in %0d edges", PATTERN_BITS, chains,
             longest + PATTERN_BITS);

    // Shift with inputs set at the falling edge and outputs read before the rising edge
    drive(0);
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      #(PERIOD_NS / 2.0) clk = 1;
      #(PERIOD_NS / 2.0) clk = 0;
      drive(edges);
      #(PERIOD_NS / 4.0);
      compare(edges);
      if (edges % 1000 == 0)
        $display("scan shift: %0d edges, %0d mismatches", edges, errors);
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (checked[chain] != PATTERN_BITS) begin
        errors++;
        $display("scan shift: chain %0d was compared on %0d bits, not %0d", chain, checked[chain], PATTERN_BITS);
      end
    end
    $display("scan shift: %0d chains, %0d bits each, %0d mismatches", chains, PATTERN_BITS, errors);
    if (errors == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
