REPLAY_ENABLE ECO of the routed top
===================================

Release 1.2 adds ``REPLAY_ENABLE`` (node 0, 0x007) to the routed top of
release 1.1 as a functional ECO. The RTL change is ``eco/01-rtl.patch``: a
register in ``top_ring_node`` that the core reset sets, its decode, read-back
and refusal rules, and its term in the next state of ``gap_fill``'s
``gap_ready`` register. This record covers the layout work, from commit
b0df75f on; the figures are from the runs named below, on the layouts of that
commit, which later commits did not change. The release run is
runs/release-1.2.rst.

Changed cones
-------------

The patched RTL was synthesized with the frozen script and settings. Since
synthesis maps the whole top again, most gate names differ from release 1.1's
netlist, and its LVT cells alone number 309 fewer, so the change has to be found register by
register. ``eco/cones.py`` simulates both netlists on the same values at
their leaves (register outputs, input ports, block and macro pins, matched by
name), over every value where a register's two cones have up to 20 leaves and
on 65,536 random values otherwise (1,618 registers):

.. code-block:: text

   cones: changed u_top_ring_node.read_data[0]$_DFFE_PP_: differs on 68 of 65536 values of 21 leaves
   cones: changed u_top_ring_node.ring_out_data[2]$_DFF_P_: differs on 8 of 16384 values of 14 leaves
   cones: changed u_top_ring_node.status_register$_DFFE_PP_: differs on 2 of 65536 values of 16 leaves
   cones: changed u_gap_fill.gap_ready$_DFF_P_: reads the new register u_top_ring_node.replay_enable$_DFFE_PP_/QN
   cones: new u_top_ring_node.replay_enable$_DFFE_PP_

Random values alone missed two of them in a first run: ``status_register``
differs only for address 0x007 (2 of 65,536 values), and ``gap_ready``'s cone
has 21 leaves. A run with the exhaustive bound raised to 24 leaves found the
same four registers and the new one, and took 26 minutes against 25 s; a
register that reads a new register now counts as changed without it. The
equivalence checker, given both netlists with the new register cut to a free
input, counted four differing points but named two. Sign-off's equivalence of
the ECO'd layout against the patched synthesis is the proof that nothing was
missed.

.. list-table:: Cones of the patched synthesis
   :header-rows: 1

   * - Register
     - Kind
     - Cells
     - Leaves
   * - ``u_gap_fill.gap_ready``
     - changed
     - 17
     - 21
   * - ``u_top_ring_node.read_data[0]``
     - changed
     - 19
     - 21
   * - ``u_top_ring_node.ring_out_data[2]``
     - changed
     - 19
     - 14
   * - ``u_top_ring_node.status_register``
     - changed
     - 8
     - 13
   * - ``u_top_ring_node.replay_enable``
     - new
     - 12
     - 12
   * - All, shared cells once
     -
     - 60
     -

Patch
-----

``flow/eco/patch.tcl`` read release 1.1's ``final.odb``, took out the fill,
started the incremental route, created the 60 cone cells and the new register
as ``SDFHx1_ASAP7_75t_L`` (the scan twin of its synthesized flop), moved the
four changed registers' data pins onto the new cones and swept what was left
without loads:

.. code-block:: text

   patch: 5 registers and 60 cone cells from the patched synthesis
   patch: new register u_top_ring_node.replay_enable$_DFFE_PP_ as SDFHx1_ASAP7_75t_L
   patch: 19 cells of the old cones removed
   patch: u_top_ring_node.replay_enable$_DFFE_PP_ clocked by clknet_leaf_15_clock_registers_16_tap, in the chain after
          u_top_ring_node.read_data\[17\]$_DFFE_PP_ and ahead of u_top_ring_node.read_data\[16\]$_DFFE_PP_
   patch: 0 router violations, 0 wiring faults

The 19 removed cells are 16 gates of the old cones and three repair buffers
that release 1.1 had put into them (``rebuffer439``, ``rebuffer502``,
``load_slew9505``). The new register hangs on the leaf of the ungated core
group (``registers_16``, planned offset 0) that clocks its neighbour
``read_data[17]``, and follows that neighbour in chain 1, so the chain stays in
clock-group order. Every start cell was locked while the new cells were
legalized.

Repair
------

The first repair ran the frozen top's repair as it is. On the extracted wires
it found the ECO's paths and also release 1.1's own paths that read within the
repair margins there (setup 35 ps, hold 15 ps), among them
``u_gap_fill.gap_requests[5]`` and ``u_tdma.egress_data[167]``. It resized 49
start cells and added 52 buffers, most of them far from the change. Those
paths had passed sign-off in release 1.1 (setup +48.6 ps, hold +10.9 ps), so
the repair is now kept to the ECO's own cells and the nets that reach them,
with every other cell and net held by ``set_dont_touch``:

