Mutants of the gated RTL
========================

The RTL of release 1.2 puts most registers, the register files and the
descriptor macros behind clock gates (the specification's section Clock
gating of registers and memories). Each gate opens on the load enable that
its registers already have, so the enable now stands twice, once in the
gate and once in the register's own logic. A mutant in either copy is
hidden by the other as long as the gate works, and the draw on the gated
RTL left more survivors than release 1.1's did. This record gives the
draw, the testbench cases that take the gates out of the way, and what is
known of each survivor.

The sign-off bars are 26 of 30 mutants drawn over all modules (85%) and 14
of 20 drawn in control logic. At a release only the design's own testbench
counts, so the cases ``victim_busy``, ``gates_open`` and ``write_errors``,
first written for a separate testbench, now run inside it, and that
testbench and its entry in the sign-off configuration are gone.

The draw
--------

Sign-off takes at most twelve runs, and the testbench already had twelve.
Each new case therefore follows an existing test in the same simulation,
which is left exactly as it was (the specification, section Testbench
runs). The run of the RTL and testbench of release 1.3 (commit 813f87d,
RTL ``md5sum rtl/*.sv | md5sum`` ``c566dd86bf687331786b7b4a7df3bd17``)
was:

.. code-block:: text

   signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/mutants -j 4

Mutant 9 was set aside and replaced by mutant 30. An earlier run of the
same command, before the descriptor checks and ``host_descriptors``
(RTL ``e3e01a328c2224e8503e51137dd9126b``, uncommitted), gave the same
figures and survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs passed, 148 s with the build
   * - coverage
     - lines 98.9% (1,945 of 1,966), branches 98.4% (963 of 979)
   * - mutants, all modules
     - 27 of 30 (90%), passed, 9 set aside
   * - mutants, control logic
     - 18 of 20, 2 proved equal (90%), passed
   * - survivors
     - 8, 17, 29 (all modules), 94, 97 (control logic)

The release run of release 1.3 (``--release``, at commit 8013dec on run 28;
``runs/signoff.rst``), which counts the design's own testbench alone, gave
the same figures and the same survivors: 27 of 30 with mutant 9 set aside,
and 18 of 20 with mutants 90 and 92 proved equal by sign-off.

Mutants 5, 23 and 24 are caught by ``test=pages,gates_open`` and mutant 11
by ``test=victim,victim_busy``, all four by the design's own testbench. The
mutants stage took 559 s. ``test=ranges,host_descriptors`` catches no
survivor. Each run's time without a mutant, from the
simulator's own report in an earlier run of the same testbench on this RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Core cycles
   * - ``test=workload``
     - 0.94
     - 39,456
   * - ``test=ranges``
     - 0.29
     - 13,309
   * - ``test=victim,victim_busy``
     - 0.34
     - 17,719
   * - ``test=spill``
     - 1.48
     - 72,787
   * - ``test=pages,gates_open``
     - 1.55
     - 55,865
   * - ``test=errors,write_errors``
     - 1.14
     - 51,707
   * - ``test=resets``
     - 0.37
     - 11,122
   * - ``test=reset_spill_fill``
     - 0.88
     - 46,054
   * - ``test=random,seed=1``
     - 1.00
     - 48,331
   * - ``test=random,seed=2``
     - 1.04
     - 51,032
   * - ``test=modes``
     - 0.18
     - 9,114
   * - ``test=limits``
     - 3.00
     - 124,632

Together they take 12.2 s of the 40 s allowed. The first 91 lines of the
``victim`` run's log, up to the point where ``victim_busy`` follows, are
the same as in the run without it, and the workload run is unchanged.

Earlier runs
------------

Runs ``mut`` and ``mut2``, at commit f5411de, used the separate testbench.
Run ``mut`` named ``test=victim_busy`` alone in it, and run ``mut2`` all
three cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases in the separate testbench
     - All modules
     - Control logic
     - Set aside
     - Own testbench alone (all, control)
   * - ``mut``
     - ``test=victim_busy``
     - 25 of 30 (83.3%), open
     - 18 of 20, 2 proved equal (90%)
     - 9, 24
     - 80.0%, 90.0%
   * - ``mut2``
     - ``test=victim_busy``, ``test=gates_open``, ``test=write_errors``
     - 27 of 30 (90%), passed
     - 18 of 20, 2 proved equal (90%)
     - 9
     - 76.7%, 90.0%

Gates held open
---------------

``scan_en`` drives the test pin of every gate outside the clock
controllers. With ``test_mode`` low the controllers stay on the PLL
clocks, so raising ``scan_en`` alone runs the slice in ``func`` with every
gate open. The run ``test=gates_open`` does exactly that and then runs the
page test of the design's own testbench unchanged. Every register and
memory must then hold by its own enable, as in release 1.1, which had no
register gates. The unmutated RTL passes it, and so does every other test
of the design's own testbench that was run the same way (workload, ranges,
victim, spill, errors, reset_spill_fill, limits and random with seed 1). The page
test was chosen because it fills every slot of a page: the record reads
stall the fill FIFO while its register files take an edge in every cycle.

The specification now gives this condition and its rule in the section
Gated register groups: with every gate held open through its test pin the
slice behaves as in ``func``. Behind ``test=pages`` the case runs the page
test's spill and fill with eight pages and its four fills over every slot,
on sets that the run has not used.

The write-error ring
--------------------

``LAST_ERROR`` names the connection of the write job that an error answers,
and the dma half keeps eight write jobs in a ring. The design's own error
test gives few enough write errors that some entries never answer one.
``test=write_errors`` gives a page write error in each of a series of
spills, one page further each round and shifted by a spill without pages
every four rounds. The testbench counts the write responses at the AXI
ports and stops once each of the eight entries has answered an error,
which took 20 rounds. It fails if 32 rounds do not reach all eight.

Survivors
---------

The table gives the survivors of the earlier run ``mut``. Of them, 8, 17,
29, 94 and 97 survive again on the draw above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 5
     - ``rac_desc_pipe.sv:379``, ``stage_header[5]`` stuck at 1 in the
       load condition of ``behind_q``
     - Caught by ``test=gates_open``. With the context gate working,
       ``behind_q`` sees an edge only at a header load or in reset. With the
       gate open it loads at every back advance: ``delivery tuser changed
       within a packet`` at core cycle 1199.
   * - 8
     - ``rac_spill_fill_core.sv:819``, ``walk_range_q[1]`` stuck at 1 in
       ``walk_range_q != 3'(NR)``, for ``walk_page_q``
     - Survives. It loads range 0's head into ``walk_page_q`` in the cycle
       in which the range walk ends. The record header and the next spill
       reload it before any use. Until then it drives only the page
       manager's read address and the payload macros' address pins, and
       nothing takes their data in those cycles. Not proved (see below).
   * - 17
     - ``rac_core_regs.sv:180``, bit 25 of the ``SEG_OOO`` increment stuck
       at 0
     - Survives at the top: bit 25 is first set after 2^25 out-of-order
       segments, which no run reaches. Caught by the register unit bench
       (``make regs-unit``), whose new last phase sets each counter just
       below bit 31 and counts four events: ``counter at 0034 reads
       7c000001 after 4 events from 7ffffffd, expected 80000001``.
   * - 23
     - ``rac_regfile_128x64.sv:15``, ``ren`` of ``u_fill_fifo.u_ram_hi``
       stuck at 1
     - Caught by ``test=gates_open``. With the read gate open, the upper
       register file loads the next word while the FIFO's output waits for
       the engine: ``connection 4370 stuck at 2801508438 of 2801522006 after
       retransmission`` at core cycle 30748.
   * - 29
     - ``rac_dma.sv:621``, bit 0 of the slot of read job 0 stuck at 1
     - Survives at the top. The slot of a read job goes only into bits
       25:20 of the read response's header and status words in the fill
       FIFO, and the core half reads their type, tag, page and error alone.
       Caught by the dma half's unit bench (``make dma-unit``), which
       checks the slot that each header echoes (``header of connection 7919 echoes slot 21 page 60 tag
       12`` with seed 1, and likewise with seeds 2 and 3). Not proved (see
       below).
   * - 94
     - ``rac_desc_pipe.sv:206``, ``!drop4_q`` stuck at 1 in the enable of
       ``u_desc_gate``
     - Survives. The descriptor gate also opens while a dropped header
       waits in stage 4, which gives the macros an edge with ``ce`` low.
       Their output is then unknown, but every use of ``desc_rdata`` is in
       the cycle after a read, and ``test=gates_open`` passes with such an
       edge in every cycle. This is the kind that sign-off sets aside (a
       RAM's idle pins), but its analysis did not decide it.
   * - 97
     - ``rac_spill_fill_core.sv:1011``, ``rx_status`` stuck at 0 where it
       clears ``request_done_q`` after the page records
     - Survives (line 1046 of release 1.3). Up to release 1.2 it changed
       the fill only where the last kept range ended at slot 63, which a
       host could return. The specification now refuses such a range
       (section Descriptors from the host), which ``test=ranges,host_descriptors``
       tests. Every kept range ends in slot 62 or below, so the record walk
       steps past the last kept range to the end of the ranges before the
       record read's last word is taken, and at the status word
       ``request_done_q`` is 0 and ``request_page_q`` is range 0's head
       already. The RTL asserts the first in every run
       (``a_records_complete``). The mutant is therefore equal to the RTL
       on every input. No tool has proved it.
   * - release 1.0's 30
     - ``u_dma.write_job_q[96]`` inverted, bit 13 of the connection of
       write job 2
     - Not in this draw. Written by hand into a copy of ``rac_dma.sv``, it
       is caught by ``test=write_errors``: ``LAST_ERROR reads 00023112,
       expected 00021112`` at core cycle 4046, and again in three later
       rounds.

Sign-off counts neither unit bench. Mutant 11 (``victim_ok3_q`` stuck at
0) is caught by ``test=victim,victim_busy``, and mutant 24 (the ``ce`` pin
of way 3's tag macro stuck at 1) by ``test=pages,gates_open``.

To repeat a mutant's run, use ``mutants/runs/NUMBER.log.cmd`` of the
sign-off run. The catches above were first seen on a copy of the
mutant testbench built from the draw's mutated source with the separate
testbench, where ``+signoff_mutant=N`` selects the mutant.

Proofs
------

Each remaining survivor was written by hand into a copy of ``rtl/`` and
given to ``tools/mutant_equiv.sh``, which compares the mutated module with
its RTL from reset (see Tools, section Mutant proofs). Each
unchanged module was compared first, and all five passed, ``rac_core`` in
37 s and the others in 4 to 9 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Result
   * - 8
     - ``rac_spill_fill_core``
     - differs at ``chain_head[0]`` in frame 188, in 58 s
   * - 8
     - ``rac_core``
     - no answer in 817 s (budget 900 s)
   * - 17
     - ``rac_core_regs``
     - no answer, stopped by itself after 469 s
   * - 29
     - ``rac_dma``
     - differs at ``fill_data[20]`` in frame 14, in 19 s
   * - 94
     - ``rac_desc_pipe``
     - differs at ``u_desc_lo.u_macro.clk`` in frame 4, in 15 s
   * - 94
     - ``rac_core``
     - no answer in 847 s (budget 900 s)
   * - 97
     - ``rac_spill_fill_core``
     - differs at ``spill_data[20]`` in frame 241, in 667 s

None is proved. The checker compares macros at their pins, and each of 8,
29 and 94 changes macro pins inside every unit that encloses it. Mutant 8
changes the payload macros' address while the engine owns them and makes
no access. Mutant 29 changes the header words that the fill FIFO's
register files store, and the core half passes those words on to the
payload macros' write data in cycles without a write. Mutant 94 gives the
descriptor macros extra clock edges. No enclosing unit can therefore be
proved equal either, and on ``rac_core`` the checker still named the
descriptor gate's enable (94) and a 6-bit register (8) as the points that
differ when its budget ran out. An earlier attempt on the whole slice in mode
``replace``, without the resets named, gave no answer on 5, 8, 17, 29, 94
and 97 in 5 to 18 minutes, and found 23 different at the register file's
``ren_in`` pin.

Not decided
-----------

- Mutants 8, 29 and 94 are judged unreachable from the RTL alone, and no
  tool confirms it. No test was written for them. For 8, the extra load
  happens only in the last cycle of the range walk (line 842 of this RTL).
  With range 0 in use, ``FG_RECORD_HEADER`` or the next
  ``FG_SPILL_RANGE`` loads ``walk_page_q`` again before any access takes
  data at its address. With range 0 empty, ``walk_range_q`` goes on to 5,
  which only ``chain_tail`` sees while ``chain_free`` is low, and
  ``FG_VICTIM_CAPTURE`` clears it before the next spill. For 29, the read
  job's slot reaches only bits 25:20 of the header and status words. The
  core half takes type, tag, page and response from those words, the
  descriptor words and page records from data words alone, and the slot
  bits reach the payload macros' write data only in cycles without a
  write. For 94, the mutated term now also drives the macros' ``ce``, so
  the macros make an extra read of a dropped header's index while the back
  is held. That read takes the port ahead of a pending write-back, which
  waits for the next free cycle, and no consumer takes the macros' output
  after it. Whether a held write-back can meet a second merge of the same
  index before that free cycle was not worked out.
- Mutant 97 is equal to the RTL once the fill refuses ranges that reach
  slot 63 (see its row above), by reasoning and the assertion, not by a
  tool.
- The release run of release 1.2 on run 18 (commit e754c94) counted 24
  of 30 (80%) against 26, with 2 set aside, and failed the mutants check.
  Its survivors were 5, 8, 11, 17, 23 and 29. The draw above, by the
  design's own testbench alone, counts 27 of 30. A run with ``--release``
  was not made.
