Goldeneye-MDP publisher: specification
======================================

The publisher sits between the matching engines and the market-data framer of
an exchange matching ASIC. It takes order events, keeps an exact
market-by-order book for four instruments, publishes every change as a delta
and streams full-depth book images from which a late joiner rebuilds each
order queue while deltas keep flowing. The last 512 published beats can be
replayed on request. The chip carries two publishers.

The design is one top level, ``publisher``, over four copies of one hardened
partition, ``shard``, in ASAP7. It comes in two speed grades on one layout of
each level: the specification's 1.0 GHz and a 1.1 GHz grade (0.909 ns). The
layouts are closed at 0.909 ns and signed off at both periods, and the
interface delays outside the block are the same time at both. What is seen at the ports and
registers is defined in the interface specification, *Publisher interface*.
This document gives the structure, the sizes and margins, the clock and power
plans, the floorplan and the scan plan.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Planned cells
   * - ``publisher``
     - one
     - ingest, steering and stamping, four shard ports, TDMA egress,
       gap-fill buffer in two 256x256 macros, ring controller and the top's
       ring node
     - 14,000 and two macros
   * - ``shard``
     - ``u_shard0`` to ``u_shard3``
     - event queue, applier, bank scheduler, walker, collision check,
       dirty map, merge, egress staging, ring node, table clear, six macros
     - 22,000 and six macros

The plan at RTL freeze counted 102,000 cells and 26 macros in all, 14,000 at
the top and 22,000 in each shard, and the sign-off limit on the synthesized
cells of each level is twice that (28,000 for the top and 44,000 for the
shard). The measured sizes below replace it as the planned size: about
113,000 cells after synthesis, 127,000 placed and 138,000 routed, with the
26 macros. They come from the release runs (runs/release-1.0.rst and
runs/release-1.1.rst, runs/release-1.2.rst); synthesis and placement counts
are from release 1.0, and release 1.1 changed only the order of the top's scan
chains before routing. Release 1.2 changed the routed top by a functional ECO
that added ``REPLAY_ENABLE`` (runs/eco-replay-enable.rst). Its patched
synthesis has 16,158 cells at the top, but only the cones of the five changed
and new registers were taken from it: the ECO added 79 cells and removed 19.
Release 1.3 synthesized both levels again at 0.909 ns, with ``REPLAY_ENABLE``
merged, and laid them out anew (runs/release-1.3.rst). Placed cells are
counted after global placement and its repair, routed cells after the clock
tree, hold repair and the repair on extracted wires. Neither count includes
tap and filler cells, nor release 1.3's spare cells (247 in each level,
1,235 in all; Spare cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed, 1.0
     - Routed, 1.1
     - Routed, 1.2
     - Synthesized, 1.3
     - Placed, 1.3
     - Routed, 1.3
   * - ``publisher``, own logic
     - 16,153
     - 21,711
     - 26,376
     - 24,576
     - 24,636
     - 16,154
     - 21,459
     - 24,217
   * - ``shard``, each copy
     - 24,186
     - 26,427
     - 28,308
     - 28,308
     - 28,308
     - 24,743
     - 26,742
     - 28,696
   * - In all, with four shards
     - 112,897
     - 127,419
     - 139,608
     - 137,808
     - 137,868
     - 115,126
     - 128,427
     - 139,001

The difference from the first plan lies in three places. Synthesis gave 15%
more cells than planned at the top and 10% more in the shard (10,900 cells in
all). Placement adds port buffers, scan-enable and slew buffers (14,500 in
all, 5,600 of them at the top). Routing adds the clock trees and the repair of
setup and hold: in release 1.0 the top grew by 4,700 cells, 4,582 of them
hold buffers; in release 1.1 the top's hold buffers are 1,373 and it routes at
24,576 cells.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1.000 ns, or 0.909 ns in the 1.1 GHz grade
     - 10.0 ns
     - every register of the core and all 26 macros, at both levels
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - the ring controller's front end in the top only

