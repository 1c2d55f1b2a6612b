diff --git a/tb/ical_tb.sv b/tb/ical_tb.sv
index eb14328..4134e5c 100644
--- a/tb/ical_tb.sv
+++ b/tb/ical_tb.sv
@@ -4,6 +4,10 @@
 
 `timescale 1ns/1ps
 
+`ifndef CASES
+`define CASES "tests/cases/"
+`endif
+
 module ical_tb;
 
   import ical_tb_pkg::*;
@@ -204,7 +208,7 @@ module ical_tb;
   function automatic bit load_case(string name);
     string dir;
     bit    ok;
-    dir = {"tests/cases/", name, "/"};
+    dir = {`CASES, name, "/"};
     foreach (meta[i]) begin
       meta[i] = '1;
     end
@@ -394,6 +398,8 @@ module ical_tb;
   int           pattern_base = 1 << 30;
   logic [31:0]  pattern_state = '0;
   logic [95:0]  pattern_sample [0:255];
+  bit           pattern_narrow = 1'b0;
+  int           pattern_offset [0:LANES-1];
 
   // Coefficients for the random sample mode, switching at a host commit
   logic [575:0] random_old = '0;
@@ -463,7 +469,11 @@ module ical_tb;
         if (adc_valid) begin
           for (int p = 0; p < LANES; p++) begin
             pattern_state = xorshift(pattern_state);
-            adc_data[12*p +: 12] = pattern_state[27:16];
+            if (pattern_narrow) begin
+              adc_data[12*p +: 12] = 12'(pattern_offset[p] + int'($signed(pattern_state[21:16])));
+            end else begin
+              adc_data[12*p +: 12] = pattern_state[27:16];
+            end
           end
           pattern_sample[cyc - pattern_base] = adc_data;
         end
@@ -659,6 +669,7 @@ module ical_tb;
   int          tx_accepted = 0;
   int          tx_hold_from = 1 << 30;
   bit          tx_taken = 1'b0;
+  realtime     tx_accept_time = 0.0;
   int          gap_pct = 20;
   logic [31:0] tx_random = 32'h9e37_79b9;
 
@@ -924,6 +935,7 @@ module ical_tb;
         $display("TRACE %0d s_axis %b %h", cyc, s_axis_tlast, s_axis_tdata);
       end
       tx_taken = 1'b1;
+      tx_accept_time = $realtime;
       tx_last_accepted = tx_queue[0].seq;
       tx_accepted++;
       if (cmp_window_open) begin
@@ -1193,11 +1205,15 @@ module ical_tb;
     $display("NOTE configuration port open %0d fabric cycles after reset", edges);
   endtask
 
+  function automatic logic [31:0] id_value();
+    return {16'h1CA1, 8'h00, REVISION, 4'(engines)};
+  endfunction
+
   task automatic read_id();
     logic [31:0] id;
     read_reg(REG_ID, id);
-    if (id[31:16] !== 16'h1CA1) begin
-      fail($sformatf("ID reads %h, expected 1CA1 in 31:16", id));
+    if (id[31:16] !== 16'h1CA1 || id[15:4] !== {8'h00, REVISION}) begin
+      fail($sformatf("ID reads %h, expected 1CA1 in 31:16 and revision %0d in 7:4", id, REVISION));
     end
     engines = int'(id[3:0]);
     if (engines < 2 || engines > 4) begin
@@ -1373,7 +1389,7 @@ module ical_tb;
     wait_tag(tag, 4000);
     if (rsp_state[tag] != RSP_DONE) begin
       fail("the first read after a compute reset was not answered");
-    end else if (word_of(tag, 0) !== (32'h1CA1_0000 | 32'(engines))) begin
+    end else if (word_of(tag, 0) !== id_value()) begin
       fail($sformatf("the first read after a compute reset gave %h", word_of(tag, 0)));
     end
     if (long_tag >= 0) begin
@@ -1403,7 +1419,7 @@ module ical_tb;
     first_access_after_fabric_reset(generation, REG_ID, 1, tag);
     ready_forced_low = 1'b0;
     wait_tag(tag, 4000);
-    if (rsp_state[tag] != RSP_DONE || word_of(tag, 0)[31:16] !== 16'h1CA1) begin
+    if (rsp_state[tag] != RSP_DONE || word_of(tag, 0) !== id_value()) begin
       fail("the first read after a fabric reset was not answered with the ID");
     end
     if (long_read_tag[index] >= 0 && rsp_state[long_read_tag[index]] == RSP_PENDING) begin
@@ -1444,6 +1460,60 @@ module ical_tb;
   // ==========================================================================
 
   logic [575:0] start_coefs;
+  string        case_names [$];
+  int           formula_mismatches = 0;
+  int           snapshot_checks = 0;
+
+  // Cases of one run, joined by "+" in the test plusarg
+  function automatic void split_cases(string list);
+    int start;
+    case_names = {};
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == "+") begin
+        if (i > start) begin
+          case_names.push_back(list.substr(start, i - 1));
+        end
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_cases();
+    foreach (case_names[i]) begin
+      if (i > 0) begin
+        reset_between_cases();
+      end
+      test_name = case_names[i];
+      run_case();
+    end
+    finish_run();
+  endtask
+
+  // The compute reset clears the loop, the registers and SATURATION. It is
+  // then dropped from the reset history, because the commit analysis takes
+  // every later reset as one inside the case.
+  task automatic reset_between_cases();
+    int edges;
+    mid_cycle();
+    adc_mode = ADC_IDLE;
+    stim_base = 1 << 30;
+    pulse_compute_reset(16);
+    edges = 0;
+    while (cmp_window_open && edges < 1000) begin
+      @(posedge fab_clk);
+      edges++;
+    end
+    wait_clk(80);
+    if (cmp_ready_closures < 1) begin
+      fail("the compute reset between cases did not close s_axis_tready");
+    end
+    cmp_fall[0] = cmp_fall[cmp_resets - 1];
+    cmp_rise[0] = cmp_rise[cmp_resets - 1];
+    cmp_resets = 1;
+    cmp_ready_closures = 0;
+    $display("NOTE compute reset after case %s, cycle %0d", test_name, cmp_fall[0]);
+  endtask
 
   task automatic run_case();
     logic [31:0] status;
@@ -1453,7 +1523,15 @@ module ical_tb;
     if (!load_case(test_name)) begin
       finish_run();
     end
-    watchdog_cycles = stim_len + 60000;
+    watchdog_cycles = cyc + stim_len + 60000;
+    trim_seen = 0;
+    pre_stim_trims = 0;
+    stim_checked = 0;
+    mismatch_count = 0;
+    formula_mismatches = 0;
+    snapshot_checks = 0;
+    config_host_commits = 0;
+    shadow_staged = '0;
     parse_config();
     foreach (long_read_tag[i]) begin
       long_read_tag[i] = -1;
@@ -1549,7 +1627,6 @@ module ical_tb;
     status_after_post();
 
     final_case_checks();
-    finish_run();
   endtask
 
   // The post reads cleared the saturation flag, and the loop waits in a
@@ -1573,12 +1650,48 @@ module ical_tb;
           fail($sformatf("STATUS reads %h after the post reads, which gave %h", status,
                          expect_post[i + 1 + int'(REG_STATUS - address)][31:0]));
         end
+        saturation_after_post(last_saturation_read());
         return;
       end
       i = i + 1 + count;
     end
   endtask
 
+  // Last SATURATION word that the post responses hold, 0 without one
+  function automatic logic [31:0] last_saturation_read();
+    int          i;
+    int          count;
+    logic [15:0] address;
+    logic [31:0] value;
+    i = 0;
+    value = '0;
+    while (i < response_count) begin
+      count = int'(expect_post[i][23:16]) + 1;
+      address = expect_post[i][15:0];
+      if (address <= REG_SATURATION && int'(address) + count > int'(REG_SATURATION)) begin
+        value = expect_post[i + 1 + int'(REG_SATURATION - address)][31:0];
+      end
+      i = i + 1 + count;
+    end
+    return value;
+  endfunction
+
+  // Neither the STATUS reads nor a read of its own clear SATURATION. A write
+  // of 0 leaves it, and each bit written with 1 clears.
+  task automatic saturation_after_post(logic [31:0] holds);
+    logic [31:0] keep;
+    expect_reg(REG_SATURATION, holds, '1, "SATURATION after the post reads and a STATUS read");
+    write_reg(REG_SATURATION, 32'h0);
+    expect_reg(REG_SATURATION, holds, '1, "SATURATION after a write of 0");
+    keep = holds & 32'h0000_aa0a;
+    write_reg(REG_SATURATION, ~keep);
+    expect_reg(REG_SATURATION, keep, '1, "SATURATION after clearing all but lanes 1, 3, 5, 7 and c1, c3");
+    write_reg(REG_SATURATION, 32'hffff_ffff);
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after a write of all ones");
+    expect_reg(REG_STATUS, 32'h0, 32'h8, "STATUS bit 3 after SATURATION writes");
+    $display("NOTE SATURATION %h after the post reads, cleared by writes of 1", holds);
+  endtask
+
   // ==========================================================================
   // Commit analysis
   // ==========================================================================
@@ -1639,9 +1752,6 @@ module ical_tb;
     return text;
   endfunction
 
-  int formula_mismatches = 0;
-  int snapshot_checks = 0;
-
   task automatic commit_analysis();
     int           switch_sample;
     int           low;
@@ -2148,11 +2258,11 @@ module ical_tb;
     // Read-only registers ignore writes
     write_reg(REG_ID, 32'h0);
     write_reg(REG_ESTIMATE, 32'h0BAD_0BAD);
-    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after a write");
+    expect_reg(REG_ID, id_value(), '1, "ID after a write");
     expect_reg(REG_ESTIMATE, register_value[8], '1, "ESTIMATE after a write");
 
     // Unmapped addresses read as 0 and ignore writes
-    write_reg(16'h0007, 32'h1234_5678);
+    write_reg(16'h000C, 32'h1234_5678);
     write_reg(16'h0100, 32'h1234_5678);
     read_regs(16'h000C, 4, words);
     foreach (words[i]) begin
@@ -2174,7 +2284,7 @@ module ical_tb;
     foreach (words[i]) begin
       if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'hFFF0 + i, words[i]));
     end
-    expect_reg(16'h0007, 32'h0, '1, "unmapped 0007 after a write");
+    expect_reg(16'h000C, 32'h0, '1, "unmapped 000C after a write");
 
     // Longest read
     read_regs(16'h0200, 256, words);
@@ -2332,9 +2442,9 @@ module ical_tb;
   endtask
 
   // Holds a long read under back-pressure until a beat is offered
-  task automatic hold_long_read(output int tag);
+  task automatic hold_long_read(output int tag, input logic [15:0] address = REG_STEP_SHIFT);
     int edges;
-    tag = queue_read(REG_STEP_SHIFT, 64);
+    tag = queue_read(address, 64);
     ready_forced_low = 1'b0;
     ready_pct = 100;
     edges = 0;
@@ -2387,7 +2497,7 @@ module ical_tb;
     queue_write(REG_COEF, words);
     words = {32'h7c0, 32'hfffff840, 32'h100, 32'hffffff00, 32'h3c0, 32'hfffffc40, 32'h0c0, 32'hffffff40};
     queue_write(REG_TRIM, words);
-    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after staging writes");
+    expect_reg(REG_ID, id_value(), '1, "ID after staging writes");
     pulse_compute_reset(6);
     wait_fab(60);
 
@@ -2760,19 +2870,22 @@ module ical_tb;
     if (value !== test_value(32'h4, 6) && (value < 16 || value > 23)) begin
       fail($sformatf("MAG_THRESH reads %h after a fabric reset among queued writes", value));
     end
-    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after a fabric reset");
+    expect_reg(REG_ID, id_value(), '1, "ID after a fabric reset");
 
     // 8. Back-to-back resets of both kinds, then a clean access
     pulse_compute_reset(6);
     wait_clk(3);
     pulse_fabric_reset(2);
     wait_fabric_running();
-    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after both resets");
+    expect_reg(REG_ID, id_value(), '1, "ID after both resets");
     expect_registers("after both resets", 1'b1, 32'h0);
 
     // 9. Compute reset in the correlate slot
     reset_in_correlate();
 
+    // 10. Range holds of real loop commits
+    range_holds();
+
     drain_responses(4000);
     wait_fab(200);
     if (cmp_ready_closures < cmp_resets - 1) begin
@@ -2783,6 +2896,342 @@ module ical_tb;
     finish_run();
   endtask
 
+  // ==========================================================================
+  // Range holds
+  // ==========================================================================
+
+  // Access placement. d is the cycle of trim_stb less the first clk edge
+  // after the fabric edge that takes the access's last beat. A read with
+  // d = RANGE_READ_D and a write with d = RANGE_WRITE_D execute in cycle
+  // K + 2, the first in which the hold is seen, and each cycle more of d is
+  // one cycle earlier. Both values were found with a sweep
+  // (+range_sweep_low, +range_sweep_high). The write value is tied to K by
+  // the staging writes below, which reach the staged copy one cycle after
+  // they execute.
+  localparam int RANGE_READ_D = 7;
+  localparam int RANGE_WRITE_D = 3;
+
+  int range_sweep_low = 0;
+  int range_sweep_high = -1;
+
+  // Even lanes start at c0 = -125000 and odd lanes at 125000. A lane that
+  // gets an input offset of 200 codes against that sign is left 78 codes
+  // off the mean, and with sh_0 = 4 its c0 candidate leaves the range. The
+  // other lanes are pulled back toward 0 and stay inside.
+  function automatic logic [575:0] range_coefs();
+    logic [575:0] coefs;
+    coefs = '0;
+    for (int p = 0; p < LANES; p++) begin
+      coefs[72*p +: 18] = (p % 2 == 0) ? -18'sd125000 : 18'sd125000;
+    end
+    return coefs;
+  endfunction
+
+  function automatic logic [31:0] range_value(logic [7:0] lanes);
+    return {16'd0, lanes, 8'h01};
+  endfunction
+
+  function automatic longint now_ps();
+    return longint'($rtoi($realtime * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint fab_edge_ps(longint n);
+    return 1317 + 4000 * n;
+  endfunction
+
+  function automatic int clk_edge_after(longint time_ps);
+    longint period_ps;
+    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
+    return int'((time_ps - 250) / period_ps) + 1;
+  endfunction
+
+  function automatic bit near_clk_edge(longint time_ps);
+    longint period_ps;
+    longint phase;
+    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
+    phase = (time_ps - 250) % period_ps;
+    return phase < 40 || phase > period_ps - 40;
+  endfunction
+
+  // The pattern's first valid sample is driven in cycle base
+  task automatic start_pattern_at(int base);
+    forever begin
+      mid_cycle();
+      if (cyc >= base - 2) begin
+        break;
+      end
+    end
+    if (cyc != base - 2) begin
+      fail($sformatf("pattern meant for cycle %0d cannot start, cycle %0d has passed", base, cyc));
+    end
+    pattern_base = cyc + 2;
+    adc_mode = ADC_PATTERN;
+  endtask
+
+  // One loop update on the pattern with offsets on the given lanes. The
+  // loop must already run and wait for a capture.
+  task automatic range_update(logic [7:0] lanes, int base, string what);
+    int strobes;
+    for (int p = 0; p < LANES; p++) begin
+      pattern_offset[p] = !lanes[p] ? 0 : (p % 2 == 0) ? 200 : -200;
+    end
+    pattern_narrow = 1'b1;
+    strobes = other_trims;
+    if (base < 0) begin
+      start_pattern_at(cyc + 3);
+    end else begin
+      start_pattern_at(base);
+    end
+    while (other_trims == strobes && cyc < pattern_base + capture_to_strobe() + 100) begin
+      @(posedge clk);
+    end
+    if (other_trims != strobes + 1 || other_trim_cycle != pattern_base + capture_to_strobe()) begin
+      fail($sformatf("%s: %0d commits, trim_stb in cycle %0d, expected one in cycle %0d", what,
+                     other_trims - strobes, other_trim_cycle, pattern_base + capture_to_strobe()));
+    end
+    wait_clk(100);
+  endtask
+
+  // An update with one access placed d cycles ahead of its trim_stb.
+  // Returns the tag of a read.
+  task automatic placed_update(logic [7:0] lanes, bit write, logic [15:0] address, logic [31:0] data, int d,
+                               string what, output int tag);
+    longint n;
+    longint accept_ps;
+    int     edge_cycle;
+    int     lead;
+
+    wait_tx_idle(2000);
+    n = (now_ps() + longint'(capture_to_strobe() + 200) * 941 - 1317) / 4000 + 1;
+    while (near_clk_edge(fab_edge_ps(n))) begin
+      n++;
+    end
+    edge_cycle = clk_edge_after(fab_edge_ps(n));
+
+    gap_pct = 0;
+    tag = -1;
+    if (write) begin
+      void'(push_beat({1'b0, header(2'b01, 1, address)}));
+      tx_hold_from = push_beat({1'b1, data}) - 1;
+      lead = 2;
+    end else begin
+      tag = queue_read(address, 1);
+      tx_hold_from = tx_seq_next - 1;
+      lead = 1;
+    end
+    // The last beat is taken lead + 1 fabric edges after the hold is
+    // lifted. Both the edge and d are checked, because one fabric cycle is 4
+    // or 5 clk cycles and a beat taken an edge late moves d by that much.
+    fork
+      range_update(lanes, edge_cycle + d - capture_to_strobe(), what);
+      begin
+        while (now_ps() < fab_edge_ps(n - lead - 1)) begin
+          @(posedge fab_clk);
+        end
+        tx_hold_from = 1 << 30;
+        wait_tx_idle(100);
+      end
+    join
+    accept_ps = longint'($rtoi(tx_accept_time * 1000.0 + 0.5));
+    if (accept_ps != fab_edge_ps(n) || other_trim_cycle - clk_edge_after(accept_ps) != d) begin
+      fail($sformatf("%s: last beat taken at %0.3f ns, %0d cycles before trim_stb, meant for %0.3f ns and %0d cycles",
+                     what, tx_accept_time, other_trim_cycle - clk_edge_after(accept_ps), fab_edge_ps(n) / 1000.0, d));
+    end
+    gap_pct = 20;
+  endtask
+
+  task automatic range_holds();
+    logic [31:0] words [$];
+    logic [31:0] value;
+    int          tag;
+    int          first;
+    int          generation;
+    int          long_tag;
+    logic [575:0] range_active;
+
+    // Start values, with the loop stopped
+    mid_cycle();
+    adc_mode = ADC_RANDOM;
+    words = {};
+    for (int i = 0; i < 32; i++) begin
+      words.push_back(sext_word(range_coefs()[18*i +: 18]));
+    end
+    queue_write(REG_COEF, words);
+    words = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    queue_write(REG_TRIM, words);
+    random_staged = range_coefs();
+    random_commit_armed = 1'b1;
+    write_reg(REG_CONTROL, 32'h4);
+    wait_tx_idle(2000);
+    wait_fab(60);
+    read_coefs(range_active);
+    if (range_active !== range_coefs() || random_commit_armed) begin
+      fail("host commit of the range start values not taken");
+    end
+    words = {32'h3f3f_3f04, 32'd63, 32'd15, 32'h0003_ffff, 32'hffff_ffff, 32'h13BC_D35B, 32'd20000};
+    queue_write(REG_STEP_SHIFT, words);
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION before the range updates");
+    expect_reg(REG_STATUS, 32'h0, 32'h8, "STATUS bit 3 before the range updates");
+
+    // Trim and tracker held throughout. The threshold holds every step first.
+    adc_mode = ADC_IDLE;
+    write_reg(REG_CONTROL, 32'h0000_0031);
+    wait_state(8'd2, 600, "range updates armed");
+    range_update(8'hff, -1, "threshold hold");
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after steps held by the threshold");
+    expect_reg(REG_STATUS, 32'h0, 32'ha, "STATUS lock and bit 3 after steps held by the threshold");
+
+    // Coefficient steps held by CONTROL
+    write_reg(REG_MAG_THRESH, 32'h0);
+    write_reg(REG_CONTROL, 32'h0000_0039);
+    wait_tx_idle(1000);
+    range_update(8'hff, -1, "coefficient hold");
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after steps held by CONTROL");
+    expect_reg(REG_STATUS, 32'h0, 32'h8, "STATUS bit 3 after steps held by CONTROL");
+
+    // Holds for range, accumulated over two commits
+    write_reg(REG_CONTROL, 32'h0000_0031);
+    wait_tx_idle(1000);
+    range_update(8'h03, -1, "lanes 0 and 1");
+    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS bit 3 after a hold for range");
+    expect_reg(REG_SATURATION, range_value(8'h03), '1, "SATURATION after a hold by lanes 0 and 1");
+    range_update(8'h0c, -1, "lanes 2 and 3");
+    expect_reg(REG_SATURATION, range_value(8'h0f), '1, "SATURATION accumulated over two commits");
+
+    // Write 1 to clear, and SATURATION writes leave STATUS bit 3
+    write_reg(REG_SATURATION, 32'h0);
+    expect_reg(REG_SATURATION, range_value(8'h0f), '1, "SATURATION after a write of 0");
+    write_reg(REG_SATURATION, 32'h0000_0400);
+    expect_reg(REG_SATURATION, range_value(8'h0b), '1, "SATURATION after clearing lane 2");
+    write_reg(REG_SATURATION, 32'hffff_ffff);
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after a write of all ones");
+    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS bit 3 after SATURATION writes");
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after a STATUS read");
+
+    // Debug sweep of the access placement
+    for (int d = range_sweep_low; d <= range_sweep_high; d++) begin
+      write_reg(REG_SATURATION, 32'hffff_ffff);
+      placed_update(8'h30, 1'b0, REG_SATURATION, 32'h0, d, "sweep read", tag);
+      wait_tag(tag, 4000);
+      read_reg(REG_SATURATION, value);
+      $display("SWEEP read d %0d returned %h, then %h", d, word_of(tag, 0), value);
+      placed_update(8'hc0, 1'b1, REG_SATURATION, 32'hffff_ffff, d, "sweep write", tag);
+      read_reg(REG_SATURATION, value);
+      $display("SWEEP write d %0d leaves %h", d, value);
+      write_reg(REG_CONTROL, 32'h0000_0035);
+      placed_update(8'hff, 1'b1, REG_TRIM + 7, 32'(d), d, "sweep staging write", tag);
+      read_reg(REG_TRIM + 7, value);
+      $display("SWEEP staging write d %0d leaves %h", d, value);
+    end
+
+    // A read in cycle K + 1 misses the hold and one in K + 2 sees it
+    write_reg(REG_SATURATION, 32'hffff_ffff);
+    placed_update(8'h30, 1'b0, REG_SATURATION, 32'h0, RANGE_READ_D + 1, "read in cycle K + 1", tag);
+    wait_tag(tag, 4000);
+    if (word_of(tag, 0) !== 32'h0) begin
+      fail($sformatf("a SATURATION read in cycle K + 1 returned %h, not 0", word_of(tag, 0)));
+    end
+    expect_reg(REG_SATURATION, range_value(8'h30), '1, "SATURATION after a read in cycle K + 1");
+    placed_update(8'hc0, 1'b0, REG_SATURATION, 32'h0, RANGE_READ_D, "read in cycle K + 2", tag);
+    wait_tag(tag, 4000);
+    if (word_of(tag, 0) !== range_value(8'hf0)) begin
+      fail($sformatf("a SATURATION read in cycle K + 2 returned %h, not %h", word_of(tag, 0), range_value(8'hf0)));
+    end
+    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS bit 3 after the placed reads");
+
+    // Write placement, from host commits in the loop commit's place. A
+    // staging write that executes in cycle K - 2 is written in K - 1 and
+    // committed in K. One that executes in K - 1 is written in K and stays
+    // staged. The trim accumulators are used because the trim steps are held
+    // and they leave the corrected samples alone.
+    write_reg(REG_CONTROL, 32'h0000_0035);
+    placed_update(8'hff, 1'b1, REG_TRIM + 7, 32'h0000_0100, RANGE_WRITE_D + 4, "staging write written in cycle K - 1",
+                  tag);
+    expect_reg(REG_TRIM + 7, 32'h0000_0100, '1, "lane 7 trim accumulator after a staging write written in cycle K - 1");
+    expect_reg(REG_SATURATION, range_value(8'hf0), '1, "SATURATION after a host commit in a loop commit's place");
+    expect_reg(REG_STATUS, 32'h0, 32'hc, "STATUS after a host commit in a loop commit's place");
+    write_reg(REG_CONTROL, 32'h0000_0035);
+    placed_update(8'hff, 1'b1, REG_TRIM + 7, 32'h0000_0200, RANGE_WRITE_D + 3, "staging write written in cycle K", tag);
+    expect_reg(REG_TRIM + 7, 32'h0000_0100, '1, "lane 7 trim accumulator after a staging write written in cycle K");
+    expect_reg(REG_SATURATION, range_value(8'hf0), '1, "SATURATION after a second host commit");
+
+    // Writes of 1 in cycles K and K + 1 keep the new hold and clear the
+    // older bits. The hold is taken at the end of K + 1, so a write in that
+    // cycle is the collision. One in K + 2 clears them all.
+    placed_update(8'h03, 1'b1, REG_SATURATION, 32'hffff_ffff, RANGE_WRITE_D + 2, "write in cycle K", tag);
+    expect_reg(REG_SATURATION, range_value(8'h03), '1, "SATURATION after a write of 1 in cycle K");
+    placed_update(8'h0c, 1'b1, REG_SATURATION, 32'hffff_ffff, RANGE_WRITE_D + 1, "write in cycle K + 1", tag);
+    expect_reg(REG_SATURATION, range_value(8'h0c), '1, "SATURATION after a write of 1 in cycle K + 1");
+    placed_update(8'h30, 1'b1, REG_SATURATION, 32'hffff_ffff, RANGE_WRITE_D, "write in cycle K + 2", tag);
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after a write of 1 in cycle K + 2");
+    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS bit 3 after a hold cleared in SATURATION");
+
+    // The last update stops the loop at its commit
+    fork
+      range_update(8'hff, -1, "all lanes");
+      begin
+        wait_clk(600);
+        write_reg(REG_CONTROL, 32'h0000_0030);
+      end
+    join
+    wait_state(8'd0, 200, "range updates stopped");
+    expect_reg(REG_SATURATION, range_value(8'hff), '1, "SATURATION after a hold by every lane");
+    read_coefs(range_active);
+    if (range_active !== range_coefs()) begin
+      fail("c0 moved at a commit that held it for range");
+    end
+    pattern_narrow = 1'b0;
+    mid_cycle();
+    adc_mode = ADC_RANDOM;
+
+    // Fabric reset during a read of SATURATION, which keeps its bits
+    hold_long_read(long_tag, REG_SATURATION);
+    generation = fab_resets + 1;
+    fork
+      pulse_fabric_reset(8);
+      first_access_after_fabric_reset(generation, REG_SATURATION, 1, first);
+    join
+    ready_forced_low = 1'b0;
+    wait_tag(first, 4000);
+    if (rsp_state[long_tag] != RSP_DROPPED) begin
+      fail($sformatf("a SATURATION read held across a fabric reset ended in state %0d", rsp_state[long_tag]));
+    end
+    if (rsp_state[first] != RSP_DONE || word_of(first, 0) !== range_value(8'hff)) begin
+      fail($sformatf("SATURATION reads %h in the first cycle after a fabric reset, expected %h",
+                     word_of(first, 0), range_value(8'hff)));
+    end
+
+    // Compute reset among queued traffic, which clears it
+    for (int i = 0; i < 4; i++) begin
+      write_reg(REG_MAG_THRESH, 32'(i + 1));
+      void'(queue_read(REG_SATURATION, 2));
+    end
+    mid_cycle();
+    adc_mode = ADC_IDLE;
+    while (tx_queue.size() > 0) begin
+      @(posedge fab_clk);
+    end
+    generation = cmp_resets + 1;
+    fork
+      pulse_compute_reset(6);
+      first_access_after_compute_reset(generation, REG_SATURATION, 1, first);
+    join
+    random_old = '0;
+    random_new = '0;
+    wait_clk(100);
+    mid_cycle();
+    adc_mode = ADC_RANDOM;
+    wait_tag(first, 4000);
+    if (rsp_state[first] != RSP_DONE || word_of(first, 0) !== 32'h0) begin
+      fail($sformatf("SATURATION reads %h in the first cycle after a compute reset, expected 0",
+                     word_of(first, 0)));
+    end
+    drain_responses(4000);
+    expect_reg(REG_SATURATION, 32'h0, '1, "SATURATION after a compute reset");
+    $display("NOTE range holds: SATURATION checked on %0d loop commits and %0d host commits",
+             10 + 2 * (range_sweep_high - range_sweep_low + 1), 2 + (range_sweep_high - range_sweep_low + 1));
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2792,11 +3241,16 @@ module ical_tb;
       test_name = "workload";
     end
     trace = $test$plusargs("trace");
+    void'($value$plusargs("range_sweep_low=%d", range_sweep_low));
+    void'($value$plusargs("range_sweep_high=%d", range_sweep_high));
     $display("NOTE run %s, clk %0.3f ns, fab_clk 4.000 ns", test_name, period_ns);
     case (test_name)
       "axi": run_axi();
       "axi_reset": run_axi_reset();
-      default: run_case();
+      default: begin
+        split_cases(test_name);
+        run_cases();
+      end
     endcase
   end
 
diff --git a/tb/ical_tb_pkg.sv b/tb/ical_tb_pkg.sv
index 4415150..9d681fc 100644
--- a/tb/ical_tb_pkg.sv
+++ b/tb/ical_tb_pkg.sv
@@ -14,6 +14,7 @@ package ical_tb_pkg;
   localparam int LANES = 8;
 
   // Register map
+  localparam logic [3:0]  REVISION = 4'h1;
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_CONTROL = 16'h0001;
   localparam logic [15:0] REG_STATUS = 16'h0002;
@@ -21,6 +22,7 @@ package ical_tb_pkg;
   localparam logic [15:0] REG_TRIM_SHIFT = 16'h0004;
   localparam logic [15:0] REG_TRACK_SHIFT = 16'h0005;
   localparam logic [15:0] REG_MAG_THRESH = 16'h0006;
+  localparam logic [15:0] REG_SATURATION = 16'h0007;
   localparam logic [15:0] REG_CARRIER = 16'h0008;
   localparam logic [15:0] REG_WINDOW = 16'h0009;
   localparam logic [15:0] REG_ESTIMATE = 16'h000A;
