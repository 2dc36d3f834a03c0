vtep_learner: route capacity over the partitions, clock roots and a taller south strip
======================================================================================

The top's global routes on the center-column floorplan levelled off far from zero (learner-r11,
learner-r12), and after its tree the top missed hold at FF by 137.9 ps (learner-c15). This record
covers the runs that traced both: global routes on learner-c15 with the router's capacity
corrected (learner-r13), a tree stage with one root for the center column and its roots balanced
(learner-c16 on learner-p25, learner-c17 and learner-c18 on learner-p26), and a placement with a
taller south strip (learner-p26). Every run used the views of the routed partition bank-r11 and
six threads. The RTL and constraints are unchanged.

Capacity over the partitions
----------------------------

Over a partition the top has M6 and M7 only, since the abstract blocks M1 to M5. Nearly every
congested gcell there offered 3 horizontal tracks, against 8.9 M6 tracks in a 0.57 um gcell. Global
routes of learner-c15 with the partitions taken out of the database raised M6's resources from
2,715,996 to 4,454,192, while M7's stayed at 4,332,183. The router halves the capacity of a layer
whose default via is wide against its pitch (M6 here) wherever the layer below is obstructed, to
leave the detailed router room for vias, and it does so over the whole of each partition, where
no via can come. With the stage's own 15% reserve on top, 3 tracks were left. At iteration 15 of
learner-r12, 8,548 of the 15,787 of overflow was horizontal over the partitions, in 6,443 gcells of
which 6,438 had a usage of 7 tracks or less.

M6 now gets no reserve of its own in the global route stage, so those gcells offer 4 tracks. The
stage was started again on learner-c15 (learner-r13).

Non-default rules
-----------------

The first learner-r13 ran its ten iterations, and then took the double-spacing rule off one
congested clock net at a time and ran all ten iterations again, four times in 75 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result_buffer\/gen_group\[2\].u_group\/gen_slot\[1\].payload_clk

The tree had given 184 clock nets that rule, so the run was stopped at an overflow of 14,148 at
iteration 5 of its fourth round. The stage now takes the rule off every clock net before it
routes, and the router stops after 10 iterations instead of 20, since iterations 10 to 15 of
learner-r11 took 6 to 9 minutes each and gained 1,569. learner-r13 was run again with both
changes::

    flow: non-default rule taken off 184 clock nets
    flow: global route left 5167 congested cells

=======================  ========  ===============  ===========  ==============  =====
run (iteration)          overflow  over partitions  south strip  center channel  other
=======================  ========  ===============  ===========  ==============  =====
learner-r12 (15)         15,787    9,128            4,903        1,257           499
learner-r13 (5)          14,629    7,454            6,011        959             205
learner-r13 (10)         8,525     1,554            6,166        657             148
learner-r13 (final)      7,517     1,473            5,401        518             125
learner-r14 (5)          4,963     3,123            692          1,099           49
learner-r14 (10)         1,352     614              298          392             48
learner-r14 (final)      991       407              280          276             28
=======================  ========  ===============  ===========  ==============  =====

The figures are the sums of the router's congestion reports, by the place of each gcell.
learner-r13 is on learner-c15 (south strip 21.60 um), learner-r14 on learner-c18 (south strip
29.70 um, column root), both with the stage's new settings.

Over the partitions, every gcell of learner-r13 with horizontal overflow has a usage of 8 tracks or
less, inside the 8.9 that the detailed router sees. What is left is the south strip, on its horizontal layers
west and east of the column, where the result slots hand their words on towards the buffer's
logic, and the center channel beside the column.

On learner-r13 the stage went on to time the global routes and repair hold on them::

    worst slack max -717.71
    worst slack min -153.75
    [INFO RSZ-0046] Found 840 endpoints with hold violations.

That repair, on one thread and on global-route parasitics, had not ended after about 90 minutes,
and the run was stopped, since learner-r14 had replaced it.

South strip
-----------

The south strip held the result buffer at 35% of its rows in 21.60 um. learner-p26 fills it to
25%, which makes it 29.70 um high. The die grows from 287.280 to 295.380 um in height (595.674 by
295.380 um, 175,950 um2), and the result slot groups shrink from x = 130 to 466 um to x = 173 to
423 um::

    floorplan: south strip 29.700 um for 4214 um2 of results, wider than the plan's 12 um
    floorplan: die 595.674 x 295.380 um (175950 um2), core 593.514 x 294.300 um (174671 um2)

learner-p26 placed at -175.0 ps setup, TNS -28.4 ns, against -173.9 ps and -27.3 ns on
learner-p25, with 102,461 cells. The global route of its tree (learner-r14) left 692 of overflow in
the strip at iteration 5 and 298 at iteration 10, against 6,011 and 6,166 on learner-r13, and
1,352 in all at iteration 10 and 991 in 844 gcells at the end.

Clock roots
-----------

In learner-c15 one unit's registers in the column were clocked 227 ps apart at FF, and that set
the hold miss::

    398.1 ^ u_lookup1_pool/wait_mask_b[44]$_DFFE_PP_/CLK (through clk_tap2_center)
    625.6 ^ u_lookup1_pool/clash_banks[44]$_DFF_P_/CLK (through clk_tap1_south)
    -137.9   slack (VIOLATED)

