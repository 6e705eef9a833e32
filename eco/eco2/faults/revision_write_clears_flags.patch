deliberate test bug: a write to REVISION is taken as a STATUS write too, so it can clear the sticky flags
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -202,7 +202,7 @@
   // A count stays valid until ring reset and is replaced by each write that
   // names its flag. The flag's write number tells the main domain that it
   // is new.
-  assign status_write = register_write & (packet_address == STATUS);
+  assign status_write = register_write & ((packet_address == STATUS) | (packet_address == REVISION));
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
