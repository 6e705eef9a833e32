..
   ==========================================================================
   four_state_bench.rst : testbench runs in the four-state simulator
   ==========================================================================

==========================================
Testbench runs in the four-state simulator
==========================================

1. Runs
=======

The testbench had run only in Verilator, and the four-state simulator only
ran the short reset check. This record covers the twelve runs of the bench
that design.json lists and the nine eight-lane runs of ``make sim-lanes8``,
all run in the four-state simulator on commit 80e63ce. The RTL and the bench
are those of commit 01ac2e9. The sources are the RTL that design.json lists,
the SRAM models in tb/macros/ and the clock-gate model in tb/cells/. The
Verilator runs and the four-state runs with the SRAM models started at
random were repeated on commit 68d041c, whose bench adds the checks of the
meeting points M6, M11 and M12 and whose errors case adds three pages, and
the tables give those figures. The runs with four-state SRAM models were
repeated too and now stop at clk cycle 4 (section 4.6), so their column
keeps the figures of commit 80e63ce.

Each run is selected as sign-off selects it, by its plusargs (``+test`` and
``+seed``) with ``+period_ns=0.667`` appended. The eight-lane runs use the
copy of rtl/rcmp.sv with ``LANES = 8`` and the bench parameter ``LANES`` set
to 8, with ``+seed=1``. ``make bench-four-state`` and ``make
bench-four-state-lanes8`` start scripts/bench_runs.py, which compiles and
runs each run once in the simulator command held in tools/tools.mk, on at
most four threads. A run passes when it exits with 0, its last line is
BENCH PASS and it prints no BENCH FAIL. The target fails unless every listed
run passes, and an empty list fails too.

Two setups were run. In the first (``SRAM_START=x``) everything is
four-state, SRAM models included, so a word that was never written reads X.
In the second (``SRAM_START=random``, the default and the CI setup) the SRAM
models run in two states from a random start, as a macro powers up, and the
RTL stays four-state. The simulator marks this two-state mode as a trial.

2. Time unit
============

The first attempt stopped at time 0 with the simulator's report that its
processes woke each other without end. Neither the bench nor the RTL sets a
time unit. The simulator's default is 1ns/1ns, so the clock generator's
``#(clock_low_ps * 1ps)`` rounds to a zero delay and clk toggles forever at
time 0. Verilator's default of 1ps/1ps hides this. The simulator command now
sets 1ns/1ps where no unit is set. The bench was left unchanged, because it
is legal SystemVerilog and a time unit in the bench alone makes Verilator
warn on every RTL module that has none.

3. Results
==========

The following table gives each bench run at 16 lanes. Wall time is for one
compile and run. Verilator's build takes 15 s once, and its runs then take
the time given.

=======================  ========  =======  ==============================  ========  =======
Run                      Verilator          SRAM models four-state          SRAM models random
-----------------------  -----------------  ------------------------------  -----------------
Test, seed               Cycles    Wall s   Result                          Cycles    Wall s
=======================  ========  =======  ==============================  ========  =======
workload, 1              3,683     0.15     pass, 3,683 cycles, 0.3 s       3,683     0.7
backpressure, 2          15,173    0.52     pass, 15,173 cycles, 0.9 s      15,173    1.1
recovery, 3              4,459     0.16     pass, 4,459 cycles, 0.4 s       4,459     0.6
errors, 4                3,633     0.11     fail at clk cycle 820, 0.2 s    3,116     0.5
discard, 5               3,092     0.08     pass, 2,642 cycles, 0.2 s       3,092     0.5
oneline_burst, 6         109,237   2.52     pass, 95,001 cycles, 1.2 s      109,237   3.6
onezero_guard, 7         3,193     0.10     pass, 3,193 cycles, 0.3 s       3,193     0.6
ring, 8                  87,096    2.48     fail at clk cycle 1,481, 0.2 s  87,096    7.7
reset_main, 9            5,158     0.17     pass, 5,158 cycles, 0.3 s       5,158     0.5
reset_ring, 10           5,308     0.16     fail at clk cycle 861, 0.1 s    5,345     0.6
reset_min, 11            35,529    0.98     pass, 35,529 cycles, 1.4 s      35,529    2.9
scheduler, 12            3,574     0.09     pass, 3,574 cycles, 0.3 s       3,574     0.5
=======================  ========  =======  ==============================  ========  =======

Every run passes with the SRAM models started at random. With four-state
SRAM models 9 of the 12 passed on commit 80e63ce, and each failing run
stopped within about 0.3 s.

The following table gives the eight-lane runs, each with seed 1.

=======================  ========  =======  ==============================  ========  =======
Run                      Verilator          SRAM models four-state          SRAM models random
-----------------------  -----------------  ------------------------------  -----------------
Test                     Cycles    Wall s   Result                          Cycles    Wall s
=======================  ========  =======  ==============================  ========  =======
workload                 6,307     0.21     pass, 6,307 cycles, 0.3 s       6,307     0.6
backpressure             25,063    0.82     pass, 25,947 cycles, 0.6 s      25,947    1.2
recovery                 7,012     0.26     pass, 7,012 cycles, 0.4 s       7,012     0.5
errors                   6,299     0.23     fail at clk cycle 936, 0.2 s    6,299     0.5
oneline_burst            137,109   2.38     pass, 137,109 cycles, 1.2 s     137,109   1.5
onezero_guard            4,298     0.11     pass, 4,298 cycles, 0.4 s       4,298     0.4
reset_main               7,289     0.16     pass, 7,289 cycles, 0.3 s       7,289     0.4
reset_ring               7,589     0.25     fail at clk cycle 1,184, 0.2 s  7,589     0.4
scheduler                5,130     0.16     pass, 5,130 cycles, 0.3 s       5,130     0.5
=======================  ========  =======  ==============================  ========  =======

