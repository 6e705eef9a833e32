..
   ==========================================================================
   speed_02.rst : the grade's first three layouts at 625 ps
   ==========================================================================

==========================================================
Run speed_02: the grade's layouts, three trials at the ports
==========================================================

1. Layout
=========

The grade was laid out from its own synthesis at 625 ps (``make
speed-final``), in release 1.3's outline, macro places, pins and grid,
with the releases' flow settings and the 64 spare-cell groups of release
1.2 placed after the tree (speed/cts_post.tcl: 64 groups of 14 cells,
1.06% of the standard-cell area, no row site farther than 38.1 um from a
group). Synthesis gave 50,007 cells against release 1.3's 49,993. Every
trial below starts from the same placed database.

The figures come from ``make speed-classes`` (the grade's own constraints,
extracted SPEF, SS for setup and FF for hold), ``make speed-egress-ready``
and ``make speed-clock-report``, and the flow's own timing of the routed
design (with its hold guard band on the inputs).

2. Trials
=========

The following table gives the three trials. Slack is in ps.

=====================================  ============  ============  ============
Figure                                 Trial 1       Trial 2       Trial 3
=====================================  ============  ============  ============
Flow, global route setup (SS)          -50.5         -52.1         -12.4
Flow, global route hold (FF)           -55.0         -58.3         -8.6
Flow, routed setup (SS)                -17.5         -15.7         +5.7
Flow, routed hold (FF)                 -21.0         -24.1         +0.2
Failing setup endpoints (SS)           33            102           1
Worst setup (SS)                       -22.2         -21.8         -1.2
Failing hold endpoints (FF)            1             2             0
Egress enables trimmed after routing   44            15            1
egress_ready slack at 406 ps           +0.0          +2.4          +8.8
Latest port register (SS)              +48.7         +50.2         +16.8
Port register window (30 ps)           fail          fail          pass
=====================================  ============  ============  ============

Trial 1 used the releases' clock work unchanged (flow/cts.tcl). The
internal classes all passed at 625 ps. What failed were the port classes.
The 22 egress_data outputs missed by up to 8.9 ps because their registers
came 49 ps after the mean clock arrival at SS. The ingest_tag paths to
the ready registers missed by 22.2 ps, with 60 ps of hold buffers on the
way. After routing, the 44 egress output gates read 17 to 32 ps more
enable setup and 25 to 36 ps less hold than their placement estimates,
so the routed repair put a hold buffer of up to 46 ps on every enable.

Trial 2 (speed/cts.tcl, a copy of the releases' hook) scored the gates
on the egress_ready enable by their predicted routed slacks (estimate
plus and minus 25 ps) and kept their registers between -30 and 0 ps of
the mean at the estimate. Of the 44 gates, 38 found such taps. Gates 14
to 19 found none on the four tree levels within 35 um of them, kept
their registers up to 40 ps late and still took a hold buffer. The
ingest class grew to 75 endpoints at the line gates' enables and the
ready registers.

Trial 3 read the paths of trial 2. Every failing ingest path carried
two to four hold buffers (24 to 34 ps each at SS) between the input
buffer and the logic, placed by the repair against the flow's input hold
guard of 15 ps. That guard stood for the distance between the flow's
reference register and the one that sign-off picks at FF. The flow now
measures it after the tree and sets the guard to that distance plus 3 ps:

::

    [INFO FLW-0931] Reference u_store.u_write_xbar.rotate_data[221]$_DFF_P_/CLK:
                    +0.0 ps from the mean at FF, input hold guard 3.0 ps.

The gates on the egress_ready enable also look up to six tree levels
and 60 um for their taps. All 44 found taps between -30 and 0 ps, one
enable took a trim buffer after routing, and the port register window
passes at both corners.

3. Result
=========

Trial 3 leaves one endpoint at -1.2 ps in the grade's own timing
(ingest_tag[13] to u_ingest.line_same_tag). The grade's SLVT share is
10.5% of 65,117 standard cells, and the floorplan targets and region
utilization pass (west 46.6%, field 61.8%, east 40.3%). The layout goes
to sign-off's timing checks (runs/grade_1600.rst).
