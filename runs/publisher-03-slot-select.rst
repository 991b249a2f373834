Publisher run 03: the slot's shard beat is selected in the spine
===================================================================

Run 02 showed that the top does not route on the specification's 10 um
channels while the frame multiplexer joins the four shard beats, the replay
beat and the idle beat in one cone. In slot i only shard i's beat can be
sent, so the beat of the slot's shard is now selected first, next to the four
shard ports, and the replay and idle beats are joined only at the egress
register in the east column. The selected beat is also the one that the
gap-fill buffer writes, because it writes only on a published shard beat.

Design change
-------------

``slot_select`` takes the one-hot slot and the four offers and returns the
slot's beat with its valid and delta flags. It is combinational, so the
delta path keeps its 14 registers, and it is kept as a module through
synthesis, whose netlist stays flat with the module's cells named by its
path (``u_tdma.u_slot_select.*``). Synthesis builds each beat bit as two
gates inside it, and the egress multiplexer in ``tdma`` adds the replay and
idle beats behind it.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - cells
     - 14,948
     - 16,032
   * - cell area
     - 2,379.0 um2
     - 2,432.1 um2
   * - estimate of the layout at 1.0 GHz
     - met with 24 ps
     - met with 8 ps

The testbench passed all twelve runs in Verilator on the changed RTL, with
``delta_latency_cycles`` 14 and ``event_interval_cycles`` 3.000 as before.

Placement
---------

``flow/publisher/place.tcl`` now does what the clock tree stage did before
the tree: it keeps the channels free of logic, places each shard's boundary
registers 3 um from the shard pin they serve and the clock gates in front of
them, and places the rest again around them. It also keeps the cells of
``slot_select`` in a region in the east half of the spine, level with the
channels (x 150.8 to 160.8 um, y 113.9 to 163.9 um), and counts the nets
across the middle of each channel by the placed pins of each net.

The placer keeps every other cell out of a region. A first region over the
whole spine pushed the boundary registers, the steering and the ingest into
the east column, and 4,013 nets crossed the east channel. A second one over
the middle of the spine covered the clock centre, where every delay chain of
the tree starts, so legalization moved the chains' buffers to the region's
edges and 24 um apart. The groups then ended up to 31 ps from their targets
and the tree stage added 1,160 hold buffers. The region now leaves the
spine's middle and its boundary register columns free.

.. list-table:: Nets across the middle of the east channel
   :header-rows: 1

   * - Placement
     - Nets
   * - run 02, one multiplexer cone
     - 670 to 720
   * - selection in the spine, no region
     - 377 (10 selection cells in the channel)
   * - selection in its region
     - 362 (357 to 373 along the channel)

About 256 of these nets carry the selected beat. The rest are mostly the
beat number and the replay miss counter, which the top's ring node reads
from the spine, and the egress, slot and reset controls. The west channel
has 193.

Clock tree, routing and repair
------------------------------

Global routing ended without overflow (82,627 tracks over after the first
routes, then 59, 5 and 1, and none in the final report), and detailed routing
ended with no violation after 4,278 in its first pass. The stage took 23 s.
In run 02 detailed routing was stopped in its third pass at over 400,000
violations.

The first layout through repair and finish failed two sign-off items. Slew
was over the limit at 20 pins of ``scan_en``'s tree (364 ps against 320 ps),
since repair passes over nets that case analysis holds constant, and hold at
FF missed by 0.08 ps on one scan path. Repair on the extracted wires now
lifts the case analysis on ``scan_en`` for slew repair and sets it again. A
first version read the constraints and extracted once more instead, which
timed the new buffers' unrouted nets as free, and setup then ended 45 ps
short on the selected beat's path. That run also raised the hold margin of
the repair from 10 to 15 ps, which was taken back too and is untried alone.

.. list-table:: Stages, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
     - Cell area
   * - placement, estimates
     - +32.6 ps
     - 0
     - –
     - 3,363.2 um2
   * - clock tree, estimates
     - +31.3 ps
     - 0
     - +13.8 ps
     - 3,376.3 um2
   * - routing, global route estimates
     - -0.4 ps
     - -0.4 ps
     - -19.8 ps
     -
   * - repair, extracted, SS and FF
     - -9.3 ps
     - -9.3 ps
     - +5.8 ps (FF)
     - 3,534.8 um2

The only failing end after repair is ``u_gap_fill.miss_below[7]``, behind the
48-bit window comparison, whose logic takes about 930 ps. There are 1,899
hold buffers (406 from the tree stage, 1,493 from repair on extracted
wires), 152.9 um2 or 4.3% of the cell area. SLVT cells are 2.8%. Router
violations and wiring faults are 0 after repair and in the final check.

Clock arrivals
--------------

Late arrivals at SS with the 5% derate, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Mean arrival (ps)
   * - ``u_shard0`` to ``u_shard3`` clock pins
     - 274.8 to 276.1
   * - shard registers, estimated
     - 493.9 to 495.3
   * - core groups
     - 485.9 to 502.1
   * - launch groups
     - 505.2 to 525.1
   * - capture groups
     - 471.3 to 476.4
   * - gap-fill macros
     - 477.7 and 486.2
   * - all sinks of both levels
     - 470.1 to 526.1, a spread of 55.9 ps

Sign-off
--------

``signoff run signoff/publisher.toml --only slack,electrical,clocks,routing``
on the finished layout passed all four checks in both modes at SS, TT and FF
(5 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  routing      6 of 6 items passed, 244 s
   PASS  clocks       16 of 16 items passed, 295 s
   figures: wire_length_um=5.173e+05 period_ns=1 setup_slack_ns=0.001005 hold_slack_ns=8.3e-05

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +1.0 ps (``u_gap_fill.window_low[1]`` to ``u_gap_fill.miss_below[7]``)
   * - hold slack
     - +0.08 ps (FF, a scan path into ``u_tdma.beat_number[23]``)
   * - mean register clock arrival, top registers
     - 466.7 ps
   * - clock skew, top registers, with the planned offsets
     - 49.8 ps
   * - port skew
     - 16.5 ps
   * - clock slew at TT
     - 26.3 ps
   * - wire length
     - 517,300 um, 0 router violations, 0 opens, 0 shorts

Open
----

Both slacks pass by less than 1.5 ps. The flow reads the gap-fill window
comparison 10 ps worse than sign-off does, and the scan path into
``u_tdma.beat_number`` at least 5.7 ps better. Splitting that comparison over its two
stages would give setup room. The rest of sign-off (DRC, LVS, the power grid,
IR drop, antennas, equivalence) was not run on this layout.
