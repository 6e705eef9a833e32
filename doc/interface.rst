..
   ==========================================================================
   interface.rst : ports, registers and formats of rcmp
   ==========================================================================

=====================
rcmp interface
=====================

1. Overview
===========

rcmp takes 4 KiB pages of 32-bit words on a valid/ready ingest port, one
512-bit line per cycle, and returns each page compressed as bit-plane
groups on a valid/ready egress port, with a 64-bit descriptor once the
page's last egress line has been accepted. A 16-bit register ring carries
configuration and status. This document gives everything that can be seen
at the ports, fully enough to verify the block from.

The parameter ``LANES`` (8 or 16) sets the internal width. It changes the
sustained rate (one line per cycle at 16, one line every two cycles at 8),
never the formats below.

2. Ports
========

The ports are listed in the following table. Every output is driven
straight from a flip-flop, except ``ingest_ready``, which is its register
ANDed with the synchronised main reset (section 3.2), so that no line is
taken in the first cycle of a reset.

================  ===  =====  ====  =========  ==================================================
Port              Dir  Width  Edge  Clock      Function
================  ===  =====  ====  =========  ==================================================
clk               in   1      S                main clock, 1.5 GHz
rst_n             in   1      S                main reset, active low, asynchronous
ingest_valid      in   1      W     clk        line offered
ingest_ready      out  1      W     clk        line accepted in a cycle where both are high
ingest_data       in   512    W     clk        16 words, word 0 in bits 31:0
ingest_tag        in   16     W     clk        page tag
ingest_line       in   6      W     clk        line index within the page
egress_valid      out  1      E     clk        compressed line offered
egress_ready      in   1      E     clk        line accepted in a cycle where both are high
egress_data       out  512    E     clk        compressed line
egress_last       out  1      E     clk        last line of a page
desc_valid        out  1      E     clk        one-cycle descriptor strobe, no back-pressure
desc_data         out  64     E     clk        page descriptor (section 5)
ring_clk          in   1      N                ring clock, 200 MHz, asynchronous to clk
ring_rst_n        in   1      N                ring reset, active low, asynchronous
ring_in_valid     in   1      N     ring_clk   flit from the previous node
ring_in_start     in   1      N     ring_clk   first flit of a packet
ring_in_data      in   16     N     ring_clk   flit data
ring_out_valid    out  1      N     ring_clk   flit to the next node
ring_out_start    out  1      N     ring_clk   first flit of a packet
ring_out_data     out  16     N     ring_clk   flit data
scan_en           in   1      S                scan shift enable, low in functional mode
scan_in           in   16     S     both       scan chain inputs (chain 15 on ring_clk)
scan_out          out  16     S     both       scan chain outputs
================  ===  =====  ====  =========  ==================================================

The scan ports are present in the RTL. Before scan insertion ``scan_in`` is
not read and ``scan_out`` is driven low. ``scan_en`` drives the test enable
of every clock gate from the RTL on.

A line moves on ingest or egress in every cycle in which valid and ready
are both high. Once ``egress_valid`` is high, ``egress_valid``,
``egress_data`` and ``egress_last`` stay unchanged until the line is
accepted, whatever ``egress_ready`` does, and only rst_n ends the offer.
The block places no such rule on the ingest side. ``ingest_valid`` may fall
before its line is accepted, and ``ingest_ready`` does not wait for
``ingest_valid``.

3. Clocks and resets
====================

3.1 Clock domains
-----------------

Every functional port is timed on the clock given in section 2. The ring
domain and the main domain exchange data only through the mirrors of
sections 4.4 and 4.6.

3.2 Reset behaviour
-------------------

Both resets are asserted asynchronously at the pin and act in their own
domain after a two-flop synchroniser, so they take effect within three
cycles of their own clock. Each reset acts only in its own domain.
ring_clk must still run while either reset is asserted, because with
ring_clk stopped during rst_n the main domain can take a configuration
transfer from the ring side's power-up state (runs/ring_premise.rst,
section 5, and the integration notes, section 4). Either clock may stop
while both resets are high. While clk stands still the status copy is not
renewed, and fewer than eight STATUS writes may name one flag (section
4.6).

The minimum reset lengths are given in the following table. They cover a
full round trip of either mirror with margin, so that a sender never takes
a stale acknowledge for a new one.

==========  =============  ======================  ===============================
Reset       Domain         Minimum length          Clock that must run during it
==========  =============  ======================  ===============================
rst_n       clk            64 clk cycles (43 ns)   clk and ring_clk
ring_rst_n  ring_clk       16 ring_clk cycles      ring_clk, and clk if rst_n is high
==========  =============  ======================  ===============================

