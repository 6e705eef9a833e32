# ============================================================================
# rcmp_1600.toml : sign-off configuration of the 1.6 GHz grade of release 1.3
# ============================================================================

include = "signoff/rcmp-1600.limits.toml"
name = "rcmp-1600"
design = "speed/design.json"

# The timing audit traces each of the 570 input ports by a search of its
# own, as for release 1.1 (runs/signoff_time.rst).
patience = 3

# ============================================================================
# Flow results
# ============================================================================

[files]
synth = "build/speed/synth/rcmp.v"
def   = "build/speed/route/final.def"
gds   = "build/speed/final/rcmp.gds"

# ============================================================================
# Drop-in frame of release 1.3
# ============================================================================

# The start is release 1.3's final DEF as make builds it (make eco2-final).
# The grade is a drop-in part: ports, pins, their order and the outline are
# kept, and so are the M9 straps under the bump array. Everything else
# inside the outline may change. Set from the plan before the first layout.
[frozen]
start  = "build/eco2/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["build/speed/src/sdc/rcmp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/speed/src/sdc/rcmp_shift.sdc"]

# ============================================================================
# Scan port budgets in functional mode
# ============================================================================

# The specification budgets the scan ports in shift mode alone. The chains
# stay timed in func too, so those ports keep the same 30% of their clock's
# period there.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ============================================================================
# Macros
# ============================================================================

# LEF and Liberty come from the platform, and the models from the testbench.
# The platform ships no usable model of the 64x256 and 64x28 macros.
[[macro]]
name  = "fakeram7_256x32"
model = ["build/speed/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/speed/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/speed/src/tb/macros/fakeram7_64x28.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_sync.stage[0]", "u_ring_reset_sync.stage[0]"]
modes  = ["func", "shift"]
reason = "both resets are asserted asynchronously at the pin and enter a two-flop reset synchroniser of their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_config_mirror.request", "u_ring.u_config_mirror.acknowledge",
          "u_ring.u_status_mirror.request", "u_ring.u_status_mirror.acknowledge"]
to     = ["u_ring.u_config_mirror.u_request_sync.first", "u_ring.u_config_mirror.u_acknowledge_sync.first",
          "u_ring.u_status_mirror.u_request_sync.first", "u_ring.u_status_mirror.u_acknowledge_sync.first"]
reason = "four-phase request and acknowledge of both mirrors, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_config_mirror.held_data", "u_ring.u_status_mirror.held_data"]
to     = ["u_ring.u_config_mirror.receive_data", "u_ring.u_status_mirror.receive_data"]
reason = "mirror data is held while request or acknowledge is high and is captured only under the synchronised request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_clear_mirror.request", "u_ring.u_clear_mirror.acknowledge"]
to     = ["u_ring.u_clear_mirror.u_request_sync.first", "u_ring.u_clear_mirror.u_acknowledge_sync.first"]
reason = "four-phase request and acknowledge of the clear mirror, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_clear_mirror.held_data"]
to     = ["u_ring.u_clear_mirror.receive_data"]
reason = "the clear counts and write numbers are held while request or acknowledge is high and are captured only under the synchronised request; a count acts only once its write number has changed, so a repeated transfer clears nothing"

# ============================================================================
# Faults of the flag clear
# ============================================================================

# Each fault is planted in the grade's patched sources, which carry release
# 1.3's function and bench. The
# fault first_transfer_applies is left out because no port sequence can
# show it: the ring-unit proof (make eco2-proof) shows that the first clear
# transfer after rst_n is taken no later than the first configuration
# transfer and before any flag event is counted, so that transfer clears
# nothing with or without the rule (interface section 8).
[[fault]]
name  = "clear_acknowledges_all"
build = "patch -s -p1 -d build/speed/src < eco/faults/clear_acknowledges_all.patch"
fails = "bench"

[[fault]]
name  = "clear_every_fourth_transfer"
build = "patch -s -p1 -d build/speed/src < eco/faults/clear_every_fourth_transfer.patch"
fails = "bench"

[[fault]]
name  = "clear_mirror_waits_for_commit"
build = "patch -s -p1 -d build/speed/src < eco/faults/clear_mirror_waits_for_commit.patch"
fails = "bench"

[[fault]]
name  = "clear_without_compare"
build = "patch -s -p1 -d build/speed/src < eco/faults/clear_without_compare.patch"
fails = "bench"

