Power of release 1.3
====================

Release 1.3 opens each tag macro's clock gate on that macro's own ``ce``
(the Specification, section Register files and descriptor macros). Up to
release 1.2 the gate's enable was a register at 1 in every cycle but the one
before a tag write, so the four tag macros took every edge of ``clk_core``.
In the workload the new gates are open in 4.2% of the power window's cycles
and 12.1% of the whole run (``make register-activity POWER_TABLE=`` on the
RTL of 4ffdb62), against every cycle before.

On run 28, the layout of release 1.3, the whole sign-off run with
``--record`` gives 47.61 mW (``power_mw``), 23.21 mW from Liberty and
the same fixed 24.4 mW of the macros, against 56.46 mW in release 1.2 and
the goal of 71.3 mW. The standard cells draw 13.73 mW against 13.91 mW in
release 1.2 and the goal of 15.4 mW (``make power-standard-cell`` on the
run's instance table). The macro figures rest on the kit's typical-only
views and are estimates.

.. list-table:: By cell kind, from the instance tables of the whole sign-off runs of run 18 and run 28 (``make power-breakdown``)
   :header-rows: 1

   * - Part
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - four tag RAMs
     - 10.18
     - 1.68
   * - four payload RAMs
     - 6.54
     - 6.36
   * - two descriptor RAMs
     - 0.76
     - 0.76
   * - four register files
     - 0.67
     - 0.67
   * - registers
     - 5.92
     - 5.84
   * - clock tree
     - 4.09
     - 3.94
   * - clock gates
     - 0.88
     - 0.81
   * - other logic
     - 3.01
     - 3.13
   * - standard cells
     - 13.91
     - 13.73
   * - all, from Liberty
     - 32.06
     - 23.21
   * - fixed macro powers
     - 24.4
     - 24.4
   * - ``power_mw``
     - 56.46
     - 47.61

The tag RAMs give 8.50 mW of the 8.85 mW saved. Each tag macro now draws
0.42 mW, of which 0.13 mW is leakage, where it drew 2.54 to 2.55 mW. The
standard cells change little: the descriptor checks add 35 registers and
their logic, and the tag gates' enable register and the engine's
tag-prepare state are gone.

Power of release 1.2
====================

Release 1.2 puts 9,861 of the 14,047 registers, the four register files and
the two descriptor macros behind clock gates (the Specification, section
Clock gating of registers and memories). On its layout (run 18) the whole
sign-off run of ``make signoff`` in a clean checkout of bf4ea50 gives
56.46 mW (``power_mw``) on the unchanged workload run, 32.06 mW from
Liberty and the same fixed 24.4 mW of the macros. That is 36.7% below the
89.2 mW of release 1.0 (89.43 mW in release 1.1), against the goal of
71.3 mW. The standard cells draw 13.91 mW against 22.04 mW, 36.9% less,
against the goal of 15.4 mW (``make power-standard-cell`` on the run's
instance table). Run 17, whose sign-off failed on clock slew (see the run
record Sign-off runs), gave 56.26 mW and 13.71 mW. All macro figures rest
on the kit's typical-only views and are estimates.

What the power check measures
-----------------------------

The check takes the activity of the whole workload run, 0 to 43,835 ns
(39,456 ``clk_core`` cycles). The configuration gives the power check no
window, and the workload's command line in the check's activity folder
carries none. The record of release 1.0 below first said that the check
took the full-rate window, which was wrong for every release. The workload,
its plusargs and the configuration are as in release 1.0, so the releases
compare. The full-rate window is 7,228 of the run's 39,456 ``clk_core``
cycles, and the drain, reordering and miss phases take most of the rest,
so the whole-run open shares below are the ones that the figure follows.

By cell kind
------------

Both columns are read by ``make power-breakdown`` from the instance table of
a whole sign-off run (release 1.0: run 12, commit 6931983; release 1.2:
run 18, commit bf4ea50).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.2 (mW)
     - Cells in release 1.2
   * - four register files
     - 20.96
     - 0.67
     - 4
   * - two descriptor RAMs
     - 5.12
     - 0.76
     - 2
   * - four tag RAMs
     - 10.18
     - 10.18
     - 4
   * - four payload RAMs
     - 6.52
     - 6.54
     - 4
   * - registers
     - 13.76
     - 5.92
     - 14,047 flops
   * - clock tree
     - 5.32
     - 4.09
     - 746 buffers
   * - clock gates
     - 0.014
     - 0.88
     - 377
   * - other logic
     - 2.95
     - 3.01
     - 47,896
   * - standard cells
     - 22.04
     - 13.91
     -
   * - all, from Liberty
     - 64.83
     - 32.06
     -
   * - fixed macro powers
     - 24.4
     - 24.4
     -
   * - ``power_mw``
     - 89.23
     - 56.46
     -

The register files and the descriptor macros give 24.65 mW of the 32.77 mW
saved. The registers give 7.84 mW, and the tree 1.23 mW, less the 0.87 mW
that the gates themselves draw. The tag and payload RAMs are unchanged,
because their gates are those of release 1.0.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 (mW)
     - Release 1.2 (mW)
     - Registers, 1.0 and 1.2 (mW)
   * - ``u_core/u_lookup``
     - 10.68
     - 10.33
     - 0.49, 0.07
   * - ``u_fill_fifo``
     - 10.58
     - 0.49
     - 0.10, 0.10
   * - ``u_spill_fifo``
     - 10.57
     - 0.39
     - 0.09, 0.09
   * - ``u_core/u_payload``
     - 6.53
     - 6.57
     - 0.00, 0.00
   * - ``u_core/u_desc``
     - 6.41
     - 1.01
     - 1.29, 0.15
   * - clock tree (no unit)
     - 5.32
     - 4.09
     -
   * - ``u_core/u_arrival``
     - 3.26
     - 3.28
     - 3.26, 3.28
   * - ``u_core/u_delivery``
     - 2.58
     - 1.65
     - 2.58, 1.41
   * - ``u_core/u_pages``
     - 2.08
     - 0.34
     - 2.08, 0.20
   * - ``u_dma``
     - 2.05
     - 0.31
     - 2.05, 0.19
   * - ``u_core/u_engine``
     - 1.52
     - 0.48
     - 1.52, 0.33
   * - repair buffers (no unit)
     - 1.39
     - 1.47
     -
   * - synthesized logic (no unit)
     - 1.12
     - 1.09
     -
   * - port buffers (no unit)
     - 0.29
     - 0.25
     -
   * - ``u_core/u_regs``
     - 0.24
     - 0.03
     - 0.24, 0.02
   * - all others
     - 0.24
     - 0.29
     -

A unit's figure in release 1.2 includes its gates. Of the registers that
remain, the arrival and delivery data paths (``data_q``, ``user_q``,
``keep_q``, ``data7_q``, ``out_data_q``) draw 3.94 mW and stay on the domain
clock, because they load in 99% of the full-rate cycles. The delivery FIFO
entries (``fifo_data_q``) still draw 0.19 mW, because their gates are open
in 24% of the run's cycles.

Gated groups and their open share
---------------------------------

``make register-activity`` measured, in the RTL on the same workload run,
the share of each gate's clock cycles in which its enable was high, for the
full-rate window (2035 to 10066 ns) and for the whole run. It ran on commit
35a063e with the instance table of run 17 in 71 s, and found all 97 register
gates and 11 memory gates. Every gate's count of gated clock edges equalled
its open count, and ``test_enable`` stayed low throughout. The whole-run
share includes the reset cycles, in which every register gate is open.

.. list-table:: Register gates by unit
   :header-rows: 1

   * - Unit
     - RTL gates (layout copies in run 18)
     - Flops behind
     - Open in window
     - Open over the run
     - Registers of the unit, 1.0 and 1.2 (mW)
   * - ``rac_page_mgr``
     - 67 (81)
     - 2,256
     - 0
     - record entries 0.1 to 5.4% (mean 0.9%), links 5.0%, others 0.1 to 0.2%
     - 2.08, 0.20
   * - ``rac_delivery``
     - 5 (70)
     - 1,879
     - 0
     - FIFO entries 24.0% each, walk 48.6%, queue 3.9%, hold 1.4%
     - 2.58, 1.41
   * - ``rac_desc_pipe``
     - 5 (47)
     - 1,409
     - 4.2%
     - 5.0%
     - 1.29, 0.15
   * - ``rac_spill_fill_core``
     - 1 (64)
     - 1,582
     - 0
     - 11.7%
     - 1.52, 0.33
   * - ``rac_tag_lookup``
     - 2 (16)
     - 512
     - 4.2%
     - 5.0%
     - 0.49, 0.07
   * - ``rac_core_regs``
     - 8 (9)
     - 263
     - ``seg_in_q`` 4.2%, others 0
     - 0.1 to 5.0%
     - 0.24, 0.02
   * - ``rac_arrival``
     - 1 (1)
     - 32
     - 4.2%
     - 5.0%
     - 3.26, 3.28
   * - ``rac_dma`` with its two AXI slices
     - 8 (65)
     - 1,928
     - 0
     - 0.1 to 3.5%
     - 2.05, 0.19
   * - all
     - 97 (353)
     - 9,861
     -
     -
     - 13.76, 5.92 (all registers)

.. list-table:: Memory gates
   :header-rows: 1

   * - Gate
     - Macros
     - Open in window
     - Open over the run
     - Macros, 1.0 and 1.2 (mW)
   * - ``u_spill_fifo``: ``u_write_gate``, ``u_read_gate`` (new)
     - 2 register files
     - 0, 0
     - 0.3%, 0.3%
     - 10.48, 0.29
   * - ``u_fill_fifo``: ``u_write_gate``, ``u_read_gate`` (new)
     - 2 register files
     - 0, 0
     - 1.1%, 1.3%
     - 10.48, 0.38
   * - ``u_desc_gate`` (new)
     - 2 descriptor RAMs
     - 8.3%
     - 10.2%
     - 5.12, 0.76
   * - payload bank gates (release 1.0)
     - 4 payload RAMs
     - 0
     - 58.7%
     - 6.52, 6.53
   * - tag gates (release 1.0)
     - 4 tag RAMs
     - 100%
     - 99.8%
     - 10.18, 10.18

The tag gates open in every cycle of the run, so the tag RAMs, at 10.18 mW
the largest part left, take every clock edge as in release 1.0. Why their
enables stay high was not examined in this release.

Against the estimate
--------------------

The Specification's estimate (section Clock gating of registers and
memories, Power) gave 53.1 mW and 10.8 mW of standard cells, for the
full-rate window. The check gives 56.46 and 13.91 mW over the whole run.
The clock tree and gates draw 4.97 mW where the estimate gave 2.76 mW,
because every gate copy took the place of a leaf buffer, so the tree above
the copies still runs in every cycle and the copies add their own 0.87 mW.
The registers draw 5.92 mW where the estimate gave 5.12 mW, and the
register files and descriptor macros 1.43 mW where it gave 1.20 mW, mostly
because several gates are open for far more of the whole run than of the
window (the delivery FIFO, the drain walk and the engine).

