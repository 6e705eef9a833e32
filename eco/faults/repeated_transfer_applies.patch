deliberate test bug: every clear transfer applies its counts, also one that repeats the last write number
diff --git a/rtl/rcmp_status.sv b/rtl/rcmp_status.sv
index f4fcce4..2023d8b 100644
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -141,8 +141,8 @@ module rcmp_status (
     end
   end
 
-  assign line_error_new = clear_taken & clear_armed & (clear_line_error_number != line_error_number);
-  assign discard_new    = clear_taken & clear_armed & (clear_discard_number != discard_number);
+  assign line_error_new = clear_taken & clear_armed;
+  assign discard_new    = clear_taken & clear_armed;
 
   // line_error counts
   // A count is taken only inside the window from the acknowledged count up
