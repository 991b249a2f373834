Functional ECO method
=====================

Release 1.2 added one top register, ``REPLAY_ENABLE`` (node 0, address
0x007), as a functional ECO on the routed top of release 1.1; its record is in
``runs/eco-replay-enable.rst``. Release 1.3 merged that change into ``rtl/``,
``model/``, ``tb/`` and ``tests/cases/``, and retired the patches, the patched
copy's bench and the ECO'd top's sign-off configuration. Release 1.2 rebuilds
from its own commit (``doc/release.rst``).

The method stays here for the next change of a routed top: the cone finding,
the cone copy, the held repair and the footprint classes. An ECO names the
routed start and the synthesis it was built from::

    make patch-eco repair-eco finish-eco views-eco \
        ECO_START_DB=<release>/final.odb ECO_FROZEN_SYNTH=<release>/synth.v

``ECO_RTL`` names the changed sources (the project's own by default). The
sign-off configuration of the ECO'd top includes the top's limits, points at
the changed synthesis and the ECO's layout (``build/eco/pnr``), and gives a
``[frozen]`` table that starts from the routed start's DEF and excepts the
swept cells and any new clock sink.

Layout
------

The ECO runs on ``ECO_START_DB``:

1. The changed RTL is synthesized with the same script and settings
   (``make eco-synth``).
2. ``eco/cones.py`` compares every register's next state in the frozen and
   the changed synthesis, with registers, ports and block pins matched by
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

``make eco-footprint`` sorts the nets whose wiring differs from the start's
into classes (``eco/rerouted.py``), and ``make eco-picture`` draws the ECO's
region (``eco/picture.py``; release 1.2's is ``runs/images/eco_region.png``).
