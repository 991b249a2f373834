Publisher run 09: clock groups on target at SS and FF
=====================================================

Until release 1.2 the top's clock tree was tuned on placement estimates at
SS alone. On release 1.1's routed top, which release 1.2 kept, every group lay
within 8.1 ps of its target at SS, but at FF the top's groups arrived up to
23.8 ps early against the shard registers, and the launch groups toward a
shard only 2.2 to 9.3 ps after them, against the 26 ps that they aim for and
the 20 ps that the shard's input hold budget counts on. The first routed top
at 0.909 ns read 25.7 ps at FF as its largest error.

Cause
-----

The boundary offsets (+26 ps launch, -20 ps capture, -10 ps for the gap-fill
macros) are the same at both corners, while every delay shrinks from SS to
FF. The shard's own tree shrinks 1.61 to 1.65 times, since its wires carry
about a fifth of its delay and wire delay hardly changes. The top's chains
were LVT buffers (1.72 to 1.86 times in place, extracted) and the netlist's
RVT clock gates (2.17 times).

.. list-table:: Delay from SS to FF, rising, in a chain of the same cell
   :header-rows: 1

   * - Element
     - SS
     - FF
     - Ratio
   * - BUFx4, LVT / RVT / SLVT
     - 24.1 / 31.5 / 20.5 ps
     - 14.0 / 16.3 / 13.2 ps
     - 1.72 / 1.94 / 1.56
   * - BUFx12f SLVT
     - 13.2 ps
     - 8.7 ps
     - 1.52
   * - HB4xp67, LVT / SLVT
     - 61.1 / 50.2 ps
     - 33.3 / 29.8 ps
     - 1.83 / 1.68
   * - BUFx8 LVT with 40 um of M5
     - 34.8 ps
     - 21.2 ps
     - 1.64
   * - the shard, clock port to registers (routed)
     - 240.5 ps
     - 145.6 ps
     - 1.65

A launch chain, which must reach the shard's insertion delay plus 26 ps at
both corners, needs about 1.51, a capture chain 1.71 and a core chain 1.59.
No one cell does all three, and SLVT delay cells alone still left launch
groups up to 26 ps early at FF.

Fix
---

1. The tap trees, trim cells and clock gates are SLVT (the gates become
   ``ICGx4`` SLVT), and the chains' repeaters ``BUFx12f``.
2. Every chain mixes two delay cells, ``BUFx12f`` SLVT (shrinks 1.52 times)
   and ``BUFx4`` RVT (1.91). In each round the tree stage writes its layout,
   reads it back at FF in a session of its own with the fast views, and solves
   both corners' errors for the number of each cell. The tolerances are 3 ps
   at SS and 4 ps at FF. Loading both corners in the tree stage's own session
   was tried and dropped: its hold repair then worked at FF too, and added
   571 buffers.
3. On the routed wires the centre branch's groups came 6 to 10 ps earlier
   than on the estimates at both corners, while the shard branch's stayed on
   target. The estimates price the long repeater sections about 8% slow. The
   tree stage therefore aims the centre branch 6 ps late.
4. The routed repair stage first reads every group at SS and FF on the
   extracted wires, each corner in a session of its own, and trims any group
   off 4 ps (boundary groups, SS) or 8 ps (the rest, both corners). A trim
   sizes the tap driver and the last delay buffer among the SLVT trim cells,
   taking the FF shift as the SS shift over 1.52, and the trimmed nets are
   routed again. On the release layout it trimmed 7 groups, the largest by
   16.8 ps (``gate_2``).

Results
-------

.. list-table:: Largest error against target in ps, routed and extracted
   :header-rows: 1

   * - Layout
     - Boundary groups, SS
     - Every group, SS
     - Every group, FF
   * - release 1.1's top, as release 1.2 rebuilt it (1.000 ns)
     - 6.8
     - 8.1
     - 23.8
   * - first top at 0.909 ns, tree of release 1.2
     - not read
     - not read
     - 25.7 (launch groups 24.7)
   * - fixes 1 and 2
     - 5.2
     - 10.5
     - 12.3
   * - fixes 1 to 3
     - 6.6
     - 12.7
     - 10.0
   * - fixes 1 to 4
     - 3.6
     - 6.2
     - 6.5
   * - fixes 1 to 4 on release 1.2's outline and pins (commit a4e9a92)
     - 3.7
     - 7.9
     - 8.4

Each row is the working tree's routed top at that step, read by ``make
clock-groups-publisher``; the release run's own reports are in
runs/release-1.3.rst. On the last layout the launch groups toward the shards
arrive 21.3 to 25.3 ps after the shards' registers at FF and 22.3 to 27.9 ps
at SS, where release 1.2 had 2.2 to 9.3 ps at FF. The shard's input hold
budget counts 20 ps of late launch, which the least of these covers by
1.3 ps.

The SLVT tap trees and gates raise the clock network's leakage at SS from
about 25 to 136 uW (summed from Liberty on the placed top); the top's power at
TT is in the release record.

Not checked
-----------

The typical corner's groups are not tuned or reported. The estimate's
pricing of the repeater sections was measured, not corrected: the aim and the
trim make up for it. A group late by more than its driver can take back
(``gate_2`` had only 0.3 ps to give on one layout) stays late, within the
12 ps goal on every layout tried.
