Release 1.3 from a clean checkout
=================================

Commit 954b9d8 was cloned into a fresh folder beside the locked limits, with
an empty build folder, and run on eight layout threads, one command after the
other:

.. list-table::
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Took
     - Result
   * - ``make signoff SIGNOFF_RECORD=--record``
     - 2026-12-26 14:40:17
     - 66 min 40 s
     - SIGNOFF PASS for shard, shard_1100, publisher and publisher_1100;
       target checks 10 of 10 at each period
   * - ``make handoff``
     - 15:46:57
     - 3 min 25 s
     - 52 views of both levels and both grades, every check passes
   * - ``make release``
     - 15:50:22
     - 59 min 31 s
     - SIGNOFF PASS for all four configurations under the release bars

``make signoff`` synthesized both levels at 909 ps, built both layouts to
GDS, signed off ``shard`` and ``shard_1100`` side by side (24 min 46 s and
27 min 36 s), then ``publisher`` and ``publisher_1100`` (31 min 38 s and
32 min 0 s), each with ``--record``, and ran every target check at 909 and
1,000 ps (3 min 40 s). ``make release`` ran the release bars of the two shards
side by side, then of the two tops (26 min 26 s and 22 min 17 s for the shards, 33 min 5 s and 32 min 52 s for
the tops). Both routed DEFs equal
those of the working tree from which runs/publisher-11-launch-buffers.rst
took its figures (same MD5 sums), and the shard's equals the first release
run's.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.14576 hold_slack_ns=0.004757 power_mw=22.87 period_ns=1; drop VDD 0.41214 %, VSS 0.47457 %
   SIGNOFF PASS shard_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.054757 hold_slack_ns=0.004757 power_mw=25.053 period_ns=0.909; drop VDD 0.45286 %, VSS 0.52143 %
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.14694 hold_slack_ns=0.010602 power_mw=111.83 period_ns=1; drop VDD 0.66171 %, VSS 1.1031 %
   SIGNOFF PASS publisher_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.05594 hold_slack_ns=0.010602 power_mw=122.53 period_ns=0.909; drop VDD 0.72671 %, VSS 1.2117 %

.. code-block:: text

   SIGNOFF PASS shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shard_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS publisher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS publisher_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars' lines, from ``make release``; the extra check of each run
is the comparison with the recorded figures of runs/signoff.csv.

Target checks
-------------

Both grades give the same figures where the period does not enter. From the
target checks of ``make signoff`` (``build/targets/1100`` and
``build/targets/1000``):

.. code-block:: text

   targets: 1100 MHz grade
   PASS flat timing: mode func, worst setup 56.5 ps, worst hold 4.7 ps
   PASS flat timing: mode shift, worst setup 455.9 ps, worst hold 4.7 ps
   clock: FF insertion 278.8 ps (limit 600), skew 47.1 ps (limit 100)
   PASS clock report: SS insertion 438.6 ps of 600, skew 50.8 ps of 100
   PASS port budgets: mode func SS, least margin 12.0 ps over 4 instances
   PASS port budgets: mode func FF, least margin 12.3 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 12.0 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 12.3 ps over 4 instances
   PASS shares: SLVT 4.8%, shard utilization 61.7%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35265 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   PASS clock spacing: shard keeps 2 x the LEF spacing on every clock shape of M5 M6 M7 (11465.5 um of clock wire, smallest 0.049 um)
   PASS clock spacing: publisher has 16 clock wire segments (4.8 um, 0.08% of 6086.9 um) and 17 via or patch shapes under 2 x the LEF spacing; worst: clo ...
   PASS spare_report: shard, top within 30 um of a complete cluster, shares within 0.5 to 1.5%
   targets: failed: none
   10 passed, 0 failed
   targets: 1000 MHz grade
   PASS flat timing: mode func, worst setup 147.5 ps, worst hold 4.7 ps
   PASS flat timing: mode shift, worst setup 546.9 ps, worst hold 4.7 ps
   clock: FF insertion 278.8 ps (limit 600), skew 47.1 ps (limit 100)
   PASS clock report: SS insertion 438.6 ps of 600, skew 50.8 ps of 100
   PASS port budgets: mode func SS, least margin 6.3 ps over 4 instances
   PASS port budgets: mode func FF, least margin 12.3 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 12.0 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 12.3 ps over 4 instances
   (the six other checks as at 1100 MHz, each PASS with the same figures)
   targets: failed: none
   10 passed, 0 failed

