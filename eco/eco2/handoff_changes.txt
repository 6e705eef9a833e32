Release 1.3 is a metal-only ECO on the layout of release 1.2. A read-only
register REVISION at ring address 0x1F now reads 0x0103 (interface section
4.2); releases 1.1 and 1.2 read 0x0000 there. Every cell of release 1.2
keeps its master, place and orientation, fill included, and the pins, the
pin order and the outline are unchanged. The logic was wired from nine
spare cells of groups 48 and 52, beside the ring node.

For the top level, the following views changed:

* rcmp.v and rcmp_physical.v connect the nine spare cells. No cell was
  added, removed or resized.
* The changed wires lie on M1 to M4 and the vias V1 to V3. M5 to M9 and
  V4 to V9 hold every shape of release 1.2, so their masks can be reused.
* The timing models (rcmp_SS.lib, rcmp_FF.lib), the SPEF and the resolved
  SDC files were written again from the ECO layout. Against release 1.2's
  views built from the same checkout, only the ring ports (ring_in_*,
  ring_out_*, ring_clk, ring_rst_n) and the scan ports of the ring_clk
  chain (scan_in[15], scan_out[15]) changed, by at most 1.5 ps in any
  table value and 0.02 ps in the ring_clk port budgets. No arc of the clk
  domain changed.
* rcmp.lef, chains.txt, pin_order.rst, bank_latency.rst and the clock
  trees equal those of release 1.2.
