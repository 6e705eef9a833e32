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
handoff`` builds them from the final routed database into
``build/rcmp/handoff``, with a README that gives the commit of the layout,
the size of each file and the read-back results. None is kept in the
repository.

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

2. Pin order
============

The order of every pin along its edge, with its layer and position, is in
the pin order page (``doc/pin_order.rst``), and the per-bank latency table
is in ``doc/bank_latency.rst``. Both are generated from the routed layout
of the commit that they name. ``make handoff-tables`` writes them again
from the current routed build, to be committed with a new layout.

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
``build/rcmp/scan/chains.txt``, which the hand-off includes. The state
after a shift is undefined until both resets have been applied.
