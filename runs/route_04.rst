..
   ==========================================================================
   route_04.rst : routed outline of 49,315 um2 with gated SRAM clocks
   ==========================================================================

=====================================================
Run route_04: the 316 x 156.06 um outline, routed
=====================================================

1. Cause
========

The outline of place_03 (316 x 156.06 um) was routed with the RTL whose
SRAM macros are clocked through their own gates, enabled only in the
cycles that access them. Before, the two extent-log macros took their full
clock power in every cycle and read 34.2 mV of static drop (4.9%).

2. Results
==========

Two clock-tree settings were signed off in part (slack, electrical,
clocks, power and ir, or slack alone), with the flow at 8 threads. They
differ only in where the egress output register is clocked. The results are
given in the following table.

=====================================  ==========================  ==========================
Figure                                 target +12 ps, 16 a gate    target +20 ps, 12 a gate
=====================================  ==========================  ==========================
setup, SS (sign-off)                   -4.2 ps (egress_ready to    +4.7 ps
                                       an output gate enable)
hold, FF (sign-off)                    +2.8 ps                     +0.03 ps
electrical                             pass                        pass (CI run on a clean
                                                                   clone)
power                                  207.5 mW (263.6 before)     not run
static drop                            pass on both rails          not run
clock pin slew, TT                     64.3 ps at the head         not run
                                       entries (limit 60)
port registers against the clk mean    +24.5 ps (SS), +15.7 (FF)   +37.9 ps (SS), +19.2 (FF)
(make clock-report)                    at the egress register      at the egress register
=====================================  ==========================  ==========================

The static drop now passes, so both IR rows left the pending list. With
the port branches of flow/cts.tcl the worst port register is the egress
output register in both settings; the ingest registers, at -33.5 ps on the
earlier layout, are no longer the worst.

3. Open
=======

egress_ready has a 433 ps input budget and drives the enables of the output
register's clock gates. Its setup at SS and its hold at FF leave a window
of about 5 ps between them, because the gates' clock path shares only the
root with sign-off's reference register, so the 5% early and late derates
take about 30 ps at SS and 19 ps at FF. The setup needs the gates' clock
late and the port window needs the registers behind them near the mean.
With the registers at +20 ps, timing meets but the egress registers sit
37.9 ps after the mean at SS, outside the 30 ps window. The commit keeps
that setting, and the CI lists the clock window as a miss.

4. Not checked
==============

No whole sign-off run was made on this layout, so drc, lvs, routing,
antenna, gatesim, crossings and the record figures are not measured on it,
and clocks, power and ir were measured only on the first setting. The
scan flush, bank latency, two-step equivalence, hand-off views and the
floorplan and region checks passed on the second setting.
