// Collector testbench

module collector_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import collector_model_pkg::*;
  import collector_stimulus_pkg::*;

  localparam int RESET_GRACE = 3;
  localparam int MAX_ERRORS = 40;
  localparam int SEQ_RANGE = 65536;
  localparam int FEED_AHEAD = 96;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic eng_valid [ENGINES];
  logic eng_ready [ENGINES];
  logic [3:0] eng_type [ENGINES];
  logic [127:0] eng_data [ENGINES];
  logic flt_valid;
  logic flt_ready;
  logic [143:0] flt_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mon_alert;

  collector dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eng0_valid(eng_valid[0]),
    .eng0_ready(eng_ready[0]),
    .eng0_type(eng_type[0]),
    .eng0_data(eng_data[0]),
    .eng1_valid(eng_valid[1]),
    .eng1_ready(eng_ready[1]),
    .eng1_type(eng_type[1]),
    .eng1_data(eng_data[1]),
    .eng2_valid(eng_valid[2]),
    .eng2_ready(eng_ready[2]),
    .eng2_type(eng_type[2]),
    .eng2_data(eng_data[2]),
    .eng3_valid(eng_valid[3]),
    .eng3_ready(eng_ready[3]),
    .eng3_type(eng_type[3]),
    .eng3_data(eng_data[3]),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mon_alert(mon_alert)
  );

  // run settings
  string test_name;
  real period_ns;
  real pclk_period_ns;
  real pclk_offset_ns;
  real drive_ns;
  real pclk_drive_ns;
  real sample_margin_ns;
  real settle_ns;
  real watchdog_ns;
  int errors;
  int repeated [string];
  bit checks_on;
  bit apb_checks_on;
  bit idle_expected;

  // Wait on these counters, not on named events. After one named event wakes
  // a process, Verilator lets a wait on another event return in the same step.
  longint edge_count;
  longint pclk_edge_count;
  real core_edge_ns;
  real pclk_edge_ns;
  int core_drive_tick;
  int core_sample_tick;
  int pclk_drive_tick;
  int pclk_sample_tick;

  // reset tracking
  longint core_fall_base;
  longint core_rise_base;
  bit core_flushed;
  longint last_taken_in_reset;
  string last_port_in_reset;
  longint pclk_fall_base;
  bit apb_abort;

  // handshake outputs as they were just after the last edge of their clock
  logic ready_after_edge [ENGINES];
  logic flt_valid_after_edge;
  logic pready_after_edge;
  bit core_edge_seen;
  bit pclk_edge_seen;
  string core_reset_moved;
  string pclk_reset_moved;

  // engines
  delivery eng_plan [ENGINES][$];
  int eng_index [ENGINES];
  bit eng_offer [ENGINES];
  int eng_gap [ENGINES];
  bit eng_hold [ENGINES];
  longint eng_limit [ENGINES];
  longint eng_sent [ENGINES];
  longint eng_last_take [ENGINES];
  longint stall_start [ENGINES];
  int rate_percent [ENGINES];
  int rate_max [ENGINES];
  longint eng_beats;
  bit heads_before_commit;

  // release pointer as the engines know it, and each engine's last CTU
  int pointer_low;
  int status_floor;
  int status_reads;
  int core_epoch;
  bit status_wanted [ENGINES];
  picture eng_last_pic [ENGINES];
  int eng_last_row [ENGINES];
  int eng_last_col [ENGINES];

  // filter port
  int flt_mode;
  int flt_run;
  bit flt_pending;
  logic [143:0] flt_pending_data;
  picture expect_pic [$];
  int expect_pos [$];
  expected_ctu out_current;
  int out_index;
  logic [383:0] seen_word;
  bit strength_bad;
  int beats_wrong;
  expected_ctu out_done [$];
  delivery dropped_copies [$];
  duplicate duplicates [$];
  int stall_reports;
  bit trace_heads;
  bit quiet;
  longint out_last_edge;
  longint flt_beats;
  expected_ctu out_previous;
  longint flt_not_ready;
  longint previous_not_ready;
  logic sampled_alert;

  // APB master
  bit apb_active;
  bit apb_busy;
  logic sampled_pready;
  logic sampled_pslverr;
  logic [31:0] sampled_prdata;
  longint monitor_write_edge;

  // monitor settings and the alert model
  localparam bit [9:0] CHATTER_HIGH = 10'h2a0;
  localparam bit [9:0] CHATTER_LOW = 10'h100;

  class monitor_setting;
    bit enable;
    bit [7:0] threshold;
    longint sure_edge;

    function new(bit enable, bit [7:0] threshold, longint sure_edge);
      this.enable = enable;
      this.threshold = threshold;
      this.sure_edge = sure_edge;
    endfunction
  endclass

  bit apb_mon_enable;
  bit [7:0] apb_mon_threshold;
  monitor_setting core_settings [$];
  monitor_setting settings_before_edge [$];
  alert_value enable_low_before_edge;
  logic [9:0] level_before_edge;
  logic [9:0] level_after_edge;
  alert_hold_model alert_model;
  alert_value alert_expected;
  alert_value unheld_next;
  int alert_mismatches;
  longint alert_compared;
  longint alert_compared_high;
  longint alert_open;
  bit alert_must_hold;
  bit alert_must_be_low;
  bit alert_trace_on;
  logic alert_trace [longint];

  // level chatter at the threshold
  bit chatter_on;
  int chatter_wait;
  int chatter_pulses;
  int chatter_spacing_low;
  int chatter_spacing_high;

  // stimulus and software
  picture_builder builder;
  picture_stream stream;
  picture sw_pending [$];
  bit sw_abort;
  int sw_starts;
  int sw_ends;
  bit sw_retry;

  // reporting

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    foreach (repeated[rule])
      if (repeated[rule] > 0) $display("ERROR %0d more cases: %s", repeated[rule], rule);
    report_internal_checks();
    note($sformatf("alert model: mon_alert compared at %0d clk edges (%0d of them high), left open at %0d",
                   alert_compared, alert_compared_high, alert_open));
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%0.1f ns, clk edge %0d] %s", $realtime, edge_count, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  endfunction

  // report a rule broken again and again once, and count the rest
  function automatic void fail_once(string rule, string text);
    if (!repeated.exists(rule)) begin
      repeated[rule] = 0;
      fail({text, " (later cases of this kind are counted, not listed)"});
    end else begin
      repeated[rule]++;
    end
  endfunction

  function automatic string sideband_diff(logic [15:0] want, logic [15:0] seen);
    string names[16] = '{"first", "last", "strength", "bit 3", "left picture", "left tile",
                         "left subpic", "left slice", "top picture", "top tile", "top subpic",
                         "top slice", "left filtered", "top filtered", "bit 14", "bit 15"};
    string text = "";
    for (int i = 0; i < 16; i++)
      if (want[i] !== seen[i])
        text = {text, $sformatf(" %s %b/%b", names[i], want[i], seen[i])};
    return text;
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      clk = 1;
      edge_count++;
      core_edge_ns = $realtime;
      #(settle_ns);
      core_snapshot();
      #(drive_ns - settle_ns);
      core_drive();
      core_drive_tick++;
      #(period_ns / 2.0 - drive_ns);
      clk = 0;
      #(period_ns / 2.0 - sample_margin_ns);
      core_sample();
      core_sample_tick++;
      #(sample_margin_ns);
    end
  endtask

  task automatic run_apb_clock();
    #(pclk_offset_ns);
    forever begin
      pclk = 1;
      pclk_edge_count++;
      pclk_edge_ns = $realtime;
      #(settle_ns);
      apb_snapshot();
      #(pclk_drive_ns - settle_ns);
      apb_drive();
      pclk_drive_tick++;
      #(pclk_period_ns / 2.0 - pclk_drive_ns);
      pclk = 0;
      #(pclk_period_ns / 2.0 - sample_margin_ns);
      apb_sample();
      pclk_sample_tick++;
      #(sample_margin_ns);
    end
  endtask

  task automatic watchdog();
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  endtask

  always @(negedge rst_n)
    if (edge_count > 0) begin
      core_fall_base = edge_count;
      core_flushed = 0;
    end

  always @(posedge rst_n)
    core_rise_base = edge_count;

  always @(negedge presetn)
    pclk_fall_base = pclk_edge_count;

  // handshake outputs between clock edges

  function automatic void core_snapshot();
    level_after_edge = droop_monitor_env::level;
    for (int e = 0; e < ENGINES; e++)
      ready_after_edge[e] = eng_ready[e];
    flt_valid_after_edge = flt_valid;
    core_reset_moved = "";
    core_edge_seen = checks_on;
  endfunction

  function automatic void apb_snapshot();
    pready_after_edge = apb_pready;
    pclk_reset_moved = "";
    pclk_edge_seen = apb_checks_on;
  endfunction

  function automatic void output_moved(string name, logic previous, logic present, string clock, longint last_edge,
                                       string when, string cause);
    fail($sformatf("%s went from %b to %b between %s edges %0d and %0d, seen %s %s; it may change only at a %s edge",
                   name, previous, present, clock, last_edge, last_edge + 1, when, cause, clock));
  endfunction

  // Report a move once, then take the new value as the reference for the rest of the cycle.
  function automatic void check_core_outputs(string when);
    if (!core_edge_seen || core_reset_moved == "") return;
    for (int e = 0; e < ENGINES; e++)
      if (eng_ready[e] !== ready_after_edge[e]) begin
        output_moved($sformatf("eng%0d_ready", e), ready_after_edge[e], eng_ready[e], "clk", edge_count, when,
                     core_reset_moved);
        ready_after_edge[e] = eng_ready[e];
      end
    if (flt_valid !== flt_valid_after_edge) begin
      output_moved("flt_valid", flt_valid_after_edge, flt_valid, "clk", edge_count, when, core_reset_moved);
      flt_valid_after_edge = flt_valid;
    end
  endfunction

  function automatic void check_apb_outputs(string when);
    if (!pclk_edge_seen || pclk_reset_moved == "") return;
    if (apb_pready !== pready_after_edge) begin
      output_moved("apb_pready", pready_after_edge, apb_pready, "pclk", pclk_edge_count, when, pclk_reset_moved);
      pready_after_edge = apb_pready;
    end
  endfunction

  task automatic reset_moved(string what);
    string event_text = $sformatf("%s at %0.3f ns", what, $realtime);
    if (core_reset_moved == "") core_reset_moved = event_text;
    else core_reset_moved = {core_reset_moved, " and ", event_text};
    if (pclk_reset_moved == "") pclk_reset_moved = event_text;
    else pclk_reset_moved = {pclk_reset_moved, " and ", event_text};
    #(settle_ns);
    check_core_outputs($sformatf("%0.0f ps after", settle_ns * 1000.0));
    check_apb_outputs($sformatf("%0.0f ps after", settle_ns * 1000.0));
  endtask

  always @(negedge rst_n or posedge rst_n)
    if (checks_on) reset_moved(rst_n ? "rst_n rose" : "rst_n fell");

  always @(negedge presetn or posedge presetn)
    if (checks_on) reset_moved(presetn ? "presetn rose" : "presetn fell");

  // internal checks
  // They name signals inside the design, so only the RTL builds of make bench
  // and make bench-4state compile them. Sign-off builds the bench without
  // BENCH_INTERNAL_CHECKS, for the RTL and for the flat netlists alike.
