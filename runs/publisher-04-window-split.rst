Publisher run 04: the window comparison is split over two setup cycles
========================================================================

Run 03 met setup at sign-off by 1.0 ps on the path from the gap-fill window
registers through the 48-bit comparisons to the miss counts, and fast-corner
hold by 0.08 ps. The comparisons are now split halfway over the second and
third of the three setup cycles of a gap request, and hold repair on the
extracted wires aims 5 ps further.

Design change
-------------

The compare stage of ``gap_fill`` compares the window's ends in halves of 24
bits. For each of the four comparisons it registers whether the upper half is
less, whether it is equal and whether the lower half is less, together with
the two 10-bit spans at the window's ends. In the third setup cycle the
halves are joined, and the misses below and above, the first held beat and the
counts follow from them as before. Nothing changes at the ports: numbered
beats are held back for the same three cycles after acceptance, and the answer
starts in the same cycle.

The joined halves, taken line by line from the RTL, were proved equal to the
four 48-bit comparisons by a SAT proof, which failed as it must when one
lower-half comparison was changed from ``<`` to ``<=``. The testbench passed all
twelve runs in Verilator, with ``delta_latency_cycles`` 14 and
``event_interval_cycles`` 3.000 as before. The testbench's beat numbers stay
below 2^24, so it exercises the lower halves only.

A first version registered the four whole comparisons and left only the
selection to the third cycle. Synthesis then built each comparison as a
ripple chain of about 28 gates (790 ps at SS), and these paths kept only 24 to
41 ps of flat setup slack.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - cells
     - 16,032
     - 16,131
   * - registers
     - 5,530
     - 5,532
   * - cell area
     - 2,432.1 um2
     - 2,444.0 um2
   * - estimate of the layout at 1.0 GHz
     - met with 8 ps
     - met with 3 ps

Layout
------

Placement counted 348 nets across the middle of the east channel and 193
across the west one. Global routing ended without overflow (98,795 tracks
over after the first routes, then 99, 2 and 1), and detailed routing and the
repair's routing ended with no violation.

Hold repair on the extracted wires now aims at 15 ps
(``PUBLISHER_ECO_HOLD_MARGIN``) instead of the tree stage's 10, because
sign-off read fast-corner hold on the layout of run 03 about 6 ps worse than
the router did. Setup repair there aims at the 10 ps of
``PUBLISHER_SETUP_MARGIN`` instead of 0. The added margin costs hold buffers:
there are 3,395 (422 from the tree stage, 2,973 from repair on extracted
wires), 7.35% of the cell area against 4.3% in run 03 and the specification's
10%. SLVT cells are 5.4% of the top's cells.

.. list-table:: Stages, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
     - Cell area
   * - placement, estimates
     - +58.4 ps
     - 0
     - –
     - 3,343.2 um2
   * - clock tree, estimates
     - +54.5 ps
     - 0
     - +10.7 ps
     - 3,379.7 um2
   * - routing, global route estimates
     - -48.5 ps
     - -117.0 ps
     - -33.4 ps
     -
   * - repair, extracted, SS and FF
     - +0.5 ps
     - 0
     - +13.4 ps (FF)
     - 3,668.4 um2

The shard branch waits three delay buffers for a core group 54.6 ps late. The
shard clock pins are reached at 274.4 to 275.6 ps, and all sinks of both
levels at 468.5 to 518.9 ps (SS, late, extracted), a spread of 50.4 ps.

With the first version of the split, the router read the selected beat's
path across the east channel (``u_shard_port2.publish_data`` to
``u_tdma.egress_data``) at -15.8 ps after repair, where sign-off read
+10.1 ps. The router's extraction on that layout was 26 ps pessimistic on the
long channel nets.

Sign-off of the timing
----------------------

``signoff run signoff/publisher.toml --only slack,electrical,clocks,routing``
passed all four checks in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - setup slack
     - +1.0 ps
     - +10.1 ps (``u_gap_fill.request_count[9]`` to
       ``u_gap_fill.window_end[48]``)
   * - hold slack
     - +0.08 ps
     - +12.0 ps (FF, ``u_steer.stamped_event[237]`` to
       ``u_shard_port2.shard_event_data[237]``)
   * - mean register clock arrival, top registers
     - 466.7 ps
     - 463.7 ps
   * - clock skew, top registers, with the planned offsets
     - 49.8 ps
     - 46.0 ps
   * - port skew
     - 16.5 ps
     - 13.5 ps
   * - clock slew at TT
     - 26.3 ps
     - 29.7 ps
   * - wire length
     - 517,300 um
     - 519,096 um, 0 router violations

The setup limit is now the window stage, where the clipped count is added to
the first beat number and the carry ripples through the upper 38 bits.

Whole sign-off
--------------

