diff -ruN a/tb/zorilla_ahb_pkg.sv b/tb/zorilla_ahb_pkg.sv
--- a/tb/zorilla_ahb_pkg.sv
+++ b/tb/zorilla_ahb_pkg.sv
@@ -18,6 +18,8 @@
     logic [31:0] rdata;
     int waits;
     realtime address_time;
+    // the last clk edge before the transfer ended
+    longint done_cycle;
 
     function new(bit write = 0, logic [11:0] addr = 0, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
       this.sel = 1;
@@ -35,6 +37,7 @@
       this.rdata = 0;
       this.waits = 0;
       this.address_time = 0;
+      this.done_cycle = -1;
     endfunction
 
     function bit to_slave();
@@ -160,6 +163,7 @@
             data_phase.rdata = hrdata;
           end
           data_phase.done = 1;
+          data_phase.done_cycle = bench_report::cycle;
         end
         data_phase = address_phase;
         address_phase = null;
diff -ruN a/tb/zorilla_model_pkg.sv b/tb/zorilla_model_pkg.sv
--- a/tb/zorilla_model_pkg.sv
+++ b/tb/zorilla_model_pkg.sv
@@ -15,10 +15,15 @@
   localparam int PORT_WAIT = RESPONSE_CREDITS * 3;
   // the shortest path from a beat or update on its port to a header flit (Pipeline and latency)
   localparam int HEADER_CYCLES_MIN = 9;
+  // and to the end of the first completion select that can see it, three edges ahead of the header flit
+  localparam int SELECT_CYCLES = 6;
   // how far a beat may fall behind another port's beat on its way to one bank: two cycles for a bank taken by a
   // data response in directed cases, and more behind queued beats in random traffic
   localparam int REORDER_DIRECTED = 3;
   localparam int REORDER_TRAFFIC = 16;
+  // a CONTROL write that changes the early data enable bit acts on every completion select that ends after this
+  // edge of clk after its acknowledgment
+  localparam int ENABLE_CYCLES = 8;
 
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
@@ -31,6 +36,7 @@
   localparam logic [11:0] REG_FLITS = 12'h020;
   localparam logic [11:0] REG_COMPLETIONS = 12'h024;
   localparam logic [31:0] ID_VALUE = 32'h5A52_0002;
+  localparam logic [31:0] CONTROL_EARLY = 32'h10;
 
   typedef enum int {
     DROP_HEADER,
@@ -180,6 +186,8 @@
     // first pin cycle from which early data could be chosen, allowing beats of other ports to fall behind
     longint possible_directed;
     longint possible_traffic;
+    // it was eligible but for CONTROL bit 4
+    bit withheld;
 
     function longint possible_from();
       return strict ? possible_directed : possible_traffic;
@@ -225,6 +233,21 @@
     bit strict_phase;
     bit early_timed_phase;
 
+    // CONTROL bit 4 as last written, whether the banks may already follow a set bit and whether they must, and
+    // the cycles in which a completion select may have seen it set, each an interval ending at -1 while open
+    bit early_enable;
+    bit early_may;
+    bit early_must;
+    longint early_due;
+    longint may_start[$];
+    longint may_end[$];
+    longint withheld;
+    // cycles in which a bank was surely held by CONTROL, from the end of the write that held it to the start of
+    // the one that freed it
+    int held_bank[$];
+    longint held_from[$];
+    longint held_to[$];
+
     // beat 0 kept on each port, for the first half of the line
     bit first_kept[2];
     logic [7:0] first_tid[2];
@@ -233,6 +256,7 @@
     function new();
       trace_tid = -1;
       trace_latency = -1;
+      withheld = 0;
       reset();
     endfunction
 
@@ -247,6 +271,82 @@
       for (int i = 0; i < 2; i++) first_kept[i] = 0;
       completions = 0;
       control = 0;
+      early_enable = 0;
+      early_may = 0;
+      early_must = 0;
+      early_due = -1;
+      may_start.delete();
+      may_end.delete();
+      held_bank.delete();
+      held_from.delete();
+      held_to.delete();
+    endfunction
+
+    function void hold_begin(int bank, longint cycle);
+      held_bank.push_back(bank);
+      held_from.push_back(cycle);
+      held_to.push_back(-1);
+    endfunction
+
+    function void hold_end(int bank, longint cycle);
+      foreach (held_bank[i]) if (held_bank[i] == bank && held_to[i] < 0) held_to[i] = cycle;
+    endfunction
+
+    // the first cycle from this one in which a bank may have selected a completion
+    function longint unheld_from(int bank, longint cycle);
+      bit moved = 1;
+      while (moved) begin
+        moved = 0;
+        foreach (held_bank[i])
+          if (held_bank[i] == bank && held_to[i] > cycle && held_from[i] <= cycle) begin
+            cycle = held_to[i];
+            moved = 1;
+          end
+      end
+      return cycle;
+    endfunction
+
+    // a CONTROL write that changes bit 4 starts: from now the banks may follow a set bit, and need no longer
+    // follow a cleared one
+    function void enable_start(longint cycle, bit value);
+      if (value == early_enable) return;
+      if (value && !early_may) begin
+        early_may = 1;
+        may_start.push_back(cycle);
+        may_end.push_back(-1);
+      end
+      if (!value) early_must = 0;
+      retrack(cycle);
+    endfunction
+
+    // the write was acknowledged after this edge
+    function void enable_written(longint cycle, bit value);
+      if (value == early_enable) return;
+      early_enable = value;
+      early_due = cycle + ENABLE_CYCLES;
+    endfunction
+
+    // at every edge, ahead of its transfers
+    function void clock(longint cycle);
+      if (early_due < 0 || cycle < early_due) return;
+      early_due = -1;
+      early_must = early_enable;
+      if (!early_enable && early_may) begin
+        early_may = 0;
+        may_end[may_end.size() - 1] = cycle + 1;
+      end
+      retrack(cycle);
+    endfunction
+
+    function void retrack(longint cycle);
+      foreach (live[i]) if (live[i] != null) track(live[i], cycle);
+    endfunction
+
+    // a completion select that ended at some edge from first to last may have seen the bit set
+    function bit enabled_within(longint first, longint last);
+      foreach (may_start[i])
+        if (may_start[i] <= last && (may_end[i] < 0 || may_end[i] > first)) return 1;
+      return 0;
     endfunction
 
     function void count_error(int kind);
@@ -282,13 +382,19 @@
     endfunction
 
     // eligible for early data: data counted, no agent that is not read-only owes a response, no update awaited,
-    // not complete. early data is also possible just after the last read-only acknowledgment, which another
-    // port's data may overtake on its way to the bank
+    // not complete, and the banks must follow CONTROL bit 4 set. early data is also possible just after the last
+    // read-only acknowledgment, which another port's data may overtake on its way to the bank. the bit is
+    // judged apart from this, in the scoreboard
     function void track(transaction t, longint cycle);
       int last = t.eligible_start.size() - 1;
       bit open = last >= 0 && t.eligible_end[last] < 0;
-      bit eligible = t.has_data && t.other == 0 && !t.complete && !t.awaiting;
+      bit ready = t.has_data && t.other == 0 && !t.complete && !t.awaiting;
+      bit eligible = ready && early_must;
       if (t.data_sent) return;
+      if (ready && !early_may && !t.withheld) begin
+        t.withheld = 1;
+        withheld++;
+      end
       if (eligible && !open) begin
         t.eligible_start.push_back(cycle);
         t.eligible_end.push_back(-1);
@@ -341,6 +447,7 @@
       t.last_readonly_cycle = -1000;
       t.possible_directed = -1;
       t.possible_traffic = -1;
+      t.withheld = 0;
       for (int i = 0; i < AGENTS; i++) begin
         t.counted_cycle[i] = -1;
         t.fields[i] = 0;
@@ -472,6 +579,7 @@
     longint bound_from;
     int bound_worst;
     longint line_left[logic [45:0]];
+    longint line_complete[logic [45:0]];
 
     function new(zorilla_model model);
       this.model = model;
@@ -619,6 +727,7 @@
                                        tid, held));
       end
       line_left[t.addr] = cycle;
