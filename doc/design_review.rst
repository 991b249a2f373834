Design review
=============

The plan was reviewed twice before design work, each time by reading the
requirements and the plan only and working concrete cases through it. Each
row gives the failing case, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it. Test
names are runs of the testbench (``+test=NAME``); see the testbench guide.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two adds on one level back to back: the second reads the old tail
       before the first one's writes are posted, links behind it, and the
       first order drops out. An add followed by a cancel of the same handle
       rejects the cancel.
     - serious
     - Read data is forwarded from every write of an event still in flight,
       including writes issued in the same cycle.
     - ``same_level``; pipeline model
   * - 2
     - With one in-order staging FIFO, a delta waits behind image beats and
       reaches the egress about 32 cycles after ingest. Under a replay, a
       shard whose offered beat is an image loses its slots while its deltas
       wait.
     - serious
     - Separate delta and image queues; the offer is chosen again every
       cycle, deltas first, and ``publish_delta`` marks a delta offer.
     - ``latency`` (walker on); ``gap``
   * - 3
     - A level that updates reach faster than its image completes is aborted
       on every attempt and the pass never ends.
     - serious
     - Superseded by second-review case 1: images are no longer aborted, so
       every pass ends after one image of each level.
     - ``busy_level``; message model
   * - 4
     - A delete reads both neighbours, which share a bank one time in four,
       and writes three words that can land in one bank.
     - serious
     - The second neighbour read takes the W cycle; posted-write buffers of
       three entries per macro; a delete counts six accesses.
     - ``workload`` (``event_interval_cycles``); pipeline model
   * - 5
     - After a core reset the order banks keep stale valid bits, so a late
       cancel of an old handle rewrites live neighbours. At power-up the bits
       are unknown.
     - serious
     - ``table_clear`` clears the valid bit of all 1,024 nodes with the
       levels, in 256 cycles.
     - ``reset_core``; four-state simulation
   * - 6
     - A ring reset alone while a read is in the core: the core's
       acknowledge arrives after the ring side was cleared and answers a
       request never made. A core reset alone leaves ``ring_req_ready``
       high.
     - serious
     - Each reset is synchronized into the other domain; ``ring_req_ready``
       is low while either domain is in reset; a request lost to a core reset
       completes with ``ring_rsp_error``; each reset lasts at least 60 ns.
     - ``reset_core``, ``reset_ring``, ``reset_sweep``
   * - 7
     - A gap request for the oldest held beats under load: publishes
       overwrite them before they are replayed.
     - serious
     - While a replay is under way, a publish that would overwrite a beat
       still to be replayed gives its slot to the replay; what is held is
       decided at acceptance.
     - ``gap``
   * - 8
     - A 115 um shard leaves room for about 3,000 um2 of cells at 56%
       against 3,100 to 3,500 needed, and one band of macros hides 420 um of
       pin edge behind other macros.
     - serious
     - Shard outline recomputed from the first synthesis; macros in column
       pairs facing shared logic strips; top about 340 x 255 um.
     - first synthesis and floorplan runs (runs/)
   * - 9
     - Hold across the 2,064 boundary bits needs about 80 ps of buffering
       each at FF, about 4,100 buffers, above the 10% hold-buffer share.
     - serious
     - Boundary registers hang on their shard's branch, launch about 20 ps
       late and capture about 20 ps early.
     - flat timing at FF in both modes; hold-buffer share per level
   * - 10
     - SRAM pins leading by 40 ps and 20 ps between levels reach the 100 ps
       skew limit with nothing left for extraction.
     - minor
     - Skew split: shard registers 15 ps, instance means 5 ps, SRAM lead at
       most 20 ps, top registers 15 ps, about 35 ps left.
     - skew and insertion report across both levels
   * - 11
     - An add on a handle still in use overwrites a linked node, and one
       level's list runs into another.
     - minor
     - Rejected with reason 4.
     - ``errors``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A level of 1,000 orders on its second image attempt holds its events
       at R1 for about 2,000 cycles; the queue fills, credits run out and the
       in-order ingest stops all four shards. Under a run of gap requests the
       image gets no slot and the feed stops for as long as they last.
     - serious
     - Events always apply. The walker follows a cursor that the collision
       check moves past an unlinked node, each image message carries its own
       as-of stamp, and a joiner applies later deltas order by order.
     - ``busy_level``; message model
   * - 2
     - Top registers balanced to the shards are clocked about 500 ps after
       the clock port, which leaves no room for the 500 ps output budget of
       ``gap_ready``.
     - none
     - The budgets count from the mean clock arrival at the registers, as
       the sign-off timing and the chip's integration do, so the insertion
       delay does not consume them. The case holds only for budgets counted
       from the clock port.
     - timing of each mode at SS and FF after clock tree synthesis
   * - 3
     - An add message has room for seven stamp bits. A delayed add that
       other shards overtake by more than 128 stamps is extended wrongly by
       a joiner, which then applies it twice.
     - serious
     - Stamps are extended per shard and stream; a ``STAMP`` message with the
       full stamp stands ahead of any message whose upper stamp bits differ
       from the previous one's.
     - ``stamps``; message model
   * - 4
     - The taken pulse returns after the shard's next slot: a beat is
       published twice, a delta packed into an offered beat is lost, and a
       pulse can pop the wrong queue.
     - serious
     - The shard records the source of each offer until its taken pulse can
       return, never changes an offered beat, and chooses the next offer as
       if the pop had already happened.
     - ``workload``, ``backpressure``
   * - 5
     - Banking on handle[9:8] puts sequentially assigned handles below 256
       in one bank, and a delete then takes six cycles.
     - serious
     - Bank = handle[1:0], row = handle[9:2].
     - ``workload`` (sequential half)

