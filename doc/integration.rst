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
changed (``tests/faults/``). In run release-1.3, ``make handoff`` took
3 minutes 25 seconds from an empty ``build/handoff/``, the timing views and
standalone constraints of both grades included.

The figures in the sections below come from the hand-off of run release-1.3
(runs/release-1.3.rst), on the layouts that both speed grades share. Clock
arrivals and insertion delays do not depend on the period; the port budget
table is at 0.909 ns, where the layouts were closed, and the power figures
are given for each grade.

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
     - 382.8 ps
     - 237.9 ps
     - ``publisher_func_slow.sdc``, ``publisher_func_fast.sdc``, run release-1.3
   * - The publisher's own registers, ``ring_clk``
     - 53.6 ps
     - 31.2 ps
     - ``publisher_func_slow.sdc``, ``publisher_func_fast.sdc``, run release-1.3
   * - Each shard instance's registers, from the publisher's ``clk``
     - 390.7 to 391.1 ps
     - 239.7 to 240.2 ps
     - flat port budgets, ``make handoff``, run release-1.3
   * - A shard's registers, from its own ``clk`` pin
     - 219.2 ps
     - 129.8 ps
     - ``shard_func_slow.sdc``, ``shard_func_fast.sdc``, run release-1.3

The first row is the reference of every port budget on ``clk``. The top's
constraints name one register for each clock that stands for that mean in
every analysis: ``u_steer.shard_send[2]`` for ``clk`` and
``u_ring_controller.ring_rsp_rdata[28]`` for ``ring_clk``. Flat timing of both
levels takes the same mean and fails when the named register lies more than
5 ps from it; in run release-1.3 they lay -0.2 and +0.7 ps (``clk``) and +0.0
and +0.2 ps (``ring_clk``) from it at SS and FF. The standalone constraints
give every port delay against these registers (``-reference_pin``). The
shards' registers lie 8 ps after the top's at SS and 2 ps after them at FF,
since the tree is tuned at both corners (runs/publisher-09-clock-corners.rst).

Insertion delay
~~~~~~~~~~~~~~~

``clock/insertion_delay.csv`` has one row for the registers of each shard
instance, one for each of the 26 macros, one for the top's registers and one
for all sinks. It gives the earliest, mean and latest arrival of the rising
edge of ``clk`` from the publisher's clock port, each the late arrival with
the SDC's derates, at SS and FF in functional mode. Clock gates are left out.
``scripts/clock_report.tcl`` writes it from flat timing of both levels. An
excerpt from ``make handoff`` in run release-1.3:

.. code-block:: text

   Cor Group                                             Sinks Earliest     Mean   Latest   Spread
   SS  top registers                                      5440    387.8    411.3    438.6     50.8
   SS  macro u_gap_fill.g_macro[0].u_buffer.u_macro          1    399.6    399.6    399.6      0.0
   SS  u_shard0 registers                                 7433    409.7    421.1    432.2     22.5
   SS  macro u_shard0/u_level_ask.u_macro                    1    417.2    417.2    417.2      0.0
   SS  macro u_shard0/u_node_bank2.u_macro                   1    422.0    422.0    422.0      0.0
   SS  u_shard1 registers                                 7433    409.6    421.1    432.2     22.5
   SS  u_shard2 registers                                 7433    409.2    420.7    431.7     22.5
   SS  u_shard3 registers                                 7433    409.3    420.8    431.8     22.5
   SS  all sinks                                         35198    387.8             438.6     50.8
   FF  top registers                                      5440    231.7    254.3    278.8     47.1
   FF  all sinks                                         35198    231.7             278.8     47.1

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
     - 550 / -30 ps
     - 3500 / -30 ps
     - 200 ps outside the top and the spine's wire and buffers in ``func``,
       which flat timing put at 494 ps at most together; the tester's 3 ns
       and up to 500 ps of wire in ``shift``. The top's scan ports count
       from the top registers' mean, up to 8 ps ahead of the shard's, so an
       input may arrive 30 ps ahead of the clock.
   * - ``scan_out[*]``
     - 550 / 0 ps
     - 3500 / 0 ps
     - As ``scan_in``.

