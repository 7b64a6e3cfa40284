Specification of the reassembly cache slice
===========================================

The reassembly cache slice ``rac_slice`` serves one port of a four-port
200 GbE offload NIC. It takes TCP payload segments from the protocol engine
on a 256-bit stream, delivers each connection's bytes in sequence order on a
second 256-bit stream, holds out-of-order payload for 256 resident
connections out of 64K, and keeps the state of cold connections in host
memory through a 128-bit AXI4 master. It is one flat block in ASAP7 of about
48,000 cells and 14 SRAM macros, closed at 900 MHz in three modes (``func``,
``shift`` and ``capture``).

What you see at the ports and registers is given in the Interface of the
reassembly cache slice, and how the slice is connected into the NIC in the
Integration notes of the reassembly cache slice.

This specification describes release 1.5. It is release 1.3 with one
functional change, a clear of the statistics counters by a register write,
and a new ``ID`` value, made as an ECO on release 1.3's routed layout (see
Release 1.4 as an ECO), and with four faults repaired by a second ECO on
that result (see Release 1.5 as an ECO).

How a segment passes through
----------------------------

A segment enters on the west edge and is registered. Its first beat carries
the connection ID and sequence number, which start a tag lookup in the
resident set. On a hit, the connection's descriptor is read, and about six
cycles after the first beat was registered the slice knows whether the
segment is in order, out of order, a duplicate or outside the window. All
this time the beats travel down a delay line from west to east.

An in-order segment is cut through from the end of the delay line to the
delivery output on the east edge, and the connection's next expected
sequence number ``E`` moves past it. If the segment closes a gap, every
stored range that ``E`` now reaches is queued for a drain, which reads the
range's pages from the payload banks and delivers them after the segment.
An out-of-order segment is written into pages of the payload banks as it
passes them, and merged into one of the connection's ranges. A duplicate or
a segment outside the window is dropped and counted.

While a drain is queued or running, the output is busy, so an in-order
segment that arrives then is written into the payload banks as well, and
drained in its turn. The arrival goes on at one beat a cycle while the
drain reads one bank and the store writes the other.

When the connection is not resident, the lookup misses. The least recently
used way of the set that is not busy is chosen as victim, its descriptor and
pages are written to host memory (a spill), and the missing connection's
descriptor and pages are read back (a fill). The arrival stalls until the
filled connection is usable, then the segment goes on as on a hit.

Units and pipeline
------------------

Hierarchy
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_ctrl_a``
     - ``rac_clock_ctrl``
     - ``clk_core_pll``, ``scan_clk``
     - controller A, makes ``clk_core``
   * - ``u_ctrl_b``
     - ``rac_clock_ctrl``
     - ``clk_dma_pll``, ``scan_clk``
     - controller B, makes ``clk_dma``
   * - ``u_cfg_mux``
     - ``rac_cfg_clock_mux``
     - ``clk_cfg``, ``scan_clk``
     - glitch-free test mux for the register clock
   * - ``u_rst_core``, ``u_rst_dma``, ``u_rst_cfg``
     - ``rac_reset_sync``
     - own domain
     - reset synchronizers
   * - ``u_core``
     - ``rac_core``
     - ``clk_core``
     - arrival, tag lookup, descriptor pipeline, page manager, delivery, the
       core half of the spill and fill engine, core registers
   * - ``u_dma``
     - ``rac_dma``
     - ``clk_dma``
     - the dma half of the spill and fill engine, the AXI4 master, dma
       registers
   * - ``u_spill_fifo``
     - ``rac_xfifo``
     - written on ``clk_core``, read on ``clk_dma``
     - messages from the core half to the dma half
   * - ``u_fill_fifo``
     - ``rac_xfifo``
     - written on ``clk_dma``, read on ``clk_core``
     - messages from the dma half to the core half
   * - ``u_regs``
     - ``rac_regs``
     - ``clk_cfg``
     - register port, ``clk_cfg`` registers, bridge to the core and dma
       registers

``rac_core`` is wiring only, around these units:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rac_arrival``
     - input stage, segment framing, delay line stages 0 to 6, advance
       enables, ``arrival_tready``
   * - ``rac_tag_lookup``
     - the four tag macros and their clock gates, valid and LRU flops,
       compare, busy mask, victim
   * - ``rac_desc_pipe``
     - the descriptor macros, forwarding, classification, merge, the queue
       of segment ends
   * - ``rac_store``
     - the store stream and page allocation at stage 6, the holds for a
       missing page and a full drain command queue
   * - ``rac_page_mgr``
     - free map with the next free page ready, links, page records, join
       FIFO, chain-free walker
   * - ``rac_payload``
     - the four payload macros, one clock gate a bank, store and drain
       ports
   * - ``rac_delivery``
     - stage 7, cut-through trim, drain command queue, page walk and beat
       job, read-ahead FIFO, two-beat skid buffer
   * - ``rac_spill_fill_core``
     - miss engine, spill register, message send and receive
   * - ``rac_core_regs``
     - ``PAGE_RESERVE``, the core counters and their clear, register slave

``rac_dma`` uses two-entry register slices on the AXI channels
(``rac_axi_out_slice`` for write data, ``rac_axi_in_slice`` for read data).
SRAMs, clock gates and synchronizers sit behind wrappers:
``rac_sram_256x128``, ``rac_sram_64x21`` and ``rac_regfile_128x64`` for the
macros (each with the macro instance ``u_macro``), ``rac_clock_gate`` for
the ICG clock gates, ``rac_sync`` for two-flop synchronizers and
``rac_reset_sync`` for reset synchronizers.

Pipeline of a segment on a hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line has eight stages. Stage ``n`` holds a beat ``n`` cycles
after it was registered at the input, and the work on a segment's header is
done as its first beat passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work on the header
     - Work on the beats
   * - 0
     - every arrival input registered, tag macros read at the set of the
       registered connection ID
     -
   * - 1
     - tag macro outputs
     - on the last beat, the end ``S + L`` is computed and queued (four
       entries)
   * - 2
     - tags registered, then compare, busy mask and tree pseudo-LRU victim
     -
   * - 3
     - hit, way and victim registered, descriptor macros read at
       ``set * 4 + way``
     -
   * - 4
     - descriptor macro outputs
     -
   * - 5
     - descriptor registered, forwarding select, classification against
       ``E``, decision registered at the end of the cycle
     - a last beat here starts the merge
   * - 6
     - merge, merged descriptor registered at the end of the cycle
     - page allocated and bank write registered as a stored beat moves on
   * - 7
     -
     - cut-through beat with its keep trimmed, or bank write of a stored
       beat, then the two-beat skid buffer and the ports

Stages 0 to 3 are the front and stages 4 to 7 the back. Each part has its
own registered advance enable, copied eight times for load. The back keeps
moving while the front holds a miss, so older segments finish first.

The next segment of the same connection classifies in cycle 7 from the
merged descriptor, which is forwarded to it two cycles after the segment
ahead. The merged descriptor is written back in the next free cycle of the
descriptor macros, at the ninth edge after the one that registered the
first beat for back-to-back two-beat segments.

Arrival pipeline
~~~~~~~~~~~~~~~~

Every arrival input is registered at the west edge. The header is captured
on a first beat, and the beats run down the delay line, which is also the
wire pipeline from the west edge to the east edge. Stored beats are written
to the payload banks from the stage 7 register, where the delay line passes
the banks, so the store path needs no wires of its own across the macro
row. ``arrival_tready`` comes from a register and is forced low by
``rst_core_n`` (see Resets).

After the last beat of a one-beat segment the input takes no beat for one
cycle, so that headers are always at least two stages apart. Longer
segments follow each other without a gap.

The arrival is held (``arrival_tready`` low) only in these cases:

- a miss waits for its fill (see Tag lookup)
- a cut-through beat is due at stage 7 and the skid buffer is full, because
  ``delivery_tready`` is low
- a beat of a stored in-order segment needs a new page in stage 6 and no
  page at all is free (see Page reserve)
- the first beat of a stored in-order segment is due in stage 6 and the
  drain command queue is full (see In-order delivery)

A miss holds the front alone. The other three cases hold the back of the
delay line and with it the front. Stored beats never wait for the output or
for a bank, so a drain no longer holds the arrival. A cut-through beat never
meets a running drain, because an in-order segment is cut through only when
no drain is owed, queued or running (see In-order delivery).

The last two holds are decided a cycle ahead, like every advance enable,
from the beat that will be in stage 6. For a header that is still being
classified in stage 5 the decision assumes that it will be stored in order
whenever a drain is busy, so such a hold can last one cycle longer than
needed. Either hold is then stretched to an even number of cycles, so that
the store's bank alternation keeps its phase against the drain (see Bank
sharing). Both cases cost no delivery cycle.

Tag lookup
~~~~~~~~~~

The resident set has four ways of 64 sets. The set index of connection
``c`` is ``c[5:0] ^ c[11:6] ^ c[15:12]``, the upper four bits added to the
low end. The tags (connection IDs) are held in four tag macros, one a
way, and the valid bits and the tree pseudo-LRU bits of each set are in
flops.

Tags are read and registered, and in the next cycle the compare, the busy
mask and the victim choice are made from registered values and registered.
A way is busy from the cycle in which it is chosen as victim, and while its
connection has a segment in the descriptor pipeline or a spill or fill in
flight. The victim is the lowest-numbered way that is invalid and not
busy. If there is none, the tree is walked from its root, and at each node
the walk takes the half that the LRU bit points to, unless both ways of
that half are busy, in which case it takes the other half. If every way is
busy, the lookup and every younger one are cancelled and repeated without a
miss. The LRU bits are updated at the descriptor read of a hit and at a
fill.

The busy mask can therefore change the victim. With no way busy and the
tree updated at the read, the two most recently read ways are never the
victim. The pseudo-LRU way can still be busy, because more than two
segments of a set can be in the descriptor pipeline at once, and the walk
then moves to its sibling or to the other half, which can hold a recently
read way. Reads of ways 0, 1 and 2 in three one-beat segments, for example,
leave the tree pointing at way 0, whose merge still waits for its
write-back when a miss of the same set is looked up right behind them. Ways
0 and 1 are both busy, so the walk takes the other half and chooses way 3,
the only way that is not busy, where the pseudo-LRU way alone would be way
0. The testbench case ``victim_busy`` checks this. Each tag macro's clock gate
opens on that macro's own ``ce`` (see Register files and descriptor macros).

A miss that moves into stage 3 holds the front of the delay line. The
miss is served once the back is idle, which is when every older beat has
left, every merge is written, and every drain, join and chain free has
finished. Every queued drain of stored in-order data counts, so a miss
behind a long backlog of stored segments waits until the backlog has been
delivered. The
engine then owns the descriptor macros, the payload banks and the page
manager. The victim chosen in stage 2 is kept if a way was free of
updates, otherwise it is chosen again in stage 3 once the back is idle. A
miss also waits while the crossing FIFOs are held by the flush that
follows a reset of either fast domain, and a fill request that finds the
crossing held waits for the hold to end, since nothing has gone out yet.
Work already in flight at a dma reset is aborted as the Interface of the
reassembly cache slice, section Resets, describes. The
victim's valid bit stays set while the miss is served, since it tells the
engine whether the victim must be spilled, and no lookup reads it while the
front is held. The fill writes the new tag, valid bit and descriptor
together, and a miss that ends as a descriptor read error clears the valid
bit instead (``miss_abort``). After the fill the held
header in stage 1 reads its tag macros again, so the missed lookup and
every younger one are repeated in arrival order and none compares against
tags that the miss has changed. Without this, a segment two cycles behind a miss for
connection X could miss again and place X in two ways, or hit the victim's
way while it is spilled.

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

Each resident connection has one 256-bit descriptor at index
``set * 4 + way``, held in the two descriptor macros (bits 127:0 and
255:128). It keeps the next expected sequence number ``E`` in bits 31:0,
a known bit in bit 32 and the connection ID in bits 63:48, where the host
descriptor keeps ``E``, its valid bit and the connection ID (the Interface
of the reassembly cache slice, section Host descriptor). A connection whose
known bit is clear takes the first segment's sequence number as ``E``. The
four 48-bit range fields from bit 64 up differ from the host's:

.. list-table::
   :header-rows: 1

   * - Bits of the range field
     - On chip
   * - 15:0
     - low 16 bits of the sequence number of the range's first byte
   * - 31:16
     - low 16 bits of the sequence number after its last byte
   * - 37:32
     - head page (drained first)
   * - 43:38
     - tail page
   * - 44
     - range in use

Ranges are kept sorted, disjoint and never touching. A range kept by
sequence number does not change when ``E`` moves, so an in-order segment
touches only the ranges it reaches, which are always the first ones. The
core half turns each range into the host form (offset from ``E``, length, first slot and
page count) as it spills, and back as it fills. Ranges at and above
``NUM_RANGES`` stay empty, so neither format changes with the setting.

The descriptor is read on a segment's first beat, which decides whether the
segment is in order, out of order, a duplicate or outside the window (the
Interface of the reassembly cache slice, section Arrival stream, gives the
rules). It is merged at the segment's last beat, when the length is known,
and written back. The merge can join ranges that the segment bridges, and
moves ``E`` past every range that an in-order segment reaches, queuing a
drain for each.

The descriptor macros are single-port, and their port serves, in this
order, the lookup read, the write-back, the spill read and the fill write.
A merged descriptor waits in a write-back register for the next cycle
without a read, and a read of the same index takes it from there.

Every merge result is forwarded to every later segment of the same entry
that has already read the entry, that is, to each segment between its own
read and its own merge. In the RTL that is the newest merge and the one
before it, chosen ahead of the macro's data. A single path from the merge
exactly two cycles earlier is not enough, as the pipeline model shows with
a three-beat segment that follows a two-beat one and merges three cycles
after it. The forward from a merge two cycles earlier
goes from the merge register straight into the next segment's
classification, with no spare stage, so the merge with its forwarding is
sized to the logic budget of an RVT flop (see Budgets).

Page manager
~~~~~~~~~~~~

The payload banks hold 64 pages of 256 bytes (eight beats). The free bitmap,
the next-page links and a 27-bit record for each page are in flops.

.. list-table::
   :header-rows: 1

   * - Bits of the page record
     - Field
   * - 15:0
     - low 16 bits of the sequence number of the page's first byte
   * - 24:16
     - byte count, 1 to 256
   * - 25
     - start bank
   * - 26
     - last page of its segment, which ends a delivered packet

Every stored segment starts at beat 0 of a new page, and the pages of one
range are linked in the order in which they will be drained. Beat ``k`` of a
page is written to bank ``(s + k) mod 2`` at row ``page * 4 + k / 2``, where
``s`` is the page's start bank. Each page's start bank continues the
alternation of the bank write stream, so consecutive stored beats always go
to different banks, across segment boundaries too. The manager keeps the
next free page found by a priority encoder ready, allocates one page a
cycle, and frees a chain one page a cycle.

The pages of a stored segment are allocated as its beats reach stage 6,
before the merge has decided. If the merge drops an out-of-order segment (a
duplicate inside a range, outside the window, no range left, or no page),
the chain is freed again, so a duplicate holds pages for a short time. A
stored in-order segment is never dropped, also when its end makes it a
duplicate, and its chain is freed by its drain (see In-order delivery).

Pages are allocated while a drain runs. A drain therefore frees a page only
in the cycle in which it issues the read of the last beat it keeps from it
(or, for a page that is trimmed whole, in the cycle it passes it over). A
freed page enters the free bitmap one cycle later and can be written again
three cycles after it was freed, by which time every read of it has been
issued. An allocation and up to two frees (the drain and the chain-free
walker) are taken in the same cycle. The freed pages join the bitmap
behind the prefetched page, so the page that is allocated is never one that
is freed in the same cycle.

Within a segment, pages are linked as they are allocated. A drain that
has planned the page being filled waits for the store's next link write
and follows the page that it names, and it plans that page only once it is
complete. It keeps no state of its own for a page. So when the only free
page is the one that the drain of the same segment has just freed, the
allocation links the page to itself and starts its new record in the same
cycle, and the drain follows the link to the page and waits for its new
contents like any other. This can happen with a reserve of 1 (see Page
reserve). Every read of the page's earlier contents was issued before the
page was freed.

A merge joins
the segment's chain with the chains of the ranges it touches through a
small FIFO, one link a cycle. If the segment starts before the first range
it touches, the joined chain is the segment and then the ranges in order.
Otherwise it is the first range, the segment and then the other ranges.
Drains and spills wait until that FIFO is empty.

A range is drained page by page from the records. Bytes that were already
delivered, or that a later segment duplicated, are trimmed by sequence
number into ``delivery_tkeep``, and beats with no byte left are skipped.
Because a page holds the bytes of exactly one segment, the record fixes the
sequence number of every byte in it, and ranges can grow from segments of
any length.

An out-of-order segment that finds no free page above the page reserve
(``PAGE_RESERVE``) is dropped and its partial chain is freed. A stored
in-order segment may take any free page, the reserve included, and when no
page at all is free its beat waits in stage 6. The section Page reserve
gives the size of the reserve and shows that this wait always ends.

In-order delivery
~~~~~~~~~~~~~~~~~

The delivery unit executes delivery commands in the order in which the
descriptor pipeline issues them. A segment is issued when its header is
classified in stage 5. An in-order segment is cut through from stage 7 only
if, in the cycle of its classification, the output owes nothing to an
earlier segment. It is stored in the payload banks, as an out-of-order
segment is, and becomes a drain command of its own, while any of these
holds:

- a drain command is queued, or is being walked, planned or read
- a drained beat is in the read-ahead FIFO on its way to the skid buffer
- a drain command was registered by a merge at the end of the cycle before
- an in-order segment ahead has been classified as stored and its command
  is not yet queued

The merge of a segment is made in the cycle in which its last beat is in
stage 5, or in stage 6 for a one-beat segment, and its drain command is
registered at the end of that cycle. The next header is then at most in
stage 4, so it is classified one cycle later at the earliest and always
sees the drain that the merge ahead of it has made certain. For two-beat
segments A and B two cycles apart, where A closes a gap: A is classified in
cycle ``t`` and cut through, its merge in cycle ``t + 1`` reaches the
stored range and registers its drain, and B, classified in cycle ``t + 2``,
is stored behind that drain. Out-of-order, duplicate and dropped segments
issue no command, with one exception. An in-order segment that starts no
more than 2,046 bytes before ``E`` and arrives while a drain is owed is
stored and drained as in-order data, even when its end makes it a duplicate.
Its drain then delivers nothing, its pages stay allocated until the drain
reaches them, and it is counted in ``SEG_DUP``. A segment that starts 2,047
bytes or more before ``E`` is never stored. It is dropped and counted in
``SEG_DUP`` whether or not a drain is owed.

.. list-table::
   :header-rows: 1

   * - Command
     - Queued
     - Contents
   * - drain behind a cut-through segment
     - at the merge of a cut-through segment that reaches stored ranges
     - connection, the segment's end as the first sequence number to
       deliver, head and tail page of each reached range
   * - drain of a stored in-order segment
     - as the segment's first beat moves from stage 6 to stage 7 with its
       first page allocated
     - connection, ``E`` before the segment as the first sequence number
       to deliver, the segment's first page, and from its merge on the
       head and tail page of each range that it reaches

