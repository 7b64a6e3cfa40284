Clock trees on extracted wires
==============================

Each domain's tree starts at its controller output, where a chain of
``BUFx4`` buffers pads the mean insertion delay to the 420 ps target. The
clock tree stage builds the chain on estimates that follow the kit's
extraction rules. After detailed routing a trim stage measures the routed
trees and lengthens each chain while the mean lies more than half a stage
below the target.

Trim on timing without wires
----------------------------

The routed database is timed on extracted parasitics only when
``extract_parasitics`` is given ``-for_timing``. Without it the timer
reports no parasitics on the routed nets, and the trim stage measured
trees with no wire delay at all. It then padded every domain far past the
target. The same databases, read both ways at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock
     - Mean without wires (ps)
     - Mean with extracted wires (ps)
   * - sixth run, ``13_fill``
     - ``clk_core``
     - 416.8
     - 562.6
   * - sixth run, ``13_fill``
     - ``clk_dma``
     - 406.1
     - 516.4
   * - sixth run, ``13_fill``
     - ``clk_cfg``
     - 410.0
     - 466.4
   * - seventh run, ``10_route`` (before the trim)
     - ``clk_core``
     - 234.2
     - 409.8
   * - seventh run, ``10_route`` (before the trim)
     - ``clk_dma``
     - 306.8
     - 420.4
   * - seventh run, ``10_route`` (before the trim)
     - ``clk_cfg``
     - 373.6
     - 440.1

On the seventh run the trim added six, four and one buffers, about 31 ps
each, to trees that already met the target, so the routed ``clk_core``
arrived near 600 ps. The estimates of the clock tree stage were right all
along. The fifth and sixth runs had the same fault, and the sign-off of the
sixth layout did not judge the insertion delay.

Every extraction in the trim and route repair stages now passes
``-for_timing``. The routed trees then read as follows, at SS in
``func``, and the trim added no buffer on any of these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` mean / skew (ps)
     - ``clk_dma`` mean / skew (ps)
     - ``clk_cfg`` mean / skew (ps)
     - Sinks outside 420 +/- 40 ps
   * - eighth
     - 437.6 / 33.0
     - 421.3 / 10.9
     - 430.6 / 5.8
     - 0
   * - ninth
     - 433.3 / 28.7
     - 414.1 / 13.6
     - 419.4 / 6.9
     - 0
   * - tenth
     - 419.6 / 34.8
     - 414.0 / 11.8
     - 430.9 / 5.4
     - 0
   * - eleventh
     - 451.3 / 32.4
     - 439.0 / 10.2
     - 435.1 / 3.2
     - 198 (``clk_core``, up to 476.6 ps)

The trim can only lengthen a chain. The clock tree stage pads in steps of
about 31 ps until the estimate is within half a step of the target, so it
can end up to 16 ps over it, and routing added 2 to 23 ps on these runs.
On trial layout E11 the estimate stopped at 427.5 ps and the routed tree
at 451.3 ps. Padding to one step below the target and leaving the last
step to the trim would keep the routed mean inside the window. That change
has not been made or run.

Sign-off clocks group
---------------------

``signoff run ... --only clocks`` on the seventh run's layout (the
committed flow, trees padded without wires) had not ended after two hours
on a loaded machine; its timing sessions finished and it was still in the
capture mode's audit (``build/clocks7``). Trial layout E9's sign-off with
the clocks group was stopped before that group ended. The clocks group has
therefore still not been reported by any run.

Not checked
-----------

The insertion delay of the later runs was measured by the flow's own
report in ``func`` at SS. The shift and capture modes differ from ``func``
only at the controller's OR cell, which was not measured separately on
these runs.
