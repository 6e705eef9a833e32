deliberate test bug: the ring node shows line_error clear in STATUS reads for eight ring_clk cycles after a write that names it, before the clear has crossed
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 2f94473..5d56d56 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -63,6 +63,7 @@ module rcmp_ring_node (
   logic [27:0]  staging_base;
   logic [5:0]   staging_log_sel;
   logic         status_write;
+  logic [3:0]   flag_shortcut;
   logic [183:0] snapshot;
 
   // ==========================================================================
@@ -200,6 +201,16 @@ module rcmp_ring_node (
   // is new.
   assign status_write = register_write & (packet_address == STATUS);
 
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      flag_shortcut <= '0;
+    end else if (status_write & ring_in_data[1]) begin
+      flag_shortcut <= 4'd8;
+    end else if (flag_shortcut != 4'd0) begin
+      flag_shortcut <= flag_shortcut - 4'd1;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       clear_line_error_valid  <= 1'b0;
@@ -263,7 +274,7 @@ module rcmp_ring_node (
       ACT_BASE_LO  : read_value = committed_base[15:0];
       ACT_BASE_HI  : read_value = {4'd0, committed_base[27:16]};
       ACT_LOG_SEL  : read_value = {10'd0, committed_log_sel};
-      STATUS       : read_value = {1'b0, snapshot[183:172], snapshot[2:0]};
+      STATUS       : read_value = {1'b0, snapshot[183:172], snapshot[2], snapshot[1] & (flag_shortcut == 4'd0), snapshot[0]};
       PAGES_IN     : read_value = snapshot[18:3];
       PAGES_IN_HI  : read_value = snapshot[34:19];
       PAGES_OUT    : read_value = snapshot[50:35];
