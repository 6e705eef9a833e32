Release 1.2 is an ECO on the layout of release 1.1. A ring write to STATUS
(0x10) now clears the sticky flags line_error and discard by the event
counts that a STATUS read returns in bits 8:3 and 14:9 (interface section
4.6). The pins, the pin order, the outline and the place of every cell of
release 1.1 are unchanged.

For the top level, the following views changed:

* rcmp.v and rcmp_physical.v hold the new logic (134 registers, among them
  a third mirror between ring_clk and clk) and 64 groups of spare cells.
* The timing models (rcmp_SS.lib, rcmp_FF.lib) and the SPEF were written
  again from the ECO layout, so every arc and net carries the ECO's own
  figures.
* chains.txt lists the new flops: clk flops in chains 0 to 14, ring_clk
  flops in chain 15. The spare flops stand on no chain.
* The SDC files add the bounds of the new mirror's crossings.
* The clock trees keep every buffer of release 1.1. The new flops hang on
  existing leaves, and two groups of new clk flops on two new leaf
  buffers, copies of existing leaf drivers fed from the same nets.
