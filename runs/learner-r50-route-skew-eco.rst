Route and sign-off of the present RTL (learner-r50, learner-r51, learner-s2)
============================================================================

learner-r50 is the detailed route and the final stage of the global route of
learner-r48 (placement learner-p37 and tree learner-c30 of the RTL of commit
f9066e9), made by ``make learner-route learner-final`` with the flow of
commit c9e010f. learner-r51 is the final stage of commit 80a00c6 on the same
route, which swaps clock buffers to another Vt where port registers lie too
far from the mean clock arrival. Sign-off ran on learner-r51 as learner-s2.

Detailed route
--------------

Four passes of the router on 12 threads took 1 h 54 min, with a peak of
44.4 GB::

    [INFO DRT-0199]   Number of violations = 81740.
    [INFO DRT-0199]   Number of violations = 31456.
    [INFO DRT-0199]   Number of violations = 29313.
    [INFO DRT-0199]   Number of violations = 6226.
    flow: 6226 routing violations, 0 antenna violations after detailed route

``make learner-drc-summary``, beside learner-r43 (the RTL of ce903d5):

=======================  ===========  ===========
place                    learner-r43  learner-r50
=======================  ===========  ===========
south strip              7,853        1,584
center column            4,192        3,909
center channel           2,055        721
partition port edge      26           4
other                    40           8
=======================  ===========  ===========

By type: 2,659 end-of-line keep-outs, 1,731 shorts, 626 metal spacing, 607
end-of-line spacing, 408 cut spacing. By layer: M2 2,013, M3 1,729, M4 1,510.
The south strip's result slot groups went from 7,853 to 1,584; why they
routed cleaner on this placement has not been traced.

Final stage without the skew ECO (learner-r50)
----------------------------------------------

The final stage of c9e010f timed the route in OpenSTA with propagated clocks
and measured the port registers at each corner::

    report: extracted setup WNS -193.5 ps, TNS -81493.1 ps, hold FF -3.4 ps, hold SS 16.1 ps
    report: final port registers at SS: mean 612.9 ps, widest +32.7 ps at u_ingress/alloc_ipv4[24]$_DFFE_PP_/CLK, 0 of 1303 over 47.05 ps
    report: final port registers at TT: mean 475.5 ps, widest +45.0 ps at u_ingress/alloc_ipv4[24]$_DFFE_PP_/CLK, 0 of 1303 over 47.05 ps
    report: final port registers at FF: mean 396.1 ps, widest +52.2 ps at u_ingress/alloc_ipv4[24]$_DFFE_PP_/CLK, 9 of 1303 over 47.05 ps

The nine registers over the limit at FF are ``u_ingress/alloc_ipv4[24]`` to
``[31]`` and ``u_result_buffer/res_data[1]``, on leaves 30, 31 and 27 of tap
1's south tree. Tap 1's south root was given three delay stages by the global
route stage's balance at SS, and the leaf buffers sit 24 ps of wire (at FF)
from their level-2 driver. Wire delay scales less between the corners than
cell delay, so the branch that the balance set at SS is late at FF: the same
registers read +32.7 ps at SS and +52.2 ps at FF. On the global route the
widest register at FF was a result slot's filter stamp at +40.5 ps
(learner-r48); the route moved ``alloc_ipv4[24]`` by about 12 ps against the
mean.

Sign-off's checks that do not read the routed wires ran on this database
before the skew ECO was written (``--only``, stopped when the ECO replaced the
database): size (87,067 cells, open), equiv, structure, crossings, placement,
rtl and gatesim passed.

Skew ECO (learner-r51)
----------------------

The final stage of 80a00c6 runs ``flow/skew_eco_learner.tcl`` in OpenSTA on
the final netlist and SPEF at SS, TT and FF. While a port register lies
beyond 44.05 ps of the mean at any corner, it swaps the clock buffer nearest
to that register that has not been swapped to a faster Vt (or a slower one for
an early register), unless another port register under that buffer would then
pass the target on the other side. ASAP7's cells keep their outline and pins
at each Vt, so the placement, the wires and the extraction stand, and
``flow/apply_swaps_learner.tcl`` writes the database, DEF and netlist again
with the new masters::

    eco: round 1, u_ingress/alloc_ipv4[24]$_DFFE_PP_/CLK +8.1 ps beyond 44.05 at FF
    eco: clkbuf_leaf_30_clk_tap1_south_net BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
    ...
    eco: clk_tap1_south_delay3 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
    report: skew ECO swapped 7 clock buffers (0 port registers left beyond 44.05 ps)
    report: extracted setup WNS -214.0 ps, TNS -84899.9 ps, hold FF -1.1 ps, hold SS 16.1 ps
    report: final port registers at SS: mean 612.1 ps, widest +30.8 ps at u_result_buffer/gen_group[2].u_group/slot_evict_count[7]$_DFFE_PP_/CLK, 0 of 1303 over 47.05 ps
    report: final port registers at TT: mean 475.0 ps, widest +36.5 ps at u_result_buffer/gen_group[2].u_group/slot_evict_count[7]$_DFFE_PP_/CLK, 0 of 1303 over 47.05 ps
    report: final port registers at FF: mean 395.9 ps, widest +42.9 ps at u_ingress/alloc_ipv4[24]$_DFFE_PP_/CLK, 0 of 1303 over 47.05 ps

