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

Routed layout of commit 7d11ac8 (316 x 156.06 um): bank rows north and
south of the spine, line buffers and the extent log in the east region,
ingest logic in the west strip.

## Status

The block is **signed off**. `make signoff` on a fresh clone of commit
da8c4c4 with an empty `build/` gave **SIGNOFF PASS**: 28 checks passed,
none failed, and no item is pending (runs/signoff_time.rst). It built the
layout of release 1.1 (commit 7d11ac8) again with every figure unchanged,
so it repeats release 1.1's sign-off on the same layout. An earlier repeat
on another machine ended in SIGNOFF FAIL because the timing audit ran past
the default hour. The configuration now sets a patience of 3, which gives
each timing session 180 minutes, four times the longest audit measured.
Every figure below comes from that run or from the project's own checks in
it, unless a row says otherwise. Slack, power and the static drop rest on
the typical-only SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +9.4 ps (ingest_data to its line register) | sign-off slack, 7d11ac8 |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +6.5 ps (a FIFO register to a scan input) | sign-off slack, 7d11ac8 |
| egress_ready to the output register's gate enables | setup and hold at least 0 | +14.2 ps setup, +12.1 ps hold | sign-off slack, 7d11ac8 |
| Registers on port paths near the mean clock arrival | within 30 ps | +24.2 ps at SS (ingest ready register), +20.2 ps at FF | make clock-report, 7d11ac8 |
| Clock pin slew at TT | at most 60 ps | 31.2 ps, 0 of 19,324 pins over | sign-off clocks, 7d11ac8 |
| Static IR drop per rail | at most 2% | 1.19% VDD, 1.13% VSS | sign-off ir, 7d11ac8 |
| Power at the workload | estimate 116 to 146 mW | 207.8 mW | sign-off power, 7d11ac8 |
| Die area | at most 49,500 um2 | 49,315 um2 | sign-off goals, 7d11ac8 |
| Write and read latency, every bank | 6 and 7 cycles | 6 and 7 in all 32 banks, worst bank setup slack +74.5 ps | make bank-latency, 7d11ac8 (doc/bank_latency.rst) |
| SLVT share | at most 32% | 9.5% of the routed cells | make routed-checks, 7d11ac8 |
| Scan: 16 chains, shift at 100 MHz | every chain flushes | pass, 19,324 flops | make scan-flush, 7d11ac8 |
| Netlist against RTL | equal | routed netlist equal to the synthesized one, and that to the RTL | make equivalence, 7d11ac8 |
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
window; the clock-pin slew; the static drop; the two-step equivalence of
the routed netlist; the scan flush; the per-bank latency table and pin
order; the hand-off views with their read-back.

Open: nothing under sign-off. Known weaknesses, written down and not
fixed: the power is 207.8 mW against the plan's estimate of 116 to
146 mW, with the gap not broken down (specification section 8.3); the
four-state bench with every SRAM word unknown at start stops early
(runs/four_state_bench.rst section 4.6); the margins are thin (setup
+9.4 ps, hold +6.5 ps), and the egress enable trim at the ECO stage
balances each gate on this layout's routed slack, so another layout may
trim other gates or none.

CI on a clean clone of 71afa98 passed all 17 steps in 17 minutes.

## Release 1.1

Release 1.1 is the layout of commit 7d11ac8, with the hand-off views that
`make handoff` builds from it (GDS, LEF, netlists, SPEF and Liberty at SS
and FF, resolved SDC per mode and corner, pin order, per-bank latency, scan
chains). The release run (`signoff run signoff/rcmp.toml --release` on the
fresh clone's build of route_06, with runs/signoff.csv of commit 4545b0d)
gave **SIGNOFF PASS**: 29 checks passed, the record among them, and none
failed. runs/release_1_1.rst holds the verdict lines, the main figures and
the hand-off file list with sizes. `make signoff` on a fresh clone of da8c4c4 repeated
its sign-off on the same layout with SIGNOFF PASS (runs/signoff_time.rst).

## Release 1.0

Release 1.0 is the layout of commit 951abbf, with the hand-off views that
`make handoff` builds from it (GDS, LEF, netlists, SPEF and Liberty at SS
and FF, resolved SDC per mode and corner, pin order, per-bank latency, scan
chains). The release run (`signoff run signoff/rcmp.toml --release` on the
fresh clone's build, at commit 80cef2f) gave **SIGNOFF FAIL**: 28 checks
passed and `clocks` failed on the clock-pin slew at the head entries, which
was open then and is closed on the layout of 7d11ac8.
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
| `signoff/` | sign-off configuration and locked limits (open items, when there are any, in `signoff/pending`) |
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
