..
   ==========================================================================
   route_01.rst : first routed database, partial sign-off
   ==========================================================================

=====================================
Run route_01: first routed database
=====================================

1. Setup
========

The flow was taken through scan stitching, clock tree, global and detailed
routing in the build area, and the sign-off command was run with
``--only slack,clocks,electrical,routing,placement`` on the routed DEF. The
flow scripts for these stages were still being changed, so this run is a
trial, not a frozen result. Slack rests on the typical-only SRAM models and
is an estimate.

2. Results
==========

The figures from the sign-off report are given in the following table.

==============================  ==============
Figure                          Value
==============================  ==============
placed cells                    64,010
cell area                       11,247 um2
utilization                     56.3%
router violations               0
wire length                     808,539 um (M2 to M7)
setup slack func SS             -36.2 ps
setup slack func TT / FF        +25.8 / +57.3 ps
worst hold slack, final run     +4.7 ps (an earlier run read -13.8 ps)
setup slack shift SS            +6,052 ps
verdict of the partial run      FAIL
==============================  ==============

3. Diagnosis
============

The only failing item is setup at SS from egress_ready to the enable of
the egress output clock gate (9 endpoints, -179.5 ps in total). The gate's
clock edge arrives about 110 ps before the registers' mean, and the gate
needs 40 to 70 ps of enable setup, so the 433 ps input delay leaves no room.
Splitting the gate into copies of at most 64 registers took the path from
-62 to about -30 ps. The fix is in the RTL: a load-enable mux on the output
flops, or a gate enable taken from a register. Placement, routing (0
violations), electrical and clock checks pass; port skew is 18.3 ps.

4. Not done
===========

No
ECO stage was run, and the whole sign-off, the shift simulation,
equivalence and IR drop were not run. Signals used M2 to M7 only, and M8 and
M9 carried no signal wire.
