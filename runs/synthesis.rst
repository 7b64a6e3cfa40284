Synthesis and the range count
=============================

The specification plans about 48,000 cells and lets ``NUM_RANGES`` (ranges
per connection) lie between 2 and 4, set at the first synthesis to come
nearest that figure. Synthesis ran on the whole slice at the SS corner with
RVT, LVT and SLVT cells, registers kept as written, and the functional
constraints, once for each value (``make synth`` at commit d86c830, with
``rac_pkg::NUM_RANGES`` changed in a copy of the sources for 2 and 3).

.. list-table::
   :header-rows: 1

   * - NUM_RANGES
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 2
     - 43,209
     - 12,620
     - 15,766
   * - 3
     - 45,106
     - 12,966
     - 16,007
   * - 4
     - 46,578
     - 13,316
     - 16,229

``NUM_RANGES`` stays at 4, which comes nearest 48,000 cells. Each range adds
about 1,700 cells, most of them in the descriptor merge and the spill
engine's descriptor conversion. Placement adds about 7,300 cells (scan is a
swap, so the growth is buffers from repair), which gives 53,923 placed cells.

Count after the change to storing during drains
-----------------------------------------------

The RTL was frozen at a23c562 with 49,355 cells, above the first count
because of later fixes and the registers that synthesis keeps as written.
Storing beats while a drain reads added the two-entry read-ahead FIFO of
256-bit beats, a bank address select for stores and drain reads, page frees
in the same cycle as allocations, and drain commands for stored in-order
segments. The fixes of the third design review took some of that back.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Cells
     - Registers
     - Area (um2, macros included)
   * - a23c562, frozen
     - synthesis of the sixth layout
     - 49,355
     - 13,573
     - not recorded
   * - 98a58ed, store while a drain reads
     - synthesis of the eighth layout
     - 51,454
     - 14,046
     - 16,747
   * - 23a8a96, after the third review
     - synthesis of the tenth layout (``build/pnr/run10``)
     - 51,313
     - 14,047
     - 16,741
   * - a37da28, clock gating of release 1.2 (frozen)
     - ``make synth`` of the gated RTL, again in the clean checkout of 0d56da1 that built run 17
     - 51,061
     - 14,047
     - 16,741
   * - 36f56ab, release 1.3 (frozen)
     - ``make synth`` in the clean checkout of 975f659 that built the closing layout of release 1.3
     - 51,531
     - 14,082
     - 16,788

With ``NUM_RANGES`` at 4 the slice now synthesizes to 51,313 cells, 6.9%
above the estimate of about 48,000. A range costs about 1,700 cells, so 3
ranges would come to about 49,600, still above the estimate, and would cut
the ranges a connection can hold for no gain in throughput. ``NUM_RANGES``
stays at 4. The count lies well within the 1.5 times the planned cells that
sign-off's size check allows.

The clock gating of release 1.2 adds 102 clock gates to the 12 of release
1.1 (114 ``ICGx1`` in the netlist) and splits no register, so the register
count is unchanged. Synthesis then gives 252 cells fewer, and its worst
slack, before placement and repair, moves from -356.9 to -453.9 ps, now on
the paths from the core reset synchronizer through the reset term of the
gate enables. The RTL of release 1.2 is frozen at a37da28, and the
synthesis in the clean checkout of 0d56da1, which built run 17, gave the
same 51,061 cells, as did the clean checkout of bf4ea50 that built run 18,
the layout of release 1.2 (51,047 by sign-off's size check). Placement and
repair closed those paths (+149.4 ps on ``clk_core`` at placement), and run
18 has 63,066 logic cells after routing.

Release 1.3 changes the RTL twice. The tag macros' gates open on each
macro's ``ce`` (4ffdb62), which takes out one register of enables and the
engine's tag-prepare state. The fill checks each range of a returned
descriptor (36f56ab), which adds the bounds of the last kept range
(``fill_stop_q``, ``fill_slot_q``), the registered connection compare and
the record byte-count check. Synthesis gives 470 cells and 35 registers
more than release 1.2, still 114 clock gates, and a worst slack before
placement of -314.0 ps (total -154.0 ns), against -453.9 ps (-104.6 ns).
The RTL of release 1.3 is frozen at 36f56ab.
