--- a/rtl/bank/bank_entry.sv
+++ b/rtl/bank/bank_entry.sv
@@ -12,9 +12,11 @@
   input  logic [15:0]            request_requester_mask,
   input  logic                   request_owner_valid,
   input  logic [3:0]             request_owner,
+  input  logic [15:0]            request_read_only,
   input  logic                   request_late,
   input  logic [5:0]             request_count,
   input  logic                   request_done,
+  input  logic [5:0]             request_other_count,
   input  logic                   request_chained,
   input  logic                   set_successor,
   input  logic [INDEX_WIDTH-1:0] successor_index,
@@ -44,10 +46,13 @@
   output logic                   update_live,
 
   input  logic                   grant,
+  input  logic                   early_grant,
   input  logic                   release_wait,
   input  logic                   retire,
   output logic                   valid,
   output logic                   ready,
+  output logic                   early,
+  output logic                   data_sent,
   output logic [7:0]             tid,
   output logic [3:0]             requester,
   output logic [15:0]            acked,
@@ -61,7 +66,10 @@
   logic [45:0] tag;
   logic        owner_valid;
   logic [3:0]  owner;
+  logic [15:0] read_only;
   logic [5:0]  count;
+  logic [5:0]  other_count;
+  logic        early_ready;
   logic        awaiting;
   logic        done;
   logic        sent;
@@ -69,14 +77,22 @@
   logic        tail;
   logic        duplicate;
   logic        counted;
+  logic        from_read_only;
+  logic        other_counted;
   logic [5:0]  plain_step;
   logic [5:0]  counted_step;
   logic [5:0]  plain_sum;
   logic [5:0]  counted_sum;
   logic [5:0]  count_next;
   logic        zero_next;
+  logic [5:0]  other_plain_sum;
+  logic [5:0]  other_counted_sum;
+  logic [5:0]  other_count_next;
+  logic        other_zero_next;
   logic        awaiting_next;
   logic        done_next;