While the main domain is in reset (from the cycle the synchronised rst_n is
low until the cycle after it is released):

* ``ingest_ready`` is low from the cycle in which the synchronised rst_n is
  low, ``egress_valid`` and ``desc_valid`` from the cycle after, also with
  ``egress_ready`` held low. A line or descriptor offered in that first
  cycle can still pass.
* Every page slot, the line buffers, the egress FIFO and the output register
  are emptied. Pages in flight are lost and get no descriptor.
* The egress line count that forms descriptor offsets, the page sequence
  number, the status counters, the event and acknowledged counts of the
  sticky flags, and so the flags themselves return to zero.
* The main-domain configuration copy returns to its reset values and is
  marked not received. ``ingest_ready`` stays low until the main domain has
  taken a configuration transfer (section 4.4) after the reset ends.
* The ring side keeps the status copy of the last transfer that it took,
  with ``status_valid`` high, until the first status transfer after the
  reset brings the cleared counters and flags.

While the ring domain is in reset:

* ``ring_out_valid`` is low and flits arriving on ``ring_in`` are dropped.
* The staging and committed configuration registers return to their reset
  values (section 4.3). The configuration mirror then sends those values to
  the main domain, where they take effect as described in section 4.4.
* The counts of the last STATUS write are marked not valid, so the clear
  mirror carries no clear. The sticky flags are unchanged.
* The ring-side status copy is marked not valid until the ring side has
  taken a status transfer after the reset ends.
* The main domain keeps its configuration copy until the first
  configuration transfer after the reset brings the reset values, and
  ``ingest_ready`` does not fall.
* After the reset ends, the node ignores every flit until the first flit
  with ``ring_in_start`` high.

A reset of one domain alone never corrupts the other domain's state. Traffic
on ingest and egress continues through a ring reset, with the configuration
returned to its reset values.

A reset ends two to three cycles of its own clock after its pin rises.
Until then the main domain accepts no ingest line after rst_n, and the
ring domain drops every flit after ring_rst_n. The first cycle after either
reset ends is an ordinary cycle, and an ingest line offered in that cycle
waits for ``ingest_ready`` as usual. Transfers on the ports in the cycles
before a synchronised reset acts are ordinary too, but a page that they
belong to is lost if the reset acts before its descriptor is sent.

3.3 Resets during mirror transfers
----------------------------------

Either reset may cut a transfer of either mirror (section 4.4) at any
point. Each sender holds its data from the start of a transfer, loads none
while it is in reset, and starts again only when its synchronised
acknowledge is low. With both resets at least as long as their minimums, a
receiver therefore takes only whole values that were sent, and no sender
counts a transfer that its receiver did not take. The outcomes are given
in the following table.

==================================  ==============================================================
Reset and transfer                  Outcome
==================================  ==============================================================
rst_n, configuration transfer       The main copy is cleared and marked not received. It takes
                                    the next transfer, which may be the one that the reset cut,
                                    and ``ingest_ready`` rises only after that, within one
                                    transfer (section 4.4) after rst_n rises.
rst_n, status transfer              The ring side takes the cut transfer whole or keeps the one
                                    before it. The first transfer started after the reset brings
                                    the cleared values.
ring_rst_n, configuration transfer  The main copy takes the cut transfer whole or keeps the one
                                    before it. The first transfer after the reset brings the
                                    reset values (base and log selector zero).
ring_rst_n, status transfer         The ring-side copy is cleared, and ``status_valid`` stays low
                                    until the ring side takes the next transfer.
both resets                         As for each reset alone. The resets count as asserted together
                                    when ring_rst_n falls at least four ring_clk cycles (20 ns)
                                    before rst_n rises. ``ingest_ready`` then stays low until both
                                    resets have ended and a configuration transfer has been taken.
                                    A ring reset that falls later acts either so or as a ring
                                    reset alone after rst_n, when ingest may open with the
                                    configuration committed before it. After power-up the resets
                                    must be asserted together, because ingest can otherwise open
                                    with the ring side's undefined power-up configuration. In
                                    every case ``ingest_ready`` rises within one transfer after
                                    the later reset pin rises.
==================================  ==============================================================

4. Register ring
================

4.1 Packets
-----------

The ring is a daisy chain of nodes that pass 16-bit flits one ring_clk
cycle per node. A packet is exactly two flits: a header with
``ring_in_start`` high, then a data flit with it low. The header is laid out
as the following table shows.

======  ============  =================================================
Bits    Field         Meaning
======  ============  =================================================
15      write         1 for a write, 0 for a read
14      answered      set by the node that executed the packet
13      status_valid  set by the executing node on a read, from its status copy
12:8    hop           nodes still to pass before the target (0: this node)
7:0     address       register address in the target node
======  ============  =================================================

