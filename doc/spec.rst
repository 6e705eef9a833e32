..
   ==========================================================================
   spec.rst : rcmp specification, floorplan and clocking
   ==========================================================================

======================================
rcmp bit-plane page recompressor
======================================

1. Design
=========

rcmp is the page recompressor of one memory channel of a GPU memory
expander. It is one flat ASAP7 block clocked at 1.5 GHz, with 38 SRAM
macros: 32 plane-store banks, four line buffers and two extent-log macros.
Pages of 4 KiB arrive on the west edge as 64 lines of sixteen 32-bit words.
Each word is replaced by its difference from the previous word, each line is
transposed into bit-plane fragments, and the fragments are written, rotated
by line index, into a banked plane store. The encoder reads every page back
one plane pair at a time, XORs neighbouring planes, codes runs of zero
planes into a header and passes nonzero planes unchanged. The repacker
aligns base, header and planes into 512-bit lines that leave on the east
edge, and a 64-bit descriptor for each page leaves beside them once the
page's last line has been accepted. Configuration and status travel on a
16-bit register ring that enters on the north edge.

The block sustains one ingest line per cycle (one page per 64 cycles) for
every page with at least one zero plane after the XOR step, with
``egress_ready`` high, and returns to that rate after any disturbance. The
ports, registers, formats and reset behaviour are specified in the rcmp
interface document. This document gives the implementation: units,
pipeline, memories, floorplan, clocking and budgets.

The parameter ``LANES`` (8 or 16) sets the word lanes and the banks of each
plane-store half. It is 16 (section 10).

2. Clocks, resets and modes
===========================

The block has two clocks, each with its own reset. Their properties are
given in the following table.

==========  ===========  ============  ===========  ==========================
Clock       Period func  Period shift  Reset        Minimum reset length
==========  ===========  ============  ===========  ==========================
clk         0.667 ns     10 ns         rst_n        64 clk cycles (43 ns)
ring_clk    5.0 ns       10 ns         ring_rst_n   16 ring_clk cycles (80 ns)
==========  ===========  ============  ===========  ==========================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks in both
modes. Timing is signed off at SS 0.63 V 100 C and FF 0.77 V 0 C with 5%
OCV, and 10% on the SRAM macros, which have a typical view only.

Each reset pin is sampled by a two-flop synchroniser in its own domain
(``rcmp_reset_sync``), because no ASAP7 scan flop has an asynchronous
reset. Every other flop has a synchronous reset or none. The minimum rst_n
length is set by the status mirror: after rst_n is asserted the ring side
may hold its acknowledge for up to two synchroniser delays and one ring_clk
cycle (15 ns), and the main side must see it low before its own
synchroniser is released. 64 cycles (43 ns) cover that round trip with
margin. The ring reset covers the same round trip of the configuration
mirror in ring_clk cycles.

Two modes are signed off. In func, scan_en is low and both clocks run at
their functional periods. In shift, both clocks run at 10 ns from one edge,
and scan_en is timed as an input like every other port, so its changes
into and out of shift are timed at every scan flop and clock gate. Every flop is a scan flop, including the synchronisers. Chains 0 to
14 hold clk flops and chain 15 the ring_clk flops, so no chain crosses a
clock. No chain ends on the first stage of a synchroniser. scan_en drives
the test enable of every clock gate.

3. Units
========

The RTL is written by hand, one module per file, with SRAMs, clock gates and
synchronisers behind wrappers. The units are listed in the following table.

=================  ============================================================
Module             Function
=================  ============================================================
rcmp               top level, reset synchronisers
rcmp_store         plane-store side: ingest to de-skewed plane data
rcmp_ingest        handshake, slot allocation, tag and index checks, base
rcmp_delta         sixteen lane subtractors, modulo 2^32
rcmp_write_xbar    rotation inside each lane, transpose, two spine stages
rcmp_bank          bank input register, SRAM wrapper, output register
rcmp_read_xbar     half select, two spine stages, inverse rotation
rcmp_store_ctrl    slot states, read issue, ingest-priority arbitration
rcmp_encoder       neighbour XOR, zero detection, header, line-buffer writes
rcmp_repacker      line-buffer reads, funnel shift, egress FIFO, output stage
rcmp_extent_log    extent log, descriptor, offset count
rcmp_ring          ring node, both mirrors and the status counters
rcmp_ring_node     ring protocol, registers, snapshot
rcmp_mirror        four-phase mirror between the clocks
rcmp_status        status counters and sticky bits
rcmp_sram_*        SRAM wrappers
rcmp_clock_gate    clock gate wrapper
rcmp_sync          two-flop synchroniser
rcmp_reset_sync    reset synchroniser
=================  ============================================================

