..
   ==========================================================================
   route_05.rst : egress gate taps balanced on their enable slack
   ==========================================================================

=====================================================
Run route_05: egress_ready window and port registers
=====================================================

1. Cause
========

On the layout of route_04, setup at SS and hold at FF on the enables of the
egress output register's 44 clock gate copies left about 5 ps between them,
and the output register ran 37.9 ps after the mean clock arrival at SS.
Reading the routed database gave three causes.

- The copies were created at the clock tree stage outside the placement
  group of the egress output region, so the legalizer moved them out of the
  region: 16 of them to its southern end and 11 west of it, up to 53 um
  from their registers. Their enable wires and their gated clock nets
  were long, and the gates stood in two clusters 100 um apart.
- Each copy was tapped to put its registers 20 ps after the mean, whatever
  its enable needed. Setup and hold at the enables differ from gate to gate
  with the distance from the port buffer, so the registers came out between
  +7 and +38 ps, and the enable slacks between -0.7 and +54 ps (setup)
  and between -11.7 and +29 ps (hold), both with the flow's constraints.
- The port buffer of egress_ready stood at the northern cluster, 100 um from
  the southern one.

2. Fix
======

flow/cts.tcl now adds each copy and its clock buffer to the gate's
placement group, moves the port buffer to the middle of its gates, reads
the constraints for the built tree before tapping, and taps each copy for
the best balance of setup (SS) and hold (FF) at its enable. The candidates
are the four lowest tree nets on the clock paths of the three nearest port
registers, each within 35 um, directly or through one buffer of five sizes.
The copy's registers must stay within -20 and +20 ps of the mean before
routing. The issue gate of the store, whose enable comes from registers,
puts its registers 10 ps after the mean instead of 20.

3. Trials
=========

Each trial ran from the placed database of route_04 to the routed one,
with the flow at 8 threads. The figures in the following table are the
routed design's, from the flow's own timing after the repair stage, whose
hold counts a 15 ps guard band on the input, and from sign-off's slack
check, run alone, where it was run.

=====  ==============================================  ===========  ===========  =============================
Trial  Change                                          Setup (SS)   Hold (FF)    Result
=====  ==============================================  ===========  ===========  =============================
A      group, centred port buffer, balance, +20 ps     +4.0 flow    -20.5 flow   registers near the port buffer
       bound only                                                                up to 39 ps early at placement
B      A with a -20 ps bound and the 35 um reach       +10.3 flow,  -7.7 flow,   hold of the gates near the
                                                       +16.1 sign-  +0.9 sign-   port buffer binds
                                                       off          off
C      B with the enable net opened to hold repair     +10.3 flow   -7.7 flow    repair found no buffer that
       in the routed repair                                                      kept setup; rounds undone
D      B with three neighbours' taps and a hold        +15.3 flow,  -6.8 flow,   clock report passes, worst
       bias of 12 ps                                   +21.0 sign-  +3.7 sign-   +26.0 ps (SS)
                                                       off          off
E      D with an enable delay buffer for gates whose   -18.7 flow   -9.9 flow    rejected: a delay buffer
       setup has room                                                            costs 1.6 to 2.2 times more
                                                                                 setup than it gives hold
F      D with the issue gate's registers at +10 ps     +13.2 flow,  -7.4 flow,   committed
                                                       +21.0 sign-  +3.7 sign-
                                                       off          off
=====  ==============================================  ===========  ===========  =============================

The estimate before routing and the routed result differ by up to 20 ps
at these enables, in both directions, mostly through the enable wire to
the gates far from the port buffer. The hold bias of 12 ps takes up the
mean of that difference, not its spread.

4. Before and after
===================

The following table compares route_04 with trial F.

=====================================  ==============================  ==============================
Figure                                 route_04                        route_05 (trial F)
=====================================  ==============================  ==============================
setup, SS (sign-off)                   +4.7 ps                         +18.9 ps (egress_ready to a
                                                                       gate enable, whole run)
hold, FF (sign-off)                    +0.03 ps (egress_ready)         +2.6 ps (egress_ready, whole
                                                                       run)
worst port register against the clk    +37.9 ps SS, +19.2 ps FF        +26.2 ps SS (ingest ready
mean (make clock-report)               (egress output register)        register), +19.4 ps FF
=====================================  ==============================  ==============================

The ingest ready register sits 26 ps after the mean because its leaf hangs
ten levels down the tree. Its input path from ingest_tag has 26.4 ps of
setup at SS, which an earlier clock would take away, so it was left there.

5. Whole sign-off
=================

``make signoff`` on a fresh clone of commit 951abbf (flow at 8 threads,
sign-off at 8 cores, about 60 minutes) passed every check but ``clocks``.
Its verdict lines are the following.

::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          coverage, lvs, parasitics, electrical, slack, corners, bench, rtl,
          power, macros, routing, ir, gatesim, drc, mutants, constrained,
          exceptions, sdc, goals
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 87.447 ps (at most 60),
               u_repacker.g_head[1].data[101]$_DFF_P_/CLK; 186 of 19324 pins over
          fail slew/shift/TT: the same
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF FAIL rcmp (not signed off): 27 passed; failed: clocks

Its figures are setup +18.9 ps and hold +2.6 ps, both at egress_ready to
an output gate enable (the slack check alone on the same layout read +21.0
and +3.7 ps), power 207.5 mW, static drop 1.34% (VDD) and 1.23% (VSS),
recorded in runs/signoff.csv. The project's own
checks in the same run passed: floorplan targets, region utilization, SLVT
share (9.2% of the routed cells), scan flush of 16 chains and 19,324 flops,
clock report (worst port register +26.2 ps at SS), bank latency (6 and 7
cycles in all 32 banks) and both equivalence steps.

The clock slew miss is at the head entries of the egress FIFO. The tree
builder's leaf buffers of the two head-entry gates join no placement group,
so the legalizer leaves them at the north end of the egress output region,
up to 65 um from their registers. Three attempts moved such buffers into
the region, each judged on the routed design with the flow's own timing.

=====================================================  ===========  ===========  ============================
Attempt                                                Setup (SS)   Hold (FF)    Result
=====================================================  ===========  ===========  ============================
all 39 buffers whose loads share a group, at the       +2.1 flow    -21.0 flow   egress_ready hold of the
tree stage                                                                       gates near the port buffer
only buffers whose loads span more than 45 um, with    +5.9 flow    -18.4 flow   one buffer moved; the taps
a fallback of the gate taps to farther nets                                      moved
the 17 buffers that stand more than 15 um from their   +8.8 flow    -17.3 flow   egress output registers
loads, after the gate taps                                                       displaced, output hold
=====================================================  ===========  ===========  ============================

Every attempt moves cells in the egress output region, which shifts the
clocks that the gate taps were chosen against, and the taps are judged
before routing with up to 20 ps of error. The committed flow is that of
951abbf, and the miss stands in signoff/pending.

6. Placed slack before repair
=============================

The placed design reads -94.0 ps at SS before any repair, from take_slot to
egress_data[208]. The output register's select drives 520 multiplexers,
and placement buffers that net with a chain of x2 and x3 buffers of 120 to
140 ps each. The head entries now stand in the output register's region,
which removed the -161.4 ps wire from the head entries to the output
register. The repair after the clock tree rebuilds the select's buffer
tree, and the routed design meets setup at every corner. No target of the
specification applies to the slack before repair, so the placed_wns row
left the pending list with this reason.
