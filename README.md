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

Three designs are kept: release 1.1 (the layout of commit 7d11ac8),
release 1.2 (ECO 1 on its routed database, the layout of commit 3a8c85c)
and release 1.3 (ECO 2, metal only, on release 1.2's routed database, the
layout of commit e898e19). The three releases are signed off, and the
1.6 GHz grade is not (see below). The verdicts are those of whole sign-off
runs on the build of commit 084b57c, made from an empty `build/`, with the
configurations of commit 0b45bbf.

| Configuration | Whole sign-off run on the build of 084b57c |
|---|---|
| rcmp-eco2 (release 1.3) | **SIGNOFF PASS**, 30 checks passed |
| rcmp-1600 (1.6 GHz grade) | SIGNOFF OPEN, 29 checks passed, faults open (event_lost_on_clear, pending) |
| rcmp-eco1 (release 1.2) | **SIGNOFF PASS**, 30 checks passed |
| rcmp (release 1.1) | **SIGNOFF PASS**, 28 checks passed |

These runs repeat every sign-off figure of the table of targets below
(runs/signoff.csv). The release runs (`--release`) are older: on the
constraints and configurations before commit 084b57c, releases 1.1, 1.2
and 1.3 gave SIGNOFF PASS with 29, 31 and 31 checks (runs/release_1_3.rst
section 5), and rcmp-1600 SIGNOFF FAIL with 30 checks passed and faults
failed (runs/grade_1600.rst section 8). signoff/pending holds one row, the
grade's fault event_lost_on_clear.

Release 1.3 adds a read-only register REVISION at ring address 0x1F that
reads 0x0103, so that a driver can tell it from releases 1.1 and 1.2, which
read 0x0000 there. Its logic was wired from nine spare cells of release
1.2 in two groups beside the ring node. No cell was added, removed, moved
or resized, 18 nets were routed again on M1 to M4, and M5 to M9 with the
vias V4 to V9 keep every shape (sign-off frozen). Release 1.2 still
builds unchanged from the same checkout: its layout and netlist in a
fresh clone of b080010 equal those of the build of b11b396 byte for byte, and so does
its patched source copy but for the CI step list that it takes along.

The 1.6 GHz grade of release 1.3 (configuration rcmp-1600, built in
build/speed from speed/) is **not signed off**. Its layout, laid out again
for 625 ps in release 1.3's outline, pins and M9, passes every sign-off
check of timing, clocks, power, drop, layout and logic in the whole run on
the build of commit 084b57c, but one planted fault of the flag clear
(event_lost_on_clear) is not caught by the locked bench at the grade's
period of 624 ps, so the verdict can be SIGNOFF OPEN at best. That item
stands in signoff/pending with its cause. The flag clear unit test
(`make status-clear`) meets a clear and an event in one cycle in every
seed and stops on that fault, but sign-off's fault entry names the bench. Setup at SS is +2.1 ps.
`make signoff` runs rcmp-1600 after the three releases.

Every configuration sets a patience of 3, which gives each timing session
180 minutes. The timing checks of the whole runs above ended at most
64 minutes into a run (rcmp-eco2).

The following table gives each target with the figures of the three
layouts. Release 1.1's come from the fresh-clone run of da8c4c4 and its
own checks, which equal route_06's; release 1.2's from the sign-off run of
the ECO layout of 3a8c85c (run eco1_02, repeated figure for figure by the
fresh-clone `make signoff` of 8e58f5a) and `make eco-*` on the same build;
release 1.3's from that `make signoff` (run eco2_02) and `make eco2-*` on
its build. The 1.6 GHz grade's come from a whole sign-off run of rcmp-1600
on the build of its layout at commit 7e955fb and `make speed-*` on the
same build (runs/grade_1600.rst); its clock is 625 ps and its port budgets
281, 406 and 253 ps. The scan_en row comes from `make scan-enable` and
its copies on the build of 084b57c. Slack, power and the static drop rest
on the typical-only SRAM models and are estimates.

