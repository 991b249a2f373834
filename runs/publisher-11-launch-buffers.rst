Publisher run 11: no repair buffers between a launch register and its shard
===========================================================================

Release 1.3's first release run (runs/release-1.3.rst, "Earlier runs")
missed two targets by a little. The shard port budgets failed on one port
side at SS in both modes and grades, and one core clock group lay 0.1 ps
past the 12 ps goal at FF. This run finds the cause of the first, fixes it in
the top's placement, and gives the routed clock trim a larger step for the
second.

Port budget of u_shard1's publish_taken
---------------------------------------

Flat timing at SS, 0.909 ns, on release 1.3's first layout (commit e797360).
Budgets count from the shard's mean register clock, 391.3 ps:

.. code-block:: text

   u_shard_port1.shard_publish_taken/CLK   433.2 ps   launch group registers_20, 41.9 ps after the mean
   .../QN (SDFHx1, 7.3 fF)                 +135.2     568.5
   _18373_ (INVx1)                          +29.6     598.1
   rebuffer734 (BUFx2, 0.7 fF)              +36.2     634.4
   rebuffer735 (BUFx2, 0.7 fF)              +28.9     663.3
   rebuffer736 (BUFx2, 1.0 fF)              +29.9     693.2
   u_shard1/publish_taken                             693.4   -> 302.1 ps from the mean (report: 301.9 ps of 300)

The same register of ``u_shard0`` drives its pin through the inverter alone
(198.2 ps). The three buffers stand within 1.5 um of each other and of the
register; they are in the placed netlist (``2_place.def``), marked as timing
repair's, and no later stage touched them. They serve no path: setup on this
register-to-register path has about 430 ps to spare, and at FF the pin's hold
side had 100.2 ps against the 20 ps minimum, where the other three shards'
had 35 to 47 ps. Placement's setup repair had put them there under ideal
clocks.

Each launch register stands at the shard pin that it feeds, and hold across
the boundary is closed by clock arrival (doc/plan.rst, "Clock plan"), so a
buffer on such a net only spends the top's share of the input budget. The
placement stage (flow/publisher/place.tcl) now removes, after setup repair,
every chain of single-load buffers that repair added between a launch
register and its shard pin. On this netlist it took eight: the three above
and five single ones on other launch nets. The tree stage's hold repair
would pad such a net again where hold needed it; none needed it.

.. list-table:: u_shard1 publish_taken, flat timing at 0.909 ns
   :header-rows: 1

   * - Figure
     - Commit e797360 (release 1.3 first run)
     - Commit 954b9d8 (working tree)
   * - Top's side at SS, budget 300 ps
     - 301.9 ps
     - 211.1 ps
   * - Top's side at FF, hold minimum 20 ps
     - 100.2 ps
     - 65.3 ps
   * - Shard port budgets, least margin at SS and FF (1.1 GHz)
     - -1.9 ps, +11.8 ps
     - +12.0 ps, +12.3 ps
   * - Shard port budgets, least margin at SS and FF (1.0 GHz)
     - -1.9 ps, +11.8 ps
     - +6.3 ps, +12.3 ps

At 1.0 GHz the least margin at SS is the functional-mode side of
``u_shard3``'s ``scan_out[2]`` toward the top's scan port (543.7 ps of
550 ps); the top's scan ports keep 200 ps outside at both grades, so the chain
end's side grows with the period.

Clock groups
------------

The routed trim resized a group's tap driver and last delay buffer only, a few
ps each. On the first release layout ``gate_2`` was +6.7 ps at SS and +12.1 ps
at FF after the repairs that follow the trim, and no size brought it nearer.
The trim (flow/publisher/eco.tcl) now also removes a group's last delay buffer
when the group is still out of tolerance, late at both corners, and the
removal brings both corners nearer (about -14 ps at SS and -9 ps at FF for a
``BUFx12f`` SLVT buffer). It measures a third time if the second pass trimmed.

On the new placement the removal was not needed: the first pass resized
``gate_2``, ``gate_4`` and ``gate_7``, and the second found every group
within tolerance.

The removal was tried afterwards on the routed top of the first release run
(commit e797360's ``4_route.odb``, in a scratch folder), with the trim of
commit 954b9d8. It stopped on the buffer's ``dont_touch`` (ODB-0362); the
next commit releases the hold on the buffer, its nets and its load and
restores it after. Then the second pass removed ``gate_2``'s twelfth delay
buffer (estimated -15.0 ps at SS; read -16.6 ps), and the third pass sized
the group back by +7.4 ps:

.. list-table:: Repair stage of the first release layout with the trim that removes
   :header-rows: 1

   * - Figure
     - Sizes only (release run)
     - With the removal
   * - ``gate_2`` at SS and FF
     - +6.7 ps, +12.1 ps
     - -3.7 ps, +3.5 ps
   * - Largest error: boundary at SS, all at SS, all at FF
     - 3.2, 6.7, 12.1 ps
     - 3.1, 6.5, 8.6 ps

That layout was not finished or signed off; the release layout takes no
removal, and its routed DEF is the same with either version of the trim.

.. list-table:: Largest clock-group error on the routed top (``make clock-groups-publisher``)
   :header-rows: 1

   * - Figure
     - Commit e797360
     - Commit 954b9d8
   * - Boundary groups at SS (goal 6 ps)
     - 3.2 ps
     - 3.8 ps
   * - Every group at SS (goal 12 ps)
     - 6.7 ps
     - 4.9 ps
   * - Every group at FF (goal 12 ps)
     - 12.1 ps (``gate_2``)
     - 6.2 ps (``gate_11``)

The launch groups now reach each shard 19.9 to 25.8 ps after its registers at
FF (``registers_18`` the earliest); doc/plan.rst derives the shard's input
hold minimum from that.

Other figures of the working tree at 954b9d8
--------------------------------------------

Flat timing: func setup +56.5 ps at 0.909 ns and +147.5 ps at 1.000 ns, hold
+4.7 ps at FF; shift setup +455.9 ps, hold +4.7 ps. Clock report at SS:
insertion 438.6 ps, skew 50.8 ps. All ten target checks passed at both
periods (``make targets``). The release run's figures are in
runs/release-1.3.rst.

Not checked
-----------

Why placement's setup repair chose those three buffers was not traced; the
fix removes them whatever the reason. The removal of a delay buffer was
tried on one layout only, and no layout with a removed buffer was signed
off.
