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

![Placed layout](runs/layout.png)

Placed layout at commit efb3a77 (336 x 160 um): bank rows north and south of the spine,
line buffers and extent log in the east region, ingest logic in the west
strip.

## Status

The block is **not signed off**: no whole sign-off run has been made yet.
The figures below come from commit `efb3a77` (the CI flow through
placement), unless a row names another run. Slack figures rest on the
typical-only SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, placed, SS 0.63 V 100 C, scan flops, OCV, uncertainty, before repair | WNS within about -33 ps of 667 ps | -33.4 ps (TNS -405 ps, 13 endpoints) | runs/place_02.rst |
| Hold at FF, placed, before the clock tree | 0 | -6.5 ps (extent-log SRAM inputs) | runs/place_02.rst |
| Sustained ingest rate, compressible pages | 1.0 line/cycle | 1.0004 | bench workload |
| Rate after the store has filled | 1.0 line/cycle | 1.0008 | bench recovery |
| SLVT share of standard cells | at most 32% | 6.5% | scripts/slvt_share.py |
| Cell utilization, west / bank field / east | below 60% | 21.1% / 36.9% / 42.5% | scripts/region_util.py |
| Core utilization at placement | 58% planned | 54.1% (outline set by the macros) | scripts/floorplan_check.py |
| Cells at synthesis, LANES = 16 | about 80,000 planned | 47,910 | synthesis |
| Testbench, 12 runs at 16 lanes, 9 at 8 lanes | pass | pass | sign-off bench, make sim-lanes8 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off mutants |
| Early sign-off (SDC, constraints, exceptions, taps) on the placed DEF | pass | pass | CI |
| Ring clock, routed slack, hold, clock tree, IR drop, DRC, LVS, per-bank latency | see the specification | not yet measured | |

Closed: specification, interface and design review; reference model;
full RTL at 16 lanes (8 elaborates and passes nine runs); testbench and
mutants; constraints for func and shift; floorplan, pins, power grid and
placement at full size with scan flops, within the placed timing bar.

Open: clock tree, routing, GDS and the whole sign-off run in both modes;
the scan shift simulation; IR drop from the bump pads; the per-bank latency
table; coverage; the outline freeze. The placed figure of -33.4 ps sits at
the edge of the bar, and two placements of nearly the same RTL differed by
20 ps (runs/place_02.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM and clock-gate models for simulation |
| `model/` | Python reference model and its tests |
| `tests/` | generated test cases, own simulations, the CI step list |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | the tool layer: synthesis script and tool commands (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | own checks: SLVT share, region utilization, floorplan targets |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route and simulation tools listed in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
Verilator and Python 3 with pytest.

## Use

    bash tests/run_ci.sh      # the test command: model, bench, mutants, 8 lanes, flow to placement, checks
    make place def picture    # synthesis, floorplan and placement into build/rcmp
    make signoff              # the whole sign-off run

`build/` holds every result and is not committed.
