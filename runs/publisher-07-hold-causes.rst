Hold buffers of the top, found at their causes
==============================================

Release 1.0 closed the top with 4,582 hold buffers, 361.0 um2 or 9.63% of its
cell area, against the specification's limit of under 10% (*Goldeneye-MDP
publisher: specification*, Targets). This run traced the buffers to their
causes on release 1.0's layouts, changed the flow where a cause was confirmed,
and rebuilt the top. The shard's layout is unchanged.

The counts below come from ``scripts/hold_buffers.py`` on each routed top
netlist. It follows each hold buffer through further hold buffers, and
through a buffer or inverter that is a net's only load, to the register,
port, macro pin or gate at the end of its chain. A hold buffer is a cell named
``hold*`` by the router or any delay cell (``HB*``): hold repair also resizes
port and repair buffers to delay cells, and those keep their names. Release
1.0 has no delay cells, so its count is the same either way.

.. list-table::
   :header-rows: 1

   * - End of the chain
     - Release 1.0
     - This run
   * - Scan inputs of registers
     - 1,524 (120.5 um2)
     - 111 (6.9 um2)
   * - Output ports
     - 1,278 (98.2 um2)
     - 303 (27.3 um2)
   * - Data and enable inputs of registers
     - 986 (78.2 um2)
     - 677 (47.6 um2)
   * - Combinational gates
     - 629 (51.6 um2)
     - 207 (15.2 um2)
   * - Macro pins (gap-fill write data and address)
     - 165 (12.6 um2)
     - 75 (5.8 um2)
   * - All
     - 4,582 (361.0 um2), 9.63%
     - 1,373 (103.0 um2), 2.86%

By the register or port at the end:

.. list-table::
   :header-rows: 1

   * - Ends at
     - Release 1.0
     - This run
   * - ``egress_*`` output ports
     - 1,273
     - 303
   * - Gap-fill registers and macros
     - 1,181
     - 340
   * - Combinational gates
     - 629
     - 207
   * - Ingest capture registers (``u_ingest``)
     - 504
     - 293
   * - ``u_tdma`` registers
     - 365
     - 19
   * - Launch registers toward the shards (``u_shard_port*.shard_*``)
     - 254
     - 37
   * - ``u_steer`` registers
     - 247
     - 157
   * - Ring controller and node
     - 97
     - 14
   * - Other
     - 32
     - 3

Each figure of this run is from the layouts that ``make finish-publisher``
built from the commits named below, with the shard of release 1.0.

Cause 1: two references for the port budgets
--------------------------------------------

The top's constraints count the port budgets from the mean clock arrival at
the registers, through ``at_mean_arrival``, which picks the register nearest
that mean as ``-reference_pin``. The top's own analysis sees only the top's
registers, since the shards are views there. Flat timing of both levels read
the same constraints and so took its reference among all 35,197 registers,
and it read them before the parasitics. Release 1.0 therefore padded the core
clock's outputs against a guard 40 ps later (746 BUFx2), since flat timing
missed ``egress_data[5]`` at FF by 1.2 ps (runs/publisher-06-output-hold.rst).

Flat timing of release 1.0 at FF alone (both netlists, the OpenROAD
extraction of each level) splits the 57.6 ps between the egress launch and
that reference:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Early derate on the launch register's clock (263.8 ps midway, 247.0 ps early)
     - 16.8
   * - The launch register below the mean of the top's registers (269.7 ps)
     - 5.9
   * - The top's mean below the mean of both levels' registers (280.7 ps)
     - 11.0
   * - The reference (``u_shard0/u_bank_scheduler.g_set[0].previous_entry_data[65]``,
       284.9 ps midway) above that mean, chosen before the parasitics
     - 4.2
   * - Late derate on the reference's clock (304.6 ps late)
     - 19.7
   * - In all
     - 57.6

The shards' registers lie 13.0 ps after the top's at FF in this extraction
(282.7 against 269.7 ps) and 5.7 ps at SS (466.6 against 460.9 ps). The
integration notes of release 1.0 compared the top's mean from sign-off's
extraction (278.3 ps at FF) with the shards' from OpenROAD's (282.2 to
283.4 ps), which hid most of the 13 ps.

The reference chosen is the mean clock arrival of the top's own registers, as
the top's sign-off takes it. Flat timing (``scripts/flat_design.tcl``) now
reads the parasitics, picks the top register nearest that mean at every corner
loaded, and reads the constraints again with it; the constraints take it
through ``top_reference_pins`` in place of ``at_mean_arrival``. The interface's
figures stay: inputs hold from 0 ps, outputs 35 ps past the mean. The guard
and its padding stage are gone (commits "Count the port budgets in flat timing
from the top's own registers" and "Drop the output hold guard").

On this run's layouts flat timing takes ``u_ingest.skid_data[95]`` (1.8 ps
from the mean, 460.1 ps at SS and 268.8 ps at FF), and the core outputs meet
hold in flat timing with the top's own padding.

Cause found on the way: scan chains across clock groups
-------------------------------------------------------

