Interface of the reassembly cache slice
=======================================

The slice ``rac_slice`` takes TCP payload segments from the protocol engine
on the arrival stream, delivers each connection's bytes in sequence order on
the delivery stream, and keeps the state of cold connections in host memory
through its AXI4 master. This page gives what you see at every port and
register, in enough detail to verify the slice from its pins. It describes
release 1.5, which differs from release 1.3 in the clear of the counters
and the ``ID`` value (see Changes from release 1.3) and in four repairs
that bring it to the rules given here (see the Specification of the
reassembly cache slice, section Release 1.5 as an ECO).

Ports
-----

Streams (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``arrival_tvalid``
     - in
     - 1
     - beat valid
   * - ``arrival_tready``
     - out
     - 1
     - slice accepts the beat; driven from a register
   * - ``arrival_tdata``
     - in
     - 256
     - payload, byte ``i`` in bits ``8*i+7:8*i``
   * - ``arrival_tkeep``
     - in
     - 32
     - byte enables
   * - ``arrival_tlast``
     - in
     - 1
     - last beat of a segment
   * - ``arrival_tuser``
     - in
     - 48
     - connection ID in 15:0, sequence number of the first byte in 47:16
   * - ``delivery_tvalid``
     - out
     - 1
     - beat valid
   * - ``delivery_tready``
     - in
     - 1
     - queue manager accepts the beat
   * - ``delivery_tdata``
     - out
     - 256
     - payload, byte lanes as on arrival
   * - ``delivery_tkeep``
     - out
     - 32
     - bytes that carry new payload
   * - ``delivery_tlast``
     - out
     - 1
     - last beat of a delivered packet
   * - ``delivery_tuser``
     - out
     - 48
     - connection ID in 15:0, sequence number of the packet's first kept byte in 47:16

Host AXI4 master (``clk_dma``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All bursts are INCR (``host_awburst``, ``host_arburst`` = 1) of 16-byte beats
(``host_awsize``, ``host_arsize`` = 4) and never cross a 4 KB boundary.

.. list-table::
   :header-rows: 1

   * - Channel
     - Outputs
     - Inputs
   * - write address
     - ``host_awvalid``, ``host_awaddr[63:0]``, ``host_awid[3:0]``,
       ``host_awlen[7:0]``, ``host_awsize[2:0]``, ``host_awburst[1:0]``
     - ``host_awready``
   * - write data
     - ``host_wvalid``, ``host_wdata[127:0]``, ``host_wstrb[15:0]``,
       ``host_wlast``
     - ``host_wready``
   * - write response
     - ``host_bready``
     - ``host_bvalid``, ``host_bid[3:0]``, ``host_bresp[1:0]``
   * - read address
     - ``host_arvalid``, ``host_araddr[63:0]``, ``host_arid[3:0]``,
       ``host_arlen[7:0]``, ``host_arsize[2:0]``, ``host_arburst[1:0]``
     - ``host_arready``
   * - read data
     - ``host_rready``
     - ``host_rvalid``, ``host_rdata[127:0]``, ``host_rid[3:0]``,
       ``host_rresp[1:0]``, ``host_rlast``

Register port (``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - access request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - byte address, 4-byte aligned
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk_core_pll``
     - 900 MHz from the core PLL, into controller A
   * - ``clk_dma_pll``
     - 1.0 GHz from the host-fabric PLL, into controller B
   * - ``clk_cfg``
     - 100 MHz register clock, into the cfg test mux
   * - ``scan_clk``
     - 100 MHz shift clock from a test pin; held low in the product
   * - ``rst_core_n``, ``rst_dma_n``, ``rst_cfg_n``
     - active-low reset of each domain, asserted asynchronously, released
       synchronously inside the slice
   * - ``test_mode``
     - 0 in the product; 1 in scan shift and capture
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - the 16 scan chains

Arrival stream
--------------

A segment is one packet of 1 to 48 beats (at most 1,536 bytes), with
``arrival_tlast`` on its last beat. ``arrival_tkeep`` is all ones on every
beat but the last, where it holds 1 to 32 ones from byte 0 upward. So the
segment's byte ``i`` is in beat ``i/32``, lane ``i mod 32``. ``arrival_tuser``
is read on the first beat alone. Sequence numbers are compared modulo 2^32.

The slice classifies each segment against its connection's next expected
sequence number ``E``:

.. list-table::
   :header-rows: 1

   * - Segment ``[S, S+L)``
     - Outcome
   * - ends at or before ``E``
     - duplicate, dropped and counted (``SEG_DUP``)
   * - starts at or before ``E`` and ends after it
     - in order, delivered at once; ``E`` moves to ``S+L``, then past every
       stored range that this reaches, which is then drained
   * - starts after ``E`` and ends within ``E + 65,535``
     - out of order, stored in pages and merged into the ranges
   * - ends beyond ``E + 65,535``
     - outside the window, dropped and counted (``SEG_DROP``)

Because sequence numbers are compared modulo 2^32, a segment that starts 1
to 2^31 - 1 bytes after ``E`` is out of order or outside the window. Any
other segment is in order or a duplicate, as its end decides.

An out-of-order segment that lies wholly inside a stored range is a
duplicate. One that would need a new range while ``NUM_RANGES`` ranges are
in use, or that finds no free page above the page reserve
(``PAGE_RESERVE``), is dropped and counted (``SEG_DROP``). Dropped bytes are
left to TCP retransmission. A connection that was never seen takes the first
segment's ``S`` as ``E``.

The slice accepts one beat a cycle, also while segments arrive out of
order, and starts a segment at most every two cycles. ``arrival_tready``
falls while a miss waits for its fill, while an in-order beat that must be
cut through finds the delivery output held by ``delivery_tready``, while an
in-order segment that must be stored behind a drain finds no free page at
all, and while the queue of drains is full.

Delivery stream
---------------

Each delivered packet holds the bytes of one arrived segment that were not
delivered before, in sequence order across packets of one connection. A
segment that was spilled to host memory and brought back is delivered as one
packet for each of its pages, because the page records keep no segment
boundary. Bytes
keep the lanes they arrived in, and ``delivery_tkeep`` clears the bytes that
were already delivered, so a beat may have null bytes at its start as well
as its end. No delivered beat has ``delivery_tkeep`` all zero: beats whose
bytes were all delivered before are skipped. ``delivery_tuser`` carries the
connection and the sequence number of the packet's first kept byte on every
beat of the packet. Packets of different connections can follow each other
in any order that keeps each connection's bytes in sequence. In the slice,
in-order segments are delivered in the order in which they arrived, and the
stored bytes that an in-order segment releases follow it directly. An
in-order segment that arrives while stored bytes of any connection are
still being delivered waits for them.

``delivery_tvalid`` never waits for ``delivery_tready``, and the beat holds
until it is taken.

Register port
-------------

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and holds all four until ``cfg_ack`` is high for one cycle. It
lowers ``cfg_req`` in the cycle after ``cfg_ack`` and can raise it again one
cycle later. The latency ``L`` of an access is counted in ``clk_cfg``
cycles, from the edge that first samples ``cfg_req`` high to the edge that
first samples ``cfg_ack`` high. ``ID`` and ``SCRATCH`` answer with ``L`` =
1, as does an address that names no register, which reads 0 and ignores
writes. When the request is first sampled in the two ``clk_cfg`` cycles
after ``rst_cfg_n`` is released, ``L`` is up to 3, because the bridge is
still in reset.

A register of the core or dma domain is reached through a four-phase
handshake whose request and acknowledge each cross a two-flop synchronizer,
so the latency depends on the destination clock period ``T_dst`` as well as
on the ``clk_cfg`` period ``T_cfg``. A remote access also waits until the
previous handshakes have returned to zero. With ``T_prev`` the destination
period of an earlier remote access and ``g`` the number of cycles by which
the request comes later than one raised back to back after it (``cfg_req``
low for exactly one cycle), an access to a running domain takes

.. math::

   5 + \left\lfloor \frac{2 T_{dst}}{T_{cfg}} \right\rfloor
   \le L \le
   5 + \left\lceil \frac{4 T_{dst}}{T_{cfg}} \right\rceil
   + \max\left(0, \left\lceil \frac{4 T_{prev}}{T_{cfg}} \right\rceil - g\right)

The last term is taken for the last access to each domain, and the larger
one applies. The bound assumes that the destination clock runs.

The read data crosses without a synchronizer, because the slave holds it
while its acknowledge is high, also in its reset. A read that meets a reset
of its domain therefore returns the register's value or 0, never a mixture
of the two.

An access to a domain that is in reset completes with read data 0 and the
write is lost. It is answered with ``L`` = 1 when its request comes at least
``T_dst`` plus ``4 T_cfg`` after the domain's reset is asserted, because the
bridge sees the domain's synchronized reset through a two-flop synchronizer
on ``clk_cfg``. The synchronized reset is released on the second rising
edge of the domain's clock after the pin, so the in-reset answer holds until
about ``2 T_dst + 4 T_cfg`` after ``rst_core_n`` or ``rst_dma_n`` is
released, which is four ``clk_cfg`` cycles at the rated clocks. An access
that starts in that window may take either outcome. You must wait
``2 T_dst + 4 T_cfg`` after the release before an access that must reach
the domain.

A reset that is asserted later, while the access waits for its acknowledge,
can make the bridge answer the access as in reset while its request is still
crossing. The request then stays up until the slave acknowledges it, which
the slave does in reset or after it, and the handshake must return to zero
before the next remote access starts. For the access that follows, the last
term of the bound taken for that domain becomes

.. math::

   \max\left(0, 2 \left\lceil \frac{4 T_{prev}}{T_{cfg}} \right\rceil + 2 - g\right)

because the left request needs a whole round trip, and two ``clk_cfg``
cycles more, before it falls. A write answered in this way may or may not
take effect. The slave can perform it before its reset, which clears
``PAGE_RESERVE`` but keeps the dma bases, or perform it once after the
reset when the request reaches it only then. You can read the register back
to learn which, except after a counter clear (see Clearing the counters). A
read answered in this way returns 0.

A reset of the cfg domain drops the request of an open remote access,
while the slave may still see that request and acknowledge it. With a slow
destination clock, an access that starts right after ``rst_cfg_n`` is
released can be completed by that acknowledge. A read then returns the data
of the dropped access, a write is answered and never made, and either can
complete below the lower end of the bound. After ``rst_cfg_n`` is released,
you must therefore wait about ``3 T_dst + 3 T_cfg`` before the first access
to a domain whose period is longer than a third of ``T_cfg``. More
precisely, the request must be first sampled no earlier than ``clk_cfg``
edge ``3 + floor(3 T_dst / T_cfg)`` after the release, counting the first
edge after it as edge 1. At the rated clocks no wait is needed, because the
slave answers and drops its acknowledge within one ``clk_cfg`` cycle. The
bound holds for accesses that keep this wait.

With ``clk_cfg`` at 100 MHz and the previous remote access made to the same
domain, the bound gives these latencies:

.. list-table::
   :header-rows: 1

   * - Destination clock
     - Fewest cycles
     - Most cycles, previous handshake settled
     - Most cycles, back to back
     - Most cycles, back to back after a reset answer
   * - 1.0 GHz
     - 5
     - 6
     - 7
     - 10
   * - 900 MHz
     - 5
     - 6
     - 7
     - 10
   * - 150 MHz
     - 6
     - 8
     - 11
     - 16
   * - 50 MHz
     - 9
     - 13
     - 21
     - 31
   * - 10 MHz
     - 25
     - 45
     - 85
     - 127

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - cfg
     - 0x5241_4302
     - block identity and version
   * - 0x0004
     - ``SCRATCH``
     - RW
     - cfg
     - 0
     - free for software
   * - 0x0010
     - ``DESC_BASE_LO``
     - RW
     - dma
     - none
     - descriptor table base, bits 31:5 (bits 4:0 read 0)
   * - 0x0014
     - ``DESC_BASE_HI``
     - RW
     - dma
     - none
     - descriptor table base, bits 63:32
   * - 0x0018
     - ``PAGE_BASE_LO``
     - RW
     - dma
     - none
     - page area base, bits 31:14 (bits 13:0 read 0)
   * - 0x001C
     - ``PAGE_BASE_HI``
     - RW
     - dma
     - none
     - page area base, bits 63:32
   * - 0x0020
     - ``PAGE_RESERVE``
     - RW
     - core
     - 6
     - free pages kept for in-order data, bits 6:0. Out-of-order segments
       and fills leave this many pages free. 0 acts as 1.
   * - 0x0030
     - ``SEG_IN``
     - RW
     - core
     - 0
     - segments accepted. A write of any value clears it.
   * - 0x0034
     - ``SEG_OOO``
     - RW
     - core
     - 0
     - segments stored out of order. A write of any value clears it.
   * - 0x0038
     - ``SEG_DUP``
     - RW
     - core
     - 0
     - duplicate segments dropped. A write of any value clears it.
   * - 0x003C
     - ``SEG_DROP``
     - RW
     - core
     - 0
     - segments dropped for window, ranges or pages. A write of any value
       clears it.
   * - 0x0040
     - ``MISSES``
     - RW
     - core
     - 0
     - tag misses. A write of any value clears it.
   * - 0x0044
     - ``SPILLS``
     - RW
     - core
     - 0
     - connections spilled. A write of any value clears it.
   * - 0x0048
     - ``RANGES_LOST``
     - RW
     - core
     - 0
     - ranges discarded on a fill or after an error. A write of any value
       clears it.
   * - 0x0050
     - ``AXI_ERRORS``
     - RW
     - dma
     - 0
     - error responses (``SLVERR`` or ``DECERR``) on any channel. A write
       of any value clears it and ``LAST_ERROR`` in the same cycle.
   * - 0x0054
     - ``LAST_ERROR``
     - RO
     - dma
     - 0
     - connection of the last error in 15:0, kind in 19:16 (1 descriptor
       write, 2 page write, 3 descriptor read, 4 page read). Cleared with
       ``AXI_ERRORS``.

Counters are 32 bits and wrap. Each reads as one value that was current
during the access. The four base registers have no reset value. You must
write them after power-up and before traffic starts. They keep their values
through every reset, so that a descriptor write repeated after ``rst_dma_n``
goes to the right address.

Clearing the counters
~~~~~~~~~~~~~~~~~~~~~

A write of any value to ``SEG_IN``, ``SEG_OOO``, ``SEG_DUP``, ``SEG_DROP``,
``MISSES``, ``SPILLS`` or ``RANGES_LOST`` sets that counter to 0. A write of
any value to ``AXI_ERRORS`` sets ``AXI_ERRORS`` and ``LAST_ERROR`` to 0 in
the same cycle. ``LAST_ERROR`` stays read-only and ignores writes. A write
clears only the registers that it names, so counters that you clear one
after another start counting from different cycles.

The clear takes effect in the cycle in which the destination domain makes
the write, which is the cycle in which it raises its acknowledge. An event
that the counter takes in that cycle counts after the clear. The counter
then holds the increment of that cycle: 1, the number of ranges lost in
that cycle for ``RANGES_LOST``, or the number of error responses taken in
that cycle for ``AXI_ERRORS``. No event is lost or counted twice. An error
recorded in that cycle stays in ``AXI_ERRORS`` and ``LAST_ERROR``.

A read and a clear are separate accesses. The register port serves one
access at a time, so the two never meet inside one access, and each sees
the counter as it stands in its own access cycle.

.. list-table::
   :header-rows: 1

   * - A clear meets
     - Outcome
   * - an event in the cycle of the clear
     - The counter holds that cycle's increment.
   * - events in earlier cycles
     - They are removed.
   * - events in later cycles
     - They are counted on from the value that the clear left.
   * - an error recorded in the cycle of a clear of ``AXI_ERRORS``
     - ``AXI_ERRORS`` holds 1, or 2 when a read and a write error are taken
       in that cycle. ``LAST_ERROR`` names that error, or the read when
       both fail.
   * - no error in the cycle of a clear of ``AXI_ERRORS``
     - Both registers read 0 until the next error.
   * - a read that completes before the clear
     - The read returns the events taken before its own access cycle.
       Events taken from that cycle up to the cycle before the clear are
       removed without being read.
   * - a read that starts after the clear has completed
     - The read returns the events taken from the clear's cycle, that
       cycle included, up to the cycle before its own access cycle.
   * - its own read data
     - A clear of a core counter returns 0. A write to ``AXI_ERRORS``
       returns the count as it stood before the clear, as a write to any
       dma register returns the register's earlier value.
   * - a domain in reset when the access starts
     - As with any write to a domain in reset, the clear has no effect and
       returns read data 0. The reset has already set the counters to 0.
   * - the window of ``2 T_dst + 4 T_cfg`` after the domain's reset is
       released
     - A clear that starts in this window is either made or answered as in
       reset without effect.
   * - a reset of its domain asserted while it waits for its acknowledge
     - The bridge can answer the clear as in reset, with read data 0, while
       its request is still crossing. The slave then makes the clear before
       its reset, which sets the counter to 0 anyway, answers it during the
       reset without making it, or makes it once after the reset ends,
       which removes the events counted since the release. A read cannot
       tell which, because the counter restarts from 0 in every case.
   * - ``rst_cfg_n`` asserted while it waits for ``cfg_ack``
     - A clear that ``cfg_ack`` completes in the two cycles after the
       assertion was made in full. Any other clear that is open may or may
       not have been made.

If you need a known start after a clear that was open at a reset, write the
clear again once the reset has been released, and for a reset of the core
or dma domain once the in-reset window of ``2 T_dst + 4 T_cfg`` has
passed. The bridge starts a remote access only when the handshakes of the
one before have returned to zero, so the repeated clear is made after any
clear that was still crossing.

Host memory
-----------

The slice keeps two areas in host memory, each at a base that software
writes before traffic starts:

- the descriptor table, 32 bytes a connection, at
  ``DESC_BASE + connection * 32``
- the page area, 16 KB a connection, at ``PAGE_BASE + connection * 16384``,
  made of 64 slots of 256 bytes. Slots 0 to 62 hold spilled pages and slot
  63 holds the page records.

Software must zero both areas for connections that have never been seen.
The spill keeps the host copy consistent at every point: the descriptor is
written with every range empty before any page slot of the connection is
overwritten, so a reset of the core domain in the middle of a spill leaves a
host copy that names no page. A descriptor with the valid bit clear stands for a connection with no state.

Host descriptor
~~~~~~~~~~~~~~~

The 256-bit descriptor is little-endian (bits 127:0 at the lower 16 bytes).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - next expected sequence number ``E``
   * - 32
     - valid
   * - 47:33
     - reserved, 0
   * - 63:48
     - connection ID
   * - 64+48r+15 : 64+48r
     - range ``r`` offset from ``E`` of its first byte (``r`` = 0 to 3)
   * - 64+48r+31 : 64+48r+16
     - range ``r`` length in bytes, 0 for an empty range
   * - 64+48r+37 : 64+48r+32
     - range ``r`` first slot
   * - 64+48r+43 : 64+48r+38
     - range ``r`` page count
   * - 64+48r+47 : 64+48r+44
     - reserved, 0

Ranges at and above ``NUM_RANGES`` are always empty. A range's pages lie in
consecutive slots in the order in which they are drained.

The slice checks a descriptor and its page records on every fill, and
refuses what a spill could not have written. The checks are given in the
Specification of the reassembly cache slice, section Descriptors from the
host. None of the outcomes below is an error response, so ``AXI_ERRORS``
and ``LAST_ERROR`` do not change, and the arrival resumes as after any
fill.

.. list-table::
   :header-rows: 1

   * - Host copy
     - ``RANGES_LOST``
     - Reads after the descriptor read
     - Delivery and next spill
   * - valid bit clear
     - unchanged
     - none
     - The connection starts with no state, so the segment that missed sets
       ``E``.
   * - valid bit set, connection ID other than the one that missed
     - plus one for each range below ``NUM_RANGES`` with a nonzero length
     - none
     - As with the valid bit clear. The next spill writes the connection ID
       that missed.
   * - range with length 0
     - unchanged
     - none for that range
     - The range is ignored.
   * - range that fails a check of the range decision
     - plus one
     - none for that range. The page-record read is made only if another
       range is kept.
     - The range's bytes are not delivered. The other ranges are filled as
       usual.
   * - kept range with a page record whose byte count is 0 or above 256
     - plus one for the range
     - its page reads, as for a kept range
     - The range's bytes are not delivered, and its pages are freed.
   * - wrong record sequence number
     - unchanged
     - as for a sound descriptor
     - The page is trimmed by its record, which can deliver the wrong bytes
       of this connection.

In every case the next spill writes the connection as the slice then holds
it, with its own ``E`` and valid bit and without the ranges that the fill
discarded.

Page records
~~~~~~~~~~~~

Slot 63 holds one 32-bit record for each slot, record ``k`` at byte ``4k``:
the sequence number of the page's first byte in bits 15:0 (the low bits of
the full number) and its byte count (1 to 256) in bits 24:16. The other bits
are 0. A page holds the bytes of one segment from byte 0 of beat 0 on, so
the record fixes the sequence number of every byte in it.

Transactions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Work
     - Transactions, in order
   * - spill a connection
     - if it holds stored pages, first a 2-beat write of its descriptor with
       every range empty, and once that has its response, a 16-beat write
       for each stored page and a 16-beat write of the page records; then a
       2-beat write of the descriptor once every earlier write has its
       response
   * - fill a connection
     - a 2-beat read of the descriptor, then, if it names pages, a 16-beat
       read of the page records and a 16-beat read for each page of a kept
       range

All writes use ID 0 and all reads use ID 1, so responses return in order.

Error responses
~~~~~~~~~~~~~~~

Every transaction that ends with an error response (``SLVERR`` or
``DECERR`` on its write response or on any beat of its read data) adds one to
``AXI_ERRORS`` and sets ``LAST_ERROR``, also when the work it belonged to was
abandoned by a reset. ``LAST_ERROR`` names the error counted last, and the
read when a read and a write error are counted in the same cycle. A read
error is counted one ``clk_dma`` cycle later, after the last beat of its
read data, than a write error after its write response. It is counted two
cycles later when that last beat waits behind an earlier beat of the same
read in the two-entry read-data slice at the port, as the second beat of a
descriptor read does when it follows the first directly. So when the last
beat of a failed read comes one cycle before the response of a failed
write, ``LAST_ERROR`` names the read, and when it comes two cycles before,
either error can be named. ``EXOKAY`` counts as ``OKAY``. A page record
write or read error is reported as a page write or read.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Outcome
   * - page write
     - the range that holds the page is taken out of the descriptor before it
       is written, and counted in ``RANGES_LOST``
   * - page record write
     - every range is taken out of the descriptor before it is written
   * - descriptor write
     - the slice writes the descriptor again, up to three times in all; then
       the connection's host copy is stale and the error stays in
       ``LAST_ERROR``. If the first write, with every range empty, fails three
       times, no page is written and every range is discarded.
   * - descriptor read
     - the fill ends with an error: the segment that missed is dropped, the
       tag is left invalid and the arrival resumes, so the next segment of
       the connection misses again
   * - page record read
     - every range of the filled connection is discarded
   * - page read
     - the range that holds the page is discarded

Resets
------

The handshake outputs of the core domain (``arrival_tready`` and
``delivery_tvalid``) and of the dma domain (``host_awvalid``,
``host_wvalid``, ``host_bready``, ``host_arvalid`` and ``host_rready``)
fall as the domain's reset pin is asserted. They stay low until the second
rising edge of the domain's clock after the pin is released, when the
domain's reset synchronizer releases. This holds for a pulse of any width,
one shorter than a clock period included. In test mode the synchronizers
are bypassed, and the pin alone gates these outputs.

A reset of one domain, while the other domains run, does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - every resident connection and stored page is lost, and host copies
       stay as they were. Both crossing FIFOs are cleared. A page write
       burst that the host master has started is finished with
       ``host_wstrb`` zero, and a descriptor write that has started completes
       with its data, so a host descriptor is never left half written. Both
       stream neighbours must abandon an open packet and start again with a
       first beat.
   * - ``rst_dma_n``
     - the host master and both crossing FIFOs are cleared. A pending fill
       ends as a descriptor read error does. A miss that comes while the crossing
       is still in reset, after a reset of either fast domain, waits with the
       arrival held until the crossing is released. A connection whose spill had not
       received the response of its descriptor write is written again, with
       the ranges whose pages were lost taken out. The host fabric's side of
       this port must be reset together with ``rst_dma_n``, so that it drops
       the transactions that were open.
   * - ``rst_cfg_n``
     - the registers of the ``clk_cfg`` domain return to their reset values.
       ``cfg_ack`` falls within two ``clk_cfg`` cycles of the assertion and
       stays low for the rest of the reset. An access that ``cfg_ack``
       completes in those two cycles was done in full. At power-up the cfg
       test mux passes ``clk_cfg`` from its fourth cycle, so ``cfg_ack`` is
       low from the eighth cycle of the first reset. You must ignore
       ``cfg_ack`` while ``rst_cfg_n`` is low. Registers of the other
       domains keep their values. Before the first access to a slow
       domain after the release, keep the wait given in section Register
       port.

After any reset is released, each port accepts a transfer from the first
cycle in which its handshake output is high.

Changes from release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.3
     - Releases 1.4 and 1.5
   * - ``SEG_IN``, ``SEG_OOO``, ``SEG_DUP``, ``SEG_DROP``, ``MISSES``,
       ``SPILLS``, ``RANGES_LOST``
     - RO, writes ignored
     - RW, a write of any value sets the counter to 0
   * - ``AXI_ERRORS``
     - RO, writes ignored
     - RW, a write of any value sets the counter and ``LAST_ERROR`` to 0 in
       the same cycle
   * - ``LAST_ERROR``
     - RO
     - RO, cleared with ``AXI_ERRORS``
   * - ``ID``
     - 0x5241_4301
     - 0x5241_4302, after every reset too

Every other port and register behaves as in release 1.3.
