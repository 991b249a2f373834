Output hold against flat timing's reference
===========================================

Flat timing across both levels (signoff-02-closure) missed hold at FF by
1.2 ps on ``egress_data[5]``, in both modes, while the top's own sign-off
read +45.8 ps on the same output. The constraints count the output budgets
from the mean clock arrival of the registers that the analysis sees. At the
top these are its own registers; flat timing also counts the shards'
registers, whose clock arrives later. The reference register of flat timing
(``u_shard0/u_bank_scheduler.g_set[0].previous_entry_data[65]``) sat at
304.6 ps at FF, and the egress register launched at 246.5 ps.

.. code-block:: text

   Endpoint: egress_data[5] (output port clocked by clk)   Corner: ff
     246.5 ^ u_tdma.egress_data[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
     339.7   data arrival time
     304.6 ^ u_shard0/u_bank_scheduler.g_set[0].previous_entry_data[65]$_DFF_P_/CLK
      35.0   output external delay
     340.8   data required time
      -1.2   slack (VIOLATED)

A stricter hold figure in the SDC moves both analyses alike, so it cannot
close the gap, and the top's hold repair only pads ends under its margin.
The ECO stage now reads the constraints with a guard of 40 ps on the core
clock's interface outputs (``PUBLISHER_OUTPUT_HOLD_GUARD``; sign-off never
sets it) and buffers each such output in front of its port until it holds by
the repair margin of 15 ps past the guarded reference. A first try that only
tightened the figure for the general hold repair ran that repair out of its
buffer budget (RSZ-0060 after 2,644 buffers, worst -9.7 ps on a scan input),
so the outputs get their own buffers after the general repair.

Results
-------

Layouts rebuilt by ``make finish-publisher`` (the shard's layout came out
identical), the top's whole sign-off without ``--record``, and the target
checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02-closure
     - This run
   * - Outputs padded, buffers
     - none
     - 260 outputs, 746 BUFx2
   * - Flat hold, FF, func and shift
     - -1.2 ps (``egress_data[5]``)
     - +5.1 ps (inside each shard's event queue)
   * - Flat setup, SS, func
     - +10.0 ps
     - +6.0 ps (``gap_valid`` into the gap-fill request gate)
   * - Top sign-off setup, hold
     - +18.2 ps, +10.9 ps
     - +13.9 ps, +10.8 ps
   * - Top hold buffers
     - 8.30%
     - 9.63% (limit under 10%)
   * - Top cell area
     - 3,694.7 um2
     - 3,749.1 um2
   * - Clock report
     - 524.5 ps insertion, 56.2 ps skew
     - 523.9 ps, 55.7 ps
   * - Port budgets, least margin
     - 14.1 ps SS, 4.8 ps FF
     - 14.1 ps SS, 4.7 ps FF

The top's sign-off failed two checks that follow from how it was run, not
from the layout: ``levels`` (the shard's GDS had been written again, and no
shard run had judged that file) and ``record`` (without the shard's run, the
shards' power was left out, 19.8 mW against the recorded 110.7 mW). Both are
judged again in the release run, in which the shard's sign-off comes first.

The hold-buffer share at the top is now close to its limit. Any later change
that needs more hold repair at the top has about 0.37% of the cell area
left.
