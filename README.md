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

Two designs are kept. Release 1.1 (the layout of commit 7d11ac8) is
**signed off**: `make signoff` on a fresh clone of commit da8c4c4 with an
empty `build/` gave **SIGNOFF PASS** with 28 checks passed and built the
layout again with every figure unchanged (runs/signoff_time.rst). An
earlier repeat on another machine had ended in SIGNOFF FAIL because the
timing audit ran past the default hour; the configuration now sets a
patience of 3, which gives each timing session 180 minutes, four times the
longest audit measured.

Release 1.2 is ECO 1 on release 1.1's routed database: a ring write to
STATUS clears the sticky flags by echoed event counts, and 64 spare-cell
groups are placed. Its layout of commit 3a8c85c is **signed off**: on a
fresh clone with an empty `build/`, `signoff run signoff/rcmp_eco1.toml
--release` gave **SIGNOFF PASS** with 31 checks passed, frozen and record
among them, and `make signoff` in the same clone gave SIGNOFF PASS for
release 1.1. That `make signoff` had failed rcmp-eco1 only on frozen,
because no make target built the start DEF that frozen reads; `make all`
now builds it (commit b467404), and the release run read the DEF that
make wrote (runs/release_1_2.rst section 3). signoff/pending is empty.

The following table gives each target with the figures of both layouts.
Release 1.1's come from the fresh-clone run of da8c4c4 and its own checks,
which equal route_06's; release 1.2's from the sign-off run of the ECO
layout of 3a8c85c (run eco1_02, repeated figure for figure by the release
run on the fresh clone) and `make eco-*` on the same build. Slack, power and the
static drop rest on the typical-only SRAM models and are estimates.

