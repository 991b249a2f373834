Publisher run 02: the east channel does not route at 10 um
============================================================

The top of run 01 was routed up to M7 over the shards as blocks. Global
routing ended with an overflow of 39,259 tracks, all on the horizontal layers
(M2, M4 and M6, about 13,000 gcell edges each), and the first pass of
detailed routing left 100,474 violations. The run was stopped in its third
pass, at over 400,000.

Cause
-----

Horizontal wires pass the shards only in the two channels, since the shards
block M1 to M6 and M7 runs vertically. A 10 um channel holds about 256 M2,
208 M4 and 156 M6 tracks, some 570 once the supply rails and straps are
taken. Between 670 and 720 nets span the middle of the east channel, in
every placement tried:

.. list-table:: Nets across the middle of the east channel
   :header-rows: 1

   * - Placement
     - Nets
   * - boundary registers at their shard pins, the rest placed again
     - 720
   * - the same, with global placement from scratch
     - 670

The largest share carries the shards' beats to the frame multiplexer. Synthesis builds each bit
of it as one gate over the beats of three shards, a second gate over the
fourth shard's beat, and a last gate with the replay beat, so even with the
multiplexer in the spine two nets a bit (512) cross to the egress registers,
the skid buffer and the gap-fill write port, and the replay beat comes back
the other way. Keeping the multiplexer's fan-in cone in a region of the spine
made the overflow worse (46,232 tracks). The channel's 10 um is the
specification's limit.

Check with a wider channel
--------------------------

To check the rest of the flow, the same netlist was laid out once more with
18 um channels, outside the specification. Global routing then ended with an
overflow of 2 tracks, and detailed routing with no violation.

A first version repaired setup and hold on the global routes before detailed
routing. These read setup 20 to 60 ps worse than the extracted wires, and
repair added 14,412 buffers and 1,148 hold buffers, which grew the cell area
from 3,445 to 4,943 um2 and left 431 failing ends after extraction. Repair now
waits for the extracted wires.

.. list-table:: 18 um channels, extracted, shard views of the routed shard
   :header-rows: 1

   * - Item
     - Result
   * - setup, SS, functional mode
     - +1.4 ps, no failing end
   * - hold, SS and FF, both modes
     - +10.0 ps
   * - boundary, out of the shards, setup and hold
     - +220.1 ps and +40.5 ps, no hold buffer on these paths
   * - boundary, into the shards, setup and hold
     - +241.1 ps and +18.8 ps
   * - shard clock pins
     - 288.3 to 289.8 ps
   * - shard registers, estimated
     - 507.5 to 509.0 ps
   * - core groups
     - 498.9 to 521.1 ps
   * - launch and capture groups
     - 522.5 to 541.2 ps and 490.2 to 493.0 ps
   * - gap-fill macro clock pins
     - 497.1 and 498.3 ps
   * - all sinks of both levels
     - 489.0 to 542.6 ps, a spread of 53.6 ps
   * - cells, hold buffers
     - 3,660.0 um2, of which 1,988 hold buffers (158.9 um2, 4.3%)
   * - SLVT cells
     - 2.5%
   * - router violations, wiring faults
     - 0 and 0

The GDS was streamed with the routed shard's layout in all four copies and
the gap-fill SRAMs as black boxes. Sign-off's slack, electrical and clocks
checks passed on this layout over the shard's views, in both modes at SS, TT
and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +19.3 ps
   * - hold slack
     - +7.3 ps (FF, functional mode)
   * - mean register clock arrival, top registers
     - 482.0 ps
   * - clock skew, top registers, with the planned offsets
     - 45.6 ps
   * - port skew
     - 14.6 ps
   * - clock slew at TT
     - 28.1 ps

An earlier layout of this check failed hold at FF by 7 ps on 38 scan paths
and left 60 ports without a buffer. The repair after routing now times the
fast corner with the shard's fast view, and the clock tree stage buffers the
ports. A second one left 10 pins over the slew limit (352 ps against 320 ps),
which slew repair on the extracted wires removed.

Fix
---

Only 256 beat bits and their control need to cross the east channel. Either
the frame multiplexer is split in the RTL, the four shard beats selected in
the spine and the replay beat joined at the egress register (about 300 nets
across), or the gap-fill macros and their logic move into the spine, which is
40 um wide against the macro's 33.25 um, so that only the egress and gap
request ports cross. Until one of these is made the top does not route.
