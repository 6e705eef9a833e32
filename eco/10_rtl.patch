diff --git a/rtl/rcmp_mirror.sv b/rtl/rcmp_mirror.sv
index bb06478..ea35a43 100644
--- a/rtl/rcmp_mirror.sv
+++ b/rtl/rcmp_mirror.sv
@@ -11,7 +11,8 @@ module rcmp_mirror #(
   input  logic             receive_clk,
   input  logic             receive_rst,
   output logic [WIDTH-1:0] receive_data,
-  output logic             received
+  output logic             received,
+  output logic             taken
 );
 
   logic             request;
@@ -98,4 +99,13 @@ module rcmp_mirror #(
     end
   end
 
+  // pulse after each capture
+  always_ff @(posedge receive_clk) begin
+    if (receive_rst) begin
+      taken <= 1'b0;
+    end else begin
+      taken <= capture;
+    end
+  end
+
 endmodule
diff --git a/rtl/rcmp_ring.sv b/rtl/rcmp_ring.sv
index bc41846..5de9668 100644
--- a/rtl/rcmp_ring.sv
+++ b/rtl/rcmp_ring.sv
@@ -29,28 +29,48 @@ module rcmp_ring (
 );
 
   localparam int CONFIG_WIDTH = 34;
-  localparam int STATUS_WIDTH = 172;
+  localparam int STATUS_WIDTH = 184;
+  localparam int CLEAR_WIDTH  = 20;
 
   logic [27:0]             committed_base;
   logic [5:0]              committed_log_sel;
   logic [STATUS_WIDTH-1:0] status;
   logic [STATUS_WIDTH-1:0] status_copy;
   logic                    status_valid;
+  logic [2:0]              clear_line_error_number;
+  logic [2:0]              clear_discard_number;
+  logic                    clear_line_error_valid;
+  logic                    clear_discard_valid;
+  logic [5:0]              clear_line_error_count;
+  logic [5:0]              clear_discard_count;
+  logic                    clear_taken;
+  logic [2:0]              clear_line_error_number_copy;
+  logic [2:0]              clear_discard_number_copy;
+  logic                    clear_line_error_valid_copy;
+  logic                    clear_discard_valid_copy;
+  logic [5:0]              clear_line_error_count_copy;
+  logic [5:0]              clear_discard_count_copy;
 
   // ring side
   rcmp_ring_node u_node (
-    .ring_clk          (ring_clk),
-    .ring_rst          (ring_rst),
-    .ring_in_valid     (ring_in_valid),
-    .ring_in_start     (ring_in_start),
-    .ring_in_data      (ring_in_data),
-    .ring_out_valid    (ring_out_valid),
-    .ring_out_start    (ring_out_start),
-    .ring_out_data     (ring_out_data),
-    .committed_base    (committed_base),
-    .committed_log_sel (committed_log_sel),
-    .status_copy       (status_copy),
-    .status_valid      (status_valid)
+    .ring_clk               (ring_clk),
+    .ring_rst               (ring_rst),
+    .ring_in_valid          (ring_in_valid),
+    .ring_in_start          (ring_in_start),
+    .ring_in_data           (ring_in_data),
+    .ring_out_valid         (ring_out_valid),
+    .ring_out_start         (ring_out_start),
+    .ring_out_data          (ring_out_data),
+    .committed_base         (committed_base),
+    .committed_log_sel      (committed_log_sel),
+    .clear_line_error_number (clear_line_error_number),
+    .clear_discard_number   (clear_discard_number),
+    .clear_line_error_valid (clear_line_error_valid),
+    .clear_discard_valid    (clear_discard_valid),
+    .clear_line_error_count (clear_line_error_count),
+    .clear_discard_count    (clear_discard_count),
+    .status_copy            (status_copy),
+    .status_valid           (status_valid)
   );
 
   // ring to main
