vtep_learner: engine moved from the north strip to the center channel
=====================================================================

In learner-p5 the engine, the register port and the command crossing shared the north strip.
The engine's own paths improved, but every path between the engine and the units it serves
crossed a row of partitions, and the worst of them crossed the die twice. The broadcast key
of the engine reaches the hand-off compare of the result buffer across 270 um::

    -531.8  u_engine/bcast_key[46] -> u_result_buffer/handoff_select[4]
            36 stages: 530 ps in repeaters, 368 ps in wire, 522 ps in logic
    -511.9  u_lookup2_pool/state[11] -> u_decide/decide_status[2]
            through the engine's failed-insert filter in the north strip and back
    -493.6  u_engine/current_lane -> u_engine/u_notify_queue.stored_data[651]
            the engine spread along 470 um of a 9.7 um high strip

The engine is now in the center channel with the lookup path, and the north strip keeps only
the register port and its crossing. The center channel is sized for both, so it grows to
22.41 um::

    floorplan: south strip 13.770 um for 3443 um2 of results, wider than the 12 um limit
    floorplan: center channel 22.410 um for 6041 um2 of lookup, wider than the 12 um limit
    floorplan: north strip 11.880 um for 337 um2 of register_port

The die becomes 546.7 x 290.0 um, 158,531 um2, still within the plan's 564 x 286 um
(161,304 um2), because the placed partition is 122.7 x 121.0 um rather than the planned
127 x 125 um. After the move the same paths read::

    -394.7  u_engine/bcast_key[50] -> u_result_buffer/handoff_select[2]
    -395.1  u_lookup2_pool/state[10] -> u_decide/decide_status[2]
    -248.7  u_engine/current_lane -> u_engine/u_notify_queue.stored_data[343]

The worst endpoints are now the partitions' request pins at the east end of the center channel
(u_bank7/req_bucket at -412.6 ps), reached from the lookup-2 bank masks through the scheduler,
the lookup-1 pool and the request crossbar, with 730 ps of logic.

Between learner-p4 and learner-p5 the engine's RTL changed (176 um2 and 224 flops more), so those
two runs do not compare exactly. learner-p5 and learner-p6 ran the same netlist.

===========  ========  ==========  =========  =========  ============
run          WNS ps    TNS ns      hold FF    die um     center um
===========  ========  ==========  =========  =========  ============
learner-p5   -531.8    -847.9      +2.7       546.7 x    14.31
                                              281.9
learner-p6   -412.6    -373.5      +0.8       546.7 x    22.41
                                              290.0
===========  ========  ==========  =========  =========  ============

Both runs left slew misses at the report: one tie cell of the top drove 18 constant inputs
across the die (827 ps of slew at u_result_buffer/_34106_/A). Global placement now gives each
constant input its own tie cell (repair_tie_fanout).
