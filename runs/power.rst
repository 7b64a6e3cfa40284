Power of release 1.0
====================

Release 1.0 is signed off at 89.2 mW (``power_mw``) on the full-rate window
of the workload run (``+test=workload``, 2035 to 10066 ns, ``clk_core`` at
1.111 ns and ``clk_dma`` at 1.0 ns), in mode ``func`` at the SS corner. The
power check runs the workload on the routed netlist, annotates every pin
(255,156 of 255,156) from that run, takes loads and drivers from the SDC and
wires from its own extraction, and leaves glitches out. To the 64.8 mW that
Liberty gives on that activity it adds the specification's fixed 24.4 mW of
the 14 macros (3.0 mW for each 256x128 RAM, 1.2 mW for each 128x64 register
file, 0.4 mW for each 64x21 RAM), which do not follow the activity.

Every figure below comes from one of two runs:

- the whole sign-off run of release 1.0 on the closing layout (run 12),
  whose sources are those of commit 6931983, with the instance table
  ``power/instances.tsv`` and the ``report.json`` of its power check
- the register activity run, ``make register-activity
  POWER_TABLE=RUN/power/instances.tsv`` on commit 6931983, into
  ``build/register_activity``, which took 37 s (a Verilator build of 29 s on
  four jobs, and two bench runs of 2 to 3 s)

The table was read by ``make power-breakdown POWER_TABLE=RUN/power/instances.tsv``
(3 s), which runs ``scripts/power_breakdown.py`` and compares its sums with
the report beside the table.

How far the table's sums reproduce sign-off
-------------------------------------------

.. code-block:: text

   figure                                      sign-off    table  difference
   power_mw less the fixed macro powers         64.8302  64.8302     +0.0000
   internal_power_mw                            55.9350  55.9350     +0.0000
   switching_power_mw                            6.8030   6.8030     +0.0000
   leakage_power_mw                              2.0922   2.0922     +0.0000
   macro_power_mw less the fixed macro powers   42.7858  42.7858     -0.0000
   sequential_power_mw                          13.7570  13.7570     +0.0000
   clock_power_mw                                5.3445   5.3358     -0.0087
   combinational_power_mw                        2.9428   2.9515     +0.0087

The total, its three parts, the macros and the registers match to the last
digit printed. The clock figure differs by 9 uW because the script counts the
clock tree and the clock gates only. Sign-off also counts the three OR cells
that drive the domain clocks out of the clock controllers (9.05 uW), and
counts two of the three idle scan-clock gates (0.36 uW, leakage only) as
logic. With those cells moved by hand, its clock and logic figures were
matched to within rounding.

By cell kind
------------

The earlier figures took the macros by their internal power alone and the
clock tree without its 10 memory drivers and its trim buffer. The table
gives:

.. list-table::
   :header-rows: 1

   * - Part
     - Earlier figure (mW)
     - From the table (mW)
     - Cells
   * - macros, by their Liberty views
     - 42.8
     - 42.79 (leakage 1.80)
     - 14
   * - four FIFO register files (``fakeregfile_128x64``)
     - 5.1 each
     - 5.24 each, 20.96 in all
     - 4
   * - two descriptor RAMs (``fakeram_256x128``)
     - 2.4 each
     - 2.56 each
     - 2
   * - four tag RAMs (``fakeram7_64x21``)
     - 2.4 each
     - 2.54 to 2.55 each, 10.18 in all
     - 4
   * - four payload RAMs (``fakeram_256x128``)
     - 1.4 to 1.5 each
     - 1.59 to 1.68 each, 6.52 in all
     - 4
   * - registers (none on a gated clock)
     - 13.8
     - 13.76
     - 14,047 flops
   * - clock tree
     - 5.2 (667 buffers)
     - 5.32
     - 678 buffers
   * - clock gates
     -
     - 0.014
     - 12
   * - other logic
     - 3.1
     - 2.95
     - 47,337
   * - fillers, decaps and taps
     -
     - 0
     - 76,949
   * - all, from Liberty
     -
     - 64.83 (leakage 2.09)
     - 139,037
   * - standard cells (all but the macros)
     - 22.0
     - 22.04 (leakage 0.29)
     - 139,023

Each macro leaks 0.129 mW, which the earlier figures left out, and the payload
RAMs switch 0.04 to 0.12 mW at their pins on top. The clock tree holds 551
leaf buffers (4.39 mW), 98 other buffers of the tree builder (0.78 mW), the 18
pad buffers at the controller outputs, the 10 memory drivers and one trim
buffer. Of the 12 clock gates, the six in the clock controllers pass each
domain clock whole in functional mode, and the other six drive only the tag
and payload RAMs, so no register group is gated. Other logic is mostly
repair buffers (5,203 cells, 1.39 mW) and the synthesized logic (35,310
cells, 1.12 mW), with port buffers (0.29 mW), remapped logic, hold buffers
and the ``scan_en`` tree making up the rest.