Third review
------------

The architecture changed after the second review: banks on handle[1:0],
images that are never aborted, with the cursor rule and an as-of stamp on
every message, ``STAMP`` messages per stream, recorded offers in the egress
stage, a lone delta held behind an image beat under load, and a level map
that marks the levels that may hold orders. These changes were reviewed in
the same way, from the requirements, the plan and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Ask level 7 holds only handle 12. Event 500 deletes it and the walker
       reads the level empty as of 500; event 501 adds handle 40 there. If
       the walker's clear landed after the bit that the add sets, the next
       pass would skip the level and its joiner would drop the add as older
       than the pass.
     - serious
     - None needed in the RTL: the clear lands at the end of the cycle after
       the read, and the first add that the read did not count sets its bit
       a cycle later. The rule is now stated: a pass skips only a level that
       was empty at an as-of stamp within the pass.
     - ``dirty_race`` and the testbench's check of every pass's skipped
       levels; pipeline model (``CLEAR_DELAY``)
   * - 2
     - The last delta of a burst, alone in its queue and never offered, is
       held behind a ready image beat because an event has waited since the
       last delta beat was taken. A gap request is accepted, the replay takes
       the shard's slots from the image, and the delta waits for the whole
       answer, 500 to 2,000 cycles.
     - serious
     - None needed in the design, which already ends the hold when the
       waiting event's delta enters the queue. The specification wrongly
       allowed the longer hold. It now holds only while another event is on
       its way, and for at most 8 cycles. A copy of the design with the older
       rule fails ``held_delta`` (a delta 491 cycles past its bound).
     - ``held_delta``; delta-wait bound of every run; message model
   * - 3
     - ``BAND_BASE`` 1000, handle 9 at price 1010 on bid level 10, then a
       write of 1004, which the specification allowed: the delete of handle
       9 maps to level 6 and is rejected (reason 6), the order stays in every
       image, and an add at 1010 joins level 6, so one price stands on two
       levels.
     - serious
     - A ``BAND_BASE`` write is refused with ``ring_rsp_error`` while the
       shard holds an order or an add is under way, and a taken write holds
       the applier for two cycles. The add's price check, which can no
       longer fail, is removed.
     - ``band_base``: refused and taken writes from the case, and an add
       swept across a write on an empty book
   * - 4
     - A shard halts with resting orders. Its passes go on, but it sends no
       delta, so no delta-stream ``STAMP``. A joiner that starts during the
       halt cannot start from any pass until trading resumes, and then needs
       one more pass.
     - serious
     - A pass ``STAMP`` in the delta stream with every ``PASS_START``,
       carrying the pass's as-of stamp. A pass starts only with no delta
       waiting at the applier, and in a cycle with no event on its way unless
       events have been on their way for seven cycles in a row, so that the
       ``STAMP`` beat never delays a delta without contention (3 flops).
     - ``quiet_stamp``; pass ``STAMP`` checks of every run; message model
   * - 5
     - A never-offered beat [D1] of stamp 255 meets D2 of stamp 256, which
       needs a ``STAMP``. The beat-filling rule gives [D1, ``STAMP``] and [D2,
       ``EMPTY``], the ``STAMP`` rule [D1, ``EMPTY``] and [``STAMP``, D2]; the
       image stream alike.
     - moderate
     - None needed in the design, which follows the second form. The
       specification now states that a ``STAMP`` and its message always share
       a beat of their own, closing an open beat ahead of them with ``EMPTY``.
     - ``stamp_placement``; beat checks of every run; message model;
       reference model

