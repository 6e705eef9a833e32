--- a/tb/rcmp_tb.sv
+++ b/tb/rcmp_tb.sv
@@ -50,6 +50,9 @@
   localparam logic [7:0] REG_LOG_OFF_HI   = 8'h19;
   localparam logic [7:0] REG_LOG_TAG      = 8'h1A;
   localparam logic [7:0] REG_LOG_INFO     = 8'h1B;
+  localparam logic [7:0] REG_REVISION     = 8'h1F;
+
+  localparam logic [15:0] REVISION_VALUE = 16'h0103;
 
   localparam int COUNT_PAGES_IN   = 0;
   localparam int COUNT_PAGES_OUT  = 1;
@@ -179,6 +182,16 @@
     $finish;
   endfunction
 
+  // failure of a check that has a name of its own
+  function automatic void fail_check(input string check, input string message);
+    if (!failed) begin
+      $display("BENCH FAIL %s: %s [test %s, clk cycle %0d, ring_clk cycle %0d]", check, message, test_name, clock_cycle,
+               ring_cycle);
+    end
+    failed = 1'b1;
+    $finish;
+  endfunction
+
   function automatic void figure(input string name, input string value);
     $display("FIGURE %s %s", name, value);
   endfunction
@@ -1290,7 +1303,8 @@
     endtask
 
     // sends flits and expects the given flits back, in order
-    task automatic ring_expect(input flit_t send [$], input flit_t expected [$], input string what);
+    task automatic ring_expect(input flit_t send [$], input flit_t expected [$], input string what,
+                               input string check = "");
       flit_t received [$];
       bit    same;
 
@@ -1301,6 +1315,10 @@
           same = 1'b0;
         end
       end
+      if (!same && check != "") begin
+        fail_check(check, $sformatf("%s: sent%s, expected back%s, got%s", what, flit_text(send), flit_text(expected),
+                                    flit_text(received)));
+      end
       if (!same) begin
         fail($sformatf("%s: sent%s, expected back%s, got%s", what, flit_text(send), flit_text(expected), flit_text(received)));
       end
@@ -1407,6 +1425,9 @@
           end
           value = status_model();
         end
+        REG_REVISION: begin
+          value = REVISION_VALUE;
+        end
         default: begin
           if (address >= REG_STATUS && address <= REG_LOG_INFO) begin
             return 1'b0;
@@ -1430,19 +1451,42 @@
       model_write(address, value);
     endtask
 
-    task automatic ring_read(input logic [7:0] address, output logic [15:0] value, output bit status_valid);
+    // name of the check that a wrong read of this address fails
+    function automatic string read_check(input logic [7:0] address);
+      if (address == REG_REVISION) begin
+        return "revision_read";
+      end
+      if ($countones(address ^ REG_REVISION) == 1) begin
+        return "revision_neighbours";
+      end
+      return "";
+    endfunction
+
+    task automatic ring_read(input logic [7:0] address, output logic [15:0] value, output bit status_valid,
+                             input string check = "");
       logic [15:0] head;
       logic [15:0] answer_head;
       logic [15:0] expected;
