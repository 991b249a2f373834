Shard sign-off of the routed layout
===================================

The whole sign-off ran twice on the routed shard (``signoff run
signoff/shard.toml``, 8 and 13 minutes).

The first run failed the electrical check at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 184 s
           fail slew/func/SS: 13 pins over; worst rebuffer346/A 0.3683 ns (at most 0.32)

The pins belong to the buffer tree of ``scan_en``. Both modes hold
``scan_en`` by case analysis, so the router's timer gives that net no
slew, and setup repair had shrunk the inverter that drives twelve others
to INVx1. Sign-off holds every pin to the Liberty limits. The clock tree,
routing and ECO stages now repair slew and load with the case analysis on
``scan_en`` lifted, and the ECO stage reports the limits that way at its
end. The bench, coverage, mutant, gate-level, power and IR checks could
not build the testbench, which holds the whole publisher: the
configuration now names the gap-fill macro ``fakeram7_256x256``.

The second run gave SIGNOFF FAIL with 24 checks passed. Every check of the
layout and its timing passed. Four items fail, none of them in the layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``design:macros``
     - fakeram7_256x256 missing
     - the shard's design description listed only its own macros, while the
       testbench needs the gap-fill macro too; it now lists it, and the
       design check passes
   * - ``structure:unread_input``
     - 49 inputs
     - instrument, reserved bit 31 and engine timestamp of ``event_data``
       are not read in the shard
   * - ``mutants:all``
     - 80% caught, at least 85%
     - six survivors in ``dirty_map``, ``bank_scheduler``,
       ``egress_stage`` and ``merge``
   * - ``record``
     - no row
     - ``runs/signoff.csv`` has no row for the shard yet

.. list-table:: Sign-off figures of the routed shard
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, functional mode
     - 90.2 ps
   * - Hold slack, SS / TT / FF
     - 13.2 / 9.5 / 2.2 ps
   * - Clock arrival, mean, SS / TT / FF
     - 226.8 / 168.4 / 135.8 ps
   * - Clock skew
     - 18.2 ps
   * - Port register skew against the mean, SS
     - 8.3 ps (at most 30)
   * - Clock slew at TT
     - 32.2 ps (at most 60)
   * - Router violations, DRC violations beyond stock markers
     - 0, 0
   * - Cell area, wire length
     - 4,984 um2, 299,114 um
   * - Static drop, VDD / VSS
     - 0.61% / 0.45% (at most 1%)
   * - Power of the workload
     - 38.1 mW, 33.0 mW of it in the SRAM macros (estimates on abstract
       models)

The power and drop figures rest on the SRAMs' typical views and the
macro power estimates, and paths through the macros rest on their typical
timing views with a 10% derate.
