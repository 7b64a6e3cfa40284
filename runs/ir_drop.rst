Static IR drop and the supply grid
==================================

The whole sign-off run on the fourth routed layout failed static IR drop
with 28.3% on VDD and 29.7% on VSS, worst at the descriptor macro
``u_core/u_desc/u_desc_hi/u_macro`` in the centre of the macro row. The
sixth layout halved the M7 pitch to 10.8 um and still dropped about 18%.
The limit is the specification's 3% of each rail at SS (18.9 mV), with the
workload's power and the macros at 3.0, 1.2 and 0.4 mW on top of their
Liberty power.

Where the drop accrued
----------------------

The seventh layout (run7), which the committed flow built in
``build/pnr/run7``, was judged with
``signoff run signoff/rac_slice.toml --only ir -D flow=build/pnr/run7 -j 4``
into ``build/ir_before``. The nets were fed at the 18 and 15 points of the
earlier configuration, one point of each net every 43.2 um in both
directions:

.. code-block:: text

   fail drop/VDD: 18.442 % (at most 3), 116 mV at u_core/u_desc/u_desc_hi/u_macro (84.48, 58.128)
   fail drop/VSS: 17.966 % (at most 3), 113 mV at u_core/u_desc/u_desc_hi/u_macro (84.48, 58.128)

