Publisher run 01: clock tree after the specification's clock plan
==================================================================

The top was placed on the floorplan of the specification (10 um channels)
over the routed shard's abstract and slow view, and its clock tree was built
by ``flow/publisher/cts.tcl``. The shard view gives an insertion delay of
219.2 ps at SS for a 20 ps slew at its clock pin (the mean of its earliest
and latest register), against the 250 ps of the plan.

Structure
---------

``clk`` climbs the spine from the port in three buffers to the die centre. A
core branch and a shard branch leave the centre. The shard branch splits into
a south and a north branch and these into the four shard clock pins, each
driven by its own buffer 3 um from the pin, so that the four pins carry equal
loads. The sinks of ``clk`` are sorted into 25 groups: the ungated
registers and each clock gate of the core, the launch and capture registers
of each shard's boundary (found from the shard pins through buffers), and
each gap-fill macro. Every group has a tap net behind a chain of repeaters
(one each 40 um) from its branch, with delay buffers at its start. The tree
below each tap is built by the tree builder. The number of delay buffers in
each chain is tuned toward the group's target (a tolerance of 6 ps), and the
chain's last repeater is then sized to close what a whole buffer cannot:

.. list-table:: Targets
   :header-rows: 1

   * - Group
     - Target
   * - shard registers
     - pin arrival plus the view's insertion delay
   * - core registers and gates
     - mean of the four shards' registers
   * - launch registers toward a shard
     - that shard's registers plus 20 ps
   * - capture registers from a shard
     - that shard's registers less 20 ps
   * - gap-fill macros
     - core target less 10 ps

Global placement left the boundary registers beside the logic they feed,
up to 180 um from their shard, so the script first places each of them 3 um
from the shard pin it serves and places the rest of the logic again around
them. A core group that cannot be reached as early as its target delays the
shard branch instead (three delay buffers in this run, for a gap-fill group
55 ps late). Repair resizes registers and so moves the groups by up to 20 ps,
so the chains are tuned once more after it.

Result
------

Arrivals are late ones at SS with the 5% derate, from placement estimates.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Mean arrival (ps)
     - Target (ps)
   * - ``u_shard0`` to ``u_shard3`` clock pins
     - 281.9 to 282.5
     -
   * - shard registers, estimated
     - 501.1 to 501.7
     -
   * - core groups
     - 497.9 to 506.0
     - 501.4
   * - launch groups
     - 517.2 to 523.8
     - 521.1 to 521.7
   * - capture groups
     - 479.8 to 482.4
     - 481.1 to 481.7
   * - gap-fill macros
     - 492.9 and 494.2
     - 491.4
   * - all sinks of both levels
     - 479.3 to 524.2
     - spread 44.9 ps, of which 40 ps are the planned offsets

Setup slack was +45.8 ps and hold slack +11.5 ps on placement estimates. The
stage added 410 hold buffers (31.2 um2, 0.9% of the top's 3,436.4 um2 of
cells) and 435 port buffers, so that no port meets logic directly. SLVT
cells are 2.2% of the top's cells. The stage took 16 s.

A first version tuned the number of delay buffers alone. A delay buffer
moves a group by 20 to 35 ps, so groups stayed up to 18 ps off their targets
(the gap-fill queue gate among them). Trying one delay buffer more or less
with every size of the last delay buffer and of the tap driver brought every
group within 5 ps.

Open
----

The estimates do not see the routed wires. On the routed layout of run 02
the groups moved by up to 15 ps against each other. A chain tuning on
extracted wires after routing is not written yet.