The command of a stored in-order segment is queued at the end of the cycle
in which its first beat leaves stage 6. Its merge is made in that cycle or
later (in that cycle for a one- or two-beat segment), and the reached
ranges are written one cycle after the merge into the newest entry of the
queue. Both the push and the merge move only with the back of the delay
line, so a hold in stage 6 delays them together. The newest entry is
therefore always the segment's own: it is pushed no later than the cycle of
the merge, and the next command can be pushed only by the next segment's
first beat in stage 6 or by its merge, both later than the write. A drain
that reaches the segment's last page before the ranges are written waits
for them there.

The delivery order follows from these rules:

- Commands leave in issue order, and a drain delivers the reached ranges
  after the segment that reached them.
- A drain behind a cut-through segment starts once the last beat of that
  segment has left stage 7.
- The next segment of the same connection never overtakes, because it is
  issued later. While a drain is owed, queued or running it is stored and
  drained after that drain.
- An in-order segment of another connection that is issued while a drain is
  owed, queued or running is stored too, and waits for every drain issued
  before it, although its bytes do not depend on them.
- Cut-through resumes with the first in-order segment that is issued after
  the last drained beat has been handed to the skid buffer.

A stored in-order segment is delivered exactly as it would have been cut
through, with the same bytes, ``delivery_tkeep``, ``delivery_tuser`` and
``delivery_tlast``, only later. It is not counted in ``SEG_OOO``.

Page walk
^^^^^^^^^

A drain walks its command page by page. It takes the stored segment's
chain first, from its first page along the links to the page whose record
marks the last page of the segment, and then each reached range from its
head to its tail. The drain of a stored in-order segment can start while
the segment still arrives, and follows the store page by page. It plans a
page of that segment once the page is complete, which is when all eight of
its beats are written or the segment's last beat is. It follows the link
of a page once the store has linked the next page to it. A drain that has
caught up with the store therefore waits for the page being written to
fill.

For each page the drain trims by sequence number what was already
delivered, and hands the page to a beat job, which issues one bank read a
cycle. A page that is trimmed whole costs one cycle and no read. The walk
plans a page while the job of the page before it issues its reads, so the
pages of a command follow each other without a gap. In the cycle in which
the walk finishes a command, it takes the next queued command with its
first page, so the first page of the next command is planned in the
following cycle, as a next page of the same command would be. A command
change therefore costs no cycle for any job length, one beat included. The
next queued command is never a drain behind a cut-through segment, because
such a drain is queued only into an empty queue.

Each beat that is read is captured into a two-entry read-ahead FIFO in the
cycle after its read, and leaves the FIFO for the skid buffer when the
output has room. A read is issued only while the FIFO has room for it,
counting the beat in flight. The FIFO keeps a beat that waits for the
output away from the bank's output register, which a store write would
change.

Bank sharing
^^^^^^^^^^^^

Stores and drain reads reach each bank through their own address and
enable, so one bank can be written while the other is read. Each stored
beat goes to the bank after that of the previous stored beat, across pages
and segments, and a drain reads each beat from the bank it was written to.
When a store write and a drain read want the same bank in one cycle, the
store write wins and the read waits one cycle.

Store writes come at most one a cycle and alternate between the banks. The
reads of a drain alternate as well, for as long as they follow data that
was stored without a break in that alternation. After a slip the two
streams are therefore out of phase, and they stay so until one of them
has a gap of an odd number of cycles or its alternation breaks (a drain
that reads segments in another order than they were stored, or a skipped
beat). Each slip costs the output one cycle. It never holds the arrival,
and it never delays a store.

A hold of the back for a full drain command queue or for a missing page
would be such a gap in the store stream, and the slip that follows would
cost the drain the cycle that the hold gave it. The queue would then stay
full and hold the arrival again every few cycles, with both streams at
four beats in five. Every such hold is therefore stretched to an even
number of cycles, which keeps the two streams out of phase, so each hold
lets the drain gain on the store until the queue has room.

Drain command queue
^^^^^^^^^^^^^^^^^^^

The drain command queue holds four commands, the one being drained
included. An entry is freed when the walk has planned the last page of its
command.

Segments are issued every two cycles at most, so two-beat segments that
are stored behind a drain queue a command every two cycles, and the walk
takes one every two cycles, since a command change costs it nothing. While
the output keeps pace, the queue therefore holds as many commands as it
held when the stream started. A long drain ahead of them fills it, because
a 48-beat drain takes 48 cycles, in which 24 two-beat segments can arrive.
A queue that never fills would need 25 entries, about 2,700 flops. Instead,
a full queue holds the first beat of the next stored in-order segment in
stage 6, and with it the arrival. That hold costs no delivery cycle,
because at least three commands are still queued when it starts. It lifts
two cycles after an entry is freed, or three when that makes its length
even (see Bank sharing).

After one swapped pair of 46-beat segments, back-to-back two-beat segments
behind its drain are held for about 40 cycles in all while that drain
runs. From then on the drain delivers one segment every two cycles, the
holds make room in the queue, and the arrival goes on at one segment every
two cycles as well, with the queue never full again while the output keeps
pace.

Drains behind cut-through segments never meet a full queue, because a
segment is cut through only when the queue is empty.

Enables and the output
^^^^^^^^^^^^^^^^^^^^^^

The delay line and the drain advance on registered enables, computed a
cycle ahead for both values of ``delivery_tready``. The port selects
between the two as the last mux level before the enable registers, which
keeps its path within the 560 ps input budget. The back of the delay line
needs room in the skid buffer only when stage 7 will hold a cut-through
beat, and stored beats move on whatever the output does. A two-beat skid buffer at
the output absorbs the cycle that this costs. ``delivery_tvalid`` comes
from a register and is forced low by ``rst_core_n`` (see Resets).

Spill and fill engine
~~~~~~~~~~~~~~~~~~~~~

The engine has a core half in ``rac_core`` and a dma half in ``rac_dma``,
which exchange 128-bit messages through the spill FIFO (core to dma) and the
fill FIFO (dma to core). The host layout (descriptor table and page area)
and the order of transactions are given in the Interface of the reassembly
cache slice, section Host memory.

On a miss the core half spills the victim and asks for the missing
connection's descriptor (``DESC_READ``). Every valid victim is spilled,
whether or not it changed since its fill. A victim without stored pages is
spilled by one descriptor write (``DESC_WRITE``). A victim with stored
pages is spilled in three steps:

#. its descriptor with its ``E``, valid bit and connection ID and every
   range empty, and nothing more until that write has an ``OKAY``
   response
#. its stored pages (``PAGE_WRITE``) in drain order, then its page records
   (a ``PAGE_WRITE`` to slot 63, walked again from the links, which stay
   intact until the next allocation)
#. its full descriptor, once every earlier write of the spill has its
   response

The first step keeps the host copy consistent at every point. No page slot
of the connection is overwritten while the host descriptor still names
pages, so a core reset in the middle of a spill leaves a host copy that
names no page, never an older descriptor next to newer page data. The
emptied descriptor is written again after an error, three times in all. If
all three fail, every chain is freed without being written, every range is
counted in ``RANGES_LOST``, and the final descriptor goes out without
ranges, with three tries of its own. The extra write costs one host round
trip for each spill with stored pages. A range that would pass slot 62 is dropped and counted in
``RANGES_LOST``. A victim's page is freed as soon as its ``PAGE_WRITE``
message is in the spill FIFO.

The victim's descriptor is kept in a spill register until its write has an
``OKAY`` response or its third error, so that it can be written again. What
a dma reset does to the ranges depends on one point, the ``OKAY`` response
of the emptied descriptor write:

- Before it, the ranges are kept. No page slot has been touched, so the
  emptied write is sent again after the release and the spill goes on.
- After it, and before every page and record write of the spill is
  answered, every range is taken out, because the records go last. The
  pages whose ``PAGE_WRITE`` is not yet in the spill FIFO are freed as
  whole chains, range by range, while the crossing is held. A range that
  the walk reaches only after the release is still written and freed page
  by page, but stays out of the descriptor. No page stays allocated.

In both cases the descriptor write is repeated after the release with a
fresh count of three tries. There is one spill register, so one spill is in flight at a time. A
miss waits for it when its victim is valid, and the ``DESC_READ`` of a
connection that is still in the spill register waits for it too.

When the descriptor is in and names pages, the page-record read follows,
then the page reads (``PAGE_READ``) range by range. Each range is decided
at its turn, and never waits for a page. It is brought back only if it
passes the checks of section Descriptors from the host and at least
``PAGE_RESERVE`` pages stay free after it, otherwise it is discarded
at once and counted in ``RANGES_LOST``, and its bytes are left to TCP
retransmission. An on-chip page is allocated as its ``PAGE_READ`` is sent.
A page-record read error discards every range of the fill, and no page read
follows it. A page read error discards that range and frees its pages, but
the fill still makes every remaining page read and drops the data of the
discarded range. A refilled page has start bank 0 and is marked as the
last page of its segment, because the host's page record has no such bit,
so after a fill each page is delivered as a packet of its own. The arrival stays stalled until each
range of the filled descriptor has all its pages back, with its head and
tail updated, or has been removed. A range that drains before its pages
are back would deliver the bytes of the connection that last used those
pages. Since no range waits for a page, that stall is bounded by the host's
latency and cannot deadlock.

The dma half turns each message into an AXI transaction. Writes use ID 0
and reads ID 1, so responses return in order for each kind, and up to 8
writes and 8 reads can be outstanding. A write is committed only when the
header and every data word of the message are in the spill FIFO, so a
burst is never started that the FIFO cannot finish. Every transaction
reserves its words in the fill FIFO when it is committed (1 for a write, 4
for a descriptor read, 18 for a page read), so ``host_bready`` is always
high and read data is never refused for want of room in the fill FIFO.
``host_rready`` can still fall during a read response while the read-data
slice (``rac_axi_in_slice``) is full. A read response is
pushed whole, header, data and status word, so a ``WRITE_DONE`` never
splits it. A message of an unknown type is dropped one word at a time.

.. list-table::
   :header-rows: 1

   * - Step in the dma half
     - ``clk_dma`` cycles
   * - header at the spill FIFO output to the header register
     - 1
   * - header register to commit
     - 1 or more
   * - commit to ``host_awvalid`` or ``host_arvalid``
     - 2
   * - commit to the first ``host_wvalid``
     - 2
   * - write response to ``WRITE_DONE`` in the fill FIFO
     - 3
   * - first read beat to the read header in the fill push register
     - 1, then one data word a cycle and the status word after the last
       beat

The address stage adds the connection to a 16-bit slice of the base, with
the carries into the upper base bits computed ahead in registers. The
bases must therefore not change while transactions are committed.

Descriptors from the host
^^^^^^^^^^^^^^^^^^^^^^^^^

A fill takes a host descriptor only in the form that a spill writes. The
record walk matches each record to its range by slot in a single pass, so
the kept ranges must lie in rising slot order below slot 63. The merge
needs them in rising sequence order after ``E``, with a gap between them.
A host copy that software or a fault has changed is therefore checked in
the range decision, next to the reserve test. Whatever the host returns,
the fill ends, every page that it allocates is either in a kept range or
freed, slot 63 is never read as a page, and no other connection is touched.

A range that fails a check is discarded at its turn like a range that does
not fit above the reserve. No page is allocated or read for it, it is
counted in ``RANGES_LOST``, and its bytes are left to TCP retransmission.
Each range is compared with the last range that the same fill kept before
it, and a discarded range moves neither bound. Before the first kept range
the sequence bound is offset 0 and the slot bound is slot 0. Offsets are
counted from ``E`` as in the host descriptor.

.. list-table::
   :header-rows: 1

   * - Field
     - Check
     - Outcome of a bad value
   * - valid bit
     - none
     - clear means no state. Nothing else in the descriptor is read.
   * - connection ID
     - equal to the connection that missed, when the valid bit is set
     - the descriptor is refused. The connection starts with no state, as
       with the valid bit clear, and each range with a nonzero length is
       counted in ``RANGES_LOST``.
   * - ``E``
     - none
     - trusted, and only that connection's segments are classified
       against it
   * - reserved bits
     - none
     - ignored
   * - range length
     - 0 marks an empty range
     - an empty range is skipped and not counted, whatever its other
       fields hold
   * - range page count
     - at least 1
     - the range is discarded
   * - range offset
     - greater than the offset plus length of the last kept range, so at
       least 1
     - the range is discarded
   * - range offset plus length
     - at most 65,535
     - the range is discarded
   * - range first slot
     - at or above the first slot plus page count of the last kept range
     - the range is discarded
   * - range first slot plus page count
     - at most 63, so its last page is in slot 62 or below
     - the range is discarded
   * - ranges at and above ``NUM_RANGES``
     - not read
     - ignored
   * - record byte count, for each slot of a kept range
     - 1 to 256
     - the range is discarded once its pages are back
   * - record sequence number
     - none
     - trusted, as below
   * - record bits 31:25, records of other slots
     - not read
     - ignored

Because every kept range ends in slot 62 or below, the record walk has
written every record of every kept range before the status word of the
record read arrives.

A bad byte count is seen only as the records arrive, after the range's
pages were allocated. The range is then handled like a range with a page
read error. Its pages are still read, its chain is freed in the discard
step, and it is counted once in ``RANGES_LOST``.

Record sequence numbers are trusted like the page data. The drain trims a
refilled page by its record as it trims any page (see Page walk). When the
next sequence number to deliver, taken modulo 2^16, falls in the page, the
page is delivered from that byte to its last one and the number moves to
the page's end. Otherwise the page is skipped whole. A wrong sequence
number can therefore deliver other bytes of the page, leave a gap in the
sequence numbers on ``delivery_tuser``, or deliver bytes past the end of
the range, which the connection's next in-order segment delivers again.
``E`` still moves to the end of the range, no beat has ``delivery_tkeep``
all zero, and no other connection is affected.

Messages
^^^^^^^^

Every message begins with a 128-bit header word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type
   * - 19:4
     - connection ID
   * - 25:20
     - slot, 0 to 63 (63 is the page-record slot)
   * - 31:26
     - on-chip page that a ``PAGE_READ`` fills, echoed in ``PAGE_DATA``
   * - 33:32
     - response (dma to core only): 0 ``OKAY``, 2 ``SLVERR``, 3 ``DECERR``,
       the worst of the burst
   * - 37:34
     - tag of the core half, echoed unchanged: bits 37:36 are 0 for a page
       (bits 35:34 its range), 1 for the page records and 2 for the
       descriptor
   * - 127:38
     - zero

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Words after the header
     - AXI transaction
   * - 1
     - ``DESC_WRITE``
     - core to dma
     - 2 (descriptor bits 127:0, then 255:128)
     - 2-beat write at ``DESC_BASE + connection * 32``
   * - 2
     - ``PAGE_WRITE``
     - core to dma
     - 16 (bits 127:0 then 255:128 of beats 0 to 7)
     - 16-beat write at ``PAGE_BASE + connection * 16384 + slot * 256``
   * - 3
     - ``DESC_READ``
     - core to dma
     - 0
     - 2-beat read
   * - 4
     - ``PAGE_READ``
     - core to dma
     - 0
     - 16-beat read of a slot (63 for the page records)
   * - 8
     - ``WRITE_DONE``
     - dma to core
     - 0 (response from ``BRESP``)
     - one for each ``DESC_WRITE`` and ``PAGE_WRITE``, in issue order
   * - 9
     - ``DESC_DATA``
     - dma to core
     - 2, then a ``READ_STATUS`` word
     - response to ``DESC_READ``
   * - 10
     - ``PAGE_DATA``
     - dma to core
     - 16, then a ``READ_STATUS`` word
     - response to ``PAGE_READ``
   * - 11
     - ``READ_STATUS``
     - dma to core
     - closes a read response, with the worst ``RRESP`` of the burst
     -

Register bridge
~~~~~~~~~~~~~~~

``rac_regs`` answers the register port on ``clk_cfg`` and holds ``ID`` and
``SCRATCH`` itself. It reaches a core or dma register by a four-phase
handshake. It holds the address, write enable and write data stable and
raises a request level, which crosses through a two-flop synchronizer. The
destination makes the access in its own clock when it sees the request,
captures the read data and raises an acknowledge, which crosses back. The
request then falls, and the acknowledge follows it. A new remote access
starts only when both handshakes have returned to zero, so the command
registers never change while a destination may still sample them. None of
these synchronizers is reset, so a reset on one side never shows the other
side a false request or acknowledge.

When the destination domain is in reset (its synchronized reset seen in
``clk_cfg``), the access completes at once with read data 0. The domain's
logic leaves reset on the second edge of its clock after the pin is
released. The bridge sees that release through a two-flop synchronizer, so
it still answers in this way for up to four ``clk_cfg`` cycles after it,
and the write is lost. Each slave makes the access on the rising request
alone, and its acknowledge follows the request during its own reset, so a
request that arrives or is pending during the reset is answered without an
access.

A reset that is asserted while an access waits for its acknowledge makes
the bridge answer the access at once, but its request stays up until the
acknowledge comes back, and the next remote access starts only when both
handshakes are at zero again. Dropping the request with the answer would
let a request still crossing reach the slave after its reset, whose
acknowledge would then complete the next access with this one's data. A
write answered in this way may therefore still be made.

A running destination at 900 MHz or 1.0 GHz answers in 5 to 7 ``clk_cfg``
cycles. The Interface of the reassembly cache slice, section Register port,
gives the bound for any pair of clock periods, and ``make regs-unit`` checks
it from 1 GHz down to 10 MHz. Each counter is read from one register of
its own domain, so it reads as one value.

A reset of ``clk_cfg`` clears the bridge's request registers and so drops
the request of an open access, which the slave may still see and
acknowledge. If that acknowledge comes back after the next remote access
has started, the bridge takes it for the next access's own. It completes
that access with the dropped access's data, and the next access is never
made. The dropped request falls at the latest on the bridge's last reset
edge, the second ``clk_cfg`` edge after ``rst_cfg_n`` is released. The
first stage of the request synchronizer takes the fall within one
destination period ``T_dst``, the second stage one destination edge later
and the slave's acknowledge one edge after that, so the acknowledge is low
``3 T_dst`` after the bridge's last reset edge. An access that the bridge
first samples later than that starts only after the dropped handshake has
ended, which is at most ``3 T_dst + 3 T_cfg`` after the release, with
``T_cfg`` the ``clk_cfg`` period. With ``T_dst`` below a third of
``T_cfg`` this is already the bridge's first cycle out of reset, so the
rated clocks need no wait. The Interface of the reassembly cache slice,
section Register port, gives the wait.

Counters
~~~~~~~~

The Interface of the reassembly cache slice, section Register port, lists
the counters. Where it leaves the count open, the design counts as
follows.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``SEG_IN``
     - first beats accepted, including the segment that is dropped when
       its fill fails
   * - ``SEG_DROP``
     - drops for the window, for want of a range and for want of a page,
       but not the segment dropped when its fill fails
   * - ``SPILLS``
     - victims that were valid
   * - ``RANGES_LOST``
     - ranges discarded on a fill, taken out after an error, and ranges
       that a spill cannot place below slot 63
   * - ``AXI_ERRORS``
     - one for each transaction whose response is an error, a read burst
       once with the worst response of its beats, including transactions
       whose message was lost in a core reset. ``EXOKAY`` counts as
       ``OKAY``.
   * - ``LAST_ERROR``
     - a page record write as kind 2 and a page record read as kind 4.
       When a read error and a write error are taken in the same cycle,
       the read error is kept.

