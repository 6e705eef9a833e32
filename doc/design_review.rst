..
   ==========================================================================
   design_review.rst : review findings and the tests that cover them
   ==========================================================================

===================
rcmp design review
===================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and errors, and the area, timing and power
budgets. A second review of the plan added the cases R1 to R5, and a
read-through of the interface at every place where two requests meet added
I1 to I4. Each finding below changed the plan, or for I1 to I4 the
interface or the reference model, and each names the testbench run
(``+test=NAME``) or implementation run that covers it, or says that none
does. Runs are listed in section 2.

1.1 Ordinary operation
----------------------

The findings on ordinary operation are listed in the following table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
O1   Pages with one zero plane leave up to six line-buffer  high      Egress FIFO of at least 10 lines. The encoder starts a page  onezero_guard
     reads when the next page's reads must start. A short             only when the repacker's remaining reads, the funnel and
     egress stall there lets new plane data overwrite                 the tail line fit in the free FIFO entries.
     unread planes, or costs 4% of throughput.
O2   After the store has filled once, a slot reused only    high      The slot is released three cycles before its page's last     recovery, oneline_burst
     after its last read settles at 0.977 lines a cycle.              read is issued.
O3   egress_ready 1, 1, 0, 1 mid-page loses a line if the   medium    egress_ready drives only the output register's clock gate.   backpressure, scheduler
     funnel advances on a registered ready, or overloads              Two head entries, filled on clk, feed it. Everything else
     the ready net if it advances on the raw one.                     advances on the registered acceptance.
O4   A 32-bit counter read as two words across a mirror     medium    Commit register for configuration, snapshot of the whole     ring
     refresh, or a base half written while a record is                status copy on the first word's read.
     formed, is seen half updated.
===  =====================================================  ========  ===========================================================  ==========================

1.2 Limits, errors and mode changes
-----------------------------------

The findings at limits, errors and mode changes are listed in the following
table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
L1   rst_n with egress_ready held low leaves a stale line   high      The output register also loads when empty or in reset,       reset_main, scheduler
     offered through reset, and a scheduler that waits                through the clock gate's test enable.
     for valid deadlocks.
L2   Both resets at minimum length: pages close with the    high      ingest_ready stays low until the first configuration         reset_main, reset_min,
     reset base, and a ring read right after ring reset               transfer after rst_n. The ring-side status copy carries a    reset_ring
     shows sticky errors clear.                                       valid bit until its first transfer.
L3   At 8 lanes slice 127 is written at edge 7 and the      medium    One spine stage fewer at 8 lanes, issue check over every     8-lane simulation in CI
     read-issue check misses one slice, so reads meet                 slice of a line, four reads gathered before two line-buffer
     writes.                                                          writes.
L4   A lost line shifts every later page by one line.       medium    Each line goes to the slice of its own index. A page ends    errors
                                                                      with line 63 or before line 0 or another tag, and carries
                                                                      the error flag.
L5   A short rst_n while the ring side acknowledges makes   medium    rst_n of at least 64 clk cycles. Each sender starts only     reset_min
     the sender count a transfer that never happened.                 when its synchronised acknowledge is low.
L6   One-line pages closing in consecutive cycles lose an   minor     The holding register keeps its record until a cycle          oneline_burst
     extent-log write held for one cycle only.                        without a close read.
===  =====================================================  ========  ===========================================================  ==========================

1.3 Budgets
-----------

The findings on the budgets are listed in the following table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
B1   A 512-bit rotator in a 20 um west strip needs 95% of   high      Rotation inside each lane before the transpose. West strip   placement congestion and
     the vertical tracks at mid-height.                               about 30 um.                                                 region utilization in runs/
B2   egress_ready at 433 ps input delay fails by about      high      SLVT on the path, ready pin in the middle of the egress      routed slack on egress_ready
     70 ps in RVT through the clock gate.                             pins, registered terms on the gate's test enable, output     paths in runs/ (route_02)
                                                                      flops allowed 25 ps late. Output register in a region at
                                                                      the east edge, its gate copies at leaf level.
                                                                      A first routed trial missed by 36 ps with the read pointer
                                                                      behind the gate (route_01).
B3   One source point per bump reads 2.6 to 3.2% static     high      Bump pads of 16 um given as sets of source points on the     sign-off ir on the placed and
     drop.                                                            M9 straps, four 1.8 um M9 straps under each bump (the deck   routed design
                                                                      allows M9 no wider than 2 um).
