Layout of the two-key hand-off mend (learner-p36, learner-c28, learner-r44)
===========================================================================

The RTL of commit ca1c433 (a held operation counts toward a blocked slot's
stamp only if its own entry can leave first, and the engine's held flag is
read from the update register in the cycle the update is taken, see
bench-f2) was taken by make through placement, the clock tree and the global
route, with the flow of commit 13be736 on the partition views of bank-r15.
It has not been routed in detail, so the routed top is still learner-r43,
which carries the RTL of ce903d5.

.. list-table::
   :header-rows: 1

   * - stage
     - learner-p35 to learner-r42 (ce903d5)
     - learner-p36 to learner-r44 (ca1c433)
   * - placed setup, TNS
     - -149.0 ps, -16.6 ns
     - -160.0 ps, -28.7 ns
   * - placed cells
     - 107,022
     - 107,223
   * - tree setup, TNS
     - -232.9 ps, -147.4 ns
     - -248.6 ps, -157.7 ns
   * - tree hold at FF and SS
     - +10.0 ps, +10.0 ps
     - +10.0 ps, +10.6 ps
   * - global route setup, TNS
     - -111.0 ps, -13.3 ns
     - -186.8 ps, -40.5 ns
   * - global route hold at FF and SS
     - +0.9 ps, -15.1 ps
     - +2.3 ps, -26.1 ps
   * - gcells left with overflow
     - none
     - 4

The global route is worse by 75.8 ps with the same flow, and it leaves four
gcells with overflow, whose place has not been read. The worst paths are the
new logic. They start at the queue's read pointer ``behind_read`` and run
through the queue order, the stamp distances of the held operations, the
in-order count of possible inserts, the blocked slot's own distance compare
and the hand-off decision into ``queued`` and ``handoff_select``, about 35
cells from 681 ps to 1,624 ps after the edge (-186.8 ps into
``u_result_buffer/queued[1]``, -179.6 ps into ``handoff_select``). The count
of possible inserts depends only on registers, so it can be taken off this
path, for example by keeping each queued operation's stamp distance and
order in registers of its own. That change is the next step, before the
detailed route.

learner-r43 finished again
--------------------------

The final stage now puts the partition's own abstract back into the final
database, with its M5 obstruction, and removes the 4,080 M5 blockages that
the global route stage had put over the partitions in its place. The final
stage of commit b37f705 was run on learner-r43's route: the netlist, the
SPEF and the DEF's components, pins and nets came out unchanged. Sign-off
with ``--only`` on that database:

.. list-table::
   :header-rows: 1

   * - check
     - learner-r43 as first finished
     - learner-r43 finished again, shift SDC of 249d6ba
   * - macros
     - 6 of 7, M5 obstruction missing
     - pass, 7 of 7
   * - slack
     - 26 of 33
     - 32 of 33, only setup -169.6 ps at SS open
   * - shift hold at SS
     - -290.5 ps into u_command_sync's clock gate enables
     - pass
   * - output hold in shift at SS
     - -283.2 ps at scan_out[2]
     - pass
   * - sdc, exceptions
     - pass
     - pass, 21 of 21 and 3 of 3
   * - gatesim (bench of 10db694)
     - 23 of 24 (old bench)
     - 24 of 24

The shift-mode SDC now gives the command synchronizer's clock gate enables,
which come from cfg_clk transfer words, the functional bound and no hold
check, because the kit's gate latches its enable ORed with the test enable,
so the enable cannot change a gated clock while scan enable is high. The
scan outputs count from cfg_clk's mean arrival, since the chain that ends
with the register port's cfg_clk flops is chosen by placement. Routing, LVS,
DRC, electrical and the other checks were not run again on the finished
database, and the routing check was not run on the restored abstract, whose
M5 obstruction now covers the partition's pins and straps as it did before
learner-r35.
