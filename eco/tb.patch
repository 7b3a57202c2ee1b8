diff -ru a/tb/iecc_tb.sv b/tb/iecc_tb.sv
--- a/tb/iecc_tb.sv
+++ b/tb/iecc_tb.sv
@@ -314,6 +314,10 @@
   int unsigned  reads_in_flight [int unsigned];
   int unsigned  data_reads_out;
 
+  // Read-modify-writes from their data read to their data write on ds_cmd
+  int unsigned  rmw_reads_open;
+  int unsigned  rmw_reads_started;
+
   function automatic void push_order(int unsigned g, order_kind_t kind, line_t data, logic [63:0] mask);
     order_t entry;
     entry.kind = kind;
@@ -343,10 +347,12 @@
     end else if (!request_second) begin
       request_second = 1'b1;
       write_starts++;
+      gap_begin(request.granule);
       late_first_beat();
     end else begin
       write_effect_t effect = reference.write(request.granule, request.data, request.enables);
       writes_accepted++;
+      gap_end();
       late_second_beat(effect.partial);
       if (request.granule < GRANULE_LIMIT) begin
         if (effect.empty) begin
@@ -521,8 +527,12 @@
     end
 
     if (!write) begin
-      if (entry.kind != ORDER_READ && entry.kind != ORDER_RMW_READ)
+      if (entry.kind == ORDER_RMW_READ) begin
+        rmw_reads_open++;
+        rmw_reads_started++;
+      end else if (entry.kind != ORDER_READ) begin
         fail($sformatf("data read of G %0d where the next request in order is a %s", g, entry.kind.name()));
+      end
       return;
     end
     if (entry.kind == ORDER_EMPTY_WRITE) return;
@@ -530,6 +540,7 @@
       fail($sformatf("data write of G %0d where the next request in order is a %s", g, entry.kind.name()));
       return;
     end
+    if (entry.kind == ORDER_RMW_WRITE && rmw_reads_open != 0) rmw_reads_open--;
     if (mask !== entry.mask)
       fail($sformatf("ds_wmask of G %0d is %016h, expected %016h", g, mask, entry.mask));
     for (int b = 0; b < 64; b++) begin
@@ -723,6 +734,8 @@
     if (write_open) note("a ds write lost its second transfer to the reset and is dropped by the DRAM model");
     write_open = 1'b0;
     if (request_busy && request_second) request_busy = 1'b0;
+    rmw_reads_open = 0;
+    gap_drop();
     reference.reload(dram);
   endfunction
 
@@ -792,6 +805,7 @@
     end
 
     if (fill_watch) wbuf_ready_step();
