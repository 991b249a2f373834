Hold repair of the top in shift mode
====================================

The top's repair on extracted wires repairs hold in two passes, functional
mode first and shift mode second. On release 1.2's base layout the functional
pass adds 771 hold buffers, mostly delay cells, and the shift pass adds 400
more. The shift pass may not use the delay cells, so all 400 are plain
buffers (280 ``BUFx2`` and 120 ``BUFx4``). This run traced these buffers to
the ends they pad, found why the shift pass saw those ends short, and changed
the stage.

Every figure in the tables below comes from running the repair stage again
from release 1.2's routed base (``4_route.odb``, with the shard's views of
release 1.2) and the constraints of release 1.2. The stage as it stands gave the same counts and
slacks as the release run. Hold buffers are the cells named ``hold*`` by the
repair and every delay cell (``HB*``), as in *Hold buffers of the top, found
at their causes*.

Where the 400 buffers stand
---------------------------

Each buffer of the shift pass was followed through further buffers to the
first other load, and back to its driver.

.. list-table::
   :header-rows: 1

   * - Path through the buffer
     - Buffers
   * - ``ingest_data`` inputs to the ingest capture registers' D
     - 176
   * - Into the gap-fill macros' write data and address
     - 92
   * - Logic to registers' D
     - 50
   * - Register outputs ahead of logic
     - 38
   * - Logic to the ``egress_data`` outputs
     - 13
   * - ``gap_data`` inputs to registers' D
     - 11
   * - Register Q to the next register's SI in a chain
     - 18
   * - ``scan_in`` ports to the first register of a chain
     - 2
   * - Shard ``scan_in`` and ``scan_out`` pins
     - 0
   * - All
     - 400

Only 20 of the buffers pad scan inputs. Eight of their ends lie within one
clock group, 10 step between core groups that the tree clocks at the same
planned offset, and 2 start at a scan port. None steps between a launch or
capture group and the core, so chain order and lockup latches play no part.
The scan ports of the shards hold by 31.6 ps at FF before any repair, and no
hold buffer of either pass stands at a shard pin.

Cause: the shift pass timed wires that were not there
-----------------------------------------------------

Both passes run between one incremental global route and one detailed route.
A repair removes the detailed wires of every net that it changes. The routed
layout has no net without wires, and after the functional pass 2,747 nets
have none. The shift pass reads the constraints again and extracts again, and
the extraction reads each of these nets as its bare pins:

.. code-block:: text

   [WARNING GRT-1347] This repair removed the detailed wires of 753 net(s) that it changed.
   [WARNING RCX-0570] Net _00007_ is open: its metal does not reach all its pins.
   [INFO RSZ-0046] Found 341 endpoints with hold violations.
           0 |  ... | -23.406 | -816.435 | u_gap_fill.g_macro\[0\].u_buffer.u_macro/wd_in[126]
   [INFO RSZ-0032] Inserted 400 hold buffers.

The worst end of the shift pass met hold by 30.5 ps before the repair and by
24.3 ps after the functional pass, as that pass timed it. The functional pass
had resized the inverter that drives it, and the extraction after the pass
found no wire on the inverter's output:

.. code-block:: text

   Timed by the functional pass         Extracted again
   27.7 fF  17.3 ps  _18832_/Y          0.9 fF   2.7 ps  _18832_/Y (INVx3_ASAP7_75t_SL)
    5.5 fF  52.4 ps  rebuffer1786/Y     5.5 fF  18.6 ps  rebuffer1786/Y (BUFx2_ASAP7_75t_R)
                     +24.3 ps slack                      -23.4 ps slack

Functional mode, timed on the same extraction, misses at the same 341 ends
with the same slacks, so the shift pass repaired no shift-mode check. Shift
mode in fact adds no hold end of its own on this layout. The scan inputs are
timed in functional mode too, and on the routed layout before the repair
every end under the 15 ps margin in shift mode is also under it in
functional mode.

.. list-table:: Hold ends under 15 ps in shift mode, least slack at SS and FF
   :header-rows: 1

   * - Ends
     - Routed layout
     - At the shift pass
   * - Registers to registers' D
     - 278, +0.7 ps
     - 80, -11.7 ps
   * - Registers to ``egress_data`` outputs
     - 256, -17.3 ps
     - 23, +2.0 ps
   * - ``ingest_data`` to registers' D
     - 80, -5.4 ps
     - 114, -17.5 ps
   * - Register Q to SI
     - 79, -1.4 ps
     - 18, +3.8 ps
   * - ``gap_data`` to registers' D
     - 56, +3.3 ps
     - 7, +3.7 ps
   * - Registers to the gap-fill macros
     - 46, -5.3 ps
     - 97, -23.4 ps
   * - Ring inputs and ``egress_ready`` to registers' D
     - 52, +0.8 ps
     - none
   * - ``scan_in`` ports to SI
     - 3, +0.4 ps
     - 2, +2.6 ps
   * - All
     - 850
     - 341

Fix
---

The stage now routes the repairs of each mode before it times the next mode,
so the shift pass reads routed wires on every net. The functional pass is
unchanged. The shift pass then finds 8 ends under the
margin, the worst at +14.1 ps, and pads them with 8 ``BUFx2``. The second
detailed route takes 8 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base
     - This run
   * - Hold buffers of the functional pass
     - 771
     - 771
   * - Hold buffers of the shift pass
     - 400 (280 ``BUFx2``, 120 ``BUFx4``)
     - 8 (``BUFx2``)
   * - Top hold buffers
     - 1,373 cells, 103.0 um2, 2.86%
     - 981 cells, 70.9 um2, 1.98%
   * - Top cell area
     - 3,605.1 um2
     - 3,573.0 um2
   * - Router, func: setup at SS, hold at FF
     - +25.8 ps, +14.3 ps
     - +25.2 ps, +14.6 ps
   * - Router, shift: setup at SS, hold at FF
     - +390.5 ps, +14.3 ps
     - +389.6 ps, +14.6 ps
   * - Router, hold into and out of the shards
     - +31.6 ps, +45.5 ps
     - +32.7 ps, +45.5 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - OpenROAD extraction, func, FF: worst hold, ends under 10 and 15 ps
     - +2.9 ps, 7, 112
     - +3.0 ps, 15, 145
   * - OpenROAD extraction, shift, FF: worst hold, ends under 10 and 15 ps
     - +13.8 ps, 0, 6
     - +13.4 ps, 0, 6

The worst hold in OpenROAD's extraction lies on the gap-fill macros' write
data in both layouts and does not move with this change.

Release 1.3
-----------

Release 1.3 routes each pass's changes before the next pass is timed at both
levels, and also routes the setup repair's changes before the SLVT pass and
the hold passes (runs/signoff-03-grade-1100.rst). On release 1.3's working
layout at 0.909 ns the top's functional hold pass added 838 buffers and the
shift pass 8, and the top's hold buffers came to 971 cells, 1.84% of its cell
area (``make targets``). The release run's figures are in
runs/release-1.3.rst.

Not checked
-----------

The rerun of release 1.2's repair stage with the change was not finished,
viewed or signed off; its figures above are the router's and OpenROAD's. The
repair stage of the functional ECO method (``flow/eco/repair.tcl``) repairs
both modes in the old order and was left unchanged and untried.