Each node forwards every flit it keeps with one ring_clk cycle of latency:

* A header with ``answered`` set is forwarded unchanged.
* A header with ``hop`` above zero is forwarded with ``hop`` decremented.
* A header with ``hop`` equal to zero is executed by this node and forwarded
  with ``answered`` set and, for a read, ``status_valid`` set to the status
  copy's valid bit.
* The data flit of an executed write is forwarded unchanged and written to
  the addressed register. The data flit of an executed read is replaced by
  the register's value.

Framing is restored by the start bit. A header that arrives while a packet
is incomplete ends that packet, and a write whose data flit never arrived
writes nothing. A flit with the start bit low that does not complete a
packet is dropped and not forwarded. After a ring reset a node drops flits
until the first start. A packet that returns to the ring master with
``answered`` clear found no target.

4.2 Register map
----------------

The registers are listed in the following table. Addresses not listed read
as zero and ignore writes.

=======  ============  ======  ======  =========================================================
Address  Name          Access  Reset   Contents
=======  ============  ======  ======  =========================================================
0x00     BASE_LO       RW      0x0000  staging region base, bits 15:0
0x01     BASE_HI       RW      0x0000  staging region base, bits 27:16 in bits 11:0
0x02     LOG_SEL       RW      0x0000  staging extent-log index in bits 5:0
0x03     COMMIT        W       -       any write copies the staging registers to the committed ones
0x04     ACT_BASE_LO   R       0x0000  committed region base, bits 15:0
0x05     ACT_BASE_HI   R       0x0000  committed region base, bits 27:16 in bits 11:0
0x06     ACT_LOG_SEL   R       0x0000  committed extent-log index in bits 5:0
0x10     STATUS        RW      0x0000  flags and event counts (table below); snapshot
0x11     PAGES_IN      R       0x0000  pages closed at ingest, bits 15:0; snapshot
0x12     PAGES_IN_HI   R       0x0000  pages closed at ingest, bits 31:16
0x13     PAGES_OUT     R       0x0000  descriptors sent, bits 15:0; snapshot
0x14     PAGES_OUT_HI  R       0x0000  descriptors sent, bits 31:16
0x15     LINES_OUT     R       0x0000  egress lines accepted, bits 15:0; snapshot
0x16     LINES_OUT_HI  R       0x0000  egress lines accepted, bits 31:16
0x17     DISCARDS      R       0x0000  pages discarded (section 6.3), modulo 2^16; snapshot
0x18     LOG_OFF_LO    R       0x0000  record offset, bits 15:0; snapshot
0x19     LOG_OFF_HI    R       0x0000  record offset, bits 27:16 in bits 11:0
0x1A     LOG_TAG       R       0x0000  record page tag
0x1B     LOG_INFO      R       0x0000  record index (5:0), zero planes (11:6), error (12)
0x1F     REVISION      R       0x0103  release number, major in bits 15:8, minor in bits 7:0
=======  ============  ======  ======  =========================================================

Bits not named read as zero and ignore writes. Reserved bits of a staging
register are not stored.

REVISION reads 0x0103 in release 1.3. It is a constant, not a snapshot
address, and a read of it leaves the snapshot as it stands. A write to it
is ignored, as to every read-only register. Releases 1.1 and 1.2 have no
REVISION register, and there address 0x1F reads 0x0000 like every
unlisted address, so a driver that reads 0x0000 at 0x1F talks to release
1.1 or 1.2. Release 1.3 changes no other address.

The STATUS fields are listed in the following table. The two sticky flags
are cleared by rst_n and by a ring write to STATUS (section 4.6). Release
1.1 has neither the event counts nor the write, and there STATUS reads only
bits 2:0.

=====  =================  ===========================================================
Bits   Name               Meaning
=====  =================  ===========================================================
0      ingest_open        the main domain has received its first configuration
1      line_error         sticky: a page carried the error flag (section 6.2)
2      discard            sticky: a truncated page was discarded (section 6.3)
8:3    line_error_count   event count of line_error, modulo 64 (section 4.6)
14:9   discard_count      event count of discard, modulo 64 (section 4.6)
15     -                  reads as zero
=====  =================  ===========================================================

4.3 Configuration
-----------------

Ring writes go to the staging registers. A write to COMMIT copies all
staging registers to the committed registers in one ring_clk cycle, so a
value wider than 16 bits is never seen half written. The committed
registers are what the configuration mirror sends to the main domain.
Staging and committed registers return to zero with ring_rst_n.

The region base is applied to descriptors as described in section 5.2. The
log selector picks the extent-log record that the status mirror returns.

4.4 Mirrors
-----------

