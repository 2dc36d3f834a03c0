vtep_bank: new tree, route and both ECO passes
==============================================

bank-r9 is the partition built again from the placed database of bank-p7 with a changed tree
stage and a changed hold mend, through route, both ECO passes, the final database and the GDS,
all by make at four threads. The technology set-up was brought up to date first (make tech), so
this is the first tree of the partition judged on the fitted pre-route RC. The placement was not
run again and still rests on the earlier RC. The build folder held no content stamps. They were
written from the present sources and the placed databases were dated after them, so make started
at the tree stage. The routed partition meets hold and port skew at every corner and misses setup
at SS by 11.0 ps, which is 7.4 ps worse than bank-r8.

Changes
-------

The tree stage no longer copies a leaf buffer to the top of the far SRAM channel. A leaf's sinks in
the other channel now move to the nearest leaf in their own channel, of their own kind where there
is one. On bank-r8 the copy (clkbuf_channel_0) was fed from the far side and clocked rsp_data[79]
50.5 ps after the mean at FF. In this tree one register moved::

    flow: rsp_data\[118\]$_DFF_P_ moved from clkbuf_leaf_35_core_clk_regs to clkbuf_leaf_36_core_clk_regs

The response registers (``rsp_*``) get leaves and branches of their own, fed through the trunks and
sized like the port branches, here to 110% of the mean latency at FF. These registers end the SRAM
read paths and start only the ``rsp_`` outputs, so a later clock there gives those paths time. The
SRAM branch itself was left on the trunks. On bank-r8's tree with placement parasitics, feeding
the two SRAM buffers of each half from a BUFx16f at the clock port made the SRAM clocks 38 ps
earlier. It also unloaded the trunks, which made the west inner leaves 44 ps earlier, so the worst
read path into rsp_data moved from -87.1 to -91.1 ps, and the write data paths into the SRAMs
(wd_in, 46 ps at bank-r8's sign-off) lost 57 ps. Feeding the SRAM buffers from the root net
overloaded it and made every SRAM clock about 90 ps later.

The port leaves go in branches of six leaves, not four. The builder gave 38 register leaves on the
fitted RC (33 before), and in branches of four the east port branches were 12 ps before their
target at FF even as BUFx4. That first tree (bank-c14) put request_data[74] 56.4 ps before the mean
at SS, over the 47.05 ps port skew limit, and it was not routed::

    flow: port registers at SS: mean 188.5 ps, worst request_data[74]$_DFF_P_/CLK at -56.4 ps from it   (bank-c14)
    flow: port registers at SS: mean 188.5 ps, worst request_data[41]$_DFF_P_/CLK at -43.1 ps from it   (bank-c15)
    flow: port registers at FF: mean 112.6 ps, worst rsp_ways[21]$_DFF_P_/CLK at +35.1 ps from it      (bank-c15)

The ECO stage mends every hold endpoint under 3 ps that repair_timing leaves, not only those under
zero. On bank-r8 six request registers within 1 ps of zero before the second pass ended at -0.9 ps
once their neighbours were routed again. The first pass mended 31 of 32 endpoints, and the second
found none under 3 ps::

    flow: request_bucket[1]$_DFF_P_/D mended by BUFx2_ASAP7_75t_R hold_mend_04735, hold 10.2 ps, setup 5.2 ps
    flow: bank_rst_n$_DFF_P_/D left at hold 10.5 ps, no buffer keeps setup
    flow: 31 of 32 hold misses mended

Stages
------

The tree stage (bank-c15) ends at -68.8 ps of setup, all of it on the SRAM read paths into
rsp_data. The fitted clock wire RC puts the SRAM clocks about 47 ps later than extraction does
(bank-r8's tree: 222.3 ps at way1 with placement parasitics, 175.3 ps extracted at SS), so the stage
repair spent 714 resizes on paths that were not that short. Global routing had no overflow and read
-1.2 ps. The route stage took 48 minutes, and detailed routing ended with no violation. Extracted,
the route read -27.2 ps::

    report: global route setup WNS -1.2 ps, TNS -2.9 ps, hold FF -0.7 ps, hold SS 9.4 ps
    flow: 0 routing violations, 0 antenna violations after detailed route
    report: extracted setup WNS -11.0 ps, TNS -275.5 ps, hold FF 3.1 ps, hold SS 17.3 ps

The first ECO pass changed 144 cells and routed 1,546 nets again in 37 minutes. Sizing took setup
from -27.2 to -12.0 ps, and the reroute left -18.7 ps. The second pass sized it to -11.8 ps,
changed 26 cells and routed 469 nets. Both routes ended with no violation.

Sign-off
--------

``signoff run signoff/vtep_bank.toml -j 4 --out build/signoff-r9`` ended in SIGNOFF FAIL. Hold
passes at every corner in both modes, port skew passes at every corner, and gate-level simulation
passes. The two pending rows that no longer have a miss are removed. The run was not recorded,
since sign-off did not pass::

    FAIL  slack        35 of 37 items passed, 193 s
        fail setup/func/SS: -0.01103 ns (at least 0), u_way2.u_macro/rd_out[44] to rsp_data[51]$_DFF_P_/D; 55 of 3604 endpoints miss, by 0.2755 ns in all
    PASS  gatesim      8 of 8 items passed, 1051 s
    SIGNOFF FAIL vtep_bank (not signed off): 24 passed; failed: slack, clocks; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Hold at FF is +2.5 ps (request inputs), against -0.9 ps on bank-r8. The worst port register is now
an early request register, and it passes with 0.02 ps to spare at SS::

    port_skew/func/SS/core_clk: 0.047028 ns (at most 0.04705), request_data[42]$_DFF_P_/CLK at 0.1252, mean 0.1722
    port_skew/func/FF/core_clk: 0.022778 ns (at most 0.04705), request_data[42]$_DFF_P_/CLK at 0.07842, mean 0.1012

The clocks check failed only on the pending port skew row, and slack on the pending hold row, since
nothing fails under either now. With both rows removed, ``--only slack,clocks`` gives slack OPEN
(the setup row) and clocks PASS.

Cause
-----

The response branches did not reach the routed partition. Extracted after the first ECO pass, the
rsp_data registers sit 3.5 ps before the mean at SS on average (bank-r8: 3.0 ps before), while the
placement estimate had put them 11.9 ps after it. The response leaves lie low in the SRAM channels,
at the end of long trunk wires, and the fitted clock RC makes those wires slower than extraction
does, so the sizing met its target on the estimate only. The SRAM clocks of the east pair also came
out later (u_way2 at 175.9 ps at SS against 166.3 ps on bank-r8), and the east SRAMs now start
the worst paths, into rsp_data registers of the west half (final report at SS, launch and capture
clock pins, the capture one period later)::

                    28.6    3.1  175.9 ^ u_way2.u_macro/clk (fakeram_256x128)
                    16.7    0.8 1093.7 ^ rsp_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -11.0   slack (VIOLATED)

=========  ======  ======  =======  ===============  ===================  ===================  ========
run        WNS ps  TNS ps  hold FF  hold misses      port skew FF         port skew SS         cell um2
=========  ======  ======  =======  ===============  ===================  ===================  ========
bank-r8    -3.6    -25.3   -0.9     6 (request_key)  50.5 ps, 3 over      46.30 ps, none over  1926.5
bank-r9    -11.0   -275.5  +2.5     none             22.8 ps, none over   47.03 ps, none over  1942.4
=========  ======  ======  =======  ===============  ===================  ===================  ========

Both rows are sign-off's.

What is open
------------

Setup at SS on the SRAM read paths into rsp_data is the one miss. The response-branch sizing is
judged on placement parasitics whose clock RC is fitted to a different tree, and it should be
judged on the route's extraction instead, or dropped. The port skew at SS has no margin left
(0.02 ps). A trial on the final database with its extracted wires, in one session with both
corners, shows how the two are tied. Resizing the two response branches moves the mean, so the
request registers fall further behind it at SS:

==================  ==============  ==================  ===================
response branches   setup SS ps     port skew SS ps     port skew FF ps
==================  ==============  ==================  ===================
BUFx12f (bank-r9)   -11.0           -47.0               -22.8
BUFx8               -0.7            -49.1               +28.1
BUFx4               -7.2            -52.0               +38.1
==================  ==============  ==================  ===================

The response registers can therefore only be clocked later together with later port branches at
SS, and the port branch target (83% of the mean at FF) would have to be set for SS as well.
Neither trial was taken into the flow or signed off. The hold
margin of 10 ps inside the partition is not met (+2.5 ps at FF). The route stage's 20 ps gate on
global-route setup did not foresee the 26 ps that detailed routing took from these paths. The tree
stage margin of +30 ps is not met (-68.8 ps), and on the fitted RC it reads the SRAM clocks about
47 ps later than extraction does.

Views for the top
-----------------

The LEF and the three Liberty views were written again from the bank-r9 final database by the
flow's view rules into build/bank_views_final, each Liberty in a session with one corner loaded and
no driving cell on core_clk. The LEF has the same outline and the same 372 pins as bank-r8's. The
views give this clock insertion delay (rising edge, ps):

======  ========  ========
corner  earliest  latest
======  ========  ========
SS      94.2      233.5
TT      73.0      163.0
FF      61.8      124.9
======  ========  ========

They come from a partition that is not signed off, so the top's timing on them carries the setup
miss above.
