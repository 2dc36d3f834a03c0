vtep_learner: scan chains stitched along the gated trees
========================================================

The tree of learner-c3 took 5,406 hold buffers, and 2,635 of its hold chains ended on a scan
input. The chains were stitched by location, so consecutive flops belonged to different
result-buffer slots, and each slot has its own clock gate, copied once for every column its registers reach. The trees behind
those gates differ by up to 150 ps, and every link from an earlier tree into a later one needed
hold delay in the south strip.

Stitching
---------

flow/stitch_learner.tcl now orders each chain by clock group. A group is one gate or gate copy
(split by column exactly where cts_learner.tcl will copy the gate), the ungated core_clk
registers of one column and strip (the roots that cts_learner.tcl hangs them on), or the
registers of another clock port. The groups are visited in a snake through the four columns.
Inside a strip the gated groups come first, largest first, then the ungated registers, then the
cfg_clk groups, so that most links between groups run from a later tree into an earlier one.
Each group is ordered in serpentine bands along its longer side. The order is then cut into
eight pieces of equal length, and each piece is given to the partition whose chain ends nearest.
Chain count, scan ports, balance (pieces differ by one flop) and the rule that synchronizer
flops stay out of the chains are unchanged.

With STITCH_STAGES the script also stitches a placed database again. It takes the old links off
every scan input, removes the repair buffers left without loads, keeps the chain starts behind
the port repeaters, and stitches on the legal positions. The stitch prints its links between
clock groups and the wire between neighbours::

    stitch: 12577 top flops in 193 clock groups, 64 gates split by column
    stitch: 1600 buffers of the earlier chains removed
    stitch: 12577 top flops in 8 chains, 192 links between clock groups, 42228 um between neighbours

=========================  ============================  =============================
database                   by location (links, wire)     by clock group (links, wire)
=========================  ============================  =============================
learner-p10 6_global       4,843, 47,661 um              243, 62,761 um
learner-p11 6_global       4,879, 48,032 um              119, 88,406 um
learner-p15 6_global       4,852, 27,653 um              217, 60,543 um
learner-p9 9_placed        2,490 of 9,426 (1)            151 of 9,427 (1), 42,228 um
=========================  ============================  =============================

(1) Counted by the tree stage on clock nets after the gate copies. That count missed the two
chains whose scan inputs reach their first flop through more than four port repeaters, and the
walk now passes up to 16 buffers. learner-p9's own stitch at global placement gave 27,296 um
by location.

The wire grows because the slots' registers are interleaved: each slot's 97 payload and 34
lookup registers are spread over the same strip, so visiting one gate at a time crosses the
strip once per gate. On learner-p11, whose result-buffer region reached into the vertical
channels, a slot's registers covered about 135 x 100 um and the wire nearly doubled. On
learner-p15, the present placement, it grows from 27,653 to 60,543 um. Placing each slot's
registers together would bring it back towards the stitch by location.

Tree on the restitched placement
--------------------------------

learner-p11 put 53,015 cells over the partitions, and its legalization had not finished after
50 minutes, so the tree was built on the last legal top, learner-p9 (pools of six, earlier
engine RTL), once with its chains by location and once with the chains stitched again by clock
group. Both runs use the same cts_learner.tcl at three threads (learner-c5 below at six), with
the views of the routed partition bank-r2 in build/bank_views (145.3 ps of internal tree at SS).
Figures are at the end of the stage on placement parasitics:

=====================  =========  ============  =========  =========  =========  ===========
run                    WNS ps     TNS ns        hold FF    hold bufs  on scan    south strip
=====================  =========  ============  =========  =========  =========  ===========
learner-p9 (placed)    -296.4     -415.5        +11.3      -          -          72.6%
learner-c4-location    -2300.2    -1659.4       -18.0      10,657     9,701      88.8%
learner-c4             -1105.9    -1604.6       -1.1       2,025      1,061      82.5%
learner-c5             -1048.5    -1603.0       -3.8       1,646      1,055      82.1%
=====================  =========  ============  =========  =========  =========  ===========

