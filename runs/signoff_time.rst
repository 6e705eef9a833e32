..
   ==========================================================================
   signoff_time.rst : sign-off step times and the patience setting
   ==========================================================================

==================================
Sign-off step times of rcmp
==================================

1. Failure
==========

``make signoff`` on a fresh clone of commit 77b2066, on another machine of
the same kind (15 cores, 48 GB), built the layout of release 1.1 again with
every figure equal to runs/signoff.csv. 23 sign-off checks passed, but the
checks sdc, exceptions, clocks and constrained ended in ERROR with the
following line, and the verdict was SIGNOFF FAIL.

::

    openroad had not finished after 60 minutes (patience = 3 triples every
    time-out); see build/signoff/rcmp/timing/func/SS/audit.log

The log holds nothing but 1,000 copies of ``STA-1010 No common period was
found between clocks clk and ring_clk`` before the message limit. The last
release run had measured about 51 minutes for the timing group, so the
margin to the default hour was about 15%.

2. Cause
========

The step is the timing audit of the func mode at SS, one openroad session
on one thread. Its script and facts file (timing/func/SS/audit.tcl and
audit.tsv in the run's folder) were read. The audit traces each port by a
search of its own, once before and once after the path exceptions are
applied, and rcmp has 570 input ports (ingest_data alone has 512). A
search that starts at an input port costs a new arrival search, so each
took about 2.5 seconds at SS in a separate timing session on the same
layout and parasitics (40 ports of ingest_data, egress_data, ring_in_data
and desc_data, 2.4 to 3.2 s each). 1,140 such searches make up nearly all
of the step. Searches that end at an output port took 1 ms each. The shift
mode's audit does the same work on the same ports.

The periods of clk (667 ps) and ring_clk (5,000 ps) share no period within
the timer's search, which is what STA-1010 reports, and the timer repeats
that search after every filtered search. The same timing session with clk
at 2000/3 ps, where the two clocks share a 10 ns period, gave no STA-1010
and the same time per port (2.4 to 3.2 s). The warning is therefore not
the cause of the time. Every crossing between the clocks is already bounded
by set_max_delay, so the cycle accounting that the warning concerns times
no path. The constraints stay as they are; the clock period is also an
input of synthesis, so a change would have moved the layout without
shortening the step.

3. Fix
======

The time follows from the design's size and port count, so the sign-off
configuration now sets ``patience = 3`` (commit da8c4c4), which gives the
timing sessions 180 minutes in place of 60. The same setting is in the
ECO's configuration.

4. Repeat
=========

``make signoff`` on a fresh clone of da8c4c4 with an empty ``build/`` on
this machine built synthesis, layout and GDS in 5 minutes, then the hand-off
views and the own checks, and ran the whole sign-off, 56.6 minutes in all.
The layout repeated exactly (setup +9.394 ps, hold +6.523 ps, power
207.76 mW, die 49,315 um2, 49,556 cells at synthesis, runs/signoff.csv
unchanged), so this is release 1.1's sign-off repeated on the same layout.
The verdict line is the following.

::

    SIGNOFF PASS rcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The longest steps of that run are listed in the following table with
their time-outs. The command prints a time-out only when one is reached,
so only the openroad figure is known. The other steps are shorter than a
tenth of it.

=========================================  ===========  =========================
Step                                       Time         Time-out with patience 3
=========================================  ===========  =========================
timing audit, func at SS (openroad)        44.0 min     180 min
timing audit, shift at SS (openroad)       41.2 min     180 min
gate simulation, one run (synthesized)     5.5 min      not printed
timing, each mode and corner (openroad)    3.7 to 4.7   180 min
                                           min
DRC, one window                            3.8 min      not printed
=========================================  ===========  =========================

A run of the sdc check alone on the same layout, with the flow and other
jobs beside it, took 43 minutes for the func audit and 36 for the shift
audit. The check groups that wait for the audits (sdc, exceptions, clocks,
constrained) took 49.5 minutes in the repeat. 180 minutes is four times the
longest audit measured here and twice a step of 90 minutes, so a machine
that runs the audit at half this speed still passes.

Both configurations on a fresh clone
====================================

``make signoff`` on a fresh clone of commit 3a8c85c (with b98fba1 pulled,
runs/release_1_2.rst section 3) ran both sign-offs one after the other in
118 minutes, after a 12.5-minute build of every result. The own checks
took about 3 minutes, rcmp about 53 (its clocks, constrained, exceptions
and sdc groups ended at 3,175 s) and rcmp-eco1 about 62 (3,390 s for the
same groups, then faults for 260 s). No step reached its time-out.

Three configurations on a fresh clone
=====================================

``make signoff`` on a fresh clone of commit 8e58f5a with an empty build
ran for 161 minutes. The build of every result and the own checks of the
three layouts took 13.4 minutes, then rcmp took 48.5 (its constrained,
clocks, exceptions and sdc groups ended at 2,908 s), rcmp-eco1 50 (2,798 s
for the same groups, then faults for 208 s) and rcmp-eco2 49 (2,663 s,
then faults for 276 s). A CI run on another clone shared the machine for
the first 42 minutes. No step reached its time-out.
