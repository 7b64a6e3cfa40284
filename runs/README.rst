Runs
====

Each row is one run of the flow on the committed sources. Slack is at the SS
corner with 5% OCV and the specification's uncertainty. Before the clock tree
the clocks are ideal, so the figures are estimates. The SRAMs have only a
typical timing view, so every figure that includes them is an estimate too.
Up to run 10 the flow's extraction after routing did not reach its timer, so
the flow's routed slack of those runs was taken without wires; sign-off's
figures, where a run has them, are the ones that count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_dma (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - synthesis, NUM_RANGES 2, 3, 4
     - d86c830
     - synthesis
     - estimate only
     - 
     - not run
     - 
     - 
     - 43,209 / 45,106 / 46,578 cells
     - `synthesis <synthesis.rst>`_
   * - placement without setup repair
     - working tree of 17:26
     - placement
     - -101.6 / +141
     - -357
     - not run
     - 0
     - not run
     - about 53,000, 58%
     - `placement <placement.rst>`_
   * - placement with setup repair
     - d86c830
     - placement
     - +92.1 / +160.1
     - 0
     - not run
     - 0 (17 edges over in the first round)
     - not run
     - 53,923, 58%
     - `placement <placement.rst>`_
   * - first full flow to GDS
     - RTL d86c830 and later, flow uncommitted
     - GDS
     - +124 / (extracted)
     - 
     - -40.9 (TNS -3.3 ns)
     - 0
     - 38 markers
     - about 56,000, 59%
     - `routing <routing.rst>`_
   * - fourth full flow (run 4)
     - RTL a23c562
     - GDS
     - +91.9 / +76.2 (extracted, every mode, SS)
     - 0
     - +7.8 / +6.0 (FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 59,814, 60%
     - `routing <routing.rst>`_, `sign-off <signoff.rst>`_
   * - sixth full flow (run 6, the committed flow)
     - RTL a23c562
     - GDS
     - +64.0 (extracted, every mode, SS)
     - 0
     - +10.5 (FF)
     - 0
     - 0 markers
     - 59,016, 60%
     - `routing <routing.rst>`_
   * - seventh full flow (run 7)
     - RTL a23c562, flow 45045f2
     - GDS
     - +49.8 / +34.9 (flow, without wires)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0 markers
     - 60%
     - `IR drop <ir_drop.rst>`_, `clocks <clocks.rst>`_, `closure <closure.rst>`_
   * - eighth full flow (run 8)
     - RTL 98a58ed, storing during drains
     - GDS
     - placed +100.3 / +193.9; routed +74.5 / +77.3 (flow, without wires)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0 markers
     - 51,454 synthesized, 60%
     - `closure <closure.rst>`_
   * - ninth full flow (run 9)
     - RTL of the third review's fixes, before the retry count fix
     - GDS
     - placed +148.5 / +154.1; routed +63.6 / +58.8 (flow, without wires)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0 markers
     - 51,635 synthesized, 60%
     - `closure <closure.rst>`_
   * - tenth full flow (run 10) and whole sign-off
     - 965a2ce (RTL 23a8a96)
     - GDS, sign-off
     - placed -132.8 / +100.1; sign-off setup +27.8 at SS (capture, reset bound)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - sign-off DRC pass
     - 51,313 synthesized, 60%
     - `sign-off <signoff.rst>`_, `closure <closure.rst>`_
   * - trial layouts E8 to E11 (frozen RTL, flow changes)
     - working trees before fed4ea5
     - GDS, ECO stage
     - E11: +78.5 (flow), sign-off slack 60 of 60
     - 0
     - E11: +10.3 (flow, FF)
     - 0
     - 0 markers
     - 60,603, 61% (E11)
     - `electrical <electrical.rst>`_, `clocks <clocks.rst>`_
   * - grid trial G1 (frozen RTL, new grid)
     - working tree before bc2b2aa
     - GDS
     - +58.2 / +51.6 (flow, without wires)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 markers
     - 60%
     - `IR drop <ir_drop.rst>`_
   * - twelfth full flow (run 12), the closing layout, and whole sign-off
     - fed4ea5 (RTL 23a8a96), clean checkout
     - GDS after 14_eco, sign-off
     - placed -84.3 / +185.3; routed +80.2 / +75.6 (flow, with wires); sign-off setup +96.8 at SS
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 62,074 logic cells, 61.4%
     - `closure <closure.rst>`_, `sign-off <signoff.rst>`_, `power <power.rst>`_
   * - thirteenth full flow (run 13), clock entry by rule
     - working tree before 7f0c3cd
     - GDS after 14_eco
     - placed +130.3 / +145.9; routed +101.5 / +94.4 (flow, with wires)
     - 0
     - +10.7 (flow, FF)
     - 0
     - 0 markers
     - 62,653 logic cells, 62%
     - `clocks <clocks.rst>`_
   * - fourteenth full flow (run 14), one flop buffer on the scan entry
     - 7f0c3cd
     - GDS after 14_eco
     - placed +130.3 / +145.9; routed +71.9 / +82.8 (flow, with wires)
     - 0
     - +10.9 (flow, FF)
     - 0
     - 0 markers
     - 62,539 logic cells, 61.5%
     - `clocks <clocks.rst>`_
   * - fifteenth full flow (run 15), the layout of release 1.1, and whole sign-off
     - 3fcc3c1 (RTL 23a8a96), clean checkout
     - GDS after 14_eco, sign-off
     - placed +130.3 / +145.9; routed +82.0 / +85.8 (flow, with wires); sign-off setup +68.2 at SS (+94.4 between registers)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 62,072 logic cells, 61.4%
     - `clocks <clocks.rst>`_, `sign-off <signoff.rst>`_
   * - sixteenth full flow (run 16), trial of the gated trees on the RTL of release 1.2
     - working tree before d5d5bde (RTL a37da28)
     - GDS after 14_eco
     - placed +149.4 / +179.1; routed +90.1 / +69.7 (flow, with wires)
     - 0
     - +11.0 (flow, FF)
     - 0
     - 0 markers
     - 64,252 logic cells, 62%
     - `clocks <clocks.rst>`_
   * - seventeenth full flow (run 17), gated trees with the pad sized at the trim; sign-off failed clock slew at TT behind one copy
     - d5d5bde (RTL a37da28)
     - GDS after 14_eco
     - placed +149.4 / +179.1; routed +90.1 / +71.9 (flow, with wires); worst gate enable +113.2 (flow, func)
     - 0
     - +11.0 (flow, FF)
     - 0
     - 0 markers
     - 64,252 logic cells, 62%
     - `clocks <clocks.rst>`_, `power <power.rst>`_, `sign-off <signoff.rst>`_
   * - eighteenth full flow (run 18), gate copies split where their registers spread, the layout of release 1.2
     - ddcc55e (RTL a37da28)
     - GDS after 14_eco
     - placed +149.4 / +179.1; routed +51.8 / +47.8 (flow, with wires); worst gate enable +119.1 (flow, func)
     - 0
     - +10.4 (flow, FF)
     - 0
     - 0 markers
     - 63,066 logic cells, 62%
     - `clocks <clocks.rst>`_, `sign-off <signoff.rst>`_
   * - nineteenth full flow (run 19), tag gate on ce, three scan_clk entry buffers, trim on sign-off's extraction
     - working tree before 837a25c (RTL 4ffdb62 without the descriptor checks)
     - GDS after 14_eco
     - placed +113.5 / +196.4; routed +83.2 / +64.4 (flow, with wires)
     - 0
     - +10.4 (flow, FF)
     - 0
     - 0 markers
     - 62%
     - `clocks <clocks.rst>`_
   * - twentieth full flow (run 20), the RTL of release 1.3, and a whole sign-off run stopped after its layout checks
     - 982f196 (RTL 36f56ab), clean checkout
     - GDS after 14_eco; flow's clock report failed a sink at 462.8 ps
     - routed +97.8 / +102.9 (flow, with wires)
     - 0
     - not read
     - 0
     - 0 markers
     - 62%
     - `clocks <clocks.rst>`_
   * - runs 21 and 22, LVT scan entry, the trim's new steps; run 22 also as the whole sign-off run of 975f659 (clean checkout, byte for byte the same layout)
     - working trees before 837a25c and 089d522; 975f659
     - GDS after 14_eco; sign-off failed gatesim (``test=pages,gates_open`` on the routed netlist), and the flow's clock report the clock slew at TT (71.2 ps)
     - placed +89.5 / +181.1; routed +97.8 / +102.9 (flow); sign-off slack 60 of 60 items
     - 0
     - +10.1 (flow, FF)
     - 0
     - sign-off DRC pass
     - 62%
     - `clocks <clocks.rst>`_, `sign-off <signoff.rst>`_
   * - runs 23 to 27, gate copies split by spread, the scan shift gate
     - working trees before c9a68da and d90fa9c
     - 23 and 27 to GDS; 24 and 26 stopped at the clock tree stage
     - run 25: routed +118.6 / +110.2 (flow); run 27: +123.6 / +137.6
     - 0
     - +10.1 to +10.5 (flow, FF)
     - 0
     - 0 markers
     - 62%
     - `clocks <clocks.rst>`_
   * - twenty-eighth full flow (run 28), the layout of release 1.3, and whole sign-off
     - 42c825d (RTL 36f56ab), clean checkout and a copy of its tree
     - GDS after 14_eco, sign-off
     - placed +89.5 / +181.1; routed +123.6 / +137.6 (flow, with wires); sign-off setup +47.0 at SS (+136.6 between registers)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 65,607 logic cells, 62.8%
     - `clocks <clocks.rst>`_, `sign-off <signoff.rst>`_, `power <power.rst>`_, `reset <reset.rst>`_
   * - run 28 again: release run of release 1.3, and ``make signoff`` from a clean checkout
     - 8013dec (RTL 36f56ab); the release run on run 28 in a clean clone, ``make signoff`` in a fresh clone that rebuilt run 28 byte for byte
     - release run SIGNOFF PASS (29 passed); ``make signoff`` 15 of 15 steps
     - sign-off setup +47.0 at SS, as recorded; the flow reads the ``rst_core_n`` path +134.4, and +47.0 with ``clk_core``'s source latency (``make reset-port-path``)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - sign-off DRC pass
     - 65,607 logic cells, 62.8%
     - `sign-off <signoff.rst>`_, `mutants <mutants.rst>`_
   * - release 1.4 ECO, first layout, and a sign-off run of its logic, timing, layout and decks
     - working tree of 1790ef8 (patched RTL of eco/rtl.patch), on run 28
     - ECO stage, GDS; sign-off groups without function
     - flow +70.3 / +137.6 (first try, reset of the decode on a weak leaf); +94.5 / +137.6 on the layout judged
     - 0
     - +10.1 (flow)
     - 0
     - 0 markers; sign-off DRC pass, electrical failed (20 pins of ``cfg_addr`` over the slew limit)
     - 65,975 logic cells (368 added)
     - `ECO <eco.rst>`_, `sign-off <signoff.rst>`_
   * - release 1.4 ECO (the layout of release 1.4), and the recording sign-off of ``rac_slice_eco``
     - 33143be (RTL 36f56ab with eco/rtl.patch), working tree
     - ECO stage, GDS, sign-off
     - flow +94.4 / +137.6; sign-off setup +47.4 at SS (+109.4 between registers)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 65,975 logic cells (368 added, none moved), 62.9%
     - `ECO <eco.rst>`_, `sign-off <signoff.rst>`_
   * - release 1.4 again: release run of ``rac_slice_eco``, and ``make signoff`` from a clean checkout
     - 15ccfe1 for the release run, on the ECO layout of the working tree; ``make signoff`` in a fresh clone of 33143be, which rebuilt run 28 and the ECO layout byte for byte
     - release run SIGNOFF PASS (30 passed); ``make signoff`` 29 of 29 steps, both configurations SIGNOFF PASS
     - sign-off setup +47.4 at SS, as recorded
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - sign-off DRC pass
     - 65,975 logic cells, 62.9%
     - `sign-off <signoff.rst>`_
   * - release 1.5 ECO, first layouts of the repairs, and a sign-off run of frozen, equiv, slack and electrical
     - working tree before 6ad3811 (patched RTL of eco/rtl.patch at d398600), on release 1.4's layout
     - second ECO stage; sign-off groups
     - flow +12.8 on the trim path before its strong buffer, +20.4 to ``delivery_tvalid`` before the far outputs got buffers
     - 0
     - +10.1 (flow)
     - 0
     - sign-off equiv failed (``behind_q``'s hold path moved, the dma outputs' test-mode input), electrical failed (that input's long wire)
     - 66,078 logic cells (103 added)
     - `ECO <eco.rst>`_
   * - release 1.5 ECO (the layout of release 1.5), the recording sign-off of ``rac_slice_eco`` and ``make signoff``
     - 784cf11 (the layout of 6ad3811), working tree, built from an empty build folder
     - ECO stages, GDS, sign-off; ``make signoff`` 20 of 20 steps
     - flow +59.3 / +50.2; sign-off setup +47.8 at SS (+80.6 between registers)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0 markers; sign-off DRC pass
     - 66,078 logic cells (103 added, none moved), 62.9%
     - `ECO <eco.rst>`_, `sign-off <signoff.rst>`_
   * - release 1.5 again: release run of ``rac_slice_eco``
     - 6e6c7d8, on the layout of the recording run
     - release run SIGNOFF PASS (30 passed)
     - sign-off setup +47.8 at SS, as recorded
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - sign-off DRC pass
     - 66,078 logic cells, 62.9%
     - `sign-off <signoff.rst>`_