The shard keeps the rest of the cycle: the period less the 30 ps setup
uncertainty and the budget for setup (in ``func``, 579 ps behind an input and
629 ps ahead of an output at 0.909 ns, 670 and 720 ps at 1.000 ns), and the
10 ps hold uncertainty less the budget for hold.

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
``make handoff`` on the layouts of run release-1.3 (commit 954b9d8), and
``make handoff`` writes it again for each new layout. Each cell
gives the least margin of the top's side against the budget over both modes
at SS and FF, setup then hold, in ps, at 0.909 ns.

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
     - 138.1 / 26.7
     - 123.7 / 32.6
     - 100.4 / 45.5
     - 116.8 / 35.9
   * - ``publish_taken``
     - input
     - 300 / 20
     - 105.9 / 38.3
     - 88.9 / 45.3
     - 118.4 / 37.5
     - 87.7 / 46.7
   * - ``ring_in_valid``
     - input
     - 300 / 20
     - 139.6 / 25.5
     - 96.7 / 39.3
     - 139.6 / 29.4
     - 96.3 / 42.7
   * - ``rst_n``
     - input
     - 300 / 20
     - 121.0 / 33.2
     - 118.3 / 34.5
     - 124.5 / 35.9
     - 116.7 / 35.7
   * - ``event_data[*]``
     - input
     - 300 / 20
     - 70.1 / 25.3
     - 64.5 / 26.4
     - 100.6 / 25.6
     - 97.7 / 26.9
   * - ``ring_in_data[*]``
     - input
     - 300 / 20
     - 85.0 / 24.7
     - 138.6 / 24.0
     - 90.7 / 28.9
     - 134.4 / 25.7
   * - ``scan_in[*]``
     - input
     - 550 / -30, shift 3500 / -30
     - 265.3 / 31.7
     - 90.0 / 95.8
     - 311.6 / 14.3
     - 82.7 / 109.0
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
     - 160.9 / 28.8
     - 160.1 / 32.4
     - 156.9 / 31.7
     - 161.5 / 28.3
   * - ``publish_delta``
     - output
     - 250 / 0
     - 172.2 / 28.6
     - 144.3 / 43.2
     - 145.2 / 41.9
     - 144.8 / 40.6
   * - ``publish_valid``
     - output
     - 250 / 0
     - 173.3 / 28.3
     - 144.8 / 43.2
     - 173.9 / 30.1
     - 145.7 / 40.3
   * - ``ring_out_valid``
     - output
     - 250 / 0
     - 138.0 / 35.9
     - 136.9 / 38.7
     - 137.4 / 38.1
     - 133.7 / 38.4
   * - ``publish_data[*]``
     - output
     - 250 / 0
     - 158.1 / 23.5
     - 156.6 / 16.5
     - 161.1 / 12.0
     - 160.0 / 12.3
   * - ``ring_out_data[*]``
     - output
     - 250 / 0
     - 141.6 / 12.8
     - 164.4 / 27.0
     - 140.2 / 37.6
     - 115.0 / 25.8
   * - ``scan_out[*]``
     - output
     - 550 / 0, shift 3500 / 0
     - 248.2 / 27.7
     - 62.7 / 95.6
     - 244.6 / 23.6
     - 24.5 / 77.8

``shard_index`` is tied at the top, so it carries no timed signal. Ports
without a load or a driver inside the shard (196 in each mode, such as
``event_data[191:160]``) have no budget and are left out of their group. The
least margin is 12.0 ps, on the hold of ``publish_data[105]`` of ``u_shard2``
at SS. At 1.000 ns the chain ends' ``func`` sides grow with the period, and
``scan_out[2]`` of ``u_shard3`` keeps 6.3 ps at SS (runs/publisher-11-launch-buffers.rst).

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
release-1.3 (``publisher`` and ``publisher_1100``), with the workload's
activity at TT and the SRAM power of the specification, so they are
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - Power of one publisher, four shards included
     - 111.8 mW (each shard 22.9 mW)
     - 122.5 mW (each shard 25.1 mW)
   * - Supply
     - 0.70 V
     - 0.70 V
   * - Mean current of each rail, ``VDD`` in and ``VSS`` out
     - 160 mA
     - 175 mA
   * - Mean current of one bump, 77 a rail
     - 2.1 mA
     - 2.3 mA
   * - Largest current in one segment of the block's grid
     - 1.84 mA (``VDD``), 1.78 mA (``VSS``)
     - 2.01 mA (``VDD``), 1.95 mA (``VSS``)
   * - Worst static drop inside the block
     - 0.66% (``VDD``), 1.10% (``VSS``), of the block's 2%
     - 0.73% (``VDD``), 1.21% (``VSS``), of the block's 2%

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
registers lie about 8 ps later at SS and 2 ps later at FF. The outputs on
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
