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

The placed block (336 x 160 um): bank rows north and south of the spine,
line buffers and extent log in the east region, ingest logic in the west
strip.

## Status

The block is **not signed off**. Figures below are from commit `COMMIT`
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, placed, before repair | 667 ps | WNS WNS_PLACE ps | runs/place_02.rst |
| Sustained ingest rate, compressible pages | 1.0 line/cycle | 1.0004 | bench +test=workload |
| Rate after the store has filled | 1.0 line/cycle | 1.0008 | bench +test=recovery |
| SLVT share of cells | at most 32% | SLVT_SHARE | scripts/slvt_share.py |
| Region utilization (west, bank field, east) | below 60% | REGIONS | scripts/region_util.py |
| Cells at synthesis (LANES = 16) | about 80,000 planned | 46,535 | synthesis |
| Mutants caught | 26 of 30, 14 of 20 | pass | sign-off mutants |
| Ring clock, IR drop, hold at FF, routed slack, DRC, LVS | see spec | not yet run | |

Closed: specification and interface, reference model, full RTL at 16 lanes,
testbench (twelve runs, passing), mutants, constraints for func and shift,
floorplan and placement at full size with scan flops.

Open: see `signoff/pending` and the list in section 9 of the specification.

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
