diff --git a/model/rcmp_model.py b/model/rcmp_model.py
index 7b032e2..75523a3 100644
--- a/model/rcmp_model.py
+++ b/model/rcmp_model.py
@@ -500,6 +500,157 @@ def ring_forward_data(header, data, register_value):
     return data
 
 
+
+# ----------------------------------------------------------------------------
+# STATUS words
+# ----------------------------------------------------------------------------
+
+FLAG_COUNT_BITS = 6
+FLAG_COUNT_MASK = (1 << FLAG_COUNT_BITS) - 1
+CLEAR_NUMBER_MASK = 7
+
+
+def status_read_word(ingest_open, line_error, discard, line_error_count, discard_count):
+    value = int(bool(ingest_open))
+    value |= int(bool(line_error)) << 1
+    value |= int(bool(discard)) << 2
+    value |= (line_error_count & FLAG_COUNT_MASK) << 3
+    value |= (discard_count & FLAG_COUNT_MASK) << 9
+    return value
+
+
+def status_read_fields(word):
+    return {
+        "ingest_open": word & 1,
+        "line_error": (word >> 1) & 1,
+        "discard": (word >> 2) & 1,
+        "line_error_count": (word >> 3) & FLAG_COUNT_MASK,
+        "discard_count": (word >> 9) & FLAG_COUNT_MASK,
+    }
+
+
+def status_clear_word(line_error_count=None, discard_count=None):
+    # None leaves that flag out of the write
+    value = 0
+    if line_error_count is not None:
+        value |= 1 << 1
+        value |= (line_error_count & FLAG_COUNT_MASK) << 3
+    if discard_count is not None:
+        value |= 1 << 2
+        value |= (discard_count & FLAG_COUNT_MASK) << 9
+    return value
+
+
+def status_clear_counts(word):
+    # counts that a STATUS write names, None for a flag it leaves out
+    line_error = (word >> 3) & FLAG_COUNT_MASK if (word >> 1) & 1 else None
+    discard = (word >> 9) & FLAG_COUNT_MASK if (word >> 2) & 1 else None
+    return line_error, discard
+
+
+# ----------------------------------------------------------------------------
+# Sticky flags and their clears
+# ----------------------------------------------------------------------------
+
+class StickyCounts:
+    # event and acknowledged counts of one sticky flag, one clk cycle a step
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.events = 0
+        self.acknowledged = 0
+
+    @property
+    def flag(self):
+        return self.events != self.acknowledged
+
+    def in_window(self, count):
+        offset = (count - self.acknowledged) & FLAG_COUNT_MASK
+        unacknowledged = (self.events - self.acknowledged) & FLAG_COUNT_MASK
+        return offset <= unacknowledged
+
+    def step(self, event=False, clear=None):
+        acknowledged = self.acknowledged
+        if clear is not None and self.in_window(clear):
+            acknowledged = clear & FLAG_COUNT_MASK
+
+        # An event that would put the event count 64 ahead of the acknowledged
+        # count held in this cycle is dropped.
+        events = (self.events + 1) & FLAG_COUNT_MASK
+        if event and events != self.acknowledged:
+            self.events = events
+        self.acknowledged = acknowledged
+
+
+@dataclass(frozen=True)
+class ClearTransfer:
+    line_error_number: int = 0
+    discard_number: int = 0
+    line_error: int = None
+    discard: int = None
+
+
+class ClearWriter:
+    # ring node side: counts of the last STATUS write and each flag's write number
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.line_error_number = 0
+        self.discard_number = 0
+        self.line_error = None
+        self.discard = None
+
+    def write(self, word):
+        line_error, discard = status_clear_counts(word)
+        if line_error is not None:
+            self.line_error = line_error
+            self.line_error_number = (self.line_error_number + 1) & CLEAR_NUMBER_MASK
+        if discard is not None:
+            self.discard = discard
+            self.discard_number = (self.discard_number + 1) & CLEAR_NUMBER_MASK
+
+    def transfer(self):
+        return ClearTransfer(self.line_error_number, self.discard_number, self.line_error, self.discard)
+
+
+class ClearReceiver:
+    # main domain side: both flags, their last write numbers and the armed bit
+
+    def __init__(self):
+        self.line_error = StickyCounts()
+        self.discard = StickyCounts()
+        self.reset()
+
+    def reset(self):
+        self.line_error.reset()
+        self.discard.reset()
+        self.line_error_number = 0
+        self.discard_number = 0
+        self.armed = False
+
+    def step(self, line_error_event=False, discard_event=False, transfer=None):
+        line_error_clear = None
+        discard_clear = None
+        if transfer is not None:
+            # The first transfer after rst only sets the write numbers.
+            if self.armed and transfer.line_error_number != self.line_error_number:
+                line_error_clear = transfer.line_error
+            if self.armed and transfer.discard_number != self.discard_number:
+                discard_clear = transfer.discard
+            self.line_error_number = transfer.line_error_number
+            self.discard_number = transfer.discard_number
+            self.armed = True
+        self.line_error.step(line_error_event, line_error_clear)
+        self.discard.step(discard_event, discard_clear)
+
+    def status_word(self, ingest_open=True):
+        return status_read_word(ingest_open, self.line_error.flag, self.discard.flag,
+                                self.line_error.events, self.discard.events)
+
 if __name__ == "__main__":
     for lanes in (16, 8):
         check_store_mapping(lanes)
