diff --git a/design.json b/design.json
index 66b261f..9c70cef 100644
--- a/design.json
+++ b/design.json
@@ -91,7 +91,9 @@
       "+test=heap",
       "+test=wbq",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=drain",
+      "+test=drain_events"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/designs/hpt_slice.json b/designs/hpt_slice.json
index bed6432..f3d26b4 100644
--- a/designs/hpt_slice.json
+++ b/designs/hpt_slice.json
@@ -70,7 +70,9 @@
       "+test=heap",
       "+test=wbq",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=drain",
+      "+test=drain_events"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/hpt_tb_channel.sv b/tb/hpt_tb_channel.sv
index 9f1a6d3..5620459 100644
--- a/tb/hpt_tb_channel.sv
+++ b/tb/hpt_tb_channel.sv
@@ -7,6 +7,7 @@ module hpt_tb_channel
   input  logic               clk,
   input  logic               checks_on,
   input  logic               withdraw_ok,    // a reset or a power loss may withdraw transfers now
+  input  logic               drain_window,   // cfg_drain_req may be high, so lookups may meet drain turns
 
   // READ COMPLETIONS
   output logic               cpl_valid,
@@ -61,10 +62,15 @@ module hpt_tb_channel
     longint unsigned   accepted;
     int                ahead;
     bit                reported;
+    bit                drain;        // taken while a drain may run
+    bit                turned;       // may have met a drain turn: the bounds during a drain apply
   } lookup_t;
 
   lookup_t           outstanding [$];
   int                lookup_age;         // cycles the oldest lookup, taken with none ahead, has waited
+  int                lookup_limit;
+  int                burst_taken;
+  int                burst_pause;
   logic [LINE_W-1:0] recent [RECENT];
   int                recent_count;
   int unsigned       fresh_next;
@@ -97,6 +103,9 @@ module hpt_tb_channel
     wlk_req_valid = 1'b0;
     wlk_req_addr = '0;
     lookup_age = 0;
+    lookup_limit = LOOKUP_BOUND;
+    burst_taken = 0;
+    burst_pause = 0;
     recent_count = 0;
     fresh_next = 0;
     guard_next = 0;
@@ -181,6 +190,15 @@ module hpt_tb_channel
   endfunction
 
   // LOOKUP ANSWERS
+  // A controller that keeps rule C8 never meets a drain turn, so its lookups keep the ordinary bounds.
+  function automatic int bound_none_ahead(lookup_t lookup);
+    return lookup.turned ? LOOKUP_BOUND_DRAIN : LOOKUP_BOUND;
+  endfunction
+
+  function automatic int bound_one_ahead(lookup_t lookup);
+    return lookup.turned ? LOOKUP_BOUND_DRAIN_BEHIND : LOOKUP_BOUND_BEHIND;
+  endfunction
+
   function automatic void check_answer(lookup_t lookup, logic hit, logic [FIELD_W-1:0] field);
     logic [FIELD_W-1:0] stored;
     int holds;
@@ -189,9 +207,22 @@ module hpt_tb_channel
     if (lookup.ahead < 3 && latency > channel_count[CHANNEL].wlk_latency_max[lookup.ahead]) begin
       channel_count[CHANNEL].wlk_latency_max[lookup.ahead] = latency;
     end
-    if (lookup.ahead == 1 && latency > LOOKUP_BOUND_BEHIND) begin
+    if (lookup.drain) begin
+      if (lookup.ahead < 3 && latency > channel_count[CHANNEL].wlk_drain_latency_max[lookup.ahead]) begin
+        channel_count[CHANNEL].wlk_drain_latency_max[lookup.ahead] = latency;
+      end
+      if (latency > drain_latency_max) begin
+        drain_latency_max = latency;
+      end
+    end
+    if (lookup.ahead == 1 && latency > bound_one_ahead(lookup)) begin
       fail($sformatf("channel %0d lookup of line 0x%010h with one lookup ahead answered after %0d cycles (bound %0d)",
-                     CHANNEL, lookup.line, latency, LOOKUP_BOUND_BEHIND));
+                     CHANNEL, lookup.line, latency, bound_one_ahead(lookup)));
+    end
+    // Under a lookup in every cycle each one has two ahead, which only the worst case of a drain bounds
+    if (lookup.ahead >= 2 && lookup.turned && latency > LOOKUP_WORST_DRAIN) begin
+      fail($sformatf("channel %0d lookup of line 0x%010h with %0d lookups ahead answered after %0d cycles in a drain (worst %0d)",
+                     CHANNEL, lookup.line, lookup.ahead, latency, LOOKUP_WORST_DRAIN));
     end
     holds = buffer_holds(CHANNEL, lookup.line,
                          (lookup.accepted > LOOKUP_SEEN_AGE) ? lookup.accepted - LOOKUP_SEEN_AGE : 0);