| Target | Limit | Release 1.1 (7d11ac8, run da8c4c4) | Release 1.2 (ECO, 3a8c85c, run eco1_02) |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +9.4 ps (ingest_data to its line register), sign-off slack | +9.3 ps, same path, sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +6.5 ps (a FIFO register to a scan input), sign-off slack | +6.3 ps (another FIFO register to a scan input), sign-off slack |
| egress_ready to the output register's gate enables | setup and hold at least 0 | +14.2 ps setup, +12.1 ps hold, sign-off slack | pass (sign-off slack) |
| Registers on port paths near the mean clock arrival | within 30 ps | +24.2 ps at SS, +20.2 ps at FF, make clock-report | +24.0 ps clk, +4.2 ps ring_clk at SS, make eco-clock-report |
| Clock pin slew at TT | at most 60 ps | 31.2 ps, sign-off clocks | 31.8 ps, sign-off clocks (87.6 ps on the first ECO layout, f57f61d) |
| Static IR drop per rail | at most 2% | 1.19% VDD, 1.13% VSS, sign-off ir | 1.35% VDD, 1.24% VSS, sign-off ir |
| Power at the workload | estimate 116 to 146 mW | 207.8 mW, sign-off power | 208.0 mW (spec 8.3 breaks it down), sign-off power |
| Die area | at most 49,500 um2 | 49,315 um2, sign-off goals | 49,315 um2, sign-off goals |
| Write and read latency, every bank | 6 and 7 cycles | 6 and 7 in all 32 banks, worst bank setup +74.5 ps, make bank-latency | the same, make eco-bank-latency |
| SLVT share | at most 32% | 9.5%, make routed-checks | 9.8%, make eco-routed-checks |
| Scan: 16 chains, shift at 100 MHz | every chain flushes | pass, 19,324 flops, make scan-flush | pass, 19,456 flops, spare flops on no chain, make eco-scan-flush |
| Netlist against RTL | equal | both steps pass, make equivalence | both steps pass, make eco-equivalence; sign-off equiv and rtl pass |
| Layout of release 1.1 kept | ports, pins, pin order, outline, placement | - | 0 changes, 130 cells removed as listed, sign-off frozen |
| New flops by clock domain | clk flops inside the clk arrival spread | - | all 67 inside (ECO script's timing; 3 up to 3.7 ps outside on f57f61d) |
| Testbench, 12 runs at 16 lanes | pass | pass, sign-off bench (and 9 at 8 lanes) | pass with ten checks of the flag clear, sign-off bench |
| The same runs in the four-state simulator | pass | 12 of 12 and 9 of 9 (random SRAM start) | 12 of 12 (random start), 9 of 12 with SRAM words unknown (runs/four_state_bench.rst) |
| Planted faults of the flag clear | each fails the bench | - | 12 of 12, sign-off faults |
| Line and branch coverage | at least 90% | 100% and 100%, sign-off coverage | 100% and 100%, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 |
| Sustained ingest rate | 1.0 line/cycle | 1.0004 (1.0008 after the store fills), sign-off bench | the same |

Closed for release 1.1: specification, interface (with every meeting point
of two requests and its covering run) and design review; reference model
and cases; RTL at 16 lanes with each SRAM clock gated on its access;
testbench, coverage and mutants; the four-state bench runs; constraints for
func and shift; the outline within the die-area goal; floorplan, power
grid, scan, clock tree, routing and GDS; setup, hold and the egress_ready
window; the port register window; the clock-pin slew; the static drop; the
two-step equivalence of the routed netlist; the scan flush; the per-bank
latency table and pin order; the hand-off views with their read-back.

Closed for release 1.2: the flag clear in the interface (section 4.6 and
meeting points M18 to M25), the model, the RTL, the bench and the
constraints as patches in eco/; the ECO on the routed database with the
frozen table; equivalence, scan, bank latency, port register window,
regions and SLVT share on the ECO layout; the spare cells (specification
section 6.4, doc/spare_cells.rst); the power breakdown (specification
section 8.3); the hand-off views of the ECO layout; the clock-pin slew of
the new flops and the clock arrival of the new clk flops (run eco1_02).

Open: `make signoff` was not run again in one piece after the start DEF
joined `make all` (both of its halves have passed on the same build, the
ECO's as the release run). Known weaknesses, written down and not fixed: the margins are thin
(setup +9.3 ps, hold +6.3 ps on the ECO layout); one planted fault
(first_transfer_applies) and one mutant in the clear mirror are not caught
(runs/release_1_2.rst section 6); the four-state bench with every SRAM
word unknown stops in three runs on contents that the interface leaves
unspecified.

CI on a clean clone of 38a691d passed all 23 steps in 36 minutes (beside a
sign-off run); the later commits change the Makefile's `all` target and
records only.

## Release 1.2

Release 1.2 is the ECO layout of commit 3a8c85c: release 1.1's routed
database with the flag clear patched in (134 new flops, 578 new cells, 130
cells removed, no start cell moved, two new clk leaf buffers) and 64
spare-cell groups, signed off by the release run (SIGNOFF PASS, 31 checks), with the
hand-off views that `make eco-handoff` builds from it and a README that
says what changed for the top level. See Status for how it was signed off.
runs/release_1_2.rst holds the verdict lines, the figures before and after
and the hand-off file list with sizes.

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
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes, generated pin order, per-bank latency and spare cell pages |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM and clock-gate models for simulation |
| `model/` | Python reference model and its tests |
| `tests/` | generated test cases, the scan flush testbench, the CI step list |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree, regions and hand-off scripts |
| `tools/` | the tool layer: synthesis script, routed-design repair, equivalence job and tool commands (see `tools/README.rst`) |
| `eco/` | ECO 1: patches of the RTL, model, bench and constraints, planted faults, the layout script and its make rules, spare cells |
| `signoff/` | sign-off configurations of rcmp and rcmp-eco1 and their locked limits (open items in `signoff/pending`) |
| `scripts/` | own checks and reports: SLVT share, region utilization, floorplan targets, scan flush, bench runs, clock report, bank latency, pin order, bump sources |
| `runs/` | run table, records, sign-off figures and the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools listed
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, KLayout, Python 3 with pytest, and the z3 solver
(the ECO's cone comparison).

## Use

    bash tests/run_ci.sh      # the test command: model, bench, coverage, mutants, 8 lanes, flow to GDS, own checks, routed timing, then the ECO
    make                      # synthesis to GDS, pictures, per-bank latency and the hand-off views in build/rcmp
    make handoff-check        # the hand-off views read back again
    make handoff-tables       # doc/pin_order.rst and doc/bank_latency.rst written again from the routed build
    make eco-final            # ECO 1 on release 1.1's routed database: patched sources, synthesis, layout, GDS in build/eco1
    make eco-handoff          # the hand-off views of the ECO layout
    make eco-spare-cells      # doc/spare_cells.rst written again from the ECO layout
    make signoff              # every result, the own checks of both layouts, then the whole sign-off of rcmp and rcmp-eco1
    make bench-four-state     # the bench's runs in the four-state simulator (bench-four-state-lanes8 at 8 lanes)

`build/` holds every result and is not committed. CI takes about 35 minutes.
