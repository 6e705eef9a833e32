..
   ==========================================================================
   grade_1600.rst : the 1.6 GHz grade of release 1.3
   ==========================================================================

=====================================================
1.6 GHz grade of release 1.3 (configuration rcmp-1600)
=====================================================

1. Verdict
==========

The grade's layout is trial 3 of runs/speed_02.rst, built by ``make
speed-final`` from commit 7e955fb. A whole run of sign-off on that build
(run speed_03, ``signoff run signoff/rcmp_1600.toml -j 4``, without
``--record``) gave:

::

    SIGNOFF FAIL rcmp-1600 (not signed off): 29 passed; failed: record;
      open: faults; not applicable: antenna, rebuilt, levels
    ERROR record   runs/signoff.csv has no row for rcmp-1600: run once with
                   --record, and commit it
    OPEN  faults   18 of 19 items passed
          fail event_lost_on_clear: no item of bench went from pass to fail

The record check has nothing to compare with until a run with
``--record`` writes the grade's rows, which ``make signoff`` does. Every
other check passed, slack, clocks, electrical, ir, drc, lvs, frozen,
equiv, rtl, gatesim and bench among them. The one open item is the
planted fault event_lost_on_clear (section 5), so the grade is **not
signed off**: its best verdict is SIGNOFF OPEN.

``make signoff`` from a fresh clone of commit b080010 with an empty
``build/`` then ran the four configurations in one run of 206 minutes on
the same machine. The grade's layout in the clone equals the working
build's byte for byte (6_final.def and the routed DEF), and its verdicts
were:

::

    signoff/rcmp.toml:      SIGNOFF PASS rcmp: 28 passed
    signoff/rcmp_eco1.toml: SIGNOFF PASS rcmp-eco1: 30 passed
    signoff/rcmp_eco2.toml: SIGNOFF PASS rcmp-eco2: 30 passed
    signoff/rcmp_1600.toml: SIGNOFF OPEN rcmp-1600 (not signed off): 29 passed;
                            open: faults; not applicable: antenna, rebuilt,
                            levels, record
    sign-off failed: signoff/rcmp_1600.toml

The run wrote rcmp-1600's 18 figures to runs/signoff.csv, and its
figures equal those of run speed_03 (setup +2.068 ps, hold +5.324 ps,
power 221.19 mW). The release run of rcmp-1600 on that build is given in
section 8.

2. What changed from release 1.3
================================

The grade is laid out again from its own synthesis at 625 ps, in release
1.3's outline, pins and M9 straps. The levers were taken in the planned
order, each where the timing by class called for it.

* Threshold voltage. The flow's repair was left to choose the Vt of each
  cell at 625 ps, and the SLVT share came out at 10.5% (release 1.3:
  9.8%), so no explicit SLVT step was needed.
* Clock. The 44 gates on the egress_ready enable are tapped on their
  predicted routed slack from up to six tree levels, which places the
  egress output registers between -30 and 0 ps of the mean at the
  estimate (speed/cts.tcl). The input hold guard band of the flow is the
  measured distance of the flow's reference register from the mean at FF
  plus 3 ps, which came out at 3 ps in place of the releases' fixed
  15 ps. No internal stage is clocked late.
* Floorplan and grid. Unchanged: macro places, regions, spine and the
  grid below M9 are release 1.3's. The static drop stayed below release
  1.3's, so no denser strap was needed.
* RTL. No patch. ``make speed-lockstep`` still runs release 1.3's RTL and
  the grade's side by side on the twelve runs, and found every output
  equal in every cycle. ``make speed-lockstep-fault`` stops on a
  one-cycle delay of desc_valid, so the comparison is seen to fail.
* Spare cells. The 64 groups of 14 cells of release 1.2 are placed after
  the tree (1.06% of the standard-cell area).

3. Figures
==========

The following table gives the main figures of release 1.3 (run eco2_02)
and of the grade (the whole run of section 1 and the grade's own checks
on the same build). Slack, power and drop rest on the typical-only SRAM
models and are estimates.

=======================================  ================  ====================
Figure                                   Release 1.3       Grade
=======================================  ================  ====================
clk period                               667 ps            625 ps
Setup at SS (sign-off)                   +9.3 ps           +2.1 ps
Hold at FF (sign-off)                    +6.3 ps           +5.3 ps
Setup at TT and FF (sign-off)            n/a               +54.7 and +72.5 ps
egress_ready at its budget, SS           +11.1 ps (433)    +8.8 ps (406)
Latest egress_ready arrival met, SS      444.1 ps          414.8 ps
egress_ready slack at 433 ps, SS         +11.1 ps          -18.2 ps
Port registers from the mean, SS/FF      +24.0 ps          +16.8 / +18.6 ps
Clock-pin slew at TT                     31.8 ps           30.2 ps
Static drop VDD / VSS                    1.35% / 1.24%     1.17% / 1.28%
Power at the workload                    208.0 mW          221.2 mW
SLVT share                               9.8%              10.5%
Standard cells placed                    65,285            65,117
Synthesized cells (sign-off)             49,955            49,969
Worst bank setup at SS                   +74.5 ps          +55.4 ps
Bank write and read cycles               6 and 7           6 and 7 (all 32)
=======================================  ================  ====================

The worst setup path at SS is an ingest port path, as in release 1.3.
The egress_ready figures come from ``make speed-egress-ready``, which
times the routed database with the flow's reference register of both
corners. Release 1.3's come from the same script on its routed database
with its own period of 667 ps.

4. egress_ready
===============

