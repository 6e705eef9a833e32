deliberate test bug: a clear count acts whatever the acknowledged and event counts, without the window comparison
diff --git a/rtl/rcmp_status.sv b/rtl/rcmp_status.sv
index f4fcce4..2408cf1 100644
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -149,7 +149,7 @@ module rcmp_status (
   // to the event count, so a count from an older read is ignored.
   assign line_error_unacknowledged    = line_error_events - line_error_acknowledged;
   assign line_error_clear_offset      = clear_line_error_count - line_error_acknowledged;
-  assign line_error_clear             = line_error_new & clear_line_error_valid & (line_error_clear_offset <= line_error_unacknowledged);
+  assign line_error_clear             = line_error_new & clear_line_error_valid;
   assign line_error_acknowledged_next = line_error_clear ? clear_line_error_count : line_error_acknowledged;
   assign line_error_events_step       = line_error_events + 6'd1;
 
@@ -177,7 +177,7 @@ module rcmp_status (
   // discard counts
   assign discard_unacknowledged    = discard_events - discard_acknowledged;
   assign discard_clear_offset      = clear_discard_count - discard_acknowledged;
-  assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
+  assign discard_clear             = discard_new & clear_discard_valid;
   assign discard_acknowledged_next = discard_clear ? clear_discard_count : discard_acknowledged;
   assign discard_events_step       = discard_events + 6'd1;
   assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged_next);
