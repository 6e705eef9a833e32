..
   ==========================================================================
   route_06.rst : head-entry leaf buffers in their region, egress enable trim
   ==========================================================================

=====================================================================
Run route_06: clock-pin slew at the head entries, egress enable trim
=====================================================================

1. Cause
========

The whole sign-off of the layout of commit 951abbf (route_05) failed
one item, the clock-pin slew at TT:

::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.447 ps (at most 60),
               u_repacker.g_head[1].data[101]$_DFF_P_/CLK; 186 of 19324 pins over

The two head entries of the egress FIFO (1,040 registers) stand in the
egress output region at the east edge, behind two clock gates. The tree
builder gave each gate 12 or 13 leaf buffers (BUFx12f, 37 to 48
registers each). Read from the clock-tree database of that layout, 25 of
these buffers stood outside the region: 13 at its north end (x = 295 to
299 um, y = 126 to 128 um), 6 at its south end and 6 just west of it, up
to 80.6 um from the far register of their leaf net. The region's placement group keeps every cell
that is not a member out of it, and the tree builder's buffers are not
members, so the legalizer put them on the nearest free sites outside.
The region held 642 um2 of cells in 1,781 um2, about 36%, so space was
not the cause.

2. Fix
======

flow/cts.tcl (commit 372b288), after the egress gate taps: each buffer
behind a clock gate whose registers all share one placement group joins
that group at its registers' centre. Every other placed cell is locked
while the legalizer places the buffers, and placed again afterwards, so
nothing else moves: the legalizer moved the 25 buffers by at most 0.6 um
from their targets. Buffers on ungated paths stay where they are, since
the egress gates are tapped from those paths.

The route_05 attempts moved the same buffers without locking the other
cells, and the legalizer then shifted the egress gates and output
registers around them. A first trial of this fix moved the buffers before
the taps were chosen, ungated ones included; the flow's routed timing then
read -14.6 ps of hold at FF on egress_ready (with its 15 ps guard band,
against -7.4 ps on route_05's layout), so the move now follows the taps
and leaves ungated buffers alone. That trial was not run through
sign-off.

Result on the layout of 372b288, from ``signoff run signoff/rcmp.toml
--only clocks,slack``:

::

    PASS  slack        36 of 36 items passed, 301 s
    FAIL  clocks       16 of 18 items passed, 3074 s
            fail pending/slew/func/TT: nothing fails under the pending row rcmp:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row rcmp:clocks:slew/shift/TT: remove the row
    figures: period_ns=0.667 setup_slack_ns=0.009394 hold_slack_ns=0.000306

The slew items themselves read ``31.179 ps (at most 60),
u_repacker.g_head[0].data[35]$_DFF_P_/CLK; 0 of 19324 pins over``, and
the port skew at SS 25.2 ps (at most 33.35). The pending rows were
removed (commit 71afa98).

3. Egress enable hold
=====================

On the same layout, hold at FF on egress_ready to the egress gate enables
fell to +0.3 ps (u_icg_copy17), from +2.6 ps on route_05, while the same
gates had 38 to 47 ps of setup at SS. Two causes, read from sign-off's
reports and the flow's logs:

- Sign-off picks its own reference register for the port budgets, the one
  nearest the mean clock arrival. It was u_store.u_ingest.line_data[491]
  on route_05 and is u_repacker.g_fifo[10].data[345] now, since the head
  entries' clocks changed. All port budgets moved with it: the worst setup
  of the block is now +9.4 ps at ingest_data[364] to its line register
  (+18.9 ps on route_05, at egress_ready).
- The gates nearest the port buffer (u_icg_copy16 to copy19 and copy21)
  were tapped directly on one leaf net, with their registers 9 to 15 ps
  after the mean. No candidate tap put them earlier within the limits,
  and the tap estimate had them at 1 to 5 ps of hold before the bias.

The trim (tools/eco.tcl, commit 7d11ac8) works at the ECO stage on the
routed design. Each egress gate whose enable hold at FF, with the flow's
15 ps guard band, is below 0 gets a buffer of its own in front of its
enable: the one of BUFx2 in SLVT, RVT and LVT that best balances hold
against setup above 10 ps at SS, its delay taken from the difference it
makes with estimated wires and added to the extracted slack. All other
cells are locked while the buffers are placed, and their wires are routed
in the same stage. 14 gates took one. The predictions held within 1 ps
in the flow's own timing after routing (u_icg_copy17: predicted 17.5 ps
setup, 1.9 ps hold; routed 17.1 and 1.7 ps).

