Release 1.2 from a clean checkout
=================================

Commit a53fe70 was cloned into a fresh folder beside the locked limits, with
an empty build folder, and three commands ran one after the other on eight
layout threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Took
     - Result
   * - ``make signoff SIGNOFF_RECORD=--record``
     - 2026-12-26 02:49:58
     - 76 min 46 s
     - shard, publisher and publisher_eco SIGNOFF PASS, 8 of 8 target checks
       pass on each top
   * - ``make handoff``
     - after it
     - 3 min 1 s
     - 34 views of the shard and the ECO'd top, every check passes
   * - ``make release``
     - after it
     - 70 min 36 s
     - shard, publisher and publisher_eco SIGNOFF PASS under the release
       bars

``make signoff`` synthesized both levels, built both layouts to GDS, signed
off the shard and then release 1.1's top, each with ``--record``
(runs/signoff.csv), and ran the project's target checks. It then copied and
patched the sources, synthesized the patched top, made the ECO on release
1.1's routed top, signed the ECO'd top off with ``--record`` and ran every
target check on it. The shard's and release 1.1's top layouts and figures
equal those of run release-1.1, and the ECO'd top equals that of run
eco-replay-enable.

An earlier clean run of commit 5f6b1b7 stopped at the ECO's sign-off: every
check of ``publisher_eco`` failed with "there is no file
build/eco/src/design.json", because the layout needs only the patched RTL and
the patched copy's design description was made later, by the target checks.
Commit a53fe70 builds it ahead of the sign-off and the release bars; the
shard and release 1.1's top had passed in that run as in this one.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.058533 hold_slack_ns=0.004176 power_mw=22.764 die_area_um2=16563 cell_area_um2=5034.6
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.048583 hold_slack_ns=0.010862 power_mw=110.57 die_area_um2=1.0292e+05 cell_area_um2=3605.1
   SIGNOFF PASS publisher_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.045772 hold_slack_ns=0.010809 power_mw=110.57 die_area_um2=1.0292e+05 cell_area_um2=3610
   frozen: cells_added=79 cells_removed=19 cells_resized=0 cells_moved=0 nets_rerouted=451
   drop: shard 0.62% VDD, 0.45% VSS; top and ECO'd top 0.51% VDD, 0.62% VSS

The target checks on the ECO'd top (``targets-eco``):

.. code-block:: text

   PASS flat timing: mode func, worst setup 47.3 ps, worst hold 5.1 ps
   PASS flat timing: mode shift, worst setup 400.2 ps, worst hold 5.1 ps
   PASS clock report: SS insertion 523.3 ps of 600, skew 57.9 ps of 100
   clock: FF insertion 312.1 ps (limit 600), skew 34.8 ps (limit 100)
   PASS port budgets: mode func SS, least margin 18.7 ps over 4 instances
   PASS port budgets: mode func FF, least margin 6.1 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 18.7 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 6.1 ps over 4 instances
   shares: top hold buffers: 2.86% of 3610.0 um2 of cell area (1375 cells), limit under 10%, pass
   shares: top hold buffers, release target: 2.86% of cell area, limit at most 5%, pass
   PASS shares: SLVT 2.3%, shard utilization 61.5%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   scan_shift: chain 1: scan_in[1] to scan_out[1], 1361 flops, inverting
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35265 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   targets: failed: none
   signoff: failed: none

The sign-off of ``publisher_eco`` ran the frozen, equivalence and RTL checks
against release 1.1's routed DEF, the patched synthesis and the patched RTL,
and the testbench with the two new runs on the patched RTL and on both
netlists. Its ``levels`` check found the shard's run of this checkout.

``make handoff`` gathered the views of the shard and of the ECO'd top and
checked them: every standalone constraint file reads back to the original's
slacks, the flat netlist gives the same figures as the hierarchical ones in
both modes, and the manifest lists 34 files.

``make release`` ran each configuration's sign-off again with ``--release``,
each in a folder of its own, against the figures that the first command had
recorded:

.. code-block:: text

   SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS publisher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS publisher_eco: 31 passed; not applicable: antenna, rebuilt, faults
   release: failed: none

Release 1.1 against 1.2
-----------------------

The top, from this run (1.2, the ECO'd top) and from the frozen top that the
same run built again (1.1), which equals run release-1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Top routed cells, tap and filler cells aside
     - 24,576
     - 24,636
   * - Top cell area
     - 3,605.1 um2
     - 3,610.0 um2
   * - Power, TT, workload
     - 110.57 mW
     - 110.57 mW
   * - Top sign-off, setup and hold
     - +48.6 ps, +10.9 ps
     - +45.8 ps, +10.8 ps
   * - Shard sign-off, setup and hold
     - +58.5 ps, +4.2 ps
     - +58.5 ps, +4.2 ps
   * - Flat, func: setup at SS, hold at FF
     - +55.6 ps, +5.1 ps
     - +47.3 ps, +5.1 ps
   * - Flat, shift: setup at SS, hold at FF
     - +399.2 ps, +5.1 ps
     - +400.2 ps, +5.1 ps
   * - Skew and insertion at SS
     - 57.9 ps, 523.3 ps
     - 57.9 ps, 523.3 ps
   * - Skew and insertion at FF
     - 34.9 ps, 312.1 ps
     - 34.8 ps, 312.1 ps
   * - Top hold buffers
     - 1,373 cells, 2.86%
     - 1,375 cells, 2.86%
   * - Static drop, top, VDD and VSS
     - 0.51%, 0.62%
     - 0.51%, 0.62%
   * - Frozen: cells added, removed, resized, moved
     - –
     - 79, 19, 0, 0
   * - Frozen: nets rerouted
     - –
     - 451

Setup at sign-off fell 2.8 ps and flat setup 8.3 ps. The worst flat path is
now ``u_tdma.beat_number[0]`` to ``u_tdma.beat_number[44]`` (+47.3 ps at SS;
release 1.1's worst, from ``u_gap_fill.request_count[0]``, stays at +55.6 ps).
The new cone of ``read_data[0]`` reads ``BEATS`` bit 0 at that register's own
output, and the ECO's slew repair then put a buffer (``load_slew10814``,
``BUFx4f_ASAP7_75t_SL``) between the register and all its loads, the counter's
carry chain among them, which adds 37 ps of cell delay on that path against
the load it removes. The two added hold buffers are on the ECO's nets. Power
rose by 3.7 uW.

Not run or not judged
---------------------

* The mutant proofs and the mutant bench (``make mutant-proofs``, ``make
  mutant-bench``) were not run again: the frozen RTL and testbench are
  unchanged, and the sign-off mutant check ran on the patched RTL.
* DRC ran on the sampled windows, as in every release, and the SRAM timing
  and power are estimates.
