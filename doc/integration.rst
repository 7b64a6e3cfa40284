Integration notes of the reassembly cache slice
===============================================

The slice ``rac_slice`` is one flat, hardened block, and the NIC has four of
them, one for each port. Each sits between the protocol engine on its west
edge and the queue manager on its east edge, with the host fabric to the
north and the register, clock, reset and test pins to the south. Its ports
and registers are given in the Interface of the reassembly cache slice, and
its design in the Specification of the reassembly cache slice.

Pins and keep-outs
------------------

Each interface has its own edge. The floorplan gives each edge a region
centred on it, and the pin placer sets every pin inside its region, near
the logic that it serves. The regions are fixed, while the positions inside
them can move from one layout to the next, so take them from the abstract
of the release that you receive. The clock pins alone are fixed. Positions are in um from the slice's
south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Region
   * - ``arrival_*``
     - west
     - M4
     - 339
     - 31.55 to 111.55
   * - ``delivery_*``
     - east
     - M4
     - 339
     - 31.55 to 111.55
   * - ``host_*``
     - north
     - M5
     - 458
     - 54.48 to 174.48
   * - ``cfg_*``
     - south
     - M5
     - 83
     - 54.48 to 174.48
   * - ``scan_out[15:0]``, ``rst_cfg_n``, ``rst_core_n``
     - south
     - M5
     - 18
     - 54.48 to 174.48
   * - ``scan_en``, ``rst_dma_n``, ``test_mode``
     - south
     - M5
     - 3
     - 54.48 to 174.48
   * - ``clk_cfg``, ``clk_core_pll``, ``scan_clk``, ``clk_dma_pll``
     - south
     - M5
     - 4
     - fixed at 97.21, 105.85, 114.49 and 123.13
   * - ``scan_in[15:0]``
     - south
     - M5
     - 16
     - 54.48 to 174.48

The four clock pins are fixed by the floorplan: ``scan_clk`` on the middle
of the south edge and the others 8.64 um apart on either side of it, so
their places do not move from one layout to the next. Each is a shape 24 nm
wide that reaches 384 nm into the outline. Every other signal pin is a
shape 24 nm wide that reaches 84 nm into the outline, and neighbouring pins
stand at least 96 nm apart.

Keep-outs
~~~~~~~~~

The abstract blocks M1 to M7 over the whole outline, because the slice's
wiring fills those layers up to the edge. Its own cells stop 2.16 um inside
the outline. Around the slice, the top must leave free:

- M1 to M7 over the outline. Cross the slice on M8 and M9 only.
- A routing channel in front of each pin span, on the layer of its pins
  (M4 on the west and east edges, M5 on the north and south edges), with
  none of the top's power straps or routing blockages in it. Each pin can
  be reached only from outside the outline, on its own layer.
- A placement halo. Keep the top's standard cells at least 2.16 um from the
  outline, as the slice keeps its own cells from its outline and from its
  macros, so that the top's rows end in tap cells beside it and the wires
  that leave the pins have room to change layer. A row between the slice
  and another macro must be at least 14.04 um wide or be left empty,
  because narrower rows beside a macro get no tap cells (the Specification
  of the reassembly cache slice, section Floorplan).

Supply pins
~~~~~~~~~~~

VDD and VSS are straps on M7, 0.544 um wide, which run from south to north
over the core, one of each net every 5.4 um. The NIC's grid meets them from
M8. The section Supply grid gives their positions and what the slice needs
from the grid above it.

Clocks and controllers
----------------------

Bring the raw clocks to the slice's clock pins. The slice makes its three
domain clocks itself, so you build no clock tree for its registers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock in the constraints
     - Frequency
     - What the top delivers
   * - ``clk_core_pll``
     - ``clk_core_pll``
     - 900 MHz
     - the core PLL's clock
   * - ``clk_dma_pll``
     - ``clk_dma_pll``
     - 1.0 GHz
     - the host-fabric PLL's clock, asynchronous to ``clk_core_pll``
   * - ``clk_cfg``
     - ``clk_cfg_pin``
     - 100 MHz
     - the register clock, asynchronous to both PLL clocks
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz
     - the shift clock from a test pin, held low in the product

