Sign-off run 03: closing both levels at 0.909 ns
================================================

The 1.1 GHz grade times both levels at 0.909 ns. Release 1.2 closed at
1.000 ns with +58.5 ps in the shard (the walker against updates in flight)
and +45.8 ps at the top (a shard's publish register across the east channel
into the egress register), so about 33 ps (shard), 45 ps (top) and 44 ps
(flat) had to be found. Both levels were synthesized and laid out again with
the core period at 909 ps and release 1.2's flow otherwise unchanged, and the
paths were read after the repair on extracted wires.

First layout at 0.909 ns
------------------------

Synthesis at 909 ps already took most of the distance: the shard's own
register paths came out at +24.9 ps or better, the top's at +4.1 ps. Two
classes of path were left.

.. code-block:: text

   shard, router, SS   -14.8 ps  scan_in[1] -> u_merge.u_egress_stage.publish_data[100] (SI)
                        650.0 ps input delay, six hold buffers (161 ps), 13.2 ps setup of the flop
   top, router, SS      +4.1 ps  u_shard_port0.publish_data[96] -> u_tdma.egress_data[96]
                        SDFHx1 RVT QN 129.9 ps into 6.4 fF, three BUFx2 slew buffers (RVT, LVT),
                        INVx1 RVT, AO32x1 RVT, AO221x2 SLVT, AO332x2 LVT, AO32x1 RVT

Scan inputs in functional mode
------------------------------

A chain end carries nothing that is captured in functional mode, but the
scan flop still times its SI pin there. The shard kept 650 ps outside for it:
the top's fifth of the period (200 ps) and up to 450 ps of spine wire. Flat
timing of release 1.2 rebuilt the outside part at 494 ps at most (u_shard1,
scan_in at SS), 200 ps of it the top's own budget. The functional scan budget
is now 550 ps at both grades: a fifth of the 1.0 GHz period and 350 ps of
spine, 56 ps over the largest rebuilt figure. The shard's functional scan
paths then left the list of the worst paths.

Cells on the paths that need speed
----------------------------------

The repair on extracted wires does not change a cell's threshold voltage, and
only 2.3% of the cells were SLVT. After the routed setup repair, every path
still under a margin (30 ps in the shard, 40 ps at the top, SS) now gets the
SLVT twin of each of its cells, the launch register included. A twin has the
footprint, pins and wiring of the cell that it replaces, so nothing is placed
or routed again. A second pass after the hold repair keeps hold buffers and
delay cells as they are, and passes over any cell whose outputs have less
hold slack than the hold margin plus 10 ps.

Timing of the repairs
---------------------

Both levels repaired setup and then hold in two modes, and routed the changed
nets once at the end. A repair removes the wires of the nets that it changes,
so each later pass timed those nets as bare pins, which read them faster than
they are (runs/publisher-08-shift-hold.rst). The SLVT pass saw the same
optimistic slack and left R and L cells on a path that routing then put at
+10.2 ps. Each pass's changes are now routed before the next pass is timed.

Results
-------

.. list-table:: Worst setup and hold at 0.909 ns, functional mode
   :header-rows: 1

   * - Layout
     - Shard, router
     - Top, router
     - Flat, setup / hold
   * - release 1.2's flow at 909 ps
     - -14.8 / +6.1 ps
     - +4.1 / +15.0 ps
     - not run
   * - scan budget, SLVT pass, routed passes, one reference register
     - +48.5 / +6.1 ps
     - +40.1 / +15.1 ps
     - +45.3 / +3.8 ps
   * - the same with spares, tree at both corners, release 1.2's outline and pins
     - +55.4 / +6.0 ps
     - +40.6 / +14.4 ps
     - +51.9 / +3.1 ps

Setup at SS and hold at FF. Flat timing is ``make targets`` at 909 ps. The
release run's sign-off figures are in runs/release-1.3.rst. SLVT cells are
4.9% of the shard's cells and 5.8% of the top's on the last layout.

Not checked
-----------

The first layout's flat timing was not run. The SLVT pass judges paths at SS
alone; FF setup has over 200 ps to spare.
