deliberate test bug: REVISION is decoded from address bits 6:0 alone, so 0x9F reads 0x0103 too
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -279,8 +279,7 @@
       LOG_OFF_HI   : read_value = {4'd0, snapshot[148:137]};
       LOG_TAG      : read_value = snapshot[164:149];
       LOG_INFO     : read_value = {3'd0, snapshot[171], snapshot[170:165], snapshot[120:115]};
-      REVISION     : read_value = RELEASE;
-      default      : read_value = 16'd0;
+      default      : read_value = (packet_address[6:0] == REVISION[6:0]) ? RELEASE : 16'd0;
     endcase
   end
 
