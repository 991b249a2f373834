Staging depth and event rate
============================

The shard's one size parameter, ``STAGING_DEPTH``, sets the depth of its
delta queue in beats; the specification accepts 2 to 6 and plans 4. This run
measured the sustained event rate at each depth on the RTL of commit ccb6cab,
so that the interface can state it (*Publisher interface*, Shard ports).

Method
------

For each depth a copy of ``rtl/`` was made with only the parameter's default
changed, in ``rtl/shard/shard.v``, ``rtl/shard/merge.v`` and
``rtl/shard/egress_stage.v`` (no module above the shard sets it). The
testbench's ``workload`` run was then simulated on each copy from the
repository's root, with the testbench and the macro and clock-gate models of
``tb/models``, at 1.0 ns (``+test=workload +period_ns=1``, time scale
1ns/1ps), on the simulator that tools/README.rst names. The run drives all
four shards at the full rate, ``egress_ready`` high, with the top taking beats
in its fixed frame of four cycles, and prints for each shard the mean interval
between events taken while its events block the ingest. The figure is the
slowest shard's. The depth was not changed in any build, layout or sign-off
run.

Result
------

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - ``event_interval_cycles`` (slowest shard)
     - Shards 0 to 3
     - Run verdict
   * - 2
     - 3.025
     - 3.007, 3.025, 3.017, 3.013
     - BENCH PASS
   * - 3
     - 3.000
     - 3.000 each
     - BENCH PASS
   * - 4 (built)
     - 3.000
     - 3.000 each
     - BENCH PASS
   * - 5
     - 3.000
     - 3.000 each
     - BENCH PASS
   * - 6
     - 3.000
     - 3.000 each
     - BENCH PASS

At depths 3 to 6 every shard's figures and the run's cycle count (25,268) are
the same as at 4. At depth 2 the run ends after 25,058 cycles and each shard
is slower by 0.2 to 0.8%: with a queue of two beats the applier is held
while the delta queue is full. The run verdict does not judge the rate; the
sign-off goal on ``event_interval_cycles`` does, and was not run on these
copies.

Depth 3 holds the rate in this run. The staging model of the first synthesis
(runs/shard-01-first-synthesis.rst), one delta every three cycles through the
merge and staging with the image hold under load, held back the applier for
838 cycles in 20,000 at depth 2, 71 at depth 3 and none from 4. The interface
therefore states 4 as the least depth that holds one event every three
cycles, and the levels stay built at 4.

Not run
-------

Only the ``workload`` run was simulated at the other depths. The rest of the
testbench, the sign-off and any synthesis or layout were not run on them.
