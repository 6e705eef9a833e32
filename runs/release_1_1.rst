..
   ==========================================================================
   release_1_1.rst : release 1.1 of rcmp, signed off
   ==========================================================================

==========================
Release 1.1 of rcmp
==========================

1. What was run
===============

Release 1.1 is made from the layout of commit 7d11ac8. On a fresh clone of
71afa98 (the flow of 7d11ac8 with the pending list emptied) with an empty
``build/``, ``make signoff`` built synthesis, layout, GDS, the hand-off
views and the project's own checks, and ran the whole sign-off with
``--record`` (run route_06). On the same build, with runs/signoff.csv as
that run wrote it (commit 4545b0d), ``signoff run signoff/rcmp.toml
--release -j 8`` ran next (57 minutes).

2. Verdict
==========

The release run's verdict lines are the following.

::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          lvs, bench, rtl, coverage, macros, parasitics, electrical, slack,
          corners, power, routing, ir, gatesim, drc, mutants, constrained,
          clocks, exceptions, sdc, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS rcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, written
by the sign-off of route_06, and found all 20 items equal. The block is
signed off; no item is pending.

3. Main figures
===============

The main figures of the release are given in the following table. Slack,
power and drop rest on the typical-only SRAM models and are estimates.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
die                                  316 x 156.06 um, 49,315 um2
cells at synthesis                   49,556
standard-cell area after routing     11,628 um2
setup slack, SS, func and shift      +9.4 ps
hold slack, FF, func and shift       +6.5 ps
clock-pin slew, TT                   31.2 ps at most (limit 60)
power, TT, workload                  207.8 mW
static drop                          1.19% VDD, 1.13% VSS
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
rcmp.gds               110,631,444   merged layout, SRAM cells empty
rcmp.lef               192,885       abstract
rcmp.v                 8,914,874     netlist without physical-only cells
rcmp_physical.v        12,688,917    netlist with physical-only cells
rcmp_SS.spef           135,120,453   parasitics, slow corner
rcmp_FF.spef           135,120,453   parasitics, fast corner (the same extraction)
rcmp_SS.lib            2,963,045     timing model, func, SS
rcmp_FF.lib            3,025,839     timing model, func, FF
rcmp_func_SS.sdc       193,964       constraints, func, resolved for SS
rcmp_func_FF.sdc       193,897       constraints, func, resolved for FF
rcmp_shift_SS.sdc      193,332       constraints, shift, resolved for SS
rcmp_shift_FF.sdc      193,561       constraints, shift, resolved for FF
pin_order.rst          63,134        pin order of every edge
bank_latency.rst       3,629         per-bank latency and slack
chains.txt             999,534       scan chains
=====================  ============  ==================================================
