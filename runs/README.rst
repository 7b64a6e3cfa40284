Runs
====

Each row is one run of the flow on the committed sources. Slack is at the SS
corner with 5% OCV and the specification's uncertainty. Before the clock tree
the clocks are ideal, so the figures are estimates. The SRAMs have only a
typical timing view, so every figure that includes them is an estimate too.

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
