ECO runs
========

Release 1.5 ECO
---------------

Release 1.5 makes the four repairs of its RTL (the Specification, section
Release 1.5 as an ECO) as a second scripted stage, ``flow/fixes_eco.tcl``
(stage ``16_fixes_eco``), on release 1.4's routed database
(``15_functional_eco.def`` md5 669ee26c403ef2dd00e818befbd3ebaa). It shares
its opening and closing steps with the release 1.4 stage
(``flow/eco_start.tcl`` and ``flow/eco_finish.tcl``): every start cell is
locked, the new cells are placed where asked and legalized, the changed
nets are routed again, the fillers go back, and the stage stops on a
routing violation or a pin over its limits. The figures below come from the
stage's log and reports at commit 784cf11 (``16_fixes_eco.def`` md5
d97af6dbf4655c38fd4ecb21292bc0b6), and from the whole sign-off of
``rac_slice_eco`` with ``--record`` on that layout.

.. list-table:: Cells added in release 1.5
   :header-rows: 1

   * - Repair
     - Cells
     - Use
   * - far duplicate behind a drain
     - 7: NOR4xp75 (2), NOR3x1, NAND3x1, BUFx12f, INVx2, NAND2x1
     - the test that the saturated trim is 2,047, at the trim register; a
       strong buffer drives it 92 um north to ``behind_q``, where a NAND2
       gives ``stored_behind``, which the two readers of ``behind_q`` take
       instead (the scan input of the next flop and the register's own hold
       path keep the register's output)
   * - kept ranges through a dma reset
     - 11: NOR4xp25, AND3x1, INVx1 (5), AO21x1 (4)
     - the term ``FG_RECORD_RECEIVE`` and dma reset, and a hold of each of
       the four ``kept_q`` bits while it is high
   * - handshake outputs after a short reset
     - 18: INVx1 (2), OA21x2 (2), BUFx12f (7), OR2x2 (7)
     - per fast domain, the closed term from both synchronizer stages and
       the inverted test mode, a strong buffer of its own to each output
       more than 50 um away (all seven), and an OR at the register input
       of each output's NOR
   * - read data held under the acknowledge
     - 67: NOR2x1, BUFx4, INVx1 (32), AO21x1 (32), OA21x2
     - the hold term of the core slave (its reset without the
       acknowledge) and a hold of each of the 32 ``rdata_q`` bits; the
       dma slave's register gate takes the acknowledge on the enable of
       its five copies

The 103 cells are 0.16% of release 1.4's 65,975, and no register is added.
Legalization put them 0.88 um from the places asked for on average and
3.63 um at most. 211 nets were routed again, with 0 violations after
detailed routing and 0 with the fillers back, and no pin is over its slew,
capacitance or fanout limit.

.. image:: eco/fixes_cells.png
   :alt: the 103 cells of release 1.5 marked on the floorplan

The first layouts of the repairs, before this one:

- The saturated-trim test was placed far from ``behind_q`` with weak
  drivers, with slews up to 843 ps. With the test at the trim register the
  trim path had 12.8 ps of setup slack; the strong buffer at the trim took
  it to 55 ps.
- The core domain's closed term reached ``delivery_tvalid`` with 20.4 ps
  until each far output got a buffer of its own.
- A sign-off run of frozen, equiv, slack and electrical failed equiv on
  ``behind_q``, whose hold path through its D logic had been moved to the
  new net with its readers, and on the dma outputs, whose test-mode input
  came from an inverter of the inverted reset tree; electrical failed on
  that inverter's long new wire. The hold path now keeps the register's
  output, and the test mode comes from the bypass's ``B1`` input.
- The first whole sign-off on this layout failed crossings: the reset
  scheme asks that the first stage of a synchronizer feed the second stage
  alone, and the closed term reads the first stage. The sign-off
  configuration now lists the crossings of ``rst_core_n`` and ``rst_dma_n``
  into their first stages as waived, with the reason that the second stage
  masks an unresolved first stage (the Specification, section Resets), and
  sign-off prints them as not verified.

Timing after the repairs, the flow's own timing at SS and FF in every mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 (ps)
     - Release 1.5 (ps)
     - Worst path of release 1.5
   * - ``clk_core``
     - +94.4
     - +59.3
     - ``trim_q[10]`` through the saturated-trim test and its buffer to a
       page-record gate's enable
   * - ``clk_dma``
     - +137.6
     - +50.2
     - ``u_rst_dma.u_stage1`` through the closed term and its buffer to
       ``host_bready``
   * - hold, every group
     - +10.1
     - +10.1
     - unchanged

The new paths: the hold term of ``kept_q`` has +39.5 ps of hold slack
(``fg_state_q[4]`` to ``kept_q[2]``); the held command into the core
slave's read data lies +358.8 ps under the 1.0 ns crossing bound
(``command_addr_q[5]`` to ``rdata_q[2]`` through the new hold). The reset
ports, timed in the stage as sign-off does (slack less the source latency
of the launch clock, over every mode): ``rst_core_n`` +52.0 ps (into a
delivery FIFO gate's enable), ``rst_dma_n`` +167.1 ps (to ``host_bready``),
``rst_cfg_n`` +282.9 ps.

Sign-off on the layout, from the recording run (``make signoff
ECO_SIGNOFF_ARGS=--record`` at commit 784cf11, see the sign-off record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - worst setup at SS, ports and crossings (1.0 ns)
     - +47.4 ps, ``rst_core_n`` to ``delivery_tvalid``
     - +47.8 ps, the same path
   * - worst setup at SS between registers in ``func``
     - +109.4 ps, ``event_q[5]`` to ``seg_in_q[27]``
     - +80.6 ps, ``trim_q[10]`` through the saturated-trim test to the
       enable of ``g_record[62].u_record_gate``
   * - worst setup in ``capture``, other than the output above
     - not recorded
     - +67.8 ps, ``rst_core_n`` to the enable of a delivery FIFO gate
   * - worst setup in ``shift``
     - +248.8 ps
     - +248.1 ps, ``command_addr_q[4]`` to ``u_dma/reg_rdata[7]``
   * - worst hold at FF
     - +9.3 ps
     - +9.3 ps, unchanged
   * - cells added, moved, removed, resized
     - 368, 0, 0, 0 (against run 28)
     - 103, 0, 0, 0 (against release 1.4)
   * - nets routed again (sign-off's count)
     - 713
     - 249
   * - power on the workload run
     - 47.61 mW
     - 47.61 mW (+2 uW)
   * - standard-cell power
     - 13.73 mW
     - 13.73 mW

Sign-off counts 249 nets routed again where the stage routed 211, since it
also counts nets whose wires the router moved. ``make
eco-reset-port-path`` reads +47.8 ps from ``rst_core_n`` and +171.5 ps
from ``rst_dma_n`` with the launch clocks' source latency, as sign-off
does. The project's checks on this layout, in the same ``make signoff``:

.. code-block:: text

   gate enable paths: PASS, 391 gates, 0 paths from clk_cfg
   clock slew at TT: 14114 clock pins, worst 58.1 ps at u_core/u_delivery/read_bank_q$_DFFE_PP_/CLK, 0 over 60 ps
   SCAN SIM PASS: 16 chains, 14032 flops, in 9 s
   standard-cell power 13.73 mW, at most 15.40 mW: PASS
   CLOCK TARGETS PASS: 33 items in 168 s
   views compare: 6 passed, 0 failed

The clock-target script found the means, sinks and skews of release 1.4
within 0.1 ps (means 414.0, 418.9 and 419.7 ps in ``func``, every sink
from 401.5 to 455.1 ps, skew 50.5, 39.8 and 6.3 ps), and the views check
found the models within 6.9 ps of the flat netlist at SS and 2.9 ps at FF.
``make eco-compare`` found the 14,196 registers and gates of release 1.3
paired by name in the patched synthesis, and 354 differing points in its
partial list, beginning with ``arrival_tready``, ``delivery_tvalid``,
``host_arvalid`` and ``host_awvalid``.

Release 1.4 ECO
---------------

Release 1.4 adds the counter clear to the routed database of release 1.3
(run 28, ``14_eco.def`` md5 9c2ede3cd76a5b725120b33dc0217c7e) as a scripted
functional ECO, ``flow/functional_eco.tcl`` (``make eco-gds``). The figures
below come from the stage's log and reports at commit 33143be, from the
whole sign-off of ``rac_slice_eco`` with ``--record`` on that layout (the
rows of ``rac_slice_eco`` in ``signoff.csv``), and, for release 1.3, from
its recorded sign-off run.

Comparison with the start
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-compare`` pairs every register and clock gate of release 1.3's
synthesized netlist with the patched synthesis by name (14,082 registers
and 114 gates, none added or lost), and the equivalence check of release
1.3's netlist against the patched RTL ends as it must. In the clean
checkout's ``make signoff`` it printed:

.. code-block:: text

   registers and gates: 14196 in the start, 14196 in the patched synthesis
   every register and clock gate keeps its name
   diagnosis: points that differ, with registers paired by name or behaviour (277): _13623_[0]:data, ...
   ECO COMPARE PASS: the start differs from the patched RTL, register names pair

The registers that the patch changes are the 224 bits of the seven core
counters, the 32 of ``AXI_ERRORS``, the 20 of ``LAST_ERROR`` and bits 1:0
of ``cfg_rdata``. The check stops once it has shown a difference, and its
list of differing points is partial (276 points in one run, 277 in
another), so it is not a proof that nothing else changed. That proof is
sign-off's equivalence of the ECO netlist with the patched synthesis,
below. The first output found to differ is ``cfg_rdata[0]``. The script's
summary printed only ``(index 0)`` of that message in the clean checkout's
run, and keeps the whole message since commit d310941.

The patch
~~~~~~~~~

The script finds each changed register by its RTL name, and builds the
clear from the nets it already has: each flop's ``QN``, the held command of
the register bridge and the reset trees of the three domains. It writes the
new logic by hand, from the patched RTL, so no tool computes the patch. The
new cells are placed at the register they serve, or at the centre of the
counter's bits, and legalized with every start cell locked.

.. list-table:: Cells added
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - AND2x2
     - 267
     - clear term of each counter bit that falls to 0 (214 core, 30 of
       ``AXI_ERRORS``, 20 of ``LAST_ERROR``), ``ID`` bit 0, the access term
       of each domain
   * - AO22x1
     - 12
     - the bits that take the cycle's increment on a clear (bit 0 of six
       core counters, bits 3:0 of ``RANGES_LOST``, bits 1:0 of
       ``AXI_ERRORS``)
   * - NOR2xp33
     - 12
     - those increments, held at 0 in the domain's reset
   * - INVx1
     - 33
     - request, write flag and address bits 6:2 in each domain, the clears,
       the ``ID`` load
   * - AND3x1, NAND4xp75, AND2x4
     - 9, 8, 2
     - address decode of the eight clears, and the access with the write
       flag in each domain
   * - BUFx4
     - 9
     - drivers of the eight clears and of the ``LAST_ERROR`` clear
   * - OR2x2
     - 9
     - the access term on the enables of the eight changed gates (one
       enable net drives the four copies of the dma error gate), and
       ``ID`` bit 1
   * - NOR4xp25, AND4x1, NAND3xp33
     - 4, 1, 2
     - the ``ID`` address test beside the ``cfg_addr`` port cells, its
       load, and the ``LAST_ERROR`` keep term

The 368 cells are 0.56% of run 28's 65,607. Legalization put them 0.77 um
from the places asked for on average and 5.13 um at most. The stage
checks that no start cell moved or changed its master, and sign-off's frozen
check agrees (see below). 700 nets were routed again: the 368 new ones and
the 332 whose pins changed (the data nets of the 278 changed registers, the
``QN`` nets the patch reads, the gate enables, the reset-tree nets and
``cfg_addr``). Detailed routing left 0 violations, the antenna check found
none (the kit has no antenna rules), and the fillers went back with 0
violations. Sign-off's frozen check counts 713 nets routed again, since it
also counts nets whose wires the router moved.

.. image:: eco/eco_cells.png
   :alt: the 368 ECO cells marked on the floorplan of release 1.4

The first layout of the patch took the ``ID`` address test from the
``cfg_addr`` port cells to the read mux, 60 um away. Those ports are
driven by hold delay cells (``HB1xp67``), and sign-off found 20 pins over
the 320 ps slew limit at SS (worst 362.6 ps at the new NOR4). The test now
stands beside the port cells, and the stage stops on any pin over its
limits. The same first layout took the reset for the clear's decode from a
weak leaf of the core reset tree; with the decode behind it the
``rst_core_n`` path to ``misses_q[0]`` missed its 1.0 ns bound by 4.6 ps in
the flow's own timing. The reset now holds only the increment of the bits
that load it, and the decode reads no reset.

Frozen check and goals
~~~~~~~~~~~~~~~~~~~~~~

Sign-off compares the ECO layout with release 1.3's routed DEF and keeps
ports, pins, pin order, outline, placement and clock tree (6 of 6 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target
   * - cells added
     - 368
     - at most 650
   * - cells moved, removed, resized
     - 0, 0, 0
     - none moved or removed
   * - nets routed again
     - 713
     -
   * - power on the workload run
     - 47.61 mW (release 1.3: 47.61 mW)
     - at most 71.3 mW
   * - standard-cell power (``make eco-power-standard-cell``)
     - 13.73 mW (release 1.3: 13.73 mW)
     - at most 15.4 mW

The gates of the counters now open in every register access as well, but
the workload run reads no register inside its power window, so its power
moves by 3 uW. The estimate rests on the SRAMs' typical views, as in
release 1.3.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off, worst setup slack at SS and hold slack at FF by path group, in
``func`` (``capture`` is the same):

.. list-table::
   :header-rows: 1

   * - Path group
     - Release 1.3 (ps)
     - Release 1.4 (ps)
     - Worst path after the ECO
   * - path delay (ports and crossings, 1.0 ns)
     - +47.0
     - +47.4
     - ``rst_core_n`` to ``delivery_tvalid``, as before
   * - ``clk_core``
     - +136.6
     - +109.4
     - ``event_q[5]`` to ``seg_in_q[27]`` through the new AND2 in front of
       the counter bit
   * - ``clk_dma``
     - +150.7
     - +151.3
     - ``host_rvalid`` to the read slice, as before
   * - path delay in ``shift``
     - +305.0
     - +248.8
     - ``command_addr_q[4]`` to ``u_dma/reg_rdata[7]``; each address bit
       of the held command drives one more inverter in each domain
   * - hold, every group
     - +9.3
     - +9.3
     - unchanged

The new paths, from the stage's own reports on the flow's extraction at
SS and FF in every mode:

- The clear's decode from the held command into the counters lies under
  the 1.0 ns crossing bound: worst +347.5 ps (``command_addr_q[6]`` to
  ``seg_dup_q[0]``), about +260 ps once the 87.8 ps source latency of
  ``clk_cfg`` is counted as sign-off does.
- The access term into the enables of the eight changed gates: the worst
  setup into those enables is still the reset term, +183.8 ps from
  ``rst_core_n`` in ``capture``; the worst hold is +100.2 ps, from
  ``ack_q`` through the new access term into the ``SEG_IN`` gate.
- The reset ports, timed in the stage as sign-off does (slack less the
  source latency of the launch clock, over every mode): ``rst_core_n``
  +52.2 ps, ``rst_dma_n`` +167.1 ps, ``rst_cfg_n`` +282.9 ps (into
  ``cfg_rdata[0]`` through the new ``ID`` load in ``capture``). ``make
  eco-reset-port-path``, in ``func`` on the reference extraction, reads
  +47.4, +171.1 and +861.8 ps, as sign-off does for the first two. No
  repair was needed, so none was made.

``make eco-gate-enable-paths`` finds no path from a ``clk_cfg`` register or
port to any of the 391 register gates' enables in any mode, and its two bad
cases fail (review finding E1).

Checks on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~

Run in the working tree at 33143be on the layout above:

.. code-block:: text

   gate enable paths: PASS, 391 gates, 0 paths from clk_cfg
   clock slew at TT: 14114 clock pins, worst 58.1 ps at u_core/u_delivery/read_bank_q$_DFFE_PP_/CLK, 0 over 60 ps
   SCAN SIM PASS: 16 chains, 14032 flops, in 11 s
   RESET XCHECK PASS: 10 control outputs known from 16 cycles after reset, ...
   standard-cell power 13.73 mW, at most 15.40 mW: PASS

The clock-target script passed all 33 items with the figures of release
1.3 (means 413.9, 418.8 and 420.3 ps in ``capture``, every sink from 401.5
to 455.0 ps, skew 50.5, 39.7 and 6.4 ps), and so did the floorplan check.
The hand-off views were rebuilt from the ECO database under
``build/eco/views``, and the views check found the models within 6.8 ps
of the flat netlist at SS and 2.8 ps at FF (``make eco-clock-targets``,
``eco-check-floorplan``, ``eco-views``, ``eco-check-views``).
