Integration notes
=================

The publisher is delivered as one hardened block, ``publisher``, that
contains four placed copies of the hardened ``shard``. The chip places two
publishers. This note lists what you need to place, time, clock, power and
connect the block. Port behaviour is defined in the interface specification,
*Publisher interface*.

Views
-----

``make handoff`` gathers the views of both levels in ``build/handoff/`` from
the routed layouts that ``make signoff`` builds. One layout of each level
serves both speed grades, and the timing views and constraints come once for
each grade, under ``1100/`` (0.909 ns) and ``1000/`` (1.000 ns). It starts no layout run. It
stops with a message when a layout is missing or older than its scripts, and
it builds the publisher's timing views and abstract when they are missing.
The manifest ``manifest.tsv`` gives the SHA-256, size and a one-line
description of every file, and it is written only after every check below
has passed. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File in ``build/handoff/``
     - What it is for
   * - ``shard/shard.gds``, ``publisher/publisher.gds``
     - Layouts. The publisher's GDS has the four shard layouts merged in, so
       it stands alone at the chip's merge.
   * - ``shard/shard.lef``, ``publisher/publisher.lef``
     - Abstracts for placement and routing at the chip.
   * - ``shard/GRADE/shard_slow.lib``, ``_typical.lib``, ``_fast.lib`` and the
       same for ``publisher``
     - Timing views at SS, TT and FF, each written in a session that loads
       only its own corner, from constraints without the driving cells at the
       grade's period. Use the publisher's views when you time the chip with
       the block as a macro. The arcs do not depend on the period, and both
       grades' views came out identical in release 1.3's hand-off.
   * - ``shard/shard.v``, ``publisher/publisher.v``
     - Routed netlists of each level. The publisher's netlist instantiates
       ``shard`` four times (``u_shard0`` to ``u_shard3``).
   * - ``flat/publisher_flat.v``
     - The publisher with every shard copy flattened into it under its
       instance path, such as
       ``\u_shard2/u_event_queue.event_credit$_SDFF_PP0_`` (escaped names
       with ``/`` as the hierarchy separator). Time the block on it when your
       flow does not take the shard's views.
   * - ``shard/shard.spef``, ``publisher/publisher.spef``
     - Parasitics of each level. ASAP7 has one set of extraction rules, so
       one SPEF of each level serves SS, TT and FF alike. The publisher's
       SPEF treats each shard as a macro.
   * - ``flat/publisher_flat.spef``
     - Parasitics of the flat netlist, for every corner. Each net that
       crosses a shard boundary is one net, the top's wire joined to the
       shard's at the shard pin.
   * - ``read_parasitics.tcl``
     - Reads the publisher's SPEF and the shard's SPEF under each instance
       path (``read_spef -path``) at every defined corner, for flat timing
       of the hierarchical netlists linked with ``link_design -hier``.
   * - ``shard/GRADE/shard_MODE_CORNER.sdc``
     - The shard's budgets: its sign-off constraints in ``func`` and
       ``shift`` at ``slow``, ``typical`` and ``fast``, at the grade's period,
       written out with numbers (see Standalone constraints).
   * - ``publisher/GRADE/publisher_MODE_CORNER.sdc``
     - The publisher's constraints, written out in the same way. The grades
       differ in the core period, the crossing and reset bound (one period)
       and the scan ports' functional budget (a fifth of it).
   * - ``budgets/u_shard0.tsv`` to ``u_shard3.tsv``
     - Port budgets of each shard instance against flat timing (see Port
       budgets of the shard).
   * - ``clock/insertion_delay.csv``
     - Flat insertion delay of ``clk`` to each shard's registers, each macro
       and the top's registers (see Clock).

The SPEFs are the ones that flat timing, the port budgets and the insertion
report read, extracted by OpenROAD from each level's routed DEF with the
kit's rules. The router also writes a SPEF of the publisher at each corner,
but flat timing on the router's SPEFs of both levels read setup 12.3 ps lower
at SS in functional mode (-2.9 ps against +9.3 ps, SS loaded alone), so those
files are not handed off.

