Release 1.0
===========

Release 1.0 is the publisher as signed off from a clean checkout in run
release-1.0 (runs/release-1.0.rst): both levels give SIGNOFF PASS, every
target check passes, and ``make handoff`` builds every view from the same
checkout.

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
       wrappers. Frozen since the third design review (runs/rtl-freeze.rst).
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
     - ``signoff/``: the sign-off configuration of each level with the
       specification's limits, and the project's target checks
       (``scripts/targets.mk``) with the faults that each must fail on.
   * - Hand-off views
     - ``make handoff``: GDS, LEF and Liberty (SS, TT, FF) of both levels,
       the hierarchical and flat netlists, the SPEFs with the file that reads
       them, the standalone constraints, the shard's port budgets per
       instance and the flat insertion-delay report (doc/integration.rst,
       Views).
   * - Documents
     - The specification (doc/plan.rst), the interface (doc/interface.rst),
       the design reviews (doc/design_review.rst), the integration notes
       (doc/integration.rst) and the run records (runs/).

Known limitations
-----------------

* The SRAMs have typical-only timing views and abstract power figures. Every
  path through an SRAM is timed on the typical view with a 10% derate, and
  the power and static drop figures rest on the specification's SRAM power.
  These figures are estimates.
* The sign-off's DRC runs the kit's deck on a sample of the die's windows
  (37 of 182 in the shard, 213 of 1,064 at the top) and does not judge the
  rules that stock ASAP7 blocks break too (10 in the shard, 13 at the top). ASAP7 has no LVS deck, so LVS traces metal and vias to
  the cells' pins and extracts no device.
* The shard's port budgets for the scan ports in functional mode (650 ps)
  and for its inputs (300 ps) were derived from the layout's wires and flat
  timing. They are wider than the 250 ps that the clock plan first gave each
  side (doc/integration.rst, Port budgets of the shard).
* Hold buffers take 9.63% of the top's cell area, against a limit of 10%, so
  a later change that needs more hold repair at the top has little room.
* The core clock's interface outputs are buffered for a reference 40 ps
  later than the top's own mean clock arrival (runs/publisher-06-output-hold.rst).
  The top's sign-off does not see this guard, so only flat timing shows
  that it is needed.
* The hand-off SPEFs come from OpenROAD's extraction. The router's own SPEFs
  read flat setup about 12 ps lower at SS, and are not handed off.
* Of the ten mutants that survived the sign-off mutant check, the five that
  no port can see are proved equivalent to the design (``make
  mutant-proofs``). Of the five that only move timing, the pass time of a
  quiet shard (*Publisher interface*) catches one, and four survive, each
  with its reason in tb/README.rst.
* The pass-time check in the testbench, the mutant proofs and the mutant
  bench runs were added after the release run, so its sign-off ran the
  testbench without the pass-time check. The testbench with it runs in CI.