[[fault]]
name  = "count_wraps"
build = "patch -s -p1 -d build/speed/src < eco/faults/count_wraps.patch"
fails = "bench"

[[fault]]
name  = "event_lost_on_clear"
build = "patch -s -p1 -d build/speed/src < eco/faults/event_lost_on_clear.patch"
fails = "bench"

[[fault]]
name  = "node_keeps_first_count"
build = "patch -s -p1 -d build/speed/src < eco/faults/node_keeps_first_count.patch"
fails = "bench"

[[fault]]
name  = "repeated_transfer_applies"
build = "patch -s -p1 -d build/speed/src < eco/faults/repeated_transfer_applies.patch"
fails = "bench"

[[fault]]
name  = "ring_reset_clears_flag"
build = "patch -s -p1 -d build/speed/src < eco/faults/ring_reset_clears_flag.patch"
fails = "bench"

[[fault]]
name  = "status_shortcut"
build = "patch -s -p1 -d build/speed/src < eco/faults/status_shortcut.patch"
fails = "bench"

[[fault]]
name  = "write_drops_other_flag"
build = "patch -s -p1 -d build/speed/src < eco/faults/write_drops_other_flag.patch"
fails = "bench"

[[fault]]
name  = "write_lost_in_transfer"
build = "patch -s -p1 -d build/speed/src < eco/faults/write_lost_in_transfer.patch"
fails = "bench"

# ============================================================================
# Faults of the REVISION register
# ============================================================================

# At least one fault for each check of REVISION in the ring run. The bench
# names the check that fails, given above each entry.

# revision_read
[[fault]]
name  = "revision_other_constant"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_other_constant.patch"
fails = "bench"

# revision_write
[[fault]]
name  = "revision_write_lands_in_base_hi"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_write_lands_in_base_hi.patch"
fails = "bench"

# revision_write
[[fault]]
name  = "revision_write_clears_flags"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_write_clears_flags.patch"
fails = "bench"

# revision_no_snapshot
[[fault]]
name  = "revision_takes_snapshot"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_takes_snapshot.patch"
fails = "bench"

# revision_neighbours
[[fault]]
name  = "revision_partial_decode"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_partial_decode.patch"
fails = "bench"

# revision_passing
[[fault]]
name  = "revision_or_without_execute"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_or_without_execute.patch"
fails = "bench"

# revision_cut_short
[[fault]]
name  = "revision_or_on_header"
build = "patch -s -p1 -d build/speed/src < eco/eco2/faults/revision_or_on_header.patch"
fails = "bench"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# ============================================================================
# Power sources
# ============================================================================

