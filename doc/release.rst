Releases
========

Release 1.3
-----------

Release 1.3 adds a 1.1 GHz speed grade. Both levels were laid out again on a
new base and closed at 0.909 ns, and the specification's 1.0 GHz grade is
signed off on the same layouts: ``shard`` and ``publisher`` keep the
specification's limits, and ``shard_1100`` and ``publisher_1100`` take the
same limits with ``clk`` at 0.909 ns and the crossing bound at one period.
The interface delays outside the block stay the same time in both grades.
It was signed off from a clean checkout of commit 954b9d8 in run release-1.3
(runs/release-1.3.rst): SIGNOFF PASS for ``shard``, ``shard_1100``,
``publisher`` and ``publisher_1100``, every target check passing at both
periods, and SIGNOFF PASS for all four under the release bars. Later commits
change documents and run records, and release the ``dont_touch`` of a clock
delay buffer before the routed trim removes it (2492229); the release layout
takes no removal, and the repair stage rebuilt on that commit gives the same
routed DEF.

What changed from release 1.2:

* ``REPLAY_ENABLE`` is merged into ``rtl/``, ``model/``, ``tb/``,
  ``tests/cases/`` and the design description, and the top's bench runs
  ``replay_enable`` and ``replay_reset`` in both grades. The ECO's patches,
  its patched copy and bench and its sign-off configuration are retired; its
  method stays in ``eco/`` for the next ECO.
* Each mode's constraints take the core period from the configuration
  (``CORE_PERIOD_PS``), and the layout closes at 909 ps. Paths short of their
  margin after the routed repair take SLVT twins of their cells, and every
  repair pass is routed before the next one is timed
  (runs/signoff-03-grade-1100.rst, runs/publisher-08-shift-hold.rst).
* The top's clock tree holds its groups on target at SS and FF: SLVT tap
  trees and clock gates, chains that mix two delay cells, tuning at both
  corners and a trim on the routed wires (runs/publisher-09-clock-corners.rst).
* Placement takes setup repair's buffers off the nets from the top's launch
  registers into the shards, which only spent the top's share of the shard's
  input budget, and the routed clock trim may remove a group's last delay
  buffer (runs/publisher-11-launch-buffers.rst). A first release run without
  them missed the port budgets by 1.9 ps and one clock group by 0.1 ps.
* One named register of the top is the reference of its port budgets in the
  top's own timing and in flat timing, and every budget is widened by the
  5 ps that the register may lie from the mean
  (runs/publisher-10-reference-register.rst).
* Both levels carry spare cells for a fix in the metal layers alone
  (runs/spares-01-clusters.rst), and every shard clock net is double-spaced
  like the top's; ``make targets`` measures the clock wires' spacing
  (runs/clock-spacing-01.rst).
* The shard's rows and both levels' ports are pinned to release 1.2's
  (runs/floorplan-01-release-outline.rst).
* The shard's M5 and M6 straps stand every 4.32 um, not 6.48 um: at the wider
  pitch the 1.1 GHz shard read 1.013% of static drop against its 1%
  (runs/release-1.3.rst). The top's drop on VSS rose from 0.62% to 1.10% at
  1.0 GHz (1.21% at 1.1 GHz), at the SLVT delay buffers of a launch group's
  clock chain, within the top's 2%.
* The shard's functional scan budget is 550 ps, rebuilt from flat timing.
* ``make signoff`` signs off both grades of each level side by side, ``make
  targets`` runs every target check at both periods, ``make handoff`` writes
  the Liberty views and standalone constraints of each grade, and ``make
  release`` applies the release bars to all four configurations.

The figures of both grades against release 1.2 are in runs/release-1.3.rst.
Every target of the release is met in both grades.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit a53fe70 (its documents end at 1e75401). Its RTL,
testbench and ECO live in that commit, not in this one: ``rtl/`` here holds
the merged RTL, and the ECO's patches are gone. To rebuild it, clone the
repository into a folder of its own beside the locked limits, check out
1e75401, link its ``build`` to an empty folder and run ``make signoff
SIGNOFF_RECORD=--record``, ``make handoff`` and ``make release`` there, as
runs/release-1.2.rst describes.

