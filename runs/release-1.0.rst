Release 1.0 from a clean checkout
=================================

Commit 39fb4d5 was cloned into a fresh folder beside the locked limits, with
an empty build folder, and three commands ran one after the other on eight
layout threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Took
     - Result
   * - ``make signoff SIGNOFF_RECORD=--record``
     - 2026-12-25 14:11:57
     - 54 min 13 s
     - both levels SIGNOFF PASS, 8 of 8 target checks pass
   * - ``make handoff``
     - 15:06:10
     - 2 min 58 s
     - 34 views, every check passes
   * - ``make release``
     - 15:09:07
     - 44 min 28 s
     - both levels SIGNOFF PASS under the release bars

``make signoff`` synthesized both levels, built both layouts to GDS, signed
off the shard and then the top, each with ``--record`` (runs/signoff.csv), and
ran the project's target checks. The layouts equal those of run
publisher-06-output-hold, and the recorded figures differ from the earlier
record only at the top (cell area, slack, power and wire length, after the
output padding).

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.058533 hold_slack_ns=0.004176 power_mw=22.764 die_area_um2=16563 cell_area_um2=5034.6
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.013889 hold_slack_ns=0.010757 power_mw=110.86 die_area_um2=1.0292e+05 cell_area_um2=3749.1
   drop: shard 0.62% VDD, 0.45% VSS; top 0.55% VDD, 0.60% VSS
   PASS flat timing: mode func, worst setup 6.0 ps, worst hold 5.1 ps
   PASS flat timing: mode shift, worst setup 353.7 ps, worst hold 5.1 ps
   PASS clock report: SS insertion 523.9 ps of 600, skew 55.7 ps of 100
   PASS port budgets: mode func SS, least margin 14.1 ps over 4 instances
   PASS port budgets: mode func FF, least margin 4.7 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 14.1 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 4.7 ps over 4 instances
   PASS shares: SLVT 2.1%, shard utilization 61.5%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35264 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   targets: failed: none
   signoff: failed: none

The shares check also printed the hold-buffer shares, 1.31% of the shard's
cell area and 9.63% of the top's, against a limit of under 10%.

``make handoff`` gathered the views of the same layouts and checked them:

.. code-block:: text

   PASS flat netlist: 6 figures as on the hierarchical netlists        (func)
   PASS flat netlist: 6 figures as on the hierarchical netlists        (shift)
   PASS standalone sdc: shard func at slow, setup 57.819 ps, hold 14.135 ps, as the original
   PASS standalone sdc: publisher func at fast, setup 245.300 ps, hold 12.199 ps, as the original
   ... (12 written constraint files, each as the original)
   PASS handoff manifest: 34 files in build/handoff

``make release`` ran each level's sign-off again with ``--release``, each
into a folder of its own, against the record that ``make signoff`` had just
written:

.. code-block:: text

   SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS publisher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: failed: none

Under the release bars nothing may be pending, so signoff/pending is empty.
The lock check ran in this clone, which had the locked limits beside it, and
passed at both levels.

The faults of the project's own checks ran afterwards in the project's
checkout, on layouts equal to the release run's: ``make targets-faults``
ended with "every check failed on its fault" (flat timing, clock report, port
budgets, shares, scan shift, bump plan and four-state), and ``make
handoff-faults`` with the same line (flat netlist with one instance dropped:
11 differences; shard constraints with one output delay changed:
1 difference).

What was not run
----------------

The sign-off's DRC ran the kit's deck on its sample of windows (37 of 182 in
the shard, 213 of 1,064 at the top); other draws with ``--seed`` were not
run. The protocol models (``make model``) are outside ``make signoff`` and
were not run again for this release.
