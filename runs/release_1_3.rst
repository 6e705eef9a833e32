..
   ==========================================================================
   release_1_3.rst : release 1.3 of rcmp, ECO 2 on release 1.2
   ==========================================================================

==========================
Release 1.3 of rcmp
==========================

1. What changed
===============

Release 1.3 adds a read-only register REVISION at ring address 0x1F, which
reads 0x0103: the major release number in bits 15:8 and the minor in bits
7:0 (interface section 4.2). Releases 1.1 and 1.2 read 0x0000 there, as at
every unlisted address, so a driver can tell the releases apart. REVISION
is not a snapshot address, and a write to it is ignored. No other address
changed.

The change was made as on a block whose base layers are fixed: in metal
alone, from the spare cells that release 1.2 placed. The interface, the
model, the RTL, the bench and the faults are patches in eco/eco2/, which
make applies after ECO 1's patches to a copy under build/eco2/src. ECO 1's
make file applies only eco/*.patch, so release 1.2 still builds from the
same checkout as before: build/eco1/src of this checkout equals the copy
built from commit b11b396 file for file. The layout change is the script
eco/eco2/eco2.tcl on release 1.2's routed database as make rebuilds it.

The patched RTL was synthesized with the same script, and that netlist is
the reference of both equivalence checks. The layout takes none of its
cells. In the release 1.2 netlist each of the three data bits that
REVISION sets (8, 1 and 0) passes the read mux's value through a net that
is low at every unlisted address. The script cuts that net at one pin and
ANDs it with the inverted address match. The match itself is built from
four nets of the read mux that already decode parts of the address (a2 and
a3 from the address registers' QN, a0 nand a1, and a4 with a5 to a7 clear).
Nets with wires on M1 to M3 only were taken at each cut, so that their
reroute stays off the frozen masks. The script did the following, each
step scripted:

* It found the ring node's 301 registers around (256.1, 11.2) um, in the
  south-east corner of the east region, and took the spare group nearest
  to them for the decode (group 48) and, for each data bit, the nearest
  group that could still build an AND (groups 52 and 48).
* It wired 24 spare pins: 15 inputs left their tie-low nets for logic
  nets, and 9 outputs drive new nets. Three existing pins (_056376_/E,
  _056394_/A and eco1_056916/A) left their nets for the new read nets. Every move is listed with both nets in
  build/eco2/reports/changes.txt, and doc/spare_cells.rst lists every
  spare in use with its nets.
* It took the wires off the 18 nets whose pins changed and routed them
  again on M2 to M4, with every other signal net held as special so that
  the router moved none of them. The router's own check, with every net
  regular again, found no violation. Their wires lie on M1 to M4 with the
  vias V1 to V3, so only those masks changed; M5 to M9 and V4 to V9 keep
  every shape (section 5).
* It added, removed, moved and resized no cell, left the fill as it was,
  and ran no repair.

The spares used are given in the following table.

=====  ===========  ===================  =================================================
Group  Cell         Master               Function
=====  ===========  ===================  =================================================
48     nor          NOR2x1_ASAP7_75t_L   a2 and a3, from the registers' QN
48     ao22         AO22x1_ASAP7_75t_L   AND with the upper nibble's match (B tied low)
48     inverter_0   INVx2_ASAP7_75t_L    a0 and a1, from the read mux's NAND
48     nand         NAND2x1_ASAP7_75t_L  inverted address match, eco2_revision_hit_n
52     ao22         AO22x1_ASAP7_75t_L   bit 0: read net AND inverted match
48     oai          OAI21x1_ASAP7_75t_L  bit 1: NAND of read net and inverted match
48     inverter_1   INVx2_ASAP7_75t_L    bit 1: back to an AND
52     nand         NAND2x1_ASAP7_75t_L  bit 8: NAND of read net and inverted match
52     inverter_0   INVx2_ASAP7_75t_L    bit 8: back to an AND
=====  ===========  ===================  =================================================

Group 48 keeps 8 of its 14 cells free and group 52 keeps 11, so a later
fix near the ring node still finds an AOI21, buffers, flops and a clock
gate in each, and a NOR2 and an OAI21 in group 52.

2. Attempts on the way
======================

The first layout tied the OAI21 that builds a2 and a3 to the group's
tie-high cell, as a NOR. Its frozen check passed, but it counted one
added cell: release 1.2's netlist holds the unused tie-high cell with no
connection at all, and the compare reads it as new once it drives a net.
The decode was redrawn without tie-high cells (a NOR2 for a2 and a3, an
AO22 as an AND, an inverter and a NAND2).

That layout failed frozen on the upper layers: the router had moved three
neighbouring nets to make room beside group 48, and their new parts took
one new via each on V4, and one on V5 and V6 (_001807_, _025940_,
_026640_, each reported by its position). The first fix gave every net
with a pin within 10 um of the edit the same layer range as the rerouted
nets. The router then routed 49 of them again, since a net with wires above its
range is routed anew, and 41 of those lost every shape above M4, so that
run was not taken. The script now marks every other
signal net special while it routes, which the router holds where it
stands, and clears the mark before its own check. Only the 18 nets that
the edit touched changed (section 5).

3. Tests of REVISION
====================

The bench checks REVISION in its ring run, each check under a name of its
own, and each is seen to fail on a planted fault of the ECO's sign-off
configuration, as the following table shows.

=====================  =========================================================  ==============================
Check                  What it reads                                              Planted fault
=====================  =========================================================  ==============================
revision_read          REVISION between other reads and writes, 0x0103            revision_other_constant
revision_write         every register and flag after writes to 0x1F               revision_write_lands_in_base_hi,
                                                                                  revision_write_clears_flags
revision_no_snapshot   LOG_OFF_LO, LOG_SEL and COMMIT to another record, two      revision_takes_snapshot
                       mirror transfers, REVISION, then the first record's
                       LOG_TAG and LOG_INFO
revision_neighbours    0x1E, 0x1D, 0x1B, 0x17, 0x0F, 0x3F, 0x5F, 0x9F, with       revision_partial_decode
                       LOG_INFO and DISCARDS holding bits 8, 1 and 0 clear
revision_passing       packets at 0x1F for another node, answered, and writes,    revision_or_without_execute
                       data 0x0000 and 0xFEFC, whole flits
revision_cut_short     a 0x1F read cut short by a BASE_LO header with hop 1       revision_or_on_header
=====================  =========================================================  ==============================

The model gained the register map and tests of the value, the
pass-through flits and the one-bit neighbours (51 model tests pass). The
12 faults of ECO 1 still apply to the ECO 2 sources and still fail the
bench. Coverage stays at 100% of lines and branches. The mutant draw of
the sign-off configuration put no mutant into the REVISION logic, with
its default seed nor with seed 2.

4. Open test weaknesses of release 1.2
======================================

The planted fault first_transfer_applies removes the rule that the first
clear transfer after rst_n applies nothing, and no bench run catches it.
The premise of the interface's argument that no port sequence can show it
is now proved on the ring unit (runs/ring_premise.rst, ``make
eco2-proof``): after rst_n the first clear transfer is taken no later than
the first configuration transfer, and no flag event is counted before it,
at any ratio of the two clocks and from any power-up state, given that no
flag event comes before the first configuration and that each pin reset
spans three rising edges of both clocks. abc pdr closes it unbounded in
about 4 s. The proof fails when the premise is broken, on the planted
fault clear_mirror_waits_for_commit and on a changed clear mirror. The
assumption is asserted in a bench build with bound checks (``make
eco2-ring-checks``), which failed every run once an event was forced
before the first configuration. The fault stays out of the faults list,
and its reason now names the proof.

The surviving mutant of the clear mirror was described in release 1.2's
record as a request set by ring reset. Sign-off's list gives it as mutant
107 at rcmp_mirror.sv line 49: the request register's hold path inverted
while no acknowledge is seen, so a request drops one ring_clk cycle after
it rises and starts again at once. The bound handshake check (request
dropped before the synchronised acknowledge is seen) and property P1 of
the proof both fail on it. Sign-off's mutant check still counts it as a
survivor (19 of 20 control mutants, bar 70%), because that check runs the
flat bench, which cannot hold checks bound inside the design. Read from the
RTL, and not checked, it only makes clear transfers cross sooner at the
ports, which the interface allows.

``make signoff`` now runs all three configurations one after the other,
prints every verdict and fails at the end if any failed. Memory was
sampled every 20 s through the fresh-clone make signoff (section 5). The
machine's use peaked at 25.9 GB during rcmp-eco1 alone, 26.1 GB during
rcmp-eco2 alone and 28.5 GB during rcmp with a CI run beside it, of 47 GB,
so two whole runs side by side would not fit, and they run one after the
other.

The spare group's members in the DEF (egress_output_group) came out in a
different order from two builds of release 1.2, because a group lists its
members in the order they joined it, last first, and that order differs
between builds. ECO 2's script sorts every group's members by name before
it writes; the fresh clone's ECO 2 DEF equals the working tree's byte for
byte. ECO 1's
script stays frozen with release 1.2 and still writes the order as it
comes. The page generators read the components section, whose order is
fixed, and no group order.

5. Sign-off
===========

``make signoff`` ran on a fresh clone of commit 8e58f5a with an empty
build, in one run of 161 minutes (runs/signoff_time.rst). It built every
result, passed the own checks of all three layouts (floorplan targets,
regions, SLVT share, scan flush, port register window, bank latency and
the two-step equivalence) and ended with the following lines.

.. code-block:: text

   SIGNOFF PASS rcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcmp-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rcmp-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Then ``signoff run signoff/rcmp_eco2.toml --release`` on the same build,
with the runs/signoff.csv that make signoff had recorded, gave the
following line.

.. code-block:: text

   SIGNOFF PASS rcmp-eco2: 31 passed; not applicable: antenna, rebuilt, levels

rcmp-eco2's frozen check passed 17 of 17 items: ports, pins, pin order,
outline, base layers and clock tree with no change, and no change on M5 to
M9 and V4 to V9. It counted no cell added, removed, resized or moved, and
18 nets rerouted. Release 1.2's routed DEF and routed netlist in the clone
equal those of the build of b11b396 (release 1.2's last record) byte for
byte, and so does build/eco1/src but for tests/run_ci.sh, the CI step
list, which the copy takes along with tests/ and which no ECO 1 step
reads. The ECO 2 DEF of the clone equals the one built in the working
tree.

The main figures of release 1.2 and 1.3, both from this make signoff, are
given in the following table. Slack, power and the static drop rest on
the typical-only SRAM models and are estimates.

==================================  ===============  ===============
Figure                              Release 1.2      Release 1.3
==================================  ===============  ===============
Setup slack at SS (ps)              +9.284           +9.284
Hold slack at FF (ps)               +6.267           +6.267
Clock-pin slew at TT (ps)           31.8             31.8
Static drop, VDD and VSS (%)        1.35, 1.24       1.35, 1.24
Power at the workload (mW)          208.005          208.005
Cell area (um2)                     11,864.3         11,864.3
Wire length (um)                    966,764          966,890
Wire on M2, M3, M4 (um)             99,619, 183,862  99,634, 183,889
                                    204,376          204,461
Wire on M5 (um)                     187,559          187,559
Port registers from the mean (ps)   +24.0 clk,       +24.0 clk,
                                    +4.2 ring_clk    +4.2 ring_clk
==================================  ===============  ===============

The new paths run from the packet address registers to ring_out_data
inside the ring_clk domain (5 ns), where the ECO script's own timing gave
them at least 4.28 ns of setup and 41 ps of hold slack. Worst setup and
hold of the block equal release 1.2's to the femtosecond.

6. Hand-off files
=================

``make eco2-handoff`` writes the views of the ECO 2 layout into
build/eco2/handoff, each read back in a fresh session, with a README.txt
that says what changed for the top level (eco/eco2/handoff_changes.txt).
The files of the fresh clone's build are given in the following table.

==================  ============  ==================================================
File                Size (bytes)  Contents
==================  ============  ==================================================
rcmp.gds             112,841,860  layout after the GDS merge
rcmp.lef                 192,885  abstract of the routed block
rcmp.v                 9,122,670  routed netlist without fill, tap and decap cells
rcmp_physical.v       12,853,665  routed netlist with every cell
rcmp_SS.spef         137,226,096  parasitics of the routed block, for SS
rcmp_SS.lib            2,964,019  timing model at SS, functional mode
rcmp_FF.spef         137,226,096  parasitics of the routed block, for FF
rcmp_FF.lib            3,026,554  timing model at FF, functional mode
rcmp_func_SS.sdc         198,538  functional mode constraints for SS
rcmp_func_FF.sdc         198,392  functional mode constraints for FF
rcmp_shift_SS.sdc        198,347  scan shift mode constraints for SS
rcmp_shift_FF.sdc        197,984  scan shift mode constraints for FF
pin_order.rst             63,134  pin order along each die edge
bank_latency.rst           3,629  write and read cycles and worst slack of each bank
chains.txt             1,007,020  scan chains, flop by flop, with their inversions
==================  ============  ==================================================

Against release 1.2's views built in the same clone, rcmp.lef, chains.txt,
pin_order.rst and bank_latency.rst are equal. The timing models changed
only on the ring ports and the scan ports of the ring_clk chain, by at most
1.5 ps in any table value, and the resolved SDC files only in the ring_clk
port budgets, by up to 0.02 ps.

7. Open and unchecked
=====================

* At power-up the interface lets ring_clk stand still during rst_n while
  ring_rst_n is low too. With that case in the proof's model (the reset
  length required of overlapping resets dropped), the solver found a trace
  in which the main domain takes a configuration transfer from the ring
  side's power-up state and opens ingest while ring_rst_n is still low,
  against the "both resets" row of interface section 3.3. No bench run
  stops ring_clk, so nothing tests it. It is listed here and in
  runs/ring_premise.rst section 5, and the interface is unchanged.
* The assumption of the proof (no flag event before the first
  configuration) is asserted in the bench build with bound checks, not
  proved for the whole design.
* The bound checks run in their own bench build (``make
  eco2-ring-checks``), not in sign-off's bench, whose design check refuses
  bind statements.
* ECO 1's faults still print their failures without a check name.
* With every SRAM word unknown, the four-state bench stops in the ring run
  on unknown ring output, as it does for release 1.2.
