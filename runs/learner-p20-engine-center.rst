vtep_learner: the engine in the center channel, registered load flags, and wider strips
=======================================================================================

Three top runs started from the floorplan on the views of the routed partition bank-r9, at six
threads, and two more trees were built on the last good placement. No global route came out
without overflow, so no detailed route, GDS or sign-off of the top was run.

Where the overflow of learner-r5 lay
------------------------------------

The congestion report of learner-r5 (learner-c8, iteration 5) lists the 20,000 worst gcells with
83,751 of overflow. Summed by where each gcell lies, 54,011 of it was over the north row, and
most of that in the 40 um of the north row next to the north strip (y = 250 to 290 um). The nets in
those gcells were the engine's. The engine had a box of its own in the north strip, 240 um long and
10 um high, filled to 65%, so its own nets spilled over the partitions, where the top has only M6
and M7. Its paths were long for the same reason: the worst path after the tree, from
u_engine/state[2] to u_engine/hash_key[4], had 1.6 ns of data with slews up to 358 ps, and its
launch and capture registers hung on taps 1 and 2, 76 ps apart. Only 441 nets crossed the north row
from the center channel to the north strip, so the crossings themselves were not the cause.

Engine in the center channel (learner-p19, learner-c9, learner-r6)
------------------------------------------------------------------

The floorplan now gives the engine to the center channel's region together with the lookup units,
and sizes the channel for both at 50% (27.81 um). The north strip keeps only the register port and
goes back to 11.88 um. The die grew from 291.870 to 299.970 um in height. The placement was 53
ps worse (-719.4 ps) and its TNS 14% better, and the engine left the list of worst paths. Global
routing (learner-r6) moved the overflow from the north row to the south strip::

    iteration 5:  84,603 in the 20,000 worst gcells (north row 14,505, south row 49,209)
    iteration 10: 68,421

At iteration 5 some 42,000 of it lay in and beside the south strip from x = 275 to 400 um. The cells
there show why. The result buffer's own logic and the descriptor input had a region over the whole
strip, which overlaps the boxes of the four slot groups, and global placement fills each region on
its own. Both had spread into group 2's box, whose rows were then about 95% full with the tree's
buffers counted (cell area in um2 per 25 um of strip, after the tree, against about 430 um2 of
rows):

=======  ========  ==========================  ===========  ============
x um     group 2   buffer's own logic          ingress      rows filled
=======  ========  ==========================  ===========  ============
300      102       191                         71           about 95%
325      195       83                          84           about 95%
350      278       55                          38           about 95%
=======  ========  ==========================  ===========  ============

On learner-c8 the same bins held 254, 388 and 334 um2 in all. The route was stopped at
iteration 13.

Registered load flags and a box for the buffer's own logic (learner-p20, learner-c10, learner-r7)
-------------------------------------------------------------------------------------------------

Two changes went into learner-p20. The result buffer's own logic and the descriptor input now have
a box of their own between groups 1 and 2, so no two regions overlap. The RTL changed on the two
kinds of worst path, without a change of function or cycle timing (the bench gives 916, 1000 and
12 as before):

* The engine's hash key, kind and victim registers load from three flags registered from the next
  state, instead of decoding the state in the same cycle.
* The lookup-1 pool registers each entry's overlap with the next cycle's lookup-2 banks, so the
  grant only ORs those bits. The pools' grant selects are one-hot AND-OR, and the lookup-2 head is
  built from the two oldest waiting entries.

On the synthesized netlist at SS with ideal clocks the worst slack went from -31.0 to +148.5 ps.
Placed, the top moved from -719.4 to -449.5 ps. After the tree (learner-c10) it is at -657.6 ps,
because hold repair put 3,824 buffers into the south strip, many of them in chains on the
ingress registers that write the result slots (alloc_mac, alloc_ipv4), whose nets also run to the
lookup-1 pool. The worst path after the tree starts at u_ingress/alloc_mac[41] and ends at
u_lookup1_pool/in_payload[95]. The slot registers sit behind their clock gates, and why their
clocks need that much hold delay against the ingress registers was not analyzed further.

Global routing on learner-c10 (learner-r7)::

    iteration 5:  56,727 in the 20,000 worst gcells (north row 15,389, south row 29,927)
    iteration 10: 49,007

The route was stopped at iteration 11. The south hot spot fell from about 42,000 to about 10,700. The rest lies mostly in the port bands of
both rows next to the center channel (y = 100 to 200 um), and in the center channel itself.
Counted by flow/cuts_learner.tcl on learner-c10, a cut across the center channel carries up to
2,244 nets with pins only in the channel, plus 586 that leave it, at x = 360 um. The channel's
27.54 um give the global router about 1,240 horizontal tracks on M2, M4 and M6 after its reserve,
and M6 over the two port bands adds about 650. A cut across the south strip at x = 320 um carries
1,446 nets for about 800 tracks.

Strips filled to 40% (learner-p21, failed)
------------------------------------------