Timing, drop and power, before and after
----------------------------------------

Release 1.1 has the RTL of release 1.0 and is the layout that release 1.2
starts from. Both columns are from whole sign-off runs in clean checkouts
(release 1.1: run 15, commit 3fcc3c1; release 1.2: run 18, commit
bf4ea50). The power and the static drop are judged once, in ``func`` at
SS on the workload run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup, 1.1 and 1.2 (ps)
     - Worst hold, 1.1 and 1.2 (ps)
   * - ``func``
     - SS
     - +68.2, +44.9
     - +21.3, +20.9
   * - ``func``
     - FF
     - +232.6, +234.4
     - +10.2, +10.4
   * - ``shift``
     - SS
     - +305.5, +327.6
     - +21.3, +20.9
   * - ``shift``
     - FF
     - +669.0, +672.0
     - +10.2, +10.4
   * - ``capture``
     - SS
     - +68.2, +44.9
     - +21.3, +20.9
   * - ``capture``
     - FF
     - +232.6, +234.4
     - +10.2, +10.4

.. list-table::
   :header-rows: 1

   * - Figure, ``func`` at SS
     - Release 1.1
     - Release 1.2
   * - ``power_mw``
     - 89.43
     - 56.46
   * - static drop, VDD
     - 1.88%
     - 1.87%
   * - static drop, VSS
     - 1.83%
     - 1.83%

The worst setup path in ``func`` and ``capture`` is in both releases the
output path from ``rst_core_n`` through the reset gate of
``delivery_tvalid``, whose 1.0 ns budget the gating does not touch. It is
23.3 ps worse in run 18, which was not examined further. The worst path
between registers is +69.9 ps, in the descriptor merge
(``u_core/u_desc/last_desc_q`` into ``range_start_rel_q``), against
+94.4 ps in release 1.1. The worst drop on VDD is 11.8 mV in both
releases.


Power of release 1.0
====================

Release 1.0 is signed off at 89.2 mW (``power_mw``) on the workload run
(``+test=workload``, ``clk_core`` at 1.111 ns and ``clk_dma`` at 1.0 ns),
in mode ``func`` at the SS corner. This record first said that the check
takes the run's full-rate window (2035 to 10066 ns). It takes the whole
run, 0 to 43,835 ns (see What the power check measures, under Power of
release 1.2), so the figures below for the window describe the full-rate
phase alone, and the whole-run load fractions are the ones that match the
signed-off figure. The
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
- The groups were ranked by their load in the full-rate window, while the
  signed-off figure covers the whole run, in which the page manager and
  the delivery FIFO load too (the last column).