+      line_complete[t.addr] = t.complete_cycle;
       t.final_cycle = cycle;
       model.trace(cycle, tid, $sformatf("header of kind %0d at position %0d", kind, position));
       expected = model.header_of(t);
@@ -651,6 +760,16 @@
         if (t.complete) state = {state, ", complete"};
         bench_report::fail($sformatf("early data completion for TID %0d, which was not eligible %0d cycles before (%s)", t.tid,
                                      HEADER_CYCLES_MIN, state));
+      end else begin
+        // the edges between which the bank selected it: not before it was eligible, nor before its predecessor on
+        // the line had completed, nor while the bank was held
+        longint from = possible + SELECT_CYCLES;
+        if (line_complete.exists(t.addr) && line_complete[t.addr] + SELECT_CYCLES > from)
+          from = line_complete[t.addr] + SELECT_CYCLES;
+        from = model.unheld_from(t.bank, from);
+        if (!model.enabled_within(from, cycle - (HEADER_CYCLES_MIN - SELECT_CYCLES)))
+          bench_report::fail($sformatf("early data completion for TID %0d, selected at edge %0d or later while CONTROL bit 4 was clear in the banks",
+                                       t.tid, from));
       end
       if (model.control[t.bank] && possible > model.hold_since[t.bank])
         bench_report::fail($sformatf("bank %0d sent early data for TID %0d while CONTROL held it", t.bank, t.tid));
