Shard first routed layout: level tables and port buffers
========================================================

The first layout routed to the end of the flow (floorplan to fill in about
one minute on eight threads) with one router violation left after every
round:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_07932_ inst:u_level_ask.u_macro
       bbox = (112.1160, 90.2880) - (112.1400, 90.3360) on Layer M4
   [WARNING DRT-9910] 1 violations are left after 11 rounds; this layout does not close.

The two level tables were stacked with no gap. The lowest pin of the upper
table (``rd_out[0]``, 48 nm above its edge) then stands 48 nm from the M4
obstruction of the lower table, which covers the whole macro, and M4 wants
72 nm beside wide metal. No wire can cure it. The floorplan now stacks the
tables a halo (2 um) apart, from the north core edge down, and the router
ends with no violation.

The timing part of sign-off (slack, electrical, clocks) then passed slack
and clocks and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 126 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
           event_data[100], event_data[192], event_data[193], event_data[195], ...
   PASS  slack        36 of 36 items passed, 126 s
   PASS  clocks       10 of 10 items passed, 416 s

The ports that had met hold without a hold buffer drove their registers
directly. The clock tree stage first buffered the inputs, after which two
scan outputs remained (``scan_out[1]``, ``scan_out[2]``), and now buffers
every port (229 inputs, 280 outputs).

.. list-table:: Routed shard before and after
   :header-rows: 1

   * - Figure
     - First route
     - Tables apart, ports buffered
   * - Router violations
     - 1
     - 0
   * - Setup slack at SS, sign-off
     - 44.4 ps
     - 90.2 ps
   * - Hold slack, sign-off (FF)
     - 1.5 ps
     - 2.2 ps
   * - Clock skew, sign-off
     - 19.2 ps
     - 18.2 ps
   * - Ports without a buffer
     - 12
     - 0