The constraints of both levels take the functional period of ``clk`` from
``CORE_PERIOD_PS``, which the flow sets to 909 and each sign-off
configuration to its grade's period. The bound on the crossings and on the
raw resets is one core period, and the top's scan ports keep a fifth of it in
functional mode. The ingest (450 ps), egress (400 ps), gap request (500 ps) and
ring (5 ns) budgets outside the block do not change with the grade.

``scan_en`` is held 0 in ``func`` and 1 in ``shift`` by case analysis. Setup
is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, 10% on the macros (their Liberty view is
typical only), 30 ps setup and 10 ps hold uncertainty. The two clocks are
asynchronous; the only crossing is in the ring controller.

Data flow
---------

An event enters at the west edge, is registered and passes a skid buffer
(``ingest``). ``steer`` matches its instrument against the steering table,
writes the next 64-bit sequence stamp into its upper 64 bits and sends it to
the shard through that shard's boundary registers (``shard_port``) when the
shard holds a credit. Inside the shard the event waits in a four-entry queue
that is bypassed when empty, and the applier runs it through three phases of
one cycle each.

.. list-table:: Applier phases
   :header-rows: 1

   * - Phase
     - Level table
     - Order banks
   * - R1
     - read the level (side, price minus ``BAND_BASE``)
     - read the event's own node
   * - R2
     -
     - read the old tail (add) or the first neighbour (delete)
   * - W
     - write the level
     - post the node writes; read the second neighbour of a delete whose
       neighbours share a bank

A delta needs only the R1 reads, so it is formed in the cycle after the read
data register and leaves before the write-back is complete. An event's writes
wait in a write set of its own (one level write and up to three node writes)
and drain in any cycle in which their macro is free; four sets are kept, so
that up to twelve node writes can wait while a burst falls on one bank. All
writes of an event become visible to later reads in the same cycle, the one
in which the next event's R1 data arrive, so every read, the walker's
included, is forwarded from every write of an event still in flight. The
second neighbour of a delete is read in the W cycle; its new word is not known
until that read returns, so its change of links is forwarded as a partial
write laid over older data. An older waiting write to an address is dropped
once a newer whole word for it is visible. The bank scheduler gives each
macro one access a cycle: applier reads first, waiting writes next, the walker
last.

Order nodes are banked on the low handle bits (bank = handle[1:0], row =
handle[9:2]). The plan first used the high bits, which put every handle below
256 in one bank: an engine that assigns handles in sequence then drove every
access of a delete into one single-port macro and halved the event rate. On
the low bits, consecutive handles fall in different banks.

The applier counts the orders in the book. The shard's ring node refuses a
write of ``BAND_BASE`` while that count is not zero or an add lies between its
R1 and its decode, the add that issues in the cycle of the check included,
because the orders of the old base would otherwise rest on levels of another
price. A write that it takes holds R1 in the two cycles of its data flits, so
that no event takes the old base after the check. With the base fixed while
orders rest, a level's orders always share its price, and the applier has no
price comparison.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
     - Word
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2 per shard
     - bid and ask level tables
     - price 32, head 10, tail 10, count 11, valid 1
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4 per shard
     - order nodes
     - order ID 64, quantity 32, previous 10, next 10, level 8, side 1,
       valid 1, head and tail flags 2
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - 2 in the top
     - gap-fill buffer, beat n in macro n[0], row n[8:1]
     - one beat

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``,
``sram_256x256``). Read data is registered in the cycle after the read and
never used later, because the macro drives unknown data when it is not
enabled. After a core reset, ``table_clear`` writes zero words into all six
macros of a shard in parallel for 256 cycles, which empties every level and
frees every handle; the shard returns no credit until it is done.

Latency
-------

.. list-table:: Registers on the delta path
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ingest port register
   * - 2
     - steer and stamp
   * - 3
     - top register at the shard boundary
   * - 4
     - shard input register, queue bypassed
   * - 5
     - level-table and node reads captured by the macros
   * - 6
     - read data register, with forwarding
   * - 7
     - delta message
   * - 8
     - delta queue
   * - 9
     - shard output register
   * - 10
     - top register at the shard boundary
   * - 11 to 14
     - egress register, after up to three cycles of slot wait

