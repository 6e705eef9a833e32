..
   ==========================================================================
   scan_enable.rst : scan_en timed in shift on every released layout
   ==========================================================================

======================================
Run scan_enable: scan_en in shift mode
======================================

1. Cause
========

The specification (section 8.1) and the integration notes (section 5) give
every port a 3 ns budget of the 10 ns period in shift mode. The shift
constraints held scan_en at 1 by case analysis, and the functional
constraints hold it at 0, so no path from scan_en was timed in either
mode. Its buffer tree, built by the scan stitching for slew alone, reaches
the scan enable of every scan flop and the test enable of every clock
gate. Its insertion delay appeared in no timing report and in no hand-off
view, and the shift SDC of the hand-off carried scan_en only as a
constant. Sign-off's port check had nothing to judge on it.

2. Change
=========

In sdc/rcmp_shift.sdc the case analysis is replaced by an input delay on
scan_en against clk, 3 ns max and 0 min from the mean clock arrival, as the
other clk ports have. scan_en also reaches the ring_clk flops and clock
gates. Those paths are timed from clk, because shift runs both clocks at
10 ns from one edge. One reference clock also keeps each port at one delay
per side, which the hand-off's SDC resolution needs. With scan_en no
longer constant, shift mode also times the flops' data inputs and the
clock gates' functional enables at 10 ns. No exception was added. The ECO
and grade copies of the constraints take the change through their
patches, which apply with a two-line offset.

Only the func SDC drives synthesis and layout, so no layout changed. The
layouts of this run were built from an empty build/ at commit 7468cdb and
differ from their releases' layouts in no figure that sign-off records
(section 4).

``make scan-enable`` (and eco-, eco2- and speed-) runs
scripts/scan_enable_report.tcl on each routed database with its own shift
SDC and extracted parasitics. It lists the pins that scan_en reaches, its
tree's insertion delay and latest arrival, and the worst setup and hold
slack by capture clock. It fails on a pin without a timed path from
scan_en or on a negative slack. ``make scan-enable-fault`` runs it with
the old case analysis added to the constraints, and it fails as it must
("scan_en reaches no endpoint").

3. Figures
==========

The following table gives the report's figures on each layout, at SS for
setup and insertion and at FF for hold. Times are in ps, and the latest
arrival counts from the clk edge at the clock port, with the 3 ns input
delay included. Paths through the SRAM clock gates rest on typical-only
SRAM models and are estimates.

=============================  ============  ============  ============  ============
Figure                         Release 1.1   Release 1.2   Release 1.3   Grade
=============================  ============  ============  ============  ============
Scan flops reached             19,324        19,456        19,456        19,456
Clock gates reached            200           200           200           324
Insertion to scan flops, SS    242 to 612    242 to 615    242 to 615    299 to 630
Insertion to clock gates, SS   173 to 777    174 to 781    174 to 781    182 to 887
Latest arrival, SS             4,145.7       4,149.7       4,149.7       4,250.1
Setup slack, clk, SS           +5,915.4      +5,911.3      +5,911.2      +5,948.1
Setup slack, ring_clk, SS      +6,077.8      +6,075.3      +6,075.3      +6,082.1
Hold slack, clk, FF            +74.1         +74.1         +74.1         +97.6
Hold slack, ring_clk, FF       +341.9        +312.6        +312.6        +313.9
=============================  ============  ============  ============  ============

The latest pins are clock gate test enables in the repacker
(u_repacker.u_read_gate.u_icg in releases 1.1 to 1.3), reached through
the tree's three levels and a slew buffer on each side of them. The
closest hold is at a bank register (u_store.g_half[0].g_bank[12]) in
releases 1.1 to 1.3 and at a read select register of the repacker in the
grade, each on a short leg of the tree. Of the 7 ns left inside the block,
the tree takes at most 0.9 ns.

4. Sign-off
===========

Every configuration was run whole (``signoff run ... -j 8 --record``) on
the layouts of this build, one at a time, with the configurations of
commit 0b45bbf. A first run of rcmp, with the configuration of commit
084b57c, came before them. The following table gives the verdicts, the worst slack
over func and shift in ps, and the change in the recorded figures.

==========  ==============================  =======  =======  ===============================
Config      Verdict                         Setup    Hold     Recorded figures against before
==========  ==============================  =======  =======  ===============================
rcmp-eco2   SIGNOFF PASS, 30 passed         +9.284   +6.267   exceptions 46 to 45, timed
                                                              endpoints 84,414 to 104,070
rcmp-1600   SIGNOFF OPEN, 29 passed,        +2.068   +5.324   exceptions 46 to 45, timed
            faults open (pending)                             endpoints 84,662 to 104,442
rcmp-eco1   SIGNOFF PASS, 30 passed         +9.284   +6.267   exceptions 46 to 45, timed
                                                              endpoints 84,414 to 104,070
rcmp        SIGNOFF PASS, 28 passed         +9.394   +6.523   exceptions 34 to 33, timed
                                                              endpoints 83,886 to 103,410
rcmp,       SIGNOFF FAIL, 27 passed,        +9.394   +6.523   the same
first run   crossings failed
==========  ==============================  =======  =======  ===============================

Every other recorded figure (power, drop, areas, wire length, bench
figures) equals the earlier record, so the layouts are those of the
releases. The timed endpoints grew by exactly the pins that scan_en
reaches (19,324 or 19,456 scan flops and 200 or 324 clock gates).
Sign-off's worst setup and hold slack over both modes are unchanged, so no
newly timed path is the worst.

The first whole run of rcmp, made before the configurations' fix, failed
one check:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 153 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n
           (asynchronous) to u_ring_reset_sync.stage[0] (ring_clk), rst_n
           (asynchronous) to u_reset_sync.stage[0] (clk).

With scan_en held at 1 the reset synchronisers' first stages took their
scan input in shift, so the search found the resets' crossings in func
alone, and each configuration listed them for func. Now the data input is
live in shift too. The reset entry of all four configurations names both
modes, and ``signoff run signoff/rcmp.toml --only crossings`` on the same
build then passed 7 of 7, and the whole run of rcmp after the fix gave
SIGNOFF PASS with 28 checks.

5. Open and unchecked
=====================

The scan flush simulation (``make scan-flush``) runs with scan_en held
high and does not exercise its edges. The capture cycle itself is timed at
10 ns only, as shift mode defines it, and not at the functional clock.