Every path through an SRAM is timed on the macros' typical-only view with a
10% derate, so its figures are estimates.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` runs these checks, and a check that cannot run fails:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - Flat netlist
     - Flat timing (``scripts/flat_timing.tcl``) of the flat netlist with its
       SPEF gives the same leaf instance count, the same count of loaded
       nets without parasitics (none) and the same worst and total negative
       setup and hold slack at SS and FF in both modes as the hierarchical
       netlists read through ``read_parasitics.tcl``, and the flat SPEF
       reads without a warning.
   * - Standalone constraints
     - Each written SDC contains no ``source`` and no call of the sign-off
       procedures, and read alone in a fresh session of the same corner it
       gives the same worst and total negative setup and hold slack, and the
       same setup and hold slack at every port, as the original did.
   * - Manifest
     - Every expected view is present and not empty, and no other file is
       in the folder.

``make handoff-faults`` shows that the first two checks fail on a flat
netlist with one instance dropped and on an SDC with one output delay
changed (``tests/faults/``). In run release-1.2, ``make handoff`` took
3 minutes 1 second from an empty ``build/handoff/``, the publisher's
timing views included.

The figures in the sections below come from the hand-off of run release-1.1,
and the hand-off of release 1.2 was compared with them for the port budget
table and the insertion delays. Release 1.3 laid both levels out anew, with
another clock tree at the top, so its arrivals, budgets and margins differ
from these: runs/release-1.3.rst gives its insertion delay, skew and least
budget margins, and ``make handoff`` writes its full tables. The sections
below were not brought up to date with them.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints (``constraints/*.sdc``) count every port budget
from the mean clock arrival at the level's registers, which they read through
the sign-off command's Tcl. ``scripts/standalone_sdc.tcl`` reads one level's
final layout at one corner, reads its constraints in one mode as sign-off
does and writes them out with ``write_sdc``. Each port delay is then given
against the register clock pin nearest that mean (``-reference_pin``), which
your timer resolves at each corner as it does for the original. The first
line of each file names the generator and its input, and the second gives the
mean clock arrival of that session. Use the file of your corner. If your
timer has no ``-reference_pin``, add the mean of the second line to each input
and output delay of the file, since the mean is where the budgets start.

Clock
-----

``clk`` enters at the middle of the south edge and ``ring_clk`` next to it.
The block's port budgets count from the mean arrival of ``clk`` at its
registers, not from the clock pin. Balance the chip's tree so that the
publisher's registers receive ``clk`` at the same time as the registers that
drive and capture its ports; the insertion delay inside the block (under
600 ps at SS) is then absorbed by the chip's tree. ``ring_clk`` is
asynchronous to ``clk`` and needs no balancing against it.

The budgets assume these clock arrivals at the registers, as means over the
registers midway between early and late arrival, counted from the clock port
of the level:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
     - From
   * - The publisher's own registers, ``clk``
     - 459.7 ps
     - 268.6 ps
     - ``publisher_func_slow.sdc``, ``publisher_func_fast.sdc``, run release-1.1
   * - The publisher's own registers, ``ring_clk``
     - 67.6 ps
     - 38.2 ps
     - ``publisher_func_slow.sdc``, ``publisher_func_fast.sdc``, run release-1.1
   * - Each shard instance's registers, from the publisher's ``clk``
     - 463.9 to 464.5 ps
     - 280.1 to 280.6 ps
     - flat port budgets, ``make handoff``, run release-1.1
   * - A shard's registers, from its own ``clk`` pin
     - 219.5 ps
     - 129.3 ps
     - ``shard_func_slow.sdc``, ``shard_func_fast.sdc``

The first row is the reference of every port budget on ``clk``. Flat timing
of both levels takes the same mean and reads 459.7 ps at SS and 268.6 ps at
FF with the hand-off SPEF, with ``u_ingest.skid_data[95]`` as the register
nearest it. The top's own sign-off extracts the layout afresh and takes its
own nearest register (``u_tdma.skid_data[23]`` in run release-1.1) by the same
rule. The shards' registers lie 4 to 5 ps after the top's at SS and 12 ps
after them at FF, since the tree is tuned at SS (runs/publisher-07-hold-causes.rst).

Insertion delay
~~~~~~~~~~~~~~~

``clock/insertion_delay.csv`` has one row for the registers of each shard
instance, one for each of the 26 macros, one for the top's registers and one
for all sinks. It gives the earliest, mean and latest arrival of the rising
edge of ``clk`` from the publisher's clock port, each the late arrival with
the SDC's derates, at SS and FF in functional mode. Clock gates are left out.
``scripts/clock_report.tcl`` writes it from flat timing of both levels. An
excerpt from ``make handoff`` in run release-1.1:

.. code-block:: text

   Cor Group                                             Sinks Earliest     Mean   Latest   Spread
   SS  top registers                                      5439    465.3    491.6    523.3     57.9
   SS  macro u_gap_fill.g_macro[0].u_buffer.u_macro          1    480.0    480.0    480.0      0.0
   SS  u_shard0 registers                                 7433    488.9    498.2    512.4     23.5
   SS  macro u_shard0/u_level_bid.u_macro                    1    489.9    489.9    489.9      0.0
   SS  macro u_shard0/u_node_bank2.u_macro                   1    501.7    501.7    501.7      0.0
   SS  u_shard1 registers                                 7433    489.6    498.8    513.0     23.5
   SS  u_shard2 registers                                 7433    488.7    497.9    512.2     23.5
   SS  u_shard3 registers                                 7433    489.3    498.6    512.8     23.5
   SS  all sinks                                         35197    465.3             523.3     57.9
   FF  top registers                                      5439    277.2    286.4    308.9     31.7
   FF  all sinks                                         35197    277.2             312.1     34.9

Port budgets of the shard
-------------------------

Every boundary path between the top and a shard runs from a register through
one wire, with its buffers, to a register. The clock plan of the
specification (*Goldeneye-MDP publisher: specification*, Clock plan) sets
where the two sides of each path are clocked, and the shard's constraints
give the top's side of the path as the port delay, counted from the mean
clock arrival at the shard's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, max / min
     - ``shift``, max / min
     - Derivation
   * - Boundary inputs (``rst_n``, ``event_*``, ``publish_taken``,
       ``ring_in_*``, ``shard_index``)
     - 300 / 20 ps
     - 300 / 20 ps
     - The top's launch register (about 60 ps at SS), the wire with its
       buffer (up to 170 ps), and the late launch and hold padding for FF
       (up to 100 ps together). Hold counts 20 ps of the 26 ps late launch.
   * - Boundary outputs (``event_credit``, ``publish_*``, ``ring_out_*``)
     - 250 / 0 ps
     - 250 / 0 ps
     - The wire with its buffer and the top's capture register, which is
       clocked about 20 ps early. Hold takes no credit for the early capture.
   * - ``scan_in[*]``
     - 650 / -30 ps
     - 3500 / -30 ps
     - 200 ps outside the top and up to 450 ps of spine wire in ``func``;
       the tester's 3 ns and up to 500 ps of wire in ``shift``. The top's
       scan ports count from the top registers' mean, about 11 ps ahead of
       the shard's, so an input may arrive 30 ps ahead of the clock.
   * - ``scan_out[*]``
     - 650 / 0 ps
     - 3500 / 0 ps
     - As ``scan_in``.

The shard keeps the rest of the cycle: the period less the 30 ps setup
uncertainty and the budget for setup (670 ps behind an input, 720 ps ahead of
an output in ``func``), and the 10 ps hold uncertainty less the budget for
hold.

``scripts/port_budgets.tcl`` rebuilds both sides of every port from flat
timing of both levels, one mode and corner a session, and
``scripts/budget_tables.py`` gathers them into one table per instance. For
each port group (``event_data[*]`` and so on), mode, corner and check the
table gives the budget, the time that the top's side takes (``top_ps``), the
time that the shard's side takes (``shard_ps``) and the margin of each against
its share, each from the worst port of the group. Times count from the
instance's mean register clock (``mean_clock_ps``). For setup a side takes its
latest delay and must stay within its share; for hold a side takes its
earliest delay and must reach its share. The two margins of one port add up
to its flat slack.

The table below was generated by ``scripts/budget_tables.py`` in
``make handoff`` on the layouts of run release-1.1 (commit 4302b9a), and
``make handoff`` writes it again for each new layout. Each cell
gives the least margin of the top's side against the budget over both modes
at SS and FF, setup then hold, in ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Budget, setup / hold
     - ``u_shard0``
     - ``u_shard1``
     - ``u_shard2``
     - ``u_shard3``
   * - ``event_valid``
     - input
     - 300 / 20
     - 131.1 / 14.2
     - 126.8 / 17.7
     - 122.8 / 19.2
     - 120.2 / 15.7
   * - ``publish_taken``
     - input
     - 300 / 20
     - 103.1 / 25.4
     - 90.0 / 32.1
     - 114.9 / 22.1
     - 96.8 / 24.8
   * - ``ring_in_valid``
     - input
     - 300 / 20
     - 139.4 / 11.7
     - 68.5 / 39.3
     - 139.8 / 12.2
     - 84.2 / 30.7
   * - ``rst_n``
     - input
     - 300 / 20
     - 127.1 / 16.1
     - 120.2 / 20.2
     - 127.0 / 17.3
     - 114.3 / 17.9
   * - ``event_data[*]``
     - input
     - 300 / 20
     - 59.6 / 7.7
     - 71.7 / 6.1
     - 87.2 / 9.9
     - 70.5 / 7.6
   * - ``ring_in_data[*]``
     - input
     - 300 / 20
     - 87.0 / 12.1
     - 135.9 / 13.0
     - 93.4 / 11.5
     - 130.7 / 10.1
   * - ``scan_in[*]``
     - input
     - 650 / -30, shift 3500 / -30
     - 348.4 / 24.6
     - 155.6 / 97.6
     - 388.3 / 15.0
     - 134.9 / 81.4
   * - ``shard_index[*]``
     - input
     - 300 / 20
     - constant
     - constant
     - constant
     - constant
   * - ``event_credit``
     - output
     - 250 / 0
     - 168.2 / 31.2
     - 164.4 / 31.6
     - 166.1 / 29.9
     - 160.0 / 34.5
   * - ``publish_delta``
     - output
     - 250 / 0
     - 156.8 / 39.0
     - 149.7 / 41.2
     - 153.1 / 39.3
     - 147.3 / 44.1
   * - ``publish_valid``
     - output
     - 250 / 0
     - 158.3 / 38.3
     - 152.4 / 40.2
     - 155.4 / 38.6
     - 148.5 / 43.8
   * - ``ring_out_valid``
     - output
     - 250 / 0
     - 143.6 / 38.2
     - 140.1 / 39.3
     - 141.7 / 37.9
     - 89.1 / 64.5
   * - ``publish_data[*]``
     - output
     - 250 / 0
     - 166.4 / 23.1
     - 159.3 / 27.1
     - 163.7 / 11.7
     - 157.9 / 15.8
   * - ``ring_out_data[*]``
     - output
     - 250 / 0
     - 125.3 / 36.8
     - 166.1 / 28.3
     - 144.8 / 36.4
     - 113.5 / 43.0
   * - ``scan_out[*]``
     - output
     - 650 / 0, shift 3500 / 0
     - 339.1 / 41.6
     - 124.1 / 104.8
     - 341.2 / 39.2
     - 104.7 / 123.6

``shard_index`` is tied at the top, so it carries no timed signal. Ports
without a load or a driver inside the shard (196 in each mode, such as
``event_data[191:160]``) have no budget and are left out of their group. The
least margin is 6.1 ps, on the hold of ``event_data[75]`` of ``u_shard1`` at
FF.

Reset and scan
--------------

Hold each of ``rst_n`` and ``ring_rst_n`` low for at least 60 ns. They may be
driven from any clock domain or none. After ``rst_n`` rises the shards clear
their tables for 256 cycles; events offered meanwhile wait in the block.

In scan shift, hold ``scan_en`` at 1 and run both clocks at 100 MHz. The block
has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Chain 4 is clocked by
``ring_clk``, the others by ``clk``. Each scan flop has only an inverted output,
so a chain inverts once per flop.

Power
-----

Supplies are ``VDD`` and ``VSS`` on M9 and M8 straps, 2 um wide with one of
each net every 8 um. The drop analysis feeds them from 154 bump sites, 77 of
each rail on a checkerboard of 23.53 x 23.80 um. ``scripts/bump_plan.py``
derives the sites and their feed points from the routed DEF (``make
bump-plan``) into ``signoff/publisher.bumps.toml``, four feed points under
each 16 um pad, and the target checks fail when the committed plan differs
from the routed grid's (derived in the specification, Power plan). Place the
chip's bumps there, or on a plan that puts a bump of each rail as near each
shard's centre. The block takes 2% of the 3% static drop budget from the
bumps to the shard pins; each shard takes 1% inside.

The chip's grid must deliver the block's current at its bumps. The figures
below come from the publisher's sign-off power and drop analysis of run
release-1.1, with the workload's activity at TT and the SRAM power of
the specification, so they are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of one publisher, four shards included
     - 110.6 mW (each shard 22.8 mW)
   * - Supply
     - 0.70 V
   * - Mean current of each rail, ``VDD`` in and ``VSS`` out
     - 158 mA
   * - Mean current of one bump, 77 a rail
     - 2.1 mA
   * - Largest current in one segment of the block's grid
     - 1.94 mA (``VDD``), 1.87 mA (``VSS``)
   * - Worst static drop inside the block
     - 0.51% (``VDD``), 0.62% (``VSS``), of the block's 2%

Interfaces on the chip
----------------------

The ingest pins are on the west edge, and the egress and gap-request pins on
the east edge between the two gap-fill macros. The register ring and the
clock, reset and scan pins are at the south end of the spine. Every data port
goes straight into or out of a register, with the budgets below counted from
the mean clock arrival at the publisher level's own registers, not the
shards' (*Publisher interface*, Port timing). In a timing run that loads both
levels, take the top register nearest that mean as the reference pin, as the
standalone constraints and ``scripts/flat_design.tcl`` do; the shards'
registers lie about 13 ps later at FF and 6 ps later at SS. The outputs on
``clk`` change no earlier than 35 ps after that mean, so a capture register on
the chip that is clocked up to 35 ps late still holds.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - Ingest
     - 450 ps
     - 450 ps (``ingest_ready``)
   * - Egress
     - 400 ps (``egress_ready``)
     - 400 ps
   * - Gap request
     - 500 ps
     - 500 ps (``gap_ready``)
   * - Register ring
     - 5 ns on ``ring_clk``
     - 5 ns on ``ring_clk``
   * - Scan, shift mode
     - 3 ns
     - 3 ns

From release 1.2, software can stop the acceptance of gap requests with
``REPLAY_ENABLE`` (*Publisher interface*, Gap requests and replay). While its
bit is 0, ``gap_ready`` stays low, so whatever sends the requests on the chip
must not wait on it for an answer then. A core reset sets the bit again.
