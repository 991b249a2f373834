Spares run 01: spare cell clusters in both levels
=================================================

Release 1.2 changed the routed top by a functional ECO that added 79 cells,
placed and routed anew. To let the next fix be made in the metal layers alone,
both levels of release 1.3 carry spare cells (doc/plan.rst, Spare cells).

Mix
---

The 60 cells of release 1.2's ECO cones were 23 inverters, 12 AND, 11 OR,
6 AO, 5 OA and 3 OAI gates, and the five changed or new registers. A cluster
takes about a third inverters and the commonest cell of each other family,
with a scan flop: four ``INVx1``, two ``AND2x2``, two ``OR2x2``, ``AO32x1``,
``OA331x1``, ``OAI22x1`` and ``SDFHx1``, all RVT, and one ``TIELOx1`` that
ties every input of the cluster. An LVT spare flop was swapped to RVT by the
placement repair, since a flop cannot be held by ``dont_touch`` (the tree
builder stops on a held flop), so the flop is RVT from the start.

Placement
---------

``flow/common/spares.tcl`` inserts the clusters after the scan chains are
stitched and before the placement repair. The stitcher would otherwise chain
the spare flops, and its sweep of dead drivers removes inverters with open
outputs. A grid point (24 um in the shard, 40 um at the top, the spine's
width) gets a cluster where at least 30 cells of the function lie within half
a pitch, outside macros and their halos and outside the placement blockages of
the top's channels. Clusters are then added wherever a cell of the function
lies more than 27 um from one. Legalization moves them with the rest; the
unclocked spare flops pass the flow's constraint check, which counts them
apart.

Results
-------

From ``make targets`` (``scripts/spare_report.py``) on release 1.3's layouts
(commit 69a7a93):

.. list-table::
   :header-rows: 1

   * - Figure
     - Shard
     - Top
   * - Clusters, all complete
     - 19
     - 19
   * - Spare cells with their ties
     - 247
     - 247
   * - Share of the function's cells
     - 0.86% of 28,696
     - 1.02% of 24,217
   * - Spare area, share of cell area
     - 25.5 um2, 0.50%
     - 25.5 um2, 0.71%
   * - Farthest register or gate from a complete cluster
     - 18.24 um (``_30777_``)
     - 27.70 um (``hold10023``)

On the layout of commit 0f7942d the top had 22 clusters (1.25%), three of them
added for reach beside the gap-fill macros.

The top's reach leaves out its channel repeaters, which stand in the
10 um channels where no spare may stand, and the clock tree buffers of both
levels.

The report fails when a cluster is incomplete, a spare input floats or is
used, the share lies outside 0.5% to 1.5%, or any register or gate lies over
30 um from a complete cluster. With cluster 0 dropped from the top's DEF it
fails on the reach (``tests/faults/dropped_cluster.awk``).

Not checked
-----------

No ECO has used a spare yet. Such an ECO must first release the spare and its
tie net from ``dont_touch``. The top's farthest cell lies 2.3 um inside the
30 um limit, and later repair buffers could cross it; the report runs on every
release layout.
