Shard first synthesis and staging depth
=======================================

The shard was synthesized at full size with register keeping on, at SS with
the functional constraints (``make synth-shard``). The first RTL gave 24,328
cells (7,343 registers, 35 clock gates) and +0.8 ps of setup slack by the
synthesis report. After the event-rate and level-map changes the count was
24,375 cells, 7,419 registers and 36 clock gates, 1.6% of them SLVT, with
+8.9 ps.

The staging depth was then synthesized at each legal value, from copies of
the RTL with only the parameter's default changed.

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - Cells
     - Synthesis slack (ps)
   * - 2
     - 23,538
     - -15.3
   * - 3
     - 23,934
     - -9.2
   * - 4
     - 24,375
     - +8.9
   * - 5
     - 24,898
     - -19.4
   * - 6
     - 25,341
     - +5.0

Depth 2 comes nearest the planned 22,000 cells, but it cannot hold the event
rate. With the image hold under load, the delta queue needs a beat behind the
one on offer and a third beat to pair into. A cycle-accurate run of the merge
and staging at one delta every three cycles stalled the applier for 838
cycles in 20,000 at depth 2, 71 at depth 3 and none at depth 4 and above. The
specification's rate of one event every three cycles therefore sets the
depth at 4, the planned value, and the shard stays about 11% above its planned
size. The slack column moves by tens of picoseconds between runs because
synthesis spends spare time on area; it is not a property of the depth.

Most of the growth over the plan is in registers: four write sets of one
level write and three node writes each, with their forwarding compares, and
the registered group flags of the level map.
