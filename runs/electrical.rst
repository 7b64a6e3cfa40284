Slew, load and fanout of the test controls
==========================================

``scan_en`` and ``test_mode`` are held by case analysis in every mode, and
so is every net that they drive through buffers and inverters. The timer
gives a held net no slew, so no repair step of the flow sees these nets,
while sign-off checks their slew all the same. The placement stage now
builds a buffer tree for each of them, and marks it so that later repair
leaves it as built.

Violations before the change
----------------------------

The partial sign-off of the sixth layout reported five pins over the
320 ps limit, in every mode and corner:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 5 pins over; worst rebuffer11619/A 0.7453 ns (at most 0.32),
                u_rst_core/u_bypass/B1 0.7453 ns (at most 0.32)

The same layout, read in the flow with the case analysis on the test
controls lifted, gave the five pins at 800 to 801 ps, and none with it:

.. code-block:: text

   rebuffer11619/A                       320.00  801.12 -481.12 (VIOLATED)
   u_rst_core/u_bypass/B1                320.00  801.12 -481.12 (VIOLATED)
   rebuffer11620/A                       320.00  800.30 -480.30 (VIOLATED)
   u_rst_dma/u_bypass/B1                 320.00  800.30 -480.30 (VIOLATED)
   u_rst_cfg/u_test_mode_inv/Y           320.00  800.15 -480.15 (VIOLATED)

Synthesis merges the three test-mode inverters of the reset synchronizers
into one (``u_rst_cfg/u_test_mode_inv``), which then drives the bypass
selects of all three domains. Placement puts the core and dma synchronizers
beside their registers, about 100 um up and across the die from the cfg
one, so the inverter drives a net of about 160 um. Setup repair later
made ``test_mode`` again from that net, through two more ``INVx1`` cells
(``rebuffer11619`` and ``rebuffer11620``) for the A1 pins.

The 163 pins of the fourth layout were on the ``scan_en`` tree, which
repair had built from inverter pairs during timing-driven placement and
then could not see in ``func``.

Control trees
-------------

The placement stage takes out every buffer and inverter of each control
cone that synthesis or repair made, down to the pins where the cone ends,
and drives those pins again through a tree built by place:

* Loads are halved along the longer side of their box until a group has
  at most 24 pins within a half perimeter of 20 um. Each group gets a
  ``BUFx4`` at its mean place.
* Each pair of halves gets a ``BUFx6f`` midway between them. A child
  farther than 40 um from it is reached through ``BUFx6f`` repeaters.
* A chain of ``BUFx6f`` runs from the driver to the top of the tree, one
  every 40 um, so that neither a port nor a kit inverter drives a long
  wire. The first one stands beside the port and is its port buffer.
* Pins of the other polarity, if any, hang on one inverter beside the
  driver, with a tree of their own. A kit cell of the RTL ends a cone, and
  the net behind it is rebuilt the same way.

The first try grouped the leaf buffers by fanout into branches of up to
eight, and doubled the allowed span at each level. Its top branches ran
up to 250 um, and trial layout E8's route repair left 126 pins over the
limit on the ``scan_en`` tree (worst 972 ps at
``scan_en_tree_buffer11883/A``). The halving tree replaced it, but the
ninth and tenth runs still left 22 and 3 pins over. Their tree cells had
been sized down by the setup repair after the clock tree, which gives
area back on paths with slack: every ``BUFx6f`` had become an
``HB1xp67`` delay cell and every ``BUFx4`` a ``BUFx2``. The tree cells
are now kept as well as their nets.

Reset bypass in capture
-----------------------

In ``capture`` the bypass passes the reset port to the domain's reset,
so the path from ``rst_core_n`` through ``u_rst_core/u_bypass`` reaches
every register of the domain. The 1.0 ns bound from the reset ports times
it, and the repair of every mode sees it. On the seventh run's routed
layout its worst path ended at ``u_core/u_engine/sp_lost_q[1]`` with
+193.8 ps at SS in ``capture``. In ``func`` the same bound ends at the
bypass's A2 pin, since the select holds that arc off.

