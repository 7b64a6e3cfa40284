Reset check on the routed netlist
=================================

``make reset-xcheck`` simulates the slice in four states from an unknown
start, asserts the three resets together and releases them, and judges the
outputs. Up to release 1.2 it passed on the RTL and failed on the routed
netlist of release 1.2 (run 17's hand-off netlist, ``make
reset-xcheck-netlist``, outside CI):

.. code-block:: text

   ERROR cfg_ack is x during reset at 10.000 ns
   RESET XCHECK FAIL: 1 errors, unknown or high in reset: cfg_ack; no pass line from the testbench (6 s)

Cause
-----

At power-up ``cfg_owner`` of the cfg test mux is unknown, so the mux passes
0-to-x pulses at the first three ``clk_cfg`` edges (5, 15 and 25 ns), and
its first clean edge comes at 35 ns. Both simulations take each x pulse as a
rising edge. The two differ in how the ``cfg_ack`` register treats its reset
at the first pulse, while the synchronized ``cfg_rst_n`` is still unknown:

- In the netlist the register (``u_regs/cfg_ack$_DFF_P_``, an ``SDFHx1``)
  takes its reset through an ``O2A1O1Ixp33`` whose input is the synchronizer
  output after the bypass cell and an ``INVx8``. An unknown reset gives an
  unknown D, so ``cfg_ack`` is x from 5 ns. The synchronizer's second stage is 0
  after that edge, and the pulse at 15 ns clears ``cfg_ack``. The check
  sampled it once, at the falling edge at 10 ns, and failed.
- In the RTL, ``if (!rst_n)`` with ``rst_n`` unknown takes its ``else``
  branch, whose default ``cfg_ack <= 1'b0`` clears the register at 5 ns. The
  RTL hid the unknown reset.

The specification allows this (section Resets: at power-up ``cfg_ack`` is
unknown until the cfg test mux passes ``clk_cfg`` and the bridge's register
is cleared, and it is low from the eighth ``clk_cfg`` cycle of the first
reset). The interface says the same. The check demanded more, namely
``cfg_ack`` low from the assertion like the handshake outputs that the port
reset gates. No control output is unknown after its domain's reset has
ended, in the RTL or the netlist, so there was no design fault to fix.

The check now
-------------

- The outputs that the port reset gates must be low from the assertion, as
  before.
- ``cfg_ack`` must be low from the eighth ``clk_cfg`` edge of the power-up
  reset and from the second edge of a later reset.
- On the RTL, the three synchronized domain resets must be low from edge 16
  of the power-up reset and edge 2 of a later one, and high 16 cycles after
  the release. This catches the RTL's x-optimism above, which had let a
  broken synchronizer pass.
- Every control output must be known from 16 cycles of its domain after the
  release, as before.
- ``make signoff`` runs it on the RTL and on the routed netlist of the
  hand-off views.

.. list-table:: Runs of the check (scripts/reset_xcheck.py)
   :header-rows: 1

   * - Design
     - Before
     - After
   * - RTL of release 1.3
     - passed
     - passed: 8 outputs judged in reset, ``cfg_ack`` sampled 32 times, 3
       domain resets, 14 of 14 gated registers
   * - routed netlist of run 17
     - failed, ``cfg_ack`` x at 10 ns
     - passed
   * - synthesized netlist of the release 1.2 RTL
     - failed, ``cfg_ack`` x at 10 ns
     - passed
   * - ``tests/cases/reset_cfg_ack_held_in_reset.patch`` (an output
       register on ``cfg_ack`` that loads only out of reset)
     - not a case
     - fails: ``cfg_ack is x during reset at 80.000 ns, 8 cfg edges after
       the assertion``
   * - ``tests/cases/reset_cfg_sync_stopped_clock.patch`` (the cfg reset
       synchronizer clocked by ``scan_clk``)
     - passed the old check
     - fails at 160 ns, 16 edges after the assertion

The two earlier bad cases (``reset_access_gate_no_reset``,
``reset_wvalid_no_reset``) still fail. ``make signoff`` of release 1.3 ran
the check on the routed netlist of the closing layout (see Sign-off runs).

Not checked
-----------

- ``cfg_req`` is tied low in the check, so a later reset is tried only from
  an idle port, and an access completed at the assertion is not simulated.
- The domain resets are judged in the RTL only, since the netlist has no
  named nets for them.
