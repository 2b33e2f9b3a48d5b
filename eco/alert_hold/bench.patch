--- a/design.json
+++ b/design.json
@@ -50,6 +50,7 @@
       "+test=reset",
       "+test=apbreset",
       "+test=monitor",
+      "+test=alert_hold",
       "+test=errors",
       "+test=protocol"
     ]
--- a/design_900.json
+++ b/design_900.json
@@ -50,6 +50,7 @@
       "+test=reset",
       "+test=apbreset",
       "+test=monitor",
+      "+test=alert_hold",
       "+test=errors",
       "+test=protocol"
     ]
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,7 +1,7 @@
 # Testbench runs in Verilator
 
 BENCH_DIR := build/bench
-BENCH_RUNS := workload latency wide backpressure ownership edges reset apbreset monitor errors protocol
+BENCH_RUNS := workload latency wide backpressure ownership edges reset apbreset monitor alert_hold errors protocol
 BENCH_LONG_RUNS := sequence wrap
 BENCH_PERIOD_NS := 1.25
 BENCH_SOURCES := $(filter-out +%,$(subst $${FLOW_HOME},$(FLOW_HOME),$(shell cat tb/files.f)))
--- a/tb/collector_model_pkg.sv
+++ b/tb/collector_model_pkg.sv
@@ -490,4 +490,78 @@
     endfunction
   endclass
 
