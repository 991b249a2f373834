Clock run 01: spacing of the clock wires
========================================

The clock plan puts clock wires at double spacing on M5 to M7. The flow gives
clock nets a non-default rule for it, but sign-off's routing check holds them
only to the LEF's spacing, so nothing showed whether the rule was kept.
``scripts/check_clock_spacing.py`` now measures it on the routed DEF of each
level (``make targets-clock-spacing``).

Method
------

Every net that the DEF marks as a clock or routes on a non-default rule is a
clock net (the top's ``clk`` port net is marked as a signal but carries the
rule). Each of its wires, vias and patches on M5 to M7 is measured to the
nearest shape of another net on the same layer that runs beside it: signal
and supply wires, vias, patches, port shapes, macro pins and obstructions, and
at the top the shards' abstracts. The rule is twice the LEF spacing for the
shape's width, 0.048 um on M5 and 0.064 um on M6 and M7. Line ends and
corners are left to sign-off's routing check. Within 0.5 um of a port pin, a
clock wire beside another port's wire is held to the LEF spacing only, since
the pinned pin order puts ``ring_clk`` one track from ``ring_rst_n``.

Findings
--------

On release 1.2's layouts the shard kept the rule on its trunk only: the flow
gave the rule to the trunk nets and built the leaves with none, so 434 um of
leaf wire on M5 and 69 um on M6 lay at the LEF spacing. The top gave the rule
to every clock net. Release 1.3 gives it to every shard clock net as well.

On release 1.3's layouts the router keeps the rule on almost all of the clock
wire, but not on all of it. The spots are present after the first routing
already (12 segments, 6.1 um at the top) and the repair stages add more,
where clock chains crowd the spine's centre around (146, 139) um. The plan's
claim is therefore narrowed to a share: at most 0.5% of each level's clock
wire on M5 to M7 may lie under the rule, and the check lists every spot.

.. list-table:: Clock wire under twice the LEF spacing, M5 to M7
   :header-rows: 1

   * - Layout
     - Shard
     - Top
   * - release 1.2
     - 503.7 um of 14,069 um, leaves without the rule
     - 0.2 um of 5,674 um (0.1 um at the ``ring_clk`` pin)
   * - working tree at commit 0f7942d
     - 0.2 um of 11,554 um (0.00%)
     - 17.5 um of 6,173 um (0.28%)
   * - release 1.3 (commit 69a7a93, shard straps every 4.32 um)
     - none of 11,466 um
     - 5.1 um of 6,009 um (0.09%)

The release run's figures are in runs/release-1.3.rst.

The check was seen to fail with signal wires one track from every upright M5
wire of the shard's busiest clock net (1.04% of its clock wire,
``tests/faults/clock_beside_signal.awk``) and on a DEF cut short.

Not checked
-----------

Clock wiring on M2 to M4 is not measured. The router's handling of the rule
beside wires that it routes later was not changed, and no attempt was made to
clear the remaining spots.