B4   The east region fills 74% before growth in a           medium    Bank rows end at x 212 um, outline sized so the west and     region-utilization script
     44,000 um2 outline.                                              east regions stay below 60% after growth.                    in CI
B5   6 um bank pin channels get no taps, so registers       minor     Placement blockage over the pin channels, bank registers in  sign-off early tap rule on
     placed there break the tap rule.                                 the spine.                                                   the placed design
===  =====================================================  ========  ===========================================================  ==========================

1.4 Second review
-----------------

The cases of the second review are listed in the following table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
R1   With every slot full, a page truncated upstream is     high      The truncated page is discarded, the new page takes its      discard
     followed by line 0 of the next page, which has no                slot and sequence number, and a sticky bit and counter
     slot but is already accepted.                                    report it.
R2   A close read issued right after a burst of close       high      A close read whose index matches the held record takes the   oneline_burst
     reads reads the extent-log entry before the held                 held record.
     record has been written.
R3   A ring read of a newly selected record returns the     medium    The index actually read travels with the record through      ring
     previous record while the selector crosses the                   the status mirror and is returned with it.
     mirrors, and nothing shows it.
R4   A ring reset in mid-packet leaves the other nodes      high      Start-of-packet bit on the ring ports. A start ends an       reset_ring, ring
     decoding data flits as headers.                                  incomplete packet, and a node ignores flits after reset
                                                                      until the first start.
R5   The effect of a base commit on the running offset      medium    Offset is the base sampled when the record is formed plus    ring, reset_ring
     is undefined.                                                    the egress lines of all earlier pages since rst_n, modulo
                                                                      2^28. A commit never restarts the count.
===  =====================================================  ========  ===========================================================  ==========================

1.5 Interface read-through
--------------------------

The cases of the interface read-through are listed in the following table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
I1   A truncated page is discarded with a full store. The   minor     The interface states that a discarded page counts only in    discard
     interface did not say whether it counts in PAGES_IN              DISCARDS and the discard bit, as the RTL does.
     or sets line_error, so no run could check either.
I2   The interface drove every output straight from a       minor     The interface states the gate. The 300 ps output budget of   sign-off slack on the
     flop, but ingest_ready is its register ANDed with                ingest_ready holds with it.                                  ingest ports (route_03)
     the synchronised reset.
I3   A ring write to a snapshot address: the interface      minor     Only an executed read takes a snapshot. A write to a         ring
     did not say whether it takes a snapshot.                         snapshot address is ignored.
I4   After a swapped or repeated line the model took the    medium    The model takes word-0 deltas in arrival order, as the       errors, reset_ring, model
     delta of word 0 in slice order, the interface and                interface and RTL do. The errors case holds three pages      tests
     RTL against the line accepted before. The generator              where the two orders give other egress lines.
     refused such pages, so no case checks the rule.
===  =====================================================  ========  ===========================================================  ==========================

1.6 ECO 1 plan
--------------

The plan for the first change after release 1.1 (a ring write to STATUS
that clears the sticky flags, made as an ECO on the released layout) was
reviewed in the same way before the work. Its findings, and one found
while the RTL was written (E6), are listed in the following table.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
E1   A toggle or count that the configuration mirror        high      A clear is a count with a valid bit and a write number that  reset_ring (M20)
     carries for repeated clears returns to its reset                 ring_rst_n resets together. A count that is not valid
     value with ring_rst_n alone, and the next transfer               never acts, so ring_rst_n never clears a flag
     looks like a clear.                                              (interface 4.6).
E2   An error page that closes after the status snapshot    high      The read returns an event count per flag and the write       errors (M19), discard
     and before the clear reaches clk is erased unseen.               echoes it. The clear acknowledges only up to that count,     (M18)
                                                                      so a later event keeps the flag set.
E3   Every new flop is put on a clk leaf and in chains 0    high      New flops by domain: clk flops on clk leaves in chains 0     make eco-scan-flush,
     to 14, ring_clk flops included.                                  to 14, ring_clk flops on ring_clk leaves in chain 15, no     sign-off crossings and
                                                                      chain ending on a synchroniser's first stage.                clocks of rcmp-eco1
E4   The frozen check's start is the router's own           high      The start is release 1.1's DEF, written by the flow's DEF    sign-off frozen of
     database, which sign-off cannot read.                            step into a build folder of its own.                         rcmp-eco1