Case 1 was checked at the cycle of the race. A probe on the walker's clear and
the map's set, in a copy of the RTL that is not kept, showed that every pass
of ``dirty_race`` that read the level between the delete and the add (51 when
the run stood alone, 37 after ``busy_level``) had the add's writes become
visible in the cycle after the walker's read, which is the narrowest window
that the case describes. Its bit landed one cycle after the clear each time.
A copy whose clear landed a cycle later and won over a set made the run fail
at the first such pass, both in the check of skipped levels and in the late
joiner. Both were run before the pass start of case 4 was changed. With it, a
pass no longer starts while an event is on its way, so the delete could no
longer land inside a pass, and the run found only 4 such passes. The case now
ends a burst of events on another level with the delete and the add, so that
the seven-cycle rule starts the pass inside the burst, and finds 34 such passes
after ``busy_level`` (41 alone). The probe and the late-clear copy were not run
again on the final design.

Three lesser points came from the same review. The plan put the ``STAMP``
markers at well under 1% of a shard's slot; at one event a cycle at the
ingest they take 1.6% per stream and 3.1% for both, and the plan's slot
budget now counts them with the pass ``STAMP``. After a core reset in
mid-traffic a subscriber with a built book saw only falling stamps; the
interface specification now says what it sees and that it must start again
as a late joiner. The plan's skew split added up to 110 ps against the limit
of 100 ps, with the boundary registers, which are planned 40 ps apart,
counted as 20 ps. The split now adds up to 100 ps; the measured skew across
both levels is well inside it.

Protocol models
---------------

The two Murphi models (``make model``) found these cases before the RTL of
the applier, the walker and the merge was relied on. Each rule is now in the
interface specification, and each counterexample has a testbench run that
would show it.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Counterexample
     - Rule now specified
     - Covered by
   * - Deltas leave ahead of a ``PASS_START`` still queued, and a joiner that
       starts there misses them or extends their stamps wrongly
     - The joiner starts from a delta-stream ``STAMP`` and keeps every delta
       above the pass's as-of stamp, wherever it arrives
     - the late joiner of every run
   * - ``LEVEL_END`` stamped later than the read that found the tail loses an
       order added in between
     - ``LEVEL_END`` carries the as-of stamp of the read that found the end, or
       of the cursor move past the last order
     - ``busy_level``
   * - An order deleted and added again during its level's image is imaged
       twice
     - A delta applies to the first order in queue order with its handle
     - ``busy_level``
   * - An image sent ahead of an older delta
     - Deltas arriving after ``PASS_END`` at or below its stamp are judged by
       the same rule; the image hold under load is bounded
     - image-hold check of every run
   * - Back-to-back adds of one handle, forwarded only from the buffers
     - Forwarding from every write in flight, the same cycle's included
     - ``same_level``
   * - The walker reads a level before an add that its as-of stamp counts
     - The walker's reads are forwarded like the applier's
     - ``busy_level``, late joiner
   * - A delete of the walker's cursor order in the cycle of its read
     - The cursor moves to the deleted order's successor
     - ``busy_level``
   * - Four accesses to one bank every three cycles overflow the buffers
     - The applier holds the next event until the buffers can take its
       writes
     - ``backpressure`` (same-bank runs)
   * - A joiner that listens while its shard is quiet has no delta ``STAMP``
       at the ``PASS_START``
     - A pass ``STAMP`` in the delta stream with every ``PASS_START``
     - ``quiet_stamp``
   * - An image beat passes the last delta of a burst under the older hold
       rule
     - The hold ends when the waiting event's delta arrives
     - ``held_delta``; delta-wait bound of every run
   * - A ``STAMP`` ends an open beat and its message starts the next one
     - A ``STAMP`` and its message share a beat of their own
     - ``stamp_placement``; beat checks of every run

The message model now holds beats and lets an image beat pass one lone delta
beat while another event is on its way, as the design's hold under load does.

Release 1.2: REPLAY_ENABLE
--------------------------

