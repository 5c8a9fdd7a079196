diff -ruN a/tb/isic_tb.sv b/tb/isic_tb.sv
--- a/tb/isic_tb.sv
+++ b/tb/isic_tb.sv
@@ -1343,32 +1343,326 @@
     reg_expect(ADDR_DEADLINE, '1, deadline, "DEADLINE after a one-cycle register-port reset");
   endtask
 
-  // A twiddle word is written again with its own value in mid-traffic, and a register-port reset lands
-  // while the commit of its high half waits for the engine. The core must still commit that half as it
-  // was written, or the tones that follow go wrong. A commit waits at most 256 cycles in a frame.
-  localparam int COMMIT_WORD = 100;
-  localparam int COMMIT_WAIT = 300;
-
-  // Known miss of the design (test=reset_reg_commit, outside the sign-off runs): with an access in the first
-  // cycle after that reset, the register side passes it on while the core side still waits for the commit, and
-  // the commit's acknowledge answers it.
-  bit commit_access_after;
+  // Twiddle commits that meet a reset. The first-pass packet is fed in bursts from a stopped stream, and a
+  // commit raised with a burst waits for the engine until the stream stops again.
+  localparam int WINDOW_BEATS = 256;
+  localparam int FIRST_WINDOW = 3;
+  localparam int LAST_WINDOW = 14;
+  localparam int SETTLE_CYCLES = 8;
+  localparam int RANDOM_TRIALS = 12;
+
+  // The old acknowledge needs about this many edges after the burst ends to reach the register side.
+  localparam int COMMIT_MARGIN_EDGES = 5;
+
+  // reset kinds of a commit trial
+  localparam int NO_RESET = 0;
+  localparam int PORT_RESET = 1;
+  localparam int BOTH_RESETS = 2;
+  localparam int CORE_RESET_WHILE_BUSY = 3;
+
+  int burst_beat;
+  int commit_trials;
+
+  function automatic string reset_kind_name(input int kind);
+    case (kind)
+      NO_RESET: return "no reset";
+      PORT_RESET: return "register-port reset";
+      BOTH_RESETS: return "both resets";
+      default: return "core reset while busy";
+    endcase
+  endfunction
+
+  function automatic string access_name(input bit write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  task automatic stop_decisions(input int beat);
+    stop_word[FIRST] = packet_offset[FIRST][0] + beat;
+  endtask
+
+  task automatic park_decisions(input int beat);
+    int waited;
+    @(negedge clk);
+    stop_decisions(beat);
+    waited = 0;
+    while (source_word[FIRST] < stop_word[FIRST] && waited < 2 * N) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (source_word[FIRST] != stop_word[FIRST]) begin
+      fail($sformatf("first-pass stream did not stop at beat %0d", beat));
+    end
+    wait_cycles(SETTLE_CYCLES);
+    burst_beat = beat;
+  endtask
+
+  task automatic restart_decisions();
+    hold_all();
+    stop_decisions(FIRST_WINDOW * WINDOW_BEATS + 1);
+    core_reset();
+    release_all();
+    park_decisions(FIRST_WINDOW * WINDOW_BEATS + 1);
+  endtask
 
-  task automatic reg_reset_during_commit(input bit access_after, input logic [31:0] deadline);
+  // The group 0 twiddle needs no table read at frame beats that are multiples of 256 and from beat 3840 on,
+  // nor at the pi/4 entry, which windows 0 to 2 meet. A burst is therefore kept inside one of windows 3 to 14,
+  // after the free beat that opens it.
+  task automatic make_room(input int beats);
+    int start;
+    start = burst_beat;
+    if (start <= FIRST_WINDOW * WINDOW_BEATS) begin
+      start = FIRST_WINDOW * WINDOW_BEATS + 1;
+    end else if (start % WINDOW_BEATS == 0 || start % WINDOW_BEATS + beats > WINDOW_BEATS) begin
+      start = (start / WINDOW_BEATS + 1) * WINDOW_BEATS + 1;
+    end
+    if (start + beats > (LAST_WINDOW + 1) * WINDOW_BEATS) begin
+      restart_decisions();
+    end else if (start != burst_beat) begin
+      park_decisions(start);
+    end
+  endtask
+
+  // One commit of the high half of a twiddle word, raised with a burst of wait_beats beats. The reset lands
+  // just before reg_clk edge offset + 1 after the request edge, reg_rst_n is held for reset_cycles edges, and
+  // the first access after it is raised in the cycle in which reg_rst_n rises. Without a reset the trial gives
+  // the edges from the request to its acknowledge. Each trial rewrites its own words with their own values,
+  // so a word committed twice or with the wrong half shows in the tones.
+  task automatic commit_trial(input int wait_beats, input int offset, input int kind, input int reset_cycles,
+                              input int core_delay, input bit write_after, input logic [31:0] deadline,
+                              output int ack_edges, output bit met);
+    int word;
+    int next_word;
+    int epoch;
     logic [31:0] unused;
+    logic [31:0] value;
+    bit commit_completed;
     bit completed;
-    reg_write(ADDR_TWIDDLE_ADDR, COMMIT_WORD);
-    reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * COMMIT_WORD]);
+    bit busy_at_core_reset;
+    realtime stop_time;
+    realtime ack_time;
+    realtime open_time;
+    string what;
+
+    word = (2 * commit_trials) % 256;
+    next_word = (word + 1) % 256;
+    what = $sformatf("commit trial %0d (%s, burst %0d, offset %0d, %s after)", commit_trials,
+                     reset_kind_name(kind), wait_beats, offset, access_name(write_after));
+    commit_trials++;
+
+    make_room(wait_beats);
+    reg_write(ADDR_DEADLINE, deadline);
+    reg_write(ADDR_TWIDDLE_ADDR, word);
+    reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * word]);
+
+    ack_edges = 0;
+    met = 0;
+    stop_time = 0;
+    ack_time = 0;
+    open_time = 0;
+    value = 'x;
+    completed = 0;
+    busy_at_core_reset = 0;
+    epoch = restart_epoch;
     fork