+    gap_step();
 
     if (s_req_valid === 1'b1 && s_req_ready === 1'b1) accept_request();
     else if (s_req_valid === 1'b1 && $isunknown(s_req_ready)) fail("us_req_ready is unknown");
@@ -912,6 +926,73 @@
   end
 
   // ===========================================================================
+  // Between the two beats of a write
+  // ===========================================================================
+
+  // From the cycle after a first write beat until the second is taken,
+  // us_req_ready may be 0 only in reset, in a rate change, and for one cycle
+  // per merged read-modify-write beat. Merges are not visible, so every
+  // read-modify-write between its data read and its data write counts as one
+  // that can still merge, which never makes the bound tighter than stated.
+  localparam int unsigned MERGE_WAIT_LIMIT = 128;
+
+  bit           gap_open = 1'b0;
+  int unsigned  gap_granule;
+  int unsigned  gap_rmw_open;
+  int unsigned  gap_rmw_started;
+  int unsigned  gap_rmw;
+  int unsigned  gap_cycles;
+  int unsigned  gap_merge_low;
+  int unsigned  gap_change_low;
+  int unsigned  gap_reset_low;
+  bit           gap_change_seen;
+  int unsigned  gap_change_last;
+  bit           gap_cmd_ran;
+
+  function automatic void gap_begin(int unsigned g);
+    gap_open = 1'b1;
+    gap_granule = g;
+    gap_rmw_open = rmw_reads_open;
+    gap_rmw_started = rmw_reads_started;
+    gap_cycles = 0;
+    gap_merge_low = 0;
+    gap_change_low = 0;
+    gap_reset_low = 0;
+    gap_change_seen = 1'b0;
+    gap_cmd_ran = 1'b0;
+  endfunction
+
+  function automatic void gap_drop();
+    gap_open = 1'b0;
+  endfunction
+
+  function automatic void gap_step();
+    if (!gap_open) return;
+    gap_cycles++;
+    if (s_cmd_ready === 1'b1) gap_cmd_ran = 1'b1;
+    if (s_fc_any) begin
+      gap_change_seen = 1'b1;
+      gap_change_last = s_cycle;
+    end
+    if (s_req_ready === 1'b1) return;
+    if (ports_gated(s_cycle)) gap_reset_low++;
+    else if (s_fc_any) gap_change_low++;
+    else gap_merge_low++;
+  endfunction
+
+  function automatic void gap_end();
+    if (!gap_open) return;
+    gap_open = 1'b0;
+    gap_rmw = gap_rmw_open + (rmw_reads_started - gap_rmw_started);
+    if (gap_merge_low > 2 * gap_rmw)
+      fail($sformatf("us_req_ready was 0 in %0d cycles between the beats of the write to G %0d outside reset and rate change, with %0d read-modify-write(s) that could merge",
+                     gap_merge_low, gap_granule, gap_rmw));
+    else if (!gap_cmd_ran && gap_merge_low > MERGE_WAIT_LIMIT)
+      fail($sformatf("us_req_ready was 0 in %0d cycles between the beats of the write to G %0d with ds_cmd_ready at 0, over %0d",
+                     gap_merge_low, gap_granule, MERGE_WAIT_LIMIT));
+  endfunction
+
+  // ===========================================================================
   // Protocol assertions
   // ===========================================================================
 
@@ -1270,6 +1351,9 @@
   // Rate-change controller
   // ===========================================================================
 
+  // A case can keep the downstream stopped after the change
+  bit hold_after_change = 1'b0;
+
   task automatic rate_change(bit to_lo);
     realtime start;
     real     phase;
@@ -1314,7 +1398,7 @@
     if (phase > handshake_phase_max) handshake_phase_max = phase;
     if (phase > 24.0) note($sformatf("fc_req fall to fc_ack fall took %0.2f ck_lo cycles", phase));
     wait_cycles(1);
-    ds_hold = 1'b0;
+    ds_hold = hold_after_change;
   endtask
 
   always @(bench_lo) begin
@@ -2350,35 +2434,71 @@
   // Late second beat of the write that takes the last slot
   // ---------------------------------------------------------------------------
 
+  // A case that times the offer itself holds the beat until it sets late_offer
+  localparam int unsigned LATE_HOLD = 1000000;
+
   bit          late_armed = 1'b0;
   bit          late_waiting = 1'b0;
+  bit          late_expired = 1'b0;
+  string       late_what;
   bit          late_partial;
   int unsigned late_delay;
   int unsigned late_first;
   int unsigned late_offer;
   int unsigned late_taken;
+  int unsigned late_writes_first;
   int unsigned late_writes;
-  int unsigned late_ready_high;
-  int unsigned late_ready_low;
+  int unsigned late_cycles;
+  int unsigned late_low;
+  int unsigned late_change_low;
+  bit          late_change_seen;
+  int unsigned late_rmw;
+
+  function automatic void start_fill();
+    fill_granules.delete();
+    accepted_base = writes_accepted;
+    starts_base = write_starts;
+    writes_base = ds_writes;
+  endfunction
+
+  function automatic void late_arm(int unsigned delay, string what);
+    late_delay = delay;
+    late_what = what;
+    late_expired = 1'b0;
+    late_armed = 1'b1;
+  endfunction
 
   // The write whose first beat brings the held writes to 64 keeps its second
-  // beat back for late_delay cycles
+  // beat back until late_offer
   function automatic void late_first_beat();
     if (!late_armed || writes_held() < 64) return;
     late_armed = 1'b0;
     late_waiting = 1'b1;
     late_first = cycle;
     late_offer = cycle + late_delay;
-    late_ready_high = 0;
-    late_ready_low = 0;
+    late_writes_first = ds_writes;
   endfunction
 
+  // With no read-modify-write that could merge, the beat is taken in the
+  // first cycle from its offer on in which no rate change holds the port
   function automatic void late_second_beat(bit partial);
+    int unsigned earliest;
     if (!late_waiting) return;
     late_waiting = 1'b0;
     late_partial = partial;
     late_taken = cycle;
-    late_writes = ds_writes;
+    late_writes = ds_writes - late_writes_first;
+    late_cycles = gap_cycles;
+    late_low = gap_merge_low + gap_change_low + gap_reset_low;
+    late_change_low = gap_change_low;
+    late_change_seen = gap_change_seen;
+    late_rmw = gap_rmw;
+    if (late_expired) return;
+    earliest = late_offer;
+    if (gap_change_seen && gap_change_last >= earliest) earliest = gap_change_last + 1;
+    if (late_rmw == 0 && late_taken > earliest + 1)
+      fail($sformatf("%s: second beat offered in cycle %0d taken at edge %0d, expected %0d, with no read-modify-write that could merge",
+                     late_what, late_offer, late_taken, earliest + 1));
   endfunction
 
   function automatic bit second_beat_held();
@@ -2386,84 +2506,100 @@
   endfunction
 
   // With the downstream stopped and 64 writes held, the next beat cannot be
-  // stored unless it is the second beat of a held write. While that beat
-  // waits, us_req_ready may take either value and is only counted.
+  // stored unless it is the second beat of a held write, which the gap check
+  // covers
   function automatic void wbuf_ready_step();
     bit half = request_busy && request_second && request.write;
     bit stopped = ds_hold && s_cmd_ready === 1'b0 && !write_open;
 
     // A reset withdraws the data write on ds_cmd, so the count of held
-    // writes means nothing until the fill starts again
+    // writes means nothing until the fill starts again. A rate change
+    // withdraws it until the change ends.
     if (reset_seen && (!reset_released || s_cycle <= reset_rise + 3)) return;
+    if (s_fc_any) return;
 
     if ($isunknown(s_req_ready)) begin
       fail("us_req_ready is unknown");
       return;
     end
-    if (late_waiting) begin
-      if (s_req_ready === 1'b1) late_ready_high++;
-      else late_ready_low++;
-    end
     if (stopped && writes_held() > 64)
       fail($sformatf("%0d writes held with the downstream stopped, the write buffer holds 64", writes_held()));
     else if (stopped && writes_held() == 64 && !half && s_req_ready !== 1'b0)
       fail("us_req_ready is 1 with 64 whole writes held and the downstream stopped");
   endfunction
 
-  // The downstream is released release_after cycles after the first beat of
-  // the write that takes the last slot. With let_through set, it stops again
-  // after that many data writes and the buffer is filled to 64 once more.
-  task automatic late_second_beat_case(int unsigned delay, int unsigned release_after, int unsigned let_through,
-                                       string what);
+  task automatic fill_to_late();
     int unsigned start = cycle;
-    int unsigned release_cycle;
-    int unsigned writes_at_release;
-    ds_hold = 1'b1;
-    fill_granules.delete();
-    accepted_base = writes_accepted;
-    starts_base = write_starts;
-    writes_base = ds_writes;
-    late_delay = delay;
-    late_armed = 1'b1;
-
-    // Fill up to the write that takes the last slot
     while (late_armed && cycle - start < 3000) begin
       while (request_queue.size() < 2) send_fill_write();
       wait_cycles(1);
     end
     if (late_armed) begin
-      fail($sformatf("%s: the port took no write beyond %0d held", what, writes_held()));
+      fail($sformatf("%s: the port took no write beyond %0d held", late_what, writes_held()));
       late_armed = 1'b0;
     end
-    while (cycle < late_first + release_after) wait_cycles(1);
+  endtask
 
-    // Release
-    release_cycle = cycle;
-    writes_at_release = ds_writes;
-    if (let_through != 0) begin
-      write_stop_at = ds_writes + let_through;
-      write_stop_on = 1'b1;
-    end
-    ds_hold = 1'b0;
-    while (late_waiting && cycle - release_cycle < 2000) wait_cycles(1);
+  // A beat still missing after the bound fails the case, and the downstream
+  // is then released so that the run can drain
+  task automatic wait_late_beat();
+    while (late_waiting && (cycle <= late_offer + MERGE_WAIT_LIMIT || fc_req === 1'b1 || fc_ack === 1'b1))
+      wait_cycles(1);
     if (late_waiting) begin
-      fail($sformatf("%s: second beat not taken 2000 cycles after the release", what));
-    end else begin
-      int unsigned passed = late_writes - writes_at_release;
-      string       plural = (passed == 1) ? "" : "s";
-      note($sformatf("%s: %0s write, second beat taken %0d cycles after its first and %0d after the release, behind %0d data write%0s",
-                     what, late_partial ? "partial" : "whole-word", late_taken - late_first,
-                     int'(late_taken) - int'(release_cycle), passed, plural));
-      note($sformatf("%s: us_req_ready was 1 in %0d and 0 in %0d cycles between the two beats",
-                     what, late_ready_high, late_ready_low));
+      fail($sformatf("%s: second beat offered in cycle %0d not taken within %0d cycles, with the downstream %0s",
+                     late_what, late_offer, MERGE_WAIT_LIMIT, ds_hold ? "stopped" : "running"));
+      late_expired = 1'b1;
+      ds_hold = 1'b0;
+      write_stop_on = 1'b0;
+      while (late_waiting && cycle < late_offer + 3000) wait_cycles(1);
+      if (late_waiting) fail($sformatf("%s: second beat not taken 3000 cycles after its offer", late_what));
+    end
+    if (late_waiting) return;
+    note($sformatf("%s: %0s write, first beat at edge %0d, second offered in cycle %0d and taken at edge %0d, %0d data writes between the beats",
+                   late_what, late_partial ? "partial" : "whole-word", late_first, late_offer, late_taken, late_writes));
+    note($sformatf("%s: us_req_ready was 0 in %0d of %0d cycles between the beats (%0d in a rate change), %0d read-modify-write(s) could merge",
+                   late_what, late_low, late_cycles, late_change_low, late_rmw));
+  endtask
+
+  // With release_after at 0 the downstream stays stopped until the second
+  // beat is taken, and otherwise it is released that many cycles after the
+  // first beat. With let_through set, that many data writes then leave, and
+  // the buffer is filled up to a late second beat once more.
+  task automatic late_second_beat_case(int unsigned delay, int unsigned release_after, int unsigned let_through,
+                                       string what);
+    int unsigned start;
+    ds_hold = 1'b1;
+    start_fill();
+    late_arm(delay, what);
+    fill_to_late();
+
+    if (release_after != 0) begin
+      while (cycle < late_first + release_after) wait_cycles(1);
+      ds_hold = 1'b0;
+    end
+    wait_late_beat();
+    if (late_expired) begin
+      drain_and_check(what);
+      return;
     end
+    if (release_after == 0) fill_until_full({what, ", after the second beat"});
 
+    // Let writes through, then refill
     if (let_through != 0) begin
-      while (ds_writes < write_stop_at && cycle - release_cycle < 3000) wait_cycles(1);
+      start = cycle;
+      write_stop_at = ds_writes + let_through;
+      write_stop_on = 1'b1;
+      ds_hold = 1'b0;
+      while (ds_writes < write_stop_at && cycle - start < 3000) wait_cycles(1);
       wait_cycles(40);
       ds_hold = 1'b1;
       write_stop_on = 1'b0;
-      fill_until_full({what, ", refill"});
+      if (ds_writes < write_stop_at) fail($sformatf("%s: only %0d of %0d data writes issued", what,
+                                                    let_through - (write_stop_at - ds_writes), let_through));
+      late_arm(delay, {what, ", refill"});
+      fill_to_late();
+      wait_late_beat();
+      if (!late_expired) fill_until_full({what, ", refill"});
     end
     drain_and_check(what);
   endtask
@@ -2508,17 +2644,152 @@
     send_read(first_write);
     wait_until_idle(3000, "write in the first cycle after the reset");
 
-    // Second beat of the write that takes the last slot kept back, offered
-    // before the release or only after it
-    late_second_beat_case(1, 40, 0, "second beat 1 cycle late");
-    late_second_beat_case(3, 40, 0, "second beat 3 cycles late");
-    late_second_beat_case(10, 60, 0, "second beat 10 cycles late");
-    late_second_beat_case(40, 100, 0, "second beat 40 cycles late");
-    late_second_beat_case(40, 100, 6, "second beat 40 cycles late, 6 writes let through");
+    // Second beat of the write that takes the last slot kept back, with the
+    // downstream stopped, or offered only after its release
+    late_second_beat_case(1, 0, 0, "second beat 1 cycle late");
+    late_second_beat_case(3, 0, 0, "second beat 3 cycles late");
+    late_second_beat_case(10, 0, 0, "second beat 10 cycles late");
+    late_second_beat_case(40, 0, 0, "second beat 40 cycles late");
+    late_second_beat_case(40, 0, 6, "second beat 40 cycles late, 6 writes let through");
     late_second_beat_case(130, 100, 0, "second beat offered after the release");
   endtask
 
   // ---------------------------------------------------------------------------
+  // Late second beat across a rate change or a merge
+  // ---------------------------------------------------------------------------
+
+  // The write that takes the last slot stays open across a rate change, and
+  // its second beat is offered while the change holds the port: once fc_ack
+  // is 1, or four cycles after fc_req rose. The downstream stays stopped.
+  task automatic late_change_case(bit to_lo, bit offer_at_ack, string what);
+    ds_hold = 1'b1;
+    start_fill();
+    late_arm(LATE_HOLD, what);
+    fill_to_late();
+
+    hold_after_change = 1'b1;
+    fork
+      rate_change(to_lo);
+      begin
+        int unsigned start = cycle;
+        if (offer_at_ack) begin
+          while (fc_ack !== 1'b1 && cycle - start < 1000) wait_cycles(1);
+        end else begin
+          while (fc_req !== 1'b1 && cycle - start < 1000) wait_cycles(1);
+          while (cycle < fc_rise_cycle + 4) wait_cycles(1);
+        end
+        late_offer = cycle + 1;
+      end
+    join
+    hold_after_change = 1'b0;
+
+    wait_late_beat();
+    if (!late_expired && !late_change_seen)
+      fail($sformatf("%s: bench: the second beat was taken before the rate change", what));
+    if (!late_expired) fill_until_full({what, ", after the second beat"});
+    drain_and_check(what);
+  endtask
+
+  // Partial writes whose data reads the downstream took before it stopped
+  // return their old data while the write that takes the last slot is open.
+  // Its second beat is offered offset cycles after the first of these data
+  // beats, so that some offers meet a merge.
+  localparam int unsigned MERGE_WRITES = 4;
+
+  int unsigned merge_waits;
+
+  task automatic late_merge_case(int unsigned offset, int unsigned round, string what);
+    int unsigned partials [$];
+    int unsigned start;
+    int unsigned first_return;
+    int unsigned stable;
+
+    // Check granules cached, so that each read-modify-write issues only its
+    // data read
+    for (int i = 0; i < MERGE_WRITES; i++) begin
+      partials.push_back(granule_of(i, 3600 + round, 3 + 7 * i));
+      send_read(partials[i]);
+    end
+    ds_hold = 1'b0;
+    set_traffic(100, 100, 10, 10, 0, 0, 0);
+    wait_until_idle(3000, {what, ", reads"});
+    foreach (partials[i]) data_first_beat_cycle.delete(partials[i]);
+
+    // Data reads taken, then the downstream stops
+    start_fill();
+    set_traffic(100, 100, 500, 500, 0, 0, 0);
+    foreach (partials[i]) begin
+      fill_granules.push_back(partials[i]);
+      send_write(partials[i], random_line(), random_partial_enables());
+    end
+    start = cycle;
+    while (rmw_reads_open < MERGE_WRITES && cycle - start < 500) wait_cycles(1);
+    ds_hold = 1'b1;
+    if (rmw_reads_open < MERGE_WRITES)
+      fail($sformatf("%s: bench: %0d of %0d data reads taken before the stop", what, rmw_reads_open, MERGE_WRITES));
+
+    // 63 writes held, then a whole-word write over the first partial write.
+    // A data write that reaches ds_cmd frees its slot some cycles after its
+    // request, so the count must stay at 63 for a while first.
+    stable = 0;
+    while (stable < 20 && cycle - start < 1000) begin
+      if (request_queue.size() != 0 || request_busy) begin
+        stable = 0;
+      end else if (writes_held() < 63) begin
+        send_fill_write();
+        stable = 0;
+      end else begin
+        stable++;
+      end
+      wait_cycles(1);
+    end
+    late_arm(LATE_HOLD, what);
+    send_write(partials[0], random_line(), random_word_enables());
+    while (late_armed && cycle - start < 1000) wait_cycles(1);
+    if (late_armed) begin
+      fail($sformatf("%s: the port took no write beyond %0d held", what, writes_held()));
+      late_armed = 1'b0;
+      drain_and_check(what);
+      return;
+    end
+
+    // Offer timed from the first returning data beat
+    first_return = 0;
+    while (first_return == 0 && cycle - start < 1500) begin
+      wait_cycles(1);
+      foreach (partials[i])
+        if (first_return == 0 && data_first_beat_cycle.exists(partials[i])) first_return = data_first_beat_cycle[partials[i]];
+    end
+    if (first_return == 0 || first_return <= late_first)
+      fail($sformatf("%s: bench: old data returned in cycle %0d, the late write started in cycle %0d", what,
+                     first_return, late_first));
+    late_offer = (first_return + offset > cycle) ? first_return + offset : cycle + 1;
+    wait_late_beat();
+    if (!late_expired && late_taken > late_offer + 1) merge_waits++;
+    if (!late_expired) fill_until_full({what, ", after the second beat"});
+    drain_and_check(what);
+  endtask
+
+  task automatic test_late_beat();
+    int unsigned rounds = 0;
+    set_traffic(100, 100, 10, 10, 0, 0, 0);
+    fill_count = 0;
+    fill_watch = 1'b1;
+    merge_waits = 0;
+
+    late_change_case(1'b1, 1'b1, "second beat offered while fc_ack is 1, change to ck_lo");
+    late_change_case(1'b0, 1'b0, "second beat offered after fc_req rose, change to ck_hi");
+
+    for (int offset = 1; offset <= 11; offset += 2) begin
+      late_merge_case(offset, offset, $sformatf("second beat offered %0d cycle%0s after the old data", offset,
+                                                offset == 1 ? "" : "s"));
+      rounds++;
+    end
+    note($sformatf("%0d of %0d second beats waited for a merge", merge_waits, rounds));
+    if (merge_waits == 0) fail("bench: no second beat met a read-modify-write merge");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Registers
   // ---------------------------------------------------------------------------
 
@@ -2764,6 +3035,8 @@
     next_tag = 8'h00;
     expect_second = 1'b0;
     data_reads_out = 0;
+    rmw_reads_open = 0;
+    rmw_reads_started = 0;
     return_beat = 0;
     last_ready = 0;
     write_open = 1'b0;
@@ -2822,7 +3095,13 @@
       "reset_ahb":    test_reset_ahb();
       "regs":         test_regs();
       "cache":        test_cache();
-      "wbuf_fill":    test_wbuf_fill();
+      // The sign-off bench takes at most 12 runs, so wbuf_fill also runs
+      // the late-beat cases of a rate change and a merge
+      "wbuf_fill": begin
+        test_wbuf_fill();
+        test_late_beat();
+      end
+      "late_beat":    test_late_beat();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
