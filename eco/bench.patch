--- a/model/pdm_model.sv
+++ b/model/pdm_model.sv
@@ -56,17 +56,18 @@
   localparam bit CLEAR_DIRECTION_AT_START = 1'b1;   // no reversal against an older acquisition
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h5044_4D31;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4D32;
   localparam int CTRL = 0;
   localparam int TONE_STEP = 1;
   localparam int AVERAGE = 2;
   localparam int GAIN = 3;
   localparam int OFFSET = 4;
-  localparam int SHADOWS = 5;
+  localparam int DRIFT = 5;
+  localparam int SHADOWS = 6;
   localparam logic [31:0] SHADOW_RESET [SHADOWS] = '{32'h0000_0003, 32'h0000_0400, 32'h0000_0806,
-                                                     32'h0000_0414, 32'h0000_0000};
+                                                     32'h0000_0414, 32'h0000_0000, 32'h0000_0000};
   localparam logic [31:0] SHADOW_FIELDS [SHADOWS] = '{32'h0000_0003, 32'h0000_FFFF, 32'h0000_0F0F,
-                                                      32'h0000_0F1F, 32'h0000_07FF};
+                                                      32'h0000_0F1F, 32'h0000_07FF, 32'h0000_FFFF};
   localparam int ACQUIRE = 0;
   localparam int RESTART = 1;
 
@@ -316,6 +317,7 @@
   longint loop_avg_shift;
   longint mu_shift;
   longint loop_interval;
+  longint drift_limit;
 
   // FEEDER AND BUFFER
   longint     edge_number;                          // number of the next compute edge
@@ -381,6 +383,8 @@
   longint   decisions;
   longint   reversals;
   longint   last_direction;
+  bit       drift;
+  longint   drift_magnitude;                        // |Im(Mr)[19:4]|, read by benches
 
   // STATUS SNAPSHOT
   bit [31:0] snapshot [3];
@@ -404,6 +408,13 @@
     launch_tone_im = launch_coef.tone.im;
   end
 
+  // The residual that PHASE shows, as a magnitude, so -32768 reads 32768
+  always_comb begin
+    drift_magnitude = longint'($signed(residual.im[19:4]));
+    if (drift_magnitude < 0)
+      drift_magnitude = -drift_magnitude;
+  end
+
   // COMPUTE DOMAIN
   always @(posedge clk) begin : compute
     bit        reset_active;
@@ -723,6 +734,16 @@
       buffer_offset <= offset_next;
     end
 
+    // DRIFT ALARM
+    // Judged with the values before the edge. A bank that starts acquisition or clears LOOP_EN wins
+    // over a new alarm at the same edge.
+    if (reset_active)
+      drift <= 1'b0;
+    else if (apply && (!bank[CTRL][0] || bank_command[ACQUIRE] || first_bank))
+      drift <= 1'b0;
+    else if (locked && drift_limit != 0 && drift_magnitude > drift_limit)
+      drift <= 1'b1;
+
     // REGISTER TRANSFER
     if (reset_active) begin
       ack <= 1'b0;
@@ -734,6 +755,7 @@
       loop_avg_shift <= longint'(SHADOW_RESET[AVERAGE][11:8]);
       mu_shift <= longint'(SHADOW_RESET[GAIN][4:0]);
       loop_interval <= longint'(SHADOW_RESET[GAIN][11:8]);
+      drift_limit <= longint'(SHADOW_RESET[DRIFT][15:0]);
     end else if (fabric_seen) begin
       ack <= 1'b0;
       first_bank <= 1'b1;
@@ -747,13 +769,14 @@
       loop_avg_shift <= longint'(bank[AVERAGE][11:8]);
       mu_shift <= longint'(bank[GAIN][4:0]);
       loop_interval <= longint'(bank[GAIN][11:8]);
+      drift_limit <= longint'(bank[DRIFT][15:0]);
     end
 
     // STATUS SNAPSHOT
     if (reset_active || fabric_seen) begin
       sreq <= 1'b0;
     end else if (sreq == sack_sync) begin
