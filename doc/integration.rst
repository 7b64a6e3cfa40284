Integration notes for the reassembly cache slice
================================================

The slice ``rac_slice`` is one flat, hardened block, and the NIC has four of
them, one for each port. Each sits between the protocol engine on its west
edge and the queue manager on its east edge, with the host fabric to the
north and the register, clock, reset and test pins to the south. Its ports
and registers are given in the Interface of the reassembly cache slice, and
its design in the Specification of the reassembly cache slice.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``arrival_*``, in the middle of the edge
   * - east
     - ``delivery_*``, in the middle of the edge
   * - north
     - ``host_*``, in the middle of the edge
   * - south
     - ``cfg_*``, ``clk_core_pll``, ``clk_dma_pll``, ``clk_cfg``,
       ``scan_clk``, ``rst_core_n``, ``rst_dma_n``, ``rst_cfg_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Each group of pins is centred on its edge, on M4 on the west and east
edges and on M5 on the north and south edges. The slice uses M1 to M7 for
its own wiring. Its supply pins are its VDD and VSS straps on M7, 0.544 um
wide at a 21.6 um pitch, which the NIC's grid must meet from above.

Clocks and controllers
----------------------

Bring the raw PLL clocks to the slice's clock pins: ``clk_core_pll`` at
900 MHz from the core PLL and ``clk_dma_pll`` at 1.0 GHz from the
host-fabric PLL, which are asynchronous to each other. ``clk_cfg`` is the
100 MHz register clock, asynchronous to both. ``scan_clk`` is the 100 MHz
shift clock from a test pin, and must be held low in the product.

Controller A makes ``clk_core`` and controller B makes ``clk_dma``. Each
controller is inside the slice, so you do not build a clock tree for the
slice's registers. From the clock pin to every register and SRAM clock pin
the insertion delay is 420 ps mean at SS in every mode, with every sink
within 420 +/- 40 ps. This matches the protocol engine, so the arrival and
delivery streams run between blocks whose clocks are aligned at their
sinks. The clock of the queue manager and of the host fabric's port
registers must be aligned the same way.

In your constraints, create ``clk_core_pll`` and ``clk_dma_pll`` on the
slice's clock pins under those names, and take ``clk_core``, ``clk_dma``
and ``clk_cfg`` as generated clocks at the controller and test-mux outputs,
as the slice's own constraints do. The controllers' own flops run on the
raw PLL clocks and lie outside the insertion-delay target on purpose.

Modes
~~~~~

``test_mode`` is 0 in the product, and the slice is then in ``func``. With
``test_mode`` low the slice reaches ``func`` at power-up with ``scan_clk``
held low. Each controller follows its PLL clock from the 8th PLL edge, and
the cfg mux follows ``clk_cfg`` from the 4th ``clk_cfg`` edge.

In test mode the tester must keep these rules:

