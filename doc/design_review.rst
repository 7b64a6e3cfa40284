Design review of the reassembly cache slice
===========================================

The plan of the slice was reviewed before any design work by working
concrete cases through it and recomputing its budgets. Every fault below
was shown by a failing case and fixed in the plan, which is now the
Specification of the reassembly cache slice. The last column names the
test or run that covers each fix, and the run records keep their results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Fault and failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Lookups behind a miss compare against stale tags. Segment A of a new
       connection X misses, and segment B, two cycles behind it, has
       already read the old tags. If B is also for X, it misses again and
       X takes two ways. If B is for the victim, it hits the way that is
       being spilled, and its update is lost or lands in X's entry.
     - serious
     - The victim is busy from the cycle it is chosen. A miss cancels every
       younger lookup, which is repeated from the tag read once the new tag
       is written.
     - testbench run ``+test=victim`` (segments right behind a miss, to the
       newcomer and to every resident of its set) and the Murphi model of
       the lookup and descriptor pipeline, which is not yet written
   * - R2
     - A range cannot place the bytes of several segments. Two adjacent
       out-of-order segments of 60 and 64 bytes merge into one range, and
       a drain that knows only offset, length and pages sends the null
       bytes of the first segment's last beat as payload and drops the
       tail. The macros have no write mask, so the bytes cannot be packed.
     - serious
     - Every stored segment starts a new page, and each page has a record
       in flops (sequence offset of its first byte, byte count, start
       bank). The drain trims by sequence number into TKEEP.
     - testbench run ``+test=ranges`` (adjacent, overlapping and duplicate
       segments of odd lengths, partial duplicates, a full range list, the
       window edge and the sequence wrap)
   * - R3
     - Cut-through and the payload banks lose throughput. Under full load
       one queued drain sends every later segment through the banks, and
       3-beat segments that all start in bank 0 ask bank 0 for four
       accesses in three cycles, 750 beats per kcycle.
     - serious
     - The arrival is held while a drain owns the output, so the banks
       never store and drain in one cycle. Each page's start bank continues
       the write alternation. The arrival rate during reordering is stated.
     - testbench run ``+test=workload`` (the three throughput figures) and
       ``+test=ranges``, which measures three-beat out-of-order segments
       over twelve connections as ``FIGURE ooo3_beats_per_kcycle``
   * - R4
     - A fill deadlocks on pages. All 64 pages hold ranges that wait for
       retransmissions, and a miss for a spilled connection with two or
       more pages stalls the arrival for pages that only the arrival can
       free.
     - serious
     - The arrival does not wait for free pages. Pages come back while
       free pages exceed the reserve, otherwise their ranges are discarded.
       An out-of-order segment that finds no page above the reserve is
       dropped.
     - Murphi model of spill and fill (``murphi/spill_fill.m``) and
       testbench run ``+test=pages`` (page pool full, then a miss of a
       connection spilled with eight pages)
   * - R5
     - A handshake completes at the reset edge. ``rst_core_n`` falls 300 ps
       after a clock edge and ``arrival_tready`` stays high until the next
       edge, at which the source counts the beat as taken and the slice
       clears it.
     - serious
     - The handshake outputs of each port are forced low by the reset of
       their domain as it is asserted, through an AND with the reset port
       itself.
     - testbench run ``+test=resets``, which asserts each reset between
       clock edges in mid-traffic, checks that the handshake outputs fall
       with it, and makes an access right after each release
   * - R6
     - The controller's mux loses the capture pulses. With ``test_mode``
       high in both shift and capture, a handshake mux that switches on
       ``scan_en`` needs ``scan_clk`` edges that the tester has stopped, so
       both pulses pass while it still selects ``scan_clk``. On the way
       back, a gate opened by ``scan_en`` lets PLL pulses into shift.
     - serious
     - The handshake mux changes only with ``test_mode``. Shift and capture
       are chosen by an AND-OR select that changes with both inputs low.
       The pulse gate's test pin is tied low, and its two pulses start a
       fixed number of PLL cycles after the synchronized fall of
       ``scan_en``.
     - controller simulation ``make ctrl-sim``: every change among the
       three modes in two fixed orders, then 300 random changes a run,
       counting the pulses of each capture window and measuring the
       shortest phase. The broken variants ``ctrl_three_pulses``,
       ``ctrl_scan_gate_open`` and ``ctrl_short_owner_sync`` must fail it.
   * - R7
     - A reset of one domain corrupts a crossing FIFO. The fill FIFO's
       write pointer resets from 6 to 0, two Gray bits at once, and the
       core half reads a word that was never written, or counts 13 words in
       an 8-word FIFO.
     - serious
     - Both halves of each crossing are reset together, each domain's
       reset synchronized into the other. A reset aborts the engine's work
       at a transaction boundary, and AXI transactions that have started
       complete.
     - testbench run ``+test=reset_spill_fill`` (each domain's reset as a
       page of a spill, and of a fill, is on the port, then a new miss and
       the refill of the connection), and the unit bench of the dma half
       (``tb/unit/rac_dma_tb.sv``) with 24 short core, dma and overlapping
       resets in mid-traffic and synchronizers that settle a cycle late at
       random
   * - R8
     - The logic budget of 850 ps is not there. An RVT scan flop at SS has
       125 ps clock-to-output and 33 ps setup, which with uncertainty,
       skew, clock OCV and the 5% data derate leaves about 765 ps.
     - serious
     - The budgets are about 765 ps between RVT flops and 830 ps between
       SLVT flops, and the merge stage is sized to the lower figure.
     - timing of the placed design at SS with scan flops, clock gates,
       OCV and uncertainty (``make place``, run record Placement timing),
       and after the clock tree with propagated clocks (not yet run)
   * - R9
     - The spill and fill FIFOs were single-port macros with register
       crossing FIFOs, although two-clock 128x64 register files exist in
       the kit. They cost about 2,000 flops and halved each FIFO's rate.
     - serious
     - Each FIFO is a pair of ``fakeregfile_128x64``, written on one clock
       and read on the other, with Gray pointers alone crossing.
     - the project's model of the macro
       (``tb/models/fakeregfile_128x64.sv``), whose pins follow the
       Liberty and LEF views, testbench run ``+test=spill``, and the unit
       bench of the dma half with each message kind at full rate
   * - R10
     - In shift, the insertion delay was short by the pulse gate's delay
       (about 35 ps at SS), which put sinks outside 420 +/- 40 ps.
     - serious
     - The PLL and ``scan_clk`` paths through each controller use matching
       cells.
     - ``make clock-report``: insertion delay and skew of every domain in
       each of the three modes at SS after the clock tree
   * - R11
     - The controllers' own flops cannot sit at 420 ps. Delayed that far,
       the glitch-free mux's enable changes after the next clock edge
       reaches the mux (1,112 ps against 1,050 ps at 1.0 GHz), which can
       give a short pulse.
     - serious
     - ``clk_core`` and ``clk_dma`` are generated clocks on the controller
       outputs in every mode. The controllers' flops stay on the raw PLL
       clocks, outside the insertion-delay and skew targets, with the
       reason written in the constraints.
     - timing of the controllers' own flops and gate enables on the raw
       clocks in every mode (not yet reported)
   * - R12
     - Only M6 crosses the macro row from west to east, and the delay line,
       two bank read streams and control need about 80% of its tracks.
     - minor
     - Stored beats are tapped from the delay line where it passes the
       banks. M6 straps are sparse over the row, and the crossing tracks
       are budgeted for each band.
     - global route after placement (``make place``), which reports the
       use of every layer and the fullest cells of the routing grid
   * - R13
     - The hold buffers on the SRAM inputs, about 2,000 cells at FF, were
       missing from the cell estimate.
     - minor
     - Included in the estimate.
     - cell count after the hold repair of ``make cts-repair`` at SS and
       FF