The configuration mirror copies the committed registers into the main
domain, and the status mirror copies the main domain's status into the ring
node. Each is a four-phase request and acknowledge handshake whose data is
held stable while request or acknowledge is high. Each sender starts a new
transfer as soon as the previous one has completed and its synchronised
acknowledge is low, also after its own reset. A value that crosses is
therefore always taken whole.

A receiver takes a transfer in the cycle in which it sees the synchronised
request and raises its acknowledge, and this is what the document means by
a transfer being taken. The main-domain configuration copy therefore takes
a new value once per transfer. Because transfers repeat, a commit of the
same value twice is not seen as an event.

A commit and the start of a configuration transfer can fall on one ring_clk
edge, and the order is free. That transfer carries the committed values
from before the edge and the next transfer the new ones. A transfer takes
at most six ring_clk and six clk cycles (34 ns), so a commit reaches the
main domain, and the status copy follows the main domain, within twelve
ring_clk and twelve clk cycles (68 ns).

4.5 Status reads and snapshots
------------------------------

Status registers are read from a snapshot register in the ring node. A read
whose address is marked snapshot in the register map copies the whole
ring-side status copy into the snapshot when its header is executed, and
returns the word from the new snapshot. The other words are read from the
snapshot as it stands. Software reads a 32-bit counter as the low word and
then the high word, and an extent-log record as LOG_OFF_LO first, so each
value comes from one transfer.

The status copy lags the main domain by up to two mirror transfers
(section 4.4). After a ring reset the first transfer taken may carry a
value from before the reset, so the lag can reach the reset's length plus
two transfers. The extent-log record in the copy carries the index that
was actually read (LOG_INFO bits 5:0). After a change of LOG_SEL, software
repeats the read of the record until that index matches the selected one.

Every read answer carries ``status_valid`` in its header. It is low from a
ring reset until the ring side takes the first status transfer after it.

A node executes one packet at a time, in the order in which the packets
arrive, so two ring requests never meet at a register. A read returns the
value written by every write executed before it, and a read of
ACT_BASE_LO, ACT_BASE_HI or ACT_LOG_SEL after a COMMIT returns the
committed values. Only an executed read of a snapshot address takes a
snapshot. A read of any other address, REVISION included, leaves the
snapshot as it stands. So does a write to a snapshot address, and so does
a packet for another node or an answered one. A write to STATUS clears
flags as section 4.6 describes, and a write to any other status register
is ignored.

A snapshot can fall on the ring_clk edge on which the status copy takes a
new transfer, and the order is free. The snapshot holds the copy from
before that edge, so it always holds one whole transfer.

4.6 Clearing the sticky flags
-----------------------------

Each sticky flag has an event count and an acknowledged count in the main
domain. An event (a page that closes at ingest with the error flag, in the
cycle in which PAGES_IN counts it, or a discard, in the cycle in which
DISCARDS counts it) adds one to the flag's event count, and the flag reads as set while the event
count differs from the acknowledged count. A clear acknowledges the events
that a STATUS read showed, so an event that the read did not show keeps
the flag set. The driver clears both flags by writing back the STATUS value
that it read.

A write to STATUS is taken as follows.

======  =====================================================================
Bits    Effect of the write
======  =====================================================================
1       1: acknowledge line_error events up to the count in bits 8:3
2       1: acknowledge discard events up to the count in bits 14:9
8:3     line_error count, as read
14:9    discard count, as read
0, 15   ignored
======  =====================================================================

For each flag that a write names, the ring node keeps the count from that
write, replacing any count that an earlier write gave, marks it valid and
steps the flag's own 3-bit write number. A third mirror, the clear mirror,
copies both write numbers, counts and valid bits into the main domain in
the same four-phase way as the other two (section 4.4), one transfer after
another.

The main domain keeps each flag's write number from the last transfer that
it took. When a transfer brings a new write number for a flag and that
flag's count C is valid, the main domain applies C: it sets the flag's
acknowledged count to C when C lies between the acknowledged count and the
event count, both included, counting modulo 64 upwards from the
acknowledged count. Any other count is ignored, so a count from an older
read never sets a flag again. A transfer with the same write number
applies nothing to that flag, so a repeated value is not an event (section
4.4), and a write that names one flag never applies the other flag's older
count again. Two writes in a row each step the write number. If both cross
in one transfer, that transfer carries the count of the second, which
acknowledges the events of the first too. A transfer of the clear mirror
takes at least six ring_clk cycles (30 ns) and a write takes two. While
clk runs, at most three writes therefore fall between two transfers and
the 3-bit number never wraps. While clk stands still, eight writes that
name one flag can bring its number back to the one that the main domain
holds, and the clear of the last of them is then ignored (section 3.2).