The ring node's read mux returns the release number at REVISION (rcmp
interface document, section 4.2) as a constant, 0x0103 in release 1.3.
Releases 1.1 and 1.2 have no such register and read 0x0000 there. The
constant is not part of the snapshot, and REVISION is not a snapshot
address.

4. Pipeline
===========

4.1 Write path
--------------

The write path has a fixed latency and never stalls once a line has been
accepted. Its stages are listed in the following table, counted in clk
edges after the edge that accepts the line.

====  ==================================================  ============================
Edge  Stage                                               Place
====  ==================================================  ============================
0     ingest register                                     west edge
1     delta register                                      west strip
2     rotation inside each lane, transpose                west end of the spine
3     spine stage                                         first third of the spine
4     spine stage                                         second third of the spine
5     bank input register (data, address, write enable)   beside each bank column
6     SRAM write                                          every bank
====  ==================================================  ============================

4.2 Read path
-------------

The read path also has a fixed latency and never stalls. Its stages are
listed in the following table.

====  ==================================================  ============================
Edge  Stage                                               Place
====  ==================================================  ============================
0     read request (half, slot, pair, group)              store control
1     spine stage                                         middle of the spine
2     bank input register, bank address                   beside each bank column
3     SRAM read                                           every bank
4     bank output register                                beside each bank column
5     half select, spine stage                            spine
6     spine stage                                         east end of the spine
7     inverse rotation register, de-skewed data           encoder
====  ==================================================  ============================

Every bank has the same latency, 6 cycles for a write and 7 for a read, so
one arbitration point serves both halves. At 8 lanes a line is two slices,
the spine has one stage fewer, and both slices of a line are written by
edge 6.

4.3 Plane store arbitration
---------------------------

Page k goes to half k mod 2, into the next free slot of that half. At full
rate each half is written for 64 cycles and read for 64 cycles in every 128.
The first read of page k is issued four cycles after its line 63 is
accepted, so that it reaches the banks in the cycle after the last write.
Ingest has priority at a half: a read that would meet a write in the same
half is not issued, which store control knows from the lines accepted three
cycles earlier.

A slot is released to ingest three cycles before the last read of its page
is issued, when its half is full, no page is open in that half and no
accepted line is still on its way to it. Otherwise it is released in the
first later cycle in which these hold. ``ingest_ready`` is a register and
the write path is three cycles longer than the read path to the banks, so
this lets the next page's first write reach the banks in the cycle after
that read. Without
it a full store settles at 64 lines in 65.5 cycles (0.977 lines per cycle).

4.4 Encoder and repacker
------------------------

The encoder reads a page as 64 plane-pair quarters, slice group ascending
and pair descending, so that plane j+1 of a quarter is at hand when plane j
is XORed. At 8 lanes a read brings a sixteenth of four planes, so four
consecutive groups of one pair are read innermost and gathered into a
quarter of each plane before the line-buffer write. The encoder writes the
XORed quarters into line-buffer pair k mod 2 and
completes the header after the last quarter. The repacker then reads only
the nonzero planes, half a plane (512 bits) a cycle, and funnel-shifts
every line by the base-and-header length S, which is constant within a
page.

A pair is written for 64 cycles and read for at most 62, with at most two
idle cycles between, so the page rate holds for every page with a zero
plane. The encoder must issue a page's first plane-store read about eight
cycles before its first write reaches the pair, while the repacker may
still have up to six reads left there. It issues only when those reads,
the funnel pipeline and the page's tail line fit in the free entries of the
egress FIFO, so that they complete whatever ``egress_ready`` does. With six
reads, three funnel stages and one tail line, the FIFO needs at least ten
entries.

4.5 Egress output stage
-----------------------

``egress_ready`` arrives 433 ps into the 667 ps cycle. It drives only the
enable of the output register's clock gate. The output register also loads
when it is empty and in reset; those registered terms enter on the gate's
test enable, ORed with scan_en, off the ready path. The repacker and the
page close advance on the registered acceptance.