Second review
-------------

The plan as fixed above was reviewed again by working six more cases
through it. The status of each case is that of the RTL and testbench as
they stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Failing case
     - Fix
     - Status
   * - S1
     - Holding the arrival during every drain limits reordered traffic.
       With 46-beat segments in swapped pairs (2, 1, 4, 3), 92 beats arrive
       in 138 cycles, about 154 Gb/s, below the port's 200 Gb/s.
     - Storing during a drain, with one bank written while the other is
       read, and holding the arrival only for segments that need the busy
       output, would lift the limit.
     - Fixed in the RTL after the freeze, with this case as its reason. A
       beat that cannot go out now is stored in one bank while the drain
       reads the other, and the arrival is held only for want of a page or
       a drain command entry. ``+test=workload`` asserts at least 950
       arrival and delivery beats per kcycle over 100 pairs of 46-beat
       segments and measures 1000 and 1000, and at least 870 for bursts
       reordered over 64 connections, measured at 983 and 980. The third
       review below covers the change.
   * - S2
     - A connection that has just been filled can drain a range whose pages
       are not back yet, and so deliver bytes that another connection left
       in those pages.
     - The arrival stays stalled until each range of the filled descriptor
       has all its pages back, with head and tail updated, or has been
       removed.
     - Fixed in the RTL. ``+test=pages`` covers it, with a fill whose
       range cannot come back for want of pages, and ``+test=spill`` fills
       the holes of connections spilled with stored ranges. Both pass.
   * - S3
     - A dma reset during a spill loses the victim's only current
       descriptor, since the on-chip copy has been given up and the host
       write never completes.
     - The core half keeps the victim's descriptor until its write
       response. After a dma reset the write is repeated, with the ranges
       whose pages were lost taken out.
     - Fixed in the RTL. ``+test=reset_spill_fill`` resets the dma domain
       while the descriptor write of a victim far ahead of its host copy is
       held open, and checks that the connection goes on in order. It
       passes. The Murphi model of spill and fill repeats the write after
       its dma reset.
   * - S4
     - A dma reset abandons AXI bursts that the host fabric still has open,
       so the fabric waits for beats or responses that never come.
     - ``rst_dma_n`` is asserted only together with a reset of the
       fabric's side of this port, which drops its open transactions.
     - Fixed by an integration rule, stated in the Integration notes of the
       reassembly cache slice, section Resets. ``+test=reset_spill_fill``
       resets the dma domain with reads and writes open, with a host model
       that drops its open transactions with the reset, and passes.
   * - S5
     - The controller's handshake can block the functional clocks when
       ``scan_clk`` is idle at power-up, because its scan-side flops come up
       in an unknown state and need ``scan_clk`` edges to hand over.
     - The scan-side handshake flops are cleared asynchronously while
       ``test_mode`` is low.
     - Fixed in the controllers. ``make ctrl-sim`` powers up with
       ``scan_clk`` held low from all-ones, all-zeros, random and unknown
       start states and passes. The variants ``ctrl_no_async_clear`` and
       ``ctrl_cfg_no_async_clear``, without the asynchronous clear, fail it
       as they must.
   * - S6
     - After a core reset in mid-packet, the beats that remain of the packet
       would be taken as a new segment on the arrival stream, and the
       queue manager would see a packet without its first beats.
     - On ``rst_core_n`` both stream neighbours abandon their open packet
       and restart at a first beat.
     - Fixed by an integration rule, stated in the Integration notes of the
       reassembly cache slice, section Resets. ``+test=resets`` asserts the
       core reset while both streams are inside a packet. The loss of the
       first segment accepted after the release, which this run showed, is
       fixed in the RTL, where a miss now waits until the crossing FIFOs'
       flush has ended. The run passes.