-      reg_access(1, ADDR_TWIDDLE_DATA, twiddle[2 * COMMIT_WORD + 1], unused, completed);
+      reg_access(1, ADDR_TWIDDLE_DATA, twiddle[2 * word + 1], unused, commit_completed);
+
+      // burst
+      begin
+        @(posedge reg_clk);
+        @(negedge clk);
+        stop_decisions(burst_beat + wait_beats);
+        while (source_word[FIRST] < stop_word[FIRST] && restart_epoch == epoch) begin
+          @(negedge clk);
+        end
+        if (restart_epoch == epoch) begin
+          stop_time = $realtime;
+        end
+      end
+
+      // reset and the first access after it
       begin
         @(posedge reg_clk);
-        while (reg_req !== 1'b1) @(posedge reg_clk);
-        repeat (3) @(posedge reg_clk);
-        reg_reset_before_edge(access_after, deadline);
+        if (kind == NO_RESET) begin
+          do begin
+            @(posedge reg_clk);
+            #(DRIVE_NS);
+            ack_edges++;
+          end while (reg_ack !== 1'b1 && ack_edges < REG_TIMEOUT);
+          ack_time = $realtime;
+        end else begin
+          repeat (offset) @(posedge reg_clk);
+          #(2.0 * REG_HALF_NS - EDGE_LEAD_NS);
+          reg_rst_n = 1'b0;
+          if (kind == BOTH_RESETS) begin
+            rst_n = 1'b0;
+            met = source_word[FIRST] < stop_word[FIRST];
+          end
+          repeat (reset_cycles) @(posedge reg_clk);
+          #(DRIVE_NS);
+          reg_rst_n = 1'b1;
+
+          // The core reset may end no earlier than the register port's, so both are released together.
+          if (kind == BOTH_RESETS) begin
+            rst_n = 1'b1;
+            restart_epoch++;
+            stop_decisions(FIRST_WINDOW * WINDOW_BEATS + 1);
+          end
+          open_time = $realtime - DRIVE_NS + REG_CLOSE_EDGES * 2.0 * REG_HALF_NS;
+
+          fork
+            if (kind == PORT_RESET) begin
+              if (write_after) begin
+                reg_access(1, ADDR_TWIDDLE_DATA, twiddle[2 * next_word], unused, completed, 1);
+              end else begin
+                reg_access(0, ADDR_TWIDDLE_ADDR, 0, value, completed, 1);
+              end
+            end else if (write_after) begin
+              reg_access(1, ADDR_TWIDDLE_DATA, twiddle[0], unused, completed, 1);
+            end else begin
+              reg_access(0, ADDR_DEADLINE, 0, value, completed, 1);
+            end
+
+            // The core reset must come while the commit still holds the busy level high.
+            if (kind == CORE_RESET_WHILE_BUSY) begin
+              repeat (core_delay) @(posedge reg_clk);
+              assert_core_reset_before_edge();
+              busy_at_core_reset = source_word[FIRST] < stop_word[FIRST] && !completed;
+              finish_core_reset();
+              stop_decisions(FIRST_WINDOW * WINDOW_BEATS + 1);
+            end
+          join
+        end
       end
     join
-    wait_cycles(COMMIT_WAIT);
+
+    // outcome
+    case (kind)
+      NO_RESET: begin
+        if (!commit_completed) begin
+          fail($sformatf("%s: commit not acknowledged", what));
+        end else if (ack_time <= stop_time) begin
+          fail($sformatf("%s: commit acknowledged after %0d edges, before its burst ended, so it never waits",
+                         what, ack_edges));
+        end
+        reg_expect(ADDR_TWIDDLE_ADDR, '1, next_word, what);
+      end
+      PORT_RESET: begin
+        met = open_time < stop_time;
+        if (!completed) begin
+          fail($sformatf("%s: first access after the register-port reset not acknowledged", what));
+        end else if (write_after) begin
+          reg_expect(ADDR_TWIDDLE_ADDR, '1, next_word, {what, ": TWIDDLE_ADDR after the low half"});
+          reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * next_word + 1]);
+          reg_expect(ADDR_TWIDDLE_ADDR, '1, (word + 2) % 256, {what, ": TWIDDLE_ADDR after the high half"});
+        end else if (value !== next_word) begin
+          fail($sformatf("%s: first access after the register-port reset read TWIDDLE_ADDR %08h, expected %08h",
+                         what, value, next_word));
+        end
+        reg_expect(ADDR_DEADLINE, DEADLINE_MASK, deadline, {what, ": DEADLINE kept"});
+      end
+      default: begin
+        if (kind == CORE_RESET_WHILE_BUSY) begin
+          met = busy_at_core_reset;
+          if (!busy_at_core_reset) begin
+            fail($sformatf("%s: core reset came after the commit or the first access ended", what));
+          end
+        end
+        if (!completed) begin
+          fail($sformatf("%s: first access after the resets not acknowledged", what));
+        end else if (write_after) begin
+          reg_expect(ADDR_TWIDDLE_ADDR, '1, 0, {what, ": TWIDDLE_ADDR after the low half"});
+          reg_write(ADDR_TWIDDLE_DATA, twiddle[1]);
+          reg_expect(ADDR_TWIDDLE_ADDR, '1, 1, {what, ": TWIDDLE_ADDR after the high half"});
+        end else if ((value & DEADLINE_MASK) !== DEADLINE_RESET) begin
+          fail($sformatf("%s: first access after the resets read DEADLINE %08h, expected %08h", what, value,
+                         DEADLINE_RESET));
+        end else begin
+          reg_expect(ADDR_TWIDDLE_ADDR, '1, 0, {what, ": TWIDDLE_ADDR after the core reset"});
+        end
+        reg_expect(ADDR_DEADLINE, DEADLINE_MASK, DEADLINE_RESET, {what, ": DEADLINE after the core reset"});
+      end
+    endcase
+
+    if (kind == NO_RESET || kind == PORT_RESET) begin
+      park_decisions(burst_beat + wait_beats);
+    end else begin
+      park_decisions(FIRST_WINDOW * WINDOW_BEATS + 1);
+    end
+  endtask
+
+  // Bursts of 32 to 240 beats, the last close to the longest wait that one window allows.
+  localparam int SWEEP_BURSTS = 4;
+  localparam int SWEEP_BURST_BEATS [SWEEP_BURSTS] = '{32, 96, 160, 240};
+
+  task automatic run_commit_sweep(input logic [31:0] deadline);
+    int ack_edges;
+    int unused;
+    int met_count;
+    bit met;
+    commit_trials = 0;
+    restart_decisions();
+
+    // register-port reset at each edge of the wait, at the minimum length
+    foreach (SWEEP_BURST_BEATS[burst]) begin
+      int beats;
+      beats = SWEEP_BURST_BEATS[burst];
+      commit_trial(beats, 0, NO_RESET, 0, 0, 0, deadline, ack_edges, met);
+      met_count = 0;
+      for (int offset = 0; offset <= ack_edges + 1; offset++) begin
+        commit_trial(beats, offset, PORT_RESET, REG_RESET_CYCLES, 0, offset % 2, deadline, unused, met);
+        met_count += met;
+      end
+      $display("burst of %0d beats: commit acknowledged after %0d edges, resets at 0 to %0d, %0d met it waiting",
+               beats, ack_edges, ack_edges + 1, met_count);
+      if (met_count == 0 && ack_edges > REG_RESET_CYCLES + REG_CLOSE_EDGES + COMMIT_MARGIN_EDGES) begin
+        fail($sformatf("no register-port reset met a commit waiting on a burst of %0d beats", beats));
+      end
+    end
+
+    // both resets during the wait
+    met_count = 0;
+    for (int offset = 0; offset < 60; offset += 12) begin
+      commit_trial(240, offset, BOTH_RESETS, REG_RESET_CYCLES, 0, offset % 24 != 0, deadline, unused, met);
+      met_count += met;
+    end
+    if (met_count == 0) begin
+      fail("no pair of resets met a waiting commit");
+    end
+
+    // core reset while the busy level is high
+    for (int delay = 0; delay < 32; delay += 8) begin
+      commit_trial(240, 1, CORE_RESET_WHILE_BUSY, REG_RESET_CYCLES, delay, delay % 16 != 0, deadline, unused, met);
+    end
+
+    // random state
+    met_count = 0;
+    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
+      int kind;
+      int beats;
+      int offset;
+      int reset_cycles;
+      logic [31:0] contents;
+      kind = next_random(SEQUENCE_RANDOM) % 6;
+      kind = kind < 4 ? PORT_RESET : kind == 4 ? BOTH_RESETS : CORE_RESET_WHILE_BUSY;
+      beats = kind == CORE_RESET_WHILE_BUSY ? 200 + next_random(SEQUENCE_RANDOM) % 41
+                                            : 32 + next_random(SEQUENCE_RANDOM) % 209;
+      offset = kind == CORE_RESET_WHILE_BUSY ? next_random(SEQUENCE_RANDOM) % 4
+                                             : next_random(SEQUENCE_RANDOM) % (beats / 4 + 8);
+      reset_cycles = REG_RESET_CYCLES + next_random(SEQUENCE_RANDOM) % (2 * REG_RESET_CYCLES + 1);
+      contents = next_random(SEQUENCE_RANDOM) & DEADLINE_MASK;
+      wait_cycles(next_random(SEQUENCE_RANDOM) % 8);
+      commit_trial(beats, offset, kind, reset_cycles, next_random(SEQUENCE_RANDOM) % 8,
+                   next_random(SEQUENCE_RANDOM) % 2, contents, unused, met);
+      met_count += met;
+    end
+    $display("%0d commit trials, %0d random, %0d of those met a waiting commit", commit_trials, RANDOM_TRIALS,
+             met_count);
+
+    stop_word[FIRST] = MAX_BEATS;
+    check_pass(symbols * 40000);
   endtask
 
   // The open edge of the register port (interface specification, "Register-port reset alone"). After a reset,
@@ -1507,7 +1801,7 @@
     end
   endtask
 
-  // register-port reset at every cycle of an access
+  // register-port reset at every cycle of an access, then at every edge of a waiting commit
   task automatic run_reset_reg();
     logic [31:0] deadline;
     logic [31:0] value;
@@ -1516,7 +1810,6 @@
     reg_write(ADDR_DEADLINE, deadline);
     release_all();
     wait_cycles(200);
-    reg_reset_during_commit(commit_access_after, deadline);
     for (int offset = 0; offset < 16; offset++) begin
       fork
         reg_access(offset % 2, ADDR_DEADLINE, deadline, value, completed);
@@ -1536,6 +1829,7 @@
       fail("register-port resets did not land in mid-traffic");
     end
     check_pass(symbols * 40000);
+    run_commit_sweep(deadline);
   endtask
 
   // both resets from random contents
@@ -1830,7 +2124,7 @@
       "errors": case_name = "errors";
       "deadline": case_name = "deadline";
       "backpressure": case_name = "long_only";
-      "reset_reg", "reset_reg_commit", "reset_both", "gate_freeze", "regs": case_name = "first";
+      "reset_reg", "reset_both", "gate_freeze", "regs": case_name = "first";
       default: begin
         case_name = "first";
         fail($sformatf("unknown test %s", test));
@@ -1848,7 +2142,8 @@
     watchdog_cycles = 100000 + symbols * (test == "live" ? 40000 : 30000)
                       + (test inside {"reset_core", "gate_freeze", "order", "reset_both", "backpressure"}
                          ? symbols * 40000 + 80000 : 0)
-                      + (test == "deadline" ? 200000 : 0);
+                      + (test == "deadline" ? 200000 : 0)
+                      + (test == "reset_reg" ? 400000 : 0);
     if (errors != 0) begin
       $display("BENCH FAIL");
       $finish;
@@ -1903,10 +2198,6 @@
         end
         "reset_core": run_reset_core();
         "reset_reg": run_reset_reg();
-        "reset_reg_commit": begin
-          commit_access_after = 1;
-          run_reset_reg();
-        end
         "reset_both": run_reset_both();
         "backpressure": run_backpressure();
         "gate_freeze": run_gate_freeze();
diff -ruN a/tb/misses.txt b/tb/misses.txt
--- a/tb/misses.txt
+++ b/tb/misses.txt
@@ -1,4 +1,3 @@
 # Known misses of the design: run plusargs | a line that the failing run prints
 # reset_reg_commit is a miss of the frozen build (isic) and the kit-updated build (isic_eco), and stays one there.
 # Release 1.1 (isic_reset_eco) fixes it with the register port's busy level, and its patched copy drops this line.
-+test=reset_reg_commit | first access after register-port reset: DEADLINE 00000000, expected 00005a5a