Two head entries sit between the FIFO and the output register. The FIFO
read pointer fills them on clk alone, and the output register takes them
in turn. The output register tells the head each line it takes through a
toggle, which the head reads one edge later. That entry is then filled
again on the same edge, and the output register, which takes the other
entry meanwhile, sees no gap, so a line leaves every cycle while
``egress_ready`` stays high. The head adds one cycle between the FIFO and
the port. The FIFO's free entries count from the head fills, which keeps
the credit rule of section 4.4 unchanged.

With the read pointer behind the ready gate, the gated registers spread
over the FIFO, 100 um from the east edge, and the ready net could not reach
them within its budget. With the head, the gated group is the 520 flops of
the output register alone. The output register and both head entries are
held by a placement region within 14 um of the east edge, so the wire from
the head to the output register is short and the long wire is the FIFO's,
which has a whole cycle.

5. Memories
===========

The memories are listed in the following table.

=============  ================  =====  ===============  =============================================
Group          Macro             Count  Size (um)        Use
=============  ================  =====  ===============  =============================================
plane store    fakeram7_256x32   32     8.36 x 42.0      two halves of 16 banks, four page slots a half
line buffers   fakeram7_64x256   4      33.25 x 46.8     two ping-pong pairs, one page of planes a pair
extent log     fakeram7_64x28    2      14.63 x 6.0      64 page records: offset; tag, zeros, error
=============  ================  =====  ===============  =============================================

Bank word {plane 2p+1, plane 2p} of slice s is written to bank
(p + s) mod 16 at address 64 x slot + s, so a slice writes every bank once.
The rotation is done inside each lane before the transpose: lane f rotates
the sixteen bit pairs of its word by s, and bank b then takes bit pair b of
every lane by fixed wiring. The encoder reads pair p of slice group g from
bank b at address 64 x slot + 16g + ((b - p) mod 16), so a read also
touches every bank once, and the inverse rotation by p restores slice
order. This is the skewed storage scheme of *Enhancing Multistage
Interconnection Network Performance in Computer and Telecommunications
Systems* (section 4.3.2, Skewed Storage Schemes), with a skew of one bank
per row. The rotators are four-level logarithmic shifters, each of whose
levels is one exchange stage of the shuffle-exchange network of *A
high-performance ATM switch based on modified shuffle-exchange network*
(section 2), which routes every cyclic shift without conflict.

Quarter q of plane j goes to line-buffer macro (j + q) mod 2 of its pair at
address 4 x (j div 2) + q, so a plane pair is written in one cycle to both
macros and half of any plane is read in one cycle from both.

The SRAM inputs need 50 ps of hold at every corner. The macro clock pins are
clocked ahead of their bank registers by a planned offset (section 7), and
the bank input register has about 460 ps to the macro.

Each macro's clock is gated on its access. The SRAM wrapper puts a clock
gate in front of the clock pin, enabled by the macro's own access enable
(ce_in), with scan_en on its test enable like every other gate. This is
done because the macro timing views charge about 1.3 pJ to each edge of the
clock pin whether or not the macro is accessed, about 4 mW a macro on a
free-running clock. A bank's gate enable is its input register and an
extent-log macro's is a register of the extent log. A line buffer's is one
level of logic from the encoder's write registers and a read flop beside
the buffer. A ring read of the same index as the ring read of the cycle
before is not sent to the extent-log macros, because their outputs still
hold that record. They are therefore clocked only a few times a page.

6. Floorplan
============

6.1 Outline
-----------

The block is a rectangle of 316 x 156.06 um (49,315 um2), wide east-west,
with a core margin of 2.16 um on every side. Data flows from west to east.
The outline is derived from the planned starting utilization of 58%. The
macros take 17,636 um2 and the standard cells about 9,900 um2 at the start
of placement (scan flops, taps and port buffers in, before timing repair),
so the core needs about 47,500 um2. The height is fixed by the bank rows
(2 x 42 um) and a spine of about 68 um, which carries both crossbars and
the bank registers, so the core is 151.74 um (562 rows) high. That leaves
about 312 um of core width, which is divided as in the following table.

=================  ========================  =====================================================
Region             Position (um)             Contents
=================  ========================  =====================================================
west strip         x 0 to 22.1               ingest register, delta, lane rotation, ingest pins
north bank row     x 22.1 to 203.8,          half 0, banks 0 to 15 from west to east
                   y 111.9 to 153.9