A first version of the trim reported its result from an extraction inside
the same session; those figures were 20 ps off those of the flow's timing
step and of sign-off, and the report was removed. The enable net keeps
its route (257.4 um before, 256.5 um after).

4. Before and after
===================

Sign-off figures, in ps. Slack is the worst of func and shift.

==============================================  ==========  ===========  ===========
Figure                                          route_05    372b288      7d11ac8
                                                (951abbf)   (slew fix)   (trim)
==============================================  ==========  ===========  ===========
Clock-pin slew, TT (limit 60)                   87.4        31.2         31.2
Setup, SS                                       +18.9       +9.4         +9.4
Hold, FF                                        +2.6        +0.3         +6.5
egress_ready enable setup, SS (worst gate)      +18.9       +18.8        +14.2
egress_ready enable hold, FF (worst gate)       +2.6        +0.3         +12.1
==============================================  ==========  ===========  ===========

The 372b288 column is from the run with ``--only clocks,slack``, the
7d11ac8 column from ``--only slack`` and from the whole run of section 5,
which read the same figures. On
7d11ac8 the worst hold of the block is no longer at the egress gates but
at u_repacker.read_select[33] to u_repacker.g_fifo[10].data[34] (+6.5 ps
at FF), and the worst setup stays at ingest_data[364] (+9.4 ps at SS).

5. Whole sign-off
=================

``make signoff`` ran on a fresh clone of commit 71afa98 (the flow of
7d11ac8 with the pending list emptied) with an empty ``build/``: synthesis,
layout, GDS, hand-off views, the project's own checks, then
``signoff run signoff/rcmp.toml -j 8 --record`` (53 minutes for the
sign-off run). The layout is the one of the runs above: the routed
database of the clone had the same hash as the one the slack run read.

::

    PASS  lock, placement, size, structure, grid, design, equiv, crossings,
          bench, coverage, lvs, parasitics, electrical, slack, corners, rtl,
          macros, power, routing, ir, gatesim, drc, mutants, clocks,
          constrained, exceptions, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    figures: ... synth_cells=49556 die_area_um2=49315 core_area_um2=47287
             cell_area_um2=11628 power_mw=207.76 period_ns=0.667
             setup_slack_ns=0.009394 hold_slack_ns=0.006523 ...
    SIGNOFF PASS rcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the run:

- slack: setup +9.4 ps at SS, ingest_data[364] to its line register; hold
  +6.5 ps at FF, u_repacker.read_select[33] to the scan input of
  u_repacker.g_fifo[10].data[34]; output setup +50.7 ps, output hold
  +45.6 ps.
- clocks: slew 31.2 ps at TT (at most 60), 0 of 19,324 pins over; port
  skew 25.2 ps at SS and 22.6 ps at FF (at most 33.35).
- power 207.8 mW at TT on the workload; static drop 8.32 mV (1.19%) on VDD
  and 7.93 mV (1.13%) on VSS, both at SRAM clock taps in the bank field.
  At the macros, from the run's voltage files: VDD 3.9 mV (256x32),
  5.0 mV (64x256), 3.2 mV (64x28); VSS 3.5, 4.9 and 5.7 mV.
- Die 316 x 156.06 um (49,315 um2, at most 49,500).

The project's own checks in the same ``make signoff`` passed: floorplan
targets, region utilization, SLVT share (9.5% of 63,415 routed cells),
scan flush (16 chains, 19,324 flops), clock report (1,408 port registers
within 30 ps of their clock's mean; worst +24.2 ps at SS at the ingest
ready register, +20.2 ps at FF at egress_data[125]; clk insertion 344 ps
with 43.9 ps skew at SS, 205 ps with 34.7 ps at FF), bank latency (6 write
and 7 read cycles in all 32 banks, setup +74.5 to +196.1 ps at SS, hold at
least +18.8 ps at FF) and both equivalence steps. runs/signoff.csv holds
the recorded figures. The slack, power and drop figures rest on the
typical-only SRAM models and are estimates.

CI (.ci/run with CI=true and an empty HOME) on a clean clone of 71afa98:
17 passed, 0 failed, 17 minutes.

6. Not checked
==============

- The trim's buffers are judged only by the flow's timing and sign-off's
  slack on this layout. The trim is scripted and runs on each build, but
  the balance it finds depends on the gates' routed slack, so another
  layout may take other cells or none.
- The leaf-buffer move is judged on this layout only: a region that is
  fuller than about a third may leave the legalizer no site near a
  buffer's registers, and the move then places it at the nearest free
  site inside the region.