This was tried on a clean clone of 1e75401 with an empty build folder. Run
as ``make signoff`` runs them, one make call for the shard's layout and views,
one for the top's and one for the ECO's, the synthesized top, both levels'
routed DEFs and netlists and the ECO'd top's DEF and netlist came out equal
to those of run release-1.2, and the GDS files equal apart from their time
stamps. A single make call that builds
both levels does not give the same top: release 1.2 chose the shard's view
for the top's synthesis only when it existed as make started, so such a call
synthesized the top over a black box. Build the levels in separate make calls,
as ``make signoff`` does (release 1.3 no longer has this trap). Sign-off of
the rebuilt release 1.2 was not run again. Its ``signoff lock`` now fails
beside the current locked limits, whose ``rtl/``, ``tb/`` and cases are
release 1.3's; every other check reads the checkout's own files.

Release 1.1 (commit 4302b9a) and release 1.0 (commit 39fb4d5) rebuild the
same way from their own commits (below).

Release 1.2
-----------

Release 1.2 is release 1.1 with one new top register, ``REPLAY_ENABLE``
(node 0, 0x007), which lets software stop the acceptance of gap requests
(*Publisher interface*, Top registers, Gap requests and replay and Where
requests meet). It was signed off from a clean checkout of commit a53fe70 in
run release-1.2 (runs/release-1.2.rst): the shard, the frozen top and the
ECO'd top each give SIGNOFF PASS, every target check passes on both tops,
``make handoff`` builds every view of the ECO'd top over the shard, and all
three configurations pass the release bars. Later commits change only
documents and run records.

The register was added as a functional ECO on the routed top of release 1.1
(eco/README.rst, runs/eco-replay-enable.rst), not by a new run of the flow:

* Release 1.1 is frozen. ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
  the flow's scripts and settings and the shard are unchanged, and ``make``
  still builds release 1.1's databases, which the ECO reads.
* The RTL, model, testbench and case changes are patches in ``eco/`` that
  make applies to a copy under ``build/eco/src``.
* Four registers' cones changed (``status_register``, ``read_data[0]`` and
  ``ring_out_data[2]`` of the top's ring node, and ``gap_ready``), and one
  register is new. Their cones (60 cells) were copied from the patched
  synthesis into the routed database, and the 19 cells of the old cones were
  swept. The new register is a scan flop on an existing clock leaf, in chain
  1 after a register of its clock group.
* Repair on the extracted wires used the frozen margins, held to the ECO's
  own cells and nets, and added 18 buffers. In all the ECO added 79 cells and
  removed 19. It resized and moved no start cell, and each of the 451
  rerouted nets is new, reconnected or within 10 um of the change.
* ``signoff/publisher_eco.toml`` signs the ECO'd top off against the patched
  RTL and synthesis, with the top's locked limits and a ``[frozen]`` table
  that starts from release 1.1's routed DEF.
* The testbench of the patched copy has two new runs, ``replay_enable`` and
  ``replay_reset``, and a monitor of ``gap_ready`` against the bit in every
  run. Both runs fail on release 1.1's RTL (runs/eco-replay-enable-bench.rst).

.. list-table:: Release 1.1 against 1.2, the top
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Routed cells, cell area
     - 24,576, 3,605.1 um2
     - 24,636, 3,610.0 um2
   * - Hold buffers
     - 1,373 cells, 2.86%
     - 1,375 cells, 2.86%
   * - Top sign-off setup, hold
     - +48.6 ps, +10.9 ps
     - +45.8 ps, +10.8 ps
   * - Flat setup (SS) and hold (FF), func
     - +55.6 ps, +5.1 ps
     - +47.3 ps, +5.1 ps
   * - Skew and insertion, SS
     - 57.9 ps, 523.3 ps
     - 57.9 ps, 523.3 ps

runs/release-1.2.rst gives these and the rest from the release run itself,
with the ``[frozen]`` figures.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 4302b9a. Its RTL, testbench, scripts and layouts are
also part of release 1.2, and ``make signoff`` in a release 1.2 checkout
builds and signs off release 1.1's top (``signoff/publisher.toml``,
``build/pnr/publisher``) before the ECO. To rebuild release 1.1 alone, with
its own documents and hand-off of the unpatched top, check out 4302b9a into a
folder of its own as for release 1.0 below and run the same three commands.

Release 1.1
-----------

Release 1.1 is the publisher as signed off from a clean checkout of commit
4302b9a in run release-1.1 (runs/release-1.1.rst): both levels give SIGNOFF
PASS, every target check passes, ``make handoff`` builds every view from the
same checkout and both levels pass the release bars. The RTL, the testbench,
its models and cases and the shard's layout are those of release 1.0.

