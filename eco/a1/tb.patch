--- a/tb/acm_reference_model.sv
+++ b/tb/acm_reference_model.sv
@@ -21,7 +21,13 @@
   localparam logic [7:0] ADDR_RESYNCS        = 8'h63;
   localparam logic [7:0] ADDR_CFG_ERRORS     = 8'h64;
 
-  localparam logic [31:0] ID_VALUE = 32'h41434D01;
+  localparam logic [31:0] ID_VALUE = 32'h41434D02;
+
+  localparam int STATUS_FAST_FADE = 24;
+
+  // Most core cycles from a report or write to the decision it feeds, and
+  // from a decision to its command
+  localparam int DECISION_CYCLES = 40;
 
   // Stream counters, ADDR_STREAM + 8 * stream + kind
   localparam int KIND_ACCEPTED  = 0;
@@ -219,12 +225,31 @@
     bit  slope_known;
     bit  slope_loaded;
     bit  reference_only;
+    int  slope_limit;
+
+    // STATUS.fast_fade and whether it is known
+    bit  fast_fade;
+    bit  fast_fade_known;
+
+    // State before the last report, TRACKER write and CLEAR
+    longint report_cycle;
+    bit     loaded_before;
+    int     quality_before;
+    int     condition_before;
+    int     slope_before;
+    bit     slope_known_before;
+    longint limit_cycle;
+    int     limit_before;
+    longint clear_header;
+    longint clear_response;
+    longint set_cycle;
 
     function new();
       reset();
     endfunction
 
     function void reset();