.. code-block:: text

   eco: repair kept to 61 cells and 648 nets, 30132 start cells untouched
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0037] Found 1 long wires.
   [INFO RSZ-0038] Inserted 16 buffers in 15 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 0 router violations, 0 wiring faults

The hold ends that the held repair leaves within its margin are release 1.1's
and pass sign-off (RSZ-0064 lists them). One slew repair reaches a start path:
the cone of ``read_data[0]`` reads ``u_tdma.beat_number[0]`` at the register's
own output, and the buffer that repair put on that net (``load_slew10814``)
now drives the counter's carry chain too. That path became the top's worst
flat path, +47.3 ps at SS against release 1.1's +55.6 ps on another path. The long wire is the new register's
output, which runs from ``top_ring_node`` (x = 162 um) over the shard channel
to ``gap_fill`` (x = 300 to 330 um).

Footprint
---------

.. image:: images/eco_region.png

Added cells red, the places of removed cells yellow, the new nets' wiring blue
(``make eco-picture``).

.. list-table:: Frozen table of sign-off run eco-full1
   :header-rows: 1

   * - Figure
     - Value
     - Against the cones
   * - ``cells_added``
     - 79
     - 60 cone cells, the new register, 16 slew and 2 hold buffers
   * - ``cells_removed``
     - 19
     - 16 old cone gates and 3 of their repair buffers
   * - ``cells_resized``
     - 0
     - The 2 resized cells are new ones
   * - ``cells_moved``
     - 0
     -
   * - ``nets_rerouted``
     - 451
     - See below

``make eco-footprint`` sorts the 451 nets whose wiring differs from release
1.1's, and finds the same count:

.. code-block:: text

   rerouted: added net: 79, such as eco_net_05488_, eco_net_08661_, eco_net_08667_, eco_net_08668_
   rerouted: removed net: 19, such as _10212_, _10213_, _10214_, _10215_
   rerouted: pins changed: 95, such as _01025_, _01057_, _01953_, _01955_
   rerouted: clock, near the ECO: 6, such as clknet_0__07160_, clknet_1_0_0__07156_, clknet_leaf_1__07157_, clock_gate_12_delay_1_net
   rerouted: signal, near the ECO: 252, such as _00440_, _02123_, _02125_, _02126_

The 95 reconnected nets are the cones' leaves, which gained loads, the old
data nets of the four registers, the scan-chain net of ``read_data[17]`` and
the clock leaf. The 258 others keep their pins. Every one lies within 10 um of
an ECO cell or of the wiring of a new or reconnected net: the detailed router
tore them up to make room for the new wires and routed them again, as it
does with its neighbours and with clock trunks. No rerouted net lies away from
the change.

Sign-off and targets
--------------------

A whole run of ``signoff/publisher_eco.toml`` (eco-full1, commit f7abfe0)
passed 29 checks. It failed ``levels``, since the shard had not been signed
off in that checkout, and ``record``, since ``runs/signoff.csv`` had no row for
the ECO yet; both are met in the release run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  rtl          6 of 6 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 153 s
           note: placement: frozen.except allows 19 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 600 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1436 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail shard: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for publisher_eco: run once with --record, and commit it

The gate-level check ran every testbench run, the two new ones with the ring
entry, on the patched synthesis and on the ECO'd layout's netlist:

.. code-block:: text

   pass final/test=ring,band_base,replay_enable,replay_reset,cases=cases passes from seed1, seed2, seed3, ones

Every target check of release 1.1 passes on the ECO'd top (``make
targets-eco``, 2 min 26 s):

.. code-block:: text

   PASS flat timing: mode func, worst setup 47.3 ps, worst hold 5.1 ps
   PASS flat timing: mode shift, worst setup 400.2 ps, worst hold 5.1 ps
   PASS clock report: SS insertion 523.3 ps of 600, skew 57.9 ps of 100
   PASS port budgets: mode func FF, least margin 6.1 ps over 4 instances
   shares: top hold buffers, release target: 2.86% of cell area, limit at most 5%, pass
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35265 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it

Scan chain 1 has 1,361 flops (1,360 in release 1.1) and now inverts. Each
target check also fails on its fault with the ECO'd top's inputs (``make
targets-eco-faults``: "every check failed on its fault").

Not done
--------

* The cones were compared exhaustively only up to 24 leaves, once. The 1,600
  larger cones rest on random values and on the equivalence proof of the
  final layout.
* The repair leaves release 1.1's near-margin paths as they were, so the
  ECO'd top's sign-off slacks are release 1.1's (setup +45.8 ps, hold
  +10.8 ps), not more.
* No spare cells were placed in release 1.1, so every ECO cell is new and
  placed in a gap of the rows.
