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
setup slack func SS             -36.1 ps
setup slack func TT / FF        +25.8 / +57.3 ps
hold slack func SS / TT / FF    -10.1 / -10.7 / -13.8 ps
setup slack shift SS            +6,052 ps
verdict of the partial run      FAIL
==============================  ==============

3. Not done
===========

The failing items of the partial run were not yet read and diagnosed, no
ECO stage was run, and the whole sign-off, the shift simulation,
equivalence and IR drop were not run. Signals used M2 to M7 only, and M8 and
M9 carried no signal wire.
