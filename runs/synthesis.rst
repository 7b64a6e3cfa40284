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