The egress transfer follows at the next edge, so a delta leaves 11 to 14
cycles after its event was accepted. The specification's bound is 16 cycles,
which leaves two cycles of margin; no stage may be added to this path without
a reason written here.

Bandwidth
---------

Each shard applies one event every three cycles and publishes one
delta-stream message per event, so 0.33 messages a cycle. Its egress slot
carries one beat of two messages every four cycles, 0.5 messages a cycle, of
which deltas take two thirds at the full event rate and images the rest. A
delta beat therefore carries two deltas while the walker has image beats
ready: a lone delta is held back only then (*Publisher interface*, Beats).

The shard's size parameter, ``STAGING_DEPTH``, is the depth of its delta queue
in beats (2 to 6, default 4). One event every three cycles needs a depth of 4
or more, and both levels are built at 4; the rate at each depth is given under
Shard ports in *Publisher interface*.

The stamps are global. At the full ingest rate of one event a cycle they
advance by one a cycle, so each stream of every shard needs a ``STAMP`` every
128 cycles, one message in 64 of the slot. A ``STAMP`` shares a beat with its
message and can close an open beat ahead of it with ``EMPTY``, which at most
doubles its cost. The pass ``STAMP`` stands alone in a beat once a pass, which
costs 4/P of the slot for a pass of P cycles (0.4% for 1,000 cycles).

.. list-table:: Slot budget of one shard at the full event rate
   :header-rows: 1

   * - Item
     - Messages a cycle
     - Share of the slot
   * - Deltas, one event every three cycles
     - 0.333
     - 66.7%
   * - Delta-stream ``STAMP``, one every 128 cycles
     - 0.008
     - 1.6%
   * - Image-stream ``STAMP``, one every 128 cycles
     - 0.008
     - 1.6%
   * - ``EMPTY`` ahead of a ``STAMP``, at most one each
     - up to 0.016
     - up to 3.1%
   * - Pass ``STAMP`` and its ``EMPTY``, a pass of 1,000 cycles
     - 0.002
     - 0.4%
   * - Left to images
     - 0.133 to 0.149
     - 26.6 to 29.7%

The level tables see two accesses per event (read at R1, write at W), which
leaves one cycle in three to the walker. The order banks see at most six
accesses per event spread over four banks, which leaves about half of the bank
cycles to the walker on random handles.

Images
------

The walker streams each non-empty level as a header, its orders from head to
tail and an end marker. The dirty map holds one bit per level and side that
marks a level that may hold orders: an accepted add sets it, and the walker
clears it when it finds the level empty. A pass visits only the set bits, in
level order, through a two-step search over registered group flags, so a pass
over a sparse book takes a few hundred cycles instead of 512 level reads. Events keep applying while a level is imaged, on that level too. The
collision check compares, in one cycle, the walker's level with the level of
every update in flight. When an update unlinks the node that the walker will
read next, the check moves the walker's cursor to that node's successor, so
the walker never follows a stale link. Every image message carries its own
as-of stamp, and a joiner applies a later delta to an order only when the
delta's stamp is above that order's as-of stamp.

The clear of a level found empty lands at the end of the cycle after the
walker's read, and the bit of an accepted add at the end of the cycle after
its writes become visible. The first add that the read did not count becomes
visible in the cycle after the read at the earliest, so its bit lands a cycle
after the clear, and a set also wins over a clear in the same cycle. The
search reads the map at least two cycles after the ``PASS_START`` takes its
as-of stamp, by which time every add that the stamp counts has set its bit.

The first plan aborted an image on a collision and, on the second attempt,
held events for that level at R1 until the image ended. A level of 1,000
orders fills about 500 beats, so the shard then applied nothing for about
2,000 cycles, the ingest stalled for all four shards, and under a run of gap
requests the image could wait for its slot without limit. With the cursor
rule a pass always ends after one image of each level, and events are never
held for the walker.

Clock plan
----------

``clk`` enters on the south edge at the foot of the spine and runs up the
spine to its centre. From there a balanced tree reaches the four shard clock
pins, each in the middle of the shard's spine-facing edge, at equal distance.
The top's own registers and the gap-fill macros hang on branches delayed by
the shard's internal insertion delay.

