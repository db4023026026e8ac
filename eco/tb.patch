diff -ruN a/tb/mdc_tb.sv b/tb/mdc_tb.sv
--- a/tb/mdc_tb.sv
+++ b/tb/mdc_tb.sv
@@ -370,7 +370,7 @@
   endtask
 
   task automatic check_all_registers();
-    for (int address = 0; address <= int'(REG_DOUBLE_FREE); address++)
+    for (int address = 0; address <= int'(REG_PEAK_OCCUPANCY); address++)
       reg_check(8'(address));
   endtask
 
@@ -458,6 +458,7 @@
   endtask
 
   `include "mdc_tb_tests.svh"
+  `include "mdc_tb_peak.svh"
 
   // Run each test of a comma-separated list in turn
   task automatic run_tests();
diff -ruN a/tb/mdc_tb_model.sv b/tb/mdc_tb_model.sv
--- a/tb/mdc_tb_model.sv
+++ b/tb/mdc_tb_model.sv
@@ -138,6 +138,14 @@
     int          watch_occupancy_max;
     logic [31:0] watch_status[$];
 
+    // PEAK_OCCUPANCY as bounds: the highest OCC since the latest and since the earliest cycle
+    // in which its last restart can have taken effect
+    int peak_floor = 0;
+    int peak_ceiling = 0;
+    int peak_write_ceiling = 0;
+    bit peak_write_open = 1'b0;
+    int watch_peak_floor = 0;
+
     // results for the bench
     bit      handle_given = 1'b0;
     handle_t given_handle;
@@ -324,6 +332,7 @@
         ready_reason = "core in reset";
         if (watch_open)
           watch_reset = 1'b1;
+        clear_peak();
         return;
       end
       in_reset = 1'b0;
@@ -349,10 +358,37 @@
       track_stall(s);
       record_dequeue(s);
       occupancy_history[cycle & 7] = occupancy;
+      track_peak();
       predict_ready();
       update_watch();
     endfunction
 
+    // PEAK_OCCUPANCY is 0 in reset and follows OCC from the end of the reset
+    function void clear_peak();
+      peak_floor = 0;
+      peak_ceiling = 0;
+      peak_write_ceiling = 0;
+    endfunction
+
+    // The clear edge is not known to the cycle, so cycles of a store clear raise only the
+    // ceiling. The model's OCC there is the value before the clear edge, which bounds OCC.
+    function void track_peak();
+      if (occupancy > peak_ceiling)
+        peak_ceiling = occupancy;
+      if (occupancy > peak_write_ceiling)
+        peak_write_ceiling = occupancy;
+      if (!clear_open && occupancy > peak_floor)
+        peak_floor = occupancy;
+    endfunction
+
+    // Floor after a write that may have taken effect as late as the previous cycle
+    function void restart_peak_floor();
+      int previous = occupancy_history[(cycle - 1) & 7];
+      peak_floor = 0;
+      if (!clear_open)
+        peak_floor = (previous > occupancy) ? previous : occupancy;
+    endfunction
+
     function void check_quiet(input core_sample_t s);
       if (!checking)
         return;
@@ -875,6 +911,7 @@
         watch_low[c] = count_low[c];
       watch_occupancy_min = occupancy;
       watch_occupancy_max = occupancy;
+      watch_peak_floor = peak_floor;
       for (int i = 0; i < 8; i++) begin
         if (occupancy_history[i] < watch_occupancy_min)
           watch_occupancy_min = occupancy_history[i];
@@ -885,12 +922,12 @@
     endfunction
 
     function bit known_address(input logic [7:0] address);
-      return address <= REG_DOUBLE_FREE;
+      return address <= REG_PEAK_OCCUPANCY;
     endfunction
 
     function bit writable(input logic [7:0] address);
       return address inside {REG_THRESHOLD, REG_BANK_DISABLE, REG_CONTROL, REG_STALL_THRESHOLD,
-                             REG_STALL_BANKS, REG_BAD_HANDLE, REG_DOUBLE_FREE};
+                             REG_STALL_BANKS, REG_BAD_HANDLE, REG_DOUBLE_FREE, REG_PEAK_OCCUPANCY};
     endfunction
 
     // Answer status against the rules, true when the value is to be judged
@@ -948,6 +985,11 @@
               int'(value[11:0]) > watch_occupancy_max)
             fail($sformatf("[core %0d] OCCUPANCY reads %0d, expected %0d to %0d", cycle, value,
                            watch_occupancy_min, watch_occupancy_max));
+        REG_PEAK_OCCUPANCY:
+          if (value[31:12] !== '0 || int'(value[11:0]) < watch_peak_floor ||
+              int'(value[11:0]) > peak_ceiling)
+            fail($sformatf("[core %0d] PEAK_OCCUPANCY reads %h, expected %0d to %0d", cycle, value,
+                           watch_peak_floor, peak_ceiling));
         default: begin
           int c = int'(address) - int'(REG_STALL_THRESHOLD);
           if (longint'(value) < watch_low[c] || longint'(value) > count_high[c])
@@ -985,6 +1027,11 @@
           count_tracking[c] = 1'b1;
           count_since[c] = 0;
         end
+        REG_PEAK_OCCUPANCY:
+          if (!peak_write_open) begin
+            peak_write_open = 1'b1;
+            peak_write_ceiling = occupancy;
+          end
         default: ;
       endcase
     endfunction
@@ -1005,8 +1052,11 @@
       string what = $sformatf("write of %s", register_name(address));
       bit done;
       watch_open = 1'b0;
-      if (lost)
+      if (lost) begin
+        if (address == REG_PEAK_OCCUPANCY)
+          restart_peak_floor();
         return;
+      end
       done = judge_status(what, status, writable(address));
       // A done answer across a reset that began in the window comes from an access made
       // before that reset, which the reset undid. One that began before the window is done.
@@ -1047,6 +1097,13 @@
           end
           count_tracking[c] = 1'b0;
         end
+        REG_PEAK_OCCUPANCY: begin
+          if (done) begin
+            peak_ceiling = peak_write_ceiling;
+            restart_peak_floor();
+          end
+          peak_write_open = 1'b0;
+        end
         default: ;
       endcase
     endfunction
diff -ruN a/tb/mdc_tb_peak.svh b/tb/mdc_tb_peak.svh
--- a/tb/mdc_tb_peak.svh
+++ b/tb/mdc_tb_peak.svh
@@ -0,0 +1,552 @@
+// Peak occupancy tests
+
+  // OCC of each core cycle, by the model's cycle number
+  int occupancy_at[int];
+  bit tracing = 1'b0;
+
+  always @(posedge core_clk)
+    if (tracing)
+      occupancy_at[model.cycle] = model.occupied();
+
+  task automatic start_trace();
+    occupancy_at.delete();
+    tracing = 1'b1;
+  endtask
+
+  // Read PEAK_OCCUPANCY, judged by the model, and compare it with a value known here
+  task automatic peak_expect(input int expected, input string what);
+    logic [31:0] value;
+    reg_read(REG_PEAK_OCCUPANCY, value);
+    $display("[core %0d] PEAK_OCCUPANCY %0d after %s, OCC %0d", model.cycle, value, what,
+             model.occupied());
+    if (value !== 32'(expected))
+      fail($sformatf("[core %0d] PEAK_OCCUPANCY reads %0d after %s, expected %0d", model.cycle,
+                     value, what, expected));
+  endtask
+
+  // Fail if a core reset left the peak of before it
+  task automatic peak_below(input int high, input string what);
+    logic [31:0] value;
+    reg_read(REG_PEAK_OCCUPANCY, value);
+    $display("[core %0d] PEAK_OCCUPANCY %0d after %s, %0d before it", model.cycle, value, what, high);
+    if (int'(value) >= high)
+      fail($sformatf("[core %0d] PEAK_OCCUPANCY reads %0d after %s, %0d before it", model.cycle,
+                     value, what, high));
+  endtask
+
+  // Restart with a random data word, which the register ignores
+  task automatic peak_restart();
+    reg_write(REG_PEAK_OCCUPANCY, random.next32());
+  endtask
+
+  // Wait until every queued vector is offered and every accepted one is placed
+  task automatic wait_stored();
+    while (ingress.queued > 0)
+      @(negedge core_clk);
+    wait_quiet();
+    core_cycles(2);
+  endtask
+
+  // Offer vectors back to back
+  task automatic store_vectors(input int count, input vector_shape_t shape);
+    ingress.shape = shape;
+    ingress.queued = count;
+    wait_stored();
+  endtask
+
+  // Return the last copies of held handles, picked at random
+  task automatic return_handles(input int count);
+    handle_t handle;
+    for (int i = 0; i < count && qm.size() > 0; i++) begin
+      void'(qm.withdraw(random.below(qm.size()), handle));
+      inject(handle, 1'b1);
+    end
+    wait_quiet();
+    core_cycles(2);
+  endtask
+
+  function automatic int held_three();
+    foreach (qm.pool[i])
+      if (handle_count(qm.pool[i].handle) == 3)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int traced_highest(input int first, input int last);
+    int highest = 0;
+    for (int c = first; c <= last; c++)
+      if (occupancy_at.exists(c) && occupancy_at[c] > highest)
+        highest = occupancy_at[c];
+    return highest;
+  endfunction
+
+  // Fail unless OCC changed in every cycle from first to last
+  function automatic void check_changing(input int first, input int last, input string what);
+    for (int c = first; c <= last; c++)
+      if (!occupancy_at.exists(c) || !occupancy_at.exists(c - 1) ||
+          occupancy_at[c] == occupancy_at[c - 1]) begin
+        fail($sformatf("[core %0d] stimulus: OCC did not change in cycle %0d during %s", model.cycle,
+                       c, what));
+        return;
+      end
+  endfunction
+
+  // Raise OCC by three chunks for one cycle. A three-chunk vector is accepted in cycle a and
+  // counts from a + 5, and a held three-chunk handle returned in a + 3 stops counting in a + 6.
+  task automatic one_cycle_rise(output int top);
+    handle_t handle;
+    int index = held_three();
+    int accepted = model.accepted_total;
+    int first;
+    int cycles_at_top = 0;
+    top = 0;
+    if (index < 0) begin
+      fail("no three-chunk handle held for a one-cycle rise");
+      return;
+    end
+    void'(qm.withdraw(index, handle));
+    @(negedge core_clk);
+    start_trace();
+    first = model.cycle;
+    ingress.shape = SHAPE_THREE;
+    ingress.queued = 1;
+    core_cycles(3);
+    inject(handle, 1'b1);
+    wait_quiet();
+    core_cycles(2);
+    tracing = 1'b0;
+    top = traced_highest(first, model.cycle);
+    foreach (occupancy_at[c])
+      if (occupancy_at[c] == top)
+        cycles_at_top++;
+    if (model.accepted_total != accepted + 1 || cycles_at_top != 1)
+      fail($sformatf("[core %0d] stimulus: OCC %0d held for %0d cycles, expected one", model.cycle, top,
+                     cycles_at_top));
+    $display("[core %0d] OCC %0d for one cycle, then %0d", model.cycle, top, model.occupied());
+  endtask
+
+  // The core cycle of a ring access is not seen at the ports. The model therefore bounds each
+  // read by the highest OCC over the cycles that the access covers for certain and over those
+  // it can cover, from its data word to its answer. Exact values below rest on OCC holding
+  // still over those windows, or on every possible cycle giving the same value.
+
+  // Write while OCC falls in every cycle of the access. The value is OCC of the cycle before
+  // the write, so it must be one of the values seen in the window.
+  task automatic write_while_falling();
+    handle_t handle;
+    logic [31:0] value;
+    int first;
+    int last;
+    bit seen = 1'b0;
+    while (qm.size() > 0) begin
+      void'(qm.withdraw(0, handle));
+      inject(handle, 1'b1);
+    end
+    @(negedge core_clk);
+    start_trace();
+    core_cycles(6);
+    first = model.cycle;
+    peak_restart();
+    last = model.cycle;
+    wait_quiet();
+    core_cycles(2);
+    tracing = 1'b0;
+    check_changing(first, last, "a write with OCC falling");
+    reg_read(REG_PEAK_OCCUPANCY, value);
+    for (int c = first; c <= last; c++)
+      if (occupancy_at[c] == int'(value))
+        seen = 1'b1;
+    $display("[core %0d] PEAK_OCCUPANCY %0d after a write with OCC falling from %0d to %0d",
+             model.cycle, value, occupancy_at[first], occupancy_at[last]);
+    if (!seen)
+      fail($sformatf("[core %0d] PEAK_OCCUPANCY %0d is no OCC of the write's cycles %0d to %0d",
+                     model.cycle, value, first, last));
+  endtask
+
+  // Write while OCC rises in every cycle of the access; the rise goes on after it, so the
+  // value is the final OCC.
+  task automatic write_while_rising();
+    int first;
+    int last;
+    @(negedge core_clk);
+    start_trace();
+    ingress.shape = SHAPE_MIXED;
+    ingress.queued = 70;
+    core_cycles(7);
+    first = model.cycle;
+    peak_restart();
+    last = model.cycle;
+    wait_stored();
+    tracing = 1'b0;
+    check_changing(first, last, "a write with OCC rising");
+    peak_expect(model.occupied(), "a write with OCC rising");
+  endtask
+
+  // Write while OCC steps down and back up in alternate cycles: a held three-chunk handle
+  // stops counting in one cycle and a new three-chunk vector counts from the next. Every
+  // cycle of the access is a change, and the value is the upper step.
+  task automatic write_while_alternating(input int pairs);
+    handle_t handle;
+    int level = model.occupied();
+    int first;
+    int last;
+    if (qm.size() < pairs) begin
+      fail("too few handles held for alternating steps");
+      return;
+    end
+    @(negedge core_clk);
+    start_trace();
+    ingress.shape = SHAPE_THREE;
+    fork
+      for (int i = 0; i < pairs; i++) begin
+        int index = held_three();
+        if (index < 0)
+          break;
+        void'(qm.withdraw(index, handle));
+        ingress.queued = 1;
+        core_cycles(1);
+        inject(handle, 1'b1);
+        core_cycles(1);
+      end
+      begin
+        core_cycles(12);
+        first = model.cycle;
+        peak_restart();
+        last = model.cycle;
+      end
+    join
+    wait_quiet();
+    core_cycles(2);
+    tracing = 1'b0;
+    check_changing(first, last, "a write with OCC alternating");
+    peak_expect(level, "a write with OCC alternating");
+  endtask
+
+  // Write with OCC still over its whole access, which starts in the cycle after a fall. Every
+  // cycle in which the write can take effect gives the same value, so the bounds close on it
+  // and a restart from a value of before the access fails.
+  task automatic write_while_still(input int count);
+    handle_t handle;
+    int level;
+    int first;
+    int last;
+    if (qm.size() < count) begin
+      fail("too few handles held for a fall before a write");
+      return;
+    end
+    @(negedge core_clk);
+    start_trace();
+    for (int i = 0; i < count; i++) begin
+      void'(qm.withdraw(qm.size() - 1, handle));
+      inject(handle, 1'b1);
+    end
+    while (!model.settled() || injections.size() > 0)
+      @(negedge core_clk);
+    first = model.cycle;
+    level = model.occupied();
+    peak_restart();
+    last = model.cycle;
+    tracing = 1'b0;
+    for (int c = first; c <= last; c++)
+      if (occupancy_at.exists(c) && occupancy_at[c] != level)
+        fail($sformatf("[core %0d] stimulus: OCC %0d in cycle %0d of a write with OCC still at %0d",
+                       model.cycle, occupancy_at[c], c, level));
+    $display("[core %0d] OCC %0d from cycle %0d to %0d, after a fall from %0d", model.cycle, level, first,
+             last, traced_highest(first - count - 1, first - 1));
+    peak_expect(level, "a write with OCC still");
+  endtask
+
+  // Fill, frees, writes and a store clear
+  task automatic test_peak();
+    int high;
+    int top;
+    qm.multicast_percent = 0;
+    traffic(0, DEQUEUE_OFF, 0);
+    drain();
+    reg_check(REG_ID);
+
+    // an empty store, and a data word with every bit set
+    reg_write(REG_PEAK_OCCUPANCY, 32'hFFFF_FFFF);
+    peak_expect(0, "a write on an empty store");
+
+    // follow the fill
+    for (int step = 0; step < 4; step++) begin
+      store_vectors(random.range(8, 30), SHAPE_MIXED);
+      peak_expect(model.occupied(), $sformatf("fill %0d", step));
+    end
+    high = model.occupied();
+
+    // hold through frees and a refill below the peak
+    return_handles(qm.size() / 2);
+    reg_check(REG_OCCUPANCY);
+    peak_expect(high, "frees");
+    store_vectors(3, SHAPE_ONE);
+    peak_expect(high, "a refill below the peak");
+
+    // restart at the occupancy of the write
+    store_vectors(12, SHAPE_THREE);
+    peak_restart();
+    peak_expect(model.occupied(), "a write");
+    one_cycle_rise(top);
+    peak_expect(top, "a rise of one cycle");
+
+    // a repeated write acts as its last one
+    peak_restart();
+    one_cycle_rise(top);
+    peak_restart();
+    peak_expect(model.occupied(), "a second write");
+
+    // writes in cycles of occupancy changes
+    store_vectors(30, SHAPE_ONE);
+    one_cycle_rise(top);
+    write_while_falling();
+    store_vectors(40, SHAPE_THREE);
+    one_cycle_rise(top);
+    store_vectors(2, SHAPE_THREE);
+    return_handles(2);
+    write_while_alternating(30);
+    one_cycle_rise(top);
+    write_while_rising();
+    write_while_still(8);
+
+    // a store clear leaves the register as it was
+    peak_restart();
+    store_vectors(20, SHAPE_MIXED);
+    high = model.occupied();
+    return_handles(5);
+    $display("[core %0d] store clear with %0d chunks stored, peak %0d", model.cycle, model.occupied(), high);
+    reg_write(REG_CONTROL, 32'h1);
+    core_cycles(40);
+    reg_check(REG_STATUS);
+    reg_check(REG_OCCUPANCY);
+    peak_expect(high, "a store clear");
+    store_vectors(6, SHAPE_ONE);
+    peak_expect(high, "a store clear and a refill below the peak");
+    settle_and_check();
+  endtask
+
+  // Fill an empty store and read the peak, then return most handles
+  task automatic build_peak(output int high);
+    traffic(0, DEQUEUE_OFF, 0);
+    pool_floor = 0;
+    drain();
+    peak_restart();
+    store_vectors(random.range(60, 90), SHAPE_MIXED);
+    high = model.occupied();
+    peak_expect(high, "a fill");
+    return_handles(qm.size() * 3 / 4);
+  endtask
+
+  // Traffic that keeps OCC well below the peak of a full store
+  task automatic traffic_below_peak();
+    ingress.shape = SHAPE_MIXED;
+    pool_floor = 8;
+    traffic(50, DEQUEUE_OLDEST, 100);
+    core_cycles(60);
+  endtask
+
+  task automatic wait_ring_idle();
+    while (!ring.idle())
+      @(negedge ring_clk);
+  endtask
+
+  // PEAK_OCCUPANCY access whose command word goes out in the next ring cycle
+  task automatic peak_access_now(input bit write, output logic [1:0] status, output logic [31:0] value);
+    logic [31:0] data = random.next32();
+    if (write)
+      model.begin_write(REG_PEAK_OCCUPANCY, data);
+    else
+      model.begin_read(REG_PEAK_OCCUPANCY);
+    ring.request(ring_command(RING_REQUEST, write, 0, REG_PEAK_OCCUPANCY), data);
+    while (!ring.finished)
+      @(negedge ring_clk);
+    status = ring.answer_status;
+    value = ring.answer_data;
+    if (write)
+      model.end_write(REG_PEAK_OCCUPANCY, data, status, ring.lost);
+    else if (!ring.lost)
+      model.check_read(REG_PEAK_OCCUPANCY, status, value);
+  endtask
+
+  // The model leaves a read alone when it began in a core reset. A done read there must not
+  // exceed the highest OCC since the reset ended.
+  function automatic void check_after_core_reset(input bit write, input logic [1:0] status,
+                                                 input logic [31:0] value);
+    $display("[core %0d] PEAK_OCCUPANCY %s after a core reset: status %0d, data %0d", model.cycle,
+             write ? "write" : "read", status, value);
+    if (write || status != RING_DONE)
+      return;
+    if (value[31:12] !== '0 || int'(value[11:0]) > model.peak_ceiling)
+      fail($sformatf("[core %0d] PEAK_OCCUPANCY reads %0d after a core reset, expected at most %0d",
+                     model.cycle, value, model.peak_ceiling));
+  endfunction
+
+  // Access sent the given number of ring cycles after the core reset pin falls. The node sees
+  // the core's reset two ring cycles late, so offsets from 10 to 20 take the access from a
+  // failed answer at once to one that the core carries out in the first cycles it can.
+  task automatic access_in_core_reset(input int offset, input bit write);
+    logic [1:0] status;
+    logic [31:0] value;
+    @(negedge core_rst_n);
+    ring_cycles(offset);
+    peak_access_now(write, status, value);
+    check_after_core_reset(write, status, value);
+  endtask
+
+  // Ring reset, core reset and both, each in mid-traffic, with accesses right after each
+  task automatic test_peak_resets();
+    logic [31:0] words[$];
+    logic [31:0] value;
+    logic [1:0] status;
+    int high;
+    qm.multicast_percent = 30;
+
+    // ring reset alone leaves the register unchanged
+    build_peak(high);
+    traffic_below_peak();
+    ring_reset();
+    wait_ring_running();
+    peak_expect(high, "a ring reset in mid-traffic");
+
+    // ring reset in each cycle of a read, which is repeated
+    for (int delay = 0; delay < 12; delay++) begin
+      wait_ring_idle();
+      fork
+        reg_read(REG_PEAK_OCCUPANCY, value);
+        begin
+          ring_cycles(delay);
+          ring_reset();
+        end
+      join
+      wait_ring_running();
+      if (value !== 32'(high))
+        fail($sformatf("[core %0d] PEAK_OCCUPANCY reads %0d across a ring reset %0d cycles into the read, expected %0d",
+                       model.cycle, value, delay, high));
+    end
+    $display("[core %0d] PEAK_OCCUPANCY %0d across ring resets in each cycle of a read", model.cycle, value);
+
+    // a read in the first ring cycle after a ring reset is served
+    words.push_back(ring_command(RING_REQUEST, 1'b0, 0, REG_PEAK_OCCUPANCY));
+    words.push_back(random.next32());
+    wait_ring_idle();
+    model.begin_read(REG_PEAK_OCCUPANCY);
+    ring.busy = 1'b1;
+    ring.finished = 1'b0;
+    ring.lost = 1'b0;
+    ring.reset_seen = 1'b0;
+    ring_reset_then(words, 1'b0);
+    while (!ring.finished)
+      @(negedge ring_clk);
+    if (ring.lost || ring.answer_status != RING_DONE || ring.answer_data !== 32'(high))
+      fail($sformatf("[core %0d] PEAK_OCCUPANCY read in the first cycle after a ring reset: status %0d, data %0d, expected %0d",
+                     model.cycle, ring.answer_status, ring.answer_data, high));
+    model.check_read(REG_PEAK_OCCUPANCY, ring.answer_status, ring.answer_data);
+
+    // ring reset in each cycle of a write, which may or may not have restarted it
+    for (int delay = 0; delay < 12; delay++) begin
+      wait_ring_idle();
+      fork
+        peak_restart();
+        begin
+          ring_cycles(delay);
+          ring_reset();
+        end
+      join
+      wait_ring_running();
+      reg_check(REG_PEAK_OCCUPANCY);
+    end
+
+    // a write in the first ring cycle after a ring reset is served
+    words.delete();
+    words.push_back(ring_command(RING_REQUEST, 1'b1, 0, REG_PEAK_OCCUPANCY));
+    words.push_back(random.next32());
+    wait_ring_idle();
+    model.begin_write(REG_PEAK_OCCUPANCY, words[1]);
+    ring.busy = 1'b1;
+    ring.finished = 1'b0;
+    ring.lost = 1'b0;
+    ring.reset_seen = 1'b0;
+    ring_reset_then(words, 1'b0);
+    while (!ring.finished)
+      @(negedge ring_clk);
+    if (ring.lost || ring.answer_status != RING_DONE)
+      fail("PEAK_OCCUPANCY write in the first cycle after a ring reset not served");
+    model.end_write(REG_PEAK_OCCUPANCY, words[1], ring.answer_status, ring.lost);
+    reg_check(REG_PEAK_OCCUPANCY);
+
+    // core reset alone in mid-traffic, with a read during it, which fails
+    build_peak(high);
+    traffic_below_peak();
+    fork
+      core_reset();
+      begin
+        @(negedge core_rst_n);
+        ring_cycles(2);
+        reg_check(REG_PEAK_OCCUPANCY);
+      end
+    join
+    wait_core_running();
+    traffic(50, DEQUEUE_RANDOM, 50);
+    core_cycles(30);
+    peak_below(high, "a core reset in mid-traffic");
+
+    // core reset with the traffic stopped during it
+    build_peak(high);
+    traffic_below_peak();
+    fork
+      core_reset();
+      begin
+        core_cycles(8);
+        traffic(0, DEQUEUE_OFF, 0);
+      end
+    join
+    wait_core_running();
+    core_cycles(8);
+    peak_expect(0, "a core reset");
+
+    // accesses around the end of a core reset, with vectors offered throughout
+    for (int offset = 10; offset <= 20; offset++) begin
+      build_peak(high);
+      traffic_below_peak();
+      wait_ring_idle();
+      fork
+        core_reset();
+        access_in_core_reset(offset, offset[0]);
+      join
+      wait_core_running();
+      wait_ring_idle();
+      reg_check(REG_PEAK_OCCUPANCY);
+    end
+
+    // both resets together, with an access in the first ring cycle after the ring reset, for
+    // which the core is still in reset, and accesses after the core reset
+    for (int round = 0; round < 4; round++) begin
+      build_peak(high);
+      traffic_below_peak();
+      wait_ring_idle();
+      fork
+        both_resets_together();
+        begin
+          @(posedge ring_rst_n);
+          @(posedge ring_clk);
+          @(negedge ring_clk);
+          peak_access_now(round[0], status, value);
+          if (status != RING_FAILED)
+            fail($sformatf("[core %0d] PEAK_OCCUPANCY access in the first cycle after a ring reset answered %0d during the core reset",
+                           model.cycle, status));
+          wait (core_rst_n === 1'b1);
+          ring_cycles(round);
+          peak_access_now(round[1], status, value);
+          check_after_core_reset(round[1], status, value);
+          traffic(0, DEQUEUE_OFF, 0);
+        end
+      join
+      wait_core_running();
+      wait_quiet();
+      peak_below(high, "both resets");
+    end
+    drain();
+    peak_restart();
+    peak_expect(0, "both resets and a write on an empty store");
+    settle_and_check();
+  endtask
diff -ruN a/tb/mdc_tb_pkg.sv b/tb/mdc_tb_pkg.sv
--- a/tb/mdc_tb_pkg.sv
+++ b/tb/mdc_tb_pkg.sv
@@ -8,7 +8,7 @@
   localparam int MIN_ENABLED = 6;
   localparam int RING_ANSWER_CYCLES = 40;
   localparam logic [15:0] ID_CODE = 16'h4D44;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   typedef logic [63:0]  handle_t;
   typedef logic [767:0] vector_t;
@@ -25,6 +25,7 @@
   localparam logic [7:0] REG_STALL_BANKS     = 8'h07;
   localparam logic [7:0] REG_BAD_HANDLE      = 8'h08;
   localparam logic [7:0] REG_DOUBLE_FREE     = 8'h09;
+  localparam logic [7:0] REG_PEAK_OCCUPANCY  = 8'h0A;
 
   // ring command status
   localparam logic [1:0] RING_REQUEST  = 2'd0;
@@ -179,6 +180,7 @@
       REG_STALL_BANKS:     return "STALL_BANKS";
       REG_BAD_HANDLE:      return "BAD_HANDLE";
       REG_DOUBLE_FREE:     return "DOUBLE_FREE";
+      REG_PEAK_OCCUPANCY:  return "PEAK_OCCUPANCY";
       default:             return $sformatf("address 0x%02h", address);
     endcase
   endfunction
diff -ruN a/tb/mdc_tb_tests.svh b/tb/mdc_tb_tests.svh
--- a/tb/mdc_tb_tests.svh
+++ b/tb/mdc_tb_tests.svh
@@ -586,7 +586,7 @@
     reg_write(REG_STATUS, '1);
     reg_write(REG_OCCUPANCY, 32'h5);
     for (int i = 0; i < 5; i++) begin
-      logic [7:0] address = (i == 0) ? 8'h0A : (i == 1) ? 8'h0F : (i == 2) ? 8'h10 : (i == 3) ? 8'h80 : 8'hFF;
+      logic [7:0] address = (i == 0) ? 8'h0B : (i == 1) ? 8'h0F : (i == 2) ? 8'h10 : (i == 3) ? 8'h80 : 8'hFF;
       reg_check(address);
       reg_write(address, 32'(random.next32()));
     end
@@ -950,6 +950,8 @@
       "reset_bypass": test_reset_bypass();
       "ring_bypass": test_ring_bypass();
       "alignment":   test_alignment();
+      "peak":        test_peak();
+      "peak_resets": test_peak_resets();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
