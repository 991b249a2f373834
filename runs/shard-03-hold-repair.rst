Shard hold repair: padding of narrow ends
=========================================

After the clock tree, about 250 ends missed hold. Most are boundary inputs
(``event_data`` into ``u_event_queue.input_event``): their earliest budget is
20 ps after the mean register clock, while the capturing register's clock
takes the late derate of 5% on about 250 ps of insertion and gets no
reconvergence credit against the reference register. The inputs therefore
miss by up to 45 ps at SS:

.. code-block:: text

   Startpoint: event_data[196] (input port clocked by clk)
   Endpoint: u_event_queue.input_event[196]$_DFF_P_
     247.8 ^ u_bank_scheduler.g_port[0].partial_head$_DFF_P_/CLK   (reference, early)
     270.0   data arrival time
     282.9 ^ u_event_queue.input_event[196]$_DFF_P_/CLK            (capture, late)
     308.7   data required time
     -38.8   slack (VIOLATED)

Scan inputs (``SI``) behind a short chain link and a few SRAM data inputs at
FF make up the rest.

With a hold margin of 0 ps the repair also padded every end that met hold
narrowly: 673 buffers after the tree and 2,559 after the repair on the
global routes, where only 36 ends had missed. With ``-hold_missed_only`` it
pads only the ends under the margin (2 ps, 3 ps on extracted wires after
routing).

.. list-table:: Hold buffers in the shard
   :header-rows: 1

   * - Repair
     - After the tree
     - After global routing
     - Worst hold, routed and extracted
   * - every narrow end padded
     - 673
     - 2,559
     - 1.3 ps (SS), 0.03 ps (FF)
   * - missed ends only
     - 282
     - 552
     - 15.5 ps (SS), 3.3 ps (FF)

The final layout holds 560 hold buffers, 0.9% of the cell area (the
specification allows 10%). Once the input ports got buffers of their own
(``buffer_ports -inputs``, which sign-off's electrical check asks for), the
count after the tree fell from 417 to 282.