The first transfer that the main domain takes after rst_n only sets its
write numbers. A clear that it carries is ignored, which is safe because
rst_n has cleared every flag and count. The clear mirror's sender starts a
transfer in the first ring_clk cycle after ring_rst_n ends, and a write
needs two flits, so after a ring reset the write numbers of zero always
reach the main domain before the number of a new write.

An event that would bring the event count 64 ahead of the acknowledged
count held in its cycle, before a clear in the same cycle acts, is not
counted, so the count that STATUS shows is the number of
events since rst_n, modulo 64, only until 63 events wait unacknowledged.
Such an event still leaves the flag set. Only after 63 unacknowledged
events of one flag can a clear therefore act on an event that its read did
not show. The counts are otherwise exact for any delay between the read
and the clear.

A write to STATUS takes no snapshot and leaves the snapshot as it stands.
The outcomes where a clear meets another request are given in the
following table.

=========================================  =================================================================
Requests that meet                         Outcome
=========================================  =================================================================
clear and a new event of the same flag     both act: the acknowledged count takes C, the event count steps,
in one clk cycle                           and the flag stays set, unless 63 events already waited, when
                                           the event is not counted
events after the snapshot that the         counted above C, so the flag stays set and a later read shows
driver read and before the clear arrives   them; about four transfers (160 ns) pass between the snapshot
                                           and the clear's arrival, 240 clk cycles or four pages
ring_rst_n alone                           the ring node's counts become not valid and its write numbers
                                           zero; the main domain's counts and flags are unchanged, so
                                           ring_rst_n never clears a flag; a clear that the reset cuts acts
                                           whole or not at all
rst_n alone                                event and acknowledged counts return to zero, so both flags
                                           clear; the first clear transfer after the reset applies nothing,
                                           so a count still held in the ring node never acknowledges events
                                           that come after the reset
two clears in a row                        each acts; the second acknowledges up to its own count
clear during a mirror transfer             the transfer in flight carries the counts from before the write,
                                           and the next transfer carries the new ones
clear before the first configuration       acts like any other; the clear mirror runs without a
                                           configuration
clear and a STATUS read in one packet      executed in arrival order (section 4.5); a read after the write
stream                                     shows the flag cleared only once the clear has crossed and a
                                           status transfer has returned
=========================================  =================================================================

A clear crosses the clear mirror within two of its transfers, and a read
shows its effect after at most two more status transfers, so a read
160 ns or more after the write shows the flag cleared unless a new event
has set it again. The testbench measured 95 ns at most.

5. Descriptor and extent log
============================

5.1 Descriptor
--------------

A descriptor is sent for every page that is not discarded, in page order,
once the page's last egress line has been accepted. ``desc_valid`` rises
between 2 and 8 clk cycles after that acceptance, counted in rising clk
edges from the edge that accepts the last line to the first edge at which
``desc_valid`` is high. It stays high for exactly one cycle, and
descriptors of consecutive pages may follow in consecutive cycles. The
fields are given in the following table.

=====  ===============================================================
Bits   Field
=====  ===============================================================
15:0   page tag
43:16  first egress line offset (section 5.2)
50:44  egress lines of the page, 1 to 65
56:51  zero planes after the XOR step, 0 to 32
62:57  extent-log index, the page sequence number modulo 64
63     error flag (section 6.2)
=====  ===============================================================

5.2 Offset
----------

The offset of page k is the committed region base plus the number of egress
lines of every earlier page since rst_n, modulo 2^28. A record takes the
base that the main-domain configuration copy holds in the cycle before the
record forms. The record forms after the line that ends the page is
accepted and before the page's first egress line is offered. The base
comes from one transfer, so no page takes half of a base. A commit never
restarts the line count, and a ring reset alone returns the base to zero
for the pages formed after it. A commit and a page's record meet in no
fixed order. Pages whose records are formed while a new base crosses the
mirror may take either the old or the new base, and once a page has taken
the new base every later page takes it too.

5.3 Extent log
--------------

The extent log keeps the record of each of the last 64 pages, indexed by the
page sequence number modulo 64. A record holds offset, tag, zero planes and
error flag. Three requests can meet at the log in one cycle: the close read
of the descriptor, the record write of a newly completed header, and the
read for the ring. They are served in that order. The record write waits in
a holding register until a cycle without a close read, and a close read
whose index equals that of the held record takes the held record. A ring
read waits for a cycle with neither. Records form at least 64 cycles apart,
one for each page that the encoder reads. A burst of close reads lasts no
longer than the pages whose last lines can wait between the encoder and
the port (in the line buffers, the egress FIFO, its head entries and the
output register), far fewer than 64. The held record is therefore always
written before the next one forms, and a ring read returns the record last
written at the selected index. A record that has not been written since
rst_n reads as an unspecified value.

