..
   ==========================================================================
   integration.rst : datasheet for integrating rcmp into the expander
   ==========================================================================

=========================
rcmp integration notes
=========================

1. Design
=========

rcmp is the page recompressor of one memory channel, and the expander
carries eight copies of it. Each copy is one flat ASAP7 block with 38 SRAM
macros, clocked at 1.5 GHz. Pages enter on the west edge as 512-bit lines,
compressed lines and page descriptors leave on the east edge, and a 16-bit
register ring enters on the north edge. Signals route on M1 to M7, and M8
and M9 carry power only. The die outline and the pin shapes are given by
the abstract LEF of the hand-off. The ports, registers, formats and reset
behaviour are specified in the rcmp interface document, and the
implementation in the rcmp specification.

The register ring passes through the copies in turn. ``ring_out`` of one
copy drives ``ring_in`` of the next, every node adds one ring_clk cycle,
and a packet reaches the copy that it addresses when its hop field equals
the number of nodes ahead of that copy on the ring (interface, section
4.1).

2. Hand-off views
=================

The block is handed over as the views in the following table. ``make
handoff`` builds them from release 1.1's final routed database into
``build/rcmp/handoff``, and ``make eco-handoff`` builds those of release
1.2 (the ECO layout) into ``build/eco1/handoff``, each with a README that
gives the commit of the layout, the size of each file, the read-back
results and, for release 1.2, what changed for the top level. None is kept
in the repository. The pins and the pin order are the same in both
releases.

======================  =======================================================
File                    Contents
======================  =======================================================
rcmp.gds                layout, after the GDS merge
rcmp.lef                abstract of the routed block
rcmp.v                  routed netlist without fill, tap and decap cells
rcmp_physical.v         routed netlist with every cell
rcmp_SS.spef            parasitics for SS
rcmp_FF.spef            parasitics for FF
rcmp_SS.lib             timing model at SS, functional mode
rcmp_FF.lib             timing model at FF, functional mode
rcmp_func_SS.sdc        functional mode constraints for SS
rcmp_func_FF.sdc        functional mode constraints for FF
rcmp_shift_SS.sdc       scan shift mode constraints for SS
rcmp_shift_FF.sdc       scan shift mode constraints for FF
pin_order.rst           pin order along each die edge
bank_latency.rst        write and read cycles and worst slack of each bank
chains.txt              scan chains, flop by flop, with their inversions
======================  =======================================================

Each timing model is written in a session of its own, since with both
corners loaded the fast model takes the slow clock-to-output. The SRAM
macros have typical-only models, so their arcs carry a 10% derate at every
corner and the figures of paths through them are estimates. The kit's SRAM
cells have no layout and are empty in the GDS. The kit has one set of
extraction rules, so both SPEF files hold the same extraction.

The block's own constraints in ``sdc/`` count the port budgets from the
mean clock arrival at the registers, through the sign-off command's SDC
procedures. The hand-off SDC files resolve every value to a number and
source nothing. Their port delays count from the clock edge at the clock
port, so they hold the block's insertion delay at one corner, and each file
must be used with the Liberty and SPEF of its own corner. Read in a session
without those procedures, each gives the setup and hold slack of every port
within 1 ps of the block's own constraints.

``make handoff`` reads every view back in fresh sessions and compares it
with the routed database before it replaces the last hand-off: pins and
size of the abstract, pins and arcs of the models, instance and port counts
of both netlists, nets of the SPEF, the GDS against the routed DEF, and the
port slacks of each SDC. ``make handoff-check`` repeats this on a delivered
folder.

The corners are listed in the following table.

======  =======  ===========  ==========  =============================================
Corner  Supply   Temperature  Parasitics  Derate
======  =======  ===========  ==========  =============================================
SS      0.63 V   100 C        slow        5% on cells and wires, 10% on the SRAM macros
FF      0.77 V   0 C          fast        5% on cells and wires, 10% on the SRAM macros
======  =======  ===========  ==========  =============================================

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. They are
listed in the following table.

==========  =====  ===================  ============  ============================================
Clock       Edge   Period func          Period shift  Use
==========  =====  ===================  ============  ============================================
clk         S      667 ps (1.5 GHz)     10 ns         ingest, egress, descriptor, chains 0 to 14
ring_clk    N      5 ns (200 MHz)       10 ns         register ring, scan chain 15
==========  =====  ===================  ============  ============================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks in both
modes. The two domains exchange data only through the two mirrors of the
interface document (section 4.4), whose crossings are bounded inside the
block. In func the top needs no timing relation between clk and ring_clk.
In shift mode both clocks run at 10 ns and must come from one edge, since
scan_en is timed against clk at the flops of both (section 5).

4. Resets
=========

