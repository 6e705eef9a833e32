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

Routed layout at commit cac69f4 (336 x 160 um): bank rows north and south
of the spine, line buffers and extent log in the east region, ingest logic
in the west strip.

## Status

The block is **not signed off**. The whole sign-off run on the layout of
commit cac69f4 (runs/route_03.rst) passes every check but the static IR
drop, which misses the 2% limit at the two extent-log macros. The figures
below come from that run unless a row names another. Slack and power figures
rest on the typical-only SRAM models and are estimates. The RTL and the
outline are frozen at commit ce74c83.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, OCV, 20 ps uncertainty, func and shift | setup slack at least 0 | +23.6 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack at least 0 | +7.4 ps | sign-off slack |
| Ring clock 200 MHz, asynchronous, crossings bounded | met | met | sign-off slack, crossings |
| Port budgets: ingest 300 ps, egress 433 ps, descriptor 270 ps, ring 2.5 ns | met | met | sign-off sdc, slack |
| Registers on port paths near the mean clock arrival | within 30 ps | -29.0 ps worst at SS | make clock-report, sign-off clocks |
| Static IR drop per rail | at most 2% | VDD 4.9%, VSS 2.4% at the extent-log macros; elsewhere 1.8% and 1.1% | sign-off ir |
| Write latency, every bank | at most 6 cycles | 6 cycles in all 32 banks | make bank-latency |
| Read latency, every bank | at most 7 cycles | 7 cycles in all 32 banks | make bank-latency |
| Worst setup slack of a bank's paths | at least 0 | +91.4 ps (half 1, bank 9) | make bank-latency |
| SLVT share of standard cells | at most 32% | 7.0% | make routed-checks |
| Sustained ingest rate, compressible pages | 1.0 line/cycle | 1.0004 | sign-off bench (workload) |
| Rate after the store has filled | 1.0 line/cycle | 1.0008 | sign-off bench (recovery) |
| Scan: full scan, 16 chains, shift at 100 MHz | every chain flushes | 19,320 flops, no wrong or unknown bit | make scan-flush |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing |
| Testbench, 12 runs at 16 lanes, 9 at 8 lanes | pass | pass | sign-off bench, make sim-lanes8 |
| The same runs in the four-state simulator, SRAM contents random at start | pass | 12 of 12 and 9 of 9 (runs/four_state_bench.rst) | make bench-four-state, bench-four-state-lanes8 |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Netlist against RTL | equal | routed netlist proved equal to the synthesized one, with all 19,435 registers and clock gates paired by name, and the synthesized netlist to the RTL | make equivalence, sign-off equiv, rtl |
| Outline | about 2:1 from 58% | 336 x 160 um (53,760 um2), 55.1% at placement | spec section 6.1 |
| Cells | about 80,000 planned | 49,435 at synthesis, 64,580 routed | synthesis, sign-off size |

Closed: specification, interface and design review; reference model and
cases; RTL at 16 lanes (8 lanes verified on nine runs); testbench, coverage
and mutants; constraints for func and shift; floorplan, power grid, scan,
clock tree, routing and GDS at full size; setup, hold, electrical, clock,
crossing, DRC and LVS checks at SS, TT and FF in both modes; the scan flush
of the routed netlist; its equivalence to the RTL, proved through the
synthesized netlist; the per-bank latency table; the hand-off views.

Open (signoff/pending): the static IR drop at the extent-log macros, which
sign-off powers at 4.96 mW each (their Liberty's power plus the 0.8 mW the
requirements assume); the placed slack before repair. A layout with
the extent-log macros between the bump columns met the IR limit (1.06% and
1.31%), but its clock tree put the ingest port registers 33 ps before the
mean arrival, so it was not kept (runs/route_03.rst).

The block is flat, so no flat-timing merge across levels of hierarchy is
needed. The SDC sets no clock-path slew limit (set_max_transition
-clock_path), so no own clock-slew script is needed; sign-off's clocks check
holds clock pins to 60 ps at TT.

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
    make signoff              # the whole sign-off run (about 50 minutes)
    make bench-four-state     # the bench's runs in the four-state simulator (bench-four-state-lanes8 at 8 lanes)

`build/` holds every result and is not committed. CI takes about 15 minutes.
