deliberate test bug: REVISION reads 0x0301, major and minor release numbers swapped
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -46,7 +46,7 @@
   localparam logic [7:0] REVISION     = 8'h1F;
 
   // release number that REVISION reads: major in 15:8, minor in 7:0
-  localparam logic [15:0] RELEASE     = 16'h0103;
+  localparam logic [15:0] RELEASE     = 16'h0301;
 
   logic         header;
   logic         data_flit;
