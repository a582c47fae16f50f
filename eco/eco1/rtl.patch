diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -19,6 +19,7 @@ module config_regs (
   input  logic         counter_read_valid,
   input  logic [31:0]  counter_read_data,
   output logic         count_executed,
+  output logic         count_refused,
   input  logic [8:0]   pool_free_blocks,
   input  logic [6:0]   staging_free_blocks,
   input  logic         pool_init_done,
@@ -119,8 +120,9 @@ module config_regs (
   logic [31:0]  reply_entry_data [REPLY_DEPTH];
 
   // Take a request when the last one is done and its reply has room. A
-  // request that arrives otherwise is dropped without effect or reply.
+  // request that arrives otherwise is dropped without effect or reply, and counted.
   assign accept = config_request & ~request_valid & (reply_count != (REPLY_POINTER_BITS+1)'(REPLY_DEPTH));
+  assign count_refused = config_request & ~accept;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/iwf_core.sv b/rtl/iwf_core.sv
--- a/rtl/iwf_core.sv
+++ b/rtl/iwf_core.sv
@@ -751,6 +751,7 @@ module iwf_core
   logic        counter_read_valid;
   logic [31:0] counter_read_data;
   logic        count_executed;
+  logic        count_refused;
   logic        counters_ready;
 
   config_regs u_config_regs (
@@ -772,6 +773,7 @@ module iwf_core
     .counter_read_valid     (counter_read_valid),
     .counter_read_data      (counter_read_data),
     .count_executed         (count_executed),
+    .count_refused          (count_refused),
     .pool_free_blocks       (pool_free_blocks),
     .staging_free_blocks    (staging_free_blocks),
     .pool_init_done         (pool_init_done),
@@ -829,7 +831,7 @@ module iwf_core
   assign count_event[120]     = eth_count_good;
   assign count_event[121]     = eth_count_fcs_error;
   assign count_event[122]     = eth_count_address_drop;
-  assign count_event[123]     = eth_count_ethertype_drop;
+  assign count_event[123]     = eth_count_ethertype_drop | count_refused;
   assign count_event[124]     = eth_count_staging_full;
   assign count_event[125]     = count_transmitted;
   assign count_event[126]     = count_executed;