The seven swaps are leaves 30 and 31, the level-2, level-1 and level-0
buffers, the root and the last delay stage of tap 1's south tree, all to SLVT.
They cost setup: the worst path, the hand-off word's prefetch read from
``u_result_buffer/handoff_select[27]`` (tap 2's south tree, clocked at 688.9
ps at SS) into ``handoff_next[53]`` (tap 1's south tree), is now captured
earlier, -214.0 ps against -193.5 ps before, TNS -84.9 ns against -81.5 ns.
Its data part is 837 ps of LVT cells, starting at an INVx1 that drives the
32-slot select at 196 ps of slew. Hold at FF went from -3.4 ps to -1.1 ps,
since the result buffer's hold misses (``head_next[24]`` and others, -3.4 ps)
are captured on the swapped leaves; the -1.1 ps left is the register port's
input ``reg_req`` into ``u_regs/request`` (cfg_clk).

Sign-off (learner-s2)
---------------------

Sign-off ran on learner-r51 in three ``--only`` parts, each with its own
output folder: the RTL checks (lock, design, bench, coverage, mutants, faults,
record; -j 3) while the final stage ran, the routing check (-j 4, 34 min) and
every other check (-j 7, 1 h 48 min). The partition signed off again on
commit 83aaf4a (bank-r17, -j 3): SIGNOFF PASS, 28 checks.

============  ======  =============================================================
check         result  figure
============  ======  =============================================================
lock, design  pass    2 of 2, 14 of 14
bench         pass    16 of 16; coverage 3 of 3, mutants 2 of 2 (the two known
                      control survivors), faults 1 of 1, record 11 of 11
equiv, rtl    pass    6 of 6, 7 of 7
gatesim       pass    24 of 24 on the routed netlist
others        pass    structure 7, crossings 9, placement 4, grid 7, power 4,
                      macros 7, parasitics 3, corners 11, sdc 21, constrained 19,
                      exceptions 3 and levels 1 items
ir            pass    2 of 2
clocks        fail    16 of 17: port skew and clock slew pass at every corner in
                      both modes; the one failure is the pending row for the port
                      skew, which nothing fails under any more
size          open    87,067 cells, buffers and ties aside, against 54,000
slack         open    26 of 33: setup -214.0 ps at SS (1,407 of 33,161
                      endpoints, 81.9 ns, ``handoff_select[27]`` to
                      ``handoff_next[53]``); hold -8.6, -15.2 and -23.6 ps at SS,
                      TT and FF in both modes (``md_in[428]`` to
                      ``u_md_stage1/q[428]``, 57 endpoints at FF)
electrical    open    201 pins over the 320 ps slew limit at SS in both modes
                      (worst 382.2 ps at ``u_request_crossbar/_2947_/A1``), one
                      pin over its capacitance limit at every corner
routing       open    no open net among 115,313; 6,104 rule violations, 1,595
                      shorts between nets (learner-r43: 13,947 and 3,827)
lvs           open    379 shorts, VDD to VSS among them (learner-r43: 833)
drc           open    3 of 20 items pass, on 360 windows
goals         fail    the layout part measured no bench figures, which only the
                      RTL part ran
============  ======  =============================================================

The port-register skew of the routed top now meets sign-off at SS, TT and FF.
The functional hold at the metadata input ``md_in[428]`` misses by up to
23.6 ps at FF, where the flow's own timing read -0.7 ps before the skew ECO;
the cause of the difference has not been traced.

Setup by Vt swaps alone (learner-e6, a trial)
---------------------------------------------

``make learner-vt-setup-trial`` (commit 83aaf4a, outside the flow's chain)
swaps every L or R cell on the data part of the SS paths that miss setup to
SL, for four rounds of the 3,000 worst endpoints, on learner-r51's netlist and
SPEF, and puts back the swapped cells on paths that then miss hold::

    vt: before setup SS -214.0 ps TNS -84.9 ns, hold FF -1.1 ps, hold SS 16.1 ps
    vt: round 1 (1412 paths, 5224 cells) setup SS -179.7 ps TNS -30.4 ns, hold FF -6.1 ps, hold SS 16.1 ps
    vt: round 4 (554 paths, 157 cells) setup SS -179.7 ps TNS -26.2 ns, hold FF -6.1 ps, hold SS 16.1 ps
    vt: hold round 1 (8 undone) setup SS -179.7 ps TNS -26.2 ns, hold FF -1.1 ps, hold SS 16.1 ps
    vt: 6204 cells swapped to SLVT

The hand-off prefetch path then passes above the worst, and the worst path is
again the partition boundary, ``u_bank3/rsp_ways[29]`` into
``u_lookup2_pool/in_leader[1]`` at -179.7 ps, whose data part is already all
SLVT: the partition's response leaves its pin 400 ps after the clock at its
port, and the capturing register is clocked 112 ps later than the partition.
No database was changed; the swaps have not been applied to the layout or
signed off. The same first trial left the tree's BUFx16f out and swapped
6,197 cells with the same figures.
