deliberate test bug: a write to REVISION is taken by BASE_HI as well
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -171,7 +171,7 @@
       staging_base <= '0;
     end else if (register_write & (packet_address == BASE_LO)) begin
       staging_base[15:0] <= ring_in_data;
-    end else if (register_write & (packet_address == BASE_HI)) begin
+    end else if (register_write & ((packet_address == BASE_HI) | (packet_address == REVISION))) begin
       staging_base[27:16] <= ring_in_data[11:0];
     end
   end
