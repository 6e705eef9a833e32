deliberate test bug: a STATUS write that the ring node executes while the clear mirror's request is high is dropped
diff --git a/rtl/rcmp_mirror.sv b/rtl/rcmp_mirror.sv
index ea35a43..5abc948 100644
--- a/rtl/rcmp_mirror.sv
+++ b/rtl/rcmp_mirror.sv
@@ -12,7 +12,8 @@ module rcmp_mirror #(
   input  logic             receive_rst,
   output logic [WIDTH-1:0] receive_data,
   output logic             received,
-  output logic             taken
+  output logic             taken,
+  output logic             busy
 );
 
   logic             request;
@@ -50,6 +51,8 @@ module rcmp_mirror #(
     end
   end
 
+  assign busy = request;
+
   // held while request or acknowledge is high
   always_ff @(posedge send_clk) begin
     if (start) begin
diff --git a/rtl/rcmp_ring.sv b/rtl/rcmp_ring.sv
index 5de9668..daf5dad 100644
--- a/rtl/rcmp_ring.sv
+++ b/rtl/rcmp_ring.sv
@@ -44,6 +44,7 @@ module rcmp_ring (
   logic [5:0]              clear_line_error_count;
   logic [5:0]              clear_discard_count;
   logic                    clear_taken;
+  logic                    clear_busy;
   logic [2:0]              clear_line_error_number_copy;
   logic [2:0]              clear_discard_number_copy;
   logic                    clear_line_error_valid_copy;
@@ -70,6 +71,7 @@ module rcmp_ring (
     .clear_line_error_count (clear_line_error_count),
     .clear_discard_count    (clear_discard_count),
     .status_copy            (status_copy),
+    .clear_busy             (clear_busy),
     .status_valid           (status_valid)
   );
 
@@ -84,7 +86,8 @@ module rcmp_ring (
     .receive_rst  (rst),
     .receive_data ({cfg_log_sel, cfg_base}),
     .received     (cfg_received),
-    .taken        ()
+    .taken        (),
+    .busy         ()
   );
 
   rcmp_mirror #(
@@ -97,7 +100,8 @@ module rcmp_ring (
     .receive_rst  (rst),
     .receive_data ({clear_discard_number_copy, clear_line_error_number_copy, clear_discard_valid_copy, clear_line_error_valid_copy, clear_discard_count_copy, clear_line_error_count_copy}),
     .received     (),
-    .taken        (clear_taken)
+    .taken        (clear_taken),
+    .busy         (clear_busy)
   );
 
   // main side
@@ -136,7 +140,8 @@ module rcmp_ring (
     .receive_rst  (ring_rst),
     .receive_data (status_copy),
     .received     (status_valid),
-    .taken        ()
+    .taken        (),
+    .busy         ()
   );
 
 endmodule
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 2f94473..a208c74 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -20,6 +20,7 @@ module rcmp_ring_node (
   output logic [5:0]   clear_line_error_count,
   output logic [5:0]   clear_discard_count,
   input  logic [183:0] status_copy,
+  input  logic         clear_busy,
   input  logic         status_valid
 );
 
@@ -198,7 +199,7 @@ module rcmp_ring_node (
   // A count stays valid until ring reset and is replaced by each write that
   // names its flag. The flag's write number tells the main domain that it
   // is new.
-  assign status_write = register_write & (packet_address == STATUS);
+  assign status_write = register_write & (packet_address == STATUS) & ~clear_busy;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