@@ -310,20 +341,32 @@ module hpt_tb_channel
         lookup.accepted = cycle;
         lookup.ahead = outstanding.size();
         lookup.reported = 1'b0;
+        lookup.drain = drain_window;
+        lookup.turned = 1'b0;
         outstanding.push_back(lookup);
+        if (drain_window) begin
+          channel_count[CHANNEL].wlk_drain_accepted++;
+        end
+      end
+    end
+    if (drain_window && channel_setting[CHANNEL].wlk_burst == 0) begin
+      foreach (outstanding[index]) begin
+        outstanding[index].turned = 1'b1;
       end
     end
     channel_count[CHANNEL].wlk_outstanding = outstanding.size();
     if (outstanding.size() > 0 && outstanding[0].ahead == 0) begin
       lookup_age <= int'(cycle - outstanding[0].accepted);
+      lookup_limit <= bound_none_ahead(outstanding[0]);
     end else begin
       lookup_age <= 0;
+      lookup_limit <= LOOKUP_BOUND;
     end
     if (outstanding.size() > 0 && outstanding[0].ahead == 1 && !outstanding[0].reported
-        && cycle - outstanding[0].accepted >= 64'(LOOKUP_BOUND_BEHIND)) begin
+        && cycle - outstanding[0].accepted >= 64'(bound_one_ahead(outstanding[0]))) begin
       outstanding[0].reported = 1'b1;
       fail($sformatf("channel %0d lookup of line 0x%010h with one lookup ahead unanswered after %0d cycles",
-                     CHANNEL, outstanding[0].line, LOOKUP_BOUND_BEHIND));
+                     CHANNEL, outstanding[0].line, bound_one_ahead(outstanding[0])));
     end
 
     // COMPLETION PORT
@@ -359,10 +402,21 @@ module hpt_tb_channel
     end
 
     // LOOKUP PORT
+    // Rule C8 by bursts: after wlk_burst lookups the port stays idle long enough for the lookup queue to empty
+    // and leave a frame to the walker.
     next_wlk_valid = 1'b0;
     next_wlk_line = wlk_req_addr;
+    if (wlk_fire && channel_setting[CHANNEL].wlk_burst > 0) begin
+      burst_taken++;
+      if (burst_taken >= channel_setting[CHANNEL].wlk_burst) begin
+        burst_taken = 0;
+        burst_pause = 8;
+      end
+    end
     if (wlk_req_valid && !wlk_fire) begin
       next_wlk_valid = 1'b1;
+    end else if (burst_pause > 0) begin
+      burst_pause--;
     end else if (may_start(wlk_low_cycles) && !channel_setting[CHANNEL].pair_mode) begin
       if (wlk_script[CHANNEL].size() > 0) begin
         next_wlk_valid = 1'b1;
@@ -549,9 +603,9 @@ module hpt_tb_channel
       field_text(mwr_field)));
 
   a_lookup_bound: assert property (@(posedge clk) disable iff (!checks_on || withdraw_ok)
-      lookup_age < LOOKUP_BOUND)
+      lookup_age < lookup_limit)
     else fail($sformatf("assertion: channel %0d lookup with none ahead not answered within %0d cycles",
-                        CHANNEL, LOOKUP_BOUND));
+                        CHANNEL, lookup_limit));
 
   a_cpl_held: assert property (@(posedge clk) disable iff (!checks_on)
       cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_addr) && $stable(cpl_field))
diff --git a/tb/hpt_tb_pkg.sv b/tb/hpt_tb_pkg.sv
index f993a23..7792920 100644
--- a/tb/hpt_tb_pkg.sv
+++ b/tb/hpt_tb_pkg.sv
@@ -7,6 +7,12 @@ package hpt_tb_pkg;
   // LIMITS FROM THE SPECIFICATION
   localparam int LOOKUP_BOUND = 7;          // cycles, no other lookup ahead
   localparam int LOOKUP_BOUND_BEHIND = 11;  // cycles, one lookup ahead
+  localparam int LOOKUP_BOUND_DRAIN = 9;    // the same while cfg_drain_req is high
+  localparam int LOOKUP_BOUND_DRAIN_BEHIND = 13;
+  localparam int LOOKUP_WORST_DRAIN = 13;   // longest answer in a drain, whatever is ahead
+  localparam int DRAIN_TURN_FRAMES = 56;    // lookup frames in a row before a drain turn
+  localparam longint DRAIN_REQUEST_EARLIEST = 24;  // cycles from ch_cpl_enable falling to cfg_drain_req
+  localparam longint POWER_DOWN_BOUND = 31000;     // request to state off, whatever the lookup rate
   localparam longint LOOKUP_SEEN_AGE = 14;  // a lookup reflects completions this much older
   localparam longint EPOCH_GUARD = 48;      // cycles around a predicted tick in which either epoch is taken
   localparam longint EPOCH_CYCLES = longint'(EPOCH_LEN_MIN);
