Release 1.3 is a metal-only ECO on the layout of release 1.2. A read-only
register REVISION at ring address 0x1F now reads 0x0103 (interface section
4.2); releases 1.1 and 1.2 read 0x0000 there. Every cell of release 1.2
keeps its master, place and orientation, fill included, and the pins, the
pin order and the outline are unchanged. The logic was wired from nine
spare cells of groups 48 and 52, beside the ring node.

For the top level, the following views changed:

* rcmp.v and rcmp_physical.v connect the nine spare cells. No cell was
  added, removed or resized.
* Only M1 to M4 and the vias V1 to V3 changed. M5 to M9 and V4 to V9 hold
  every shape of release 1.2, so the upper masks can be reused.
* The timing models (rcmp_SS.lib, rcmp_FF.lib) and the SPEF were written
  again from the ECO layout. The new logic lies between the ring node's
  address registers and its ring_out_data registers, inside the ring_clk
  domain, so no port arc of the ring interface changed its path; their
  figures may move by the reextraction of the rerouted nets.
* chains.txt, the clock trees and the SDC files are those of release 1.2.