The macros' Liberty views are the kit's typical-only views, and they charge a
fixed energy on every clock edge, so the 42.8 mW follows the macros' clock
pins and not their accesses (1.345 pJ on each edge of each clock pin). The
four register files draw 21.0 mW in a window in which no word is spilled or
filled, and the payload RAMs, whose clocks are gated by bank, draw 1.43 mW of
internal power each against 2.42 mW for the ungated descriptor RAMs. All
macro figures here are estimates.

By unit
-------

The unit is the top instance, or the second level inside ``u_core``.
Synthesis flattened the logic, so its cells, and the buffers that the layout
added, carry no unit name and stand in rows of their own.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Macros (mW)
     - Registers (mW, flops)
   * - ``u_core/u_lookup``
     - 10.68
     - 10.18
     - 0.49, 550
   * - ``u_fill_fifo``
     - 10.58
     - 10.48
     - 0.10, 106
   * - ``u_spill_fifo``
     - 10.57
     - 10.48
     - 0.09, 102
   * - ``u_core/u_payload``
     - 6.53
     - 6.52
     - 0.00, 2
   * - ``u_core/u_desc``
     - 6.41
     - 5.12
     - 1.29, 1,480
   * - clock tree (no unit)
     - 5.32
     -
     -
   * - ``u_core/u_arrival``
     - 3.26
     -
     - 3.26, 2,441
   * - ``u_core/u_delivery``
     - 2.58
     -
     - 2.58, 2,597
   * - ``u_core/u_pages``
     - 2.08
     -
     - 2.08, 2,444
   * - ``u_dma``
     - 2.05
     -
     - 2.05, 2,096
   * - ``u_core/u_engine``
     - 1.52
     -
     - 1.52, 1,742
   * - repair buffers (no unit)
     - 1.39
     -
     -
   * - synthesized logic (no unit)
     - 1.12
     -
     -
   * - port buffers (no unit)
     - 0.29
     -
     -
   * - ``u_core/u_regs``
     - 0.24
     -
     - 0.24, 274
   * - all others
     - 0.24
     -
     - 0.08, 213

The others are remapped logic (0.08 mW), hold buffers (0.06 mW), the clock
controllers, the register block, the reset synchronizers, ``u_core/u_store``
and the ``scan_en`` and ``test_mode`` trees.

By register group
-----------------

A register group is the RTL register that a flop comes from. The routed
netlist keeps synthesis' names through the scan swap, so
``u_core/u_pages/link_q[17]$_DFFE_PP_`` belongs to ``u_core/u_pages/link_q``
whatever scan flop it became, and the flops that the RTL instantiates as kit
cells keep their instance names. The 14,047 flops fall into 435 groups.