Controller A makes ``clk_core`` from ``clk_core_pll``, controller B makes
``clk_dma`` from ``clk_dma_pll``, and the cfg test mux makes ``clk_cfg``
from the ``clk_cfg`` pin. In test mode the controllers pass ``scan_clk``
in shift and two pulses of their PLL clock in capture, and the cfg mux
passes ``scan_clk`` (see Test mode and scan). ``test_mode`` selects the
source of each, and within test mode ``scan_en`` chooses between shift and
capture. With ``test_mode`` low and ``scan_clk`` held low, each controller
follows its PLL clock from the 8th PLL edge after power-up, and the cfg mux
follows ``clk_cfg`` from its 4th edge. The PLL clocks must run whenever
``test_mode`` changes and while the resets are held at power-up.

In your constraints, create ``clk_core_pll``, ``clk_dma_pll`` and
``clk_cfg_pin`` on the slice's clock pins, and take ``clk_core``,
``clk_dma`` and ``clk_cfg`` as generated clocks at the controller and
test-mux outputs where the slice's netlist is read, as the boundary
constraints do (see Constraints at the boundary). The controllers' own
flops run on the raw clocks and lie outside the clock trees on purpose.

Insertion delay
~~~~~~~~~~~~~~~

The specification's insertion delay, 420 ps mean at SS in every mode with
every sink within 420 +/- 40 ps, counts from the slice's clock pin, through
the controller or the cfg test mux, to the registers and SRAM clock pins,
so that the slice's registers see each clock when the protocol engine's
registers see it. Balance the registers of your neighbours against the
mean arrival in the latency files of the delivered views,
``sdc/rac_slice_MODE_CORNER_latency.tcl``, which give the early and late
mean arrival of each clock for one mode and corner. The port budgets count
from it too (see Port budgets). The views leave out the driving cell at the
clock pin, which your own constraints give.

The arrivals count from ``clk_core_pll`` and ``clk_dma_pll`` in ``func``
and ``capture`` and from ``scan_clk`` in ``shift``. ``clk_cfg`` counts from
its pin in ``func`` and from ``scan_clk`` in ``shift`` and ``capture``,
because the cfg test mux passes ``scan_clk`` whenever ``test_mode`` is
high. The clock pins sit in the middle of the south edge, in the order and
at the places given under Pins.

Resets
------

Each domain has its own active-low reset: ``rst_core_n`` for ``clk_core``,
``rst_dma_n`` for ``clk_dma`` and ``rst_cfg_n`` for ``clk_cfg``. Assert them
asynchronously, at any time. The handshake outputs of the streams and of
the host port fall with the pin itself, through one AND gate each, and stay
low until the second edge of the domain's clock after the pin is released.
The domain's registers take the reset at the next edge of its clock and
leave it on that second edge, so the clock must run for the reset to take
effect. At power-up, hold all three asserted until every clock has run for
at least 10 of its cycles (6 for ``clk_cfg``), so that the controllers have
taken over and every register has seen a clock edge in reset. Release them
in any order.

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
it again after the release. Before the first access to a domain with a slow
clock, it must keep the wait that the Interface of the reassembly cache
slice, section Register port, gives. At power-up ``cfg_ack`` is unknown
until the cfg mux passes ``clk_cfg``, so the requester must ignore it while
``rst_cfg_n`` is low.

Before traffic starts, software must zero the host memory areas of
connections that have never been seen, and write ``DESC_BASE_*`` and
``PAGE_BASE_*`` (the Interface of the reassembly cache slice, section Host
memory). The bases have no reset value and keep theirs through every
reset. The other registers return to their reset values with their
domain's reset, so after ``rst_core_n`` software must write
``PAGE_RESERVE`` again if it had changed it.

Identity and statistics
-----------------------

Releases 1.4 and 1.5 read ``ID`` as 0x5241_4302, also after every reset,
where release 1.3 read 0x5241_4301, so software can tell them from release
1.3 by it, but not from each other. Apart from that value, the clear of the
counters below and the four repairs of release 1.5 (see the Specification
of the reassembly cache slice, section Release 1.5 as an ECO), both behave
at the ports and registers as release 1.3 does. They keep the outline, pins
and pin order of release 1.3, so their abstract has the same pins in the
same places.

To zero the statistics without a reset, write any value to each counter
that you want cleared (``SEG_IN``, ``SEG_OOO``, ``SEG_DUP``, ``SEG_DROP``,
``MISSES``, ``SPILLS``, ``RANGES_LOST``). A write to ``AXI_ERRORS`` clears
``AXI_ERRORS`` and ``LAST_ERROR`` together. An event in the cycle of the
clear counts after it, so the clear loses no event and counts none twice.
Each write is an access of its own, and so is each read. Events counted
between a read and the next clear of the same counter are therefore removed
without being read. If you need every event, read the counters and keep the
difference from the last reading, modulo 2^32, instead of clearing them.
The Interface of the reassembly cache slice, section Clearing the counters,
gives the outcome of a clear next to an event, an error, a read or a reset.

