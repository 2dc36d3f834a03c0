vtep_bank: second ECO pass on bank-r7
======================================

The ECO stage now runs twice. The second pass (13_eco) starts from the first pass's database and
reads the first pass's own extraction, so it sees the wires that the first reroute left. For bank-r8
the first pass is that of bank-r7, made by the earlier version of the stage, and its extraction is
bank-r7's final.spef copied to 12_eco.spef. The second pass ran at four threads in 24 minutes, 22 of
them in detailed routing, which ended with no violation and no DRT-1231.

Changes in the ECO stage
------------------------

Setup repair is limited to sizing and Vt swaps (``-skip_pin_swap -skip_gate_cloning
-skip_buffering``). On bank-r7's extraction the full repair reached +5.6 ps with two pin swaps and
nothing else. A pin swap drops the extracted wires of its nets, which the session then times with
wire-load models (EST-0027), so the gain was not real, and sign-off read -5.3 ps after the reroute.
With sizing and Vt swaps alone the repair stops at -3.0 ps::

    [INFO RSZ-0051] Resized 12 instances: 8 up, 0 up match, 0 down, 4 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -3.01

A swap between Vt flavours keeps the cell's outline and pins, so those cells now keep their place
and wires and are not routed again. Together with the smaller repair, the pass routed 435 nets
against 916 in the first pass.

The hold endpoints below zero that repair_timing leaves (RSZ-0064) get one BUFx2 beside their
register, in the slowest flavour that keeps setup 5 ps above the route margin::

    flow: bank_rst_n$_DFF_P_/D mended by BUFx2_ASAP7_75t_SL hold_mend_04700, hold 2.6 ps, setup 8.2 ps
    flow: request_key[2]$_DFF_P_/D mended by BUFx2_ASAP7_75t_R hold_mend_14701, hold 7.3 ps, setup 15.4 ps
    flow: request_key[8]$_DFF_P_/D mended by BUFx2_ASAP7_75t_R hold_mend_24702, hold 7.7 ps, setup 15.2 ps

The predecessor's trial of this step crashed with signal 11 in ``sta::Properties::getProperty``,
because it queried a pin's slack while still holding path objects from ``find_timing_paths``. The
stage now reads every path's endpoint first and queries the pins afterwards.

Slew drivers are sized against 290 ps, 30 ps inside the kit's 320 ps limit, so that a reroute does
not push a net over. Six drivers were sized up.

Sign-off
--------

``signoff run signoff/vtep_bank.toml -j 4`` ended in SIGNOFF FAIL. Slew now passes at every corner,
and bank_rst_n meets hold::

    OPEN  slack        33 of 36 items passed, 187 s
        fail setup/func/SS: -0.003611 ns (at least 0), u_way1.u_macro/rd_out[40] to rsp_data[56]$_DFF_P_/D; 14 of 3604 endpoints miss, by 0.02527 ns in all
        fail hold/func/FF: -0.000908 ns (at least 0), req_key[5] to request_key[5]$_DFF_P_/D; 6 of 3604 endpoints miss, by 0.003762 ns in all
    FAIL  electrical   13 of 14 items passed, 187 s
        fail pending/slew/*: nothing fails under the pending row vtep_bank:electrical:slew/*: remove the row
    OPEN  clocks       8 of 10 items passed, 389 s
        fail port_skew/func/FF/core_clk: 0.050527 ns (at most 0.04705), rsp_data[79]$_DFF_P_/CLK at 0.152, mean 0.1014; 3 of 368 port registers over
    SIGNOFF FAIL vtep_bank (not signed off): 22 passed; failed: electrical; open: gatesim, slack, clocks, record

The electrical failure is only the pending row that no longer has a miss, and the row is removed.
The flow's own final report agreed with sign-off on setup (-3.6 ps) and read hold at FF as -0.2 ps.

=========  ======  ======  ========  ===================  ==========  ========
run        WNS ps  TNS ps  hold FF   hold misses          slew at SS  cell um2
=========  ======  ======  ========  ===================  ==========  ========
bank-r7    -5.3    -22.3   -4.5      2 (bank_rst_n)       1 pin, 341  1925.0
bank-r8    -3.6    -25.3   -0.9      6 (request_key)      passed      1926.5
=========  ======  ======  ========  ===================  ==========  ========

Both rows are sign-off's. Port skew is unchanged (50.5 ps at FF and 47.8 ps at TT against
47.05 ps), since the ECO does not touch the tree.

What is open
------------

The six new hold misses are request registers that were inside 1 ps of zero before the pass and
lost it when their neighbours were routed again. The mend step only treats endpoints below zero, so
it left them. A mend threshold of a few picoseconds would cover them, at a buffer each.

Setup on the SRAM read paths into rsp_data cannot be cleared by sizing. The ten worst paths in the
flow's report all start at u_way1, whose clock pin is reached at 175.3 ps at SS, against 154.6 ps at the
worst endpoint's register (rsp_data[56]). The clock reaches each SRAM buffer over about
130 um of wire from its trunk buffer at the port edge, which takes 47 ps with a slew of 143 ps at
clkbuf_sram_way1/A. A
repeater halfway along each of the four wires was tried in a session on the bank-r8 database with
placement parasitics. It made the SRAM clocks 3 to 6 ps later, not earlier, so it was not taken
into the flow. The remaining levers are in the tree stage: a later clock on the rsp_data
registers, which are port registers and have no skew to spare, or a faster SRAM branch.

The port skew needs a new tree. clkbuf_channel_0 is the copy of a leaf buffer that the tree stage
places at the top of an SRAM channel for the sinks of a clock net that reaches both channels, and it
clocks rsp_data[79] 50 ps after the mean at FF. Hanging those sinks on the nearest existing leaf in
their own channel, rather than on a copy fed from the far side, would remove the extra wire. That
change and a new route did not fit in this round. Neither was tried.

The hold margin inside the partition (10 ps at FF) is not met. The gate-level runs of this sign-off run
fail from seed 3 as before, because its bench still drove both resets low from time 0. With the
bench's reset edge at time 0 the gate simulation passed on bank-r7's netlists, but it has not been
run on bank-r8's.

Views for the top
-----------------

The LEF and the three Liberty views were written again from the bank-r8 final database, each Liberty
in a session with one corner loaded and no driving cell on core_clk. They carry the misses above.
