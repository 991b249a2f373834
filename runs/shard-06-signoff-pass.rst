Shard sign-off passes
=====================

The whole sign-off of the routed shard ran three times on the same layout
(``signoff run signoff/shard.toml``, about 15 minutes each). The first of
these (shard-05) failed on unread inputs, mutants and a missing record. The
49 unread bits of ``event_data`` (instrument, reserved bit 31 and engine
timestamp, which the shard does not need) are now listed under
``[[allow]]`` with their reason, and the testbench catches 26 of 30 drawn
mutants and 18 of 20 in control. The second run wrote the figures into
runs/signoff.csv with ``--record`` and failed only because the pending row
for the record had nothing left under it. With that row removed, the third
run gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  crossings    2 of 2 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  rtl          6 of 6 items passed, 153 s
   PASS  corners      11 of 11 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  macros       11 of 11 items passed, 274 s
   PASS  bench        15 of 15 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 519 s
   PASS  drc          3 of 3 items passed, 537 s
   PASS  exceptions   3 of 3 items passed, 539 s
   PASS  clocks       10 of 10 items passed, 539 s
   PASS  constrained  19 of 19 items passed, 539 s
   PASS  sdc          20 of 20 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  power        3 of 3 items passed, 782 s
   PASS  ir           2 of 2 items passed, 828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +90.2 ps
   * - hold slack, FF
     - +2.2 ps
   * - clock insertion, SS
     - 226.8 ps
   * - clock skew, SS
     - 18.2 ps
   * - static drop, VDD and VSS
     - 0.61% and 0.45% (the shard's share is 1%)
   * - power, workload at TT
     - 38.1 mW, of which 33.0 mW is the macros' estimate
   * - cells, synthesized and placed
     - 24,375 and 28,049
   * - mutants caught
     - 26 of 30, 18 of 20 in control
   * - coverage
     - 99.1% of lines, 98.3% of branches

The power and the drop rest on the macros' abstract power figures and their
typical-only timing views, so they are estimates. The antenna check does not
apply (the kit has no antenna rules), and DRC ran on 37 of the die's 182
windows, as the command does for a die of this size.