Both resets are active low and may be asserted at any time without regard
to either clock. Each is synchronised by two flops in its own domain and
acts within three cycles of its own clock. The minimum lengths and what
each reset does alone are given in the following table, which summarises
the interface document (sections 3.2 and 3.3). Its clock column adds the
requirement on ring_clk that follows the table.

==========  ==================  ==============================  ================================================
Reset       Minimum length      Clocks that must run            What it does alone
==========  ==================  ==============================  ================================================
rst_n       64 clk cycles       clk and ring_clk                empties the block, loses pages in flight, clears
            (43 ns)                                             counters and sticky bits, and closes ingest
                                                                until a configuration transfer after it
ring_rst_n  16 ring_clk cycles  ring_clk, and clk while rst_n   returns the configuration to zero, drops flits
            (80 ns)             is high                         until the next packet start, and marks status
                                                                reads not valid until a status transfer
==========  ==================  ==============================  ================================================

A ring reset alone does not stop ingest or egress. The pages formed after
it take the reset configuration (region base zero) once it has crossed to
the main domain. After both resets, or after rst_n alone, the block takes
no ingest line until the configuration mirror has delivered its first
transfer. ``ingest_ready`` rises within one transfer, at most six ring_clk
and six clk cycles, after the later reset pin rises. The minimum lengths
cover a full round trip of either mirror, and the interface specifies the
block only for resets at least that long.

The resets count as asserted together when ring_rst_n falls at least four
ring_clk cycles (20 ns) before rst_n rises. A ring reset that falls later
acts either so or as a ring reset alone after rst_n, when ingest may open
with the configuration committed before it. After power-up the resets must
be asserted together, because ingest can otherwise open with the ring
side's undefined power-up configuration. In every case ``ingest_ready``
rises within one transfer after the later reset pin rises.

ring_clk must run while either reset is asserted, in every release, also
while rst_n and ring_rst_n are asserted together. The ring-unit proof of
release 1.3 found this requirement (runs/ring_premise.rst, section 5).
With ring_clk stopped during rst_n, the main domain can take a
configuration transfer from the ring side's power-up state, before the
ring reset has acted and before any clear transfer, and ``ingest_ready``
can then rise while ring_rst_n is still asserted.

5. Port budgets
===============

The port budgets are those of the specification and of the sign-off
configuration. They are counted from the mean clock arrival at the block's
registers on the port's clock, which is the clk registers for every clk
port. Every input is driven by BUFx4_ASAP7_75t_R and every output drives
4 fF. The budgets are given in the following table, as the delay outside
the block.

==========  ==============================  ==========  ======  ========  ========  ==================
Interface   Ports                           Clock       Mode    Input     Output    Left inside
==========  ==============================  ==========  ======  ========  ========  ==================
ingest      ``ingest_*``                    clk         func    300 ps    300 ps    367 ps
egress      ``egress_*``                    clk         func    433 ps    433 ps    234 ps
descriptor  ``desc_*``                      clk         func              270 ps    397 ps
ring        ``ring_in_*``, ``ring_out_*``   ring_clk    func    2.5 ns    2.5 ns    2.5 ns
scan        ``scan_in``, ``scan_out``       clk (0-14)  func    30%       30%       70% of the period
                                            ring_clk
                                            (15)
every port  all                             both        shift   3 ns      3 ns      7 ns of 10 ns
==========  ==============================  ==========  ======  ========  ========  ==================

An input delay of 300 ps means that the signal reaches the pin at most
300 ps after the clock edge reaches the block's clk registers on average.
The clk tree inside the block is part of that reference, and its mean
insertion delay is given in section 9. ``egress_ready`` arrives late from
the DRAM write scheduler and drives only the enable of the egress output
register's clock gate. Its 433 ps budget leaves about 90 ps for the ready
net inside the block (specification, section 8.1), so the block has no
margin to give the top on that pin. ``ingest_ready`` is its register ANDed
with the synchronised reset (interface, section 2), and every other output
comes straight from a flop.

In shift mode scan_en is timed like the other ports, with 3 ns against
clk. It reaches the scan enable of every scan flop and the test enable of
every clock gate of both clocks through its own buffer tree, so a
change of scan_en between shift and capture is timed at each of them. Its paths to the ring_clk flops are timed from clk, so the top must
deliver both clocks from one edge in shift. The tree's insertion delay and
slack are given in section 9.

6. Pin order
============

The order of every pin along its edge, with its layer and position, is in
the pin order page (``doc/pin_order.rst``), and the per-bank latency table
is in ``doc/bank_latency.rst``. Both are generated by ``scripts/pin_order.py``
and ``scripts/bank_latency.tcl`` from the routed layout of the commit that
they name, and ``make handoff-tables`` writes them again. Pins on the west
and east edges are on M4 and pins on the north and south edges on M5, five
tracks (0.24 um) apart. The edges are listed in the following table, each from its south or west end.

