Closure after the third review
==============================

The layouts of both levels were built again from the RTL that the third design
review changed (runs/rtl-freeze.rst), with the new top power grid
(publisher-05-power-grid), and signed off with ``--record`` in the project's
own checkout, the shard first, since the top's power analysis reads the
shard's recorded power. The project's target checks ran on the same layouts.
A repeat of ``make signoff`` from a clean clone was started on an earlier
commit of this work and stopped, so no clean-clone run of the final design
exists; signoff-clean-01 is the last one.

.. code-block:: text

   SIGNOFF PASS shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.058533 hold_slack_ns=0.004176 power_mw=22.764 die_area_um2=16563 cell_area_um2=5034.6
   SIGNOFF PASS publisher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.01823 hold_slack_ns=0.01091 power_mw=110.73 die_area_um2=1.0292e+05 cell_area_um2=3694.7
   drop: shard 0.62% VDD, 0.45% VSS; top 0.54% VDD, 0.60% VSS

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause, from the reports
     - Result
   * - Shard: scan ports get 650 ps outside in functional mode and may arrive
       30 ps ahead of the clock
     - 28 scan port sides missed the 250 ps budget rebuilt from flat timing
       (worst -236.5 ps); they carry no captured data in that mode. Later
       u_shard0/scan_in[0] came in at -10.7 ps against a minimum of 0 at FF,
       since the top's scan ports count from the top registers' mean
     - every scan port side inside its budget
   * - Top: capture registers behind one gate are boundary registers
     - u_shard_port3.ring_next_valid stood 260 um from its shard on the core
       tree; ring_out_valid of u_shard3 needed 310.8 ps outside
     - 276 capture registers a shard at its pins; that port needs 163.8 ps
   * - Top: launch registers toward a shard aimed 26 ps late
     - aimed at 20 ps, a group landed 3 ps early and left 18.5 ps at FF
       against the input hold budget of 20 ps
     - every launch group 22 to 31 ps late at SS
   * - Shard: inputs get 300 ps outside
     - the top's hold padding for FF took event_data[248] of u_shard3 to
       260.4 ps at SS
     - least input margin 14.1 ps at SS
   * - Top: interface outputs hold 35 ps past the top's mean
     - flat timing read egress hold at FF up to 39 ps below the top's view
     - flat hold -1.2 ps on one output (open)
   * - Top: hold repair keeps 40 ps of setup slack; hold buffers up to 9.5%
     - three hold buffers on a gap-fill register made a routed setup miss
       of -27.9 ps; at 8% the repair ran out of buffers
     - flat setup +10.0 ps; top hold buffers 8.30%
   * - Shard: routed hold ends repaired to 6 ps
     - sign-off read one scan input at -0.2 ps where the router saw +3.1 ps
     - shard sign-off hold +4.2 ps at FF
   * - Shard: one cut row on the SRAM supply pins, 40 nm landings
     - 1,889 M4.W.3 markers at the top, all on 96 nm via landings on the
       SRAM supply pins, which the top's check draws without the pins
     - the top's drc passes; the 'tool:' row is removed
   * - Faults of the target checks find their nets through the SPEF name map
     - the clock and credit faults had matched no net, so the clock check
       passed its fault
     - make targets-faults: every check failed on its fault

Target checks
-------------

.. code-block:: text

   FAIL flat timing: mode func, worst setup 10.0 ps, worst hold -1.2 ps, 1 failures
   FAIL flat timing: mode shift, worst setup 353.6 ps, worst hold -1.2 ps, 1 failures
   PASS clock report: SS insertion 524.5 ps of 600, skew 56.2 ps of 100
   PASS port budgets: mode func SS, least margin 14.1 ps over 4 instances
   PASS port budgets: mode func FF, least margin 4.8 ps over 4 instances
   PASS port budgets: mode shift SS, least margin 14.1 ps over 4 instances
   PASS port budgets: mode shift FF, least margin 4.8 ps over 4 instances
   PASS shares: SLVT 2.1%, shard utilization 61.5%, widest channel 9.96 um
   PASS bump plan: signoff/publisher.bumps.toml feeds the routed grid
   PASS scan shift shard: 4 chains of 1858 to 1859 flops, 7433 in all
   PASS scan shift publisher: 21 chains of 93 to 1859 flops, 35264 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it

What is open
------------

Flat timing across both levels misses hold at FF by 1.2 ps on
``egress_data[5]`` (listed in signoff/pending). The top's own sign-off meets
the same output with +10.9 ps, because it counts the budget from the mean of
the top's registers, and flat timing from the mean of all registers. Hold
buffers at the top take 8.30% of its cell area against the 10% limit, so
room for a further step on the outputs is small. The record check was not
applicable in these runs, which wrote runs/signoff.csv; the next run compares
against them.