+      string       name;
+      string       message;
 
       head = header(1'b0, 0, address);
       ring_packet(head, random32(), answer_head, value);
+      name = (check != "") ? check : read_check(address);
       if ((answer_head & 16'hDFFF) !== (head | 16'h4000)) begin
-        fail($sformatf("read of %02h answered with header %04h, expected %04h", address, answer_head, head | 16'h4000));
+        message = $sformatf("read of %02h answered with header %04h, expected %04h", address, answer_head, head | 16'h4000);
+        if (name != "") begin
+          fail_check(name, message);
+        end
+        fail(message);
       end
       status_valid = answer_head[13];
       if (model_read(address, expected) && (address != REG_STATUS || status_valid) && value !== expected) begin
-        fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
+        message = $sformatf("register %02h reads %04h, expected %04h", address, value, expected);
+        if (name != "") begin
+          fail_check(name, message);
+        end
+        fail(message);
       end
     endtask
 
@@ -1851,6 +1895,28 @@
       expect_clear_shown(written, "read after a clear in one packet stream", shown_ns);
     endtask
 
+    // A write to REVISION of the value that STATUS reads clears no flag, also
+    // after twice the time in which a clear shows.
+    task automatic check_revision_write_keeps_flags();
+      logic [15:0] value;
+      logic [15:0] after;
+      bit          valid;
+      longint      shown_ns;
+
+      line_error_event();
+      expect_status("STATUS before a write of its value to REVISION", value);
+      ring_write(REG_REVISION, value);
+      wait_cycles(2 * int'(clear_cycles));
+      read_status(after, valid);
+      if (!valid || after !== value) begin
+        fail_check("revision_write", $sformatf("STATUS reads %04h (%s) after a write of %04h to REVISION, expected it unchanged",
+                                               after, status_text(after), value));
+      end
+
+      ring_write(REG_STATUS, value);
+      expect_clear_shown(ring_sent_q[1].cycle, "clear after a write to REVISION", shown_ns);
+    endtask
+
     // Clears written in each ring_clk cycle across a mirror transfer. Each
     // acts, and shows within CLEAR_SHOWN_NS.
     task automatic clear_in_each_transfer_cycle();
@@ -2059,6 +2125,98 @@
       records_compared++;
     endtask
 
+    // A read of REVISION takes no snapshot: with LOG_SEL moved on to a record
+    // of another tag, the words after LOG_OFF_LO still give the first record.
+    task automatic check_revision_snapshot();
+      int          first;
+      int          second;
+      logic [15:0] value;
+      logic [15:0] offset_high;
+      logic [15:0] tag;
+      logic [15:0] info;
+      bit          valid;
+
+      first = pick_log_index();
+      if (first < 0) begin
+        fail_check("revision_no_snapshot", "no extent-log record to check with");
+      end
+      check_log_record(first);
+      second = -1;
+      for (int i = 0; i < 64 && second < 0; i++) begin
+        if (i != first && log_record[i].valid && sequence_next <= log_record[i].sequence_number + 60
+            && log_record[i].tag != log_record[first].tag) begin
+          second = i;
+        end
+      end
+      if (second < 0) begin
+        fail_check("revision_no_snapshot", $sformatf("no extent-log record with a tag other than record %0d", first));
+      end
+      ring_write(REG_LOG_SEL, 16'(second));
+      ring_write(REG_COMMIT, random32());
+      wait_cycles(int'(status_lag_cycles) * 2);
+
+      ring_read(REG_REVISION, value, valid);
+      ring_read(REG_LOG_OFF_HI, offset_high, valid);
+      ring_read(REG_REVISION, value, valid);
+      ring_read(REG_LOG_TAG, tag, valid);
+      ring_read(REG_LOG_INFO, info, valid);
+      if (offset_high !== {4'd0, log_record[first].offset[27:16]} || tag !== log_record[first].tag
+          || info[5:0] != 6'(first)) begin
+        fail_check("revision_no_snapshot", $sformatf("LOG_OFF_HI %04h, LOG_TAG %04h and LOG_INFO %04h after reads of REVISION, expected record %0d (tag %04h), not record %0d (tag %04h)",
+                                                     offset_high, tag, info, first, log_record[first].tag, second,
+                                                     log_record[second].tag));
+      end
+      check_log_record(second);
+      records_compared++;
+    endtask
+
+    // The addresses one bit away from REVISION read as the register map
+    // gives. Bits 8, 1 and 0 of LOG_INFO and DISCARDS are clear, so that an
+    // alias of 0x0103 shows in them too.
+    task automatic check_revision_neighbours();
+      int          index;
+      logic [15:0] info;
+      logic [15:0] discards;
+      logic [15:0] value;
+      logic [15:0] expected;
+      bit          valid;
+      logic [7:0]  neighbours [8];
+
+      index = -1;
+      for (int i = 0; i < 64 && index < 0; i += 4) begin
+        if (log_record[i].valid && sequence_next <= log_record[i].sequence_number + 60 && log_record[i].zeros[2] == 1'b0) begin
+          index = i;
+        end
+      end
+      discards = 16'(count[COUNT_DISCARDS]);
+      if (index < 0 || (discards & REVISION_VALUE) != 0) begin
+        fail_check("revision_neighbours", $sformatf("no extent-log record with bits 8, 1 and 0 of LOG_INFO clear, or DISCARDS %04h has one set",
+                                                    discards));
+      end
+      check_log_record(index);
+      info = {3'd0, log_record[index].error, 6'(log_record[index].zeros), 6'(index)};
+
+      neighbours = '{8'h1E, 8'h1D, 8'h1B, 8'h17, 8'h0F, 8'h3F, 8'h5F, 8'h9F};
+      foreach (neighbours[i]) begin
+        ring_read(neighbours[i], value, valid, "revision_neighbours");
+        case (neighbours[i])
+          REG_LOG_INFO: begin
+            expected = info;
+          end
+          REG_DISCARDS: begin
+            expected = discards;
+          end
+          default: begin
+            expected = 16'h0000;
+          end
+        endcase
+        if (value !== expected) begin
+          fail_check("revision_neighbours", $sformatf("register %02h, one bit away from REVISION, reads %04h, expected %04h",
+                                                      neighbours[i], value, expected));
+        end
+      end
+    endtask
+
     // a record of a page whose descriptor was seen, other than the selected one
     function automatic int pick_log_index();
       int candidates [$];
@@ -2636,6 +2794,8 @@
     // register map, packets, commits in traffic, counters, extent log
     task automatic test_ring();
       bit     running;
+      logic [15:0] value;
+      bit          valid;
       int          index;
       int          choice;
       int          step;
@@ -2648,6 +2808,7 @@
       wait_status_valid();
       check_register_map();
       check_broken_packets();
+      check_revision_packets();
       configure_base(random_base());
 
       // region bases whose both halves change, one near the top of the range
@@ -2686,6 +2847,7 @@
                   wait_cycles(random_range(20, 200));
                   ring_write(REG_BASE_LO, bases[commits % 4][15:0]);
                 end
+                ring_read(REG_REVISION, value, valid);
                 wait_cycles(random_range(20, 200));
                 ring_write(REG_COMMIT, random32());
                 commits++;
@@ -2709,6 +2871,7 @@
       egress_mode = EGRESS_HIGH;
       check_final_status(0);
       clear_and_read_in_one_stream();
+      check_revision_write_keeps_flags();
 
       // records of finished pages, each selected and read back
       for (int i = 0; i < 12; i++) begin
@@ -2718,6 +2881,8 @@
         end
       end
       check_log_snapshot();
+      check_revision_snapshot();
+      check_revision_neighbours();
 
       if (rolling_run) begin
         check_rolling_counters();
@@ -2802,6 +2967,32 @@
       ring_read(REG_ACT_BASE_LO, value, valid);
       ring_read(REG_ACT_BASE_HI, value, valid);
       ring_read(REG_ACT_LOG_SEL, value, valid);
+      ring_read(REG_REVISION, value, valid);
+    endtask
+
+    // Writes to REVISION change no register that a read shows. Their data
+    // keeps bits 8, 1 and 0 set, so that an OR of 0x0103 into the answered
+    // data flit is left to check_revision_packets.
+    task automatic check_revision_write();
+      logic [15:0] value;
+      bit          valid;
+      logic [15:0] patterns [3];
+
+      patterns = '{16'hFFFF, 16'h0103, 16'h7F8B};
+      foreach (patterns[i]) begin
+        ring_write(REG_REVISION, patterns[i]);
+        for (int address = REG_BASE_LO; address <= REG_ACT_LOG_SEL; address++) begin
+          ring_read(8'(address), value, valid, "revision_write");
+        end
+        ring_read(REG_REVISION, value, valid, "revision_write");
+        for (int address = REG_STATUS; address <= REG_DISCARDS; address++) begin
+          ring_read(8'(address), value, valid);
+          if ((address == REG_STATUS && value != 16'h0001) || (address != REG_STATUS && value != 0)) begin
+            fail_check("revision_write", $sformatf("status register %02h reads %04h after a write of %04h to REVISION",
+                                                   address, value, patterns[i]));
+          end
+        end
+      end
     endtask
 
     task automatic check_register_map();
@@ -2839,6 +3030,7 @@
       check_register_values();
       ring_write(REG_COMMIT, 16'hFFFF);
       check_register_values();
+      check_revision_write();
 
       // read-only and unlisted addresses ignore writes, also through aliases
       unlisted = {8'h07, 8'h08, 8'h0F, 8'h1C, 8'h1F, 8'h20, 8'h23, 8'h40, 8'h44, 8'h80, 8'h83, 8'hC0, 8'hFF};
@@ -2914,6 +3106,43 @@
       check_register_values();
     endtask
 
+    // Packets at REVISION that this node does not answer keep every bit. Their
+    // data has bits 8, 1 and 0 clear, so that 0x0103 ORed in shows.
+    task automatic check_revision_packets();
+      flit_t send [$];
+      flit_t expected [$];
+
+      // packets for later nodes
+      send     = {header_flit(header(0, 1, REG_REVISION)), data_flit(16'h0000)};
+      expected = {header_flit(header(0, 0, REG_REVISION)), data_flit(16'h0000)};
+      ring_expect(send, expected, "REVISION read for the next node", "revision_passing");
+      send     = {header_flit(header(1, 3, REG_REVISION)), data_flit(16'hFEFC)};
+      expected = {header_flit(header(1, 2, REG_REVISION)), data_flit(16'hFEFC)};
+      ring_expect(send, expected, "REVISION write for a far node", "revision_passing");
+
+      // answered packets
+      send     = {header_flit(header(0, 0, REG_REVISION) | 16'h6000), data_flit(16'hFEFC)};
+      expected = send;
+      ring_expect(send, expected, "answered REVISION read", "revision_passing");
+      send     = {header_flit(header(1, 0, REG_REVISION) | 16'h4000), data_flit(16'h0000)};
+      expected = send;
+      ring_expect(send, expected, "answered REVISION write", "revision_passing");
+
+      // writes executed here
+      send     = {header_flit(header(1, 0, REG_REVISION)), data_flit(16'h0000)};
+      expected = {header_flit(header(1, 0, REG_REVISION) | 16'h4000), data_flit(16'h0000)};
+      ring_expect(send, expected, "REVISION write of 0000", "revision_passing");
+      send     = {header_flit(header(1, 0, REG_REVISION)), data_flit(16'hFEFC)};
+      expected = {header_flit(header(1, 0, REG_REVISION) | 16'h4000), data_flit(16'hFEFC)};
+      ring_expect(send, expected, "REVISION write of FEFC", "revision_passing");
+
+      // REVISION read cut short by a BASE_LO read for the next node
+      send     = {header_flit(header(0, 0, REG_REVISION)), header_flit(header(0, 1, REG_BASE_LO)), data_flit(16'hFEFC)};
+      expected = {header_flit(header(0, 0, REG_REVISION) | 16'h6000), header_flit(header(0, 0, REG_BASE_LO)),
+                  data_flit(16'hFEFC)};
+      ring_expect(send, expected, "REVISION read cut short by a new header", "revision_cut_short");
+    endtask
+
     // design review L1 and L2: rst_n alone, also with egress stuck, and rst_n
     // ending before the ring reset
     task automatic test_reset_main();