At the grade's budget of 406 ps the worst gate enable has 8.8 ps to
spare, so a top level whose egress_ready arrives up to 414.8 ps after the
mean clock arrival meets the grade. With the 1.5 GHz budget of 433 ps it
misses by 18.2 ps. A top level that keeps its 1.5 GHz route must take at
least 18.2 ps out of that route's share, or about 290 ps of route if
nothing else of the budget scales (integration notes, section 11.2).

5. The open fault
=================

The planted fault event_lost_on_clear drops an event that comes in the
clk cycle in which a clear acts. In release 1.3's configuration the bench
catches it in the discard run (seed 5), whose discard burst meets a
clear in one cycle at +period_ns=0.667. A direct run of the fault's RTL
in the bench gave:

::

    0.667 discard +seed=5: BENCH FAIL: after discard burst 0 of 31 against a
          clear: STATUS reads 4405 (... discard 1 count 34), expected 4605
    0.624 discard +seed=5: BENCH PASS

The ring, reset_ring, reset_min, errors and workload runs pass with the
fault at both periods. At 624 ps the burst and the clear never fall into
one cycle, so none of the grade's twelve runs shows the fault. The bench
is locked and the grade adds no bench patch, so the fault stays in
rcmp_1600.toml and the item stands in signoff/pending with this cause.

The flag clear unit test (``make status-clear``, tests/status_clear_tb.sv)
drives the status unit alone against a model of interface section 4.6 and
meets a clear and an event of one flag in the same cycle in its directed
cases and about 2,000 times a flag in each random seed. It passes seeds 1
to 5 on the copies of releases 1.2 and 1.3 and of the grade, which are the
same file. On release 1.3's copy with event_lost_on_clear planted
(``make status-clear-fault``) it stops at the first directed collision:

::

    BENCH FAIL: status.line_error_events in case "clear meets a line_error
          event", cycle 50, expected 0xc, got 0xb

It also stops on each of the six other planted faults of the flag clear
that change the status unit (clear_acknowledges_all,
clear_without_compare, count_wraps, first_transfer_applies,
repeated_transfer_applies and ring_reset_clears_flag), in every seed. The
item stays open in sign-off, whose fault entry names the locked bench.

6. Own checks
=============

The following table gives the grade's own checks on the same build.

===============================  ============================================
Check                            Result
===============================  ============================================
make speed-routed-checks         floorplan targets pass, regions 46.6%,
                                 61.8% and 40.3%, SLVT 10.5%
make speed-scan-flush            every chain of 16 flushes (19,456 flops)
make speed-clock-report          1,440 port registers within 30 ps at SS
                                 and FF
make speed-bank-latency          32 banks at 6 and 7 cycles
make speed-equivalence           both steps EQUIVALENT
make speed-xcheck                no control output unknown after reset
make speed-lockstep              12 of 12 runs, every output equal
make speed-lockstep-fault        the lockstep difference seen in 2 of 2 runs
make speed-pin-order             equal to release 1.3's
make speed-bench-four-state      12 of 12 runs in four states with a random
                                 SRAM start; with SRAM_START=x, 9 of 12
                                 (errors, ring and reset_ring stop on SRAM
                                 words never written, as for releases 1.2
                                 and 1.3, runs/four_state_bench.rst)
make speed-early                 lock, placement, constrained, sdc and
                                 exceptions pass on the placed database
===============================  ============================================

7. What failed or went unchecked
================================

* The planted fault event_lost_on_clear is not caught at 624 ps
  (section 5).
* Setup at SS is +2.1 ps, thinner than release 1.3's +9.3 ps.
* The grade's own timing by class (``make speed-classes``) reads one
  endpoint at -1.2 ps (ingest_tag[13] to u_ingest.line_same_tag), where
  sign-off, which picks its reference register one corner at a time,
  reads +2.1 ps.
* The lockstep simulation is two-state, so an X that one copy holds and
  the other does not would not show.
* With every SRAM word unknown, three of the four-state runs stop on
  contents that the interface leaves unspecified, as for release 1.2.
* Mutant 107 in the clear mirror survives in sign-off's mutants check, as
  in release 1.3.

8. Release run and hand-off
===========================

``signoff run signoff/rcmp_1600.toml --release`` then ran on the fresh
clone's build, with that run's rows in runs/signoff.csv, in 50 minutes:

::

    PASS  record       20 of 20 items passed
    SIGNOFF FAIL rcmp-1600 (not signed off): 30 passed; failed: faults;
      not applicable: antenna, rebuilt, levels

The release bars leave nothing open, so the pending fault fails there.
Every other check passed, the record among them.

The hand-off views of ``make speed-handoff`` from the working build are
given in the following table. The README states the port budgets that the
grade assumes and the egress_ready figures of section 4.

====================  ===========  =========================================
File                  Bytes        Contents
====================  ===========  =========================================
rcmp.gds              114,964,292  layout, SRAM cells empty
rcmp.lef              192,885      abstract
rcmp.v                9,108,605    netlist
rcmp_physical.v       12,848,308   netlist with physical cells
rcmp_SS.lib           3,098,992    timing model at SS, 625 ps
rcmp_FF.lib           3,022,902    timing model at FF, 625 ps
rcmp_SS.spef          140,302,633  parasitics
rcmp_FF.spef          140,302,633  parasitics
rcmp_func_SS.sdc      198,562      resolved constraints, func
rcmp_func_FF.sdc      198,629      resolved constraints, func
rcmp_shift_SS.sdc     198,438      resolved constraints, shift
rcmp_shift_FF.sdc     198,153      resolved constraints, shift
pin_order.rst         63,164       pin order, equal to release 1.3's
bank_latency.rst      3,659        cycles and worst slack of each bank
chains.txt            1,006,976    scan chains
====================  ===========  =========================================
