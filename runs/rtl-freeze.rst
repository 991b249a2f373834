RTL freeze
==========

The RTL was frozen at the commit that split the gap-fill window comparison.
The third design review then reopened it for the changes listed at the end,
each with its review case and the test that failed on the frozen design, and
the layout was built again from the changed RTL before its sign-off. Other
functional changes go through an ECO (a patch in eco/ applied to a copy, with
a script on the routed database and a sign-off configuration of its own).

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
     - Case and failing test
     - Record
   * - A ``BAND_BASE`` write is refused while the book holds an order or an
       add is under way (an 11-bit order count in the applier), a taken
       write holds R1 for two cycles, and the add's price check is removed
     - Third review, case 3. ``+test=band_base`` on the frozen RTL:
       ``ring write 1004 to 2000 while shard 1 holds 4 orders: error 0,
       expected 1``, then the delete of handle 9 rejected with reason 6
     - 4,057.2 to 4,055.5 um2 after synthesis, 4,598.0 to 4,597.1 um2 with
       scan flops (floorplan), 7,419 to 7,430 registers; 488 rows and the
       die unchanged
   * - A pass ``STAMP`` in the delta stream with every ``PASS_START``; a pass
       starts only with no delta waiting at the applier and the previous
       ``PASS_START`` gone, and in a cycle with no event on its way unless
       events have been on their way for seven cycles in a row (``walker``,
       ``merge``, ``egress_stage``, 3 flops)
     - Third review, case 4. A joiner restarted while its shard was quiet
       found no delta-stream ``STAMP`` and could not start from any pass:
       ``quiet_stamp`` failed with "late joiner of shard 3, restarted at cycle
       832: no book after 2 PASS_END, no delta-stream STAMP received"
     - 3 flops

Synthesis reports the worst setup slack at -13.7 ps after the ``BAND_BASE``
change, against +8.9 ps before, on the ring node's 32-bit event counters,
which the change does not touch. With the applier's change alone the same
report gives -31.3 ps on those counters, so the figure moves with the
synthesis of unrelated logic. The new paths have more than 29 ps of slack.