.. list-table:: Insertion delay and skew, SS
   :header-rows: 1

   * - Item
     - Plan
   * - clock port to a shard clock pin
     - 250 ps
   * - inside a shard, pin to register
     - 250 ps
   * - clock port to any sink
     - under 600 ps (specification)
   * - shard registers about their mean
     - 15 ps
   * - top registers about the shards' mean
     - 15 ps
   * - SRAM clock pins, leading the registers
     - at most 20 ps

The boundary registers set the spread of the whole tree, and every other
group lies between them.

.. list-table:: Skew across both levels, SS
   :header-rows: 1

   * - Item
     - Plan
   * - capture registers from a shard, ahead of its registers
     - 20 ps
   * - launch registers toward a shard, behind its registers
     - 26 ps
   * - tuning tolerance of a group, at both ends
     - 12 ps
   * - each shard instance's mean against the others
     - 5 ps
   * - left for extraction
     - 37 ps
   * - skew across both levels
     - 100 ps (specification), the sum of the rows above

SRAM clock pins are on the register tree, not on a tree of their own, and lead
it slightly to cover part of the macros' 50 ps hold time. Every clock net of
both levels carries a rule of double spacing on M5 to M7 at the minimum width.
The router keeps it on all but a small share of the wire, where the top's
clock chains crowd the spine's centre, so the plan holds at least 99.5% of
each level's clock wire on M5 to M7 to it; ``make targets-clock-spacing``
measures it and lists every spot under it. The ``ring_clk`` port stands one
track from ``ring_rst_n`` in the pinned pin order, and the wire leaving it
keeps only the LEF spacing for 0.1 um. The plan asked for double
width too, but the ASAP7 width tables allow no width between the minimum and
0.12 um on M5 and M6, and those wider wires spread the extracted register
arrivals of the shard over 37 ps. ``ring_clk`` has its own small tree at
the south end of the spine.

Hold across the 256-bit boundaries is closed by clock arrival, not by
buffers. Each shard's top-side boundary registers hang on the branch that
feeds that shard's clock pin, after a delay matched to the shard's internal
insertion delay, so a launch and capture pair shares all of the tree but its
last levels. The top's launch registers toward a shard are aimed 26 ps late
and its capture registers from a shard 20 ps early, against the shard's
registers. The shard's input hold budget counts on 20 ps of late launch, and
the launch groups aim 6 ps further. Setup has about 0.9 ns to spare on these
register-to-register paths, so the offset costs nothing there.

The shard's own budgets at its scan ports differ from those at its data
ports. In functional mode a chain end carries nothing that is captured, and it
runs between a scan port of the top, which keeps a fifth of the 1.0 GHz period
(200 ps) outside the top, and the end flop through the spine's wire and
buffers. Flat timing put the outside part at 494 ps at most, so 550 ps lie
outside the shard in both grades. The top's scan ports hold no minimum from the top registers' mean,
which runs about 11 ps ahead of the shard registers' mean, so the shard takes
scan inputs up to 30 ps ahead of its clock in both modes.

Port budgets count from the mean clock arrival at the registers, as the
sign-off timing does. The insertion delay from the clock port therefore does
not consume the top's input and output budgets. The integrator's clock
arrives at the publisher's registers at their mean, and the budgets (450 ps
ingest input, 400 ps egress output, 500 ps gap input) are met from there. The
mean is that of the publisher level's own registers, in the top's timing and
in flat timing of both levels alike. The top's constraints name one register
of each clock that stands for it in both (``u_steer.shard_send[2]``
for ``clk``, ``u_ring_controller.ring_rsp_rdata[28]`` for ``ring_clk``), and
widen every budget by 5 ps on both sides. Flat timing fails when the register
lies more than those 5 ps from the mean at any corner, so every budget stays
no easier than the specification's against the mean. The interface outputs
hold 35 ps past that mean. Release 1.0 let flat
timing count the shards' registers into its mean as well, which put its
reference 58 ps after the egress launch at FF, and padded the outputs against
that; release 1.1 uses the one reference (runs/publisher-07-hold-causes.rst).

