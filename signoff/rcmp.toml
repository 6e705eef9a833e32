# ============================================================================
# rcmp.toml : sign-off configuration of rcmp
# ============================================================================

include = "signoff/rcmp.limits.toml"
design = "design.json"

# ============================================================================
# Flow results
# ============================================================================

[files]
synth = "build/rcmp/synth/rcmp.v"
def   = "build/rcmp/route/final.def"
gds   = "build/rcmp/final/rcmp.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["sdc/rcmp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/rcmp_shift.sdc"]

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
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_sync.stage[0]", "u_ring_reset_sync.stage[0]"]
modes  = ["func"]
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
# alternate every 20 um, each over one 10 um M9 strap of its rail, and each
# 16 um landing pad is fed at nine points on the strap under it, because a
# single point would crowd the current in the thin M9. The lists are the
# output of scripts/bump_sources.py --def on the routed design's DEF, pasted
# as printed; run it again when the outline or the M9 straps change.
[power]
# scripts/bump_sources.py --def build/rcmp/route/final.def: 16 bump columns, 4 rows
sources.VDD = [
  ["M9", 14.000, 14.000], ["M9", 14.000, 20.000], ["M9", 14.000, 26.000], ["M9", 18.000, 14.000], ["M9", 18.000, 20.000], ["M9", 18.000, 26.000], ["M9", 22.000, 14.000], ["M9", 22.000, 20.000], ["M9", 22.000, 26.000], ["M9", 26.000, 14.000], ["M9", 26.000, 20.000], ["M9", 26.000, 26.000],
  ["M9", 14.000, 54.000], ["M9", 14.000, 60.000], ["M9", 14.000, 66.000], ["M9", 18.000, 54.000], ["M9", 18.000, 60.000], ["M9", 18.000, 66.000], ["M9", 22.000, 54.000], ["M9", 22.000, 60.000], ["M9", 22.000, 66.000], ["M9", 26.000, 54.000], ["M9", 26.000, 60.000], ["M9", 26.000, 66.000],
  ["M9", 14.000, 94.000], ["M9", 14.000, 100.000], ["M9", 14.000, 106.000], ["M9", 18.000, 94.000], ["M9", 18.000, 100.000], ["M9", 18.000, 106.000], ["M9", 22.000, 94.000], ["M9", 22.000, 100.000], ["M9", 22.000, 106.000], ["M9", 26.000, 94.000], ["M9", 26.000, 100.000], ["M9", 26.000, 106.000],
  ["M9", 14.000, 134.000], ["M9", 14.000, 140.000], ["M9", 14.000, 146.000], ["M9", 18.000, 134.000], ["M9", 18.000, 140.000], ["M9", 18.000, 146.000], ["M9", 22.000, 134.000], ["M9", 22.000, 140.000], ["M9", 22.000, 146.000], ["M9", 26.000, 134.000], ["M9", 26.000, 140.000], ["M9", 26.000, 146.000],
  ["M9", 54.000, 14.000], ["M9", 54.000, 20.000], ["M9", 54.000, 26.000], ["M9", 58.000, 14.000], ["M9", 58.000, 20.000], ["M9", 58.000, 26.000], ["M9", 62.000, 14.000], ["M9", 62.000, 20.000], ["M9", 62.000, 26.000], ["M9", 66.000, 14.000], ["M9", 66.000, 20.000], ["M9", 66.000, 26.000],
  ["M9", 54.000, 54.000], ["M9", 54.000, 60.000], ["M9", 54.000, 66.000], ["M9", 58.000, 54.000], ["M9", 58.000, 60.000], ["M9", 58.000, 66.000], ["M9", 62.000, 54.000], ["M9", 62.000, 60.000], ["M9", 62.000, 66.000], ["M9", 66.000, 54.000], ["M9", 66.000, 60.000], ["M9", 66.000, 66.000],
  ["M9", 54.000, 94.000], ["M9", 54.000, 100.000], ["M9", 54.000, 106.000], ["M9", 58.000, 94.000], ["M9", 58.000, 100.000], ["M9", 58.000, 106.000], ["M9", 62.000, 94.000], ["M9", 62.000, 100.000], ["M9", 62.000, 106.000], ["M9", 66.000, 94.000], ["M9", 66.000, 100.000], ["M9", 66.000, 106.000],
  ["M9", 54.000, 134.000], ["M9", 54.000, 140.000], ["M9", 54.000, 146.000], ["M9", 58.000, 134.000], ["M9", 58.000, 140.000], ["M9", 58.000, 146.000], ["M9", 62.000, 134.000], ["M9", 62.000, 140.000], ["M9", 62.000, 146.000], ["M9", 66.000, 134.000], ["M9", 66.000, 140.000], ["M9", 66.000, 146.000],
  ["M9", 94.000, 14.000], ["M9", 94.000, 20.000], ["M9", 94.000, 26.000], ["M9", 98.000, 14.000], ["M9", 98.000, 20.000], ["M9", 98.000, 26.000], ["M9", 102.000, 14.000], ["M9", 102.000, 20.000], ["M9", 102.000, 26.000], ["M9", 106.000, 14.000], ["M9", 106.000, 20.000], ["M9", 106.000, 26.000],
  ["M9", 94.000, 54.000], ["M9", 94.000, 60.000], ["M9", 94.000, 66.000], ["M9", 98.000, 54.000], ["M9", 98.000, 60.000], ["M9", 98.000, 66.000], ["M9", 102.000, 54.000], ["M9", 102.000, 60.000], ["M9", 102.000, 66.000], ["M9", 106.000, 54.000], ["M9", 106.000, 60.000], ["M9", 106.000, 66.000],
  ["M9", 94.000, 94.000], ["M9", 94.000, 100.000], ["M9", 94.000, 106.000], ["M9", 98.000, 94.000], ["M9", 98.000, 100.000], ["M9", 98.000, 106.000], ["M9", 102.000, 94.000], ["M9", 102.000, 100.000], ["M9", 102.000, 106.000], ["M9", 106.000, 94.000], ["M9", 106.000, 100.000], ["M9", 106.000, 106.000],
  ["M9", 94.000, 134.000], ["M9", 94.000, 140.000], ["M9", 94.000, 146.000], ["M9", 98.000, 134.000], ["M9", 98.000, 140.000], ["M9", 98.000, 146.000], ["M9", 102.000, 134.000], ["M9", 102.000, 140.000], ["M9", 102.000, 146.000], ["M9", 106.000, 134.000], ["M9", 106.000, 140.000], ["M9", 106.000, 146.000],
  ["M9", 134.000, 14.000], ["M9", 134.000, 20.000], ["M9", 134.000, 26.000], ["M9", 138.000, 14.000], ["M9", 138.000, 20.000], ["M9", 138.000, 26.000], ["M9", 142.000, 14.000], ["M9", 142.000, 20.000], ["M9", 142.000, 26.000], ["M9", 146.000, 14.000], ["M9", 146.000, 20.000], ["M9", 146.000, 26.000],
  ["M9", 134.000, 54.000], ["M9", 134.000, 60.000], ["M9", 134.000, 66.000], ["M9", 138.000, 54.000], ["M9", 138.000, 60.000], ["M9", 138.000, 66.000], ["M9", 142.000, 54.000], ["M9", 142.000, 60.000], ["M9", 142.000, 66.000], ["M9", 146.000, 54.000], ["M9", 146.000, 60.000], ["M9", 146.000, 66.000],
  ["M9", 134.000, 94.000], ["M9", 134.000, 100.000], ["M9", 134.000, 106.000], ["M9", 138.000, 94.000], ["M9", 138.000, 100.000], ["M9", 138.000, 106.000], ["M9", 142.000, 94.000], ["M9", 142.000, 100.000], ["M9", 142.000, 106.000], ["M9", 146.000, 94.000], ["M9", 146.000, 100.000], ["M9", 146.000, 106.000],
  ["M9", 134.000, 134.000], ["M9", 134.000, 140.000], ["M9", 134.000, 146.000], ["M9", 138.000, 134.000], ["M9", 138.000, 140.000], ["M9", 138.000, 146.000], ["M9", 142.000, 134.000], ["M9", 142.000, 140.000], ["M9", 142.000, 146.000], ["M9", 146.000, 134.000], ["M9", 146.000, 140.000], ["M9", 146.000, 146.000],
  ["M9", 174.000, 14.000], ["M9", 174.000, 20.000], ["M9", 174.000, 26.000], ["M9", 178.000, 14.000], ["M9", 178.000, 20.000], ["M9", 178.000, 26.000], ["M9", 182.000, 14.000], ["M9", 182.000, 20.000], ["M9", 182.000, 26.000], ["M9", 186.000, 14.000], ["M9", 186.000, 20.000], ["M9", 186.000, 26.000],
  ["M9", 174.000, 54.000], ["M9", 174.000, 60.000], ["M9", 174.000, 66.000], ["M9", 178.000, 54.000], ["M9", 178.000, 60.000], ["M9", 178.000, 66.000], ["M9", 182.000, 54.000], ["M9", 182.000, 60.000], ["M9", 182.000, 66.000], ["M9", 186.000, 54.000], ["M9", 186.000, 60.000], ["M9", 186.000, 66.000],
  ["M9", 174.000, 94.000], ["M9", 174.000, 100.000], ["M9", 174.000, 106.000], ["M9", 178.000, 94.000], ["M9", 178.000, 100.000], ["M9", 178.000, 106.000], ["M9", 182.000, 94.000], ["M9", 182.000, 100.000], ["M9", 182.000, 106.000], ["M9", 186.000, 94.000], ["M9", 186.000, 100.000], ["M9", 186.000, 106.000],
  ["M9", 174.000, 134.000], ["M9", 174.000, 140.000], ["M9", 174.000, 146.000], ["M9", 178.000, 134.000], ["M9", 178.000, 140.000], ["M9", 178.000, 146.000], ["M9", 182.000, 134.000], ["M9", 182.000, 140.000], ["M9", 182.000, 146.000], ["M9", 186.000, 134.000], ["M9", 186.000, 140.000], ["M9", 186.000, 146.000],
  ["M9", 214.000, 14.000], ["M9", 214.000, 20.000], ["M9", 214.000, 26.000], ["M9", 218.000, 14.000], ["M9", 218.000, 20.000], ["M9", 218.000, 26.000], ["M9", 222.000, 14.000], ["M9", 222.000, 20.000], ["M9", 222.000, 26.000], ["M9", 226.000, 14.000], ["M9", 226.000, 20.000], ["M9", 226.000, 26.000],
  ["M9", 214.000, 54.000], ["M9", 214.000, 60.000], ["M9", 214.000, 66.000], ["M9", 218.000, 54.000], ["M9", 218.000, 60.000], ["M9", 218.000, 66.000], ["M9", 222.000, 54.000], ["M9", 222.000, 60.000], ["M9", 222.000, 66.000], ["M9", 226.000, 54.000], ["M9", 226.000, 60.000], ["M9", 226.000, 66.000],
  ["M9", 214.000, 94.000], ["M9", 214.000, 100.000], ["M9", 214.000, 106.000], ["M9", 218.000, 94.000], ["M9", 218.000, 100.000], ["M9", 218.000, 106.000], ["M9", 222.000, 94.000], ["M9", 222.000, 100.000], ["M9", 222.000, 106.000], ["M9", 226.000, 94.000], ["M9", 226.000, 100.000], ["M9", 226.000, 106.000],
  ["M9", 214.000, 134.000], ["M9", 214.000, 140.000], ["M9", 214.000, 146.000], ["M9", 218.000, 134.000], ["M9", 218.000, 140.000], ["M9", 218.000, 146.000], ["M9", 222.000, 134.000], ["M9", 222.000, 140.000], ["M9", 222.000, 146.000], ["M9", 226.000, 134.000], ["M9", 226.000, 140.000], ["M9", 226.000, 146.000],
  ["M9", 254.000, 14.000], ["M9", 254.000, 20.000], ["M9", 254.000, 26.000], ["M9", 258.000, 14.000], ["M9", 258.000, 20.000], ["M9", 258.000, 26.000], ["M9", 262.000, 14.000], ["M9", 262.000, 20.000], ["M9", 262.000, 26.000], ["M9", 266.000, 14.000], ["M9", 266.000, 20.000], ["M9", 266.000, 26.000],
  ["M9", 254.000, 54.000], ["M9", 254.000, 60.000], ["M9", 254.000, 66.000], ["M9", 258.000, 54.000], ["M9", 258.000, 60.000], ["M9", 258.000, 66.000], ["M9", 262.000, 54.000], ["M9", 262.000, 60.000], ["M9", 262.000, 66.000], ["M9", 266.000, 54.000], ["M9", 266.000, 60.000], ["M9", 266.000, 66.000],
  ["M9", 254.000, 94.000], ["M9", 254.000, 100.000], ["M9", 254.000, 106.000], ["M9", 258.000, 94.000], ["M9", 258.000, 100.000], ["M9", 258.000, 106.000], ["M9", 262.000, 94.000], ["M9", 262.000, 100.000], ["M9", 262.000, 106.000], ["M9", 266.000, 94.000], ["M9", 266.000, 100.000], ["M9", 266.000, 106.000],
  ["M9", 254.000, 134.000], ["M9", 254.000, 140.000], ["M9", 254.000, 146.000], ["M9", 258.000, 134.000], ["M9", 258.000, 140.000], ["M9", 258.000, 146.000], ["M9", 262.000, 134.000], ["M9", 262.000, 140.000], ["M9", 262.000, 146.000], ["M9", 266.000, 134.000], ["M9", 266.000, 140.000], ["M9", 266.000, 146.000],
  ["M9", 294.000, 14.000], ["M9", 294.000, 20.000], ["M9", 294.000, 26.000], ["M9", 298.000, 14.000], ["M9", 298.000, 20.000], ["M9", 298.000, 26.000], ["M9", 302.000, 14.000], ["M9", 302.000, 20.000], ["M9", 302.000, 26.000], ["M9", 306.000, 14.000], ["M9", 306.000, 20.000], ["M9", 306.000, 26.000],
  ["M9", 294.000, 54.000], ["M9", 294.000, 60.000], ["M9", 294.000, 66.000], ["M9", 298.000, 54.000], ["M9", 298.000, 60.000], ["M9", 298.000, 66.000], ["M9", 302.000, 54.000], ["M9", 302.000, 60.000], ["M9", 302.000, 66.000], ["M9", 306.000, 54.000], ["M9", 306.000, 60.000], ["M9", 306.000, 66.000],
  ["M9", 294.000, 94.000], ["M9", 294.000, 100.000], ["M9", 294.000, 106.000], ["M9", 298.000, 94.000], ["M9", 298.000, 100.000], ["M9", 298.000, 106.000], ["M9", 302.000, 94.000], ["M9", 302.000, 100.000], ["M9", 302.000, 106.000], ["M9", 306.000, 94.000], ["M9", 306.000, 100.000], ["M9", 306.000, 106.000],
  ["M9", 294.000, 134.000], ["M9", 294.000, 140.000], ["M9", 294.000, 146.000], ["M9", 298.000, 134.000], ["M9", 298.000, 140.000], ["M9", 298.000, 146.000], ["M9", 302.000, 134.000], ["M9", 302.000, 140.000], ["M9", 302.000, 146.000], ["M9", 306.000, 134.000], ["M9", 306.000, 140.000], ["M9", 306.000, 146.000],
]
sources.VSS = [
  ["M9", 34.000, 14.000], ["M9", 34.000, 20.000], ["M9", 34.000, 26.000], ["M9", 38.000, 14.000], ["M9", 38.000, 20.000], ["M9", 38.000, 26.000], ["M9", 42.000, 14.000], ["M9", 42.000, 20.000], ["M9", 42.000, 26.000], ["M9", 46.000, 14.000], ["M9", 46.000, 20.000], ["M9", 46.000, 26.000],
  ["M9", 34.000, 54.000], ["M9", 34.000, 60.000], ["M9", 34.000, 66.000], ["M9", 38.000, 54.000], ["M9", 38.000, 60.000], ["M9", 38.000, 66.000], ["M9", 42.000, 54.000], ["M9", 42.000, 60.000], ["M9", 42.000, 66.000], ["M9", 46.000, 54.000], ["M9", 46.000, 60.000], ["M9", 46.000, 66.000],
  ["M9", 34.000, 94.000], ["M9", 34.000, 100.000], ["M9", 34.000, 106.000], ["M9", 38.000, 94.000], ["M9", 38.000, 100.000], ["M9", 38.000, 106.000], ["M9", 42.000, 94.000], ["M9", 42.000, 100.000], ["M9", 42.000, 106.000], ["M9", 46.000, 94.000], ["M9", 46.000, 100.000], ["M9", 46.000, 106.000],
  ["M9", 34.000, 134.000], ["M9", 34.000, 140.000], ["M9", 34.000, 146.000], ["M9", 38.000, 134.000], ["M9", 38.000, 140.000], ["M9", 38.000, 146.000], ["M9", 42.000, 134.000], ["M9", 42.000, 140.000], ["M9", 42.000, 146.000], ["M9", 46.000, 134.000], ["M9", 46.000, 140.000], ["M9", 46.000, 146.000],
  ["M9", 74.000, 14.000], ["M9", 74.000, 20.000], ["M9", 74.000, 26.000], ["M9", 78.000, 14.000], ["M9", 78.000, 20.000], ["M9", 78.000, 26.000], ["M9", 82.000, 14.000], ["M9", 82.000, 20.000], ["M9", 82.000, 26.000], ["M9", 86.000, 14.000], ["M9", 86.000, 20.000], ["M9", 86.000, 26.000],
  ["M9", 74.000, 54.000], ["M9", 74.000, 60.000], ["M9", 74.000, 66.000], ["M9", 78.000, 54.000], ["M9", 78.000, 60.000], ["M9", 78.000, 66.000], ["M9", 82.000, 54.000], ["M9", 82.000, 60.000], ["M9", 82.000, 66.000], ["M9", 86.000, 54.000], ["M9", 86.000, 60.000], ["M9", 86.000, 66.000],
  ["M9", 74.000, 94.000], ["M9", 74.000, 100.000], ["M9", 74.000, 106.000], ["M9", 78.000, 94.000], ["M9", 78.000, 100.000], ["M9", 78.000, 106.000], ["M9", 82.000, 94.000], ["M9", 82.000, 100.000], ["M9", 82.000, 106.000], ["M9", 86.000, 94.000], ["M9", 86.000, 100.000], ["M9", 86.000, 106.000],
  ["M9", 74.000, 134.000], ["M9", 74.000, 140.000], ["M9", 74.000, 146.000], ["M9", 78.000, 134.000], ["M9", 78.000, 140.000], ["M9", 78.000, 146.000], ["M9", 82.000, 134.000], ["M9", 82.000, 140.000], ["M9", 82.000, 146.000], ["M9", 86.000, 134.000], ["M9", 86.000, 140.000], ["M9", 86.000, 146.000],
  ["M9", 114.000, 14.000], ["M9", 114.000, 20.000], ["M9", 114.000, 26.000], ["M9", 118.000, 14.000], ["M9", 118.000, 20.000], ["M9", 118.000, 26.000], ["M9", 122.000, 14.000], ["M9", 122.000, 20.000], ["M9", 122.000, 26.000], ["M9", 126.000, 14.000], ["M9", 126.000, 20.000], ["M9", 126.000, 26.000],
  ["M9", 114.000, 54.000], ["M9", 114.000, 60.000], ["M9", 114.000, 66.000], ["M9", 118.000, 54.000], ["M9", 118.000, 60.000], ["M9", 118.000, 66.000], ["M9", 122.000, 54.000], ["M9", 122.000, 60.000], ["M9", 122.000, 66.000], ["M9", 126.000, 54.000], ["M9", 126.000, 60.000], ["M9", 126.000, 66.000],
  ["M9", 114.000, 94.000], ["M9", 114.000, 100.000], ["M9", 114.000, 106.000], ["M9", 118.000, 94.000], ["M9", 118.000, 100.000], ["M9", 118.000, 106.000], ["M9", 122.000, 94.000], ["M9", 122.000, 100.000], ["M9", 122.000, 106.000], ["M9", 126.000, 94.000], ["M9", 126.000, 100.000], ["M9", 126.000, 106.000],
  ["M9", 114.000, 134.000], ["M9", 114.000, 140.000], ["M9", 114.000, 146.000], ["M9", 118.000, 134.000], ["M9", 118.000, 140.000], ["M9", 118.000, 146.000], ["M9", 122.000, 134.000], ["M9", 122.000, 140.000], ["M9", 122.000, 146.000], ["M9", 126.000, 134.000], ["M9", 126.000, 140.000], ["M9", 126.000, 146.000],
  ["M9", 154.000, 14.000], ["M9", 154.000, 20.000], ["M9", 154.000, 26.000], ["M9", 158.000, 14.000], ["M9", 158.000, 20.000], ["M9", 158.000, 26.000], ["M9", 162.000, 14.000], ["M9", 162.000, 20.000], ["M9", 162.000, 26.000], ["M9", 166.000, 14.000], ["M9", 166.000, 20.000], ["M9", 166.000, 26.000],
  ["M9", 154.000, 54.000], ["M9", 154.000, 60.000], ["M9", 154.000, 66.000], ["M9", 158.000, 54.000], ["M9", 158.000, 60.000], ["M9", 158.000, 66.000], ["M9", 162.000, 54.000], ["M9", 162.000, 60.000], ["M9", 162.000, 66.000], ["M9", 166.000, 54.000], ["M9", 166.000, 60.000], ["M9", 166.000, 66.000],
  ["M9", 154.000, 94.000], ["M9", 154.000, 100.000], ["M9", 154.000, 106.000], ["M9", 158.000, 94.000], ["M9", 158.000, 100.000], ["M9", 158.000, 106.000], ["M9", 162.000, 94.000], ["M9", 162.000, 100.000], ["M9", 162.000, 106.000], ["M9", 166.000, 94.000], ["M9", 166.000, 100.000], ["M9", 166.000, 106.000],
  ["M9", 154.000, 134.000], ["M9", 154.000, 140.000], ["M9", 154.000, 146.000], ["M9", 158.000, 134.000], ["M9", 158.000, 140.000], ["M9", 158.000, 146.000], ["M9", 162.000, 134.000], ["M9", 162.000, 140.000], ["M9", 162.000, 146.000], ["M9", 166.000, 134.000], ["M9", 166.000, 140.000], ["M9", 166.000, 146.000],
  ["M9", 194.000, 14.000], ["M9", 194.000, 20.000], ["M9", 194.000, 26.000], ["M9", 198.000, 14.000], ["M9", 198.000, 20.000], ["M9", 198.000, 26.000], ["M9", 202.000, 14.000], ["M9", 202.000, 20.000], ["M9", 202.000, 26.000], ["M9", 206.000, 14.000], ["M9", 206.000, 20.000], ["M9", 206.000, 26.000],
  ["M9", 194.000, 54.000], ["M9", 194.000, 60.000], ["M9", 194.000, 66.000], ["M9", 198.000, 54.000], ["M9", 198.000, 60.000], ["M9", 198.000, 66.000], ["M9", 202.000, 54.000], ["M9", 202.000, 60.000], ["M9", 202.000, 66.000], ["M9", 206.000, 54.000], ["M9", 206.000, 60.000], ["M9", 206.000, 66.000],
  ["M9", 194.000, 94.000], ["M9", 194.000, 100.000], ["M9", 194.000, 106.000], ["M9", 198.000, 94.000], ["M9", 198.000, 100.000], ["M9", 198.000, 106.000], ["M9", 202.000, 94.000], ["M9", 202.000, 100.000], ["M9", 202.000, 106.000], ["M9", 206.000, 94.000], ["M9", 206.000, 100.000], ["M9", 206.000, 106.000],
  ["M9", 194.000, 134.000], ["M9", 194.000, 140.000], ["M9", 194.000, 146.000], ["M9", 198.000, 134.000], ["M9", 198.000, 140.000], ["M9", 198.000, 146.000], ["M9", 202.000, 134.000], ["M9", 202.000, 140.000], ["M9", 202.000, 146.000], ["M9", 206.000, 134.000], ["M9", 206.000, 140.000], ["M9", 206.000, 146.000],
  ["M9", 234.000, 14.000], ["M9", 234.000, 20.000], ["M9", 234.000, 26.000], ["M9", 238.000, 14.000], ["M9", 238.000, 20.000], ["M9", 238.000, 26.000], ["M9", 242.000, 14.000], ["M9", 242.000, 20.000], ["M9", 242.000, 26.000], ["M9", 246.000, 14.000], ["M9", 246.000, 20.000], ["M9", 246.000, 26.000],
  ["M9", 234.000, 54.000], ["M9", 234.000, 60.000], ["M9", 234.000, 66.000], ["M9", 238.000, 54.000], ["M9", 238.000, 60.000], ["M9", 238.000, 66.000], ["M9", 242.000, 54.000], ["M9", 242.000, 60.000], ["M9", 242.000, 66.000], ["M9", 246.000, 54.000], ["M9", 246.000, 60.000], ["M9", 246.000, 66.000],
  ["M9", 234.000, 94.000], ["M9", 234.000, 100.000], ["M9", 234.000, 106.000], ["M9", 238.000, 94.000], ["M9", 238.000, 100.000], ["M9", 238.000, 106.000], ["M9", 242.000, 94.000], ["M9", 242.000, 100.000], ["M9", 242.000, 106.000], ["M9", 246.000, 94.000], ["M9", 246.000, 100.000], ["M9", 246.000, 106.000],
  ["M9", 234.000, 134.000], ["M9", 234.000, 140.000], ["M9", 234.000, 146.000], ["M9", 238.000, 134.000], ["M9", 238.000, 140.000], ["M9", 238.000, 146.000], ["M9", 242.000, 134.000], ["M9", 242.000, 140.000], ["M9", 242.000, 146.000], ["M9", 246.000, 134.000], ["M9", 246.000, 140.000], ["M9", 246.000, 146.000],
  ["M9", 274.000, 14.000], ["M9", 274.000, 20.000], ["M9", 274.000, 26.000], ["M9", 278.000, 14.000], ["M9", 278.000, 20.000], ["M9", 278.000, 26.000], ["M9", 282.000, 14.000], ["M9", 282.000, 20.000], ["M9", 282.000, 26.000], ["M9", 286.000, 14.000], ["M9", 286.000, 20.000], ["M9", 286.000, 26.000],
  ["M9", 274.000, 54.000], ["M9", 274.000, 60.000], ["M9", 274.000, 66.000], ["M9", 278.000, 54.000], ["M9", 278.000, 60.000], ["M9", 278.000, 66.000], ["M9", 282.000, 54.000], ["M9", 282.000, 60.000], ["M9", 282.000, 66.000], ["M9", 286.000, 54.000], ["M9", 286.000, 60.000], ["M9", 286.000, 66.000],
  ["M9", 274.000, 94.000], ["M9", 274.000, 100.000], ["M9", 274.000, 106.000], ["M9", 278.000, 94.000], ["M9", 278.000, 100.000], ["M9", 278.000, 106.000], ["M9", 282.000, 94.000], ["M9", 282.000, 100.000], ["M9", 282.000, 106.000], ["M9", 286.000, 94.000], ["M9", 286.000, 100.000], ["M9", 286.000, 106.000],
  ["M9", 274.000, 134.000], ["M9", 274.000, 140.000], ["M9", 274.000, 146.000], ["M9", 278.000, 134.000], ["M9", 278.000, 140.000], ["M9", 278.000, 146.000], ["M9", 282.000, 134.000], ["M9", 282.000, 140.000], ["M9", 282.000, 146.000], ["M9", 286.000, 134.000], ["M9", 286.000, 140.000], ["M9", 286.000, 146.000],
  ["M9", 314.000, 14.000], ["M9", 314.000, 20.000], ["M9", 314.000, 26.000], ["M9", 318.000, 14.000], ["M9", 318.000, 20.000], ["M9", 318.000, 26.000], ["M9", 322.000, 14.000], ["M9", 322.000, 20.000], ["M9", 322.000, 26.000], ["M9", 326.000, 14.000], ["M9", 326.000, 20.000], ["M9", 326.000, 26.000],
  ["M9", 314.000, 54.000], ["M9", 314.000, 60.000], ["M9", 314.000, 66.000], ["M9", 318.000, 54.000], ["M9", 318.000, 60.000], ["M9", 318.000, 66.000], ["M9", 322.000, 54.000], ["M9", 322.000, 60.000], ["M9", 322.000, 66.000], ["M9", 326.000, 54.000], ["M9", 326.000, 60.000], ["M9", 326.000, 66.000],
  ["M9", 314.000, 94.000], ["M9", 314.000, 100.000], ["M9", 314.000, 106.000], ["M9", 318.000, 94.000], ["M9", 318.000, 100.000], ["M9", 318.000, 106.000], ["M9", 322.000, 94.000], ["M9", 322.000, 100.000], ["M9", 322.000, 106.000], ["M9", 326.000, 94.000], ["M9", 326.000, 100.000], ["M9", 326.000, 106.000],
  ["M9", 314.000, 134.000], ["M9", 314.000, 140.000], ["M9", 314.000, 146.000], ["M9", 318.000, 134.000], ["M9", 318.000, 140.000], ["M9", 318.000, 146.000], ["M9", 322.000, 134.000], ["M9", 322.000, 140.000], ["M9", 322.000, 146.000], ["M9", 326.000, 134.000], ["M9", 326.000, 140.000], ["M9", 326.000, 146.000],
]