| Target | Limit | Release 1.1 (7d11ac8, run da8c4c4) | Release 1.2 (ECO, 3a8c85c, run eco1_02) | Release 1.3 (ECO 2, e898e19, run eco2_02) | 1.6 GHz grade (rcmp-1600) |
|---|---|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +9.4 ps (ingest_data to its line register), sign-off slack | +9.3 ps, same path, sign-off slack | +9.3 ps, same path, sign-off slack | +2.1 ps at 625 ps (an ingest port path), sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +6.5 ps (a FIFO register to a scan input), sign-off slack | +6.3 ps (another FIFO register to a scan input), sign-off slack | +6.3 ps, same path, sign-off slack | +5.3 ps, sign-off slack |
| egress_ready to the output register's gate enables | setup and hold at least 0 | +14.2 ps setup, +12.1 ps hold, sign-off slack | pass (sign-off slack) | pass (sign-off slack) | +8.8 ps setup at 406 ps, -18.2 ps at 433 ps, latest arrival met 414.8 ps, make speed-egress-ready; sign-off slack passes |
| Registers on port paths near the mean clock arrival | within 30 ps | +24.2 ps at SS, +20.2 ps at FF, make clock-report | +24.0 ps clk, +4.2 ps ring_clk at SS, make eco-clock-report | +24.0 ps clk, +4.2 ps ring_clk at SS, make eco2-clock-report | +16.8 ps at SS, +18.6 ps at FF, make speed-clock-report |
| Clock pin slew at TT | at most 60 ps | 31.2 ps, sign-off clocks | 31.8 ps, sign-off clocks (87.6 ps on the first ECO layout, f57f61d) | 31.8 ps, sign-off clocks | 30.2 ps, sign-off clocks |
| Static IR drop per rail | at most 2% | 1.19% VDD, 1.13% VSS, sign-off ir | 1.35% VDD, 1.24% VSS, sign-off ir | 1.35% VDD, 1.24% VSS, sign-off ir | 1.17% VDD, 1.28% VSS with the macro powers scaled to 625 ps, sign-off ir |
| Power at the workload | estimate 116 to 146 mW | 207.8 mW, sign-off power | 208.0 mW (spec 8.3 breaks it down), sign-off power | 208.0 mW, sign-off power | 221.2 mW, sign-off power |
| Die area | at most 49,500 um2 | 49,315 um2, sign-off goals | 49,315 um2, sign-off goals | 49,315 um2, sign-off goals | 49,315 um2, sign-off goals |
| Write and read latency, every bank | 6 and 7 cycles | 6 and 7 in all 32 banks, worst bank setup +74.5 ps, make bank-latency | the same, make eco-bank-latency | the same, make eco2-bank-latency | 6 and 7 in all 32 banks, worst bank setup +55.4 ps, make speed-bank-latency |
| SLVT share | at most 32% | 9.5%, make routed-checks | 9.8%, make eco-routed-checks | 9.8%, make eco2-routed-checks | 10.5%, make speed-routed-checks |
| Scan: 16 chains, shift at 100 MHz | every chain flushes | pass, 19,324 flops, make scan-flush | pass, 19,456 flops, spare flops on no chain, make eco-scan-flush | pass, 19,456 flops, make eco2-scan-flush | pass, 19,456 flops, make speed-scan-flush |
| scan_en into and out of shift, 3 ns input budget against clk, SS and FF | setup and hold slack at least 0 | setup +5,915 ps, hold +74.1 ps, tree insertion at most 777 ps at SS, make scan-enable; sign-off slack | setup +5,911 ps, hold +74.1 ps, insertion at most 781 ps, make eco-scan-enable; sign-off slack | the same, make eco2-scan-enable; sign-off slack | setup +5,948 ps, hold +97.6 ps, insertion at most 887 ps, make speed-scan-enable; sign-off slack |
| Netlist against RTL | equal | both steps pass, make equivalence | both steps pass, make eco-equivalence; sign-off equiv and rtl pass | both steps pass with the nine spares in the routed copy, make eco2-equivalence; sign-off equiv and rtl pass | both steps pass, make speed-equivalence; sign-off equiv and rtl pass |
| Layout of release 1.1 kept | ports, pins, pin order, outline, placement | - | 0 changes, 130 cells removed as listed, sign-off frozen | - | - |
| New flops by clock domain | clk flops inside the clk arrival spread | - | all 67 inside (ECO script's timing; 3 up to 3.7 ps outside on f57f61d) | - (no flop) | - |
| Layout of release 1.2 kept | ports, pins, pin order, outline, base layers, clock tree, M5 to M9 and V4 to V9 | - | - | 0 changes; no cell added, removed, resized or moved; 18 nets rerouted, sign-off frozen | - |
| Worst setup and hold against release 1.2 | within 1 ps of +9.3 and +6.3 ps | - | - | setup +9.284 and hold +6.267 ps, equal to release 1.2 to the femtosecond, sign-off slack | - |
| Planted faults of REVISION | each fails the bench | - | - | 7 of 7, each by its own named check, sign-off faults | 7 of 7, sign-off faults |
| Premise of the first clear transfer | proved on the ring unit | - | - | proved unbounded (abc pdr), make eco2-proof; its assumption asserted in make eco2-ring-checks | - (release 1.3's RTL) |
| Testbench, 12 runs at 16 lanes | pass | pass, sign-off bench (and 9 at 8 lanes) | pass with ten checks of the flag clear, sign-off bench | pass with six checks of REVISION, sign-off bench | pass at +period_ns=0.624, sign-off bench and gatesim |
| The same runs in the four-state simulator | pass | 12 of 12 and 9 of 9 (random SRAM start) | 12 of 12 (random start), 9 of 12 with SRAM words unknown (runs/four_state_bench.rst) | 12 of 12 (random start); with SRAM words unknown the ring run stops as for release 1.2, the other runs not tried | 12 of 12 (random start), 9 of 12 with SRAM words unknown as for release 1.2, make speed-bench-four-state; make speed-xcheck passes |
| Planted faults of the flag clear | each fails the bench | - | 12 of 12, sign-off faults | 12 of 12, sign-off faults | 11 of 12: event_lost_on_clear is not caught by the bench at 624 ps, pending (runs/grade_1600.rst section 5); the flag clear unit test catches it |
| Flag clear unit test, interface 4.6 | 5 seeds pass; a planted fault stops it | - | 5 of 5 seeds, make status-clear | 5 of 5 seeds, make status-clear | 5 of 5 seeds, make status-clear; event_lost_on_clear and the six other faults of the status unit each stop it, make status-clear-fault |
| Line and branch coverage | at least 90% | 100% and 100%, sign-off coverage | 100% and 100%, sign-off coverage | 100% and 100%, sign-off coverage | 100% and 100%, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (the same survivor, which the bound checks and the proof catch) | 30 of 30, 19 of 20 (the same survivor) |
| Sustained ingest rate | 1.0 line/cycle | 1.0004 (1.0008 after the store fills), sign-off bench | the same | the same | 1.0004, sign-off bench |
| Release 1.3's ports, pins, pin order, outline and M9 kept | 0 changes | - | - | - | 0 changes, sign-off frozen |
| Every port cycle for cycle as release 1.3 | equal | - | - | - | 12 of 12 runs equal (no RTL patch), make speed-lockstep; a one-cycle delay is caught, make speed-lockstep-fault |

Closed for release 1.1: specification, interface (with every meeting point
of two requests and its covering run) and design review; reference model
and cases; RTL at 16 lanes with each SRAM clock gated on its access;
testbench, coverage and mutants; the four-state bench runs; constraints
for func and shift, with scan_en timed in shift with the 3 ns budget of
every port (runs/scan_enable.rst); the outline within the die-area goal;
floorplan, power grid, scan, clock tree, routing and GDS; setup, hold and
the egress_ready window; the port register window; the clock-pin slew; the
static drop; the two-step equivalence of the routed netlist; the scan
flush; the per-bank latency table and pin order; the hand-off views with
their read-back.

Closed for release 1.2: the flag clear in the interface (section 4.6 and
meeting points M18 to M25), the model, the RTL, the bench and the
constraints as patches in eco/; the ECO on the routed database with the
frozen table; equivalence, scan, bank latency, port register window,
regions and SLVT share on the ECO layout; the spare cells (specification
section 6.4, doc/spare_cells.rst); the power breakdown (specification
section 8.3); the hand-off views of the ECO layout; the clock-pin slew of
the new flops and the clock arrival of the new clk flops (run eco1_02).

Closed for release 1.3: REVISION in the interface (section 4.2, meeting
point M26) and the specification, the model, the RTL, the bench checks and
the planted faults as patches in eco/eco2/; the metal-only layout from
spares with the frozen table (base layers, clock tree, upper layers);
equivalence, scan, bank latency, port register window, regions and SLVT
share on the ECO 2 layout; the spare cell page with the spares in use; the
hand-off views of the ECO 2 layout; review findings F1 to F5; the proof of
the premise behind the fault first_transfer_applies, which now stays out of
the faults list with the proof as its reason; `make signoff` running every
configuration and failing at the end; a fixed group member order in ECO 2's
DEF.

Open, and known weaknesses written down and not fixed (runs/release_1_3.rst
section 7):

* The margins are thin: setup +9.3 ps and hold +6.3 ps on the ECO 2
  layout.
* Sign-off's mutant check still counts one survivor in the clear mirror
  (mutant 107, the request's hold path inverted; release 1.2's record
  described it wrongly as a request set by ring reset). The bound
  handshake check of `make eco2-ring-checks` and the ring-unit proof both
  catch it, but sign-off's flat bench cannot hold bound checks.
* The proof found a trace outside the interface's tested cases: if ring_clk
  stands still during rst_n while ring_rst_n is low too, the main domain can
  take a configuration transfer from the ring side's power-up state and
  open ingest before ring_rst_n ends. No run stops ring_clk.
* The assumption of the proof (no flag event before the first
  configuration) is asserted in a bench build, not proved for the whole
  design.
* The four-state bench with every SRAM word unknown stops on contents that
  the interface leaves unspecified, as for release 1.2.
* ECO 1's script still writes its group members in the order they come, so
  release 1.2's DEF can differ between builds in that order alone.
* The 1.6 GHz grade: the planted fault event_lost_on_clear is not caught
  by the bench at 624 ps (pending), setup at SS is +2.1 ps, and the
  lockstep simulation is two-state (runs/grade_1600.rst section 7).
* The scan_en paths are timed in shift at 10 ns only. The scan flush
  simulation holds scan_en high and does not exercise its edges
  (runs/scan_enable.rst section 5).

CI (`.ci/run`, CI=true, empty HOME) runs 45 steps. On a clean checkout of
c403443 it passed in 77 minutes. It prints the free space first, and the
build takes about 14 GB.

## 1.6 GHz grade (rcmp-1600)

The grade is a drop-in part for release 1.3 at 625 ps (1.6 GHz, one line
per cycle at 102.4 GB/s): the same function, register map (REVISION reads
0x0103), ports, pins, pin order, outline and M9 straps, with its own
layout. Its sources are release 1.3's with the grade's patches from
speed/ (only the constraints, `speed/40_sdc.patch`), and its flow
settings, hooks and changed script copies stand in speed/, so no file or
command that builds releases 1.1 to 1.3 changed. The specification
(section 11) derives its budgets, and the integration notes (section 11)
give them as what the grade needs of its neighbours, with the latest
egress_ready arrival that it meets (414.8 ps) and its slack at the
unscaled 433 ps (-18.2 ps).

* runs/speed_01.rst: release 1.3's layout at 625 ps, 292 failing
  endpoints by class (worst -31.7 ps in the grade's own timing, -21.4 ps
  in sign-off's), 1.43% of drop with the scaled macro powers.
* runs/speed_02.rst: three layout trials. The egress output gates' taps
  and the flow's input hold guard were the causes at the ports, and
  trial 3 left one endpoint at -1.2 ps in the grade's own timing.
* runs/grade_1600.rst: the verdict, what changed from release 1.3, the
  figures before and after, the open fault, the own checks and the
  hand-off views of `make speed-handoff`.

No RTL patch was needed. `make speed-lockstep` still compares every port
of release 1.3's RTL and the grade's in every cycle of the twelve runs.

## Release 1.3

Release 1.3 is the ECO 2 layout of commit e898e19: release 1.2's routed
database with REVISION wired from nine spare cells in metal alone, signed
off by the fresh-clone `make signoff` and the release run of rcmp-eco2
(section Status), with the hand-off views that `make eco2-handoff` builds
from it and a README that says what changed for the top level.
runs/release_1_3.rst holds the verdict lines, the spares, nets and layers
that changed, the margins before and after and the hand-off file list with
sizes. runs/ring_premise.rst records the ring-unit proof.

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
| `tests/` | generated test cases, the scan flush, reset and flag clear testbenches, the CI step list |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree, regions and hand-off scripts |
| `tools/` | the tool layer: synthesis script, routed-design repair, equivalence job and tool commands (see `tools/README.rst`) |
| `speed/` | the 1.6 GHz grade: constraint patch, design file, flow settings, clock hook, make rules, lockstep fault, hand-off text |
| `eco/` | ECO 1: patches of the RTL, model, bench and constraints, planted faults, the layout script and its make rules, spare cells; `eco/eco2/`: ECO 2's patches, planted faults, ring-unit proof, metal-only layout script and make rules |
| `signoff/` | sign-off configurations of rcmp, rcmp-eco1, rcmp-eco2 and rcmp-1600 and their locked limits (open items in `signoff/pending`) |
| `scripts/` | own checks and reports: SLVT share, region utilization, floorplan targets, scan flush, bench runs, clock report, scan_en report, bank latency, pin order, bump sources |
| `runs/` | run table, records, sign-off figures and the layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools listed
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, KLayout, Python 3 with pytest, the z3 solver
(ECO 1's cone comparison), and SymbiYosys with Yosys, ABC and Yices
(ECO 2's ring-unit proof).

## Use

    bash tests/run_ci.sh      # the test command: model, bench, coverage, mutants, 8 lanes, flow to GDS, own checks, routed timing, both ECOs, then the grade
    make                      # synthesis to GDS, pictures, per-bank latency and the hand-off views in build/rcmp
    make handoff-check        # the hand-off views read back again
    make handoff-tables       # doc/pin_order.rst and doc/bank_latency.rst written again from the routed build
    make eco-final            # ECO 1 on release 1.1's routed database: patched sources, synthesis, layout, GDS in build/eco1
    make eco-handoff          # the hand-off views of the ECO layout
    make eco2-final           # ECO 2, metal only, on release 1.2's routed database: patched sources, layout, GDS in build/eco2
    make eco2-proof           # the ring-unit proof of the first clear transfer's premise
    make eco2-ring-checks     # the bench runs with the checks bound into the ring unit and the mirrors
    make eco2-handoff         # the hand-off views of the ECO 2 layout
    make eco2-spare-cells     # doc/spare_cells.rst written again from the ECO 2 layout
    make speed-final          # the 1.6 GHz grade: release 1.3's sources with the grade's constraints, laid out again in build/speed
    make speed-handoff        # the hand-off views of the grade's layout
    make status-clear         # the flag clear unit test on the copies of releases 1.2 and 1.3 and of the grade
    make scan-enable          # scan_en's paths in shift on release 1.1's layout (eco-, eco2- and speed- for the others)
    make signoff              # every result, the own checks of the four layouts, then the whole sign-off of rcmp, rcmp-eco1, rcmp-eco2 and rcmp-1600
    make bench-four-state     # the bench's runs in the four-state simulator (bench-four-state-lanes8 at 8 lanes)

`build/` holds every result and is not committed. CI takes about an hour
and about 14 GB of disk.
