vtep_learner: clock tree on learner-p16, a failed global route, and the result slot groups
==========================================================================================

Clock tree on learner-p16 (learner-c6)
--------------------------------------

The tree stage ran unchanged on the placed learner-p16, with the views of the routed partition
bank-r8 (229.7 ps of internal tree at SS), at six threads in 31 minutes. No delay buffer was needed
ahead of the partitions::

    flow: column 0 partitions at 361.4 ps with 229.7 ps inside, top center registers at 503.5 ps (SS)
    flow: column 2 partitions at 358.5 ps with 229.7 ps inside, top center registers at 507.5 ps (SS)
    flow: 2287 hold buffers (south 1110, center 416, north 183, channels 578), 1354 of them on paths to a scan input

Setup repair took the worst slack from -1,414 to -795 ps, and the last legalization, after hold
repair, took it back to -1,225.8 ps. The stage then left 8,889 slew and load violations, 1,789 of
them already present after placement. The worst path shows the cause: a BUFx2 in the result buffer
drives ten loads over a net that legalization stretched, with a slew of 909 ps at the far end, and
the worst slew is 5.3 ns on the scan enable pins of the result buffer's clock gates. Both the
repair stage of the top and the tree stage now repair slew and load once more after their last
legalization (flow/repair_learner.tcl, flow/cts_learner.tcl).

Global route (learner-r2 and learner-r3)
----------------------------------------

The route stage was split into a global route stage that saves 11_groute.odb and a detailed
route stage, and the global router now stops after 20 congestion iterations and goes on with the
overflow left, since an earlier top did not converge in 50 (learner-r1). On learner-c6 FastRoute
stopped after 65 seconds, before its first congestion iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (128, 12) usage=3304 limit=3300

The error is FastRoute's guard against an edge used more than 40 times over its capacity. Gcell
(128, 12) lies in the south strip, 73 um from the west edge. The CUGR router (global_route
-use_cugr), run on the same database as a comparison, finished in 3 minutes 20 seconds with
112,856 of 117,791 nets over capacity and a total wire overflow of 3,006,501, which no detailed
router can resolve, so it was stopped during its hold repair. Neither router gave a usable
route, and no detailed route was run.

Nets across the south strip
---------------------------

flow/cuts_learner.tcl (make learner-cuts) counts the signal nets whose pins lie on both sides of a
north-south cut, by where their pins lie. On learner-c6:

=====  ============  ==============  ============  ======
x um   south strip   center channel  north strip   spread
=====  ============  ==============  ============  ======
80     2,255         1,159           311           876
120    2,473         1,983           438           1,967
200    1,604         1,539           1,267         1,537
280    1,506         1,534           1,119         1,764
360    2,932         1,224           687           1,002
400    3,823         1,331           318           3,053
440    1,659         1,262           43            1,018
=====  ============  ==============  ============  ======