diff --git a/model/test_model.py b/model/test_model.py
index 2194310..1729221 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py : tests of the reference model
 # ============================================================================
 
+import copy
 import random
 import sys
 from pathlib import Path
@@ -385,3 +386,313 @@ def test_ring_forwarding():
     assert model.ring_forward_data(read_here, 0x1234, 0x5678) == 0x5678
     assert model.ring_forward_data(write_here, 0x1234, 0x5678) == 0x1234
     assert model.ring_forward_data(read_far, 0x1234, 0x5678) == 0x1234
+
+
+# ----------------------------------------------------------------------------
+# STATUS words and sticky flag clears
+# ----------------------------------------------------------------------------
+
+def events(receiver, line_error=0, discard=0):
+    for k in range(max(line_error, discard)):
+        receiver.step(line_error_event=k < line_error, discard_event=k < discard)
+
+
+def armed_receiver():
+    receiver = model.ClearReceiver()
+    receiver.step(transfer=model.ClearTransfer(0))
+    return receiver
+
+
+def test_status_read_word():
+    word = model.status_read_word(True, True, False, 37, 5)
+    assert word == 0x0B2B
+    assert model.status_read_fields(word) == {
+        "ingest_open": 1, "line_error": 1, "discard": 0, "line_error_count": 37, "discard_count": 5}
+    assert model.status_read_word(True, True, True, 63, 63) == 0x7FFF
+
+
+def test_status_write_word():
+    assert model.status_clear_word(37, 5) == 0x0B2E
+    assert model.status_clear_counts(0x0B2E) == (37, 5)
+    assert model.status_clear_counts(model.status_clear_word(line_error_count=9)) == (9, None)
+    assert model.status_clear_counts(model.status_clear_word(discard_count=9)) == (None, 9)
+
+    # bits 0 and 15 ignored, counts of an unnamed flag ignored
+    assert model.status_clear_counts(0x8001 | (12 << 3) | (7 << 9)) == (None, None)
+    assert model.status_clear_counts(0xFFFF) == (63, 63)
+
+
+def test_write_back_of_read_clears_both():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=3, discard=2)
+    read = receiver.status_word()
+    assert model.status_read_fields(read)["line_error"] == 1
+    writer.write(read)
+    receiver.step(transfer=writer.transfer())
+    assert not receiver.line_error.flag and not receiver.discard.flag
+    assert receiver.status_word() == model.status_read_word(True, False, False, 3, 2)
+
+
+def test_write_number_steps_only_on_named_flag():
+    writer = model.ClearWriter()
+    writer.write(0x0001)
+    assert writer.transfer() == model.ClearTransfer(0)
+    writer.write(model.status_clear_word(discard_count=4))
+    writer.write(model.status_clear_word(line_error_count=6))
+    assert writer.transfer() == model.ClearTransfer(1, 1, 6, 4)
+    writer.write(model.status_clear_word(line_error_count=7))
+    assert writer.transfer() == model.ClearTransfer(2, 1, 7, 4)
+    for _ in range(6):
+        writer.write(model.status_clear_word(1, 1))
+    assert writer.transfer().line_error_number == 0
+    assert writer.transfer().discard_number == 7
+
+
+def test_repeated_transfer_applies_nothing():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=2)
+    writer.write(model.status_clear_word(line_error_count=1))
+    transfer = writer.transfer()
+    receiver.step(transfer=transfer)
+    assert receiver.line_error.acknowledged == 1
+    events(receiver, line_error=1)
+    receiver.step(transfer=transfer)
+    assert receiver.line_error.acknowledged == 1 and receiver.line_error.events == 3
+
+
+def test_window_rule():
+    flags = model.StickyCounts()
+    for _ in range(10):
+        flags.step(event=True)
+
+    # a newer read acknowledges, an older one then changes nothing
+    flags.step(clear=8)
+    assert flags.acknowledged == 8 and flags.flag
+    flags.step(clear=5)
+    assert flags.acknowledged == 8
+    flags.step(clear=11)
+    assert flags.acknowledged == 8
+    flags.step(clear=10)
+    assert flags.acknowledged == 10 and not flags.flag
+
+
+def test_window_across_wrap():
+    flags = model.StickyCounts()
+    flags.events = 2
+    flags.acknowledged = 60
+    assert [count for count in range(64) if flags.in_window(count)] == [0, 1, 2, 60, 61, 62, 63]
+    flags.step(clear=1)
+    assert flags.acknowledged == 1 and flags.flag
+
+
+def test_saturation():
+    flags = model.StickyCounts()
+    for _ in range(70):
+        flags.step(event=True)
+    assert flags.events == 63 and flags.acknowledged == 0 and flags.flag
+    flags.step(clear=63)
+    assert not flags.flag
+    flags.step(event=True)
+    assert flags.events == 0 and flags.flag
+
+
+def test_saturated_clear_reaches_unseen_events():
+    # With 63 unacknowledged events an old count falls in the window again.
+    flags = model.StickyCounts()
+    for _ in range(8):
+        flags.step(event=True)
+    flags.step(clear=8)
+    flags.step(clear=5)
+    assert flags.acknowledged == 8
+    for _ in range(63):
+        flags.step(event=True)
+    assert flags.events == 7
+    flags.step(clear=5)
+    assert flags.acknowledged == 5 and flags.flag
+
+
+# meeting points
+
+def test_clear_and_event_in_one_cycle():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=4, discard=4)
+    writer.write(receiver.status_word())
+    receiver.step(line_error_event=True, discard_event=True, transfer=writer.transfer())
+    assert receiver.line_error.acknowledged == 4 and receiver.line_error.events == 5
+    assert receiver.discard.acknowledged == 4 and receiver.discard.events == 5
+    assert receiver.line_error.flag and receiver.discard.flag
+
+
+def test_clear_and_event_in_one_cycle_when_saturated():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=63)
+    writer.write(model.status_clear_word(line_error_count=63))
+    receiver.step(line_error_event=True, transfer=writer.transfer())
+    # saturated against the count held before the clear, so the event is lost
+    assert receiver.line_error.acknowledged == 63 and receiver.line_error.events == 63
+    assert not receiver.line_error.flag
+
+
+def test_events_between_snapshot_and_clear():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=2, discard=1)
+    snapshot = receiver.status_word()
+    events(receiver, line_error=4, discard=4)
+    writer.write(snapshot)
+    receiver.step(transfer=writer.transfer())
+    assert receiver.line_error.flag and receiver.discard.flag
+    fields = model.status_read_fields(receiver.status_word())
+    assert fields["line_error_count"] == 6 and fields["discard_count"] == 5
+    assert receiver.line_error.acknowledged == 2 and receiver.discard.acknowledged == 1
+
+
+def test_ring_reset_alone():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=3, discard=3)
+    writer.write(model.status_clear_word(1, 1))
+    receiver.step(transfer=writer.transfer())
+    events(receiver, line_error=1)
+    writer.write(receiver.status_word())
+
+    # the cut transfer taken whole
+    cut = writer.transfer()
+    taken = copy.deepcopy(receiver)
+    taken.step(transfer=cut)
+    assert not taken.line_error.flag and not taken.discard.flag
+
+    # the cut transfer not taken
+    writer.reset()
+    assert writer.transfer() == model.ClearTransfer(0)
+    receiver.step(transfer=writer.transfer())
+    assert receiver.line_error.flag and receiver.discard.flag
+    assert (receiver.line_error.events, receiver.line_error.acknowledged) == (4, 1)
+    assert (receiver.discard.events, receiver.discard.acknowledged) == (3, 1)
+
+    # the next write after the reset acts
+    writer.write(receiver.status_word())
+    receiver.step(transfer=writer.transfer())
+    assert not receiver.line_error.flag and not receiver.discard.flag
+
+
+def test_main_reset_alone():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=5, discard=5)
+    writer.write(model.status_clear_word(3, 3))
+    receiver.reset()
+    assert not receiver.line_error.flag and not receiver.discard.flag
+    assert receiver.status_word() == 0x0001
+
+    # the first transfer after rst applies nothing, new number or not
+    events(receiver, line_error=4, discard=4)
+    receiver.step(transfer=writer.transfer())
+    assert receiver.armed
+    assert (receiver.line_error_number, receiver.discard_number) == (1, 1)
+    assert (receiver.line_error.events, receiver.line_error.acknowledged) == (4, 0)
+    assert (receiver.discard.events, receiver.discard.acknowledged) == (4, 0)
+
+    # the transfer after it applies a new write
+    writer.write(receiver.status_word())
+    receiver.step(transfer=writer.transfer())
+    assert not receiver.line_error.flag and not receiver.discard.flag
+
+
+def test_main_reset_keeps_other_flag_count_out():
+    # a write that names one flag never applies the other flag's older count
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=3)
+    writer.write(receiver.status_word())
+    receiver.step(transfer=writer.transfer())
+    receiver.reset()
+    receiver.step(transfer=writer.transfer())
+    events(receiver, line_error=5, discard=1)
+    writer.write(model.status_clear_word(discard_count=1))
+    receiver.step(transfer=writer.transfer())
+    assert not receiver.discard.flag
+    assert (receiver.line_error.events, receiver.line_error.acknowledged) == (5, 0)
+
+
+def test_two_clears_in_a_row():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=2)
+    writer.write(receiver.status_word())
+    receiver.step(transfer=writer.transfer())
+    assert receiver.line_error.acknowledged == 2
+    events(receiver, line_error=3)
+    writer.write(receiver.status_word())
+    receiver.step(transfer=writer.transfer())
+    assert receiver.line_error.acknowledged == 5 and not receiver.line_error.flag
+
+
+def test_two_clears_in_one_transfer():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=2, discard=1)
+    writer.write(receiver.status_word())
+    events(receiver, line_error=3, discard=3)
+    writer.write(model.status_clear_word(line_error_count=receiver.line_error.events))
+    transfer = writer.transfer()
+    assert transfer == model.ClearTransfer(2, 1, 5, 1)
+    receiver.step(transfer=transfer)
+    assert receiver.line_error.acknowledged == 5 and not receiver.line_error.flag
+    assert receiver.discard.acknowledged == 1 and receiver.discard.flag
+
+
+def test_four_writes_in_one_transfer():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=4)
+    before = writer.transfer()
+    for count in range(1, 5):
+        writer.write(model.status_clear_word(line_error_count=count))
+    receiver.step(transfer=before)
+    receiver.step(transfer=writer.transfer())
+    assert receiver.line_error_number == 4 and not receiver.line_error.flag
+
+
+def test_clear_during_mirror_transfer():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, discard=3)
+    in_flight = writer.transfer()
+    writer.write(receiver.status_word())
+    receiver.step(transfer=in_flight)
+    assert receiver.discard.flag
+    receiver.step(transfer=writer.transfer())
+    assert not receiver.discard.flag
+
+
+def test_clear_before_first_configuration():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=1)
+    read = receiver.status_word(ingest_open=False)
+    assert model.status_read_fields(read)["ingest_open"] == 0
+    writer.write(read)
+    receiver.step(transfer=writer.transfer())
+    assert receiver.status_word(ingest_open=False) == model.status_read_word(False, False, False, 1, 0)
+
+
+def test_clear_then_read_in_one_stream():
+    receiver = armed_receiver()
+    writer = model.ClearWriter()
+    events(receiver, line_error=2)
+    status_copy = receiver.status_word()
+
+    # the read after the write sees the copy from before the clear
+    writer.write(status_copy)
+    assert model.status_read_fields(status_copy)["line_error"] == 1
+    receiver.step(transfer=writer.transfer())
+    assert model.status_read_fields(status_copy)["line_error"] == 1
+
+    # a status transfer brings the cleared flag
+    status_copy = receiver.status_word()
+    assert model.status_read_fields(status_copy)["line_error"] == 0