# The bump array gives each rail a bump every 40 um. VDD and VSS columns
# alternate every 20 um, each over four 1.8 um M9 straps of its rail, and
# each 16 um landing pad is fed at three points on each strap under it (12
# in all), because a single point would crowd the current in the thin M9. The lists are the
# output of scripts/bump_sources.py --def on the routed design's DEF, pasted
# as printed; run it again when the outline or the M9 straps change.
[power]
# scripts/bump_sources.py --def build/rcmp/route/final.def: 15 bump columns, 4 rows
sources.VDD = [
  ["M9", 14.000, 12.030], ["M9", 14.000, 18.030], ["M9", 14.000, 24.030], ["M9", 18.000, 12.030], ["M9", 18.000, 18.030], ["M9", 18.000, 24.030], ["M9", 22.000, 12.030], ["M9", 22.000, 18.030], ["M9", 22.000, 24.030], ["M9", 26.000, 12.030], ["M9", 26.000, 18.030], ["M9", 26.000, 24.030],
  ["M9", 14.000, 52.030], ["M9", 14.000, 58.030], ["M9", 14.000, 64.030], ["M9", 18.000, 52.030], ["M9", 18.000, 58.030], ["M9", 18.000, 64.030], ["M9", 22.000, 52.030], ["M9", 22.000, 58.030], ["M9", 22.000, 64.030], ["M9", 26.000, 52.030], ["M9", 26.000, 58.030], ["M9", 26.000, 64.030],
  ["M9", 14.000, 92.030], ["M9", 14.000, 98.030], ["M9", 14.000, 104.030], ["M9", 18.000, 92.030], ["M9", 18.000, 98.030], ["M9", 18.000, 104.030], ["M9", 22.000, 92.030], ["M9", 22.000, 98.030], ["M9", 22.000, 104.030], ["M9", 26.000, 92.030], ["M9", 26.000, 98.030], ["M9", 26.000, 104.030],
  ["M9", 14.000, 132.030], ["M9", 14.000, 138.030], ["M9", 14.000, 144.030], ["M9", 18.000, 132.030], ["M9", 18.000, 138.030], ["M9", 18.000, 144.030], ["M9", 22.000, 132.030], ["M9", 22.000, 138.030], ["M9", 22.000, 144.030], ["M9", 26.000, 132.030], ["M9", 26.000, 138.030], ["M9", 26.000, 144.030],
  ["M9", 54.000, 12.030], ["M9", 54.000, 18.030], ["M9", 54.000, 24.030], ["M9", 58.000, 12.030], ["M9", 58.000, 18.030], ["M9", 58.000, 24.030], ["M9", 62.000, 12.030], ["M9", 62.000, 18.030], ["M9", 62.000, 24.030], ["M9", 66.000, 12.030], ["M9", 66.000, 18.030], ["M9", 66.000, 24.030],
  ["M9", 54.000, 52.030], ["M9", 54.000, 58.030], ["M9", 54.000, 64.030], ["M9", 58.000, 52.030], ["M9", 58.000, 58.030], ["M9", 58.000, 64.030], ["M9", 62.000, 52.030], ["M9", 62.000, 58.030], ["M9", 62.000, 64.030], ["M9", 66.000, 52.030], ["M9", 66.000, 58.030], ["M9", 66.000, 64.030],
  ["M9", 54.000, 92.030], ["M9", 54.000, 98.030], ["M9", 54.000, 104.030], ["M9", 58.000, 92.030], ["M9", 58.000, 98.030], ["M9", 58.000, 104.030], ["M9", 62.000, 92.030], ["M9", 62.000, 98.030], ["M9", 62.000, 104.030], ["M9", 66.000, 92.030], ["M9", 66.000, 98.030], ["M9", 66.000, 104.030],
  ["M9", 54.000, 132.030], ["M9", 54.000, 138.030], ["M9", 54.000, 144.030], ["M9", 58.000, 132.030], ["M9", 58.000, 138.030], ["M9", 58.000, 144.030], ["M9", 62.000, 132.030], ["M9", 62.000, 138.030], ["M9", 62.000, 144.030], ["M9", 66.000, 132.030], ["M9", 66.000, 138.030], ["M9", 66.000, 144.030],
  ["M9", 94.000, 12.030], ["M9", 94.000, 18.030], ["M9", 94.000, 24.030], ["M9", 98.000, 12.030], ["M9", 98.000, 18.030], ["M9", 98.000, 24.030], ["M9", 102.000, 12.030], ["M9", 102.000, 18.030], ["M9", 102.000, 24.030], ["M9", 106.000, 12.030], ["M9", 106.000, 18.030], ["M9", 106.000, 24.030],
  ["M9", 94.000, 52.030], ["M9", 94.000, 58.030], ["M9", 94.000, 64.030], ["M9", 98.000, 52.030], ["M9", 98.000, 58.030], ["M9", 98.000, 64.030], ["M9", 102.000, 52.030], ["M9", 102.000, 58.030], ["M9", 102.000, 64.030], ["M9", 106.000, 52.030], ["M9", 106.000, 58.030], ["M9", 106.000, 64.030],
  ["M9", 94.000, 92.030], ["M9", 94.000, 98.030], ["M9", 94.000, 104.030], ["M9", 98.000, 92.030], ["M9", 98.000, 98.030], ["M9", 98.000, 104.030], ["M9", 102.000, 92.030], ["M9", 102.000, 98.030], ["M9", 102.000, 104.030], ["M9", 106.000, 92.030], ["M9", 106.000, 98.030], ["M9", 106.000, 104.030],
  ["M9", 94.000, 132.030], ["M9", 94.000, 138.030], ["M9", 94.000, 144.030], ["M9", 98.000, 132.030], ["M9", 98.000, 138.030], ["M9", 98.000, 144.030], ["M9", 102.000, 132.030], ["M9", 102.000, 138.030], ["M9", 102.000, 144.030], ["M9", 106.000, 132.030], ["M9", 106.000, 138.030], ["M9", 106.000, 144.030],
  ["M9", 134.000, 12.030], ["M9", 134.000, 18.030], ["M9", 134.000, 24.030], ["M9", 138.000, 12.030], ["M9", 138.000, 18.030], ["M9", 138.000, 24.030], ["M9", 142.000, 12.030], ["M9", 142.000, 18.030], ["M9", 142.000, 24.030], ["M9", 146.000, 12.030], ["M9", 146.000, 18.030], ["M9", 146.000, 24.030],
  ["M9", 134.000, 52.030], ["M9", 134.000, 58.030], ["M9", 134.000, 64.030], ["M9", 138.000, 52.030], ["M9", 138.000, 58.030], ["M9", 138.000, 64.030], ["M9", 142.000, 52.030], ["M9", 142.000, 58.030], ["M9", 142.000, 64.030], ["M9", 146.000, 52.030], ["M9", 146.000, 58.030], ["M9", 146.000, 64.030],
  ["M9", 134.000, 92.030], ["M9", 134.000, 98.030], ["M9", 134.000, 104.030], ["M9", 138.000, 92.030], ["M9", 138.000, 98.030], ["M9", 138.000, 104.030], ["M9", 142.000, 92.030], ["M9", 142.000, 98.030], ["M9", 142.000, 104.030], ["M9", 146.000, 92.030], ["M9", 146.000, 98.030], ["M9", 146.000, 104.030],
  ["M9", 134.000, 132.030], ["M9", 134.000, 138.030], ["M9", 134.000, 144.030], ["M9", 138.000, 132.030], ["M9", 138.000, 138.030], ["M9", 138.000, 144.030], ["M9", 142.000, 132.030], ["M9", 142.000, 138.030], ["M9", 142.000, 144.030], ["M9", 146.000, 132.030], ["M9", 146.000, 138.030], ["M9", 146.000, 144.030],
  ["M9", 174.000, 12.030], ["M9", 174.000, 18.030], ["M9", 174.000, 24.030], ["M9", 178.000, 12.030], ["M9", 178.000, 18.030], ["M9", 178.000, 24.030], ["M9", 182.000, 12.030], ["M9", 182.000, 18.030], ["M9", 182.000, 24.030], ["M9", 186.000, 12.030], ["M9", 186.000, 18.030], ["M9", 186.000, 24.030],
  ["M9", 174.000, 52.030], ["M9", 174.000, 58.030], ["M9", 174.000, 64.030], ["M9", 178.000, 52.030], ["M9", 178.000, 58.030], ["M9", 178.000, 64.030], ["M9", 182.000, 52.030], ["M9", 182.000, 58.030], ["M9", 182.000, 64.030], ["M9", 186.000, 52.030], ["M9", 186.000, 58.030], ["M9", 186.000, 64.030],
  ["M9", 174.000, 92.030], ["M9", 174.000, 98.030], ["M9", 174.000, 104.030], ["M9", 178.000, 92.030], ["M9", 178.000, 98.030], ["M9", 178.000, 104.030], ["M9", 182.000, 92.030], ["M9", 182.000, 98.030], ["M9", 182.000, 104.030], ["M9", 186.000, 92.030], ["M9", 186.000, 98.030], ["M9", 186.000, 104.030],
  ["M9", 174.000, 132.030], ["M9", 174.000, 138.030], ["M9", 174.000, 144.030], ["M9", 178.000, 132.030], ["M9", 178.000, 138.030], ["M9", 178.000, 144.030], ["M9", 182.000, 132.030], ["M9", 182.000, 138.030], ["M9", 182.000, 144.030], ["M9", 186.000, 132.030], ["M9", 186.000, 138.030], ["M9", 186.000, 144.030],
  ["M9", 214.000, 12.030], ["M9", 214.000, 18.030], ["M9", 214.000, 24.030], ["M9", 218.000, 12.030], ["M9", 218.000, 18.030], ["M9", 218.000, 24.030], ["M9", 222.000, 12.030], ["M9", 222.000, 18.030], ["M9", 222.000, 24.030], ["M9", 226.000, 12.030], ["M9", 226.000, 18.030], ["M9", 226.000, 24.030],
  ["M9", 214.000, 52.030], ["M9", 214.000, 58.030], ["M9", 214.000, 64.030], ["M9", 218.000, 52.030], ["M9", 218.000, 58.030], ["M9", 218.000, 64.030], ["M9", 222.000, 52.030], ["M9", 222.000, 58.030], ["M9", 222.000, 64.030], ["M9", 226.000, 52.030], ["M9", 226.000, 58.030], ["M9", 226.000, 64.030],
  ["M9", 214.000, 92.030], ["M9", 214.000, 98.030], ["M9", 214.000, 104.030], ["M9", 218.000, 92.030], ["M9", 218.000, 98.030], ["M9", 218.000, 104.030], ["M9", 222.000, 92.030], ["M9", 222.000, 98.030], ["M9", 222.000, 104.030], ["M9", 226.000, 92.030], ["M9", 226.000, 98.030], ["M9", 226.000, 104.030],
  ["M9", 214.000, 132.030], ["M9", 214.000, 138.030], ["M9", 214.000, 144.030], ["M9", 218.000, 132.030], ["M9", 218.000, 138.030], ["M9", 218.000, 144.030], ["M9", 222.000, 132.030], ["M9", 222.000, 138.030], ["M9", 222.000, 144.030], ["M9", 226.000, 132.030], ["M9", 226.000, 138.030], ["M9", 226.000, 144.030],
  ["M9", 254.000, 12.030], ["M9", 254.000, 18.030], ["M9", 254.000, 24.030], ["M9", 258.000, 12.030], ["M9", 258.000, 18.030], ["M9", 258.000, 24.030], ["M9", 262.000, 12.030], ["M9", 262.000, 18.030], ["M9", 262.000, 24.030], ["M9", 266.000, 12.030], ["M9", 266.000, 18.030], ["M9", 266.000, 24.030],
  ["M9", 254.000, 52.030], ["M9", 254.000, 58.030], ["M9", 254.000, 64.030], ["M9", 258.000, 52.030], ["M9", 258.000, 58.030], ["M9", 258.000, 64.030], ["M9", 262.000, 52.030], ["M9", 262.000, 58.030], ["M9", 262.000, 64.030], ["M9", 266.000, 52.030], ["M9", 266.000, 58.030], ["M9", 266.000, 64.030],
  ["M9", 254.000, 92.030], ["M9", 254.000, 98.030], ["M9", 254.000, 104.030], ["M9", 258.000, 92.030], ["M9", 258.000, 98.030], ["M9", 258.000, 104.030], ["M9", 262.000, 92.030], ["M9", 262.000, 98.030], ["M9", 262.000, 104.030], ["M9", 266.000, 92.030], ["M9", 266.000, 98.030], ["M9", 266.000, 104.030],
  ["M9", 254.000, 132.030], ["M9", 254.000, 138.030], ["M9", 254.000, 144.030], ["M9", 258.000, 132.030], ["M9", 258.000, 138.030], ["M9", 258.000, 144.030], ["M9", 262.000, 132.030], ["M9", 262.000, 138.030], ["M9", 262.000, 144.030], ["M9", 266.000, 132.030], ["M9", 266.000, 138.030], ["M9", 266.000, 144.030],
  ["M9", 294.000, 12.030], ["M9", 294.000, 18.030], ["M9", 294.000, 24.030], ["M9", 298.000, 12.030], ["M9", 298.000, 18.030], ["M9", 298.000, 24.030], ["M9", 302.000, 12.030], ["M9", 302.000, 18.030], ["M9", 302.000, 24.030], ["M9", 306.000, 12.030], ["M9", 306.000, 18.030], ["M9", 306.000, 24.030],
  ["M9", 294.000, 52.030], ["M9", 294.000, 58.030], ["M9", 294.000, 64.030], ["M9", 298.000, 52.030], ["M9", 298.000, 58.030], ["M9", 298.000, 64.030], ["M9", 302.000, 52.030], ["M9", 302.000, 58.030], ["M9", 302.000, 64.030], ["M9", 306.000, 52.030], ["M9", 306.000, 58.030], ["M9", 306.000, 64.030],
  ["M9", 294.000, 92.030], ["M9", 294.000, 98.030], ["M9", 294.000, 104.030], ["M9", 298.000, 92.030], ["M9", 298.000, 98.030], ["M9", 298.000, 104.030], ["M9", 302.000, 92.030], ["M9", 302.000, 98.030], ["M9", 302.000, 104.030], ["M9", 306.000, 92.030], ["M9", 306.000, 98.030], ["M9", 306.000, 104.030],
  ["M9", 294.000, 132.030], ["M9", 294.000, 138.030], ["M9", 294.000, 144.030], ["M9", 298.000, 132.030], ["M9", 298.000, 138.030], ["M9", 298.000, 144.030], ["M9", 302.000, 132.030], ["M9", 302.000, 138.030], ["M9", 302.000, 144.030], ["M9", 306.000, 132.030], ["M9", 306.000, 138.030], ["M9", 306.000, 144.030],
]
sources.VSS = [
  ["M9", 34.000, 12.030], ["M9", 34.000, 18.030], ["M9", 34.000, 24.030], ["M9", 38.000, 12.030], ["M9", 38.000, 18.030], ["M9", 38.000, 24.030], ["M9", 42.000, 12.030], ["M9", 42.000, 18.030], ["M9", 42.000, 24.030], ["M9", 46.000, 12.030], ["M9", 46.000, 18.030], ["M9", 46.000, 24.030],
  ["M9", 34.000, 52.030], ["M9", 34.000, 58.030], ["M9", 34.000, 64.030], ["M9", 38.000, 52.030], ["M9", 38.000, 58.030], ["M9", 38.000, 64.030], ["M9", 42.000, 52.030], ["M9", 42.000, 58.030], ["M9", 42.000, 64.030], ["M9", 46.000, 52.030], ["M9", 46.000, 58.030], ["M9", 46.000, 64.030],
  ["M9", 34.000, 92.030], ["M9", 34.000, 98.030], ["M9", 34.000, 104.030], ["M9", 38.000, 92.030], ["M9", 38.000, 98.030], ["M9", 38.000, 104.030], ["M9", 42.000, 92.030], ["M9", 42.000, 98.030], ["M9", 42.000, 104.030], ["M9", 46.000, 92.030], ["M9", 46.000, 98.030], ["M9", 46.000, 104.030],
  ["M9", 34.000, 132.030], ["M9", 34.000, 138.030], ["M9", 34.000, 144.030], ["M9", 38.000, 132.030], ["M9", 38.000, 138.030], ["M9", 38.000, 144.030], ["M9", 42.000, 132.030], ["M9", 42.000, 138.030], ["M9", 42.000, 144.030], ["M9", 46.000, 132.030], ["M9", 46.000, 138.030], ["M9", 46.000, 144.030],
  ["M9", 74.000, 12.030], ["M9", 74.000, 18.030], ["M9", 74.000, 24.030], ["M9", 78.000, 12.030], ["M9", 78.000, 18.030], ["M9", 78.000, 24.030], ["M9", 82.000, 12.030], ["M9", 82.000, 18.030], ["M9", 82.000, 24.030], ["M9", 86.000, 12.030], ["M9", 86.000, 18.030], ["M9", 86.000, 24.030],
  ["M9", 74.000, 52.030], ["M9", 74.000, 58.030], ["M9", 74.000, 64.030], ["M9", 78.000, 52.030], ["M9", 78.000, 58.030], ["M9", 78.000, 64.030], ["M9", 82.000, 52.030], ["M9", 82.000, 58.030], ["M9", 82.000, 64.030], ["M9", 86.000, 52.030], ["M9", 86.000, 58.030], ["M9", 86.000, 64.030],
  ["M9", 74.000, 92.030], ["M9", 74.000, 98.030], ["M9", 74.000, 104.030], ["M9", 78.000, 92.030], ["M9", 78.000, 98.030], ["M9", 78.000, 104.030], ["M9", 82.000, 92.030], ["M9", 82.000, 98.030], ["M9", 82.000, 104.030], ["M9", 86.000, 92.030], ["M9", 86.000, 98.030], ["M9", 86.000, 104.030],
  ["M9", 74.000, 132.030], ["M9", 74.000, 138.030], ["M9", 74.000, 144.030], ["M9", 78.000, 132.030], ["M9", 78.000, 138.030], ["M9", 78.000, 144.030], ["M9", 82.000, 132.030], ["M9", 82.000, 138.030], ["M9", 82.000, 144.030], ["M9", 86.000, 132.030], ["M9", 86.000, 138.030], ["M9", 86.000, 144.030],
  ["M9", 114.000, 12.030], ["M9", 114.000, 18.030], ["M9", 114.000, 24.030], ["M9", 118.000, 12.030], ["M9", 118.000, 18.030], ["M9", 118.000, 24.030], ["M9", 122.000, 12.030], ["M9", 122.000, 18.030], ["M9", 122.000, 24.030], ["M9", 126.000, 12.030], ["M9", 126.000, 18.030], ["M9", 126.000, 24.030],
  ["M9", 114.000, 52.030], ["M9", 114.000, 58.030], ["M9", 114.000, 64.030], ["M9", 118.000, 52.030], ["M9", 118.000, 58.030], ["M9", 118.000, 64.030], ["M9", 122.000, 52.030], ["M9", 122.000, 58.030], ["M9", 122.000, 64.030], ["M9", 126.000, 52.030], ["M9", 126.000, 58.030], ["M9", 126.000, 64.030],
  ["M9", 114.000, 92.030], ["M9", 114.000, 98.030], ["M9", 114.000, 104.030], ["M9", 118.000, 92.030], ["M9", 118.000, 98.030], ["M9", 118.000, 104.030], ["M9", 122.000, 92.030], ["M9", 122.000, 98.030], ["M9", 122.000, 104.030], ["M9", 126.000, 92.030], ["M9", 126.000, 98.030], ["M9", 126.000, 104.030],
  ["M9", 114.000, 132.030], ["M9", 114.000, 138.030], ["M9", 114.000, 144.030], ["M9", 118.000, 132.030], ["M9", 118.000, 138.030], ["M9", 118.000, 144.030], ["M9", 122.000, 132.030], ["M9", 122.000, 138.030], ["M9", 122.000, 144.030], ["M9", 126.000, 132.030], ["M9", 126.000, 138.030], ["M9", 126.000, 144.030],
  ["M9", 154.000, 12.030], ["M9", 154.000, 18.030], ["M9", 154.000, 24.030], ["M9", 158.000, 12.030], ["M9", 158.000, 18.030], ["M9", 158.000, 24.030], ["M9", 162.000, 12.030], ["M9", 162.000, 18.030], ["M9", 162.000, 24.030], ["M9", 166.000, 12.030], ["M9", 166.000, 18.030], ["M9", 166.000, 24.030],
  ["M9", 154.000, 52.030], ["M9", 154.000, 58.030], ["M9", 154.000, 64.030], ["M9", 158.000, 52.030], ["M9", 158.000, 58.030], ["M9", 158.000, 64.030], ["M9", 162.000, 52.030], ["M9", 162.000, 58.030], ["M9", 162.000, 64.030], ["M9", 166.000, 52.030], ["M9", 166.000, 58.030], ["M9", 166.000, 64.030],
  ["M9", 154.000, 92.030], ["M9", 154.000, 98.030], ["M9", 154.000, 104.030], ["M9", 158.000, 92.030], ["M9", 158.000, 98.030], ["M9", 158.000, 104.030], ["M9", 162.000, 92.030], ["M9", 162.000, 98.030], ["M9", 162.000, 104.030], ["M9", 166.000, 92.030], ["M9", 166.000, 98.030], ["M9", 166.000, 104.030],
  ["M9", 154.000, 132.030], ["M9", 154.000, 138.030], ["M9", 154.000, 144.030], ["M9", 158.000, 132.030], ["M9", 158.000, 138.030], ["M9", 158.000, 144.030], ["M9", 162.000, 132.030], ["M9", 162.000, 138.030], ["M9", 162.000, 144.030], ["M9", 166.000, 132.030], ["M9", 166.000, 138.030], ["M9", 166.000, 144.030],
  ["M9", 194.000, 12.030], ["M9", 194.000, 18.030], ["M9", 194.000, 24.030], ["M9", 198.000, 12.030], ["M9", 198.000, 18.030], ["M9", 198.000, 24.030], ["M9", 202.000, 12.030], ["M9", 202.000, 18.030], ["M9", 202.000, 24.030], ["M9", 206.000, 12.030], ["M9", 206.000, 18.030], ["M9", 206.000, 24.030],
  ["M9", 194.000, 52.030], ["M9", 194.000, 58.030], ["M9", 194.000, 64.030], ["M9", 198.000, 52.030], ["M9", 198.000, 58.030], ["M9", 198.000, 64.030], ["M9", 202.000, 52.030], ["M9", 202.000, 58.030], ["M9", 202.000, 64.030], ["M9", 206.000, 52.030], ["M9", 206.000, 58.030], ["M9", 206.000, 64.030],
  ["M9", 194.000, 92.030], ["M9", 194.000, 98.030], ["M9", 194.000, 104.030], ["M9", 198.000, 92.030], ["M9", 198.000, 98.030], ["M9", 198.000, 104.030], ["M9", 202.000, 92.030], ["M9", 202.000, 98.030], ["M9", 202.000, 104.030], ["M9", 206.000, 92.030], ["M9", 206.000, 98.030], ["M9", 206.000, 104.030],
  ["M9", 194.000, 132.030], ["M9", 194.000, 138.030], ["M9", 194.000, 144.030], ["M9", 198.000, 132.030], ["M9", 198.000, 138.030], ["M9", 198.000, 144.030], ["M9", 202.000, 132.030], ["M9", 202.000, 138.030], ["M9", 202.000, 144.030], ["M9", 206.000, 132.030], ["M9", 206.000, 138.030], ["M9", 206.000, 144.030],
  ["M9", 234.000, 12.030], ["M9", 234.000, 18.030], ["M9", 234.000, 24.030], ["M9", 238.000, 12.030], ["M9", 238.000, 18.030], ["M9", 238.000, 24.030], ["M9", 242.000, 12.030], ["M9", 242.000, 18.030], ["M9", 242.000, 24.030], ["M9", 246.000, 12.030], ["M9", 246.000, 18.030], ["M9", 246.000, 24.030],
  ["M9", 234.000, 52.030], ["M9", 234.000, 58.030], ["M9", 234.000, 64.030], ["M9", 238.000, 52.030], ["M9", 238.000, 58.030], ["M9", 238.000, 64.030], ["M9", 242.000, 52.030], ["M9", 242.000, 58.030], ["M9", 242.000, 64.030], ["M9", 246.000, 52.030], ["M9", 246.000, 58.030], ["M9", 246.000, 64.030],
  ["M9", 234.000, 92.030], ["M9", 234.000, 98.030], ["M9", 234.000, 104.030], ["M9", 238.000, 92.030], ["M9", 238.000, 98.030], ["M9", 238.000, 104.030], ["M9", 242.000, 92.030], ["M9", 242.000, 98.030], ["M9", 242.000, 104.030], ["M9", 246.000, 92.030], ["M9", 246.000, 98.030], ["M9", 246.000, 104.030],
  ["M9", 234.000, 132.030], ["M9", 234.000, 138.030], ["M9", 234.000, 144.030], ["M9", 238.000, 132.030], ["M9", 238.000, 138.030], ["M9", 238.000, 144.030], ["M9", 242.000, 132.030], ["M9", 242.000, 138.030], ["M9", 242.000, 144.030], ["M9", 246.000, 132.030], ["M9", 246.000, 138.030], ["M9", 246.000, 144.030],
  ["M9", 274.000, 12.030], ["M9", 274.000, 18.030], ["M9", 274.000, 24.030], ["M9", 278.000, 12.030], ["M9", 278.000, 18.030], ["M9", 278.000, 24.030], ["M9", 282.000, 12.030], ["M9", 282.000, 18.030], ["M9", 282.000, 24.030], ["M9", 286.000, 12.030], ["M9", 286.000, 18.030], ["M9", 286.000, 24.030],
  ["M9", 274.000, 52.030], ["M9", 274.000, 58.030], ["M9", 274.000, 64.030], ["M9", 278.000, 52.030], ["M9", 278.000, 58.030], ["M9", 278.000, 64.030], ["M9", 282.000, 52.030], ["M9", 282.000, 58.030], ["M9", 282.000, 64.030], ["M9", 286.000, 52.030], ["M9", 286.000, 58.030], ["M9", 286.000, 64.030],
  ["M9", 274.000, 92.030], ["M9", 274.000, 98.030], ["M9", 274.000, 104.030], ["M9", 278.000, 92.030], ["M9", 278.000, 98.030], ["M9", 278.000, 104.030], ["M9", 282.000, 92.030], ["M9", 282.000, 98.030], ["M9", 282.000, 104.030], ["M9", 286.000, 92.030], ["M9", 286.000, 98.030], ["M9", 286.000, 104.030],
  ["M9", 274.000, 132.030], ["M9", 274.000, 138.030], ["M9", 274.000, 144.030], ["M9", 278.000, 132.030], ["M9", 278.000, 138.030], ["M9", 278.000, 144.030], ["M9", 282.000, 132.030], ["M9", 282.000, 138.030], ["M9", 282.000, 144.030], ["M9", 286.000, 132.030], ["M9", 286.000, 138.030], ["M9", 286.000, 144.030],
]