``signoff run signoff/publisher.toml`` (28 minutes on 8 cores) ended with
SIGNOFF FAIL: 25 checks passed, among them lvs, equiv,
gatesim, bench, mutants and levels, and five failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``structure:unread_input``
     - 70 inputs
     - the stamp field of ``ingest_data`` [255:192] and the reserved bits of
       ``gap_data`` [63:58] are not read; they are now listed under
       ``[[allow]]``, and the check passes
   * - ``crossings:other/rst_n``
     - matches no crossing
     - the entry for the resets in shift mode, which sign-off does not
       search; it is removed, and the check passes
   * - ``ir:drop/VDD``, ``ir:drop/VSS``
     - 3.47% and 4.80% (at most 2)
     - worst at the centre of each shard, which draws 38.1 mW (33.0 mW of
       it the SRAMs' estimates) through the top's M7 straps under M8 and M9
       straps 25 um apart on each net
   * - ``drc:rule/M4.W.3``
     - 1,889 markers
     - all inside the shards, at the M4 pin edges of their SRAMs
   * - ``record``
     - no row
     - ``runs/signoff.csv`` has no row for the publisher yet

The SRAM cells are empty in the shard's GDS. The shard's own drc takes them
as their LEF pins, so the router's M4 ends at those pins merge with the pin
shapes, and it passes. The top's drc reads the shard's GDS without the pins,
and each such end stands alone.

A trial with the M8 straps 12.5 um apart on each net, in place of 25 um,
lowered the drop to 2.58% on VDD and 3.48% on VSS. It was not kept, since
its layout was not signed off.

Target checks
-------------

The project's target checks ran on the final layouts of both levels. Only
the port budgets fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, functional mode
     - setup +14.8 ps (SS, ``window_end[48]``), hold +3.6 ps (FF, a scan path
       inside each shard, ``u_applier.delta_message[31]`` to an event queue
       entry)
   * - flat timing, shift mode
     - setup +454.7 ps, hold +3.6 ps
   * - clock report
     - insertion 512.6 ps at SS (limit 600) and 310.4 ps at FF, skew 48.4 ps
       at SS (limit 100) and 36.3 ps at FF
   * - port budgets
     - fail at SS in both modes and at FF in functional mode
   * - shares
     - top hold buffers 7.35%, shard 0.96% (under 10%), SLVT 4.1% (at most
       32%), shard utilization 60.9% (at least 56%), channels 9.96 um (at
       most 10)
   * - scan shift
     - shard 4 chains of 7,419 flops, publisher 21 chains of 35,208 flops
   * - four-state reset
     - 7 control outputs known from 40 ns into reset and for 1,000 cycles
       after it

Two kinds of port fall outside the shard's budgets when they are rebuilt from
flat timing:

- The shards' scan ports in functional mode (28 port sides, up to 236.5 ps
  over the 250 ps budget). The chains run from the top's scan ports at the
  south end of the spine to every shard, up to 500 ps of wire for the
  northern ones. The shard's constraints give its scan ports 250 ps in
  functional mode, where no data moves on them, and 3.5 ns in shift mode,
  where every scan port passes.
- ``u_shard3/ring_out_valid`` (310.8 ps at SS against an output budget of
  250 ps). It is captured in ``u_shard_port3.ring_next_valid`` behind a gate,
  on the core branch of the tree and not beside the shard's port edge, with
  426 ps of setup slack in flat timing.

Views
-----

``flow/publisher/views.tcl`` writes the top's abstract (``publisher.lef``), a
timing view for SS, TT and FF (``publisher_slow.lib``,
``publisher_typical.lib``, ``publisher_fast.lib``) and the parasitics of each
corner, one corner a session over the shard's view of the same corner.
``make handoff`` gathers the GDS, abstract, timing views, netlist,
parasitics and constraints of both levels into ``build/handoff``, each file
named after its level, with their checksums. The script refuses constraints
that drive the ports in every case. ``constraints/publisher.sdc`` does not
yet leave the ports undriven for a timing view, so the script stops on it.
The views of this run were written from a copy with the switch added, which
gave egress clock-to-output arcs of 625, 452 and 352 ps at SS, TT and FF.

Open
----

- The constraints of the top need the timing-view switch around the port
  drivers, as the shard's have, before the top's views can be written from
  them.
- The shard's port budgets against flat timing fail for the scan ports in
  functional mode and for ``u_shard3/ring_out_valid``.
- Setup at SS keeps 10.1 ps, on the window stage's addition. Clipping the
  count when the request is taken would shorten it.
- Static drop is over the top's 2% on both rails, and drc fails at the
  shards' SRAM pins.
- Hold buffers take 7.35% of the top's cell area.


Sign-off excerpt
----------------

Check by check, from the report of the whole run (``build/signoff/publisher/report.json``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 70 unread inputs not listed under [[allow]] what = "unread_input": gap_data[58], gap_data[59], gap_data[60], g
   FAIL  crossings    5 of 6 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an in
   N/A   frozen
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4707 % (at most 2), 24.3 mV at u_shard2 (228.109, 68.064)
           fail drop/VSS: 4.7954 % (at most 2), 33.6 mV at u_shard2 (228.109, 68.064)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 1889 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (247.74, 129.70) in pu
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for publisher: run once with --record, and commit it
   verdict: FAIL

Since this run, the unread stamp and reserved bits are listed under
``[[allow]]`` with their reason, and the shift-mode reset entry that matched no
crossing was removed; ``--only structure,crossings`` then passed. IR drop,
DRC and the record stay in signoff/pending.