Third review
------------

The storing of beats while a drain reads, and the changes made after the
first two reviews (the emptied descriptor written first, the spill bases
that keep their values through ``rst_dma_n``, ``cfg_ack`` without a reset
gate, the resets held released in shift), were reviewed against the
requirements, the Specification and the Interface alone. The review stopped
at five serious faults. Each case was then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A segment classified in the cycle in which a drain is queued is cut
       through. With ``E`` = 0 and a stored range [64, 128), segments
       [0, 64) and [128, 192) back to back: the first closes the gap and
       queues its drain at its merge, and the second, classified in that
       cycle from the forwarded descriptor, sees an empty queue and leaves
       before the drained bytes.
     - serious
     - The RTL already counts the command registered at the merge, which
       comes a cycle before the next header can be classified. The
       Specification now says that a segment is cut through only when no
       drain is owed, queued or running, and names what counts.
     - ``+test=limits`` runs segments 2, 1, 3 with 0 to 2 idle cycles and
       with another connection's 7 to 47-beat segment third, and passes.
       The broken variant ``bench_cut_past_registered_drain`` fails the
       bench.
   * - T2
     - The merge of a one-beat stored in-order segment adds its reached
       ranges to the newest queue entry, which is another connection's
       drain, because the segment's own command is pushed only as its beat
       is written.
     - serious
     - The RTL pushes the command as the first beat leaves stage 6 and
       writes the reached ranges one cycle after the merge, so the entry is
       the segment's own. The Specification's push timing was corrected.
     - ``+test=limits`` closes a one-page gap with a one-beat segment
       behind a six-page drain at 16 offsets and with a full queue, and
       passes.
   * - T3
     - Back-to-back two-beat in-order segments behind a drain run at 333
       segments per kcycle, because each command change costs the walk
       two cycles and the queue stays full.
     - serious
     - The walk takes the next queued command in the cycle it finishes one,
       and a hold for a full queue or a missing page lasts an even number
       of cycles, so the bank streams stay out of phase.
     - ``+test=workload`` asserts ``FIGURE drain_backlog_segments_per_kcycle``
       at 500 after one swapped pair and measures 500. The RTL before the
       fix gave 400.
   * - T4
     - ``cfg_ack`` can be high while the register logic is in reset: an
       access completed at the edge after ``rst_cfg_n`` falls, and at
       power-up before ``clk_cfg`` reaches the bridge.
     - serious
     - No gate. A gate by ``rst_cfg_n`` would put the reset port on a path
       to a port with a 4.0 ns output budget, which the 1.0 ns bound on
       every reset path cannot hold. An access that ``cfg_ack`` completes
       after the assertion was done in full, and the requester, which
       shares the reset, must ignore ``cfg_ack`` while ``rst_cfg_n`` is
       low. The Specification and the Interface say so.
     - ``make reset-xcheck`` samples ``cfg_ack`` at every falling edge of
       ``clk_cfg`` in a 200 ns reset from an unknown start, and from
       release 1.3 requires it low from the eighth cycle of the first reset
       and the second of a later one, as the Specification's section Resets
       gives, on the RTL and on the routed netlist. An access completed at
       the edge after the assertion is not simulated, and rests on the
       argument above. A gated variant passed a check that
       samples ``cfg_ack`` every 0.25 ns in reset, and was dropped for the
       budget above.
   * - T5
     - At a page reserve of 0 or 1 a freed page can be taken again by the
       segment whose drain freed it, so the page is linked to itself, and
       one reading of the text deadlocks.
     - serious
     - The RTL follows the store's next link write and plans the page only
       once it is full again. The Specification states this rule and the
       reserve of 0 acting as 1.
     - ``+test=limits`` stores 9 and 40-beat segments at reserves 1 and 0
       with the output stopped until the last free page is taken again,
       and passes.
   * - T6
     - The text gave two rules for a dma reset during the emptied
       descriptor write.
     - minor
     - One rule: the ranges are kept if the reset comes before that write's
       response, and taken out after it.
     - Murphi model of spill and fill, variant
       ``spill_fill_emptied_write_lost_in_dma_reset``
   * - T7
     - A dma reset part-way through a spill's page writes could leave the
       pages that were not yet pushed allocated.
     - minor
     - No leak in the RTL: those chains are freed while the crossing is
       held. The Specification says so.
     - ``+test=reset_spill_fill`` resets the dma domain after the first
       pages of a 13-page victim and then fills the pool to the reserve,
       which must drop exactly one segment. It passes.
   * - T8
     - The outcome of a register access right after a fast-domain reset is
       released was not defined.
     - minor
     - The Interface gives the window of about ``2 T_dst + 4 T_cfg`` (four
       ``clk_cfg`` cycles at the rated clocks) in which either outcome can
       happen.
     - ``make regs-unit`` sweeps reset pulses through accesses. It also
       found that a short reset could make a read return the previous
       access's data, which is fixed in the register bridge.
   * - T9
     - The reordering figure might include cold misses.
     - minor
     - The 64 connections are made resident before the measured window, and
       a fill inside it fails the run.
     - ``+test=workload``, reordering at 983 and 980 beats per kcycle

