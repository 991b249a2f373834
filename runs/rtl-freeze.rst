RTL freeze
==========

The RTL is frozen at the commit that split the gap-fill window comparison.
Later functional changes go through an ECO (a patch in eco/ applied to a copy,
with a script on the routed database and a sign-off configuration of its own).

The last changes before the freeze each came from a run, a review or a
failing test:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - Second neighbour of a delete read in the W cycle, link changes
       forwarded as partial writes, four write sets
     - 3.07 cycles per event on random handles against the specification's
       3.0
     - design review, first review finding 4
   * - Dirty map marks levels that may hold orders
     - The map had no function once images were no longer aborted
     - plan, Images
   * - Lone delta held behind an image beat under load
     - No pass ended at the full event rate, because deltas took every slot
     - interface specification, Beats
   * - Ring node registers its inputs directly
     - A shard input passed logic before its register (-61 ps against its
       budget)
     - shard-01-first-synthesis
   * - Slot's shard beat selected in the spine (``slot_select``)
     - The east channel overflowed by 39,259 tracks at 10 um
     - publisher-02-east-channel, publisher-03-slot-select
   * - Gap-fill window comparison split over two setup cycles
     - Top setup +1.0 ps at sign-off
     - publisher-04-window-split

At the freeze, the testbench passes all twelve runs, coverage is 99.1% of lines
and 98.3% of branches, and mutants are caught 26 of 30 and 18 of 20 at the
shard level and 28 of 30 and 19 of 20 at the top. Coverage runs in CI from
here on.

Changes from the third review
-----------------------------

The third design review reopened the RTL for changes that a failing test
showed. Each change below names its review case and the run that failed on
the frozen design.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - A pass ``STAMP`` in the delta stream with every ``PASS_START``; a pass
       starts only with no delta waiting at the applier and the previous
       ``PASS_START`` gone, and in a cycle with no event on its way unless
       events have been on their way for seven cycles in a row (``walker``,
       ``merge``, ``egress_stage``, 3 flops)
     - A joiner restarted while its shard was quiet found no delta-stream
       ``STAMP`` and could not start from any pass
     - design review, third review case 4; ``quiet_stamp`` failed with
       "late joiner of shard 3, restarted at cycle 832: no book after 2
       PASS_END, no delta-stream STAMP received"
