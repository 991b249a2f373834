Integration notes
=================

The publisher is delivered as one hardened block, ``publisher``, that
contains four placed copies of the hardened ``shard``. The chip places two
publishers. This note lists what you need to place, clock, power and connect
the block. Port behaviour is defined in the interface specification,
*Publisher interface*.

Views
-----

``make handoff`` builds every view from the checkout and gathers them, with a
manifest of their checksums, in ``build/handoff/shard/`` and
``build/handoff/publisher/``; nothing built is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Shard
     - Publisher
   * - Layout
     - ``shard.gds``
     - ``publisher.gds``, with the four shard copies merged
   * - Abstract
     - ``shard.lef``
     - ``publisher.lef``
   * - Timing
     - ``shard_slow.lib``, ``shard_typical.lib``, ``shard_fast.lib``
     - ``publisher_slow.lib``, ``publisher_typical.lib``,
       ``publisher_fast.lib``
   * - Netlist
     - ``shard.v``
     - ``publisher.v``, which instantiates ``shard``
   * - Parasitics
     - ``shard.spef`` (one rule set serves every corner)
     - ``publisher_slow.spef``, ``publisher_typical.spef``,
       ``publisher_fast.spef``
   * - Constraints
     - ``shard.sdc``
     - ``publisher.sdc``

Each timing view is written in a session with only its own corner loaded and
from constraints without the driving cells, so the clock port's driver is not
counted into the arcs. The macros' timing views are typical only, so every
figure on a path through an SRAM is an estimate.

Clock
-----

``clk`` enters at the middle of the south edge and ``ring_clk`` next to it.
The block's port budgets count from the mean arrival of ``clk`` at its
registers, not from the clock pin. Balance the chip's tree so that the
publisher's registers receive ``clk`` at the same time as the registers that
drive and capture its ports; the insertion delay inside the block (under
600 ps at SS) is then absorbed by the chip's tree. ``ring_clk`` is
asynchronous to ``clk`` and needs no balancing against it.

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
each rail on a checkerboard of 23.53 x 23.80 um, whose places are in
``signoff/publisher.bumps.toml`` (derived in doc/plan.rst, Power plan). Place
the chip's bumps there, or on a plan that puts a bump of each rail as near
each shard's centre. The block takes 2% of the 3% static drop budget from the
bumps to the shard pins; each shard takes 1% inside.

Interfaces on the chip
----------------------

The ingest pins are on the west edge, and the egress and gap-request pins on
the east edge between the two gap-fill macros. The register ring and the
clock, reset and scan pins are at the south end of the spine. Every data port
goes straight into or out of a register, with the budgets below counted from
the mean clock arrival. The outputs on ``clk`` change no earlier than 35 ps
after that mean, so a capture register on the chip that is clocked up to
35 ps late still holds.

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