The clock groups were read after the run by ``make clock-groups-publisher``
in the same checkout: the boundary groups lie within 3.8 ps of their targets
at SS, every group within 4.9 ps at SS and 6.2 ps at FF (``gate_11``). At FF
the launch groups reach each shard 19.9 to 25.8 ps after its registers.

The first release run of release 1.3
------------------------------------

Commit 69a7a93 was cloned into a fresh folder beside the locked limits, with
an empty build folder, and run on eight layout threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Started (UTC)
     - Took
     - Result
   * - ``make signoff SIGNOFF_RECORD=--record``
     - 2026-12-26 11:49:18
     - 77 min 22 s, then 30 min 20 s for ``publisher_1100`` again
     - shard, shard_1100 and publisher SIGNOFF PASS; publisher_1100's run
       killed for memory, then SIGNOFF PASS when run again (below); target
       checks 9 of 10 at each period, the port budgets failing
   * - ``make handoff``
     - after it
     - 4 min 45 s
     - 52 views of both levels and both grades, every check passes
   * - ``make release-shard``, ``release-shard_1100``
     - once both shards' sign-offs had ended, beside the tops' sign-off
     - 35 min, 36 min
     - shard and shard_1100 SIGNOFF PASS under the release bars
   * - ``make release-publisher``, ``release-publisher_1100``
     - beside the hand-off, and once ``publisher_1100`` was signed off
     - 30 min, 24 min
     - publisher SIGNOFF PASS, publisher_1100 SIGNOFF PASS under the release bars

The four ``release-*`` targets are the steps of ``make release``, run two at
a time as soon as their inputs were recorded. At 69a7a93 they did nothing:
make skips pattern rules for phony targets, so each ended at once with status
0. Commit e797360 gives each step a rule of its own and changes nothing else;
the clone was moved to it with ``git reset --hard``, and the shards' release
steps then ran beside the tops' sign-off. That reset also put back the
committed runs/signoff.csv, which the shards' ``--record`` had just
rewritten. The shards' 15 figures each were written back into it from the
figures that their sign-off reports mark as recorded, in the record's own
form, before any release step read it.

With four sign-off runs side by side (both tops' sign-off and both shards'
release bars) the machine ran out of memory at about 12:30, and the kernel killed a
process of ``publisher_1100``'s sign-off, which then failed with status 2.
``make signoff-publisher-1100 SIGNOFF_RECORD=--record``, the same step, ran it
again in the same checkout from 13:05 to 13:35 and gave SIGNOFF PASS.

``make signoff`` synthesized both levels at 909 ps, built both
layouts to GDS, signed off ``shard`` and ``shard_1100`` side by side, then
``publisher`` and ``publisher_1100``, each with ``--record``, and ran every
target check at 909 and 1,000 ps.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.145757 hold_slack_ns=0.004757 power_mw=22.870 period_ns=1; drop VDD 0.41214 %, VSS 0.47457 %
   SIGNOFF PASS shard_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.054757 hold_slack_ns=0.004757 power_mw=25.053 period_ns=0.909; drop VDD 0.45286 %, VSS 0.52143 %
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.148356 hold_slack_ns=0.011726 power_mw=111.893 period_ns=1; drop VDD 0.71757 %, VSS 1.2726 %
   SIGNOFF PASS publisher_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.057356 hold_slack_ns=0.011726 power_mw=122.597 period_ns=0.909; drop VDD 0.78814 %, VSS 1.398 %

That run's target checks passed 9 of 10 at each period. The port budgets
failed at SS in both modes and grades on one port side: the top's path to
``u_shard1``'s ``publish_taken`` took 301.9 ps of the 300 ps that the shard
keeps outside, while the shard used 156.6 ps of its side's 579.0 ps. The
top's clock groups lay within 3.2 ps of their targets at SS for the boundary
groups and 6.7 ps for every group, and within 12.1 ps at FF: ``gate_2``, a
core group, was 0.1 ps over the 12 ps goal. Its other figures are in the
table below. runs/publisher-11-launch-buffers.rst traces the first to three
repair buffers beside the launch register, and commits 8437f7c and 954b9d8
changed the top's placement and clock trim; the run above is of that layout.

Earlier runs of release 1.3
---------------------------