south bank row     x 22.1 to 203.8,          half 1, banks 0 to 15 from west to east
                   y 2.2 to 44.2
spine              x 22.1 to 203.8,          spine stages of both crossbars, bank registers
                   y 44.2 to 111.9
east region        x 203.8 to 316            encoder, line buffers, repacker, FIFO, extent log
egress strip       x 298.3 to 316            egress head entries and output register
ring node          x 226 to 275, y 6 to 25,  ring registers and mirrors
                   south-east corner
=================  ========================  =====================================================

Only the bank field's width is fixed by the macros, eight mirrored pairs at
a pitch of 22.72 um (181.76 um). The west strip keeps 19.9 um of rows for
about 1,100 um2 of cells, near 40% after routing. The line-buffer block is
86.5 um wide (two 33.25 um macros and a 20 um pin channel) and stands 8 um
east of the bank rows. The egress strip east of it must hold rows of at
least 14 um beside the macros, since shorter row pieces get no taps, so it
is 15.5 um wide.

Three outlines near the target area were placed and globally routed. The
results are given in the following table (flow figures at the slow corner,
before sign-off).

======================  ===============  ===============  ===============
Figure                  308 x 160 um     312 x 157.68 um  316 x 156.06 um
======================  ===============  ===============  ===============
west strip, gap         18 um, 2 um      18 um, 6 um      19.9 um, 8 um
utilization, placed     60.2%            60.3%            60.1%
overflow, global route  20 edges         102 edges        28 edges
worst slack, global     -133 ps          -34 ps           -22 ps
route
worst path              encoder to line  egress_ready     egress_ready
                        buffer write     gate enable      gate enable
======================  ===============  ===============  ===============

With a 2 um gap the encoder has no room between the bank rows and the line
buffers, and its line-buffer write data missed by 133 ps. The 316 x 156.06
outline has the least overflow and slack, and was taken. Its gate-enable
miss was in the clock tree (section 7) and not in the floorplan.

The outline is frozen with the RTL. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen figures are
given in the following table.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
die                                    316 x 156.06 um, 49,315 um2, 2.02:1
core                                   311.68 x 151.74 um, 47,294 um2
macros                                 17,636 um2 (37% of the core)
utilization at placement               60.1% (macros and cells)
=====================================  =====================================

6.2 Macros
----------

Banks are placed in mirrored pairs, one of each pair flipped about the
vertical axis, so that the pins of both face one 6 um channel. The
channels carry wires only and lie under hard placement blockages, and the
bank registers stand in the spine at their column. Bank b of half 0 stands
directly over bank b of half 1, so one write column feeds both. The north
row is flush with the top core row and the south row with the bottom one,
so that the rows beside them are at least 14 um tall and get taps.

The line buffers form a 2 x 2 block whose pins face an 18 um channel
between its columns, where the encoder's write bus and the repacker's read
bus meet. Pair 0 (buffers 0 and 1) is the upper pair. The two extent-log
macros stand side by side in the south-east corner, flush with the core's
bottom edge and below the descriptor pins, and turn their pins to a 4 um
channel between them.

6.3 Pins
--------

Ingest pins follow the word lanes up the west edge, word 0 at the south,
with the handshake, line index and tag between words 7 and 8. Egress data
follows bit order up the east edge, with egress_valid, egress_ready and
egress_last between bits 255 and 256, so that the ready net reaches both
halves of the output register equally. The descriptor pins lie south of the
egress data. The ring pins, ring_clk and ring_rst_n sit on the north edge of
the east region, and clk, rst_n and the scan pins on the south edge near its
middle. Signal pins are on M4 and M5.

6.4 Spare cells
---------------

The layout of release 1.2 carries groups of spare cells for later
metal-only fixes. They stand on free sites of the routed design, and no
other cell moved to make room for them. Each group contains the cells of
the following table, with instance names that begin with ``spare_``.

