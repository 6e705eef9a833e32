# rcmp: bit-plane page recompressor

rcmp is the page recompressor of one memory channel of a GPU memory
expander: one flat ASAP7 block at 1.5 GHz with 38 SRAM macros. Pages of
4 KiB enter on the west edge as 512-bit lines, one per cycle. Each word is
replaced by its difference from the previous word, each line is transposed
into bit planes and written, rotated by line index, into a plane store of 32
banks. The encoder reads the planes back in pairs, XORs neighbours, codes
runs of zero planes into a header, and the repacker sends base, header and
nonzero planes as 512-bit lines on the east edge, with a 64-bit descriptor
per page. A 16-bit register ring on the north edge carries configuration
and status.

![Routed layout](runs/layout.png)

Routed layout of commit 951abbf (316 x 156.06 um): bank rows north and
south of the spine, line buffers and the extent log in the east region,
ingest logic in the west strip.

## Status

The block is **not signed off**. The whole sign-off run (`make signoff` on a
fresh clone of commit 951abbf, runs/route_05.rst) passed 27 checks and
failed one: `clocks`, with 87.4 ps of clock-pin slew at TT at the egress
FIFO's head entries, over the 60 ps limit. Every figure below comes from
that run or from the project's own checks in it, unless a row says
otherwise. Slack, power and the static drop rest on the typical-only SRAM
models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +18.9 ps | sign-off slack, 951abbf |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +2.6 ps | sign-off slack, 951abbf |
| egress_ready to the output register's gate enables | setup and hold at least 0 | +18.9 ps setup, +2.6 ps hold (the worst paths of the block) | sign-off slack, 951abbf |
| Registers on port paths near the mean clock arrival | within 30 ps | +26.2 ps at SS (ingest ready register), +19.4 ps at FF | make clock-report, 951abbf |
| Clock pin slew at TT | at most 60 ps | **87.4 ps** at the head entries, 186 of 19,324 pins over (open) | sign-off clocks, 951abbf |
| Static IR drop per rail | at most 2% | 1.34% VDD, 1.23% VSS | sign-off ir, 951abbf |
| Power at the workload | estimate 116 to 146 mW | 207.5 mW | sign-off power, 951abbf |
| Die area | at most 49,500 um2 | 49,315 um2 | sign-off goals, 951abbf |
| Write and read latency, every bank | 6 and 7 cycles | 6 and 7 in all 32 banks, worst bank setup slack +76.4 ps | make bank-latency, 951abbf (doc/bank_latency.rst) |
| SLVT share | at most 32% | 9.2% of the routed cells | make routed-checks, 951abbf |
| Scan: 16 chains, shift at 100 MHz | every chain flushes | pass, 19,324 flops | make scan-flush, 951abbf |
| Netlist against RTL | equal | routed netlist equal to the synthesized one, and that to the RTL | make equivalence, 951abbf |
| Testbench, 12 runs at 16 lanes, 9 at 8 lanes | pass | pass | sign-off bench, make sim-lanes8 |
| The same runs in the four-state simulator | pass | 12 of 12 and 9 of 9 (runs/four_state_bench.rst) | make bench-four-state |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Sustained ingest rate | 1.0 line/cycle | 1.0004 (1.0008 after the store fills) | sign-off bench |

Closed: specification, interface (with every meeting point of two requests
and its covering run) and design review; reference model and cases; RTL at
16 lanes with each SRAM clock gated on its access; testbench, coverage and
mutants; the four-state bench runs; constraints for func and shift; the
outline within the die-area goal; floorplan, power grid, scan, clock tree,
routing and GDS; setup, hold and the egress_ready window; the port register
window; the static drop; the two-step equivalence of the routed netlist;
the scan flush; the per-bank latency table and pin order; the hand-off
views with their read-back.

Open (signoff/pending and runs/route_05.rst): the clock-pin slew at the
egress head entries. Their leaf buffers stand at one end of the egress
output region, up to 65 um from their registers. Three attempts to move
them into the region each shifted the egress gate clocks and broke
egress_ready hold, so the layout of 951abbf stands. Release 1.0 is made
from that layout with the miss listed (below).

CI on a clean clone of 80cef2f passed all 17 steps in 17 minutes.

## Release 1.0

Release 1.0 is the layout of commit 951abbf, with the hand-off views that
`make handoff` builds from it (GDS, LEF, netlists, SPEF and Liberty at SS
and FF, resolved SDC per mode and corner, pin order, per-bank latency, scan
chains). The release run (`signoff run signoff/rcmp.toml --release` on the
fresh clone's build, at commit 80cef2f) gave **SIGNOFF FAIL**: 28 checks
passed and `clocks` failed on the open clock-pin slew at the head entries.
The release goes out with that miss listed; the block is not signed off.
runs/release_1_0.rst holds the verdict lines, the main figures and the
hand-off file list with sizes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes, generated pin order and per-bank latency pages |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM and clock-gate models for simulation |
| `model/` | Python reference model and its tests |
| `tests/` | generated test cases, the scan flush testbench, the CI step list |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree, regions and hand-off scripts |
| `tools/` | the tool layer: synthesis script, routed-design repair, equivalence job and tool commands (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks and reports: SLVT share, region utilization, floorplan targets, scan flush, bench runs, clock report, bank latency, pin order, bump sources |
| `runs/` | run table, records, sign-off figures and the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools listed
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, KLayout and Python 3 with pytest.

## Use

    bash tests/run_ci.sh      # the test command: model, bench, coverage, mutants, 8 lanes, flow to GDS, own checks, routed timing
    make                      # synthesis to GDS, pictures, per-bank latency and the hand-off views in build/rcmp
    make handoff-check        # the hand-off views read back again
    make handoff-tables       # doc/pin_order.rst and doc/bank_latency.rst written again from the routed build
    make signoff              # every result, the own checks, then the whole sign-off with --record (about 70 minutes)
    make bench-four-state     # the bench's runs in the four-state simulator (bench-four-state-lanes8 at 8 lanes)

`build/` holds every result and is not committed. CI takes about 20 minutes.
