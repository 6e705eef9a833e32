..
   ==========================================================================
   release_1_2.rst : release 1.2 of rcmp, ECO 1 on release 1.1
   ==========================================================================

==========================
Release 1.2 of rcmp
==========================

1. What changed
===============

Release 1.2 is an ECO on the routed database of release 1.1, as make
rebuilds it. A ring write to STATUS acknowledges the sticky flags
line_error and discard by the event counts that a STATUS read returns
(interface section 4.6). The RTL, model, bench and constraint changes are
patches in eco/, which make applies to a copy under build/eco1/src, and the
layout change is the script eco/eco1.tcl on release 1.1's database. rtl/,
tb/, model/, tests/cases, sdc/, flow/, design.json and signoff/rcmp.toml
are those of release 1.1, and ``make`` still builds and signs off release
1.1.

The patched RTL was synthesized with the same script.
scripts/eco_diff.py compared it with release 1.1's synthesized netlist
register by register. 4,282 register cones changed only in structure and
were proved equal (by exhaustive simulation, or by z3 where a cone has more
than 18 inputs). 14 endpoints changed in function (the ring node's read
data bits 3 to 14 and the status mirror's flag bits 1 and 2), 134 registers
are new and 2 are gone. The changed cones take 578 new cells. The layout
script did the following, each step scripted:

* It removed 130 cells: the two sticky flag registers and the cells of the
  old cones of the 14 changed endpoints, each listed with its endpoint in
  build/eco1/reports/changes.txt.
* It created the 578 cells and 134 scan flops, took each input from the
  nearest buffered copy of its source, and gave ten ring inputs whose only
  port buffer is an inverter a buffer of their own.
* It hung 67 clk flops on clk leaves and put them in chains 10, 11 and 12,
  and 67 ring_clk flops on ring_clk leaves in chain 15. No chain ends on a
  synchroniser's first stage. Every new flop stands within 10 um of a leaf
  driver of its clock when placed, and the ring_clk flops stay there
  through the placer. Two groups of new clk flops (17 and 13 flops) hang
  on copies of nearby leaf drivers, fed from the same nets (section 2).
* It placed 64 spare-cell groups of 14 cells (122.2 um2, 1.05% of the
  standard-cell area) in the west strip, the spine and the east region
  (specification section 6.4, doc/spare_cells.rst).
* It removed filler around the new cells, placed only the new cells with
  every start cell locked, repaired timing with the start design held,
  routed incrementally and filled again.

2. Failures on the way
======================

The first complete ECO missed setup by 781 ps at SS. The new event counter
took its enable through the clear's window compare, 542 ps of logic at SS
before any wire. The counter now saturates against the acknowledged count
held in its cycle, which takes the compare off the enable (commit
e87e282), and the interface states the one case where that differs.

Sign-off electrical then failed on port_buffers: new cells hung directly on
ring_in_data ports. Repair in release 1.1 had left inverters as the only
port buffers of ten ring inputs, so the script found no buffered copy. The
script now gives such a port a buffer of its own (commit f57f61d).

The project's routed equivalence stopped on the spare flops, which have no
partner in the synthesized netlist. netlist_copy.py now leaves spare cells
out of the routed copy and stops when the prefix names cells that share a
net with logic (seen with the prefix ``_05``).

The first whole sign-off of the ECO layout (commit f57f61d, run eco1_01)
failed clocks on the clock-pin slew: the new ring_clk flops stood up to
70 um from their leaf drivers, because every ring_clk leaf is in the
south-east corner and the new logic was placed beside its connections,
between the ring node and the status counters. Sign-off read 87.6 ps at
TT on 38 clock pins (limit 60). Two attempts on copies, judged by the ECO
script's own timing, gave those flops a leaf buffer of their own fed from
the leaf driver's input, with and without a harder pull toward the
leaves. Both made them arrive about 30 ps after every other ring_clk flop,
so neither was taken. Three of the 67 new clk flops also arrived 2.8 to
3.7 ps after the latest clk flop, on a leaf that the status counters had
filled.

The fix (commit 3a8c85c) moves the flops to the tree instead of the tree to
the flops. Each new flop's aim stays within 10 um of a leaf driver of its
clock, and the logic around it follows. The ring_clk flops keep that aim
through the placer, so the clear mirror's ring side now stands beside
the ring node with the other ring_clk flops, and only its crossing wires
into clk are long; they are bounded to one clk period and met. Holding
the clk flops as well was tried on the way. It put about 60 status flops
in one group 16 um from the nearest flop leaf, whose room the first few
took, and the rest went to leaves up to 66 um away: a clocks-only
sign-off run of that trial read 65.4 ps on 3 clk pins at TT. The clk
flops are therefore left to the placer. A clk flop that arrives after the
latest clk flop, or stands over 30 um from its leaf driver, first tries a
leaf within 20 um that arrives earlier. Failing that, its group takes a
copy of a nearby leaf driver that arrives at least 10 ps before the
latest clk flop, fed from that driver's input. Two copies were made. In
the script's own timing every new clk flop now lies inside the clk
spread, and the ring_clk flops lie within 1.3 ps of theirs, where no
rule is set. The whole sign-off of this layout passed clocks (section 3),
and both rows left signoff/pending.

3. Sign-off
===========

``signoff run signoff/rcmp_eco1.toml -j 8 --record`` ran first on the ECO
layout of commit f57f61d (run eco1_01, 56 minutes). It passed 29 checks
and failed clocks on the clock-pin slew, as section 2 tells:

::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.618 ps (at most 60),
               u_ring.u_clear_mirror.held_data[10]$_DFFE_PP_/CLK; 38 of 19456 pins over
          fail slew/shift/TT: the same

The same command on the layout of commit 3a8c85c (run eco1_02, 51
minutes) passed every item of the design. Its only failures were the two
pending rows of run eco1_01, under which nothing failed any more, and
which sign-off wants removed:

::

    PASS  lock, placement, size, structure, grid, equiv, crossings, design,
          frozen, parasitics, electrical, corners, slack, lvs, coverage, rtl,
          bench, routing, macros, power, gatesim, ir, drc, mutants,
          exceptions, constrained, sdc, goals, faults
    FAIL  clocks       16 of 18 items passed
          pass slew/func/TT: 31.827 ps (at most 60),
               u_ring.u_clear_mirror.receive_data[5]$_DFFE_PP_/CLK; 0 of 19456 pins over
          pass port_skew/func/SS/ring_clk: 0.0043297 ns (at most 0.25)
          fail pending/slew/func/TT: nothing fails under the pending row
               rcmp-eco1:clocks:slew/func/TT: remove the row
          fail pending/slew/shift/TT: the same for shift
    N/A   rebuilt, antenna, levels, record
    SIGNOFF FAIL rcmp-eco1 (not signed off): 29 passed; failed: clocks

The rows were removed and the figures that this run wrote into
runs/signoff.csv were committed (commit b98fba1). frozen found no change
to ports, pins, pin order or outline and no start cell moved; the 130
removed cells are its only placement changes. faults caught all 12
planted faults. No sign-off check read the spare cells as faulty: their
tied clock pins count as constant, so constrained passes with them. Only
the project's own routed equivalence needed them left out (section 2).

``make signoff`` then ran on a fresh clone of commit 3a8c85c with an
empty ``build/`` (a link to an empty folder). The clone first built every
result with the targets that ``make signoff`` names (``make all checks
routed-checks scan-flush clock-report bank-latency equivalence
eco-routed-checks eco-scan-flush eco-clock-report eco-bank-latency
eco-equivalence``, 12.5 minutes), and the clone pulled commit b98fba1
(the pending list, the record and the hand-off README) before ``make
signoff`` started. Its layouts equal those of the build above: release 1.1's DEF, the ECO's DEF
and the ECO's netlist are equal line for line once sorted. rcmp gave
SIGNOFF PASS with 28 checks passed, every recorded figure unchanged.
rcmp-eco1 passed 29 checks, clocks and faults among them, with every
recorded figure unchanged, and failed frozen:

::

    ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/eco1/start/rcmp.def
    SIGNOFF FAIL rcmp-eco1 (not signed off): 29 passed; failed: frozen

No target of ``make all`` or ``make signoff`` built the start DEF; the
earlier runs had read one made with ``make eco-start-def``. ``make all``
now builds it (commit b467404). The same clone pulled that commit, ``make
eco-start-def`` wrote the DEF (equal to the one run eco1_02 read), and
``signoff run signoff/rcmp_eco1.toml --release -j 8`` ran on that build, with
runs/signoff.csv as committed, and gave the following verdict lines.

::

    PASS  lock, placement, size, structure, grid, design, frozen, equiv,
          crossings, parasitics, electrical, slack, corners, lvs, rtl,
          bench, coverage, routing, macros, power, ir, gatesim, drc,
          mutants, clocks, constrained, exceptions, sdc, goals, faults,
          record
    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 130 changes
    PASS  record       20 of 20 items passed
    N/A   rebuilt, antenna, levels
    SIGNOFF PASS rcmp-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release run took 58 minutes. Every figure equals run eco1_02's
(setup +9.284 ps, hold +6.267 ps, 208.01 mW), and the record check found
all 20 within their bounds of runs/signoff.csv. Release 1.2 is therefore
signed off on the layout of commit 3a8c85c, as built by make from the
committed files. Release 1.1 passed in the same fresh clone's ``make
signoff`` (above).

The project's own checks on the layout of 3a8c85c all passed: floorplan
targets, regions, SLVT 9.8% of 65,285 cells, scan flush of every chain
(128 spare flops on no chain), clock report (1,440 port registers within
30 ps, worst +24.0 ps on clk and +4.2 ps on ring_clk at SS), bank latency
(6 and 7 cycles in all 32 banks), and both equivalence steps (``make
eco-equivalence``). The ECO's bench passed 12 of 12 runs in the
four-state simulator with the SRAMs started at random, and 9 of 12 with
them unknown (runs/four_state_bench.rst section 4.7); the layout change
does not touch these runs.

4. Figures before and after
===========================

The main figures of release 1.1 (``make signoff`` on a fresh clone of
da8c4c4) and of the ECO layout (run eco1_02 on the layout of 3a8c85c,
section 3) are compared in the following table. Slack, power and drop rest on the typical-only SRAM
models and are estimates.

==================================  ==================  ==================
Figure                              Release 1.1         ECO layout
==================================  ==================  ==================
setup slack, SS                     +9.4 ps             +9.3 ps
hold slack, FF                      +6.5 ps             +6.3 ps
port skew, clk, SS                  25.2 ps             25.0 ps
port skew, ring_clk, SS             -                   4.3 ps
clock-pin slew, TT                  31.2 ps             31.8 ps
power, TT, workload                 207.8 mW            208.0 mW
static drop, VDD and VSS            1.19% and 1.13%     1.35% and 1.24%
standard-cell area                  11,628 um2          11,864 um2
cells added, removed, moved         -                   1,936, 130, 0
nets rerouted                       -                   2,543
wire length                         955,874 um          966,764 um
flops on scan chains                19,324              19,456
==================================  ==================  ==================

Setup and hold stay within 0.3 ps of release 1.1's. The worst setup path
is the same (ingest_data[364] to its line register). The worst hold path
is again a repacker FIFO register to the scan input of its neighbour
(g_fifo[5].data[266] to g_fifo[4].data[265], against read_select[33] to
g_fifo[10].data[34] in release 1.1). Of the cells added, 896 are spare
cells, 712 the patch with its flops, 10 port buffers, 2 leaf driver
copies and the rest repair buffers and fill.

runs/layout_eco1.png is the ECO layout of 3a8c85c drawn by ``make
eco-picture`` (flow/picture.tcl on the ECO's DEF) and scaled to 800 pixels
wide. The fresh clone of section 3 built the same layout: its DEF, release
1.1's and the netlist of the ECO are equal line for line, once sorted, to
those of the build that run eco1_02 read.

5. Hand-off
===========

``make eco-handoff`` wrote the views of the ECO layout of 3a8c85c into
build/eco1/handoff (sizes from the fresh clone's build of section 3), with
a README that says what changed for the top level
(eco/handoff_changes.txt). They were read back as for release 1.1. The
pin order file is equal to release 1.1's. The files
are listed in the following table.

====================  ===========  =============================================
File                  Bytes        Contents
====================  ===========  =============================================
rcmp.gds              112,829,004  layout after the GDS merge
rcmp.lef              192,885      abstract of the routed block
rcmp.v                9,122,261    routed netlist without fill, tap and decap
rcmp_physical.v       12,853,256   routed netlist with every cell
rcmp_SS.spef          137,207,236  parasitics, SS
rcmp_FF.spef          137,207,236  parasitics, FF
rcmp_SS.lib           2,964,026    timing model, SS, func
rcmp_FF.lib           3,026,580    timing model, FF, func
rcmp_func_SS.sdc      198,688      func constraints, SS
rcmp_func_FF.sdc      198,320      func constraints, FF
rcmp_shift_SS.sdc     198,275      shift constraints, SS
rcmp_shift_FF.sdc     197,918      shift constraints, FF
pin_order.rst         63,134       pin order along each edge
bank_latency.rst      3,629        cycles and worst slack of each bank
chains.txt            1,007,020    scan chains flop by flop
====================  ===========  =============================================

6. Open and not run
===================

* ``make signoff`` was not run again in one piece after the start DEF
  joined ``make all``: its rcmp half passed and its rcmp-eco1 half failed
  only frozen on the missing file, and the release run of rcmp-eco1 then
  passed on the same build with the file made by make (section 3).

* The new ring_clk flops arrive up to 1.3 ps after the latest ring_clk
  flop of the start design in the ECO script's own timing; no arrival rule
  is set for them, and the ring_clk port registers lie within 4.3 ps of
  their mean at sign-off (limit 250 ps, own limit 30 ps).
* The planted fault first_transfer_applies passes every bench run and is
  not a [[fault]] entry (interface section 8).
* One mutant survives in the clear mirror: request set instead of cleared
  by ring_rst_n. No test that tells it apart was found. Read from the RTL:
  during a ring reset the mutant offers the held data again, whose write
  numbers the main domain has taken already, so nothing is applied; when
  rst_n falls and rises inside a ring reset, the main domain arms on those
  old numbers instead of the ring node's reset values, and the first
  transfer after the ring reset ends sets them to the reset values with
  no valid count, as the design does. What differs is only when the
  transfers after the ring reset start, by about a ring_clk period, which
  no check of the bench or the interface measures to the cycle.