Two out-of-order segments that touch without overlapping merge into one
range, because ranges are kept apart by at least one missing byte.

A write to a counter clears it, and a write to ``AXI_ERRORS`` clears
``LAST_ERROR`` with it. The Interface of the reassembly cache slice, section
Clearing the counters, gives the outcome next to an event, an error, a read
or a reset. The clear adds no register. In ``rac_core_regs`` it is decoded
from bits 6:2 of the held address and the write flag, together with
``access``, which is high in the cycle in which the slave makes the access
and raises its acknowledge. The bridge sends each slave only the addresses
of its own domain, so these bits tell the counters apart. The clear enters
only the counter's data input, which in that cycle loads the cycle's
increment (its bit of ``event_q``, or ``lost_event_q``) in place of the sum.
An event of that cycle therefore counts after the clear.

In ``rac_dma`` a write to ``AXI_ERRORS`` in a cycle of ``reg_access`` loads
``axi_errors_q`` with ``error_add_q``, the error responses of that cycle,
and clears ``last_error_q`` unless ``read_error_q`` or ``write_error_q``
records an error in the same cycle, which then sets it as before.

Each counter's clock gate opens in every access cycle of its domain, as
well as in the cycle after its event, because the clear must reach a
counter that has no event. The gate takes the access term alone and never
the decode, which carries the command held on ``clk_cfg`` (see Clock gating
of registers and memories, section Hazards). Each unit asserts that the
gate is open whenever a clear loads its counter.

Throughput
----------

While segments are in order and at least two beats long, the slice takes
one beat a cycle in and gives one beat a cycle out, which at 900 MHz and
256 bits is 230 Gb/s. It starts a segment at most every two cycles, also
for back-to-back segments of one connection. The workload run of the
testbench measures these three figures (see Verification).

Arrival rate during reordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stored beat is written to one payload bank while the drain reads the
other, so the arrival does not wait for drains. The slice takes one beat a
cycle in and gives one beat a cycle out whatever share of the beats is
stored, provided that the drains follow each other without gaps. The output
then trails the arrival by a distance that grows only by the overheads
below, and the arrival is held only when pages or queue entries run out.

.. list-table::
   :header-rows: 1

   * - Overhead
     - Delivery cycles lost
     - When
   * - start of a drain behind a cut-through segment
     - about 6
     - once for each change from cut-through to drained delivery
   * - first page of a stored in-order segment that a drain has caught up
       with
     - about 12
     - when the backlog of stored data runs out while a drain is running
   * - page change within a command
     - 0
     - every page
   * - command change
     - 0
     - every drain command
   * - page trimmed whole
     - 1
     - duplicates only
   * - bank slip
     - 1
     - after a gap or a break in the alternation of either bank stream

The first two come from the pipeline. A drain behind a cut-through segment
starts when the segment's last beat has left stage 7, and its first beat
reaches the skid buffer after the walk, the plan, the job, the read and the
read-ahead FIFO. A drain that waits for the first page of a stored segment
waits for eight beats to be written, plus the same four steps.

Segments in swapped pairs (2, 1, 4, 3 and so on) of 46 beats, with the
source at full rate, go as follows. Segment 2 is stored in 46 cycles,
segment 1 is cut through in 46 cycles, and the drain of segment 2 starts
about 6 cycles after segment 1's last beat. Segment 4 arrives during that
drain and is stored. Segment 3 is issued while the drain still has a few
beats to go, so it is stored as well, and so is every later segment. From
then on the output delivers from the banks at one beat a cycle and every
drain is queued behind the one before. The drain of segment 3 waits once
for its first page. Every page of a 46-beat segment holds 6 or 8 beats,
so page and command changes cost nothing, and nothing is trimmed. Both bank
streams run at one beat a cycle without gaps. Because 46 is even, the reads
keep alternating across the segments of a pair and across pairs, so after
at most one slip the streams stay out of phase.

For ``n`` pairs, ``92 n`` beats arrive in ``92 n`` cycles, because the
backlog of stored data holds about 20 pages, far from the reserve. The
output needs ``92 n`` cycles and about 20 more (6 at the change to drained
delivery, about 12 for the first page, one slip). Once the first pairs have
passed, both rates are therefore 1000 beats per kcycle, and over 100 pairs
from the start the output comes to about 998. The testbench requires at
least 950 of both, over at least 100 pairs.

Reordering over 64 connections is measured with bursts of eight segments
of one connection, of 2 to 47 beats, each displaced by up to three places
within its burst, the connection of each burst picked at random. With
``NUM_RANGES`` below 4 a burst can need more ranges than its connection
has. The draws do not depend on ``NUM_RANGES``, so a segment that would need
one more range is dropped, and the testbench sends its bytes again at the
end of the run. The out-of-order segments of a burst are
stored, and so are most in-order ones, because a drain is queued when they
are issued. The drain reads the segments of a burst in sequence order and
the store wrote them in arrival
order, so the read stream breaks its alternation at about half of the
segment boundaries, and about half of those breaks bring the two bank
streams into phase. That is one slip for about four segments, about one
cycle in 100 for a mean segment of 24.5 beats. The changes between
cut-through and drained delivery cost about half as much again, and
command changes cost nothing. The output is then about 98% busy, and the
arrival keeps pace with it, held now and then by a full command queue while
the output is busy. Both rates come to about 980 beats per kcycle, and the
testbench requires at least 870 of each. The 200 GbE source offers at most
870 (87% of 230 Gb/s), so the slice keeps up with the port during
reordering for as long as pages last.

The in-order figures stay as they were: 1000 beats per kcycle in and out
for back-to-back in-order segments of 2 to 47 beats, and 500 segments per
kcycle for back-to-back two-beat segments to one connection. Two-beat
segments that are stored behind a drain keep 500 segments per kcycle in
and out once the drain ahead of them has run, because command changes cost
nothing and every hold for a full queue is even (see Drain command queue).

Miss stall
~~~~~~~~~~

On a miss the arrival stalls for the spill and the fill. The miss starts
only when the back is idle, and that includes every queued drain of stored
in-order data. A victim with
stored pages first costs a host round trip for its emptied descriptor, then
its pages are read out of the payload banks, one 128-bit word a cycle at
best (16 cycles a page). The fill costs a host round trip for the
descriptor and then for the page records and each page of the filled
connection's ranges.
A stream of segments that miss often therefore runs well below the port's
rate. The stall of a miss is not bounded by the slice, since it depends on
the host fabric's latency.

Page reserve
------------

``PAGE_RESERVE`` resets to 6 pages, the size of one largest segment. A
segment has at most 48 beats and a page holds 8, and since every stored
segment starts a new page, such a segment needs exactly 6. An out-of-order
segment takes a page only while more than ``PAGE_RESERVE`` pages are free,
and a fill brings a range back only if ``PAGE_RESERVE`` pages stay free
after it. A stored in-order beat takes any free page, the reserve included.
A value of 0 acts as 1, for the reason given below. With a reserve of 1 a
beat that waits for a page can take the page that its own segment's drain
has just freed, and the page is linked to itself. The section Page manager
gives how the drain follows such a link.

The reserve keeps room for in-order data, which the slice never drops for
want of a page. When out-of-order ranges hold every page above the reserve,
in-order segments still pass through the reserve one behind the other,
while their drains free the pages. Note that stored in-order data holds its
pages until it is delivered, so while drains run, an out-of-order segment
can find fewer pages above the reserve than the ranges alone would leave.

When no page at all is free, a stored in-order beat that needs a new page
waits in stage 6 and holds the arrival. The wait always ends, for these
reasons:

- Out-of-order segments and fills take a page only while more than
  ``PAGE_RESERVE`` pages stay free, so ranges never hold more than
  ``64 - PAGE_RESERVE`` pages. When no page is free, stored in-order data
  therefore holds at least ``PAGE_RESERVE`` pages, which is one or more.
- Every stored in-order page belongs to a drain command in the queue,
  because the command is queued with the segment's first beat. The
  commands ahead of the waiting beat are complete. The pages of the
  waiting segment are complete up to its last one, and that one is full,
  since a beat needs a new page only when the page before it is full.
- The drain needs nothing from the arrival to plan and read complete pages.
  It waits for the link of the last full page, but only after that page's
  reads are issued, and it frees each page once the read of its last kept
  beat is issued. A page is therefore freed, and the waiting beat takes it.
- The drain itself waits only for ``delivery_tready``, which the queue
  manager gives independently of the arrival.

With a reserve of 0 the first reason fails. Ranges could then hold every
page while an in-order segment waits for a page behind a drain that has
already freed its own, and nothing would free a page again.

Out-of-order data and fills never wait for a page. When every page above
the reserve holds a range that waits for a retransmission, a new
out-of-order segment is dropped and a fill discards the ranges that it
cannot bring back, so the arrival goes on and no miss stalls on pages that
only the arrival could free.

Memories
--------

All 14 memories are ASAP7 macros behind wrappers. The payload, descriptor
and tag macros have one clock and one read-write port and no write mask.
Every macro has only a typical Liberty view, so every timing figure that
includes an SRAM is an estimate, and sign-off derates the macros by 10%.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Clock
     - Size, um
     - Use
   * - payload
     - ``fakeram_256x128``
     - 4
     - ``clk_core``
     - 16.72 x 84.0
     - two banks of 256 bits (two macros each), 16 KB, each bank behind its
       own clock gate (``u_pay_b0_lo``, ``u_pay_b0_hi``, ``u_pay_b1_lo``,
       ``u_pay_b1_hi``)
   * - descriptors
     - ``fakeram_256x128``
     - 2
     - ``clk_core``
     - 16.72 x 84.0
     - 256 entries of 256 bits, one read and one write a segment
       (``u_desc_lo``, ``u_desc_hi``)
   * - tags
     - ``fakeram7_64x21``
     - 4
     - ``clk_core``
     - 5.51 x 11.2
     - one a way, each behind its own clock gate (``u_tag_w0`` to
       ``u_tag_w3``)
   * - spill FIFO
     - ``fakeregfile_128x64``
     - 2
     - write ``clk_core``, read ``clk_dma``
     - 8.36 x 33.6
     - 128 words of 128 bits (``u_spill_fifo/u_ram_lo``, ``u_ram_hi``)
   * - fill FIFO
     - ``fakeregfile_128x64``
     - 2
     - write ``clk_dma``, read ``clk_core``
     - 8.36 x 33.6
     - 128 words of 128 bits (``u_fill_fifo/u_ram_lo``, ``u_ram_hi``)

The macros cover 9,800 um2. The FIFO macros are two-clock register files,
with a write port on ``wclk`` and a read port on ``rclk``, so each crossing
FIFO needs only Gray-coded pointers across the crossing. The kit's
simulation model of this register file has the pins of a single-port
memory, so the project keeps its own model of the macro's pins, checked
against its Liberty and LEF views.

Crossing FIFO
~~~~~~~~~~~~~

``rac_xfifo`` is 128 words of 128 bits, two register files side by side
(``u_ram_lo`` and ``u_ram_hi``, their write masks tied high). The read half
shows the macro output itself as the word ahead, so it relies on the macro
holding its output while its read enable is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``wr_valid``, ``wr_data``, ``wr_ready``
     - ``wclk``
     - push, ``wr_ready`` from a register, low while full or held
   * - ``wr_space``
     - ``wclk``
     - free words after the pushes seen so far, 0 while held
   * - ``wr_hold``
     - ``wclk``
     - the write half is held by a flush
   * - ``rd_valid``, ``rd_data``, ``rd_ready``
     - ``rclk``
     - the word ahead and its pop
   * - ``rd_count``
     - ``rclk``
     - words held after this cycle's pop, 0 while held
   * - ``rd_hold``
     - ``rclk``
     - the read half is held by a flush

The 8-bit write and read pointers cross in Gray code through ``rac_sync``
(``u_write_pointer_sync`` and ``u_read_pointer_sync``).

Both halves are held and cleared together by a flush handshake, so each
FIFO carries the other domain's reset across itself. The read half leads.
It raises a flush request when its own domain is in reset or the write half
reports its domain down, and lowers it when the write half has
acknowledged and neither domain is in reset any more. Each half reports
its own domain's reset to the other and keeps the report up until that
reset has been through a flush, so a short reset pulse is never lost. The
write half clears its pointer while it sees the request, and the read
half's copy of the write pointer is held in reset from the edge after the
request rises. The read half clears its pointer on the edge on which it
sees the acknowledge, while the write half holds its copy of the read
pointer in reset. No pointer ever changes by more than one Gray step while
the other side samples it.

``wr_hold`` and ``rd_hold`` are high from the first sign of either reset
until the handshake has finished. The core half neither pushes into the
spill FIFO nor pops the fill FIFO while either hold is high, and takes a
hold as the loss of every message in flight in both directions. The dma
half sends nothing for transactions committed before a hold, and drops a
header that it has not yet committed.

Clocks, controllers and modes
-----------------------------

The slice has three clock domains, each made inside the slice from a clock
port, and a shift clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Where it is defined
     - Frequency
     - Clocks
   * - ``clk_core_pll``
     - port
     - 900 MHz
     - controller A's own flops only
   * - ``clk_dma_pll``
     - port
     - 1.0 GHz
     - controller B's own flops only
   * - ``clk_core``
     - output of controller A, generated
     - 900 MHz, or ``scan_clk`` in shift
     - every ``clk_core`` register and the payload, descriptor and tag
       macros, the spill FIFO's write and the fill FIFO's read port
   * - ``clk_dma``
     - output of controller B, generated
     - 1.0 GHz, or ``scan_clk`` in shift
     - the dma half and the AXI master, the spill FIFO's read and the fill
       FIFO's write port
   * - ``clk_cfg``
     - output of the cfg test mux, generated
     - 100 MHz, or ``scan_clk`` in shift and capture
     - the register port and its registers
   * - ``scan_clk``
     - port
     - 100 MHz
     - the shift clock and the test side of each controller