The tree is tuned at SS and at FF. The offsets hold at both corners while
every delay shrinks from SS to FF, the shard's own tree 1.6 times. A launch
chain must therefore shrink less than the shard's tree and a capture chain
more. The top's tap trees, trim cells and clock gates are SLVT, and every
chain mixes ``BUFx12f`` SLVT delay buffers, which shrink about 1.5 times, with
``BUFx4`` RVT ones, about 1.9 times. The tree stage reads each group back at
FF in a session of its own and sets each chain's mix so that its group lies
within 3 ps of its target at SS and 4 ps at FF. Its estimates price the long
repeater chains from the centre about 8% slow, so the centre branch aims
6 ps late. Once routed, the repair stage reads every group at SS and FF on
the extracted wires and trims any group more than 4 ps (boundary groups at
SS) or 8 ps off its target by the size of its tap driver and last delay
buffer, or, for a group late at both corners that no size brings in, by
removing its last delay buffer. The clock plan allows 6 ps at SS for the boundary groups and 12 ps
for every group at SS and FF (``make clock-groups-publisher``).

At FF the launch groups then reach a shard 19.9 to 25.8 ps after its
registers on the routed top of commit 954b9d8
(runs/publisher-11-launch-buffers.rst; the release run's figures are in
runs/release-1.3.rst), and later at SS. The shard's input hold minimum
follows from the least of these. A boundary input is launched by a top
register at least 19.9 ps after the shard's registers at either corner, so
the shard's boundary inputs take a minimum input delay of 20 ps against the
shard's mean register clock. That counts 0.1 ps of the launch register's
clock-to-output and nothing of the wire; the port budgets'
hold side checks every input against it from flat timing.

Placement's setup repair buffers no net from a launch register to its shard
pin: such a buffer serves neither setup nor hold there and only spends the
top's share of the input budget (runs/publisher-11-launch-buffers.rst).

The top's scan chains run through the clock groups in order of their planned
arrival, launch groups first and capture groups last, so that no shift path
steps to a later group; each group is a serpentine of its own.

Floorplan
---------

The top is a 4:3 rectangle. Its first estimate was 340 x 255 um: two shards of
122 um and a channel of 10 um in height, and two shards, a 40 um spine and a
56 um east column in width. It is built around the routed shard: two shards
and the channel set the core height (2 x 132.84 + 10 um), the 4:3 outline sets
the width, and the die comes to 370.4 x 277.8 um. The shards stand 2x2 around the vertical spine.
The west copies are placed R0 and MX and face east, the east copies MY and
R180 and face west, so every shard's ports face the spine.

.. list-table:: Edges of the top
   :header-rows: 1

   * - Edge
     - Contents
   * - west
     - ingest (258 pins)
   * - east
     - egress (259 pins) and gap request (66 pins) between the two gap-fill
       macros
   * - south
     - ring (86 pins), clocks, resets and scan (47 pins) at the spine

The horizontal channels between the upper and lower shards are at most 10 um
wide, and they are the only place where the top's horizontal wires can pass
the shards, which block M1 to M6 (M7 runs vertically). A 10 um channel holds
about 570 usable horizontal tracks. The west channel carries ingest to the
steering logic at the centre of the spine (about 190 nets). The east channel
carries egress from the frame multiplexer to the egress logic in the east
column. In slot i only shard i's beat can be taken, so the multiplexer first
selects the slot's shard beat in the spine (``slot_select``, kept as its own
module and placed in a region of the spine level with the channel) and joins
the replay and idle beats only at the egress register beside the gap-fill
macros. About 360 nets then cross the east channel; with one merged
multiplexer about 700 did, and the top could not be routed. Each shard's top-side boundary
registers lie against that shard's port edge.

Each shard is near square, first estimate 122 x 122 um, recomputed from the
first synthesis for a utilization of 56% (standard-cell area over the core
area outside the macros and their halos). The floorplan script sizes it from
the synthesized netlist with every flop counted at the area of its scan twin.
The macros stand in five 84 um columns flush with the north and west core
edges: two bank pairs, each facing a 14 um strip, then the two level tables,
stacked 2 um apart and facing a 12 um port region. The core width is therefore
4 x 16.72 + 16.72 + 2 x 14 + 12 = 123.6 um. The columns block their width and
a 2 um halo on each pin side down to a halo below them, and the height follows
from the cell area at 56%:

   height = (cell area / 0.56 + blocked area) / 123.6