The current file of that run was read together with the grid's resistor
network, written by ``write_pg_spice`` from the same database, sources and
powers. Every node has a path to a feed point along which the voltage only
rises, so the drop at a node is the least sum of current times resistance
over its paths to the feed points, and that gives the voltage of every node
on every layer. Over ``u_desc_hi``:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Drop, VDD (mV)
     - Drop, VSS (mV)
   * - M7 strap over the macro, best node
     - 65.4
     - 65.0
   * - M6 straps over the macro, best node
     - 95.7
     - 93.7
   * - M5 straps over the macro, best node
     - 104.1
     - 99.3
   * - the macro's M4 supply pins, best node
     - 107.3
     - 102.9
   * - the macro (the solver's node for it)
     - 116.2
     - 113.2

So more than half of the drop lay before the current reached the M7 strap
over the macro, and a quarter along that strap. The feed points of each net
were on every fourth M7 strap, so the current had to cross 43.2 um sideways
on M6, and over the macro row M6 has only one pair of straps every 21.6 um
(design review case R12). The M7 strap over ``u_desc_hi`` had no feed point
of its own and reached the M6 straps over the row only every 21.6 um.

The feed points carried 1.4 to 19.2 mA each (VDD, 132 mA in all). The
point in the macro row at (94.68, 71.55) carried the least, because the
sparse M6 there spreads little, and the two points over the north band at
(94.68, 114.75) and (137.88, 114.75) the most, 19.2 and 17.5 mA, since they
also fed the register files and the top of the macro row. Current entered
``u_desc_hi``'s M4 pins through V4 mostly in its top 8 um (11.8 mA), where
the M6 straps above the row meet its grid, against 4.5 mA over the middle
68 um. The solver joins a macro's supply pins at its centre, so a macro
also passes current between its top and bottom pins, and the macro's own
node is the centre of its pins.

The feed points and the NIC's grid
----------------------------------

The feed points stand for the NIC's grid above the slice, and no NIC grid
would land on every fourth strap only. The Integration notes of the
reassembly cache slice, section Supply grid, now state what the slice
needs: M8 straps of each net every 21.6 um across the slice, landing with
V7 on every M7 strap of the same net they cross, with the slice's own 3%
measured from those landings. ``scripts/feed_points.py`` derives the
``[power]`` sources from that statement and the M7 straps of the power grid
stage's DEF.

With those landings and the committed grid, run7's layout gave 2.90% on
VDD (18.2 mV at the tag macro ``g_way[1]``) and nearly as much at
``u_desc_hi``. The worst paths, with the same paths after the grid changes
below (run1) beside them:

.. list-table::
   :header-rows: 1

   * - Part of the path (mV)
     - worst tag, run7
     - worst tag, run1
     - ``u_desc_hi``, run7
     - ``u_desc_hi``, run1
   * - M7, from the landing to the M6 crossings
     - 6.8
     - 5.2
     - 8.7
     - 3.2
   * - M6, sideways to the macro's M5 straps
     - 0
     - 0
     - 4.1
     - 1.2
   * - V6 and V5
     - 2.1
     - 1.4
     - 1.3
     - 0.9
   * - M5
     - 0
     - 2.5
     - 1.1
     - 1.1
   * - V4 into the M4 pins
     - 3.1
     - 0.9
     - 0.7
     - 0.7
   * - M4 pins to the macro's centre
     - 6.1
     - 1.8
     - 1.7
     - 1.8
   * - total
     - 18.2
     - 11.8
     - 17.5
     - 8.9

A tag macro draws about 3 mW (2.55 mW from Liberty and 0.4 mW), 4.7 mA on
5.5 um of width, and the four stand in one column. At the core's 5.4 um M5
pitch each tag had one strap of each net, at its west end, so all of its
current went through the vias of that one strap and along 2.3 um of its
0.096 um M4 pins.

Grid changes
------------

Two changes to ``flow/power_grid.tcl``, neither of which adds a strap on M6
over the macro row:

- The M7 straps are at the M5 pitch, 5.4 um, twice as dense. Every M7 strap
  gets its landings, so each strap carries half the current away from a
  landing, and each tall macro has three straps of each net over it.
- The tag macros (found by their master) get a grid of their own with M5
  straps at half the core pitch and no halo, so each tag has two straps of
  each net, one near its middle, and the core straps beside the column stay
  whole.

Other candidates were judged at placement and dropped. M6 over the row at
10.8 um changed nothing while the tags were worst. M5 straps at half pitch
over every macro with the default halo cut the core straps beside the tag
column into short pieces and made VDD worse (3.21%), and macro grids with
their own M6 left a register file with no M7 strap cut off from VDD.

Results
-------

The after run, ``signoff run signoff/rac_slice.toml --only ir -D flow=build/run1 -j 4``
into ``build/ir_after``, on the layout that ``make FLOW_BUILD=build/run1 gds``
built from run7's netlist:

.. code-block:: text

   pass drop/VDD: 1.8708 % (at most 3), 11.8 mV at u_core/u_lookup/g_way[3].u_tag/u_macro (21.115, 67.152)
   pass drop/VSS: 1.8335 % (at most 3), 11.6 mV at u_core/u_lookup/g_way[2].u_tag/u_macro (21.115, 55.68)
   note: static, with ideal supplies: VDD at the 287 points of power.sources; VSS at the 251 points of power.sources

The check itself ends in FAIL only because the row of the drop in the
pending list no longer has anything under it and must be removed. The
landings carry 0.46 mA on average and at most 4.0 mA on VDD, at
(19.08, 50.75) over the tag column, and at most 3.6 mA on VSS.

Placement figures come from ``scripts/ir_placed.tcl``, which solves the
placed DEF in OpenROAD with the kit's resistances, the powers of the
workload of ``build/ir_before`` matched by instance name plus the
specification's macro powers, and the feed points of a configuration:

.. code-block:: text

   FLOW_DIR=build/run1 IR_POWER=build/ir_before/power/instances.tsv openroad -exit scripts/ir_placed.tcl

For run7, ``IR_CONFIG`` named a file with the earlier ``[power]`` table, or
with the landings that ``scripts/feed_points.py`` gives for run7's straps.
The row of ``build/probe/run7_new`` reran the solve of ``build/ir_before``
(its database, powers and resistances) with those landings as sources.

Clock and repair buffers added after placement have no power there, so
placement reads a little below the routed layout (17.7% against 18.4% on
run7 with the old feed points).

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid
     - Feed points
     - Judged by, folder
     - VDD
     - VSS
     - Worst at
   * - run4
     - M7 every 21.6 um
     - 18 and 15 points
     - whole sign-off, ``build/pnr/signoff3``
     - 28.3%
     - 29.7%
     - ``u_desc_hi``
   * - run7, ``build/pnr/run7``
     - committed, M7 every 10.8 um
     - 18 and 15 points
     - placement estimate, ``build/run7_copy``
     - 17.70%
     - 17.34%
     - ``u_desc_hi``
   * - run7
     - committed
     - 18 and 15 points
     - ``signoff --only ir``, ``build/ir_before``
     - 18.44%
     - 17.97%
     - ``u_desc_hi``
   * - run7
     - committed
     - NIC landings, 147 and 131
     - placement estimate, ``build/run7_copy``
     - 2.78%
     - 2.85%
     - tag macros
   * - run7
     - committed
     - NIC landings, 147 and 131
     - sign-off's solver on the routed database, ``build/probe/run7_new``
     - 2.90%
     - 2.96%
     - tag macros
   * - run1, ``build/run1``
     - M7 every 5.4 um, tag grid
     - NIC landings, 287 and 251
     - placement estimate, ``build/run1``
     - 1.81%
     - 1.79%
     - tag macros
   * - run1
     - M7 every 5.4 um, tag grid
     - NIC landings, 287 and 251
     - ``signoff --only ir``, ``build/ir_after``
     - 1.87%
     - 1.83%
     - tag macros ``g_way[3]`` and ``g_way[2]``

M6 tracks over the macro row
----------------------------

``scripts/row_tracks.tcl``, run in the place-and-route tool (``PNR`` in
``tools/tools.mk``) on the global route's database, counts, on a line
through the middle of each tall macro, the M6 tracks between the bottom and top of the row that no M6
supply strap (with its spacing) covers, and the nets whose global route
crosses that line on M6.

.. list-table::
   :header-rows: 1

   * - Layout
     - M6 tracks over the row
     - Free of supply straps
     - Routed across, busiest macro
     - Routed across, all six lines
   * - run7 (before)
     - 1,312
     - 1,264
     - 729 (57.7%, ``u_pay_b0_hi``)
     - 2,614 of 7,584 (34.5%)
   * - run1 (after)
     - 1,312
     - 1,264
     - 721 (57.0%, ``u_pay_b0_hi``)
     - 2,569 of 7,584 (33.9%)

The changes add nothing to M6, so review case R12 keeps its tracks. M7
loses about 14% of its global routing resource (779,979 to 670,179) and is
12.3% used after, against 13.1% before.

Timing and routing
------------------

Both layouts come from the same synthesized netlist. The figures are the
flow's own reports, every mode at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - run7 (before)
     - run1 (after)
   * - global route, setup WNS ``clk_core`` / ``clk_dma``
     - +97.4 / +43.9 ps
     - +82.9 / +57.2 ps
   * - global route, hold WNS
     - +10.4 / +11.4 ps
     - +10.0 / +10.2 ps
   * - global route overflow
     - none
     - none
   * - routed repair, setup WNS (extracted)
     - +49.8 / +34.9 ps
     - +58.2 / +51.6 ps
   * - routed repair, hold WNS (extracted)
     - +10.0 / +11.8 ps
     - +10.1 / +10.6 ps
   * - router markers after repair
     - 0
     - 0
   * - cells, utilization, SLVT
     - 58,480, 60%, 4.9%
     - 58,796, 60%, 6.3%

``make FLOW_BUILD=build/run1 check-floorplan`` passes all nine items.

What was not checked
--------------------

- The grid of run1 went through the router's own checks (no marker), the
  flow's connectivity checks of the grid, and
  ``signoff run signoff/rac_slice.toml --only drc -D flow=build/run1 -j 4``
  into ``build/drc_after``, which passed on 69 of the die's 345 windows.
  That run counted 42,295 markers in the 14 rule classes that stock blocks
  also break and that it does not judge, against 35,313 on the fourth
  layout, most of them in V6.M7.AUX.2, V5.M6.AUX.2 and V4.M5.AUX.2. Whether
  the rise comes from the added supply vias was not traced. Other windows, and the routing, LVS, slack and electrical
  checks of sign-off, were not run on it.
- The drop figures use the SRAMs' typical Liberty power plus the
  specification's macro powers, so they are estimates.
- The solver ties all supply pins of a macro to one node at its centre.
  The tag grid puts a strap of each net near that centre, which helps the
  figure more than it would help a macro that draws its current along its
  pins.
- The feed points take the NIC's M8 straps at the offsets that the
  Integration notes give. With the M8 straps shifted by half a pitch (the
  solve of ``build/ir_after`` rerun in ``build/probe/shifted``), run1 read
  1.78% on VDD and 1.80% on VSS. Other offsets were not judged.
- ``flow/settings.tcl`` still sets ``m7_pitch`` to 10.8 um, which the grid
  no longer uses, and the M7 pitch of 21.6 um that the Specification of
  the reassembly cache slice (section Power grid) and the Integration notes
  (section Pin sides) give is out of date.
