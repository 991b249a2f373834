Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of the frozen design (commit ddb1972),
with an empty build folder, in 35 minutes on eight threads. It synthesized
both levels, built both layouts to GDS, ran the whole sign-off of each level
and then the project's own target checks.

.. code-block:: text

   SIGNOFF PASS shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN publisher (not signed off): 26 passed; open: ir, drc, record; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat timing: mode func, worst setup 14.8 ps, worst hold 3.6 ps
   PASS flat timing: mode shift, worst setup 454.7 ps, worst hold 3.6 ps
   PASS clock report: SS insertion 512.6 ps of 600, skew 48.4 ps of 100
   FAIL port budgets: mode func SS, least margin -236.5 ps over 4 instances, 29 port sides outside their budget
   FAIL port budgets: mode func FF, least margin -90.8 ps over 4 instances, 24 port sides outside their budget
   FAIL port budgets: mode shift SS, least margin -60.8 ps over 4 instances, 1 port sides outside their budget
   PASS port budgets: mode shift FF, least margin 2.3 ps over 4 instances
   PASS shares: SLVT 4.1%, shard utilization 60.9%, widest channel 9.96 um
   PASS scan shift shard: 4 chains of 1854 to 1855 flops, 7419 in all
   PASS scan shift publisher: 21 chains of 93 to 1855 flops, 35208 in all
   PASS four state: 7 control outputs known from 40.0 ns into reset and for 1000 cycles after it

The clone had no lock folder beside it, so the lock check did not apply there;
it passes in the project's own checkout. Every figure equals that of the runs
shard-06 and publisher-04, so the build repeats exactly from committed files.
The top stays open on the items in signoff/pending, and the port budgets of
the shard rebuilt from flat timing miss on the scan ports in functional mode
and on one ring output (key port_budgets).