6. Page format
==============

6.1 Compressed page
-------------------

A page is 1024 words in 64 lines. Word i of the page is word ``i mod 16`` of
line ``i div 16``. The delta ``d[i]`` is ``w[i] - w[i-1]`` modulo 2^32 for i
from 1 to 1023, and ``d[0]`` is zero. Plane j (0 to 31) is the 1024-bit
vector whose bit i is bit j of ``d[i]``. After the XOR step plane 31 is
unchanged and plane j below it is ``plane j XOR plane j+1`` of the planes
before the step.

A compressed page is a bit stream, first bit in bit 0 of the first egress
line, packed into 512-bit lines and padded with zeros to the end of its last
line. It holds, in order:

#. the base, ``w[0]``, 32 bits, least significant bit first;
#. the header, which visits the planes from 31 down to 0. A maximal run of
   n zero planes (1 to 32) is written as a 1 followed by n - 1 in five bits,
   least significant bit first. A nonzero plane is written as a 0;
#. each nonzero plane from 31 down to 0, 1024 bits each, bit 0 first.

A page with z zero planes takes 2 x (32 - z) + 1 egress lines, from 1 to 65.
``egress_last`` is high on its last line.

6.2 Lines, page ends and errors
-------------------------------

Each accepted line is written to the slice given by its own
``ingest_line``. A page ends with its line 63, or before a line that has
index 0 or a tag other than the page's. The next page starts with the line
that follows. A page is marked with the error flag, and the sticky
line_error bit is set, when a line's index differs from the one expected
(0 for the first line of a page, then one more than the last line's) or
when the page ends before line 63. Its egress lines follow the usual format.
A slice written twice keeps the later line. The delta of word 0 of a line
is taken against word 15 of the line accepted before it in the same page,
which for a page without errors is the line before it. Where a slice was
never written, the page's content, zero planes and line count are not
specified. Later pages are not affected.

A page whose first line has index 63 is a one-line page with the error
flag. A page that has not ended stays open until the line that ends it
arrives.

6.3 Truncated page with a full store
------------------------------------

When a page ends early and the store has no free slot for the next page
(section 7 gives the slots of each half), the truncated page is discarded:
the new page takes its slot and its sequence number, no egress line or
descriptor is sent for the truncated page, the DISCARDS count rises by one
and the sticky discard bit is set. A discarded page counts only there. It
does not count in PAGES_IN and does not set the line_error bit, although it
ended early. A page that ends with its line 63 is never discarded.

7. Throughput and ordering
==========================

Pages leave in the order they entered, and descriptors in the same order.
With ``egress_ready`` high and every page having at least one zero plane,
the block accepts one ingest line per cycle at ``LANES`` = 16 (one every two
cycles at 8), indefinitely and also after the store has been filled by a
disturbance. A page with no zero plane takes 65 egress lines, so a stream
of them runs at 64/65 of a line per cycle.

The plane store has two halves, and at ``LANES`` = 16 each half has
sixteen 256 x 32 banks and holds four pages. Ingest and the encoder share
both halves. Ingest has priority, so a read that would reach a half in the
same cycle as a write is held back and issued later. Reads therefore never
hold up ingest, and neither side changes the data of the other. A slot
passes to the next page only when that page's first write cannot reach the
banks before the last read of the page that held the slot. The encoder
starts a page in a line-buffer pair only when the page still in that pair
can finish its reads whatever ``egress_ready`` does, so no plane is
overwritten before it has left.

A page's slot in the plane store is returned to ingest three cycles before
the last read of the page is issued, as section 4.3 of the rcmp
specification describes. This early release happens when the page's half
of the store is full, no page is open in that half and no accepted line is
still on its way to it. Otherwise the slot is released in the first later
cycle in which these hold, at the latest when the last read is issued. Page
k takes half k mod 2, k being its sequence number. When a page waits for
the released slot, ``ingest_ready`` rises one cycle after the release, so
the page's first line is accepted two cycles before the last read is issued
and reaches the banks in the cycle after that read. This lets a full store
take a line in every cycle again after a disturbance.

At ``LANES`` = 16, for a page that arrives while the block is idle, with no
page in the store and no egress line pending, and with ``egress_ready``
high, the reads start four cycles after its line 63 is accepted and follow
in consecutive cycles, 64 in all, except that no read is issued three cycles
after a line of the same half is accepted. A page that has waited for that
slot is therefore accepted exactly 65 + h cycles after that line 63, where h
is the number of lines of the same half accepted after that line 63 and
before the waiting page's first line.

At ``LANES`` = 8 each half has eight 256 x 32 banks and holds two pages,
and a page takes 128 reads. Its slot is released under the same
conditions, two cycles before its last read is issued. The exact
acceptance figure above holds at 16 lanes only.

The egress output register takes a line from one of two head entries on
each edge on which a line is accepted, while the other entry, or the one
taken on the edge before, is refilled from the FIFO. Every line leaves
exactly once and in order for any pattern of ``egress_ready``, and one line
leaves per cycle while ``egress_ready`` stays high.

8. Meeting points
=================

The places where two requests can meet on one address or resource are
listed in the following table, with the outcome, the section that gives it
and the testbench runs (``+test=NAME``) that cover it. "Order free" means
that either request may be served first and that both outcomes are
correct. Runs named as 8 lanes are those of ``make sim-lanes8``. The run
close_bypass repeats the close-read bursts of oneline_burst alone and is
not in the sign-off run list.

===  ===================================  ===============================================  =======  ===================================
No.  Requests that meet                   Outcome                                          Section  Bench run
===  ===================================  ===============================================  =======  ===================================
M1   ingest write and encoder read at     write first, read held back, ingest never        7        workload, recovery, backpressure,
     one plane-store half in one cycle    waits for reads                                           also at 8 lanes
M2   last reads of a page and first       slot passed on only when the first write         7        recovery, oneline_burst
     writes of the next page in one slot  reaches the banks after the last read
M3   encoder writes and repacker reads    encoder waits until the reads left in the pair   7        onezero_guard, backpressure
     at one line-buffer pair              finish whatever egress_ready does
M4   close read, record write and ring    close read, then held record write, then ring    5.3      oneline_burst, ring
     read at the extent log               read; a close read of the held index takes the
                                          held record
M5   two ring packets at one node         executed one at a time in arrival order; a       4.1,     ring
                                          header ends an incomplete packet                 4.5
M6   ring write to a snapshot address     write ignored, snapshot unchanged                4.5      ring
M7   snapshot and a status transfer on    order free; the snapshot holds one whole         4.5      ring, not aimed at that edge
     one ring_clk edge                    transfer, old or new
M8   COMMIT and the start of a            order free; new values reach the main domain     4.4      ring
     configuration transfer               within two transfers
M9   LOG_SEL commit and a record read     order free; old record until LOG_INFO shows      4.5      ring
                                          the selected index
M10  base commit and a page's record      order free between old and new base; never       5.2      ring, reset_ring, reset_min
                                          half a base; once taken, kept by later pages
M11  egress_ready and a head-entry        every line once and in order; offer held until   2, 7     backpressure, scheduler,
     refill on one clk edge               accepted; a line per cycle while ready is high            onezero_guard, workload; the held
                                                                                                    offer in every run that holds
                                                                                                    egress_ready low
M12  truncated page and the next page's   truncated page discarded, counted only in        6.3      discard
     first line at one slot, store full   DISCARDS and the discard bit
M13  rst_n and a transfer of either       main copy cleared, ingest closed until the       3.3      reset_min, reset_main
     mirror                               next configuration transfer; ring side keeps
                                          a whole status value
M14  ring_rst_n and a transfer of either  ring-side copy cleared, status_valid low until   3.3      reset_min, reset_ring
     mirror                               the next transfer; main copy keeps a whole
                                          value, then takes the reset values
M15  both resets and the mirrors          as each alone; asserted together when            3.3      reset_min, reset_main
                                          ring_rst_n falls at least four ring_clk cycles
                                          (20 ns) before rst_n rises, and ingest then
                                          closed until both have ended and a
                                          configuration transfer is taken; a later ring
                                          reset acts either so or alone after rst_n, when
                                          ingest may open with the configuration
                                          committed before it; after power-up the resets
                                          must be asserted together, since ingest can
                                          otherwise open with the ring side's undefined
                                          power-up configuration; in every case
                                          ingest_ready rises within one transfer after
                                          the later reset pin rises
M16  rst_n and port transfers             ingest closed from the first reset cycle;        3.2      reset_main, scheduler
                                          egress offer and descriptor withdrawn from the
                                          second, also with egress_ready low; first cycle
                                          after the reset ordinary
M17  ring_rst_n and a packet in flight    flits dropped, then ignored until a start;       3.2      reset_ring
                                          first cycle after the reset ordinary
M18  STATUS clear and a new event of the  both act; the flag stays set and the count         4.6      discard
     same flag in one clk cycle           steps past the acknowledged one
M19  event between the snapshot read and  counted above the echoed count, so the flag        4.6      errors
     the clear's arrival                  stays set and a later read shows it
M20  ring_rst_n and a held clear count    counts marked not valid; flags and counts          4.6      reset_ring
                                          unchanged
M21  rst_n and a held clear count         flags and counts cleared; the held count never     4.6      reset_min
                                          acknowledges later events
M22  two clears in a row                  each acts; an older count changes nothing          4.6      discard, scheduler
M23  clear and a clear-mirror transfer    the next transfer carries it; the clear acts       4.6      oneline_burst
                                          within 160 ns
M24  clear before the first               acts like any other                                4.6      reset_ring
     configuration
M25  clear and a STATUS read in one       arrival order; the read shows the old value,       4.5,     ring
     packet stream                        a read 160 ns after the write the cleared one      4.6
M26  REVISION read between a snapshot     snapshot unchanged, so the following words       4.2,     ring
     address and the words read from      come from the snapshot before it; REVISION       4.5
     that snapshot                        reads 0x0103
===  ===================================  ===============================================  =======  ===================================

The ring run covers M6 after traffic has stopped. It reads LOG_OFF_LO,
moves LOG_SEL to another record and waits twice the status lag that
section 4.5 allows, then writes to every snapshot address and reads the
other words of the record, which must still be those of the first record. It then reads the
configuration registers, the counters and the flags, which the writes must
have left unchanged. A write to a snapshot address between the two words of
a counter is not checked, because the counters are equal in the old and a
new snapshot once traffic has stopped.

The ring run covers M26 in the same way. With traffic stopped it reads
LOG_OFF_LO, moves LOG_SEL to a record of another tag, waits twice the
status lag, and reads REVISION before and between the other words of the
record, which must still be those of the first record. It also reads
REVISION between other reads and writes in traffic, and checks that writes
to REVISION change no register and clear no flag. Packets at 0x1F for
other nodes, answered ones and writes carry data with bits 8, 1 and 0
clear (0x0000, 0xFEFC), so that 0x0103 ORed into a flit shows, and a read
of 0x1F cut short by a new header must leave that header unchanged. The
eight addresses one bit away from 0x1F are read while LOG_INFO and
DISCARDS hold values with those bits clear.

The testbench compares every accepted egress line. On every clk edge
outside rst_n it also checks that an offer not accepted on the edge before
is unchanged, with ``egress_valid`` still high (M11). Every run that holds
``egress_ready`` low while a line is offered makes this check, at 8 lanes
too. The end of an offer by rst_n is checked by the reset runs (M16).

The discard run reads PAGES_IN, STATUS and DISCARDS twice (M12), first
with egress still stopped after its 300 discards and ingest stalled for
longer than the status lag, then after the store has drained. PAGES_IN
must count only the pages that ended with line 63, and line_error must stay
clear.

The errors run and the reset_ring run compare three pages in which the
delta of a line's word 0 depends on the line accepted before it (section
6.2): a page with three lines in reverse order, one with a line repeated,
and one whose line 21 first arrives with other data and then again. Their
words change from line to line, so a delta taken in slice order gives other
egress lines. The 8-lane errors and reset_ring runs compare them too.