+  logic        carries_data_next;
+  logic        early_ready_next;
 
   // fields written only at allocation
   clock_gate u_field_gate (
@@ -93,6 +109,7 @@
     requester <= request_requester;
     owner_valid <= request_owner_valid;
     owner <= request_owner;
+    read_only <= request_read_only;
   end
 
   // lookups in B1
@@ -107,6 +124,8 @@
   assign duplicate = |(acked & agent_mask);
   assign response_duplicate = response_live & duplicate;
   assign counted = response_live & ~duplicate & response_counts;
+  assign from_read_only = |(read_only & agent_mask);
+  assign other_counted = counted & ~from_read_only;
 
   // both outcomes of the response are summed ahead, so the late duplicate check only picks one
   assign plain_step = update_live ? update_step : 6'h00;
@@ -118,14 +137,28 @@
   assign awaiting_next = awaiting & ~(update_live & update_last);
   assign done_next = zero_next & ~awaiting_next;
 
+  assign carries_data_next = carries_data | (counted & response_carries_data);
+
+  // second count, summed beside the first from the same steps
+  assign other_plain_sum = other_count + plain_step;
+  assign other_counted_sum = other_count + counted_step;
+  assign other_count_next = other_counted ? other_counted_sum : other_plain_sum;
+  assign other_zero_next = other_counted ? (other_counted_sum == 6'd0) : (other_plain_sum == 6'd0);
+
+  // early data once the line is counted and only read-only sharers still owe
+  assign early_ready_next = carries_data_next & other_zero_next & ~awaiting_next & ~done_next;
+
   // entry state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= 1'b0;
       count <= 6'd0;
+      other_count <= 6'd0;
+      early_ready <= 1'b0;
       awaiting <= 1'b0;
       done <= 1'b0;
       sent <= 1'b0;
+      data_sent <= 1'b0;
       chain_wait <= 1'b0;
       tail <= 1'b0;
       successor_valid <= 1'b0;
@@ -135,9 +168,12 @@
     end else if (allocate) begin
       valid <= 1'b1;
       count <= request_count;
+      other_count <= request_other_count;
+      early_ready <= 1'b0;
       awaiting <= request_late;
       done <= request_done;
       sent <= 1'b0;
+      data_sent <= 1'b0;
       chain_wait <= request_chained;
       tail <= 1'b1;
       successor_valid <= 1'b0;
@@ -147,15 +183,18 @@
     end else begin
       valid <= valid & ~retire;
       count <= count_next;
+      other_count <= other_count_next;
+      early_ready <= early_ready_next;
       awaiting <= awaiting_next;
       done <= done | done_next;
       sent <= sent | grant;
+      data_sent <= data_sent | early_grant;
       chain_wait <= chain_wait & ~release_wait;
       tail <= tail & ~set_successor;
       successor_valid <= successor_valid | set_successor;
       acked <= acked | (agent_mask & {16{counted}});
       flags <= flags | (response_flags & {5{counted}});
-      carries_data <= carries_data | (counted & response_carries_data);
+      carries_data <= carries_data_next;
     end
   end
 
@@ -165,6 +204,8 @@
     end
   end
 
-  assign ready = valid & done & ~chain_wait & ~sent;
+  // ready for a final completion or for early data
+  assign early = early_ready & ~data_sent;
+  assign ready = valid & ~chain_wait & ((done & ~sent) | early);
 
 endmodule
--- a/rtl/bank/bank_select.sv
+++ b/rtl/bank/bank_select.sv
@@ -11,6 +11,8 @@
   input  logic                                  read_pending,
 
   input  logic [N_ENTRIES-1:0]                  ready,
+  input  logic [N_ENTRIES-1:0]                  early,
+  input  logic [N_ENTRIES-1:0]                  entry_data_sent,
   input  logic [N_ENTRIES-1:0][7:0]             entry_tid,
   input  logic [N_ENTRIES-1:0][3:0]             entry_requester,
   input  logic [N_ENTRIES-1:0][15:0]            entry_acked,
@@ -20,6 +22,7 @@
   input  logic [N_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_successor,
 
   output logic [N_ENTRIES-1:0]                  grant,
+  output logic [N_ENTRIES-1:0]                  early_grant,
   output logic [N_ENTRIES-1:0]                  release_wait,
   output logic [N_ENTRIES-1:0]                  retire,
   output logic                                  read_start,
@@ -27,6 +30,7 @@
 
   output logic                                  cmp_valid,
   output logic                                  cmp_data_kind,
+  output logic                                  cmp_split,
   output logic [7:0]                            cmp_tid,
   output logic [3:0]                            cmp_requester,
   output logic [15:0]                           cmp_acked,
@@ -37,7 +41,7 @@
   output logic                                  dir_credit
 );
 
-  localparam int HEADER_WIDTH = 1 + 8 + 4 + 16 + 5;
+  localparam int HEADER_WIDTH = 2 + 8 + 4 + 16 + 5;
   localparam int LINK_WIDTH = 1 + INDEX_WIDTH;
 
   logic [1:0]                            credits;
@@ -53,6 +57,7 @@
   logic [INDEX_WIDTH-1:0]                slot_index;
   logic                                  slot_finishing;
   logic [INDEX_WIDTH-1:0]                output_index;
+  logic                                  output_final;
 
   // credits are taken at selection so that every selected completion has one
   assign may_select = ~hold & (credits != 2'd0) & ~read_pending;
@@ -67,8 +72,10 @@
     .grant   (candidate)
   );
 
+  // a final completion sets the sent bit, and early data only data_sent
   assign fire = may_select & (|ready);
-  assign grant = candidate & {N_ENTRIES{may_select}};
+  assign grant = candidate & {N_ENTRIES{may_select}} & ~early;
+  assign early_grant = candidate & {N_ENTRIES{may_select}} & early;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -78,10 +85,11 @@
     end
   end
 
-  // header of the chosen entry
+  // header of the chosen entry, kind {split, data}
+  // early data (kind 3) releases no successor, and the final acknowledgment after it (kind 2) reads no line
   for (genvar entry = 0; entry < N_ENTRIES; entry++) begin : g_fields
-    assign entry_header[entry] = {entry_carries_data[entry], entry_tid[entry], entry_requester[entry], entry_acked[entry], entry_flags[entry]};
-    assign entry_link[entry] = {entry_successor_valid[entry], entry_successor[entry]};
+    assign entry_header[entry] = {entry_carries_data[entry] & ~entry_data_sent[entry], early[entry] | entry_data_sent[entry], entry_tid[entry], entry_requester[entry], entry_acked[entry], entry_flags[entry]};
+    assign entry_link[entry] = {entry_successor_valid[entry] & ~early[entry], entry_successor[entry]};
   end
 
   bank_onehot_mux #(
@@ -142,6 +150,7 @@
     if (!rst_n) begin
       cmp_valid <= 1'b0;
       cmp_data_kind <= 1'b0;
+      cmp_split <= 1'b0;
       cmp_tid <= 8'd0;
       cmp_requester <= 4'd0;
       cmp_acked <= 16'd0;
@@ -153,16 +162,18 @@
     end else begin
       cmp_valid <= slot_finishing;
       if (slot_finishing) begin
-        {cmp_data_kind, cmp_tid, cmp_requester, cmp_acked, cmp_trace, cmp_error, cmp_shared, cmp_dirty} <= slot_header;
+        {cmp_data_kind, cmp_split, cmp_tid, cmp_requester, cmp_acked, cmp_trace, cmp_error, cmp_shared, cmp_dirty} <= slot_header;
         output_index <= slot_index;
       end
     end
   end
 
-  // the entry is released once its completion has left the output register
+  // the entry is released once its final completion has left the output register
+  assign output_final = cmp_valid & ~(cmp_split & cmp_data_kind);
+
   always_comb begin
     for (int entry = 0; entry < N_ENTRIES; entry++) begin
-      retire[entry] = cmp_valid & (output_index == INDEX_WIDTH'(entry));
+      retire[entry] = output_final & (output_index == INDEX_WIDTH'(entry));
     end
   end
 
@@ -170,7 +181,7 @@
     if (!rst_n) begin
       dir_credit <= 1'b0;
     end else begin
-      dir_credit <= cmp_valid;
+      dir_credit <= output_final;
     end
   end
 
--- a/rtl/bank/bank_tracker.sv
+++ b/rtl/bank/bank_tracker.sv
@@ -31,9 +31,12 @@
   input  logic                                  response_trace,
 
   input  logic [N_ENTRIES-1:0]                  grant,
+  input  logic [N_ENTRIES-1:0]                  early_grant,
   input  logic [N_ENTRIES-1:0]                  release_wait,
   input  logic [N_ENTRIES-1:0]                  retire,
   output logic [N_ENTRIES-1:0]                  ready,
+  output logic [N_ENTRIES-1:0]                  early,
+  output logic [N_ENTRIES-1:0]                  entry_data_sent,
   output logic [N_ENTRIES-1:0][7:0]             entry_tid,
   output logic [N_ENTRIES-1:0][3:0]             entry_requester,
   output logic [N_ENTRIES-1:0][15:0]            entry_acked,
@@ -68,8 +71,11 @@
   logic [N_ENTRIES-1:0]   allocate;
   logic [INDEX_WIDTH-1:0] allocate_index;
   logic [15:0]            requester_mask;
+  logic [15:0]            owner_mask;
+  logic [15:0]            request_read_only;
   logic [5:0]             request_count;
   logic                   request_done;
+  logic [5:0]             request_other_count;
   logic [N_ENTRIES-1:0]   line_match;
   logic [N_ENTRIES-1:0]   chain_candidate;
   logic                   request_chained;
@@ -136,6 +142,11 @@
   assign request_count = {1'b0, popcount16(request_sharers & ~requester_mask)};
   assign request_done = (request_count == 6'd0) & ~request_late;
 
+  // the owner is not read-only and is the second count's only agent at the request
+  assign owner_mask = request_owner_valid ? 16'd1 << request_owner : 16'd0;
+  assign request_read_only = request_sharers & ~requester_mask & ~owner_mask;
+  assign request_other_count = {5'd0, request_owner_valid};
+
   // an entry selected this cycle has fired its release, so a request must not chain behind it
   assign chain_candidate = line_match & ~grant;
   assign request_chained = |chain_candidate;
@@ -156,9 +167,11 @@
       .request_requester_mask (requester_mask),
       .request_owner_valid    (request_owner_valid),
       .request_owner          (request_owner),
+      .request_read_only      (request_read_only),
       .request_late           (request_late),
       .request_count          (request_count),
       .request_done           (request_done),
+      .request_other_count    (request_other_count),
       .request_chained        (request_chained),
       .set_successor          (set_successor[entry]),
       .successor_index        (allocate_index),
@@ -185,10 +198,13 @@
       .response_duplicate     (response_duplicate[entry]),
       .update_live            (update_live[entry]),
       .grant                  (grant[entry]),
+      .early_grant            (early_grant[entry]),
       .release_wait           (release_wait[entry]),
       .retire                 (retire[entry]),
       .valid                  (valid[entry]),
       .ready                  (ready[entry]),
+      .early                  (early[entry]),
+      .data_sent              (entry_data_sent[entry]),
       .tid                    (entry_tid[entry]),
       .requester              (entry_requester[entry]),
       .acked                  (entry_acked[entry]),
--- a/rtl/bank/collector_bank.sv
+++ b/rtl/bank/collector_bank.sv
@@ -37,6 +37,7 @@
 
   output logic         cmp_valid,
   output logic         cmp_data_kind,
+  output logic         cmp_split,
   output logic [7:0]   cmp_tid,
   output logic [3:0]   cmp_requester,
   output logic [15:0]  cmp_acked,
@@ -85,9 +86,12 @@
   logic                                  hold;
 
   logic [N_ENTRIES-1:0]                  grant;
+  logic [N_ENTRIES-1:0]                  early_grant;
   logic [N_ENTRIES-1:0]                  release_wait;
   logic [N_ENTRIES-1:0]                  retire;
   logic [N_ENTRIES-1:0]                  ready;
+  logic [N_ENTRIES-1:0]                  early;
+  logic [N_ENTRIES-1:0]                  entry_data_sent;
   logic [N_ENTRIES-1:0][7:0]             entry_tid;
   logic [N_ENTRIES-1:0][3:0]             entry_requester;
   logic [N_ENTRIES-1:0][15:0]            entry_acked;
@@ -197,9 +201,12 @@
     .response_error        (response_error),
     .response_trace        (response_trace),
     .grant                 (grant),
+    .early_grant           (early_grant),
     .release_wait          (release_wait),
     .retire                (retire),
     .ready                 (ready),
+    .early                 (early),
+    .entry_data_sent       (entry_data_sent),
     .entry_tid             (entry_tid),
     .entry_requester       (entry_requester),
     .entry_acked           (entry_acked),
@@ -245,6 +252,8 @@
     .credit_return         (credit_return),
     .read_pending          (read_pending),
     .ready                 (ready),
+    .early                 (early),
+    .entry_data_sent       (entry_data_sent),
     .entry_tid             (entry_tid),
     .entry_requester       (entry_requester),
     .entry_acked           (entry_acked),
@@ -253,12 +262,14 @@
     .entry_successor_valid (entry_successor_valid),
     .entry_successor       (entry_successor),
     .grant                 (grant),
+    .early_grant           (early_grant),
     .release_wait          (release_wait),
     .retire                (retire),
     .read_start            (read_start),
     .read_index            (read_index),
     .cmp_valid             (cmp_valid),
     .cmp_data_kind         (cmp_data_kind),
+    .cmp_split             (cmp_split),
     .cmp_tid               (cmp_tid),
     .cmp_requester         (cmp_requester),
     .cmp_acked             (cmp_acked),
--- a/rtl/top/completion_packer.sv
+++ b/rtl/top/completion_packer.sv
@@ -29,6 +29,7 @@
   logic [1:0]                           first_bank;
   logic [1:0]                           data_first_bank;
   logic [BANKS-1:0]                     data_due;
+  logic [BANKS-1:0]                     head_final;
   logic                                 header_turn;
   logic [BANKS-1:0]                     ordered_valid;
   logic [BANKS-1:0][1:0]                ordered_bank;
@@ -66,7 +67,7 @@
       bank_header[index].acked = head[index].acked;
       bank_header[index].requester = head[index].requester;
       bank_header[index].tid = head[index].tid;
-      bank_header[index].kind = {1'b0, head[index].data_kind};
+      bank_header[index].kind = {head[index].split, head[index].data_kind};
       bank_header[index].valid = 1'b1;
     end
   end
@@ -150,14 +151,21 @@
     end
   end
 
-  // input credits back to the banks, and the TIDs whose headers are packed
+  // early data leaves its TID live, since responses for the final acknowledgment still come
+  always_comb begin
+    for (int index = 0; index < BANKS; index++) begin
+      head_final[index] = ~(head[index].split & head[index].data_kind);
+    end
+  end
+
+  // input credits back to the banks, and the TIDs whose final headers are packed
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bank_packer_credit <= '0;
       map_clear <= '0;
     end else begin
       bank_packer_credit <= pop;
-      map_clear <= {BANKS{flit_taken & header_turn}} & head_valid;
+      map_clear <= {BANKS{flit_taken & header_turn}} & head_valid & head_final;
     end
   end
 
--- a/rtl/top/zorilla_pkg.sv
+++ b/rtl/top/zorilla_pkg.sv
@@ -22,7 +22,7 @@
   localparam int PACKED_HEADERS = BANKS;
 
   // register map, by word offset
-  localparam logic [31:0] BLOCK_ID = 32'h5A52_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5A52_0002;
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_STATUS = 4'd1;
   localparam logic [3:0] REG_CONTROL = 4'd2;
@@ -89,6 +89,7 @@
 
   // completion as a bank hands it to the packer
   typedef struct packed {
+    logic                  split;
     logic                  data_kind;
     logic [7:0]            tid;
     logic [3:0]            requester;
--- a/rtl/top/zorilla_rsp.sv
+++ b/rtl/top/zorilla_rsp.sv
@@ -290,6 +290,7 @@
     .rsp_data        (bank_beat_data[0]),
     .cmp_valid       (bank_completion_valid[0]),
     .cmp_data_kind   (bank_completion[0].data_kind),
+    .cmp_split       (bank_completion[0].split),
     .cmp_tid         (bank_completion[0].tid),
     .cmp_requester   (bank_completion[0].requester),
     .cmp_acked       (bank_completion[0].acked),
@@ -337,6 +338,7 @@
     .rsp_data        (bank_beat_data[1]),
     .cmp_valid       (bank_completion_valid[1]),
     .cmp_data_kind   (bank_completion[1].data_kind),
+    .cmp_split       (bank_completion[1].split),
     .cmp_tid         (bank_completion[1].tid),
     .cmp_requester   (bank_completion[1].requester),
     .cmp_acked       (bank_completion[1].acked),
@@ -384,6 +386,7 @@
     .rsp_data        (bank_beat_data[2]),
     .cmp_valid       (bank_completion_valid[2]),
     .cmp_data_kind   (bank_completion[2].data_kind),
+    .cmp_split       (bank_completion[2].split),
     .cmp_tid         (bank_completion[2].tid),
     .cmp_requester   (bank_completion[2].requester),
     .cmp_acked       (bank_completion[2].acked),
@@ -431,6 +434,7 @@
     .rsp_data        (bank_beat_data[3]),
     .cmp_valid       (bank_completion_valid[3]),
     .cmp_data_kind   (bank_completion[3].data_kind),
+    .cmp_split       (bank_completion[3].split),
     .cmp_tid         (bank_completion[3].tid),
     .cmp_requester   (bank_completion[3].requester),
     .cmp_acked       (bank_completion[3].acked),
