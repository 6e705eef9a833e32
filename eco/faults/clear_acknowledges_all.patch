deliberate test bug: a clear inside the window acknowledges every event counted so far, not only those up to its count
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -159,7 +159,7 @@
     if (rst) begin
       line_error_acknowledged <= '0;
     end else if (line_error_clear) begin
-      line_error_acknowledged <= clear_line_error_count;
+      line_error_acknowledged <= line_error_events;
     end
   end
 
@@ -184,7 +184,7 @@
     if (rst) begin
       discard_acknowledged <= '0;
     end else if (discard_clear) begin
-      discard_acknowledged <= clear_discard_count;
+      discard_acknowledged <= discard_events;
     end
   end
 
