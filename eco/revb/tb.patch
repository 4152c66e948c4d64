diff -ruN a/tb/zorilla_model_pkg.sv b/tb/zorilla_model_pkg.sv
--- a/tb/zorilla_model_pkg.sv
+++ b/tb/zorilla_model_pkg.sv
@@ -10,6 +10,12 @@
   localparam int ENTRIES_MIN = 32;
   localparam int ENTRIES_MAX = 64;
   localparam int COUNTER_MAX = 65535;
+  // the shortest path from a beat or update on its port to a header flit (Pipeline and latency)
+  localparam int HEADER_CYCLES_MIN = 9;
+  // how far a beat may fall behind another port's beat on its way to one bank: two cycles for a bank taken by a
+  // data response in directed cases, and more behind queued beats in random traffic
+  localparam int REORDER_DIRECTED = 3;
+  localparam int REORDER_TRAFFIC = 16;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
@@ -21,7 +27,7 @@
   localparam logic [11:0] REG_LIVE = 12'h01C;
   localparam logic [11:0] REG_FLITS = 12'h020;
   localparam logic [11:0] REG_COMPLETIONS = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h5A52_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A52_0002;
 
   typedef enum int {
     DROP_HEADER,
@@ -34,6 +40,13 @@
   } verdict_e;
 
   typedef enum int {
+    KIND_DATALESS,
+    KIND_DATA,
+    KIND_FINAL,
+    KIND_EARLY
+  } kind_e;
+
+  typedef enum int {
     CAUSE_REQUEST,
     CAUSE_UPDATE,
     CAUSE_BEAT
@@ -135,6 +148,55 @@
     longint ready_cycle;
     cause_e cause;
     bit timed;
+
+    // early data completion
+    logic [15:0] readonly;
+    int other;
+    bit data_sent;
+    bit strict;
+    bit early_timed;
+    longint data_cycle;
+    longint early_cycle;
+    logic [15:0] early_acked;
+    longint final_cycle;
+    longint released;
+    longint last_readonly_cycle;
+    longint counted_cycle[AGENTS];
+    logic [4:0] fields[AGENTS];
+    // pin cycles in which the transaction was eligible for early data, an open interval ending at -1
+    longint eligible_start[$];
+    longint eligible_end[$];
+    // first pin cycle from which early data could be chosen, allowing beats of other ports to fall behind
+    longint possible_directed;
+    longint possible_traffic;
+
+    function longint possible_from();
+      return strict ? possible_directed : possible_traffic;
+    endfunction
+
+    function int reorder();
+      return strict ? REORDER_DIRECTED : REORDER_TRAFFIC;
+    endfunction
+
+    // the longest time that it was eligible, counted from the release of its line
+    function longint longest_eligible(longint released);
+      longint longest = 0;
+      foreach (eligible_start[i]) begin
+        longint from = eligible_start[i] > released ? eligible_start[i] : released;
+        longint finish = eligible_end[i] >= 0 ? eligible_end[i] : complete_cycle;
+        if (finish - from > longest) longest = finish - from;
+      end
+      return longest;
+    endfunction
+
+    // start of the last interval of a cycle or more that began before a cycle, or -1
+    function longint eligible_before(longint cycle);
+      longint start = -1;
+      foreach (eligible_start[i])
+        if (eligible_start[i] < cycle && (eligible_end[i] < 0 || eligible_end[i] > eligible_start[i]))
+          start = eligible_start[i];
+      return start;
+    endfunction
   endclass
 
   class zorilla_model;
@@ -149,6 +211,8 @@
     int trace_latency;
     longint requests_in_bank[BANKS];
     longint retired_in_bank[BANKS];
+    bit strict_phase;
+    bit early_timed_phase;
 
     // beat 0 kept on each port, for the first half of the line
     bit first_kept[2];
@@ -197,11 +261,34 @@
     endfunction
 
     function void settle(transaction t, longint cycle, cause_e cause);
-      if (t.complete || t.count != 0 || t.awaiting) return;
-      t.complete = 1;
-      t.complete_cycle = cycle;
-      t.cause = cause;
-      t.timed = timed_phase;
+      if (!t.complete && t.count == 0 && !t.awaiting) begin
+        t.complete = 1;
+        t.complete_cycle = cycle;
+        t.cause = cause;
+        t.timed = timed_phase;
+      end
+      track(t, cycle);
+    endfunction
+
+    // eligible for early data: data counted, no agent that is not read-only owes a response, no update awaited,
+    // not complete. early data is also possible just after the last read-only acknowledgment, which another
+    // port's data may overtake on its way to the bank
+    function void track(transaction t, longint cycle);
+      int last = t.eligible_start.size() - 1;
+      bit open = last >= 0 && t.eligible_end[last] < 0;
+      bit eligible = t.has_data && t.other == 0 && !t.complete && !t.awaiting;
+      if (t.data_sent) return;
+      if (eligible && !open) begin
+        t.eligible_start.push_back(cycle);
+        t.eligible_end.push_back(-1);
+      end else if (!eligible && open) begin
+        t.eligible_end[last] = cycle;
+      end
+      if (!t.has_data || t.other > 0 || t.awaiting) return;
+      if (t.possible_directed < 0 && (!t.complete || t.last_readonly_cycle >= cycle - REORDER_DIRECTED))
+        t.possible_directed = cycle;
+      if (t.possible_traffic < 0 && (!t.complete || t.last_readonly_cycle >= cycle - REORDER_TRAFFIC))
+        t.possible_traffic = cycle;
     endfunction
 
     function void request(longint cycle, logic [7:0] tid, logic [45:0] addr, logic [3:0] requester,
@@ -230,6 +317,23 @@
       t.trace = 0;
       t.has_data = 0;
       t.complete = 0;
+      t.readonly = sharers & ~(16'h1 << requester) & ~(owner_valid ? 16'h1 << owner : 16'h0);
+      t.other = owner_valid ? 1 : 0;
+      t.data_sent = 0;
+      t.strict = strict_phase;
+      t.early_timed = early_timed_phase;
+      t.data_cycle = -1;
+      t.early_cycle = -1;
+      t.early_acked = 0;
+      t.final_cycle = -1;
+      t.released = 0;
+      t.last_readonly_cycle = -1000;
+      t.possible_directed = -1;
+      t.possible_traffic = -1;
+      for (int i = 0; i < AGENTS; i++) begin
+        t.counted_cycle[i] = -1;
+        t.fields[i] = 0;
+      end
       live[tid] = t;
       requests_in_bank[t.bank]++;
       settle(t, cycle, CAUSE_REQUEST);
@@ -245,6 +349,7 @@
         return DROP_UNKNOWN;
       end
       t.count += ones(add);
+      t.other += ones(add);
       if (last) t.awaiting = 0;
       settle(t, cycle, CAUSE_UPDATE);
       trace(cycle, tid, $sformatf("update %h last %0d count %0d%s", add, last, t.count, t.complete ? " complete" : ""));
@@ -300,6 +405,10 @@
 
       t.acked[agent] = 1;
       t.count--;
+      t.counted_cycle[agent] = cycle;
+      t.fields[agent] = header[18:14];
+      if (t.readonly[agent]) t.last_readonly_cycle = cycle;
+      else t.other--;
       t.dirty |= header[14];
       t.shared |= header[15];
       t.error |= header[17:16];
@@ -307,6 +416,7 @@
       if (is_data) begin
         t.line[511:256] = data;
         t.has_data = 1;
+        t.data_cycle = cycle;
         t.known = {1'b1, was_first && first_tid[port] == tid && first_agent[port] == agent};
       end
       settle(t, cycle, CAUSE_BEAT);
@@ -316,7 +426,7 @@
     function logic [41:0] header_of(transaction t);
       logic [41:0] h = 0;
       h[0] = 1'b1;
-      h[2:1] = t.has_data ? 2'd1 : 2'd0;
+      h[2:1] = t.data_sent ? 2'(KIND_FINAL) : t.has_data ? 2'(KIND_DATA) : 2'(KIND_DATALESS);
       h[10:3] = t.tid;
       h[14:11] = t.requester;
       h[30:15] = t.acked;
@@ -342,8 +452,11 @@
     longint header_flits;
     longint data_flits;
     longint headers;
+    longint kinds[4];
     int latency_max;
     int timed_completions;
+    int early_latency_max;
+    int timed_early;
     int bound;
     longint bound_from;
     longint line_left[logic [45:0]];
@@ -357,6 +470,9 @@
       header_flits = 0;
       data_flits = 0;
       headers = 0;
+      early_latency_max = 0;
+      timed_early = 0;
+      foreach (kinds[i]) kinds[i] = 0;
     endfunction
 
     function void reset();
@@ -383,6 +499,23 @@
                                      t.tid, latency, LATENCY_LIMIT));
     endfunction
 
+    // in directed cases, counted from the start of the last time the transaction was eligible and its line free
+    function void finish_early(transaction t, longint cycle);
+      longint start;
+      int latency;
+      if (!t.strict) return;
+      start = t.eligible_before(t.early_cycle);
+      if (start < 0) return;
+      if (t.released > start) start = t.released;
+      latency = int'(cycle - start);
+      if (latency > LATENCY_LIMIT)
+        bench_report::fail($sformatf("early data of TID %0d left %0d cycles after it could be sent, over %0d", t.tid, latency,
+                                     LATENCY_LIMIT));
+      if (!t.early_timed || start != t.data_cycle) return;
+      timed_early++;
+      if (latency > early_latency_max) early_latency_max = latency;
+    endfunction
+
     function void flit(longint cycle, logic [511:0] value);
       transaction t;
       int count = 0;
@@ -397,7 +530,8 @@
         if (((value ^ t.line) & mask) !== '0)
           bench_report::fail($sformatf("data flit of TID %0d differs from the held line (halves %b checked)",
                                        t.tid, t.known));
-        finish_completion(t, cycle);
+        if (t.data_sent) finish_early(t, cycle);
+        else finish_completion(t, cycle);
         return;
       end
 
@@ -423,42 +557,119 @@
       transaction t;
       logic [41:0] expected;
       logic [7:0] tid = h[10:3];
+      kind_e kind = kind_e'(h[2:1]);
       headers++;
       if (h[0] !== 1'b1) begin
         bench_report::fail($sformatf("header at position %0d without its valid bit: %h", position, h));
         return;
       end
-      if (h[2:1] !== 2'd0 && h[2:1] !== 2'd1) bench_report::fail($sformatf("header of TID %0d has kind %0d", tid, h[2:1]));
+      if ($isunknown(h)) begin
+        bench_report::fail($sformatf("header at position %0d has unknown bits: %h", position, h));
+        return;
+      end
+      kinds[kind]++;
       if (h[41:38] !== 4'd0) bench_report::fail($sformatf("header of TID %0d has reserved bits %h", tid, h[41:38]));
       t = model.live[tid];
       if (t == null) begin
         bench_report::fail($sformatf("completion for TID %0d, which is not live", tid));
         return;
       end
+      foreach (model.live[i]) begin
+        transaction older = model.live[i];
+        if (older != null && older.addr == t.addr && older.serial < t.serial)
+          bench_report::fail($sformatf("completion of TID %0d (kind %0d) overtook TID %0d on line %h", tid, kind, older.tid,
+                                       t.addr));
+      end
+      if (kind == KIND_EARLY) begin
+        early(cycle, h, t, position);
+        return;
+      end
       if (!t.complete) begin
         bench_report::fail($sformatf("completion for TID %0d, which has not completed (count %0d, update %s)",
                                      tid, t.count, t.awaiting ? "awaited" : "in"));
         return;
       end
-      foreach (model.live[i]) begin
-        transaction older = model.live[i];
-        if (older != null && older.addr == t.addr && older.serial < t.serial)
-          bench_report::fail($sformatf("completion of TID %0d overtook TID %0d on line %h", tid, older.tid, t.addr));
-      end
+      if (kind == KIND_FINAL && !t.data_sent)
+        bench_report::fail($sformatf("final acknowledgment for TID %0d, which sent no early data", tid));
       if (model.control[t.bank] && t.complete_cycle > model.hold_since[t.bank])
         bench_report::fail($sformatf("bank %0d selected TID %0d while CONTROL held it", t.bank, tid));
       // a chained completion is ready once its predecessor has left
       t.ready_cycle = t.complete_cycle;
       if (line_left.exists(t.addr) && line_left[t.addr] > t.ready_cycle) t.ready_cycle = line_left[t.addr];
+      if (t.strict && kind == KIND_DATA) begin
+        longint held = t.longest_eligible(line_left.exists(t.addr) ? line_left[t.addr] : 0);
+        if (held > LATENCY_LIMIT)
+          bench_report::fail($sformatf("TID %0d held its data %0d cycles while only read-only sharers owed acknowledgments, with no early data",
+                                       tid, held));
+      end
       line_left[t.addr] = cycle;
-      model.trace(cycle, tid, $sformatf("header at position %0d", position));
+      t.final_cycle = cycle;
+      model.trace(cycle, tid, $sformatf("header of kind %0d at position %0d", kind, position));
       expected = model.header_of(t);
       if (h !== expected)
         bench_report::fail($sformatf("header of TID %0d is %h, expected %h", tid, h, expected));
-      if (h[2:1] == 2'd1) data_due.push_back(t);
+      if (kind == KIND_DATA) data_due.push_back(t);
       else finish_completion(t, cycle);
       model.retire(t);
     endfunction
+
+    // the first part of a split completion carries the acknowledged mask as it stood when it was chosen, and the
+    // fields of exactly the responses in that mask
+    function void early(longint cycle, logic [41:0] h, transaction t, int position);
+      logic [15:0] acked = h[30:15];
+      logic [15:0] floor;
+      logic [4:0] fields = 0;
+      logic [41:0] expected;
+      longint possible = t.possible_from();
+      if (t.data_sent) begin
+        bench_report::fail($sformatf("second early data completion for TID %0d", t.tid));
+        return;
+      end
+      if (!t.has_data) begin
+        bench_report::fail($sformatf("early data completion for TID %0d before its data was counted", t.tid));
+        return;
+      end
+      if (possible < 0 || cycle < possible + HEADER_CYCLES_MIN) begin
+        string state = $sformatf("others owing %0d", t.other);
+        if (t.awaiting) state = {state, ", update awaited"};
+        if (t.complete) state = {state, ", complete"};
+        bench_report::fail($sformatf("early data completion for TID %0d, which was not eligible %0d cycles before (%s)", t.tid,
+                                     HEADER_CYCLES_MIN, state));
+      end
+      if (model.control[t.bank] && possible > model.hold_since[t.bank])
+        bench_report::fail($sformatf("bank %0d sent early data for TID %0d while CONTROL held it", t.bank, t.tid));
+
+      floor = 16'h1 << t.requester;
+      if (t.owner_valid) floor[t.owner] = 1'b1;
+      for (int agent = 0; agent < AGENTS; agent++) begin
+        if (t.counted_cycle[agent] >= 0 && t.counted_cycle[agent] <= t.data_cycle - t.reorder()) floor[agent] = 1'b1;
+        if (acked[agent] && agent != int'(t.requester)) fields |= t.fields[agent];
+      end
+      if ((acked & ~t.acked) != 0)
+        bench_report::fail($sformatf("early data completion of TID %0d acknowledges agents %h that have not answered", t.tid,
+                                     acked & ~t.acked));
+      if ((floor & ~acked) != 0)
+        bench_report::fail($sformatf("early data completion of TID %0d leaves out agents %h counted before its data", t.tid,
+                                     floor & ~acked));
+      expected = h;
+      expected[0] = 1'b1;
+      expected[2:1] = 2'(KIND_EARLY);
+      expected[10:3] = t.tid;
+      expected[14:11] = t.requester;
+      expected[35:31] = fields;
+      expected[37:36] = t.bank;
+      expected[41:38] = 4'd0;
+      if (h !== expected)
+        bench_report::fail($sformatf("early data header of TID %0d is %h, expected %h", t.tid, h, expected));
+
+      model.trace(cycle, t.tid, $sformatf("early data header at position %0d", position));
+      t.data_sent = 1;
+      t.early_cycle = cycle;
+      t.early_acked = acked;
+      t.released = line_left.exists(t.addr) ? line_left[t.addr] : 0;
+      model.completions++;
+      data_due.push_back(t);
+    endfunction
   endclass
 
 endpackage
diff -ruN a/tb/zorilla_rsp_tb.sv b/tb/zorilla_rsp_tb.sv
--- a/tb/zorilla_rsp_tb.sv
+++ b/tb/zorilla_rsp_tb.sv
@@ -916,6 +916,7 @@
 
       same_cycle_cases();
       count_cases();
+      early_update_cases();
       check_registers("after the same-cycle cases");
 
       mix(.requests(80), .sharers(8), .late(70), .delay(12), .hot(30));
@@ -965,6 +966,10 @@
       write_control(32'h0);
       drain("chain behind a held completion");
 
+      early_order_cases();
+      early_middle_chain();
+      check_registers("after the early data cases");
+
       // hot lines
       mix(.requests(90), .sharers(3), .late(30), .hot(85), .delay(8));
       new_hot_lines(2);
@@ -1144,6 +1149,8 @@
       for (int bank = 0; bank < BANKS; bank++)
         for (int shift = 0; shift < 2; shift++) stale_tid_round(bank, capacity, shift);
       check_registers("after the stale TIDs");
+      for (int bank = 0; bank < BANKS; bank++) early_every_entry(bank, capacity);
+      check_registers("after early data from every entry");
       if (live_read !== live_full)
         bench_report::fail($sformatf("LIVE read %h with every bank full, expected %h", live_read, live_full));
     endtask
@@ -1421,6 +1428,7 @@
       check_registers("after clearing the counters");
 
       held_line_cases();
+      early_duplicate_cases();
       check_registers("after the held-line cases");
 
       // random errors in traffic
@@ -1883,6 +1891,8 @@
       write_control(32'h0);
       drain("register resets");
       check_registers("after the register resets");
+      early_core_reset();
+      early_register_reset();
 
       test_release();
       test_mode_resets();
@@ -2013,6 +2023,10 @@
       write_control(32'h0);
       drain("release of every bank");
 
+      early_hold_cases();
+      early_live_cases();
+      check_registers("after the holds of early data");
+
       // counters
       mix(.requests(70), .sharers(5), .late(30), .delay(20), .errors(70));
       traffic.random_requests = 1;
@@ -2150,12 +2164,14 @@
       real responses;
       real flits;
       int latency;
+      int early;
       watchdog_cycles = 40000;
       link(LINK_CREDITS_MAX);
       measure_responses(0, acknowledgments);
       measure_responses(50, responses);
       measure_flits(flits);
       measure_latency(latency);
+      measure_early_latency(early);
 
       // sustained mixed traffic
       mix(.requests(80), .sharers(8), .late(20), .owner(70), .data(80), .hot(15), .delay(16));
@@ -2167,6 +2183,10 @@
       $display("FIGURE responses_per_cycle %0.3f", responses);
       $display("FIGURE flits_per_cycle %0.3f", flits);
       $display("FIGURE completion_latency_cycles %0d", latency);
+      $display("FIGURE early_data_latency_cycles %0d", early);
+      if (scoreboard.timed_early == 0) bench_report::fail("no early data completion was timed");
+      if (early > LATENCY_LIMIT)
+        bench_report::fail($sformatf("early data left %0d cycles after its last data beat, over %0d", early, LATENCY_LIMIT));
       if (scoreboard.timed_completions == 0) bench_report::fail("no completion was timed");
       if (flits < 0.99) bench_report::fail($sformatf("%0.3f flits per cycle, under 0.99", flits));
       if (responses < 1.98) bench_report::fail($sformatf("%0.3f response beats per cycle, under 1.98", responses));
@@ -2252,6 +2272,596 @@
       drain("credit gap");
       check_registers("after the credit gap");
     endtask
+
+    // early data completion
+
+    function string outcome(request_plan plan);
+      if (plan.taken == null) return "not taken";
+      if (plan.taken.data_sent) return "split";
+      return plan.taken.has_data ? "whole" : "data-less";
+    endfunction
+
+    function void expect_outcome(request_plan plan, string expected, string what);
+      if (outcome(plan) != expected)
+        bench_report::fail($sformatf("%s: TID %0d ended %s, expected %s", what, plan.tid, outcome(plan), expected));
+    endfunction
+
+    // a response held back until released, so that a read-only sharer still owes when early data leaves
+    function snoop_event held(snoop_event e);
+      e.group = 2;
+      return e;
+    endfunction
+
+    task wait_early(request_plan plan, string what, int limit = 400);
+      int waited = 0;
+      while (plan.taken == null || !plan.taken.data_sent || !scoreboard.idle()) begin
+        @(negedge clk);
+        if (++waited > limit) begin
+          bench_report::fail($sformatf("%s: no early data in %0d cycles", what, limit));
+          return;
+        end
+      end
+    endtask
+
+    // the held responses go once the early data flit of the plan has left
+    task release_after_early(request_plan plan, string what);
+      wait_early(plan, what);
+      traffic.release_group(2, cycle);
+    endtask
+
+    // cases without contention, in which the model also requires early data wherever it is due
+    task run_directed(request_plan plans[$], string what, request_plan split = null);
+      model.strict_phase = 1;
+      foreach (plans[i]) send(plans[i]);
+      wait_idle_directory();
+      model.strict_phase = 0;
+      if (split != null) release_after_early(split, what);
+      drain(what);
+    endtask
+
+    // the line order against early data (DR-15), then the same shapes on separate lines, where nothing waits
+    task early_order_cases();
+      request_plan first;
+      request_plan second;
+      request_plan third;
+      request_plan plans[$];
+      $display("%s: early data and the line order, from cycle %0d", test_name, cycle);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int port = bank & 1;
+        for (int same = 1; same >= 0; same--) begin
+          logic [45:0] line = line_in_bank(bank);
+          string where = $sformatf("%s in bank %0d", same ? "one line" : "two lines", bank);
+
+          // the successor has its data and owes a read-only acknowledgment while the predecessor waits for its owner
+          first = make_plan(line, 0, 16'h0006, 1);
+          void'(add_response(first, 2, 0, 3, port));
+          void'(add_response(first, 1, bank & 1, 40, port));
+          second = make_plan(same ? line : line_in_bank(bank), 3, 16'h0030, 4);
+          void'(add_response(second, 4, 1, 5, 1 - port));
+          void'(held(add_response(second, 5, 0, 4, port)));
+          plans = {first, second};
+          run_directed(plans, $sformatf("DR-15 first case, %s", where), second);
+          expect_outcome(first, (bank & 1) ? "whole" : "data-less", "DR-15 first case, predecessor");
+          expect_outcome(second, "split", "DR-15 first case, successor");
+          if (!same && second.taken.early_cycle > first.taken.final_cycle)
+            bench_report::fail($sformatf("early data of TID %0d waited for TID %0d on another line", second.tid, first.tid));
+
+          // the predecessor has sent early data and owes its final acknowledgment. a request taken after that
+          // early data left still chains behind it
+          first = make_plan(line, 0, 16'h0006, 1);
+          void'(add_response(first, 1, 1, 3, port));
+          void'(held(add_response(first, 2, 0, 30, 1 - port)));
+          second = make_plan(same ? line : line_in_bank(bank), 3, 16'h0010, -1);
+          void'(add_response(second, 4, 0, 3, 1 - port));
+          third = make_plan(same ? line : line_in_bank(bank), 5, 16'h0000, -1);
+          model.strict_phase = 1;
+          send(first);
+          send(second);
+          wait_idle_directory();
+          wait_early(first, "DR-15 second case");
+          send(third);
+          wait_idle_directory();
+          model.strict_phase = 0;
+          traffic.release_group(2, cycle);
+          drain($sformatf("DR-15 second case, %s", where));
+          expect_outcome(first, "split", "DR-15 second case, predecessor");
+          expect_outcome(second, "data-less", "DR-15 second case, successor");
+          expect_outcome(third, "data-less", "DR-15 second case, request after the early data");
+          if (!same && (second.taken.final_cycle > first.taken.final_cycle || third.taken.final_cycle > first.taken.final_cycle))
+            bench_report::fail($sformatf("TID %0d or %0d waited for the final acknowledgment of TID %0d on another line",
+                                         second.tid, third.tid, first.tid));
+        end
+      end
+    endtask
+
+    // three requests to one line, the middle one split, with its data from 5 cycles before to 5 cycles after the
+    // first one's last response
+    task early_middle_chain();
+      request_plan first;
+      request_plan second;
+      request_plan third;
+      request_plan plans[$];
+      $display("%s: three on one line, early data in the middle, from cycle %0d", test_name, cycle);
+      for (int offset = -5; offset <= 5; offset++)
+        for (int bank = 0; bank < BANKS; bank++) begin
+          int port = (bank + offset) & 1;
+          logic [45:0] line = line_in_bank(bank);
+          first = make_plan(line, 0, 16'h0002, -1);
+          void'(add_response(first, 1, 0, 7 - offset, port));
+          second = make_plan(line, 2, 16'h0018, 3);
+          void'(add_response(second, 3, 1, 5, 1 - port));
+          void'(held(add_response(second, 4, 0, 4, port)));
+          third = make_plan(line, 5, 16'h0040, -1);
+          void'(add_response(third, 6, 0, 8, port));
+          plans = {first, second, third};
+          run_directed(plans, $sformatf("three on one line, data %0d cycles from the first's response", offset), second);
+          expect_outcome(first, "data-less", "first of three");
+          expect_outcome(second, "split", "middle of three");
+          expect_outcome(third, "data-less", "last of three");
+        end
+    endtask
+
+    // updates and responses of agents that are not read-only around the data, and the last read-only
+    // acknowledgment around the data
+    task early_update_cases();
+      int spacing[10] = '{-6, -2, -1, 0, 1, 2, 3, 4, 6, 14};
+      request_plan plan;
+      request_plan plans[$];
+      $display("%s: early data around updates and read-only acknowledgments, from cycle %0d", test_name, cycle);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int port = bank & 1;
+
+        // no update
+        plan = make_plan(line_in_bank(bank), 0, 16'h000E, 1);
+        void'(add_response(plan, 1, 1, 4, port));
+        void'(add_response(plan, 2, 0, 2, 1 - port));
+        void'(held(add_response(plan, 3, 0, 4, 1 - port)));
+        plans = {plan};
+        run_directed(plans, "early data without an update", plan);
+        expect_outcome(plan, "split", "early data without an update");
+
+        // the last update, naming no agent, around beat 1 of the owner's data
+        for (int offset = -3; offset <= 3; offset++) begin
+          plan = make_plan(line_in_bank(bank), 0, 16'h000E, 1, 1);
+          void'(add_response(plan, 1, 1, 12, port));
+          void'(add_update(plan, 16'h0000, 1, 13 + offset));
+          void'(add_response(plan, 2, 0, 5, 1 - port));
+          void'(held(add_response(plan, 3, 0, 4, 1 - port)));
+          plans = {plan};
+          run_directed(plans, $sformatf("last update %0d cycles from the data", offset), plan);
+          expect_outcome(plan, "split", "last update around the data");
+          if (plan.taken != null && plan.taken.data_sent
+              && plan.taken.early_cycle < plan.taken.request_cycle + 13 + offset + HEADER_CYCLES_MIN)
+            bench_report::fail($sformatf("early data of TID %0d less than %0d cycles after its last update", plan.tid,
+                                         HEADER_CYCLES_MIN));
+        end
+
+        // an update adding an agent that answers late, and one adding agents that answer at once
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1, 1);
+        void'(add_update(plan, 16'h0008, 1, 2));
+        void'(add_response(plan, 1, 1, 4, port));
+        void'(add_response(plan, 3, 0, 40, 1 - port));
+        void'(held(add_response(plan, 2, 0, 4, port)));
+        plans = {plan};
+        run_directed(plans, "added agent answering late", plan);
+        expect_outcome(plan, "split", "added agent answering late");
+        if (plan.taken != null && plan.taken.data_sent && !plan.taken.early_acked[3])
+          bench_report::fail($sformatf("early data of TID %0d left before the added agent 3 answered", plan.tid));
+
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1, 1);
+        void'(add_response(plan, 1, 1, 4, port));
+        void'(add_update(plan, 16'h0030, 1, 8));
+        void'(add_response(plan, 4, 0, 9, port));
+        void'(add_response(plan, 5, 0, 9, 1 - port));
+        void'(held(add_response(plan, 2, 0, 4, port)));
+        plans = {plan};
+        run_directed(plans, "added agents answering at once", plan);
+        expect_outcome(plan, "split", "added agents answering at once");
+
+        // the owner still owing, so there is no data, and an added agent still owing until every read-only
+        // sharer has answered
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 2, 0, 3, port));
+        void'(add_response(plan, 1, 0, 60, 1 - port));
+        plans = {plan};
+        run_directed(plans, "owner owing");
+        expect_outcome(plan, "data-less", "owner owing");
+
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1, 1);
+        void'(add_update(plan, 16'h0100, 1, 2));
+        void'(add_response(plan, 1, 1, 4, port));
+        void'(add_response(plan, 2, 0, 30, 1 - port));
+        void'(add_response(plan, 8, 0, 60, port));
+        plans = {plan};
+        run_directed(plans, "added agent owing");
+        expect_outcome(plan, "whole", "added agent owing");
+
+        // design review DR-17: agent 9 answers ahead of the update that adds it while agent 5 of an earlier
+        // update still owes
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1, 1);
+        void'(add_update(plan, 16'h0020, 0, 2));
+        void'(add_response(plan, 9, 0, 4, 1 - port));
+        void'(add_response(plan, 1, 1, 6, port));
+        void'(add_update(plan, 16'h0200, 1, 20));
+        void'(add_response(plan, 5, 0, 40, 1 - port));
+        void'(held(add_response(plan, 2, 0, 4, port)));
+        plans = {plan};
+        run_directed(plans, "DR-17", plan);
+        expect_outcome(plan, "split", "DR-17");
+        if (plan.taken != null && plan.taken.data_sent && !plan.taken.early_acked[5])
+          bench_report::fail($sformatf("DR-17: early data of TID %0d left while agent 5 still owed", plan.tid));
+
+        // an update after the early data left, against the directory's rules: the final acknowledgment waits
+        // for the added agent
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1, 1);
+        void'(add_update(plan, 16'h0000, 1, 2));
+        void'(add_response(plan, 1, 1, 4, port));
+        void'(held(add_update(plan, 16'h0400, 1, 4)));
+        void'(held(add_response(plan, 2, 0, 8, port)));
+        void'(held(add_response(plan, 10, 0, 30, 1 - port)));
+        plans = {plan};
+        run_directed(plans, "update after the early data", plan);
+        expect_outcome(plan, "split", "update after the early data");
+      end
+
+      // the ending is free while the last read-only acknowledgment is near the data
+      foreach (spacing[i]) begin
+        int bank = i % BANKS;
+        int port = i & 1;
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 10, port));
+        void'(add_response(plan, 2, 0, 11 + spacing[i], 1 - port));
+        plans = {plan};
+        run_directed(plans, $sformatf("read-only acknowledgment %0d cycles from the data", spacing[i]));
+        $display("late: read-only acknowledgment %0d cycles after the last data beat, completion %s", spacing[i],
+                 outcome(plan));
+        if (spacing[i] <= -2 * REORDER_DIRECTED) expect_outcome(plan, "whole", "read-only acknowledgment ahead of the data");
+        if (spacing[i] > LATENCY_LIMIT) expect_outcome(plan, "split", "read-only acknowledgment well after the data");
+      end
+    endtask
+
+    // the owner repeats its answer after its early data completion
+    task early_duplicate_cases();
+      request_plan plan;
+      $display("%s: owner repeating after early data, from cycle %0d", test_name, cycle);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int port = bank & 1;
+        int earlier = model.errors[DROP_DUPLICATE];
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 3, port));
+        void'(held(add_response(plan, 1, 0, 1, 1 - port, 1)));
+        void'(held(add_response(plan, 1, 1, 20, port, 1)));
+        void'(held(add_response(plan, 2, 0, 45, 1 - port)));
+        send(plan);
+        wait_idle_directory();
+        release_after_early(plan, "owner repeating after early data");
+        drain("owner repeating after early data");
+        expect_outcome(plan, "split", "owner repeating after early data");
+        if (model.errors[DROP_DUPLICATE] - earlier != 2)
+          bench_report::fail($sformatf("owner repeating after early data: the model counted %0d duplicates",
+                                       model.errors[DROP_DUPLICATE] - earlier));
+      end
+    endtask
+
+    // CONTROL holds a bank while its transaction is eligible, before and after its early data
+    task early_hold_cases();
+      request_plan plan;
+      $display("%s: holds around early data, from cycle %0d", test_name, cycle);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        int port = bank & 1;
+
+        // eligible and complete while held: one data completion after the release
+        write_control(32'h1 << bank);
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 3, port));
+        void'(add_response(plan, 2, 0, 30, 1 - port));
+        send(plan);
+        wait_idle_directory();
+        cycles(60);
+        write_control(32'h0);
+        drain("held while eligible and complete");
+        expect_outcome(plan, "whole", "held while eligible and complete");
+
+        // eligible while held, released with a read-only acknowledgment still owed
+        write_control(32'h1 << bank);
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 3, port));
+        void'(held(add_response(plan, 2, 0, 4, 1 - port)));
+        send(plan);
+        wait_idle_directory();
+        cycles(60);
+        write_control(32'h0);
+        release_after_early(plan, "held while eligible, then released");
+        drain("held while eligible, then released");
+        expect_outcome(plan, "split", "held while eligible, then released");
+
+        // held after the early data, completing while held: the final acknowledgment after the release
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 3, port));
+        void'(held(add_response(plan, 2, 0, 4, 1 - port)));
+        send(plan);
+        wait_idle_directory();
+        wait_early(plan, "held after the early data");
+        write_control(32'h1 << bank);
+        traffic.release_group(2, cycle);
+        cycles(60);
+        if (plan.taken.final_cycle >= 0)
+          bench_report::fail($sformatf("final acknowledgment of TID %0d while CONTROL held bank %0d", plan.tid, bank));
+        write_control(32'h0);
+        drain("held after the early data");
+        expect_outcome(plan, "split", "held after the early data");
+      end
+    endtask
+
+    // LIVE while every bank holds transactions that have sent early data, and COMPLETIONS counting both parts
+    task early_live_cases();
+      request_plan plans[$];
+      request_plan plan;
+      $display("%s: LIVE and COMPLETIONS with early data sent, from cycle %0d", test_name, cycle);
+      clear_counters();
+      for (int i = 0; i < 2 * BANKS; i++) begin
+        plan = make_plan(line_in_bank(i % BANKS), 0, 16'h000E, 1);
+        void'(add_response(plan, 1, 1, 3 + i, i & 1));
+        void'(add_response(plan, 2, 0, 2, i & 1));
+        void'(held(add_response(plan, 3, 0, 4 + i, 1 - (i & 1))));
+        send(plan);
+        plans.push_back(plan);
+      end
+      wait_idle_directory();
+      foreach (plans[i]) wait_early(plans[i], "LIVE with early data sent");
+      cycles(20);
+      expect_read(REG_LIVE, live_expected(), "with early data sent in every bank");
+      expect_read(REG_COMPLETIONS, 32'(2 * BANKS), "with early data sent in every bank");
+      traffic.release_group(2, cycle);
+      drain("LIVE with early data sent");
+      foreach (plans[i]) expect_outcome(plans[i], "split", "LIVE with early data sent");
+      expect_read(REG_COMPLETIONS, 32'(4 * BANKS), "after the split transactions");
+    endtask
+
+    // a core reset alone with early data sent and final acknowledgments owed, then a request that reuses one of
+    // their TIDs at the first edge at which the core takes one, and a register access in the first hclk cycle
+    task early_core_reset();
+      request_plan pending[$];
+      request_plan plan;
+      ahb_transfer t;
+      realtime second_edge;
+      longint rise_cycle;
+      int tid;
+      $display("%s: core reset with early data outstanding, from cycle %0d", test_name, cycle);
+      mix(.requests(50), .sharers(4), .late(20), .data(80), .delay(8));
+      link(LINK_CREDITS_MAX);
+      traffic.random_requests = 1;
+      cycles(100);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+        void'(add_response(plan, 1, 1, 3, bank & 1));
+        void'(held(add_response(plan, 2, 0, 1, 1 - (bank & 1))));
+        send(plan);
+        pending.push_back(plan);
+      end
+      foreach (pending[i]) wait_early(pending[i], "core reset with early data outstanding");
+      tid = pending[0].tid;
+
+      core_reset(0.3, 4, 0.6);
+      rise_cycle = cycle;
+      second_edge = last_clk_edge + 2.0 * period_ns;
+      traffic.random_requests = 0;
+      plan = make_plan(line_in_bank(0), 3, 16'h0030, 4);
+      plan.tid = tid;
+      void'(add_response(plan, 4, 1, 3, 0));
+      void'(held(add_response(plan, 5, 0, 1, 1)));
+      model.strict_phase = 1;
+      send(plan);
+      t = new(0, REG_CONTROL);
+      t.not_before = second_edge - 2.0 * hclk_half_ns;
+      ahb_run(t);
+      if (!t.error && t.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h just after the core reset", t.rdata));
+      wait_idle_directory();
+      model.strict_phase = 0;
+      if (plan.taken.request_cycle - rise_cycle != LIVE_EDGE)
+        bench_report::fail($sformatf("request reusing TID %0d taken at edge %0d after rst_n rose, expected %0d", tid,
+                                     plan.taken.request_cycle - rise_cycle, LIVE_EDGE));
+      wait_core_up("with early data outstanding");
+      release_after_early(plan, "first request after the core reset");
+      drain("core reset with early data outstanding");
+      expect_outcome(plan, "split", "first request after the core reset");
+      check_registers("after a core reset with early data outstanding");
+    endtask
+
+    // a register reset alone while early data and final acknowledgments leave, then an access in the first cycle
+    // after it
+    task early_register_reset();
+      request_plan plans[$];
+      request_plan plan;
+      ahb_transfer t;
+      realtime rise;
+      longint fall_cycle;
+      longint rise_cycle;
+      $display("%s: register reset with early data outstanding, from cycle %0d", test_name, cycle);
+      mix(.requests(40), .sharers(4), .late(20), .data(80), .delay(8));
+      traffic.random_requests = 1;
+      cycles(100);
+      write_control(32'h0);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        plan = make_plan(line_in_bank(bank), 0, 16'h000E, 1);
+        void'(add_response(plan, 1, 1, 16, bank & 1));
+        void'(add_response(plan, 2, 0, 8, 1 - (bank & 1)));
+        void'(held(add_response(plan, 3, 0, 10, bank & 1)));
+        send(plan);
+        plans.push_back(plan);
+      end
+      @(posedge hclk);
+      #(0.45 * 2.0 * hclk_half_ns) hresetn = 1'b0;
+      fall_cycle = cycle;
+      wait_idle_directory();
+      foreach (plans[i]) wait_early(plans[i], "register reset with early data outstanding");
+      traffic.release_group(2, cycle);
+      foreach (plans[i])
+        for (int waited = 0; plans[i].taken.final_cycle < 0 && waited < 400; waited++) @(negedge clk);
+      @(posedge hclk);
+      #(0.3 * 2.0 * hclk_half_ns) hresetn = 1'b1;
+      rise = $realtime;
+      rise_cycle = cycle;
+      t = new(0, REG_CONTROL);
+      ahb_run(t);
+      check_okay(t);
+      if (t.address_time > rise + 6.0 * hclk_half_ns)
+        bench_report::fail("CONTROL read not taken in the first cycle after the register reset");
+      if (t.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h after a register reset", t.rdata));
+      foreach (plans[i])
+        if (plans[i].taken.early_cycle <= fall_cycle || plans[i].taken.final_cycle < 0 || plans[i].taken.final_cycle > rise_cycle)
+          bench_report::fail($sformatf("TID %0d sent early data at cycle %0d and its final acknowledgment at %0d, not both in the register reset from %0d to %0d",
+                                       plans[i].tid, plans[i].taken.early_cycle, plans[i].taken.final_cycle, fall_cycle,
+                                       rise_cycle));
+      drain("register reset with early data outstanding");
+      check_registers("after a register reset with early data outstanding");
+    endtask
+
+    function bit flit_due(transaction t);
+      foreach (scoreboard.data_due[i]) if (scoreboard.data_due[i] == t) return 1;
+      return 0;
+    endfunction
+
+    // the held responses of one transaction go, and those of the others stay held
+    function void release_held(request_plan plan);
+      snoop_event kept[$];
+      foreach (traffic.parked[i])
+        if (traffic.parked[i].group == 2 && traffic.parked[i].tid == plan.tid)
+          traffic.schedule(traffic.parked[i], cycle + (traffic.parked[i].delay < 1 ? 1 : traffic.parked[i].delay));
+        else kept.push_back(traffic.parked[i]);
+      traffic.parked = kept;
+    endfunction
+
+    // Every entry of one bank holds a transaction that must split. The owner's data waits until the bank is full,
+    // so that no entry is freed and allocated again before every entry is in use, whatever order the bank
+    // allocates them in. Each read-only acknowledgment is held until its transaction's early data flit has left.
+    task early_every_entry(int bank, int capacity);
+      request_plan plans[$];
+      request_plan plan;
+      int waiting[$];
+      bit early_seen[$];
+      bit finished[$];
+      int remaining = capacity;
+      int waited = 0;
+      int sent = 0;
+      int early_worst = 0;
+      int final_worst = 0;
+      longint first_header = -1;
+      longint last_header = 0;
+      // The 12-cycle bound holds only without contention, and here the bank's completions share its two packer
+      // credits. Ready entries are chosen round-robin, so at most every other entry goes first, and each credit is
+      // taken to return within those 12 cycles, which lets the bank send one completion in 6. A beat may also fall
+      // behind the other port's beats on its way to the bank.
+      int bound = LATENCY_LIMIT + REORDER_TRAFFIC + (capacity - 1) * LATENCY_LIMIT / 2;
+      $display("%s: early data from every entry of bank %0d, from cycle %0d", test_name, bank, cycle);
+      link(LINK_CREDITS_MAX);
+      for (int i = 0; i < capacity; i++) begin
+        int owner = (i + 5) % AGENTS;
+        int answered = (i + 12) % AGENTS;
+        waiting.push_back((i + 9) % AGENTS);
+        plan = make_plan(line_in_bank(bank), i % AGENTS, (16'h1 << owner) | (16'h1 << waiting[i]) | (16'h1 << answered),
+                         owner);
+        void'(add_response(plan, answered, 0, 2, 1 - (i & 1)));
+        park(add_response(plan, owner, 1, 1, i & 1));
+        void'(held(add_response(plan, waiting[i], 0, 1, 1 - (i & 1))));
+        send(plan);
+        plans.push_back(plan);
+        early_seen.push_back(0);
+        finished.push_back(0);
+      end
+      wait_idle_directory();
+      cycles(4);
+      if (model.live_in_bank(bank) != capacity)
+        bench_report::fail($sformatf("bank %0d holds %0d transactions, expected one in each of its %0d entries", bank,
+                                     model.live_in_bank(bank), capacity));
+      if (dir_ready !== 1'b0) bench_report::fail($sformatf("dir_ready high with every entry of bank %0d in use", bank));
+      expect_read(REG_LIVE, live_expected(), $sformatf("with every entry of bank %0d in use", bank));
+
+      traffic.release_group(1, cycle);
+      while (remaining > 0) begin
+        @(negedge clk);
+        if (++waited > 4 * bound) begin
+          report_stuck($sformatf("early data from every entry of bank %0d", bank));
+          return;
+        end
+        foreach (plans[i]) begin
+          transaction t = plans[i].taken;
+          longint answer;
+          if (finished[i] || t == null) continue;
+          answer = t.counted_cycle[waiting[i]];
+          if (!early_seen[i] && t.data_sent && !flit_due(t)) begin
+            early_seen[i] = 1;
+            sent++;
+            if (cycle - t.data_cycle > early_worst) early_worst = int'(cycle - t.data_cycle);
+            if (first_header < 0 || t.early_cycle < first_header) first_header = t.early_cycle;
+            release_held(plans[i]);
+          end else if (!early_seen[i] && t.data_cycle >= 0 && cycle - t.data_cycle > bound) begin
+            bench_report::fail($sformatf("TID %0d of bank %0d sent no early data in %0d cycles after its data", t.tid, bank,
+                                         bound));
+            release_held(plans[i]);
+            finished[i] = 1;
+            remaining--;
+          end else if (early_seen[i] && t.final_cycle >= 0) begin
+            if (t.final_cycle - answer > final_worst) final_worst = int'(t.final_cycle - answer);
+            if (t.final_cycle > last_header) last_header = t.final_cycle;
+            sent++;
+            finished[i] = 1;
+            remaining--;
+          end else if (answer >= 0 && cycle - answer > bound) begin
+            bench_report::fail($sformatf("TID %0d of bank %0d sent no final acknowledgment in %0d cycles after its last response",
+                                         t.tid, bank, bound));
+            finished[i] = 1;
+            remaining--;
+          end
+        end
+      end
+      drain($sformatf("early data from every entry of bank %0d", bank));
+      foreach (plans[i]) expect_outcome(plans[i], "split", $sformatf("early data from every entry of bank %0d", bank));
+      $display("%s: bank %0d sent %0d completions in %0d cycles, early data flits at most %0d cycles after the data and final acknowledgments at most %0d after the last response, bound %0d",
+               test_name, bank, sent, last_header - first_header + 1, early_worst, final_worst, bound);
+    endtask
+
+    // one transaction at a time, in three shapes over every bank and both ports, each holding a read-only
+    // acknowledgment back until its early data flit has left
+    task measure_early_latency(output int latency);
+      request_plan plan;
+      model.early_timed_phase = 1;
+      model.strict_phase = 1;
+      for (int i = 0; i < 24; i++) begin
+        int bank = i % BANKS;
+        int port = (i / 4) % 2;
+        case (i % 3)
+          0: begin
+            plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+            void'(add_response(plan, 1, 1, 2, port));
+            void'(held(add_response(plan, 2, 0, 1, 1 - port)));
+          end
+          1: begin
+            plan = make_plan(line_in_bank(bank), 3, 16'h00F0, 5);
+            void'(add_response(plan, 4, 0, 2, 1 - port));
+            void'(add_response(plan, 5, 1, 4, port));
+            void'(add_response(plan, 6, 0, 6, 1 - port));
+            void'(held(add_response(plan, 7, 0, 1, port)));
+          end
+          default: begin
+            plan = make_plan(line_in_bank(bank), 8, 16'h0600, 9, 1);
+            void'(add_update(plan, 16'h0800, 1, 2));
+            void'(add_response(plan, 11, 0, 3, 1 - port));
+            void'(add_response(plan, 9, 1, 6, port));
+            void'(held(add_response(plan, 10, 0, 1, 1 - port)));
+          end
+        endcase
+        send(plan);
+        wait_idle_directory();
+        release_after_early(plan, "early data latency");
+        while (model.live_count() != 0 || !scoreboard.idle() || traffic.busy()) @(negedge clk);
+        cycles(4);
+        expect_outcome(plan, "split", "early data latency");
+      end
+      model.early_timed_phase = 0;
+      model.strict_phase = 0;
+      latency = scoreboard.early_latency_max;
+    endtask
   endclass
 
   bench_runner runner;
@@ -2305,6 +2915,8 @@
     $display("%s: %0d requests, %0d and %0d beats, %0d header flits, %0d data flits, %0d cycles", test_name,
              traffic.requests_sent, traffic.beats_sent[0], traffic.beats_sent[1], scoreboard.header_flits,
              scoreboard.data_flits, cycle);
+    $display("%s: headers of kind 0 to 3: %0d %0d %0d %0d", test_name, scoreboard.kinds[KIND_DATALESS],
+             scoreboard.kinds[KIND_DATA], scoreboard.kinds[KIND_FINAL], scoreboard.kinds[KIND_EARLY]);
     if (bench_report::failures != 0) $fatal(1, "BENCH FAIL after %0d failed checks", bench_report::failures);
     $display("BENCH PASS");
     $finish;
diff -ruN a/tb/zorilla_traffic_pkg.sv b/tb/zorilla_traffic_pkg.sv
--- a/tb/zorilla_traffic_pkg.sv
+++ b/tb/zorilla_traffic_pkg.sv
@@ -50,6 +50,7 @@
     bit late;
     int gap;
     snoop_event events[$];
+    transaction taken;
 
     function new();
       tid = -1;
@@ -424,6 +425,7 @@
       request_plan plan = offered;
       offered = null;
       tid_reserved[plan.tid] = 0;
+      plan.taken = model.live[plan.tid];
       requests_sent++;
       foreach (plan.events[i]) begin
         snoop_event e = plan.events[i];
