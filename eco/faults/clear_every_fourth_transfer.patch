deliberate test bug: the main domain takes only every fourth clear transfer, so a clear acts up to three transfers late
diff --git a/rtl/rcmp_ring.sv b/rtl/rcmp_ring.sv
index 5de9668..3c27e1c 100644
--- a/rtl/rcmp_ring.sv
+++ b/rtl/rcmp_ring.sv
@@ -44,6 +44,7 @@ module rcmp_ring (
   logic [5:0]              clear_line_error_count;
   logic [5:0]              clear_discard_count;
   logic                    clear_taken;
+  logic [1:0]              clear_phase;
   logic [2:0]              clear_line_error_number_copy;
   logic [2:0]              clear_discard_number_copy;
   logic                    clear_line_error_valid_copy;
@@ -100,6 +101,14 @@ module rcmp_ring (
     .taken        (clear_taken)
   );
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_phase <= '0;
+    end else if (clear_taken) begin
+      clear_phase <= clear_phase + 2'd1;
+    end
+  end
+
   // main side
   rcmp_status u_status (
     .clk                    (clk),
@@ -115,7 +124,7 @@ module rcmp_ring (
     .log_rec_tag            (log_rec_tag),
     .log_rec_zeros          (log_rec_zeros),
     .log_rec_error          (log_rec_error),
-    .clear_taken            (clear_taken),
+    .clear_taken            (clear_taken & (clear_phase == 2'd0)),
     .clear_line_error_number (clear_line_error_number_copy),
     .clear_discard_number   (clear_discard_number_copy),
     .clear_line_error_valid (clear_line_error_valid_copy),