Fourth review
-------------

The clock gating of release 1.2 (the register groups, the clocks of the
register files and the descriptor macros, the gates' place in the tree, the
enable budgets and the hazards) was reviewed against the requirements, the
Specification and the Interface alone. The review found one serious and
four minor faults and did not reach five serious ones. The cases were
worked before the RTL of the gating was written, and the last column gives
the tests and runs on the RTL and layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A register gate adds a clock stage. Fed from the level above the
       leaves, with leaf buffers of its own behind it, a gate gives its
       flops a path of gate and leaf where an ungated flop has the leaf
       alone, about 60 ps more. With 68% of the core flops gated, either
       the mean rises to about 440 to 450 ps against 420, or a 60 ps split
       sits inside the 80 ps skew limit. A gate of more than 400 flops
       with one more buffer level (about 190 ps against 82 ps) puts its
       sinks near 490 ps, outside 420 +/- 40 ps and 108 ps from the
       ungated sinks.
     - serious
     - Every gate is a leaf. The layout copies each register gate into
       copies of 16 to 32 flops, each in the place of a leaf buffer, and
       each macro gate into one copy for each pin. Each copy drives its
       sinks directly and is sized so that they arrive within 5 ps of the
       leaves beside it. On run 15's figures (80 ps to the controller
       output, 357.0 ps before padding on ``clk_core``, leaves of 41 to
       49 ps) the sinks span under 40 ps and the latest is near 445 ps.
       The 420 ps budget has a gated-branch row, and the early clock is
       the gate's own delay, at most 60 ps.
     - ``make clock-targets`` in ``func``, ``shift`` and ``capture``, with
       the minimum, maximum and mean of each gate's sinks and the gate's
       delay beside the ungated sinks, failing a buffer behind a gate, and
       the clock tree stage's mean before padding. Run on the layout of
       release 1.2 (run 18), it passed 24 of 24 items: every sink, gated or
       not, lies between 408.3 and 455.7 ps in every mode, the skew is
       30.5, 18.6 and 4.6 ps, and no buffer stands behind a gate. The
       register copies drive 16 to 32 registers each (the Clocks run
       record, section Gated trees of release 1.2).
   * - G2
     - The ``delivery_tready`` row left out the sink spread. The port's
       budget counts from the mean clock arrival, the hold registers may
       arrive 40 ps before it, so the gate's clock could be about 180 ps
       early, and with about 14 ps of clock OCV the row was about
       (518 - 71 - 140 - 40 - 14) / 1.05 = 241 ps, not 292 ps.
     - minor
     - The row counts 40 ps of sink spread and 5% of the gate's clock path
       as clock OCV. With the gate in a leaf's place it is
       (518 - 71 - 60 - 40 - 16) / 1.05 = 315 ps.
     - Static timing of the path from ``delivery_tready`` to the hold
       gates' enable in ``func`` and ``capture`` at SS. On run 18, the
       layout of release 1.2, the flow's timing on extracted wires gives
       +119.1 ps on this path, the worst enable of the slice, and the whole sign-off run of release 1.2
       passed setup in every mode at both corners, every gate's enable
       included.
   * - G3
     - The macro gates' early clock was taken as 60 ps, but each new gate
       drove two macro clock pins of about 25 fF each and their wire,
       which by the Specification's own figure costs 50 to 65 ps more. At
       about 110 to 125 ps of early clock the rows become about 606 to
       620 ps on ``clk_core`` and 502 to 517 ps on ``clk_dma``. How the
       pins behind the gates, which replace the memory drivers, are
       balanced with the registers was not said.
     - minor
     - One gate for each macro clock pin, the tag and payload gates
       included. Each copy takes the place of its pin's memory driver, fed
       from the net above the nearest leaf and sized (``ICGx6p67DC`` or
       ``ICGx8DC``, 43 to 56 ps) so that the pin arrives within 5 ps of
       the leaves beside it, or 15 ps on ``clk_dma``. The early clock stays
       at 60 ps, and with the 120 ps setup of these cells the rows are
       625 ps on ``clk_core`` and 523 ps on ``clk_dma``. Clock gates now
       also gives the 78 to 106 ps that the tree builder's buffers put
       behind the tag and payload gates on run 15's layout.
     - ``make clock-targets`` as for G1, with every macro pin among the
       sinks of its domain, and static timing of the macro gates' enables
       in every mode. On run 18 the 18 macro copies (one for each macro
       clock pin) have 25 to 35 ps of delay, every macro pin lies inside
       its domain's range given for G1, and the whole sign-off run of
       release 1.2 passed setup and hold in every mode at both corners.
   * - G4
     - The register-gate table gave the reset term on 7 of its 27 rows,
       while the text required it on every register gate. The row of
       ``valid_q`` and ``lru_q`` named no term for the victim's valid bit,
       which Tag lookup said is cleared when the miss is registered.
     - minor
     - The table leaves the reset term out, and the text gives it for
       every register gate. In the RTL of release 1.1 the valid bits are
       set only by ``tag_write`` and cleared only by ``miss_abort`` and the
       reset, and the LRU bits change only on ``touch_q`` and
       ``tag_write``, so the row's enable covers every load. Tag lookup
       now says that the victim's valid bit stays set while the miss is
       served.
     - The gates' assertions in every testbench run, the bench patch
       without the reset term in the lookup gate (``make bench-bad``) and
       the four-state reset simulation of the gated registers. The
       assertions hold in every run of the testbench and the extra bench of
       release 1.2 (from release 1.3 the extra cases are runs of the
       testbench itself), ``make reset-xcheck`` passes with its gated-register
       check and fails on its bad case without the reset term, and ``make
       bench-bad`` rejects all nine bench patches, the lookup and dma
       register gates without their reset terms among them (commit
       f18ce14).
   * - G5
     - Text errors. The reset term was said to be the synchronized reset
       and never a port, but in test mode the synchronizers' bypass feeds
       the reset pins into every gate's enable. Control state was said to
       stay on the domain clock, although ``valid_q``, ``lru_q`` and
       ``queue_pending_q`` are gated. The saving was said to be positive
       from two flops, where one is enough. The floor excluded a group that
       does not fill a leaf of about 25 flops and was then set at 24. The
       FIFO entry row gave 0.83 mW where its formula gives 0.79 mW.
     - minor
     - The test-mode exception is stated in the enable rules and the
       hazards, and the gated control registers are named. Every saving
       is recomputed by one formula with the closed gate's own figure,
       positive from one flop on ``clk_core`` and three on ``clk_dma``. The
       floor is one average leaf, 24 flops. The register gates save about
       11.2 mW, and the estimate is 53.1 mW in all and 10.8 mW of standard
       cells.
     - The power check on a gated netlist, against the estimate. The whole
       sign-off run of release 1.2 (run 18) gives 56.46 mW and 13.91 mW of
       standard cells, over the whole workload run rather than the window
       that the estimate took, and ``make power-standard-cell`` passes.

