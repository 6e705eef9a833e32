deliberate test bug: 0x0103 is ORed into the next flit while a read of 0x1F is open, also into a header that cuts the read short
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -149,11 +149,11 @@
       ring_out_data  <= '0;
     end else if (header) begin
       ring_out_start <= 1'b1;
-      ring_out_data  <= forward_header;
+      ring_out_data  <= forward_header | ((packet_execute & ~packet_write & (packet_address == REVISION)) ? RELEASE : 16'd0);
     end else if (data_flit) begin
       ring_out_start <= 1'b0;
       if (packet_execute & ~packet_write) begin
-        ring_out_data <= read_value;
+        ring_out_data <= read_value | ((packet_address == REVISION) ? RELEASE : 16'd0);
       end else begin
         ring_out_data <= ring_in_data;
       end
@@ -279,7 +279,6 @@
       LOG_OFF_HI   : read_value = {4'd0, snapshot[148:137]};
       LOG_TAG      : read_value = snapshot[164:149];
       LOG_INFO     : read_value = {3'd0, snapshot[171], snapshot[170:165], snapshot[120:115]};
-      REVISION     : read_value = RELEASE;
       default      : read_value = 16'd0;
     endcase
   end
