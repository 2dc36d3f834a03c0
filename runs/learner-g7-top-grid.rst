Top grid sized for static drop (learner-g2 to learner-g8)
=========================================================

Sign-off's IR check on learner-r16 found 38.3 mV of drop on VDD (at
``u_bank6``) and 46.8 mV on VSS (at ``u_bank1``) against the top's share of
1.7%, 11.9 mV at 0.7 V. The top's own cells dropped up to 31 mV and 42.6 mV,
so the top's grid itself was too weak. The runs below are grid experiments on
a copy of learner-p26's placed database, whose die and partitions are those of
learner-r16. In each the grid was ripped up and built again, and OpenROAD's
``analyze_power_grid`` was run with the layer resistances, per-instance power
and bump points that sign-off's check used, the partitions at 26.35 mW each
and the top's cells scaled by 1.448 to the check's 55.6 mW (learner-p26 lacks
learner-r16's tree and repair cells). These are the flow's own estimates, not
sign-off figures. learner-g2, the old grid, reads 38.2 mV and 46.6 mV at the
partitions, within 0.3 mV of the check.

Where the drop arose
--------------------

The path of largest current from the worst node to the bumps, by layer
(learner-g2, mV):

.. list-table::
   :header-rows: 1

   * - node
     - total
     - M9
     - M8
     - M7
     - V6 to V8
     - M6
     - V5
     - M5
   * - VDD, ``u_bank6``
     - 38.2
     - 0.2
     - 8.1
     - 20.5
     - 1.1
     - 1.2
     - 0.6
     - 6.5
   * - VSS, ``u_bank1``
     - 46.6
     - 13.9
     - 6.9
     - 8.1
     - 1.8
     - 1.0
     - 0.6
     - 14.2

The 0.16 um M7 straps ran up to 12.5 um between M8 straps, 25 um apart for
each net. The check draws each partition's current at the middle row of its
M5 straps, 1.6 to 3.8 um of 0.12 um M5 from the nearest M6 strap of the net.
The bump table had been written for a die 287.280 um high, so on the 295.380
um die every VSS bump point stood 5 to 7 um from a VSS M8 strap.

Grids
-----

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD, partitions and cells (mV)
     - VSS, partitions and cells (mV)
     - M7 tracks taken
   * - learner-g2
     - old grid, sign-off's bump table
     - 38.2, 31.0
     - 46.6, 38.5
     - 9.4%
   * - learner-g5
     - M7 0.544 um, M8 and M9 2.0 um at 12.5 um, an M6 pair across each partition
     - 11.4, 9.7
     - 10.1, 6.9
     - 23.5%
   * - learner-g6
     - M7 0.288 um, M8 and M9 2.0 um at 6.25 um, the M6 pair
     - 8.1, 7.7
     - 11.5, 7.5
     - 14.1%
   * - learner-g7
     - as learner-g6, each bump fed at every crossing of its own M8 and M9 straps under it
     - 7.4, 6.9
     - 9.8, 6.3
     - 14.1%
   * - learner-g8
     - as learner-g7 with 0.16 um M7
     - 8.8, 8.2
     - 12.2, 8.0
     - 9.4%

learner-g3 and learner-g4 were learner-g5 with a 0.096 um gap in the M6 pair,
where pdngen left out the VSS strap without a message. flow/pdn_learner.tcl
now builds learner-g7 (commit a1ef78e), and flow/power_sources_learner.tcl
feeds each bump at its own net's M8 and M9 crossings within 7.2 um of its
center, 612 VDD and 432 VSS points in all. The grid takes 7.7% of the M6
tracks over the partitions (6.9% before) and 2.7% elsewhere (1.3%).

Not checked: sign-off's IR check on a routed database with this grid, the
DRC of its new vias (the rail stacks' V6 has one cut now, two before), its
effect on routing, and EM. The middle M6 pair serves the point where the
check draws a partition's current. A partition really draws its current over
its whole area, so the pair adds margin there rather than curing a drop of the
layout. The first placement with this grid is learner-p28.