E5   Editing rtl/, the model and the bench in place loses   high      Frozen design unchanged; the changes are patches in eco/     make signoff of rcmp and
     release 1.1's build and its sign-off.                            applied to a copy; configuration rcmp_eco1.toml.             rcmp-eco1
E6   With one write number for both flags, a write that     medium    Each flag has its own write number.                          model tests (rst_n with
     names one flag after rst_n applies the other flag's                                                                           one flag named)
     count from before the reset, and so acknowledges
     events that no read showed.
===  =====================================================  ========  ===========================================================  ==========================

The repair after the ECO runs with every start cell locked, and the kit has
no two-input mux, so each spare-cell group holds an AO22 in its place.

1.7 ECO 2 plan
--------------

The plan for release 1.3 (a read-only REVISION register at ring address
0x1F, made as a second ECO on the layout of release 1.2) was reviewed in
the same way before the work. Its findings are listed in the following
table. The check that the bench names when it fails stands in
parentheses, and each planted fault is an entry of the ECO's sign-off
configuration.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
F1   ECO 1's make file applies every eco/*.patch to its     high      ECO 2's files stand in eco/eco2/. Its make file applies ECO  build/eco1/src and the ECO
     copy. An ECO 2 patch placed in eco/ is pulled into               1's patches and then its own to a copy under                 1 layout equal before and
     release 1.2's build, so ECO 1's synthesis gains the              build/eco2/src.                                              after ECO 2 (fresh clone);
     0x1F decode, its diff and removed-cell list drift,                                                                            rcmp-eco1 frozen and
     and ECO 2's own diff comes out empty.                                                                                         record
F2   The no-snapshot check reads PAGES_IN_HI after          high      The check reads LOG_OFF_LO, moves LOG_SEL to a record of     ring
     REVISION. That word is zero in every bench run, so a             another tag, waits two status lags, reads REVISION, and      (revision_no_snapshot);
     fault that adds 0x1F to the snapshot addresses                   then expects LOG_OFF_HI, LOG_TAG and LOG_INFO of the first   planted fault
     passes.                                                          record.                                                      revision_takes_snapshot
F3   An OR of 0x0103 into ring_out_data that leaves out     medium    Packets at 0x1F for another node, answered ones and          ring (revision_passing,
     the execute or write condition passes the bench's                executed writes, with data 0x0000 or 0xFEFC, whole flits     revision_cut_short,
     usual data patterns (0x7777, 0x3333, 0xFFFF), which              compared. A 0x1F read cut short by a BASE_LO header with     revision_neighbours);
     have bits 8, 1 and 0 set. A 0x1F read cut short by a             hop 1. The eight addresses one bit away from 0x1F read       planted faults
     new header is not tested, where the OR would turn hop            back, LOG_INFO and DISCARDS with bits 8, 1 and 0 clear.      revision_or_without_execute,
     0 / address 0x00 into hop 1 / 0x03.                                                                                           revision_or_on_header,
                                                                                                                                   revision_partial_decode
F4   Keeping first_transfer_applies as a failing fault      medium    Prove the premise on the ring unit (first clear transfer no  the ring-unit proof (make
     blocks release 1.3 on an item that no port sequence              later than the first configuration transfer, assuming no     eco2-proof); the bench
     may expose (interface section 8: the first                       event before the first configuration), and assert that       assertion seen to fail
     configuration and clear transfers are taken together,            assumption in the bench; the fault stays out with the proof  once (make
     before any event). A whole-design bounded proof is               named, or stays listed with its reason.                      eco2-ring-checks)
     out of reach.
F5   A third build in CI pushes it from 36 to about 50 to   medium    ECO 2's function step runs lock, design, bench, coverage,    CI minutes on a clean
     55 minutes, and a CI list of only lock, design and               mutants and faults. CI keeps every check that it runs for    clone (release 1.3 record)
     bench would drop the coverage, mutants and faults                release 1.1 and ECO 1.
     that CI runs for ECO 1.
===  =====================================================  ========  ===========================================================  ==========================

1.8 1.6 GHz grade plan
----------------------

The plan for the 1.6 GHz grade of release 1.3 (configuration rcmp-1600,
a drop-in part at 625 ps, specification section 11) was reviewed in the
same way before the work. Its findings are listed in the following table,
each with the runs that cover it. The results of the grade's runs are
recorded in runs/grade_1600.rst, and the first figures of G5 in
runs/speed_01.rst.

===  =====================================================  ========  ===========================================================  ==========================
No.  Failing case                                           Severity  Fix                                                          Covered by
===  =====================================================  ========  ===========================================================  ==========================
G1   The egress budget is scaled to 65% of the period       high      The scaled budgets stay the grade's limits, and the          sign-off port budgets of
     (406 ps), but egress_ready crosses the die and its               integration notes state them as what the grade needs of its  rcmp-1600; make
     top-level route is kept. A route share of R ps makes             neighbours. The grade reports the latest egress_ready        speed-egress-ready (latest
     ready arrive about 406 + 0.063R ps after the mean                arrival that the gate enables of the egress output register  arrival and slack at 433 ps,
     clock arrival, so the block can pass its own budget              meet at SS, and their slack at the unscaled 433 ps.          in runs/grade_1600.rst and
     and fail at the top level.                                                                                                    integration notes 11.2)
G2   At +period_ns=0.625 the bench's 5 ns ring_clk is       medium    The grade's runs use +period_ns=0.624, which moves the       the twelve runs of rcmp-1600
     exactly eight clk periods, so within a run the phase             phase by 8 ps every ring_clk period. The bench itself stays  at +period_ns=0.624, RTL
     between the two clocks never moves.                              locked and unchanged, and prints the ring_clk phase at the   (sign-off bench) and netlist
                                                                      start of each run.                                           (sign-off gatesim)
G3   Flow scripts from which releases 1.1 to 1.3 build are  high      The files and make commands from which releases 1.1 to 1.3   make signoff from a clean
     edited for the grade, and those releases are guarded             build stay unchanged. The grade's settings, hooks and any    checkout, SIGNOFF PASS for
     by byte digests, which run only in make signoff.                 changed copy of a script stand in speed/, read only by       rcmp, rcmp-eco1 and rcmp-eco2,
                                                                      rcmp-1600. No digest is used.                                frozen and record among them
G4   An RTL patch could change a latency that the           medium    RTL patches only move logic across existing registers.       make speed-lockstep; make
     interface states. An added descriptor stage would                Every port behaves as in release 1.3 cycle for cycle, and    speed-lockstep-fault
     make desc_valid one cycle later.                                 the bank latencies stay within 6 and 7 cycles. A lockstep    (desc_valid one cycle late);
                                                                      simulation shows it (specification section 11.4).            make speed-bank-latency
G5   Macro power rises from 65.6 to 70.0 mW and logic and   medium    The first step, release 1.3's layout timed at 625 ps,        sign-off ir of rcmp-1600;
     clock power by about 7%, before SLVT leakage. The                includes the static drop at 625 ps activity with the scaled  first measured on release
     static drop scales with the current, and M9 and the              macro powers. SLVT leakage counts in the drop. The grid      1.3's layout at 625 ps in
     bumps are frozen.                                                below M9 may be made denser.                                 runs/speed_01.rst (1.43%,
                                                                                                                                   against 1.35% at 667 ps)
===  =====================================================  ========  ===========================================================  ==========================

2. Runs that cover the findings
===============================

The testbench runs named above are listed in the following table. Each is
one entry of the testbench's run list and passes at 16 lanes. The 8-lane
simulation repeats nine of them at 8 lanes.

==============  ============================================================
Run             What it drives
==============  ============================================================
workload        40 compressible pages with egress_ready high, rate figure
backpressure    mixed pages with random ready and valid, and 1, 1, 0, 1
recovery        a long egress stall that fills the store, then full rate
errors          lost, repeated and reordered lines, tag change, late start
discard         truncated pages while the store is full
oneline_burst   one-line pages released after stalls, with extent-log reads, then
                one-line pages closing in a burst as a record forms, release swept,
                then pages waiting for a slot released before its last read
onezero_guard   one-zero-plane pages with ready low across the guard window
ring            every register, commits in traffic, snapshots, log reads
reset_main      rst_n in traffic, with ready held low, first-cycle access
reset_ring      ring_rst_n in traffic and mid-packet, first-cycle flit
reset_min       both resets at minimum length, rst_n across a mirror transfer
scheduler       a scheduler that raises ready only after valid
==============  ============================================================

B1, B4 and B5 are covered by the placement records in runs/ and the
region and floorplan scripts in CI, and B2 by the routed slack in runs/
(route_02 and route_03). B3 is covered by the sign-off IR check on the
routed design (route_03): with the bump pads as source points the drop was
1.8% at most, except at the two extent-log macros, which read 4.9%. With
each SRAM clock gated on its access, the whole sign-off of the layout of
7d11ac8 reads 1.19% on VDD and 1.13% on VSS at most (route_06).