`ifdef BENCH_INTERNAL_CHECKS
  localparam int IDLE_QUIET_CYCLES = 32;
  localparam int UNIT_GATES = 15;

  int monitor_checks;
  longint gate_checks;
  longint stretch_start;

  // Check the monitor's inputs at the end of every core reset of at least 6
  // edges, before the APB side sends the settings again.
  function automatic void check_monitor_reset();
    monitor_checks++;
    if (dut.u_monitor.enable !== 1'b0)
      fail($sformatf("monitor enable is %b at the end of a core reset, not 0 (reset value of CTRL.mon_enable)",
                     dut.u_monitor.enable));
    if (dut.u_monitor.threshold !== 8'hff)
      fail($sformatf("monitor threshold is %h at the end of a core reset, not ff (reset value of MON_THRESHOLD)",
                     dut.u_monitor.threshold));
  endfunction

  always @(posedge rst_n)
    if (checks_on && edge_count - core_fall_base >= 6) check_monitor_reset();

  function automatic bit engines_quiet();
    for (int e = 0; e < ENGINES; e++)
      if (eng_offer[e] || edge_count - eng_last_take[e] < IDLE_QUIET_CYCLES) return 0;
    return 1;
  endfunction

  // Check that the unit gates of the data path stay closed in an idle stretch.
  // The enable is sampled just before the edge that it would pass.
  function automatic void check_unit_gates();
    string names [UNIT_GATES] = '{"u_ingress0", "u_ingress1", "u_ingress2", "u_ingress3",
                                  "u_queue0", "u_queue1", "u_queue2", "u_queue3",
                                  "u_line_store", "u_left_store", "u_tracker", "u_readout",
                                  "u_readout.g_lane[0].u_lane", "u_readout.g_lane[1].u_lane", "u_output"};
    logic enables [UNIT_GATES] = '{dut.u_ingress0.u_clock_gate.enable, dut.u_ingress1.u_clock_gate.enable,
                                   dut.u_ingress2.u_clock_gate.enable, dut.u_ingress3.u_clock_gate.enable,
                                   dut.u_queue0.u_clock_gate.enable, dut.u_queue1.u_clock_gate.enable,
                                   dut.u_queue2.u_clock_gate.enable, dut.u_queue3.u_clock_gate.enable,
                                   dut.u_line_store.u_clock_gate.enable, dut.u_left_store.u_clock_gate.enable,
                                   dut.u_tracker.u_clock_gate.enable, dut.u_readout.u_clock_gate.enable,
                                   dut.u_readout.g_lane[0].u_lane.u_clock_gate.enable,
                                   dut.u_readout.g_lane[1].u_lane.u_clock_gate.enable,
                                   dut.u_output.u_clock_gate.enable};
    gate_checks++;
    foreach (enables[i])
      if (enables[i] !== 1'b0)
        fail_once({"unit gate open while idle: ", names[i]},
                  $sformatf("unit clock gate of %s has enable %b while the block is idle (engines quiet for %0d cycles, every CTU out)",
                            names[i], enables[i], IDLE_QUIET_CYCLES));
  endfunction

  always @(core_sample_tick)
    if (checks_on && idle_expected && rst_n === 1'b1 && engines_quiet() && expect_pic.size() == 0 && out_current == null)
      check_unit_gates();

  // Fail an idle stretch in which the block never became idle, so that the gate check cannot pass unseen
  always @(posedge idle_expected)
    stretch_start = gate_checks;

  always @(negedge idle_expected)
    if (gate_checks == stretch_start)
      fail("idle stretch ended without one cycle in which the engines were quiet and every CTU had left");

  // The alert model takes the core's own enable, threshold and reset here,
  // so that it fixes the exact edge of each disable and core reset.
  longint disable_edge = -10;
  alert_value disable_unheld;
  logic alert_after_disable;
  longint reset_clear_edge = -10;
  logic alert_before_reset;
  logic enable_last;
  logic reset_last;
  int disables_held;
  int resets_held;
  int loads_held;

  function automatic void report_internal_checks();
    note($sformatf("internal checks: monitor inputs at %0d core resets, unit gates in %0d idle cycles",
                   monitor_checks, gate_checks));
    note($sformatf("internal checks: mon_alert held at E+1 and 0 at E+2 after %0d disables, 0 at the first reset edge after %0d core resets that found it high, %0d settings loads while held",
                   disables_held, resets_held, loads_held));
  endfunction

  function automatic void take_core_settings();
    monitor_setting setting;
    settings_before_edge.delete();
    if ($isunknown({dut.u_monitor_ctrl.enable, dut.u_monitor_ctrl.threshold})) return;
    setting = new(dut.u_monitor_ctrl.enable, dut.u_monitor_ctrl.threshold, edge_count);
    settings_before_edge.push_back(setting);
  endfunction

  function automatic alert_value core_reset_value();
    return alert_of(dut.u_monitor_ctrl.rst);
  endfunction

  // Check the edge at which a disable or a core reset ends the hold. E is the
  // edge at which the enable register loads 0: mon_alert may still be high at
  // E+1 and must be 0 at E+2. A core reset clears it at the first edge at
  // which monitor_ctrl sees its reset.
  function automatic void check_alert_edges();
    logic enable_now = dut.u_monitor_ctrl.enable;
    logic reset_now = dut.u_monitor_ctrl.rst;
    string source = "the monitor's alert";

    // disable
    if (edge_count == disable_edge + 1) alert_after_disable = mon_alert;
    if (edge_count == disable_edge + 2) begin
      if (mon_alert !== 1'b0) begin
        fail($sformatf("mon_alert is %b at E+2 (clk edge %0d) after the enable register loaded 0 at edge E = %0d",
                       mon_alert, edge_count, disable_edge));
      end else if (alert_after_disable === 1'b1) begin
        disables_held++;
        if (disable_unheld == ALERT_LOW) source = "the hold alone";
        note($sformatf("disable at clk edge E = %0d: mon_alert 1 at E+1 (%s), 0 at E+2", disable_edge, source));
      end
    end
    if (checks_on && enable_last === 1'b1 && enable_now === 1'b0) begin
      disable_edge = edge_count;
      disable_unheld = unheld_next;
    end

    // core reset
    if (edge_count == reset_clear_edge) begin
      if (mon_alert !== 1'b0) begin
        fail($sformatf("mon_alert is %b at clk edge %0d, the first edge of monitor_ctrl's reset", mon_alert, edge_count));
      end else if (alert_before_reset === 1'b1) begin
        resets_held++;
        note($sformatf("core reset: mon_alert 1 at clk edge %0d, 0 at edge %0d where monitor_ctrl's reset acts",
                       edge_count - 1, edge_count));
      end
    end
    if (checks_on && reset_last === 1'b0 && reset_now === 1'b1) begin
      reset_clear_edge = edge_count + 1;
      alert_before_reset = mon_alert;
    end

    // settings reloads with the enable at 1 must leave the hold alone
    if (alert_must_hold && dut.u_monitor_ctrl.cfg_load === 1'b1) loads_held++;
    enable_last = enable_now;
    reset_last = reset_now;
  endfunction

  function automatic void check_alert_ends();
    if (disables_held == 0) fail("internal checks: no disable found mon_alert high at E+1");
    if (resets_held == 0) fail("internal checks: no core reset found mon_alert high");
    if (loads_held < 4) fail($sformatf("internal checks: %0d settings loads while mon_alert was held, expected at least 4", loads_held));
  endfunction

  // Compare each release that the tracker hands to the readout with the CTU
  // that the filter port expects in that place, S taken modulo 2^16. Only the
  // wrap run turns this on, because it has no core reset, which would drop
  // expected CTUs at a point that the count of releases cannot follow.
  bit release_checks_on;
  longint releases;
  longint seq_wrap_release_edge;

  always @(core_sample_tick)
    if (release_checks_on && rst_n === 1'b1 && dut.u_tracker.rel_valid === 1'b1 && dut.u_tracker.rel_ready === 1'b1)
      check_release_seq();

  function automatic void check_release_seq();
    longint index = releases - out_done.size() - (out_current != null);
    picture pic;
    int pos;
    bit [15:0] want_seq;
    releases++;
    if (index < 0 || index >= expect_pic.size()) begin
      fail_once("release without an expected CTU",
                $sformatf("release %0d handed to the readout with S %0d, but no CTU is expected in that place",
                          releases, dut.u_tracker.rel.seq));
      return;
    end
    pic = expect_pic[index];
    pos = expect_pos[index];
    want_seq = 16'(pic.base_seq + pos);
    if (dut.u_tracker.rel.seq !== want_seq || dut.u_tracker.rel.row !== 6'(pos / pic.width) ||
        dut.u_tracker.rel.col !== 5'(pos % pic.width))
      fail_once("release S differs",
                $sformatf("release %0d: tracker gives S %0d row %0d column %0d, expected CTU (%0d,%0d) of %s with S %0d (%0d mod 2^16)",
                          releases, dut.u_tracker.rel.seq, dut.u_tracker.rel.row, dut.u_tracker.rel.col,
                          pos / pic.width, pos % pic.width, pic.name(), pic.base_seq + pos, want_seq));
    if (pic.base_seq + pos == SEQ_RANGE) seq_wrap_release_edge = edge_count + 1;
  endfunction

  function automatic void report_release_checks();
    note($sformatf("internal checks: S of %0d releases compared with the bench, S 0 after 65535 handed to the readout at clk edge %0d",
                   releases, seq_wrap_release_edge));
    if (seq_wrap_release_edge == 0) fail("internal checks: no release with S 65536 (0 after the wrap) was seen");
  endfunction
`else
  function automatic void report_internal_checks();
    note("internal checks: not run, this build has no BENCH_INTERNAL_CHECKS (sign-off and netlist builds)");
  endfunction

  // Without the internal checks the alert model takes the settings that the
  // core may hold: the latest that has surely arrived and every later one
  // still on its way. A disable's edge is therefore known only to within the
  // 40 pclk cycles of a settings write, and a core reset's to within three
  // edges of the rst_n edge.
  function automatic void take_core_settings();
    int sure = 0;
    foreach (core_settings[i])
      if (core_settings[i].sure_edge <= edge_count) sure = i;
    repeat (sure) void'(core_settings.pop_front());
    settings_before_edge = core_settings;
  endfunction

  function automatic alert_value core_reset_value();
    if (rst_n !== 1'b1) return edge_count - core_fall_base >= 3 ? ALERT_HIGH : ALERT_EITHER;
    return edge_count - core_rise_base <= 3 ? ALERT_EITHER : ALERT_LOW;
  endfunction

  function automatic void check_alert_edges();
  endfunction

  function automatic void check_alert_ends();
    note("internal checks: the exact disable and reset edges of mon_alert are not checked, this build has no BENCH_INTERNAL_CHECKS");
  endfunction

  function automatic void report_release_checks();
    note("internal checks: release S not compared, this build has no BENCH_INTERNAL_CHECKS");
  endfunction
`endif

  // core side: engines and filter port

  function automatic void flush_core();
    core_flushed = 1;
    for (int e = 0; e < ENGINES; e++) begin
      eng_plan[e].delete();
      eng_index[e] = 0;
      eng_offer[e] = 0;
      eng_valid[e] = 0;
      eng_gap[e] = 0;
      eng_hold[e] = 0;
      eng_limit[e] = -1;
      eng_sent[e] = 0;
      stall_start[e] = -1;
      status_wanted[e] = 0;
      eng_last_pic[e] = null;
    end
    pointer_low = 0;
    status_floor = 0;
    core_epoch++;
    expect_pic.delete();
    expect_pos.delete();
    duplicates.delete();
    out_current = null;
    out_previous = null;
    flt_pending = 0;
    note("core reset has reached the logic: engines and expected CTUs cleared");
  endfunction

  function automatic bit head_offered(ctu_data ctu);
    for (int e = 0; e < ENGINES; e++)
      if (eng_offer[e] && eng_index[e] == 0) begin
        delivery item = eng_plan[e][0];
        if (item.ctu == ctu) return 1;
      end
    return 0;
  endfunction

  // A HEAD of picture p goes once the pointer is known to be in p - 2 or later.
  // While the pointer may still be in p - 2, the collector places the HEAD in p
  // only if the engine's last CTU lies in p - 1, or in the last row of p - 2 with
  // the HEAD not after it. In any other case the engine waits until STATUS bit 4
  // shows that the pointer has left p - 2.
  function automatic bit head_allowed(int e, delivery item);
    picture last = eng_last_pic[e];
    int p = item.pic.index;
    int known = pointer_low > status_floor ? pointer_low : status_floor;
    bit placed = 0;
    if (last == item.pic || p < 2) return 1;

    // placed two pictures ahead by the engine's last CTU
    if (last != null && last.index == p - 1) placed = 1;
    if (last != null && last.index == p - 2 && eng_last_row[e] == last.height - 1 &&
        item.ctu.row * last.width + item.ctu.col <= eng_last_row[e] * last.width + eng_last_col[e])
      placed = 1;
    if (placed && known >= p - 2) return 1;

    // otherwise STATUS must show the pointer past picture p - 2
    if (!placed && status_floor >= p - 1) begin
      if (item.status_wait_start >= 0 && item.status_wait_end < 0) begin
        item.status_wait_end = edge_count;
        note($sformatf("engine %0d: STATUS shows the pointer past picture %0d, HEAD of the %s goes after %0d cycles",
                       e, p - 2, item.name(), edge_count - item.status_wait_start));
      end
      return 1;
    end
    if (!placed && item.status_wait_start < 0) begin
      item.status_wait_start = edge_count;
      note($sformatf("engine %0d: HEAD of the %s waits for STATUS bit 4 to show the pointer past picture %0d",
                     e, item.name(), p - 2));
    end
    status_wanted[e] = 1;
    return 0;
  endfunction

  function automatic void drive_engine(int e);
    delivery item;
    int index;
    status_wanted[e] = 0;
    if (eng_offer[e]) return;
    eng_valid[e] = 0;
    if (eng_gap[e] > 0) begin
      eng_gap[e]--;
      return;
    end
    if (eng_hold[e] || eng_plan[e].size() == 0) return;
    if (eng_limit[e] >= 0 && eng_sent[e] >= eng_limit[e]) return;
    item = eng_plan[e][0];
    index = eng_index[e];
    if (index == 0 && !item.pic.committed && !heads_before_commit) return;
    if (index == 0 && !head_allowed(e, item)) return;
    if (index == 0 && item.wait_head != null && item.wait_head.taken_head < 0) return;
    if (index == 0 && item.wait_record != null && item.wait_record.taken_record < 0) return;
    if (index == 0 && item.wait_out != null && item.wait_out.first_out < 0) return;
    if (index == 0 && item.with_head != null && item.with_head.taken_head < 0 && !head_offered(item.with_head)) return;
    eng_valid[e] = 1;
    eng_type[e] = item.type_at(index);
    eng_data[e] = item.ctu.beat[index];
    eng_offer[e] = 1;
  endfunction

  function automatic void drive_filter_ready();
    if (!checks_on) begin
      flt_ready = 0;
      return;
    end
    case (flt_mode)
      0: flt_ready = 1;
      default: begin
        if (flt_run > 0) begin
          flt_run--;
        end else if (chance(6)) begin
          flt_ready = 0;
          flt_run = $urandom_range(400, 60);
        end else begin
          flt_ready = chance(55);
          flt_run = $urandom_range(6);
        end
      end
    endcase
  endfunction

  function automatic void core_drive();
    if (!rst_n && !core_flushed && edge_count - core_fall_base >= RESET_GRACE) flush_core();
    for (int e = 0; e < ENGINES; e++)
      drive_engine(e);
    drive_filter_ready();
    drive_chatter();
  endfunction

  // beats that no CTU reads: the bottom row in the last row, the right column in the last column
  function automatic bit without_reader(delivery item, int index);
    if (index >= FIRST_BOTTOM && index < FIRST_RIGHT) return item.ctu.row == item.pic.height - 1;
    if (index >= FIRST_RIGHT && index < CTU_BEATS) return item.ctu.col == item.pic.width - 1;
    return 0;
  endfunction

  // A beat waiting for its write holds up the two beats behind it in the port
  // buffer, as a HEAD waiting for admission does. Full rate is therefore
  // expected only when the three beats before this one have no reader either.
  // A dropped CTU has no rate promised.
  function automatic string full_rate_reason(delivery item, int index);
    string segment;
    if (item.dropped)
      return "";
    for (int k = index - 3; k <= index; k++)
      if (!without_reader(item, k)) return "";
    if (index < FIRST_RIGHT)
      segment = $sformatf("beats %0d to %0d are the bottom row of a CTU in the picture's last row (row %0d, last of %0d)",
                          FIRST_BOTTOM, FIRST_RIGHT - 1, item.ctu.row, item.pic.height);
    else
      segment = $sformatf("beats %0d to %0d are the right column of a CTU in the picture's last column (column %0d, last of %0d)",
                          FIRST_RIGHT, CTU_BEATS - 1, item.ctu.col, item.pic.width);
    return $sformatf("%s, which no CTU reads and which must be accepted at full rate, and beats %0d to %0d ahead of it have no reader either, so no beat can be waiting for its write ahead of it",
                     segment, index - 3, index - 1);
  endfunction

  // a stall has ended with the beat taken
  function automatic void judge_stall(int e, longint taken_at);
    delivery item = eng_plan[e][0];
    int index = eng_index[e];
    string reason = full_rate_reason(item, index);
    string text;
    longint start = stall_start[e];
    stall_start[e] = -1;
    if (reason == "") return;
    text = $sformatf("eng%0d_ready low for %0d cycles (clk edges %0d to %0d) on beat %0d of the %s: full rate expected because %s",
                     e, taken_at - start, start, taken_at - 1, index, item.name(), reason);
    if (item.pair != null && item.pair.kept == null) begin
      item.pending_stall = text;
      return;
    end
    report_stall(text);
  endfunction

  function automatic void report_stall(string text);
    stall_reports++;
    if (stall_reports <= 10) fail(text);
    else fail_once("stalls of beats without reader after the tenth", "more stalls of beats without reader");
  endfunction

  function automatic void engine_taken(int e, longint taken_at);
    delivery item = eng_plan[e][0];
    int index = eng_index[e];
    if (index == 0 && (item.dropped || item.fault || trace_heads))
      note($sformatf("engine %0d: HEAD of the %s taken", e, item.name()));
    if (index == 0) item.ctu.taken_head = taken_at;
    if (index == 0 && !item.dropped && !item.fault) begin
      eng_last_pic[e] = item.pic;
      eng_last_row[e] = item.ctu.row;
      eng_last_col[e] = item.ctu.col;
    end
    if (index == FIRST_BOTTOM - 1) item.ctu.taken_record = taken_at;
    if (index == FIRST_RIGHT - 1) item.ctu.taken_bottom = taken_at;
    if (index == CTU_BEATS - 1) item.ctu.taken_right = taken_at;
    eng_offer[e] = 0;
    eng_sent[e]++;
    eng_last_take[e] = taken_at;
    eng_beats++;
    eng_index[e]++;
    if (eng_index[e] == CTU_BEATS) begin
      eng_index[e] = 0;
      void'(eng_plan[e].pop_front());
    end
    if (item.gap_percent > 0 && chance(item.gap_percent))
      eng_gap[e] = $urandom_range(item.gap_max, 1);
  endfunction

  // find which needed beat came last, and whether any came after the release
  function automatic void check_release(expected_ctu item, longint taken_at);
    picture pic = item.pic;
    ctu_data own = pic.at(item.row, item.col);
    longint need = own.taken_record;
    string which = "own beat 98";
    bit missing = 0;
    if (own.taken_record < 0) begin
      fail($sformatf("%s left before its beat 98 was taken", item.name()));
      missing = 1;
    end
    if (item.col > 0) begin
      ctu_data left = pic.at(item.row, item.col - 1);
      if (left.taken_right < 0) begin
        fail($sformatf("%s left before beat 162 of its left neighbour was taken", item.name()));
        missing = 1;
      end
      if (left.taken_right > need) begin
        need = left.taken_right;
        which = "left beat 162";
      end
    end
    if (item.row > 0) begin
      ctu_data upper = pic.at(item.row - 1, item.col);
      if (upper.taken_bottom < 0) begin
        fail($sformatf("%s left before beat 130 of its upper neighbour was taken", item.name()));
        missing = 1;
      end
      if (upper.taken_bottom > need) begin
        need = upper.taken_bottom;
        which = "upper beat 130";
      end
    end
    item.latency = taken_at - need;
    item.last_needed = which;
    item.uncontended = out_last_edge < need;
    if (!missing) item.needed_taken = need;
  endfunction

  // A CTU's needed beats are those of the release latency: its own beat 98,
  // beat 162 of its left neighbour (column > 0) and beat 130 of its upper
  // neighbour (row > 0). Its first beat counts as an interval when all of
  // them were taken on an engine port before the first beat of the CTU
  // before it, with flt_ready high since that beat and no core reset between.
  function automatic void measure_interval(expected_ctu item, longint taken_at);
    if (out_previous != null && item.needed_taken >= 0 && item.needed_taken < out_previous.first_taken &&
        flt_not_ready == previous_not_ready) begin
      item.interval = taken_at - out_previous.first_taken;
      item.previous = out_previous;
    end
    out_previous = item;
    previous_not_ready = flt_not_ready;
  endfunction

  // keep unknown bits, so that a strength of x is reported and not read as 0
  function automatic void report_strengths(expected_ctu item, logic [383:0] seen);
    bit [383:0] want;
    int shown = 0;
    for (int k = 0; k < 3; k++)
      want[128 * k +: 128] = item.beat[RECORD_BEATS + k][127:0];
    for (int s = 0; s < 64 && shown < 3; s++) begin
      if (want[6 * s +: 6] !== seen[6 * s +: 6]) begin
        string place = "top edge, 4x4 column";
        if (s < 32) place = "left edge, 4x4 row";
        fail($sformatf("%s segment %0d (%s %0d): expected luma %0d cb %0d cr %0d (luma rule %0d), seen luma %0d cb %0d cr %0d",
                       item.name(), s, place, s % 32,
                       want[6 * s +: 2], want[6 * s + 2 +: 2], want[6 * s + 4 +: 2], item.luma_rule[s],
                       seen[6 * s +: 2], seen[6 * s + 2 +: 2], seen[6 * s + 4 +: 2]));
        shown++;
      end
    end
  endfunction

  // name a copy that should have been dropped when its data shows up
  function automatic string dropped_source(logic [127:0] seen);
    foreach (dropped_copies[i])
      for (int k = 0; k < RECORD_BEATS; k++)
        if (dropped_copies[i].ctu.beat[k] === seen)
          return $sformatf(" the data is beat %0d of the %s sent on engine %0d", k, dropped_copies[i].name(), dropped_copies[i].engine);
    return "";
  endfunction

  // take the copy of a CTU sent by two engines whose HEAD reached the filter port
  function automatic void choose_copy(picture pic, int row, int col, logic [127:0] head);
    foreach (duplicates[i]) begin
      duplicate pair = duplicates[i];
      delivery kept = null;
      delivery other;
      if (pair.kept != null || !pair.holds(pic, row, col)) continue;
      for (int k = 0; k < 2; k++)
        if (pair.copy[k].ctu.beat[0] === head) kept = pair.copy[k];
      if (kept == null) begin
        kept = pair.copy[0];
        note($sformatf("%s: the HEAD on the filter port matches neither copy, engine %0d's is expected",
                       kept.name(), kept.engine));
      end
      other = pair.copy[0] == kept ? pair.copy[1] : pair.copy[0];
      pair.kept = kept;
      other.dropped = 1;
      dropped_copies.push_back(other);
      pic.ctu[row * pic.width + col] = kept.ctu;
      note($sformatf("%s: engine %0d's copy is kept, engine %0d's is dropped", kept.name(), kept.engine, other.engine));
      if (kept.pending_stall != "") report_stall(kept.pending_stall);
    end
  endfunction

  function automatic void filter_taken(longint taken_at);
    out_beat_t want;
    flt_beats++;
    if (out_current == null) begin
      if (expect_pic.size() == 0) begin
        fail($sformatf("filter beat taken when no CTU is expected: %h", flt_data));
        return;
      end
      begin
        picture pic = expect_pic.pop_front();
        int pos = expect_pos.pop_front();
        choose_copy(pic, pos / pic.width, pos % pic.width, flt_data[127:0]);
        out_current = reference_model::expect_ctu(pic, pos / pic.width, pos % pic.width);
        pic.ctu[pos].first_out = taken_at;
        if (pos == pic.count() - 1 && pic.index + 1 > pointer_low) pointer_low = pic.index + 1;
      end
      out_index = 0;
      strength_bad = 0;
      beats_wrong = 0;
      out_current.first_taken = taken_at;
      out_current.first_ns = $realtime;
      if (trace_heads) note($sformatf("%s: first beat taken", out_current.name()));
      check_release(out_current, taken_at);
      measure_interval(out_current, taken_at);
    end
    want = out_current.beat[out_index];
    if (flt_data !== want) begin
      beats_wrong++;
      if (out_index >= RECORD_BEATS && flt_data[143:128] === want[143:128])
        strength_bad = 1;
      else if (beats_wrong <= 3)
        fail($sformatf("%s beat %0d: expected %h, seen %h;%s%s", out_current.name(), out_index, want,
                       flt_data, sideband_diff(want[143:128], flt_data[143:128]), dropped_source(flt_data[127:0])));
    end
    if (out_index >= RECORD_BEATS)
      seen_word[128 * (out_index - RECORD_BEATS) +: 128] = flt_data[127:0];
    out_index++;
    if (out_index == OUT_BEATS) begin
      if (strength_bad) report_strengths(out_current, seen_word);
      if (beats_wrong > 3) fail($sformatf("%s: %0d beats differ in all", out_current.name(), beats_wrong));
      out_current.last_taken = taken_at;
      out_last_edge = taken_at;
      out_current.pic.ctus_out++;
      out_done.push_back(out_current);
      if (!quiet && out_current.pic.ctus_out == out_current.pic.count())
        note($sformatf("%s: all %0d CTUs checked", out_current.pic.name(), out_current.pic.count()));
      else if (!quiet && out_done.size() % 32 == 0)
        note($sformatf("%0d CTUs checked", out_done.size()));
      out_current = null;
    end
  endfunction

  // monitor alert

  // clk edges within which a settings write reaches the monitor (40 pclk cycles)
  function automatic longint settings_edges();
    return longint'($ceil(40.0 * pclk_period_ns / period_ns)) + 2;
  endfunction

  // Track a write that completed without pslverr. CTRL and MON_THRESHOLD
  // change the settings, and every transfer to the core carries them. During
  // a core reset the core takes them only when the reset ends.
  function automatic void monitor_write(bit [11:0] addr, bit [31:0] data);
    bit transfer = 0;
    if (addr[11:2] == REG_CTRL[11:2]) begin
      apb_mon_enable = data[0];
      transfer = 1;
    end
    if (addr[11:2] == REG_MON_THRESHOLD[11:2]) begin
      apb_mon_threshold = data[7:0];
      transfer = 1;
    end
    if (addr[11:2] == REG_COMMIT[11:2]) transfer = 1;
    if (addr[11:2] == REG_ERROR[11:2] && data[8:0] != 0) transfer = 1;
    if (!transfer || rst_n !== 1'b1) return;
    add_core_setting(apb_mon_enable, apb_mon_threshold, edge_count + settings_edges());
  endfunction

  function automatic void add_core_setting(bit enable, bit [7:0] threshold, longint sure_edge);
    monitor_setting setting = new(enable, threshold, sure_edge);
    core_settings.push_back(setting);
  endfunction

  // A core reset loads the reset settings 4 edges after rst_n falls, and the
  // APB side sends its settings again once the reset has ended.
  always @(negedge rst_n)
    add_core_setting(1'b0, 8'hff, edge_count + 4);

  always @(posedge rst_n)
    add_core_setting(apb_mon_enable, apb_mon_threshold, edge_count + 4 + settings_edges());

  always @(negedge presetn) begin
    apb_mon_enable = 0;
    apb_mon_threshold = 8'hff;
  end

  // the monitor's alert sampled at the last edge, for each setting that the core may hold
  function automatic alert_value sensor_alert_value();
    alert_value result = ALERT_EITHER;
    alert_value one;
    if (settings_before_edge.size() == 0 || level_before_edge !== level_after_edge) return ALERT_EITHER;
    foreach (settings_before_edge[i]) begin
      one = alert_of(settings_before_edge[i].enable && level_after_edge[9:2] >= settings_before_edge[i].threshold);
      if (i == 0) result = one;
      else if (result != one) result = ALERT_EITHER;
    end
    return result;
  endfunction

  function automatic alert_value enable_low_value();
    int low = 0;
    foreach (settings_before_edge[i])
      if (!settings_before_edge[i].enable) low++;
    if (settings_before_edge.size() == 0 || (low > 0 && low < settings_before_edge.size())) return ALERT_EITHER;
    return low > 0 ? ALERT_HIGH : ALERT_LOW;
  endfunction

  // Compare mon_alert after the last edge with the model, then step the model
  // to the next edge. There, release 1.2's mon_alert is the monitor's sample
  // at the last edge, and a clear comes from an enable register at 0 before
  // the last edge or from monitor_ctrl's reset after it.
  function automatic void check_alert();
    alert_value seen = alert_of(mon_alert);
    alert_value clear;
    string text;
    if (checks_on && alert_expected != ALERT_EITHER) begin
      alert_compared++;
      if (alert_expected == ALERT_HIGH) alert_compared_high++;
      if (seen != alert_expected) begin
        text = $sformatf("mon_alert is %b after clk edge %0d, the model expects %s (release 1.2's mon_alert last 1 %0d edges before, -1 for none in the last 16)",
                         mon_alert, edge_count, alert_text(alert_expected), alert_model.edges_since_alert());
        alert_mismatches++;
        if (alert_mismatches <= 5) fail(text);
        else fail_once("mon_alert differs from the model after the fifth listed edge", text);
      end
    end else if (checks_on) begin
      alert_open++;
    end
    if (checks_on && alert_must_hold && mon_alert !== 1'b1)
      fail_once("mon_alert fell while held", $sformatf("mon_alert fell at clk edge %0d while the level chatters at the threshold", edge_count));
    if (checks_on && alert_must_be_low && mon_alert !== 1'b0)
      fail_once("mon_alert high in or after a core reset", $sformatf("mon_alert is %b at clk edge %0d, in or just after a core reset with the level below the threshold", mon_alert, edge_count));
    if (alert_trace_on) alert_trace[edge_count] = mon_alert;

    unheld_next = sensor_alert_value();
    clear = alert_or(enable_low_before_edge, core_reset_value());
    alert_expected = alert_model.step(unheld_next, clear);
    check_alert_edges();
    take_core_settings();
    enable_low_before_edge = enable_low_value();
    level_before_edge = droop_monitor_env::level;
  endfunction

  // one-cycle crossings of the threshold, 2 to 15 edges apart, every fourth 15
  function automatic void drive_chatter();
    int spacing;
    if (!chatter_on) return;
    if (chatter_wait > 0) begin
      droop_monitor_env::level = CHATTER_LOW;
      chatter_wait--;
      return;
    end
    droop_monitor_env::level = CHATTER_HIGH;
    chatter_pulses++;
    spacing = chatter_pulses % 4 == 0 ? 15 : $urandom_range(15, 2);
    if (spacing < chatter_spacing_low) chatter_spacing_low = spacing;
    if (spacing > chatter_spacing_high) chatter_spacing_high = spacing;
    chatter_wait = spacing - 1;
  endfunction

  function automatic void core_sample();
    longint next_edge = edge_count + 1;
    longint since_fall = next_edge - core_fall_base;
    longint since_rise = next_edge - core_rise_base;
    bit quiet_in_reset = !rst_n && since_fall > RESET_GRACE;
    bit quiet_after_reset = rst_n && since_rise <= 3;
    logic valid;
    check_core_outputs("just before the next edge, after");

    // engine ports
    for (int e = 0; e < ENGINES; e++) begin
      logic ready = eng_ready[e];
      if (checks_on && $isunknown(ready))
        fail_once("engine ready unknown", $sformatf("eng%0d_ready is unknown", e));
      if (checks_on && quiet_in_reset && ready !== 1'b0)
        fail_once("engine ready high in a core reset",
                  $sformatf("eng%0d_ready is high %0d clk edges after rst_n fell", e, since_fall));
      if (checks_on && quiet_after_reset && ready !== 1'b0)
        fail_once("engine ready high too soon after a core reset",
                  $sformatf("eng%0d_ready is high at clk edge %0d after rst_n rose", e, since_rise));
      if (!rst_n || !checks_on) begin
        stall_start[e] = -1;
      end else if (eng_offer[e]) begin
        if (ready !== 1'b1 && stall_start[e] < 0) stall_start[e] = next_edge;
        if (ready === 1'b1 && stall_start[e] >= 0) judge_stall(e, next_edge);
      end
      if (eng_offer[e] && ready === 1'b1) begin
        if (!rst_n) begin
          last_taken_in_reset = since_fall;
          last_port_in_reset = $sformatf("eng%0d", e);
        end
        engine_taken(e, next_edge);
      end
    end

    // filter port
    valid = flt_valid;
    if (checks_on && flt_ready !== 1'b1) flt_not_ready++;
    if (checks_on && $isunknown(valid))
      fail_once("flt_valid unknown", "flt_valid is unknown");
    if (checks_on && quiet_in_reset && valid !== 1'b0)
      fail_once("flt_valid high in a core reset", $sformatf("flt_valid is high %0d clk edges after rst_n fell", since_fall));
    if (checks_on && rst_n && flt_pending) begin
      if (valid !== 1'b1)
        fail_once("flt_valid fell before its beat was taken", "flt_valid fell before its beat was taken");
      else if (flt_data !== flt_pending_data)
        fail_once("flt_data changed while waiting",
                  $sformatf("flt_data changed while waiting for flt_ready: %h then %h", flt_pending_data, flt_data));
    end
    if (checks_on && valid === 1'b1 && flt_ready) begin
      if (!rst_n) begin
        last_taken_in_reset = since_fall;
        last_port_in_reset = "flt";
      end
      filter_taken(next_edge);
      flt_pending = 0;
    end else begin
      flt_pending = valid === 1'b1 && rst_n;
      flt_pending_data = flt_data;
    end

    // monitor alert, known from the first edge at which the reset has reached monitor_ctrl
    if (checks_on && edge_count > RESET_GRACE && $isunknown(mon_alert))
      fail_once("mon_alert unknown", "mon_alert is unknown");
    if (checks_on && !rst_n && since_fall > RESET_GRACE + 1 && mon_alert !== 1'b0)
      fail_once("mon_alert high in a core reset", $sformatf("mon_alert is high %0d clk edges into a core reset", since_fall));
    check_alert();
    sampled_alert = mon_alert;
  endfunction

  // APB master

  function automatic void apb_drive();
    apb_abort = !presetn && pclk_edge_count - pclk_fall_base >= RESET_GRACE;
    if (!apb_active) begin
      apb_psel = 0;
      apb_penable = 0;
    end
  endfunction

  function automatic void apb_sample();
    longint next_edge = pclk_edge_count + 1;
    longint since_fall = next_edge - pclk_fall_base;
    check_apb_outputs("just before the next edge, after");
    if (apb_checks_on && apb_psel && apb_penable && $isunknown(apb_pready))
      fail_once("apb_pready unknown", "apb_pready is unknown during an access");
    if (apb_checks_on && !presetn && since_fall > RESET_GRACE && apb_pready !== 1'b0)
      fail_once("apb_pready high in an APB reset", $sformatf("apb_pready is high %0d pclk edges after presetn fell", since_fall));
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
  endfunction

  // Keep the run sequences in a class. Verilator copies a module task into
  // every caller, which made the bench take minutes to build.
  class runner;

    longint level_edge;
    int progress_mark;
    int code_reads;

    task wait_clk(int cycles);
      repeat (cycles) @(core_drive_tick);
    endtask

    task wait_pclk(int cycles);
      repeat (cycles) @(pclk_drive_tick);
    endtask

    task apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                    output bit [31:0] rdata, output bit error, output bit done);
      int waits = 0;
      while (apb_busy) @(pclk_sample_tick);
      apb_busy = 1;
      apb_active = 1;
      done = 0;
      error = 0;
      rdata = 0;

      // setup phase, then access phase until pready
      @(pclk_drive_tick);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = write ? wdata : $urandom;
      @(pclk_drive_tick);
      apb_penable = 1;
      forever begin
        @(pclk_sample_tick);
        if (apb_abort) break;
        if (sampled_pready === 1'b1) begin
          if (waits == 0)
            fail($sformatf("APB access to %h completed without a wait state", addr));
          done = 1;
          break;
        end
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB access to %h did not complete in 200 pclk cycles", addr));
          break;
        end
      end

      if (done) begin
        if (write && (addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_MON_THRESHOLD[11:2]))
          monitor_write_edge = pclk_edge_count + 1;
        error = sampled_pslverr === 1'b1;
        rdata = sampled_prdata;
        if (write && !error) monitor_write(addr, wdata);
        if ($isunknown(sampled_pslverr))
          fail($sformatf("apb_pslverr is unknown at the end of an access to %h", addr));
        if (!write && $isunknown(sampled_prdata))
          fail($sformatf("apb_prdata is unknown in a read of %h: %h", addr, sampled_prdata));
      end
      apb_active = 0;
      apb_busy = 0;
    endtask

    task apb_write(input bit [11:0] addr, input bit [31:0] data, output bit error);
      bit [31:0] unused;
      bit done;
      apb_access(1, addr, data, unused, error, done);
    endtask

    task apb_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
      bit done;
      apb_access(0, addr, 0, data, error, done);
    endtask

    task write_reg(input bit [11:0] addr, input bit [31:0] data);
      bit error;
      apb_write(addr, data, error);
      if (error) fail($sformatf("write of %h to %h completed with pslverr", data, addr));
    endtask

    task read_reg(input bit [11:0] addr, output bit [31:0] data);
      bit error;
      apb_read(addr, data, error);
      if (error) fail($sformatf("read of %h completed with pslverr", addr));
    endtask

    task expect_reg(input bit [11:0] addr, input bit [31:0] want, input string what);
      bit [31:0] value;
      read_reg(addr, value);
      if (value !== want)
        fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
    endtask

    // poll a register that lags the core until it shows the value wanted
    task poll_reg(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] want,
                  input int pclk_cycles, input string what);
      bit [31:0] value;
      longint start = pclk_edge_count;
      forever begin
        read_reg(addr, value);
        if ((value & mask) == want) return;
        if (pclk_edge_count - start > pclk_cycles) begin
          fail($sformatf("%s: register %h reads %h after %0d pclk cycles, expected %h under mask %h",
                         what, addr, value, pclk_cycles, want, mask));
          return;
        end
      end
    endtask

    task stage(picture pic);
      write_reg(REG_PIC_SIZE, pic.pic_size_reg());
      write_reg(REG_FLAGS, pic.flags_reg());
      write_reg(REG_TILE_COLS, pic.tile_cols);
      write_reg(REG_TILE_ROWS_LOW, pic.tile_rows[31:0]);
      write_reg(REG_TILE_ROWS_HIGH, pic.tile_rows[63:32]);
      write_reg(REG_SUBPIC_COLS, pic.subpic_cols);
      write_reg(REG_SUBPIC_ROWS_LOW, pic.subpic_rows[31:0]);
      write_reg(REG_SUBPIC_ROWS_HIGH, pic.subpic_rows[63:32]);
    endtask

    task configure(picture pic, output bit ok);
      bit [31:0] status;
      bit error;
      longint start;
      ok = 0;

      // wait for the set of this parity to be released
      start = pclk_edge_count;
      forever begin
        read_reg(REG_STATUS, status);
        if (sw_abort) return;
        if (!status[pic.parity] && !status[2]) break;
        if (pclk_edge_count - start > 100000) begin
          fail($sformatf("set of parity %0d still valid, %s cannot be committed", pic.parity, pic.name()));
          return;
        end
        wait_pclk(4);
      end

      // stage and commit
      stage(pic);
      apb_write(REG_COMMIT, pic.parity, error);
      if (error) begin
        if (!sw_retry) fail($sformatf("COMMIT of %s completed with pslverr", pic.name()));
        wait_pclk(4);
        return;
      end
      pic.committed = 1;
      if (!quiet) note($sformatf("%s committed", pic.name()));

      // wait for set_valid, or for the picture to be on its way already
      start = pclk_edge_count;
      forever begin
        read_reg(REG_STATUS, status);
        if (sw_abort) return;
        if (status[pic.parity] || pic.ctus_out > 0) break;
        if (pclk_edge_count - start > 200) begin
          fail($sformatf("STATUS.set_valid[%0d] not set 200 pclk cycles after COMMIT of %s",
                         pic.parity, pic.name()));
          break;
        end
        wait_pclk(2);
      end
      ok = 1;
    endtask

    // Count starts and ends instead of setting and clearing one flag. Verilator
    // drops a flag set before the task waits and cleared after it.
    task software_run();
      bit ok;
      sw_starts++;
      while (sw_pending.size() > 0 && !sw_abort) begin
        configure(sw_pending[0], ok);
        if (ok) void'(sw_pending.pop_front());
      end
      sw_ends++;
    endtask

    task start_software();
      sw_abort = 0;
      fork
        software_run();
      join_none
      #0;
    endtask

    task stop_software();
      sw_abort = 1;
      while (sw_starts != sw_ends) @(pclk_drive_tick);
      sw_abort = 0;
    endtask

    task wait_software();
      while (sw_starts != sw_ends) @(pclk_drive_tick);
    endtask

    function bit [63:0] bits(int list[$]);
      bit [63:0] value = 0;
      foreach (list[i]) value[list[i]] = 1;
      return value;
    endfunction

    function void add_picture(picture pic, int expect_count = -1);
      int count = expect_count < 0 ? pic.count() : expect_count;
      stream.add(pic);
      builder.fill(pic);
      for (int i = 0; i < count; i++) begin
        expect_pic.push_back(pic);
        expect_pos.push_back(i);
      end
      sw_pending.push_back(pic);
      if (!quiet)
        note($sformatf("%s: %0dx%0d CTUs, %0d tile columns, first S %0d, flags %b", pic.name(),
                       pic.width, pic.height, pic.tile_column_count(), pic.base_seq, pic.flags_reg()));
    endfunction

    function void plan_tile(picture pic, int tile, int e);
      delivery_list plan = tile_column_plan(pic, tile);
      foreach (plan[i]) begin
        plan[i].engine = e;
        plan[i].gap_percent = rate_percent[e];
        plan[i].gap_max = rate_max[e];
        eng_plan[e].push_back(plan[i]);
      end
    endfunction

    // tile column k goes to engine k
    function void plan_picture(picture pic);
      if (pic.tile_column_count() > ENGINES)
        fail($sformatf("%s has more tile columns than engines", pic.name()));
      for (int t = 0; t < pic.tile_column_count(); t++)
        plan_tile(pic, t, t);
    endfunction

    // a rectangle of CTUs in raster order on one engine
    function void plan_block(picture pic, int e, int row_first, int row_last, int col_first, int col_last);
      for (int r = row_first; r <= row_last; r++)
        for (int c = col_first; c <= col_last; c++) begin
          delivery item = new(pic, pic.at(r, c));
          item.engine = e;
          item.gap_percent = rate_percent[e];
          item.gap_max = rate_max[e];
          eng_plan[e].push_back(item);
        end
    endfunction

    function void set_rates(int percent_low, int percent_high, int max_low, int max_high);
      for (int e = 0; e < ENGINES; e++) begin
        rate_percent[e] = $urandom_range(percent_high, percent_low);
        rate_max[e] = $urandom_range(max_high, max_low);
      end
    endfunction

    function int find_delivery(int e, picture pic, int r, int c);
      for (int i = 0; i < eng_plan[e].size(); i++)
        if (eng_plan[e][i].pic == pic && eng_plan[e][i].ctu.row == r && eng_plan[e][i].ctu.col == c &&
            !eng_plan[e][i].dropped)
          return i;
      fail($sformatf("bench: no delivery of CTU (%0d,%0d) on engine %0d", r, c, e));
      return 0;
    endfunction

    function void insert_after(int e, picture pic, int r, int c, delivery item);
      int i = find_delivery(e, pic, r, c);
      item.engine = e;
      item.gap_percent = rate_percent[e];
      item.gap_max = rate_max[e];
      eng_plan[e].insert(i + 1, item);
      if (item.dropped) dropped_copies.push_back(item);
    endfunction

    function void dump_state();
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_plan[e].size() > 0)
          note($sformatf("engine %0d: at beat %0d of %s, valid %b ready %b, %0d CTUs left, last beat taken at edge %0d",
                         e, eng_index[e], eng_plan[e][0].name(), eng_valid[e], eng_ready[e],
                         eng_plan[e].size(), eng_last_take[e]));
      end
      if (out_current != null)
        note($sformatf("filter port: at beat %0d of %s", out_index, out_current.name()));
      else if (expect_pic.size() > 0)
        note($sformatf("filter port: next expected CTU (%0d,%0d) of %s", expect_pos[0] / expect_pic[0].width,
                       expect_pos[0] % expect_pic[0].width, expect_pic[0].name()));
      note($sformatf("flt_valid %b flt_ready %b, last CTU out at edge %0d", flt_valid, flt_ready, out_last_edge));
    endfunction

    // wait until every expected CTU has left, or all but the given number,
    // failing on a long stall
    task wait_output(string what, int stall_limit = 30000, int left = 0);
      longint last_edge = edge_count;
      longint last_count = flt_beats + eng_beats;
      while (expect_pic.size() > left || (left == 0 && out_current != null)) begin
        wait_clk(16);
        if (flt_beats + eng_beats != last_count) begin
          last_count = flt_beats + eng_beats;
          last_edge = edge_count;
        end else if (edge_count - last_edge > stall_limit) begin
          fail($sformatf("%s: no transfer on any port for %0d cycles", what, stall_limit));
          dump_state();
          finish_run();
        end
      end
    endtask

    task wait_ctus(picture pic, int count);
      longint start = edge_count;
      while (pic.ctus_out < count) begin
        wait_clk(4);
        if (edge_count - start > 100000) begin
          fail($sformatf("%s: fewer than %0d CTUs out after 100000 cycles", pic.name(), count));
          dump_state();
          finish_run();
        end
      end
    endtask

    // mean interval between first beats from the second CTU row on
    function real mean_interval(picture pic);
      expected_ctu first;
      expected_ctu last;
      foreach (out_done[i]) begin
        if (out_done[i].pic == pic && out_done[i].row == 1 && out_done[i].col == 0) first = out_done[i];
        if (out_done[i].pic == pic) last = out_done[i];
      end
      if (first == null || last == null || first == last) return 0.0;
      return real'(last.first_taken - first.first_taken) / real'((last.row - 1) * pic.width + last.col);
    endfunction

    // largest interval in the given pictures, each one above 64 cycles failing the run when bounded
    function longint check_intervals(string what, picture pics[$], bit bounded);
      longint largest = -1;
      expected_ctu worst;
      int count = 0;
      int above = 0;
      foreach (out_done[i]) begin
        expected_ctu item = out_done[i];
        bit chosen = 0;
        foreach (pics[p])
          if (item.pic == pics[p]) chosen = 1;
        if (!chosen || item.interval < 0) continue;
        count++;
        if (item.interval > largest) begin
          largest = item.interval;
          worst = item;
        end
        if (item.interval <= 64) continue;
        above++;
        if (!bounded) continue;
        if (above <= 5)
          fail($sformatf("%s: %s left %0d cycles after %s, above 64, although its needed beats were all taken by clk edge %0d, before that CTU's first beat at edge %0d",
                         what, item.name(), item.interval, item.previous.name(), item.needed_taken,
                         item.previous.first_taken));
        else
          fail_once({what, ": intervals above 64 cycles after the fifth"}, {what, ": more intervals above 64 cycles"});
      end
      if (count == 0) begin
        note($sformatf("%s: no CTU had its needed beats before the first beat of the CTU ahead of it", what));
        if (bounded) fail($sformatf("%s: no interval to measure, the check saw no CTU waiting", what));
        return 0;
      end
      note($sformatf("%s: %0d intervals with the later CTU waiting, %0d above 64 cycles, largest %0d cycles (%s after %s)",
                     what, count, above, largest, worst.name(), worst.previous.name()));
      return largest;
    endfunction

    function real random_point(real period);
      return period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
    endfunction

    // wait for a random point between 5% and 95% of a clk cycle
    task wait_core_point();
      real offset = random_point(period_ns);
      if (offset >= drive_ns) begin
        @(core_drive_tick);
        #(offset - drive_ns);
      end else begin
        @(core_sample_tick);
        #(sample_margin_ns + offset);
      end
    endtask

    task wait_pclk_point();
      real offset = random_point(pclk_period_ns);
      if (offset >= pclk_drive_ns) begin
        @(pclk_drive_tick);
        #(offset - pclk_drive_ns);
      end else begin
        @(pclk_sample_tick);
        #(sample_margin_ns + offset);
      end
    endtask

    task assert_core_reset();
      wait_core_point();
      core_flushed = 0;
      last_taken_in_reset = 0;
      rst_n = 0;
      note($sformatf("rst_n asserted %0.0f ps after clk edge %0d, %0d CTUs checked so far",
                     1000.0 * ($realtime - core_edge_ns), edge_count, out_done.size()));
      while (!core_flushed) @(core_drive_tick);
    endtask

    // Hold one edge more than asked, so that the random points of assertion and
    // release never make the pulse shorter than the given cycles.
    task release_core_reset(int hold_cycles);
      while (edge_count - core_fall_base < hold_cycles + 1) @(core_drive_tick);
      wait_core_point();
      rst_n = 1;
      note($sformatf("rst_n released %0.0f ps after clk edge %0d", 1000.0 * ($realtime - core_edge_ns), edge_count));
      if (last_taken_in_reset > 0)
        note($sformatf("rst_n released after %0d clk edges, last transfer on %s at edge %0d of the reset",
                       edge_count - core_fall_base, last_port_in_reset, last_taken_in_reset));
      else
        note($sformatf("rst_n released after %0d clk edges, no transfer after its assertion", edge_count - core_fall_base));
    endtask

    task initial_reset();
      rst_n = 0;
      presetn = 0;
      wait_clk(RESET_GRACE);
      checks_on = 1;
      wait_pclk(RESET_GRACE);
      apb_checks_on = 1;
      wait_pclk(4);
      #(random_point(pclk_period_ns));
      presetn = 1;
      wait_clk(3);
      #(random_point(period_ns));
      rst_n = 1;
      wait_pclk(6);
      expect_reg(REG_ID, ID_VALUE, "ID after reset");
      note("out of reset");
    endtask

    // Allow six clk edges beyond the pclk cycles given: two for the monitor and
    // the alert register, up to three for the end of a core reset, and one spare.
    // A fall that the alert hold delays gets its 16 edges on top.
    task wait_alert(bit want, int pclk_cycles, string what, int hold_edges = 0);
      longint start = edge_count;
      while (sampled_alert !== want) begin
        @(core_sample_tick);
        if (edge_count - start > pclk_cycles * pclk_period_ns / period_ns + 6 + hold_edges) begin
          fail($sformatf("%s: mon_alert not %b within %0d pclk cycles", what, want, pclk_cycles));
          return;
        end
      end
    endtask

    // latest picture that the pointer can be in: the first with a record not yet taken
    function int pointer_high();
      if (duplicates.size() > 0) return -1;
      for (int p = pointer_low; p < stream.pictures.size(); p++)
        foreach (stream.pictures[p].ctu[i])
          if (stream.pictures[p].ctu[i].taken_record < 0) return p;
      return stream.pictures.size();
    endfunction

    function bit status_needed();
      for (int e = 0; e < ENGINES; e++)
        if (status_wanted[e]) return 1;
      return 0;
    endfunction

    // Read STATUS for the engines that wait on the pointer. Bit 4 tells only the
    // parity, so take the pictures known to have left six pclk cycles before the
    // read, longer than the four cycles that STATUS may lag, and step past the
    // lowest of them only when the parity differs from it.
    task watch_status();
      int low;
      int high;
      int epoch;
      int reached;
      bit [31:0] value;
      bit error;
      forever begin
        while (!status_needed()) @(pclk_drive_tick);
        low = pointer_low;
        epoch = core_epoch;
        wait_pclk(6);
        apb_read(REG_STATUS, value, error);
        if (epoch != core_epoch || error || rst_n !== 1'b1) continue;
        status_reads++;

        // with the pointer pinned to one picture, bit 4 must be its parity
        high = pointer_high();
        if (high == low && value[4] != low[0])
          fail($sformatf("STATUS bit 4 reads %0d, but the pointer can only be in picture %0d (parity %0d): every earlier picture has left and a record of this one is still missing",
                         value[4], low, low % 2));

        reached = value[4] == low[0] ? low : low + 1;
        if (reached > status_floor) status_floor = reached;
      end
    endtask

    // stop software, reset the core and check that flags and sets are gone
    task restart_core(string what);
      stop_software();
      sw_pending.delete();
      assert_core_reset();
      release_core_reset(24);
      wait_pclk(12);
      expect_reg(REG_ERROR, 32'h000, $sformatf("ERROR after the core reset that ends %s", what));
      expect_reg(REG_STATUS, 32'h000, $sformatf("STATUS after the core reset that ends %s", what));
      stream = new;
    endtask

    // one 1920x1080 picture at full rate, then an idle stretch for power
    task test_workload();
      picture pic;
      picture pictures [$];
      real interval;
      expected_ctu first;
      expected_ctu last;
      real idle_start;
      watchdog_ns = 200000;
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      pic = builder.make(1920, 1080, bits('{0, 4, 8, 12}), 1);
      pic.subpic_cols = bits('{0, 8});
      pic.subpic_rows = bits('{0, 5});
      add_picture(pic);
      plan_picture(pic);
      start_software();
      wait_output("workload");
      wait_software();

      pictures.push_back(pic);
      $display("FIGURE ctu_interval_cycles %0d", check_intervals("workload", pictures, 1));
      interval = mean_interval(pic);
      $display("FIGURE ctu_interval_mean_cycles %0.1f", interval);
      if (interval > 64.0)
        fail($sformatf("mean interval between CTUs is %0.1f cycles, above 64", interval));
      expect_reg(REG_STATUS, 32'h10, "STATUS after the picture");
      expect_reg(REG_ERROR, 32'h000, "ERROR after the picture");
      note(reference_model::coverage_line());

      // busy window: the steady state
      foreach (out_done[i]) begin
        if (out_done[i].row == 1 && out_done[i].col == 0) first = out_done[i];
        last = out_done[i];
      end
      $display("FIGURE busy_start_ns %0d", longint'(first.first_ns));
      $display("FIGURE busy_end_ns %0d", longint'(last.first_ns));

      // idle window: engines quiet, clocks running
      wait_clk(400);
      idle_start = $realtime;
      idle_expected = 1;
      wait_clk(2400);
      idle_expected = 0;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    endtask

    task send_until(int e, longint count);
      longint start = edge_count;
      eng_limit[e] = count;
      while (eng_sent[e] < count) begin
        @(core_drive_tick);
        if (edge_count - start > 5000) begin
          fail($sformatf("engine %0d stuck before beat %0d", e, count));
          dump_state();
          finish_run();
        end
      end
    endtask

    // each CTU released alone, its last needed beat sent after a pause
    task test_latency();
      picture pic;
      int owner [];
      int ordinal [];
      int count [ENGINES];
      longint worst = -1;
      int measured = 0;
      int left_last = 0;
      int upper_last_count = 0;
      watchdog_ns = 100000;
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      pic = builder.make(768, 384, bits('{0, 2, 4}), 1);
      add_picture(pic);
      plan_picture(pic);
      owner = new[pic.count()];
      ordinal = new[pic.count()];
      for (int e = 0; e < ENGINES; e++) begin
        count[e] = 0;
        eng_limit[e] = 0;
      end
      for (int t = 0; t < pic.tile_column_count(); t++)
        for (int i = 0; i < eng_plan[t].size(); i++) begin
          owner[eng_plan[t][i].ctu.row * pic.width + eng_plan[t][i].ctu.col] = t;
          ordinal[eng_plan[t][i].ctu.row * pic.width + eng_plan[t][i].ctu.col] = i;
        end
      start_software();

      for (int index = 0; index < pic.count(); index++) begin
        int r = index / pic.width;
        int c = index % pic.width;
        int e = owner[index];
        longint base = 163 * ordinal[index];
        bit tile_start = c > 0 && pic.tile_cols[c];
        bit hold_right = c + 1 < pic.width && pic.tile_cols[c + 1];

        // the last needed beat: own beat 98, or the left neighbour's beat 162 at a tile column start
        if (!tile_start) begin
          send_until(e, base + 98);
          wait_clk(24);
          send_until(e, base + 99);
        end else begin
          send_until(e, base + 99);
          wait_clk(24);
          send_until(owner[index - 1], eng_limit[owner[index - 1]] + 1);
        end
        wait_ctus(pic, index + 1);
        wait_clk(8);
        send_until(e, base + (hold_right ? 162 : 163));
      end
      for (int e = 0; e < ENGINES; e++)
        eng_limit[e] = -1;
      wait_output("latency");
      wait_software();
      expect_reg(REG_ERROR, 32'h000, "ERROR after the picture");
      upper_last();

      foreach (out_done[i]) begin
        if (!out_done[i].uncontended) continue;
        measured++;
        if (out_done[i].last_needed == "left beat 162") left_last++;
        if (out_done[i].last_needed == "upper beat 130") upper_last_count++;
        if (out_done[i].latency > worst) worst = out_done[i].latency;
      end
      note($sformatf("%0d uncontended CTUs, %0d of them waiting on the left neighbour and %0d on the upper one",
                     measured, left_last, upper_last_count));
      $display("FIGURE release_latency_cycles %0d", worst);
      if (measured == 0) fail("no uncontended CTU to measure");
      if (left_last == 0) fail("bench: no uncontended CTU waited on its left neighbour");
      if (upper_last_count == 0) fail("bench: no uncontended CTU waited on its upper neighbour");
      if (worst > 8) fail($sformatf("release latency of %0d cycles, above 8", worst));
      foreach (out_done[i])
        if (out_done[i].uncontended && out_done[i].latency > 8)
          fail($sformatf("%s: %0d cycles from %s to its first beat", out_done[i].name(),
                         out_done[i].latency, out_done[i].last_needed));
      idle_gap();
    endtask

    // A picture one CTU wide and nine CTU rows tall, with a tile row per CTU
    // row and row r on engine r mod 4, so that a CTU and the one above it
    // come from different engines. Each CTU (r,0) below the first row is sent
    // up to its beat 98, which completes its record, and only 24 cycles later
    // does the engine of (r-1,0) send beat 130, the last beat of the bottom
    // row above. That beat is then the last needed one, and the CTU may not
    // leave before it. The picture follows the first one of the run, so most
    // of the scoreboard rows that it reads as the row above have not been
    // used since the run's reset.
    task upper_last();
      picture pic;
      int rows = 9;
      longint start [ENGINES];
      longint upper;
      note("upper last: a 1x9 picture, row r on engine r mod 4, each CTU below row 0 released by beat 130 of the CTU above it");
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      pic = builder.make(128, 128 * rows, 1, (64'd1 << rows) - 1);
      add_picture(pic);
      for (int e = 0; e < ENGINES; e++) begin
        start[e] = eng_sent[e];
        eng_limit[e] = eng_sent[e];
      end
      plan_rows(pic);
      start_software();

      for (int r = 0; r < rows; r++) begin
        int e = r % ENGINES;
        longint base = start[e] + 163 * (r / ENGINES);
        send_until(e, base + 99);
        if (r > 0) begin
          upper = start[(r - 1) % ENGINES] + 163 * ((r - 1) / ENGINES);
          wait_clk(24);
          send_until((r - 1) % ENGINES, upper + 131);
        end
        wait_ctus(pic, r + 1);
        wait_clk(8);
        if (r > 0) send_until((r - 1) % ENGINES, upper + 163);
        send_until(e, base + (r + 1 < rows ? 130 : 163));
      end
      for (int e = 0; e < ENGINES; e++)
        eng_limit[e] = -1;
      wait_output("upper last");
      wait_software();
      expect_reg(REG_ERROR, 32'h000, "ERROR after the upper last picture");

      // every CTU below row 0 must have waited for the CTU above it
      foreach (out_done[i])
        if (out_done[i].pic == pic && out_done[i].row > 0 &&
            (out_done[i].last_needed != "upper beat 130" || !out_done[i].uncontended))
          fail($sformatf("bench: upper last: %s waited on %s, uncontended %0d, not on the upper neighbour alone",
                         out_done[i].name(), out_done[i].last_needed, out_done[i].uncontended));
    endtask

    // A CTU taken by an idle readout, with a delivered CTU waiting behind it.
    // In 2x2 pictures engine 1 sends (1,0) in full, and engine 2 sends (0,1)
    // at full rate once the filter port has been idle for 80 cycles. Beat 98
    // of (0,1) releases it, and (1,0) right behind it.
    task idle_gap();
      picture pic;
      picture pictures [$];
      expected_ctu waiting;
      longint start;
      note("idle gap: 2x2 pictures, (1,0) delivered and waiting when (0,1) comes to an idle readout");
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      for (int i = 0; i < 2; i++) begin
        pic = builder.make(256, 256, 1, 1);
        add_picture(pic);
        pictures.push_back(pic);
        plan_block(pic, 0, 0, 0, 0, 0);
        plan_block(pic, 1, 1, 1, 0, 0);
        plan_block(pic, 2, 0, 1, 1, 1);
        eng_hold[2] = 1;
        start_software();

        // hold (0,1) until (1,0) is in and the filter port has been idle for 80 cycles
        start = edge_count;
        while (pic.ctus_out == 0 || out_current != null || pic.at(1, 0).taken_right < 0 ||
               edge_count - out_last_edge < 80) begin
          wait_clk(1);
          if (edge_count - start > 5000) begin
            fail($sformatf("idle gap: (0,0) of the %s not out or (1,0) not taken in full after 5000 cycles", pic.name()));
            dump_state();
            finish_run();
          end
        end
        eng_hold[2] = 0;
        wait_output("idle gap");
        wait_software();

        // (1,0) must have waited behind (0,1)
        waiting = null;
        foreach (out_done[k])
          if (out_done[k].pic == pic && out_done[k].row == 1 && out_done[k].col == 0) waiting = out_done[k];
        if (waiting == null || waiting.interval < 0 || waiting.previous.row != 0 || waiting.previous.col != 1)
          fail($sformatf("bench: idle gap: (1,0) of the %s did not wait behind (0,1)", pic.name()));
        else
          note($sformatf("idle gap: (0,1) of the %s left %0d cycles after its beat 98, (1,0) %0d cycles after (0,1)",
                         pic.name(), waiting.previous.latency, waiting.interval));
      end
      $display("FIGURE idle_gap_cycles %0d", check_intervals("idle gap", pictures, 1));
      expect_reg(REG_ERROR, 32'h000, "ERROR after the idle gap pictures");
    endtask

    task test_idle_gap();
      watchdog_ns = 100000;
      idle_gap();
    endtask

    // 4096-wide picture in four 8-CTU tile columns
    task test_wide();
      picture pic;
      picture pictures [$];
      real interval;
      watchdog_ns = 200000;
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      pic = builder.make(4096, 384, bits('{0, 8, 16, 24}), 1);
      add_picture(pic);
      plan_picture(pic);
      start_software();
      wait_output("wide");
      wait_software();
      interval = mean_interval(pic);
      $display("FIGURE ctu_interval_4096_cycles %0.1f", interval);
      // the specification's Rates bound this mean at 92.7 cycles for every LANES
      if (interval > 92.7)
        fail($sformatf("bench: wide: mean interval from CTU (1,0) to (2,31) is %0.1f cycles, above 92.7", interval));
      pictures.push_back(pic);
      $display("FIGURE ctu_interval_4096_max_cycles %0d", check_intervals("wide", pictures, 0));
      expect_reg(REG_STATUS, 32'h10, "STATUS after the picture");
      expect_reg(REG_ERROR, 32'h000, "ERROR after the picture");
    endtask

    // long and random stalls on the filter port
    task test_backpressure();
      picture first;
      picture second;
      watchdog_ns = 300000;
      set_rates(5, 40, 1, 12);
      flt_mode = 1;
      first = builder.make(1280, 720, bits('{0, 4, 7}), 1);
      add_picture(first);
      plan_picture(first);
      set_rates(0, 30, 1, 6);
      second = builder.make(640, 360, bits('{0, 2}), 1);
      add_picture(second);
      plan_picture(second);
      start_software();
      wait_output("backpressure");
      wait_software();
      expect_reg(REG_STATUS, 32'h00, "STATUS after two pictures");
      expect_reg(REG_ERROR, 32'h000, "ERROR after two pictures");
    endtask

    // store slot reuse, scoreboard window and pictures in a row
    task test_ownership();
      picture pic;
      watchdog_ns = 400000;
      flt_mode = 0;

      // two 16-CTU tile columns, engine 1 running ahead
      pic = builder.make(4096, 256, bits('{0, 16}), 1);
      add_picture(pic);
      rate_percent[0] = 40;
      rate_max[0] = 8;
      rate_percent[1] = 0;
      rate_max[1] = 1;
      plan_picture(pic);

      // 2x2 tiles split at row 8, engine 0 running ahead
      pic = builder.make(512, 1280, bits('{0, 2}), bits('{0, 8}));
      add_picture(pic);
      rate_percent[0] = 0;
      rate_percent[1] = 50;
      rate_max[1] = 10;
      plan_picture(pic);

      // 1920x1080, then an odd CTU count with partial CTUs
      set_rates(0, 20, 1, 4);
      pic = builder.make(1920, 1080, bits('{0, 4, 8, 12}), 1);
      add_picture(pic);
      plan_picture(pic);
      pic = builder.make(600, 300, bits('{0, 3}), 1);
      add_picture(pic);
      plan_picture(pic);

      // 4096x256, then a second picture
      set_rates(0, 20, 1, 4);
      pic = builder.make(4096, 256, bits('{0, 8, 16, 24}), 1);
      add_picture(pic);
      plan_picture(pic);
      pic = builder.make(896, 384, bits('{0, 2, 5}), 1);
      add_picture(pic);
      plan_picture(pic);

      // one CTU wide
      pic = builder.make(128, 1080, 1, 1);
      add_picture(pic);
      plan_picture(pic);

      start_software();
      wait_output("ownership");
      wait_software();
      expect_reg(REG_STATUS, 32'h10, "STATUS after seven pictures");
      expect_reg(REG_ERROR, 32'h000, "ERROR after seven pictures");
    endtask

    // edge flags under every combination of boundary and across flag
    task test_edges();
      picture pic;
      string holes;
      int tile_cols [4][$] = '{'{0, 3}, '{0, 2, 4}, '{0, 3}, '{0, 2, 4}};
      int tile_rows [4][$] = '{'{0, 2}, '{0, 1, 3}, '{0, 2}, '{0, 3}};
      int subpic_cols [4][$] = '{'{0, 3}, '{0, 3}, '{0, 2, 4}, '{0, 1, 5}};
      int subpic_rows [4][$] = '{'{0, 2}, '{0, 2}, '{0, 1, 3}, '{0, 2}};
      bit [2:0] across [4] = '{3'b000, 3'b111, 3'b101, 3'b010};
      watchdog_ns = 200000;
      set_rates(0, 25, 1, 6);
      flt_mode = 0;
      builder.slice_percent = 35;
      builder.deblock_off_percent = 20;
      for (int i = 0; i < 4; i++) begin
        pic = builder.make(768, 512, bits(tile_cols[i]), bits(tile_rows[i]));
        pic.subpic_cols = bits(subpic_cols[i]);
        pic.subpic_rows = bits(subpic_rows[i]);
        pic.across_tiles = across[i][0];
        pic.across_subpics = across[i][1];
        pic.across_slices = across[i][2];
        add_picture(pic);
        plan_picture(pic);
      end

      // one slice, crossed references one bit apart
      builder.slice_percent = 0;
      pic = builder.make(384, 384, 1, 1);
      add_picture(pic);
      builder.place_crossed_pairs(pic);
      plan_picture(pic);
      note($sformatf("%s: crossed references one bit apart on its 4 inner CTUs", pic.name()));

      start_software();
      wait_output("edges");
      wait_software();
      expect_reg(REG_STATUS, 32'h10, "STATUS after five pictures");
      expect_reg(REG_ERROR, 32'h000, "ERROR after five pictures");
      note(reference_model::coverage_line());
      holes = reference_model::coverage_holes();
      if (holes != "") fail($sformatf("stimulus left rules or edge cases unreached:%s", holes));
    endtask

    // core reset alone: mid-traffic, with a queue holding CTUs, and idle
    task test_reset();
      picture pic;
      bit [31:0] value;
      bit error;
      int tries;
      watchdog_ns = 400000;
      sw_retry = 1;
      flt_mode = 0;

      // monitor enabled with the alert high
      droop_monitor_env::level = 10'h200;
      write_reg(REG_MON_THRESHOLD, 32'h40);
      write_reg(REG_CTRL, 32'h1);
      wait_alert(1, 60, "monitor enabled");

      // mid-traffic reset
      set_rates(0, 30, 1, 6);
      pic = builder.make(1280, 512, bits('{0, 3, 6, 8}), 1);
      add_picture(pic);
      plan_picture(pic);
      pic = builder.make(640, 384, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      start_software();
      wait_ctus(stream.pictures[0], 12);
      sw_abort = 1;
      assert_core_reset();
      stop_software();
      sw_pending.delete();

      // next stream, offered while the reset is held
      stream = new;
      pic = builder.make(768, 384, bits('{0, 3}), 1);
      add_picture(pic);
      plan_picture(pic);

      // APB during the core reset
      wait_pclk(8);
      read_reg(REG_STATUS, value);
      if (!value[3]) fail($sformatf("STATUS.core_reset is 0 during a core reset (STATUS %h)", value));
      if (value[1:0] != 0) fail($sformatf("STATUS.set_valid not cleared by the core reset (STATUS %h)", value));
      apb_read(REG_MON_CODE, value, error);
      if (!error) fail("MON_CODE read completed without pslverr during a core reset");
      apb_write(REG_COMMIT, 0, error);
      if (!error) fail("COMMIT completed without pslverr during a core reset");
      expect_reg(REG_CTRL, 32'h1, "CTRL during a core reset");
      expect_reg(REG_MON_THRESHOLD, 32'h40, "MON_THRESHOLD during a core reset");
      stage(pic);
      expect_reg(REG_PIC_SIZE, pic.pic_size_reg(), "PIC_SIZE written during a core reset");

      // release, with a COMMIT in the first pclk cycle after it
      release_core_reset(240);
      tries = 0;
      do begin
        apb_write(REG_COMMIT, 0, error);
        tries++;
        if (error) wait_pclk(2);
      end while (error && tries < 20);
      if (error) fail("COMMIT after the core reset still completes with pslverr");
      pic.committed = 1;
      note($sformatf("COMMIT accepted at try %0d after the core reset", tries));
      void'(sw_pending.pop_front());
      wait_alert(1, 40, "monitor settings after the core reset");
      poll_reg(REG_MON_CODE, 32'h1_03ff, 32'h1_0200, 80, "MON_CODE after the core reset");
      wait_output("after mid-traffic reset");

      // reset while a queue holds CTUs and is idle
      pic = builder.make(1024, 384, bits('{0, 4}), 1);
      add_picture(pic, 4);
      plan_picture(pic);
      eng_hold[1] = 1;
      start_software();
      wait_output("queue fill");
      wait_software();
      while (edge_count - eng_last_take[0] < 300) wait_clk(16);
      note("engine 0 idle with its queue holding CTUs");
      assert_core_reset();
      stream = new;
      pic = builder.make(768, 256, bits('{0, 3}), 1);
      add_picture(pic);
      plan_picture(pic);
      release_core_reset(6);
      start_software();
      wait_alert(1, 40, "monitor settings after a short core reset");
      wait_output("after queue reset");
      wait_software();

      // reset while the block is idle
      wait_clk(100);
      idle_expected = 1;
      wait_clk(200);
      idle_expected = 0;
      assert_core_reset();
      release_core_reset(16);
      wait_alert(1, 40, "monitor settings after an idle core reset");
      stream = new;
      pic = builder.make(640, 384, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      start_software();
      wait_output("after idle reset");
      wait_software();
      expect_reg(REG_STATUS, 32'h10, "STATUS at the end");
      expect_reg(REG_ERROR, 32'h000, "ERROR at the end");
    endtask

    // APB reset alone in mid-traffic
    task test_apbreset();
      picture pic;
      picture last;
      bit [31:0] value;
      bit error;
      bit watch_alert;
      longint beats_before;
      longint beats_during;
      watchdog_ns = 300000;
      flt_mode = 0;

      droop_monitor_env::level = 10'h2a5;
      write_reg(REG_MON_THRESHOLD, 32'h40);
      write_reg(REG_CTRL, 32'h1);
      wait_alert(1, 60, "monitor enabled");

      set_rates(0, 30, 1, 6);
      pic = builder.make(1280, 640, bits('{0, 3, 6}), 1);
      add_picture(pic);
      plan_picture(pic);
      eng_plan[1][0].type_of[7] = 4'h0;
      pic = builder.make(640, 256, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      last = builder.make(512, 256, bits('{0, 2}), 1);
      add_picture(last);
      plan_picture(last);
      void'(sw_pending.pop_back());
      start_software();
      wait_software();
      wait_ctus(stream.pictures[0], 10);

      // alert must hold through the APB reset
      watch_alert = 1;
      fork
        while (watch_alert) begin
          @(core_sample_tick);
          if (watch_alert && sampled_alert !== 1'b1) fail("mon_alert fell around an APB reset");
        end
      join_none

      // assert presetn during a STATUS read
      fork
        apb_read(REG_STATUS, value, error);
      join_none
      @(pclk_drive_tick);
      wait_pclk_point();
      presetn = 0;
      beats_before = flt_beats;
      note($sformatf("presetn asserted during an access, %0.0f ps after pclk edge %0d",
                     1000.0 * ($realtime - pclk_edge_ns), pclk_edge_count));
      wait_pclk(8);
      while (apb_busy) @(pclk_drive_tick);
      wait_pclk_point();
      presetn = 1;
      beats_during = flt_beats - beats_before;
      note($sformatf("presetn released, %0d filter beats during the APB reset", beats_during));
      if (beats_during == 0) fail("no traffic on the filter port during the APB reset");

      // access in the first cycle, then reset values
      expect_reg(REG_ID, ID_VALUE, "ID read right after the APB reset");
      expect_reg(REG_CTRL, 0, "CTRL after the APB reset");
      expect_reg(REG_MON_THRESHOLD, 32'hff, "MON_THRESHOLD after the APB reset");
      expect_reg(REG_PIC_SIZE, 0, "PIC_SIZE after the APB reset");
      expect_reg(REG_FLAGS, 0, "FLAGS after the APB reset");
      expect_reg(REG_TILE_COLS, 0, "TILE_COLS after the APB reset");
      expect_reg(REG_TILE_ROWS_LOW, 0, "TILE_ROWS after the APB reset");
      expect_reg(REG_TILE_ROWS_HIGH, 0, "TILE_ROWS after the APB reset");
      expect_reg(REG_SUBPIC_COLS, 0, "SUBPIC_COLS after the APB reset");
      expect_reg(REG_SUBPIC_ROWS_LOW, 0, "SUBPIC_ROWS after the APB reset");
      expect_reg(REG_SUBPIC_ROWS_HIGH, 0, "SUBPIC_ROWS after the APB reset");
      poll_reg(REG_ERROR, 32'h1ff, 32'h020, 8, "ERROR.format[1] kept through the APB reset");
      wait_pclk(60);
      watch_alert = 0;

      // restore monitor settings and finish the stream
      write_reg(REG_MON_THRESHOLD, 32'h40);
      write_reg(REG_CTRL, 32'h1);
      sw_pending.push_back(last);
      start_software();
      wait_output("apbreset");
      wait_software();
      write_reg(REG_ERROR, 32'h020);
      poll_reg(REG_ERROR, 32'h1ff, 32'h000, 50, "ERROR after clearing");
    endtask

    // Change the level only once the last CTRL or MON_THRESHOLD write has had its
    // 40 pclk cycles to reach the monitor, then check the alert two edges later.
    // A fall comes 16 edges after that, because the hold keeps the alert high.
    task level_step(bit [9:0] level, bit want, string what);
      logic old_value;
      int hold;
      while (pclk_edge_count < monitor_write_edge + 40) @(pclk_drive_tick);
      wait_clk(2);
      old_value = sampled_alert;
      droop_monitor_env::level = level;
      level_edge = pclk_edge_count;
      @(core_sample_tick);
      @(core_sample_tick);
      if (sampled_alert !== old_value)
        fail($sformatf("%s: mon_alert changed one cycle after the level change", what));
      hold = old_value === 1'b1 && !want ? ALERT_HOLD_EDGES : 0;
      for (int k = 0; k < hold; k++) begin
        @(core_sample_tick);
        if (sampled_alert !== 1'b1) begin
          fail($sformatf("%s: mon_alert fell %0d cycles after level %h, expected %0d", what, k + 2, level,
                         ALERT_HOLD_EDGES + 2));
          return;
        end
      end
      @(core_sample_tick);
      if (sampled_alert !== want)
        fail($sformatf("%s: mon_alert is %b %0d cycles after level %h, expected %b", what, sampled_alert, hold + 2,
                       level, want));
    endtask

    // MON_CODE must show a code within 40 pclk cycles of its change at the monitor.
    // A read is judged late only if it starts after those cycles, because the
    // interface does not say where in an access the value is taken. When the
    // alert falls, the new code comes with the held alert first, and the alert
    // bit follows at the end of the hold, so the caller gives a fall 3 pclk
    // cycles more to cover the 16 edges.
    task code_step(bit [31:0] old_value, bit [31:0] after, longint changed_edge, bit check_mix, string what);
      bit [31:0] value;
      bit [31:0] held;
      longint started;
      held = old_value;
      if (old_value[16] && !after[16]) held = {after[31:17], 1'b1, after[15:0]};
      forever begin
        started = pclk_edge_count;
        read_reg(REG_MON_CODE, value);
        if (value == after) return;
        if (check_mix && value != old_value && value != held)
          fail($sformatf("%s: MON_CODE reads %h, neither %h nor %h", what, value, old_value, after));
        if (started > changed_edge + 40) begin
          fail($sformatf("%s: MON_CODE reads %h in an access started %0d pclk cycles after the change, expected %h within 40",
                         what, value, started - changed_edge, after));
          return;
        end
      end
    endtask

    task test_monitor();
      picture pic;
      bit [9:0] steps [6] = '{10'h200, 10'h1fe, 10'h207, 10'h000, 10'h3ff, 10'h201};
      bit [31:0] code;
      watchdog_ns = 200000;
      flt_mode = 0;

      // a small picture runs alongside
      set_rates(10, 30, 1, 6);
      pic = builder.make(512, 256, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      start_software();

      // disabled monitor
      droop_monitor_env::level = 10'h3ff;
      expect_reg(REG_MON_CODE, 0, "MON_CODE at reset");
      expect_reg(REG_MON_THRESHOLD, 32'hff, "MON_THRESHOLD at reset");
      wait_pclk(50);
      if (sampled_alert !== 1'b0) fail("mon_alert high while the monitor is disabled");

      // enable with threshold 0x80
      write_reg(REG_MON_THRESHOLD, 32'h80);
      write_reg(REG_CTRL, 32'h1);
      expect_reg(REG_CTRL, 32'h1, "CTRL readback");
      expect_reg(REG_MON_THRESHOLD, 32'h80, "MON_THRESHOLD readback");
      wait_alert(1, 40, "enable");
      code_step(32'h0, 32'h1_03ff, pclk_edge_count, 1, "enable");

      // alert at and around the threshold, each level held until MON_CODE shows it
      code = 32'h1_03ff;
      foreach (steps[i]) begin
        bit want = steps[i][9:2] >= 8'h80;
        string what = $sformatf("level %h", steps[i]);
        level_step(steps[i], want, what);
        code_step(code, {15'b0, want, 6'b0, steps[i]}, level_edge + (code[16] && !want ? 3 : 0), 1, what);
        code = {15'b0, want, 6'b0, steps[i]};
      end

      // threshold 0 and 0xff
      write_reg(REG_MON_THRESHOLD, 32'h00);
      level_step(10'h000, 1, "threshold 0, level 0");
      write_reg(REG_MON_THRESHOLD, 32'hff);
      wait_alert(0, 40, "threshold ff", ALERT_HOLD_EDGES);
      level_step(10'h3fc, 1, "threshold ff, level 3fc");
      level_step(10'h3fb, 0, "threshold ff, level 3fb");
      level_step(10'h3ff, 1, "threshold ff, level 3ff");

      // disable, then level changes must not raise the alert
      write_reg(REG_CTRL, 32'h0);
      wait_alert(0, 40, "disable");
      level_step(10'h3fe, 0, "disabled");
      level_step(10'h3ff, 0, "disabled");
      expect_reg(REG_CTRL, 32'h0, "CTRL readback after disable");

      // enable again
      write_reg(REG_MON_THRESHOLD, 32'h10);
      write_reg(REG_CTRL, 32'h1);
      wait_alert(1, 40, "enable again");
      level_step(10'h03f, 0, "level 03f, threshold 10");
      level_step(10'h040, 1, "level 040, threshold 10");

      // level 03f was too short for MON_CODE to be sure to show it
      code_step(32'h1_03ff, 32'h1_0040, level_edge, 0, "MON_CODE after enabling again");

      wait_output("monitor");
      wait_software();
      expect_reg(REG_ERROR, 32'h000, "ERROR after the picture");
    endtask

    // Wait until the last CTRL or MON_THRESHOLD write has surely reached the monitor
    task wait_settings();
      while (pclk_edge_count < monitor_write_edge + 40) @(pclk_drive_tick);
    endtask

    // Cross the threshold for the given edges, and again for one edge after a
    // gap of low edges when the gap is not negative. Release 1.2's mon_alert
    // is high at edges first to last; the hold keeps it high 16 edges longer.
    task alert_crossings(int high_edges, int gap, string what);
      longint first;
      longint last;
      longint rise = -1;
      longint fall = -1;
      int lows = 0;
      int wrong = 0;
      bit want;
      wait_settings();
      wait_clk(ALERT_HOLD_EDGES + 8);
      alert_trace.delete();
      alert_trace_on = 1;
      droop_monitor_env::level = CHATTER_HIGH;
      first = edge_count + 2;
      wait_clk(high_edges);
      droop_monitor_env::level = CHATTER_LOW;
      last = first + high_edges - 1;
      if (gap >= 0) begin
        wait_clk(gap);
        droop_monitor_env::level = CHATTER_HIGH;
        last = edge_count + 2;
        wait_clk(1);
        droop_monitor_env::level = CHATTER_LOW;
        if (last != first + high_edges + gap)
          fail($sformatf("bench: %s: second crossing at edge %0d, not %0d", what, last, first + high_edges + gap));
      end
      wait_clk(ALERT_HOLD_EDGES + 6);
      alert_trace_on = 0;

      // check every edge, and find the rise, the final fall and any low edge between
      for (longint e = first - 2; e <= last + ALERT_HOLD_EDGES + 4; e++) begin
        want = (e >= first && e <= first + high_edges - 1 + ALERT_HOLD_EDGES) ||
               (e >= last && e <= last + ALERT_HOLD_EDGES);
        if (!alert_trace.exists(e)) begin
          fail($sformatf("bench: %s: mon_alert not sampled at clk edge %0d", what, e));
          return;
        end
        if (alert_trace[e] !== want) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: mon_alert is %b at clk edge %0d, %0d edges after release 1.2's mon_alert first showed the crossing, expected %b",
                           what, alert_trace[e], e, e - first, want));
        end
        if (alert_trace[e] === 1'b1 && rise < 0) rise = e;
        if (alert_trace[e] === 1'b0 && rise >= 0 && e > first && e <= last) lows++;
        if (alert_trace[e] === 1'b0 && rise >= 0 && e > last && fall < 0) fall = e;
      end
      if (fall != last + ALERT_HOLD_EDGES + 1)
        fail($sformatf("%s: mon_alert fell at clk edge %0d, expected %0d (17 edges after the last crossing, 16 after release 1.2)",
                       what, fall, last + ALERT_HOLD_EDGES + 1));
      note($sformatf("%s: mon_alert rose at clk edge %0d (release 1.2 %0d), fell at %0d (release 1.2 %0d), %0d low edges between the crossings",
                     what, rise, first, fall, last + 1, lows));
    endtask

    // MON_CODE must show the held alert while the level chatters
    task read_held_code(string what);
      bit [31:0] value;
      read_reg(REG_MON_CODE, value);
      code_reads++;
      if (value[16] !== 1'b1)
        fail($sformatf("%s: MON_CODE reads %h, alert bit 16 is 0 while the level chatters at the threshold", what, value));
      if ((value & ~32'h1_03ff) != 0 || (value[9:0] != CHATTER_HIGH && value[9:0] != CHATTER_LOW))
        fail($sformatf("%s: MON_CODE reads %h, a code of neither level %h nor %h", what, value, CHATTER_HIGH, CHATTER_LOW));
    endtask

    task read_code_for(int pclk_cycles, string what);
      longint start = pclk_edge_count;
      while (pclk_edge_count - start < pclk_cycles) read_held_code(what);
    endtask

    function void chatter_start();
      chatter_wait = 0;
      chatter_on = 1;
    endfunction

    function void chatter_stop();
      chatter_on = 0;
      droop_monitor_env::level = CHATTER_LOW;
    endfunction

    // write CTRL 0: mon_alert must be 0 within the settings' bound and two edges
    task alert_disable(string what);
      longint written;
      longint bound = settings_edges() + 2;
      write_reg(REG_CTRL, 32'h0);
      written = edge_count;
      while (sampled_alert !== 1'b0) begin
        @(core_sample_tick);
        if (edge_count - written > bound) begin
          fail($sformatf("%s: mon_alert still high %0d clk edges after the CTRL write that disables the monitor",
                         what, edge_count - written));
          return;
        end
      end
      note($sformatf("%s: mon_alert fell %0d clk edges after the CTRL write completed (bound %0d)", what,
                     edge_count - written, bound));
    endtask

    // Keep the hold alive for over 60 pclk cycles with crossings at most 15
    // edges apart, with every settings transfer inside it, then end it with a
    // disable and with a core reset.
    task test_alert_hold();
      picture pic;
      bit [31:0] value;
      bit error;
      longint start;
      longint held_from;
      int tries;
      watchdog_ns = 200000;
      flt_mode = 0;
      code_reads = 0;

      // enable with threshold 0x80, the level below it
      droop_monitor_env::level = CHATTER_LOW;
      write_reg(REG_MON_THRESHOLD, 32'h80);
      write_reg(REG_CTRL, 32'h1);
      wait_settings();
      poll_reg(REG_MON_CODE, 32'hffff_ffff, {22'b0, CHATTER_LOW}, 80, "MON_CODE below the threshold");

      // crossings with gaps of 1, 15, 16 and 17 edges, and one of 40 edges
      alert_crossings(1, -1, "one crossing");
      alert_crossings(1, 1, "gap of 1 edge");
      alert_crossings(1, 15, "gap of 15 edges");
      alert_crossings(1, 16, "gap of 16 edges");
      alert_crossings(1, 17, "gap of 17 edges");
      alert_crossings(40, -1, "crossing of 40 edges");

      // chatter, with the settings sent again several times while held
      pic = builder.make(512, 256, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      void'(sw_pending.pop_back());
      wait_clk(ALERT_HOLD_EDGES + 8);
      note("chatter: one-cycle crossings 2 to 15 edges apart");
      chatter_start();
      wait_alert(1, 2, "start of the chatter");
      alert_must_hold = 1;
      held_from = pclk_edge_count;
      wait_pclk(50);
      read_code_for(10, "chatter");
      stage(pic);
      write_reg(REG_COMMIT, 0);
      pic.committed = 1;
      note("chatter: COMMIT written");
      read_code_for(45, "chatter after a COMMIT");
      write_reg(REG_ERROR, 32'h1ff);
      note("chatter: ERROR clear written");
      read_code_for(45, "chatter after an ERROR clear");
      write_reg(REG_MON_THRESHOLD, 32'h90);
      note("chatter: MON_THRESHOLD 0x90 written");
      read_code_for(45, "chatter after a threshold write");
      write_reg(REG_CTRL, 32'h1);
      note("chatter: CTRL 1 written again");
      read_code_for(45, "chatter after a CTRL write with the enable at 1");
      alert_must_hold = 0;
      note($sformatf("chatter: mon_alert held for %0d pclk cycles, %0d crossings %0d to %0d edges apart, %0d MON_CODE reads",
                     pclk_edge_count - held_from, chatter_pulses, chatter_spacing_low, chatter_spacing_high, code_reads));
      if (pclk_edge_count - held_from <= 60) fail("bench: the hold was kept for 60 pclk cycles or less");
      alert_disable("disable during the chatter");
      wait_pclk(20);

      // enable again during the chatter, then reset the core
      write_reg(REG_CTRL, 32'h1);
      wait_alert(1, 40, "enable during the chatter");
      alert_must_hold = 1;
      wait_output("picture during the chatter");
      wait_pclk(50);
      read_code_for(10, "chatter after enabling again");
      alert_must_hold = 0;
      note("core reset during the chatter");
      assert_core_reset();
      wait_clk(2);
      alert_must_be_low = 1;
      wait_clk(24);
      chatter_stop();
      release_core_reset(32);

      // CTRL write in the first pclk cycle after the reset, then MON_CODE once the core is out of it
      write_reg(REG_CTRL, 32'h1);
      note("CTRL written in the first pclk cycle after the core reset");
      start = pclk_edge_count;
      tries = 0;
      do begin
        apb_read(REG_MON_CODE, value, error);
        tries++;
        if (pclk_edge_count - start > 100) begin
          fail($sformatf("MON_CODE reads %h (pslverr %b) 100 pclk cycles after the core reset, expected %h",
                         value, error, {22'b0, CHATTER_LOW}));
          break;
        end
      end while (error || value != {22'b0, CHATTER_LOW});
      note($sformatf("MON_CODE reads %h at try %0d after the core reset", value, tries));
      while (pclk_edge_count < monitor_write_edge + 40) wait_pclk(1);
      wait_clk(ALERT_HOLD_EDGES + 8);
      alert_must_be_low = 0;
      note("mon_alert stayed 0 in the core reset and after it, until the settings had surely arrived");

      // chatter again, ended by a disable
      chatter_start();
      wait_alert(1, 2, "chatter after the core reset");
      alert_must_hold = 1;
      wait_pclk(50);
      read_code_for(10, "chatter after the core reset");
      alert_must_hold = 0;
      alert_disable("disable after the core reset");
      wait_pclk(10);
      chatter_stop();
      expect_reg(REG_ERROR, 32'h000, "ERROR at the end");
      check_alert_ends();
    endtask

    task test_errors();
      picture pic;
      delivery item;
      delivery original;
      delivery rival;
      int rival_kept = 0;
      bit [31:0] want;
      bit [31:0] value;
      bit error;
      bit [11:0] unmapped [7] = '{12'h018, 12'h01c, 12'h044, 12'h07c, 12'h100, 12'h800, 12'hffc};
      watchdog_ns = 300000;
      flt_mode = 0;

      // unmapped addresses
      write_reg(REG_PIC_SIZE, 32'h0003_0002);
      write_reg(REG_FLAGS, 32'h2);
      write_reg(REG_SUBPIC_ROWS_HIGH, 32'h8000_0000);
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], value, error);
        if (!error || value != 0)
          fail($sformatf("read of unmapped %h: pslverr %b, data %h", unmapped[i], error, value));
        apb_write(unmapped[i], 32'hffff_ffff, error);
        if (!error) fail($sformatf("write of unmapped %h completed without pslverr", unmapped[i]));
      end
      expect_reg(REG_CTRL, 0, "CTRL after unmapped writes");
      expect_reg(REG_MON_THRESHOLD, 32'hff, "MON_THRESHOLD after unmapped writes");
      expect_reg(REG_PIC_SIZE, 32'h0003_0002, "PIC_SIZE after unmapped writes");
      expect_reg(REG_FLAGS, 32'h2, "FLAGS after unmapped writes");
      expect_reg(REG_SUBPIC_ROWS_HIGH, 32'h8000_0000, "SUBPIC_ROWS after unmapped writes");

      // byte offsets are ignored, ID is read only
      write_reg(REG_FLAGS | 12'h3, 32'h5);
      expect_reg(REG_FLAGS, 32'h5, "FLAGS written at offset 3");
      expect_reg(REG_ID | 12'h2, ID_VALUE, "ID read at offset 2");
      apb_write(REG_ID, 32'h0, error);
      expect_reg(REG_ID, ID_VALUE, "ID after a write");

      // COMMIT while busy or while the set is valid
      pic = builder.make(512, 256, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      stage(pic);
      write_reg(REG_COMMIT, 0);
      pic.committed = 1;
      apb_write(REG_COMMIT, 0, error);
      if (!error) fail("second COMMIT of parity 0 right after the first completed without pslverr");
      apb_write(REG_PIC_SIZE, 32'h0001_0001, error);
      note($sformatf("staging write right after COMMIT: pslverr %b", error));
      poll_reg(REG_STATUS, 32'h7, 32'h1, 40, "set_valid[0] after COMMIT");
      apb_write(REG_COMMIT, 0, error);
      if (!error) fail("COMMIT of parity 0 while its set is valid completed without pslverr");
      pic = builder.make(384, 256, bits('{0, 1}), 1);
      add_picture(pic);
      plan_picture(pic);
      stage(pic);
      write_reg(REG_COMMIT, 1);
      pic.committed = 1;
      apb_write(REG_COMMIT, 1, error);
      if (!error) fail("second COMMIT of parity 1 right after the first completed without pslverr");
      sw_pending.delete();
      wait_output("after pslverr cases");
      poll_reg(REG_STATUS, 32'h1f, 32'h00, 8, "STATUS after two pictures");

      // eight tile columns: engine k on tiles k and k+4, nobody can supply (0,8)
      pic = builder.make(2048, 768, bits('{0, 2, 4, 6, 8, 10, 12, 14}), 1);
      add_picture(pic, 8);
      for (int e = 0; e < ENGINES; e++) begin
        rate_percent[e] = 0;
        plan_tile(pic, e, e);
        plan_tile(pic, e + 4, e);
      end
      start_software();
      wait_output("no supplier");
      poll_reg(REG_ERROR, 32'h100, 32'h100, 3000, "ERROR.no_supplier");
      expect_reg(REG_ERROR, 32'h100, "ERROR with no supplier");
      wait_clk(400);
      wait_software();
      assert_core_reset();
      release_core_reset(24);
      wait_pclk(12);
      expect_reg(REG_ERROR, 32'h000, "ERROR after a core reset");
      expect_reg(REG_STATUS, 32'h000, "STATUS after a core reset");
      stream = new;


      // pictures with one fault of each kind; the timing of the faults varies with the rates
      for (int round = 0; round < 8; round++) begin
        trace_heads = round == 0;
        set_rates(5, 25, 1, 6);
        pic = builder.make(1024, 384, bits('{0, 2, 4, 6}), 1);
        add_picture(pic);
        plan_picture(pic);
        eng_plan[0][find_delivery(0, pic, 0, 0)].type_of[5] = 4'h3;
        eng_plan[2][find_delivery(2, pic, 1, 4)].type_of[40] = TYPE_LEFT;
        eng_plan[3][find_delivery(3, pic, 1, 6)].type_of[0] = TYPE_RECORD;

        // CTU (1,1) of engine 0 also sent by engine 2 at the same time, after or before it
        original = eng_plan[0][find_delivery(0, pic, 1, 1)];
        rival = rival_copy(original);
        case (round % 3)
          0: rival.with_head = original.ctu;
          1: rival.wait_head = original.ctu;
          default: original.wait_head = rival.ctu;
        endcase
        insert_after(2, pic, 0, 5, rival);
        duplicates.push_back(rival.pair);

        // Send (1,1) twice on engine 0, and an earlier CTU after a later one on engine 1.
        // Rounds where engine 0 sends (1,1) last leave out its second copy, so that
        // engine 0's order flag shows only the choice between the two engines.
        if (round % 3 != 2) insert_after(0, pic, 1, 1, dropped_copy(pic, pic.at(1, 1), 1, 1));
        insert_after(1, pic, 1, 2, dropped_copy(pic, pic.at(0, 6), 0, 6));

        // a CTU already released, and one outside the picture
        item = dropped_copy(pic, pic.at(0, 0), 0, 0);
        item.wait_out = pic.at(0, 0);
        item.engine = 3;
        eng_plan[3].push_front(item);
        dropped_copies.push_back(item);
        insert_after(3, pic, 0, 7, dropped_copy(pic, pic.at(0, 7), 0, 9));

        start_software();
        wait_output("faults");
        wait_software();

        // the order flag goes to the engine whose copy of (1,1) was dropped
        want = 32'h0da;
        want[0] = round % 3 != 2 || rival.pair.kept == rival;
        want[2] = rival.pair.kept != rival;
        if (rival.pair.kept == rival) rival_kept++;
        poll_reg(REG_ERROR, 32'hffff_ffff, want, 8, $sformatf("ERROR after the faults of %s", pic.name()));
        if (round == 0) begin
          read_reg(REG_ERROR, value);
          write_reg(REG_ERROR, 32'h003);
          poll_reg(REG_ERROR, 32'hffff_ffff, value & ~32'h003, 50, "ERROR after clearing order[1:0]");
          write_reg(REG_ERROR, 32'h040);
          poll_reg(REG_ERROR, 32'hffff_ffff, value & ~32'h043, 50, "ERROR after clearing format[2]");
          write_reg(REG_ERROR, 32'h000);
          wait_pclk(20);
          expect_reg(REG_ERROR, value & ~32'h043, "ERROR after writing 0");
        end
        write_reg(REG_ERROR, 32'h1ff);
        poll_reg(REG_ERROR, 32'hffff_ffff, 32'h000, 50, "ERROR after clearing all");
      end
      note($sformatf("CTU (1,1) sent by engines 0 and 2: engine 2's copy kept in %0d of 8 rounds", rival_kept));
    endtask

    // Carry S past 16384, so that bit 14 of S counts in the order check and in
    // the placement of a HEAD two pictures ahead. It takes 16,500 CTUs and
    // about 950,000 cycles, so it runs only in make bench-long.
    task test_sequence();
      picture pic;
      picture group [3];
      delivery copy;
      delivery owner;
      watchdog_ns = 1500000;
      heads_before_commit = 1;
      set_rates(0, 0, 1, 1);
      flt_mode = 0;

      // seventeen 15x64 pictures and one 15x9 at full rate
      for (int i = 0; i < 18; i++) begin
        pic = builder.make(1920, i < 17 ? 8192 : 1080, bits('{0, 4, 8, 12}), 1);
        add_picture(pic);
        plan_picture(pic);
      end

      // Each engine sends an earlier CTU of the next engine after its own (1,e),
      // and the owner holds that CTU back until the copy has been taken. Row 1
      // must not be the last row, or the copy would belong two pictures later.
      // Engine 3 copies (1,0), because its own bottom row waits for (0,3) to
      // be read out.
      for (int e = 0; e < ENGINES; e++) begin
        int next = (e + 1) % ENGINES;
        int row = next < e ? 1 : 0;
        pic = builder.make(512, 384, bits('{0, 1, 2, 3}), 1);
        add_picture(pic);
        plan_picture(pic);
        copy = dropped_copy(pic, pic.at(row, next), row, next);
        insert_after(e, pic, 1, e, copy);
        owner = eng_plan[next][find_delivery(next, pic, row, next)];
        owner.wait_record = copy.ctu;
        if (pic.base_seq + pic.width + e < 16384)
          fail($sformatf("bench: CTU (1,%0d) of the %s has S %0d, below 16384", e, pic.name(), pic.base_seq + pic.width + e));
      end

      // engines 2 and 3 skip the middle picture of the first group, engines 0 and 1 that of the second
      for (int round = 0; round < 2; round++) begin
        int skip = round == 0 ? 2 : 0;
        int stay = 2 - skip;
        for (int i = 0; i < 3; i++)
          group[i] = builder.make(i == 1 ? 256 : 512, 128, i == 1 ? bits('{0, 1}) : bits('{0, 1, 2, 3}), 1);
        add_picture(group[0]);
        plan_picture(group[0]);
        add_picture(group[1]);
        plan_block(group[1], stay, 0, 0, 0, 0);
        plan_block(group[1], stay + 1, 0, 0, 1, 1);
        add_picture(group[2]);
        plan_picture(group[2]);

        // hold the pointer in the first picture until the skipping engines have sent their HEADs of the third
        for (int k = 0; k < 2; k++) begin
          owner = eng_plan[stay + k][find_delivery(stay + k, group[0], 0, stay + k)];
          owner.wait_head = group[2].at(0, skip + 1 - k);
        end
      end

      start_software();
      wait_output("sequence");
      wait_software();
      expect_reg(REG_STATUS, 32'h00, "STATUS at the end");
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h00f, 8, "ERROR after each engine sent a CTU of the next after its own");
    endtask

    // one CTU row per tile row, row r on engine r mod 4
    function void plan_rows(picture pic);
      for (int r = 0; r < pic.height; r++)
        plan_block(pic, r % ENGINES, r, r, 0, pic.width - 1);
    endfunction

    task keep_software();
      if (sw_starts == sw_ends) start_software();
    endtask

    function void report_progress();
      if (out_done.size() < progress_mark) return;
      note($sformatf("wrap: %0d CTUs checked, next picture %0d starts at S %0d (%0d mod 2^16) and G %0d (%0d mod 2^16)",
                     out_done.size(), stream.pictures.size(), stream.next_seq, stream.next_seq % SEQ_RANGE,
                     stream.next_row, stream.next_row % SEQ_RANGE));
      progress_mark += 8192;
    endfunction

    // add a picture once few enough CTUs wait ahead of it
    task feed(picture pic, bit narrow);
      wait_output("wrap", 30000, FEED_AHEAD);
      add_picture(pic);
      if (narrow) plan_rows(pic);
      else plan_picture(pic);
      keep_software();
      report_progress();
    endtask

    // one-CTU-wide pictures of up to 16 rows until S or G reaches the value given
    task feed_narrow(int seq_end, int row_end);
      while (stream.next_seq < seq_end && stream.next_row < row_end) begin
        int rows = 16;
        if (seq_end - stream.next_seq < rows) rows = seq_end - stream.next_seq;
        if (row_end - stream.next_row < rows) rows = row_end - stream.next_row;
        feed(builder.make(128, 128 * rows, 1, (64'd1 << rows) - 1), 1);
      end
    endtask

    // Carry S and G through their wrap at 65,536 with all four engines
    // delivering, and place admission, duplicate and order faults on both
    // sides of each wrap. Narrow pictures with a tile row per CTU row keep
    // all four engines busy on one column, so a row passes about as fast as
    // a CTU and G wraps 806 CTUs after S. The run takes about 2.9 million
    // cycles, so it runs only in make bench-long.
    task test_wrap();
      picture lead;
      picture straddle;
      picture skipped;
      picture after;
      picture crossing;
      delivery copy;
      delivery rival;
      bit [31:0] want;
      watchdog_ns = 8000000;
      heads_before_commit = 1;
      set_rates(0, 0, 1, 1);
      flt_mode = 0;
      quiet = 1;
      progress_mark = 8192;
`ifdef BENCH_INTERNAL_CHECKS
      release_checks_on = 1;
`endif

      // put S ahead of G, at 2 mod 4 so that its wrap falls inside a row
      for (int i = 0; i < 4; i++)
        feed(builder.make(512, 8192, bits('{0, 1, 2, 3}), 1), 0);
      feed(builder.make(384, 256, bits('{0, 1, 2}), 1), 0);
      feed_narrow(SEQ_RANGE - 30, SEQ_RANGE);

      // place the wrap of S at CTU (1,2) of a 4x4 picture
      wait_output("wrap", 30000, FEED_AHEAD);
      quiet = 0;
      lead = builder.make(512, 768, bits('{0, 1, 2, 3}), 1);
      add_picture(lead);
      plan_picture(lead);
      straddle = builder.make(512, 512, bits('{0, 1, 2, 3}), 1);
      add_picture(straddle);
      plan_picture(straddle);
      skipped = builder.make(256, 128, bits('{0, 1}), 1);
      add_picture(skipped);
      plan_picture(skipped);
      after = builder.make(512, 128, bits('{0, 1, 2, 3}), 1);
      add_picture(after);
      plan_picture(after);
      if (straddle.base_seq + 6 != SEQ_RANGE)
        fail($sformatf("bench: CTU (1,2) of the %s has S %0d, not %0d", straddle.name(), straddle.base_seq + 6, SEQ_RANGE));
      note($sformatf("S wrap: CTU (1,1) of the %s has S 65535 and (1,2) has S 65536 (0 mod 2^16), at G %0d",
                     straddle.name(), straddle.base_row + 1));

      // Engines 2 and 3 each send, after their first CTU past the wrap, a copy
      // of a CTU before it, which its owner holds back until then.
      copy = dropped_copy(straddle, straddle.at(1, 1), 1, 1);
      insert_after(2, straddle, 1, 2, copy);
      eng_plan[1][find_delivery(1, straddle, 1, 1)].wait_record = copy.ctu;
      copy = dropped_copy(straddle, straddle.at(1, 0), 1, 0);
      insert_after(3, straddle, 1, 3, copy);
      eng_plan[0][find_delivery(0, straddle, 1, 0)].wait_record = copy.ctu;

      // send copies of CTUs before the wrap on engines 0 and 1 once the pointer has passed it
      copy = dropped_copy(straddle, straddle.at(0, 1), 0, 1);
      copy.wait_out = straddle.at(1, 1);
      insert_after(0, straddle, 2, 0, copy);
      copy = dropped_copy(straddle, straddle.at(1, 0), 1, 0);
      copy.wait_out = straddle.at(1, 2);
      insert_after(1, straddle, 2, 1, copy);

      // send (2,3) on engine 2 together with engine 3's
      rival = rival_copy(eng_plan[3][find_delivery(3, straddle, 2, 3)]);
      rival.with_head = rival.pair.copy[0].ctu;
      insert_after(2, straddle, 2, 2, rival);
      duplicates.push_back(rival.pair);

      // Engines 2 and 3 skip the next picture and send their HEADs of the one
      // after while the pointer is held in the last row. Placed in this
      // picture, such a HEAD numbers before the wrap and their last CTU after it.
      eng_plan[0][find_delivery(0, straddle, 3, 0)].wait_head = after.at(0, 3);
      eng_plan[1][find_delivery(1, straddle, 3, 1)].wait_head = after.at(0, 2);
      keep_software();

      // check the order flags of the four copies
      feed_narrow(2 * SEQ_RANGE, stream.next_row + 32);
      wait_ctus(after, after.count());
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h00f, 8, "ERROR after the copies across the wrap of S");
      write_reg(REG_ERROR, 32'h00f);
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h000, 50, "ERROR after clearing the order flags");
      quiet = 1;

      // Place the wrap of G at row 8 of a narrow picture. Rows 0 to 7 go to
      // engines 0 and 1 and rows 8 to 15 to engines 2 and 3, so that the
      // first HEADs of engines 2 and 3, at G 0, wait at the window.
      feed_narrow(2 * SEQ_RANGE, SEQ_RANGE - 8);
      wait_output("wrap", 30000, FEED_AHEAD);
      quiet = 0;
      crossing = builder.make(128, 2048, 1, 64'hffff);
      add_picture(crossing);
      for (int r = 0; r < crossing.height; r++)
        plan_block(crossing, (r < 8 ? 0 : 2) + r % 2, r, r, 0, 0);
      if (crossing.base_row + 8 != SEQ_RANGE)
        fail($sformatf("bench: row 8 of the %s has G %0d, not %0d", crossing.name(), crossing.base_row + 8, SEQ_RANGE));
      note($sformatf("G wrap: row 7 of the %s has G 65535 and row 8 has G 65536 (0 mod 2^16), at S %0d (%0d mod 2^16)",
                     crossing.name(), crossing.base_seq + 8, (crossing.base_seq + 8) % SEQ_RANGE));

      // send a copy of (7,0) on engine 2 after its own (8,0), once (7,0) has left
      copy = dropped_copy(crossing, crossing.at(7, 0), 7, 0);
      copy.wait_out = crossing.at(7, 0);
      insert_after(2, crossing, 8, 0, copy);

      // send (8,0) on engine 3 together with engine 2's
      rival = rival_copy(eng_plan[2][find_delivery(2, crossing, 8, 0)]);
      rival.with_head = rival.pair.copy[0].ctu;
      rival.engine = 3;
      rival.gap_percent = rate_percent[3];
      rival.gap_max = rate_max[3];
      eng_plan[3].insert(find_delivery(3, crossing, 9, 0), rival);
      duplicates.push_back(rival.pair);

      // send a HEAD of row 20, outside the picture, on engine 0
      insert_after(0, crossing, 6, 0, dropped_copy(crossing, crossing.at(6, 0), 20, 0));
      keep_software();

      // check the order flags, engine 3's only if its copy of (8,0) was dropped
      feed_narrow(2 * SEQ_RANGE, stream.next_row + 64);
      wait_ctus(crossing, crossing.count());
      want = rival.pair.kept == rival ? 32'h005 : 32'h00d;
      poll_reg(REG_ERROR, 32'hffff_ffff, want, 8, "ERROR after the faults across the wrap of G");
      write_reg(REG_ERROR, want);
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h000, 50, "ERROR after clearing the order flags");

      // finish with a 4x4 picture in four tile columns
      feed(builder.make(512, 512, bits('{0, 1, 2, 3}), 1), 0);
      wait_output("wrap");
      wait_software();
      expect_reg(REG_STATUS, stream.pictures.size() % 2 == 1 ? 32'h10 : 32'h00, "STATUS at the end");
      expect_reg(REG_ERROR, 32'h000, "ERROR at the end");
      note($sformatf("wrap: the CTU with S 65536 left at clk edge %0d, the one with G 65536 (S %0d) at clk edge %0d",
                     straddle.at(1, 2).first_out, crossing.base_seq + 8, crossing.at(8, 0).first_out));
      report_release_checks();
      $display("FIGURE ctus %0d", out_done.size());
      $display("FIGURE rows %0d", stream.next_row);
      $display("FIGURE seq_wrap_edge %0d", straddle.at(1, 2).first_out);
      $display("FIGURE row_wrap_edge %0d", crossing.at(8, 0).first_out);
    endtask

    // wait for the CTUs released before a stop, then for the no-supplier flag alone
    task wait_stop(string what, int e, delivery waiting);
      wait_output(what);
      poll_reg(REG_ERROR, 32'h1ff, 32'h100, 3000, $sformatf("ERROR.no_supplier in %s", what));
      wait_clk(1500);
      expect_reg(REG_ERROR, 32'h100, $sformatf("ERROR in %s, no order or format flag", what));
      if (eng_plan[e].size() == 0 || eng_plan[e][0] != waiting || eng_index[e] != 3) begin
        fail($sformatf("%s: engine %0d should hold the HEAD of the %s with two beats taken behind it", what, e,
                       waiting.name()));
        dump_state();
      end
      note($sformatf("%s: releasing stopped after %0d CTUs, engine %0d holds the HEAD of the %s", what,
                     out_done.size(), e, waiting.name()));
    endtask

    // idle engine starting two pictures ahead, then engine 3 ahead on 4x1 pictures
    task protocol_ahead();
      picture first;
      picture second;
      picture third;
      picture strip [8];
      delivery start;
      int ahead = 0;

      note("M1: engine 1 idle in pictures 0 and 1, its first HEAD of picture 2 sent once the pointer is in picture 1");
      set_rates(0, 0, 1, 1);
      first = builder.make(512, 384, 1, 1);
      add_picture(first);
      plan_picture(first);
      second = builder.make(384, 384, 1, 1);
      add_picture(second);
      plan_picture(second);
      third = builder.make(512, 384, bits('{0, 2}), 1);
      add_picture(third);
      plan_picture(third);
      start = eng_plan[1][find_delivery(1, third, 0, 2)];

      note("M1: eight 512x128 pictures in four one-CTU tile columns, engine 3 ahead of the others");
      for (int e = 0; e < 3; e++) begin
        rate_percent[e] = 35;
        rate_max[e] = 12;
      end
      rate_percent[3] = 0;
      for (int i = 0; i < 8; i++) begin
        strip[i] = builder.make(512, 128, bits('{0, 1, 2, 3}), 1);
        add_picture(strip[i]);
        plan_picture(strip[i]);
      end

      start_software();
      wait_output("M1");
      wait_software();
      expect_reg(REG_ERROR, 32'h000, "ERROR after M1");

      // check that both cases happened as intended
      if (start.status_wait_start < 0)
        fail("M1: engine 1 sent its first HEAD of picture 2 without waiting for STATUS bit 4");
      if (start.ctu.taken_head > second.at(second.height - 1, second.width - 1).first_out)
        fail("M1: engine 1's first HEAD of picture 2 was taken only after picture 1 had left");
      for (int i = 2; i < 8; i++)
        if (strip[i].at(0, 3).taken_head < strip[i - 2].at(0, 3).first_out) ahead++;
      note($sformatf("M1: engine 3 sent %0d of 6 HEADs before the picture two earlier had left", ahead));
      if (ahead == 0) fail("M1: engine 3 never ran two pictures ahead");
    endtask

    // repeat above the last row, and a HEAD outside the picture
    task protocol_faults();
      picture pic;
      delivery outside;
      note("M2 and M5: engine 0 repeats CTU (1,1), engine 1 sends a HEAD of row 12 first");
      set_rates(0, 20, 1, 4);
      pic = builder.make(512, 384, bits('{0, 2}), 1);
      add_picture(pic);
      plan_picture(pic);
      insert_after(0, pic, 1, 1, dropped_copy(pic, pic.at(1, 1), 1, 1));
      outside = dropped_copy(pic, pic.at(0, 2), 12, 2);
      outside.engine = 1;
      eng_plan[1].push_front(outside);
      dropped_copies.push_back(outside);
      start_software();
      wait_output("M2 and M5");
      wait_software();
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h003, 8, "ERROR after the repeat on engine 0 and row 12 on engine 1");
      write_reg(REG_ERROR, 32'h003);
      poll_reg(REG_ERROR, 32'hffff_ffff, 32'h000, 50, "ERROR after clearing order[1:0]");
    endtask

    // engine skipping a picture waits for STATUS bit 4
    task protocol_late_start();
      picture upper;
      picture whole;
      picture later;
      delivery late;
      delivery next;
      note("M4: 4x4 pictures with tile rows at 0 and 2, engine 0 skips the middle picture");
      set_rates(0, 0, 1, 1);
      upper = builder.make(512, 512, 1, bits('{0, 2}));
      add_picture(upper);
      whole = builder.make(512, 512, 1, bits('{0, 2}));
      add_picture(whole);
      later = builder.make(512, 512, 1, bits('{0, 2}));
      add_picture(later);
      plan_block(upper, 0, 0, 1, 0, 3);
      plan_block(upper, 1, 2, 3, 0, 3);
      plan_block(whole, 1, 0, 3, 0, 3);
      plan_block(later, 0, 0, 1, 0, 3);
      plan_block(later, 1, 2, 3, 0, 3);
      late = eng_plan[1][find_delivery(1, upper, 2, 0)];
      late.wait_head = upper.at(1, 3);
      next = eng_plan[0][find_delivery(0, later, 0, 0)];
      start_software();
      wait_output("M4");
      wait_software();
      expect_reg(REG_ERROR, 32'h000, "ERROR after M4");
      if (next.status_wait_start < 0)
        fail($sformatf("M4: engine 0 sent the HEAD of the %s without waiting for STATUS bit 4", next.name()));
    endtask

    // unsupplied CTU, engine 1 held for the picture after next
    task protocol_gap();
      picture pic [3];
      delivery ahead;
      note("M3: three 4x2 pictures, engine 1 skips (1,3) of the first and starts the third early");
      set_rates(0, 0, 1, 1);
      for (int i = 0; i < 3; i++) begin
        pic[i] = builder.make(512, 256, bits('{0, 2}), 1);
        add_picture(pic[i], i == 0 ? 7 : 0);
        plan_block(pic[i], 0, 0, 1, 0, 1);
      end
      plan_block(pic[0], 1, 0, 1, 2, 3);
      eng_plan[1].delete(find_delivery(1, pic[0], 1, 3));
      plan_block(pic[2], 1, 0, 1, 2, 3);
      plan_block(pic[1], 2, 0, 1, 2, 2);
      plan_block(pic[1], 3, 0, 1, 3, 3);
      ahead = eng_plan[1][find_delivery(1, pic[2], 0, 2)];
      start_software();
      wait_stop("M3 with 4x2 pictures", 1, ahead);
      restart_core("M3 with 4x2 pictures");
    endtask

    // unsupplied CTU, engine 3 held at the window
    task protocol_window();
      picture pic;
      delivery lower;
      note("M3: 32x16 picture, tile column 24 unsupplied, engine 3 on the lower tile of column 28 only");
      set_rates(0, 0, 1, 1);
      pic = builder.make(4096, 2048, bits('{0, 8, 16, 24, 28}), bits('{0, 8}));
      add_picture(pic, 24);
      for (int t = 0; t < 3; t++)
        plan_tile(pic, t, t);
      plan_block(pic, 3, 8, 15, 28, 31);
      lower = eng_plan[3][0];
      start_software();
      wait_stop("M3 with a 32x16 picture", 3, lower);
      restart_core("M3 with a 32x16 picture");
    endtask

    // repeat of a last-row CTU, taken two pictures later
    task protocol_late_repeat();
      picture pic [3];
      delivery again;
      delivery behind;
      note("M2: 4x3 pictures in four one-CTU tile columns, engine 3 repeats the HEAD of (2,3)");
      set_rates(0, 0, 1, 1);
      for (int i = 0; i < 3; i++) begin
        pic[i] = builder.make(512, 384, bits('{0, 1, 2, 3}), 1);
        add_picture(pic[i], i == 0 ? 12 : i == 1 ? 3 : 0);
        plan_picture(pic[i]);
      end
      again = dropped_copy(pic[0], pic[0].at(2, 3), 2, 3);
      again.dropped = 0;
      again.fault = 1;
      again.label = "repeat of CTU (2,3) of picture 0";
      insert_after(3, pic[0], 2, 3, again);
      behind = eng_plan[3][find_delivery(3, pic[1], 0, 3)];
      start_software();
      wait_stop("M2 with a late repeat", 3, behind);
      if (again.ctu.taken_right < 0)
        fail("M2: the repeat of CTU (2,3) was not taken in full, so it was not admitted as a CTU of picture 2");
      restart_core("M2 with a late repeat");
    endtask

    // Engine 0 sends the HEAD of (0,0) of picture 2 one edge after beat 162 of
    // its (0,5) of picture 0. That beat releases (0,6), the last CTU of picture
    // 0, and the one-CTU picture 1 is released a cycle later, so the pointer
    // passes two pictures while the HEAD is being admitted. With all_engines,
    // engines 1 to 3 deliver picture 2 too once picture 1 has left, so that
    // every engine is past the pointer while the HEAD is kept out.
    task early_head(bit all_engines);
      picture first;
      picture middle;
      picture third;
      delivery head;
      delivery ending;
      longint start;
      longint committed_edge = -1;
      bit [31:0] value;
      string what = all_engines ? "early HEAD with all engines" : "early HEAD";
      note($sformatf("%s: 7x1, 1x1 and 7x1 pictures, engine 0's HEAD of picture 2 right behind its last beat of picture 0",
                     what));
      set_rates(0, 0, 1, 1);
      first = builder.make(896, 128, bits('{0, 6}), 1);
      add_picture(first);
      plan_picture(first);
      middle = builder.make(128, 128, 1, 1);
      add_picture(middle);
      plan_block(middle, 2, 0, 0, 0, 0);
      third = builder.make(896, 128, all_engines ? bits('{0, 4, 5, 6}) : bits('{0, 6}), 1);
      add_picture(third);
      plan_picture(third);

      // hold the other engines' CTUs of picture 2 until picture 1 has left
      for (int e = 1; e < ENGINES; e++)
        foreach (eng_plan[e][i])
          if (eng_plan[e][i].pic == third) eng_plan[e][i].wait_out = middle.at(0, 0);
      head = eng_plan[0][find_delivery(0, third, 0, 0)];
      ending = eng_plan[0][find_delivery(0, first, 0, 5)];
      start_software();

      // picture 2 must leave within 3000 cycles of its commit
      start = edge_count;
      while (expect_pic.size() > 0 || out_current != null) begin
        wait_clk(16);
        if (committed_edge < 0 && third.committed) committed_edge = edge_count;
        if ((committed_edge >= 0 && edge_count - committed_edge > 3000) || edge_count - start > 30000) break;
      end
      if (head.ctu.taken_head != ending.ctu.taken_right + 1)
        fail($sformatf("bench: %s: HEAD of (0,0) of picture 2 taken at clk edge %0d, not one edge after beat 162 of (0,5) of picture 0 at edge %0d",
                       what, head.ctu.taken_head, ending.ctu.taken_right));
      if (expect_pic.size() > 0 || out_current != null) begin
        fail($sformatf("%s: %0d of %0d CTUs of picture 2 not out %0d cycles after its set was committed (edge %0d). The HEAD of (0,0) was taken at clk edge %0d, one after beat 162 of (0,5) of picture 0, and engine 0 has taken %0d beats of that CTU, with eng0_ready %b and no beat taken since edge %0d",
                       what, third.count() - third.ctus_out, third.count(), edge_count - committed_edge, committed_edge,
                       head.ctu.taken_head, eng_plan[0].size() > 0 && eng_plan[0][0] == head ? eng_index[0] : 163,
                       eng_ready[0], eng_last_take[0]));
        dump_state();
      end else begin
        wait_software();
        note($sformatf("%s: HEAD of (0,0) of picture 2 taken at clk edge %0d, one after beat 162 of (0,5) of picture 0, and its first beat out at edge %0d",
                       what, head.ctu.taken_head, third.at(0, 0).first_out));
      end
      read_reg(REG_ERROR, value);
      if (value != 0)
        fail($sformatf("%s: ERROR reads %h%s, no flag expected", what, value, value[8] ? " (no_supplier set)" : ""));
      restart_core(what);
    endtask

    task test_early_head();
      watchdog_ns = 100000;
      flt_mode = 0;
      heads_before_commit = 1;
      early_head(0);
      early_head(1);
    endtask

    task test_protocol();
      picture pic;
      watchdog_ns = 200000;
      flt_mode = 0;
      heads_before_commit = 1;
      protocol_ahead();
      protocol_faults();
      protocol_late_start();
      protocol_gap();
      protocol_window();
      protocol_late_repeat();
      early_head(0);
      early_head(1);

      // traffic again after the last stop
      note("full picture after the stops");
      set_rates(0, 20, 1, 4);
      pic = builder.make(512, 128, bits('{0, 1, 2, 3}), 1);
      add_picture(pic);
      plan_picture(pic);
      start_software();
      wait_output("after the stops");
      wait_software();
      expect_reg(REG_STATUS, 32'h10, "STATUS at the end");
      expect_reg(REG_ERROR, 32'h000, "ERROR at the end");
      note($sformatf("%0d STATUS reads for engines waiting on the pointer", status_reads));
    endtask

  endclass

  initial begin
    int seed;
    runner run;
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    flt_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    for (int e = 0; e < ENGINES; e++) begin
      eng_valid[e] = 0;
      eng_type[e] = 0;
      eng_data[e] = 0;
      eng_index[e] = 0;
      eng_offer[e] = 0;
      eng_gap[e] = 0;
      eng_hold[e] = 0;
      eng_limit[e] = -1;
      eng_sent[e] = 0;
      eng_last_take[e] = 0;
      stall_start[e] = -1;
      rate_percent[e] = 0;
      rate_max[e] = 1;
      status_wanted[e] = 0;
      eng_last_pic[e] = null;
      eng_last_row[e] = 0;
      eng_last_col[e] = 0;
    end
    heads_before_commit = 0;
    pointer_low = 0;
    status_floor = 0;
    status_reads = 0;
    core_epoch = 0;
    errors = 0;
    checks_on = 0;
    apb_checks_on = 0;
    idle_expected = 0;
    edge_count = 0;
    pclk_edge_count = 0;
    core_fall_base = 0;
    core_rise_base = -1000;
    core_flushed = 1;
    last_taken_in_reset = 0;
    pclk_fall_base = 0;
    apb_abort = 0;
    core_edge_seen = 0;
    pclk_edge_seen = 0;
    core_reset_moved = "";
    pclk_reset_moved = "";
    stall_reports = 0;
    monitor_write_edge = 0;
    apb_active = 0;
    apb_busy = 0;
    flt_mode = 0;
    flt_run = 0;
    flt_pending = 0;
    out_current = null;
    out_previous = null;
    flt_not_ready = 0;
    previous_not_ready = 0;
    out_last_edge = -1000;
    flt_beats = 0;
    eng_beats = 0;
    sampled_alert = 0;
    apb_mon_enable = 0;
    apb_mon_threshold = 8'hff;
    // Take the enable and threshold registers as unknown until the first core
    // reset loads them at edge 4, since a netlist can start in any state.
    add_core_setting(1'b1, 8'h00, 0);
    add_core_setting(1'b0, 8'hff, 4);
    enable_low_before_edge = ALERT_EITHER;
    alert_model = new;
    alert_expected = ALERT_EITHER;
    unheld_next = ALERT_EITHER;
    alert_mismatches = 0;
    alert_compared = 0;
    alert_compared_high = 0;
    alert_open = 0;
    alert_must_hold = 0;
    alert_must_be_low = 0;
    alert_trace_on = 0;
    chatter_on = 0;
    chatter_wait = 0;
    chatter_pulses = 0;
    chatter_spacing_low = 1000;
    chatter_spacing_high = 0;
    sw_abort = 0;
    sw_starts = 0;
    sw_ends = 0;
    sw_retry = 0;
    trace_heads = 0;
    quiet = 0;
    droop_monitor_env::level = 0;

    // plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    pclk_period_ns = 10.0;
    pclk_offset_ns = 0.3 + 9.0 * real'($urandom_range(1000)) / 1000.0;
    drive_ns = 0.2 * period_ns;
    pclk_drive_ns = 0.2 * pclk_period_ns;
    sample_margin_ns = 0.02;
    settle_ns = 0.005;
    watchdog_ns = 400000;
    builder = new;
    stream = new;
    $display("run %s: clk %0.3f ns, pclk %0.1f ns offset %0.2f ns", test_name, period_ns,
             pclk_period_ns, pclk_offset_ns);

    fork
      run_core_clock();
      run_apb_clock();
      watchdog();
    join_none

    run = new;
    run.initial_reset();
    fork
      run.watch_status();
    join_none
    case (test_name)
      "workload": run.test_workload();
      "latency": run.test_latency();
      "wide": run.test_wide();
      "idle_gap": run.test_idle_gap();
      "early_head": run.test_early_head();
      "backpressure": run.test_backpressure();
      "ownership": run.test_ownership();
      "edges": run.test_edges();
      "reset": run.test_reset();
      "apbreset": run.test_apbreset();
      "monitor": run.test_monitor();
      "alert_hold": run.test_alert_hold();
      "errors": run.test_errors();
      "protocol": run.test_protocol();
      "sequence": run.test_sequence();
      "wrap": run.test_wrap();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (expect_pic.size() > 0 || out_current != null)
      fail($sformatf("%0d CTUs never left the filter port", expect_pic.size()));
    note($sformatf("run %s done: %0d CTUs checked, %0d engine beats, %0d filter beats", test_name,
                   out_done.size(), eng_beats, flt_beats));
    finish_run();
  end

endmodule