Both targets together take 29 s with the SRAM models started at random
(18 s on commit 80e63ce). Random starts with seeds 2 and 3 also passed all
21 runs on commit 80e63ce and were not repeated.

4. Differences from Verilator
=============================

4.1 Never-written bank words
----------------------------

The errors case leaves slices of some pages unwritten. In the errors run the
store's bank read data carries X from such a word at 508.6 ns. The X enters
the encoder's zero-plane flags (``nonzero_next`` at 510.6 ns), then the page
mask that the repacker loads (``current_mask`` at 543.3 ns), its read count
and the line-buffer addresses. It reaches ``egress_data`` and
``egress_last`` with ``egress_valid`` high at 546.6 ns, clk cycle 820. The
same cause stops reset_ring at clk cycle 861 and the eight-lane errors and
reset_ring runs. doc/interface.rst (section 6.2) leaves the content, zero
planes and line count of such a page unspecified. A macro holds some value
there, so this is no RTL fault. Verilator's memories start at zero.

With random SRAM contents these runs pass, and their unspecified pages take
other lengths. At 16 lanes the errors run counts 199 egress lines of
unspecified pages against 123 in Verilator, and it ends at 3,116 cycles
instead of 3,633.

4.2 Extent-log record not written since reset
---------------------------------------------

In the ring run the extent-log SRAMs return X for record 0, which
``LOG_SEL`` selects after reset, at 69.7 ns. The record sits in the ring
node's snapshot. A read of ``LOG_OFF_LO`` that the bench makes before its
new selection arrives answers X on ``ring_out_data`` at 985.6 ns, ring_clk
cycle 197. The bench checks every answered flit for X. doc/interface.rst
(section 5.3) gives such a record an unspecified value, so this is no RTL
fault either.

4.3 SRAM pins before reset acts
-------------------------------

At the first three clk edges (333 ps to 1.7 ns), before the two-stage reset
synchronizer has acted, every SRAM macro sees X on ``ce_in``, ``we_in`` and
``addr_in``. The model takes an unknown enable as no access. A macro in
silicon may make a random access then, which changes only contents that are
unspecified before reset. The control outputs are known from the third edge,
as the four-state reset check shows. With the SRAM models in two states, an X at their
pins becomes a known value.

4.4 Order of processes at coinciding edges
------------------------------------------

The eight-lane backpressure run ends at 25,947 cycles against 25,063 in
Verilator, and both pass. The stimulus first differs at clk cycle 5,250,
where a falling clk edge and a falling ring_clk edge fall on the same
picosecond. This recurs every 5,000 cycles, the least common multiple of
667 ps and 5,000 ps. The main-cycle process and the ring process both draw
from the bench's one random state on their falling edges. The language
leaves their order open, and the two simulators take it differently. The
bench was not changed, because separate random states would change the
stimulus of every run, and with it the sign-off bench, coverage and mutant
results. Every other run takes the same number of cycles in both
simulators, apart from the runs of section 4.1 with random SRAM contents.

4.5 Other outputs
-----------------

A waveform dump of eight
four-state runs (workload, backpressure, recovery, discard, onezero_guard,
reset_main, reset_ring up to its failure and scheduler) was searched for SRAM
accesses with X on enable, address or write data. None was found after the
third clk edge except those that follow from section 4.1.

4.6 SRAM clock-gate check with four-state SRAM models
-----------------------------------------------------

The SRAM models now check at every clk edge that each macro's gated clock
rose exactly when its ce_in was high. With four-state SRAM models, every
run at 16 and at 8 lanes stops at clk cycle 4 on this check in the first
bank macro. Its ce_in is still X at the edge at 1.667 ns, before reset has
acted (section 4.3), and the check takes that as a low ce_in while the
gated clock is seen to rise. Commit 0664f24 stops in the same place. With
the SRAM models in two states the X becomes a known value and every run
passes. The cause was not pursued further.

4.7 Release 1.2's bench
-----------------------

Release 1.1's testbench is frozen, so the stop of section 4.6 is settled in
the ECO's patched bench (eco/30_tb.patch). The bench arms the SRAM gate
check after the third clk edge, and the check then judged that edge's own
cycle, whose ce_in still came from before reset. It now judges only the
cycles that open after it is armed. The RTL is unchanged by this.

``make eco-bench-four-state SRAM_START=x`` on commit f57f61d ran the twelve
runs of the patched bench on the patched RTL with four-state SRAM models.
9 of 12 passed. errors and reset_ring stop at clk cycles 820 and 861 on
the never-written bank words of section 4.1, and ring at ring_clk cycle
197 on the unwritten extent-log record of section 4.2. Both are contents
that the interface leaves unspecified, so these three stay as listed
misses. With the SRAM models started at random, all twelve runs pass.

5. CI
=====

CI runs both targets with the SRAM models started at random, in about 29 s,
after the four-state reset check. The step was seen to fail with a run
unknown to the bench (``LANES8_RUNS`` naming ``no_such_run``, 1 of 2 runs
passed) and with ``SRAM_START=x`` (9 of 12 runs passed). The script also
failed an empty run list, a simulator command that exits with 0 and prints
nothing, a missing simulator, a run over its time-out, and a copy of the
repacker with ``egress_last`` inverted.

6. Not run
==========

The following were not run or not checked:

* the waveform search of section 4.5 on oneline_burst, ring, reset_min and
  the eight-lane runs, whose dumps are large
* the runs with four-state SRAM models past clk cycle 4 on commit 68d041c
  (section 4.6)
* the bench's close_bypass test, which design.json does not list
* gate-level netlists
* X written into an SRAM in the CI setup, where the two-state SRAM models
  turn it into a known value (the four-state setup shows it, as in
  section 4.1)
