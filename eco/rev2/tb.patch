diff --git a/tb/dedisp_model.sv b/tb/dedisp_model.sv
index 3459c8f..eb2ee21 100644
--- a/tb/dedisp_model.sv
+++ b/tb/dedisp_model.sv
@@ -13,6 +13,22 @@ package dedisp_model_pkg;
   localparam int OFFSET_LIMIT = 12;
   localparam int WINDOW_FLOOR = 12;
 
+  // register view of revision 2
+  localparam logic [15:0] ID_CODE = 16'hDD15;
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam int RUNNING = 0;
+  localparam int WARMUP = 1;
+  localparam int DELAY = 4;
+  localparam int REFUSED = 5;
+  localparam int FRAMING = 6;
+  localparam int STALLED = 7;
+  localparam int SLOW = 8;
+  localparam logic [31:0] STATUS_BITS = 32'h0000_01f3;
+  localparam logic [31:0] STATUS_STICKY = 32'h0000_01f0;
+  localparam int STATUS_SET_CYCLES = 4;
+  localparam int SLOW_GAP = 100;
+  localparam int LATENCY_LIMIT = 900;
+
   typedef enum int {
     BEAT_TAKEN,
     SPECTRUM_DONE,
@@ -68,6 +84,10 @@ package dedisp_model_pkg;
     int partial [$];
     int spectra;
 
+    // the run's last accepted spectrum, and its gap to the one before (-1 for the first)
+    longint spectrum_cycle;
+    longint spectrum_gap;
+
     // input framing state
     byte unsigned pending [CHANNELS];
     int beat_index;
@@ -112,12 +132,14 @@ package dedisp_model_pkg;
       history.delete();
       partial.delete();
       spectra = 0;
+      spectrum_cycle = -1;
+      spectrum_gap = -1;
       beat_index = 0;
       discarding = 0;
     endfunction
 
-    // framing rules of the input, for one transferred beat
-    function beat_outcome_t take_beat(logic [63:0] data, bit last);
+    // framing rules of the input, for one beat transferred in clk_core cycle at_cycle
+    function beat_outcome_t take_beat(logic [63:0] data, bit last, longint at_cycle);
       if (discarding) begin
         if (last) begin
           discarding = 0;
@@ -136,6 +158,8 @@ package dedisp_model_pkg;
           return MISSING_LAST;
         end
         add_spectrum();
+        spectrum_gap = spectrum_cycle < 0 ? -1 : at_cycle - spectrum_cycle;
+        spectrum_cycle = at_cycle;
         return SPECTRUM_DONE;
       end
 
@@ -240,6 +264,11 @@ package dedisp_model_pkg;
       return coarse_clamped || fine_clamped || offset_clamped;
     endfunction
 
+    // STATUS.SLOW for the spectrum just accepted
+    function bit slow_expected();
+      return spectrum_gap > SLOW_GAP;
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/dedisp_tb.sv b/tb/dedisp_tb.sv
index 0ba22a0..f969891 100644
--- a/tb/dedisp_tb.sv
+++ b/tb/dedisp_tb.sv
@@ -20,13 +20,6 @@ module dedisp_tb;
   localparam logic [7:0] ADDR_SLOPE_INDEX = 8'h10;
   localparam logic [7:0] ADDR_SLOPE_DATA = 8'h11;
 
-  localparam int RUNNING = 0;
-  localparam int WARMUP = 1;
-  localparam int DELAY = 4;
-  localparam int REFUSED = 5;
-  localparam int FRAMING = 6;
-  localparam logic [31:0] STATUS_BITS = 32'h0000_0073;
-
   typedef enum int {
     PHASE_IDLE,
     PHASE_LIVE,
@@ -126,8 +119,8 @@ module dedisp_tb;
   bit [7:0] shadow_index;
   bit [15:0] shadow_slope [CHANNELS];
   bit slope_known [CHANNELS];
-  sticky_t sticky [7];
-  longint sticky_set_cycle [7];
+  sticky_t sticky [9];
+  longint sticky_set_cycle [9];
 
   // run bookkeeping
   phase_t phase;
@@ -144,6 +137,18 @@ module dedisp_tb;
   int continued_runs;
   int restarted_runs;
 
+  // latency record of STALLED and SLOW
+  bit record_clean;
+  longint run_latency_max;
+  int run_beats;
+  longint ended_latency_max;
+  int record_runs;
+  longint record_latency_max;
+  int gaps_at_limit;
+  int gaps_past_limit;
+  int held_clears;
+  longint stall_from;
+
   // input monitor
   longint accept_cycle [$];
   longint input_last_cycle;
@@ -171,6 +176,7 @@ module dedisp_tb;
   bit source_in_spectrum;
   int source_wait;
   int source_pause;
+  bit source_uneven;
   int source_gaps [BEATS_PER_SPECTRUM];
   bit source_valid;
   logic [63:0] source_data;
@@ -195,12 +201,16 @@ module dedisp_tb;
   bit prior_ready;
   int sink_ready_percent;
   int sink_hold_low;
+  bit sink_idle_low;
   longint stall_last;
   longint latency_max;
   longint latency_limit;
   longint recover_from;
   longint recovered_max;
   int recovered_beats;
+  longint vouched_from;
+  longint vouched_max;
+  int vouched_beats;
   longint first_beat_time_ps;
 
   // register port monitor
@@ -316,6 +326,22 @@ module dedisp_tb;
     sticky[b].by = by;
   endfunction
 
+  function automatic bit is_sticky(int b);
+    return STATUS_STICKY[b];
+  endfunction
+
+  // STALLED and SLOW events repeat, so only the first after a clear changes the bit
+  function automatic void status_event(int b, longint at_cycle);
+    if (sticky[b].later)
+      sticky_set_cycle[b] = at_cycle;
+    else
+      sticky_change(b, 1, at_cycle, at_cycle + STATUS_SET_CYCLES);
+  endfunction
+
+  function automatic bit record_bits_clear();
+    return sticky[STALLED].known && !sticky[STALLED].later && sticky[SLOW].known && !sticky[SLOW].later;
+  endfunction
+
   function automatic void sticky_close(int b, longint by);
     if (sticky[b].from != NEVER && sticky[b].by > by)
       sticky[b].by = by;
@@ -351,7 +377,22 @@ module dedisp_tb;
     return model.emitted_passes() * model.beats_per_pass() - out_beats;
   endfunction
 
+  // a run that starts and ends with STALLED and SLOW clear must have sent every beat within 900 cycles
+  function automatic void close_record();
+    ended_latency_max = run_latency_max;
+    if (!record_clean || !record_bits_clear() || run_beats == 0)
+      return;
+    record_runs++;
+    if (run_latency_max > record_latency_max)
+      record_latency_max = run_latency_max;
+    if (run_latency_max > LATENCY_LIMIT)
+      fail($sformatf("run %0d started and ended with STALLED and SLOW clear, but a beat took %0d cycles", run_id,
+                     run_latency_max));
+  endfunction
+
   function automatic void begin_model_run();
+    if (run_live)
+      close_record();
     prior_run_spectra = model.spectra;
     model_configure();
     model.start_run();
@@ -367,12 +408,16 @@ module dedisp_tb;
     set_req = NEVER;
     set_ack = NEVER;
     first_accept_cycle = NEVER;
+    record_clean = record_bits_clear();
+    run_latency_max = 0;
+    run_beats = 0;
   endfunction
 
   function automatic void end_model_run();
     if (!run_output_complete())
       fail($sformatf("run ended at pass %0d beat %0d, expected %0d passes", out_pass, out_index,
                      model.passes_complete()));
+    close_record();
     run_live = 0;
     phase = PHASE_IDLE;
     status_loose = 0;
@@ -445,7 +490,7 @@ module dedisp_tb;
       fail("beat accepted outside a run");
     end
 
-    outcome = model.take_beat(data, last);
+    outcome = model.take_beat(data, last, cycle);
     case (outcome)
       SPECTRUM_DONE: begin
         accept_cycle.push_back(cycle);
@@ -456,6 +501,12 @@ module dedisp_tb;
         spectra_total++;
         if (model.spectra == SAMPLES_PER_PASS && model.any_clamp())
           sticky_change(DELAY, 1, cycle, NEVER);
+        if (model.spectrum_gap == SLOW_GAP)
+          gaps_at_limit++;
+        if (model.spectrum_gap == SLOW_GAP + 1)
+          gaps_past_limit++;
+        if (model.slow_expected())
+          status_event(SLOW, cycle);
       end
       EARLY_LAST: begin
         framing_events++;
@@ -487,6 +538,9 @@ module dedisp_tb;
       if (source_beat == source_length) begin
         source_beat = 0;
         source_in_spectrum = 0;
+        // a pause of p cycles delays the next last beat by p - 1, as the input takes one beat in two cycles
+        if (source_uneven)
+          source_pause = chance(40) ? SLOW_GAP - 63 : $urandom_range(SLOW_GAP - 63, 0);
       end else begin
         source_wait = source_gaps[source_beat];
       end
@@ -567,7 +621,7 @@ module dedisp_tb;
     s_axis_tvalid = source_valid;
     s_axis_tdata = source_data;
     s_axis_tlast = source_last;
-    m_axis_tready = sink_ready;
+    m_axis_tready = sink_ready && (m_axis_tvalid || !sink_idle_low);
   end
 
   always @(posedge clk_cfg) begin
@@ -610,11 +664,19 @@ module dedisp_tb;
     latency = cycle - accept_cycle[sample];
     if (latency > latency_max)
       latency_max = latency;
+    if (latency > run_latency_max)
+      run_latency_max = latency;
+    run_beats++;
     if (accept_cycle[sample] >= recover_from) begin
       recovered_beats++;
       if (latency > recovered_max)
         recovered_max = latency;
     end
+    if (accept_cycle[sample] >= vouched_from) begin
+      vouched_beats++;
+      if (latency > vouched_max)
+        vouched_max = latency;
+    end
     if (latency > latency_limit)
       fail($sformatf("latency %0d cycles for sample %0d exceeds %0d", latency, sample, latency_limit));
 
@@ -646,8 +708,12 @@ module dedisp_tb;
         else if (m_axis_tdata !== prior_data || m_axis_tlast !== prior_last)
           fail("output beat changed before it was taken");
       end
-      if (m_axis_tvalid && !m_axis_tready)
+      if (m_axis_tvalid && !m_axis_tready) begin
+        if (stall_last != cycle - 1)
+          stall_from = cycle;
         stall_last = cycle;
+        status_event(STALLED, cycle);
+      end
       if (m_axis_tvalid && m_axis_tready)
         output_beat(m_axis_tdata, m_axis_tlast);
     end
@@ -860,7 +926,7 @@ module dedisp_tb;
     end
 
     foreach (sticky[b])
-      if (b == DELAY || b == REFUSED || b == FRAMING)
+      if (is_sticky(b))
         if (!sticky_ok(b, value[b]))
           fail($sformatf("STATUS bit %0d is %0d (value %h)", b, value[b], value));
   endfunction
@@ -968,15 +1034,23 @@ module dedisp_tb;
           phase = PHASE_WINDING;
       end
       ADDR_STATUS: begin
+        if (run_live && (data[STALLED] || data[SLOW]))
+          record_clean = 0;
         foreach (sticky[b])
-          if ((b == DELAY || b == REFUSED || b == FRAMING) && data[b]) begin
+          if (is_sticky(b) && data[b]) begin
             // a set that meets the clear leaves the bit either way until the next set
             bit met;
             met = sticky_set_cycle[b] + 8 >= xfer_req_cycle || (sticky[b].later && sticky[b].by > xfer_req_cycle);
-            sticky_change(b, 0, xfer_req_cycle, xfer_ack_cycle + 1);
-            if (met) begin
-              sticky[b].known = 0;
-              sticky[b].by = NEVER;
+            if (b == STALLED && stall_from < xfer_req_cycle && stall_last >= xfer_ack_cycle) begin
+              // stalled in every cycle in which the core can perform the clear, and in the one before
+              sticky_settle(b, 1);
+              held_clears++;
+            end else begin
+              sticky_change(b, 0, xfer_req_cycle, xfer_ack_cycle + 1);
+              if (met) begin
+                sticky[b].known = 0;
+                sticky[b].by = NEVER;
+              end
             end
           end
       end
@@ -1211,6 +1285,8 @@ module dedisp_tb;
     sticky_settle(DELAY, 0);
     sticky_settle(REFUSED, 0);
     sticky_settle(FRAMING, 0);
+    sticky_settle(STALLED, 0);
+    sticky_settle(SLOW, 0);
     if (source_reset_with_core)
       source_restart = 1;
   endfunction
@@ -1269,13 +1345,42 @@ module dedisp_tb;
     logic [31:0] value;
     read_raw(ADDR_ID, value);
     fine_lanes = value[7:0];
-    if (value[31:8] != 24'hDD1501 || !(fine_lanes == 24 || fine_lanes == 32 || fine_lanes == 40))
+    if (value[31:8] != {ID_CODE, REVISION} || !(fine_lanes == 24 || fine_lanes == 32 || fine_lanes == 40))
       fail($sformatf("ID reads %h", value));
     id_value = value;
     model = new(fine_lanes);
     run_id = 0;
   endtask
 
+  // STALLED and SLOW
+  task automatic expect_record(input bit stalled, input bit slow, input string when);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[STALLED] !== stalled || value[SLOW] !== slow)
+      fail($sformatf("STATUS %h %s, expected STALLED %0d and SLOW %0d", value, when, stalled, slow));
+  endtask
+
+  task automatic clear_record();
+    reg_write(ADDR_STATUS, (1 << STALLED) | (1 << SLOW));
+  endtask
+
+  // a short stall and a late spectrum in a run that sends beats
+  task automatic provoke_record();
+    longint start;
+    while (!m_axis_tvalid)
+      @(posedge clk_core);
+    start = cycle;
+    sink_hold_low = $urandom_range(40, 10);
+    source_pause = $urandom_range(90, 50);
+    while (sticky_set_cycle[STALLED] < start || sticky_set_cycle[SLOW] < start) begin
+      @(posedge clk_core);
+      if (cycle - start > 2000)
+        fail("bench error: no stall or no late spectrum");
+    end
+    wait_cycles(STATUS_SET_CYCLES);
+    expect_record(1, 1, "after a stall and a late spectrum");
+  endtask
+
   // tests
   task automatic test_workload();
     real mean;
@@ -1287,6 +1392,7 @@ module dedisp_tb;
     run_spectra(220, 3);
     input_rate_check = 0;
     stop_run(4000);
+    expect_record(0, 0, "after the workload");
     if (passes_checked < 40)
       fail($sformatf("only %0d passes emitted", passes_checked));
     mean = real'(last_accept_cycle - first_accept_cycle) / real'(220 - 1);
@@ -1332,6 +1438,15 @@ module dedisp_tb;
     stop_run(20000);
     if (passes_checked < 4)
       fail($sformatf("only %0d passes checked", passes_checked));
+
+    // each record bit clears alone
+    expect_record(1, 1, "after backpressure and idle input");
+    reg_write(ADDR_STATUS, 1 << STALLED);
+    expect_record(0, 1, "after STALLED was cleared");
+    reg_write(ADDR_STATUS, 32'hffff_fe7f);
+    expect_record(0, 1, "after a clear of every other bit");
+    reg_write(ADDR_STATUS, 1 << SLOW);
+    expect_record(0, 0, "after SLOW was cleared");
   endtask
 
   task automatic test_slow();
@@ -1360,9 +1475,56 @@ module dedisp_tb;
       fail("too few passes");
     $display("spectrum period %0d cycles", period);
     $display("FIGURE slow_latency_cycles %0d", latency_max);
+    if (period == SLOW_GAP && gaps_at_limit < 60)
+      fail($sformatf("bench error: %0d gaps of exactly %0d cycles", gaps_at_limit, SLOW_GAP));
+    expect_record(0, period > SLOW_GAP, $sformatf("after a run at one spectrum in %0d cycles", period));
+
+    // a restart whose first spectrum comes late, then gaps one cycle longer
+    clear_record();
+    source_period = period + 1;
+    start_run();
+    source_next_start = cycle + 3 * period;
+    source_limit = 1;
+    source_on = 1;
+    while (model.spectra < 1)
+      @(input_event);
+    wait_cycles(STATUS_SET_CYCLES);
+    expect_record(0, 0, "after the first spectrum of a restarted run");
+    if (source_next_start < cycle + 2)
+      source_next_start = cycle + 2;
+    source_limit = 7;
+
+    // the read above delays the second spectrum, so only the gaps after the clear are all one cycle longer
+    wait_spectra(3, 0, 4000);
+    clear_record();
+    wait_spectra(8, 0, 4000);
+    source_on = 0;
+    stop_run(6000);
+    if (period == SLOW_GAP && gaps_past_limit < 4)
+      fail($sformatf("bench error: %0d gaps of exactly %0d cycles", gaps_past_limit, SLOW_GAP + 1));
+    expect_record(0, 1, $sformatf("after gaps of %0d cycles", period + 1));
+
+    // uneven gaps of 64 to 100 cycles
+    clear_record();
+    foreach (source_gaps[j])
+      source_gaps[j] = 0;
+    source_period = 0;
+    source_uneven = 1;
+    latency_limit = NEVER;
+    gaps_at_limit = 0;
+    start_run();
+    run_spectra(68, 4);
+    stop_run(6000);
+    expect_record(0, 0, "after uneven gaps of at most 100 cycles");
+    if (gaps_at_limit < 10)
+      fail($sformatf("bench error: %0d gaps of exactly %0d cycles", gaps_at_limit, SLOW_GAP));
+    $display("uneven gaps: largest latency %0d cycles", ended_latency_max);
   endtask
 
   task automatic test_stall();
+    int spectra_before;
+    int clears_before;
+
     load_realistic();
     sink_ready_percent = 100;
     source_period = SUSTAINED_PERIOD;
@@ -1378,16 +1540,37 @@ module dedisp_tb;
     if (stall_last < cycle - 20)
       fail("stall did not hold tvalid high");
     recover_from = stall_last + RECOVERY_CYCLES;
+
+    // A clear after the stall loses its record, so the bits read clear at the end of the run although
+    // beats before the clear took longer than 900 cycles. They still vouch for spectra from 1,024 cycles
+    // after the clear.
+    spectra_before = model.spectra;
+    while (model.spectra < spectra_before + 3)
+      @(input_event);
+    wait_cycles(STATUS_SET_CYCLES);
+    expect_record(1, 1, "after a stall that held the input");
+    clear_record();
+    vouched_from = xfer_ack_cycle + RECOVERY_CYCLES;
+    expect_record(0, 0, "after a clear in mid-run");
     wait_spectra(116, 3, 20000);
     source_on = 0;
     stop_run(4000);
+    expect_record(0, 0, "at the end of a run cleared after its stall");
     if (recovered_beats < 2 * model.beats_per_pass())
       fail($sformatf("only %0d beats after recovery", recovered_beats));
     if (recovered_max > 3 * SUSTAINED_PERIOD + LATENCY_BASE)
       fail($sformatf("latency %0d after recovery", recovered_max));
     $display("FIGURE recovered_latency_cycles %0d", recovered_max);
-
-    // a stall long enough to hold the input at the history interlock
+    if (ended_latency_max <= LATENCY_LIMIT)
+      fail($sformatf("bench error: the stall left every beat within %0d cycles", LATENCY_LIMIT));
+    if (vouched_beats < 2 * model.beats_per_pass() || vouched_max > LATENCY_LIMIT)
+      fail($sformatf("%0d beats from %0d cycles after a clear in mid-run, largest latency %0d", vouched_beats,
+                     RECOVERY_CYCLES, vouched_max));
+    $display("clear in mid-run: STALLED and SLOW read clear at the end, largest latency %0d cycles before the clear and %0d in the %0d beats from %0d cycles after it",
+             ended_latency_max, vouched_max, vouched_beats, RECOVERY_CYCLES);
+
+    // a stall long enough to hold the input at the history interlock, and a clear inside it
+    clear_record();
     start_run();
     source_limit = 100;
     source_on = 1;
@@ -1395,10 +1578,19 @@ module dedisp_tb;
     while (!m_axis_tvalid)
       @(posedge clk_core);
     sink_hold_low = 2500;
-    wait_cycles(2510);
+    wait_cycles($urandom_range(1800, 1200));
+    clears_before = held_clears;
+    clear_record();
+    if (held_clears != clears_before + 1)
+      fail("bench error: the clear was not inside the stall");
+    expect_record(1, 0, "after a clear inside a stall");
+    while (sink_hold_low > 0)
+      @(posedge clk_core);
+    wait_cycles(10);
     wait_spectra(100, 3, 40000);
     source_on = 0;
     stop_run(4000);
+    expect_record(1, 1, "after a long stall");
   endtask
 
   task automatic test_registers();
@@ -1578,6 +1770,9 @@ module dedisp_tb;
     sink_ready_percent = 100;
     latency_limit = NEVER;
 
+    // m_axis_tready low whenever no beat is offered, which is no stall
+    sink_idle_low = 1;
+
     foreach (slopes[ch])
       slopes[ch] = 0;
     foreach (steps[s])
@@ -1621,45 +1816,67 @@ module dedisp_tb;
     delay_case("offset clamp", slopes, steps);
     if (!model.offset_clamped)
       fail("bench error: offset case");
+    expect_record(0, 0, "with m_axis_tready low only while no beat was offered");
   endtask
 
   // misplaced tlast
   task automatic test_framing();
+    bit slow_after [$];
+    logic [31:0] value;
+    int spectra_before;
+
     load_realistic();
     sink_ready_percent = 100;
     latency_limit = NEVER;
     input_rate_check = 1;
     plan_length.push_back(1);
     plan_marks.push_back(1);
+    slow_after.push_back(0);
     for (int k = 0; k < 6; k++) begin
-      repeat ($urandom_range(6, 1)) begin
+      repeat ($urandom_range(6, 4)) begin
         plan_length.push_back(BEATS_PER_SPECTRUM);
         plan_marks.push_back(1);
       end
       case (k % 3)
         0: begin
-          plan_length.push_back($urandom_range(BEATS_PER_SPECTRUM - 1, 1));
+          // discarded beats count in the gap, so 18 of them put the last beats exactly 100 cycles apart
+          plan_length.push_back(k == 0 ? 18 : 19);
           plan_marks.push_back(1);
+          slow_after.push_back(k != 0);
         end
         1: begin
           plan_length.push_back(BEATS_PER_SPECTRUM);
           plan_marks.push_back(0);
+          slow_after.push_back(1);
         end
         default: begin
           plan_length.push_back(BEATS_PER_SPECTRUM);
           plan_marks.push_back(0);
           plan_length.push_back($urandom_range(BEATS_PER_SPECTRUM - 1, 1));
           plan_marks.push_back(1);
+          slow_after.push_back(1);
         end
       endcase
     end
     start_run();
     source_limit = -1;
     source_on = 1;
-    wait_spectra(20, 10, 40000);
-    reg_check(ADDR_STATUS);
-    reg_write(ADDR_STATUS, 1 << FRAMING);
-    reg_check(ADDR_STATUS);
+
+    // SLOW after the spectrum that follows each fault
+    for (int n = 1; n <= slow_after.size(); n++) begin
+      while (framing_events < n)
+        @(input_event);
+      spectra_before = model.spectra;
+      while (model.spectra == spectra_before)
+        @(input_event);
+      wait_cycles(STATUS_SET_CYCLES);
+      reg_read(ADDR_STATUS, value);
+      if (framing_events == n && value[SLOW] !== slow_after[n - 1])
+        fail($sformatf("STATUS %h after framing fault %0d, expected SLOW %0d", value, n, slow_after[n - 1]));
+      reg_write(ADDR_STATUS, (1 << FRAMING) | (1 << SLOW));
+      if (n == 1)
+        reg_check(ADDR_STATUS);
+    end
     wait_spectra(66, 4, 40000);
     source_drain();
     input_rate_check = 0;
@@ -1871,6 +2088,7 @@ module dedisp_tb;
                        offset);
     source_drain();
     stop_run(6000);
+    expect_record(0, 0, $sformatf("after %0d restarts", restarted_runs));
   endtask
 
   // resets
@@ -2040,11 +2258,12 @@ module dedisp_tb;
     check_reset_values();
     load_steps_again();
 
-    // register-port reset alone in mid-traffic
+    // register-port reset alone in mid-traffic, which keeps STALLED and SLOW
     start_run();
     source_limit = -1;
     source_on = 1;
     wait_passes(passes_checked + 1, 5, 30000);
+    provoke_record();
     for (int k = 0; k < 4; k++) begin
       fork
         read_maybe(k[0] ? ADDR_SLOPE_DATA : ADDR_STATUS);
@@ -2052,7 +2271,7 @@ module dedisp_tb;
       join
       after_reset_edge();
       resolve_index();
-      reg_check(ADDR_STATUS);
+      expect_record(1, 1, "after a register-port reset");
       reg_check(ADDR_CONTROL);
       reg_check(ADDR_SPECTRA);
       reg_check(ADDR_STEP + k);
@@ -2074,13 +2293,14 @@ module dedisp_tb;
       end
     join
     after_reset_edge();
-    reg_check(ADDR_STATUS);
+    expect_record(0, 0, "after a core reset");
     check_reset_values();
     load_steps_again();
     start_run();
+    provoke_record();
     finish_run(66);
 
-    // both resets from a random state
+    // both resets from a random state, STALLED and SLOW still set from the run before
     start_run();
     source_limit = -1;
     source_on = 1;
@@ -2102,7 +2322,7 @@ module dedisp_tb;
     if (value != 0 && value != {24'b0, written[7:0]})
       fail($sformatf("SLOPE_INDEX %h after both resets, wrote %h", value, written));
     shadow_index = value[7:0];
-    reg_check(ADDR_STATUS);
+    expect_record(0, 0, "after both resets");
     check_reset_values_except_steps_index();
     for (int s = 0; s < SUBBANDS; s++)
       reg_check(ADDR_STEP + s);
@@ -2240,6 +2460,7 @@ module dedisp_tb;
     source_in_spectrum = 0;
     source_wait = 0;
     source_pause = 0;
+    source_uneven = 0;
     source_valid = 0;
     source_data = 0;
     source_last = 0;
@@ -2261,12 +2482,26 @@ module dedisp_tb;
     prior_last = 0;
     sink_ready_percent = 100;
     sink_hold_low = 0;
+    sink_idle_low = 0;
     stall_last = 0;
+    stall_from = 0;
+    record_clean = 0;
+    run_latency_max = 0;
+    run_beats = 0;
+    ended_latency_max = 0;
+    record_runs = 0;
+    record_latency_max = 0;
+    gaps_at_limit = 0;
+    gaps_past_limit = 0;
+    held_clears = 0;
     latency_max = 0;
     latency_limit = NEVER;
     recover_from = NEVER;
     recovered_max = 0;
     recovered_beats = 0;
+    vouched_from = NEVER;
+    vouched_max = 0;
+    vouched_beats = 0;
     first_beat_time_ps = 0;
     last_accept_ns = 0;
     monitor_req = 0;
@@ -2304,6 +2539,8 @@ module dedisp_tb;
     sticky_settle(DELAY, 0);
     sticky_settle(REFUSED, 0);
     sticky_settle(FRAMING, 0);
+    sticky_settle(STALLED, 0);
+    sticky_settle(SLOW, 0);
     model = new(32);
 
     fork
@@ -2333,6 +2570,8 @@ module dedisp_tb;
       fail("no output beat checked");
     $display("%s: %0d beats in %0d passes checked, %0d spectra, %0d register requests, %0d cycles",
              test_name, beats_checked, passes_checked, spectra_total, requests_seen, cycle);
+    $display("latency record: %0d runs with beats started and ended with STALLED and SLOW clear, largest latency %0d cycles",
+             record_runs, record_latency_max);
     if (requests_seen != acks_seen && test_name != "resets")
       fail($sformatf("%0d requests, %0d acknowledges", requests_seen, acks_seen));
     if (dd_sync_jitter_pkg::enabled) begin
