diff -ruN a/tb/rcmp_mirror_checks.sv b/tb/rcmp_mirror_checks.sv
--- a/tb/rcmp_mirror_checks.sv
+++ b/tb/rcmp_mirror_checks.sv
@@ -0,0 +1,97 @@
+// ============================================================================
+// rcmp_mirror_checks.sv : bound checks of the mirror handshake
+// ============================================================================
+
+module rcmp_mirror_checks #(
+  parameter int WIDTH = 1
+) (
+  input logic             send_clk,
+  input logic             send_rst,
+  input logic             request,
+  input logic             acknowledge_seen,
+  input logic [WIDTH-1:0] held_data,
+  input logic             receive_clk,
+  input logic             receive_rst,
+  input logic             request_seen,
+  input logic             acknowledge
+);
+
+  // sender state at the edge before
+  logic             send_reset_seen  = 1'b0;
+  logic             send_rst_before;
+  logic             request_before;
+  logic             acknowledge_seen_before;
+  logic [WIDTH-1:0] held_data_before;
+
+  always_ff @(posedge send_clk) begin
+    if (send_rst) begin
+      send_reset_seen <= 1'b1;
+    end
+    send_rst_before         <= send_rst;
+    request_before          <= request;
+    acknowledge_seen_before <= acknowledge_seen;
+    held_data_before        <= held_data;
+  end
+
+  // sender checks
+  always_ff @(posedge send_clk) begin
+    if (send_reset_seen) begin
+      if (send_rst_before && request) begin
+        $display("BENCH FAIL mirror_checks: %m offers a transfer during its sender reset");
+        $finish;
+      end
+      if (!send_rst_before && request_before && !acknowledge_seen_before && !request) begin
+        $display("BENCH FAIL mirror_checks: %m withdraws its request before the acknowledge is seen");
+        $finish;
+      end
+      if ((request_before || acknowledge_seen_before) && held_data != held_data_before) begin
+        $display("BENCH FAIL mirror_checks: %m changes its held data during a transfer");
+        $finish;
+      end
+    end
+  end
+
+  // receiver state at the edge before
+  logic receive_reset_seen = 1'b0;
+  logic receive_rst_before;
+  logic request_seen_before;
+  logic acknowledge_before;
+
+  always_ff @(posedge receive_clk) begin
+    if (receive_rst) begin
+      receive_reset_seen <= 1'b1;
+    end
+    receive_rst_before  <= receive_rst;
+    request_seen_before <= request_seen;
+    acknowledge_before  <= acknowledge;
+  end
+
+  // receiver checks
+  always_ff @(posedge receive_clk) begin
+    if (receive_reset_seen && !receive_rst_before) begin
+      if (!acknowledge_before && acknowledge && !request_seen_before) begin
+        $display("BENCH FAIL mirror_checks: %m acknowledges without a request");
+        $finish;
+      end
+      if (acknowledge_before && !acknowledge && request_seen_before) begin
+        $display("BENCH FAIL mirror_checks: %m drops its acknowledge while the request is high");
+        $finish;
+      end
+    end
+  end
+
+endmodule
+
+bind rcmp_mirror rcmp_mirror_checks #(
+  .WIDTH (WIDTH)
+) u_mirror_checks (
+  .send_clk         (send_clk),
+  .send_rst         (send_rst),
+  .request          (request),
+  .acknowledge_seen (acknowledge_seen),
+  .held_data        (held_data),
+  .receive_clk      (receive_clk),
+  .receive_rst      (receive_rst),
+  .request_seen     (request_seen),
+  .acknowledge      (acknowledge)
+);
diff -ruN a/tb/rcmp_ring_checks.sv b/tb/rcmp_ring_checks.sv
--- a/tb/rcmp_ring_checks.sv
+++ b/tb/rcmp_ring_checks.sv
@@ -0,0 +1,40 @@
+// ============================================================================
+// rcmp_ring_checks.sv : bound check of flag events before configuration
+// ============================================================================
+
+module rcmp_ring_checks (
+  input logic clk,
+  input logic rst,
+  input logic cfg_received,
+  input logic ev_page_error,
+  input logic ev_discard
+);
+
+  logic main_reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      main_reset_seen <= 1'b1;
+    end
+  end
+
+  // no flag event before the first configuration
+  // The ring-unit proof of the clear transfer order assumes this of the
+  // rest of the design.
+  always_ff @(posedge clk) begin
+    if (main_reset_seen && !cfg_received && (ev_page_error || ev_discard)) begin
+      $display("BENCH FAIL ring_checks: flag event (page error %0b, discard %0b) before the first configuration transfer",
+               ev_page_error, ev_discard);
+      $finish;
+    end
+  end
+
+endmodule
+
+bind rcmp_ring rcmp_ring_checks u_ring_checks (
+  .clk           (clk),
+  .rst           (rst),
+  .cfg_received  (cfg_received),
+  .ev_page_error (ev_page_error),
+  .ev_discard    (ev_discard)
+);