@@ -63,25 +83,46 @@ module rcmp_ring (
     .receive_clk  (clk),
     .receive_rst  (rst),
     .receive_data ({cfg_log_sel, cfg_base}),
-    .received     (cfg_received)
+    .received     (cfg_received),
+    .taken        ()
+  );
+
+  rcmp_mirror #(
+    .WIDTH (CLEAR_WIDTH)
+  ) u_clear_mirror (
+    .send_clk     (ring_clk),
+    .send_rst     (ring_rst),
+    .send_data    ({clear_discard_number, clear_line_error_number, clear_discard_valid, clear_line_error_valid, clear_discard_count, clear_line_error_count}),
+    .receive_clk  (clk),
+    .receive_rst  (rst),
+    .receive_data ({clear_discard_number_copy, clear_line_error_number_copy, clear_discard_valid_copy, clear_line_error_valid_copy, clear_discard_count_copy, clear_line_error_count_copy}),
+    .received     (),
+    .taken        (clear_taken)
   );
 
   // main side
   rcmp_status u_status (
-    .clk            (clk),
-    .rst            (rst),
-    .ev_page_in     (ev_page_in),
-    .ev_page_error  (ev_page_error),
-    .ev_discard     (ev_discard),
-    .ev_desc        (ev_desc),
-    .ev_line_out    (ev_line_out),
-    .ingest_open    (cfg_received),
-    .log_rec_index  (log_rec_index),
-    .log_rec_offset (log_rec_offset),
-    .log_rec_tag    (log_rec_tag),
-    .log_rec_zeros  (log_rec_zeros),
-    .log_rec_error  (log_rec_error),
-    .status         (status)
+    .clk                    (clk),
+    .rst                    (rst),
+    .ev_page_in             (ev_page_in),
+    .ev_page_error          (ev_page_error),
+    .ev_discard             (ev_discard),
+    .ev_desc                (ev_desc),
+    .ev_line_out            (ev_line_out),
+    .ingest_open            (cfg_received),
+    .log_rec_index          (log_rec_index),
+    .log_rec_offset         (log_rec_offset),
+    .log_rec_tag            (log_rec_tag),
+    .log_rec_zeros          (log_rec_zeros),
+    .log_rec_error          (log_rec_error),
+    .clear_taken            (clear_taken),
+    .clear_line_error_number (clear_line_error_number_copy),
+    .clear_discard_number   (clear_discard_number_copy),
+    .clear_line_error_valid (clear_line_error_valid_copy),
+    .clear_discard_valid    (clear_discard_valid_copy),
+    .clear_line_error_count (clear_line_error_count_copy),
+    .clear_discard_count    (clear_discard_count_copy),
+    .status                 (status)
   );
 
   // main to ring
@@ -94,7 +135,8 @@ module rcmp_ring (
     .receive_clk  (ring_clk),
     .receive_rst  (ring_rst),
     .receive_data (status_copy),
-    .received     (status_valid)
+    .received     (status_valid),
+    .taken        ()
   );
 
 endmodule
diff --git a/rtl/rcmp_ring_node.sv b/rtl/rcmp_ring_node.sv
index 68ab32f..2f94473 100644
--- a/rtl/rcmp_ring_node.sv
+++ b/rtl/rcmp_ring_node.sv
@@ -13,7 +13,13 @@ module rcmp_ring_node (
   output logic [15:0]  ring_out_data,
   output logic [27:0]  committed_base,
   output logic [5:0]   committed_log_sel,
-  input  logic [171:0] status_copy,
+  output logic [2:0]   clear_line_error_number,
+  output logic [2:0]   clear_discard_number,
+  output logic         clear_line_error_valid,
+  output logic         clear_discard_valid,
+  output logic [5:0]   clear_line_error_count,
+  output logic [5:0]   clear_discard_count,
+  input  logic [183:0] status_copy,
   input  logic         status_valid
 );
 
