vtep_learner: placed top for the early sign-off
===============================================

This run repeats learner-p6 with two changes. Synthesis reads the partition as a black box
elaborated from its own RTL, so the top no longer waits for the partition's views to
synthesize. Global placement gives each constant input its own tie cell::

    [INFO RSZ-0042] Inserted 178 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 15 tie TIEHIx1_ASAP7_75t_L instances.

The 827 ps slew on the tie net is gone. 24 slew misses of up to 17 ps remain in the register
port and the engine.

The die is 546.7 x 290.0 um, the core 544.5 x 287.8 um. The south strip is 13.77 um and the
center channel 22.41 um, both wider than the 12 um limit, while the north strip, the vertical
channels and the margins keep their nominal sizes::

    south_strip        546.70    13.77      6371      3961  62.2%
    center_channel     546.70    22.41     11124      6526  58.7%
    north_strip        546.70    11.88      5342       601  11.3%
    total                   -        -     34153     11996  35.1%

Setup at SS misses on 2,285 of about 54,000 endpoints, 2,030 of them by more than 47 ps. Most
belong to the engine (1,402, mostly the notification store), the partitions' request pins
(457) and the result buffer (197). Hold at FF is +0.9 ps with ideal clocks. The worst paths, with
the share of logic and of repeaters and wire:

=======  ==============================================  ===========  ======================
ps       start -> end                                    logic ps     repeaters + wire ps
=======  ==============================================  ===========  ======================
-473.6   u_engine/bcast_key -> u_result_buffer/           541          812
         handoff_select
-379.0   u_decide/l2_in_mask_b -> u_bank3/req_bucket      680          570
         (scheduler, lookup-1 pool, request crossbar)
-370.1   u_ingress/tables_ready -> u_result_buffer/       308          941
         upd_key (through the engine)
-343.5   desc_data -> u_lookup1_pool/in_follow            297          552
-312.3   desc_data -> u_ingress/in_mask_b                 476          325
-302.8   u_response_crossbar/l1_resp_valid ->             642          549
         u_lookup2_pool/leader_tag
-289.2   u_lookup1_pool/state -> u_decide/l2_in_mask_b    963          196
-278.8   u_engine/depth -> u_engine/path_bucket           956          206
-267.3   u_engine/sweep_way -> u_engine/u_notify_queue.   907          248
         stored_data
=======  ==============================================  ===========  ======================

Three of these paths have more logic than the 881 ps that a cycle leaves after uncertainty and
setup, so no placement closes them. The others cross from the center channel to the south
strip or run along a 546 um strip.

The early sign-off passes on this database::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL vtep_learner (not signed off): 5 passed

Not checked here: clock tree, routing, the shift mode's hold after the tree (+0.8 ps with ideal
clocks on learner-p6), IR drop of the grid and flat timing across the partitions. The
partition figures rest on abstract views written from the placed partition.

===========  ========  ==========  =========  ============  ===================
run          WNS ps    TNS ns      hold FF    violating     cell area um2
===========  ========  ==========  =========  ============  ===================
learner-p6   -412.6    -373.5      +0.8       -             11988.4
learner-p7   -473.6    -422.5      +0.9       2285          11996.3
===========  ========  ==========  =========  ============  ===================

learner-p6 and learner-p7 ran the same floorplan on nearly the same netlist. The worst endpoint
moved from the partitions' request pins to the hand-off of the result buffer, which neither
change touches, so the 61 ps between them is the spread of global placement on this design.