Release 1.1 recovers the top's hold buffers at their causes, from 4,582 cells
(9.63% of its cell area) to 1,373 (2.86%), against release 1.1's own bound of
5.0% and the specification's limit of under 10%
(runs/publisher-07-hold-causes.rst):

* One reference for the port budgets. Every budget on ``clk`` counts from the
  mean clock arrival at the publisher level's own registers, in the top's
  timing and in flat timing of both levels alike (*Publisher interface*, Port
  timing). Release 1.0's flat timing counted the shards' registers into its
  reference, and the top padded its core outputs against that with 746
  buffers; these are gone.
* Scan chains by clock group. The top's core chains take their flops group by
  group, latest clock first, so that no shift path steps to a group that the
  tree clocks later. Scan inputs took 1,524 hold buffers in release 1.0 and
  take 111.
* Delay cells for hold repair. Hold repair at the top may use ``HB1xp67`` to
  ``HB4xp67`` in functional mode, about twice a buffer's delay for the area.
  Every delay cell counts as a hold buffer, also where hold repair resized a
  port buffer to one.
* Setup repair on the extracted wires aims 35 ps ahead, since routing its
  changes took up to 25 ps from the paths through the east channel.

The boundary groups' clock offsets (launch 26 ps late, capture 20 ps early)
stay, and the port registers keep the core's clock: a step of any of these
groups costs the top more padding than it saves, or moves it into the shard
(the step table in runs/publisher-07-hold-causes.rst). A whole run with the
egress launch registers 10 ps late gave 1,633 hold buffers against 1,373.

.. list-table:: Release 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Top hold buffers
     - 4,582 cells, 9.63%
     - 1,373 cells, 2.86%
   * - Top cell area, routed cells
     - 3,749.1 um2, 26,376
     - 3,605.1 um2, 24,576
   * - Power, TT, workload
     - 110.86 mW
     - 110.57 mW
   * - Top sign-off setup, hold
     - +13.9 ps, +10.8 ps
     - +48.6 ps, +10.9 ps
   * - Shard sign-off setup, hold
     - +58.5 ps, +4.2 ps
     - +58.5 ps, +4.2 ps
   * - Flat setup (SS) and hold (FF), func
     - +6.0 ps, +5.1 ps
     - +55.6 ps, +5.1 ps

runs/release-1.1.rst gives these and the rest from the release run itself.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 39fb4d5. Check it out into a folder of its own (``git
worktree add ../publisher-1.0 39fb4d5``), link its ``build`` to an empty
folder, and run ``make signoff SIGNOFF_RECORD=--record``, ``make handoff`` and
``make release`` there, as runs/release-1.0.rst describes. Its runs/signoff.csv
holds release 1.0's figures, so its record check compares against them.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it holds
   * - RTL
     - ``rtl/``: the top level ``publisher`` and the partition ``shard``, one
       module a file, with SRAMs, clock gates and synchronizers behind
       wrappers. Frozen since the third design review (runs/rtl-freeze.rst),
       with release 1.2's ``REPLAY_ENABLE`` merged in release 1.3.
   * - Verification
     - The reference model (``model/``), the generated cases
       (``tests/cases/``), the testbench (``tb/``) with its runs, coverage
       and mutant analysis, and the protocol models (``make model``).
   * - Constraints
     - ``constraints/``: one SDC a level for both modes, with the port
       budgets counted from the mean clock arrival at the level's registers.
   * - Implementation
     - Synthesis, scan insertion, floorplan, power grid, placement, clock
       tree, routing, ECO and finish scripts of both levels (``flow/``,
       ``tools/``), and the bump plan (``scripts/bump_plan.py``).
   * - Sign-off
     - ``signoff/``: the sign-off configurations of each level in both
       grades, with the specification's limits and the 1.1 GHz grade's, and
       the project's target checks (``scripts/targets.mk``) with the faults
       that each must fail on.
   * - Hand-off views
     - ``make handoff``: GDS, LEF and Liberty (SS, TT, FF) of both levels,
       the hierarchical and flat netlists, the SPEFs with the file that reads
       them, the standalone constraints, the shard's port budgets per
       instance and the flat insertion-delay report (doc/integration.rst,
       Views).
   * - Reports of the top's clock and hold
     - ``make clock-groups-publisher`` (each clock group against its target
       at SS and FF), ``make group-hold-publisher`` (hold lacking between
       groups, and after a step of each group's clock) and
       ``scripts/hold_buffers.py`` (hold buffers by the end of their chain).
   * - Functional ECO method
     - ``eco/``: the scripts that find the changed cones, sort the rerouted
       nets and draw the ECO's region, and the ECO's layout stages
       (``flow/eco/``), as release 1.2 used them (eco/README.rst).
   * - Documents
     - The specification (doc/plan.rst), the interface (doc/interface.rst),
       the design reviews (doc/design_review.rst), the integration notes
       (doc/integration.rst) and the run records (runs/).

Known limitations
-----------------

* The testbench does not check the data of a refused register read, which
  is 0 (*Publisher interface*, Top-level ports). A fault of
  ``REPLAY_ENABLE``'s read-back that returns the bit on a refused read of
  0x00F or 0x017 passes every run of the testbench. A ring reset while a write
  of the register is on its way is not run, and at the ports an acceptance in
  the cycle of a write of 0 cannot be told from one a cycle earlier
  (runs/eco-replay-enable-bench.rst). The testbench is locked, so release 1.3
  leaves both as they were.
* The shard's shortest reset, 3 cycles of ``clk`` (*Publisher interface*,
  Shard ports), is read from the RTL: the shard registers ``rst_n`` once,
  every register with a reset clears in one cycle, and the ring input register
  clears a cycle after the previous node's output. No run resets a shard for
  less than the top's 60 ns core reset.