+      slope_limit = -8;
       set_register(32'h0400_F843);
       eb_loaded = 1'b0;
       mw_loaded = 1'b0;
@@ -235,11 +260,21 @@
       slope_known = 1'b1;
       slope_loaded = 1'b0;
       reference_only = 1'b1;
+      fast_fade = 1'b0;
+      fast_fade_known = 1'b1;
+      report_cycle = -1000;
+      limit_cycle = -1000;
+      clear_header = -1000;
+      clear_response = -1000;
+      set_cycle = -1000;
     endfunction
 
-    function void set_register(logic [31:0] value);
+    function void set_register(logic [31:0] value, longint cycle = -1000);
       shift = int'(value[3:0]);
       slope_shift = int'(value[7:4]);
+      limit_before = slope_limit;
+      limit_cycle = cycle;
+      slope_limit = int'($signed(value[15:8]));
     endfunction
 
     // The step is rounded away from zero, so a steady input is reached exactly
@@ -263,8 +298,14 @@
       return value;
     endfunction
 
-    function void eb_report(int snr0, int snr1, int cond, logic [3:0] streams);
+    function void eb_report(int snr0, int snr1, int cond, logic [3:0] streams, longint cycle = -1000);
       int change;
+      report_cycle = cycle;
+      loaded_before = eb_loaded;
+      quality_before = quality(streams);
+      condition_before = condition;
+      slope_before = slope;
+      slope_known_before = slope_known;
       if (!eb_loaded) begin
         snr[0] = snr0;
         snr[1] = snr1;
@@ -298,6 +339,71 @@
       if (slope > 127 || slope < -128) slope_known = 1'b0;
     endfunction
 
+    // Step-down rules against one slope limit
+    static function bit could_step(bit loaded, int q, int cond, int m, bit m_known, logic [31:0] levels, int limit);
+      if (!loaded) return 1'b0;
+      return q < level_snr_down(levels) || cond < level_cond_down(levels) || !m_known || m < limit;
+    endfunction
+
+    static function void judge(int m, bit m_known, int limit, inout bit below, inout bit above);
+      if (!m_known) begin
+        below = 1'b1;
+        above = 1'b1;
+      end else if (m < limit) begin
+        below = 1'b1;
+      end else begin
+        above = 1'b1;
+      end
+    endfunction
+
+    // A tracker step down commanded in this cycle. The decision judges q, the
+    // condition and m of one report together, so shortly after a report it
+    // may have seen the state before that report or after it, and a recent
+    // TRACKER write may not have reached it. Where the states that could have
+    // stepped disagree on m below the limit, or a CLEAR may have landed after
+    // the decision, fast_fade becomes unknown.
+    function void step_down(longint cycle, logic [3:0] streams, logic [31:0] levels, logic [31:0] tracker_written);
+      int limits [$];
+      bit below = 1'b0;
+      bit above = 1'b0;
+      int states = (cycle - report_cycle <= DECISION_CYCLES) ? 2 : 1;
+      bit raced = cycle >= clear_header && cycle - clear_response <= DECISION_CYCLES;
+      limits.push_back(slope_limit);
+      limits.push_back(int'($signed(tracker_written[15:8])));
+      if (cycle - limit_cycle <= DECISION_CYCLES) limits.push_back(limit_before);
+      foreach (limits[i]) begin
+        for (int old = 0; old < states; old++) begin
+          int q = old ? quality_before : quality(streams);
+          int cond = old ? condition_before : condition;
+          int m = old ? slope_before : slope;
+          bit m_known = old ? slope_known_before : slope_known;
+          bit loaded = old ? loaded_before : eb_loaded;
+          if (could_step(loaded, q, cond, m, m_known, levels, limits[i]))
+            judge(m, m_known, limits[i], below, above);
+        end
+      end
+      if (!below && !above) begin
+        below = 1'b1;
+        above = 1'b1;
+      end
+      if (!below) return;
+      set_cycle = cycle;
+      if (!above && !raced) begin
+        fast_fade = 1'b1;
+        fast_fade_known = 1'b1;
+      end else if (!(fast_fade && fast_fade_known)) begin
+        fast_fade_known = 1'b0;
+      end
+    endfunction
+
+    // CLEAR taken at header, answered at response
+    function void clear_fast_fade(longint header, longint response);
+      fast_fade = 1'b0;
+      fast_fade_known = set_cycle < header;
+      clear_header = header;
+      clear_response = response;
+    endfunction
+
     function void mw_report(int snr0, int snr1);
       if (!mw_loaded) begin
         snr[2] = snr0;
--- a/tb/cliffrose_acm_tb.sv
+++ b/tb/cliffrose_acm_tb.sv
@@ -242,6 +242,10 @@
   localparam int EFFECT_CLEAR = 2;
   localparam int EFFECT_TRACKER = 3;
 
+  localparam int TRIAL_CLEAR = 0;
+  localparam int TRIAL_STATUS = 1;
+  localparam int TRIAL_SWITCHES = 2;
+
   // ------------------------------------------------------------------
   // The bench proper. It sits in a class so that its tasks stay out of line,
   // which keeps the generated model small enough to build quickly.
@@ -387,6 +391,7 @@
     int          cfg_gap_pct = 0;
     int          cfg_out_ready_pct = 100;
     longint      cfg_out_hold_until = 0;
+    longint      cfg_in_hold_until = 0;
 
     // inputs for the next cycle of each clock
     core_drive_t core_drive = '0;
@@ -404,6 +409,7 @@
     longint  next_report_cycle = 0;
     longint  eb_report_due = 0;
     longint  eb_report_driven = 0;
+    int      fade_dwell = 24;
 
     // ------------------------------------------------------------------
     // Helpers
@@ -1006,8 +1012,12 @@
         EFFECT_SWITCH: begin
           if (switch_pending >= 0 && pending_id == request.id) pending_latest = core_cycle + 64;
         end
-        EFFECT_CLEAR: clear_counts();
-        EFFECT_TRACKER: tracker.set_register(request.effect_data);
+        EFFECT_CLEAR: begin
+          clear_counts();
+          tracker.clear_fast_fade(cfg_header_cycle.exists(request.id) ? cfg_header_cycle[request.id] : core_cycle,
+                                  core_cycle);
+        end
+        EFFECT_TRACKER: tracker.set_register(request.effect_data, core_cycle);
         default: ;
       endcase
     endfunction
@@ -1058,7 +1068,7 @@
     endfunction
 
     function automatic void cfg_drive();
-      bit offer = cfg_words.size() > 0;
+      bit offer = cfg_words.size() > 0 && core_cycle >= cfg_in_hold_until;
       if (offer && !cfg_in_valid && cfg_gap_pct > 0 && int'($urandom_range(99)) < cfg_gap_pct) offer = 1'b0;
       core_drive.cfg_in_valid = offer;
       core_drive.cfg_in_data = offer ? cfg_words[0].data : random_word();
@@ -1171,6 +1181,9 @@
         end else if (switch_pending >= 0) begin
           if (core_cycle < pending_earliest)
             fail("switch command before its request");
+          if (pending_id < 0 && switch_pending == mode_row + 1)
+            tracker.step_down(core_cycle, link_streams(mode_copy), model_register[ADDR_ROW + 2 * mode_row + 1],
+                              model_register[ADDR_TRACKER]);
           commit_switch(switch_pending);
           switch_pending = -1;
         end else if (switch_held >= 0) begin
@@ -1235,7 +1248,8 @@
       if (!eb_report_shown) return;
       eb_report_shown = 1'b0;
       if (rst_core_n && edges_since_core_reset[0] >= 3)
-        tracker.eb_report(eb_report_now.snr0, eb_report_now.snr1, eb_report_now.cond, link_streams(mode_copy));
+        tracker.eb_report(eb_report_now.snr0, eb_report_now.snr1, eb_report_now.cond, link_streams(mode_copy),
+                          core_cycle);
     endfunction
 
     function automatic void eb_report_drive();
@@ -1514,7 +1528,8 @@
       read_check(ADDR_CFG_ERRORS, model_cfg_errors, model_cfg_errors, "CFG_ERRORS");
     endtask
 
-    // STATUS fields: row, epoch, busy, microwave reset, active set, synced
+    // STATUS fields: row, epoch, busy, microwave reset, active set, synced,
+    // and fast_fade from the model
     task automatic check_status(int row, int epoch, int busy, int mw_reset, int active, int synced, string when);
       logic [31:0] status;
       logic [31:0] expected = 32'd0;
@@ -1527,6 +1542,8 @@
       if (active >= 0)   begin expected[11:8] = 4'(active);  mask[11:8] = 4'hF; end
       if (synced >= 0)   begin expected[12] = 1'(synced);    mask[12] = 1'b1;   end
       mask[31:13] = '1;
+      expected[STATUS_FAST_FADE] = tracker.fast_fade;
+      if (!tracker.fast_fade_known) mask[STATUS_FAST_FADE] = 1'b0;
       if (((status ^ expected) & mask) != 0)
         fail($sformatf("STATUS %s reads %h, expected %h under mask %h", when, status, expected, mask));
     endtask
@@ -1641,6 +1658,31 @@
       if (eb_commands != commands_before) fail($sformatf("a switch was commanded %s", why));
     endtask
 
+    // fast_fade as the test expects it, which the model must predict too
+    task automatic check_fast_fade(bit value, string when);
+      logic [31:0] status;
+      if (!tracker.fast_fade_known || tracker.fast_fade != value)
+        fail($sformatf("test error: the model does not predict fast_fade %0b %s", value, when));
+      cfg_read(ADDR_STATUS, status);
+      if (status[STATUS_FAST_FADE] != value)
+        fail($sformatf("STATUS.fast_fade reads %0b %s, expected %0b", status[STATUS_FAST_FADE], when, value));
+    endtask
+
+    // Fast fade from the active row. TRACKER shifts must be 0 and the
+    // hold-off over, and CONTROL.auto is left clear.
+    task automatic fast_fade_step(int q, int cond);
+      int row = mode_row;
+      cfg_write(ADDR_CONTROL, 32'd0);
+      tracker_report(q, cond);
+      tracker_report(q, cond);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      expect_switch(row + 1, core_cycle, core_cycle + DECISION_CYCLES + 20);
+      tracker_report(q - 16, cond);
+      wait_row(row + 1, DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+    endtask
+
     // ------------------------------------------------------------------
     // workload: capped load on both E-band streams, the figure of merit
 
@@ -2181,8 +2223,8 @@
       #(0.43 * core_period_ns);
       rst_core_n = 1'b1;
       cfg_wait(id, status);
-      if (status[7:0] != 8'd0 || status[11:8] != 4'b0011)
-        fail($sformatf("STATUS %h in the first access after a core reset", status));
+      if (status != 32'h0000_0300)
+        fail($sformatf("STATUS %h in the first access after a core reset, expected 00000300", status));
     endtask
 
     task automatic mw_reset_pulse(int length);
@@ -2224,10 +2266,24 @@
       while (!(egress_open && egress_entry.pairs >= 3 && egress_beat == 1) && core_cycle - start < 5000) cycles(1);
       core_reset_pulse(5, 0.12);
       cycles(1200);
+
+      // fast fade, then a core reset in traffic
+      report_period = 0;
+      cfg_write(ADDR_TRACKER, {16'h0400, 8'hF8, 4'd0, 4'd0});
+      fast_fade_step(8'h80, 8'h58);
+      request_switch(0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a fast fade and a switch back to row 0");
+      cfg_write(ADDR_TRACKER, register_reset(ADDR_TRACKER));
+      report_period = 300;
+      next_report_cycle = core_cycle + 10;
+      cycles(300);
+
       ready_low_until = core_cycle + 60;
       cycles(30);
       core_reset_pulse(7, 0.77);
       cycles(1200);
+      check_fast_fade(1'b0, "after a core reset in traffic");
 
       // a switch requested at once after a core reset follows the reset's commands
       cfg_idle();
@@ -2269,8 +2325,12 @@
       wait_switch_done(3000);
       cycles(1500);
 
-      // microwave reset alone while a four-beat mw0 segment leaves: eb0 must not notice
+      // microwave reset alone while a four-beat mw0 segment leaves: eb0 must not
+      // notice, and fast_fade, set by a fast fade first, holds
       report_period = 0;
+      cfg_write(ADDR_TRACKER, {16'h0400, 8'hF8, 4'd0, 4'd0});
+      fast_fade_step(8'h80, 8'h58);
+      cfg_write(ADDR_TRACKER, register_reset(ADDR_TRACKER));
       request_switch(1);
       wait_switch_done(3000);
       for (int round = 0; round < 3; round++) begin
@@ -2286,6 +2346,7 @@
         cycles(60);
         check_tracker_registers(1'b0);
       end
+      check_fast_fade(1'b1, "after three microwave resets");
 
       // microwave reset while a switch towards microwave sends its commands
       request_switch(0);
@@ -2837,6 +2898,218 @@
       cycles(12);
     endtask
 
+    // Steps on q and on the condition hold m at the slope limit before and
+    // after the report that steps, and the fast fade puts m one below it.
+    task automatic fast_fade_checks();
+      // reset levels, TRACKER shifts of 0 and a short dwell
+      for (int row = 0; row < 4; row++)
+        cfg_write(ADDR_ROW + 8'(2 * row + 1), register_reset(ADDR_ROW + 8'(2 * row + 1)));
+      cfg_write(ADDR_TRACKER, {16'(fade_dwell), 8'hF8, 4'd0, 4'd0});
+      start_traffic(60);
+      tracker_report(8'h3F, 8'h58);
+      tracker_report(8'h3F, 8'h58);
+      cfg_write(ADDR_CLEAR, 32'd1);
+      check_fast_fade(1'b0, "after CLEAR");
+
+      // q below snr_down
+      cfg_write(ADDR_CONTROL, 32'd1);
+      tracker_report(8'h37, 8'h58);
+      expect_switch(1, core_cycle, core_cycle + DECISION_CYCLES + 20);
+      tracker_report(8'h2F, 8'h58);
+      wait_row(1, DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b0, "after a step down on q alone with m at the slope limit");
+
+      // condition below cond_down
+      tracker_report(8'h3F, 8'h58);
+      tracker_report(8'h3F, 8'h58);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      tracker_report(8'h37, 8'h58);
+      expect_switch(2, core_cycle, core_cycle + fade_dwell + DECISION_CYCLES + 20);
+      tracker_report(8'h2F, 8'h3F);
+      wait_row(2, fade_dwell + DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b0, "after a step down on the condition alone with m at the slope limit");
+
+      // m below the limit
+      tracker_report(8'h2F, 8'h58);
+      tracker_report(8'h2F, 8'h58);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      expect_switch(3, core_cycle, core_cycle + fade_dwell + DECISION_CYCLES + 20);
+      tracker_report(8'h26, 8'h58);
+      wait_row(3, fade_dwell + DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a fast fade with m one below the slope limit");
+      cfg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
+      check_fast_fade(1'b1, "after a write to CLEAR with bit 0 clear");
+
+      // step up, since q is 255 in a row without E-band streams
+      tracker_report(8'h2F, 8'h58);
+      tracker_report(8'h2F, 8'h58);
+      expect_switch(2, core_cycle, core_cycle + 2 * fade_dwell + DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      wait_row(2, 2 * fade_dwell + DECISION_CYCLES + 200);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a step up");
+
+      // later step down on the condition
+      expect_switch(3, core_cycle, core_cycle + fade_dwell + DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      tracker_report(8'h2F, 8'h2F);
+      wait_row(3, fade_dwell + DECISION_CYCLES + 200);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a later step down on the condition");
+
+      // SWITCH, then CLEAR
+      request_switch(0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a switch by SWITCH");
+      cfg_write(ADDR_CLEAR, 32'd1);
+      check_fast_fade(1'b0, "after CLEAR");
+
+      // a SWITCH step down while m is below the limit
+      tracker_report(8'h50, 8'h58);
+      tracker_report(8'h50, 8'h58);
+      tracker_report(8'h40, 8'h58);
+      request_switch(1);
+      wait_switch_done(3000);
+      check_fast_fade(1'b0, "after a step down by SWITCH with m below the slope limit");
+
+      // q and m both below their limits when CONTROL.auto is set
+      tracker_report(8'h40, 8'h58);
+      tracker_report(8'h40, 8'h58);
+      tracker_report(8'h30, 8'h58);
+      tracker_report(8'h1F, 8'h58);
+      expect_switch(2, core_cycle, core_cycle + fade_dwell + DECISION_CYCLES + 20);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      wait_row(2, fade_dwell + DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a step down on q and m together");
+      request_switch(0);
+      wait_switch_done(3000);
+      cfg_write(ADDR_CLEAR, 32'd1);
+    endtask
+
+    // One fast fade from row 0 with a CLEAR, or a read of STATUS or SWITCHES,
+    // taken `offset` cycles after the fall is driven. Starts and ends in row 0
+    // with q at 0x80, m at 0, CONTROL.auto set and fast_fade and the counters
+    // clear.
+    task automatic fade_trial(int kind, int offset, output logic [31:0] value, output logic [31:0] status,
+                              output logic [31:0] switches);
+      longint due;
+      int     id;
+      cfg_idle();
+      due = core_cycle + 4 + ((offset < 0) ? -offset : 0);
+      eb_report_due = due;
+      eb_report(8'h70, 8'h70, 8'h58);
+      cfg_in_hold_until = due + offset - 1;
+      case (kind)
+        TRIAL_CLEAR:  id = cfg_issue(OP_WRITE, ADDR_CLEAR, 32'd1, 2);
+        TRIAL_STATUS: id = cfg_issue(OP_READ, ADDR_STATUS, 32'd0, 1);
+        default:      id = cfg_issue(OP_READ, ADDR_SWITCHES, 32'd0, 1);
+      endcase
+      expect_switch(1, due, due + DECISION_CYCLES);
+      wait_row(1, DECISION_CYCLES + 100);
+      cfg_wait(id, value);
+      if (cfg_header_cycle[id] != due + offset)
+        fail($sformatf("test error: request taken in cycle %0d, planned for %0d", cfg_header_cycle[id], due + offset));
+      cfg_write(ADDR_CONTROL, 32'd0);
+      cfg_read(ADDR_STATUS, status);
+      cfg_read(ADDR_SWITCHES, switches);
+      wait_switch_done(3000);
+      request_switch(0);
+      wait_switch_done(3000);
+      tracker_report(8'h80, 8'h58);
+      tracker_report(8'h80, 8'h58);
+      cfg_write(ADDR_CLEAR, 32'd1);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      cycles(fade_dwell + 20);
+    endtask
+
+    // Offset of the one change in a sweep's results
+    function automatic int sweep_change(bit results [$], int first_offset, bit start_value, string what);
+      int change_at = first_offset;
+      int changes = 0;
+      bit previous = start_value;
+      if (results[0] != start_value)
+        fail($sformatf("test error: %s already %0b at offset %0d, the start of its sweep", what, !start_value,
+                       first_offset));
+      foreach (results[i]) begin
+        if (results[i] != previous) begin
+          changes++;
+          change_at = first_offset + i;
+        end
+        previous = results[i];
+      end
+      if (changes != 1)
+        fail($sformatf("%s changes %0d times over its sweep, not once", what, changes));
+      return change_at;
+    endfunction
+
+    // A set and a CLEAR in the same cycle. The latencies from a report to the
+    // set and from a request to the registers are the RTL's own, so we place
+    // the set's cycle by the switch that the same step starts. A CLEAR in the
+    // cycle of that switch loses it from SWITCHES and a read in that cycle
+    // does not see it yet, as with fast_fade. Sweeping a CLEAR and both reads
+    // across the step gives the CLEAR offset that lands in the set's cycle.
+    task automatic fast_fade_sweeps();
+      bit          clear_fade [$];
+      bit          clear_count [$];
+      bit          read_fade [$];
+      bit          read_count [$];
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [31:0] switches;
+      int          same;
+      int          first_offset = -2;
+      int          last_offset = 20;
+
+      tracker_report(8'h80, 8'h58);
+      tracker_report(8'h80, 8'h58);
+      cfg_write(ADDR_CLEAR, 32'd1);
+      cfg_write(ADDR_CONTROL, 32'd1);
+      cycles(fade_dwell + 20);
+
+      // CLEAR, then reads of both
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        fade_trial(TRIAL_CLEAR, offset, value, status, switches);
+        clear_fade.push_back(status[STATUS_FAST_FADE]);
+        clear_count.push_back(switches != 32'd0);
+        if (!status[STATUS_FAST_FADE] && switches == 32'd0) break;
+      end
+
+      // reads alone
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        fade_trial(TRIAL_STATUS, offset, value, status, switches);
+        read_fade.push_back(value[STATUS_FAST_FADE]);
+        if (!status[STATUS_FAST_FADE])
+          fail($sformatf("STATUS.fast_fade reads 0 after a fast fade, with a read at offset %0d", offset));
+        if (value[STATUS_FAST_FADE]) break;
+      end
+      for (int offset = first_offset; offset <= last_offset; offset++) begin
+        fade_trial(TRIAL_SWITCHES, offset, value, status, switches);
+        read_count.push_back(value != 32'd0);
+        if (value != 32'd0) break;
+      end
+
+      same = sweep_change(clear_count, first_offset, 1'b1, "SWITCHES after a CLEAR")
+             + sweep_change(read_fade, first_offset, 1'b0, "a read of fast_fade")
+             - sweep_change(read_count, first_offset, 1'b0, "a read of SWITCHES");
+      void'(sweep_change(clear_fade, first_offset, 1'b1, "fast_fade after a CLEAR"));
+      $display("tracker: a CLEAR taken at offset %0d lands in the cycle that sets fast_fade", same);
+      if (same < first_offset || same + 1 - first_offset >= clear_fade.size())
+        fail($sformatf("test error: the CLEAR sweep does not cover offsets %0d and %0d", same, same + 1));
+      else if (!clear_fade[same - first_offset] || clear_fade[same + 1 - first_offset])
+        fail($sformatf("fast_fade reads %0b after a CLEAR in the cycle of its set and %0b after one a cycle later",
+                       clear_fade[same - first_offset], clear_fade[same + 1 - first_offset]));
+    endtask
+
     task automatic test_tracker();
       int     q;
       int     dwell = 300;
@@ -2880,6 +3153,7 @@
       tracker_report(8'h2F, 255);
       wait_row(1, 100);
       wait_switch_done(3000);
+      check_fast_fade(1'b0, "after a step down on q alone");
 
       // the hysteresis band of row 1 holds it
       for (q = 8'h2F; q <= 8'h3F; q += 4) tracker_report(q, 255);
@@ -2913,6 +3187,7 @@
       tracker_report(8'h70, 255);
       wait_switch_done(3000);
       check_tracker_registers(1'b1);
+      check_fast_fade(1'b1, "after a fast fade");
 
       // channel condition below cond_down
       cycles(dwell + 50);
@@ -2922,6 +3197,7 @@
       wait_row(2, 100);
       wait_switch_done(3000);
       check_tracker_registers(1'b1);
+      check_fast_fade(1'b1, "after a later step down on the condition");
 
       // auto off holds the row; auto on then steps at once
       cfg_write(ADDR_CONTROL, 32'd0);
@@ -2953,6 +3229,7 @@
       wait_row(3, 300);
       cfg_write(ADDR_CONTROL, 32'd0);
       wait_switch_done(3000);
+      check_fast_fade(1'b1, "after a switch by SWITCH and a step down on q");
 
       // filter arithmetic with a shift of 2, and a microwave report replaced while crossing
       cfg_write(ADDR_TRACKER, {16'(dwell), 8'hF8, 4'd2, 4'd2});
@@ -3030,9 +3307,20 @@
       cfg_write(ADDR_TRACKER, {16'(dwell), 8'hF8, 4'd0, 4'd0});
       request_switch(0);
       wait_switch_done(3000);
+      check_fast_fade(1'b1, "after the walk to row 7 and back");
       drain();
       check_counters();
 
+      // fast_fade against the other step rules, later switches, CLEAR and the
+      // core reset below. CLEARs in traffic leave the counters unknown until
+      // that reset, so no counter is checked before it.
+      fast_fade_checks();
+      fast_fade_sweeps();
+      fast_fade_step(8'h80, 8'h58);
+      request_switch(0);
+      wait_switch_done(3000);
+      drain();
+
       // After a core reset the first report sets the slope's reference and the
       // second loads m, here a fast fade that steps down at once. Reports are
       // an odd number of cycles apart, then even.
@@ -3066,6 +3354,7 @@
       check_counters();
       tracker_switch_before_slope();
       tracker_write_meets_step();
+      fast_fade_in_one_report();
     endtask
 
     // After a core reset, a switch between the first two reports: the first
@@ -3122,6 +3411,43 @@
       request_switch(0);
       wait_switch_done(3000);
       drain();
+      check_counters();
+    endtask
+
+    // One report takes m below the slope limit and q, or the condition, below
+    // its level. The step that follows is a fast fade.
+    task automatic fast_fade_in_one_report();
+      // q below snr_down
+      one_report_fade(8'h40, 8'h20, 200, "after a report that took q and m below their limits");
+
+      // condition below cond_down, q above snr_down
+      one_report_fade(8'h60, 8'h40, 8'h40, "after a report that took the condition and m below their limits");
+    endtask
+
+    // From a core reset, two reports with eb0 at snr_before, then one with eb0
+    // at snr_after and the condition at cond_after, which puts m at -32. It
+    // ends in row 0 with the traffic drained, so that no mw0 segment is in
+    // flight at the next core reset.
+    task automatic one_report_fade(int snr_before, int snr_after, int cond_after, string when);
+      core_reset_pulse(6, 0.31);
+      cfg_write(ADDR_TRACKER, {16'd200, 8'hF8, 4'd0, 4'd0});
+      cfg_write(ADDR_CONTROL, 32'd1);
+      start_traffic(60);
+      eb_report(snr_before, 200, 200);
+      cycles(12);
+      eb_report(snr_before, 200, 200);
+      cycles(12);
+      expect_switch(1, core_cycle, core_cycle + DECISION_CYCLES + 20);
+      eb_report(snr_after, 200, cond_after);
+      wait_row(1, DECISION_CYCLES + 100);
+      cfg_write(ADDR_CONTROL, 32'd0);
+      wait_switch_done(3000);
+      if (tracker.slope != -32) fail($sformatf("test error: the model gives m %0d, expected -32", tracker.slope));
+      check_tracker_registers(1'b1);
+      check_fast_fade(1'b1, when);
+      request_switch(0);
+      wait_switch_done(3000);
+      drain();
       check_counters();
     endtask
 
