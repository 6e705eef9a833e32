diff --git a/tb/macros/fakeram7_256x32.sv b/tb/macros/fakeram7_256x32.sv
index 92bd6bc..e96b39b 100644
--- a/tb/macros/fakeram7_256x32.sv
+++ b/tb/macros/fakeram7_256x32.sv
@@ -36,7 +36,9 @@ endpackage
 // Each rising edge of the block clock opens a cycle that the next falling
 // edge judges. An access (ce_in high just before the edge) needs exactly
 // one macro clock rise, at that edge. A cycle without access outside scan
-// needs none since the falling edge before.
+// needs none since the falling edge before. Only cycles opened after the
+// check was armed are judged, because ce_in before that edge still comes
+// from the state before reset, which is unknown in a four-state run.
 module rcmp_macro_clock_check #(
   parameter int KIND = 0
 ) (
@@ -47,6 +49,7 @@ module rcmp_macro_clock_check #(
   realtime edge_time   = -1.0;
   logic    edge_enable = 1'b0;
   logic    edge_scan   = 1'b0;
+  bit      edge_armed  = 1'b0;
   realtime first_rise  = -1.0;
   int      rises       = 0;
 
@@ -59,6 +62,7 @@ module rcmp_macro_clock_check #(
     edge_time   <= $realtime;
     edge_enable <= enable;
     edge_scan   <= rcmp_macro_clock::scan_enable;
+    edge_armed  <= rcmp_macro_clock::armed;
   end
 
   always @(posedge macro_clock) begin
@@ -69,7 +73,7 @@ module rcmp_macro_clock_check #(
   end
 
   always @(negedge rcmp_macro_clock::block_clock) begin
-    if (rcmp_macro_clock::armed && edge_time >= 0.0) begin
+    if (edge_armed && edge_time >= 0.0) begin
       if (edge_enable === 1'b1) begin
         rcmp_macro_clock::accesses[KIND]++;
         if (rises != 1 || first_rise != edge_time) begin
diff --git a/tb/rcmp_tb.sv b/tb/rcmp_tb.sv
index 2cf780a..eec16cb 100644
--- a/tb/rcmp_tb.sv
+++ b/tb/rcmp_tb.sv
@@ -22,6 +22,12 @@ module rcmp_tb #(
   localparam int STATUS_LAG_NS  = 120;
   localparam int BASE_SETTLE_NS = 150;
 
+  // A read this long after a STATUS write shows its clear, four mirror
+  // transfers as the interface gives them, without margin. A clear not seen
+  // after the longer time counts as lost.
+  localparam int CLEAR_SHOWN_NS   = 160;
+  localparam int CLEAR_GIVE_UP_NS = 400;
+
   localparam longint STALL_LIMIT = 20000;
   localparam longint NEVER       = 64'h3FFF_FFFF_FFFF_FFFF;
 
@@ -51,6 +57,9 @@ module rcmp_tb #(
   localparam int COUNT_LINE_ERROR = 3;
   localparam int COUNT_DISCARDS   = 4;
 
+  localparam int FLAG_LINE_ERROR = 0;
+  localparam int FLAG_DISCARD    = 1;
+
   localparam int EGRESS_HIGH        = 0;
   localparam int EGRESS_LOW         = 1;
   localparam int EGRESS_RANDOM      = 2;
@@ -124,6 +133,7 @@ module rcmp_tb #(
   int     ring_phase_ps     = 0;
   longint status_lag_cycles = 300;
   longint settle_cycles     = 225;
+  longint clear_cycles      = 240;
   longint cycle_limit       = 400000;
   bit     rolling_run       = 1'b1;
 
@@ -388,6 +398,103 @@ module rcmp_tb #(
     end
   endfunction
 
+  // ==========================================================================
+  // Sticky flags of STATUS
+  // ==========================================================================
+
+  // Event and acknowledged counts of line_error and discard, as the main
+  // domain keeps them. A clear is applied when its write is answered. That
+  // matches the block once the clear has crossed, as long as no event falls
+  // in between or the count stays below 63 pending, and the clear checks
+  // keep to that.
+  logic [5:0] flag_events       [2];
+  logic [5:0] flag_acknowledged [2];
+  longint     discard_total      = 0;
+  bit         discards_known     = 1'b1;
+  longint     status_known_cycle = 0;
+  longint     flag_change_cycle  = 0;
+
+  function automatic void hold_status_model(input longint cycles);
+    if (clock_cycle + cycles > status_known_cycle) begin
+      status_known_cycle = clock_cycle + cycles;
+    end
+  endfunction
+
+  // An event that would bring the count 64 ahead of the acknowledged count
+  // is not counted.
+  function automatic void flag_event(input int flag);
+    logic [5:0] next;
+    next = flag_events[flag] + 6'd1;
+    if (next != flag_acknowledged[flag]) begin
+      flag_events[flag] = next;
+      if (flag == FLAG_LINE_ERROR) begin
+        set_count(COUNT_LINE_ERROR, count[COUNT_LINE_ERROR] + 1);
+      end
+    end
+    hold_status_model(status_lag_cycles);
+  endfunction
+
+  // A count acts from the acknowledged count up to the event count,
+  // counted upwards modulo 64.
+  function automatic void flag_clear(input int flag, input logic [5:0] value);
+    logic [5:0] step;
+    logic [5:0] pending;
+    step    = value - flag_acknowledged[flag];
+    pending = flag_events[flag] - flag_acknowledged[flag];
+    if (step <= pending) begin
+      flag_acknowledged[flag] = value;
+    end
+  endfunction
+
+  function automatic void flags_reset();
+    flag_events       = '{6'd0, 6'd0};
+    flag_acknowledged = '{6'd0, 6'd0};
+    discard_total     = 0;
+    flag_change_cycle = clock_cycle;
+  endfunction
+
+  function automatic void discard_events(input longint total);
+    while (discard_total < total) begin
+      discard_total++;
+      flag_event(FLAG_DISCARD);
+    end
+  endfunction
+
+  function automatic logic [15:0] status_model();
+    logic [15:0] value;
+    value       = '0;
+    value[0]    = 1'b1;
+    value[1]    = flag_events[FLAG_LINE_ERROR] != flag_acknowledged[FLAG_LINE_ERROR];
+    value[2]    = flag_events[FLAG_DISCARD] != flag_acknowledged[FLAG_DISCARD];
+    value[8:3]  = flag_events[FLAG_LINE_ERROR];
+    value[14:9] = flag_events[FLAG_DISCARD];
+    return value;
+  endfunction
+
+  function automatic string status_text(input logic [15:0] value);
+    return $sformatf("ingest_open %0b, line_error %0b count %0d, discard %0b count %0d", value[0], value[1],
+                     value[8:3], value[2], value[14:9]);
+  endfunction
+
+  // error pages taken at ingest whose descriptor has not been seen
+  function automatic int error_pages_in_flight();
+    int pages;
+    pages = 0;
+    foreach (expect_q[i]) begin
+      pages += int'(expect_q[i].error);
+    end
+    foreach (closed_q[i]) begin
+      pages += int'(closed_q[i].page.error);
+    end
+    return pages;
+  endfunction
+
+  // The model gives STATUS once every event, clear and reset has had time
+  // to reach the ring side.
+  function automatic bit status_model_known();
+    return rst_n && discards_known && clock_cycle >= status_known_cycle && error_pages_in_flight() == 0;
+  endfunction
+
   // ==========================================================================
   // Region base history
   // ==========================================================================
@@ -446,6 +553,7 @@ module rcmp_tb #(
   int egress_percent    = 100;
   int ingest_percent    = 100;
   int pages_in_flight   = 0;
+  int ingest_budget     = -1;
   bit egress_pattern [$];
   int after_valid_wait  = 1;
   int after_valid_seen  = 0;
@@ -463,6 +571,7 @@ module rcmp_tb #(
   longint ingest_stall_run = 0;
   longint line_zero_accepts = 0;
   longint line_last_accepts = 0;
+  longint budget_accepts [$];
   int     generated_pages  = 0;
 
   // evidence for the summary line
@@ -525,6 +634,7 @@ module rcmp_tb #(
     for (int counter = 0; counter < 5; counter++) begin
       set_count(counter, 0);
     end
+    flags_reset();
     for (int i = 0; i < 64; i++) begin
       log_record[i].valid = 1'b0;
     end
@@ -675,8 +785,8 @@ module rcmp_tb #(
     check_offset(closed, offset);
     log_record[index] = '{1'b1, offset, tag, zeros, error, closed.page.sequence_number, clock_cycle};
     set_count(COUNT_PAGES_OUT, count[COUNT_PAGES_OUT] + 1);
-    if (error && count[COUNT_LINE_ERROR] == 0) begin
-      set_count(COUNT_LINE_ERROR, 1);
+    if (error) begin
+      flag_event(FLAG_LINE_ERROR);
     end
     descriptors_seen++;
     progress_cycle = clock_cycle;
@@ -705,6 +815,10 @@ module rcmp_tb #(
     if (offer.line == 6'd63) begin
       line_last_accepts++;
     end
+    if (ingest_budget > 0) begin
+      ingest_budget--;
+      budget_accepts.push_back(accept_at);
+    end
     if (release_watch) begin
       release_accepts.push_back(accept_at);
     end
@@ -804,6 +918,9 @@ module rcmp_tb #(
     if (valid && pages_in_flight > 0 && offer_q[0].opens && expect_q.size() >= pages_in_flight) begin
       valid = 1'b0;
     end
+    if (ingest_budget == 0) begin
+      valid = 1'b0;
+    end
     ingest_valid = valid;
     if (valid && release_watch && release_offer_edge < 0 && release_accepts.size() == 7) begin
       release_offer_edge = clock_cycle + 1;
@@ -1099,8 +1216,8 @@ module rcmp_tb #(
     endfunction
 
     // A page that opens with line 63 and ends with it, with the error flag
-    // and unspecified content.
-    function automatic void queue_one_line_page();
+    // and unspecified content, offered next when first is set.
+    function automatic void queue_one_line_page(input bit first = 1'b0);
       page_t  page;
       offer_t offer;
 
@@ -1122,7 +1239,11 @@ module rcmp_tb #(
       offer.opens  = 1'b1;
       offer.closes = 1;
       offer.page   = page;
-      offer_q.push_back(offer);
+      if (first) begin
+        offer_q.push_front(offer);
+      end else begin
+        offer_q.push_back(offer);
+      end
     endfunction
 
     // a stored page offered again, sharing its expected lines
@@ -1237,12 +1358,25 @@ module rcmp_tb #(
         REG_COMMIT: begin
           commit_model();
         end
+        REG_STATUS: begin
+          if (value[1]) begin
+            flag_clear(FLAG_LINE_ERROR, value[8:3]);
+          end
+          if (value[2]) begin
+            flag_clear(FLAG_DISCARD, value[14:9]);
+          end
+          if (value[1] || value[2]) begin
+            flag_change_cycle = clock_cycle;
+            hold_status_model(clear_cycles);
+          end
+        end
         default: begin
         end
       endcase
     endfunction
 
-    // register value the bench knows; none for COMMIT and the status words
+    // register value the bench knows; none for COMMIT and the status words,
+    // except STATUS once the flag model has settled
     function automatic bit model_read(input logic [7:0] address, output logic [15:0] value);
       value = '0;
       case (address)
@@ -1267,6 +1401,12 @@ module rcmp_tb #(
         REG_COMMIT: begin
           return 1'b0;
         end
+        REG_STATUS: begin
+          if (!status_model_known()) begin
+            return 1'b0;
+          end
+          value = status_model();
+        end
         default: begin
           if (address >= REG_STATUS && address <= REG_LOG_INFO) begin
             return 1'b0;
@@ -1301,7 +1441,7 @@ module rcmp_tb #(
         fail($sformatf("read of %02h answered with header %04h, expected %04h", address, answer_head, head | 16'h4000));
       end
       status_valid = answer_head[13];
-      if (model_read(address, expected) && value !== expected) begin
+      if (model_read(address, expected) && (address != REG_STATUS || status_valid) && value !== expected) begin
         fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
       end
     endtask
@@ -1326,6 +1466,8 @@ module rcmp_tb #(
     task automatic release_main_reset();
       rst_n              = 1'b1;
       main_release_cycle = clock_cycle;
+      flag_change_cycle  = clock_cycle;
+      hold_status_model(settle_cycles + status_lag_cycles);
     endtask
 
     task automatic assert_ring_reset();
@@ -1344,6 +1486,7 @@ module rcmp_tb #(
     task automatic release_ring_reset();
       ring_rst_n         = 1'b1;
       ring_release_cycle = ring_cycle;
+      hold_status_model(settle_cycles + status_lag_cycles);
       if (ring_reset_base_entry >= 0) begin
         base_history[ring_reset_base_entry].required_from = clock_cycle + settle_cycles;
       end
@@ -1452,39 +1595,81 @@ module rcmp_tb #(
       counters_compared++;
     endtask
 
-    // STATUS flags; line_error is checked when known set before the lag window
-    task automatic check_status_flags(input bit exact, input int expected_discard);
+    // STATUS read without the comparison of ring_read, for the checks that
+    // give their own expectation
+    task automatic read_status(output logic [15:0] value, output bit status_valid);
+      logic [15:0] head;
+      logic [15:0] answer_head;
+
+      head = header(1'b0, 0, REG_STATUS);
+      ring_packet(head, random32(), answer_head, value);
+      if ((answer_head & 16'hDFFF) !== (head | 16'h4000)) begin
+        fail($sformatf("read of %02h answered with header %04h, expected %04h", REG_STATUS, answer_head, head | 16'h4000));
+      end
+      status_valid = answer_head[13];
+    endtask
+
+    // A count seen in a snapshot lies among the counts held in the window,
+    // modulo 64.
+    function automatic bit count_within(input logic [5:0] value, input longint low, input longint high);
+      if (high - low >= 63) begin
+        return 1'b1;
+      end
+      return longint'(6'(value - low[5:0])) <= high - low;
+    endfunction
+
+    // STATUS against the flag model. Exact once traffic has settled, else the
+    // line_error count over the lag window, with error pages not yet sent
+    // counted as possibly seen, and each flag set exactly when its count
+    // differs from the acknowledged one. The discard fields are left out
+    // unless with_discard is set.
+    task automatic check_status_flags(input bit exact, input bit with_discard);
       logic [15:0] value;
+      logic [15:0] expected;
       bit          valid;
       longint      low;
       longint      high;
+      longint      room;
 
-      ring_read(REG_STATUS, value, valid);
+      read_status(value, valid);
       if (!valid) begin
         if (exact) begin
           fail("STATUS read without status_valid");
         end
         return;
       end
-      if (value[15:3] != 0) begin
-        fail($sformatf("STATUS reads %04h with unnamed bits set", value));
+      expected = status_model();
+      if (!with_discard) begin
+        expected[2]    = value[2];
+        expected[14:9] = value[14:9];
       end
-      if (exact) begin
-        if (value[0] != 1'b1 || value[1] != (count[COUNT_LINE_ERROR] != 0)
-            || (expected_discard >= 0 && value[2] != expected_discard[0])) begin
-          fail($sformatf("STATUS reads %04h, expected ingest_open 1, line_error %0d, discard %0s", value,
-                         count[COUNT_LINE_ERROR] != 0, (expected_discard >= 0) ? $sformatf("%0d", expected_discard) : "any"));
-        end
-      end else begin
-        count_range(COUNT_LINE_ERROR, clock_cycle - status_lag_cycles, clock_cycle, low, high);
-        if (low != 0 && value[1] != 1'b1) begin
-          fail($sformatf("STATUS reads %04h with line_error clear after an error page", value));
+      if (exact || status_model_known()) begin
+        if (value !== expected) begin
+          fail($sformatf("STATUS reads %04h (%s), expected %04h (%s)", value, status_text(value), expected,
+                         status_text(expected)));
         end
+        return;
+      end
+      if (value[15] !== 1'b0) begin
+        fail($sformatf("STATUS reads %04h with bit 15 set", value));
+      end
+      count_range(COUNT_LINE_ERROR, clock_cycle - status_lag_cycles, clock_cycle, low, high);
+      room = 63 - longint'(6'(flag_events[FLAG_LINE_ERROR] - flag_acknowledged[FLAG_LINE_ERROR]));
+      high += (error_pages_in_flight() < room) ? error_pages_in_flight() : room;
+      if (!count_within(value[8:3], low, high)) begin
+        fail($sformatf("STATUS reads %04h, line_error count %0d, expected between %0d and %0d modulo 64", value, value[8:3],
+                       low, high));
+      end
+      if (clock_cycle >= flag_change_cycle + clear_cycles
+          && (value[1] != (value[8:3] != flag_acknowledged[FLAG_LINE_ERROR])
+              || value[2] != (value[14:9] != flag_acknowledged[FLAG_DISCARD]))) begin
+        fail($sformatf("STATUS reads %04h (%s), flags against acknowledged counts %0d and %0d", value, status_text(value),
+                       flag_acknowledged[FLAG_LINE_ERROR], flag_acknowledged[FLAG_DISCARD]));
       end
     endtask
 
     task automatic check_running_status();
-      check_status_flags(1'b0, -1);
+      check_status_flags(1'b0, 1'b0);
       check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b0);
       check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b0);
       if (!sequential_mode) begin
@@ -1512,10 +1697,244 @@ module rcmp_tb #(
       check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b1);
       check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b1);
       check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
-      check_status_flags(1'b1, int'(expected_discards != 0));
+      discard_events(expected_discards);
+      check_status_flags(1'b1, 1'b1);
       check_discards(expected_discards);
     endtask
 
+    // ========================================================================
+    // STATUS clears
+    // ========================================================================
+
+    // one line_error event, seen on the ring side
+    task automatic line_error_event();
+      queue_one_line_page();
+      wait_drained();
+      wait_cycles(int'(status_lag_cycles));
+    endtask
+
+    task automatic expect_status(input string what, output logic [15:0] value);
+      logic [15:0] expected;
+      bit          valid;
+
+      read_status(value, valid);
+      expected = status_model();
+      if (!valid) begin
+        fail($sformatf("%s: STATUS read without status_valid", what));
+      end
+      if (value !== expected) begin
+        fail($sformatf("%s: STATUS reads %04h (%s), expected %04h (%s)", what, value, status_text(value), expected,
+                       status_text(expected)));
+      end
+    endtask
+
+    // Reads STATUS until a clear written in the given ring_clk cycle shows.
+    // Every read whose header reaches the node CLEAR_SHOWN_NS or more after
+    // the write must show the model's cleared value.
+    task automatic expect_clear_shown(input longint written, input string what, output longint shown_ns);
+      logic [15:0] value;
+      logic [15:0] expected;
+      bit          valid;
+      longint      elapsed_ns;
+      longint      first_ns;
+      longint      late_ns;
+      logic [15:0] late_value;
+      bit          done;
+      longint      bound_cycles;
+
+      bound_cycles = (CLEAR_SHOWN_NS * 1000) / RING_PERIOD_PS;
+      expected     = status_model();
+      first_ns = -1;
+      late_ns  = -1;
+      done     = 1'b0;
+      while (!done) begin
+        // one read with its header at the bound itself, sent in the cycle before
+        if (first_ns < 0 && late_ns < 0 && ring_cycle < written + bound_cycles && ring_cycle + 6 > written + bound_cycles) begin
+          while (ring_cycle + 1 < written + bound_cycles) begin
+            @(negedge ring_clk);
+          end
+        end
+        read_status(value, valid);
+        elapsed_ns = (ring_sent_q[0].cycle - written) * (RING_PERIOD_PS / 1000);
+        if (valid && value === expected) begin
+          first_ns = elapsed_ns;
+          done     = 1'b1;
+        end else if (valid && elapsed_ns >= CLEAR_SHOWN_NS && late_ns < 0) begin
+          late_ns    = elapsed_ns;
+          late_value = value;
+        end
+        if (elapsed_ns >= CLEAR_GIVE_UP_NS) begin
+          done = 1'b1;
+        end
+      end
+      shown_ns = first_ns;
+      if (first_ns < 0) begin
+        fail($sformatf("%s: the clear never acted, STATUS reads %04h (%s) %0d ns after the write, expected %04h (%s)", what,
+                       value, status_text(value), elapsed_ns, expected, status_text(expected)));
+      end
+      if (late_ns >= 0) begin
+        fail($sformatf("%s: STATUS reads %04h (%s) %0d ns after the write, expected %04h (%s) from %0d ns on", what,
+                       late_value, status_text(late_value), late_ns, expected, status_text(expected), CLEAR_SHOWN_NS));
+      end
+    endtask
+
+    // An error page after the STATUS read that a clear writes back is not
+    // acknowledged by it, and a clear of the new count then acts.
+    task automatic clear_after_new_event();
+      logic [15:0] value;
+      logic [15:0] seen;
+      longint      shown_ns;
+
+      expect_status("STATUS before a clear", value);
+      line_error_event();
+      ring_write(REG_STATUS, value);
+      wait_cycles(int'(clear_cycles));
+      expect_status($sformatf("clear of line_error count %0d written after an error page that its read did not show", value[8:3]),
+                    seen);
+      ring_write(REG_STATUS, seen);
+      expect_clear_shown(ring_sent_q[1].cycle, "clear of the count that shows the later error page", shown_ns);
+    endtask
+
+    // Two clears in a row, the second with a later count, which acknowledges
+    // up to its own count. An older count written again changes nothing.
+    task automatic two_clears_in_a_row();
+      logic [15:0] first;
+      logic [15:0] second;
+      logic [15:0] seen;
+      flit_t       send [$];
+      flit_t       echo [$];
+
+      line_error_event();
+      expect_status("STATUS before the first of two clears", first);
+      line_error_event();
+      expect_status("STATUS before the second of two clears", second);
+      send = {header_flit(header(1, 0, REG_STATUS)), data_flit(first), header_flit(header(1, 0, REG_STATUS)),
+              data_flit(second)};
+      echo = {header_flit(header(1, 0, REG_STATUS) | 16'h4000), data_flit(first),
+              header_flit(header(1, 0, REG_STATUS) | 16'h4000), data_flit(second)};
+      ring_expect(send, echo, "two STATUS writes in one packet stream");
+      packets_exchanged += 2;
+      model_write(REG_STATUS, first);
+      model_write(REG_STATUS, second);
+      wait_cycles(int'(clear_cycles));
+      expect_status($sformatf("clears of line_error counts %0d and %0d in a row", first[8:3], second[8:3]), seen);
+
+      ring_write(REG_STATUS, first);
+      wait_cycles(int'(clear_cycles));
+      expect_status($sformatf("clear of the older line_error count %0d after count %0d", first[8:3], second[8:3]), seen);
+    endtask
+
+    // A clear and a STATUS read in one packet stream run in arrival order,
+    // and the read still shows the flag that the clear acknowledges.
+    task automatic clear_and_read_in_one_stream();
+      logic [15:0] value;
+      logic [15:0] answer;
+      flit_t       send [$];
+      flit_t       received [$];
+      longint      written;
+      longint      shown_ns;
+
+      line_error_event();
+      expect_status("STATUS before a clear and a read in one packet stream", value);
+      send = {header_flit(header(1, 0, REG_STATUS)), data_flit(value), header_flit(header(0, 0, REG_STATUS)),
+              data_flit(random32())};
+      ring_exchange(send, received);
+      packets_exchanged += 2;
+      answer = (received.size() == 4) ? received[3].data : 16'hXXXX;
+      if (received.size() != 4 || received[0].data !== (header(1, 0, REG_STATUS) | 16'h4000) || received[1].data !== value
+          || (received[2].data & 16'hDFFF) !== (header(0, 0, REG_STATUS) | 16'h4000) || answer !== value) begin
+        fail($sformatf("clear of %04h and a STATUS read in one packet stream came back as%s, expected the read to show %04h (%s)",
+                       value, flit_text(received), value, status_text(value)));
+      end
+      written = ring_sent_q[1].cycle;
+      model_write(REG_STATUS, value);
+      expect_clear_shown(written, "read after a clear in one packet stream", shown_ns);
+    endtask
+
+    // Clears written in each ring_clk cycle across a mirror transfer. Each
+    // acts, and shows within CLEAR_SHOWN_NS.
+    task automatic clear_in_each_transfer_cycle();
+      logic [15:0] value;
+      longint      shown_ns;
+      longint      largest;
+
+      largest = 0;
+      for (int offset = 0; offset < 9; offset++) begin
+        line_error_event();
+        expect_status("STATUS before a clear", value);
+        wait_ring_cycles(offset);
+        ring_write(REG_STATUS, value);
+        expect_clear_shown(ring_sent_q[1].cycle, $sformatf("clear of line_error count %0d written %0d ring_clk cycles into the sweep",
+                                                          value[8:3], offset), shown_ns);
+        if (shown_ns > largest) begin
+          largest = shown_ns;
+        end
+      end
+      $display("status clear: shown by the first read at most %0d ns after the write, over 9 write cycles", largest);
+    endtask
+
+    // A clear count held in the ring node through rst_n never acknowledges
+    // the error page that follows the reset.
+    task automatic held_clear_after_main_reset(input int position);
+      logic [15:0] value;
+      wait_cycles(int'(clear_cycles));
+      expect_status($sformatf("rst_n at clk cycle %0d of a transfer, line_error count 1 held in the ring node, one error page after the reset",
+                              position), value);
+    endtask
+
+    // ring_rst_n leaves the flags and counts alone while the ring node holds
+    // a clear count. A clear written in the first ring_clk cycles after a ring
+    // reset, with no commit since, acts like any other.
+    task automatic clears_around_ring_reset();
+      logic [15:0] value;
+      logic [15:0] seen;
+      bit          valid;
+      int          tries;
+      flit_t       send [$];
+      flit_t       received [$];
+      longint      shown_ns;
+
+      expect_status("STATUS before a clear", value);
+      ring_write(REG_STATUS, value);
+      wait_cycles(int'(clear_cycles));
+      line_error_event();
+      expect_status("STATUS with line_error set above the count held in the ring node", value);
+      ring_reset_pulse(16);
+      wait_ring_cycles(4);
+      tries = 0;
+      valid = 1'b0;
+      while (!valid || ring_cycle < ring_release_cycle + (CLEAR_SHOWN_NS * 1000) / RING_PERIOD_PS) begin
+        read_status(seen, valid);
+        tries++;
+        if (tries > 100) begin
+          fail("status_valid never rose after the ring reset");
+        end
+        if (valid && seen !== value) begin
+          fail($sformatf("ring_rst_n with line_error set and a clear count held in the ring node: STATUS reads %04h (%s) %0d ns after the reset, expected %04h (%s)",
+                         seen, status_text(seen), (ring_sent_q[0].cycle - ring_release_cycle) * (RING_PERIOD_PS / 1000), value,
+                         status_text(value)));
+        end
+      end
+
+      // the main domain's write number is not zero at the second reset
+      ring_write(REG_STATUS, value);
+      wait_cycles(int'(clear_cycles));
+      line_error_event();
+      expect_status("STATUS before the second ring reset", value);
+      ring_reset_pulse(16);
+      send = {header_flit(header(1, 0, REG_STATUS)), data_flit(value)};
+      ring_exchange(send, received);
+      if (received.size() == 0) begin
+        ring_write(REG_STATUS, value);
+      end else begin
+        if (received.size() != 2 || received[0].data !== (header(1, 0, REG_STATUS) | 16'h4000) || received[1].data !== value) begin
+          fail($sformatf("STATUS write in the first cycle after the ring reset came back as%s", flit_text(received)));
+        end
+        model_write(REG_STATUS, value);
+      end
+      expect_clear_shown(ring_sent_q[1].cycle, "clear in the first ring_clk cycle after ring_rst_n, no commit since", shown_ns);
+    endtask
+
     task automatic check_discards(input int expected_discards);
       logic [15:0] value;
       bit          valid;
@@ -1843,11 +2262,13 @@ module rcmp_tb #(
         wait_cycles(random_range(50, 300));
       end
       check_final_status(0);
+      clear_after_new_event();
     endtask
 
     // truncated pages meet a full store and are discarded, more than 255 of them
     task automatic test_discard();
       int discards;
+      int zeros;
 
       load_case("discard");
       if (LANES != 16) begin
@@ -1867,6 +2288,29 @@ module rcmp_tb #(
       start_bench(100, 20);
       queue_case_sequential();
       egress_mode = EGRESS_LOW;
+
+      // The case up to its fourth discard, then the discard bursts. Pages 1
+      // to 10 start with ten of the line 0 lines, and each line 0 after them
+      // discards one page.
+      discards_known = 1'b0;
+      ingest_budget  = 0;
+      zeros          = 0;
+      for (int i = 0; i < case_ingest_count && ingest_budget == 0; i++) begin
+        zeros += int'(case_ingest[i][533:528] == 6'd0);
+        if (zeros == 14) begin
+          ingest_budget = i + 1;
+        end
+      end
+      while (ingest_budget != 0) begin
+        @(negedge clk);
+        if (ingest_stall_run > 2000) begin
+          fail("ingest stopped before the fourth discard: the store did not take ten pages");
+        end
+      end
+      clear_meets_discards();
+      discards_known = 1'b0;
+      ingest_budget  = -1;
+
       while (line_zero_accepts < 10 + discards) begin
         @(negedge clk);
         if (ingest_stall_run > 2000) begin
@@ -1883,13 +2327,105 @@ module rcmp_tb #(
       // clear.
       wait_ingest_stalled(int'(status_lag_cycles));
       set_count(COUNT_PAGES_IN, line_last_accepts);
+      discard_events(discards);
+      discards_known = 1'b1;
       check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
-      check_status_flags(1'b1, 1);
+      check_status_flags(1'b1, 1'b1);
       check_discards(discards);
       $display("discard: PAGES_IN %0d and STATUS checked with the store full, egress released at cycle %0d",
                line_last_accepts, clock_cycle);
       egress_mode = EGRESS_HIGH;
       check_final_status(discards);
+      two_clears_one_flag_each();
+    endtask
+
+    // Discards come one per clk cycle in bursts while egress is stopped.
+    // Each burst starts one burst length later against a clear of the count
+    // read before it, so that over the bursts the clear reaches the main
+    // domain in a cycle with a discard whatever its crossing time up to
+    // about 90 ns. Every burst must count in full above the cleared count.
+    // The events left from the burst before and this one stay below 63, so
+    // none is dropped while the clear crosses.
+    task automatic clear_meets_discards();
+      localparam int BURST  = 31;
+      localparam int BURSTS = 5;
+      logic [15:0] value;
+      logic [15:0] expected;
+      bit          valid;
+      longint      written;
+      real         node_ns;
+
+      wait_cycles(int'(status_lag_cycles));
+      for (int burst = 0; burst <= BURSTS; burst++) begin
+        discard_events(line_zero_accepts - 10);
+        discards_known = 1'b1;
+        read_status(value, valid);
+        expected = status_model();
+        if (!valid || value !== expected) begin
+          fail($sformatf("%s: STATUS reads %04h (%s), expected %04h (%s)",
+                         (burst == 0) ? "before the discard bursts" : $sformatf("after discard burst %0d of %0d against a clear", burst - 1, BURST),
+                         value, status_text(value), expected, status_text(expected)));
+        end
+        if (burst == BURSTS) begin
+          break;
+        end
+
+        discards_known = 1'b0;
+        budget_accepts.delete();
+        fork
+          begin
+            ring_write(REG_STATUS, value);
+            written = clock_cycle;
+          end
+          begin
+            wait_cycles(BURST * burst);
+            ingest_budget = BURST;
+          end
+        join
+        while (ingest_budget != 0) begin
+          @(negedge clk);
+        end
+        node_ns = real'(ring_phase_ps + 2500 + 5000 * ring_sent_q[1].cycle) / 1000.0;
+        $display("discard burst %0d: %0d lines in %0d cycles, from %0.1f to %0.1f ns after the clear of count %0d reached the ring node",
+                 burst, BURST, budget_accepts[BURST - 1] - budget_accepts[0] + 1, edge_ns(budget_accepts[0]) - node_ns,
+                 edge_ns(budget_accepts[BURST - 1]) - node_ns, value[14:9]);
+        while (clock_cycle < written + clear_cycles || clock_cycle < budget_accepts[BURST - 1] + status_lag_cycles) begin
+          @(negedge clk);
+        end
+      end
+    endtask
+
+    // Two clears in a row in one packet stream, the first naming line_error
+    // only and the second discard only. Each acts.
+    task automatic two_clears_one_flag_each();
+      logic [15:0] value;
+      logic [15:0] line_error_part;
+      logic [15:0] discard_part;
+      flit_t       send [$];
+      flit_t       echo [$];
+
+      // the case's pages end here, and the sequence numbers go on after them
+      sequential_mode = 1'b0;
+      sequence_next   = case_page_count;
+      line_error_event();
+      expect_status("STATUS before two clears in a row, one for each flag", value);
+      if (value[2:1] != 2'b11) begin
+        fail($sformatf("STATUS reads %04h (%s) before two clears in a row, expected both flags set", value, status_text(value)));
+      end
+
+      // flag bit and count of each
+      line_error_part = value & 16'h01FA;
+      discard_part    = value & 16'h7E04;
+      send = {header_flit(header(1, 0, REG_STATUS)), data_flit(line_error_part), header_flit(header(1, 0, REG_STATUS)),
+              data_flit(discard_part)};
+      echo = {header_flit(header(1, 0, REG_STATUS) | 16'h4000), data_flit(line_error_part),
+              header_flit(header(1, 0, REG_STATUS) | 16'h4000), data_flit(discard_part)};
+      ring_expect(send, echo, "two STATUS writes in one packet stream");
+      packets_exchanged += 2;
+      model_write(REG_STATUS, line_error_part);
+      model_write(REG_STATUS, discard_part);
+      wait_cycles(int'(clear_cycles));
+      expect_status("two clears in a row, line_error then discard", value);
     endtask
 
     // one-line pages released after stalls, with extent-log reads, then
@@ -1963,6 +2499,7 @@ module rcmp_tb #(
         slot_release_rounds();
       end
       check_final_status(0);
+      clear_in_each_transfer_cycle();
     endtask
 
     // design review R2 and L6: close reads in every cycle around a new record
@@ -2171,6 +2708,7 @@ module rcmp_tb #(
       join
       egress_mode = EGRESS_HIGH;
       check_final_status(0);
+      clear_and_read_in_one_stream();
 
       // records of finished pages, each selected and read back
       for (int i = 0; i < 12; i++) begin
@@ -2520,11 +3058,12 @@ module rcmp_tb #(
 
       egress_mode = EGRESS_HIGH;
       check_final_status(0);
+      clears_around_ring_reset();
 
       // sticky bits and counters clear with rst_n only
       main_reset_pulse(64);
       wait_cycles(int'(status_lag_cycles) * 2);
-      check_status_flags(1'b1, 0);
+      check_status_flags(1'b1, 1'b1);
       check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b1);
       check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b1);
       check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
@@ -2566,12 +3105,18 @@ module rcmp_tb #(
       configure_base(random_base());
       traffic_and_read(2, 1'b1);
 
-      // rst_n at each clk cycle of a transfer, counted from a ring_clk edge
+      // rst_n at each clk cycle of a transfer, counted from a ring_clk edge,
+      // with a line_error count of 1 held in the ring node (a write of 000A
+      // while no error page has been seen) and an error page first after
+      // each reset
+      ring_write(REG_STATUS, 16'h000A);
       for (int position = 0; position < 60; position++) begin
         @(posedge ring_clk);
         wait_cycles(position);
         main_reset_pulse(64);
+        queue_one_line_page(1'b1);
         traffic_and_read(1, 1'b0);
+        held_clear_after_main_reset(position);
       end
 
       // ring_rst_n at each ring_clk cycle after the previous one
@@ -2624,6 +3169,7 @@ module rcmp_tb #(
       wait_drained();
       egress_mode = EGRESS_HIGH;
       check_final_status(0);
+      two_clears_in_a_row();
     endtask
 
   endclass
@@ -2710,6 +3256,7 @@ module rcmp_tb #(
     ring_phase_ps     = random_range(1, RING_PERIOD_PS - 1);
     status_lag_cycles = (STATUS_LAG_NS * 1000) / period_ps;
     settle_cycles     = (BASE_SETTLE_NS * 1000) / period_ps;
+    clear_cycles      = (CLEAR_SHOWN_NS * 1000) / period_ps;
     base_history.push_back('{28'd0, 0});
     for (int counter = 0; counter < 5; counter++) begin
       count[counter] = 0;
@@ -2718,6 +3265,8 @@ module rcmp_tb #(
     for (int i = 0; i < 64; i++) begin
       log_record[i] = '{1'b0, 28'd0, 16'd0, 0, 1'b0, 0, 0};
     end
+    flag_events       = '{6'd0, 6'd0};
+    flag_acknowledged = '{6'd0, 6'd0};
     $display("rcmp_tb: test %s, seed %0d, LANES %0d, clk %0d ps, ring_clk %0d ps from %0d ps", test_name, seed, LANES,
              period_ps, RING_PERIOD_PS, ring_phase_ps);
 
