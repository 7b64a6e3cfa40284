Clock tree, routing and GDS
===========================

The flow continues from the legal placement with clock tree synthesis, one
repair session that holds every mode at the SS and FF corners, global and
detailed routing on M1 to M7, a trim of the clock trees on extracted wires,
a routed repair, fill and the GDS merge. The figures below come from the
fourth full run, with the sources of commit a23c562 and the flow files
committed with this record.

Runs that decided something
---------------------------

Per-mode repair in separate sessions
   Repairing func, shift and capture one after another undid each other:
   capture's setup repair removed 2,380 buffers, hold buffers of the shift
   repair among them. Repair now runs once with every mode at both corners.

Shift port budgets
   In shift every port counted from the mean arrival of ``scan_clk``, whose
   only registers are the controllers' flops, while the port registers sit
   420 ps down their domain's tree. That gave -296 ps of hold at
   ``host_bresp`` and 2,500 hold buffers that did not close it. Each port now
   counts from the mean arrival of its own domain clock in shift as well.

Reset bound
   A 1.0 ns bound from the reset ports that also covered the reset-gated
   handshake outputs could not be met against 4 ns output budgets
   (-3.1 ns at global route). ``cfg_ack`` is no longer gated by its reset,
   and the resets are held released in shift, as the tester does.

Router markers at the register files
   The first detailed routes left 38 to 365 markers, nearly all on M4 at the
   pin edge of the mirrored ``u_spill_fifo/u_ram_lo``, where an M5 track
   crossed the 24 nm pins and the pin vias fell within end-of-line spacing of
   the macro's own supply stripes. The mirrored register files now keep the
   nearest M5 track at least 12 nm outside their pin edge, and the tag
   macros have a 0.24 um gap. The route then ends with no marker.

Insertion delay on extracted wires
   Estimates of the tree gave 410 to 430 ps of insertion, but extraction in
   a fresh session gave 259 ps (``clk_core``), 304 ps (``clk_dma``) and
   361 ps (``clk_cfg``). A trim stage now lengthens the delay chain at each
   controller output on extracted wires (BUFx4, about 31 ps a stage).

Result of the fourth run
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or markers
   * - clock tree repair (estimate)
     - +6.4
     - +10.0
     - 
   * - global route (estimate)
     - +15.8
     - +10.2
     - no overflow, 19.1% of tracks
   * - routed repair (extracted, every mode, SS and FF)
     - +76.2 (``clk_dma``), +91.9 (``clk_core``)
     - +6.0 (``clk_dma``), +7.8 (``clk_core``)
     - 0 markers
   * - fill
     - 
     - 
     - 0 markers

Insertion delay on extracted wires at SS, the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
     - Sinks outside 420 +/- 40 ps
   * - clk_core
     - 415.7
     - 399.9
     - 437.7
     - 37.9
     - 0
   * - clk_dma
     - 428.7
     - 423.1
     - 439.9
     - 16.8
     - 0
   * - clk_cfg
     - 423.3
     - 411.4
     - 425.0
     - 13.5
     - 0

The routed design has 59,814 cells (RVT 53,259, LVT 3,542, SLVT 3,013, so
5.0% SLVT) at 59% utilization. Synthesis to GDS takes about 13 minutes on
four threads.

.. image:: routed/13_fill.png
   :width: 600

.. image:: routed/9_global_route_congestion.png
   :width: 600

Sixth run (the committed flow)
------------------------------

The sixth run adds two fixes to the fourth: the M7 straps are at half the
pitch (10.8 um), so every tall macro has a VDD and a VSS M7 strap across it,
and the routed repair leaves the ``scan_en`` tree free in functional and
capture mode, so it mends that tree's slew (20 slew and one capacitance
violation). On the router's own extraction, every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +44.6
     - 
     - 59% utilization
   * - clock tree repair
     - +49.5
     - +10.1
     - 
   * - global route
     - +76.9
     - +10.6
     - no overflow, 18.9% of tracks, tightest gcell 121%
   * - routed repair and fill
     - +64.0
     - +10.5
     - 0 markers; 59,016 cells, 18,637 um2, 60%, SLVT 5.4%

Insertion delay at SS in every mode: 416.8 / 406.1 / 410.0 ps mean with
31.8 / 15.5 / 10.1 ps of skew (``clk_core``, ``clk_dma``, ``clk_cfg``),
every sink within 420 +/- 40 ps. A partial sign-off of this run passed
power and routing and was stopped before it reported IR drop, slew and
slack; the flow's own analysis gave 18.5% drop on VDD, worst at the centres
of the tall macros, so the grid over the macro row still needs denser M5 and
M6 straps, which takes part of the M6 track budget of review case R12. The
worst path of each mode and corner is in
`worst_paths.txt <routed/worst_paths.txt>`_.
