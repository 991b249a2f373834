REPLAY_ENABLE testbench
=======================

Release 1.2 adds ``REPLAY_ENABLE`` (top register 0x007) to the publisher as a
functional ECO. The testbench of the patched copy gains two runs,
``replay_enable`` and ``replay_reset``, which join the ring entry of the
design description, and a monitor that holds ``gap_ready`` to the bit as
the ports show it (Publisher testbench, REPLAY_ENABLE). The reference model
writes the register, and the new ``replay_enable`` case clears and sets it
between events. The ring run expected a read of 0x007 to be refused and now
reads 0x008 instead. Every change is in the patches ``eco/02-model.patch``,
``eco/03-tb.patch`` and ``eco/04-cases.patch``.

Runs on the patched RTL
-----------------------

Both runs passed first in the simulator, on the copy that ``make
eco-sources`` writes, and then in the sign-off bench check:

.. code-block:: text

   signoff run signoff/publisher_eco.toml -j 5 --only lock,design,bench --out build/signoff/bench-eco
   PASS  bench        16 of 16 items passed, 462 s
   figures: bench_event_interval_cycles=3 bench_cycles=25268 bench_delta_latency_cycles=14

.. code-block:: text

   replay answer round 0: write of 0 answered 86 cycles after the acceptance, 89 beats of the answer out when the write returned
   replay answer round 2: write of 0 answered 349 cycles after the acceptance, 352 beats of the answer out when the write returned
   replay race: requests offered after 1 to 53 clk edges from the acceptance of a write of 0, answered 50 edges after it;
       6 taken (the last after 6 edges), 47 waited for the bit (the first after 7 edges)
   replay reset: the request that waited through the reset was taken at clk edge 4 after the release

Every run of the bench passes on the patched RTL, and the workload still
measures 3.000 cycles per event. The twelve runs take 10.1 s of Verilator
run time (5.1 s on release 1.1), 3.2 s of it in the ring entry with the two
new runs. The whole check takes 7 min 44 s with five cores, almost
all of it the build of the bench. The frozen bench builds in the same time,
because the new runs execute in a process of their own (a build of the bench
with them in the main process was still compiling after 9 minutes).

Runs on the frozen RTL
----------------------

``make eco-bench-frozen`` writes ``build/eco/frozen/design.json``, the copy's
description with release 1.1's RTL, and runs each new run of the patched bench
on it in the simulator. Both fail at their first access of the register:

.. code-block:: text

   outcome: replay_enable failed as it must: ERROR cycle 198: read at reset gives 00000000 with ring_rsp_error 1, expected 1
   outcome: replay_reset failed as it must: ERROR cycle 188: write of 0 answered with ring_rsp_error
   eco-bench-frozen: runs that did not fail: none

With ``ECO_FROZEN_FROM=build/eco/src/design.json`` the target runs them on
the patched RTL instead, where they pass, and it fails as it must:

.. code-block:: text

   outcome: replay_enable did not fail
   outcome: replay_reset did not fail
   eco-bench-frozen: runs that did not fail: replay_enable replay_reset

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 RTL
     - Patched RTL
   * - ``replay_enable``
     - fails at cycle 198
     - passes, 24,808 cycles
   * - ``replay_reset``
     - fails at cycle 188
     - passes, 6,978 cycles
   * - ``ring`` with 0x008 refused
     - passes
     - passes

Mutants
-------

The sign-off mutant check of the patched RTL passes its bars, and none of its
draw lies in the new logic:

.. code-block:: text

   signoff run signoff/publisher_eco.toml -j 5 --only lock,design,bench,mutants --out build/signoff/mutants-eco
   PASS  mutants      2 of 2 items passed, 902 s
   all      90 % (at least 85), 27 of 30 caught
   control  95 % (at least 70), 19 of 20 caught

The four survivors are in the shard: the following gate's clock, the partial
flag of a write set and the walker's take of a found level, as in release
1.1, and the pass start's ``reset | delta_idle`` stuck at 1, which the draw of
the patched RTL adds and the testbench document already names as a survivor. The whole
check took 15 minutes with five cores.

The new logic was therefore mutated by hand in a copy of the patched RTL, one
bit of one operator, condition or constant at a time, and the two new runs and
the ring run were simulated on each:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - First check that fired
   * - ``gap_fill``, ``gap_ready`` term
     - ``replay_enable`` stuck at 1
     - ``gap_ready`` high at the first edge after a write of 0
   * - ``gap_fill``, ``gap_ready`` term
     - ``replay_enable`` inverted
     - ``gap_ready`` not up within 4 cycles of the reset
   * - ``top_ring_node``, status decode
     - limit 0x007 as 0x006 or 0x00F
     - read of ``REPLAY_ENABLE`` refused, or read of 0x008 answered
   * - ``top_ring_node``, control decode
     - register 7 as 6, either operand stuck at 1, or both
     - write of 0x007 refused, a write of 0 to another register clears the
       bit, or a write of ``ID`` is taken
   * - ``top_ring_node``, refusal
     - ``~control_register`` stuck at 1 or inverted
     - write of 0x007 refused
   * - ``top_ring_node``, read mux
     - ``replay_enable`` stuck at 1 or 0
     - read-back after a write of 0, or at reset
   * - ``top_ring_node``, write enable
     - each of its four terms stuck at 1
     - second read after a read, or a write of 0 to another register
   * - ``top_ring_node``, write data
     - inverted or stuck at 1
     - ``gap_ready`` high at the first edge after a write of 0
   * - ``top_ring_node``, reset
     - reset value 0, or reset lost
     - ``gap_ready`` not up within 4 cycles of the reset
   * - ``top_ring_node``, read mux
     - ``status_register`` stuck at 1
     - none: only a refused read of 0x00F or 0x017 returns the bit

Twenty of the 21 are caught. The survivor changes only the data of a refused
read, which the interface specification leaves open.

Not checked
-----------

* The race cannot tell the round that meets the write's edge from the round
  one cycle before it, since both are taken and answered alike.
* The data of a refused read is not specified, so a refused read of 0x00F or
  0x017 that returned the bit would pass.
* No round ends an answer just before the edge that counts a write of 1, so
  that edge is judged only with no answer near. A ring reset while a write
  of the register is on its way is not run.
* The new runs were not simulated on a netlist here. The sign-off's
  gate-level check of the ECO'd top runs them with the ring entry, on the
  patched synthesis and on the ECO'd layout's netlist, each from three random
  starts and from ones, and passes (runs/eco-replay-enable.rst).