-      snapshot[0] <= {12'd0, configured, timeout, locked, acquiring, 5'd0, 11'(buffer_offset)};
+      snapshot[0] <= {11'd0, drift, configured, timeout, locked, acquiring, 5'd0, 11'(buffer_offset)};
       snapshot[1] <= {16'(launch_coef.tone.im), 16'(launch_coef.tone.re)};
       snapshot[2] <= {residual.im[19:4], 16'(psi)};
       sreq <= !sreq;
@@ -859,6 +882,7 @@
         4'h3: hrdata = shadow[AVERAGE];
         4'h4: hrdata = shadow[GAIN];
         4'h5: hrdata = shadow[OFFSET];
+        4'h6: hrdata = shadow[DRIFT];
         4'h8: hrdata = status_copy[0];
         4'h9: hrdata = status_copy[1];
         4'hA: hrdata = status_copy[2];
--- a/tb/pdm_tb_pkg.sv
+++ b/tb/pdm_tb_pkg.sv
@@ -12,11 +12,12 @@
   localparam logic [11:0] ADDR_AVERAGE   = 12'h00C;
   localparam logic [11:0] ADDR_GAIN      = 12'h010;
   localparam logic [11:0] ADDR_OFFSET    = 12'h014;
+  localparam logic [11:0] ADDR_DRIFT     = 12'h018;
   localparam logic [11:0] ADDR_STATUS    = 12'h020;
   localparam logic [11:0] ADDR_TONE      = 12'h024;
   localparam logic [11:0] ADDR_PHASE     = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_4D31;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4D32;
 
   localparam logic [31:0] CTRL_LOOP_EN  = 32'h0000_0001;
   localparam logic [31:0] CTRL_TRACK_EN = 32'h0000_0002;
@@ -34,6 +35,7 @@
       4'h3: return 32'h0000_0F0F;
       4'h4: return 32'h0000_0F1F;
       4'h5: return 32'h0000_07FF;
+      4'h6: return 32'h0000_FFFF;
       default: return '0;
     endcase
   endfunction
--- a/tb/pdm_tb.sv
+++ b/tb/pdm_tb.sv
@@ -1092,12 +1092,12 @@
     for (int i = 0; i < 24; i++) begin
       logic [11:0] addr;
       case (i % 4)
-        0: addr = 12'(4 * random_range(main_random, 6, 15));
+        0: addr = 12'(4 * random_range(main_random, 7, 15));
         1: addr = 12'(64 * random_range(main_random, 1, 63) + 4 * random_range(main_random, 1, 5));
         2: addr = ADDR_ID;
         default: addr = 12'(4 * random_range(main_random, 8, 10));
       endcase
-      if (i % 4 == 0 && addr inside {ADDR_STATUS, ADDR_TONE, ADDR_PHASE}) addr = 12'h018;
+      if (i % 4 == 0 && addr inside {ADDR_STATUS, ADDR_TONE, ADDR_PHASE}) addr = 12'h01C;
       ahb_beat(1'b1, NONSEQ, addr, 1'b1, 3'd2, 32'(next_random(main_random)));
       ahb_beat(1'b1, NONSEQ, addr, 1'b0, 3'd2, 32'h0);
       foreach (rw[k]) ahb_beat(1'b1, NONSEQ, rw[k], 1'b0, 3'd2, 32'h0);
@@ -1522,6 +1522,315 @@
     check_count("words correlated", corr_words, 2500);
   endtask
 
+  // DRIFT ALARM MONITOR
+  // The residual that PHASE shows after every edge and LOCKED, from the model.
+  // The alarm judges these values at the next edge.
+  localparam int DRIFT_HISTORY = 1024;
+
+  longint drift_shown [DRIFT_HISTORY];
+  bit     drift_locked [DRIFT_HISTORY];
+  longint drift_applied = -1;             // last edge at which a bank was applied
+  longint drift_peak = 0;                 // largest magnitude while locked
+  longint drift_equal = 0;                // locked edges at which the magnitude equals the limit
+  longint drift_zero_limit = 0;           // locked edges with a residual and a limit of 0
+  bit     drift_last_ack = 1'b0;
+  real    clk_rise_time = 0.0;
+  longint clk_rise_cycle = 0;
+  real    hclk_fall_time = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    clk_rise_cycle = cycle + 1;
+  end
+
+  always @(negedge hclk) hclk_fall_time = $realtime;
+
+  always @(negedge clk) begin : drift_monitor
+    longint slot, magnitude;
+    slot = cycle % DRIFT_HISTORY;
+    drift_shown[slot] = longint'($signed(model.residual.im[19:4]));
+    drift_locked[slot] = model.locked;
+    magnitude = model.drift_magnitude;
+    if (model.ack != drift_last_ack) drift_applied = cycle;
+    drift_last_ack = model.ack;
+    if (model.locked) begin
+      if (magnitude > drift_peak) drift_peak = magnitude;
+      if (model.drift_limit != 0 && magnitude == model.drift_limit) drift_equal++;
+      if (model.drift_limit == 0 && magnitude != 0) drift_zero_limit++;
+    end
+  end
+
+  function automatic bit drift_over(longint edge_index, longint limit);
+    longint slot, shown;
+    slot = edge_index % DRIFT_HISTORY;
+    shown = drift_shown[slot];
+    return drift_locked[slot] && (shown > limit || -shown > limit);
+  endfunction
+
+  // Edge of clk that applies a write driven at the beats-th next falling edge of hclk, with no transfer
+  // in flight: the bank loads two hclk edges after the address phase and the request passes two flops.
+  // -1 where a rising edge of clk falls within 20 ps of the load.
+  function automatic longint apply_edge(int beats);
+    real period, load, rises;
+    period = real'(clk_high_ps + clk_low_ps) / 1000.0;
+    load = hclk_fall_time + 2.5 * real'(beats) + 1.25 + 5.0;
+    rises = (load - clk_rise_time) / period;
+    if (rises - $floor(rises) < 0.02 || rises - $floor(rises) > 0.98) return -1;
+    return clk_rise_cycle + longint'($floor(rises)) + 3;
+  endfunction
+
+  // PILOT STEPS
+  // Every lane carries the same pilot and Y is 0, at TONE_STEP 0 with both averaging shifts at 0 and
+  // the inverse held at (1, 0). The residual then rests near 0, and a step of the pilot phase shows as
+  // a pulse while the launch register pairs new coefficients with older samples. An amplitude of 66 or
+  // less keeps the estimate below its 16-bit saturation, which would bend the angle.
+  real    drift_amp = 62.0;
+  int     drift_offset = 0;
+  longint drift_profile [4][128];         // residual after edges W to W + 127 for a step at word W
+
+  task automatic source_steps();
+    source_on = 1'b1;
+    source_step = 0;
+    pilot_amp = drift_amp;
+    pilot_phase = PI / 4.0;
+    pilot_step_word = -1;
+    data_amp = 0;
+    data_x_off = 1'b1;
+    full_scale = 1'b0;
+    carrier_rate = 0.0;
+    walk_sigma = 0.0;
+    pilot_delay = 0;
+    pol_theta = 0.0;
+    pol_xi1 = 0.0;
+    pol_xi2 = 0.0;
+    pol_theta_rate = 0.0;
+    pol_xi1_rate = 0.0;
+    pol_xi2_rate = 0.0;
+    foreach (walk_history[i]) walk_history[i] = 0.0;
+  endtask
+
+  task automatic pilot_step_at(input longint word, input real degrees);
+    pilot_step = degrees * PI / 180.0;
+    pilot_step_word = word;
+  endtask
+
+  // Step, then wait with status reads until its pulse has passed
+  task automatic step_and_settle(input real degrees);
+    longint word;
+    word = cycle + 8;
+    pilot_step_at(word, degrees);
+    wait_reading(int'(word - cycle) + drift_offset / 16 + 48);
+  endtask
+
+  // A quarter turn up, which leaves the deepest negative pulse, and back in three steps of 30 degrees
+  task automatic pulse_cycle();
+    step_and_settle(90.0);
+    repeat (3) step_and_settle(-30.0);
+  endtask
+
+  task automatic expect_drift(input bit want, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[20] !== want) fail($sformatf("%s: DRIFT %b, expected %b, STATUS %h", what, status[20], want, status));
+  endtask
+
+  // Lock on the channel, then switch to pilot steps with the loop left locked
+  task automatic drift_lock(input bit start);
+    logic [31:0] status;
+    source_channel(40);
+    if (start)
+      write_settings(CTRL_LOOP_EN | CTRL_TRACK_EN | CTRL_ACQUIRE | CTRL_RESTART, CHANNEL_STEP, 'h504, 'h214, LOCK_POINT - 32);
+    wait_lock(12000, status);
+    drift_offset = status[10:0];
+    source_steps();
+    write_settings(CTRL_LOOP_EN | CTRL_RESTART, 0, 'h000, 'h214, LOCK_POINT);
+    wait_reading(drift_offset / 16 + 120);
+    read_status(status);
+    if (!status[17] || status[16]) fail($sformatf("loop left LOCKED on the switch to pilot steps, STATUS %h", status));
+  endtask
+
+  task automatic write_limit(input int limit);
+    ahb_write(ADDR_DRIFT, limit);
+    wait_reading(40);
+  endtask
+
+  // Phase of a word in the 4-cycle update, which a compute reset moves against the cycle count
+  function automatic int update_phase(longint word);
+    return int'(((word + model.edge_number - cycle) % 4 + 4) % 4);
+  endfunction
+
+  // Residual around a quarter-turn step at each phase of the update
+  task automatic learn_steps();
+    longint word;
+    for (int phase = 0; phase < 4; phase++) begin
+      word = cycle + 8;
+      word += (phase - update_phase(word) + 4) % 4;
+      pilot_step_at(word, 90.0);
+      while (cycle < word + 130) wait_reading(1);
+      for (int i = 0; i < 128; i++) drift_profile[update_phase(word)][i] = drift_shown[(word + i) % DRIFT_HISTORY];
+      repeat (3) step_and_settle(-30.0);
+    end
+  endtask
+
+  // First edge after a step at which the residual exceeds limit, and the first after that at which it
+  // no longer does, counted from the step word
+  function automatic void pulse_span(input int phase, input longint limit, output int first, output int last);
+    first = -1;
+    last = -1;
+    for (int i = 0; i < 128; i++) begin
+      if (first < 0 && (drift_profile[phase][i] > limit || -drift_profile[phase][i] > limit)) first = i;
+      else if (first >= 0 && last < 0 && !(drift_profile[phase][i] > limit || -drift_profile[phase][i] > limit)) last = i;
+    end
+  endfunction
+
+  // A write of data to addr, with a quarter-turn step placed so that its pulse starts exceeding limit
+  // at the edge before the write is applied (at_end 0), or stops exceeding it at that edge (at_end 1).
+  // The apply edges of successive hclk beats drift slowly against the update, so the search can take
+  // a few hundred beats to find the right phase.
+  task automatic write_at_pulse(input logic [11:0] addr, input logic [31:0] data, input longint limit,
+                                input bit at_end, output longint applied);
+    int first, last, edge_offset [4];
+    longint word, candidate;
+    for (int phase = 0; phase < 4; phase++) begin
+      pulse_span(phase, limit, first, last);
+      if (first < 0 || last < 0) begin
+        fail($sformatf("no pulse above %0d in the learned steps", limit));
+        return;
+      end
+      edge_offset[phase] = at_end ? last : first + 1;
+    end
+    word = -1;
+    for (int beats = 12; beats < 600 && word < 0; beats++) begin
+      applied = apply_edge(beats);
+      if (applied < 0) continue;
+      for (int phase = 0; phase < 4; phase++) begin
+        candidate = applied - edge_offset[phase];
+        if (candidate >= cycle + 4 && update_phase(candidate) == phase) begin
+          word = candidate;
+          pilot_step_at(word, 90.0);
+          ahb_idle(beats - 1);
+          ahb_beat(1'b1, NONSEQ, addr, 1'b1, 3'd2, data);
+          ahb_idle();
+          break;
+        end
+      end
+    end
+    if (word < 0) begin
+      fail("no write time meets the pulse");
+      return;
+    end
+    while (cycle < applied + 2) wait_cycles(1);
+    if (drift_applied != applied) fail($sformatf("write applied at edge %0d, planned for %0d", drift_applied, applied));
+  endtask
+
+  // RUN drift: the alarm above the limit and not at it, limit 0, the clears by ACQUIRE, by a bank with
+  // LOOP_EN clear and by the compute reset, a limit written while locked, an ACQUIRE at the edge of the
+  // alarm, the deepest pulse of the steps, and STATUS read back through the snapshot during traffic
+  task automatic run_drift();
+    logic [31:0] status;
+    longint applied, deepest;
+    int first, last;
+    source_channel(40);
+    power_up();
+
+    // Register lanes
+    ahb_write(ADDR_DRIFT, 32'hFFFF_FFFF);
+    ahb_write(ADDR_DRIFT | 12'h1, 32'h0000_0000, 3'd0);
+    ahb_write(ADDR_DRIFT | 12'h2, 32'h1234_5678, 3'd1);
+    ahb_read(ADDR_DRIFT, status);
+    ahb_write(ADDR_DRIFT, 32'h0000_8000, 3'd1);
+    ahb_write(ADDR_DRIFT, 0);
+
+    // Limit 0 through the lock on the channel and through the steps
+    drift_zero_limit = 0;
+    drift_amp = 62.0;
+    drift_lock(1'b1);
+    expect_drift(1'b0, "limit 0 after the lock");
+    drift_peak = 0;
+    learn_steps();
+    expect_drift(1'b0, "limit 0 with pulses");
+    $display("drift: locked at D %0d, %0d locked edges with limit 0 and a residual", drift_offset, drift_zero_limit);
+    check_count("locked edges with limit 0 and a residual", drift_zero_limit, 100);
+    pulse_span(0, drift_peak - 1, first, last);
+    if (first < 0 || drift_profile[0][first] >= 0) fail("the deepest pulse of the steps is not negative");
+
+    // A limit equal to the deepest pulse never sets. The pulse is 63 at this amplitude, so that a limit
+    // bit stuck at 0 shows.
+    $display("drift: deepest pulse %0d at amplitude %0.1f", drift_peak, drift_amp);
+    drift_equal = 0;
+    write_limit(int'(drift_peak));
+    repeat (2) pulse_cycle();
+    expect_drift(1'b0, "limit equal to the pulse");
+    check_count("locked edges at the limit", drift_equal, 8);
+
+    // A deeper pulse, 65, one above a limit whose low bits are 0, so that a limit bit stuck at 1 shows.
+    // The limit is written so that the pulse ends at the edge that applies it. The old limit of 0
+    // holds until that edge, so only the next pulse sets the alarm.
+    write_limit(0);
+    drift_amp = 65.0;
+    source_steps();
+    wait_reading(drift_offset / 16 + 120);
+    drift_peak = 0;
+    learn_steps();
+    deepest = drift_peak;
+    $display("drift: deepest pulse %0d at amplitude %0.1f", deepest, drift_amp);
+    write_at_pulse(ADDR_DRIFT, deepest - 1, deepest - 1, 1'b1, applied);
+    if (!drift_over(applied - 1, deepest - 1) || drift_over(applied, deepest - 1))
+      fail("the pulse does not end at the edge that applies the limit");
+    repeat (3) step_and_settle(-30.0);
+    wait_reading(200);
+    expect_drift(1'b0, "new limit applied after the pulse");
+    step_and_settle(90.0);
+    watch_status(32'h0010_0000, 32'h0010_0000, 400, "DRIFT sets above the limit", status);
+    for (int i = 0; i < 24; i++) expect_drift(1'b1, "read back");
+    repeat (3) step_and_settle(-30.0);
+    expect_drift(1'b1, "DRIFT held");
+
+    // Clear by a bank with LOOP_EN clear
+    ahb_write(ADDR_CTRL, 0);
+    watch_status(32'h0012_0000, 32'h0000_0000, 400, "DRIFT and LOCKED clear with LOOP_EN", status);
+
+    // Set by a positive pulse, kept through banks with LOOP_EN set and a limit of 0, cleared by the
+    // compute reset
+    write_limit(0);
+    drift_lock(1'b1);
+    write_limit(20);
+    step_and_settle(-30.0);
+    watch_status(32'h0010_0000, 32'h0010_0000, 400, "DRIFT sets on a positive pulse", status);
+    source_channel(40);
+    write_settings(CTRL_LOOP_EN | CTRL_TRACK_EN | CTRL_RESTART, CHANNEL_STEP, 'h504, 'h214, LOCK_POINT - 32);
+    write_limit(0);
+    wait_reading(100);
+    read_status(status);
+    if (!status[20] || !status[17]) fail($sformatf("banks with LOOP_EN set cleared DRIFT or LOCKED, STATUS %h", status));
+    compute_reset(min_reset_clk);
+    watch_status(32'h0010_0000, 32'h0000_0000, 400, "DRIFT clears with the compute reset", status);
+
+    // Clear by ACQUIRE
+    drift_lock(1'b0);
+    write_limit(20);
+    step_and_settle(-30.0);
+    watch_status(32'h0010_0000, 32'h0010_0000, 400, "DRIFT sets", status);
+    ahb_write(ADDR_CTRL, CTRL_LOOP_EN | CTRL_ACQUIRE);
+    watch_status(32'h0011_0000, 32'h0001_0000, 400, "DRIFT clears with ACQUIRE", status);
+    ahb_write(ADDR_CTRL, 0);
+    wait_override(LOCK_POINT);
+
+    // The alarm and an ACQUIRE at one edge: the ACQUIRE wins
+    write_limit(0);
+    drift_lock(1'b1);
+    write_limit(int'(deepest) / 2);
+    expect_drift(1'b0, "before the ACQUIRE");
+    write_at_pulse(ADDR_CTRL, CTRL_LOOP_EN | CTRL_ACQUIRE, deepest / 2, 1'b0, applied);
+    if (!drift_over(applied - 1, deepest / 2) || drift_over(applied - 2, deepest / 2))
+      fail("the alarm does not fall on the edge of the ACQUIRE");
+    if (model.drift) fail("the alarm won over the ACQUIRE in the model");
+    watch_status(32'h0001_0000, 32'h0001_0000, 400, "acquisition after the ACQUIRE", status);
+    for (int i = 0; i < 8; i++) expect_drift(1'b0, "ACQUIRE at the edge of the alarm");
+    ahb_write(ADDR_CTRL, 0);
+    wait_override(LOCK_POINT);
+  endtask
+
   // RUN shift_limit: AVG_SHIFT and LOOP_AVG_SHIFT above 12 act as 12
   // At D 1 the residual takes X of input lane 15 and the estimator takes lane 0, so lane 15 at a
   // right angle to lane 0 puts the residual on the imaginary axis, near 2,850 LSB of Mr. After it
@@ -1698,6 +2007,7 @@
     int watchdog_cycles;
     longint minimum_words;
     case (test_name)
+      "drift":          begin watchdog_cycles = 40000; minimum_words = 4000; end
       "workload":       begin watchdog_cycles = 40000; minimum_words = 7000; end
       "offsets":        begin watchdog_cycles = 20000; minimum_words = 4000; end
       "carrier":        begin watchdog_cycles = 4000;  minimum_words = 700;  end
@@ -1723,6 +2033,7 @@
     join_none
 
     case (test_name)
+      "drift":          run_drift();
       "workload":       run_workload();
       "offsets":        run_offsets();
       "carrier":        run_carrier();
