Release-order cases of the reset_both run, on release 1.1's bench as patched by eco/reset_reg_tests.patch.

--- a/tb/isic_tb.sv
+++ b/tb/isic_tb.sv
@@ -1832,6 +1832,328 @@
     run_commit_sweep(deadline);
   endtask
 
+  // Both resets asserted together while the register side holds a write, then released in either order. reg_rst_n
+  // is held for its minimum and rst_n for ORDER_FIRST_EDGES clk edges or more, one edge more in each trial, so the
+  // sweep starts with rst_n released more than ORDER_CORE_FIRST_NS first (both at their minimum lengths) and ends
+  // with the first trial in which reg_rst_n is released more than ORDER_REG_FIRST_NS first. The register side clears
+  // a held request at the fifth reg_clk edge after reg_rst_n falls; the trials in which the core side opens before
+  // that edge are the ones in which a core without the hold takes the held write, and the one in which it opens
+  // within a clk period before it is the case in which the held address and data are in transit.
+  localparam int ORDER_FIRST_EDGES = CORE_RESET_CYCLES;
+  localparam int ORDER_LAST_EDGES = 64;
+  localparam real ORDER_CORE_FIRST_NS = 25.0;
+  localparam real ORDER_REG_FIRST_NS = 10.0;
+  localparam int ORDER_CLEAR_EDGE = 5;
+  localparam int ORDER_OPEN_EDGES = 16;
+  localparam int ORDER_WAIT_CYCLES = 6000;
+
+  // In every trial of a sweep the reg_clk edge that both resets just precede meets clk at one phase, drawn from
+  // ORDER_AIM_LOW to ORDER_AIM_LOW + ORDER_AIM_SPAN and hit within ORDER_AIM, so the offset moves in whole clk
+  // periods and the core's open edge moves against the clearing edge by one period from trial to trial.
+  localparam real ORDER_AIM_LOW = 0.15;
+  localparam real ORDER_AIM_SPAN = 0.7;
+  localparam real ORDER_AIM = 0.01;
+
+  int order_open_state;
+  realtime order_open_time;
+
+  // The first rising edge of clk at which a stream takes a beat again, from the tready levels just before it
+  task automatic watch_core_open();
+    order_open_state = 0;
+    repeat (ORDER_OPEN_EDGES) begin
+      @(negedge clk);
+      if (s_smp_tready === 1'b1 || s_tap_tready === 1'b1 || s_dec_first_tready === 1'b1
+          || s_dec_final_tready === 1'b1) begin
+        @(posedge clk);
+        order_open_time = $realtime;
+        order_open_state = 1;
+        return;
+      end
+    end
+    order_open_state = 2;
+  endtask
+
+  // A register access raised now, with the reg_clk edges until its acknowledge is seen
+  task automatic counted_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                output int edges, output logic [31:0] value);
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    edges = 0;
+    do begin
+      @(posedge reg_clk);
+      #(DRIVE_NS);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < REG_TIMEOUT);
+    value = reg_rdata;
+    reg_req = 1'b0;
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no reg_ack for address %02h", address));
+    end
+    repeat (REG_TIMEOUT) begin
+      if (reg_ack === 1'b0) break;
+      @(posedge reg_clk);
+      #(DRIVE_NS);
+    end
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("reg_ack stuck high for address %02h", address));
+    end
+  endtask
+
+  // written values that differ from the reset value, and what a read returns after them
+  function automatic logic [31:0] unlike_reset(input logic [7:0] address, input logic [31:0] random);
+    case (address)
+      ADDR_CONTROL: return random & ~CONTROL_RESET;
+      ADDR_DEADLINE: return (random & DEADLINE_MASK) == DEADLINE_RESET ? random ^ 32'h1 : random;
+      default: return random[7:0] == 8'h00 ? random | 32'h1 : random;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] read_back(input logic [7:0] address, input logic [31:0] data);
+    case (address)
+      ADDR_CONTROL: return data & CONTROL_RESET;
+      ADDR_DEADLINE: return data & DEADLINE_MASK;
+      default: return data & 32'hFF;
+    endcase
+  endfunction
+
+  function automatic logic [7:0] writable_register(input int index);
+    case (index % 3)
+      0: return ADDR_CONTROL;
+      1: return ADDR_DEADLINE;
+      default: return ADDR_TWIDDLE_ADDR;
+    endcase
+  endfunction
+
+  task automatic release_order_trial(input int core_edges, input real aim, input realtime clk_edge,
+                                     input realtime clk_period, input realtime reg_period, output real offset,
+                                     output real open_after_clear);
+    logic [7:0] held_address;
+    logic [31:0] held_data;
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] reference_value;
+    logic [31:0] expected [7];
+    bit write_after;
+    bit held_completed;
+    bit found;
+    int lead;
+    int pick;
+    int edges;
+    int idle_edges;
+    int extra;
+    real handled_phase;
+    realtime clear_time;
+    realtime reg_release_time;
+    realtime core_release_time;
+    realtime request_edge;
+    realtime handled_edge;
+    string first;
+    string what;
+
+    // random contents in mid-traffic, with correction kept on so that the tones stay those of the model
+    release_all();
+    reg_write(ADDR_CONTROL, next_random(SEQUENCE_RANDOM) | CONTROL_RESET);
+    reg_write(ADDR_DEADLINE, next_random(SEQUENCE_RANDOM) | DEADLINE_RESET);
+    reg_write(ADDR_TWIDDLE_ADDR, next_random(SEQUENCE_RANDOM));
+    wait_cycles(next_random(SEQUENCE_RANDOM) % ORDER_WAIT_CYCLES);
+
+    // the held write, and the access after the resets to another register
+    pick = next_random(SEQUENCE_RANDOM) % 3;
+    held_address = writable_register(pick);
+    held_data = unlike_reset(held_address, next_random(SEQUENCE_RANDOM));
+    write_after = next_random(SEQUENCE_RANDOM) % 2;
+    if (write_after) begin
+      address = writable_register(pick + 1 + next_random(SEQUENCE_RANDOM) % 2);
+      data = unlike_reset(address, next_random(SEQUENCE_RANDOM));
+    end else begin
+      address = held_address;
+      data = 0;
+    end
+    expected[ADDR_CAPABILITY >> 2] = macs;
+    expected[ADDR_CONTROL >> 2] = CONTROL_RESET;
+    expected[ADDR_FLAGS >> 2] = 0;
+    expected[ADDR_TWIDDLE_ADDR >> 2] = 0;
+    expected[ADDR_TWIDDLE_DATA >> 2] = 0;
+    expected[ADDR_DEADLINE >> 2] = DEADLINE_RESET;
+    expected[ADDR_TONE_SYMBOLS >> 2] = 0;
+
+    // The write goes up one or two edges before the edge that both resets just precede. With one, the register
+    // side takes it after the core has closed; with two, the core also performs it just before its reset.
+    lead = 1 + next_random(SEQUENCE_RANDOM) % 2;
+    edge_at_phase(aim, ORDER_AIM, lead * reg_period, clk_edge, clk_period, found);
+    if (!found) begin
+      fail($sformatf("no reg_clk edge within %0d edges meets clk at phase %.3f", OPEN_EDGE_SEARCH_EDGES, aim));
+      return;
+    end
+    clear_time = 0;
+    reg_release_time = 0;
+    core_release_time = 0;
+    fork
+      begin
+        #(DRIVE_NS);
+        reg_access(1, held_address, held_data, value, held_completed, 1);
+      end
+      begin
+        repeat (lead - 1) @(posedge reg_clk);
+        #(reg_period - EDGE_LEAD_NS);
+        rst_n = 1'b0;
+        reg_rst_n = 1'b0;
+        fork
+          begin
+            for (int edge_index = 1; edge_index <= REG_RESET_CYCLES; edge_index++) begin
+              @(posedge reg_clk);
+              if (edge_index == ORDER_CLEAR_EDGE) begin
+                clear_time = $realtime;
+              end
+            end
+            #(DRIVE_NS);
+            reg_rst_n = 1'b1;
+            reg_release_time = $realtime;
+          end
+          begin
+            repeat (core_edges) @(posedge clk);
+            #(DRIVE_NS);
+            rst_n = 1'b1;
+            restart_epoch++;
+            hold_all();
+            core_release_time = $realtime;
+            fork
+              watch_core_open();
+            join_none
+          end
+        join
+      end
+    join
+    offset = reg_release_time - core_release_time;
+    if (offset > 0.0) begin
+      first = $sformatf("rst_n first by %.3f ns", offset);
+    end else begin
+      first = $sformatf("reg_rst_n first by %.3f ns", -offset);
+    end
+    what = $sformatf("release order, rst_n low for %0d clk edges, %s, write %02h=%08h held", core_edges, first,
+                     held_address, held_data);
+    if (held_completed) begin
+      fail($sformatf("%s: the held write was acknowledged before the resets", what));
+    end
+
+    // the access in the first reg_clk cycle after the later release
+    if (core_release_time > reg_release_time) begin
+      @(posedge reg_clk);
+      request_edge = $realtime;
+      #(DRIVE_NS);
+    end else begin
+      request_edge = reg_release_time - DRIVE_NS;
+    end
+    counted_access(write_after, address, data, edges, value);
+    if (write_after) begin
+      expected[address >> 2] = read_back(address, data);
+    end else if (value !== expected[address >> 2]) begin
+      fail($sformatf("%s: first read after the resets: register %02h reads %08h, expected %08h", what, address,
+                     value, expected[address >> 2]));
+    end
+
+    // Up to the fourth reg_clk edge at which reg_rst_n is high the request is handled as one raised with the third,
+    // so it is acknowledged at the edge of the same access raised from idle at that edge's clk phase.
+    handled_edge = request_edge;
+    extra = 0;
+    if (request_edge < reg_release_time - DRIVE_NS + (OPEN_EDGE_HANDLED - 0.5) * reg_period) begin
+      handled_edge = reg_release_time - DRIVE_NS + OPEN_EDGE_HANDLED * reg_period;
+      extra = $rtoi((handled_edge - request_edge) / reg_period + 0.5);
+    end
+    handled_phase = clk_phase(handled_edge, clk_edge, clk_period);
+    edge_at_phase(handled_phase, OPEN_EDGE_PHASE_TOLERANCE, 0.0, clk_edge, clk_period, found);
+    if (!found) begin
+      fail($sformatf("%s: no reg_clk edge within %0d edges has the clk phase %.4f", what, OPEN_EDGE_SEARCH_EDGES,
+                     handled_phase));
+    end else begin
+      #(DRIVE_NS);
+      counted_access(write_after, address, data, idle_edges, reference_value);
+      if (edges != idle_edges + extra) begin
+        fail($sformatf("%s: first %s after the resets acknowledged after %0d edges, expected %0d", what,
+                       access_name(write_after), edges, idle_edges + extra));
+      end
+      if (!write_after && reference_value !== value) begin
+        fail($sformatf("%s: read from idle returns %08h, the first read %08h", what, reference_value, value));
+      end
+    end
+
+    // every register
+    for (int word = 0; word < 7; word++) begin
+      reg_expect(8'(4 * word), '1, expected[word], what);
+    end
+
+    wait (order_open_state != 0);
+    if (order_open_state != 1 || clear_time == 0) begin
+      fail($sformatf("%s: no stream opened within %0d clk edges of the core release", what, ORDER_OPEN_EDGES));
+      open_after_clear = 0.0;
+    end else begin
+      open_after_clear = (order_open_time - clear_time) / clk_period;
+    end
+    $display("%s, %s %02h in the first cycle after the later release: %0d edges, %0d from idle at clk phase %.4f %s",
+             what, access_name(write_after), address, edges, idle_edges, handled_phase,
+             $sformatf("plus %0d, core open %.2f clk periods from the clearing edge", extra, open_after_clear));
+  endtask
+
+  task automatic run_release_order();
+    realtime clk_edge;
+    realtime clk_period;
+    realtime reg_edge;
+    realtime reg_period;
+    real aim;
+    real offset;
+    real first_offset;
+    real open_after_clear;
+    int trials;
+    int before_clear;
+    int in_transit;
+    @(posedge clk);
+    clk_edge = $realtime;
+    @(posedge clk);
+    clk_period = $realtime - clk_edge;
+    @(posedge reg_clk);
+    reg_edge = $realtime;
+    @(posedge reg_clk);
+    reg_period = $realtime - reg_edge;
+    aim = ORDER_AIM_LOW + ORDER_AIM_SPAN * real'(next_random(SEQUENCE_RANDOM) % 1000) / 1000.0;
+    trials = 0;
+    before_clear = 0;
+    in_transit = 0;
+    first_offset = 0.0;
+    offset = 0.0;
+    for (int core_edges = ORDER_FIRST_EDGES; core_edges <= ORDER_LAST_EDGES; core_edges++) begin
+      release_order_trial(core_edges, aim, clk_edge, clk_period, reg_period, offset, open_after_clear);
+      if (trials == 0) begin
+        first_offset = offset;
+      end
+      trials++;
+      if (open_after_clear <= 0.0) begin
+        before_clear++;
+      end
+      if (open_after_clear > -1.0 && open_after_clear <= 0.0) begin
+        in_transit++;
+      end
+      if (offset < -ORDER_REG_FIRST_NS) begin
+        break;
+      end
+    end
+    $display("release order: %0d trials at clk phase %.3f from rst_n first by %.3f ns to reg_rst_n first by %.3f ns, %s",
+             trials, aim, first_offset, -offset,
+             $sformatf("%0d with the core open before the clearing edge, %0d within a period", before_clear,
+                       in_transit));
+    if (first_offset <= ORDER_CORE_FIRST_NS) begin
+      fail($sformatf("release order: rst_n released first by only %.3f ns at the minimum lengths", first_offset));
+    end
+    if (offset >= -ORDER_REG_FIRST_NS) begin
+      fail($sformatf("release order: reg_rst_n released first by only %.3f ns after %0d trials", -offset, trials));
+    end
+    if (in_transit == 0) begin
+      fail("release order: no trial opened the core within a clk period before the clearing edge");
+    end
+  endtask
+
   // both resets from random contents
   task automatic run_reset_both();
     for (int round = 0; round < 2; round++) begin
@@ -1861,6 +2183,10 @@
       first_access_after_core_reset();
       check_reset_values("after both resets");
     end
+    run_release_order();
+    reg_write(ADDR_CONTROL, CONTROL_RESET);
+    reg_write(ADDR_DEADLINE, DEADLINE_RESET);
+    program_case_registers();
     release_all();
     check_pass(symbols * 40000);
   endtask
@@ -2143,7 +2469,8 @@
                       + (test inside {"reset_core", "gate_freeze", "order", "reset_both", "backpressure"}
                          ? symbols * 40000 + 80000 : 0)
                       + (test == "deadline" ? 200000 : 0)
-                      + (test == "reset_reg" ? 400000 : 0);
+                      + (test == "reset_reg" ? 400000 : 0)
+                      + (test == "reset_both" ? 400000 : 0);
     if (errors != 0) begin
       $display("BENCH FAIL");
       $finish;