For the current netlist (4,598 um2 of cells with scan flops) this gives
123.6 x 131.8 um of core and a die of 124.7 x 132.8 um. The clock tree, hold
buffers and port buffers raise the routed utilization to 61.6%, which keeps
the die small. Its 564 ports all lie on the edge
that faces the spine. The macro pins lie on one long edge, so the macros stand
in column pairs that face a shared logic strip: two pairs of order banks
toward the edge opposite the ports, and the two level tables, stacked, facing
the main logic next to the applier. Each strip holds its macros' address,
data and write-buffer registers.

Power plan
----------

Shards route M1 to M6 and put their supply pins on M6. The top routes signals
up to M7, and M8 and M9 carry supply alone, fed at bumps. The specification's
static drop of 3% per rail is shared out as 2% for the top (bumps to the shard
pins) and 1% inside a shard, because the drops of the two levels add. The top
is designed to 1%, which keeps half of its share in hand for the workload's
spread and for the bump model.

Macro power
~~~~~~~~~~~

The drop analysis takes the specification's figure as each SRAM's whole
power: 3 mW per 256x128, 2 mW per 256x64 and 5 mW per 256x256, estimates on
abstract models. The sign-off power analysis already draws each macro's Liberty
power in the workload and adds the configured macro power on top of it, so
only the difference is configured.

.. list-table:: SRAM power in the drop analysis, workload at TT
   :header-rows: 1

   * - SRAM
     - Specification
     - Liberty view
     - Added
   * - 256x128 (four a shard)
     - 3 mW
     - 2.84 mW
     - 0.16 mW
   * - 256x64 (two a shard)
     - 2 mW
     - 2.83 mW
     - none
   * - 256x256 (two at the top)
     - 5 mW
     - 3.33 mW
     - 1.67 mW

The 256x64's Liberty view alone draws more than its figure, and an addition
must be positive, so its Liberty power stands. This counts 1.7 mW a shard more
than the specification. The top counts each shard with the power of the
shard's recorded sign-off run of the same grade.

The 1.1 GHz grade runs the workload at 0.909 ns. The specification's figures
are taken at 1.0 GHz and scaled with the clock, as are the Liberty views'
draws, so each addition grows by the same 10%: 0.18 mW for a 256x128 and
1.84 mW for a 256x256. The 256x64's view still draws more than its scaled
2.2 mW.

Bumps
~~~~~

The bumps stand on a checkerboard whose pitch the shard centres set. Seven
columns lie between the centres of a west and an east shard (23.53 um) and six
rows between those of a lower and an upper shard (23.80 um). Fourteen columns
from x = 28.1 um and eleven rows from y = 19.9 um give 154 sites, 77 of each
rail, with VDD and VSS alternating along every row and column. Each rail's
sites are then 47.1 um apart along a row, 47.6 um along a column and 33.5 um
diagonally, inside the specification's 50 um, and every shard centre lies
11.8 um from a site of each rail. Each bump is a 16 um pad on M9. It feeds
the M9 straps of its net under it where M8 straps of the same net cross them,
four points a pad. ``scripts/bump_plan.py`` derives the sites and the feed
points from the routed DEF (``make bump-plan``), and the target checks fail
when the committed plan differs from the routed grid's.

Straps
~~~~~~

.. list-table:: Top power grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Over
   * - M1, M2
     - 0.018 um
     - cell rows
     - top logic
   * - M5, M6
     - 0.216 and 0.288 um
     - 6.48 um
     - top logic
   * - M7
     - 0.544 um
     - 12.96 um, symmetric about each shard's middle
     - everything
   * - M7 feed column
     - 0.544 um
     - two pairs 2.16 um apart
     - each shard's middle
   * - M8, M9
     - 2.0 um
     - 8 um
     - everything

