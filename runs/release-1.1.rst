Release 1.1 from a clean checkout
=================================

Commit 4302b9a was cloned into a fresh folder beside the locked limits, with
an empty build folder, and three commands ran one after the other on eight
layout threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Took
     - Result
   * - ``make signoff SIGNOFF_RECORD=--record``
     - 2026-12-25 21:12:03
     - 44 min 56 s
     - both levels SIGNOFF PASS, 8 of 8 target checks pass
   * - ``make handoff``
     - 21:56:59
     - 2 min 54 s
     - 34 views, every check passes
   * - ``make release``
     - 21:59:53
     - 44 min 19 s
     - both levels SIGNOFF PASS under the release bars

``make signoff`` synthesized both levels, built both layouts to GDS, signed
off the shard and then the top, each with ``--record`` (runs/signoff.csv), and
ran the project's target checks. The shard's layout and figures equal release
1.0's; the top's layouts equal those of run publisher-07-hold-causes.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.058533 hold_slack_ns=0.004176 power_mw=22.764 die_area_um2=16563 cell_area_um2=5034.6
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.048583 hold_slack_ns=0.010862 power_mw=110.57 die_area_um2=1.0292e+05 cell_area_um2=3605.1
   drop: shard 0.62% VDD, 0.45% VSS; top 0.51% VDD, 0.62% VSS
   PASS flat timing: mode func, worst setup 55.6 ps, worst hold 5.1 ps
   PASS flat timing: mode shift, worst setup 399.2 ps, worst hold 5.1 ps
   PASS clock report: SS insertion 523.3 ps of 600, skew 57.9 ps of 100
   PASS port budgets: mode func SS, least margin 18.7 ps over 4 instances
   PASS port budgets: mode func FF, least margin 6.1 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 18.7 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 6.1 ps over 4 instances
   shares: top hold buffers: 2.86% of 3605.1 um2 of cell area (1373 cells), limit under 10%, pass
   shares: top hold buffers, release target: 2.86% of cell area, limit at most 5%, pass
   PASS shares: SLVT 2.3%, shard utilization 61.5%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35264 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   targets: failed: none
   signoff: failed: none

The clock report also gave 312.1 ps of insertion and 34.9 ps of skew at FF.
The shares check gave the shard's hold buffers 1.31% of its cell area. The
lock check of sign-off passed in both levels' runs.

``make handoff`` gathered the views of the same layouts and checked them:
every standalone constraint file reads back to the original's slacks, the
flat netlist gives the same six figures as the hierarchical ones in both
modes, and the manifest lists 34 files.

``make release`` ran each level's sign-off again with ``--release``, each in a
folder of its own. Both passed, the record check among them, against the
figures that the first command had recorded:

.. code-block:: text

   SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS publisher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: failed: none

Release 1.0 against 1.1
-----------------------

Hold buffers of the top by the end of their chain, from
``scripts/hold_buffers.py`` on each release's routed top netlist (a hold
buffer is a cell named ``hold*`` or a delay cell):

.. list-table::
   :header-rows: 1

   * - Ends at
     - 1.0
     - 1.1
   * - ``egress_*`` output ports
     - 1,273
     - 303
   * - Gap-fill registers and macros
     - 1,181
     - 340
   * - Combinational gates
     - 629
     - 207
   * - Ingest capture registers
     - 504
     - 293
   * - ``u_tdma`` registers
     - 365
     - 19
   * - Launch registers toward the shards
     - 254
     - 37
   * - ``u_steer`` registers
     - 247
     - 157
   * - Ring controller and node
     - 97
     - 14
   * - Other
     - 32
     - 3
   * - All, of which on scan inputs
     - 4,582 (361.0 um2, 9.63%), 1,524
     - 1,373 (103.0 um2, 2.86%), 111

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run release-1.0)
     - 1.1 (this run)
   * - Top cell area
     - 3,749.1 um2
     - 3,605.1 um2
   * - Top routed cells, tap and filler cells aside
     - 26,376
     - 24,576
   * - Power, TT, workload
     - 110.86 mW
     - 110.57 mW
   * - Top sign-off, setup and hold
     - +13.9 ps, +10.8 ps
     - +48.6 ps, +10.9 ps
   * - Shard sign-off, setup and hold
     - +58.5 ps, +4.2 ps
     - +58.5 ps, +4.2 ps
   * - Flat, func: setup at SS, hold at FF
     - +6.0 ps, +5.1 ps
     - +55.6 ps, +5.1 ps
   * - Flat, shift: setup at SS, hold at FF
     - +353.7 ps, +5.1 ps
     - +399.2 ps, +5.1 ps
   * - Skew and insertion at SS
     - 55.7 ps, 523.9 ps
     - 57.9 ps, 523.3 ps
   * - Skew and insertion at FF
     - 41.0 ps, 315.0 ps
     - 34.9 ps, 312.1 ps
   * - Static drop of the top, VDD and VSS
     - 0.55%, 0.60%
     - 0.51%, 0.62%
   * - Shard port budgets, least margin at SS and FF
     - 14.1 ps, 4.7 ps
     - 18.7 ps, 6.1 ps

The flat figures come from the target checks, the FF clock figures from the
same clock report, and the 1.0 hold-buffer classes from its routed netlist
read again by the same script. The worst flat hold in both releases, +5.1 ps,
lies inside each shard on a shift path into its event queue.