Hold buffers by place after legalization (south strip, center channel, north strip, vertical
channels and margins):

=====================  ======  ======  =====  ========
run                    south   center  north  channels
=====================  ======  ======  =====  ========
learner-c4-location    6,387   467     254    3,549
learner-c4             1,270   485     67     203
learner-c5             912     474     68     192
=====================  ======  ======  =====  ========

Hold repair took 2,025 buffers where the same tree took 10,657 with chains by location, and the
buffers on scan paths fell from 9,701 to 1,061. The south strip still fills from 72.6% to 82.5%,
but hold buffers are now only 93 um2 of the 563 um2 added there. The rest is the tree's
repair_design on the copied gates' enable nets (wire buffers 202 to 386 um2) and cells sized up
by setup repair (logic 1,741 to 1,954 um2).

The tree stage now also balances each column's partitions to the top's center-channel registers,
using the clock tree path of core_clk in the partition's SS view. On learner-p9 no delay was
needed::

    flow: column 0 partitions at 351.4 ps with 145.3 ps inside, top center registers at 489.8 ps (SS)
    flow: column 3 partitions at 344.7 ps with 145.3 ps inside, top center registers at 463.7 ps (SS)
    flow: 0 delay buffers ahead of the partitions

The south strip is the problem now. In learner-c4 its registers are clocked 200 ps after those
between the partition rows (SS late, at the flops' clock pins, register port left out):

====================  =====  ==============  =========
registers             count  range ps        mean ps
====================  =====  ==============  =========
between the rows      3,779  442 - 701       475
south strip           5,449  572 - 860       676
north strip           1,925  491 - 728       559
metadata stages       1,024  502 - 627       580
partition pins        8      345 - 351       348
====================  =====  ==============  =========

The four delay buffers ahead of each south root (from learner-c3) and the gated trees below the
slot gates put the south strip late, and setup from the decision stage into the result buffer
pays for it. Those delay buffers were added to keep scan links between ungated and gated
registers out of hold repair, which the new chains do already. learner-c5 builds the same tree
without them: the south strip's mean falls from 676 to 641 ps, hold repair takes 1,646 buffers
instead of 2,025, and setup improves by 57 ps. The tree stage keeps that change, and its walk,
now through the port repeaters, counts 192 of 12,569 scan links between clock nets. The gated
slot registers still reach 860 ps, so the gated trees themselves are the next thing to shorten.

The worst setup path after the tree runs from the lookup-2 pool masks through the scheduler and
the lookup-1 pool to a partition's request pins (1.77 ns of data path), as in the placed top.

Following a global route
------------------------

The route stage now writes the congested cells every five iterations as well
(-congestion_report_iter_step), as route.congestion-<n>.rpt beside the final report. The sum of
their overflow fields tracks the overflow that the build otherwise prints only at the end. This
was checked with a short global route of the partition's tree database (four iterations at a
0.6 adjustment, outside the flow), whose last file summed to 36,336 against the final table::

    Total           494272        299847           60.66%            16 / 17 / 36979

Final partition views
---------------------

The views of the final routed partition (bank_views_final of the partition's build) appeared
after these runs. They give 229.7 ps of internal tree at SS instead of 145.3 ps, and a core_clk
pin of 2.5 fF. With the pin arrivals of learner-c5 (356 to 363 ps) the partitions' registers would
sit at about 590 ps, some 100 ps after the top's center-channel registers (474 to 500 ps). The
balance step only delays the partitions, so with those views it would report the gap, and the
partition buffers must be fed one stage above the taps or the top's roots delayed instead. No
tree was built with those views.

Not done
--------

No global route was run. The condition for it, a south strip below about 70%, was not met: the
strip is at 82.1% after the tree, and at 72.6% already after placement. No tree was built on the
present RTL, because none of its placements (learner-p11, p14, p15) was legal in time. Detailed
route, the final database, the GDS and the sign-off groups were not reached.
