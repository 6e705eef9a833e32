deliberate test bug: a STATUS write that names one flag marks the count of the other flag not valid
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 2f94473..1641cd0 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -209,6 +209,8 @@ module rcmp_ring_node (
       clear_line_error_valid  <= 1'b1;
       clear_line_error_count  <= ring_in_data[8:3];
       clear_line_error_number <= clear_line_error_number + 3'd1;
+    end else if (status_write & ring_in_data[2]) begin
+      clear_line_error_valid  <= 1'b0;
     end
   end
 
@@ -221,6 +223,8 @@ module rcmp_ring_node (
       clear_discard_valid  <= 1'b1;
       clear_discard_count  <= ring_in_data[14:9];
       clear_discard_number <= clear_discard_number + 3'd1;
+    end else if (status_write & ring_in_data[1]) begin
+      clear_discard_valid  <= 1'b0;
     end
   end
 
