deliberate test bug: a read of REVISION takes a snapshot, as if 0x1F were a snapshot address
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -240,6 +240,7 @@
       LINES_OUT  : snapshot_address = 1'b1;
       DISCARDS   : snapshot_address = 1'b1;
       LOG_OFF_LO : snapshot_address = 1'b1;
+      REVISION   : snapshot_address = 1'b1;
       default    : snapshot_address = 1'b0;
     endcase
   end
