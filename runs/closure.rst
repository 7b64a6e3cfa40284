Closure of the slice that stores during drains
==============================================

The RTL was changed after the freeze so that the arrival keeps taking beats
while a drain reads the payload banks, and then changed again for the
faults of the third design review. Runs 7 to 12 took that RTL, and the
flow, from the frozen layout to the closing one. Runs 7 to 10 are in
``build/pnr/runN`` of the project, run 12 in a clean checkout of commit
fed4ea5.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - What it decided
   * - 7
     - frozen RTL a23c562, committed flow (45045f2)
     - The baseline of the committed flow: sign-off ir at 18.44% and
       17.97% with the old feed points (see Static IR drop and the
       supply grid), and the clock-target script's first figures on a
       routed layout, which showed the trees 57 to 203 ps above the
       target (see the clock records).
   * - 8
     - 98a58ed, storing during drains
     - The new delivery unit places at +100.3 and +193.9 ps and routes
       clean.
   * - 9
     - the third review's fixes before the retry count fix
     - Placed at +148.5 and +154.1 ps, routed clean.
   * - 10
     - 965a2ce (RTL of 23a8a96), committed flow
     - The whole sign-off run on the new RTL (see Sign-off runs). It
       passed every timing, function and layout check but ir, and
       electrical only on its stale pending row.
   * - 12
     - fed4ea5: the new grid, the test-control trees, wire-aware clock
       trim, the 14_eco stage
     - The closing layout.

Placed slack
------------

Runs 10 and 12 placed with negative slack on ``clk_core``, worse than the 5%
of the period that placement should reach:

.. code-block:: text

   run 10  6_place  clk_core  -132.8 ps  u_core/u_delivery/cur_range_q[0] -> u_core/u_delivery/tail_q[16]
   run 12  6_place  clk_core   -84.3 ps  u_core/u_delivery/cur_range_q[1] -> u_core/u_delivery/cur_page_q[5]

Both paths belong to the drain's page walk, which since the third review's
fault T3 takes the next queued command in the cycle in which it finishes
one: the command select, the range head and tail mux and the next page
make about twenty cell levels. Run 9, without that change, placed at
+148.5 ps. The repair after the clock tree closes the paths (run 12:
+38.7 ps after the clock tree repair, +80.2 ps at the end of the flow),
and sign-off slack passes, so the walk was left as it is. Placement within
5% of the period is missed on the new RTL, and the walk is the first
candidate for a pipeline stage if timing gets tighter.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - After (run 12)
   * - static IR drop
     - feed points on every fourth M7 strap, current crossing sideways on
       the sparse M6 over the macro row
     - feed points where the NIC's M8 straps land, M7 at 5.4 um, half-pitch
       M5 over the tags (Static IR drop and the supply grid)
     - 18.44% / 17.97% (run 7)
     - see Sign-off runs
   * - slew
     - one merged test-mode inverter driving the three reset bypass
       selects over 160 um, and a ``scan_en`` tree that repair could not
       see under case analysis
     - buffer trees for ``scan_en`` and ``test_mode`` built by location at
       placement and kept through repair (Slew, load and fanout of the
       test controls)
     - 5 pins, 745 ps (run 6)
     - 0 pins in the flow with the test controls free
   * - insertion delay
     - the clock trim timed routed trees without their wires and padded
       them to 607 / 558 / 478 ps (run 7)
     - extraction that reaches the timer, the clock tree stage padding to
       25 ps under the target, the trim adding the rest
     - every sink outside 420 +/- 40 ps (run 7)
     - 427.7 / 416.7 / 435.5 ps mean, no sink outside, skew 32.6 / 15.1 /
       2.0 ps, in all three modes
   * - hold at FF
     - none left by routing
     - the 14_eco stage repairs and pads what the routed repair leaves
     - +10.0 ps in the flow (run 10)
     - +11.2 ps in the flow, nothing for the ECO stage to do

The clock-target figures are from ``make clock-targets`` on run 12
(``build/checks/clock``), with the routed wires extracted by the script.
The closing layout's picture is ``closing/14_eco.png`` and its congestion
at global routing ``closing/9_global_route_congestion.png``: no overflow
after the last round, 4.9% of the die above what detailed routing can
fill in one gcell, and zero router markers after every stage.
