..
   ==========================================================================
   place_02.rst : RTL rounds against the placed worst paths
   ==========================================================================

=========================================
Run place_02: RTL rounds at placement
=========================================

1. Setup
========

Each round changed the RTL, passed the testbench, and was synthesized and
placed on the same floorplan as place_01. Slack is at the slow corner with
ideal clocks, placement parasitics, scan flops, clock gates, OCV and
uncertainty, before the flow's timing repair. The flow itself changed
during these rounds (macro placement, scan stitching), so the original RTL
was placed again on the newer flow as the reference.

2. Results
==========

The rounds are listed in the following table.

=====  ========================================================  =================  =========
Round  RTL change                                                WNS / TNS (ps)     Failing
=====  ========================================================  =================  =========
base   original RTL, newer flow                                  -107.8 / -4034.6   188
r1     discard counter in bytes, line total in 7-bit parts,      -64.9 / -153.5     6
       header lengths a stage earlier, stage-2 select copies,
       funnel select copies, output-port flops alone
r2     reads-owed count in parts, FIFO read selects one-hot      -30.6 / -128.4     14
r4     encoder leaf registers, finer read selects, ready copy    -19.2 / -54.0      8
r8     ingest page-state copy                                    -48.7 / -227.0     8
r11    state copy one register a half, 16-bit read selects       -12.7 / -20.6      3
r12    second copy of the allocation register (committed)        -33.4 / -405.4     13
=====  ========================================================  =================  =========

Synthesized cells rose from 46,599 to 47,910 and flops from 17,652 to
18,287, almost all of it copies of select registers.

3. Diagnosis
============

The base run's worst paths were the egress output ports (-108 ps, output
flops placed far from their pins), the funnel into the FIFO (-89 ps), the
ingest ready loop (-39 ps) and the funnel's source select (-37 ps). The
common cause was fan-out: single select registers drove 512 to 5,600 mux
inputs, so the placer could not put them near all their loads. Copying them
per 16- or 64-bit part removed every internal path below -12 ps.

What remains is one region: the funnel, the FIFO write, the FIFO read mux
and the output flops share about 130 um of wire between the line buffers
and the east edge, and placement decides which of the three misses. In r11
the egress ports missed by 12.7 ps and the funnel passed by 40 ps; in r12 the
funnel missed by 33.4 ps and the ports passed by 40.8 ps. A difference of
20 ps between two placements of nearly the same RTL is placement noise.

4. Next
=======

The flow must keep the FIFO and output flops at the east edge (a region or
placement guide). If that fails, a register at the FIFO input adds one
cycle of latency, needs a FIFO of 13 lines, and costs about 1,000 flops.
scan_out misses by 6 ps because the chain ends sit in the banks, and
fast-corner hold at the extent-log SRAM inputs reads -6 ps before the clock
tree.
