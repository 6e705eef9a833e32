deliberate test bug: the clear mirror stays in reset after ring_rst_n until the first COMMIT
diff --git a/rtl/rcmp_ring.sv b/rtl/rcmp_ring.sv
index 5de9668..4db05a3 100644
--- a/rtl/rcmp_ring.sv
+++ b/rtl/rcmp_ring.sv
@@ -44,6 +44,7 @@ module rcmp_ring (
   logic [5:0]              clear_line_error_count;
   logic [5:0]              clear_discard_count;
   logic                    clear_taken;
+  logic                    clear_enable;
   logic [2:0]              clear_line_error_number_copy;
   logic [2:0]              clear_discard_number_copy;
   logic                    clear_line_error_valid_copy;
@@ -70,6 +71,7 @@ module rcmp_ring (
     .clear_line_error_count (clear_line_error_count),
     .clear_discard_count    (clear_discard_count),
     .status_copy            (status_copy),
+    .clear_enable           (clear_enable),
     .status_valid           (status_valid)
   );
 
@@ -91,7 +93,7 @@ module rcmp_ring (
     .WIDTH (CLEAR_WIDTH)
   ) u_clear_mirror (
     .send_clk     (ring_clk),
-    .send_rst     (ring_rst),
+    .send_rst     (ring_rst | ~clear_enable),
     .send_data    ({clear_discard_number, clear_line_error_number, clear_discard_valid, clear_line_error_valid, clear_discard_count, clear_line_error_count}),
     .receive_clk  (clk),
     .receive_rst  (rst),
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 2f94473..0ddf17a 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -20,6 +20,7 @@ module rcmp_ring_node (
   output logic [5:0]   clear_line_error_count,
   output logic [5:0]   clear_discard_count,
   input  logic [183:0] status_copy,
+  output logic         clear_enable,
   input  logic         status_valid
 );
 
@@ -200,6 +201,14 @@ module rcmp_ring_node (
   // is new.
   assign status_write = register_write & (packet_address == STATUS);
 
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_enable <= 1'b0;
+    end else if (register_write & (packet_address == COMMIT)) begin
+      clear_enable <= 1'b1;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       clear_line_error_valid  <= 1'b0;
