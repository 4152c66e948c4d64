--- a/rtl/bank/bank_entry.sv
+++ b/rtl/bank/bank_entry.sv
@@ -41,6 +41,7 @@
   input  logic [5:0]             update_step,
   input  logic [5:0]             update_step_less_one,
   input  logic                   update_last,
+  input  logic                   early_enable,
   output logic                   response_live,
   output logic                   response_duplicate,
   output logic                   update_live,
@@ -184,7 +185,7 @@
       valid <= valid & ~retire;
       count <= count_next;
       other_count <= other_count_next;
-      early_ready <= early_ready_next;
+      early_ready <= early_ready_next & early_enable;
       awaiting <= awaiting_next;
       done <= done | done_next;
       sent <= sent | grant;
--- a/rtl/bank/bank_ports.sv
+++ b/rtl/bank/bank_ports.sv
@@ -30,6 +30,7 @@
 
   input  logic         cmp_credit,
   input  logic         cfg_hold,
+  input  logic         cfg_early,
 
   output logic         request_valid,
   output logic [7:0]   request_tid,
@@ -58,7 +59,8 @@
   output logic [255:0] beat_data,
 
   output logic         credit_return,
-  output logic         hold
+  output logic         hold,
+  output logic         early_enable
 );
 
   logic beat_clk;
@@ -102,6 +104,7 @@
     response_shared <= rsp_shared;
     response_error <= rsp_error;
     response_trace <= rsp_trace;
+    early_enable <= cfg_early;
   end
 
   // beat data
--- a/rtl/bank/bank_tracker.sv
+++ b/rtl/bank/bank_tracker.sv
@@ -29,6 +29,7 @@
   input  logic                                  response_shared,
   input  logic [1:0]                            response_error,
   input  logic                                  response_trace,
+  input  logic                                  early_enable,
 
   input  logic [N_ENTRIES-1:0]                  grant,
   input  logic [N_ENTRIES-1:0]                  early_grant,
@@ -194,6 +195,7 @@
       .update_step            (update_step_q),
       .update_step_less_one   (update_step_less_one_q),
       .update_last            (update_last_q),
+      .early_enable           (early_enable),
       .response_live          (response_live[entry]),
       .response_duplicate     (response_duplicate[entry]),
       .update_live            (update_live[entry]),
--- a/rtl/bank/collector_bank.sv
+++ b/rtl/bank/collector_bank.sv
@@ -49,6 +49,7 @@
   input  logic         cmp_credit,
 
   input  logic         cfg_hold,
+  input  logic         cfg_early,
   output logic [6:0]   sts_live,
   output logic         sts_unknown,
   output logic         sts_duplicate,
@@ -84,6 +85,7 @@
   logic [255:0]                          beat_data;
   logic                                  credit_return;
   logic                                  hold;
+  logic                                  early_enable;
 
   logic [N_ENTRIES-1:0]                  grant;
   logic [N_ENTRIES-1:0]                  early_grant;
@@ -144,6 +146,7 @@
     .rsp_data            (rsp_data),
     .cmp_credit          (cmp_credit),
     .cfg_hold            (cfg_hold),
+    .cfg_early           (cfg_early),
     .request_valid       (request_valid),
     .request_tid         (request_tid),
     .request_addr        (request_addr),
@@ -168,7 +171,8 @@
     .beat_present        (beat_present),
     .beat_data           (beat_data),
     .credit_return       (credit_return),
-    .hold                (hold)
+    .hold                (hold),
+    .early_enable        (early_enable)
   );
 
   // B1 and B2
@@ -200,6 +204,7 @@
     .response_shared       (response_shared),
     .response_error        (response_error),
     .response_trace        (response_trace),
+    .early_enable          (early_enable),
     .grant                 (grant),
     .early_grant           (early_grant),
     .release_wait          (release_wait),
--- a/rtl/top/ahb_registers.sv
+++ b/rtl/top/ahb_registers.sv
@@ -19,7 +19,7 @@
   output logic         access_request,
   output logic [3:0]   access_index,
   output logic         access_write,
-  output logic [BANKS-1:0] access_write_data,
+  output logic [BANKS:0]   access_write_data,
   input  logic         access_acknowledge,
   input  logic [31:0]  access_read_data
 );
@@ -140,7 +140,7 @@
 
   always_ff @(posedge hclk) begin
     if (state == CORE_DATA) begin
-      access_write_data <= hwdata[BANKS-1:0];
+      access_write_data <= hwdata[BANKS:0];
     end
   end
 
