Floorplan run 01: release 1.2's outline and pins on a new netlist
=================================================================

Release 1.3 lays both levels out again from a new netlist (the merged
``REPLAY_ENABLE``, synthesis at 0.909 ns, spare cells), while its outline,
macro placement, pins and partitions stay those of release 1.2. Two of these
were still derived from the netlist.

Outline
-------

The shard's core height follows from its cell area at 56% utilization. With
the new netlist and its spares that asked for 490 rows, two more than release
1.2's 488, which made the shard 124.7 x 133.4 um and the top, set by two
shards and the channel, 371.9 x 278.9 um, over its die-area goal of
103,000 um2 (103,726 um2). ``SHARD_CORE_ROWS`` now keeps 488 rows; the
floorplan still reports the count that 56% would give. The routed shard's
utilization rises to 61.7%, against 61.6% in release 1.2.

Pins
----

The pin placer places each group of ports within its region by the placement
of the cells they connect to. On the new netlist it moved ports of both
levels by up to 2.64 um along their edges (564 shard ports and 716 top ports
compared). ``scripts/pin_plan.py`` writes each port's shape, layer and status
from release 1.2's routed DEFs into ``flow/shard/pins.tcl`` and
``flow/publisher/pins.tcl`` (``make pin-plan``), which the floorplans source
in place of the pin placer. The exact boxes are set through the database,
since ``place_pin`` rounds a centre of 0.0345 um to 0.035 um and moved the
west edge's M6 ports by 1 nm.

Results
-------

The PINS sections of both routed DEFs of the working tree equal release
1.2's, and so do the dies (124.686 x 132.840 um and 370.440 x 277.830 um) and
the macros' placements. The floorplan check (``make
check-floorplan-shard``, in CI) now also compares each level's die with its
die-area goal, and fails on a shard one row taller
(``tests/faults/taller_die.awk``).