The master of ``clk_core`` and ``clk_dma`` is their PLL clock in ``func``
and ``capture`` and ``scan_clk`` in ``shift``. The master of ``clk_cfg`` is
the ``clk_cfg`` port in ``func`` and ``scan_clk`` in ``shift`` and
``capture``.
``clk_core``, ``clk_dma`` and ``clk_cfg`` are asynchronous to each other in
every mode. The insertion-delay and skew targets apply to the sinks of the
generated clocks, SRAM clock pins included. The controllers' own flops stay
on the raw PLL clocks, outside those targets, because delayed by 420 ps the
enable of a controller's gate would change after the next PLL edge reached
the gate (1,112 ps against 1,050 ps at 1.0 GHz) and could give a short
pulse.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - ``func``
     - 0
     - 0
     - PLL clocks at 900 MHz and 1.0 GHz, ``clk_cfg`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 100 MHz through both controllers and the cfg mux
   * - ``capture``
     - 1
     - 0
     - exactly two pulses (launch and capture) of each PLL clock, through
       its controller, and ``scan_clk`` at the ``clk_cfg`` registers

With ``test_mode`` low and ``scan_en`` high the clocks are those of ``func``
and every gate of the registers and memories is held open, so the slice
behaves as in ``func`` (see Gated register groups).

Clock controller
~~~~~~~~~~~~~~~~

Each controller (``rac_clock_ctrl``) ends in an AND-OR select made of two
equal paths. Each path is one clock gate with its test pin tied low, one on
the PLL clock (``u_pll_gate``) and one on ``scan_clk`` (``u_scan_gate``),
and the two gated clocks meet in one OR cell (``u_clk_out``, the PLL path
on pin A). The generated clock is defined on the output of that cell. The
RTL instantiates ``ICGx1`` and ``OR2x2``, and the floorplan gives all six
gates and three OR cells one size each (see Clock entry). No other cell
sits between a gate and the OR cell, so each domain's two paths differ only
in what lies ahead of the gates, and in the two pins of the OR cell.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Function
   * - ``func_owner``
     - PLL
     - the PLL side owns the output, set one cycle after the PLL side sees
       ``test_mode`` low and the scan side closed
   * - ``scan_owner``
     - ``scan_clk``
     - the scan side owns the output, set one cycle after the scan side
       sees ``func_owner`` low through two synchronizer flops
   * - ``capture_count``
     - PLL
     - counts PLL cycles from the synchronized fall of ``scan_en`` and
       stops at 7, held at 0 while ``test_mode`` is low, the scan side is
       closed or ``scan_en`` is high
   * - ``capture_pulse``
     - PLL
     - set while the count is 4 or 5
   * - PLL gate enable
     - PLL
     - ``func_owner`` or ``capture_pulse``
   * - scan gate enable
     - ``scan_clk``
     - ``scan_owner`` and ``scan_en``

The owner changes only with ``test_mode``. Within test mode, shift and
capture are chosen by ``scan_en`` at the two gate enables. The select
changes while both gate outputs are low, because the tester stops
``scan_clk`` low before ``scan_en`` falls and the capture sequence starts
only from the synchronized fall. The PLL gate's enable is high for exactly two PLL cycles
for each fall of ``scan_en``. The launch pulse comes 7 to 8 PLL periods
after ``scan_en`` falls and the capture pulse on the next PLL edge, each one
full PLL high phase. Entering capture straight from ``func`` also gives one
pair, once the scan side has taken over.

The three scan-side flops of the handshake run on ``scan_clk``, which is
held low in the product. They are preset or cleared asynchronously while
``test_mode`` is low, so at power-up the scan side is closed without any
``scan_clk`` edge. From any start state, unknown included, the output
follows the PLL clock from the 8th PLL rising edge. These flops are kit
cells with asynchronous set and reset (``DFFASRHQNx1``), instantiated in
the RTL, because a level that is held from power-up does not act on a
behavioural flop in simulation. Their ``QN`` outputs are chained, so no
inverter sits between synchronizer stages.

The scan side's ownership crosses into the PLL domain through six flops, so
the PLL path stays shut for at least 7 PLL periods after ``test_mode``
falls. The asynchronous clear closes the scan side at once, and a
``scan_clk`` high phase in progress still completes because the gate's
latch holds its enable. Seven PLL periods (7.0 ns for controller B) outlast
a 5 ns high phase of ``scan_clk`` at 100 MHz. When ``test_mode`` rises, the
PLL path passes at most 3 more PLL edges and the scan path opens within 5
``scan_clk`` cycles, which it needs in order to open.

The cfg test mux (``rac_cfg_clock_mux``) has the same structure on
``clk_cfg`` and ``scan_clk``, without the capture sequence, and its scan
gate follows ownership alone. It passes ``clk_cfg`` while ``test_mode`` is
low and ``scan_clk`` while it is high, in shift and capture alike. Its
ownership synchronizer has two stages, it follows ``clk_cfg`` from the 4th
``clk_cfg`` edge after power-up or the fall of ``test_mode``, and its scan
path opens within 7 ``scan_clk`` cycles.

The controllers need no reset. They run while the port resets are
asserted, so the reset synchronizers, which are clocked by the controller
outputs, see clock edges during reset. In each mode the static timing
analysis holds the output of the unused gate at 0. In shift that does not
follow from the mode's case analysis, because the PLL gate's enable comes
from flops, and the controller simulation, which sees no PLL pulse in
shift, is the reason for it.

Clock entry
~~~~~~~~~~~

The protocol engine's registers see the PLL clock 420 ps after it reaches
them, so the slice's registers must see each clock 420 ps after it reaches
the slice's clock pin. The insertion delay of a domain is therefore counted
from the pin of the clock that drives it in the mode, through the controller
or the cfg test mux, to every register and SRAM clock pin of the domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - ``func``
     - ``shift``
     - ``capture``
   * - ``clk_core``
     - ``clk_core_pll``
     - ``scan_clk``
     - ``clk_core_pll``
   * - ``clk_dma``
     - ``clk_dma_pll``
     - ``scan_clk``
     - ``clk_dma_pll``
   * - ``clk_cfg``
     - ``clk_cfg``
     - ``scan_clk``
     - ``scan_clk``

One tree serves each domain in every mode, so the path from each pin to the
controller output must take the same time as the path from ``scan_clk``.
Both are built alike:

- The four clock pins sit in the middle of the south edge, two pitches of
  4.32 um apart, west to east ``clk_cfg``, ``clk_core_pll``, ``scan_clk``
  and ``clk_dma_pll``.
- Each pin drives one ``BUFx12f`` at the core's edge beside it, and nothing
  else. The ``scan_clk`` entry buffer is an LVT cell (see below).
- Each controller's two gates (``ICGx2``) stand side by side in the third
  row, midway between its own clock pin and ``scan_clk``, the functional
  gate towards its pin and the scan gate towards ``scan_clk``. The wire from
  each entry buffer to its gate is then of equal length. The OR cell
  (``OR2x6``) stands above the pair, and all nine cells are fixed.
- The gates hang straight on the entry buffers' outputs. A controller's own
  flops hang behind one ``BUFx4`` on the same net, since they are outside
  the targets and their timing needs no balance with the gates.

The ``scan_clk`` entry buffer drives three gates and three flop buffers
where a functional entry buffer drives one of each, over a longer net. As
an RVT ``BUFx12f`` it reached the controller outputs 5 to 8 ps later in
``shift`` than in ``func`` (release 1.2). It is therefore an LVT
``BUFx12f``, with the same input load on the pin, and ``shift`` reaches
each controller output within 2 ps of ``func`` (see the run record Clock
trees on extracted wires). Three entry buffers on the ``scan_clk`` pin, one
for each controller, were tried and loaded the pin's driving cell
(``BUFx2``) with three inputs, so ``shift`` came 24 ps late.

.. list-table::
   :header-rows: 1

   * - Part of the 420 ps, SS
     - Budget
     - Cells
   * - pin to the entry buffer
     - 10 ps
     - the port's driving cell (``BUFx2`` in the constraints), about 1 um
       of wire
   * - entry buffer to the gate's clock pin
     - 25 ps
     - ``BUFx12f``, about 4 um of wire
   * - gate and OR cell
     - 50 ps
     - ``ICGx2``, ``OR2x6``
   * - tree, pad chain included
     - 335 ps
     - pad chain of ``BUFx4``, then the tree to each sink
   * - gated branch, from release 1.2, inside the tree's 335 ps
     - that of the leaf or memory driver that the gate replaces, within
       5 ps (15 ps for a macro gate on ``clk_dma``)
     - a clock gate in the place of a leaf buffer or memory driver (see
       Clock gating of registers and memories)

These are the figures of the layout of release 1.1 (run 15) in ``func``, at
SS without derates: 8 ps to the entry buffer, 25 ps through it, 21 ps
through the gate and 25 to 27 ps through the OR cell, so that the
controller outputs are reached 79 to 81 ps after the pin edge, and 85 to
86 ps in ``shift``. Built alone, the trees from the controller outputs
take about 280 ps for ``clk_core``, 225 ps for ``clk_dma`` and 140 ps for
``clk_cfg``, so the pad chain fills the rest of each domain's 335 ps.

Clock tree
~~~~~~~~~~

The tree of each domain starts at the output of its controller's OR cell
(or the cfg mux's), where its generated clock is defined. A chain of
``BUFx4`` buffers at each controller output pads the mean insertion delay
from the clock pin to 420 ps. The chain is common to every sink of the
domain and to every mode. The clock tree stage pads to 25 ps below the
target, the delay that routing added on earlier layouts, and a trim after
routing lengthens a chain whose routed mean is more than half a stage
short. The trim adds pads until the mean reaches its aim and then sizes
the last two pads of each chain. The last pad drives the tree's root net
and keeps a ``BUFx4`` to ``BUFx12f`` in RVT or LVT, which moves the mean in
steps of 2 to 24 ps. The pad before it drives the last pad alone, and its
sizes from ``BUFx2`` to ``BUFx12f`` give steps of one or two picoseconds.
Once the pads' nets are routed again, the trim swaps the threshold voltage
(RVT, LVT or SLVT) of the two pads on sign-off's extraction. The flavors of
a cell share its layout, so the swap needs no new routing. It aims each mean
at 420 ps unless the latest or earliest sink would then come within 5 ps of
the 420 +/- 40 ps window, which ``shift`` (up to 2 ps later at the
controller outputs) and sign-off's own reading must not be able to cross;
it then aims as near 420 ps as that room allows.

The mean insertion delay of each domain, over all its register and SRAM
clock pins, must lie within 420 +/- 10 ps in every mode at SS. The port
budgets count from the mean clock arrival (Integration notes of the
reassembly cache slice, section Port budgets), so a mean that is off takes
its error from every port budget of the domain, and from the protocol
engine's paths into the slice, which assume 420 ps. 10 ps is a quarter of
the window that every sink must keep, which leaves the rest to the spread
of the sinks, and it is what the trim can hold after routing. The router's
own extraction reads some clock nets up to 12% lighter than sign-off's,
which put the ``clk_dma`` tree of release 1.2 about 6 ps early by the
flow's figures. The trim therefore extracts the routed layout once more
with the open tools' extraction, whose figures agree with sign-off's, and
aims each domain at 420 ps less the gap between the two readings.

An SRAM clock pin loads its net with about 25 fF, and hung on a leaf of
the tree it arrives 50 to 65 ps late, so each macro clock pin has a
driver of its own, fed from the net above the leaf. From release 1.2 a clock
gate takes the place of that driver, and of the leaf buffer of each gated
share of registers, so every gate is a leaf of the tree (see Clock gating
of registers and memories). The controllers' flops
and the clock pins of their gates are on the entry nets and outside the
tree. The tree builder treats them as sinks of the port clocks and delays
some of them by up to 250 ps to balance them with the trees behind the
gates, so its buffers on the entry nets are removed. From the clock
tree on, wire delays are estimated with the kit's extraction rules, since
the default wire values overstated the tree by about 17 ps against
extraction, enough to push sinks under the 380 ps bound.

Clock gates
~~~~~~~~~~~

Every clock gate outside the controllers is an ICG cell behind
``rac_clock_gate`` and takes ``scan_en`` on its test pin. The gates of the
four tag macros and of the two payload banks sit beside their macros. A
gate's clock arrives earlier than that of the flops that drive its enable,
so its enable path loses the gate's early clock (see Clock Tree
Optimization for Multi Corner Multi Mode Timing Closure with Integrated
Clock Gating Cells, section III). In release 1.1 these gates are
``ICGx1`` cells. On the layout of run 15 the tree builder put a buffer
behind each tag gate and two levels of buffers behind each payload bank
gate, which drives the clock pins of both macros of its bank. Timed at SS in
``func`` without derates, the tag gates' clocks therefore arrive 78 to
81 ps before their pins and the bank gates' about 106 ps before. Their enables
come from registers with little logic, so the loss costs nothing there.
From release 1.2 every gate drives its sinks directly, and most register groups, the register
files and the descriptor macros are gated as well, as the next section
gives.

Clock gating of registers and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section applies from release 1.2, and the RTL of release 1.1 still
gates only the tag and payload macros (see Clock gates).

In release 1.0 no register is on a gated clock, and the four register files
and the two descriptor macros take every clock edge, although their views
charge a fixed energy for each one (see the run record Power of release 1.0).
Release 1.2 puts 9,861 of the 14,047 flops behind 97 gates of the RTL, which
the layout copies into 328 gates, and the register files and descriptor
macros behind 5 more, which it copies into 10. Each gate opens on the load
enable that its registers already have, or on a registered condition that
covers it, so that it is open in every cycle in which one of its registers
loads a value that is used later. No cycle of the slice changes, so the
throughput figures stand as they are, and every testbench run must pass
unchanged with its figures.

Gated register groups
^^^^^^^^^^^^^^^^^^^^^

A flop that holds draws 0.86 uW on ``clk_core`` and 0.98 uW on ``clk_dma`` in
run 12, the sign-off run of release 1.0, nearly all of it in its clock pin
(0.95 fJ a cycle for ``SDFHx1`` in the kit's SS Liberty). The leaf buffers add
about 0.31 uW for each flop that they drive (4.39 mW over 14,047 flops). A
closed gate draws power in its latch and in the tree that drives its clock
pin. ``ICGx5`` has the latch and the 2.06 fF clock pin of ``ICGx1``
(0.28 fJ a cycle with ``ENA`` and ``SE`` low), so closed it draws about
1.0 uW on ``clk_core``. The larger ``ICGx5p33DC`` to ``ICGx8DC`` take
0.45 fJ a cycle and have a 5.56 fF clock pin, about 2.4 uW on ``clk_core``
and 2.7 uW on ``clk_dma``. An open gate draws about 0.7 uW more, as the
1.53 to 1.59 uW of the tag-macro gates in run 12 show. A gate over ``n``
flops that is open in a share ``e`` of the cycles therefore saves about
``(a + 0.31) n (1 - e) - (c + 0.7 e)`` uW, where ``a`` is the flop's figure
and ``c`` the closed gate's. The saving is positive from one flop on
``clk_core`` and from three on ``clk_dma``, so power sets no useful floor.

The floor comes from the tree. Every gate takes the place of a leaf buffer
(see Gates in the RTL and in the tree), and run 15's leaves drive 23.5 flops
on average on ``clk_core`` and 26.3 on ``clk_dma``. The smallest group that
earns a gate is one average leaf, 24 flops under one enable, which closed
saves about 27 uW on ``clk_core``, some 27 times the gate's own power. A
smaller group would add a partly empty leaf, and a point that the tree must
balance, for less. All these figures are estimates.

Registers of one unit that load rarely and on related conditions share one
gate, which opens on the OR of their enables. A gated register keeps its
own load enable in the RTL, so the gate only adds to it. That is how the
four base registers keep their values through ``rst_dma_n`` behind a gate
that is open during the reset. Registers that load whenever they are free
(``spare_data_q``, ``fill_data``, ``entry_q``, ``rx_word_q``) are gated on
the condition under which the loaded word counts.

Every gate outside the clock controllers takes ``scan_en`` on its test
pin. With ``scan_en`` high and ``test_mode`` low, the controllers stay on
the PLL clocks and every such gate is held open, so every gated register
and memory takes each edge of its domain clock. The slice must then behave
exactly as in ``func``, because each gated register still holds by its own
load enable, and each register file and descriptor macro by its own ``ce``
or read and write enables. This condition is not one of the three modes,
and the integration keeps ``scan_en`` low while ``test_mode`` is low, but
the rule makes each enable testable apart from its gate. The scan flops
shift only with ``test_mode`` high as well (see Scan), so the rule holds in
the routed netlist as in the RTL. The testbench case ``gates_open`` runs
page traffic in it.

The page records ``record_q`` get one gate for each of their 64 entries of
27 flops. The store writes the record of the page that it fills in each of
up to eight cycles, so a gate for each bank of eight entries would clock
216 flops for each record write, and ``record_q`` loads in 47.9% of the
whole run's cycles. In the layout such a bank needs seven gates of its own,
so the gate for each entry costs only about 8 uW more, and over the whole
run it saves about 100 uW by leaving the other entries of a bank unclocked.
The read-ahead FIFO of the delivery unit gets one gate for each of its two
entries, since an entry of ``fifo_data_q`` with its keep, last and user
fields is 337 flops and the entries load in turn. The link table
``link_q`` has entries of 6 flops, far below the floor, and loads in 1.6%
of the run, so it takes one gate for the whole table.

.. list-table:: Register gates. Flops and loads are from the register activity run of the run record Power of release 1.0. The saving is for the power window by the formula above, with ``e`` the enable's share where it was measured and the load's share otherwise, an estimate
   :header-rows: 1

   * - Module
     - Registers behind the gate
     - Gate opens on
     - Flops
     - Gates in the layout
     - Load in window, whole run
     - Saving, mW
   * - ``rac_page_mgr``
     - ``record_q`` entry ``i``, one gate for each of the 64
     - ``record_we`` with ``record_addr`` equal to ``i``
     - 64 x 27
     - 64
     - 0, 47.9%
     - 1.96
   * - ``rac_page_mgr``
     - ``link_q``
     - ``link_we`` or ``join_we_q``
     - 384
     - 12
     - 0, 1.6%
     - 0.44
   * - ``rac_page_mgr``
     - ``join_from_q``, ``join_to_q``
     - ``join_load``
     - 96
     - 3
     - 0, 0
     - 0.11
   * - ``rac_page_mgr``
     - ``chain_head_q``, ``chain_tail_q``
     - ``chain_free``
     - 48
     - 2
     - 0, 0
     - 0.05
   * - ``rac_delivery``
     - ``fifo_data_q``, ``fifo_keep_q``, ``fifo_last_q``, ``fifo_user_q``
       of entry ``e``, one gate for each of the two
     - ``read_valid_q`` with ``fifo_wr_q`` equal to ``e``
     - 2 x 337
     - 22
     - 0, 47.9%
     - 0.77
   * - ``rac_delivery``
     - ``hold_data_q``, ``hold_keep_q``, ``hold_last_q``, ``hold_user_q``
     - ``push_cut`` or ``push_drain``, and ``hold_valid_q`` or not
       ``out_load``
     - 337
     - 11
     - 0, 1.3%
     - 0.38
   * - ``rac_delivery``
     - ``queue_conn_q``, ``queue_seq_q``, ``queue_segment_q``,
       ``queue_first_q``, ``queue_pending_q``, ``queue_used_q``,
       ``queue_head_q``, ``queue_tail_q``
     - ``segment_push``, ``drain_push`` or ``drain_close``
     - 432
     - 14
     - 0, 3.8%
     - 0.49
   * - ``rac_delivery``
     - ``command_conn_q``, ``command_seq_q``, ``head_q``, ``tail_q``,
       ``used_q``, ``start_seq_q``, ``conn_run_q``, ``next_seq_q``,
       ``packet_seq_q``, ``in_packet_q``, and the ``plan_*``, ``job_*`` and
       ``read_*`` registers other than their valid flags
     - ``drain_busy``
     - 436
     - 14
     - 0, 47.8%
     - 0.50
   * - ``rac_desc_pipe``
     - ``last_desc_q``, ``last_index_q``, ``prev_desc_q``, ``prev_index_q``
     - ``merge_load``
     - 485
     - 16
     - 4.2%, 4.9%
     - 0.53
   * - ``rac_desc_pipe``
     - ``read5_q``
     - ``back_adv`` with ``stage_header[4]`` and not ``drop4_q``
     - 213
     - 7
     - 3.9%, 4.7%
     - 0.23
   * - ``rac_desc_pipe``
     - ``drop_q``, ``index_q``, ``conn_q``, ``seq_q``, ``expected_q``,
       ``expected_high_inc_q``, ``in_order_q``, ``behind_q``, ``window_q``,
       ``start_rel_q``, ``trim_q``, ``range_q``, ``range_start_rel_q``,
       ``range_stop_rel_q``, ``range_carry_q``
     - ``back_adv`` with ``stage_header[5]``
     - 431
     - 14
     - 4.2%, 4.9%
     - 0.47
   * - ``rac_desc_pipe``
     - ``drain_conn``, ``drain_seq``, ``drain_used``, ``drain_head``,
       ``drain_tail``, ``join_valid``, ``join_from``, ``join_to``
     - ``back_adv`` with ``merge_now``
     - 152
     - 5
     - 4.2%, 4.9%
     - 0.17
   * - ``rac_desc_pipe``
     - ``length_q``
     - ``length_push``
     - 128
     - 4
     - 4.2%, 4.9%
     - 0.14
   * - ``rac_arrival``
     - ``seq_q``
     - ``front_copy_q[6]`` with ``valid_q[0]`` and ``first_q[0]``
     - 32
     - 1
     - 4.2%, 4.9%
     - 0.03
   * - ``rac_tag_lookup``
     - ``valid_q``, ``lru_q``
     - ``touch_q``, ``tag_write`` or ``miss_abort``
     - 448
     - 14
     - 0 (enable 4.2%), 0.4%
     - 0.49
   * - ``rac_tag_lookup``
     - ``tag_q``
     - ``front_adv`` with ``stage_header[1]``
     - 64
     - 2
     - 3.9%, 1.4%
     - 0.07
   * - ``rac_spill_fill_core``
     - ``spill_desc_q``, ``chip_desc_q``, ``host_q``, ``sp_range_q``,
       ``sp_expected_q``, ``sp_conn_q``, ``sp_known_q``, ``sp_first_q``,
       ``sp_count_q``, ``kept_head_q``, ``kept_tail_q``, ``ahead_word_q``,
       ``rx_word_q``, ``record_word_q``, ``out_data_q``, ``set_q``,
       ``way_q``, ``conn_q``
     - ``fg_state_q`` not ``FG_IDLE``, ``tr_state_q`` not ``TR_IDLE``,
       ``rx_valid_q``, ``ahead_valid_q`` or ``fill_valid``
     - 1,582
     - 50
     - 0, 1.0%
     - 1.80
   * - ``rac_core_regs``
     - ``seg_in_q``, ``seg_ooo_q``, ``seg_dup_q``, ``seg_drop_q``,
       ``misses_q``, ``spills_q``, ``lost_q``, one gate for each counter
     - the counter's bit of ``event_q`` (``lost_event_q`` not zero for
       ``lost_q``), or ``access``
     - 7 x 32
     - 7
     - 0 to 4.2%, 0 to 4.9%
     - 0.25
   * - ``rac_core_regs``
     - ``rdata_q``, ``reserve_q``
     - ``access``
     - 39
     - 2
     - 0, 0
     - 0.04
   * - ``rac_dma``
     - ``write_job_q``, ``read_job_q``, ``address_read_q``,
       ``address_page_q``, ``address_conn_q``, ``address_slot_q``,
       ``address_low_q``, ``aw_addr_q``, ``aw_page_q``, ``ar_addr_q``,
       ``ar_page_q``
     - ``header_valid_q`` or ``address_valid_q``
     - 698
     - 22
     - 0, 0.3%
     - 0.84
   * - ``rac_dma``
     - ``header_job_q``, ``header_write_q``, ``header_read_q``,
       ``header_desc_q``, ``header_need_q``
     - ``header_take``
     - 45
     - 2
     - 0, 0.3%
     - 0.05
   * - ``rac_dma``
     - ``desc_data_q``
     - ``desc_want``
     - 256
     - 8
     - 0, 0
     - 0.31
   * - ``rac_axi_out_slice`` (``u_write_slice``)
     - ``out_data``, ``spare_data_q``
     - ``in_valid`` or ``spare_valid_q``
     - 290
     - 10
     - 0, 0
     - 0.35
   * - ``rac_axi_in_slice`` (``u_read_slice``)
     - ``entry_q``
     - a read open, that is ``read_used_q`` of ``rac_dma`` not zero, on a
       new input of the slice
     - 262
     - 9
     - 0, 0.6%
     - 0.31
   * - ``rac_dma``
     - ``fill_data``
     - ``push_now``
     - 128
     - 4
     - 0, 1.2%
     - 0.15
   * - ``rac_dma``
     - ``reg_rdata``, ``desc_base_q``, ``page_base_q``
     - ``reg_access``
     - 141
     - 5
     - 0, 0
     - 0.17
   * - ``rac_dma``
     - ``axi_errors_q``, ``last_error_q``, ``read_error_kind_q``,
       ``write_error_kind_q``, ``write_resp_q``
     - ``reg_access``, ``write_answered``, ``read_error``,
       ``read_error_q`` or ``write_error_q``
     - 108
     - 4
     - 0, 0
     - 0.13

Together the register gates save about 11.2 mW in the window. Every
register gate also opens while its unit's synchronized reset (``rst_n``) is
asserted, a term that the table leaves out (see Hazards below). The access
terms of the counter gates and of the dma error gate come with release 1.4.
Register accesses are rare, as the row of ``rdata_q`` and ``reserve_q``
shows, so the table's loads and savings stand. The
whole-run load of an entry gate is that of its whole group. In
``rac_tag_lookup`` the valid bits are set only by ``tag_write`` and cleared
only by ``miss_abort`` and the reset, and the LRU bits change only on
``touch_q`` and ``tag_write``, so that gate's enable covers every load of
``valid_q`` and ``lru_q`` (see Tag lookup).

Not gated are the arrival and delivery data paths (``data_q``, ``user_q``,
``keep_q``, ``data7_q``, ``out_data_q`` and their fields), which load in
99% of the window, and registers that are rewritten in every cycle and have
no enable to gate on (``free_map_q``, ``freed_q``, ``event_q``, the base
increments such as ``desc_low_inc_q``). Most control state (valid flags,
pointers, counts and state machines) stays on the domain clock. The
exceptions are ``valid_q`` and ``lru_q`` of the lookup and
``queue_pending_q`` of the drain queue, because every load of them happens
under their gates' enables. Every flop of ``rac_xfifo``, every synchronizer
and the controllers' flops stay on the domain clock as well. The
``clk_cfg`` domain is not gated, because its 136 flops draw 0.014 mW in the
window. When you add a register to a gated unit, put it behind a gate only
if the gate's enable covers every load of it that counts.

Register files and descriptor macros
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each crossing FIFO gets two gates inside ``rac_xfifo``. ``u_write_gate``
drives ``wclk`` of ``u_ram_lo`` and ``u_ram_hi`` and opens on ``push``
(``wr_valid`` and ``wr_ready``), the macros' ``wen``. ``u_read_gate``
drives their ``rclk`` and opens on ``fetch``, the macros' ``ren``. The
descriptor macros get one gate, ``u_desc_gate`` in ``rac_desc_pipe``, on
the clocks of ``u_desc_lo`` and ``u_desc_hi``, which opens on ``macro_ce``.
Each gate therefore passes exactly the edges of the accesses, as the
payload bank gates do, and the kit's views charge nothing in the other
cycles. The layout copies each of these gates once for each clock pin that
it drives (see Gates in the RTL and in the tree).

.. list-table:: Macro gates. The saving is for the power window, an estimate from the views' 1.345 pJ for each edge of each clock pin, less the power of the gate's two copies
   :header-rows: 1

   * - Gate
     - Clock
     - Opens on
     - Open in window
     - Saving, mW
   * - ``u_spill_fifo/u_write_gate``
     - ``clk_core``
     - ``push``
     - 0
     - 4.84
   * - ``u_spill_fifo/u_read_gate``
     - ``clk_dma``
     - ``fetch``
     - 0
     - 5.37
   * - ``u_fill_fifo/u_write_gate``
     - ``clk_dma``
     - ``push``
     - 0
     - 5.37
   * - ``u_fill_fifo/u_read_gate``
     - ``clk_core``
     - ``fetch``
     - 0
     - 4.84
   * - ``u_core/u_desc/u_desc_gate``
     - ``clk_core``
     - ``macro_ce``
     - about 8.3%
     - 4.44

The four tag macros have had a gate each since release 1.0, but until
release 1.2 its enable was a register that stood at 1 in every cycle
except the one before a tag write, where it kept only the victim's way
open. The tag macros therefore took every edge of ``clk_core``. From
release 1.3 each tag macro's gate opens on that macro's own ``ce`` (a
lookup read, the read again while the front holds, or the fill's tag
write to its way). Every term of ``ce`` is a register output (the front's
advance, the stage valid bits and the engine state), so the enable arrives
early. The lookup loads its tags only in the cycle after a read of all
four macros, which the RTL asserts, so a closed gate hides no late use.
In the workload the gates are open in 4.2% of the cycles of the power
window and 12.1% of the whole run, against every cycle before (register
activity of the workload, ``make register-activity``).

The read half shows the macro output as the word ahead and relies on the
macro holding it while ``ren`` is low (see Crossing FIFO). A closed gate
gives the macro no edge at all, so the word holds as it does now. The read
gate must be open in every cycle in which ``fetch`` is high, including the
fetch that fills an empty output while ``rd_valid`` is low, which comes
without a pop. Never gate the read clock on ``rd_ready`` or on
``rd_valid``. The flush handshake is not changed. Only the macros' clock
pins are gated, and every flop of ``rac_xfifo`` stays on ``wclk`` or
``rclk``. ``fetch`` is low for the whole flush, because ``rd_hold`` is
high. ``wr_ready`` is a register, so a push can still come at the first
write edge at which the write half sees the flush. The write gate passes
that edge, and the word is dropped, because the write pointer clears at
the same edge. Otherwise the memories take no edge while the FIFO is
cleared and need none.

The kit's model of ``fakeram_256x128`` makes its output unknown after an
edge with ``ce_in`` low, so in release 1.1 a descriptor read is good only in
the cycle after it, and stage 4 reads again while it holds. Behind the gate
the output holds until the next access, which would hide a late use in
simulation. Every use of ``desc_rdata`` must therefore stay in the cycle
after its read, and the RTL asserts that ``read5_q`` and the engine's
victim capture load only in the cycle after the macros' access.

Gates in the RTL and in the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every gate is written by hand as an instance of ``rac_clock_gate``, with
``scan_en`` on its test pin, as the tag and payload gates are.
``rac_page_mgr``, ``rac_delivery``, ``rac_desc_pipe``, ``rac_arrival``,
``rac_spill_fill_core``, ``rac_core_regs``, ``rac_dma``, both AXI slices
and ``rac_xfifo`` get a ``test_enable`` input for it, and ``rac_slice``
connects ``scan_en`` to ``u_dma``, ``u_spill_fifo`` and ``u_fill_fifo`` as
it does to ``u_core``. No gate takes ``test_mode`` or a constant on its
test pin, and synthesis adds no gate of its own. The gated clock goes
straight from the gate to the ``always_ff`` blocks of its registers, with no
other logic, so that simulation sees the gated edge in the same time step
as the domain clock's edge, before any register of the domain has changed.

In the layout every gate is a leaf of its domain's tree. The clock tree
stage copies the gates of the RTL, each copy with the gate's enable and test
pin, and puts the copies in the tree as follows, so that a gated register or
macro pin passes exactly as many stages from the controller output as an
ungated one:

- The clock tree stage copies each register gate so that each copy drives
  16 to 32 of its registers, about the load of a leaf, and places the copy
  at the centre of those registers. A copy of 32 registers that spread
  over more than 60 um of half perimeter is split into two of 16, because
  the wire then takes the clock slew at TT past the 60 ps that sign-off
  allows at a clock pin, even from the largest gate cell. Once the tree is
  built, a copy whose registers spread over more than 120 um is split in
  two again beside its place, down to 8 registers a copy. On the first
  layouts of release 1.3 a copy of 26 registers spread over 163 um gave
  71.2 ps, which the flow's clock report caught. Split down to 8 before
  the tree was built, such copies made the tree builder leave branches up
  to 50 ps late.
- It copies each macro gate so that each copy drives one macro clock pin,
  and fixes the copy within 20 um of its pin. This includes the tag and
  payload gates, so each payload bank gate becomes two.
- Each copy takes the place of a leaf buffer, or of the memory driver that
  its pin would otherwise have (see Clock tree). It is fed from the net
  that feeds the leaves nearest it, drives its sinks directly, and is sized
  among the kit's ICG cells, plain ones first, so that its sinks arrive as
  near as it can to those of the leaves beside it. The aim is 5 ps, or
  15 ps later for a macro pin on ``clk_dma``, where the leaves are faster
  than any ICG cell into a macro pin. A copy that cannot come that near
  is reported, not stopped, because the skew limit is the target.
- The tree builder is given the three domain roots alone. Given every
  clock net, it treats the net behind each copy as a clock of its own and
  puts buffers behind the copies.
- No buffer sits between a gate and its sinks, and the clock tree stage
  removes any that the tree builder puts there. No ungated register hangs
  on a gate's output, and no gate hangs behind another.
- The registers and macro clock pins behind every gate are sinks of their
  domain. Each must arrive 420 +/- 40 ps after the clock pin, with a skew of
  at most 80 ps in the domain, in ``func``, ``shift`` and ``capture``. The
  gates themselves are not sinks.

.. list-table:: Last stage before a sink at SS in func on run 28, the layout of release 1.3, from the flow's clock report (``make clock-report``), delay from the driver's clock input to the sink
   :header-rows: 1

   * - Sink
     - Last stage
     - Delay
   * - ``clk_core`` register
     - ``BUFx12f`` or ``BUFx6f`` leaf, 3 to 25 flops (3,749 pins)
     - 27.2 to 45.9 ps
   * - ``clk_core`` register behind a gate
     - ``ICGx2`` to ``ICGx8DC``, 8 to 32 flops (7,950 pins)
     - 22.2 to 49.1 ps
   * - ``clk_dma`` register
     - ``BUFx12f`` or ``BUFx6f`` leaf, 5 to 17 flops (282 pins)
     - 24.4 to 37.9 ps
   * - ``clk_dma`` register behind a gate
     - ``ICGx3`` to ``ICGx8DC``, 16 to 32 flops (1,928 pins)
     - 17.5 to 28.7 ps
   * - ``clk_cfg`` register
     - ``BUFx12f``, ``BUFx8`` or ``BUFx6f`` leaf, 4 to 11 flops (129 pins)
     - 29.2 to 35.8 ps
   * - macro clock pin behind a gate
     - ``ICGx6p67DC`` or ``ICGx8DC``, one pin (14 on ``clk_core``, 4 on
       ``clk_dma``)
     - 29.2 to 40.1 ps

Release 1.1 hung each macro clock pin on a memory driver (``BUFx4`` to
``BUFx12f``), which took 39 to 93 ps. That figure comes from a timing
session on run 15 of which no record was kept, and it cannot be measured
again, because from release 1.2 every macro clock pin is behind a gate.

The plain ICG cells have the leaf buffers' 2.1 fF clock pin but drive 16
to 32 flops more slowly than a leaf, so most copies came out as DC cells,
whose 5.6 fF clock pin loads the net above them more. Run 28, the layout
of release 1.3, has 373 copies of the 97 register gates (370 cut before the
tree, three of them cut in two again after it) and 18 copies of the macro
gates. 315 of the 391 copies stand 8 stages from their controller output
and 76 stand 9, as the leaves beside them do. 308 bring their sinks within
the aim; 72 are up to 16.8 ps earlier and 11 up to 9.5 ps later than the
leaves beside them. The figures are the flow's clock report after the
timing ECO stage, at SS, on the open tools' extraction.

.. list-table:: Sinks behind gates and ungated sinks in run 28, func at SS (flow's clock report)
   :header-rows: 1

   * - Domain
     - Sinks behind gates
     - Their arrivals (ps)
     - Ungated sinks
     - Their arrivals (ps)
   * - ``clk_core``
     - 7,964
     - 401.9 to 452.8, mean 415.1
     - 3,749
     - 402.9 to 447.1, mean 413.4
   * - ``clk_dma``
     - 1,932
     - 415.7 to 455.0, mean 419.3
     - 282
     - 418.2 to 442.6, mean 419.8

The gated and ungated sinks of a domain arrive alike, so a gate adds no
skew of its own. The trim after routing brings each mean to 420 ps, or as
near as the room at the window's edges allows (see Clock tree). In run 28
it held ``clk_core`` at 414.5 ps, because its latest sink would otherwise
have come within 5 ps of 460 ps.

``make clock-targets`` counts the registers and macro pins behind gates
among the sinks of their domain, and fails a buffer between a gate and its
sinks. The flow's clock report (``make clock-report``) gives, in each mode,
each gate's cell, its sinks' minimum, mean and maximum arrival, its own
delay and the leaves beside it, and it stops on a gate with a buffer or
another load behind it, or at another depth than the leaves. The clock tree
stage logs each domain's mean before padding.

Static timing in ``shift`` must see the gated registers too, and
``scan_en`` stays held at 1 on its port there, as the mode is. The kit's
Liberty gives the rising edge of an ICG cell only in its unconditional
clock arc, and its falling arc carries the condition ``(ENA) + (!ENA *
SE)``. With ``SE`` held at 1 that condition is true, and the timer then
disables the unconditional arc as the default of the pair, rise included,
so the gate's output only falls. Sign-off reads the ICG cells without that
condition and times every register behind a gate in ``shift``. The flow
does the same: it reads run-time copies of the kit's sequential Liberty
with that one condition taken off, made in the build folder and never
committed, and stops if the number of changed arcs differs from the number
of ICG cells.

Enable timing
^^^^^^^^^^^^^

A gate's clock arrives earlier than that of the registers that drive its
enable, and that arrival is not known until the tree is built (Clock Tree
Optimization for Multi Corner Multi Mode Timing Closure with Integrated
Clock Gating Cells, section III). The slice does not skew the enables'
source registers early, since every register is held to 420 +/- 40 ps, so
each enable path carries the loss. Every gate drives its sinks directly,
so the loss is the gate's own delay, budgeted at 60 ps and at most 38 ps
in run 18. The setup of ``ENA`` is
71 ps for ``ICGx5`` and about 120 ps for the DC cells, in the kit's SS
Liberty at 40 ps slews. ``clk_dma`` has 860 ps after its 30 ps of
setup uncertainty, the 80 ps of skew and the same 30 ps of clock OCV as
``clk_core`` (see Budgets). A port budget counts from the mean clock
arrival (the Integration notes of the reassembly cache slice, section Port
budgets), so the port's row also loses the 40 ps by which the registers
behind the gate may arrive before the mean, and 5% of the gate's own clock
path, about 320 ps from the pin, as clock OCV.

.. list-table::
   :header-rows: 1

   * - Path
     - Clock-to-output
     - Setup
     - Logic
   * - RVT scan flop to the enable of a register gate on ``clk_core``
     - 125 ps
     - 71 ps, and 60 ps of early clock
     - (968 - 71 - 60) / 1.05 - 125 = 672 ps
   * - RVT scan flop to the enable of a macro gate on ``clk_core``
     - 125 ps
     - 120 ps, and 60 ps of early clock
     - (968 - 120 - 60) / 1.05 - 125 = 625 ps
   * - RVT scan flop to the enable of any gate on ``clk_dma``
     - 125 ps
     - 120 ps, and 60 ps of early clock
     - (860 - 120 - 60) / 1.05 - 125 = 523 ps
   * - ``delivery_tready`` to the enable of the hold registers' gate
     - the port's 560 ps outside, 518 ps left inside
     - 71 ps, 60 ps of early clock, 40 ps of sink spread and 16 ps of
       clock OCV
     - (518 - 71 - 60 - 40 - 16) / 1.05 = 315 ps, the wire from the pin
       included

Capture runs the same paths at speed, and ``shift`` has 10 ns. The budgets
are for RVT cells, so the gates add nothing to the SLVT share. Hold at a
gate is easy, because its enable leaves a register after the gate's clock
has arrived.

Most enables are one to three cells from registers. Three must be taken
from registers, or from logic close to them, because the budget is short:

- The drain walk's own enables (``load``, ``take_ranges``, ``fetch``,
  ``plan_take``, ``issue``) lie on the page walk, the slice's longest path,
  which is at -84.3 ps against 765 ps at placement and would miss a
  register gate's 672 ps by about 180 ps. Its gate opens on ``drain_busy``
  instead, every term of which is a register or a comparison of one with
  zero.
- The transaction gate of ``rac_dma`` opens on ``header_valid_q`` or
  ``address_valid_q``, which cover ``commit_write`` and ``commit_read``,
  and not on the commits themselves, whose room check adds an 8-bit sum and
  compare.
- The read slice's data flops must never see the late ``host_rvalid``, so
  their gate opens while a read is open, which covers every R beat, since
  the fabric answers only reads that it has accepted and is reset with the
  dma domain (the Integration notes of the reassembly cache slice, section
  Resets).

The macro gates open on the macros' own ``wen``, ``ren`` and ``ce``, whose
logic so far had only an SRAM input's budget to meet (745 ps on
``clk_core``). It must now fit the 625 ps of a macro gate on ``clk_core``
and the 523 ps on ``clk_dma``.

The hold registers' gate is the only one that takes a port. There is no
registered condition that stays low while the output streams, because
``push_cut`` is high in almost every cycle of the window. ``delivery_tready``
must reach the gate's 11 copies through the hold enable's own cells alone,
an inverter and two logic cells beside the delivery pins and the buffer
that drives the copies, within the 315 ps of its row. The longest enable
that starts from registers is that of the record entries, the store's or
the engine's record write decoded to one of 64 entries, about fifteen
cells, inside 672 ps.

In run 18, timed on the flow's extracted wires in ``func`` at SS, the
worst enable slack is +119.1 ps, on ``delivery_tready`` into a copy of the
hold registers' gate, and +133.6 ps on ``clk_dma`` (the fill data gate).
In run 17 it was +113.2 ps, and at placement, with ideal clocks,
+222.9 ps. Sign-off times every enable in every mode at both
corners as part of its setup slack.

No enable may depend on an SRAM output, a port other
than ``delivery_tready``, another domain, a controller flop or the first
stage of a synchronizer. The one exception is the reset term in test mode,
which comes from the reset pins (see Hazards). The register command that
the bridge holds on ``clk_cfg`` counts as another domain (see Hazards).

Hazards
^^^^^^^

Each unit asserts, for each of its gates, that the gate is open in every cycle
in which a register behind it loads a value that is used later, and, for a
register gate, while ``rst_n`` is low. Every testbench run checks these
assertions, and a bench patch in ``tests/cases`` that removes one term from an
enable must make the bench fail (``make bench-bad``). The tests named below
are still to be written, except where an existing run is named.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Rule
     - Test
   * - A register with a synchronous reset takes no reset while its gate
       is closed.
     - Every register gate has the unit's reset in its enable, so it is
       open for the whole reset. Macro gates need not be, because no macro
       has a reset.
     - The assertions, and the ``resets`` run, whose register reads and
       lookups after each reset differ from the reference model if a
       counter or a valid bit kept its value. A bench patch without the
       reset term in the lookup gate must fail (``make bench-bad``). The
       four-state reset simulation (``make reset-xcheck``) finds in the
       elaborated RTL every register whose block on the output of a
       ``rac_clock_gate`` sets a constant while ``rst_n`` is low. Each of
       them must hold that constant after the release of its unit's reset,
       both after the power-up reset from all unknown and after a second
       reset from the idle state, inside which the check makes them unknown
       again. The second reset is needed because at power-up an unknown
       enable takes the gate's output from 0 to x, which the simulator
       counts as a rising edge, so the first reset passes even without the
       reset term. The patch without the reset term in the access gate of
       the core registers (``tests/cases/reset_access_gate_no_reset.patch``)
       must fail it (``make checks-bad``).
   * - A gate cuts a pulse at a change of mode, or at the start or end of a
       reset.
     - Every gate is an ICG, whose latch holds ``ENA`` and ``SE`` through
       the clock's high phase, so an enable change acts on whole pulses
       only. Enables are launched on the gate's own domain clock and timed
       to the gate in every mode. In ``func`` the reset term is the
       synchronized reset. In test mode the synchronizers' bypass passes
       the reset pins straight into every register gate's enable (see
       Scan), so there it comes from a pin. The tester holds the reset
       pins released in ``shift``, where ``scan_en`` opens every gate
       anyway, and still during the capture pulses, and it changes
       ``scan_en``, which is low in ``func``, only while the domain clocks
       are low (the Integration notes of the reassembly cache slice,
       section Test mode and scan).
     - The controller simulation (``make ctrl-sim``) puts one gate behind
       each controller output, with ``scan_en`` on its test pin. Its enable
       is a flop on the domain clock that takes a random value at every
       edge, or the domain reset from ``rac_reset_sync``, and settles 50 ps
       after the edge. Besides the power-up reset and the reset in
       ``shift``, the port reset is pulsed at random in ``func`` and, after
       the capture pair, in ``capture``. Every gated pulse must start and
       end with a pulse of the controller output, no phase may be shorter
       than half a period, as at the controller outputs, and a pulse must
       pass exactly when the enable or ``scan_en`` was high at its rising
       edge, through every change of mode and every reset. The variant with
       a plain AND in place of the gate
       (``tests/cases/ctrl_gate_plain_and.patch``) fails it.
   * - Capture pulses miss a gated register, or reach it while its enable
       is low.
     - The test pin is low in capture, so every gate follows its functional
       enable. The domain clock is low for 7 to 8 PLL periods before the
       launch pulse (see Clock controller), so each latch takes the enable
       of the shifted-in state, and for the capture pulse the enable of the
       launched state, at speed, exactly as in ``func``. Enables come from
       scan flops and from pins that the tester holds. The pattern tool
       takes each ICG as a latch and an AND.
     - In the same controller simulation (``make ctrl-sim``), the gated
       flops on ``clk_core`` and ``clk_dma`` must take the launch pulse
       exactly when the enable shifted in last is 1, and the capture pulse
       exactly when the enable that the launch pulse loaded is 1. Every run
       must meet both values at both pulses in capture windows entered from
       ``shift``. The variant with ``test_mode`` on the gate's test pin
       (``tests/cases/ctrl_gate_test_mode.patch``) fails it.
   * - The dma or core reset fails to clear a FIFO while its macro clocks
       are gated.
     - Only the register files' clock pins are gated, ``fetch`` is low
       through every flush, and a push at its first edge is dropped (see
       Register files and descriptor macros).
     - The dma unit bench (``make dma-unit``) runs each reset alone and both
       together, 60 rounds in each direction, with words held, a push burst
       open and the word ahead not popped, and ``rd_ready`` low at random,
       also while a word arrives in an empty FIFO. After the flush
       ``rd_valid`` stays low until a word is pushed, the counts start from
       empty, the first word popped is the first pushed after the release,
       and each macro clock takes an edge exactly in the cycles of ``push``
       or ``fetch``. The variant with the read gate on ``rd_ready``
       (``tests/cases/dma_read_gate_on_ready.patch``) fails it.
   * - A gated register does not shift.
     - ``scan_en`` on the test pin opens every gate in ``shift``, whatever
       its enable.
     - The scan shift simulation (``make scan-sim``) compares every flop of
       every chain with an ideal shift register in every cycle, gated flops
       included. A copy of the netlist with the test pin of the ICG cell of
       one register gate tied low, that of page record 17
       (``tests/cases/scan_gate_test_pin_low.txt``), must fail it
       (``make checks-bad``).
   * - A gate's enable follows the register command held on ``clk_cfg``.
       In capture a ``scan_clk`` pulse can change the held address or write
       flag at any time, also just before a fast domain's capture edge and
       inside a gate's enable setup, so the gate's pulse could pass, be
       missing or be cut short. The 1.0 ns bound on crossings limits such a
       path's delay but does not relate it to the gate's clock.
     - No enable depends on a ``clk_cfg`` register or port. The counter
       clear enters only the counters' data logic. Each counter gate opens
       on its own domain's access term (``access`` in ``rac_core_regs``,
       ``reg_access`` in ``rac_dma``), which comes from the second stage of
       the request synchronizer and the slave's acknowledge register, and
       the dma error gate opens on every register access.
     - ``make eco-gate-enable-paths`` times the ECO layout in every
       mode and fails if it finds a path from a ``clk_cfg`` register or
       port to the enable of any gate outside the controllers. ``make
       eco-gate-enable-paths-bad`` must fail on two copies with such a
       path.

Power
^^^^^

The estimate below takes run 12's figures for the power window and removes
what the gates stop. It uses the formula and the figures of Gated register
groups for the 328 register gates, the closed DC cells' 2.4 and 2.7 uW for
the 10 copies of the macro gates, and the views' 1.345 pJ for each edge of a
macro clock pin. The descriptor macros are taken as accessed twice a
segment, once to read and once to write back, in 600 of the window's 7,228
cycles. The enable logic, the memory drivers that the gates replace, any
change in the power of the tag and payload gates, and glitches are left
out. The fixed macro powers of Power grid do not
change.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, run 12 (mW)
     - Release 1.2, estimate (mW)
   * - register files
     - 20.96
     - 0.52
   * - descriptor macros
     - 5.12
     - 0.68
   * - tag and payload macros
     - 16.70
     - 16.70
   * - registers
     - 13.76
     - 5.12
   * - clock tree and gates
     - 5.33
     - 2.76
   * - other logic
     - 2.95
     - 2.95
   * - standard cells
     - 22.04
     - 10.8
   * - fixed macro powers
     - 24.4
     - 24.4
   * - total
     - 89.2
     - 53.1

Both targets are met in the estimate, 53.1 mW against 71.3 mW and 10.8 mW of
standard cells against 15.4 mW. If the leaf buffers behind the gates saved
nothing, the figures would be 56.2 mW and 13.9 mW. The register files alone
bring the total to 68.8 mW, but the standard-cell target needs the register
gates. The static IR drop is taken with this power, so it can only fall.

The estimate is for the full-rate window, but sign-off's power check takes
the whole workload run, in which the drain, reordering and miss phases open
the gates far more often. On the layout of release 1.2 (run 18) the check
gives 56.46 mW, with 13.91 mW of standard cells, so both targets are met.
The clock tree and gates draw 4.97 mW against the estimate's 2.76 mW,
because each gate copy takes a leaf's place and the tree above it still
runs, and the registers 5.92 mW against 5.12 mW (the run record Power of
release 1.2). From release 1.3 the tag macros' gates open on each macro's
``ce``, and on its layout (run 28) the check gives 47.61 mW, with 13.73 mW
of standard cells; the tag macros draw 1.68 mW where they drew 10.18 mW
(the run record Power of release 1.3). Releases 1.4 and 1.5 keep both
goals (see Release 1.4 as an ECO).

Resets
------

Each domain has its own reset port and synchronizer: ``rst_core_n``,
``rst_dma_n`` and ``rst_cfg_n``. The synchronizer is two ``DFFASRHQNx1``
flops on the domain clock. The port reset clears the first stage at once,
and the second stage is a plain flop, so the domain's reset is asserted at
the next clock edge and released on the second rising edge after the port
is released. No register of the domain sees the port reset through an
asynchronous pin, so the crossing check finds no path from a reset port to
a register other than the first stages. In test mode a mux after the
synchronizer passes the port reset directly. Every other register that holds control state resets
synchronously, because no ASAP7 scan flop has an asynchronous reset.
The four base registers have no reset and keep their values through every
reset, so that a descriptor write repeated after a dma reset goes to the
right address. Registers that only carry data and are loaded before use
(queue payloads, header and address registers, the bridge's command
registers) have no reset either. The flops of the FIFO flush handshakes
take their values from the domain resets through their own logic, and the
synchronizers of every handshake have no reset.

The handshake outputs of the streams and of the host port are ANDed at the
top level with the reset port of their domain itself and with the
``handshake_open`` output of its reset synchronizer: ``arrival_tready``
and ``delivery_tvalid`` with ``rst_core_n``, and ``host_awvalid``,
``host_wvalid``, ``host_bready``, ``host_arvalid`` and ``host_rready``
with ``rst_dma_n``. They fall as the reset is asserted, between clock
edges, so no transfer completes on the edge at which the reset reaches the
logic behind the port. ``handshake_open`` is high only while both stages
of the synchronizer are released, so the outputs stay low until the second
rising edge after the port is released. A pulse shorter than two clock
periods can end before the domain's registers take the reset, and the port
reset alone would then reopen the handshakes on the state from before it.
The first stage thus has a second load beside the second stage. It can be
unresolved only in the cycle after the edge at which it releases, and in
that cycle the second stage, which took the first stage's earlier value at
the same edge, holds ``handshake_open`` low by itself, so no unresolved
value reaches a port. Sign-off's crossing check asks that a first stage
feed the second stage alone, so the sign-off configuration lists the
crossings of ``rst_core_n`` and ``rst_dma_n`` into their first stages as
waived, with this reason, and their structure is not verified by it.
In test mode ``handshake_open`` is held high, and the port reset alone
gates the outputs. ``cfg_ack`` comes from a register and falls within
two ``clk_cfg`` cycles of the assertion of ``rst_cfg_n``, and an access that
it completes in those cycles was done in full, so no transfer is accepted
while the logic behind the port is in reset. ``cfg_ack`` is not gated by
``rst_cfg_n``, because that gate would put the reset port on a path to a
port whose output budget is 4.0 ns, which the 1.0 ns bound on every reset
path cannot hold. At power-up ``cfg_ack`` is unknown until the cfg test mux
passes ``clk_cfg`` and the bridge's register is cleared, so the requester
must ignore it while ``rst_cfg_n`` is low.

Every path from the three reset ports, into registers and through the ANDs
to the handshake outputs, is bounded to 1.0 ns. In ``func`` and
``capture`` that leaves 440 to 550 ps beyond the output budgets. In
``shift`` the reset ports are held released by case analysis, because the
tester keeps the resets released while it shifts, and the 4 ns budgets of
shift would leave no time for the paths to the outputs.

Each crossing FIFO stays held until the resets of both of its domains are
released and its flush has finished (see Crossing FIFO). Without this, a
pointer reset on one side alone (from 6 to 0, two Gray bits at once) lets
the other side read words that were never written. The register bridge
sees the synchronized core and dma resets through two-flop synchronizers
in ``clk_cfg``. All three resets must be asserted together at power-up, so
that every handshake starts from a known state.

What a reset of each domain alone does at the ports and in host memory is
given in the Interface of the reassembly cache slice, section Resets. Inside
the slice it works as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the slice
   * - ``rst_core_n``
     - Tags, descriptors in flight, the page manager, delivery, the core
       half of the engine and the core registers return to reset values.
       Both crossing FIFOs are cleared. The dma half finishes a page write
       burst that it has committed with ``host_wstrb`` zero, and a
       descriptor write that it has committed with its data, which it holds
       whole before it issues the address, so a host descriptor is never
       left half written. It consumes their write
       responses and sends no ``WRITE_DONE``. Reads that are outstanding
       are completed and their data dropped.
   * - ``rst_dma_n``
     - The dma half, the AXI master and both crossing FIFOs return to reset
       values. The core half ends a pending fill as a descriptor read error
       does. The segment that missed is dropped, the tag stays invalid and
       the arrival resumes. A spill whose descriptor write has not had its
       response is repeated from the victim's descriptor, which the core
       half still holds, with the ranges whose pages were lost taken out.
   * - ``rst_cfg_n``
     - The ``clk_cfg`` registers and the bridge return to reset values.
       The core and dma registers keep theirs.

A reset of one fast domain aborts the engine's work at a transaction
boundary. An AXI transaction that was started before a core reset always
completes. A dma reset cannot complete the transactions that the fabric
still has open, so the fabric's side of the port must be reset with it (the
Integration notes of the reassembly cache slice, section Resets).

Clock-domain crossings
----------------------

Every crossing is a two-flop synchronizer, a Gray-coded pointer, or data
held stable and qualified by one of these.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - spill FIFO pointers
     - ``clk_core``, ``clk_dma`` and back
     - 8-bit Gray pointers through ``rac_sync``, held in reset during a
       flush, and data in the register file read only after the write
       pointer is seen
   * - fill FIFO pointers
     - ``clk_dma``, ``clk_core`` and back
     - as the spill FIFO
   * - flush handshake of each FIFO
     - write and read clock, both ways
     - domain-down reports, flush request and acknowledge through
       ``rac_sync`` (``u_write_state_sync``, ``u_read_state_sync``)
   * - register requests
     - ``clk_cfg``, ``clk_core`` and ``clk_dma``
     - request level through ``rac_sync``, address and data held stable
   * - register acknowledges
     - ``clk_core`` and ``clk_dma``, ``clk_cfg``
     - acknowledge level through ``rac_sync``, read data held stable
   * - core and dma resets into the bridge
     - ``clk_core`` and ``clk_dma``, ``clk_cfg``
     - the domain's synchronized reset through ``rac_sync``
   * - ``test_mode``, ``scan_en`` into the controllers
     - pins, PLL domains
     - two-flop synchronizers on the raw PLL clocks (constant in every
       mode)
   * - controller ownership
     - PLL, ``scan_clk`` and back
     - ``func_owner`` through two flops on ``scan_clk``, ``scan_owner``
       through six flops on the PLL clock (two on ``clk_cfg`` in the cfg
       mux)

Every path between the asynchronous clocks is bounded with
``set_max_delay`` of at most 1.0 ns rather than cut, so the Gray pointers
and qualified data arrive within one cycle of the faster clock.

Floorplan
---------

The outline is a 1.6:1 rectangle, wide from west to east, at a starting
utilization of 56%, which is set for die cost. It is sized from the first
synthesis of the whole slice at ``NUM_RANGES`` 4:

.. list-table::
   :header-rows: 1

   * - Item
     - Area, um2
   * - standard cells after synthesis
     - 6,632
   * - scan flops in place of plain flops, 13,180 at 0.0729 um2 more each
     - 960
   * - tap cells
     - about 50
   * - macros, by their LEF outlines
     - 9,797
   * - total
     - 17,430

At 56% that is a core of 31,130 um2. With a 2.16 um margin on every side
and a 1.6:1 die, the core height ``h`` follows from
``1.6 (h + 4.32) - 4.32 = W`` and ``h W = 31,130``, which gives
``h = 138.7`` um. It is rounded to 514 rows of the 7.5-track library
(138.78 um) and 4,160 sites (224.64 um), so the die is 228.96 x 143.10 um.
Hold buffers and the repair of placement add to the cells, so the placed
utilization is a little above 56%.

The six tall macros (16.72 x 84.0 um) stand in one row from 14.04 um to
98.06 um above the core's bottom edge, below mid-height (69.4 um), starting
38.88 um from its west edge. The two macros of a pair face each other
across an 18.36 um channel that takes their pins. Less the 2.16 um keep-out
on each side, the channel leaves 14.04 um of rows, the least width in which
rows beside a macro get tap cells. The pairs are 4.32 um apart (two
keep-outs), so the row spans 164 um. That leaves a west region of 38.9 um
and an east region of 21.7 um. The four FIFO macros stand upright, centred,
from 102.4 um to 136.0 um, with the same channels and gaps, in a north band
of 40.7 um. A mirrored FIFO macro is moved west by a few nanometres if an
M5 track would cross its edge pins. The south band below the row is 14 um
high. The four tag macros stand in one column 16.2 um from the west edge,
their pins facing the arrival pins, 0.24 um apart (0.27 um asked, snapped
to the grid), because abutted macros break the M4 spacing at their shared
edges. Each tag macro's clock gate stands within 20 um of it. Every macro
keeps the standard-cell rows 2.16 um away.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west
     - arrival pins in the middle of the edge, the arrival pipeline, the
       start of the delay line, the tag lookup with the four tag macros and
       their clock gates beside them
   * - centre
     - one row of the six tall macros below mid-height: the descriptor pair
       on the west side, then the two payload banks. Each pair is mirrored
       (R0 and MY) so that its pins face a shared channel.
   * - east
     - the drain queue and its page walk, the skid buffer and output,
       delivery pins in the middle of the edge
   * - north band, 40.7 um
     - ``clk_dma`` logic and the AXI master, host pins in the middle of the
       edge, the four FIFO macros upright along the band's south side,
       where both clock trees reach them
   * - south band
     - register file and bridge, controllers A and B and the cfg mux beside
       the clock pins, reset synchronizers, test pins

The delay line and both 256-bit streams cross the macro row edge to edge,
through the bands above and below it and over the macros. The macros block
M1 to M4. Of M5 to M7, only M6 runs west to east, at a 64 nm pitch, which
gives about 1,300 tracks over the 84 um height of the row. The delay line
(about 340 bits), the two bank read streams on their way east (512 bits)
and control need about 80% of them, so M6 power straps are kept sparse
over the row (see Power grid) and the crossing tracks are budgeted for each
band. Signals use M1 to M7. The router takes M2 to M7 for signals and M4 to
M7 for clocks, and M1 is left to the cells' pins.

Power grid
----------

The grid has M1 and M2 rails under the standard-cell rows, and VDD and VSS
straps on M5 (0.12 um wide) and M6 (0.288 um wide) at a 5.4 um pitch. The
supply pins are M7 straps (0.544 um wide) at the same 5.4 um pitch, so
that each strap carries only a short way the current that the NIC's grid
lands on it. Each macro's M4 supply pins join the M5 straps above it, and
the tag macros get M5 straps at half that pitch, because a tag draws about
3 mW on 5.5 um of width. Over the tall macros the M6 straps are a pair every
21.6 um instead of every 5.4 um, which leaves most of the row's M6 tracks
to the signals that cross it. Sign-off feeds the grid where the NIC's M8
straps cross the M7 straps of the same net.

The static IR drop target is 3% of each rail, 18.9 mV at the SS corner's
0.63 V, with the power of the workload run and the macros at 3.0, 1.2 and
0.4 mW (``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeram7_64x21``). The macros take 24.4 mW of that. How the 3% is shared
with the NIC's grid, and what the slice needs from that grid, are given in
the Integration notes of the reassembly cache slice, section Supply grid.

Scan
----

The slice has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``), each
within one clock domain: chains 0 to 11 on ``clk_core``, 12 to 14 on
``clk_dma`` and 15 on ``clk_cfg``. The flops of a domain are shared out
evenly among its chains, and the split is the one that makes the longest
chain shortest. The ninth routed run has 13,997 scan flops, 11,662 of them
on ``clk_core``, 2,208 on ``clk_dma`` and 127 on ``clk_cfg``, so chains 0
to 11 hold 971 or 972 flops, chains 12 to 14 hold 736 and chain 15 holds
127. The flow stops if a chain passes 1.25 times the mean.

Synthesis maps every register to the kit's ``DFFHQN`` flops. After the
floorplan each is swapped for its scan twin (``SDFH``) of the same drive
and threshold voltage, because the kit's own scan replacement does not work
on ASAP7. The scan flops' enable is ``scan_en`` and ``test_mode`` together,
through one ``AND2`` (``scan_shift_gate``) and a buffer tree of its own,
while the clock gates take ``scan_en`` alone. With ``test_mode`` low a high
``scan_en`` then only holds the gates open (see Gated register groups) and
shifts no flop. Up to release 1.2 the flops took ``scan_en`` directly, so
in that condition the routed netlist shifted its chains while the RTL ran
as in ``func``, and sign-off's netlist simulation of the case
``gates_open`` failed on the first layout of release 1.3.

After the first global placement the flops of each domain are ordered by
location, west to east and back along bands 5.4 um high, and stitched from
each flop's ``QN`` to the next one's ``SI``. The last flop of each chain drives ``scan_out``
through a buffer, and is never the first stage of a synchronizer.

The flops of the controllers and of the reset synchronizers are not
scanned. The controllers make the clocks that scan uses, and the reset
synchronizers are kit flops with asynchronous set and reset, which have no
scan twin. In test mode each reset synchronizer is bypassed, so the reset
pins drive the domain resets directly and the tester controls them. Shift
runs at 100 MHz on ``scan_clk``, and the paths between neighbouring flops of
a chain are closed for hold in every corner.

In capture, each fast domain gets one launch and one capture pulse from its
own PLL clock, so the paths inside ``clk_core`` and inside ``clk_dma`` are
tested at speed. The paths behind the SRAM outputs can be tested at speed
only if the SRAMs give defined values in capture. The plan does not yet
provide for that, so these paths are covered by functional simulation
alone.

Budgets
-------

Logic between flops on ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are for the SS corner (0.63 V, 100 C) with 5% OCV. The clock
period is 1,111 ps, the setup uncertainty 3% of it (33 ps), and the skew
80 ps. Clock OCV applies to the part of each sink's 420 ps insertion delay
below the last point that the launch and capture paths share. Taking about
300 ps of it there (an estimate until the clock tree is built), 5% late on
the launch path and 5% early on the capture path cost 30 ps. The data path,
clock-to-output included, is derated by 5%.

.. math::

   1.05 \, (t_{CQ} + t_{logic}) + t_{setup}
   \le 1111 - 33 - 80 - 30 = 968 \text{ ps}

.. list-table::
   :header-rows: 1

   * - Path
     - Clock-to-output
     - Setup
     - Logic
   * - RVT scan flop to RVT scan flop
     - 125 ps
     - 33 ps
     - (968 - 33) / 1.05 - 125 = 765 ps
   * - SLVT scan flop to SLVT scan flop
     - 76 ps
     - 20 ps
     - (968 - 20) / 1.05 - 76 = 827 ps, about 830
   * - SRAM read to RVT scan flop
     - 240 ps (access, derated)
     - 33 ps
     - (968 - 33 - 240) / 1.05 = 662 ps, about 660
   * - RVT scan flop to SRAM input
     - 125 ps
     - 55 ps (derated)
     - (968 - 55) / 1.05 - 125 = 745 ps

The flop figures are those of the kit's SS Liberty for the scan flop
``SDFHx1`` at 40 ps slews and about 6 fF of load. The SRAM access time is
the typical view's 218 ps derated by 10%, and its setup the typical 50 ps
derated the same way, so the SRAM rows are estimates. A path to a clock
gate's enable also loses the gate's setup and early clock, which depend on
the gate's cell and its place in the tree. Its rows are given with the gates
of release 1.2 (see Clock gating of registers and memories, section Enable
timing).

The descriptor merge with its forwarding is sized to the RVT figure of
765 ps. SLVT cells are kept for repair and may make up at most 32% of the
cells. The tag compare, busy mask and victim choice start from registered
tags, so they have the full RVT figure, and the tag macros' data output is
registered before any logic (the SRAM-read figure bounds that wire).

Other clocks and every mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``, ``clk_core_pll``
     - 1.111 ns
     - 33 ps
     - 8 ps
   * - ``clk_dma``, ``clk_dma_pll``
     - 1.000 ns
     - 30 ps
     - 8 ps
   * - ``clk_cfg``, ``scan_clk``, every domain clock in shift
     - 10 ns
     - 300 ps
     - 8 ps

Setup and hold are met in all three modes at SS and hold also at FF. In
capture, the fast domains run their ``func`` paths at speed, each with its
controller's own pulses as the capture clock. The insertion delay of every
domain, from the clock pin that drives it in the mode (see Clock entry), is
420 +/- 10 ps mean at SS in every mode, with every sink within
420 +/- 40 ps, and the skew within a domain is at most 80 ps, SRAM clock
pins included. The port budgets, measured from the mean clock arrival, are
given in the Integration notes of the reassembly cache slice, section Port
budgets.

Cells and ``NUM_RANGES``
~~~~~~~~~~~~~~~~~~~~~~~~

The slice is planned at about 48,000 cells. That includes one or two hold
buffers at FF on each SRAM input that switches with data or address, about
2,000 cells. The number of out-of-order ranges a connection can hold,
``NUM_RANGES``, moves the size most, because each range adds a range field
to the merge, to the forwarding and to the drain queue. It may be 2, 3 or 4
with throughput unchanged. It is set at the first synthesis to the value
that comes nearest to 48,000 cells, and that is 4 (see the run record
Synthesis and the range count):

.. list-table::
   :header-rows: 1

   * - ``NUM_RANGES``
     - Cells after synthesis
   * - 2
     - 43,209
   * - 3
     - 45,106
   * - 4
     - 46,578

Each range costs about 1,700 cells. The synthesis was at SS with RVT, LVT
and SLVT cells and every register kept. At 4 ranges the slice has 13,316
registers, and after placement, with scan flops, tap cells and repair
buffers, 53,923 cells.

Release 1.4 as an ECO
---------------------

Release 1.3 is signed off on its routed layout, run 28. Release 1.4 makes
one functional change on that layout as an engineering change order (ECO),
so that software can zero the statistics counters without a reset of their
domain. Release 1.3's routed database stays frozen, and the ECO starts from
it.

.. list-table:: Changes from release 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``SEG_IN``, ``SEG_OOO``, ``SEG_DUP``, ``SEG_DROP``, ``MISSES``,
       ``SPILLS``, ``RANGES_LOST``
     - read-only
     - a write of any value clears the counter
   * - ``AXI_ERRORS``, ``LAST_ERROR``
     - read-only
     - a write of any value to ``AXI_ERRORS`` clears both in the same
       cycle, and ``LAST_ERROR`` stays read-only
   * - ``ID``
     - 0x5241_4301
     - 0x5241_4302
   * - enables of the seven counter gates in ``rac_core_regs``
     - the counter's event
     - the counter's event or ``access``
   * - enable of the error gate in ``rac_dma``
     - the error terms
     - the error terms or ``reg_access``
   * - layout
     - run 28
     - run 28 with 368 cells added

Nothing else at the ports or registers changes. The Interface of the
reassembly cache slice, section Clearing the counters, gives the clear at
the registers, and the section Counters gives its logic.

Build
~~~~~

The RTL, testbench, reference model, constraints and flow scripts of
release 1.3 stay as they are, so ``make`` still rebuilds release 1.3's
routed database byte for byte. The ECO's changes of the RTL, the reference
model and the testbench are patches in ``eco/``. ``make`` applies them to a
copy of the sources under ``build/eco/`` and synthesizes the patched copy
with the synthesis script of release 1.3.

The ECO is a scripted stage on release 1.3's routed database. It places
each new cell in free sites beside the registers that it serves and holds
every cell of release 1.3 in place. It then routes the nets that it has
touched incrementally, repairs antennas and fills the rows again.

The ECO adds 368 cells and no register (the run record Release 1.4 ECO
gives them by kind):

- a clear term on each of the 256 counter bits (the seven core counters and
  ``AXI_ERRORS``) and on the 20 bits of ``LAST_ERROR``, where the bits that
  take the cycle's increment hold it at 0 in the domain's reset
- the decode of the clear in ``rac_core_regs`` and in ``rac_dma``, from one
  inverter a bit of the held command in each domain
- the access term on the enable of each counter gate, and ``reg_access``
  on that of the dma error gate
- bits 1:0 of the ``ID`` value in the read mux of the cfg register port,
  qualified by the cfg reset as the other local answers are, so that
  ``cfg_rdata`` keeps its reset value while the cfg domain is in reset

Because it adds no flop, the scan chains are those of run 28.

Sign-off
~~~~~~~~

Release 1.4 has a sign-off configuration of its own, ``rac_slice_eco``,
with the limits of release 1.3. Its frozen table holds the ports, pins, pin
order, outline, placement and clock tree of run 28, and sign-off checks the
ECO netlist for equivalence with the resynthesized patched RTL. The ECO has
these targets of its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - cells added by the ECO
     - at most 650
   * - cells of release 1.3 moved or removed
     - none
   * - power on the workload run
     - at most 71.3 mW
   * - standard-cell power
     - at most 15.4 mW

``make eco-gate-enable-paths`` checks the ECO layout for paths from ``clk_cfg``
into gate enables (see Clock gating of registers and memories, section
Hazards).

Release 1.5 as an ECO
---------------------

Release 1.5 repairs four faults of the RTL as a second ECO, on release
1.4's routed layout. The ports, registers and ``ID`` value stay those of
release 1.4.

.. list-table:: Repairs in release 1.5
   :header-rows: 1

   * - Fault in release 1.4
     - Repair
   * - A duplicate that starts 65,536 bytes or more before ``E`` and arrives
       while a drain is owed is delivered as bytes from ``E`` on, because the
       page walk trims with 16-bit sequence numbers
     - A segment is stored behind a drain only while its trim is below 2,047
       bytes. A segment further behind ``E`` passes as a cut-through
       segment, whose trim keeps none of its bytes (``rac_desc_pipe``)
   * - A dma reset while a fill's page-record read is outstanding leaves the
       pages of its kept ranges allocated until ``rst_core_n``
     - The fill keeps its kept ranges through that reset, and the fail state
       frees their chains (``rac_spill_fill_core``)
   * - A reset pulse shorter than about two clock periods reopens the
       handshake outputs before the domain's registers take the reset
     - The outputs stay low until both stages of the domain's reset
       synchronizer have released (``rac_reset_sync``, ``rac_slice``)
   * - A reset of the core or dma domain clears the register slave's read
       data while its acknowledge is high and the bridge may be capturing it
     - Both slaves keep the read data in reset while the acknowledge is high
       (``rac_core_regs``, ``rac_dma``)

The repairs are patches in ``eco/`` on the same copy as release 1.4's, and
the ECO is a second scripted stage, ``flow/fixes_eco.tcl``, on the routed
database of the first. It adds cells and no register, so the scan chains
and the clock tree are those of run 28, and it holds every cell of release
1.4 in place:

- the saturated-trim test on the 11 ``trim_q`` bits of the descriptor
  pipeline, driven to the readers of ``behind_q``, which keeps its own
  output for the scan chain and its hold path
- a hold term on the four ``kept_q`` bits of the spill and fill engine in
  the record read with the dma reset
- for each fast domain, the release term from its synchronizer's two
  stages, and one OR gate at the register input of each handshake output's
  gate
- a hold term on each of the 32 read-data bits of ``rac_core_regs``, and
  the acknowledge on the enable of the register gate of ``rac_dma``

``rac_slice_eco`` signs off release 1.5, with the frozen table taken from
release 1.4's routed database and the targets of section Release 1.4 as an
ECO, the cells added counted from that database.

Verification
------------

The specification and a reference model come before the RTL. Each run and
check below names what it covers. Results are kept in the run records,
not here.

.. list-table::
   :header-rows: 1

   * - Item
     - What it checks
   * - reference model (``model/rac_model.sv``)
     - delivery order and bytes, counters, host memory and error outcomes
       of the Interface of the reassembly cache slice, at transaction level
   * - self-checking testbench (``tb/rac_slice_tb.sv``)
     - every run compares the delivery stream, the registers and host
       memory with the reference model (runs below)
   * - Murphi models (``make model``)
     - spill and fill, and the lookup and descriptor pipeline, for
       ownership, data, order and deadlock (see Model checking)
   * - controller simulation (``make ctrl-sim``)
     - both controllers and the cfg mux with the kit's cell models, zero
       delay, from all-ones, all-zeros, random and unknown start states:
       power-up with ``scan_clk`` held low, every change among the three
       modes in two fixed orders, then 300 random changes. Every phase at
       least half the fast period, every edge from an edge of its source,
       no scan pulse in ``func`` or capture, no PLL pulse in shift, exactly
       two PLL pulses one period apart in each capture window. A gate with
       a random enable behind each controller output passes whole pulses
       only, exactly when its enable or ``scan_en`` is high, and takes the
       launch and capture pulses on their enables. Each broken variant in
       ``tests/cases`` must fail it.
   * - scan shift simulation (``make scan-sim``)
     - the stitched netlist in four states from all unknown: every flop of
       the chain list is a scan flop of the netlist and the reverse, and
       random data shifted through all 16 chains at 100 MHz comes out after
       exactly the chain's length, inverted for an odd length, with every
       flop compared with an ideal shift register on every cycle, gated
       flops included
   * - four-state reset simulation (``make reset-xcheck``)
     - the RTL or a netlist from all unknown, the three resets asserted
       together and released. The handshake outputs that the port reset
       gates are 0 during the reset, ``cfg_ack`` is 0 from the eighth
       ``clk_cfg`` cycle of the first reset and the second of a later one
       (see Resets), and every control output (valid, ready, last,
       acknowledge) is 0 or 1 from 16 cycles of its domain after the
       release. On the RTL the three synchronized domain resets are low in
       reset and released, and every gated register with a reset value
       holds it after that release and after a second reset from a known
       state. ``make signoff`` runs it on the RTL and on the routed netlist
       of the hand-off views (``make reset-xcheck-netlist``).
   * - clock targets (``make clock-targets``)
     - from the layout: utilization, the SLVT share, and for each domain and
       mode a mean within 420 +/- 10 ps, every sink within 420 +/- 40 ps of
       the clock pin and a skew of at most 80 ps, SRAM clock pins and the
       sinks behind gates included,
       with the controller output's arrival beside it, and no buffer behind
       a clock gate
   * - standard-cell power (``make power-standard-cell``)
     - the standard cells' share of the sign-off power check's instance
       table, at most 15.4 mW
   * - gate enable paths (``make eco-gate-enable-paths``)
     - from the ECO layout, no path from ``clk_cfg`` into a gate
       enable, with its bad case (see Clock gating of registers and
       memories, section Hazards)
   * - sign-off of release 1.5 (``rac_slice_eco``)
     - the checks of sign-off on the ECO layout, with the frozen table, the
       equivalence of the ECO netlist with the resynthesized patched RTL,
       and the targets of section Release 1.4 as an ECO
   * - sign-off
     - the testbench on RTL and netlists, coverage, mutants, equivalence,
       crossings, timing in every mode and corner, layout, IR drop, DRC and
       LVS

Testbench runs
~~~~~~~~~~~~~~

The testbench drives the streams, the register port and a host memory
model with random ready and response delays, and compares everything that
leaves the slice with the reference model. Every run starts from power-up,
checks the reset values, programs the bases, and ends with every byte of
every connection delivered exactly once, retransmitting what is missing. Each run is selected by
``+test=NAME``, and all runs together are kept under 40 seconds, because
sign-off repeats them on netlists and mutants.

Sign-off takes at most twelve runs, so a run can take further cases after
its own with ``+test=NAME,CASE``. Each case follows in the same simulation
without a new power-up, on sets and connections that the run has not used,
and ends with every byte delivered and the counters checked. Each test
keeps its own cycle budget, and the watchdog of the run is their sum. The
runs ``ranges``, ``victim``, ``pages`` and ``errors`` are given as
``+test=ranges,host_descriptors``, ``+test=victim,victim_busy``,
``+test=pages,gates_open`` and ``+test=errors,write_errors``. Each case
also runs alone from power-up.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``
     - a full-rate window of 300 back-to-back in-order segments of 2 to 47
       beats over 16 resident connections, one a set, then 400
       back-to-back two-beat segments to one connection, then 110 swapped
       pairs of 46-beat segments on one connection, then 40 reordered
       bursts of eight segments over 64 resident connections, then one
       swapped pair followed by 400 two-beat in-order segments, then 200
       mixed segments over 64 connections with one in ten swapped and a
       sink ready 90% of the time
   * - ``ranges``
     - adjacent, overlapping and duplicate segments of odd lengths, partial
       duplicates, one hole more than ``NUM_RANGES``, the window edge, the
       sequence wrap, three-beat out-of-order segments over twelve
       connections, and 46-beat segments in swapped pairs
   * - ``victim``
     - segments right behind a miss, to the newcomer and to every resident
       of its set, a three-beat segment right behind a two-beat one of the
       same connection, forwarding across a stored range, and reads of an
       index whose merged descriptor waits in the write-back register
   * - ``spill``
     - connections with stored ranges spilled by their set mates and
       refilled, then in-order traffic over more connections than ways
   * - ``pages``
     - the page pool full, then a miss of a connection spilled with eight
       pages, reserves of 6, 1 and 0 with in-order segments stored behind a
       drain, and a fill whose page records run to slot 62
   * - ``errors``
     - an error response on every kind of transaction
   * - ``resets``
     - each domain's reset alone in mid-traffic, asserted between clock
       edges, with an access right after the release, and a cfg reset
       inside a register access
   * - ``reset_spill_fill``
     - each domain's reset during a spill and during a fill, a dma reset
       while the descriptor write of a victim is open, a dma reset with
       reads and writes open, a dma reset part-way through the page writes
       of a 13-page victim, and a core reset between a descriptor read's
       address and its data
   * - ``modes``
     - capture sequences on the arrival stream and on the host write data
       channel, with ``test_mode`` and ``scan_en`` driven, then traffic
       after test mode
   * - ``limits``
     - a victim in every set, drains and spills of four ranges, queued
       drains and a drain queue filled behind stores, write errors at every
       position, segments 2, 1, 3 of one connection and another
       connection's segment behind a queued drain, one-beat gap closers
       behind a drain and a full queue, and a freed page taken again by its
       own segment at reserves 1 and 0
   * - ``random`` (``+seed=1`` and ``+seed=2``)
     - four phases of a random mix of in-order, out-of-order, duplicate and
       out-of-window segments, over 41 connections and then 300, with
       source gaps and back-pressure
   * - ``victim_busy`` (after ``victim``)
     - four rounds in empty sets: ways 0 to 3 filled in order, then
       one-beat segments to ways 0, 1 and 2 with a miss right behind them.
       The miss must spill way 3, the only way that is not busy (see Tag
       lookup)
   * - ``gates_open`` (after ``pages``)
     - ``scan_en`` high with ``test_mode`` low for the rest of the run (see
       Gated register groups), then a spill and fill of a connection with
       eight pages and the four fills whose page records run to slot 62,
       with and without a record read error. Alone, it is the ``pages``
       run in that condition
   * - ``write_errors`` (after ``errors``)
     - a page write error in successive spills, one page further each
       round and shifted by a spill without pages every four rounds, until
       each of the dma half's eight write jobs has answered one, with
       ``LAST_ERROR`` checked after each. It fails if 32 rounds do not
       reach all eight
   * - ``host_descriptors`` (after ``ranges``)
     - fills of host descriptors that no spill wrote, each for a fresh
       connection whose segment misses: ranges whose pages reach slot 63 or
       pass it, ranges out of sequence or slot order, a range that ends past
       offset 65,535, a range with no pages, an empty range, another
       connection's ID, the valid bit clear, page records of 0, 256 and 257
       bytes, and sound descriptors. Each case checks ``RANGES_LOST``,
       ``AXI_ERRORS``, ``LAST_ERROR``, the reads after the descriptor read,
       the next spill of the connection and the delivery of its bytes (see
       Descriptors from the host)

Release 1.4 adds six cases for the clear and the ``ID`` value. Each follows
one of the runs above as a further case, so sign-off still takes twelve
runs, and each checks every read against the reference model, which
follows the clear.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
   * - ``clears``
     - a clear of each counter, and of ``LAST_ERROR`` through
       ``AXI_ERRORS``, with a read before and after each
   * - ``clear_events``
     - a clear in the cycle of an event of each counter, including cycles
       in which ``RANGES_LOST`` adds more than one and ``AXI_ERRORS`` adds
       two (a read and a write error response counted in one cycle)
   * - ``clear_error``
     - a clear of ``AXI_ERRORS`` in the cycle of an error response, with
       ``LAST_ERROR`` read after it
   * - ``clear_reset``
     - a clear whose domain's reset (``rst_core_n``, and ``rst_dma_n``) is
       asserted while it waits for its acknowledge, then traffic and a read
       that accepts the clear made before the reset or once after it, then
       the clear repeated after the in-reset window and a read from a known
       start
   * - ``first_access``
     - a register access in the first cycle after each domain's reset ends
   * - ``id_reset``
     - ``ID`` read after each of the three resets

Release 1.5 adds four cases, one for each repair, in the same way.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
   * - ``duplicate_behind_drain`` (after ``victim_busy``)
     - a duplicate of a resident connection with ``E`` at 100,000, arriving
       0 to 16 cycles after another connection's in-order segment has
       queued a drain, starting 65,537 to 67,035 bytes before ``E`` or at
       ``E`` + 2^31. Nothing of it may be delivered, and ``SEG_DUP`` rises
       by one each time
   * - ``record_read_reset`` (after ``reset_spill_fill``)
     - a fill of a connection with one stored range of 2 to 6 pages,
       ``rst_dma_n`` asserted for five cycles while the host holds the
       page-record read, then one-page out-of-order segments of other
       connections with ``PAGE_RESERVE`` at 6, which must find every page
       free again
   * - ``reset_pulse`` (after ``record_read_reset``)
     - ``rst_core_n`` pulses of 0.1 to 1.9 ``clk_core`` periods between two
       edges with traffic on both streams, and ``rst_dma_n`` pulses in
       spills and in a fill. Every handshake output must stay low from the
       fall of the pin to the second clock edge after its release, and no
       AXI valid may fall without a handshake
   * - ``read_across_reset`` (after ``id_reset``)
     - reads of ``PAGE_RESERVE`` (0x7f) and ``DESC_BASE_LO`` with the
       domain's reset asserted 0 to 45 ns after the request. Each read
       must return the value or 0, and the slaves' assertion
       ``a_rdata_held`` that the read data holds while the acknowledge is
       high judges the crossing itself, since without wire delays the
       port sees only the value or 0

The workload run prints ``FIGURE arrival_beats_per_kcycle`` and ``FIGURE
delivery_beats_per_kcycle`` from the full-rate window and ``FIGURE
segments_per_kcycle`` from the two-beat segments, which must reach 1000,
1000 and 500. Its full-rate window gives the activity for the power and
IR-drop analysis. The ranges run prints ``FIGURE ooo3_beats_per_kcycle``,
which is 1000 when the alternating bank writes never stall, and ``FIGURE
swapped_pairs_beats_per_kcycle`` from its 16 swapped pairs. The workload
run also prints ``FIGURE swapped_pairs_arrival_beats_per_kcycle``, ``FIGURE
swapped_pairs_delivery_beats_per_kcycle``, ``FIGURE
reorder_arrival_beats_per_kcycle`` and ``FIGURE
reorder_delivery_beats_per_kcycle``, each over a window that leaves out
the first and last pairs or bursts, and ``FIGURE
drain_backlog_segments_per_kcycle`` from the two-beat segments behind a
swapped pair. Each run asserts its figures: 1000, 1000 and 500 for the
in-order figures, at least 950 for the swapped pairs, at least 870 for
the reordering and 500 for the segments behind the pair (see Throughput).
Segments 2 to 47 beats long are used for the reordering, and the 64
connections are made resident before its window, so that no fill falls
inside it.

Model checking
~~~~~~~~~~~~~~

The protocol of spill and fill and the lookup and descriptor pipeline are
model-checked at the smallest size at which requests collide. ``make
model`` builds both Murphi models, checks each within five minutes, and
then applies each broken variant in ``tests/cases/murphi``, which must fail
with the check named for it. It runs outside CI, on four threads. Most of
its time goes into compiling the generated verifiers.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
   * - spill and fill (``murphi/spill_fill.m``)
     - three connections, one set of two ways, one range of one page a
       connection, a pool of two pages with a reserve of one, two page
       contents, a spill FIFO of one message and a fill FIFO of two, one
       write and one read open at the host, three tries for each
       descriptor write, at most one reset of each domain
     - A message that a state does not expect is an error, and write
       responses and page data must answer the oldest request. A
       connection is resident in at most one way, and its current state
       is in exactly one place (on chip, in the spill register, or in host
       memory). At every point, each host descriptor names only pages that
       host memory holds whole, with page records that no reset has cut.
       A fill returns the last descriptor written, and every fill, also
       one after a reset, finds the pages that its descriptor names. The
       fill FIFO never overflows. Pages are conserved, and every spill and
       every fill ends.
   * - lookup and descriptor pipeline (``murphi/lookup_pipeline.m``)
     - three connections in one set of two ways, update counts modulo 2,
       segments of two and three beats, up to four lookups waiting to be
       repeated, a fill of any length, cycles in which the delay line is
       held
     - The pipeline runs cycle by cycle from the first beat to the merge,
       with the tag table, the descriptor macro and its write-back
       register. A connection is resident in at most one way, a resident
       connection owns its entry, and a connection being filled is not
       resident. Every merge finds its own connection's descriptor with
       exactly its earlier updates, a spill carries every update, and
       every miss ends.

The spill model follows the order of the section Spill and fill engine.
A victim with stored pages is spilled with the emptied descriptor first,
and its page writes, its page-record write and its full descriptor follow
only after that write's ``OKAY`` response. The dma half holds a descriptor
whole before it issues the address, so a core reset never cuts a
descriptor write, while it can cut a page or page-record write. A dma reset
during the emptied write sends it again with the ranges kept. A dma reset
after it takes every range out unless each page and page-record write of
the spill has been answered, and the full descriptor is then written
again. The repeated writes reach the same host addresses because the bases
keep their values through ``rst_dma_n``, which the model takes as given. A
fill whose descriptor read has not been sent waits out a dma reset, and
every transaction reserves its answer in the fill FIFO when it is
committed.

What their writer had to decide:

- The emptied descriptor has a message kind of its own in the model, so
  that its ``WRITE_DONE`` is checked against the order of the spill. At
  the host it is an ordinary descriptor write.
- The host answers writes and reads in two queues, so a read can overtake
  an open write, as on the AXI port. With the answer reserved at commit,
  that needs a fill FIFO of two messages. With one, only one transaction
  could be open at a time.
- A dma reset after the emptied write frees the pages that are still on
  chip at once. The RTL may still write some of them after the release,
  into slots that no host descriptor names, so the host copy is the same.
- After a core reset the connection in the spill register is given up,
  because the model does not follow which of its committed writes lands
  last. Its host copy is still held to the check that it names only pages
  that host memory holds, and a later fill of it must find those pages.
- The fill's messages may interleave with the spill's. The core half sends
  the fill's descriptor read only after the spill's page and page-record
  writes, so the model covers more orders than the RTL uses.
- The emptied and the full descriptor write each have three tries. After a
  dma reset the count starts again, as the section Spill and fill engine
  gives for the full descriptor, and the model does the same for the
  emptied one.
- An answered write leaves no state behind, and idle fields are undefined.
- In the pipeline model a miss reads its victim's descriptor in the first
  free cycle of the descriptor port, before the back is idle, so the busy
  mask is checked against more orders than the RTL allows.
- The pipeline model is not changed by storing in-order segments behind a
  drain. Every segment, whether cut through or stored, still merges once
  at its last beat, and the model keeps only the owner and the count of
  updates of a descriptor. The drain command queue, the pages and the
  delivery order lie outside it. A miss that also waits for queued drains
  only reads its victim later than the model already allows. The holds for
  a full skid buffer, a missing page and a full drain command queue stop
  the whole delay line. In such a cycle only the write-back register
  moves, into the macro, so a later read of the entry takes it from the
  macro. The model has such held cycles, and the miss engine does not run
  in them, since a miss waits for the back to be idle.

What the models leave out, to stay within five minutes:

- Spill and fill has one range a connection. With two ranges it had not
  finished after 25 million states, so a partial discard, several pages in
  a range, the order of several page writes and the limit of slot 62 are
  not covered.
- A trace with a core reset has no error response. Allowing both took
  seven minutes on four threads. Error responses and a dma reset
  do meet in one trace.
- The next expected sequence number, the contents of the page records and
  the counters are not modelled. A page-record write is only whole or cut.
  A write that fails or is dropped by a dma reset changes no host memory.
- A reset acts in one step. The flush of the crossing FIFOs, and a request
  pushed in the cycle in which a dma reset rises, are not modelled.
- The pipeline model has two ways and one LRU bit instead of four ways and
  the tree, no classification into in order, out of order and duplicate,
  no drains or page allocation, and no errors or resets. With two ways its
  victim rule (a free way, else the LRU way, else the other way) is the
  tree walk of section Tag lookup; the walk's move to the other half of
  four ways when both ways of a half are busy is tested by the testbench
  case ``victim_busy`` alone, not model-checked.

Each broken variant fails as it must:

.. list-table::
   :header-rows: 1

   * - Variant
     - Check that fails
   * - no emptied descriptor, the old order of pages, page records and
       descriptor
     - host descriptor names only pages held in host memory
   * - page writes sent once the emptied write is pushed, before its
       response
     - ``WRITE_DONE`` out of order
   * - emptied write taken as answered after a dma reset
     - host descriptor names only pages held in host memory
   * - dma reset after the emptied write keeps the ranges of unanswered
       page writes
     - host descriptor names only pages held in host memory
   * - descriptor written before its pages are answered
     - host descriptor names only pages held in host memory
   * - fill overtakes the spill of its connection
     - current state in exactly one place
   * - fill waits for pages (R4)
     - deadlock
   * - stale read data taken after a core reset
     - unexpected ``DESC_DATA``
   * - ``WRITE_DONE`` taken after a core reset
     - ``WRITE_DONE`` without a spill
   * - write committed without reserving its answer
     - fill FIFO overflow
   * - miss without the cancel (R1)
     - a connection being filled is not resident
   * - busy mask that ignores the pipeline (R1)
     - spill misses an update
   * - no forwarding
     - update lost or out of order
   * - forwarding from the merge two cycles earlier only
     - update lost or out of order
   * - no bypass of the write-back register
     - update lost or out of order

Each counterexample becomes a testbench case, restated at the ports with
connections that share a set by the hash of the section Tag lookup:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Case at the ports
   * - no emptied descriptor
     - a connection spilled with one stored page, refilled, its range
       drained and a new out-of-order segment stored, then spilled again.
       The emptied descriptor is written before the page slot, and a core
       reset between the page write's response and the full descriptor
       write leaves a host copy that names no page.
   * - pages before the emptied response
     - ``SLVERR`` on the emptied descriptor write of a victim with stored
       pages. No page write is issued until the repeated write has its
       ``OKAY`` response.
   * - emptied write lost in a dma reset
     - a dma reset between the address and the response of the emptied
       descriptor write. The emptied write is issued again after the
       release, and the page writes follow its response.
   * - dma reset keeps ranges
     - a dma reset between the address and the response of a victim's page
       write. The full descriptor is written after the release with every
       range empty, and a later fill reads no page.
   * - descriptor early
     - a victim with one stored page whose page write gets ``SLVERR``. Its
       descriptor write is issued only after the responses of its page and
       record writes, without that range, and a later fill reads no page
       for it.
   * - fill overtakes spill
     - a dma reset between the address and the response of a victim's
       descriptor write, then a miss of the victim. Its descriptor read
       comes only after the response of the repeated write.
   * - fill waits for pages
     - the pool held down to the reserve, then a miss of a connection
       spilled with pages. No page is read, and the arrival resumes.
   * - stale read after a core reset
     - a core reset between a descriptor read's address and its data. The
       data changes nothing, and the next segment misses again.
   * - write response after a core reset
     - a core reset between a write's address and its response. Its
       remaining beats have ``host_wstrb`` zero, the response is taken, and
       the next miss runs normally.
   * - write without reservation
     - a victim's page and record writes answered while the descriptor
       read of the fill is open. ``host_bready`` and ``host_rready`` stay
       high throughout.
   * - no cancel
     - two two-beat segments of a new connection, two cycles apart. One
       miss, one descriptor read, both delivered in order.
   * - busy mask
     - segments of two residents and a new connection of one set, two
       cycles apart, so that a resident is the victim before its segment
       has merged. The spilled descriptor holds that segment's update.
   * - forwarding
     - two, then three segments of one connection two cycles apart, the
       second of three beats, all in order.
   * - write-back bypass
     - two segments of one connection three cycles apart, then a third.

Most of these lie close to cases of the runs above: ``errors`` for the
early descriptor and the emptied write's error, ``reset_spill_fill`` for
the reset cases and the overtaking fill, ``pages`` for the fill that would
wait, ``victim`` for the cancel and the busy mask, and the two-beat
segments of ``workload`` for forwarding. The host model of the testbench
fails a run in which a page slot is written while its host descriptor
names pages, or before the emptied descriptor of its spill has its
response. The forwarding case with a three-beat second segment and the
write-back bypass are driven in ``victim``, and the reset between a
descriptor read's address and its data in ``reset_spill_fill``. The core
reset between a page write's response and the full descriptor write, and
the dma reset during a page write, are not in the testbench as such.

Known limits and open points
----------------------------

- During reordering every bank slip and every wait of a drain for a page
  that is still being written costs a delivery cycle (see Throughput).
- An in-order segment that is issued behind a drain of another connection
  is stored and waits for that drain, so one connection's drains delay the
  in-order data of the others.
- A miss behind a backlog of stored in-order segments waits until the
  backlog has been delivered.
- A miss stalls the arrival for host round trips (see Throughput).
- A descriptor write that still fails after three attempts leaves a stale
  host copy, which the next fill of that connection reads.
- Every timing figure that includes an SRAM is an estimate, because the
  macros have only a typical view.
- The SRAM outputs have no defined value in capture, so the paths behind
  them are not tested at speed (see Scan).
- The kit's ICG Liberty passes no rising edge through a clock gate whose
  test pin is held high, so a timer that reads it as it is leaves every
  register behind a gate unclocked in ``shift``. Sign-off and, from
  release 1.2, the flow read the ICG cells without the condition that
  causes it (see Clock gating of registers and memories). Any other tool
  that times the slice in ``shift`` must do the same.
- In capture the reset pins reach every register of their domain through
  the test-mode bypass of the reset synchronizers. These paths are timed
  under the 1.0 ns bound on reset paths and repaired in every mode, but
  they have no hold check, because the bound counts from the reset pin and
  not from a clock. From release 1.2 they also reach the enable of every
  register gate. ``scan_en`` and ``test_mode`` get buffer trees built
  by location at placement.
- Data outputs such as ``delivery_tuser``, the host addresses and the write
  data stay unknown after reset until they are first written, and the
  four-state reset simulation does not judge them.
- The drain's page walk, which takes the next queued command in the cycle
  in which it finishes one, was the longest path at placement on the
  layout of release 1.0 (-84.3 ps), closed only by the repair after the
  clock tree. With the clock entry fixed in the middle of the south edge
  the placement changed, and on the layout of release 1.1 every path met
  at placement (+130.3 ps on ``clk_core``). Nothing in the page walk was
  changed, so a later placement can meet it again.
- The scan shift simulation has zero delay and proves connectivity, order,
  length and polarity of the chains, not their hold or ``scan_en``
  timing, and capture is not simulated.
- A fill request pushed into the spill FIFO in the cycle in which a dma
  reset rises, before the core half has seen the reset, is lost in the
  flush. The miss then ends as a descriptor read error does: the
  connection's tag is left invalid, its segment is dropped and the
  arrival goes on. The sender sees the segment
  accepted and never delivered, and TCP retransmits it, which fills the
  connection again.
- The controller simulation has zero delay. Metastability, the setup window
  of a gate's latch when ``test_mode`` or ``scan_en`` change near a
  ``scan_clk`` edge, and the skew between the two inputs of the OR cell rest
  on the tester's rules and on static timing.
- The top-level testbench keeps ``test_mode`` low, and raises ``scan_en``
  only in the case ``gates_open``, where the controllers stay on the PLL
  clocks. The capture sequence and the ownership handshake are therefore
  exercised only by the controller simulation, and mutants in them survive
  the top-level runs.
- A counter clear that the bridge answers as in reset while its request is
  still crossing can be made once after the reset ends, and then removes
  the events counted since the release. A read cannot tell, so software
  that needs a known start repeats the clear after the in-reset window of
  about ``2 T_dst + 4 T_cfg`` (the Interface of the reassembly cache slice,
  section Clearing the counters).
- A read and a clear are two accesses, so the events counted between them
  are removed without being read, and counters cleared one after another
  start from different cycles.
- A record byte count outside 1 to 256 is seen only as the page records
  arrive, so the pages of its range are still allocated and read before
  the range is discarded. Record sequence numbers are not checked against
  the range (see Descriptors from the host).
