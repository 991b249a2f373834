Release 1.2 ECO
===============

Release 1.2 adds one top register, ``REPLAY_ENABLE`` (node 0, address 0x007),
as a functional ECO on the routed top of release 1.1. Release 1.1 stays frozen:
``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the flow's scripts are not
changed, and ``make`` still rebuilds its databases. The shard, its views and
its four instances are untouched.

Patches
-------

The change is held as patches, applied in the order of their names to a copy
under ``build/eco/src`` (``make eco-sources``):

.. list-table::
   :header-rows: 1

   * - Patch
     - Content
   * - ``01-rtl.patch``
     - ``REPLAY_ENABLE`` in ``top_ring_node``, its read-back and refusal
       rules, and its term in the next state of ``gap_ready`` in
       ``gap_fill``
   * - ``02-model.patch``
     - The reference model's register and its effect on gap requests
   * - ``03-tb.patch``
     - The testbench's new runs and the design description's bench list
   * - ``04-cases.patch``
     - The new cases, as the patched generator writes them

The copy's design description names the copy's files (``eco/design.py``).
Only files whose content changed replace the copy's, so a testbench patch
does not start the synthesis and layout again.

Layout
------

The ECO runs on ``build/pnr/publisher/final.odb`` of release 1.1:

1. The patched RTL is synthesized with the same script and settings
   (``make eco-synth``).
2. ``eco/cones.py`` compares every register's next state in the frozen and
   the patched synthesis, with registers, ports and block pins matched by
   name. Cones of up to 20 leaves are compared over every value of their
   leaves, larger ones on 65,536 random values, and a register that reads a
   new register counts as changed. It writes the cones of the changed and new
   registers (``build/eco/cones/``).
3. ``flow/eco/patch.tcl`` copies those cones into the routed database, moves
   each changed register's data pin onto its new cone, and sweeps the gates
   of the old cones that are left without loads. The new register is the
   scan twin of its synthesized flop. It takes the clock leaf and scan enable
   of the nearest ungated register of its module and joins that register's
   chain right after it, so that the chain stays in clock-group order. Only
   the new cells are legalized, with every start cell locked, and the changed
   nets are routed incrementally (``make patch-eco``).
4. ``flow/eco/repair.tcl`` repairs slew, setup and hold on the extracted wires
   with the frozen flow's margins, on the ECO's own cells and nets only, and
   routes again (``make repair-eco``).
5. The frozen top's finish and view scripts fill the rows and write the
   DEF, netlist, GDS and the hand-off views (``make finish-eco views-eco``).

``make eco-footprint`` sorts the nets whose wiring differs from release 1.1's
into classes (``eco/rerouted.py``).

Sign-off
--------

``signoff/publisher_eco.toml`` includes the top's locked limits and points at
the patched copy's design and synthesis. Its ``[frozen]`` table starts from
release 1.1's routed DEF and keeps ports, pins, pin order, outline, placement
and the clock tree. The cells that it excepts are the swept gates of the old
cones and the new register, a sink on an existing clock leaf. ``make
signoff`` runs it after the frozen levels (``signoff-eco``), then every target
check on the ECO'd top (``targets-eco``, in ``build/targets/eco``).
