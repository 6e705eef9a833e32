deliberate test bug: an event in the clk cycle in which a clear acts is not counted
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -153,7 +153,7 @@
   // An event that would put the event count 64 ahead of the acknowledged
   // count held in this cycle is dropped. The held count keeps the clear's
   // window compare off the counter's enable path.
-  assign line_error_counted = page_error & (line_error_events_step != line_error_acknowledged);
+  assign line_error_counted = page_error & ~line_error_clear & (line_error_events_step != line_error_acknowledged);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -178,7 +178,7 @@
   assign discard_clear_offset      = clear_discard_count - discard_acknowledged;
   assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
   assign discard_events_step       = discard_events + 6'd1;
-  assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged);
+  assign discard_counted           = discard_event & ~discard_clear & (discard_events_step != discard_acknowledged);
 
   always_ff @(posedge clk) begin
     if (rst) begin