``REPLAY_ENABLE`` meets the gap request port in the cases below. Each row
gives the outcome that the interface specification states (Where requests
meet) and the runs of the testbench that cover it. Release 1.2 ran them on a
patched copy of the sources; release 1.3 merged the change, and the top's
bench list runs them. A monitor in every run also holds ``gap_ready`` low from
the first ``clk``
edge after the response of a write of 0 until a write of 1, and high at the
first edge after the response of a write of 1 unless an answer is under way.
Both new runs fail on the RTL of release 1.1 (runs/eco-replay-enable-bench.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - #
     - Case
     - Outcome
     - Covered by
   * - 1
     - A write of 0 in the cycle of an acceptance
     - The request is accepted and answered with every beat, and
       ``gap_ready`` then stays low until the bit is set again
     - ``replay_enable``, race: a request offered 1 to 53 edges after the
       write's acceptance at the ring port, with both outcomes seen and every
       answered beat compared
   * - 2
     - A write of 0 while an answer is under way
     - The answer goes on to its last beat, and ``gap_ready`` stays low after
       it
     - ``replay_enable``, answer rounds: writes 20, 150 and 280 cycles into
       answers of 512 and 600 beats, then a request held 600 cycles
   * - 3
     - A write of 1 while a request is offered
     - ``gap_ready`` is high from the first ``clk`` edge after the response,
       so the request is accepted at that edge at the latest
     - ``replay_enable``, race and answer rounds; the case
       ``replay_enable`` under traffic
   * - 4
     - A core reset while the bit is 0
     - The bit returns to 1, and ``gap_ready`` rises within 4 cycles of the
       reset's end
     - ``replay_reset``: a core reset alone and both resets together, with a
       request waiting through them
   * - 5
     - A ring reset while the bit is 0
     - The bit stays 0
     - ``replay_reset``: ring resets with the bit at 0 and at 1
   * - 6
     - Reads and writes of 0x007 and its neighbours
     - Reset value 1, bits [31:1] read 0 and ignore writes, 0x008 to 0x00F
       refused, ``GAP_REQUESTS`` and ``REPLAY_MISSES`` unchanged in meaning
     - ``replay_enable``, register part; ``ring`` (0x008 refused)

The testbench does not check the data of a refused read, so a fault that
returns the bit on a refused read of 0x00F or 0x017 passes every run (runs/eco-replay-enable-bench.rst,
Mutants). A ring reset while a write of the register is on its way is not
run.

Release 1.3: plan review
------------------------

The plan of release 1.3 (the 1.1 GHz grade on a new base with
``REPLAY_ENABLE`` merged, spare cells and a tree that holds its offsets at SS
and FF) was reviewed before the work. Each finding below names the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 10 30 28 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - With buffer chains as the group offsets, a launch group lands about
       7 ps after the shard registers at FF, 19 ps short of its 26 ps aim; a
       looser SS tolerance breaks the aim and the skew table
     - The SS tolerance stays. Clock gates and tap trees are SLVT, each chain
       mixes a delay cell that shrinks less than the shard's tree with one
       that shrinks more, tuned at SS and FF, and the routed repair trims the
       groups at both corners. On the release layout the launch groups
       arrive 19.9 to 25.8 ps after the shard registers at FF, and the
       shard's input hold minimum of 20 ps follows from that, with 0.1 ps of
       the launch register's clock-to-output (doc/plan.rst, Clock plan)
     - ``make clock-groups-publisher`` at SS and FF; flat hold at FF and the
       port budgets at FF in ``make targets`` (runs/publisher-09-clock-corners.rst,
       runs/publisher-11-launch-buffers.rst, runs/release-1.3.rst)
   * - 2
     - serious
     - Merging ``rtl/``, ``tb/`` and the cases alone leaves the model and the
       bench list out, so ``replay_enable`` and ``replay_reset`` don't run and
       the ECO steps stop on an applied patch
     - All four patches merged into ``rtl/``, ``model/``, ``tb/``,
       ``tests/cases/`` and the design description, with the cases path at
       ``tests/cases``; the 1.2 ECO's own steps retired, its method kept in
       ``eco/``
     - ``signoff lock``; the top's bench (``make bench-publisher``, both grades'
       sign-off) running both runs; ``make cases`` leaves the tree unchanged;
       CI
   * - 3
     - minor
     - Both grades' power and drop would come from the 1.0 GHz workload and
       shard run
     - Each grade's configuration runs the workload at its period, scales the
       SRAM power additions with the clock and counts its own grade's shard
       run (``shard_run`` in each top configuration)
     - power and IR of all four configurations in the release run
       (runs/release-1.3.rst)
   * - 4
     - minor
     - Spares without a stated reason read as cells that serve no function
     - The reason is in the specification (doc/plan.rst, Spare cells); the
       spares are counted apart from the function
     - ``make targets-spares`` and ``targets-shares``
       (runs/spares-01-clusters.rst)
   * - 5
     - minor
     - A shard sized again from a larger netlist would push the top past its
       die-area goal
     - Rows, pins and macro placement pinned to release 1.2's
       (``SHARD_CORE_ROWS``, ``flow/*/pins.tcl``)
     - the die-area goals of all four configurations; the floorplan check in
       CI with its taller-die fault (runs/floorplan-01-release-outline.rst)

The two items that release 1.2 left open stay open, since the testbench is
locked: the testbench does not check the data of a refused read, so the
mutant that returns the bit on a refused read of 0x00F or 0x017 survives, and a ring reset
while a write of ``REPLAY_ENABLE`` is in flight is not run.

