..
   ==========================================================================
   route_02.rst : egress head entries, leaf-level gates, first whole run
   ==========================================================================

===================================================
Run route_02: egress timing closed, first whole run
===================================================

1. Cause
========

In route_01 the only failing path ran from egress_ready to the enables of
the egress output clock gate, 36 ps short at SS. Two causes added up. The
gate's copies sat at the head of their own subtrees, so their clock pins
came 110 to 140 ps before the registers. The gated group also held the
FIFO read pointer and its 384 one-hot select flops, which the placer
spread over the FIFO, about 100 um from the east edge, so the ready net
needed long wires. A first clock-tree change that hung the copies at leaf
level made this worse (-132 ps), because repair strung seven inverters on
the enable net to reach the far copies.

2. Fixes
========

The following changes went into this run, each at the stage it concerns.

==========  ===========================================================================
Stage       Change
==========  ===========================================================================
RTL         Two head entries between the FIFO and the output register (commit ce74c83).
            The read pointer moves to clk, and egress_ready gates only the 520 flops
            of the output register.
placement   A region holds the output register within 10 um of the east edge
            (``flow/port_regions.tcl``). Without it the placer put egress_data[127]
            at x = 225 um and the output paths missed by 57 ps.
clock tree  Late-enable gates are copied to 32 registers each, drive them directly
            and take their clock from the tree level that puts them about 20 ps after
            the port registers' mean; their enables get a two-level tree of their own
            (``flow/cts.tcl``).
routing     The P&R tool's repair on extracted wires runs after detailed routing
            (``tools/eco.tcl``). Timing was met, and it changed nothing.
==========  ===========================================================================

3. Results
==========

The flow's own slack after each stage, and sign-off's on the routed DEF,
are given in the following table (ps; setup at SS, hold at FF).

=========================  ==========  ========  ==========  ========
Stage                      route_01    route_02  route_02    route_02
                           setup       setup     hold        failing
=========================  ==========  ========  ==========  ========
placement, before repair   -33.4       -43.7     -6.0        8
clock tree                 n/a         +6.8      +10.0       0
global route               n/a         -10.4     +8.2        2
detailed route             n/a         +12.8     +8.8        0
sign-off, routed           -36.2       +17.8     +8.6        0
=========================  ==========  ========  ==========  ========

Sign-off slack and electrical pass in both modes at SS, TT and FF. The
whole sign-off run on this layout (``signoff run signoff/rcmp.toml``)
passed lock, size, placement, structure, grid, crossings, coverage, bench,
equiv, lvs, rtl, parasitics, electrical, slack, corners, macros, routing,
power, gatesim and mutants, and failed three items:

========  ======================================================================  ==========================
Check     Item                                                                    Cause
========  ======================================================================  ==========================
design    bench/runs: 13 runs (at most 12)                                        a 13th bench run
drc       M9.W.5: 16 of 'Max. width of M9 : 2000nm'                                10 um M9 straps
ir        power.sources ['M9', 11.5, 14.0] lies on no wire of VDD                 sources from an old grid
========  ======================================================================  ==========================

The bench run was folded into oneline_burst (commit a4b4b72). The M9
straps and the bump sources are changed for route_03.

4. Own checks on this layout
============================

The project's scripts gave the following figures.

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
scan flush (``make scan-flush``)       16 chains, 19,320 flops, no wrong or unknown bit
port registers (``make clock-report``)  1,423 within 30 ps of their clock's port mean (worst
                                       +22.2 ps at SS)
per-bank latency                       6 write and 7 read cycles in all 32 banks; worst setup
(``make bank-latency``)                108.1 ps (half 1, bank 9), worst hold 16.6 ps
SLVT share (``make routed-checks``)    6.5% of 64,169 cells
region utilization                     west 28.1%, bank field 47.9%, east 41.2%
=====================================  =========================================================

The clock report gave 32.8 ps of skew and 308 ps mean insertion over
18,836 registers at SS (23.5 ps and 187 ps at FF). Bank SRAMs are clocked
70 to 106 ps ahead of their input registers at SS and 50 to 56 ps at FF;
three line buffers are up to 4.7 ps behind theirs at FF, where hold
buffers carry the 50 ps SRAM hold.
