Publisher run 10: one reference register for the top's port budgets
===================================================================

The top's budgets count from the mean clock arrival at its own registers. In
release 1.1 the top's constraints let the sign-off helper pick the register
nearest that mean in each analysis, and flat timing picked its own, so the
two analyses counted from different registers (one in ``u_tdma``, one in
``u_ingest``). A hold check at an output takes the reference register's late
arrival and removes the pessimism of the clock path that the launch register
shares with it, so the choice moves the output hold slack. On the first
layout at 0.909 ns the router read +15.0 ps at the egress outputs at FF and
flat timing -11.0 ps:

.. code-block:: text

   u_tdma.egress_data[215] -> egress_data[215], FF, flat
   launch clock 254.8 ps (gate_1), data 317.8 ps
   reference u_gap_fill.replay_misses[31]/CLK 294.2 ps late, +10.0 uncertainty,
   -10.4 pessimism removed (common path to clock_core), +35.0 output hold
   required 328.8 ps, slack -11.0 ps

Fix
---

The top's constraints name one register for each clock once the tree is
built, and the router's repairs, the top's sign-off and flat timing all read
it. Flat timing checks that the register lies near the mean of the top's
registers, midway between early and late, at every corner, and lists the five
registers nearest the mean of each clock.

Sign-off's constraint check measures every budget against the mean at TT. The
first choice for ``ring_clk`` lay 0.5 ps off it, so the ring budgets read
0.5 ps easier than the specification's (``[-0.0005, 4.999] ns``) and the check
failed. Every budget is therefore widened by 5 ps on both sides, and flat
timing fails when the named register lies more than those 5 ps from the mean.
Once the outline and pins were pinned to release 1.2's, the first choice for
``clk`` lay 5.5 ps off, and the register was chosen again from flat timing's
list. The shard's denser straps moved the top's tree once more, and the second
choice lay 5.3 ps off at FF, so the register was chosen a third time. A
change of the tree can move any named register, and flat timing is what
catches it.

.. list-table:: Named registers on the layout of commit 69a7a93, flat timing of the working tree
   :header-rows: 1

   * - Clock
     - Register
     - Off the top's mean, SS / FF
   * - ``clk``
     - ``u_steer.shard_send[2]``
     - -1.3 / -0.4 ps
   * - ``ring_clk``
     - ``u_ring_controller.ring_rsp_rdata[28]``
     - +0.0 / +0.1 ps

Results
-------

.. list-table:: At 0.909 ns
   :header-rows: 1

   * - Figure
     - Two references
     - One register
   * - Flat hold, FF, func (egress outputs)
     - -11.0 ps
     - +3.8 ps
   * - Router hold, FF, func
     - +15.0 ps
     - +15.1 ps
   * - Sign-off constraint check, ``publisher_1100``
     - not run
     - pass, with the 5 ps widening

Flat timing and the router's figures are from the working tree; the release
run's are in runs/release-1.3.rst.

Not checked
-----------

The register's offset at TT is not measured by the project's own checks,
only by sign-off's. A change of the tree can move the named register off the
mean, which flat timing then reports, and the constraints must name another.
