diff -ru a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -43,6 +43,10 @@
   localparam logic [7:0] LOG_OFF_HI   = 8'h19;
   localparam logic [7:0] LOG_TAG      = 8'h1A;
   localparam logic [7:0] LOG_INFO     = 8'h1B;
+  localparam logic [7:0] REVISION     = 8'h1F;
+
+  // release number that REVISION reads: major in 15:8, minor in 7:0
+  localparam logic [15:0] RELEASE     = 16'h0103;
 
   logic         header;
   logic         data_flit;
@@ -275,6 +279,7 @@
       LOG_OFF_HI   : read_value = {4'd0, snapshot[148:137]};
       LOG_TAG      : read_value = snapshot[164:149];
       LOG_INFO     : read_value = {3'd0, snapshot[171], snapshot[170:165], snapshot[120:115]};
+      REVISION     : read_value = RELEASE;
       default      : read_value = 16'd0;
     endcase
   end
