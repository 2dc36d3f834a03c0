Top placed with the sized grid (learner-p28, learner-c20, learner-r18)
======================================================================

Runs learner-p28, learner-c20 and learner-r18 are the top's placement, clock
tree and global route with the grid of learner-g7, the functional budget of
10% on ``scan_in`` and the stitch stage that names the scan output's net after
its port (commits a1ef78e, 19d759f and ff96d37 on top of learner-p27's
flow). They were built by make from the floorplan stage on, with the
synthesis and partition views of learner-r16.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - learner-p27, -c19, -r17
     - learner-p28, -c20, -r18
   * - setup after placement
     - -204.6 ps, TNS -37.3 ns
     - -180.8 ps, TNS -18.7 ns
   * - setup after the tree
     - -288.4 ps, TNS -155.6 ns
     - -269.4 ps, TNS -121.3 ns
   * - hold after the tree, FF and SS
     - +9.5 ps, +10.1 ps
     - +3.3 ps, +10.2 ps
   * - cells after the tree
     - 109,849
     - 109,499
   * - global route
     - 850 of overflow in 725 gcells, setup -283.7 ps, hold FF -35.7 ps
     - 1,173 of overflow in 987 gcells, setup -290.1 ps, hold FF -31.9 ps

The grid costs the global route. M6 overflow rose from 414 to 601 and the
total from 850 to 1,173, most of the rise in the center channel and the
port-side bands beside it (535 congested gcells between y = 150 and 175 um,
against 316 on learner-r17). The router's resources point to the rail stacks: with the wider
M7 straps the rail stacks down to M2 take more room on every layer below, so
M3 lost 5.9% of its capacity, M5 5.3% and M7 6.2% against learner-r17, and M6
also lost the room of the new straps. The center channel carries the crossbar
cells and its rails are stacked up to M7 at every strap, so the next change
is to feed the channel rails with fewer or smaller stacks there. Hold on the
global routes reads -57.5 ps at SS (-27.2 ps on learner-r17).

The worst paths are still those of cycle 4 into the lookup-2 pool's leader
bits (``u_lookup2_pool/in_leader[3]``, -180.8 ps after placement). The paths
from ``scan_in[i]`` into the partitions no longer appear among them.

Scan chains
-----------

The scan shift simulation on the placed database traces every chain whole,
through its partition first::

    scan: vtep_learner: chain 0: traced 3382 flops, 3382 inversions, 22 buffers and inverters in links, 0 lockup latches
    ...
    scan: vtep_learner: chain 7: length 3382, inversions 3382 (non-inverting): PASS
    9 passed, 0 failed

A sign-off run of equiv and rtl alone on learner-c20's netlist, with the tap
nets renamed apart from their instances as the final stage does::

    PASS  equiv        6 of 6 items passed, 46 s
    PASS  rtl          7 of 7 items passed, 313 s
          note: not a full proof: 47 of 47253 compare points rest on 20000 random cycles

Grid
----

The flow's own drop analysis, set up as in learner-g7 but on this run's
placed database, its die and its bump table, reads 9.0 mV on VDD (1.29%) and
10.2 mV on VSS (1.45%) against 11.9 mV. 94,405 of the 115,358 instances match
the per-instance power of sign-off's run on learner-r16, scaled by 1.448 as
before. This is an estimate, not sign-off's figure, and the margin is smaller
than on learner-p26's database (7.4 and 9.8 mV).

Rail stacks two cuts wide
-------------------------

To test that reading, the grid of learner-c20 was ripped up and built again on
a copy of its database, with the rail stacks under the M7 straps held to two
cuts (``add_pdn_connect -max_columns 2``), and the global route stage was run
on it (learner-r19). The drop analysis was run on the same database
(learner-g9).

.. list-table::
   :header-rows: 1

   * - figure
     - learner-r18 (stacks of four cuts)
     - learner-r19 (two cuts)
   * - M3 and M5 capacity
     - 1,912,785 and 1,421,384
     - 2,032,322 and 1,500,341
   * - overflow, congested gcells
     - 1,173 in 987
     - 843 in 691
   * - M6 overflow
     - 601
     - 366
   * - setup, hold at FF and SS on the global routes
     - -290.1 ps, -31.9 ps, -57.5 ps
     - -268.9 ps, -51.4 ps, -58.9 ps
   * - drop, VDD and VSS (flow's own analysis)
     - 9.0 mV, 10.2 mV
     - 10.0 mV, 11.6 mV

The two-cut stacks are now in flow/pdn_learner.tcl (commit 35f7dc5). The VSS
drop of learner-g9 leaves only 0.3 mV to the limit in the flow's own
analysis, so sign-off's IR check on a routed top may still fail it. No
placement has been made with this grid yet, since the grid is built before
placement.

Not run: detailed route, final stage and sign-off, so DRC of the new grid's
vias and its cost to detailed routing are not known yet.
