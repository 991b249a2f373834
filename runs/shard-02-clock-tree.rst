Shard clock tree: SRAM clock pins and the trunk rule
====================================================

The first clock tree of the shard was built on the placement of the
synthesized netlist (24,375 cells, 7,419 registers, six SRAM macros) with
the trunk estimated on M5 (``set_wire_rc -clock -layer M5``), a skew limit
of 25 ps and a slew aim of 50 ps at the slow corner.

SRAM clock pins
---------------

The SRAM clock pins were first taken off the clock net before the tree was
built and hung on the nearest leaf net of the register tree afterwards. The
leaves nearest the order banks lie behind clock gates, and the nearest
ungated leaves stand 11 to 37 um away, so the macros' clocks came late:

.. code-block:: text

   clock: mean register clock arrival 281.8 ps over 7419 registers
   clock: u_level_ask.u_macro clock at 314.2 ps, leading by -32.3 ps
   clock: u_node_bank2.u_macro clock at 383.8 ps, leading by -102.0 ps
   clock: u_node_bank3.u_macro clock at 391.1 ps, leading by -109.3 ps

The router's tree builder was then given the SRAM clock pins as sinks. It
balances them against the registers and drives each from a buffer of its
own, so no separate macro tree arises. The script upsizes those six buffers
to BUFx16f, which moves the macros' clocks 5 to 12 ps ahead of the
registers' mean.

.. list-table:: SRAM clock arrival against the registers' mean, SS, placement estimate
   :header-rows: 1

   * - Macro
     - Detached and hung on a leaf
     - Sink of the tree
     - Sink, own buffer upsized
   * - ``u_level_ask``
     - 32.3 ps late
     - 4.3 ps late
     - 7.1 ps ahead
   * - ``u_level_bid``
     - 21.8 ps late
     - 1.4 ps ahead
     - 13.3 ps ahead
   * - ``u_node_bank0``
     - 53.5 ps late
     - 3.1 ps late
     - 2.5 ps ahead
   * - ``u_node_bank3``
     - 109.3 ps late
     - 4.8 ps late
     - 0.5 ps ahead

Trunk rule
----------

A rule of double width and double spacing on M5 and M6 was not kept by the
router: the width tables of M5 (0.024, 0.12, 0.216 um and up) and M6
(0.032, 0.16, 0.288 um and up) hold no double width, so 11,022 um of trunk
were written as taper at the least width. With the first legal widths
(0.12 um on M5, 0.16 um on M6) the rule was kept, but the extracted
register arrivals spread over 37 ps, since the tree was balanced on
estimates of narrow wires. The trunk therefore keeps the least width with
double spacing, which the router kept on all but 29 to 48 um.

.. list-table:: Register clock arrivals after detailed routing, SS, extracted
   :header-rows: 1

   * - Trunk rule
     - Range
     - Mean
     - Registers more than 15 ps from the mean
   * - width 0.12 and 0.16 um, double spacing
     - 260.2 to 296.9 ps
     - 278.7 ps
     - 49
   * - least width, double spacing
     - 251.0 to 268.9 ps
     - 259.6 ps
     - 0

What stays open: the specification's double width on the clock wires is
not met as written, because the kit's width tables forbid it. The wider
legal widths remain possible once the tree is balanced on extracted wires.
