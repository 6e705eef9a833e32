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
* It hung 67 clk flops on clk leaves and put them in chains 9, 10 and 12,
  and 67 ring_clk flops on ring_clk leaves in chain 15. No chain ends on a
  synchroniser's first stage.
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

The ECO's clock-pin slew is open. The new ring_clk flops stand up to 70 um
from their leaf drivers, because every ring_clk leaf is in the south-east
corner and the new logic is placed beside its connections. Sign-off reads
87.6 ps at TT on 38 clock pins (limit 60). Two more attempts were run
through the ECO script on copies and judged by its own timing. A leaf
buffer of their own for flops over 25 um from their driver, fed from the
leaf driver's input, made those flops arrive up to 32 ps after every other
ring_clk flop, about 60 ps after the ring_clk mean at the ring node's port
registers, against the 30 ps window of ``make eco-clock-report``. Drawing
the ring_clk flops eight times harder to their leaves left them 30 ps late
as well. Neither was taken, and both rows stand in signoff/pending.

3. Sign-off
===========

``signoff run signoff/rcmp_eco1.toml -j 8 --record`` ran on the ECO layout
of commit f57f61d (run eco1_01, 56 minutes) and wrote the rows of rcmp-eco1 into
runs/signoff.csv. The verdict lines are the following.

::

    PASS  lock, placement, size, grid, structure, design, equiv, crossings,
          frozen, bench, rtl, coverage, lvs, parasitics, macros, electrical,
          corners, slack, routing, power, gatesim, ir, drc, mutants,
          constrained, exceptions, sdc, goals, faults
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.618 ps (at most 60),
               u_ring.u_clear_mirror.held_data[10]$_DFFE_PP_/CLK; 38 of 19456 pins over
          fail slew/shift/TT: the same
    N/A   rebuilt, antenna, levels, record
    SIGNOFF FAIL rcmp-eco1 (not signed off): 29 passed; failed: clocks

The two clocks items were listed in signoff/pending after this run, so
the same layout reads SIGNOFF OPEN; no second run was made. frozen found
no change to ports, pins, pin order or outline and no start cell moved;
the 130 removed cells are its only placement changes. faults caught all
12 planted faults. No sign-off check read the spare cells as faulty: their
tied clock pins count as constant, so constrained passes with them. Only
the project's own routed equivalence needed them left out (section 2). The release run (``--release``) was not made, since an
item is open.

The project's own checks on the same layout all passed: floorplan targets,
regions, SLVT 9.7% of 65,355 cells, scan flush of every chain (128 spare
flops on no chain), clock report (1,440 port registers within 30 ps, worst
+23.9 ps on clk and +23.0 ps on ring_clk at SS), bank latency (6 and 7
cycles in all 32 banks), and both
equivalence steps (``make eco-equivalence``). The ECO's bench passed 12 of
12 runs in the four-state simulator with the SRAMs started at random, and
9 of 12 with them unknown (runs/four_state_bench.rst section 4.7). CI on
a clean clone of f57f61d passed 23 steps in 35 minutes.

4. Figures before and after
===========================

The main figures of release 1.1 (``make signoff`` on a fresh clone of
da8c4c4) and of the ECO layout (the run above) are compared in the
following table. Slack, power and drop rest on the typical-only SRAM
models and are estimates.

==================================  ==================  ==================
Figure                              Release 1.1         ECO layout
==================================  ==================  ==================
setup slack, SS                     +9.4 ps             +9.3 ps
hold slack, FF                      +6.5 ps             +5.9 ps
port skew, clk, SS                  25.2 ps             25.0 ps
clock-pin slew, TT                  31.2 ps             87.6 ps (open)
power, TT, workload                 207.8 mW            208.1 mW
static drop, VDD and VSS            1.19% and 1.13%     1.35% and 1.24%
standard-cell area                  11,628 um2          11,870 um2
cells added, removed, moved         -                   2,006, 130, 0
nets rerouted                       -                   3,288
wire length                         955,874 um          967,467 um
flops on scan chains                19,324              19,456
==================================  ==================  ==================

Setup and hold stay within 0.7 ps of release 1.1's. The worst setup path
is the same (ingest_data[364] to its line register), and the worst hold
path is the same FIFO register to a scan input. Of the cells added, 896
are spare cells, 712 the patch with its flops, 10 port buffers and the
rest repair buffers and fill.

runs/layout_eco1.png is the ECO layout drawn by ``make eco-picture``
(flow/picture.tcl on the ECO's DEF) and scaled to 800 pixels wide. A run
of that target rebuilt the ECO layout from the same script; its DEF
differs from the signed-off one only in the order of the egress region's
group members.

5. Hand-off
===========

``make eco-handoff`` wrote the views of the ECO layout into
build/eco1/handoff, with a README that says what changed for the top level
(eco/handoff_changes.txt). They were read back as for release 1.1. The
pin order file is equal to release 1.1's apart from its header. The files
are listed in the following table.

====================  ===========  =============================================
File                  Bytes        Contents
====================  ===========  =============================================
rcmp.gds              113,158,122  layout after the GDS merge
rcmp.lef              192,885      abstract of the routed block
rcmp.v                9,127,618    routed netlist without fill, tap and decap
rcmp_physical.v       12,856,122   routed netlist with every cell
rcmp_SS.spef          137,453,824  parasitics, SS
rcmp_FF.spef          137,453,824  parasitics, FF
rcmp_SS.lib           2,963,464    timing model, SS, func
rcmp_FF.lib           3,026,485    timing model, FF, func
rcmp_func_SS.sdc      198,500      func constraints, SS
rcmp_func_FF.sdc      198,428      func constraints, FF
rcmp_shift_SS.sdc     198,154      shift constraints, SS
rcmp_shift_FF.sdc     198,171      shift constraints, FF
pin_order.rst         63,164       pin order along each edge
bank_latency.rst      3,659        cycles and worst slack of each bank
chains.txt            1,007,012    scan chains flop by flop
====================  ===========  =============================================

6. Open and not run
===================

* Clock-pin slew at TT, 87.6 ps on 38 ring_clk pins (section 2).
* Three of 67 new clk flops arrive 2.8 to 3.7 ps after the latest clk flop
  of release 1.1 at SS in the ECO script's own timing (signoff/pending,
  row eco1_clock_arrival). The ring_clk flops, for which no arrival rule
  is set, arrive up to 19.5 ps after the latest ring_clk flop.
* ``make signoff`` on a fresh clone, with both configurations one after
  the other, was not run; release 1.1's half of it was (runs/signoff_time.rst).
* The release run of rcmp-eco1 was not made.
* The planted fault first_transfer_applies passes every bench run and is
  not a [[fault]] entry (interface section 8).
* One mutant survives in the clear mirror: request set instead of cleared
  by ring_rst_n. No test that tells it apart was found; a spurious request
  after a ring reset carries held counts whose write numbers the main
  domain has already taken.