Counting by end pin showed that a third of release 1.0's hold area, 1,524
buffers, padded scan inputs. The top's four core chains ran as serpentines by
location through every clock group, and the tree clocks the groups up to 46 ps
apart (launch registers toward the shards 26 ps after the shards' registers,
capture registers 20 ps before them, core groups on the shards' time). A shift
path goes from one flop's output straight into the next flop's scan input, so
a step to a later group needs padding of about the step.

Each core chain now takes its flops group by group, latest planned offset
first: the launch groups, then the core groups and then the capture groups, a
serpentine each, starting where the last ended (commit "Stitch the top's scan
chains one clock group after another"). The 5,532 scan flops fall into 23
groups. Stitching grew from 11,778 to 13,414 um over the four chains. Scan
inputs now take 111 hold buffers.

Delay cells for hold repair
---------------------------

The flow barred every weak size (``*xp*``) from repair, the delay cells
``HB1xp67`` to ``HB4xp67`` among them. At FF, with 10 ps of input slew into
1.44 fF, ``HB4xp67`` gives 42 ps in 0.102 um2 and ``BUFx2`` 14 ps in
0.073 um2. Hold repair at the top may now use them; the bar stays for every
other repair. The first try lifted it in both modes and left setup at
-58.9 ps: in shift mode, with its 10 ns period, hold repair also resized port
and repair buffers on functional paths to delay cells (an ``HB2xp67`` driving
22 fF took 260 ps at SS). The bar is now lifted only in functional mode. Hold
repair in functional mode still resizes some port buffers to delay cells where
setup allows it (92 input and 34 output buffers); these count as hold buffers.

Cause 2: the boundary groups' offsets
-------------------------------------

``make group-hold-publisher`` reads the routed top before the repair on
extracted wires at FF and sums, for each pair of launching and capturing
group, the hold that the ends lack under the repair's margin of 15 ps, from
the worst path of each end. It then moves one group's clock at a time by
-20 to +20 ps and sums again. On this run's routed layout (8,205 ps lacking in
all; release 1.0's lacked 18,630 ps):

.. code-block:: text

   Padding in ps after a step of one group's clock, later by a positive step
   group                -20       -10         0       +10       +20
   gate_1             13368     10784      8205      6484      6777
   gate_2             12665      9758      8205      9731     11639
   gate_3              8178      8169      8205      8694      9526
   gate_6              8163      8167      8205      8633      9270
   gate_7             10962      9192      8205      9383     11181
   gate_10             9215      8364      8205      8561      9148
   registers_17        8205      8205      8205      8205      8205
   registers_18        8205      8205      8205      8206      8220

``gate_3`` to ``gate_6`` and ``registers_18`` to ``registers_24`` are the launch
groups toward the shards (26 ps after them), ``registers_17`` to
``registers_23`` the capture groups (20 ps before them).

- Launch groups: an earlier step saves the top at most 48 ps of padding a
  group, and a later one costs up to 1,321 ps. Flat timing of this run at FF
  reads the paths into the shards with 34.1 to 39.3 ps of hold slack and
  those out of them with 42.0 to 54.4 ps, with the launch registers only 2 to
  7 ps after the shards' registers at FF. An earlier launch would save the top
  almost nothing, and the shard's input budget counts on it. The launch
  offset stays at 26 ps.
- Capture groups: a step of up to 20 ps either way changes nothing at the
  top at FF, since no path into or out of them, their scan chains aside,
  comes within 20 ps of the margin (their data inputs hold by 45.5 ps at
  least). They give the shards' outputs 20 ps of hold. The capture offset
  stays at 20 ps.
- In release 1.0 the launch registers took 254 hold buffers and the
  ``u_tdma`` registers behind the capture registers 365; 38 and 236 of these
  padded scan inputs. This run has 37 and 19.

Cause 3: the port registers' own clock
--------------------------------------

- Ingest capture registers (``gate_7``, ``u_ingest.u_data_gate``): any step
  costs more than it saves. Earlier by 10 ps, the ingest inputs lack less, but
  the paths from these registers into ``u_steer`` (``gate_2``) lack more, and
  the sum rises to 9,192 ps. Ruled out.
- Gap request capture registers (``gate_10``): earlier by 10 ps lacks 8,364
  against 8,205 ps. Ruled out.
- Egress launch registers (``gate_1``, ``u_tdma.u_port_gate``): later by 10 ps
  promised 1,721 ps less padding. A whole run with ``gate_1`` tuned 10 ps
  late (its scan flops ranked by that offset too) gave 1,633 hold buffers
  and 3.20% of the cell area, against 1,373 and 2.86% without it, and the
  router's setup fell from +25.8 to +16.6 ps: the step moved the padding to
  the paths from the egress skid registers (``gate_0``) and changed the
  placement that the chains follow. Not taken.

The clock groups at SS and FF
-----------------------------

``make clock-groups-publisher`` reads the final layout at one corner a
session, with the shard's view of that corner, and gives each group's late
arrival against its target. Errors in ps, arrival less target:

.. list-table::
   :header-rows: 1

   * - Groups
     - 1.0, SS
     - 1.0, FF
     - This run, SS
     - This run, FF
   * - Core gates (``gate_0`` to ``gate_2``, ``gate_7`` to ``gate_13``)
     - -14.6 to -0.4
     - -27.1 to -16.4
     - -8.1 to +8.1
     - -19.7 to -9.6
   * - Core ungated (``registers_16``)
     - +10.1
     - -5.6
     - -6.9
     - -14.9
   * - Macros (target 10 ps early)
     - -10.9, -8.5
     - -10.9, -8.4
     - -5.8, -5.5
     - -7.7, -7.0
   * - Launch groups (target 26 ps late)
     - -3.8 to +5.0
     - -26.8 to -13.4
     - -5.1 to +6.8
     - -23.8 to -16.7
   * - Capture groups (target 20 ps early)
     - -5.6 to +5.2
     - +0.9 to +5.3
     - -5.2 to +4.2
     - +0.6 to +4.9

The groups drift apart at FF: the shard's own tree takes 220.0 ps at SS and
134.8 ps at FF (1.63 times), while the top's chains of delay buffers and
repeaters shrink more, so the core groups arrive 10 to 20 ps and the launch
groups 17 to 24 ps ahead of their targets at FF. The tree was not tuned
again at both corners. At FF the launch registers run 2 to 7 ps after the
shards' registers, not 26 ps, yet the shard's input budgets hold at FF
(``make targets-budgets``: least margin 4.7 ps in release 1.0), since a
launch register's clock-to-output covers the 20 ps of hold that the budget
asks, and the step table above shows that a later launch costs the top
padding. Tuning at both corners would need the delay chains to shrink as the
shard's tree does.

One run tried that: every clock buffer, delay cell and trim cell of the top's
tree in SLVT, whose delay shrinks 1.65 times from SS to FF against 1.73 times
for LVT (``BUFx4`` into 2.88 fF), close to the shard tree's 1.63. The largest
error at FF fell from 23.8 to 15.7 ps, the launch groups came to 6 to 13 ps
short of their targets at FF, and flat hold into the shards rose to 48.4 to
50.9 ps at FF, while out of them it fell to 26.8 to 29.7 ps. But hold buffers
rose from 1,373 to 1,523 (3.25%): the launch registers took 116 against 37,
and the ingest capture group, now on the mean at FF, 450 against 293. The top's
SLVT share rose from 3.9% to 5.2%. Not taken; the drift at FF stays open.

Setup repair on the extracted wires
-----------------------------------

The first rebuild with the chains by group read +5.2 ps setup in the router,
and one with the egress step -14.9 ps, on the paths from the capture registers
through the slot selection and the east channel to the egress registers at
the east edge: repair had left them at +10.0 ps, and routing its new buffers
took up to 25 ps. Setup repair on the extracted wires now aims 35 ps ahead
(``PUBLISHER_ECO_SETUP_MARGIN``), and the router reads +25.8 ps setup and
+14.3 ps hold.

Results
-------

The top was rebuilt from commit "Aim setup repair on the extracted wires 35 ps
ahead at the top" on release 1.0's shard, signed off whole without
``--record``, and the target checks ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Top hold buffers
     - 4,582 cells, 361.0 um2, 9.63%
     - 1,373 cells, 103.0 um2, 2.86%
   * - Top cell area, routed cells
     - 3,749.1 um2, 26,376
     - 3,605.1 um2, 24,576
   * - Top sign-off setup, hold
     - +13.9 ps, +10.8 ps
     - +48.6 ps, +10.9 ps
   * - Power, TT, workload
     - 110.86 mW
     - 110.57 mW
   * - Top static drop, VDD and VSS
     - 0.55%, 0.60%
     - 0.51%, 0.62%
   * - Flat timing, func: SS setup, FF hold
     - +6.0 ps, +5.1 ps
     - +55.6 ps, +5.1 ps
   * - Flat timing, shift: SS setup, FF hold
     - +353.7 ps, +5.1 ps
     - +399.2 ps, +5.1 ps
   * - Clock report, SS: insertion, skew
     - 523.9 ps, 55.7 ps
     - 523.3 ps, 57.9 ps
   * - Clock report, FF: insertion, skew
     - 315.0 ps, 41.0 ps
     - 312.1 ps, 34.9 ps
   * - Shard port budgets, least margin at SS and FF
     - 14.1 ps, 4.7 ps
     - 18.7 ps, 6.1 ps

The top's sign-off passed every check but ``record``, which failed on the
figures that changed against release 1.0's record: cell area (3,605.1 against
3,749.1 um2) and setup slack (+48.6 against +13.9 ps). The release run records
the new figures. The worst flat hold, +5.1 ps, lies inside each
shard, on a shift path into a scan input of its event queue, as in release
1.0.

The tree was not tuned at both corners (see above), and the egress outputs
still take the largest share of the top's hold buffers (303 cells,
27.3 um2).
