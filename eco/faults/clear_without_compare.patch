deliberate test bug: a clear count acts whatever the acknowledged and event counts, without the window comparison
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -147,7 +147,7 @@
   // to the event count, so a count from an older read is ignored.
   assign line_error_unacknowledged    = line_error_events - line_error_acknowledged;
   assign line_error_clear_offset      = clear_line_error_count - line_error_acknowledged;
-  assign line_error_clear             = line_error_new & clear_line_error_valid & (line_error_clear_offset <= line_error_unacknowledged);
+  assign line_error_clear             = line_error_new & clear_line_error_valid;
   assign line_error_events_step       = line_error_events + 6'd1;
 
   // An event that would put the event count 64 ahead of the acknowledged
@@ -176,7 +176,7 @@
   // discard counts
   assign discard_unacknowledged    = discard_events - discard_acknowledged;
   assign discard_clear_offset      = clear_discard_count - discard_acknowledged;
-  assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
+  assign discard_clear             = discard_new & clear_discard_valid;
   assign discard_events_step       = discard_events + 6'd1;
   assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged);
 