A hold check from the domain's mean clock arrival was tried in
``capture`` (the reference pin of the port budgets on the early side
alone). The timer then applied the reference pin's 562 ps of arrival to
the late side as well, which broke the 1.0 ns bound by 447 ps on a path
that meets it, and it gave the early side only 43.5 ps of latency at FF.
The constraints therefore stay as they were, with hold dropped on the
reset ports in every mode.

ECO stage
---------

A last stage (``14_eco``) works on the filled, routed database, and its
DEF and GDS are what sign-off reads. It takes the fillers out, times every
mode at SS and FF on the extracted wires, repairs limits, setup, and hold
at the ends below the flow's 10 ps margin, and pads with a delay cell any
end that hold repair leaves while its setup slack allows. Cells that kept
their master and place are locked while the new ones are legalized. Only
the changed nets are routed again, and the fillers go back. It ends with
the limits report with ``scan_en`` and ``test_mode`` free of case
analysis, the same view of the held nets that sign-off takes.

On trial layout E9 it padded the two hold ends that route repair left under
the margin (worst +9.9 ps, after the ECO +10.4 ps, with two hold buffers
and no marker after routing). On the tenth it found
nothing to change.

Results
-------

Pins over the slew limit with the test controls free of case analysis,
from the flow's own report on extracted wires, and from sign-off where it
was run. The trial layouts E8 to E11 were built from the frozen RTL's
netlist with the flow changes of this record, one after the other, in a
build folder of their own:

.. list-table::
   :header-rows: 1

   * - Run
     - Trees
     - Flow, pins over (worst)
     - Sign-off electrical
   * - sixth
     - left to repair
     - 5 (801 ps, ``rebuffer11619/A``)
     - 5 pins over, 745 ps
   * - seventh (committed flow)
     - left to repair
     - 0
     - not run
   * - trial E8
     - fanout levels, cells free
     - 126 (972 ps), ``scan_en`` free in ``func`` only
     - not run
   * - trial E9
     - halving, 60 um, cells free
     - 22 (454 ps, ``test_mode_tree_1_buffer12322/A``)
     - FAIL, 22 pins over, 443 ps (``build/signoff9``)
   * - trial E10
     - halving, 25 um, cells free
     - 3 (323 ps)
     - not run
   * - trial E11
     - halving, 40 um, cells kept
     - 0
     - PASS, 19 of 19 items (``build/signoff11``)

Trial layout E9's sign-off (``--only clocks,electrical,slack``, stopped
before the clocks group ended) passed slack, 60 of 60 items. Its worst
setup was +3.5 ps at SS in ``func`` and ``capture``, from ``rst_core_n``
to ``delivery_tvalid`` under the 1.0 ns reset bound, where the flow
reported +48.9 ps, and its worst hold +10.3 ps at FF.

Trial layout E11's sign-off (``--only electrical,slack`` on ``14_eco``)
passed both groups:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 974 s
   PASS  slack        60 of 60 items passed, 978 s
   figures: period_ns=1.111 setup_slack_ns=0.007952 hold_slack_ns=0.009588

Its worst setup path is again ``rst_core_n`` to ``delivery_tvalid`` at SS
(+8.0 ps), which the flow reads 70 ps better. That path has the least room
of any at sign-off.

Trial layout E11, at the flow's last stage, has +78.5 ps of setup and
+10.3 ps of hold over every mode at SS and FF, 60,603 cells at 61%, and
8.2% SLVT. The trees add about 2,200 buffers to ``scan_en`` and 22 to
``test_mode``, against the 906 buffers and inverters that repair had put
on ``scan_en``.

Not checked
-----------

Trial layout E11 has had no sign-off of the clocks group, nor a whole
sign-off, and its GDS was merged but not checked. Equivalence of the rebuilt control cones with the synthesized
netlist was not run here (the cones keep the same logic, with the
inverted pins on one new inverter). The trees are placed by the global
placement of the scan netlist; a new netlist moves them with their
loads, since every load is found again by query.
