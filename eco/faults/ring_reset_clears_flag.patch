deliberate test bug: a new clear transfer without a valid count, as the ring node sends after ring_rst_n, acknowledges every line_error event
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -147,7 +147,7 @@
   // to the event count, so a count from an older read is ignored.
   assign line_error_unacknowledged    = line_error_events - line_error_acknowledged;
   assign line_error_clear_offset      = clear_line_error_count - line_error_acknowledged;
-  assign line_error_clear             = line_error_new & clear_line_error_valid & (line_error_clear_offset <= line_error_unacknowledged);
+  assign line_error_clear             = line_error_new & (~clear_line_error_valid | (line_error_clear_offset <= line_error_unacknowledged));
   assign line_error_events_step       = line_error_events + 6'd1;
 
   // An event that would put the event count 64 ahead of the acknowledged
@@ -159,7 +159,7 @@
     if (rst) begin
       line_error_acknowledged <= '0;
     end else if (line_error_clear) begin
-      line_error_acknowledged <= clear_line_error_count;
+      line_error_acknowledged <= clear_line_error_valid ? clear_line_error_count : line_error_events;
     end
   end
 
