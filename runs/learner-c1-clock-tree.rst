vtep_learner: own clock trunk and first tree
============================================

The tree was built from the placed top (learner-p7) with the partition Liberty of the routed
partition (bank-r2), written from its final database one corner per session. That Liberty gives
the partitions an internal clock tree of 145 to 152 ps at SS and 83 ps at FF, and an input
capacitance of 4.5 fF on core_clk.

The partition's LEF stays the one the top was placed with (from the placed partition), because
the placed database holds that abstract. The abstract of the routed partition differs only in its
obstructions, which reach 0.13 um instead of 1.06 um from the partition's outer edge on M1 to M5.
The route stage therefore blocks the outer 1.08 um of each partition on those layers itself.

The trunk is built by flow/cts_learner.tcl before the tree builder runs. It starts at a buffer in
the north strip under the core_clk pin, runs down the middle vertical channel to the center
channel, splits west and east, and ends at four taps at the column centers (x = 71.35, 206.02,
340.70 and 475.37 um), with segments of about 70 um. Each tap drives one buffer for its two
partitions and one root each for the top's registers in the south strip, the center channel and
the north strip. The tree builder then builds only below those roots.

The first attempts were judged in probe sessions that stopped right after the tree, at SS on
placement parasitics:

=====  =============================================================  ==============  ============
step   change                                                         max latency ps  cause found
=====  =============================================================  ==============  ============
1      one root per tap, registers and clock gates on it              1490            gates
2      roots per strip, gates moved to their registers' center        1426            clones
3      gates fixed during the tree                                    1117            slot span
4      each gate copied once for every further column it reaches      648             enables
5      gate roots fed one stage above the taps                        686             moved roots
6      trunk and roots fixed during the tree                          618             gate slew
=====  =============================================================  ==============  ============

The result buffer's slot registers lie along the whole south strip, so a slot's clock gate drives
registers 530 um apart. The tree builder clones such a gate, but with a list of clock nets it
builds no tree for the clone's net, which was left with 564 ps of slew::

    17   35.61  564.29  732.87 1985.45 ^ clone_1_u_result_buffer/gen_slot[22].u_payload_gate.u_icg/GCLK

A single tree across the strip from a fixed gate was no better (786 ps of slew at the far
registers). The flow now copies each gate once for every column its registers reach (130 copies
of 76 gates), and each copy drives that column's registers. The tree builder also moves the
driver of each net it builds to the middle of that net's sinks, so the trunk, the roots and the
gates are fixed while it runs.

Full stage runs, after one round of setup repair and the hold round:

===========  =======  =========  ===========  ============  ========  ===========
run          WNS ps   TNS ns     hold FF ps   hold buffers  cell um2  utilization
===========  =======  =========  ===========  ============  ========  ===========
learner-p7   -473.6   -422.5     +0.9         -             11996.3   83.61%
learner-c1   -522.4   -577.0     -103.7       1372          13024.2   84.27%
learner-c2   -514.5   -574.2     +7.2         5808          13102.8   84.32%
learner-c3   -471.4   -676.3     +7.2         5406          13047.8   84.28%
===========  =======  =========  ===========  ============  ========  ===========

learner-p7 was timed with ideal clocks. learner-c1 legalized the 64 gates of a column only after
the tree, which spread them up to 45 um and left 342 ps of slew at their clock pins, so hold at FF
stopped at -103.7 ps on a scan path into a gated slot register. learner-c2 legalizes the gates
and the trunk before the tree. learner-c3 adds four buffers ahead of each south-strip root, so
that the ungated result-buffer registers move towards the gated ones.

Register clock latency at the end of learner-c3 (mean of early and late, in ps):

==========================  =====  ============  ============
registers                   count  SS min - max  FF min - max
==========================  =====  ============  ============
ungated                     6695   357 - 556     237 - 361
gated (result buffer)       4192   416 - 566     292 - 393
metadata bus stages         1024   392 - 439     266 - 316
==========================  =====  ============  ============

The partition pins are clocked at about 170 ps at SS, so the partitions' own registers sit at
about 320 ps, some 60 ps before the top's median.

Hold repair is the main cost of this tree. Of the 5,406 hold buffers of learner-c3, 3,967 are in
the south strip, and 2,635 chains end on a scan input (SI). The chains are stitched by location,
so each link in the south strip passes between slots whose gated trees differ by up to 150 ps.
On learner-c2, with 4,320 hold buffers there, the south strip held 4,619 um2 of cells in
6,371 um2 of rows (72.5%).

Global routing did not converge on either tree. On learner-c2 it was stopped after 13 minutes
and six congestion iterations, and a probe with five iterations was stopped after 75 minutes in
its fourth. On learner-c3 (run learner-r1) it ran all 50 iterations in about 80 minutes with
overflow left, then took the non-default rule off clock nets and began a second round, which was
stopped after 2 h 57 min in all. This build prints no overflow count during the iterations, so
the congestion map was never written. The nets whose rule was taken off show where it is: 241 of
263 on learner-c2 and 70 of 77 on learner-c3 are clock nets of the result buffer in the south
strip::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result_buffer\/gen_slot\[24\].payload_clk

No detailed route, final database, GDS or sign-off run of the top exists yet. The stages after
global routing (repair on global routes, detailed routing, fill, extraction and the GDS merge)
are written but unproven on the top. The GDS merge was checked on the placed top, where the
merged partition cell has the same 9,367,778 shapes and 401,834 instances as the partition's own
GDS.

What is still open: the skew between the slots' gated trees and the chain order in the south
strip. Either the chains are stitched along each gated tree, or the result buffer's slot registers
are grouped by slot, so that a slot's gate reaches one column. Both are placement-stage changes.
