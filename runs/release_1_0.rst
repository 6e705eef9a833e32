..
   ==========================================================================
   release_1_0.rst : release 1.0 of rcmp with its open item
   ==========================================================================

==========================
Release 1.0 of rcmp
==========================

1. What was run
===============

Release 1.0 is made from the layout of commit 951abbf. On a fresh clone of
951abbf with an empty ``build/``, ``make signoff`` built synthesis, layout,
GDS, the hand-off views and the project's own checks, and ran the whole
sign-off with ``--record`` (run route_05). The clone was then brought to
commit 80cef2f, which changes only records, the pending list and the
generated tables, so make rebuilds nothing, and
``signoff run signoff/rcmp.toml --release -j 8`` ran on the same build
(52 minutes).

2. Verdict
==========

The block is not signed off. The release run's verdict lines are the
following. The release bars fail the one open item, the clock-pin slew at
the egress FIFO's head entries, which stands in signoff/pending.

::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          lvs, electrical, parasitics, slack, corners, rtl, bench, coverage,
          macros, routing, power, gatesim, ir, drc, mutants, constrained,
          exceptions, sdc, goals, record
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.447 ps (at most 60),
               u_repacker.g_head[1].data[101]$_DFF_P_/CLK; 186 of 19324 pins over [open: ...]
          fail slew/shift/TT: the same [open: ...]
    N/A   levels, faults, frozen, antenna, rebuilt
    SIGNOFF FAIL rcmp (not signed off): 28 passed; failed: clocks

The record check compared the run's figures with runs/signoff.csv, written
by the sign-off of route_05, and found them equal.

3. Main figures
===============

The main figures of the release are given in the following table. Slack,
power and drop rest on the typical-only SRAM models and are estimates.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
die                                  316 x 156.06 um, 49,315 um2
cells at synthesis                   49,556
standard-cell area after routing     11,610 um2
setup slack, SS, func and shift      +18.9 ps
hold slack, FF, func and shift       +2.6 ps
clock-pin slew, TT                   87.4 ps at the head entries (limit 60)
power, TT, workload                  207.5 mW
static drop                          1.34% VDD, 1.23% VSS
sustained ingest rate                1.0004 lines a cycle
bank latency                         6 write and 7 read cycles, all 32 banks
===================================  ==========================================

4. Hand-off files
=================

``make handoff`` wrote the following files to ``build/rcmp/handoff/`` of
the clone, from the final routed database. Sizes are in bytes.

=====================  ============  ==================================================
File                   Size          Contents
=====================  ============  ==================================================
README.txt             3,696         what each view holds and its limits
rcmp.gds               109,682,330   merged layout, SRAM cells empty
rcmp.lef               192,885       abstract
rcmp.v                 8,857,690     netlist without physical-only cells
rcmp_physical.v        12,596,620    netlist with physical-only cells
rcmp_SS.spef           132,979,357   parasitics, slow corner
rcmp_FF.spef           132,979,357   parasitics, fast corner (the same extraction)
rcmp_SS.lib            3,139,915     timing model, func, SS
rcmp_FF.lib            3,048,824     timing model, func, FF
rcmp_func_SS.sdc       193,958       constraints, func, resolved for SS
rcmp_func_FF.sdc       194,114       constraints, func, resolved for FF
rcmp_shift_SS.sdc      193,493       constraints, shift, resolved for SS
rcmp_shift_FF.sdc      193,628       constraints, shift, resolved for FF
pin_order.rst          63,134        pin order of every edge
bank_latency.rst       3,629         per-bank latency and slack
chains.txt             999,534       scan chains
=====================  ============  ==================================================
