..
   ==========================================================================
   README.rst : table of implementation runs
   ==========================================================================

=====================
rcmp run table
=====================

Every run that decided something is listed in the following table, with
its record. Slack is at the slow corner (SS 0.63 V 100 C) in ps.

=========  ==============  =========  =========  ======  ========  =====  ================
Run        Stage reached   WNS        TNS        Hold    Overflow  DRC    Core area (um2)
=========  ==============  =========  =========  ======  ========  =====  ================
place_01   placement       -46.4      -259.3     n/a     0.0999    n/a    51,581
place_02   placement       -33.4      -405.4     n/a     n/a       n/a    51,581
route_01   detailed route  -36.2      -179.5     +4.7     n/a       0      51,581
route_02   GDS, whole run  +17.8      0          +8.6     n/a       0      51,581
route_03   GDS, whole run  +23.6      0          +7.4     n/a       0      51,581
place_03   global route    -21.9      -188.8     n/a     28 edges  n/a    47,294
route_04   GDS, partial    +4.7       0          +0.03    n/a       n/a    47,294
route_05   GDS, whole run  +18.9      0          +2.6     n/a       0      47,294
route_06   GDS, whole run  +9.4       0          +6.5     n/a       0      47,294
eco1_01    ECO, whole run  +9.3       0          +5.9     n/a       0      47,287
eco1_02    ECO, whole run  +9.3       0          +6.3     n/a       0      47,287
eco2_01    ECO 2, partial  +9.3       0          +6.3     n/a       0      47,287
eco2_02    ECO 2, whole    +9.3       0          +6.3     n/a       0      47,287
speed_01   timing only     -21.4      -1,332     +6.3     n/a       n/a    47,287
speed_02a  detailed route  -17.5      -468.4     -21.0    n/a       0      47,287
speed_02b  detailed route  -15.7      -475.3     -24.1    n/a       0      47,287
speed_02c  GDS, partial    +5.7       0          +0.2     n/a       0      47,287
speed_03   GDS, whole run  +2.1       0          +5.3     n/a       0      47,287
shift_11   GDS, whole run  +9.4       0          +6.5     n/a       0      47,287
shift_12   GDS, whole run  +9.3       0          +6.3     n/a       0      47,287
shift_13   GDS, whole run  +9.3       0          +6.3     n/a       0      47,287
shift_16   GDS, whole run  +2.1       0          +5.3     n/a       0      47,287
=========  ==============  =========  =========  ======  ========  =====  ================

The speed rows are the 1.6 GHz grade at 625 ps. speed_01 is release 1.3's
layout timed by sign-off against the grade's constraints, and speed_02a to
speed_02c are the grade's trials 1 to 3 (runs/speed_02.rst), whose slack is
the flow's own routed timing with its input hold guard band. speed_03 is
sign-off's whole run on trial 3's layout (runs/grade_1600.rst).

The shift rows are the whole sign-off runs of releases 1.1 to 1.3 and of
the grade after scan_en was timed in shift, on layouts built again from
an empty build/ (runs/scan_enable.rst). A first run of release 1.1 failed
on the reset crossings alone, which the configuration then listed in shift
too, and shift_11 is the run after that fix.

Overflow is the global placement's up to place_02 and the global route's from place_03 on. Hold and DRC are not measured before the
clock tree and routing.

From route_02 on, slack is sign-off's on the routed DEF. runs/signoff.csv
holds the figures that the last whole run recorded. runs/layout.png is the
routed layout drawn by ``make route-picture`` (flow/picture.tcl) and scaled
to 800 pixels wide.

runs/release_1_0.rst and runs/release_1_1.rst record releases 1.0 and 1.1
and their runs.
runs/release_1_2.rst records ECO 1 on release 1.1's routed design (runs
eco1_01 on the layout of f57f61d and eco1_02 on that of 3a8c85c, whose
figures are the rcmp-eco1 rows of runs/signoff.csv).

runs/release_1_3.rst records ECO 2, metal only, on release 1.2's routed
design (run eco2_01 on a layout whose router moved three neighbouring nets
onto new upper vias, every check but the function group, and eco2_02 on the
layout of e898e19, whose figures are the rcmp-eco2 rows of
runs/signoff.csv). runs/ring_premise.rst records the ring-unit proof. runs/layout_eco2.png is
the ECO 2 layout drawn by ``make eco2-picture`` in the fresh clone of
8e58f5a and scaled to 800 pixels wide.

runs/signoff_time.rst records the sign-off's longest steps against their
time-outs, and the repeat of release 1.1's sign-off from a fresh clone.

runs/four_state_bench.rst records the testbench's runs in the four-state
simulator.