--- a/rtl/top/core_registers.sv
+++ b/rtl/top/core_registers.sv
@@ -7,7 +7,7 @@
   input  logic                                     access_request,
   input  logic [3:0]                               access_index,
   input  logic                                     access_write,
-  input  logic [BANKS-1:0]                         access_write_data,
+  input  logic [BANKS:0]                           access_write_data,
   output logic                                     access_acknowledge,
   output logic [31:0]                              access_read_data,
 
@@ -22,7 +22,8 @@
   input  logic [LINK_CREDIT_WIDTH-1:0]             link_credits,
   input  logic [2:0]                               headers_sent,
 
-  output logic [BANKS-1:0]                         cfg_hold
+  output logic [BANKS-1:0]                         cfg_hold,
+  output logic                                     cfg_early
 );
 
   logic                                     request_seen;
@@ -112,8 +113,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_hold <= '0;
+      cfg_early <= 1'b0;
     end else if (serve & access_write & (access_index == REG_CONTROL)) begin
-      cfg_hold <= access_write_data;
+      cfg_hold <= access_write_data[BANKS-1:0];
+      cfg_early <= access_write_data[BANKS];
     end
   end
 
@@ -171,7 +174,7 @@
   // reads
   always_comb begin
     case (access_index)
-      REG_CONTROL:       read_value = {28'd0, cfg_hold};
+      REG_CONTROL:       read_value = {27'd0, cfg_early, cfg_hold};
       REG_ERR_HEADER:    read_value = {16'd0, header_errors};
       REG_ERR_UNKNOWN:   read_value = {16'd0, unknown_errors};
       REG_ERR_DUPLICATE: read_value = {16'd0, duplicate_errors};
--- a/rtl/top/zorilla_rsp.sv
+++ b/rtl/top/zorilla_rsp.sv
@@ -92,6 +92,7 @@
   completion_t [BANKS-1:0]                  bank_completion;
   logic [BANKS-1:0]                         bank_packer_credit;
   logic [BANKS-1:0]                         cfg_hold;
+  logic                                     cfg_early;
   logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]  bank_live;
   logic [BANKS-1:0]                         bank_unknown;
   logic [BANKS-1:0]                         bank_duplicate;
@@ -104,7 +105,7 @@
   logic                                     access_request;
   logic [3:0]                               access_index;
   logic                                     access_write;
-  logic [BANKS-1:0]                         access_write_data;
+  logic [BANKS:0]                           access_write_data;
   logic                                     access_acknowledge;
   logic [31:0]                              access_read_data;
 
@@ -301,6 +302,7 @@
     .cmp_data        (bank_completion[0].data),
     .cmp_credit      (bank_packer_credit[0]),
     .cfg_hold        (cfg_hold[0]),
+    .cfg_early       (cfg_early),
     .sts_live        (bank_live[0]),
     .sts_unknown     (bank_unknown[0]),
     .sts_duplicate   (bank_duplicate[0]),
@@ -349,6 +351,7 @@
     .cmp_data        (bank_completion[1].data),
     .cmp_credit      (bank_packer_credit[1]),
     .cfg_hold        (cfg_hold[1]),
+    .cfg_early       (cfg_early),
     .sts_live        (bank_live[1]),
     .sts_unknown     (bank_unknown[1]),
     .sts_duplicate   (bank_duplicate[1]),
@@ -397,6 +400,7 @@
     .cmp_data        (bank_completion[2].data),
     .cmp_credit      (bank_packer_credit[2]),
     .cfg_hold        (cfg_hold[2]),
+    .cfg_early       (cfg_early),
     .sts_live        (bank_live[2]),
     .sts_unknown     (bank_unknown[2]),
     .sts_duplicate   (bank_duplicate[2]),
@@ -445,6 +449,7 @@
     .cmp_data        (bank_completion[3].data),
     .cmp_credit      (bank_packer_credit[3]),
     .cfg_hold        (cfg_hold[3]),
+    .cfg_early       (cfg_early),
     .sts_live        (bank_live[3]),
     .sts_unknown     (bank_unknown[3]),
     .sts_duplicate   (bank_duplicate[3]),
@@ -515,7 +520,8 @@
     .buffered_flits       (buffered_flits),
     .link_credits         (link_credits),
     .headers_sent         (headers_sent),
-    .cfg_hold             (cfg_hold)
+    .cfg_hold             (cfg_hold),
+    .cfg_early            (cfg_early)
   );
 
 endmodule