@@ -56,7 +62,8 @@ module rcmp_ring_node (
   logic [15:0]  read_value;
   logic [27:0]  staging_base;
   logic [5:0]   staging_log_sel;
-  logic [171:0] snapshot;
+  logic         status_write;
+  logic [183:0] snapshot;
 
   // ==========================================================================
   // Header decode
@@ -184,6 +191,39 @@ module rcmp_ring_node (
     end
   end
 
+  // ==========================================================================
+  // Flag clears
+  // ==========================================================================
+
+  // A count stays valid until ring reset and is replaced by each write that
+  // names its flag. The flag's write number tells the main domain that it
+  // is new.
+  assign status_write = register_write & (packet_address == STATUS);
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_line_error_valid  <= 1'b0;
+      clear_line_error_count  <= '0;
+      clear_line_error_number <= '0;
+    end else if (status_write & ring_in_data[1]) begin
+      clear_line_error_valid  <= 1'b1;
+      clear_line_error_count  <= ring_in_data[8:3];
+      clear_line_error_number <= clear_line_error_number + 3'd1;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      clear_discard_valid  <= 1'b0;
+      clear_discard_count  <= '0;
+      clear_discard_number <= '0;
+    end else if (status_write & ring_in_data[2]) begin
+      clear_discard_valid  <= 1'b1;
+      clear_discard_count  <= ring_in_data[14:9];
+      clear_discard_number <= clear_discard_number + 3'd1;
+    end
+  end
+
   // ==========================================================================
   // Status snapshot
   // ==========================================================================
@@ -223,7 +263,7 @@ module rcmp_ring_node (
       ACT_BASE_LO  : read_value = committed_base[15:0];
       ACT_BASE_HI  : read_value = {4'd0, committed_base[27:16]};
       ACT_LOG_SEL  : read_value = {10'd0, committed_log_sel};
-      STATUS       : read_value = {13'd0, snapshot[2:0]};
+      STATUS       : read_value = {1'b0, snapshot[183:172], snapshot[2:0]};
       PAGES_IN     : read_value = snapshot[18:3];
       PAGES_IN_HI  : read_value = snapshot[34:19];
       PAGES_OUT    : read_value = snapshot[50:35];
diff --git a/rtl/rcmp_status.sv b/rtl/rcmp_status.sv
index d60d3f0..90684f6 100644
--- a/rtl/rcmp_status.sv
+++ b/rtl/rcmp_status.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// rcmp_status.sv : status counters, sticky bits and status bundle
+// rcmp_status.sv : status counters, sticky flags and status bundle
 // ============================================================================
 
 module rcmp_status (
@@ -16,7 +16,14 @@ module rcmp_status (
   input  logic [15:0]  log_rec_tag,
   input  logic [5:0]   log_rec_zeros,
   input  logic         log_rec_error,
-  output logic [171:0] status
+  input  logic         clear_taken,
+  input  logic [2:0]   clear_line_error_number,
+  input  logic [2:0]   clear_discard_number,
+  input  logic         clear_line_error_valid,
+  input  logic         clear_discard_valid,
+  input  logic [5:0]   clear_line_error_count,
+  input  logic [5:0]   clear_discard_count,
+  output logic [183:0] status
 );
 
   logic        page_in;
@@ -30,6 +37,25 @@ module rcmp_status (
   logic [15:0] discards;
   logic        line_error;
   logic        discard;
+  logic [2:0]  line_error_number;
+  logic [2:0]  discard_number;
+  logic        clear_armed;
+  logic        line_error_new;
+  logic        discard_new;
+  logic [5:0]  line_error_events;
+  logic [5:0]  line_error_acknowledged;
+  logic [5:0]  line_error_unacknowledged;
+  logic [5:0]  line_error_clear_offset;
+  logic        line_error_clear;
+  logic [5:0]  line_error_events_step;
+  logic        line_error_counted;
+  logic [5:0]  discard_events;
+  logic [5:0]  discard_acknowledged;
+  logic [5:0]  discard_unacknowledged;
+  logic [5:0]  discard_clear_offset;
+  logic        discard_clear;
+  logic [5:0]  discard_events_step;
+  logic        discard_counted;
 
   // event registers
   // The pulses come from units spread over the die, so each gets a full
@@ -98,26 +124,85 @@ module rcmp_status (
 
   assign discards = {discards_high, discards_low};
 
-  // sticky bits
+  // clear transfers
+  // The first transfer after rst only sets the write numbers, because the
+  // ring node may still hold counts from before the reset.
   always_ff @(posedge clk) begin
     if (rst) begin
-      line_error <= 1'b0;
-    end else if (page_error) begin
-      line_error <= 1'b1;
+      line_error_number <= '0;
+      discard_number    <= '0;
+      clear_armed       <= 1'b0;
+    end else if (clear_taken) begin
+      line_error_number <= clear_line_error_number;
+      discard_number    <= clear_discard_number;
+      clear_armed       <= 1'b1;
     end
   end
 
+  assign line_error_new = clear_taken & clear_armed & (clear_line_error_number != line_error_number);
+  assign discard_new    = clear_taken & clear_armed & (clear_discard_number != discard_number);
+
+  // line_error counts
+  // A count is taken only inside the window from the acknowledged count up
+  // to the event count, so a count from an older read is ignored.
+  assign line_error_unacknowledged    = line_error_events - line_error_acknowledged;
+  assign line_error_clear_offset      = clear_line_error_count - line_error_acknowledged;
+  assign line_error_clear             = line_error_new & clear_line_error_valid & (line_error_clear_offset <= line_error_unacknowledged);
+  assign line_error_events_step       = line_error_events + 6'd1;
+
+  // An event that would put the event count 64 ahead of the acknowledged
+  // count held in this cycle is dropped. The held count keeps the clear's
+  // window compare off the counter's enable path.
+  assign line_error_counted = page_error & (line_error_events_step != line_error_acknowledged);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      discard <= 1'b0;
-    end else if (discard_event) begin
-      discard <= 1'b1;
+      line_error_acknowledged <= '0;
+    end else if (line_error_clear) begin
+      line_error_acknowledged <= clear_line_error_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      line_error_events <= '0;
+    end else if (line_error_counted) begin
+      line_error_events <= line_error_events_step;
+    end
+  end
+
+  assign line_error = line_error_events != line_error_acknowledged;
+
+  // discard counts
+  assign discard_unacknowledged    = discard_events - discard_acknowledged;
+  assign discard_clear_offset      = clear_discard_count - discard_acknowledged;
+  assign discard_clear             = discard_new & clear_discard_valid & (discard_clear_offset <= discard_unacknowledged);
+  assign discard_events_step       = discard_events + 6'd1;
+  assign discard_counted           = discard_event & (discard_events_step != discard_acknowledged);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      discard_acknowledged <= '0;
+    end else if (discard_clear) begin
+      discard_acknowledged <= clear_discard_count;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      discard_events <= '0;
+    end else if (discard_counted) begin
+      discard_events <= discard_events_step;
+    end
+  end
+
+  assign discard = discard_events != discard_acknowledged;
+
   // status bundle
   // The ring node unpacks the same layout.
   assign status = {
+    discard_events,
+    line_error_events,
     log_rec_error,
     log_rec_zeros,
     log_rec_tag,
