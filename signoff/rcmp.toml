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
# output of scripts/bump_sources.py --def on the placed design's DEF, pasted
# as printed; run it again when the outline or the M9 straps change.
[power]
# scripts/bump_sources.py --def build/rcmp/place/rcmp.def: 16 bump columns, 4 rows
sources.VDD = [
  ["M9", 11.500, 14.000], ["M9", 11.500, 20.000], ["M9", 11.500, 26.000], ["M9", 15.000, 14.000], ["M9", 15.000, 20.000], ["M9", 15.000, 26.000], ["M9", 18.500, 14.000], ["M9", 18.500, 20.000], ["M9", 18.500, 26.000],
  ["M9", 11.500, 54.000], ["M9", 11.500, 60.000], ["M9", 11.500, 66.000], ["M9", 15.000, 54.000], ["M9", 15.000, 60.000], ["M9", 15.000, 66.000], ["M9", 18.500, 54.000], ["M9", 18.500, 60.000], ["M9", 18.500, 66.000],
  ["M9", 11.500, 94.000], ["M9", 11.500, 100.000], ["M9", 11.500, 106.000], ["M9", 15.000, 94.000], ["M9", 15.000, 100.000], ["M9", 15.000, 106.000], ["M9", 18.500, 94.000], ["M9", 18.500, 100.000], ["M9", 18.500, 106.000],
  ["M9", 11.500, 134.000], ["M9", 11.500, 140.000], ["M9", 11.500, 146.000], ["M9", 15.000, 134.000], ["M9", 15.000, 140.000], ["M9", 15.000, 146.000], ["M9", 18.500, 134.000], ["M9", 18.500, 140.000], ["M9", 18.500, 146.000],
  ["M9", 51.500, 14.000], ["M9", 51.500, 20.000], ["M9", 51.500, 26.000], ["M9", 55.000, 14.000], ["M9", 55.000, 20.000], ["M9", 55.000, 26.000], ["M9", 58.500, 14.000], ["M9", 58.500, 20.000], ["M9", 58.500, 26.000],
  ["M9", 51.500, 54.000], ["M9", 51.500, 60.000], ["M9", 51.500, 66.000], ["M9", 55.000, 54.000], ["M9", 55.000, 60.000], ["M9", 55.000, 66.000], ["M9", 58.500, 54.000], ["M9", 58.500, 60.000], ["M9", 58.500, 66.000],
  ["M9", 51.500, 94.000], ["M9", 51.500, 100.000], ["M9", 51.500, 106.000], ["M9", 55.000, 94.000], ["M9", 55.000, 100.000], ["M9", 55.000, 106.000], ["M9", 58.500, 94.000], ["M9", 58.500, 100.000], ["M9", 58.500, 106.000],
  ["M9", 51.500, 134.000], ["M9", 51.500, 140.000], ["M9", 51.500, 146.000], ["M9", 55.000, 134.000], ["M9", 55.000, 140.000], ["M9", 55.000, 146.000], ["M9", 58.500, 134.000], ["M9", 58.500, 140.000], ["M9", 58.500, 146.000],
  ["M9", 91.500, 14.000], ["M9", 91.500, 20.000], ["M9", 91.500, 26.000], ["M9", 95.000, 14.000], ["M9", 95.000, 20.000], ["M9", 95.000, 26.000], ["M9", 98.500, 14.000], ["M9", 98.500, 20.000], ["M9", 98.500, 26.000],
  ["M9", 91.500, 54.000], ["M9", 91.500, 60.000], ["M9", 91.500, 66.000], ["M9", 95.000, 54.000], ["M9", 95.000, 60.000], ["M9", 95.000, 66.000], ["M9", 98.500, 54.000], ["M9", 98.500, 60.000], ["M9", 98.500, 66.000],
  ["M9", 91.500, 94.000], ["M9", 91.500, 100.000], ["M9", 91.500, 106.000], ["M9", 95.000, 94.000], ["M9", 95.000, 100.000], ["M9", 95.000, 106.000], ["M9", 98.500, 94.000], ["M9", 98.500, 100.000], ["M9", 98.500, 106.000],
  ["M9", 91.500, 134.000], ["M9", 91.500, 140.000], ["M9", 91.500, 146.000], ["M9", 95.000, 134.000], ["M9", 95.000, 140.000], ["M9", 95.000, 146.000], ["M9", 98.500, 134.000], ["M9", 98.500, 140.000], ["M9", 98.500, 146.000],
  ["M9", 131.500, 14.000], ["M9", 131.500, 20.000], ["M9", 131.500, 26.000], ["M9", 135.000, 14.000], ["M9", 135.000, 20.000], ["M9", 135.000, 26.000], ["M9", 138.500, 14.000], ["M9", 138.500, 20.000], ["M9", 138.500, 26.000],
  ["M9", 131.500, 54.000], ["M9", 131.500, 60.000], ["M9", 131.500, 66.000], ["M9", 135.000, 54.000], ["M9", 135.000, 60.000], ["M9", 135.000, 66.000], ["M9", 138.500, 54.000], ["M9", 138.500, 60.000], ["M9", 138.500, 66.000],
  ["M9", 131.500, 94.000], ["M9", 131.500, 100.000], ["M9", 131.500, 106.000], ["M9", 135.000, 94.000], ["M9", 135.000, 100.000], ["M9", 135.000, 106.000], ["M9", 138.500, 94.000], ["M9", 138.500, 100.000], ["M9", 138.500, 106.000],
  ["M9", 131.500, 134.000], ["M9", 131.500, 140.000], ["M9", 131.500, 146.000], ["M9", 135.000, 134.000], ["M9", 135.000, 140.000], ["M9", 135.000, 146.000], ["M9", 138.500, 134.000], ["M9", 138.500, 140.000], ["M9", 138.500, 146.000],
  ["M9", 171.500, 14.000], ["M9", 171.500, 20.000], ["M9", 171.500, 26.000], ["M9", 175.000, 14.000], ["M9", 175.000, 20.000], ["M9", 175.000, 26.000], ["M9", 178.500, 14.000], ["M9", 178.500, 20.000], ["M9", 178.500, 26.000],
  ["M9", 171.500, 54.000], ["M9", 171.500, 60.000], ["M9", 171.500, 66.000], ["M9", 175.000, 54.000], ["M9", 175.000, 60.000], ["M9", 175.000, 66.000], ["M9", 178.500, 54.000], ["M9", 178.500, 60.000], ["M9", 178.500, 66.000],
  ["M9", 171.500, 94.000], ["M9", 171.500, 100.000], ["M9", 171.500, 106.000], ["M9", 175.000, 94.000], ["M9", 175.000, 100.000], ["M9", 175.000, 106.000], ["M9", 178.500, 94.000], ["M9", 178.500, 100.000], ["M9", 178.500, 106.000],
  ["M9", 171.500, 134.000], ["M9", 171.500, 140.000], ["M9", 171.500, 146.000], ["M9", 175.000, 134.000], ["M9", 175.000, 140.000], ["M9", 175.000, 146.000], ["M9", 178.500, 134.000], ["M9", 178.500, 140.000], ["M9", 178.500, 146.000],
  ["M9", 211.500, 14.000], ["M9", 211.500, 20.000], ["M9", 211.500, 26.000], ["M9", 215.000, 14.000], ["M9", 215.000, 20.000], ["M9", 215.000, 26.000], ["M9", 218.500, 14.000], ["M9", 218.500, 20.000], ["M9", 218.500, 26.000],
  ["M9", 211.500, 54.000], ["M9", 211.500, 60.000], ["M9", 211.500, 66.000], ["M9", 215.000, 54.000], ["M9", 215.000, 60.000], ["M9", 215.000, 66.000], ["M9", 218.500, 54.000], ["M9", 218.500, 60.000], ["M9", 218.500, 66.000],
  ["M9", 211.500, 94.000], ["M9", 211.500, 100.000], ["M9", 211.500, 106.000], ["M9", 215.000, 94.000], ["M9", 215.000, 100.000], ["M9", 215.000, 106.000], ["M9", 218.500, 94.000], ["M9", 218.500, 100.000], ["M9", 218.500, 106.000],
  ["M9", 211.500, 134.000], ["M9", 211.500, 140.000], ["M9", 211.500, 146.000], ["M9", 215.000, 134.000], ["M9", 215.000, 140.000], ["M9", 215.000, 146.000], ["M9", 218.500, 134.000], ["M9", 218.500, 140.000], ["M9", 218.500, 146.000],
  ["M9", 251.500, 14.000], ["M9", 251.500, 20.000], ["M9", 251.500, 26.000], ["M9", 255.000, 14.000], ["M9", 255.000, 20.000], ["M9", 255.000, 26.000], ["M9", 258.500, 14.000], ["M9", 258.500, 20.000], ["M9", 258.500, 26.000],
  ["M9", 251.500, 54.000], ["M9", 251.500, 60.000], ["M9", 251.500, 66.000], ["M9", 255.000, 54.000], ["M9", 255.000, 60.000], ["M9", 255.000, 66.000], ["M9", 258.500, 54.000], ["M9", 258.500, 60.000], ["M9", 258.500, 66.000],
  ["M9", 251.500, 94.000], ["M9", 251.500, 100.000], ["M9", 251.500, 106.000], ["M9", 255.000, 94.000], ["M9", 255.000, 100.000], ["M9", 255.000, 106.000], ["M9", 258.500, 94.000], ["M9", 258.500, 100.000], ["M9", 258.500, 106.000],
  ["M9", 251.500, 134.000], ["M9", 251.500, 140.000], ["M9", 251.500, 146.000], ["M9", 255.000, 134.000], ["M9", 255.000, 140.000], ["M9", 255.000, 146.000], ["M9", 258.500, 134.000], ["M9", 258.500, 140.000], ["M9", 258.500, 146.000],
  ["M9", 291.500, 14.000], ["M9", 291.500, 20.000], ["M9", 291.500, 26.000], ["M9", 295.000, 14.000], ["M9", 295.000, 20.000], ["M9", 295.000, 26.000], ["M9", 298.500, 14.000], ["M9", 298.500, 20.000], ["M9", 298.500, 26.000],
  ["M9", 291.500, 54.000], ["M9", 291.500, 60.000], ["M9", 291.500, 66.000], ["M9", 295.000, 54.000], ["M9", 295.000, 60.000], ["M9", 295.000, 66.000], ["M9", 298.500, 54.000], ["M9", 298.500, 60.000], ["M9", 298.500, 66.000],
  ["M9", 291.500, 94.000], ["M9", 291.500, 100.000], ["M9", 291.500, 106.000], ["M9", 295.000, 94.000], ["M9", 295.000, 100.000], ["M9", 295.000, 106.000], ["M9", 298.500, 94.000], ["M9", 298.500, 100.000], ["M9", 298.500, 106.000],
  ["M9", 291.500, 134.000], ["M9", 291.500, 140.000], ["M9", 291.500, 146.000], ["M9", 295.000, 134.000], ["M9", 295.000, 140.000], ["M9", 295.000, 146.000], ["M9", 298.500, 134.000], ["M9", 298.500, 140.000], ["M9", 298.500, 146.000],
]
sources.VSS = [
  ["M9", 31.500, 14.000], ["M9", 31.500, 20.000], ["M9", 31.500, 26.000], ["M9", 35.000, 14.000], ["M9", 35.000, 20.000], ["M9", 35.000, 26.000], ["M9", 38.500, 14.000], ["M9", 38.500, 20.000], ["M9", 38.500, 26.000],
  ["M9", 31.500, 54.000], ["M9", 31.500, 60.000], ["M9", 31.500, 66.000], ["M9", 35.000, 54.000], ["M9", 35.000, 60.000], ["M9", 35.000, 66.000], ["M9", 38.500, 54.000], ["M9", 38.500, 60.000], ["M9", 38.500, 66.000],
  ["M9", 31.500, 94.000], ["M9", 31.500, 100.000], ["M9", 31.500, 106.000], ["M9", 35.000, 94.000], ["M9", 35.000, 100.000], ["M9", 35.000, 106.000], ["M9", 38.500, 94.000], ["M9", 38.500, 100.000], ["M9", 38.500, 106.000],
  ["M9", 31.500, 134.000], ["M9", 31.500, 140.000], ["M9", 31.500, 146.000], ["M9", 35.000, 134.000], ["M9", 35.000, 140.000], ["M9", 35.000, 146.000], ["M9", 38.500, 134.000], ["M9", 38.500, 140.000], ["M9", 38.500, 146.000],
  ["M9", 71.500, 14.000], ["M9", 71.500, 20.000], ["M9", 71.500, 26.000], ["M9", 75.000, 14.000], ["M9", 75.000, 20.000], ["M9", 75.000, 26.000], ["M9", 78.500, 14.000], ["M9", 78.500, 20.000], ["M9", 78.500, 26.000],
  ["M9", 71.500, 54.000], ["M9", 71.500, 60.000], ["M9", 71.500, 66.000], ["M9", 75.000, 54.000], ["M9", 75.000, 60.000], ["M9", 75.000, 66.000], ["M9", 78.500, 54.000], ["M9", 78.500, 60.000], ["M9", 78.500, 66.000],
  ["M9", 71.500, 94.000], ["M9", 71.500, 100.000], ["M9", 71.500, 106.000], ["M9", 75.000, 94.000], ["M9", 75.000, 100.000], ["M9", 75.000, 106.000], ["M9", 78.500, 94.000], ["M9", 78.500, 100.000], ["M9", 78.500, 106.000],
  ["M9", 71.500, 134.000], ["M9", 71.500, 140.000], ["M9", 71.500, 146.000], ["M9", 75.000, 134.000], ["M9", 75.000, 140.000], ["M9", 75.000, 146.000], ["M9", 78.500, 134.000], ["M9", 78.500, 140.000], ["M9", 78.500, 146.000],
  ["M9", 111.500, 14.000], ["M9", 111.500, 20.000], ["M9", 111.500, 26.000], ["M9", 115.000, 14.000], ["M9", 115.000, 20.000], ["M9", 115.000, 26.000], ["M9", 118.500, 14.000], ["M9", 118.500, 20.000], ["M9", 118.500, 26.000],
  ["M9", 111.500, 54.000], ["M9", 111.500, 60.000], ["M9", 111.500, 66.000], ["M9", 115.000, 54.000], ["M9", 115.000, 60.000], ["M9", 115.000, 66.000], ["M9", 118.500, 54.000], ["M9", 118.500, 60.000], ["M9", 118.500, 66.000],
  ["M9", 111.500, 94.000], ["M9", 111.500, 100.000], ["M9", 111.500, 106.000], ["M9", 115.000, 94.000], ["M9", 115.000, 100.000], ["M9", 115.000, 106.000], ["M9", 118.500, 94.000], ["M9", 118.500, 100.000], ["M9", 118.500, 106.000],
  ["M9", 111.500, 134.000], ["M9", 111.500, 140.000], ["M9", 111.500, 146.000], ["M9", 115.000, 134.000], ["M9", 115.000, 140.000], ["M9", 115.000, 146.000], ["M9", 118.500, 134.000], ["M9", 118.500, 140.000], ["M9", 118.500, 146.000],
  ["M9", 151.500, 14.000], ["M9", 151.500, 20.000], ["M9", 151.500, 26.000], ["M9", 155.000, 14.000], ["M9", 155.000, 20.000], ["M9", 155.000, 26.000], ["M9", 158.500, 14.000], ["M9", 158.500, 20.000], ["M9", 158.500, 26.000],
  ["M9", 151.500, 54.000], ["M9", 151.500, 60.000], ["M9", 151.500, 66.000], ["M9", 155.000, 54.000], ["M9", 155.000, 60.000], ["M9", 155.000, 66.000], ["M9", 158.500, 54.000], ["M9", 158.500, 60.000], ["M9", 158.500, 66.000],
  ["M9", 151.500, 94.000], ["M9", 151.500, 100.000], ["M9", 151.500, 106.000], ["M9", 155.000, 94.000], ["M9", 155.000, 100.000], ["M9", 155.000, 106.000], ["M9", 158.500, 94.000], ["M9", 158.500, 100.000], ["M9", 158.500, 106.000],
  ["M9", 151.500, 134.000], ["M9", 151.500, 140.000], ["M9", 151.500, 146.000], ["M9", 155.000, 134.000], ["M9", 155.000, 140.000], ["M9", 155.000, 146.000], ["M9", 158.500, 134.000], ["M9", 158.500, 140.000], ["M9", 158.500, 146.000],
  ["M9", 191.500, 14.000], ["M9", 191.500, 20.000], ["M9", 191.500, 26.000], ["M9", 195.000, 14.000], ["M9", 195.000, 20.000], ["M9", 195.000, 26.000], ["M9", 198.500, 14.000], ["M9", 198.500, 20.000], ["M9", 198.500, 26.000],
  ["M9", 191.500, 54.000], ["M9", 191.500, 60.000], ["M9", 191.500, 66.000], ["M9", 195.000, 54.000], ["M9", 195.000, 60.000], ["M9", 195.000, 66.000], ["M9", 198.500, 54.000], ["M9", 198.500, 60.000], ["M9", 198.500, 66.000],
  ["M9", 191.500, 94.000], ["M9", 191.500, 100.000], ["M9", 191.500, 106.000], ["M9", 195.000, 94.000], ["M9", 195.000, 100.000], ["M9", 195.000, 106.000], ["M9", 198.500, 94.000], ["M9", 198.500, 100.000], ["M9", 198.500, 106.000],
  ["M9", 191.500, 134.000], ["M9", 191.500, 140.000], ["M9", 191.500, 146.000], ["M9", 195.000, 134.000], ["M9", 195.000, 140.000], ["M9", 195.000, 146.000], ["M9", 198.500, 134.000], ["M9", 198.500, 140.000], ["M9", 198.500, 146.000],
  ["M9", 231.500, 14.000], ["M9", 231.500, 20.000], ["M9", 231.500, 26.000], ["M9", 235.000, 14.000], ["M9", 235.000, 20.000], ["M9", 235.000, 26.000], ["M9", 238.500, 14.000], ["M9", 238.500, 20.000], ["M9", 238.500, 26.000],
  ["M9", 231.500, 54.000], ["M9", 231.500, 60.000], ["M9", 231.500, 66.000], ["M9", 235.000, 54.000], ["M9", 235.000, 60.000], ["M9", 235.000, 66.000], ["M9", 238.500, 54.000], ["M9", 238.500, 60.000], ["M9", 238.500, 66.000],
  ["M9", 231.500, 94.000], ["M9", 231.500, 100.000], ["M9", 231.500, 106.000], ["M9", 235.000, 94.000], ["M9", 235.000, 100.000], ["M9", 235.000, 106.000], ["M9", 238.500, 94.000], ["M9", 238.500, 100.000], ["M9", 238.500, 106.000],
  ["M9", 231.500, 134.000], ["M9", 231.500, 140.000], ["M9", 231.500, 146.000], ["M9", 235.000, 134.000], ["M9", 235.000, 140.000], ["M9", 235.000, 146.000], ["M9", 238.500, 134.000], ["M9", 238.500, 140.000], ["M9", 238.500, 146.000],
  ["M9", 271.500, 14.000], ["M9", 271.500, 20.000], ["M9", 271.500, 26.000], ["M9", 275.000, 14.000], ["M9", 275.000, 20.000], ["M9", 275.000, 26.000], ["M9", 278.500, 14.000], ["M9", 278.500, 20.000], ["M9", 278.500, 26.000],
  ["M9", 271.500, 54.000], ["M9", 271.500, 60.000], ["M9", 271.500, 66.000], ["M9", 275.000, 54.000], ["M9", 275.000, 60.000], ["M9", 275.000, 66.000], ["M9", 278.500, 54.000], ["M9", 278.500, 60.000], ["M9", 278.500, 66.000],
  ["M9", 271.500, 94.000], ["M9", 271.500, 100.000], ["M9", 271.500, 106.000], ["M9", 275.000, 94.000], ["M9", 275.000, 100.000], ["M9", 275.000, 106.000], ["M9", 278.500, 94.000], ["M9", 278.500, 100.000], ["M9", 278.500, 106.000],
  ["M9", 271.500, 134.000], ["M9", 271.500, 140.000], ["M9", 271.500, 146.000], ["M9", 275.000, 134.000], ["M9", 275.000, 140.000], ["M9", 275.000, 146.000], ["M9", 278.500, 134.000], ["M9", 278.500, 140.000], ["M9", 278.500, 146.000],
  ["M9", 311.500, 14.000], ["M9", 311.500, 20.000], ["M9", 311.500, 26.000], ["M9", 315.000, 14.000], ["M9", 315.000, 20.000], ["M9", 315.000, 26.000], ["M9", 318.500, 14.000], ["M9", 318.500, 20.000], ["M9", 318.500, 26.000],
  ["M9", 311.500, 54.000], ["M9", 311.500, 60.000], ["M9", 311.500, 66.000], ["M9", 315.000, 54.000], ["M9", 315.000, 60.000], ["M9", 315.000, 66.000], ["M9", 318.500, 54.000], ["M9", 318.500, 60.000], ["M9", 318.500, 66.000],
  ["M9", 311.500, 94.000], ["M9", 311.500, 100.000], ["M9", 311.500, 106.000], ["M9", 315.000, 94.000], ["M9", 315.000, 100.000], ["M9", 315.000, 106.000], ["M9", 318.500, 94.000], ["M9", 318.500, 100.000], ["M9", 318.500, 106.000],
  ["M9", 311.500, 134.000], ["M9", 311.500, 140.000], ["M9", 311.500, 146.000], ["M9", 315.000, 134.000], ["M9", 315.000, 140.000], ["M9", 315.000, 146.000], ["M9", 318.500, 134.000], ["M9", 318.500, 140.000], ["M9", 318.500, 146.000],
]
