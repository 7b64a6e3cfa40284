Whole sign-off on the routed layout
===================================

``signoff run signoff/rac_slice.toml`` ran on the fourth routed layout (RTL
of commit a23c562, the routed GDS with no router marker) in about 65 minutes
on four threads. Lines of its report, in the order it printed them:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 163 pins over; worst rebuffer1075/A 0.6049 ns (at most 0.32)
           fail slew/func/TT: 15 pins over; worst rebuffer1075/A 0.3829 ns (at most 0.32)
           (the same in shift and capture)
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 28.284 % (at most 3), 178 mV at u_core/u_desc/u_desc_hi/u_macro
           fail drop/VSS: 29.73 % (at most 3), 187 mV at u_core/u_desc/u_desc_hi/u_macro
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The notes of the run say what it left out: the SRAMs have only typical
timing and power views, so slack, power and IR drop that involve them are
estimates; DRC judged 69 of 345 windows and does not count the markers of
classes that stock blocks also show; LVS traces metal and vias to the cell
pins and extracts no device; equivalence holds ``scan_en`` at 0 and leaves
the scan outputs out.

An earlier whole run, on the first routed layout, also failed structure
(constant AXI fields and the unread response IDs, now listed with their
reasons), crossings (the reset synchronizers' test-mode select, now built
from kit cells), electrical (31 input ports without a buffer, now buffered
at placement), and routing and LVS (four shorts at the register files' pin
edges, now clear).

Causes and next steps
---------------------

IR drop
   The worst drop sits on the descriptor macro ``u_desc_hi``. Its supply
   pins join the grid through M5 and M6 straps that are sparse over the
   macro row, and the sign-off feed points are 43.2 um apart on M7 straps at
   a 21.6 um pitch, so the tall macros had no M7 strap of their own. A later
   run halves the M7 pitch, so that every tall macro has a VDD and a VSS M7
   strap across it; it has not been through the drop analysis yet.

Slew
   The worst pins are inputs of ``rebuffer`` cells that repair inserted.
   The routed repair did not see the ``scan_en`` tree in functional mode,
   because of the case analysis on ``scan_en``; the next run moves that case
   analysis to the four controller inputs that ``scan_en`` drives, and its
   repair then mended 20 slew and one capacitance violation. Whether that
   covers all 163 pins was not checked, and that run has not been through
   sign-off yet.

Partial run on the sixth layout
-------------------------------

``signoff run ... --only clocks,sdc,constrained,exceptions,slack,electrical``
on the sixth routed layout, the one the committed flow builds, read with the
committed constraints:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 5 pins over; worst rebuffer11619/A 0.7453 ns (at most 0.32),
                u_rst_core/u_bypass/B1 0.7453 ns (at most 0.32)
           (the same in shift and capture, and at TT and FF)
   FAIL  slack        54 of 60 items passed
           fail setup/shift/SS: -3.9832 ns, scan_in[12] to u_core/u_engine/rx_word_q[127]$_DFFE_PP_/SI
           fail output_setup/shift/SS: -3.5426 ns, u_core/u_pages/free_map_q[50]$_SDFF_PP1_/QN to scan_out[12]

The scan-enable fix leaves 5 slew violations instead of 163. The two shift
misses are an artefact of this run: the layout was stitched with the earlier
split of 13, 2 and 1 chains, where chain 12 belongs to ``clk_core``, while
the committed constraints already put chain 12 on ``clk_dma``. A build from
the committed files stitches chain 12 in the dma domain; that build has
been placed and checked (floorplan and chain checks pass, placement slack
+71 ps) but not routed or signed off.