M7 is met only where the random ring_clk phase of the ring run happens to
put a snapshot on a capture edge.

M18 to M25 are checked from release 1.2 on, and M26 from release 1.3 on.
The rule of M21 that the first clear transfer after rst_n applies nothing
cannot be seen at the ports: the configuration and clear mirrors leave
reset together and run in step, so that transfer arrives with the
configuration that opens ingest, before any event can exist. A version
without the rule passes every run. The premise is proved on the ring unit
with SymbiYosys (``make eco2-proof``, unbounded, by abc pdr). After rst_n
the first clear transfer is taken no later than the first configuration
transfer, and no flag event is counted before it, at any ratio of the two
clocks and for any sequence of resets from power-up in which each reset
spans three rising edges of both clocks, given that no flag event comes
before the first configuration. The testbench asserts that condition in
every run of ``make eco2-ring-checks``. The outcome "a clear that the reset
cuts acts whole or not at all" of the ring_rst_n row of section 4.6 is not
checked either, because with one flag set its two legal outcomes look the
same.

9. 1.6 GHz grade
================

The 1.6 GHz grade of release 1.3 (configuration rcmp-1600) changes
nothing at the ports. Its ports, widths, protocols, latencies in cycles,
register map and reset behaviour are those of release 1.3 as this document
gives them. REVISION reads 0x0103 in the grade too, because it names the
function release and not the grade. Only the clk period changes, to
625 ps, and the port budgets scale with it, each keeping its share of the
period. The rcmp specification (section 11.2) derives the budgets, and the
rcmp integration notes (section 11) give them as what the grade needs of
its neighbours.
