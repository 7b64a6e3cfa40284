Clock trees on extracted wires
==============================

Each domain's tree starts at its controller output, where a chain of
``BUFx4`` buffers pads the mean insertion delay to the 420 ps target. Since
release 1.1 the target counts from the clock pin (see Insertion delay from
the clock pins below). The clock tree stage builds the chain on estimates
that follow the kit's extraction rules. After detailed routing a trim stage
measures the routed trees and lengthens each chain while a stage brings the
mean nearer the target.

Insertion delay from the clock pins
-----------------------------------

Release 1.0 met 420 ps from the controller outputs. The protocol engine's
registers see the PLL clock 420 ps after it reaches them, so the slice's
registers must see it 420 ps after the slice's clock pin, with the wire to
the controller and the controller itself inside the 420 ps. Measured from
the pins, release 1.0 missed in every domain and mode, and in ``shift`` the
controller outputs were reached far later than in ``func``:

.. list-table:: Release 1.0 (run 12), SS, ps
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_dma``
     - ``clk_cfg``
     - Source
   * - ``func``
     - 512.6
     - 496.4
     - 507.9
     - sign-off's mean clock arrival at the registers
   * - ``shift``
     - 501.9
     - 566.4
     - 695.2
     - same
   * - ``capture``
     - 512.6
     - 496.4
     - 695.2
     - same
   * - controller output, ``func`` / ``shift``
     - 87.8 / 76.4
     - 84.3 / 155.4
     - 78.3 / 267.4
     - clock-target script

Two faults lay behind it. The specification counted from the controller
outputs, so the clock trim padded each tree to 420 ps from there. And the
clock pins, the controllers and the cfg mux were placed wherever the
placer and the pin placer put them (controller B 28 um from its pin), and
the tree builder treated the controllers' gates and flops as sinks of the
port clocks. On the routed layout of release 1.0 the scan gate of
controller A sat behind one buffer of the ``scan_clk`` tree, that of
controller B behind three and that of the cfg mux behind six, and up to
nine buffers stood in front of each controller's own flops. No trim that
serves ``func`` could then serve ``shift``.

The fix builds the clock entry by rule (the specification's section Clock
entry). The four clock pins sit in the middle of the south edge, two
pitches of 4.32 um apart, each driving one ``BUFx12f`` at the core's edge.
Each controller's two gates stand side by side midway between its own pin
and ``scan_clk``, so that both are the same distance from their entry
buffers, with its OR cell above them. The nine cells are fixed and sized
alike (``ICGx2``, ``OR2x6``). After the tree is built, the clock tree stage
takes the builder's buffers off the entry nets again: one root buffer
between each pin and its entry buffer, and 57 buffers below the entry
buffers on run 15. It then hangs the gates straight on the entry nets and
each entry net's controller flops behind one ``BUFx4``. The pad chain and
the trim now count from the pin, and so does the clock-target script, which
gives the controller output's arrival beside each figure. The floorplan
check holds the entry rule, and fails on a scan gate moved 6 um away.

Run 14 still had the builder's root buffer in front of each entry buffer,
the same on all four pins, which put the controller outputs at 100 to
102 ps in ``func`` and 106 to 107 ps in ``shift``. Run 15 took it off and
is otherwise the same placement.

.. list-table:: Run 15 (the layout of release 1.1), clock-target script, SS, mean from the pin / controller output, ps
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_dma``
     - ``clk_cfg``
   * - ``func``
     - 422.2 / 78.7
     - 411.9 / 80.2
     - 409.0 / 79.4
   * - ``shift``
     - 429.7 / 86.3
     - 416.7 / 85.0
     - 415.8 / 86.1
   * - ``capture``
     - 422.2 / 78.7
     - 411.9 / 80.2
     - 415.8 / 86.1