=====  ===================================================================================
Edge   Pins in order
=====  ===================================================================================
west   ``ingest_data`` bits 0 to 255 (words 0 to 7), ``ingest_valid``, ``ingest_ready``,
       ``ingest_line`` bits 0 to 5, ``ingest_tag`` bits 0 to 15, ``ingest_data`` bits 256
       to 511 (words 8 to 15), centred on the edge
east   ``desc_valid``, ``desc_data`` bits 0 to 63, ``egress_data`` bits 0 to 255,
       ``egress_valid``, ``egress_ready``, ``egress_last``, ``egress_data`` bits 256 to 511,
       ending 4 um below the north-east corner
north  ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_start``, ``ring_in_data``
       bits 0 to 15, ``ring_out_valid``, ``ring_out_start``, ``ring_out_data`` bits 0 to 15,
       centred 60 um west of the east edge, over the east region
south  ``scan_in`` bits 0 to 15, ``scan_en``, ``rst_n``, ``clk``, ``scan_out`` bits 0 to 15,
       with ``clk`` at the middle of the edge
=====  ===================================================================================

The block upstream of ingest should keep the same word order, so that the
512 data wires do not cross. ``egress_ready`` sits between the two halves
of the egress data, so that its net reaches both halves of the output
register equally.

7. Power
========

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. The
grid has M1 and M2 rails, M5 straps every 4.32 um, M6 and M7 straps every
10.8 um, M8 straps of 1.6 um every 8 um, and M9 straps under the bump
columns. The plane-store banks have denser M5 to M7 straps of their own,
and the extent-log macros denser M5 and M6 straps.

Power enters from the expander's bump array. The block expects a bump
column every 20 um, VDD and VSS in turn, with the VDD columns at
x = 20 + 40k um and the VSS columns at x = 40 + 40k um from the die's west
edge, so that each rail has a bump every 40 um across the die. The bump
rows are 40 um apart and centred on the die's height, and every 16 um
landing pad lies at least 4 um inside the die. Each column stands on four
M9 straps of 1.8 um at a 4 um pitch, because the deck allows M9 no wider
than 2 um.

Sign-off feeds each landing pad at three points along each of the four
straps under it. ``scripts/bump_sources.py`` computes these points from the
M9 straps of the routed DEF, and they stand in ``signoff/rcmp.toml`` under
``[power].sources``. The M9 straps are placed for this bump pattern by
``flow/pdn.tcl``, so a top level with another bump pitch or offset needs
the straps, the source points and the drop analysis done again.

The static drop limit is 2% per rail (14 mV), for the block alone. A top
level that adds its own drop must share the limit out between the levels,
because their drops add. The power and drop of the current layout are given
in section 9.

8. Scan
=======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops, so no
chain crosses a clock and both clocks must pulse in shift mode. Every flop
is a scan flop, including the synchronisers, and scan_en drives the test
enable of every clock gate. The ASAP7 scan flop has an inverting output,
so a chain inverts its data when it passes an odd number of inverting
stages. The scan chain file of the hand-off gives every chain's clock,
length and inversion, and every flop with its position and inversion from
``scan_in`` to ``scan_out``. The chain lengths of the current layout are
given in section 9. The state after a shift is undefined until both resets
have been asserted together. In release 1.2 the ECO's new flops joined the
nearest chain of their clock, and the spare flops (instances ``spare_*``)
stand on no chain, with every input tied low.

9. Figures of the current layout
================================

The figures that depend on the final layout are given in the following
table for release 1.1, which is signed off. Those of release 1.2, the ECO
layout, are compared with them in runs/release_1_2.rst, and specification
section 8.3 breaks its power down. Unless a row names another source, they
come from the whole sign-off run on the layout of commit 7d11ac8 (run record route_06 in ``runs/``,
recorded figures in ``runs/signoff.csv``). A new layout replaces this table
as a whole, from its own sign-off run, ``make clock-report``,
``make bank-latency`` and the scan chain file.

===================================  ========================================================  ======================
Figure                               Value                                                     Source
===================================  ========================================================  ======================
power, TT, testbench workload        207.8 mW, SRAMs from their models                         sign-off power
static drop, VDD                     8.32 mV (1.19%) at the SRAM clock taps in the bank        sign-off ir
                                     field; at the macros 3.9 mV (256x32), 5.0 mV (64x256),
                                     3.2 mV (64x28)
static drop, VSS                     7.93 mV (1.13%) at the SRAM clock taps in the bank        sign-off ir
                                     field; at the macros 3.5 mV (256x32), 4.9 mV (64x256),
                                     5.7 mV (64x28)
