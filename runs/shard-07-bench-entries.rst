Shard sign-off on the top's bench entries
=========================================

The sign-off simulates each configuration's bench entries on the RTL and, in
its gate-level check, on the synthesized and the final netlist. The top's
netlists hold every shard as RTL, so a shard netlist is simulated only by the
shard's own configurations, ``shard`` and ``shard_1100``, which read
``designs/shard.json``. That file still listed the twelve bare entries of
release 1.0, while ``design.json`` had chained seven more runs into its
twelve entries. The chained runs (``held_delta``, ``band_base``,
``replay_enable``, ``replay_reset``, ``dirty_race``, ``stamp_placement`` and
``quiet_stamp``) had therefore never run on a shard netlist, and the shard's
coverage and mutant figures came from the smaller bench.

Commit cd73a46 gave ``designs/shard.json`` the entries of ``design.json``,
``+cases=tests/cases`` included. The RTL, the constraints, the flow and both
layouts are those of release 1.3: the shard was rebuilt from commit ccb6cab
with ``make finish-shard views-shard`` (3 min 4 s), and the routed shard
gives release 1.3's figures (24,743 synthesized cells, +145.8 ps setup at
1.0 GHz, +4.8 ps hold).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Command
     - Wall time
   * - Before
     - release 1.0's twelve
     - ``make bench-shard BENCH_CORES=6`` (lock, design, bench, coverage,
       mutants) and ``signoff run signoff/shard.toml --only gatesim -j 4``,
       both on a clean clone of ccb6cab with the rebuilt shard
     - 54 min 10 s; 57 min 26 s
   * - After, 1.0 GHz
     - the top's twelve
     - ``signoff run signoff/shard.toml --record -j 5`` on cd73a46
     - 119 min 24 s
   * - After, 1.1 GHz
     - the top's twelve
     - ``signoff run signoff/shard_1100.toml --record -j 5`` on cd73a46
     - 127 min 1 s

The four runs shared the machine with each other for most of their time, so
their wall times are not those of a run alone (release 1.3's shard sign-offs
took 25 and 28 minutes side by side).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``shard``)
     - After, ``shard``
     - After, ``shard_1100``
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 entries pass (19 runs)
     - 12 of 12 entries pass (19 runs)
   * - gatesim
     - 24 of 24: each entry on the synthesized and the final netlist, from
       three random starts and from all ones
     - 24 of 24, the same starts
     - 24 of 24, the same starts
   * - coverage, lines
     - 99.106%, 665 of 671
     - 99.106%, 665 of 671
     - 99.106%, 665 of 671
   * - coverage, branches
     - 98.299%, 289 of 294
     - 98.299%, 289 of 294
     - 98.299%, 289 of 294
   * - mutants, all
     - 90%, 27 of 30 (survivors 20, 23, 30)
     - 90%, 27 of 30 (survivors 20, 23, 30)
     - 90%, 27 of 30 (survivors 20, 23, 30)
   * - mutants, control
     - 85%, 17 of 20 (survivors 94, 98, 104)
     - 90%, 18 of 20 (survivors 94, 104)
     - 90%, 18 of 20 (survivors 94, 104)
   * - verdict
     - SIGNOFF PARTIAL (only these checks)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed

Every chained run passes on both shard netlists from every start, so no
defect was found and ``signoff/pending`` stays empty. The coverage check's
list of what the bench leaves unreached is the same file before and after:
the two ``default`` arms of ``dirty_map.v`` line 152 and ``walker.v`` line
261, the ``next_moved`` arm of ``walker.v`` line 282 and the ``from_oldest``
select of ``bank_scheduler.v`` line 300. The chained runs reach no line or
branch of the shard that the bare runs did not.

Mutant 98, ``delta_idle`` stuck at 1 in the reset of the pass start's wait
count (``rtl/shard/merge.v`` line 59), is now caught, by
``test=busy_level,dirty_race``: no pass reads the raced level between its
delete and the next add (``ERROR cycle 43968: only 0 passes read the level
between its delete and the next add, expected at least 20``). The other five
survivors are the ones that tb/README.rst lists: the two drain choices of
bank 0 and the delta and image packing into a full queue (mutants that only
move timing, which ``make mutant-bench`` runs) and the image queue's pop
(proved equivalent by ``make mutant-proofs``).

The recorded figures of both grades equal release 1.3's, so ``--record``
left runs/signoff.csv unchanged.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=22.87 period_ns=1 setup_slack_ns=0.14576 hold_slack_ns=0.004757 ...
   SIGNOFF PASS shard_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=25.053 period_ns=0.909 setup_slack_ns=0.054757 hold_slack_ns=0.004757 ...

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The last lines of both runs, shortened where marked, and the function checks'
lines, the same in both. Both give bench_cycles=25268,
bench_event_interval_cycles=3, bench_delta_latency_cycles=14 and
synth_cells=24743, as in release 1.3.

Not run
-------

The top's configurations were not run again: their bench entries, netlists
and layouts did not change.