- Change ``test_mode`` only while the PLL clocks run, and at least 0.3 ns
  away from a ``scan_clk`` edge (the setup of the scan gate's latch).
- After ``test_mode`` rises, give at least 7 ``scan_clk`` cycles before the
  first shift cycle that must reach the registers.
- A ``scan_clk`` high phase in progress when ``test_mode`` falls must end
  within 7 PLL periods (7.0 ns). At 100 MHz and 50% duty it lasts at most
  5 ns. With slower or longer ``scan_clk`` pulses, lower ``test_mode`` only
  while ``scan_clk`` is low.
- Shift with ``scan_en`` high and ``scan_clk`` at up to 100 MHz.
- Stop ``scan_clk`` low before ``scan_en`` falls. Each controller then
  gives exactly two pulses of its PLL clock, the first 7 to 8 PLL periods
  after the fall. The pair ends at most 8.5 PLL periods after the fall
  (9.4 ns for ``clk_core``), so keep ``scan_en`` low for at least 10 ns.
- Raise ``scan_en`` with ``scan_clk`` low, and restart ``scan_clk``
  afterwards.
- ``scan_clk`` pulses during capture clock the ``clk_cfg`` registers and
  may come at any time in the window. They never reach ``clk_core`` or
  ``clk_dma``.

In test mode the reset synchronizers are bypassed, so the reset pins drive
the domain resets directly during shift and capture. Keep all three resets
released while shifting, since shift is timed with them held high.

Resets
------

Each domain has its own active-low reset: ``rst_core_n`` for ``clk_core``,
``rst_dma_n`` for ``clk_dma`` and ``rst_cfg_n`` for ``clk_cfg``. Assert them
asynchronously, at any time. The handshake outputs of the streams and of
the host port fall with the pin itself, through one AND gate each. The domain's registers take the
reset at the next edge of its clock and leave it on the second edge after
the pin is released, so the clock must run for the reset to take effect. At
power-up, hold all three asserted until every clock has run for at least 10
of its cycles (6 for ``clk_cfg``), so that the controllers have taken over
and every register has seen a clock edge in reset. Release them in any
order.

What a reset of one domain alone does is given in the Interface of the
reassembly cache slice, section Resets. Two rules follow from it for the
blocks around the slice:

- Assert ``rst_dma_n`` only together with a reset of the host fabric's side
  of this port, so that the fabric drops every transaction that was open.
  The slice abandons the AXI bursts that it had open when ``rst_dma_n``
  falls, and a fabric that kept them open would wait for beats or
  responses that never come.
- On ``rst_core_n``, both stream neighbours must abandon a packet that is
  open on the stream. The protocol engine must start again with the first
  beat of a segment, and the queue manager must drop the delivery packet
  that it was receiving. The slice drops every packet that was open, and a
  beat that follows the reset without a first beat would be taken as the
  start of a new segment.

``cfg_ack`` falls within two ``clk_cfg`` cycles of the assertion of
``rst_cfg_n`` and stays low for the rest of the reset. An access that it
completes in those two cycles was done in full. Any other access that is
open when the cfg reset is asserted is lost, and the requester must start
it again after the release.

Before traffic starts, software must zero the host memory areas of
connections that have never been seen, and write ``DESC_BASE_*`` and
``PAGE_BASE_*`` (the Interface of the reassembly cache slice, section Host
memory). The bases have no reset value and keep theirs through every
reset. The other registers return to their reset values with their
domain's reset, so after ``rst_core_n`` software must write
``PAGE_RESERVE`` again if it had changed it.

Port budgets
------------

Input and output delays are measured from the mean clock arrival at the
slice's sinks, and are the share of the cycle that the outside takes. In
shift, the arrival and delivery ports, ``scan_en`` and the chains of
``clk_core`` count from ``clk_core``, the host ports and the chains of
``clk_dma`` from ``clk_dma``, and the chain of ``clk_cfg`` from
``clk_cfg``, because ``scan_clk`` itself reaches only the controllers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Outside, in and out
     - Left inside, after setup uncertainty
   * - ``arrival_*``
     - ``clk_core``
     - ``func``, ``capture``
     - 450 ps
     - 628 ps
   * - ``delivery_*``
     - ``clk_core``
     - ``func``, ``capture``
     - 560 ps, because the queue manager is across the die
     - 518 ps
   * - ``host_*``
     - ``clk_dma``
     - ``func``, ``capture``
     - 500 ps
     - 470 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - every mode
     - 4 ns
     - 5.7 ns
   * - ``scan_in*``, ``scan_out*``, ``scan_en`` and every other port
     - the port's own domain clock, which ``scan_clk`` drives in shift
     - ``shift``
     - 4 ns
     - 5.7 ns

Every input is budgeted with a ``BUFx2_ASAP7_75t_R`` driver. Outputs are
loaded with 5 fF, and ``cfg_*`` and ``scan_out*`` with 10 fF. The resets,
``test_mode``, and the scan pins outside shift are taken as asynchronous.
Inside the slice each path from them is bounded to 1.0 ns and ends in a
synchronizer, a register that the mode holds still, or a handshake output
through the AND gate of its reset.

The slice registers every stream and host input and drives every stream
and host output from a register (the handshake outputs through an AND with
the domain's reset), so the share left inside covers one clock-to-output
or setup and the wire between the pin and the register.

IR drop
-------

The slice keeps its static IR drop within 3% of each rail at the SS corner,
measured from feed points on a regular pitch on its
M7 straps that stand for the NIC's upper grid. That 3% is the slice's own
share. The drop of the NIC's grid from the bumps to those points adds to
it, so the NIC's budget for its upper grid is its total limit less the
slice's 3%.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed slice, with the kit's cells merged
   * - LEF
     - the abstract: outline, pins on their edges, blockages, supply pins
   * - Liberty
     - a timing model of the slice for the SS and FF corners
   * - netlist
     - the routed netlist with the 16 scan chains stitched
   * - SPEF
     - parasitics of the routed slice
   * - SDC
     - constraints for ``func``, ``shift`` and ``capture``

Every view is built by ``make`` from a clean checkout of the repository.
The slice counts as signed off only when the sign-off run passes at its
level, and until then the README says that it is not.