learner-p21 sized the south strip and the center channel for 40% fill and the box of the buffer's
own logic for 45%, which made the center channel 34.02 um, the south strip 20.52 um and the die
546.696 x 308.340 um. Global placement of the center region did not converge. Its overflow
stayed between 0.40 and 0.51 for over 5,000 iterations while the density penalty grew without
bound, where learner-p20's center region reached 0.10 after 554::

    5350 |   0.4008 |  1.545536e+07 |   +2.87% |  7.41e+22 |  (center)
    5360 |   0.5143 |  1.609704e+07 |   +4.15% |  8.35e+22 |  (center)

The placement came out at -80,222 ps, and the repair stage inserted 278,130 buffers into 49,895
nets, to 111% utilization::

    [INFO RSZ-0038] Inserted 278130 buffers in 49895 nets.
    Design area 185341 um^2 111% utilization.

The run was stopped in its repair stage and the change withdrawn. Why the placer diverges on the
taller region was not analyzed, so the capacity shortfall of the center channel and the south strip
stays open.

Clock gates (learner-c11, learner-c12)
--------------------------------------

On learner-c10 the registers behind the result slots' clock gates were clocked about 200 ps
after the ingress registers that write them, at FF. The hold repair then put 3,824 buffers into
the south strip, many in chains on the ingress registers' nets, which also run to the lookup-1
pool. The clock path of one slot register showed where the time went (learner-c11, FF)::

      Cap   Slew   Delay   Time   Description
     67.6   11.4    18.3  265.2 ^ clkbuf_1_0_0_clk_tap1_gates/Y (BUFx16f_ASAP7_75t_L)
           600.3   198.9  464.1 ^ u_result_buffer/gen_group[1].u_group/gen_slot[3].u_payload_gate.u_icg/CLK (ICGx4_ASAP7_75t_L)
      3.8   21.5    29.4  493.5 ^ u_result_buffer/gen_group[1].u_group/gen_slot[3].u_payload_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)

Two changes went into the tree stage. learner-c11 swaps every clock gate from the ICGx1 (RVT)
that synthesis maps to an ICGx4 (LVT), which took the worst slack to -594.3 ps but left 4,731 hold
buffers, since the gate's own delay was not the cause. The 199 ps lie on the last wire of the
gates' tree, whose root sat at the tap in the center channel, 140 um from the gates in the south
strip. learner-c12 gives the gates of each column and region a root in that region, fed from the
same branch as before. The hold buffers fell to 3,442, 1,845 of them in the south strip, and the
worst slack to -570.5 ps, now on partition responses into the lookup-2 pool. The longer branch
wires put the partitions' clock pins 68 to 146 ps later at SS (436.0 to 514.0 ps against 363.0 to
367.9 ps), with the top's center registers following them by the same 149 ps as before::

    flow: column 1 partitions at 501.3 ps with 233.5 ps inside, top center registers at 650.8 ps (SS)   (learner-c12)
    flow: column 1 partitions at 364.5 ps with 233.5 ps inside, top center registers at 513.9 ps (SS)   (learner-c10)

Global routing on learner-c11 (learner-r8) read 56,064 at iteration 5 and 49,252 at iteration 10,
as on learner-c10. Global routing on learner-c12 (learner-r9) read 52,706 at iteration 5, of
which 24,693 lay over the south row and 17,218 over the north row, and was not taken further.

Figures
-------

===========  ======  ======  ========  =======  ====================================
run          stage   WNS ps  TNS ns    hold FF  global route overflow (worst 20,000)
===========  ======  ======  ========  =======  ====================================
learner-p18  placed  -666.5  -851.1    +10.0
learner-c8   tree    -779.8  -1,266.2  +5.2     83,751 at iteration 5 (learner-r5)
learner-p19  placed  -719.4  -730.5    +0.9
learner-c9   tree    -844.9  -1,171.0  +8.8     84,603 at 5, 68,421 at 10 (learner-r6)
learner-p20  placed  -449.5  -562.9    +2.0
learner-c10  tree    -657.6  -934.6    +3.5     56,727 at 5, 49,007 at 10 (learner-r7)
learner-c11  tree    -594.3  -899.8    +8.0     56,064 at 5, 49,252 at 10 (learner-r8)
learner-c12  tree    -570.5  -850.8    +9.6     52,706 at 5 (learner-r9)
===========  ======  ======  ========  =======  ====================================

All figures are at SS (hold at FF) on placement parasitics, with the partitions' Liberty views,
whose SRAM model is typical only, so they are estimates.

What is open
------------

The top has no global route without overflow, and so no detailed route, GDS or sign-off. Its worst
setup paths after the tree (learner-c12) are partition responses into the lookup-2 pool and engine
requests to the partitions. The tree's columns now differ by up to 78 ps at the partitions' clock
pins, which the flat timing of a routed top would have to show harmless. The center channel and the south strip are far over the 12 um of the plan, because the
top's logic is about five times the plan's estimate.
