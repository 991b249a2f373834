Top power grid: macro power, bumps and straps
=============================================

Run publisher-04 dropped 3.47% on VDD and 4.80% on VSS against the top's 2%,
worst at each shard's centre. Three causes were suspected: macro power counted
twice, an uneven bump plan and the strap plan. Each was checked in the
sign-off's own files of that run (``power/instances.tsv``, ``ir/*.voltage.csv``,
``ir/*.current.csv``) and in the drop analysis's script.

Macro power
-----------

Confirmed. ``power/instances.tsv`` of the shard gives each SRAM instance
2.83 to 2.85 mW from its Liberty view in the workload (2.69 mW of it internal
power), and the configured macro power was added to each instance on top, so
a shard drew 38.1 mW with 33.0 mW in its six SRAMs against the specification's
16 mW. The configuration now adds only the difference to the specification's
figure: 0.16 mW a 256x128 and 1.67 mW a 256x256 (3.33 mW from its view). The
256x64's view alone draws 2.83 mW, above its 2 mW, and the sign-off refuses a
negative addition (``power.macro_mw: fakeram_256x64 must be a macro of the
layout, with a power above zero``), so it keeps its Liberty power. The shard
then draws 22.8 mW. Its own drop stayed at 0.61%, which lies in its logic.

Bumps
-----

Confirmed. The plan had 42 VDD and 35 VSS sites, VSS staggered by half a
pitch, and the worst VSS point lay 27 um from a ground bump. The drop
analysis joins a feed point to the grid only where the grid has a node, at
the crossings of M8 and M9 straps of the net: of the three points that each
bump gave its strap over the pad, only the one that happened to lie on an M8
crossing fed the grid. The new plan (doc/plan.rst, Power plan) is a
checkerboard that the shard centres set, 77 sites a rail, with every shard
centre 11.8 um from a site of each rail. ``scripts/bump_plan.py`` puts the
feed points at the crossings of the pad's own net under each 16 um pad.

Straps
------

Where the drop accrued was read from the analysis's segment currents with
``scripts/drop_by_layer.py``: each layer's loss divided by the load current is
its part of the current-weighted mean drop. On VSS, of 26.7 mV:

.. list-table::
   :header-rows: 1

   * - Part
     - publisher-04
     - Same layout, new grid (trial)
   * - M6, the shards' supply pins
     - 13.9 mV
     - 1.8 mV
   * - M7
     - 3.7 mV
     - 0.5 mV
   * - M8
     - 5.9 mV
     - 1.8 mV
   * - M9
     - 2.5 mV
     - 0.4 mV
   * - cuts and rails
     - 0.6 mV
     - 0.3 mV

The analysis draws each shard pin's current at the middle of the pin. The M6
segments of every pin carried the pin's current inward to its middle
(``M6, 56.16 -> 63.42`` at 2.8 mA in ``VSS.current.csv``), from M7 straps
7.3 um to either side. Half of the mean drop lay there, which the bump to M9,
M9 to M8 and M8 to M7 parts of the suspected cause did not cover. A feed
column of two M7 pairs now crosses each shard's middle, with a strap of each
net 0.54 um from it. M8 and M9 carry supply alone and take the kit's widest
strap (2 um, M8.W.5 and M9.W.5) every 8 um per net in place of 1.6 um every
25 um. M7 keeps its 0.544 um straps every 12.96 um per net over the shards,
8.4% of its tracks, which it needs to reach the shard's M6 grid at the doubled
pitch of the shard's own straps.

The trial rebuilt only the grid on publisher-04's routed database, so its
signal wires were not moved off the new straps. It ran the sign-off's power
and drop checks with the new bumps (out of tree, not kept) and still counted
each shard at 38.1 mW.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - publisher-04
     - Grid trial
     - Final layout
   * - shard power in the top's analysis
     - 38.1 mW
     - 38.1 mW
     - 22.8 mW
   * - static drop, VDD
     - 3.47%
     - 0.78%
     - 0.54%
   * - static drop, VSS
     - 4.80%
     - 0.78%
     - 0.60%

The final layout is that of signoff-02-closure, whose top sign-off passed
with these figures and its shard's drop at 0.62% and 0.45%. After the change
the top's routing, DRC, timing and clock checks passed on the rebuilt layout. The kit's stock rule V7.M8.AUX.2, which stock blocks break and
the sign-off does not judge, gave 80,101 markers in the windows checked with
the denser M8 straps; its count before the change was not kept.