diff -ruN a/tb/zorilla_rsp_tb.sv b/tb/zorilla_rsp_tb.sv
--- a/tb/zorilla_rsp_tb.sv
+++ b/tb/zorilla_rsp_tb.sv
@@ -292,6 +292,7 @@
                traffic.credits[0], traffic.link_counter, cmp_valid);
 
     // transfers of this cycle
+    model.clock(cycle);
     if (since_rise >= active_edge) begin
       if (cmp_valid === 1'b1) begin
         if (traffic.link_counter <= 0) bench_report::fail("cmp_valid without a link credit");
@@ -505,6 +506,11 @@
 
   // the runs, as methods so that the simulator keeps each a routine of its own
   class bench_runner;
+    // the run sets CONTROL bit 4 once it is up and keeps it in every CONTROL write, or never sets it
+    bit early_data_run;
+    bit clear_run;
+    // the last clk edge before the last CONTROL write was acknowledged
+    longint control_acknowledged;
 
     // waits
 
@@ -621,15 +627,47 @@
                                      register_name(addr), size));
     endtask
 
-    // CONTROL in the model holds a bank from the write's end, and frees it from the write's start
-    task write_control(logic [31:0] value);
+    // CONTROL in the model holds a bank from the write's end, and frees it from the write's start. a change of
+    // bit 4 waits until the last one has surely reached the banks, so that the model has one change in flight
+    task write_control_word(logic [31:0] value);
+      ahb_transfer t = new(1, REG_CONTROL, value);
+      if (value[4] != model.early_enable)
+        while (model.early_due >= 0) @(negedge clk);
+      for (int bank = 0; bank < BANKS; bank++)
+        if (model.control[bank] && !value[bank]) model.hold_end(bank, cycle);
       model.control = model.control & value[3:0];
-      reg_write(REG_CONTROL, value);
+      model.enable_start(cycle, value[4]);
+      ahb_run(t);
+      check_okay(t);
+      model.enable_written(t.done_cycle, value[4]);
+      control_acknowledged = t.done_cycle;
       for (int bank = 0; bank < BANKS; bank++)
-        if (value[bank] && !model.control[bank]) model.hold_since[bank] = cycle;
+        if (value[bank] && !model.control[bank]) begin
+          model.hold_since[bank] = cycle;
+          model.hold_begin(bank, cycle);
+        end
       model.control = value[3:0];
     endtask
 