The load fraction is the share of the group's clock cycles in the window
(7,228 on ``clk_core``, 8,031 on ``clk_dma``) after which any bit of the group
holds another value. A register whose enable is high but whose value stays
the same is not seen this way. Where the enable is one named signal, or a few
ORed, its share of cycles was measured too. The last column gives the load
fraction over the whole workload run, for comparison. Every group over
0.1 mW:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Flops
     - mW
     - Load in window
     - Enable in window
     - Load in whole run
   * - ``u_core/u_arrival/data_q``
     - core
     - 1,792
     - 2.504
     - 99.3%
     - 100% (``front_copy_q`` or ``back_copy_q``)
     - 80.8%
   * - ``u_core/u_pages/record_q``
     - core
     - 1,728
     - 1.464
     - 0
     - 0 (``record_we``)
     - 47.9%
   * - ``u_core/u_delivery/fifo_data_q``
     - core
     - 512
     - 0.493
     - 0
     - 0 (``read_valid_q``)
     - 47.9%
   * - ``u_core/u_delivery/data7_q``
     - core
     - 256
     - 0.443
     - 99.2%
     - 100% (``back_adv``)
     - 80.1%
   * - ``u_core/u_arrival/user_q``
     - core
     - 288
     - 0.412
     - 99.3%
     - 100% (as ``data_q``)
     - 80.5%
   * - ``u_core/u_delivery/out_data_q``
     - core
     - 256
     - 0.329
     - 99.2%
     - 100% (``out_load``)
     - 81.2%
   * - ``u_core/u_pages/link_q``
     - core
     - 384
     - 0.327
     - 0
     - 0 (``link_we`` or ``join_we_q``)
     - 1.6%
   * - ``u_dma/write_job_q``
     - dma
     - 264
     - 0.253
     - 0
     - 0 (``commit_write``)
     - 0
   * - ``u_dma/u_read_slice/entry_q``
     - dma
     - 262
     - 0.251
     - 0
     -
     - 0.6%
   * - ``u_dma/read_job_q``
     - dma
     - 264
     - 0.248
     - 0
     - 0 (``commit_read``)
     - 0.3%
   * - ``u_dma/desc_data_q``
     - dma
     - 256
     - 0.246
     - 0
     - 0 (``desc_want``)
     - 0
   * - ``u_core/u_engine/spill_desc_q``
     - core
     - 256
     - 0.221
     - 0
     -
     - 0
   * - ``u_core/u_engine/chip_desc_q``
     - core
     - 256
     - 0.220
     - 0
     -
     - 0.3%
   * - ``u_core/u_desc/last_desc_q``
     - core
     - 256
     - 0.220
     - 4.2%
     - 4.2% (``merge_load``)
     - 4.9%
   * - ``u_core/u_delivery/hold_data_q``
     - core
     - 256
     - 0.215
     - 0
     -
     - 1.3%
   * - ``u_core/u_lookup/valid_q``
     - core
     - 256
     - 0.214
     - 0
     - 0 (``tag_write`` or ``miss_abort``)
     - 0.3%
   * - ``u_core/u_arrival/keep_q``
     - core
     - 224
     - 0.200
     - 30.7%
     - 100% (as ``data_q``)
     - 17.7%
   * - ``u_core/u_engine/host_q``
     - core
     - 209
     - 0.187
     - 0
     -
     - 0
   * - ``u_core/u_desc/read5_q``
     - core
     - 213
     - 0.182
     - 3.9%
     -
     - 4.7%
   * - ``u_core/u_desc/prev_desc_q``
     - core
     - 213
     - 0.182
     - 4.2%
     - 4.2% (``merge_load``)
     - 4.9%
   * - ``u_core/u_engine/sp_range_q``
     - core
     - 180
     - 0.158
     - 0
     -
     - 0
   * - ``u_core/u_lookup/lru_q``
     - core
     - 192
     - 0.156
     - 0
     - 4.2% (``touch_q`` or ``tag_write``)
     - 0.4%
   * - ``u_core/u_desc/range_q``
     - core
     - 180
     - 0.154
     - 0
     -
     - 1.0%
   * - ``u_dma/u_write_slice/out_data``
     - dma
     - 145
     - 0.146
     - 0
     -
     - 0
   * - ``u_dma/u_write_slice/spare_data_q``
     - dma
     - 145
     - 0.139
     - 0
     - 100% (not ``spare_valid_q``)
     - 0.0%
   * - ``u_dma/fill_data``
     - dma
     - 128
     - 0.123
     - 0
     - 100% (``push_free``)
     - 1.2%
   * - ``u_core/u_engine/ahead_word_q``
     - core
     - 128
     - 0.110
     - 0
     -
     - 0
   * - ``u_core/u_engine/record_word_q``
     - core
     - 128
     - 0.110
     - 0
     -
     - 0
   * - ``u_core/u_engine/rx_word_q``
     - core
     - 128
     - 0.110
     - 0
     -
     - 1.0%
   * - ``u_core/u_engine/out_data_q``
     - core
     - 128
     - 0.110
     - 0
     -
     - 0.3%
   * - ``u_core/u_delivery/queue_seq_q``
     - core
     - 128
     - 0.102
     - 0
     -
     - 1.9%
   * - ``u_core/u_desc/length_q``
     - core
     - 128
     - 0.101
     - 4.2%
     -
     - 4.9%

The window is the in-order stream at full rate (7,170 beats in and out over
7,170 cycles, 300 segments, no miss), so the arrival pipeline and the
delivery output load in almost every cycle, the descriptor registers once a
segment (4.2%), and the page manager, the spill and fill engine, the delivery
FIFO and the whole dma half not at all. 374 of the 435 groups (9,667 flops,
8.46 mW) hold their value through the window. The enables show what the load
fraction misses: ``lru_q`` is written in 4.2% of cycles with the value it
already holds, and the load enables of ``spare_data_q`` and ``fill_data`` are
open in every cycle while their inputs hold still.

A flop that holds costs 0.86 uW on ``clk_core`` and 0.98 uW on ``clk_dma`` in
the table, nearly all of it in its clock pin, against 1.40 uW for a flop of
``data_q``, whose bits change in half of the cycles.

Groups worth a clock gate
-------------------------

