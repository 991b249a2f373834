Release 1.3 from a clean checkout
=================================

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

Target checks
-------------

Both grades give the same figures where the period does not enter. From the
target checks of ``make signoff`` (``build/targets/1100`` and
``build/targets/1000``):

.. code-block:: text

   targets: 1100 MHz grade
   PASS flat timing: mode func, worst setup 53.9 ps, worst hold 4.7 ps
   PASS flat timing: mode shift, worst setup 455.8 ps, worst hold 4.7 ps
   clock: FF insertion 278.7 ps (limit 600), skew 43.8 ps (limit 100)
   PASS clock report: SS insertion 440.8 ps of 600, skew 50.6 ps of 100
   FAIL port budgets: mode func SS, least margin -1.9 ps over 4 instances, 1 port sides outside their budget
   PASS port budgets: mode func FF, least margin 11.8 ps over 4 instances
   FAIL port budgets: mode shift SS, least margin -1.9 ps over 4 instances, 1 port sides outside their budget
   PASS port budgets: mode shift FF, least margin 11.8 ps over 4 instances
   PASS shares: SLVT 4.9%, shard utilization 61.7%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35265 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   PASS clock spacing: shard keeps 2 x the LEF spacing on every clock shape of M5 M6 M7 (11465.5 um of clock wire, smallest 0.049 um)
   PASS clock spacing: publisher has 20 clock wire segments (5.1 um, 0.09% of 6008.7 um) and 22 via or patch shapes under 2 x the LEF spacing; worst: clo ...
   PASS spare_report: shard, top within 30 um of a complete cluster, shares within 0.5 to 1.5%
   targets: failed: targets-budgets
   9 passed, 1 failed
   targets: 1000 MHz grade
   PASS flat timing: mode func, worst setup 144.9 ps, worst hold 4.7 ps
   PASS flat timing: mode shift, worst setup 546.8 ps, worst hold 4.7 ps
   clock: FF insertion 278.7 ps (limit 600), skew 43.8 ps (limit 100)
   PASS clock report: SS insertion 440.8 ps of 600, skew 50.6 ps of 100
   FAIL port budgets: mode func SS, least margin -1.9 ps over 4 instances, 1 port sides outside their budget
   PASS port budgets: mode func FF, least margin 11.8 ps over 4 instances
   FAIL port budgets: mode shift SS, least margin -1.9 ps over 4 instances, 1 port sides outside their budget
   PASS port budgets: mode shift FF, least margin 11.8 ps over 4 instances
   PASS shares: SLVT 4.9%, shard utilization 61.7%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35265 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it
   PASS clock spacing: shard keeps 2 x the LEF spacing on every clock shape of M5 M6 M7 (11465.5 um of clock wire, smallest 0.049 um)
   PASS clock spacing: publisher has 20 clock wire segments (5.1 um, 0.09% of 6008.7 um) and 22 via or patch shapes under 2 x the LEF spacing; worst: clo ...
   PASS spare_report: shard, top within 30 um of a complete cluster, shares within 0.5 to 1.5%
   targets: failed: targets-budgets
   9 passed, 1 failed

The port budgets fail at SS in both modes and grades on one port side: the
top's path to ``u_shard1``'s ``publish_taken`` takes 301.9 ps of the 300 ps
that the shard keeps outside, while the shard uses 156.6 ps of its side's
579.0 ps. The whole path meets setup; the split of its budget does not. The
top's clock groups lie within 3.2 ps of their targets at SS for the boundary
groups and 6.7 ps for every group, and within 12.1 ps at FF: ``gate_2``, a
core group, is 0.1 ps over the 12 ps goal, and the routed trim had no faster
driver for it (``make clock-groups-publisher``). Both are listed in
doc/release.rst.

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
release-1.2 (its ECO'd top), release 1.3's from this run.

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
     - +148.4 ps, +11.7 ps
     - +57.4 ps, +11.7 ps
   * - Flat, func: setup at SS, hold at FF
     - +47.3 ps, +5.1 ps
     - +144.9 ps, +4.7 ps
     - +53.9 ps, +4.7 ps
   * - Flat, shift: setup at SS, hold at FF
     - +400.2 ps, +5.1 ps
     - +546.8 ps, +4.7 ps
     - +455.8 ps, +4.7 ps
   * - Skew and insertion at SS
     - 57.9 ps, 523.3 ps
     - 50.6 ps, 440.8 ps
     - the same
   * - Skew and insertion at FF
     - 34.8 ps, 312.1 ps
     - 43.8 ps, 278.7 ps
     - the same
   * - Clock groups off target, largest: boundary at SS, all at SS, all at FF
     - 6.8, 8.1, 23.8 ps
     - 3.2, 6.7, 12.1 ps
     - the same
   * - Cells synthesized, shard and top
     - 24,186 and 16,158
     - 24,743 and 16,154
     - the same
   * - Cells routed, shard and top, spares apart
     - 28,308 and 24,636
     - 28,696 and 24,217, with 247 spare cells each
     - the same
   * - Hold buffers, shard and top
     - 1.31%, 2.86%
     - 1.42%, 2.28% (1,174 cells)
     - the same
   * - SLVT cells, shard, top, all
     - 2.3% in all
     - 3.94%, 9.47%, 4.90%
     - the same
   * - Power at TT in the workload, shard and publisher
     - 22.76 mW, 110.57 mW
     - 22.87 mW, 111.89 mW
     - 25.05 mW, 122.60 mW
   * - Static drop, shard, VDD and VSS
     - 0.62%, 0.45%
     - 0.41%, 0.47%
     - 0.45%, 0.52%
   * - Static drop, top, VDD and VSS
     - 0.51%, 0.62%
     - 0.72%, 1.27%
     - 0.79%, 1.40%
   * - Shard port budgets, least margin at SS and FF
     - +18.7 ps, +6.1 ps
     - -1.9 ps, +11.8 ps
     - -1.9 ps, +11.8 ps
   * - CI
     - 23 min 45 s
     - 27 min 22 s, beside a release run
     - the same

The flat and target figures come from the target checks of the working tree
at 69a7a93, whose DEFs equal this run's (both routed DEFs have the same MD5 sum).

CI: ``.ci/run`` from a clean clone with an empty ``HOME`` passed 10 of 10
steps in 27 min 22 s on commit a4e9a92, run beside a release run; the two
testbench runs set its length (1,642 s and 1,334 s). Release 1.2's took
23 min 45 s.
