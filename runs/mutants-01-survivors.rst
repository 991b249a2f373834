Surviving mutants
=================

The sign-off mutant check of the frozen RTL left ten survivors between the
two levels, listed in tb/README.rst. Five change nothing at the ports, and
five change only when things happen there. The RTL was not changed.

Mutants that no port sees
-------------------------

A miter of two copies of the walker, collision check and level map closed by
k-induction in 11 s, and one of the sequence merge and egress queues, with
the top's taken rule built into its driver, in 47 s. Each copy's registers
are required to agree with the other's except where the mutant sets them
apart, and the inductive step needed the queue counts and the walker's
handshake with the level map as invariants.

Two copies of the applier and scheduler did not close. The inductive step got
no answer from the solver in 30 minutes, and a bounded check from reset
reached 13 cycles in 10 minutes. The three scheduler mutants were proved
instead on one copy, with the mutant's register beside the design's and an
assertion at each reader of that register, in 1 to 30 s. The readers are
taken from the RTL by hand.

.. code-block:: text

   following_gate_clock: proved by induction in 30 s
   partial_flag_complete: proved by induction in 1 s
   drain_choice_none: proved by induction in 2 s
   walker_take_found: proved by induction in 11 s
   image_pop_count: proved by induction in 47 s
   5 passed, 0 failed

Each proof with its fault fails with a trace, 10 to 28 steps from reset:

.. code-block:: text

   memory_pipeline.sv:218  READ_DATA_ANY_TIME    step 19
   memory_pipeline.sv:255  PARTIAL_FORWARD_TOO   step 28
   memory_pipeline.sv:293  DRAIN_CHOICE_OWN      step 16
   walker_search.sv:155    ANY_LEVEL_ADDRESS     step 16
   egress_queues.sv:149    TAKE_ANY_OFFER        step 10

Mutants that move timing
------------------------

The testbench was run on each timing mutant with the trace of every egress
beat, and the passes of quiet shards were compared with the design's. Most
passes leave one image message a slot, so a pass of 2L + N messages takes
4 (2L + N) cycles. The design exceeds that by up to 16 cycles where searches
leave a group of sixteen levels without a find, which the pass time of the
interface now counts at 2 cycles each. The dirty-map mutant adds a visit of
an empty level to every pass, 8 cycles on an empty book.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - Dirty-map bit of ask level 86
     - passes every run
     - fails 8 of 12 runs on the pass time
   * - Drain choice of bank 0 after a drain
     - passes every run
     - passes every run, ``same_level`` 30 cycles longer
   * - Drain choice of bank 0 without a drain
     - passes every run
     - passes every run, ``same_level`` 30 cycles longer
   * - Delta packing into a full queue
     - passes every run
     - passes every run, least ``held_delta`` slack 5 cycles
   * - Image packing into a full queue
     - passes every run
     - passes every run, longest judged pass 1,036 cycles

The design keeps the pass time in every run, with a least slack of 0 cycles
on one empty-book pass right after its walker was enabled again.

Sign-off mutant check
---------------------

``make bench-shard`` and ``make bench-publisher`` (testbench, coverage and
mutant checks, 28 and 31 minutes with 4 cores) pass both levels. The shard's
draw now counts the dirty-map mutant caught, by ``test=errors``; its other
five survivors and the publisher's four are the remaining entries of the two
tables in tb/README.rst and the pass-start survivor listed there under the
limits.

.. code-block:: text

   shard      all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   shard      control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   publisher  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   publisher  control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Before, the shard caught 26 of 30. The sign-off check's own proof cannot use
the specification's input rules, so it still counts the five proved mutants
as survivors, and they stay listed with their proofs. The RTL and the shard's
synthesis are unchanged, so synthesis was not run again.


Again on release 1.3's RTL
--------------------------

Release 1.3 merged ``REPLAY_ENABLE`` into the RTL and the testbench. On
commit 3fa3005 (the merged RTL and testbench, unchanged since), outside CI
and beside a release run:

* ``make mutant-proofs``: the five mutants that no port can see proved
  equivalent by induction (depths 2 to 6), 1 min 40 s.
* ``make mutant-proofs-faults``: each of the five weakened proofs fails with
  a trace, as it must.
* ``make mutant-bench`` (four jobs, 9 min): the design passes every run,
  ``dirty_bit_ask86`` fails eight runs on the pass time of a quiet shard, and
  ``drain_oldest_bank0``, ``pending_set2_bank0``, ``delta_pack_ready`` and
  ``image_pack_reset`` pass every run, now with the ``replay_enable`` and
  ``replay_reset`` runs among them. The outcome is release 1.2's.