Every sink is within 420 +/- 40 ps in every mode (406.9 to 439.3 ps), and
the skew is 18.8, 15.8 and 3.4 ps. The controller outputs are reached 5 to
8 ps later in ``shift`` than in ``func``, because the ``scan_clk`` entry
buffer drives three gates and one flop buffer over about 20 um of wire,
where a functional entry buffer drives one gate and one flop buffer over
about 5 um. The wire from each entry buffer to its own gate is equal, so
the difference is the load, not the path. On run 15 the trim added one pad
stage to ``clk_core`` and ``clk_dma`` (397.1 and 382.7 ps routed in the
flow's own measure, to 428.0 and 413.7 ps).

Agreement with sign-off
-----------------------

Sign-off's timing figures give each domain's mean clock arrival at its
registers, midway between early and late with the 5% derates. On layout
run 13 the clock-target script read every domain 4 to 8 ps earlier than
sign-off. Timed on sign-off's own parasitics it agreed within 0.7 ps in
``func`` and ``shift``, so the whole difference lay in the extraction.
Sign-off puts the platform's via resistances on the cut layers before it
extracts, and the extraction rules hold none, so the script's wires had
no via resistance. The script now sets them as sign-off and the hand-off
views do (commit 938fb3d). The flow's own stages had them all along,
because each one sources the platform's ``setRC.tcl``, which puts the same
figures on the cut layers (see Gated trees of release 1.2).

On the layout of release 1.1 (run 15), after that change, the script and
the whole sign-off run (``make signoff`` in a clean checkout of 3fcc3c1)
read the registers' mean arrivals at SS as follows. The two agree within
0.6 ps in every mode and domain.

.. list-table:: Run 15, mean clock arrival at the registers from the clock pin, SS, ps (clock-target script with via resistance / sign-off)
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_dma``
     - ``clk_cfg``
   * - ``func``
     - 429.1 / 429.7
     - 417.8 / 418.4
     - 413.2 / 413.6
   * - ``shift``
     - 436.8 / 437.4
     - 422.5 / 423.1
     - 420.1 / 420.5
   * - ``capture``
     - 429.1 / 429.7
     - 417.8 / 418.4
     - 420.1 / 420.5

With the via resistance every sink lies between 411.9 and 448.3 ps, and
the skew is 21.1, 17.0 and 3.9 ps. At FF sign-off reads 218.3 to 231.9 ps.
The figures of the table further up, without via resistance, are 5 to 7 ps
lower.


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

Gated trees of release 1.2
--------------------------

From release 1.2 each clock gate of the RTL is copied by the clock tree
stage into copies of 16 to 32 registers, or one for each macro clock pin,
and each copy stands in the place of a leaf (see the Specification, section
Clock gating of registers and memories). Run 16 was the first layout of the
gated RTL. It routed cleanly and met timing, and the clock-target script
passed 24 of 24, but the trim could add only whole ``BUFx4`` stages of
about 31 ps. ``clk_dma`` was 373.2 ps routed, one stage took it to 404.1 ps
and a second to 435.4 ps, and its latest sink in ``shift`` came out at
458.8 ps by the script, 1.2 ps inside the window.

Run 17 adds one step to the trim: after the whole stages it sizes the last
pad of each chain, the one that drives the tree's root net, among
``BUFx2``, ``BUFx3``, ``BUFx4``, ``BUFx6f`` and ``BUFx12f``, on the routed
wires, and keeps the size that brings the mean nearest 420 ps. The pad's two
nets are routed again if its cell changes. Everything before the trim is as
in run 16.

::

    clk_dma: pad buffer added, mean insertion 435.4 ps
    clk_dma: clock_pad_115498 as BUFx2_ASAP7_75t_R, mean insertion 457.1 ps
    clk_dma: clock_pad_115498 as BUFx6f_ASAP7_75t_R, mean insertion 411.5 ps
    clk_dma: clock_pad_115498 as BUFx12f_ASAP7_75t_R, mean insertion 403.9 ps
    clk_dma: clock_pad_115498 sized from BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, mean insertion 411.5 ps
    clk_cfg: clock_pad_215499 sized from BUFx4_ASAP7_75t_R to BUFx3_ASAP7_75t_R, mean insertion 424.8 ps

.. list-table:: Run 17, clock-target script at SS (``make clock-targets``), ps from the clock pin
   :header-rows: 1

   * - Mode
     - ``clk_core`` mean, range, skew
     - ``clk_dma`` mean, range, skew
     - ``clk_cfg`` mean, range, skew
   * - func
     - 421.9, 410.9 to 441.7, 30.8
     - 416.8, 411.3 to 431.5, 20.2
     - 427.4, 426.4 to 431.8, 5.4
   * - shift
     - 429.6, 418.6 to 449.4, 30.8
     - 421.6, 416.1 to 436.3, 20.2
     - 434.8, 433.8 to 439.2, 5.4
   * - capture
     - 421.9, 410.9 to 441.7, 30.8
     - 416.8, 411.3 to 431.5, 20.2
     - 434.8, 433.8 to 439.2, 5.4

The latest sink is now 10.6 ps inside the window, and the ``clk_dma``
latest 23.7 ps. The ``clk_core`` skew grew from 18.8 ps (run 15) to
30.8 ps, because 69 of the 346 copies could not bring their sinks within
5 ps of the leaves beside them (52 early by up to 21.4 ps, 14 late by up to
7.8 ps, in the flow's clock report). Gated and ungated sinks arrive alike
on the whole (``clk_core`` means 423.2 and 423.8 ps, ``clk_dma`` 414.0 and
413.3 ps, in the flow's report for ``func``).

The flow's own figures for run 17 are within 3 ps of the script's (423.4,
413.9 and 425.8 ps means in ``func``). The flow's extraction was once taken
to lack the platform's via resistance, but every stage sources the
platform's ``setRC.tcl``, which sets it. Run 17's database after detailed
routing (stage ``10_route``) reads 17.2 ohm on V1 to V3 and 11.8 ohm on V4,
and its ``clk_core`` mean stays at 391.38 ps when the via table is sourced
again.
The gap of 4 to 8 ps was the clock-target script's alone, before 938fb3d.

Run 18 splits every copy of 32 registers that spread over more than 60 um
into two of 16 (the run record Sign-off runs gives the clock slew at TT that
called for it). The clock tree stage then made 353 register copies in place
of 328, and every copy came within 5 ps of the leaves beside it as it was
sized. After routing and the trim, 316 of the 371 copies are within the aim
(50 up to 11.7 ps early, 5 up to 7.8 ps late, in the flow's report for
``func``). The trim could bring ``clk_dma`` only to 430.0 ps by the flow's
extraction (``BUFx3``) or 406.0 ps (``BUFx6f``), so that tree stays late:

.. list-table:: Run 18, clock-target script at SS (``make clock-targets`` in the ``make signoff`` run of bf4ea50), ps from the clock pin
   :header-rows: 1

   * - Mode
     - ``clk_core`` mean, range, skew
     - ``clk_dma`` mean, range, skew
     - ``clk_cfg`` mean, range, skew
   * - func
     - 419.0, 408.3 to 438.8, 30.5
     - 436.3, 432.2 to 450.8, 18.6
     - 435.4, 434.5 to 439.1, 4.6
   * - shift
     - 426.8, 416.0 to 446.6, 30.6
     - 441.2, 437.1 to 455.7, 18.6
     - 442.9, 442.1 to 446.6, 4.5
   * - capture
     - 419.0, 408.3 to 438.8, 30.5
     - 436.3, 432.2 to 450.8, 18.6
     - 442.9, 442.1 to 446.6, 4.5

All 24 items pass, but the latest ``clk_dma`` sink in ``shift`` is 4.3 ps
inside the window, and the script reads ``clk_dma`` 6 ps later than the
flow's extraction did (430.3 ps mean in ``func``), where run 17 showed a gap
of under 3 ps. Sign-off's clocks check passed all 33 items, the clock slew
at TT and the port skew included.

The mean insertion delay of release 1.3
---------------------------------------

Release 1.3 holds each domain's mean at SS within 420 +/- 10 ps in every
mode, and the clock-target script now judges it (nine more items). Run 18,
the layout of release 1.2, had every sink within the window but means up
to 23 ps over 420 ps. Three causes were found.

The flow's extraction. The trim measured ``clk_dma`` at 430.3 ps in
``func`` where the script and sign-off read 436.3 and 436.9 ps. The via
resistance was not the cause: each stage's database carries the platform's
17.2, 11.8 and 8.2 ohm cuts, and sourcing them again left 430.26 ps. The
two extractions differ on the same wires (run 18, ``clk_dma`` mean in
``func`` at SS, timed in the place-and-route tool):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``clk_core`` (ps)
     - ``clk_dma`` (ps)
     - ``clk_cfg`` (ps)
   * - the flow's own extraction
     - 419.56
     - 430.26
     - 433.89
   * - the same, via resistance sourced again
     - 419.56
     - 430.26
     - 433.89
   * - the clock-target script's SPEF (open tools)
     - 419.55
     - 436.83
     - 435.88
   * - sign-off's mean clock arrival
     - 419.64
     - 436.92
     - 435.91

The root-level ``clk_dma`` net reads 9.89 fF against 10.53 fF, and that of
``clk_cfg`` 12.63 against 14.12 fF (Tools, section Extraction). The trim
and the flow's clock report now time the trees on the open tools' SPEF, and
the trim aims the flow's own extractions at 420 ps less the gap it measures.

The trim's steps. The last pad could only be resized, and on run 18 its
nearest sizes gave 430.0 and 406.0 ps. The trim now pads each chain up to
its aim, sizes the pad on the root net (``BUFx4`` to ``BUFx12f``, RVT or
LVT) and the one before it (``BUFx2`` to ``BUFx12f``), and after routing
swaps both pads' threshold voltage on the open tools' SPEF, which needs no
new routing.

The ``scan_clk`` entry. One RVT ``BUFx12f`` drove all three scan gates
and their flop buffers, and ``shift`` reached the controller outputs 4.9 to
7.8 ps after ``func``. Three entry buffers on the pin (run 19) loaded its
driving cell with three inputs and came 24 ps late. One LVT ``BUFx12f``
does it (controller outputs at SS, ps):

.. list-table::
   :header-rows: 1

   * - Layout and entry
     - ``clk_core`` func / shift
     - ``clk_dma`` func / shift
     - ``clk_cfg`` func / shift
   * - run 18, RVT ``BUFx12f``
     - 78.9 / 86.7
     - 80.1 / 85.0
     - 79.5 / 87.0
   * - run 19, three RVT ``BUFx12f``
     - 79.2 / 103.5
     - 80.7 / 102.4
     - 79.8 / 104.9
   * - run 18 timed with an LVT ``BUFx12f``
     - 78.9 / 80.5
     - 80.1 / 78.8
     - 79.5 / 80.8

Trial layouts on the way:

- Run 19 (RTL with the tag gate, before the descriptor checks; three scan
  entry buffers): ``func`` means 420.1, 418.5 and 419.3 ps, but ``shift``
  24 ps late, 85 sinks outside the window.
- Run 20 (clean checkout of 982f196): the trim sized ``clk_core``'s only pad
  to a ``BUFx2`` on the root net, the sinks spread to 462.8 ps and the
  flow's clock report stopped the run.
- Run 21: LVT scan entry, chains padded to their aim. All 33 items pass,
  ``clk_cfg`` 5.4 ps low.
- Run 22: the trim prefers a mean at or above its aim and swaps flavors
  after routing. Means 420.7, 419.5 and 419.5 ps in ``func`` and 422.0,
  418.1 and 420.3 ps in ``shift``. The flow's new TT slew judgement then
  failed it: one copy of 26 registers spread over 163 um gave 71.2 ps.
- Runs 23 and 24 split copies over 60 um down to 8 registers before the
  tree was built (at 60 um in run 23, at 120 um in run 24). The builder
  left branches up to 50 ps late: run 23 routed with a ``clk_core`` skew of
  71.5 ps and 318 sinks outside the window, and run 24 was stopped after
  the tree stage with 104.1 ps and 589 sinks outside.
- Run 25 splits a copy whose registers spread over 120 um once the tree is
  built, beside its place (three copies). Skew stayed at 46.5 ps, the worst
  TT clock slew fell to 55.2 ps, and the means were 420.6, 420.0 and
  421.7 ps in ``func`` and 421.8, 418.4 and 422.3 ps in ``shift``.
- Run 26 put the scan flops' enable behind an AND of ``scan_en`` and
  ``test_mode`` at the scan swap (see the Specification, section Scan). The
  placement changed, and the tree builder left a 69.4 ps ``clk_core`` skew
  and a gate out of place, so the clock tree stage stopped.
- Run 27 puts the AND in at the repair stage after the tree, on run 25's
  placement and tree. The flow's clock report stopped it: ``clk_core``'s
  latest sink was 459.0 ps in ``func`` and 460.3 ps in ``shift``.
- Run 28 keeps 5 ps between the latest or earliest sink and the window when
  the trim sets a mean. It is the closing layout of release 1.3.

.. list-table:: Mean insertion delay at SS by mode and domain, ps from the clock pin: the clock-target script (``make clock-targets`` in the recording ``make signoff`` runs) and sign-off's mean clock arrivals (report figures ``clock_arrival_*_SS``)
   :header-rows: 1

   * - Mode, domain
     - Run 18, script
     - Run 18, sign-off
     - Run 28, script
     - Run 28, sign-off
   * - func ``clk_core``
     - 419.0
     - 419.6
     - 413.9
     - 414.6
   * - func ``clk_dma``
     - 436.3
     - 436.9
     - 418.8
     - 419.4
   * - func ``clk_cfg``
     - 435.4
     - 435.9
     - 419.8
     - 420.2
   * - shift ``clk_core``
     - 426.8
     - 427.4
     - 415.1
     - 415.7
   * - shift ``clk_dma``
     - 441.2
     - 441.8
     - 417.3
     - 417.8
   * - shift ``clk_cfg``
     - 442.9
     - 443.4
     - 420.4
     - 420.8

Capture equals ``func`` on the fast domains and ``shift`` on ``clk_cfg`` in
both runs. The script reads each mean 0.4 to 0.7 ps below sign-off's. On
run 28 every sink lies between 401.4 and 455.0 ps, the skews are 50.5, 39.7
and 6.5 ps, and ``clk_core``'s mean stands 6.1 ps below 420 ps by the
trim's choice, because its latest sink would otherwise come within 5 ps of
the window. The flow's clock report read the same layout within 0.7 ps of
sign-off (414.5, 419.4 and 420.2 ps in ``func``). The tree builder's skew
on ``clk_core`` (50.5 ps) is wider than run 18's 30.5 ps; it was not
examined further.

Not checked
-----------

The insertion delay of the later runs was measured by the flow's own
report in ``func`` at SS. The shift and capture modes differ from ``func``
only at the controller's OR cell, which was not measured separately on
these runs.
