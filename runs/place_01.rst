..
   ==========================================================================
   place_01.rst : first placement of the full RTL
   ==========================================================================

==============================
Run place_01: first placement
==============================

1. Setup
========

The first full RTL at 16 lanes was synthesized and placed on the designed
floorplan (die 336 x 160 um, banks in mirrored pairs around the spine, line
buffers in a 2 x 2 block) at the 667 ps clock, with every flop swapped for
its scan twin after the floorplan. The figures are at the slow corner with
ideal clocks and placement parasitics, before any timing repair, so they
rest on the typical-only SRAM models and are estimates.

2. Results
==========

The main figures are given in the following table.

=====================================  ==================
Figure                                 Value
=====================================  ==================
cells at synthesis                     46,514
flops                                  17,482
clock gates from the RTL               112
utilization after placement            53.7%
west strip, bank field, east region    21.9%, 31.2%, 44.0%
SLVT share of instances                6.7%
global placement overflow              0.0999
WNS                                    -46.4 ps
TNS                                    -259.3 ps
=====================================  ==================

The worst paths are listed in the following table.

=============================================================  ==========
Path                                                           Slack (ps)
=============================================================  ==========
u_repacker.stage2_pair to the funnel's half_data registers     -46.4
egress_data output ports                                       -23.7
u_store.u_ingest.ready_register from ingest_line, ingest_tag   -11.5
u_encoder.nonzero_count_1                                      -10.8
=============================================================  ==========

3. Diagnosis
============

stage2_pair selects which line-buffer pair feeds the funnel and drives all
512 mux selects through three buffer levels (about 290 ps) before two AO32
gates on a long wire. The register is duplicated per slice of the bus in
the next RTL round. The ingest ready register sees the line index and tag
compare of the incoming line, which is inherent to the truncated-page rule
and has 367 ps after the input delay.

A trial global route gave 1,470 tracks over capacity on 1,373 gcell edges,
0.7% of the die above 100%, worst (111%) at the pin edge of line buffers 0
and 2, where the encoder's write bus and the repacker's read bus meet.

4. Not checked
==============

Clock tree, hold, routing and IR drop were not part of this run. Three
placements of nearly the same scripts gave -43.8, -59.1 and -46.4 ps, so a
difference below about 15 ps between runs is noise.
