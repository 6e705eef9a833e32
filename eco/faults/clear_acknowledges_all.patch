deliberate test bug: a clear inside the window acknowledges every event counted so far, not only those up to its count
diff --git a/rtl/rcmp_status.sv b/rtl/rcmp_status.sv
index f4fcce4..08e1ff6 100644
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -150,7 +150,7 @@ module rcmp_status (
   assign line_error_unacknowledged    = line_error_events - line_error_acknowledged;
   assign line_error_clear_offset      = clear_line_error_count - line_error_acknowledged;
   assign line_error_clear             = line_error_new & clear_line_error_valid & (line_error_clear_offset <= line_error_unacknowledged);
-  assign line_error_acknowledged_next = line_error_clear ? clear_line_error_count : line_error_acknowledged;
+  assign line_error_acknowledged_next = line_error_clear ? line_error_events : line_error_acknowledged;
   assign line_error_events_step       = line_error_events + 6'd1;
 
   // An event that would put the event count 64 ahead is dropped.
@@ -160,7 +160,7 @@ module rcmp_status (
     if (rst) begin
       line_error_acknowledged <= '0;
     end else if (line_error_clear) begin
-      line_error_acknowledged <= clear_line_error_count;
+      line_error_acknowledged <= line_error_events;
     end
   end
 
@@ -178,7 +178,7 @@ module rcmp_status (
   assign discard_unacknowledged    = discard_events - discard_acknowledged;
   assign discard_clear_offset      = clear_discard_count - discard_acknowledged;
   assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
-  assign discard_acknowledged_next = discard_clear ? clear_discard_count : discard_acknowledged;
+  assign discard_acknowledged_next = discard_clear ? discard_events : discard_acknowledged;
   assign discard_events_step       = discard_events + 6'd1;
   assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged_next);
 
@@ -186,7 +186,7 @@ module rcmp_status (
     if (rst) begin
       discard_acknowledged <= '0;
     end else if (discard_clear) begin
-      discard_acknowledged <= clear_discard_count;
+      discard_acknowledged <= discard_events;
     end
   end
 