setup slack, SS, func and shift      +9.4 ps (ingest_data to its line register)                sign-off slack
hold slack, FF, func and shift       +6.5 ps (a FIFO register to a scan input)                 sign-off slack
egress_ready to the gate enables     setup at least +14.2 ps at SS, hold at least +12.1 ps     sign-off slack
                                     at FF
clock-pin slew, TT                   31.2 ps at most (limit 60)                                sign-off clocks
clk mean insertion and skew          344 ps and 43.9 ps at SS, 205 ps and 34.7 ps at FF        ``make clock-report``
port registers from the clk mean     within 30 ps, worst +24.2 ps at SS                        ``make clock-report``
bank latency                         6 write and 7 read cycles in all 32 banks                 ``make bank-latency``
bank slack                           setup +74.5 to +196.1 ps at SS, hold at least +18.8 ps    ``make bank-latency``
                                     at FF
scan chains 0 to 14                  1,256 flops each, clk                                     scan chain file
scan chain 15                        484 flops, ring_clk                                       scan chain file
scan flops in all                    19,324, every chain flushed without a wrong or unknown    ``make scan-flush``
                                     bit
scan_en tree, shift                  insertion 242 to 612 ps to the scan flops and 173 to      ``make scan-enable``
                                     777 ps to the clock gates at SS; setup +5,915 ps at SS,
                                     hold +74.1 ps at FF
===================================  ========================================================  ======================

The chain lengths follow from the flop count of the netlist, whose clk
flops are split evenly over chains 0 to 14. They were read from the scan
chain file of the same flow run. The whole sign-off of this layout passed
every check (SIGNOFF PASS).

10. Estimates
=============

The SRAM macros have typical-only timing and power models. Every corner
reads the typical timing with a 10% derate, so every slack through a macro,
the per-bank slacks and the SRAM arcs of the Liberty models are estimates.
The macro power is that of the models, and sign-off adds the requirement's
power per macro at full rate (1.5 mW per 256x32, 4 mW per 64x256 and
0.8 mW per 64x28), so the power and the static drop of section 9 are
estimates too.

11. 1.6 GHz grade
=================

11.1 Port budgets
-----------------

The 1.6 GHz grade of release 1.3 (configuration rcmp-1600, specification
section 11) runs clk at 625 ps in release 1.3's outline, with the same
pins, pin order and M9 straps, so the expander's floorplan, top-level
routes and bump map stay as they are. Its port budgets keep each port's
share of the period, as a chip-level budget does, and the grade assumes
that the expander's 1.6 GHz bin does the same. The budgets are therefore
what the grade needs of its neighbours. They are counted as in section 5,
from the mean clock arrival at the block's registers, with the same
driver and load, and are given in the following table as the delay
outside the block.

==========  ==============================  ==========  ======  ========  ========  ==================
Interface   Ports                           Clock       Mode    Input     Output    Left inside
==========  ==============================  ==========  ======  ========  ========  ==================
ingest      ``ingest_*``                    clk         func    281 ps    281 ps    344 ps
egress      ``egress_*``                    clk         func    406 ps    406 ps    219 ps
descriptor  ``desc_*``                      clk         func              253 ps    372 ps
ring        ``ring_in_*``, ``ring_out_*``   ring_clk    func    2.5 ns    2.5 ns    2.5 ns of 5 ns
scan        ``scan_in``, ``scan_out``       clk (0-14)  func    30%       30%       70% of the period
                                            ring_clk
                                            (15)
every port  all                             both        shift   3 ns      3 ns      7 ns of 10 ns
==========  ==============================  ==========  ======  ========  ========  ==================

11.2 egress_ready
-----------------

``egress_ready`` crosses the die, and its top-level route does not scale
with the clock. If the expander keeps the route of its 1.5 GHz bin and
that route takes R ps of the 433 ps budget, the rest scales with the
period, and ready reaches the pin about 406 + 0.063R ps after the mean
clock arrival (0.063 is 1 - 625/667). The block can then meet its own
budget and still fail at the top level. The grade therefore reports two
further figures at SS, from a timing report of its routed database
(``make speed-egress-ready``): the latest egress_ready arrival that the
gate enables of the egress output register meet, and their slack with the
unscaled input delay of 433 ps. They are given in the following table,
from the routed database of runs/grade_1600.rst, with the reference
register that the grade's constraints pick in the flow's timing of both
corners. A top level whose ready arrives no later than the first figure
meets the grade. At the unscaled 433 ps the grade misses by the second
figure, so a top level that keeps the 1.5 GHz route must take at least
that much out of it.

=============================================================  ========================
Figure                                                         Value
=============================================================  ========================
latest egress_ready arrival met at SS, from the mean clock     414.8 ps
arrival
slack of the gate enables at SS, input delay 433 ps            -18.2 ps
=============================================================  ========================
