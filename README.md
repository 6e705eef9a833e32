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

Routed layout of commit 68d510a (316 x 156.06 um): bank rows north and
south of the spine, line buffers and the extent log in the east region,
ingest logic in the west strip.

## Status

The block is **not signed off**. No whole sign-off run has been made on the
present outline of 316 x 156.06 um (49,315 um2, within the 49,500 um2
goal). The figures below come from partial sign-off runs and the project's
own checks on the layout that commit 68d510a builds, or, where a row says
so, from an intermediate clock-tree setting of the same outline
(runs/route_04.rst). Slack and power rest on the typical-only SRAM models
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +4.7 ps | sign-off slack, 68d510a |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +0.03 ps (egress_ready) | sign-off slack, 68d510a |
| Registers on port paths near the mean clock arrival | within 30 ps | +37.9 ps at SS (egress output register, a listed miss) | make clock-report, 68d510a |
| Static IR drop per rail | at most 2% | pass on both rails | sign-off ir, intermediate setting |
| Power at the workload | estimate 116 to 146 mW | 207.5 mW (263.6 mW before the SRAM clock gates) | sign-off power, intermediate setting |
| Clock pin slew at TT | at most 60 ps | 64.3 ps at the head entries before the gates were split to 12 loads; not measured since | sign-off clocks, intermediate setting |
| Die area | at most 49,500 um2 | 49,315 um2 | spec section 6.1 |
| Write and read latency, every bank | 6 and 7 cycles | 6 and 7 in all 32 banks, worst bank setup slack +103.7 ps | make bank-latency, 68d510a (doc/bank_latency.rst) |
| Scan: 16 chains, shift at 100 MHz | every chain flushes | pass | make scan-flush, 68d510a |
| Netlist against RTL | equal | routed netlist equal to the synthesized one, and that to the RTL | make equivalence, 68d510a |
| Testbench, 12 runs at 16 lanes, 9 at 8 lanes | pass | pass, with the SRAM clock-gate check in every macro model | sign-off bench, make sim-lanes8 |
| The same runs in the four-state simulator | pass | 12 of 12 and 9 of 9 (runs/four_state_bench.rst) | make bench-four-state |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Sustained ingest rate | 1.0 line/cycle | 1.0004 (1.0008 after the store fills) | sign-off bench |

Closed: specification, interface (with every meeting point of two requests
and its covering run) and design review; reference model and cases; RTL at
16 lanes with each SRAM clock gated on its access; testbench, coverage and
mutants; the four-state bench runs; constraints for func and shift; the
outline within the die-area goal; floorplan, power grid, scan, clock tree,
routing and GDS; the static drop; the two-step equivalence of the routed
netlist; the scan flush; the per-bank latency table and pin order; the
hand-off views with their read-back.

Open (signoff/pending and runs/route_04.rst): the egress_ready path to the
output register's clock gates leaves about 5 ps between setup at SS and hold
at FF, and the output register must be clocked 20 ps late to meet it, which
puts it 37.9 ps after the mean arrival, outside the 30 ps window; the placed
slack before repair (-94.0 ps at a 520-load select); a whole sign-off run,
release 1.0 and its record. The clocks, power and ir checks were last run on
an intermediate clock-tree setting.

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

`build/` holds every result and is not committed. CI takes about 20 minutes and reports the port register window as a listed miss.
