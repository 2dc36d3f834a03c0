vtep_learner: the center column
===============================

The lookup pools, the scheduler, both crossbars, the decision stage and the engine left the center
channel for a column at the die center, in the place of the middle vertical channel. Four top
placements were run on this floorplan at six threads, the first three on views of the placed
partition and the last on views of the routed partition bank-r11. One tree and one global route
were run on the second placement.

Why the center channel could not route
--------------------------------------

In learner-p20 these units filled a center channel 27.54 um high along the whole die and spread
over about 520 um of it. Counted by flow/cuts_learner.tcl on learner-c10, a north-south cut across
the channel carried up to 2,244 of their own nets and 586 more that leave it, for about 1,240
horizontal tracks, and global routing on the latest tree still left 52,706 of overflow in the
20,000 worst gcells at iteration 5 (learner-r9), most of it in the port bands beside the channel.
Their nets are mostly local to the units, so they were spread only because the channel is long and
low.

The column (learner-p22)
------------------------

The floorplan now sizes a column from the south strip to the north strip so that these units fill
50% of its rows, and puts their region there. The center channel goes back to 11.88 um and keeps
the crossbar trunks and their buffers. On the placed partition's views the column is 58.97 um wide,
and the die 593.676 by 282.690 um. At global placement a cut across the center channel now carries
120 to 381 nets instead of up to 2,244. Setup after placement went from -449.5 ps to -203.6 ps,
and TNS from -562.9 ns to -71.0 ns.

The worst path ended at a partition input far from the column, through an unbuffered wire::

     1   56.8  122.8   69.0  641.3 v u_request_crossbar/_3876_/Y (NAND2x2_ASAP7_75t_SL)
              1275.1  421.4 1062.7 v u_bank0/req_key[19] (vtep_bank)
                            -203.6   slack (VIOLATED)

The partition's views carry no transition limit on their input pins, so neither repair nor the
checks saw the 1,275 ps slew there. A further 794 pins broke the 320 ps limit of the cells, most
of them inputs of wire buffers, which was not traced further.

A slew limit and a taller south strip (learner-p23)
---------------------------------------------------

The constraints of both modes now set the cells' own 320 ps as the design's transition limit, so
the partitions' inputs are held to it too. The south strip, at 45% of its rows 17.01 um high and
52.9% full after placement, with up to 1,018 nets across a cut at global placement, is now sized
for 35% and is 21.60 um high. Placement repair buffered 4,665 nets (4,443 without the limit),
and the top came out at -64.3 ps, TNS -4.2 ns. The worst path after repair ran from ``ntf_ready`` to the notification
queue's head pointer::

      420.0  420.0 v input external delay
     1    4.3   10.1   19.1  447.8 v input53869/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   18.8   26.7  125.2  904.2 v wire56010/Y (BUFx12f_ASAP7_75t_SL)
               127.5   41.4  945.6 v u_engine/u_notify_queue.head[0]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)
                             -68.3   slack (VIOLATED)

Synthesis names the queue's logic after the engine and only its registers after the queue, so
the registers lay in their own region in the south row's east channel and the logic in the
column, and the path crossed twice between them.

The tree on learner-p23 (learner-c13, learner-r10) came out at -401.9 ps setup and -115.6 ps
hold at FF, after hold repair had added 10,163 buffers. The cause lies in the views
of the placed partition, which have an ideal clock: their ``core_clk`` pin has the capacitance of
every clock pin inside (``capacitance : 361.3021``), so each tap's partition buffer drove two such
pins and the partitions were clocked 240 ps after the top's registers beside them::

    flow: column 1 partitions at 912.0 ps with 201.7 ps inside, top center registers at 672.5 ps (SS)
    flow: column 2 partitions at 856.8 ps with 201.7 ps inside, top center registers at 670.7 ps (SS)

Global routing on that tree left 61,459 of overflow in the 20,000 worst gcells at iteration 5,
most of it east of the column (x = 350 to 450 um) in the south strip and the port bands, and was
stopped at iteration 7. Neither figure says much about the floorplan, because of the hold buffers,
so no tree or route is judged on views of a placed partition any more.

The notification queue in the column (learner-p24)
--------------------------------------------------

The queue and the failed-insert filter now stay with the engine in the column, which grows to
60.97 um. On the placed partition's views the top came out at -2.7 ps setup and TNS -2.7 ps after
placement, with hold at FF -0.1 ps, 102,667 cells and 4.4% SLVT.

On the routed partition's views (learner-p25)
---------------------------------------------

The same floorplan on the views of the routed partition bank-r11 came out at -173.9 ps setup and
TNS -27.3 ns after placement, against -449.5 ps and -562.9 ns in learner-p20 on the views of
bank-r9. These views give a partition's outputs its own clock tree, about 200 ps, while the top's
registers are still ideal, so paths out of a partition read up to that much worse here than after
the top's tree. Grouped by where they start and end, the failing endpoints were:

=========================================  =========  ===============
paths                                      endpoints  worst slack, ps
=========================================  =========  ===============
partitions to the lookup pools, decision   145        -156.7
stage and scheduler
result buffer to itself                    105        -91.2
``ntf_ready`` to the engine                105        -88.7
lookup pools and engine to partition       101        -51.7
request inputs
partition scan outputs to ``scan_out``     4          -173.9
``scan_in[7]`` to the result buffer        1          -92.9
engine to the lookup-1 pool                6          -30.0
=========================================  =========  ===============

The worst path runs from ``u_bank4/scan_out`` on the north row's west partition to ``scan_out[4]``
east of the north edge's center, with one unbuffered hop of 213 ps. The scan pins' order on the
north edge, not the floorplan, sets that length.

======================  ===========  ===========  ===========  ===========  ===========
figure                  learner-p20  learner-p22  learner-p23  learner-p24  learner-p25
======================  ===========  ===========  ===========  ===========  ===========
partition views         bank-r9      placed       placed       placed       bank-r11
column width, um        none         58.97        58.97        60.97        60.97
south strip, um         18.36        17.01        21.60        21.60        21.60
setup WNS, ps           -449.5       -203.6       -64.3        -2.7         -173.9
setup TNS, ns           -562.9       -71.0        -4.2         -0.003       -27.3
hold at FF, ps          2.0          -0.5         -0.4         -0.1         -0.4
cells                   104,444      105,360      106,566      102,667      102,951
SLVT share              4.2%         3.9%         3.9%         4.4%         4.0%
======================  ===========  ===========  ===========  ===========  ===========

The tree on the column (learner-c14, learner-c15)
-------------------------------------------------

The tree on learner-p25 (learner-c14) ended at -404.5 ps setup. Its worst path before repair
ran from the column into the east partitions, whose clock the flow had not balanced::

    Clock core_clk
     817.87 source latency u_lookup1_pool/older[61]$_SDFFE_PP0P_/CLK ^
    -320.36 target latency u_bank7/core_clk ^

The flow balanced each column's partitions only to the top's registers near that column's tap in
the center channel. The column's units now lie between taps 1 and 2, so the west column had 57
such registers and the east column none, and neither got delay ahead of its partitions. The
column's 7,938 registers were clocked between 620.2 and 818.0 ps, 696.6 ps on average, and the
partitions' clock pins between 367.4 and 495.2 ps, with 214.6 ps inside. Hold repair then added
8,976 buffers, 6,469 of them in the vertical channels and the column, and left hold at FF at
-137.3 ps.

The flow now balances every column's partitions to the mean arrival of the column's registers, with
up to 16 delay stages. In learner-c15 that put ten delay buffers ahead of the partitions and their
clock pins between 484.0 and 500.1 ps, against a mean of 697.9 ps at the column's registers, and
setup after the repair came out at -300.5 ps. What is left is the spread inside the column: its
registers hang on trees from two taps and three regions and behind clock gates, which the tree
builder does not balance against one another. Hold shows it at FF, where hold repair added 9,004
buffers and still left -137.9 ps inside one unit::

     398.1  398.1   clock network delay (propagated)
       0.0  398.1 ^ u_lookup1_pool/wait_mask_b[44]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     625.6  625.6   clock network delay (propagated)
       8.0  633.6   clock uncertainty
      -7.2  626.4   clock reconvergence pessimism
            626.4 ^ u_lookup1_pool/clash_banks[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -137.9   slack (VIOLATED)

The stage ended at -300.7 ps setup, TNS -249.4 ns, and -137.9 ps hold at FF, with 115,344 cells.

Global routing on learner-c14 (learner-r11)
-------------------------------------------

``scripts/congestion_summary.py`` sums the router's congestion report::

    congestion: 10678 gcells, overflow 21769
    congestion: horizontal congestion 20898
    congestion: vertical congestion 871
    congestion: x 200 to 250 um: 5970
    congestion: x 350 to 400 um: 10347

At iteration 5 the whole report held 10,678 gcells with 21,769 of overflow, against 52,706 in the
20,000 worst gcells of learner-r9 on the center-channel floorplan and 61,459 in learner-r10. Nearly
all of it is horizontal, in the port bands and the south strip on either side of the column. At
iteration 10 it was 16,819 in 10,445 gcells and at iteration 15 15,250 in 10,641, so the router
levels off far from zero. On the balanced tree of learner-c15 the route (learner-r12) read 23,744
at iteration 5 and 18,944 at iteration 10. Both routes were still running when this record was
written.

Not run: a detailed route, GDS and sign-off of the top. The partition views of learner-p25 to
learner-r11 come from bank-r11, the partition's first clean build, which missed sign-off by 5.4 ps
of setup, and not from the ECO changes of bank-r12.