The drop analysis models a shard as current drawn from its M6 pins, each pin's
share at the middle of the pin. In run publisher-04 the top's M7 straps
crossed those pins 7.3 um to either side of the middle. The current then ran
along the 0.288 um pins to the nearest cut, and that stretch took 13.9 mV of
the 26.7 mV current-weighted mean drop on VSS. M8 took 5.9 mV, M7 3.7 mV,
M9 2.5 mV and the cuts 0.6 mV, with M8 and M9 straps of 1.6 um every 25 um.

The feed column now puts a strap of each net within 0.54 um of every pin's
middle. M8 and M9 carry no signals, so their straps are the kit's widest
(2 um) and one of each net stands every 8 um. Their sheet of 0.40 ohm a
square then spreads current like a plane of 1.6 ohm a square in each
direction, and a 16 um pad covers two straps of its net each way. M7 also
carries the top's vertical signals over the shards. Its regular straps keep
a multiple of the shard's M6 grid (12.96 um, three times its 4.32 um pitch),
which takes 8.4% of the M7 tracks over a shard for both nets, and the feed
column another 2 um in each shard's middle.

The shard's own M5 and M6 straps stand every 4.32 um. At 6.48 um the 10 um
rows of the strips between facing banks had one M5 strap, and a clock root
buffer at the end of such a row read 1.013% of static drop on VDD in the
1.1 GHz grade, against the shard's 1% (runs/release-1.3.rst).

.. list-table:: Current-weighted mean drop on VSS by layer (mV)
   :header-rows: 1

   * - Layer
     - publisher-04
     - Grid trial on the same layout
   * - M6 (shard pins)
     - 13.9
     - 1.8
   * - M7
     - 3.7
     - 0.5
   * - M8
     - 5.9
     - 1.8
   * - M9
     - 2.5
     - 0.4
   * - cuts
     - 0.6
     - 0.2
   * - worst drop, VDD and VSS
     - 3.47% and 4.80%
     - 0.78% of either

Both columns count each shard at the 38.1 mW of the run before the macro power
was corrected. The SRAM supply pins in the shard are joined to its M5 straps
by one row of cuts, so that each via's M4 landing is 40 nm tall. With two
rows it was 96 nm, exactly the pin's height, which the kit's width rule M4.W.3
forbids wherever the pin itself is not drawn, as in the top's check of the
shard's GDS.

Scan plan
---------

Every register is a scan flop, swapped after the floorplan and stitched by
location after the first global placement. A shard has four chains of about
equal length on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has four core
chains and one chain of ``ring_clk`` registers, and passes each shard chain to
a port pair of its own (21 chains in all). No chain mixes clocks or ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test input.
The ASAP7 scan flop has only an inverted output, so chains invert at each
flop; a shift test accounts for it.

Spare cells
-----------

Each level carries spare cells so that a later functional fix can be made in
the metal layers alone, as release 1.2's was made in all layers. They stand
in clusters of 13 cells on a grid over the area where the level's logic lies:
the shard's core outside the macros and their halos, and at the top the spine,
the east column and the logic beside the gap-fill macros, never in the 10 um
channels. Clusters are added where a cell of the function would lie more than
27 um from one, which keeps every register and gate within 30 um of a
complete cluster after legalization and repair.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx1``
     - 4
   * - ``AND2x2``, ``OR2x2``
     - 2 each
   * - ``AO32x1``, ``OA331x1``, ``OAI22x1``
     - 1 each
   * - ``SDFHx1`` (scan flop)
     - 1
   * - ``TIELOx1``, tying every input of the cluster
     - 1

The mix follows the cells that release 1.2's ECO cones used (23 inverters,
12 AND, 11 OR, 6 AO, 5 OA and 3 OAI gates and 5 registers), all RVT. Every
input is tied low and every output is left open. No spare is in a scan chain
or on a clock tree: a spare flop's clock pin is on its cluster's tie net.
Spare gates and ties are held against repair by ``dont_touch``; spare flops are
not, since the tree builder stops on a held flop. Spare cells and their ties
are named ``spare_<cluster>_...`` and are counted apart from the function in
the cell counts, the hold-buffer share and the SLVT share. An ECO that uses a
spare must first release it and its tie net.