+  // mon_alert from release 1.3 on
+  // The unheld alert is mon_alert as release 1.2 drives it. A clear is an
+  // edge at which mon_alert must be 0 and after which no earlier alert
+  // counts: every edge of a core reset, and every edge from the second one
+  // after the enable register loads 0 until it is 1 again. mon_alert is the
+  // OR of the unheld alert over the last 17 edges after the last clear.
+  // ALERT_EITHER stands for an input that the testbench cannot know at that
+  // edge, and the result is ALERT_EITHER unless the known inputs decide it.
+  localparam int ALERT_HOLD_EDGES = 16;
+
+  typedef enum bit [1:0] {ALERT_LOW, ALERT_HIGH, ALERT_EITHER} alert_value;
+
+  function automatic alert_value alert_or(alert_value a, alert_value b);
+    if (a == ALERT_HIGH || b == ALERT_HIGH) return ALERT_HIGH;
+    if (a == ALERT_LOW && b == ALERT_LOW) return ALERT_LOW;
+    return ALERT_EITHER;
+  endfunction
+
+  function automatic alert_value alert_of(logic value);
+    if (value === 1'b1) return ALERT_HIGH;
+    if (value === 1'b0) return ALERT_LOW;
+    return ALERT_EITHER;
+  endfunction
+
+  function automatic string alert_text(alert_value value);
+    case (value)
+      ALERT_LOW: return "0";
+      ALERT_HIGH: return "1";
+      default: return "either";
+    endcase
+  endfunction
+
+  class alert_hold_model;
+    alert_value unheld [ALERT_HOLD_EDGES + 1];
+    alert_value clear [ALERT_HOLD_EDGES + 1];
+
+    // nothing is known before the first clear
+    function new();
+      foreach (unheld[age]) begin
+        unheld[age] = ALERT_EITHER;
+        clear[age] = ALERT_LOW;
+      end
+    endfunction
+
+    // take one clk edge and give mon_alert after it
+    function alert_value step(alert_value unheld_now, alert_value clear_now);
+      alert_value cleared = ALERT_LOW;
+      alert_value result = ALERT_LOW;
+      for (int age = ALERT_HOLD_EDGES; age > 0; age--) begin
+        unheld[age] = unheld[age - 1];
+        clear[age] = clear[age - 1];
+      end
+      unheld[0] = unheld_now;
+      clear[0] = clear_now;
+
+      // walk back from this edge, dropping what a clear at or after it removes
+      for (int age = 0; age <= ALERT_HOLD_EDGES; age++) begin
+        cleared = alert_or(cleared, clear[age]);
+        if (cleared == ALERT_LOW)
+          result = alert_or(result, unheld[age]);
+        else if (cleared == ALERT_EITHER && unheld[age] != ALERT_LOW)
+          result = alert_or(result, ALERT_EITHER);
+      end
+      return result;
+    endfunction
+
+    // edges since the unheld alert was last surely 1, for reports
+    function int edges_since_alert();
+      for (int age = 0; age <= ALERT_HOLD_EDGES; age++)
+        if (unheld[age] == ALERT_HIGH) return age;
+      return -1;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/collector_tb.sv
+++ b/tb/collector_tb.sv
@@ -177,6 +177,48 @@
   logic [31:0] sampled_prdata;
   longint monitor_write_edge;
 
+  // monitor settings and the alert model
+  localparam bit [9:0] CHATTER_HIGH = 10'h2a0;
+  localparam bit [9:0] CHATTER_LOW = 10'h100;
+
+  class monitor_setting;
+    bit enable;
+    bit [7:0] threshold;
+    longint sure_edge;
+
+    function new(bit enable, bit [7:0] threshold, longint sure_edge);
+      this.enable = enable;
+      this.threshold = threshold;
+      this.sure_edge = sure_edge;
+    endfunction
+  endclass
+
+  bit apb_mon_enable;
+  bit [7:0] apb_mon_threshold;
+  monitor_setting core_settings [$];
+  monitor_setting settings_before_edge [$];
+  alert_value enable_low_before_edge;
+  logic [9:0] level_before_edge;
+  logic [9:0] level_after_edge;
+  alert_hold_model alert_model;
+  alert_value alert_expected;
+  alert_value unheld_next;
+  int alert_mismatches;
+  longint alert_compared;
+  longint alert_compared_high;
+  longint alert_open;
+  bit alert_must_hold;
+  bit alert_must_be_low;
+  bit alert_trace_on;
+  logic alert_trace [longint];
+
+  // level chatter at the threshold
+  bit chatter_on;
+  int chatter_wait;
+  int chatter_pulses;
+  int chatter_spacing_low;
+  int chatter_spacing_high;
+
   // stimulus and software
   picture_builder builder;
   picture_stream stream;
@@ -196,6 +238,8 @@
     foreach (repeated[rule])
       if (repeated[rule] > 0) $display("ERROR %0d more cases: %s", repeated[rule], rule);
     report_internal_checks();
+    note($sformatf("alert model: mon_alert compared at %0d clk edges (%0d of them high), left open at %0d",
+                   alert_compared, alert_compared_high, alert_open));
     $display("FIGURE cycles %0d", edge_count);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -303,6 +347,7 @@
   // handshake outputs between clock edges
 
   function automatic void core_snapshot();
+    level_after_edge = droop_monitor_env::level;
     for (int e = 0; e < ENGINES; e++)
       ready_after_edge[e] = eng_ready[e];
     flt_valid_after_edge = flt_valid;
@@ -431,9 +476,89 @@
     if (gate_checks == stretch_start)
       fail("idle stretch ended without one cycle in which the engines were quiet and every CTU had left");
 
+  // The alert model takes the core's own enable, threshold and reset here,
+  // so that it fixes the exact edge of each disable and core reset.
+  longint disable_edge = -10;
+  alert_value disable_unheld;
+  logic alert_after_disable;
+  longint reset_clear_edge = -10;
+  logic alert_before_reset;
+  logic enable_last;
+  logic reset_last;
+  int disables_held;
+  int resets_held;
+  int loads_held;
+
   function automatic void report_internal_checks();
     note($sformatf("internal checks: monitor inputs at %0d core resets, unit gates in %0d idle cycles",
                    monitor_checks, gate_checks));
+    note($sformatf("internal checks: mon_alert held at E+1 and 0 at E+2 after %0d disables, 0 at the first reset edge after %0d core resets that found it high, %0d settings loads while held",
+                   disables_held, resets_held, loads_held));
+  endfunction
+
+  function automatic void take_core_settings();
+    monitor_setting setting;
+    settings_before_edge.delete();
+    if ($isunknown({dut.u_monitor_ctrl.enable, dut.u_monitor_ctrl.threshold})) return;
+    setting = new(dut.u_monitor_ctrl.enable, dut.u_monitor_ctrl.threshold, edge_count);
+    settings_before_edge.push_back(setting);
+  endfunction
+
+  function automatic alert_value core_reset_value();
+    return alert_of(dut.u_monitor_ctrl.rst);
+  endfunction
+
+  // Check the edge at which a disable or a core reset ends the hold. E is the
+  // edge at which the enable register loads 0: mon_alert may still be high at
+  // E+1 and must be 0 at E+2. A core reset clears it at the first edge at
+  // which monitor_ctrl sees its reset.
+  function automatic void check_alert_edges();
+    logic enable_now = dut.u_monitor_ctrl.enable;
+    logic reset_now = dut.u_monitor_ctrl.rst;
+    string source = "the monitor's alert";
+
+    // disable
+    if (edge_count == disable_edge + 1) alert_after_disable = mon_alert;
+    if (edge_count == disable_edge + 2) begin
+      if (mon_alert !== 1'b0) begin
+        fail($sformatf("mon_alert is %b at E+2 (clk edge %0d) after the enable register loaded 0 at edge E = %0d",
+                       mon_alert, edge_count, disable_edge));
+      end else if (alert_after_disable === 1'b1) begin
+        disables_held++;
+        if (disable_unheld == ALERT_LOW) source = "the hold alone";
+        note($sformatf("disable at clk edge E = %0d: mon_alert 1 at E+1 (%s), 0 at E+2", disable_edge, source));
+      end
+    end
+    if (checks_on && enable_last === 1'b1 && enable_now === 1'b0) begin
+      disable_edge = edge_count;
+      disable_unheld = unheld_next;
+    end
+
+    // core reset
+    if (edge_count == reset_clear_edge) begin
+      if (mon_alert !== 1'b0) begin
+        fail($sformatf("mon_alert is %b at clk edge %0d, the first edge of monitor_ctrl's reset", mon_alert, edge_count));
+      end else if (alert_before_reset === 1'b1) begin
+        resets_held++;
+        note($sformatf("core reset: mon_alert 1 at clk edge %0d, 0 at edge %0d where monitor_ctrl's reset acts",
+                       edge_count - 1, edge_count));
+      end
+    end
+    if (checks_on && reset_last === 1'b0 && reset_now === 1'b1) begin
+      reset_clear_edge = edge_count + 1;
+      alert_before_reset = mon_alert;
+    end
+
+    // settings reloads with the enable at 1 must leave the hold alone
+    if (alert_must_hold && dut.u_monitor_ctrl.cfg_load === 1'b1) loads_held++;
+    enable_last = enable_now;
+    reset_last = reset_now;
+  endfunction
+
+  function automatic void check_alert_ends();
+    if (disables_held == 0) fail("internal checks: no disable found mon_alert high at E+1");
+    if (resets_held == 0) fail("internal checks: no core reset found mon_alert high");
+    if (loads_held < 4) fail($sformatf("internal checks: %0d settings loads while mon_alert was held, expected at least 4", loads_held));
   endfunction
 
   // Compare each release that the tracker hands to the readout with the CTU
@@ -482,6 +607,31 @@
     note("internal checks: not run, this build has no BENCH_INTERNAL_CHECKS (sign-off and netlist builds)");
   endfunction
 
+  // Without the internal checks the alert model takes the settings that the
+  // core may hold: the latest that has surely arrived and every later one
+  // still on its way. A disable's edge is therefore known only to within the
+  // 40 pclk cycles of a settings write, and a core reset's to within three
+  // edges of the rst_n edge.
+  function automatic void take_core_settings();
+    int sure = 0;
+    foreach (core_settings[i])
+      if (core_settings[i].sure_edge <= edge_count) sure = i;
+    repeat (sure) void'(core_settings.pop_front());
+    settings_before_edge = core_settings;
+  endfunction
+
+  function automatic alert_value core_reset_value();
+    if (rst_n !== 1'b1) return edge_count - core_fall_base >= 3 ? ALERT_HIGH : ALERT_EITHER;
+    return edge_count - core_rise_base <= 3 ? ALERT_EITHER : ALERT_LOW;
+  endfunction
+
+  function automatic void check_alert_edges();
+  endfunction
+
+  function automatic void check_alert_ends();
+    note("internal checks: the exact disable and reset edges of mon_alert are not checked, this build has no BENCH_INTERNAL_CHECKS");
+  endfunction
+
   function automatic void report_release_checks();
     note("internal checks: release S not compared, this build has no BENCH_INTERNAL_CHECKS");
   endfunction
@@ -613,6 +763,7 @@
     for (int e = 0; e < ENGINES; e++)
       drive_engine(e);
     drive_filter_ready();
+    drive_chatter();
   endfunction
 
   // beats that no CTU reads: the bottom row in the last row, the right column in the last column
@@ -827,6 +978,124 @@
     end
   endfunction
 
+  // monitor alert
+
+  // clk edges within which a settings write reaches the monitor (40 pclk cycles)
+  function automatic longint settings_edges();
+    return longint'($ceil(40.0 * pclk_period_ns / period_ns)) + 2;
+  endfunction
+
+  // Track a write that completed without pslverr. CTRL and MON_THRESHOLD
+  // change the settings, and every transfer to the core carries them. During
+  // a core reset the core takes them only when the reset ends.
+  function automatic void monitor_write(bit [11:0] addr, bit [31:0] data);
+    bit transfer = 0;
+    if (addr[11:2] == REG_CTRL[11:2]) begin
+      apb_mon_enable = data[0];
+      transfer = 1;
+    end
+    if (addr[11:2] == REG_MON_THRESHOLD[11:2]) begin
+      apb_mon_threshold = data[7:0];
+      transfer = 1;
+    end
+    if (addr[11:2] == REG_COMMIT[11:2]) transfer = 1;
+    if (addr[11:2] == REG_ERROR[11:2] && data[8:0] != 0) transfer = 1;
+    if (!transfer || rst_n !== 1'b1) return;
+    add_core_setting(apb_mon_enable, apb_mon_threshold, edge_count + settings_edges());
+  endfunction
+
+  function automatic void add_core_setting(bit enable, bit [7:0] threshold, longint sure_edge);
+    monitor_setting setting = new(enable, threshold, sure_edge);
+    core_settings.push_back(setting);
+  endfunction
+
+  // A core reset loads the reset settings 4 edges after rst_n falls, and the
+  // APB side sends its settings again once the reset has ended.
+  always @(negedge rst_n)
+    add_core_setting(1'b0, 8'hff, edge_count + 4);
+
+  always @(posedge rst_n)
+    add_core_setting(apb_mon_enable, apb_mon_threshold, edge_count + 4 + settings_edges());
+
+  always @(negedge presetn) begin
+    apb_mon_enable = 0;
+    apb_mon_threshold = 8'hff;
+  end
+
+  // the monitor's alert sampled at the last edge, for each setting that the core may hold
+  function automatic alert_value sensor_alert_value();
+    alert_value result = ALERT_EITHER;
+    alert_value one;
+    if (settings_before_edge.size() == 0 || level_before_edge !== level_after_edge) return ALERT_EITHER;
+    foreach (settings_before_edge[i]) begin
+      one = alert_of(settings_before_edge[i].enable && level_after_edge[9:2] >= settings_before_edge[i].threshold);
+      if (i == 0) result = one;
+      else if (result != one) result = ALERT_EITHER;
+    end
+    return result;
+  endfunction
+
+  function automatic alert_value enable_low_value();
+    int low = 0;
+    foreach (settings_before_edge[i])
+      if (!settings_before_edge[i].enable) low++;
+    if (settings_before_edge.size() == 0 || (low > 0 && low < settings_before_edge.size())) return ALERT_EITHER;
+    return low > 0 ? ALERT_HIGH : ALERT_LOW;
+  endfunction
+
+  // Compare mon_alert after the last edge with the model, then step the model
+  // to the next edge. There, release 1.2's mon_alert is the monitor's sample
+  // at the last edge, and a clear comes from an enable register at 0 before
+  // the last edge or from monitor_ctrl's reset after it.
+  function automatic void check_alert();
+    alert_value seen = alert_of(mon_alert);
+    alert_value clear;
+    string text;
+    if (checks_on && alert_expected != ALERT_EITHER) begin
+      alert_compared++;
+      if (alert_expected == ALERT_HIGH) alert_compared_high++;
+      if (seen != alert_expected) begin
+        text = $sformatf("mon_alert is %b after clk edge %0d, the model expects %s (release 1.2's mon_alert last 1 %0d edges before, -1 for none in the last 16)",
+                         mon_alert, edge_count, alert_text(alert_expected), alert_model.edges_since_alert());
+        alert_mismatches++;
+        if (alert_mismatches <= 5) fail(text);
+        else fail_once("mon_alert differs from the model after the fifth listed edge", text);
+      end
+    end else if (checks_on) begin
+      alert_open++;
+    end
+    if (checks_on && alert_must_hold && mon_alert !== 1'b1)
+      fail_once("mon_alert fell while held", $sformatf("mon_alert fell at clk edge %0d while the level chatters at the threshold", edge_count));
+    if (checks_on && alert_must_be_low && mon_alert !== 1'b0)
+      fail_once("mon_alert high in or after a core reset", $sformatf("mon_alert is %b at clk edge %0d, in or just after a core reset with the level below the threshold", mon_alert, edge_count));
+    if (alert_trace_on) alert_trace[edge_count] = mon_alert;
+
+    unheld_next = sensor_alert_value();
+    clear = alert_or(enable_low_before_edge, core_reset_value());
+    alert_expected = alert_model.step(unheld_next, clear);
+    check_alert_edges();
+    take_core_settings();
+    enable_low_before_edge = enable_low_value();
+    level_before_edge = droop_monitor_env::level;
+  endfunction
+
+  // one-cycle crossings of the threshold, 2 to 15 edges apart, every fourth 15
+  function automatic void drive_chatter();
+    int spacing;
+    if (!chatter_on) return;
+    if (chatter_wait > 0) begin
+      droop_monitor_env::level = CHATTER_LOW;
+      chatter_wait--;
+      return;
+    end
+    droop_monitor_env::level = CHATTER_HIGH;
+    chatter_pulses++;
+    spacing = chatter_pulses % 4 == 0 ? 15 : $urandom_range(15, 2);
+    if (spacing < chatter_spacing_low) chatter_spacing_low = spacing;
+    if (spacing > chatter_spacing_high) chatter_spacing_high = spacing;
+    chatter_wait = spacing - 1;
+  endfunction
+
   function automatic void core_sample();
     longint next_edge = edge_count + 1;
     longint since_fall = next_edge - core_fall_base;
@@ -887,11 +1156,12 @@
       flt_pending_data = flt_data;
     end
 
-    // monitor alert
-    if (checks_on && $isunknown(mon_alert))
+    // monitor alert, known from the first edge at which the reset has reached monitor_ctrl
+    if (checks_on && edge_count > RESET_GRACE && $isunknown(mon_alert))
       fail_once("mon_alert unknown", "mon_alert is unknown");
     if (checks_on && !rst_n && since_fall > RESET_GRACE + 1 && mon_alert !== 1'b0)
       fail_once("mon_alert high in a core reset", $sformatf("mon_alert is high %0d clk edges into a core reset", since_fall));
+    check_alert();
     sampled_alert = mon_alert;
   endfunction
 
@@ -924,6 +1194,7 @@
 
     longint level_edge;
     int progress_mark;
+    int code_reads;
 
     task wait_clk(int cycles);
       repeat (cycles) @(core_drive_tick);
@@ -973,6 +1244,7 @@
           monitor_write_edge = pclk_edge_count + 1;
         error = sampled_pslverr === 1'b1;
         rdata = sampled_prdata;
+        if (write && !error) monitor_write(addr, wdata);
         if ($isunknown(sampled_pslverr))
           fail($sformatf("apb_pslverr is unknown at the end of an access to %h", addr));
         if (!write && $isunknown(sampled_prdata))
@@ -1318,11 +1590,12 @@
 
     // Allow six clk edges beyond the pclk cycles given: two for the monitor and
     // the alert register, up to three for the end of a core reset, and one spare.
-    task wait_alert(bit want, int pclk_cycles, string what);
+    // A fall that the alert hold delays gets its 16 edges on top.
+    task wait_alert(bit want, int pclk_cycles, string what, int hold_edges = 0);
       longint start = edge_count;
       while (sampled_alert !== want) begin
         @(core_sample_tick);
-        if (edge_count - start > pclk_cycles * pclk_period_ns / period_ns + 6) begin
+        if (edge_count - start > pclk_cycles * pclk_period_ns / period_ns + 6 + hold_edges) begin
           fail($sformatf("%s: mon_alert not %b within %0d pclk cycles", what, want, pclk_cycles));
           return;
         end
@@ -1849,8 +2122,10 @@
 
     // Change the level only once the last CTRL or MON_THRESHOLD write has had its
     // 40 pclk cycles to reach the monitor, then check the alert two edges later.
+    // A fall comes 16 edges after that, because the hold keeps the alert high.
     task level_step(bit [9:0] level, bit want, string what);
       logic old_value;
+      int hold;
       while (pclk_edge_count < monitor_write_edge + 40) @(pclk_drive_tick);
       wait_clk(2);
       old_value = sampled_alert;
@@ -1860,22 +2135,38 @@
       @(core_sample_tick);
       if (sampled_alert !== old_value)
         fail($sformatf("%s: mon_alert changed one cycle after the level change", what));
+      hold = old_value === 1'b1 && !want ? ALERT_HOLD_EDGES : 0;
+      for (int k = 0; k < hold; k++) begin
+        @(core_sample_tick);
+        if (sampled_alert !== 1'b1) begin
+          fail($sformatf("%s: mon_alert fell %0d cycles after level %h, expected %0d", what, k + 2, level,
+                         ALERT_HOLD_EDGES + 2));
+          return;
+        end
+      end
       @(core_sample_tick);
       if (sampled_alert !== want)
-        fail($sformatf("%s: mon_alert is %b two cycles after level %h, expected %b", what, sampled_alert, level, want));
+        fail($sformatf("%s: mon_alert is %b %0d cycles after level %h, expected %b", what, sampled_alert, hold + 2,
+                       level, want));
     endtask
 
     // MON_CODE must show a code within 40 pclk cycles of its change at the monitor.
     // A read is judged late only if it starts after those cycles, because the
-    // interface does not say where in an access the value is taken.
+    // interface does not say where in an access the value is taken. When the
+    // alert falls, the new code comes with the held alert first, and the alert
+    // bit follows at the end of the hold, so the caller gives a fall 3 pclk
+    // cycles more to cover the 16 edges.
     task code_step(bit [31:0] old_value, bit [31:0] after, longint changed_edge, bit check_mix, string what);
       bit [31:0] value;
+      bit [31:0] held;
       longint started;
+      held = old_value;
+      if (old_value[16] && !after[16]) held = {after[31:17], 1'b1, after[15:0]};
       forever begin
         started = pclk_edge_count;
         read_reg(REG_MON_CODE, value);
         if (value == after) return;
-        if (check_mix && value != old_value)
+        if (check_mix && value != old_value && value != held)
           fail($sformatf("%s: MON_CODE reads %h, neither %h nor %h", what, value, old_value, after));
         if (started > changed_edge + 40) begin
           fail($sformatf("%s: MON_CODE reads %h in an access started %0d pclk cycles after the change, expected %h within 40",
@@ -1920,7 +2211,7 @@
         bit want = steps[i][9:2] >= 8'h80;
         string what = $sformatf("level %h", steps[i]);
         level_step(steps[i], want, what);
-        code_step(code, {15'b0, want, 6'b0, steps[i]}, level_edge, 1, what);
+        code_step(code, {15'b0, want, 6'b0, steps[i]}, level_edge + (code[16] && !want ? 3 : 0), 1, what);
         code = {15'b0, want, 6'b0, steps[i]};
       end
 
@@ -1928,7 +2219,7 @@
       write_reg(REG_MON_THRESHOLD, 32'h00);
       level_step(10'h000, 1, "threshold 0, level 0");
       write_reg(REG_MON_THRESHOLD, 32'hff);
-      wait_alert(0, 40, "threshold ff");
+      wait_alert(0, 40, "threshold ff", ALERT_HOLD_EDGES);
       level_step(10'h3fc, 1, "threshold ff, level 3fc");
       level_step(10'h3fb, 0, "threshold ff, level 3fb");
       level_step(10'h3ff, 1, "threshold ff, level 3ff");
@@ -1955,6 +2246,225 @@
       expect_reg(REG_ERROR, 32'h000, "ERROR after the picture");
     endtask
 
+    // Wait until the last CTRL or MON_THRESHOLD write has surely reached the monitor
+    task wait_settings();
+      while (pclk_edge_count < monitor_write_edge + 40) @(pclk_drive_tick);
+    endtask
+
+    // Cross the threshold for the given edges, and again for one edge after a
+    // gap of low edges when the gap is not negative. Release 1.2's mon_alert
+    // is high at edges first to last; the hold keeps it high 16 edges longer.
+    task alert_crossings(int high_edges, int gap, string what);
+      longint first;
+      longint last;
+      longint rise = -1;
+      longint fall = -1;
+      int lows = 0;
+      int wrong = 0;
+      bit want;
+      wait_settings();
+      wait_clk(ALERT_HOLD_EDGES + 8);
+      alert_trace.delete();
+      alert_trace_on = 1;
+      droop_monitor_env::level = CHATTER_HIGH;
+      first = edge_count + 2;
+      wait_clk(high_edges);
+      droop_monitor_env::level = CHATTER_LOW;
+      last = first + high_edges - 1;
+      if (gap >= 0) begin
+        wait_clk(gap);
+        droop_monitor_env::level = CHATTER_HIGH;
+        last = edge_count + 2;
+        wait_clk(1);
+        droop_monitor_env::level = CHATTER_LOW;
+        if (last != first + high_edges + gap)
+          fail($sformatf("bench: %s: second crossing at edge %0d, not %0d", what, last, first + high_edges + gap));
+      end
+      wait_clk(ALERT_HOLD_EDGES + 6);
+      alert_trace_on = 0;
+
+      // check every edge, and find the rise, the final fall and any low edge between
+      for (longint e = first - 2; e <= last + ALERT_HOLD_EDGES + 4; e++) begin
+        want = (e >= first && e <= first + high_edges - 1 + ALERT_HOLD_EDGES) ||
+               (e >= last && e <= last + ALERT_HOLD_EDGES);
+        if (!alert_trace.exists(e)) begin
+          fail($sformatf("bench: %s: mon_alert not sampled at clk edge %0d", what, e));
+          return;
+        end
+        if (alert_trace[e] !== want) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("%s: mon_alert is %b at clk edge %0d, %0d edges after release 1.2's mon_alert first showed the crossing, expected %b",
+                           what, alert_trace[e], e, e - first, want));
+        end
+        if (alert_trace[e] === 1'b1 && rise < 0) rise = e;
+        if (alert_trace[e] === 1'b0 && rise >= 0 && e > first && e <= last) lows++;
+        if (alert_trace[e] === 1'b0 && rise >= 0 && e > last && fall < 0) fall = e;
+      end
+      if (fall != last + ALERT_HOLD_EDGES + 1)
+        fail($sformatf("%s: mon_alert fell at clk edge %0d, expected %0d (17 edges after the last crossing, 16 after release 1.2)",
+                       what, fall, last + ALERT_HOLD_EDGES + 1));
+      note($sformatf("%s: mon_alert rose at clk edge %0d (release 1.2 %0d), fell at %0d (release 1.2 %0d), %0d low edges between the crossings",
+                     what, rise, first, fall, last + 1, lows));
+    endtask
+
+    // MON_CODE must show the held alert while the level chatters
+    task read_held_code(string what);
+      bit [31:0] value;
+      read_reg(REG_MON_CODE, value);
+      code_reads++;
+      if (value[16] !== 1'b1)
+        fail($sformatf("%s: MON_CODE reads %h, alert bit 16 is 0 while the level chatters at the threshold", what, value));
+      if ((value & ~32'h1_03ff) != 0 || (value[9:0] != CHATTER_HIGH && value[9:0] != CHATTER_LOW))
+        fail($sformatf("%s: MON_CODE reads %h, a code of neither level %h nor %h", what, value, CHATTER_HIGH, CHATTER_LOW));
+    endtask
+
+    task read_code_for(int pclk_cycles, string what);
+      longint start = pclk_edge_count;
+      while (pclk_edge_count - start < pclk_cycles) read_held_code(what);
+    endtask
+
+    function void chatter_start();
+      chatter_wait = 0;
+      chatter_on = 1;
+    endfunction
+
+    function void chatter_stop();
+      chatter_on = 0;
+      droop_monitor_env::level = CHATTER_LOW;
+    endfunction
+
+    // write CTRL 0: mon_alert must be 0 within the settings' bound and two edges
+    task alert_disable(string what);
+      longint written;
+      longint bound = settings_edges() + 2;
+      write_reg(REG_CTRL, 32'h0);
+      written = edge_count;
+      while (sampled_alert !== 1'b0) begin
+        @(core_sample_tick);
+        if (edge_count - written > bound) begin
+          fail($sformatf("%s: mon_alert still high %0d clk edges after the CTRL write that disables the monitor",
+                         what, edge_count - written));
+          return;
+        end
+      end
+      note($sformatf("%s: mon_alert fell %0d clk edges after the CTRL write completed (bound %0d)", what,
+                     edge_count - written, bound));
+    endtask
+
+    // Keep the hold alive for over 60 pclk cycles with crossings at most 15
+    // edges apart, with every settings transfer inside it, then end it with a
+    // disable and with a core reset.
+    task test_alert_hold();
+      picture pic;
+      bit [31:0] value;
+      bit error;
+      longint start;
+      longint held_from;
+      int tries;
+      watchdog_ns = 200000;
+      flt_mode = 0;
+      code_reads = 0;
+
+      // enable with threshold 0x80, the level below it
+      droop_monitor_env::level = CHATTER_LOW;
+      write_reg(REG_MON_THRESHOLD, 32'h80);
+      write_reg(REG_CTRL, 32'h1);
+      wait_settings();
+      poll_reg(REG_MON_CODE, 32'hffff_ffff, {22'b0, CHATTER_LOW}, 80, "MON_CODE below the threshold");
+
+      // crossings with gaps of 1, 15, 16 and 17 edges, and one of 40 edges
+      alert_crossings(1, -1, "one crossing");
+      alert_crossings(1, 1, "gap of 1 edge");
+      alert_crossings(1, 15, "gap of 15 edges");
+      alert_crossings(1, 16, "gap of 16 edges");
+      alert_crossings(1, 17, "gap of 17 edges");
+      alert_crossings(40, -1, "crossing of 40 edges");
+
+      // chatter, with the settings sent again several times while held
+      pic = builder.make(512, 256, bits('{0, 2}), 1);
+      add_picture(pic);
+      plan_picture(pic);
+      void'(sw_pending.pop_back());
+      wait_clk(ALERT_HOLD_EDGES + 8);
+      note("chatter: one-cycle crossings 2 to 15 edges apart");
+      chatter_start();
+      wait_alert(1, 2, "start of the chatter");
+      alert_must_hold = 1;
+      held_from = pclk_edge_count;
+      wait_pclk(50);
+      read_code_for(10, "chatter");
+      stage(pic);
+      write_reg(REG_COMMIT, 0);
+      pic.committed = 1;
+      note("chatter: COMMIT written");
+      read_code_for(45, "chatter after a COMMIT");
+      write_reg(REG_ERROR, 32'h1ff);
+      note("chatter: ERROR clear written");
+      read_code_for(45, "chatter after an ERROR clear");
+      write_reg(REG_MON_THRESHOLD, 32'h90);
+      note("chatter: MON_THRESHOLD 0x90 written");
+      read_code_for(45, "chatter after a threshold write");
+      write_reg(REG_CTRL, 32'h1);
+      note("chatter: CTRL 1 written again");
+      read_code_for(45, "chatter after a CTRL write with the enable at 1");
+      alert_must_hold = 0;
+      note($sformatf("chatter: mon_alert held for %0d pclk cycles, %0d crossings %0d to %0d edges apart, %0d MON_CODE reads",
+                     pclk_edge_count - held_from, chatter_pulses, chatter_spacing_low, chatter_spacing_high, code_reads));
+      if (pclk_edge_count - held_from <= 60) fail("bench: the hold was kept for 60 pclk cycles or less");
+      alert_disable("disable during the chatter");
+      wait_pclk(20);
+
+      // enable again during the chatter, then reset the core
+      write_reg(REG_CTRL, 32'h1);
+      wait_alert(1, 40, "enable during the chatter");
+      alert_must_hold = 1;
+      wait_output("picture during the chatter");
+      wait_pclk(50);
+      read_code_for(10, "chatter after enabling again");
+      alert_must_hold = 0;
+      note("core reset during the chatter");
+      assert_core_reset();
+      wait_clk(2);
+      alert_must_be_low = 1;
+      wait_clk(24);
+      chatter_stop();
+      release_core_reset(32);
+
+      // CTRL write in the first pclk cycle after the reset, then MON_CODE once the core is out of it
+      write_reg(REG_CTRL, 32'h1);
+      note("CTRL written in the first pclk cycle after the core reset");
+      start = pclk_edge_count;
+      tries = 0;
+      do begin
+        apb_read(REG_MON_CODE, value, error);
+        tries++;
+        if (pclk_edge_count - start > 100) begin
+          fail($sformatf("MON_CODE reads %h (pslverr %b) 100 pclk cycles after the core reset, expected %h",
+                         value, error, {22'b0, CHATTER_LOW}));
+          break;
+        end
+      end while (error || value != {22'b0, CHATTER_LOW});
+      note($sformatf("MON_CODE reads %h at try %0d after the core reset", value, tries));
+      while (pclk_edge_count < monitor_write_edge + 40) wait_pclk(1);
+      wait_clk(ALERT_HOLD_EDGES + 8);
+      alert_must_be_low = 0;
+      note("mon_alert stayed 0 in the core reset and after it, until the settings had surely arrived");
+
+      // chatter again, ended by a disable
+      chatter_start();
+      wait_alert(1, 2, "chatter after the core reset");
+      alert_must_hold = 1;
+      wait_pclk(50);
+      read_code_for(10, "chatter after the core reset");
+      alert_must_hold = 0;
+      alert_disable("disable after the core reset");
+      wait_pclk(10);
+      chatter_stop();
+      expect_reg(REG_ERROR, 32'h000, "ERROR at the end");
+      check_alert_ends();
+    endtask
+
     task test_errors();
       picture pic;
       delivery item;
@@ -2630,6 +3140,28 @@
     flt_beats = 0;
     eng_beats = 0;
     sampled_alert = 0;
+    apb_mon_enable = 0;
+    apb_mon_threshold = 8'hff;
+    // Take the enable and threshold registers as unknown until the first core
+    // reset loads them at edge 4, since a netlist can start in any state.
+    add_core_setting(1'b1, 8'h00, 0);
+    add_core_setting(1'b0, 8'hff, 4);
+    enable_low_before_edge = ALERT_EITHER;
+    alert_model = new;
+    alert_expected = ALERT_EITHER;
+    unheld_next = ALERT_EITHER;
+    alert_mismatches = 0;
+    alert_compared = 0;
+    alert_compared_high = 0;
+    alert_open = 0;
+    alert_must_hold = 0;
+    alert_must_be_low = 0;
+    alert_trace_on = 0;
+    chatter_on = 0;
+    chatter_wait = 0;
+    chatter_pulses = 0;
+    chatter_spacing_low = 1000;
+    chatter_spacing_high = 0;
     sw_abort = 0;
     sw_starts = 0;
     sw_ends = 0;
@@ -2677,6 +3209,7 @@
       "reset": run.test_reset();
       "apbreset": run.test_apbreset();
       "monitor": run.test_monitor();
+      "alert_hold": run.test_alert_hold();
       "errors": run.test_errors();
       "protocol": run.test_protocol();
       "sequence": run.test_sequence();
