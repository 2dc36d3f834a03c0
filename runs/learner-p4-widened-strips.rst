vtep_learner: every unit in a region, south strip and center channel widened
===========================================================================

This run gives the engine, the register port and the command crossing a region of their own in
the north strip, and sizes the south strip and the center channel from the units they hold, so
that those units fill at most 55% of the rows before repair::

    floorplan: south strip 13.770 um for 3441 um2 of results, wider than the 12 um limit
    floorplan: center channel 14.580 um for 3648 um2 of lookup, wider than the 12 um limit
    floorplan: north strip 11.880 um for 2542 um2 of engine

The die grows from 546.7 x 277.6 um to 546.7 x 282.2 um. The vertical channels, the north strip
and the margins keep their nominal widths. Both wider strips miss the 12 um channel limit.

Every unit stayed where its region put it, and legalization passed. After placement repair the
strips were filled to 55 to 61%, while the vertical channels held only the metadata bus stages
and some repair buffers::

    south_strip        546.70    13.77      6371      3850  60.4%
    center_channel     546.70    14.58      6861      4190  61.1%
    north_strip        546.70    11.88      5342      2947  55.2%
    north_channel1      11.99   120.96      1189       253  21.3%

The worst path is logic, not wire: it runs from the lookup-1 pool state through its answer
hand-over, the decision stage, and the follower compare of the lookup-2 pool into leader_tag,
with 1.14 ns of cells and about 200 ps of repeaters along the center channel::

    -469.2  u_lookup1_pool/state[9] -> u_lookup2_pool/leader_tag[3]

The same holds for the next groups: the decision status, the request crossbar into the
partitions' req_bucket and req_key, the hand-off select of the result buffer and the
notification queue's store, all between -380 and -440 ps.

Some request-crossbar inputs showed 1.08 ns of slew. They are engine outputs that are constant
(tied low in the engine) and still drive crossbar gates through port buffers, because the
units are kept as modules. Synthesis now carries constants and unused outputs across the
units' ports (opt_hier), which also removes the logic behind unused outputs.

===========  ========  ==========  =========  ===============  ===========
run          WNS ps    TNS ns      hold FF    cell area um2    note
===========  ========  ==========  =========  ===============  ===========
learner-p1   -2060     -           -          -                stopped in repair
learner-p4   -469.2    -589.8      +4.5       12078            placed
===========  ========  ==========  =========  ===============  ===========

The wider strips are listed as a miss of the channel limit. The remaining slack is set by the
depth of the lookup, decision and hand-off logic, which placement cannot remove.