The groups of at least 0.1 mW that load in under 10% of the window's cycles
are 27 groups with 7,323 flops and 6.44 mW, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups (flops)
     - Flops
     - mW
     - Load in window
     - Load in whole run
   * - ``u_core/u_pages``
     - ``record_q`` (1,728), ``link_q`` (384)
     - 2,112
     - 1.79
     - 0
     - 1.6 to 47.9%
   * - ``u_dma``
     - ``write_job_q`` (264), ``read_job_q`` (264),
       ``u_read_slice/entry_q`` (262), ``desc_data_q`` (256),
       ``u_write_slice/out_data`` (145), ``u_write_slice/spare_data_q`` (145),
       ``fill_data`` (128)
     - 1,464
     - 1.41
     - 0
     - 0 to 1.2%
   * - ``u_core/u_engine``
     - ``spill_desc_q`` (256), ``chip_desc_q`` (256), ``host_q`` (209),
       ``sp_range_q`` (180), ``ahead_word_q``, ``record_word_q``,
       ``rx_word_q``, ``out_data_q`` (128 each)
     - 1,413
     - 1.23
     - 0
     - 0 to 1.0%
   * - ``u_core/u_desc``
     - ``last_desc_q`` (256), ``read5_q`` (213), ``prev_desc_q`` (213),
       ``range_q`` (180), ``length_q`` (128)
     - 990
     - 0.84
     - 0 to 4.2%
     - 1.0 to 4.9%
   * - ``u_core/u_delivery``
     - ``fifo_data_q`` (512), ``hold_data_q`` (256), ``queue_seq_q`` (128)
     - 896
     - 0.81
     - 0
     - 1.3 to 47.9%
   * - ``u_core/u_lookup``
     - ``valid_q`` (256), ``lru_q`` (192)
     - 448
     - 0.37
     - 0
     - 0.3 to 0.4%

A gate that stays closed through the window would take most of a group's
figure and part of the power of the leaf buffers (4.39 mW in all), against
about 1.5 uW for each gate (the tag gates draw 1.53 to 1.59 uW). The engine, dma and lookup groups load in at most 1.2% of the whole
run too, so they gain in any traffic. ``record_q`` and ``fifo_data_q`` load
in 47.9% of the whole run's cycles, one entry at a time, so a gate for each
entry (64 entries of 27 bits in ``record_q``) would keep most of the gain in
the out-of-order phases, where one gate for the group would not. The
descriptor groups load once a segment, on ``merge_load`` or on a stage
enable ANDed with the header flags, and either can drive a gate as it is.
The arrival and delivery
data paths (``data_q``, ``user_q``, ``data7_q``, ``out_data_q``) load in
99% of the cycles and gain nothing.

The register files' clocks run in every cycle although the FIFOs stay empty
in the window, and by their views they draw more (21.0 mW) than all the
registers together, so they are the larger candidate if the real macros
charge their clock pins as the views do.

How the load fraction was measured
----------------------------------

``scripts/register_activity.py`` builds the locked testbench with the RTL of
``design.json``, the kit's cell models and the kit's RAM models in Verilator
5.046 (``--timing --public-flat-rw``) around a harness of its own,
``scripts/register_activity.cpp``. The kit's RAM models OR the write data
into the stored word, so the script uses copies in its build folder that
store the word. It runs ``+verilator+seed+1 +test=workload +period_ns=1.111``
as sign-off does (``clk_dma`` runs at 1.0 ns in the bench). The harness
compares every group's variable after each time step, counts the rising
edges of each domain clock in the window, and books a change to the clock
that rose in that step. A group that never changes takes its unit's clock.
No group changed in the window between clock edges.

The run printed the same window as sign-off's runs (``FIGURE power_from_ns
2035``, ``FIGURE power_to_ns 10066``) and the same 39,456 cycles, and every
one of the 435 groups was found in the RTL. The four-state simulator built and
passed the same bench too, but its random draws differ from Verilator's, so
its window fell at 2040 to 10611 ns (40,348 cycles), which is not sign-off's.
Verilator was used for that reason.

What was not measured
---------------------

- The load fractions come from the RTL, not from the routed netlist that
  sign-off simulated. The stimulus is the same, as the window shows, but
  bits that synthesis dropped are compared in the RTL and carry no flop.
- Enables were probed for the 17 groups whose enable is one signal or a few
  ORed. The others load on compound conditions and have the load fraction
  alone.
- The savings of a gate are estimates from the table's per-flop figures. No
  gated netlist was built or run.
- Glitch power is left out, as sign-off leaves it out.
- The logic cells carry no unit name, so the 2.95 mW of logic and the
  5.32 mW of clock tree were not split by unit.
- The macros' figures are estimates twice over: the kit's typical-only views
  on the Liberty side, and the specification's fixed powers on top.
- Only the power window was judged. The out-of-order phases of the workload,
  in which the page manager and delivery FIFO load, are not part of the
  signed-off figure.