A reset of the core or dma domain sets that domain's counters to 0. A clear
that was still waiting for its acknowledge when the reset was asserted can
be made once after the release, and it then removes the events counted
since. A read cannot show whether that happened. When you need a known
start, write the clear again once the domain's reset has been released for
``2 T_dst + 4 T_cfg``, with ``T_dst`` the domain's clock period and
``T_cfg`` that of ``clk_cfg`` (four ``clk_cfg`` cycles at the rated
clocks). That is the window in which the bridge may still answer as in
reset. A clear that was open when ``rst_cfg_n`` was asserted may or may not
have been made, so write it again after the release.

Test mode and scan
------------------

``test_mode`` is 0 in the product, and the slice is then in ``func``. Keep
``scan_en`` at 0 as well whenever ``test_mode`` is 0. A high ``scan_en``
there holds every clock gate of the registers and memories open, which
leaves the function unchanged but costs the power that the gates save. The
scan flops shift only while ``test_mode`` and ``scan_en`` are both high. With
``test_mode`` high, ``scan_en`` high selects ``shift``, in which
``scan_clk`` clocks every register through the controllers and the cfg mux,
and ``scan_en`` low selects ``capture``. In capture each controller gives
exactly two pulses of its PLL clock, a launch and a capture pulse, so the
paths inside ``clk_core`` and inside ``clk_dma`` are tested at speed. The
``clk_cfg`` registers take ``scan_clk`` in both test modes. In test mode
the reset synchronizers are bypassed, and the reset pins drive the domain
resets directly.

The 16 chains each stay within one clock domain. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 11
     - ``clk_core``
   * - 12 to 14
     - ``clk_dma``
   * - 15
     - ``clk_cfg``

The flops of each domain are shared out among its chains so that the
longest chain is as short as it can be. The chains are stitched by location
in every layout, so take their order and lengths from the chain description
of the delivered views, ``rac_slice_scan_chains.txt`` (see Netlist and scan
chains). A full load takes as many ``scan_clk`` cycles as the longest chain
has flops. The shifted data inverts at every flop and at ``scan_out``,
because the ASAP7 scan flop has only a ``QN`` output, and the chain
description flags each inversion.

The tester must keep these rules:

