vtep_learner: 12 um strips with the engine in the north strip
=============================================================

learner-p7 widened the south strip to 13.77 um and the center channel to 22.41 um so that
the engine could share the center channel with the lookup path. This run keeps every strip
and channel at its nominal width on the same RTL and netlist. The engine, less its
notification queue, gets a region at the middle of the north strip, 303 um long. The
notification queue drives the ntf_ pins on the south edge, so it stays in the south strip
with the result buffer. The keep-out along the partition edges and the row inset at the die
edge shrink from four rows to two, which gives each strip 41 rows::

    floorplan: south strip 11.880 um for 3695 um2 of results
    floorplan: center channel 11.880 um for 3639 um2 of lookup
    floorplan: north strip 11.880 um for 2462 um2 of engine and register port
    floorplan: die 546.696 x 277.560 um (151741 um2), core 544.536 x 276.480 um (150553 um2)

After repair the strips are full but legal::

    channels: south_strip        546.70    11.88      5636      4011  71.2%
    channels: center_channel     546.70    11.88      5390      4179  77.5%
    channels: north_strip        546.70    11.88      5636      2868  50.9%

Setup at SS improves from -473.6 to -324.9 ps, although the engine is now a partition row
away from the units it serves. The worst path shows where that costs most. The decision stage
asks the engine's failed-insert filter whether a missed key may be learned, and the question
and the answer each cross the north row of partitions in the same cycle::

    -324.9  u_lookup2_pool/state[9] -> u_decide/decide_update
            465 to 708 ps: decide to the filter compare in the north strip
            946 to 1168 ps: the filter's answer back to decide

The other worst paths are those of learner-p7: the lookup-2 masks through the scheduler and
the request crossbar to the partitions (-321.5 ps), the engine's broadcast key into the
result buffer's hand-off (-316.3 ps), and ntf_ready into the notification store (-302.2 ps).

===========  ========  ==========  =========  ========  ============  ==============
run          WNS ps    TNS ns      hold FF    cells     area um2      widest strip
===========  ========  ==========  =========  ========  ============  ==============
learner-p7   -473.6    -422.5      +0.9       81,104    11,996.3      22.41 um
learner-p8   -324.9    -422.8      +14.8      85,947    12,823.6      11.99 um
===========  ========  ==========  =========  ========  ============  ==============

The filter query must be pipelined before the engine can stay in the north strip. Not
checked here: clock tree, routing and the early sign-off on this database.