The cases that held up were the resets in every mode with the gate's
latch, pulses at mode changes and at reset edges, the capture enables set
from the shifted-in state, the FIFO word ahead after idle stretches,
flushes and resets of either side, scan shift with ``scan_en`` on the test
pins, the budget arithmetic, the entry gates of ``record_q`` and the
read-ahead FIFO, the descriptor macros by access, and the power estimate on
its own figures.

Fifth review
------------

The counter clear of release 1.4 and the plan of its ECO on the routed
layout of release 1.3 were reviewed against the requirements, the
Specification and the Interface, with the planned cells of the ECO. The
review found one serious and three minor faults. The last column names the
test or check that covers each fix, and the run records keep their results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A clock-gate enable is fed from ``clk_cfg``. The plan put the
       decoded clear into each counter gate's enable. In capture a
       ``scan_clk`` pulse can change the held write flag or address just
       before the core's capture edge, inside the gate's enable setup, so
       the pulse to the 32 flops of ``SEG_IN`` (or to the 108 flops behind
       the dma error gate) may pass, be missing or be cut short. The 1.0 ns
       bound on crossings does not relate that path to the gate's clock.
     - serious
     - Each counter gate opens on its own domain's access term alone
       (``access`` in ``rac_core_regs``, ``reg_access`` in ``rac_dma``),
       and the dma error gate on every register access. The decode of the
       address and the write flag enters only the counters' data logic.
     - A timing report on the ECO layout that finds no path from a
       ``clk_cfg`` register or port to the enable pin of any clock gate
       outside the controllers (``make eco-gate-enable-paths``), and its
       bad cases with such paths, which must fail (``make
       eco-gate-enable-paths-bad``).
   * - E2
     - ``AXI_ERRORS`` and ``LAST_ERROR`` cannot be zeroed together.
       Software clears ``AXI_ERRORS``, a ``SLVERR`` arrives, and software
       then clears ``LAST_ERROR``. The count reads 1 while ``LAST_ERROR``
       names no error.
     - minor
     - A write to ``AXI_ERRORS`` clears both in the same cycle, and
       ``LAST_ERROR`` stays read-only. An error recorded in that cycle is
       kept in both.
     - testbench case ``clear_error``
   * - E3
     - A clear answered during a reset can still remove later counts.
       ``rst_core_n`` is asserted while a clear crosses, the bridge answers
       the access as in reset, and the slave makes the clear after the
       release, removing the segments accepted since. Reading back cannot
       tell.
     - minor
     - The Interface states it, and software repeats the clear once the
       in-reset window of about ``2 T_dst + 4 T_cfg`` has passed.
     - testbench case ``clear_reset``
   * - E4
     - The ``ID`` change is missing from the ECO's cells. The ECO netlist
       then differs from the patched RTL at ``cfg_rdata[1:0]``, so
       equivalence fails there, and an ``ID`` term that ignores ``rst_n``
       would load ``cfg_rdata`` during a cfg reset.
     - minor
     - The two ``ID`` bits in the read mux of the cfg register port are
       part of the ECO, qualified by the reset as the present local answer
       is.
     - Sign-off's equivalence of the ECO netlist with the resynthesized
       patched RTL, and testbench case ``id_reset``

The cases that held up were a clear that meets an increment or an error in
its access cycle, a clear to a domain in reset, back-to-back accesses, and
the rule that a counter reads as one value of its own domain.
