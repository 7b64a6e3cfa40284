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

``make views`` writes the hand-off views of the slice from the flow's final
routed database (``FLOW_FINAL``, today ``13_fill``) into
``build/flow/views/``, or into the folder that ``VIEWS_DIR`` names. It runs
one layout session for the netlist, abstract, parasitics and scan chains,
and one timing session for each mode and corner. On routed run 7 it took
about 3 minutes. Every view is built by ``make`` from a clean checkout, and
none is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``rac_slice.gds``
     - the file that sign-off judges, with the kit's cell layouts merged
       into the routed DEF
   * - Abstract
     - ``rac_slice.lef``
     - outline, signal pins, VDD and VSS pins, obstructions
   * - Netlist
     - ``rac_slice.v``
     - the routed netlist with its 16 scan chains, without taps, fillers
       and decaps
   * - Scan chains
     - ``rac_slice_scan_chains.txt``
     - each chain's clock, length, ports and flop order
   * - Parasitics
     - ``spef/rac_slice_max.spef``, ``spef/rac_slice_min.spef``
     - the routed wires at the maximum and minimum RC corners
   * - Timing models
     - ``lib/rac_slice_MODE_CORNER.lib``
     - one Liberty cell for each of ``func``, ``shift`` and ``capture`` at
       SS and FF
   * - Constraints
     - ``sdc/rac_slice_MODE.sdc``
     - the slice's three modes at its boundary, with the clock arrivals
       inside (``sdc/rac_slice_MODE_CORNER_latency.tcl``)

GDS and abstract
~~~~~~~~~~~~~~~~

The kit has no layout of the SRAM macros, so their cells are empty in the
GDS, and their LEF outlines and pins are all that the top sees of them.

The abstract is the outline of 228.96 x 143.10 um with the signal pins on
their edges, on M4 on the west and east edges and on M5 on the north and
south edges. VDD and VSS are the slice's M7 straps. Each layer from M1 to M7
is an obstruction over the whole outline, because the slice fills them
with its own wiring. Route the top above M7, and reach the signal pins at
the edge on their own layers.

Netlist and scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The scan netlist is the final routed one, with the repair and hold buffers
that routing added. The chains are traced in it from each ``scan_in`` pin
through buffers and inverters to the next scan input, so the description
holds what the layout holds. It is plain text, in this form:

.. code-block:: text

   chain 0 clock clk_core shift_clock scan_clk length 933 scan_in scan_in[0] scan_out scan_out[0] scan_out_inverted 1
     1 0 u_core/u_arrival/...
     2 1 u_core/u_arrival/...

Each chain line gives the domain clock of its flops, which ``scan_clk``
drives in shift, its length and its two ports. Each flop line gives the
position from ``scan_in`` and an inversion flag. The ASAP7 scan flop has
only a QN output, so the shifted data inverts at every flop. A flag of 1
says that the flop holds the complement of the bit that was applied at
``scan_in``, and ``scan_out_inverted 1`` says that ``scan_out`` gives the
complement of the last flop's state. Your pattern tool must apply both.
On routed run 7 the chains hold 13,523 flops: 12 chains of 932 or 933
flops on ``clk_core``, 3 of 736 on ``clk_dma`` and 1 of 127 on ``clk_cfg``.
No inverter stands between two flops there, so the flags alternate.

Parasitics
~~~~~~~~~~

The parasitics come from ``extract_parasitics`` with the platform's
extraction rules, and with the via resistance of the platform's
``setRC.tcl`` on the cut layers, as in sign-off's extraction. The platform
has only one set of rules, so the maximum and minimum RC files are the
same. The SS and FF corners differ in their cell views alone.

Timing models
~~~~~~~~~~~~~

Each model holds one mode at one corner. It is written in a session of its
own, with only that corner's Liberty and parasitics loaded, from the
slice's constraints without ``set_driving_cell`` (kept beside the views in
``sdc_model/``). Load exactly the model of the mode and corner that you
time. The SRAMs have only a typical view, which stands in at both corners
with a 10% derate, so every figure of a path through an SRAM is an
estimate.

Read these points before you time a model:

- Time it with propagated clocks. Its checks and output arcs count from
  the clock at the slice's pin, with the slice's tree inside. On an ideal
  clock the timer subtracts that tree again ("macro clock tree delay").
- The setup and hold checks carry the slice's 5% derates, but the
  clock-to-output arcs are nominal. The boundary constraints therefore
  derate the slice's instance by 5% for cell delays only. Where your own
  derates already cover every cell, leave those two lines out.
- The model leaves out exceptions that name ``-to`` or ``-through``. At
  the boundary these are the bounds on the scan outputs, which the
  boundary constraints replace.
- A reset pin appears as a setup check against its domain's clock pin,
  and a handshake output has an arc from its reset. The boundary
  constraints leave both untimed, because the slice synchronizes its
  resets and bounds their inner paths itself.