============  ===================  =====  ==========  ========================
Cell          Master               Count  Area (um2)  Inputs
============  ===================  =====  ==========  ========================
inverter      INVx2_ASAP7_75t_L    2      0.117       tied low
buffer        BUFx2_ASAP7_75t_L    1      0.073       tied low
buffer        BUFx4_ASAP7_75t_L    1      0.102       tied low
NAND2         NAND2x1_ASAP7_75t_L  1      0.087       tied low
NOR2          NOR2x1_ASAP7_75t_L   1      0.087       tied low
AOI21         AOI21x1_ASAP7_75t_L  1      0.117       tied low
OAI21         OAI21x1_ASAP7_75t_L  1      0.117       tied low
AO22          AO22x1_ASAP7_75t_L   1      0.131       tied low
scan flop     SDFHx1_ASAP7_75t_R   2      0.729       CLK, D, SE and SI low
clock gate    ICGx1_ASAP7_75t_R    1      0.262       CLK, ENA and SE low
tie low       TIELOx1_ASAP7_75t_L  1      0.044       drives every input
tie high      TIEHIx1_ASAP7_75t_L  1      0.044       output open
group         14 cells                    1.910
============  ===================  =====  ==========  ========================

The kit has no two-input mux, so the AO22 stands in for one. Every output
is open. The number of groups follows from about 1% of the standard-cell
area, and the groups stand on a grid in the west strip, the spine and the
east region, where a row has room, never over a macro. The line buffers'
pin channel takes one group at its centre. A group inside the egress output
region joins that region's placement group. Every row site lies within
40 um (x plus y) of a group's centre. doc/spare_cells.rst lists the groups
of the layout with their places.

The clock pins of the spare flops and the clock gate are tied low with the
other inputs, so the signed-off clock nets keep their loads, wires and
balance, and no spare clock pin toggles. A fix that uses a spare flop or
gate moves its clock pin onto a nearby leaf net in metal, and that fix's
own timing run covers the leaf. The spare flops are on no scan chain. The
spares and their tie nets are dont_touch, so that repair neither removes
nor resizes them.

The ring pins stand on the north edge, but the placer put the ring node in
the south-east corner of the east region, beside the ring_clk leaves: its
301 registers lie between x 226 and 275 um and y 6 and 25 um, around
(256.1, 11.2) um. Its ring wires cross the east region at 200 MHz.

Release 1.3 is the first use of the spares. REVISION's address decode and
its three data bits take nine spare cells of groups 48 and 52, the two
groups nearest the ring node, as the following table shows. The tie cells
stay unused. doc/spare_cells.rst lists every spare in use with its nets.