The column's registers hung on the roots of taps 1 and 2 by their position, shared with the
registers of the strips, and the wires of the trunk ahead of tap 1 took 115 ps at FF against 65 ps
ahead of tap 2. The tree stage now gives the column's registers a root of their own, fed from the
trunk above the die center (7,937 registers), and then balances every root to the latest one with
delay buffers ahead of it, as it already balanced the partitions.

learner-c16 tried the first version on learner-p25, with 20 ps counted for each delay stage. The
column's root read 391.2 ps against a latest root of 735.8 ps, took 17 stages of 28.5 ps, and every
other root was then padded to it, so the roots ended between 858 and 933 ps at SS. Setup after the
tree's repair was -256.65 ps and hold at FF -136.11 ps. The run then stopped with a Tcl error in
its hold buffer count, because the script had been changed while it ran. OpenSTA's source command
reads a script a command at a time, so the run read the new file from the old offset.

The stage now counts 30 ps a stage in the first round and fills the rest in a second round with
the delay that the first measured. learner-c17 on learner-p26 balanced the roots to 700 to 725 ps
at SS, except the 158 registers behind tap 1's north gates, which read 469.6 ps in the second
round against 699.7 ps in the first and ended at 926.2 ps. The stage now never takes a root as
earlier than its first reading plus its new stages. After repair learner-c17 reached::

    worst slack max -259.69
    [INFO RSZ-0032] Inserted 3016 hold buffers.
    worst slack min 10.00

so hold at FF met its 10 ps repair margin on placement parasitics, with 3,016 hold buffers in this
round, where learner-c15 was left at -137.9 ps. learner-c17 also stopped before it saved its
database, with STA-0341 (incomplete command at end of file), because its script was changed while
it ran as well. learner-c18 is the same stage run again on learner-p26 with the committed script.

learner-c18 balanced the eleven roots to 694.5 to 728.7 ps at SS on average, with 43 delay
buffers, and ended the stage at::

    report: setup_wns_ps -259.5
    report: setup_tns_ps -121517.6
    report: hold_wns_ff_ps 9.7
    report: hold_wns_ss_ps 12.3
    flow: 3040 hold buffers (south 1762, center 43, north 208, channels 1027), 1154 of them on paths to a scan input

=============  =========  ==========  =======  ============  ========  ===========
run            setup ps   TNS ns      hold FF  hold buffers  cells     utilization
=============  =========  ==========  =======  ============  ========  ===========
learner-c15    -300.7     -249.4      -137.9   9,004         115,344   80.19%
learner-c18    -259.5     -121.5      +9.7     3,040         108,903   77.68%
=============  =========  ==========  =======  ============  ========  ===========

Both are on placement parasitics. The worst setup paths now start at the partitions of the outer
columns. From u_bank4's rsp_data[30] the response crossbar takes five wire buffers and about 300 ps
to reach the column, and the decision stage and the lookup-1 pool's clash bits follow in the same
cycle (cycle 4 of the plan)::

    498.2 ^ u_bank4/core_clk (vtep_bank)
    897.5 v u_bank4/rsp_data[30] (vtep_bank)
   1282.3 v u_decide/_2147_/A (BUFx6f_ASAP7_75t_SL)
   -259.5   slack (VIOLATED)   u_lookup1_pool/clash_banks[58]$_DFF_P_/D

No floorplan of this kind brings the outer partitions nearer than about 250 um to the column. The
pipeline already takes all 12 cycles of the result latency, so the cycle cannot take another
stage. The MAC half of the lookup-2 hash already comes with the lookup, so what follows the
crossbar is the bridge domain's hash, the bank masks and the clash bits. No change for this cycle
was found or tried.

What is open
------------

The top is not routed in detail, streamed or signed off. learner-r14 went on to time its global
routes and repair hold on them::

    worst slack max -382.04
    worst slack min -30.64
    [INFO RSZ-0046] Found 788 endpoints with hold violations.

That repair ended within about an hour, with 400 hold buffers and hold at +10.0 ps on the global
routes. The incremental global route of those buffers that follows it had not ended 40 minutes
later, and the run was stopped at the end of the session, so learner-r14 saved no database. Like
the repair, that route runs on one thread.

Setup after the tree misses by 259.5 ps on placement parasitics and by 382.0 ps on the global
routes of learner-r14 (-717.7 ps on those of learner-r13), so the top is far from the route margin
whatever the overflow. Its
worst cycle needs an RTL change, which is not made.

M6 keeps no reserve for the detailed router over the partitions, and the clock nets lose their
double spacing. Sign-off does not judge crosstalk, and neither change has met the detailed
router yet.

The south strip is 29.70 um against the 12 um of the plan, and the die is 8.10 um taller than on
learner-p25. The center column stays at 60.97 um.

learner-c16 and learner-c17 both stopped before they saved a database, because their script was
edited while they ran. A stage's script must stay unchanged until the stage ends.

The top's grid put two V6 cuts 66 nm apart in every stack from the M2 rails to the M7 straps, 34 nm
of spacing against the 45 nm of the kit's rule V6.S.1-2-3. The grid stage now spaces them at
78 nm. It was run alone on learner-p26's 4_taps database (learner-g1), wrote 36,290 stacks with
via6_7_160_36_1_2_78_78 and connected every supply shape. Every run above used the old grid, and
the top has not been through DRC with either.