+    // the hold bits, with bit 4 kept as it was last written, as software does by a read, modify and write
+    task write_control(logic [31:0] value);
+      write_control_word({value[31:5], model.early_enable, value[3:0]});
+    endtask
+
+    function logic [31:0] early_bit();
+      return model.early_enable ? CONTROL_EARLY : 32'h0;
+    endfunction
+
+    function logic [31:0] control_value();
+      return {28'h0, model.control} | early_bit();
+    endfunction
+
+    // bit 4 alone changes, and is read back
+    task set_early(bit enable);
+      write_control_word({27'h0, enable, model.control});
+      expect_read(REG_CONTROL, control_value(), "after bit 4 was written");
+    endtask
+
     function logic [31:0] live_expected();
       logic [31:0] value = 0;
       for (int bank = 0; bank < BANKS; bank++) value[8*bank +: 7] = 7'(model.live_in_bank(bank));
@@ -646,7 +684,7 @@
       end
       expect_read(REG_ID, ID_VALUE, where);
       expect_read(REG_STATUS, 32'h0, where);
-      expect_read(REG_CONTROL, {28'h0, model.control}, where);
+      expect_read(REG_CONTROL, control_value(), where);
       expect_read(REG_ERR_HEADER, 32'(model.errors[DROP_HEADER]), where);
       expect_read(REG_ERR_UNKNOWN, 32'(model.errors[DROP_UNKNOWN]), where);
       expect_read(REG_ERR_DUPLICATE, 32'(model.errors[DROP_DUPLICATE]), where);
@@ -807,7 +845,16 @@
           default: link(pick(8, 64), pick(60, 100));
         endcase
         traffic.random_requests = 1;
-        cycles(pick(500, 1000));
+        if (early_data_run && pick(0, 1) == 1) begin
+          // bit 4 cleared and set again in mid-traffic, with early data outstanding
+          cycles(pick(100, 400));
+          set_early(0);
+          cycles(pick(100, 300));
+          set_early(1);
+          cycles(pick(100, 300));
+        end else begin
+          cycles(pick(500, 1000));
+        end
         if (pick(0, 3) == 0) begin
           link(0);
           cycles(pick(100, 400));
@@ -1710,11 +1757,14 @@
       end
     endtask
 
-    // CONTROL across the whole hclk cycle after the address phase, the clearing writes mostly across its first half
+    // CONTROL across the whole hclk cycle after the address phase, with bit 4 alone and with a hold bit, and the
+    // clearing writes mostly across its first half
     task crossing_write_resets();
       real lengths[7] = '{0.1, 0.25, 0.5, 0.9, 1.4, 2.0, 3.0};
       drain("ahead of the writes crossing a core reset");
-      for (int i = 0; i < 14; i++) crossing_write(REG_CONTROL, 32'h1 << (i % BANKS), 0.1 + i * 4.7 / 13.0, lengths[(3 * i) % 7]);
+      for (int i = 0; i < 14; i++)
+        crossing_write(REG_CONTROL, CONTROL_EARLY | (i % 2 == 1 ? 32'h1 << (i % BANKS) : 32'h0), 0.1 + i * 4.7 / 13.0,
+                       lengths[(3 * i) % 7]);
       for (int i = 0; i < 7; i++) crossing_write(REG_ERR_UNKNOWN, noise.next(), 0.1 + 0.4 * i, lengths[(2 * i) % 7]);
       for (int i = 0; i < 3; i++) crossing_write(REG_COMPLETIONS, noise.next(), 0.1 + 1.5 * i, lengths[(5 * i) % 7]);
     endtask
@@ -1731,7 +1781,7 @@
         realtime rise;
         bit risen = 0;
         bit fallen = 0;
-        write_control(32'h9);
+        write_control_word(32'h19);
         @(negedge hclk);
         for (int j = 0; j < 12; j++) begin
           t = new(0, j == i + 1 ? REG_CONTROL : REG_STATUS);
@@ -1903,7 +1953,7 @@
         link(24, 40);
         traffic.random_requests = 1;
         cycles(100 + 23 * i);
-        write_control(32'h1 << i);
+        write_control_word((32'h1 << i) | CONTROL_EARLY);
         cycles(20);
 
         plan = make_plan(line_in_bank(3 - i), 1, 16'h000C, -1);
@@ -2067,6 +2117,7 @@
       realtime fall;
       realtime second_edge;
       longint taken;
+      longint early_before;
       watchdog_cycles = 60000;
 
       for (int i = 0; i < 4; i++) begin
@@ -2074,7 +2125,8 @@
         new_hot_lines(3);
         link(LINK_CREDITS_MAX);
         traffic.random_requests = 1;
-        if (i % 2 == 1) write_control(32'h5);
+        // bit 4 set ahead of two of the resets, each of which must clear it
+        if (i % 2 == 1) write_control_word(32'h15);
         cycles(200 + 37 * i);
 
         // a core register read still crossing when the reset falls
@@ -2113,7 +2165,7 @@
         #(phases[(i + 1) % 4] * period_ns) rst_n = 1'b1;
         second_edge = last_clk_edge + 2.0 * period_ns;
         while (!waiting.done) @(negedge hclk);
-        if (!waiting.error && waiting.rdata !== {28'h0, (i % 2 == 1) ? 4'h5 : 4'h0})
+        if (!waiting.error && waiting.rdata !== ((i % 2 == 1) ? 32'h15 : 32'h0))
           bench_report::fail($sformatf("CONTROL read across the reset returned %h", waiting.rdata));
 
         // first cycle after the reset: a request, and a register access
@@ -2147,13 +2199,15 @@
       status_release();
       sub_cycle_resets();
 
-      // hresetn alone, with the core running
+      // hresetn alone, with the core running and bit 4 set: the bit stays and early data goes on
       mix(.requests(60), .sharers(4), .late(20), .delay(10), .errors(30));
       traffic.random_requests = 1;
+      set_early(1);
       cycles(500);
+      early_before = scoreboard.kinds[KIND_EARLY];
       for (int i = 0; i < 3; i++) begin
-        logic [31:0] earlier = {28'h0, model.control};
-        logic [31:0] written = 32'h0000_0006 >> i;
+        logic [31:0] earlier = control_value();
+        logic [31:0] written = (32'h0000_0006 >> i) | CONTROL_EARLY;
         waiting = new(1, REG_CONTROL, written);
         fork
           ahb_run(waiting);
@@ -2181,7 +2235,8 @@
         expect_read(REG_STATUS, 32'h0, "after the register reset");
         cycles(300);
       end
-      write_control(32'h0);
+      if (scoreboard.kinds[KIND_EARLY] == early_before) bench_report::fail("no early data completion through the register resets");
+      write_control_word(32'h0);
       drain("register resets");
       check_registers("after the register resets");
       early_core_reset();
@@ -2207,12 +2262,15 @@
       reg_write(REG_FLITS, 32'hFFFF_FFFF);
       check_registers("after writes to read-only registers");
 
-      // CONTROL keeps bits 3:0
-      write_control(32'hFFFF_FFF5);
-      expect_read(REG_CONTROL, 32'h5);
-      write_control(32'h0000_000A);
+      // CONTROL keeps bits 4:0, and bit 4 reads back as written
+      write_control_word(32'hFFFF_FFF5);
+      expect_read(REG_CONTROL, 32'h15);
+      write_control_word(32'h0000_000A);
       expect_read(REG_CONTROL, 32'hA);
-      write_control(32'h0);
+      write_control_word(32'hFFFF_FFE0);
+      expect_read(REG_CONTROL, 32'h0);
+      write_control_word(CONTROL_EARLY);
+      expect_read(REG_CONTROL, CONTROL_EARLY);
 
       // size, alignment and offset
       for (int size = 0; size < 8; size++)
@@ -2230,7 +2288,7 @@
         expect_error(0, unmapped[i]);
         expect_error(1, unmapped[i], 3'd2, 32'hF);
       end
-      expect_read(REG_CONTROL, 32'h0, "after refused writes");
+      expect_read(REG_CONTROL, control_value(), "after refused writes");
 
       // transfers that are not taken
       t = new(1, REG_CONTROL, 32'hF);
@@ -2242,17 +2300,17 @@
       t = new(1, REG_CONTROL, 32'hF);
       t.sel = 0;
       ahb_run(t);
-      expect_read(REG_CONTROL, 32'h0, "after transfers not for it");
+      expect_read(REG_CONTROL, control_value(), "after transfers not for it");
 
       // SEQ is taken like NONSEQ
-      t = new(1, REG_CONTROL, 32'h3);
+      t = new(1, REG_CONTROL, 32'h3 | early_bit());
       t.trans = 2'b11;
       ahb_run(t);
       check_okay(t);
       model.control = 4'h3;
       model.hold_since[0] = cycle;
       model.hold_since[1] = cycle;
-      expect_read(REG_CONTROL, 32'h3);
+      expect_read(REG_CONTROL, control_value());
       write_control(32'h0);
 
       // another slave's wait states hold the address phase
@@ -2260,14 +2318,14 @@
         t = new(1, REG_CONTROL, 32'hF);
         t.sel = 0;
         t.phantom_waits = waits;
-        behind = new(1, REG_CONTROL, 32'(waits + 4));
+        behind = new(1, REG_CONTROL, 32'(waits + 4) | early_bit());
         behind.pipelined = 1;
         ahb.queue.push_back(t);
         ahb_run(behind);
         check_okay(behind);
         model.control = 4'(waits + 4);
         for (int bank = 0; bank < BANKS; bank++) model.hold_since[bank] = cycle;
-        expect_read(REG_CONTROL, 32'(waits + 4), "after a write behind another slave's wait states");
+        expect_read(REG_CONTROL, control_value(), "after a write behind another slave's wait states");
       end
       write_control(32'h0);
 
@@ -2290,7 +2348,7 @@
       end
       while (!burst[3].done) @(negedge hclk);
       foreach (burst[i]) check_okay(burst[i]);
-      if (burst[0].rdata !== 32'h0 || burst[1].rdata !== ID_VALUE || burst[2].rdata !== 32'h0 || burst[3].rdata !== 32'h0)
+      if (burst[0].rdata !== control_value() || burst[1].rdata !== ID_VALUE || burst[2].rdata !== 32'h0 || burst[3].rdata !== 32'h0)
         bench_report::fail("back-to-back reads returned wrong values");
 
       // each hold bit stops its bank alone
@@ -2319,6 +2377,11 @@
       early_hold_cases();
       early_live_cases();
       check_registers("after the holds of early data");
+      early_clear_outstanding();
+      early_clear_held();
+      enable_edge_sweep(0);
+      enable_edge_sweep(1);
+      check_registers("after bit 4 was cleared and set");
 
       // counters
       mix(.requests(70), .sharers(5), .late(30), .delay(20), .errors(70));
@@ -2945,8 +3008,9 @@
       expect_read(REG_COMPLETIONS, 32'(4 * BANKS), "after the split transactions");
     endtask
 
-    // a core reset alone with early data sent and final acknowledgments owed, then a request that reuses one of
-    // their TIDs at the first edge at which the core takes one, and a register access in the first hclk cycle
+    // a core reset alone with bit 4 set, early data sent and final acknowledgments owed, then a request that
+    // reuses one of their TIDs at the first edge at which the core takes one, and a register access in the first
+    // hclk cycle. the bit reads 0 after the reset, and no early data follows until it is set again
     task early_core_reset();
       request_plan pending[$];
       request_plan plan;
@@ -2958,6 +3022,7 @@
       mix(.requests(50), .sharers(4), .late(20), .data(80), .delay(8));
       link(LINK_CREDITS_MAX);
       traffic.random_requests = 1;
+      set_early(1);
       cycles(100);
       for (int bank = 0; bank < BANKS; bank++) begin
         plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
@@ -2989,14 +3054,24 @@
         bench_report::fail($sformatf("request reusing TID %0d taken at edge %0d after rst_n rose, expected %0d", tid,
                                      plan.taken.request_cycle - rise_cycle, LIVE_EDGE));
       wait_core_up("with early data outstanding");
-      release_after_early(plan, "first request after the core reset");
+      expect_read(REG_CONTROL, 32'h0, "after a core reset with bit 4 set");
+      release_after_data(plan, "first request after the core reset");
       drain("core reset with early data outstanding");
-      expect_outcome(plan, "split", "first request after the core reset");
+      expect_outcome(plan, "whole", "first request after the core reset, with bit 4 clear");
+
+      // random traffic with the bit clear, then early data again once it is set
+      mix(.requests(60), .sharers(6), .late(20), .owner(90), .data(90), .delay(8));
+      traffic.random_requests = 1;
+      cycles(300);
+      drain("traffic after the core reset, with bit 4 clear");
+      set_early(1);
+      split_case(1, "early data once bit 4 is set again after the core reset");
+      set_early(0);
       check_registers("after a core reset with early data outstanding");
     endtask
 
-    // a register reset alone while early data and final acknowledgments leave, then an access in the first cycle
-    // after it
+    // a register reset alone with bit 4 set while early data and final acknowledgments leave, then an access in
+    // the first cycle after it. the bit stays set and early data goes on
     task early_register_reset();
       request_plan plans[$];
       request_plan plan;
@@ -3008,7 +3083,7 @@
       mix(.requests(40), .sharers(4), .late(20), .data(80), .delay(8));
       traffic.random_requests = 1;
       cycles(100);
-      write_control(32'h0);
+      write_control_word(CONTROL_EARLY);
       for (int bank = 0; bank < BANKS; bank++) begin
         plan = make_plan(line_in_bank(bank), 0, 16'h000E, 1);
         void'(add_response(plan, 1, 1, 16, bank & 1));
@@ -3034,16 +3109,178 @@
       check_okay(t);
       if (t.address_time > rise + 6.0 * hclk_half_ns)
         bench_report::fail("CONTROL read not taken in the first cycle after the register reset");
-      if (t.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h after a register reset", t.rdata));
+      if (t.rdata !== CONTROL_EARLY)
+        bench_report::fail($sformatf("CONTROL reads %h after a register reset, expected %h", t.rdata, CONTROL_EARLY));
       foreach (plans[i])
         if (plans[i].taken.early_cycle <= fall_cycle || plans[i].taken.final_cycle < 0 || plans[i].taken.final_cycle > rise_cycle)
           bench_report::fail($sformatf("TID %0d sent early data at cycle %0d and its final acknowledgment at %0d, not both in the register reset from %0d to %0d",
                                        plans[i].tid, plans[i].taken.early_cycle, plans[i].taken.final_cycle, fall_cycle,
                                        rise_cycle));
       drain("register reset with early data outstanding");
+      split_case(2, "early data after the register reset");
+      write_control_word(32'h0);
       check_registers("after a register reset with early data outstanding");
     endtask
 
+    // held 40 cycles past the data, well after the 12 in which early data would leave, so that a transaction
+    // that the banks may not split ends with one data completion
+    task release_after_data(request_plan plan, string what, int limit = 400);
+      int waited = 0;
+      while (plan.taken == null || plan.taken.data_cycle < 0 || cycle < plan.taken.data_cycle + 40) begin
+        @(negedge clk);
+        if (++waited > limit) begin
+          bench_report::fail($sformatf("%s: data not counted in %0d cycles", what, limit));
+          break;
+        end
+      end
+      release_held(plan);
+    endtask
+
+    // a transaction that could split: owner data and one read-only acknowledgment, held back
+    function request_plan could_split(int bank, int port);
+      request_plan plan = make_plan(line_in_bank(bank), 0, 16'h0006, 1);
+      void'(add_response(plan, 1, 1, 2, port));
+      void'(held(add_response(plan, 2, 0, 1, 1 - port)));
+      return plan;
+    endfunction
+
+    task split_case(int bank, string what);
+      request_plan plan = could_split(bank, bank & 1);
+      request_plan plans[$];
+      plans = {plan};
+      run_directed(plans, what, plan);
+      expect_outcome(plan, "split", what);
+    endtask
+
+    task whole_case(int bank, string what);
+      request_plan plan = could_split(bank, bank & 1);
+      model.strict_phase = 1;
+      send(plan);
+      wait_idle_directory();
+      model.strict_phase = 0;
+      release_after_data(plan, what);
+      drain(what);
+      expect_outcome(plan, "whole", what);
+    endtask
+
+    // after power-up the bit is clear, so a transaction that could split ends whole until software sets it
+    task enable_early_data();
+      $display("%s: bit 4 set after power-up, from cycle %0d", test_name, cycle);
+      whole_case(0, "a transaction that could split, before bit 4 is set");
+      set_early(1);
+      split_case(1, "the first transaction after bit 4 is set");
+    endtask
+
+    // bit 4 cleared in mid-traffic while every bank has sent early data and owes its final acknowledgment, and
+    // while another transaction in each bank waits for its owner's data. the first must still send its final
+    // acknowledgment, and the second, whose data comes once the clear has reached the banks, must end with one
+    // data completion. then early data again once the bit is set in mid-traffic
+    task early_clear_outstanding();
+      request_plan sent[$];
+      request_plan waiting[$];
+      request_plan plan;
+      $display("%s: bit 4 cleared with early data outstanding, from cycle %0d", test_name, cycle);
+      mix(.requests(40), .sharers(6), .late(20), .owner(90), .data(90), .delay(8));
+      link(LINK_CREDITS_MAX);
+      traffic.random_requests = 1;
+      cycles(100);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        plan = could_split(bank, bank & 1);
+        send(plan);
+        sent.push_back(plan);
+        plan = could_split(bank, 1 - (bank & 1));
+        park(plan.events[0]);
+        send(plan);
+        waiting.push_back(plan);
+      end
+      wait_idle_directory();
+      foreach (sent[i]) wait_early(sent[i], "bit 4 cleared with early data outstanding");
+
+      set_early(0);
+      while (model.early_due >= 0) @(negedge clk);
+      traffic.release_group(1, cycle);
+      foreach (waiting[i]) release_after_data(waiting[i], "data after bit 4 was cleared");
+      foreach (sent[i]) release_held(sent[i]);
+      cycles(200);
+      foreach (sent[i])
+        if (sent[i].taken.final_cycle < 0)
+          bench_report::fail($sformatf("TID %0d sent early data before bit 4 was cleared and no final acknowledgment after",
+                                       sent[i].tid));
+
+      set_early(1);
+      cycles(200);
+      drain("bit 4 cleared and set in mid-traffic");
+      foreach (waiting[i]) expect_outcome(waiting[i], "whole", "owner data after bit 4 was cleared");
+      for (int bank = 0; bank < BANKS; bank++) split_case(bank, "early data after bit 4 was set again");
+    endtask
+
+    // a bank held by CONTROL while its transaction is ready for early data, with bit 4 cleared before the bank is
+    // freed. the transaction has not sent early data when the bit is clear, so it ends with one data completion
+    task early_clear_held();
+      request_plan plan;
+      $display("%s: bit 4 cleared in a held bank, from cycle %0d", test_name, cycle);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        write_control(32'h1 << bank);
+        plan = could_split(bank, bank & 1);
+        send(plan);
+        wait_idle_directory();
+        cycles(40);
+        set_early(0);
+        write_control(32'h0);
+        release_after_data(plan, "held while ready for early data");
+        drain("held while ready for early data");
+        expect_outcome(plan, "whole", "held while ready for early data, freed after bit 4 was cleared");
+        set_early(1);
+      end
+    endtask
+
+    // the owner's data from 56 cycles before to 52 cycles after the start of a CONTROL write that changes bit 4.
+    // the model holds the banks to the old value until the write starts and to the new one from the eighth edge
+    // after its acknowledgment, and the read-only acknowledgment is held well past the data. the offsets are
+    // counted at the functional period and grow with a faster clk, which takes more cycles over the write
+    task enable_edge_sweep(bit enable);
+      string change = "cleared";
+      string outcomes = "";
+      real stretch = FUNCTIONAL_NS / period_ns;
+      if (stretch < 1.0) stretch = 1.0;
+      if (enable) change = "set";
+      $display("%s: owner data around the write by which bit 4 is %s, from cycle %0d", test_name, change, cycle);
+      for (int nominal = -56; nominal <= 52; nominal += 6) begin
+        int bank = ((nominal + 56) / 6) % BANKS;
+        int offset = int'($floor(real'(nominal) * stretch + 0.5));
+        request_plan plan = could_split(bank, bank & 1);
+        longint acknowledged;
+        longint after;
+        string what;
+        if (model.early_enable == enable) set_early(!enable);
+        park(plan.events[0]);
+        model.strict_phase = 1;
+        send(plan);
+        wait_idle_directory();
+        model.strict_phase = 0;
+        while (model.early_due >= 0) @(negedge clk);
+        fork
+          begin
+            if (offset > 0) cycles(offset);
+            traffic.release_group(1, cycle);
+            release_after_data(plan, "owner data around a write of bit 4");
+          end
+          begin
+            if (offset < 0) cycles(-offset);
+            write_control_word({27'h0, enable, model.control});
+            acknowledged = control_acknowledged;
+          end
+        join
+        drain("owner data around a write of bit 4");
+        after = plan.taken.data_cycle - acknowledged;
+        what = $sformatf("owner data %0d cycles after the write by which bit 4 was %s", after, change);
+        if (after >= ENABLE_CYCLES) expect_outcome(plan, enable ? "split" : "whole", what);
+        outcomes = {outcomes, $sformatf(" %0d:%s", after, outcome(plan))};
+      end
+      $display("%s: bit 4 %s, owner data cycles after the write's acknowledgment and outcome:%s", test_name, change, outcomes);
+      expect_read(REG_CONTROL, control_value(), "after the writes of bit 4");
+    endtask
+
     function bit flit_due(transaction t);
       foreach (scoreboard.data_due[i]) if (scoreboard.data_due[i] == t) return 1;
       return 0;
@@ -3216,6 +3453,11 @@
     for (int i = 0; i < 2; i++) pass_history[i] = '0;
 
     runner.power_on();
+    // the runs that leave CONTROL bit 4 clear, and so keep the completions of the base revision. the reset run
+    // sets it only ahead of some of its core resets and for its register resets
+    runner.clear_run = (test_name == "traffic" && seed == 1) || test_name == "nocredit";
+    runner.early_data_run = !runner.clear_run && test_name != "reset";
+    if (runner.early_data_run) runner.enable_early_data();
     case (test_name)
       "traffic": runner.test_traffic();
       "late": runner.test_late();
@@ -3244,6 +3486,12 @@
              scoreboard.data_flits, cycle);
     $display("%s: headers of kind 0 to 3: %0d %0d %0d %0d", test_name, scoreboard.kinds[KIND_DATALESS],
              scoreboard.kinds[KIND_DATA], scoreboard.kinds[KIND_FINAL], scoreboard.kinds[KIND_EARLY]);
+    $display("%s: %0d transactions eligible for early data but for CONTROL bit 4", test_name, model.withheld);
+    if (runner.clear_run) begin
+      if (scoreboard.kinds[KIND_FINAL] != 0 || scoreboard.kinds[KIND_EARLY] != 0)
+        bench_report::fail("a split completion in a run that leaves CONTROL bit 4 clear");
+      if (model.withheld == 0) bench_report::fail("no transaction was eligible for early data but for CONTROL bit 4");
+    end
     if (bench_report::failures != 0) $fatal(1, "BENCH FAIL after %0d failed checks", bench_report::failures);
     $display("BENCH PASS");
     $finish;
