..
   ==========================================================================
   integration.rst : notes for integrating rcmp into the expander
   ==========================================================================

=========================
rcmp integration notes
=========================

1. Views
========

The block is handed over as the views in the following table. ``make
handoff`` builds them from the repository into ``build/rcmp/handoff``,
with a manifest of their sizes and the commit; none is kept in the
repository.

====================  =========================================================
File                  Contents
====================  =========================================================
rcmp.gds              layout, after the GDS merge
rcmp.lef              abstract of the routed block
rcmp.v                routed netlist without physical-only cells
rcmp.spef             parasitics from the flow's extraction
rcmp_SS.lib           timing view at SS, written in a session of its own
rcmp_TT.lib           timing view at TT
rcmp_FF.lib           timing view at FF
rcmp_func.sdc         constraints of the functional mode
rcmp_shift.sdc        constraints of the scan shift mode
pin_order.txt         every signal pin with its edge, layer and position
bank_latency.rst      write and read cycles and worst slack of each bank
chains.txt            scan chains, flop by flop, with their inversions
====================  =========================================================

The SDC files source the sign-off command's helper for the port budgets,
which counts them from the mean clock arrival at the registers. The SRAM
timing in every Liberty view is the typical-only model's, with a 10%
derate.

2. Pin order
============

2.1 West edge
-------------

Ingest pins run up the west edge. ``ingest_data`` word 0 (bits 31:0) is at
the south end and word 15 at the north end, each word in bit order from
south to north. ``ingest_valid``, ``ingest_ready``, ``ingest_line`` and
``ingest_tag`` lie between words 7 and 8. The upstream block should keep
the same word order to avoid a crossing of 512 wires.

2.2 East edge
-------------

Egress pins run up the east edge in bit order, ``egress_data`` bit 0 at the
south end. ``egress_valid``, ``egress_ready`` and ``egress_last`` lie
between bits 255 and 256, so that the late ready reaches both halves of the
output register equally. The descriptor pins (``desc_valid``, then
``desc_data`` bits 0 to 63 going north) lie south of egress bit 0.

2.3 North and south edges
-------------------------

The ring pins, ``ring_clk`` and ``ring_rst_n`` lie on the north edge over
the east region. ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out`` lie on the south edge near its middle.

3. Clocks and resets
====================

clk and ring_clk are asynchronous. Both resets may be asserted at any time
without regard to either clock, and must be held for at least 64 clk cycles
(rst_n) and 16 ring_clk cycles (ring_rst_n) with the clock of their domain
running. After rst_n the block takes no ingest line until the configuration
mirror has delivered its first transfer, about 40 ns after both resets have
ended.

4. Power
========

The block expects one VDD and one VSS bump every 40 um along its M9 straps,
VDD and VSS columns 20 um apart, with a 16 um landing pad on each. The
static drop limit of 2% per rail is for the block alone. A top level that
adds its own drop must share that limit out between the levels.

5. Scan
=======

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
are on clk and chain 15 on ring_clk, so both clocks must pulse in shift
mode. The ASAP7 scan flop has an inverting output, so a chain inverts the
bits that pass an odd number of inverting stages. The order and the
inversion of every chain are written by the flow to
``build/rcmp/scan/chains.txt``. The state after a shift is undefined until
both resets have been applied.
