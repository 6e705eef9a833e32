deliberate test bug: the ring node keeps the count of the first write that names a flag until ring_rst_n, and later writes only step the write number
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 2f94473..b72a486 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -207,7 +207,7 @@ module rcmp_ring_node (
       clear_line_error_number <= '0;
     end else if (status_write & ring_in_data[1]) begin
       clear_line_error_valid  <= 1'b1;
-      clear_line_error_count  <= ring_in_data[8:3];
+      clear_line_error_count  <= clear_line_error_valid ? clear_line_error_count : ring_in_data[8:3];
       clear_line_error_number <= clear_line_error_number + 3'd1;
     end
   end
@@ -219,7 +219,7 @@ module rcmp_ring_node (
       clear_discard_number <= '0;
     end else if (status_write & ring_in_data[2]) begin
       clear_discard_valid  <= 1'b1;
-      clear_discard_count  <= ring_in_data[14:9];
+      clear_discard_count  <= clear_discard_valid ? clear_discard_count : ring_in_data[14:9];
       clear_discard_number <= clear_discard_number + 3'd1;
     end
   end