* The router keeps the clock nets' double spacing on all but 0.08% of the
  top's clock wire on M5 to M7 and all of the shard's; the plan claims at
  least 99.5% (runs/clock-spacing-01.rst).
* The top's tree is tuned and trimmed at SS and FF, not at TT. The routed trim
  sizes a group's tap driver and last delay buffer, and may remove that
  buffer from a late group; the removal was tried on the first release
  layout only (runs/publisher-11-launch-buffers.rst), not on a signed-off
  one, and a group that routing makes early can only take back what the
  sizes give.
* The spare cells are unused. An ECO that uses one must release it and its tie
  net from ``dont_touch`` first. The top's farthest cell of the function lies
  2.4 um inside the 30 um reach.
* The functional ECO method's repair stage (``flow/eco/repair.tcl``) still
  repairs both modes before routing their changes, the order that release 1.3
  changed in the levels' own repair stages.
* The SRAMs have typical-only timing views and abstract power figures. Every
  path through an SRAM is timed on the typical view with a 10% derate, and
  the power and static drop figures rest on the specification's SRAM power.
  These figures are estimates.
* The sign-off's DRC runs the kit's deck on a sample of the die's windows
  (37 of 182 in the shard, 213 of 1,064 at the top) and does not judge the
  rules that stock ASAP7 blocks break too (10 in the shard, 13 at the top).
  ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and
  extracts no device.
* The shard's port budgets for the scan ports in functional mode (550 ps)
  and for its inputs (300 ps) were derived from the layout's wires and flat
  timing, not from the clock plan's first 250 ps a side (doc/integration.rst,
  Port budgets of the shard). They are times, the same in both grades.
* The egress outputs take a large share of the top's hold buffers, since
  they hold 35 ps past the mean, 40 ps with the reference register's spread,
  and the egress registers' inputs leave no room for a later clock.
* The hand-off SPEFs come from OpenROAD's extraction. The router's own SPEFs
  read flat setup about 12 ps lower at SS in release 1.0, and are not handed
  off.
* Of the ten mutants that survived the sign-off mutant check, the five that
  no port can see are proved equivalent to the design (``make
  mutant-proofs``). Of the five that only move timing, the pass time of a
  quiet shard (*Publisher interface*) catches one, and four survive, each
  with its reason in tb/README.rst. On release 1.3's RTL, which merged
  ``REPLAY_ENABLE``, the mutant proofs, their faults and the mutant bench
  were run again with the same outcome (runs/mutants-01-survivors.rst), and
  the sign-off's own mutant check ran on it.

Release 1.0
-----------

Release 1.0 is commit 39fb4d5, signed off from a clean checkout in run
release-1.0 (runs/release-1.0.rst). It padded the top's core outputs against a
reference 40 ps later than the top's mean clock arrival and closed with 9.63%
of the top's cell area in hold buffers. Its release run's testbench ran
without the pass-time check, which came after it; release 1.1's sign-off runs
the testbench with it. The mutant proofs and the mutant bench
(runs/mutants-01-survivors.rst) also came after release 1.0; they were not run
again for release 1.1, whose RTL and testbench are unchanged.