=====  =========================================  =========================================
Group  Cells used                                 Function
=====  =========================================  =========================================
48     NOR2, AO22, inverter, NAND2                address decode (a2 and a3, the upper
                                                  nibble's match, a0 and a1)
48     OAI21 and inverter                         bit 1 of REVISION
52     AO22                                       bit 0 of REVISION
52     NAND2 and inverter                         bit 8 of REVISION
=====  =========================================  =========================================

7. Clock, power and scan structure
==================================

7.1 Clock
---------

clk enters on the south edge and is balanced over about 17,500 flops.
Registers on port paths lie within 30 ps of the mean arrival at every
corner. The SRAM clock pins are taken off the tree builder's macro tree and
driven from the register tree ahead of their bank registers, so that the
50 ps hold into the SRAM inputs is met without long buffer chains. Clock
gates with a test enable gate each wide pipeline register group on its
valid, and every SRAM on its access (section 5). The egress output
register's gate takes egress_ready on its enable and the registered terms on
its test enable (section 4.5).

The tree builder puts one or two buffer levels below every clock gate, so
a gate's clock pin sits 60 to 140 ps ahead of its registers, and an enable
that comes from a port loses that much setup. The clock gates of the
egress output register and of the store's issue register are therefore
copied until each copy drives at most 12 registers. After the tree is
built, each copy drives its registers directly and takes its clock from a
nearby tree net, directly or through one buffer. The copies of the egress
output gate stay in the egress output region beside their registers, and
each is tapped for the best balance of setup and hold at its enable,
egress_ready, with its registers within 20 ps of the mean clock arrival
before routing. The issue gate's copies put their registers about 10 ps
after the mean, and their enables get a two-level buffer tree of their
own.

7.2 Power
---------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 straps every 4.32 um, M6 and M7 straps every 10.8 um (M6
kept sparse for the spine's buses), M8 straps every 8 um, and four M9
straps of 1.8 um under each bump column, because the deck allows M9 no
wider than 2 um. Power enters from the expander's bump array, one bump
every 40 um on each rail with VDD and VSS columns alternating every 20 um.
Each bump is given to sign-off as three source points on each of the four
straps under its 16 um landing pad, because a single point a bump crowds
the current in the thin M9 and reads 2.6 to 3.2% of drop.

7.3 Scan
--------

Every flop is swapped for its scan twin after the floorplan, and the chains
are stitched by location after the first global placement. Chains 0 to 14
hold clk flops, chain 15 the ring_clk flops. The ASAP7 scan flop has only an
inverted output, so a chain inverts at every odd stage, which the shift
simulation accounts for. scan_en has its own buffer tree.

8. Budgets
==========

8.1 Ports
---------

The port budgets are counted from the mean clock arrival at the block's
registers. Every input is driven by BUFx4_ASAP7_75t_R and every output
drives 4 fF. They are given in the following table.

==========  =====  =====  =====  ============================================
Interface   Mode   In     Out    Left for internal logic
==========  =====  =====  =====  ============================================
ingest      func   300    300    367 ps
egress      func   433    433    234 ps, about 210 ps after uncertainty and derate
descriptor  func          270    397 ps
ring        func   2500   2500   2500 ps of 5000
every port  shift  30%    30%    7 ns of 10
==========  =====  =====  =====  ============================================

In shift, scan_en has the 3 ns input budget against clk, also at the
ring_clk flops and clock gates, since both clocks come from one edge in
that mode.

egress_ready is the hardest port path. After the outside BUFx4 (34 ps), the
clock gate's enable setup (37 to 60 ps), uncertainty (20 ps) and derate
(15 ps), about 90 ps remain for the ready net's buffer and wire, which
holds only in SLVT. The port buffer stands in the middle of the 44 gate
copies in the egress output region and drives all their enables itself.
Setup at SS and hold at FF on these enables leave 45 to 60 ps between
them, since sign-off's derates on the clock paths that the gates do not
share with the reference register take the rest. Each gate is tapped to
share that between the two, with its registers within 20 ps of the mean
arrival before routing. The gates nearest the port buffer get the enable
first and can't be tapped early enough within that limit, so after
routing the ECO stage puts a buffer of its own in front of each enable
whose hold falls short, sized to balance its hold against its setup. On
the present layout 14 of the 44 gates take one; the worst enable setup is
+14.2 ps and the worst enable hold +12.1 ps, and every port register lies
within 24.2 ps of the mean at SS (layout of commit 7d11ac8, run record
route_06).

8.2 Area
--------

Synthesis at 16 lanes gives 49,435 cells and 19,320 flops, 8,345 um2 of
standard cells and 17,636 um2 of macros (commit ce74c83, with the egress
head entries). Placement with scan flops, taps
and port buffers gives about 9,900 um2 of cells. These figures replace the
plan's estimate of about 80,000 cells, which the function does not need:
LANES is at its largest value, 16, and no logic is added to reach a size.

8.3 Power
---------

Power is estimated at the typical corner and full rate. The macros take
65.6 mW (1.5 mW per 256x32, 4 mW per 64x256, 0.8 mW per 64x28, typical-only
models, so an estimate). Logic and clock are estimated at 50 to 80 mW. The
static drop limit is 2% per rail (14 mV at 0.7 V).

Sign-off measured 263.6 mW on the workload with free-running SRAM clocks
(run route_03). The macro models charge every clock edge of a macro, about
1.3 pJ, whether or not it is accessed, and sign-off adds the powers above
to each instance on top of that, so every macro drew its full clock power
in every cycle. With each macro's clock gated on its access, the same
workload measured 207.8 mW on the layout of release 1.1 (run route_06,
whole sign-off, an estimate).

The sign-off run of the ECO layout of release 1.2 (run eco1_02 on the
layout of commit 3a8c85c, runs/release_1_2.rst) measured 208.0 mW on the
same workload, which breaks down as the following table shows.

================================  ========  ===============================================
Part                              mW        Source
================================  ========  ===============================================
SRAM macros                       168.8     models' Liberty (about 103.2) plus the 65.6
                                            above; an estimate
sequential cells                  17.9      flops and clock gates, extracted wires
clock network                     10.4      clock buffers and their wires
combinational cells               10.9      logic and repair buffers
total                             208.0
================================  ========  ===============================================

Logic and clock take 39.2 mW, below the estimate of 50 to 80 mW, so the
gap to the planned total lies in the macro models. Their Liberty charges
each gated clock edge at the typical corner only, and sign-off adds the
fixed macro powers on top, so the macro part is an estimate. The logic and
clock parts come from the extracted layout and the workload's own activity.

8.4 Reset lengths
-----------------

A full round trip of either mirror takes at most six ring_clk periods and
six clk cycles (about 34 ns): each side needs up to three of its own
periods to see a change through its synchroniser and act on it. rst_n must
outlast the ring side's reaction to a request that drops at reset (about
16 ns), and ring_rst_n the main side's (about 7 ns). The specified minimums
of 64 clk cycles (43 ns) and 16 ring_clk cycles (80 ns) cover these with a
margin of at least 2.6. Simulation showed stale acknowledges taken for new
ones at 22 clk cycles and less.

9. Verification
===============

The reference model in ``model/`` computes the page format, descriptors,
counters and extent-log records from the ingest stream, and generates the
test cases in ``tests/cases/``. The testbench drives the ports at 1.5 GHz
and 200 MHz and checks every egress line, descriptor, ring read and
counter against its own encoder and the cases. Its runs are listed with the
findings that they cover in the rcmp design review. The following table
lists the checks on the RTL and on the routed netlist.

=====================================  ==========================================================
Check                                  Scope
=====================================  ==========================================================
testbench, 12 runs                     16 lanes, RTL, sign-off bench check
testbench, 9 runs                      8 lanes, RTL, ``make sim-lanes8``
four-state reset check                 no unknown control output after reset, RTL
four-state bench runs                  the 12 and 9 runs in the four-state simulator, SRAM
                                       contents random at start, ``make bench-four-state``
flag clear unit test                   the status unit of releases 1.2 and 1.3 and of the grade
                                       against a model of interface section 4.6, with a clear
                                       and an event of one flag in one cycle in every seed,
                                       ``make status-clear``
SRAM clock gates                       every macro model: clocked in each access cycle and in
                                       no idle cycle outside scan, counted per macro type
line and branch coverage               every bench run, sign-off coverage check (at least 90%)
mutants                                30 over all modules and 20 in control logic
scan flush                             all 16 chains of the routed netlist, ``make scan-flush``
per-bank latency                       write and read cycles of all 32 banks, routed netlist
gate-level bench, equivalence          sign-off gatesim, equiv and rtl checks
equivalence in two steps               routed netlist against the synthesized one, registers
                                       paired by name, and the synthesized netlist against the
                                       RTL, ``make equivalence``
=====================================  ==========================================================

10. Sizing
==========

LANES is 16, its largest value, which gives 32 banks of 256 x 32 bits and
a 512-bit line in one cycle. At 8 lanes the block takes a line every two
cycles and misses the rate of section 1, so 16 is the only value that
meets the specification; 8 is kept working and verified for a slower
channel. The block then needs about 49,000 cells at synthesis and 64,000
after scan, clock tree, repair and taps, against the plan's estimate of
80,000. The outline is set by the macros, not by the logic (section 6.1).

11. 1.6 GHz grade
=================

11.1 Scope
----------

The 1.6 GHz grade of release 1.3 is a drop-in part for release 1.3 with a
shorter clk period, signed off as its own configuration, rcmp-1600. It is
placed in release 1.3's outline, pins and M9 straps, so that the
expander's floorplan, top-level routes and bump map stay as they are.
Releases 1.1, 1.2 and 1.3 still build and sign off unchanged from the same
checkout. What the grade keeps and what it may change are given in the
following table.

==============================  ==========  ==================================================
Part                            Grade       Condition
==============================  ==========  ==================================================
function and register map       kept        REVISION reads 0x0103, which names the function
                                            release and not the grade (section 3)
ports, pins and pin order       kept        as release 1.3 (section 6.3, doc/pin_order.rst)
outline                         kept        as frozen (section 6.1)
M9 straps and bump feed points  kept        under the same bump array (section 7.2)
threshold voltage mix           may change  SLVT on critical cones, port buffers and clock
                                            leaves, within the SLVT limit of section 11.2
clock tree                      may change  port registers inside the window of section 11.2,
                                            and an internal stage clocked late where the next
                                            stage has slack, each a planned offset with its
                                            reason
placement and regions           may change  inside the outline
macro positions                 may change  inside the outline
power grid below M9             may change  may be made denser
RTL                             may change  logic moved across existing registers only, with
                                            every port cycle-identical to release 1.3 and the
                                            bank latencies within section 11.2
==============================  ==========  ==================================================

The changes are made in the order of the table, RTL last, each where the
timing of the layout at the grade's period, sorted by class of endpoint,
calls for it.

11.2 Budgets
------------

The grade's limits are those of release 1.3. Those that follow the clock
are scaled to the grade's period, and each port budget keeps its share of
the period, as a chip-level budget does. They are derived once in the
following table. The sign-off configuration rcmp-1600 and the grade's own
checks of its layout hold them.

==================================  ===================  ====================================================
Limit                               Grade                Derivation
==================================  ===================  ====================================================
clk period, func                    625 ps (1.6 GHz)     a quarter of the 6.4 Gb/s pin rate
clk uncertainty, setup and hold     20 ps and 8 ps       as release 1.3 (section 2)
ingest input and output delay       281 ps               45% of the period, as 300 ps of 667 (section 8.1)
egress input and output delay       406 ps               65% of the period, as 433 ps of 667
descriptor output delay             253 ps               40.5% of the period, as 270 ps of 667
ring_clk period and ring ports      5 ns and 2.5 ns      as release 1.3
shift period and every port         10 ns and 30%        as release 1.3
macro power at full rate            1.6 mW (256x32),     1.5, 4.0 and 0.8 mW (section 8.3) scaled by
                                    4.27 mW (64x256),    667/625 = 1.067, the last two rounded up
                                    0.86 mW (64x28)
static drop                         2% per rail          as release 1.3, SLVT leakage included
SLVT share                          32% of the cells     as release 1.3
                                    at most
clock-pin slew, TT                  60 ps at most        as release 1.3
port registers                      within 30 ps of the  as release 1.3 (section 7.1)
                                    mean clock arrival
bank write and read latency         6 and 7 cycles at    fixed in cycles (section 4.2)
                                    most
die area                            49,500 um2 at most   the frozen outline of 316 x 156.06 um (49,315 um2)
rate                                one line per cycle   102.4 GB/s, 512 bits at 1.6 GHz
==================================  ===================  ====================================================

The 38 macros then take 70.0 mW at full rate in sign-off's power and ir
checks. ``egress_ready`` crosses the die, and its top-level route does
not scale with the clock. The grade therefore also reports the latest
egress_ready arrival that the gate enables of the egress output register
meet at SS, and their slack at the unscaled 433 ps budget. The rcmp
integration notes (section 11) state the budgets as what the grade needs
of its neighbours.

11.3 Sources, build and bench
-----------------------------

The grade's sources are release 1.3's sources with the grade's own
patches (``speed/*.patch``) applied after ECO 1's and ECO 2's, in a copy
under build/speed/src. The grade is synthesized and laid out into
build/speed. Its flow settings, hooks and any changed copy of a flow
script stand in speed/ and are read only by rcmp-1600, so no file or make
command from which releases 1.1 to 1.3 build changes.

The grade's bench is release 1.3's bench, unchanged, and each of its
twelve runs is given ``+period_ns=0.624``. At 625 ps the 5 ns ring_clk is
exactly eight clk periods, so within a run the phase between the two
clocks would never move. At 624 ps it moves by 8 ps in every ring_clk
period and passes through the whole clk period every 78 ring_clk periods
(390 ns). The bench prints the starting phase of ring_clk at the start of
each run. Sign-off's power check accepts a main clock within 1% of the
constraints' period, so the runs also give the workload of the grade's
power figure.

11.4 Lockstep simulation
------------------------

RTL patches of the grade may only move logic across existing registers.
``make speed-lockstep`` runs release 1.3's RTL and the grade's side by
side in the bench, on the bench's stimulus of each of the twelve runs, and
compares every output of the two in every cycle, just before each rising
edge of clk and ring_clk. A run passes only when the bench passes and no
output differs. ``make speed-lockstep-fault`` checks the comparison
itself. It delays ``desc_valid`` of the grade's copy by one cycle
(speed/faults/lockstep_delay_desc_valid.patch) and passes only when each
of its two runs, workload and scheduler, stops on the difference.

11.5 Implementation
-------------------

The layout and its figures are recorded in runs/grade_1600.rst.
