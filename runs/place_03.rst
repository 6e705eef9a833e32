..
   ==========================================================================
   place_03.rst : outlines of at most 49,500 um2
   ==========================================================================

=============================================
Run place_03: outlines of at most 49,500 um2
=============================================

1. Cause
========

The outline of 336 x 160 um (53,760 um2) started placement at 55.1%, where
the specification plans 58%, and the west strip (28%) and the east region
(42%) were left half empty after routing. The die area is now bounded at
49,500 um2. Only the bank field's width (181.76 um) is fixed by the macros,
so the width came out of the west strip, the gap between the bank rows and
the line buffers and the strip east of the line buffers, and the height out
of the spine.

2. Trials
=========

Three outlines were run on the frozen RTL of commit ce74c83, each through
placement, the clock tree and global routing (4 threads each, side by side)
and on to detailed routing. The extent-log macros moved from a stack on the
east edge to a side-by-side pair on the south edge, and the egress head
entries joined the output register's placement region (14 um wide), in all
three. Slack is the flow's own at the slow corner. The results are given in
the following table.

========================  ===============  ===============  ===============
Figure                    A: 308 x 160     B: 312 x 157.68  C: 316 x 156.06
========================  ===============  ===============  ===============
die area (um2)            49,280           49,196           49,315
west strip rows (um)      18.0             18.0             19.9
gap to line buffers (um)  2                6                8
utilization at placement  60.2%            60.3%            60.1%
west / field / east       33.9 / 55.9 /    36.1 / 56.2 /    39.0 / 55.8 /
(placed)                  35.2%            36.0%            36.2%
global route overflow     20 edges         102 edges        28 edges
WNS at global route       -133.4 ps        -34.3 ps         -21.9 ps
worst path                encoder to line  egress_ready to  egress_ready to
                          buffer 0 write   output gate      output gate
WNS after routing         -31.5 ps         -28.2 ps         -15.0 ps
========================  ===============  ===============  ===============

In A the line buffers stand 2 um from the bank rows, and the encoder's
write registers have no room between them. The line-buffer write data then
missed by 133 ps at global route, with 740 failing endpoints. B and C miss
only on the egress_ready path to the output register's clock gates, which
the clock tree sets (section 3). C has the least overflow and the best
slack, and it was taken. A first attempt at A with a 3 um gap failed in
global placement, since the strip east of the line buffers was 14.4 um
wide and its rows beside the macros, under 14 um, had been removed
(GPL-0301, 128% in the egress region).

3. Clock tree on outline C
==========================

The first routed C put the output register's gate copies from -35.5 to
+26.0 ps against the clk registers' mean (target +12 ps), because each copy could only choose among
three tree levels. The late-enable gates now take the latest level that
leaves their registers no later than the target and one buffer in front of
the gate for the rest, and each copy drives 16 registers instead of 32,
which cut the copy's own insertion delay (about 120 ps at 32). The port
registers of every leaf net more than 6 ps ahead of the clk registers'
mean got a buffer of their own (24 leaf nets). The egress_ready miss after
routing went from -28.3 to -7.2 ps in the flow's figures.

=====================================  =============  =============
Figure (flow, slow corner)             before         after
=====================================  =============  =============
late gate copies against the mean     -35.5 / +26.0  -5.7 / +21.5
WNS at global route                    -44.0 ps       -12.6 ps
WNS after routing and ECO              -28.3 ps       -7.2 ps
=====================================  =============  =============

4. Not checked
==============

The trials were judged on the flow's own timing, global-route overflow and
region utilization. Sign-off was not run on A, B or the first C; the chosen
outline is signed off with the RTL that followed (runs/route_04.rst).
