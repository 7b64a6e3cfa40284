Placement timing
================

The target for the placed design is setup slack no worse than about 5% of
each period at SS with scan flops, clock gates, 5% OCV and uncertainty:
-56 ps on ``clk_core`` and -50 ps on ``clk_dma``.

First run
---------

The first placement ran timing-driven global placement, ``repair_design`` and
detailed placement, without setup repair. ``clk_core`` missed by 101.6 ps
(TNS -357 ps), outside the target. The worst paths were the descriptor
pipeline's end, window and duplicate compare (``length_rd_q`` to
``end_dup_q``, about 28 logic levels) and the delivery page select
(``cur_range_q`` to ``cur_page_q``).

Fix
---

Placement now runs ``repair_timing -setup`` after ``repair_design``, before
detailed placement. It rebuilds about 800 logic cones, takes 10 to 20 s, and
the placed netlist is still proved equal to the RTL (``make equiv``, about a
minute).

Result
------

``make place`` at commit d86c830:

.. list-table::
   :header-rows: 1

   * - Clock
     - Global placement WNS (ps)
     - Placement WNS (ps)
     - TNS (ps)
   * - clk_core
     - -46.5
     - +92.1
     - 0
   * - clk_dma
     - +159.4
     - +160.1
     - 0
   * - clk_cfg
     - +4,759
     - +4,751
     - 0

The worst ``clk_core`` path now runs from ``delivery_tready`` (560 ps input
budget) through the advance enables into the arrival pipeline's enable
copies. The worst ``clk_dma`` path is an output to ``host_awlen`` against its
500 ps budget. Both are in `worst_paths.txt <placement/worst_paths.txt>`_.
Global routing at placement leaves no overflow, with 19.5% of the tracks in
use (M6 29.4%). The tightest spot is in the north band beside the FIFO
macros, at 120% of what detailed routing can fill.

What is not checked here: hold (no clock tree yet), the shift and capture
modes, slew (six pins over the 320 ps limit after placement, left to the
repair after the clock tree), and routing.

.. image:: placement/6_place.png
   :width: 600

.. image:: placement/6_place_congestion.png
   :width: 600