Constraints at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sdc/rac_slice_func.sdc``, ``rac_slice_shift.sdc`` and
``rac_slice_capture.sdc`` constrain the slice at its ports, where the
design is the model in a wrapper with the slice's port names. Set
``rac_slice_corner`` to ``SS`` or ``FF`` before you read one (SS is the
default), and read it from the views folder, since it reads the clock
arrivals of its mode and corner from there.

.. list-table::
   :header-rows: 1

   * - Part
     - What the constraints set
   * - clocks
     - ``clk_core_pll`` (1.111 ns), ``clk_dma_pll`` (1.0 ns),
       ``clk_cfg_pin`` on ``clk_cfg`` (10 ns) and ``scan_clk`` (10 ns) at
       the slice's clock pins, propagated, with the slice's uncertainty
   * - domain clocks
     - ``clk_core``, ``clk_dma`` and ``clk_cfg`` as generated clocks at the
       controller outputs, only where the slice's netlist is read. In the
       model they are folded into arcs from the clock pin that drives them
       in the mode, which is ``scan_clk`` for all three in ``shift``
   * - case analysis
     - ``test_mode`` and ``scan_en`` at the mode's values, and the resets
       held high in ``shift``
   * - port budgets
     - the budgets of the Port budgets section above, counted from the
       clock at the slice's pin
   * - exceptions
     - no timing from the resets, and none on the scan pins outside
       ``shift``

A port budget counts from the mean clock arrival at the slice's registers,
so each input delay is the budget plus that arrival, and each output delay
the budget less it. The late arrival counts against late data and the early
one against early data. On routed run 7 the mean arrival of ``clk_core``
from ``clk_core_pll`` ran from 619.7 to 708.6 ps at SS and from 331.0 to
377.3 ps at FF in ``func``. The registers of your neighbours must be clocked
at those arrivals for the budgets to hold.

The slice's own constraints count each budget from the one register
nearest the mean arrival, and its sign-off credits the clock path that a
port's register shares with that register. Your neighbours share no clock
path inside the slice, so the boundary constraints count from the mean and
take no such credit. The port slack that you read at the boundary can
therefore differ from the slice's own. On routed run 7, leaving the credit
aside, the two differed by up to 9 ps in ``func`` and ``capture``, and by up
to 34 ps on the ``cfg_*`` outputs in ``shift`` at SS, where the register
that the slice counts from is far from the mean. The credit itself was
about 9 ps at SS on routed run 6.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` checks that the views agree. It reads the abstract,
the netlist and the routed DEF, and fails unless:

- the abstract's outline is the layout's
- its signal pins are exactly the netlist's ports, with their directions
- each pin stands on the same edge in the abstract and in the layout, and
  on its class's edge (arrival west, delivery east, host north, the rest
  south)
- VDD and VSS have shapes on M7 alone, and M1 to M7 are blocked

It then times the flat netlist with its parasitics and the model in a
wrapper with the slice's port names, both in the boundary constraints, in
every mode at SS and FF. The flat netlist also takes the slice's derates
and port loads, and its budgets count from the mean arrivals that it
measures itself, so a wrong arrival file fails the check too. The wrapper
takes the slice's port loads. The worst setup and hold slack of each port
class that carries a budget must agree within 10 ps. The resets,
``test_mode`` and the scan pins outside ``shift`` are not compared, because
they are asynchronous or held constant.

The 10 ps are about 1% of the ``clk_core`` period. A good view set came
within 6.7 ps on routed run 7, and the gap that remains comes from the
model's tables, which are interpolated in slew and load. A view set written
with the driving cell was 23 to 42 ps off. Note that the model writer leaves
the driving cell out of the arcs, so that model came out the same, but the
clock arrivals that the budgets count from moved by about 35 ps.

``make check-views-bad`` runs the check on the bad cases in
``tests/cases/views_*.tcl`` and passes only if each fails with the line
that it expects: an abstract with ``arrival_tvalid`` moved to the east
edge, and a view set of ``func`` at SS written with the inputs' driving
cell.

Results on routed run 7
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pins
     - pass: outline 228.96 x 143.10 um, 1,260 port bits, 339 pins on the
       west edge, 339 on the east, 458 on the north and 124 on the south,
       VDD and VSS on M7, M1 to M7 blocked
   * - model against the flat netlist, widest gap
     - pass: ``func`` 6.4 ps at SS and 1.5 ps at FF, ``shift`` 6.7 and
       1.6 ps, ``capture`` 6.4 and 1.5 ps
   * - abstract with ``arrival_tvalid`` on the east edge
     - fails as expected
   * - view set of ``func`` at SS written with the driving cell
     - fails as expected, every compared class 23 to 42 ps off

On that run the check took 6 minutes, with two flat timing sessions side
by side, and the bad cases took under a minute, since they reuse the flat
figures of ``func`` at SS.

The slice counts as signed off only when the sign-off run passes at its
level, and until then the README says that it is not.
