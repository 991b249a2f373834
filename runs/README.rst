Runs
====

Each row is a run that decided something. Slacks are at SS unless marked,
hold is the worst of SS and FF, and area is standard-cell area. A dash means
that the stage did not produce the figure. The record of each run, with its
report lines, diagnosis and fix, is the file of the same name.

.. list-table::
   :header-rows: 1
   :widths: 22 18 9 6 10 12 8 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - shard-01-first-synthesis
     - synthesis, depths 2 to 6
     - +8.9
     - 0
     - –
     - –
     - –
     - 4,057
   * - shard-02-clock-tree
     - detailed route, trial trunk rules
     - +25.9
     - 0
     - +0.6
     - 0
     - 1
     - 4,978
   * - shard-03-hold-repair
     - detailed route, every narrow end padded
     - +91.4
     - 0
     - +0.03
     - 0
     - 1
     - 5,104
   * - shard-04-first-route
     - GDS, timing sign-off
     - +44.4
     - 0
     - +1.5
     - 0
     - 0
     - 4,951
   * - shard-05-signoff
     - GDS, whole sign-off
     - +90.2
     - 0
     - +2.2
     - 0
     - 0
     - 4,984
   * - publisher-01-clock-tree
     - clock tree, 10 um channels
     - +45.8
     - 0
     - +11.5
     - –
     - –
     - 3,436
   * - publisher-02-east-channel
     - detailed route, stopped
     - –
     - –
     - –
     - 39,259
     - 100,474
     - –
   * - publisher-02-east-channel, 18 um check
     - GDS, timing sign-off
     - +19.3
     - 0
     - +7.3
     - 2
     - 0
     - 3,660
   * - shard-06-signoff-pass
     - GDS, whole sign-off, PASS
     - +90.2
     - 0
     - +2.2
     - 0
     - 0
     - 4,984
   * - publisher-03-slot-select
     - GDS, timing sign-off
     - +1.0
     - 0
     - +0.08
     - 0
     - 0
     - 3,535
   * - publisher-04-window-split
     - GDS, whole sign-off
     - +10.1
     - 0
     - +12.0
     - 0
     - 1,889 (inside the shards)
     - 3,668
   * - signoff-clean-01
     - both levels, clean checkout, whole sign-off and target checks
     - +10.1 (top), +14.8 (flat)
     - 0
     - +3.6 (flat)
     - 0
     - 1,889 (inside the shards)
     - 3,668 (top)
   * - publisher-05-power-grid
     - grid trial on publisher-04's routed database, power and drop only
     - –
     - –
     - –
     - –
     - –
     - –
   * - signoff-02-closure
     - both levels after the third review, whole sign-off and target checks
     - +18.2 (top), +10.0 (flat)
     - 0
     - +10.9 (top), -1.2 (flat)
     - 0
     - 0
     - 3,695 (top)
   * - publisher-06-output-hold
     - top ECO, core outputs padded, whole top sign-off and target checks
     - +13.9 (top), +6.0 (flat)
     - 0
     - +10.8 (top), +5.1 (flat)
     - 0
     - 0
     - 3,749 (top)
   * - release-1.0
     - both levels, clean checkout, whole sign-off, target checks, hand-off
       and release bars
     - +13.9 (top), +6.0 (flat)
     - 0
     - +10.8 (top), +5.1 (flat)
     - 0
     - 0
     - 3,749 (top)
   * - mutants-01-survivors
     - RTL, testbench and mutant checks, mutant proofs
     - –
     - –
     - –
     - –
     - –
     - –
   * - publisher-07-hold-causes
     - top rebuilt with one budget reference, delay cells for hold and scan
       chains by clock group; whole top sign-off and target checks
     - +48.6 (top), +55.6 (flat)
     - 0
     - +10.9 (top), +5.1 (flat)
     - 1 track at global route, 0 routed
     - 0
     - 3,605 (top)
   * - release-1.1
     - both levels, clean checkout, whole sign-off, target checks, hand-off
       and release bars
     - +48.6 (top), +55.6 (flat)
     - 0
     - +10.9 (top), +5.1 (flat)
     - 1 track at global route, 0 routed
     - 0
     - 3,605 (top)
   * - eco-replay-enable-bench
     - release 1.2's patched RTL: testbench and mutant checks, new runs on
       the frozen RTL
     - –
     - –
     - –
     - –
     - –
     - –
   * - eco-replay-enable
     - release 1.2's functional ECO of the routed top: patch, held repair,
       whole sign-off of the ECO (levels and record open) and target checks
     - +45.8 (top), +47.3 (flat)
     - 0
     - +10.8 (top), +5.1 (flat)
     - –
     - 0
     - 3,610 (top)
   * - release-1.2
     - shard, release 1.1's top and the ECO'd top, clean checkout, whole
       sign-off, target checks, hand-off and release bars
     - +45.8 (top), +47.3 (flat)
     - 0
     - +10.8 (top), +5.1 (flat)
     - 0 routed
     - 0
     - 3,610 (top)

   * - publisher-08-shift-hold
     - release 1.2's repair stage run again from its routed base, each
       mode's repairs routed before the next is timed
     - +25.2 (top, router)
     - 0
     - +14.6 (top, router)
     - –
     - 0
     - 3,573 (top)
   * - signoff-03-grade-1100
     - both levels laid out and closed at 0.909 ns: scan budget, SLVT pass,
       routed repair passes
     - +55.4 (shard), +40.6 (top), +51.9 (flat)
     - 0
     - +6.0 (shard), +14.4 (top), +3.1 (flat)
     - –
     - 0
     - 5,052 (shard), 3,470 (top)
   * - publisher-09-clock-corners
     - top's tree tuned at SS and FF and trimmed on the routed wires
     - +40.6 (top, router)
     - 0
     - +14.4 (top, router)
     - –
     - 0
     - 3,470 (top)
   * - publisher-10-reference-register
     - one named register for the top's budgets, budgets widened by 5 ps
     - +51.9 (flat)
     - 0
     - +3.1 (flat)
     - –
     - –
     - –
   * - spares-01-clusters
     - spare clusters in both levels, placed, routed and reported
     - –
     - –
     - –
     - –
     - 0
     - 25.5 (shard), 29.5 (top) of spares
   * - clock-spacing-01
     - clock wire spacing measured on release 1.2's and 1.3's layouts
     - –
     - –
     - –
     - –
     - –
     - –
   * - floorplan-01-release-outline
     - shard rows and both levels' ports pinned to release 1.2's
     - –
     - –
     - –
     - –
     - –
     - 16,563 and 102,919 (dies)
   * - publisher-11-launch-buffers
     - repair buffers taken off the launch nets into the shards; trim may
       remove a delay buffer
     - +56.5 (flat)
     - 0
     - +4.7 (flat)
     - –
     - –
     - 3,603 (top)
   * - release-1.3
     - both levels in both grades, clean checkout, whole sign-off, target
       checks at both periods, hand-off and release bars
     - +55.9 (top, 1.1 GHz), +56.5 (flat, 1.1 GHz)
     - 0
     - +10.6 (top), +4.7 (flat)
     - 0 routed
     - 0
     - 5,073 (shard), 3,603 (top)
   * - staging-depth-01
     - RTL, testbench's workload run at depths 2 to 6
     - –
     - –
     - –
     - –
     - –
     - –
   * - shard-07-bench-entries
     - shard sign-off, both grades, with the top's twelve bench entries
     - +54.8 (1.1 GHz), +145.8 (1.0 GHz)
     - 0
     - +4.8
     - 0 routed
     - 0
     - 5,073

The 18 um check lies outside the specification's 10 um channel limit and
served only to exercise the later stages of the top's flow.

Placed layouts
--------------

.. image:: images/shard_placed.png
   :alt: Placed shard

.. image:: images/publisher_placed.png
   :alt: Placed top level

The placed shard and top level of release 1.3, drawn by ``make
doc-pictures`` from the placement DEFs.
