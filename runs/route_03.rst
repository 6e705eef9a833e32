..
   ==========================================================================
   route_03.rst : macro power grid, whole sign-off run on the frozen RTL
   ==========================================================================

=================================================
Run route_03: macro power grid, whole sign-off run
=================================================

1. Cause
========

The second whole sign-off run, on the route_02 layout with M9 straps of
1.8 um and bump sources on the routed grid, passed every check but ir. The
drop reached 75.2 mV on VDD (10.7%) and 31.4 mV on VSS at the extent-log
macros and 17 mV at the bank SRAMs, against 14 mV. Each bank is 8.36 um
wide, and the core grid's 0.12 um M5 straps at 4.32 um and M6 straps at
10.8 um gave it about two feeds a rail.

2. Attempts
===========

Each attempt was judged with ``--only power,ir,slack,electrical`` on its
own routed layout. Drops are the worst VDD and VSS figures, in mV.

=====  ===========================================================  ==============  ==============  ============
No.    Grid and placement                                           Extent log      Elsewhere       Flow setup
=====  ===========================================================  ==============  ==============  ============
1      core grid only (route_02 layout)                             75.2 / 31.4     18.4 / 16.3     +12.8 ps
2      dense M5, M6, M7 over banks and line buffers, log macros     34.2 / 16.9     12.6 / 6.2      +10.6 ps
       with M5 and M6 on the core's M7
3      as 2, log macros side by side on the bottom row              39.9 / 14.9     n/a             +8.0 ps
4      dense grid over banks only, line buffers on the core grid,   34.2 / 16.9     12.3 / 7.7      +17.2 ps
       log macros as in 2 (this layout)
5      as 4, log macros on the dense grid, both rails' M8 over      36.1 / 14.5     n/a             +5.7 ps
       each
6      as 5, log macros stacked between the VDD and VSS bump        7.4 / 9.2       n/a             +5.6 ps
       columns at x = 300 and 320 um, about the bump row
=====  ===========================================================  ==============  ==============  ============

Dense straps over the line buffers overflowed global routing under the
funnel's wires (attempt 3 read -105 ps at global route before the line
buffers went back to the core grid). The extent-log macros did not follow
the grid: sign-off gives each 4.96 mW, the Liberty's 4.16 mW at the
workload plus the 0.8 mW that the requirements assume for the whole macro,
in 88 um2, six times a bank's power density. Only a place beside the
bumps (6) brought them within the limit, at 1.06% and 1.31%, with setup
+11.4 ps and hold +7.9 ps at sign-off. Its clock tree, however, put the
ingest port registers 33.5 ps before the mean arrival at the clk registers
at SS, outside the 30 ps window, and a tap reference at that mean for the
late-enable gates left them at -32.9 ps. Layout 4 was kept, and the IR drop
at the extent log stays open.

A scan enable leaf buffer of BUFx4 left two clock-gate SE pins at 346 ps of
slew at SS (limit 320 ps) in attempt 3; the leaves are now BUFx6f.

3. Whole run
============

``signoff run signoff/rcmp.toml --record`` on commit cac69f4 passed 27
checks and failed ir only. The main figures are given in the following
table, and runs/signoff.csv holds the recorded ones.

==============================  ===================================
Figure                          Value
==============================  ===================================
setup slack, SS, func and shift +23.6 ps
hold slack, FF                  +7.4 ps
power, TT, bench workload       263.6 mW (SRAMs from their models)
IR drop VDD / VSS               4.89% / 2.41% at the extent log
die / core                      53,760 / 51,581 um2
cells at synthesis              49,397
routed cells                    64,580 (SLVT 7.0%)
DRC, LVS, routing               clean
==============================  ===================================

The failing items, as reported:

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.8851 % (at most 2), 34.2 mV at u_extent_log.u_info_sram.u_macro (326.509, 5.28)
         fail drop/VSS: 2.4127 % (at most 2), 16.9 mV at u_extent_log.u_info_sram.u_macro (326.509, 4.896)

4. Own checks
=============

The project's scripts on this layout gave the following figures.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
scan flush                             16 chains, 19,320 flops, no wrong or unknown bit
port registers                         1,408 within 30 ps of the mean arrival at their clock's
                                       registers, worst -29.0 ps at SS (ingest line_data[14])
clock tree, clk                        skew 49.0 ps and mean insertion 322 ps at SS, 29.8 ps and
                                       194 ps at FF
SRAM clock offset                      52 to 127 ps ahead of the input registers at SS, 15 to
                                       78 ps at FF
per-bank latency                       6 write and 7 read cycles in all 32 banks; setup slack
                                       +91.4 to +198.8 ps, hold slack +17.7 ps at least
CI, clean clone                        15 steps passed in 15 minutes; its layout equals this one
=====================================  ==========================================================

5. Not done
===========

The extent-log drop stays open. A place under a bump column and a smaller
power model for the 64x28 macro are the next steps. The equivalence
checker's run on the routed netlist ended without an answer after 40
minutes; sign-off's equiv and rtl checks carry that proof.