@@ -60,6 +66,7 @@ package hpt_tb_pkg;
   bit epoch_base_valid;
   bit power_lost;                           // power-good dropped on purpose; dirty fields may be lost
   longint unsigned power_off_cycle;         // last switch-off after a power-down from service
+  int drain_latency_max;                    // longest answer to a lookup taken while a drain may run
 
   int unsigned fail_printed;
 
@@ -447,6 +454,34 @@ package hpt_tb_pkg;
     return checked;
   endfunction
 
+  // After a drain every line's newest field has left in a metadata write, whatever the host writes stored.
+  function automatic int reference_check_written(int channel, string when);
+    line_reference_t entry;
+    int missing;
+    int checked;
+    missing = 0;
+    checked = 0;
+    foreach (field_reference[key]) begin
+      if (int'(key >> LINE_W) == channel) begin
+        entry = field_reference[key];
+        if (!entry.unknown && !entry.ambiguous && entry.updates > 0) begin
+          checked++;
+          if (entry.written != entry.updates) begin
+            missing++;
+            if (missing <= 4) begin
+              fail($sformatf("%s: channel %0d line 0x%010h: newest field %s of %0d completions never written back (last written %0d)",
+                             when, channel, LINE_W'(key), field_text(entry.newest), entry.updates, entry.written));
+            end
+          end
+        end
+      end
+    end
+    if (missing > 4) begin
+      fail($sformatf("%s: channel %0d has %0d lines whose newest field was never written back", when, channel, missing));
+    end
+    return checked;
+  endfunction
+
   // BUFFER REFERENCE
   // Lines brought into each set since the slice reset. With at most WAYS of them nothing was evicted, so a
   // line among them is present; a line never brought in is absent.
@@ -589,6 +624,7 @@ package hpt_tb_pkg;
     bit host_write;           // a lookup hit stores its field in memory
     int pair_delay;           // pair mode: lookup this many cycles after its completion (negative: before)
     bit pair_mode;
+    int wlk_burst;            // nonzero: after this many lookups present none for a while (rule C8)
   } channel_setting_t;
 
   typedef struct {
@@ -603,6 +639,8 @@ package hpt_tb_pkg;
     int     wlk_outstanding;
     int     wlk_latency_max [3];  // longest answer with none, one and two lookups ahead
     int     cpl_gap_max;       // longest wait of a presented completion
+    longint wlk_drain_accepted;  // lookups taken while a drain may run
+    int     wlk_drain_latency_max [3];
     int     attack_stalled;    // stale completions still waiting when their line's write was taken
     int     attack_taken;      // stale completions taken before their line's write
     bit     cpl_presented;
@@ -635,6 +673,7 @@ package hpt_tb_pkg;
     channel_setting[channel].host_write = 1'b1;
     channel_setting[channel].pair_delay = 0;
     channel_setting[channel].pair_mode = 1'b0;
+    channel_setting[channel].wlk_burst = 0;
     cpl_script[channel].delete();
     wlk_script[channel].delete();
     pair_script[channel].delete();
@@ -651,6 +690,8 @@ package hpt_tb_pkg;
     channel_count[channel].wlk_misses = 0;
     channel_count[channel].wlk_latency_max = '{0, 0, 0};
     channel_count[channel].cpl_gap_max = 0;
+    channel_count[channel].wlk_drain_accepted = 0;
+    channel_count[channel].wlk_drain_latency_max = '{0, 0, 0};
     channel_count[channel].attack_stalled = 0;
     channel_count[channel].attack_taken = 0;
   endfunction
@@ -732,6 +773,7 @@ package hpt_tb_pkg;
     epoch_base_valid = 1'b0;
     power_lost = 1'b0;
     power_off_cycle = 0;
+    drain_latency_max = 0;
     unknown_lines = 0;
     unverified_writes = 0;
     power_rise_cycles = 96;
diff --git a/tb/hpt_top_tb.sv b/tb/hpt_top_tb.sv
index 2853063..5c8cc4e 100644
--- a/tb/hpt_top_tb.sv
+++ b/tb/hpt_top_tb.sv
@@ -63,6 +63,9 @@ module hpt_top_tb;
   int unsigned seed;
   logic        checks_on;
   logic        withdraw_ok;
+  logic        drain_window;         // cfg_drain_req may be high
+  bit          drain_armed;
+  longint unsigned drain_armed_cycle;
   bit          power_lost_flag;
   int          since_core_release;
   bit          guard_ticks;          // switch the completion streams to guard lines around ticks
@@ -146,6 +149,7 @@ module hpt_top_tb;
       .clk           (core_clk),
       .checks_on     (checks_on),
       .withdraw_ok   (withdraw_ok),
+      .drain_window  (drain_window),
       .cpl_valid     (ch_cpl_valid[channel]),
       .cpl_ready     (ch_cpl_ready[channel]),
       .cpl_addr      (ch_cpl_addr[LINE_W*channel +: LINE_W]),
@@ -260,6 +264,30 @@ module hpt_top_tb;
 
   assign withdraw_ok = (core_rst_n !== 1'b1) || (since_core_release < 16) || power_lost_flag;
 
+  // DRAIN WINDOW
+  // cfg_drain_req is not seen at the ports. It rises at least DRAIN_REQUEST_EARLIEST cycles after
+  // ch_cpl_enable falls with the lookups still enabled, and falls with iso_en, before the switch opens. The
+  // window opens two cycles early for the sampling of the enable and stays open until the switch opens or
+  // the enables rise again.
+  initial begin
+    drain_window = 1'b0;
+    drain_armed = 1'b0;
+    drain_armed_cycle = 0;
+  end
+
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1 || power_lost_flag || hp_switch_en !== 1'b1 || ch_cpl_enable[0] === 1'b1) begin
+      drain_armed <= 1'b0;
+      drain_window <= 1'b0;
+    end else begin
+      if (!drain_armed && ch_wlk_enable[0] === 1'b1) begin
+        drain_armed <= 1'b1;
+        drain_armed_cycle <= cycle;
+      end
+      drain_window <= drain_armed && cycle + 2 >= drain_armed_cycle + 64'(DRAIN_REQUEST_EARLIEST);
+    end
+  end
+
   // GUARD LINES AROUND TICKS
   // A completion within EPOCH_FREE cycles of an epoch change may use either epoch, so near each predicted
   // tick the streams read lines that no other completion reads.
@@ -1152,8 +1180,8 @@ module hpt_top_tb;
                      status, cycle - disabled));
     end
 
-    // Above line rate the walker gets no frame and the drain waits, which rule C8 excludes. Lookups are
-    // still served, and the drain ends once they come at line rate.
+    // Above line rate the walker gets only its drain turns, which rule C8 excludes. Lookups are still
+    // served, and the drain ends once they come at line rate.
     wait_cycles(OVERLOAD_CYCLES);
     for (int channel = 0; channel < SLICES; channel++) begin
       if ((channel_count[channel].wlk_accepted - accepted_before[channel]) * longint'(LOOKUP_BOUND_BEHIND + 1)
@@ -2087,6 +2115,402 @@ module hpt_top_tb;
     check_counters(1'b0);
   endtask
 
+  // DRAIN UNDER LOOKUPS IN EVERY CYCLE
+  // Every controller presents a lookup in every cycle, above line rate, from before the request until the
+  // lookup stop latency has run out. Drain turns leave the walker one frame in 57, so the pass ends and the
+  // power-down reaches off within POWER_DOWN_BOUND of the request. The drain runs alone, across an epoch
+  // tick, into a core reset or against an MBIST request.
+  typedef enum int {
+    DRAIN_ALONE,
+    DRAIN_TICK,
+    DRAIN_CORE_RESET,
+    DRAIN_MBIST
+  } drain_event_t;
+
+  longint drain_power_down_worst;
+
+  // Four dirty ways in every set of every slice, each line read twice, from 64 pages a slice
+  task automatic drain_load(input int round);
+    int waited;
+    bit busy;
+    for (int channel = 0; channel < SLICES; channel++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int set = 0; set < SETS; set++) begin
+          for (int way = 0; way < WAYS; way++) begin
+            cpl_script[channel].push_back(make_line(32'h1800_0000 | (32'(channel) << 24) | (32'(round) << 8)
+                                                    | (32'(set / 16 % 4) << 2) | 32'(way), 8'(set)));
+          end
+        end
+      end
+      channel_setting[channel].sets = SETS;
+      channel_setting[channel].set_base = 0;
+      channel_setting[channel].tags = 8;
+      channel_setting[channel].hot_percent = 0;
+      channel_setting[channel].fresh_percent = 0;
+      channel_setting[channel].wlk_recent_percent = 60;
+      channel_setting[channel].wlk_untouched_percent = 20;
+      channel_setting[channel].wlk_burst = 0;
+      channel_setting[channel].stop_delay = STOP_LATENCY;
+      channel_setting[channel].late_stop = 1'b0;
+    end
+    set_all(0, 10, 100);
+    waited = 0;
+    do begin
+      wait_cycles(64);
+      waited += 64;
+      busy = 1'b0;
+      for (int channel = 0; channel < SLICES; channel++) begin
+        busy |= cpl_script[channel].size() > 0 || channel_count[channel].cpl_presented;
+      end
+    end while (busy && waited < 20000);
+    if (busy) begin
+      fail($sformatf("drain load %0d: completions still waiting after %0d cycles", round, waited));
+    end
+  endtask
+
+  // Off once power-good has read low for the minimum off time behind its synchronizer
+  task automatic wait_off(input longint unsigned after, input longint unsigned deadline,
+                          output longint unsigned off_cycle, output bit reached);
+    longint unsigned power_fall;
+    power_fall = 0;
+    reached = 1'b0;
+    while (!reached && cycle < deadline) begin
+      @(posedge core_clk);
+      if (power_fall == 0 && switch_fall_cycle > after && hp_power_good !== 1'b1) begin
+        power_fall = cycle;
+      end
+      reached = power_fall != 0 && cycle >= power_fall + 64'(MIN_OFF_CYCLES) + 3;
+    end
+    off_cycle = cycle;
+  endtask
+
+  task automatic drain_power_down(input drain_event_t kind, input longint event_delay, input int mwr_percent,
+                                  input bit keep_c8, input string what);
+    longint unsigned requested;
+    longint unsigned marked;
+    longint unsigned disabled;
+    longint unsigned off_cycle;
+    longint unsigned tick;
+    longint drain_before [SLICES];
+    longint cycles;
+    longint frames;
+    int latency [3];
+    logic [31:0] status;
+    logic [31:0] slice_status;
+    bit reached;
+    bit missed;
+    string progress;
+    int checked;
+
+    for (int channel = 0; channel < SLICES; channel++) begin
+      channel_setting[channel].cpl_percent = 30;
+      channel_setting[channel].wlk_percent = 100;
+      channel_setting[channel].mwr_percent = mwr_percent;
+      channel_setting[channel].wlk_burst = keep_c8 ? 24 : 0;
+      channel_setting[channel].stop_delay = STOP_LATENCY;
+      channel_setting[channel].late_stop = 1'b0;
+      channel_count[channel].wlk_drain_latency_max = '{0, 0, 0};
+      drain_before[channel] = channel_count[channel].wlk_drain_accepted;
+    end
+    wait_cycles(300);
+    tick = 0;
+    if (kind == DRAIN_TICK) begin
+      tick = tick_cycle(int'((cycle - epoch_base) / EPOCH_CYCLES) + 1);
+      if (cycle + 64'(event_delay) + 40 > tick) begin
+        note($sformatf("%s: the request comes late, %0d cycles before the tick", what, tick - cycle));
+      end
+      wait_until(tick - 64'(event_delay) - 40);
+    end
+
+    marked = cycle;
+    write_register(NODE_TOP, REG_CTRL, 32'h0);
+    while (completion_enable_fall_cycle <= marked && cycle - marked < 2000) begin
+      @(posedge core_clk);
+    end
+    if (completion_enable_fall_cycle <= marked) begin
+      fail($sformatf("%s: ch_cpl_enable did not fall after tiering was disabled", what));
+      return;
+    end
+    disabled = completion_enable_fall_cycle;
+    requested = disabled - 1;
+    read_register(NODE_TOP, REG_SEQ_STATUS, status);
+    if (status !== 32'h64) begin
+      fail($sformatf("%s: SEQ_STATUS 0x%08h %0d cycles after ch_cpl_enable fell, expected draining (0x64)", what,
+                     status, cycle - disabled));
+    end
+
+    if (kind == DRAIN_CORE_RESET) begin
+      wait_until(requested + 64'(event_delay));
+      $display("%s: core reset %0d cycles after the request", what, cycle - requested);
+      drain_core_reset(what);
+      return;
+    end
+    if (kind == DRAIN_MBIST) begin
+      // Outside test hold a rising run bit is ignored, and the drain goes on
+      wait_until(requested + 64'(event_delay));
+      u_tap.mbist_run(1'b1);
+      wait_cycles(200);
+      u_tap.mbist_status(status);
+      if (status !== '0) begin
+        fail($sformatf("%s: MBIST_STATUS 0x%08h after a run request while draining, expected not accepted", what,
+                       status));
+      end
+      read_register(NODE_TOP, REG_SEQ_STATUS, status);
+      if (status !== 32'h64) begin
+        fail($sformatf("%s: SEQ_STATUS 0x%08h after the MBIST request, expected draining (0x64)", what, status));
+      end
+    end
+
+    wait_off(disabled, requested + 64'(POWER_DOWN_BOUND), off_cycle, reached);
+    missed = !reached;
+    if (missed) begin
+      read_register(NODE_TOP, REG_SEQ_STATUS, status);
+      read_register(4'd0, REG_STATUS, slice_status);
+      progress = "ch_wlk_enable low";
+      if (ch_wlk_enable[0] === 1'b1) begin
+        progress = "ch_wlk_enable still high, so the drain has not ended";
+      end
+      fail($sformatf("%s: not off %0d cycles after the request (SEQ_STATUS 0x%02h, slice 0 STATUS 0x%0h, %s)",
+                     what, POWER_DOWN_BOUND, status, slice_status, progress));
+
+      // Stop the lookups so that the sequence can end and the later checks still run
+      for (int channel = 0; channel < SLICES; channel++) begin
+        channel_setting[channel].wlk_percent = 0;
+      end
+      wait_off(disabled, cycle + 40000, off_cycle, reached);
+      if (!reached) begin
+        fail($sformatf("%s: not off 40000 cycles after the lookups stopped", what));
+        return;
+      end
+    end
+    cycles = longint'(off_cycle - requested);
+    if (cycles > drain_power_down_worst) begin
+      drain_power_down_worst = cycles;
+    end
+    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, {what, ": status at the end of the minimum off time"});
+
+    latency = '{0, 0, 0};
+    for (int channel = 0; channel < SLICES; channel++) begin
+      for (int ahead = 0; ahead < 3; ahead++) begin
+        if (channel_count[channel].wlk_drain_latency_max[ahead] > latency[ahead]) begin
+          latency[ahead] = channel_count[channel].wlk_drain_latency_max[ahead];
+        end
+      end
+    end
+    $display("%s: off %0d cycles after the request, ch_wlk_enable fell after %0d, longest answer in the drain %0d, %0d and %0d cycles with 0, 1 and 2 ahead",
+             what, cycles, lookup_enable_fall_cycle - requested, latency[0], latency[1], latency[2]);
+    if (kind == DRAIN_TICK) begin
+      $display("%s: tick %0d cycles after the request", what, longint'(tick) - longint'(requested));
+      if (tick < disabled + 64'(DRAIN_REQUEST_EARLIEST) || tick >= lookup_enable_fall_cycle) begin
+        fail($sformatf("%s: the tick came %0d cycles after the request, outside the drain", what,
+                       longint'(tick) - longint'(requested)));
+      end
+    end
+
+    // Lookups keep every frame but one in DRAIN_TURN_FRAMES + 1
+    frames = (longint'(lookup_enable_fall_cycle) - longint'(disabled) - DRAIN_REQUEST_EARLIEST) / 2;
+    for (int channel = 0; channel < SLICES && !missed && !keep_c8; channel++) begin
+      longint taken;
+      taken = channel_count[channel].wlk_drain_accepted - drain_before[channel];
+      if (taken < frames * DRAIN_TURN_FRAMES / (DRAIN_TURN_FRAMES + 1) - 16) begin
+        fail($sformatf("%s: channel %0d took %0d lookups in the %0d frames of the drain, fewer than %0d in %0d frames",
+                       what, channel, taken, frames, DRAIN_TURN_FRAMES, DRAIN_TURN_FRAMES + 1));
+      end
+    end
+
+    checked = 0;
+    for (int channel = 0; channel < SLICES; channel++) begin
+      checked += reference_check_written(channel, what);
+      channel_setting[channel].wlk_percent = 0;
+      channel_setting[channel].cpl_percent = 0;
+      channel_setting[channel].wlk_burst = 0;
+    end
+    $display("%s: %0d lines written back with their newest field", what, checked);
+    check_counters(1'b0);
+  endtask
+
+  // A core reset in mid-drain withdraws the write-backs in flight and ends in off, with the channel clamped.
+  // A completion and a lookup presented in the first cycle after the reset wait for the next power-up.
+  task automatic drain_core_reset(input string what);
+    logic [31:0] status;
+    logic [RING_W-1:0] response;
+    bit was_lost;
+    bit reported;
+    int id;
+
+    read_register(NODE_TOP, REG_SEQ_STATUS, status);
+    if (status !== 32'h64) begin
+      fail($sformatf("%s: SEQ_STATUS 0x%08h before the core reset, expected draining (0x64)", what, status));
+    end
+    @(negedge core_clk);
+    core_reset_on = 1'b1;
+    @(posedge core_clk);
+    reported = 1'b0;
+    repeat (20) begin
+      @(posedge core_clk);
+      if ((hp_switch_en !== 1'b0 || ch_cpl_enable !== '0 || ch_wlk_enable !== '0) && !reported) begin
+        fail($sformatf("%s: hp_switch_en %b, ch_cpl_enable %b, ch_wlk_enable %b with core_rst_n low", what,
+                       hp_switch_en, ch_cpl_enable, ch_wlk_enable));
+        reported = 1'b1;
+      end
+    end
+
+    // Release, with new requests from the first cycle on
+    @(negedge core_clk);
+    core_reset_on = 1'b0;
+    for (int channel = 0; channel < SLICES; channel++) begin
+      channel_setting[channel].cpl_percent = 0;
+      channel_setting[channel].wlk_percent = 0;
+      channel_setting[channel].offer_disabled = 1'b1;
+      cpl_script[channel].push_back(make_line(32'h1c00_0000 | (32'(channel) << 24), 8'h33));
+      wlk_script[channel].push_back(make_line(TAG_UNTOUCHED | 32'h00ef_0000 | 32'(channel), 8'h44));
+    end
+    @(posedge core_clk);
+    epoch_base = cycle;
+    u_ring.send(u_ring.request_packet(1'b0, NODE_TOP, REG_SEQ_STATUS, '0), id);
+    for (int channel = 0; channel < SLICES; channel++) begin
+      reference_resync(channel);
+      channel_counts_clear(channel);
+      for (int word = 0; word < 4; word++) begin
+        counter_base[channel][word] = 0;
+      end
+    end
+    @(posedge core_clk);
+    if (ch_cpl_valid !== '1 || ch_wlk_req_valid !== '1) begin
+      fail($sformatf("%s: bench requests not presented in the first cycle after the reset (cpl %b, lookup %b)", what,
+                     ch_cpl_valid, ch_wlk_req_valid));
+    end
+    reported = 1'b0;
+    repeat (300) begin
+      if ((ch_cpl_ready !== '0 || ch_wlk_req_ready !== '0 || ch_mwr_valid !== '0 || ch_wlk_rsp_valid !== '0
+           || ch_cpl_enable !== '0 || ch_wlk_enable !== '0 || hp_switch_en !== 1'b0) && !reported) begin
+        fail($sformatf("%s: channel not clamped after the core reset (cpl_ready %b, wlk_req_ready %b, mwr_valid %b, cpl_enable %b, wlk_enable %b)",
+                       what, ch_cpl_ready, ch_wlk_req_ready, ch_mwr_valid, ch_cpl_enable, ch_wlk_enable));
+        reported = 1'b1;
+      end
+      @(posedge core_clk);
+    end
+
+    // Error or powering down for the read sent at the release
+    u_ring.wait_answer(id, response, was_lost);
+    if (was_lost || (!response[45] && response[31:0] !== 32'h15)) begin
+      fail($sformatf("%s: SEQ_STATUS read at the release answered 0x%012h, expected error or 0x15", what, response));
+    end else begin
+      $display("%s: SEQ_STATUS read at the release answered with error %b, data 0x%02h", what, response[45],
+               response[31:0]);
+    end
+    wait_state(SEQ_OFF, 2000, {what, ": off after the core reset"});
+    expect_register(NODE_TOP, REG_SEQ_STATUS, 32'h10, {what, ": SEQ_STATUS after the core reset"});
+    expect_register(NODE_TOP, REG_CTRL, 32'h0, {what, ": CTRL after the core reset"});
+    expect_register(NODE_TOP, REG_SEQ_ERROR, 32'h0, {what, ": SEQ_ERROR after the core reset"});
+    expect_register(NODE_TOP, REG_EPOCH, 32'h0, {what, ": EPOCH after the core reset"});
+    expect_register(4'd3, REG_WLK, 32'h0, {what, ": slice 3 WLK after the core reset"});
+    for (int channel = 0; channel < SLICES; channel++) begin
+      if (channel_count[channel].cpl_accepted != 0 || channel_count[channel].wlk_accepted != 0) begin
+        fail($sformatf("%s: channel %0d took a request after the core reset, before power-up", what, channel));
+      end
+    end
+
+    // Taken at power-up
+    power_up(1'b0);
+    wait_cycles(40);
+    $display("%s: the requests presented from the release were taken after power-up", what);
+    for (int channel = 0; channel < SLICES; channel++) begin
+      channel_setting[channel].offer_disabled = 1'b0;
+      if (channel_count[channel].cpl_accepted != 1 || channel_count[channel].wlk_answered < 2) begin
+        fail($sformatf("%s: channel %0d took %0d completions and answered %0d lookups after power-up, expected 1 and 2",
+                       what, channel, channel_count[channel].cpl_accepted, channel_count[channel].wlk_answered));
+      end
+    end
+  endtask
+
+  task automatic drain_figures();
+    $display("FIGURE drain_power_down_cycles %0d", drain_power_down_worst);
+    $display("FIGURE drain_lookup_latency_max %0d", drain_latency_max);
+  endtask
+
+  // The drain alone, then across an epoch tick with every sampling entry hot, so that the slices forward
+  // while the pass ends.
+  task automatic test_drain();
+    longint tick_delay;
+    if (!$value$plusargs("drain_tick_delay=%d", tick_delay)) begin
+      tick_delay = 29000;
+    end
+    drain_power_down_worst = 0;
+
+    // The drain alone when it fits before the request across the tick
+    if (tick_cycle(1) - 64'(tick_delay) > cycle + 64'(POWER_DOWN_BOUND) + 12000) begin
+      power_up(1'b0);
+      drain_load(0);
+      drain_power_down(DRAIN_ALONE, 0, 100, 1'b0, "drain under lookups");
+    end else begin
+      note($sformatf("drain alone left out: the request %0d cycles before the tick leaves no room for it", tick_delay));
+    end
+
+    write_register(NODE_TOP, REG_HOT_THRESHOLD, 32'd2);
+    power_up(1'b0);
+    drain_load(1);
+    drain_power_down(DRAIN_TICK, tick_delay, 100, 1'b0, "drain under lookups across a tick");
+    begin
+      longint forwarded;
+      logic [31:0] value;
+      longint inserted;
+      slice_sum(REG_FWD, forwarded);
+      read_register(NODE_TOP, REG_HEAP_INSERTS, value);
+      inserted = longint'(value);
+      read_register(NODE_TOP, REG_HEAP_DROPS, value);
+      $display("drain under lookups across a tick: %0d pages forwarded, %0d inserted, %0d dropped", forwarded,
+               inserted, value);
+      if (forwarded == 0) begin
+        fail("drain under lookups across a tick: no page forwarded at the tick");
+      end
+      if (inserted + longint'(value) != forwarded) begin
+        fail($sformatf("HEAP_INSERTS %0d + HEAP_DROPS %0d differ from %0d pages forwarded", inserted, value, forwarded));
+      end
+      expect_register(NODE_TOP, REG_EPOCH, 32'h1, "epoch after the drain across the tick");
+    end
+    drain_figures();
+  endtask
+
+  // A core reset in the drain, a drain under lookups that keep rule C8, then an MBIST request in the drain
+  task automatic test_drain_events();
+    logic [31:0] status;
+
+    drain_power_down_worst = 0;
+    power_up(1'b0);
+    drain_load(0);
+    drain_power_down(DRAIN_CORE_RESET, 8000, 60, 1'b0, "core reset in the drain");
+
+    drain_load(1);
+    drain_power_down(DRAIN_ALONE, 0, 100, 1'b1, "drain under lookups at line rate");
+
+    power_up(1'b0);
+    drain_load(2);
+    drain_power_down(DRAIN_MBIST, 6000, 60, 1'b0, "MBIST request in the drain");
+
+    // The run bit is still high: entering test hold does not start MBIST, a new rise does
+    u_tap.mbist_status(status);
+    if (status !== '0) begin
+      fail($sformatf("MBIST_STATUS 0x%08h in off after the request in the drain", status));
+    end
+    power_up(1'b1);
+    wait_cycles(1000);
+    u_tap.mbist_status(status);
+    if (status !== '0) begin
+      fail($sformatf("MBIST_STATUS 0x%08h in test hold with the run bit high from the drain, expected no run", status));
+    end
+    u_tap.mbist_run(1'b0);
+    u_tap.mbist_run(1'b1);
+    wait_mbist_done(status);
+    if (status !== 32'h3) begin
+      fail($sformatf("MBIST after the drain: status 0x%08h, expected 0x00000003", status));
+    end
+    u_tap.mbist_run(1'b0);
+    leave_test_hold(1'b0);
+    check_counters(1'b1);
+    drain_figures();
+  endtask
+
   // ---------------------------------------------------------------------------------------------------------------
   // RUN
   // ---------------------------------------------------------------------------------------------------------------
@@ -2100,10 +2524,11 @@ module hpt_top_tb;
     report_repeated();
     if (fail_count == 0) begin
       $display("BENCH PASS");
+      $finish(0);
     end else begin
-      $display("BENCH FAIL %0d checks failed", fail_count);
+      $error("BENCH FAIL %0d checks failed", fail_count);
+      $finish(1);
     end
-    $finish(0);
   endtask
 
   longint unsigned watchdog_limit;
@@ -2118,6 +2543,8 @@ module hpt_top_tb;
     case (test_name)
       "workload": watchdog_limit = 170000;
       "heap":     watchdog_limit = 100000;
+      "drain":    watchdog_limit = 120000;
+      "drain_events": watchdog_limit = 110000;
       default:    watchdog_limit = 60000;
     endcase
     start(seed);
@@ -2133,6 +2560,8 @@ module hpt_top_tb;
       "heap":     test_heap();
       "wbq":      test_wbq();
       "random":   test_random();
+      "drain":    test_drain();
+      "drain_events": test_drain_events();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     @(posedge core_clk);