- Change ``test_mode`` only while the PLL clocks run, and at least 0.3 ns
  away from a ``scan_clk`` edge (the setup of the scan gate's latch).
- After ``test_mode`` rises, give at least 7 ``scan_clk`` cycles before the
  first shift cycle that must reach the registers.
- Keep all three resets released while shifting, since shift is timed with
  them held high, and hold them still during the capture pulses.
- Shift with ``scan_en`` high and ``scan_clk`` at up to 100 MHz.
- Stop ``scan_clk`` low before ``scan_en`` falls. The capture sequence
  starts from the fall of ``scan_en``, synchronized in each PLL domain, and
  each controller gives its launch pulse 7 to 8 PLL periods after the fall
  and its capture pulse on the next PLL edge, each one full PLL high phase.
  The pair ends at most 9.5 PLL periods after the fall (10.6 ns for
  ``clk_core``, 9.5 ns for ``clk_dma``), so keep ``scan_en`` low for at
  least 11 ns, and for 9.5 periods of the slower PLL clock when the PLL
  clocks run slower than rated.
- ``scan_clk`` pulses during capture clock the ``clk_cfg`` registers and
  may come at any time in the window. They never reach ``clk_core`` or
  ``clk_dma``.
- Raise ``scan_en`` with ``scan_clk`` low, and restart ``scan_clk``
  afterwards.
- A ``scan_clk`` high phase in progress when ``test_mode`` falls must end
  within 7 PLL periods (7.0 ns). At 100 MHz and 50% duty it lasts at most
  5 ns. With slower or longer ``scan_clk`` pulses, lower ``test_mode`` only
  while ``scan_clk`` is low.

The SRAM outputs have no defined value in capture, so the pattern tool must
take every flop that captures an SRAM output as unknown. Those paths are
covered by functional simulation alone.

Port budgets
------------

Each budget is the share of the cycle that the outside takes, and counts
from the mean clock arrival at the slice's registers of the port's domain
(see Insertion delay). At the slice's pins an input budget becomes a
maximum input delay of the budget plus the late arrival and a minimum
input delay of the early arrival. An output budget becomes a maximum output
delay of the budget less the late arrival and a minimum output delay of
minus the early arrival. Both count from the clock at the slice's pin, and
the arrivals are those of the latency file of the mode and corner. For
``arrival_*`` in ``func`` at SS, data launched by a ``clk_core_pll`` edge at
the pin may therefore reach the arrival pins from the early arrival of
``clk_core`` to 450 ps plus its late arrival after that edge.

In shift, the arrival and delivery ports, ``scan_en`` and the chains of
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

Supply grid
-----------

The slice brings VDD and VSS up to straps on M7, which are its supply pins.
They run from the south to the north edge of the core, 0.544 um wide, with
one strap of each net every 5.4 um. The first VSS strap is 7.16 um from the
west edge of the die, and each VDD strap lies 1.12 um east of a VSS strap.
One short VSS strap also stands in the gap between the descriptor pair and
the first payload bank. The slice draws nothing on M8 and M9, so those layers are free for the NIC's
grid over the whole outline.

The NIC's grid must reach every M7 strap from above:

.. list-table::
   :header-rows: 1

   * - Item
     - What the slice needs
   * - layers
     - M8 straps running west to east over the slice, fed from the NIC's
       M9 and bumps
   * - pitch
     - one M8 strap of each net every 21.6 um, VDD at 7.56 um plus a
       multiple of 21.6 um from the south edge of the die and VSS 10.8 um
       above each VDD strap
   * - landing
     - a V7 via array at every crossing of an M8 strap with an M7 strap of
       the same net, 287 landings on VDD and 251 on VSS
   * - current
     - about 130 mA on each net at the SS corner's workload power, 0.5 mA a
       landing on average and up to 4 mA at the landings over the tag
       macros

Sign-off feeds the slice at exactly these landings. A coarser grid moves
drop into the slice: fed at one point of each net every 43.2 um in both
directions, the slice alone dropped 18% of its supply.

The specification's static IR drop limit of 3% of each rail, 18.9 mV at
0.63 V, is the slice's own share. It is measured from the landings to every
cell and macro pin. The drop of the NIC's grid from its bumps down to the
landings adds to it, so you must hold the NIC's bumps, M9 and M8 over the
slice to the NIC's total limit less these 3%.

Hand-off views
--------------

``make views`` writes the hand-off views of the slice from the flow's final
routed database (``FLOW_FINAL``) into ``build/flow/views/``, or into the
folder that ``VIEWS_DIR`` names. The delivered views come
from the ECO layout, and ``make eco-views`` writes them into
``build/eco/views/``. Both run one layout session for the netlist,
abstract, parasitics and scan chains, and one timing session for each mode
and corner. Every view is built by ``make`` from a clean checkout, and none
is committed.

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
position from ``scan_in`` and an inversion flag. A flag of 1
says that the flop holds the complement of the bit that was applied at
``scan_in``, and ``scan_out_inverted 1`` says that ``scan_out`` gives the
complement of the last flop's state. Your pattern tool must apply both.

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

The port budgets count from the mean clock arrival of the mode and
corner, as the section Port budgets gives, so the registers of your
neighbours must be clocked at those arrivals for the budgets to hold.

The slice's own constraints count each budget from the one register
nearest the mean arrival, and its sign-off credits the clock path that a
port's register shares with that register. Your neighbours share no clock
path inside the slice, so the boundary constraints count from the mean and
take no such credit. The port slack that you read at the boundary can
therefore differ from the slice's own.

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

The 10 ps are about 1% of the ``clk_core`` period. The gap that remains
in a good view set comes from the model's tables, which are interpolated in
slew and load. A view set written with the driving cell fails the check.
The model writer leaves the driving cell out of the arcs, so the model
comes out the same, but the clock arrivals that the budgets count from
move.

``make check-views-bad`` runs the check on the bad cases in
``tests/cases/views_*.tcl`` and passes only if each fails with the line
that it expects: an abstract with ``arrival_tvalid`` moved to the east
edge, and a view set of ``func`` at SS written with the inputs' driving
cell.

``make eco-check-views`` runs the check on the delivered views. It is a
step of the slice's sign-off, and the run records give its result.