A clean run of commit 83c8a76 (10:19 to 11:32 UTC) signed off ``shard`` and
``publisher`` and passed every target check at both periods. ``shard_1100``
failed its drop check, 1.013% on VDD against the shard's 1% at
``clkbuf_1_0__f_clk``, a clock root buffer at the end of a 10 um row that one
M5 strap fed, and ``publisher_1100`` failed ``levels`` on that run. Commit
3158c39 puts the shard's straps every 4.32 um, which a trial read at 0.45%.
Its clean run was stopped after 11 minutes, since the top's tree had moved
with the shard's views and the named reference register lay 5.3 ps from the
top's mean at FF; commit 69a7a93 names another. Earlier clean runs were
stopped by what the checks beside them found: of 4fc0c69, when sign-off's
constraint check read the ring budgets 0.5 ps easier than the specification's
against the mean; of a4e9a92, when the spare share and the clock spacing
checks failed on the working tree; and of 0f7942d, when the power check found
the 1.1 GHz workload running at 1 ns.

Release 1.2 against 1.3
-----------------------

The 1.0 GHz columns are the specification's grade, the 1.1 GHz column the new
one; release 1.2 had only the first. Release 1.2's figures are from run
release-1.2 (its ECO'd top), release 1.3's from run release-1.3 (commit
954b9d8, above).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 1.0 GHz
     - 1.3, 1.0 GHz
     - 1.3, 1.1 GHz
   * - Shard sign-off, setup and hold
     - +58.5 ps, +4.2 ps
     - +145.8 ps, +4.8 ps
     - +54.8 ps, +4.8 ps
   * - Top sign-off, setup and hold
     - +45.8 ps, +10.8 ps
     - +146.9 ps, +10.6 ps
     - +55.9 ps, +10.6 ps
   * - Flat, func: setup at SS, hold at FF
     - +47.3 ps, +5.1 ps
     - +147.5 ps, +4.7 ps
     - +56.5 ps, +4.7 ps
   * - Flat, shift: setup at SS, hold at FF
     - +400.2 ps, +5.1 ps
     - +546.9 ps, +4.7 ps
     - +455.9 ps, +4.7 ps
   * - Skew and insertion at SS
     - 57.9 ps, 523.3 ps
     - 50.8 ps, 438.6 ps
     - the same
   * - Skew and insertion at FF
     - 34.8 ps, 312.1 ps
     - 47.1 ps, 278.8 ps
     - the same
   * - Clock groups off target, largest: boundary at SS, all at SS, all at FF
     - 6.8, 8.1, 23.8 ps
     - 3.8, 4.9, 6.2 ps
     - the same
   * - Cells synthesized, shard and top
     - 24,186 and 16,158
     - 24,743 and 16,154
     - the same
   * - Cells routed, shard and top, spares apart
     - 28,308 and 24,636
     - 28,696 and 24,010, with 247 spare cells each
     - the same
   * - Hold buffers, shard and top
     - 1.31%, 2.86%
     - 1.42%, 2.00% (1,029 cells)
     - the same
   * - SLVT cells, shard, top, all
     - 2.3% in all
     - 3.94%, 8.97%, 4.81%
     - the same
   * - Power at TT in the workload, shard and publisher
     - 22.76 mW, 110.57 mW
     - 22.87 mW, 111.83 mW
     - 25.05 mW, 122.53 mW
   * - Static drop, shard, VDD and VSS
     - 0.62%, 0.45%
     - 0.41%, 0.47%
     - 0.45%, 0.52%
   * - Static drop, top, VDD and VSS
     - 0.51%, 0.62%
     - 0.66%, 1.10%
     - 0.73%, 1.21%
   * - Shard port budgets, least margin at SS and FF
     - +18.7 ps, +6.1 ps
     - +6.3 ps, +12.3 ps
     - +12.0 ps, +12.3 ps
   * - CI
     - 23 min 45 s
     - 23 min 1 s
     - the same

The flat and target figures come from the target checks of this run's
``make signoff``.

CI: ``.ci/run`` from a clean clone with an empty ``HOME`` passed 10 of 10
steps in 23 min 1 s on commit fc0139c, the release run's commit with its
documents and records, with nothing else running; the two testbench runs set
its length (1,380 s for the top and 1,036 s for the shard, side by side). An
earlier run on commit a4e9a92, beside a release run, took 27 min 22 s.
Release 1.2's took 23 min 45 s. The commit after fc0139c changes only this
figure and the README's.
