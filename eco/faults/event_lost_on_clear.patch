deliberate test bug: an event in the clk cycle in which a clear acts is not counted
diff --git a/rtl/rcmp_status.sv b/rtl/rcmp_status.sv
index f4fcce4..6abc3ad 100644
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -154,7 +154,7 @@ module rcmp_status (
   assign line_error_events_step       = line_error_events + 6'd1;
 
   // An event that would put the event count 64 ahead is dropped.
-  assign line_error_counted = page_error & (line_error_events_step != line_error_acknowledged_next);
+  assign line_error_counted = page_error & ~line_error_clear & (line_error_events_step != line_error_acknowledged_next);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -180,7 +180,7 @@ module rcmp_status (
   assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
   assign discard_acknowledged_next = discard_clear ? clear_discard_count : discard_acknowledged;
   assign discard_events_step       = discard_events + 6'd1;
-  assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged_next);
+  assign discard_counted           = discard_event & ~discard_clear & (discard_events_step != discard_acknowledged_next);
 
   always_ff @(posedge clk) begin
     if (rst) begin