At x = 400 um, 3,520 of the 3,823 south-strip nets run from the result buffer to the result buffer.
The 14.58 um strip offers the global router about 700 horizontal tracks on M2, M4 and M6 after its
reserve, so the strip needs five times what it has, and M6 over the south row cannot make up the
difference. By driver, the crossing nets are mostly AND-OR gates of the read selects (946 AO22
with a single load), inverters and buffers of the slot flops' outputs feeding several selects
(957), and slot flops themselves (246). Global placement had spread every slot's registers over
the whole result buffer (slot 0's MAC address from x = 312 to 468 um), and each read word's OR
tree gathers 32 slots from wherever they lie.

Slot groups
-----------

The result buffer now keeps its slots in four groups of eight (vtep_result_group), each with its
slots' storage, flags, broadcast compares and its share of the four read words. The shares are
ORed along two chains, group 0 into group 1 and group 3 into group 2, and the chain ends meet at
the word registers, so no cut between groups carries more than one share (302 bits) besides the
write data and the selects. Synthesis keeps each group a module of its own, and the floorplan
gives each a box of the south strip, filled to 60%, two on each side of the buffer's own logic.
The function and the cycle timing are unchanged: the bench passes all twelve runs with the same
figures (916 sustained, 1,000 peak, 12 cycles latency).

Placement and tree with the slot groups (learner-p17, learner-c7)
-----------------------------------------------------------------

learner-p17 is the top synthesized again with the slot groups (92,168 cells, 11,596 um2, against
90,354 and 11,407) and placed with the group boxes, the strips otherwise sized as in learner-p16.
The synthesized result logic grows the south strip to 15.39 um. Stages ran by script at six threads
with the views of bank-r8. The groups' boxes run from x = 23.5 to 220.6 um and from 326.1 to
523.2 um. The peak of the south strip's cut count fell from 3,381 (learner-p16 placed) to 1,825,
and 1,634 of those are still the buffer's own nets, now inside group 1, whose box is 100 um long
and 13 um high, so each group mixes its eight slots as the whole buffer mixed its 32 before.

learner-p17 was placed at -683.1 ps, and its tree (learner-c7) ended at -1,259.1 ps. Setup repair in
the tree stage reached -687 ps, and legalizing the 1,917 hold buffers with the strips 88% full took
it to -1,259 ps: the worst path runs from a hand-off word register through INVx1, NOR2x1 and
NAND2x1 gates, each driving a net stretched by legalization at 200 to 300 ps of slew, which is
under the 320 ps limit and so not repaired.

FastRoute on learner-c7 (learner-r4) passed the check that stopped learner-r2 and ran its congestion
iterations, at about 2 minutes each at first and 8 minutes each from the fifth. The congestion
report lists its 20,000 worst gcells, and their overflow summed to 106,942 at iteration 5 and
92,914 at iteration 10. Of those gcells, 16,153 lie over the partitions, where only M6 and M7 are
free and a gcell offers 3 to 7 tracks, spread over the whole height of both rows, and about 3,200
lie in the strips and the center channel. The route was stopped after iteration 10, since at that
rate 20 iterations could not clear it.

Lower fill in the south strip and the center channel (learner-p18, learner-c8)
------------------------------------------------------------------------------

learner-p18 sizes the south strip for 45% and the center channel for 50% of their rows before
repair, against 55% and 65%. They become 18.36 um and 19.71 um, and the die 546.696 by
291.870 um. After placement they are 51.3% and 62.8% full (64.4% and 82.2% in learner-p17):

==============================  ============  ============  ============
figure                          learner-p16   learner-p17   learner-p18
==============================  ============  ============  ============
south strip, center channel     14.58, 15.39  15.39, 15.39  18.36, 19.71
peak cut, south strip           3,381         1,825         1,151
peak cut, center channel        1,964         1,907         1,787
setup after placement           -664.3 ps     -683.1 ps     -666.5 ps
TNS after placement             -728.7 ns     -832.7 ns     -851.1 ns
setup after the tree            -1,225.8 ps   -1,259.1 ps   -779.8 ps
hold at FF after the tree       -14.5 ps      -3.6 ps       +5.2 ps
hold buffers                    2,287         1,917         2,821
utilization after the tree      89.06%        88.40%        86.17%
==============================  ============  ============  ============

learner-c6 is the tree on learner-p16. The figures after the tree are on placement parasitics. The
tree stage of learner-c8 reached -773 ps before its last legalization and -779.8 ps after it, so
with room in the strips legalization no longer undoes the repair. The worst paths after the tree
are now logic paths that no placement shortens: the engine's state register into its hash key
registers (-779.8 ps, an enable with a wide fan-out) and the lookup-2 pool's masks through the
scheduler, the lookup-1 pool and the request crossbar to the partitions' request pins (-773.3 ps).
The north strip, 11.88 um and unchanged, now carries the highest cut count of the three (1,424 at
x = 160 to 200 um).

Global route of learner-c8 (learner-r5)
---------------------------------------

FastRoute on learner-c8 also passed its first stage and iterated at about 2 minutes an iteration.
At iteration 5 the 20,000 worst gcells in its report summed to 83,751 of overflow, against 106,942
for learner-r4 at the same iteration. The strips are no longer where the route fails:

===================  ==============  ==============  ==============  ==============
place                learner-r4 (5)                  learner-r5 (5)
-------------------  ------------------------------  ------------------------------
                     gcells          overflow        gcells          overflow
===================  ==============  ==============  ==============  ==============
over the partitions  16,153          (not split)     16,475          66,690
south strip          1,615           (not split)     561             2,037
center channel       966             (not split)     1,189           3,778
north strip          618             (not split)     995             8,188
vertical channels    648             (not split)     780             3,058
===================  ==============  ==============  ==============  ==============

Over the partitions the top has only M6 and M7, less the supply straps and via stacks, and the
crossbar trunks, the metadata bus and every net between the south strip, the center channel and
the north strip cross there. The top's wire demand over the partitions, not the strips, is now
what keeps the route from converging. The run was left at that point, no detailed route was
started, and the top has no GDS and no sign-off run.

What is open
------------

The route needs fewer or shorter wires over the partitions: the crossbars' request and response
words between the center channel and the port bands, the nets between the strips, and the north
strip, which at 11.88 um now carries the most overflow of the three. The worst setup paths after
the tree are RTL paths (engine state into its hash key registers, lookup-2 masks to the request
pins). The timing figures of this record are on placement parasitics. The views used are bank-r8's;
bank-r9's were written after these runs. The stitched chains and the floorplan check pass on
learner-p18 except for the channel widths (19.71 and 18.36 um against 12 um).
