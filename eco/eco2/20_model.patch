--- a/model/rcmp_model.py
+++ b/model/rcmp_model.py
@@ -500,6 +500,63 @@
     return data
 
 
+# ----------------------------------------------------------------------------
+# Register map
+# ----------------------------------------------------------------------------
+
+REGISTERS = {
+    0x00: ("BASE_LO", "RW"),
+    0x01: ("BASE_HI", "RW"),
+    0x02: ("LOG_SEL", "RW"),
+    0x03: ("COMMIT", "W"),
+    0x04: ("ACT_BASE_LO", "R"),
+    0x05: ("ACT_BASE_HI", "R"),
+    0x06: ("ACT_LOG_SEL", "R"),
+    0x10: ("STATUS", "RW"),
+    0x11: ("PAGES_IN", "R"),
+    0x12: ("PAGES_IN_HI", "R"),
+    0x13: ("PAGES_OUT", "R"),
+    0x14: ("PAGES_OUT_HI", "R"),
+    0x15: ("LINES_OUT", "R"),
+    0x16: ("LINES_OUT_HI", "R"),
+    0x17: ("DISCARDS", "R"),
+    0x18: ("LOG_OFF_LO", "R"),
+    0x19: ("LOG_OFF_HI", "R"),
+    0x1A: ("LOG_TAG", "R"),
+    0x1B: ("LOG_INFO", "R"),
+    0x1F: ("REVISION", "R"),
+}
+SNAPSHOT_ADDRESSES = (0x10, 0x11, 0x13, 0x15, 0x17, 0x18)
+REVISION = 0x1F
+RELEASE = (1, 3)
+
+
+def revision_word(major, minor):
+    return ((major & 0xFF) << 8) | (minor & 0xFF)
+
+
+def release_of(word):
+    # None for 0x0000, which releases 1.1 and 1.2 read at REVISION
+    if word == 0:
+        return None
+    return word >> 8, word & 0xFF
+
+
+def fixed_read(address):
+    # value of an address that holds no state, None for a register that does
+    if address == REVISION:
+        return revision_word(*RELEASE)
+    if address not in REGISTERS:
+        return 0
+    return None
+
+
+def takes_snapshot(header):
+    fields = ring_fields(header)
+    _, executed = ring_forward_header(header, False)
+    return executed and not fields["write"] and fields["address"] in SNAPSHOT_ADDRESSES
+
+
 
 # ----------------------------------------------------------------------------
 # STATUS words
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -388,6 +388,35 @@
     assert model.ring_forward_data(read_far, 0x1234, 0x5678) == 0x1234
 
 
+def test_revision():
+    assert model.revision_word(*model.RELEASE) == 0x0103
+    assert model.release_of(0x0103) == (1, 3)
+    assert model.release_of(0x0000) is None
+    assert model.fixed_read(model.REVISION) == 0x0103
+    assert model.REGISTERS[model.REVISION] == ("REVISION", "R")
+
+    # executed read returns it; other packets at 0x1F pass with their data
+    value = model.fixed_read(model.REVISION)
+    read_here = model.ring_header(False, 0, model.REVISION)
+    assert model.ring_forward_data(read_here, 0x0000, value) == 0x0103
+    for header in (model.ring_header(False, 1, model.REVISION), model.ring_header(True, 0, model.REVISION),
+                   model.ring_header(False, 0, model.REVISION, answered=True, status_valid=True)):
+        assert model.ring_forward_data(header, 0xFEFC, value) == 0xFEFC
+
+    # no snapshot, unlike LOG_OFF_LO
+    assert not model.takes_snapshot(read_here)
+    assert model.takes_snapshot(model.ring_header(False, 0, 0x18))
+    assert not model.takes_snapshot(model.ring_header(True, 0, 0x18))
+
+
+def test_revision_neighbours():
+    # one address bit away from 0x1F: LOG_INFO and DISCARDS, the rest unlisted
+    neighbours = {model.REVISION ^ (1 << bit): model.fixed_read(model.REVISION ^ (1 << bit)) for bit in range(8)}
+    assert neighbours == {0x1E: 0, 0x1D: 0, 0x1B: None, 0x17: None, 0x0F: 0, 0x3F: 0, 0x5F: 0, 0x9F: 0}
+    assert model.REGISTERS[0x1B][0] == "LOG_INFO"
+    assert model.REGISTERS[0x17][0] == "DISCARDS"
+
+
 # ----------------------------------------------------------------------------
 # STATUS words and sticky flag clears
 # ----------------------------------------------------------------------------
