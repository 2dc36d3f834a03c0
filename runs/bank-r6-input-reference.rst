vtep_bank: route of the split tree and the input reference
==========================================================

The tree of bank-c13, with each gated group split in two halves, was routed by the unchanged route
stage at four threads. Global routing had no overflow, and detailed routing cleared its markers to
none in 55 minutes (3,851, 795, 684, 43, then 20 to 0)::

    report: global route setup WNS -10.0 ps, TNS -120.7 ps, hold FF -6.5 ps, hold SS 10.7 ps
    report: global route hold 4.0 ps between registers, -6.5 ps from inputs

Both ECO runs below start from this route and its extraction. bank-r6 had no sign-off run, so its
figures were read the way sign-off reads them, in an OpenROAD session with one corner loaded and the
SDC read after the SPEF.

bank-r6: input hold against the FF reference
--------------------------------------------

The flow times both corners in one session, so the SDC's at_mean_arrival takes one reference
register for both corners, while sign-off takes the register nearest each corner's mean. On bank-r5
the shared register sat 6.7 ps after sign-off's at FF, which is why the flow read the request inputs
6.7 ps better than sign-off at FF. The first ECO version added that difference, where positive, to
the hold uncertainty of the 207 registers behind the inputs. On this route the shared register sat
4.1 ps early at FF, so nothing was added, and the hold repair met the flow's view with 182 buffers::

    [INFO RSZ-0046] Found 183 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 182 hold buffers.
    flow: 219 cells new or resized
    flow: 1581 nets to route again

Read with one corner, the result missed setup at SS by 24.2 ps on the request inputs
(request_key[8], TNS -1418.1 ps), and three pins were over the 320 ps slew limit at SS (336.4 ps at
channel_buffer_188/A). Hold at FF was +4.4 ps. Two causes were found:

- The hold buffers' new nets carry no parasitics in the ECO session, which reads only the route's
  SPEF. Legalized (up to 18.5 um away) and routed, they cost the request inputs 24 ps at SS. Since the
  correction only ever added, the FF hold check stayed 4.1 ps stricter than sign-off's, and more
  buffers went in than sign-off needs.
- repair_design in the ECO times the extracted nets with wire-load models (EST-0027, "no estimated
  parasitics. Using wire load models."), so it missed long routed nets over the limit.

bank-r7: both corners corrected, slew by driver size
----------------------------------------------------

The ECO stage now adds the exact difference at each corner, in both directions: the setup
uncertainty of the input registers becomes 30 ps minus the SS difference, and their hold
uncertainty 8 ps plus the FF difference. The final stage applies the same correction to its figures.
After timing repair, the driver of every pin over its slew limit in the extracted session takes the
next stronger cell of its kind (six drivers)::

    flow: shared reference 0.2 ps from sign-off's at SS and -4.1 ps at FF, on 207 input registers
    [INFO RSZ-0046] Found 101 endpoints with hold violations.
        final |       0 |      21 |            0 |    +0.0% |  -5.534 |  -8.528 | bank_rst_n$_DFF_P_/D
    flow: 6 drivers sized up for slew
    flow: 66 cells new or resized
    flow: 916 nets to route again

The sign-off run of bank-r7 ended in SIGNOFF FAIL. Clock slew at TT now passes, and routing, DRC,
LVS, IR drop, equivalence, crossings and mutants pass::

    OPEN  slack        33 of 36 items passed, 172 s
        fail setup/func/SS: -0.005268 ns (at least 0), u_way1.u_macro/rd_out[40] to rsp_data[26]$_DFF_P_/D; 13 of 3604 endpoints miss, by 0.02229 ns in all
        fail hold/func/FF: -0.004547 ns (at least 0), rst_n to bank_rst_n$_DFF_P_/D; 2 of 3604 endpoints miss, by 0.004704 ns in all
    OPEN  electrical   11 of 13 items passed, 172 s
        fail slew/func/SS: 1 pins over; worst channel_buffer_188/A 0.3408 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed, 418 s
        fail port_skew/func/TT/core_clk: 0.048047 ns (at most 0.04705), rsp_data[79]$_DFF_P_/CLK at 0.1743, mean 0.1263; 3 of 368 port registers over
        fail port_skew/func/FF/core_clk: 0.050726 ns (at most 0.04705), rsp_data[79]$_DFF_P_/CLK at 0.1521, mean 0.1014; 3 of 368 port registers over
    SIGNOFF FAIL vtep_bank (not signed off): 22 passed; failed: clocks; open: gatesim, slack, electrical, record

The port skew is new with this tree. rsp_data[79] is clocked by clkbuf_channel_0, the copy of a
leaf buffer that the tree stage places at the top of an SRAM channel for a clock net with sinks in
both channels, and it sits 50 ps after the mean at FF against 47 ps allowed. The gate-level runs
pass from seeds 1 and 2 and from all ones, and fail from seed 3 at time 0 on an assertion of the
top's result buffer. That comes from the bench's reset at time 0, not from the netlist (see the
pending list).

=========  ======  ========  =======  =====================  =================  ========
run        WNS ps  TNS ps    hold FF  slew at SS             clock slew at TT   cell um2
=========  ======  ========  =======  =====================  =================  ========
bank-r5    +4.2    0.0       -1.6     passed                 84 ps              1908.6
bank-r6    -24.2   -1418.1   +4.4     3 pins, 336 ps         not run            1936.4
bank-r7    -5.3    -22.3     -4.5     1 pin, 341 ps          passed             1925.0
=========  ======  ========  =======  =====================  =================  ========

The bank-r5 row is sign-off's, bank-r6 is the one-corner reading, and bank-r7 is sign-off's.

What is open
------------

The hold repair left the input misses as they were. Its 21 buffers went to endpoints inside the
margin, and hold TNS did not move. The worst one, rst_n to bank_rst_n, has 23.4 ps of setup at SS,
which is room for one more hold buffer. Its register hangs on an inner register leaf
(clkbuf_leaf_19_core_clk_regs), clocked at 119.4 ps at FF against a mean of 101.4 ps, so the port
branches, which clock the request registers early, do not help it. Either move that register onto a
port leaf in the tree stage, or mend the misses that the repair leaves with insert_buffer where the
setup at SS allows.

The ECO repaired setup to +5.5 ps on the route's extraction, and rerouting its 916 nets, the
neighbours' nets among them, took about 11 ps back on the SRAM read paths into rsp_data. The slew
miss at channel_buffer_188/A appeared only after that reroute. A second ECO round on the first
round's own extraction would see both. A trial of such a round from the final database, with a hold
buffer put by insert_buffer on each input miss that the repair leaves, stopped with signal 11 in
OpenROAD when the slack at bank_rst_n$_DFF_P_/D was queried after repair_timing -hold, so it was not
taken further.

The route stage still judges the inputs against the shared reference register, and its 162 hold
buffers were placed on that view.

Views for the top
-----------------

The LEF and the three Liberty views were written from the final database of bank-r7, each Liberty
in a session with one corner loaded and no driving cell on core_clk. They give this clock insertion
delay (rising edge, ps):

======  ========  ========
corner  earliest  latest
======  ========  ========
SS      96.7      229.7
TT      76.0      172.0
FF      64.7      151.0
======  ========  ========

These views come from a partition that is not signed off, so the top's timing on them carries the
misses listed above.
