vtep_bank: the partition built from a clean checkout
====================================================

bank-r10 was signed off on the placement of bank-p7, which was made before the pre-route RC was
fitted to extraction. A clean checkout builds every stage again on the fitted RC, and that build
stopped at the route stage's gate. This record covers the clean build by make at four threads
(bank-p9, bank-c16, bank-r11) and the changes to the route and ECO stages that it called for
(bank-r12). The placement, the tree stage, the floorplan, the pins and the RTL are unchanged.
The route stage's change is part of the flow. The ECO changes of bank-r12 are not, because that
run left two nets without wires, so a clean build gives bank-r11.

Placement and tree
------------------

The clean placement (bank-p9) repeats bank-p8 exactly: +17.5 ps of setup, hold -0.5 ps at FF and
52.30% utilization, 42.1 ps short of the +60 ps placement margin. The tree stage (bank-c16) ends at
-17.9 ps and TNS -256.8 ps, against -68.8 ps for bank-c15 on bank-p7. On placement parasitics it
put one request register 55.8 ps before the mean at SS, which the first ECO pass corrects on the
extracted wires::

    flow: port registers at SS: mean 188.4 ps, worst request_data[76]$_DFF_P_/CLK at -55.8 ps from it

Route stage
-----------

Built from main, the route stage read -84.46 ps on the global routes, repaired setup to -18.4 ps
and then legalized the repair cells inside an incremental global route. That legalization moved
channel_buffer_105, which the repair had not touched, by 1 um, and the new route took its 82 um
input net 50 um through the port band::

    report: global route setup WNS -49.3 ps, TNS -401.7 ps, hold FF 10.0, hold SS 10.3
    Error: route.tcl, 85 flow: timing at global route is too far from closure for detailed routing

The stage now locks every cell that a repair did not add or resize while it legalizes, as the ECO
stage does, and repairs setup for up to two more rounds, each judged after its own cells are legal
and routed. The repair itself stops near -18 ps on the SRAM read paths into rsp_data, which are
all SLVT, and each reroute moves them by 5 to 11 ps::

    flow: setup -22.4 ps after the first repair and its reroute
    flow: setup -26.9 ps after repair round 2 and its reroute
    flow: setup -15.9 ps after repair round 3 and its reroute
    report: global route setup WNS -15.9 ps, TNS -252.6 ps, hold FF 10.0 ps, hold SS 10.3 ps
    flow: 0 routing violations, 0 antenna violations after detailed route

The gate passes at -15.9 ps. Note that this is within 4.1 ps of the gate, and the round that
passes it is the third. The stage took 45 minutes, 39 of them in detailed routing.

ECO passes on bank-r11
----------------------

The first ECO pass read -25.3 ps on the route's extraction, sized the response and port branches
(-14.6 ps) and repaired setup to +4.7 ps. The second pass ended at +2.6 ps setup and +2.1 ps hold
before its reroute, and the final stage reported::

    report: extracted setup WNS -2.9 ps, TNS -6.8 ps, hold FF 0.6 ps, hold SS 14.7 ps

``signoff run signoff/vtep_bank.toml -j 4`` on bank-r11 ended in SIGNOFF FAIL on setup, one output, one clock pin and the record::

    fail setup/func/SS: -0.005438 ns (at least 0), req_data[61] to request_data[61]$_DFF_P_/D; 8 of 3604 endpoints miss, by 0.02315 ns in all
    fail output_setup/func/SS: -0.004669 ns (at least 0), rsp_data[42]$_DFF_P_/QN to rsp_data[42]; 1 of 161 endpoints miss, by 0.004669 ns in all
    fail slew/func/TT: 62.901 ps (at most 60), compare_valid$_SDFF_PN0_/CLK; 1 of 1518 pins over
    fail cell_area_um2: 1995.6, recorded as 1947.2 (within 38.9)
    fail wire_length_um: 1.7229e+05, recorded as 1.6412e+05 (within 3.28e+03)

DRC, LVS, IR drop, gate-level simulation, bench, coverage, mutants and port skew passed. The record
check fails only because the figures moved with the new build.

Causes
------

Each miss was traced on the final database with its extraction, timed as sign-off times it:

* Request inputs. Before the second pass, request_data[61] had +30.2 ps of setup and +2.7 ps of
  hold. The pass's hold repair, aiming at the 10 ps hold margin with no setup margin of its own,
  added a BUFx2 (RVT, 31.1 ps at SS), and the register ended at -2.9 ps of setup and +17.7 ps of
  hold. The mended registers lost 5.4 to 16.2 ps of the setup that the mend had read with its new,
  unrouted buffer, and request_hit[1] went from +5.1 to -0.4 ps.
* Response outputs. The flow corrected only the inputs for the SDC's shared reference register,
  which sat 22.8 ps late at SS. rsp_data[42] read +15.6 ps in the flow and -4.7 ps in sign-off. Its
  register sits beside the SRAM read data and drives 53 um of wire to its output inverter from the
  QN pin of an SDFHx1 (136 ps at SS with a slew of 206 ps), and the first pass had made its branch
  later for the SRAM read paths.
* Clock slew. The tree stage moves each register to the nearest leaf of its own kind, however far.
  compare_valid sits at the port edge, 60.6 um from the nearest compare leaf. The next farthest
  registers (35.3 um) pass.

Changes tried in the ECO stage (bank-r12, not kept)
---------------------------------------------------

The changes follow the causes. They were run once and are described here so that they can be made
again with the fix for the open nets below:

* The hold repair keeps setup 5 ps above the route margin, as the setup repair does, and a mend
  must keep setup 15 ps above it, since the mend reads its own buffer without wires.
* The outputs are timed against sign-off's reference register as the inputs are, in both passes
  and in the final stage. The first pass applies the correction again for every branch candidate,
  because each choice moves the mean. A response branch is scored on the outputs of its registers
  as well as on their inputs.
* Before the branches are sized, each response register with an output path under 40 ps of slack
  gets a BUFx4f beside it for its loads more than 30 um away. Seven registers got one.
* A register more than 40 um from its leaf moves to the nearest leaf whose branch hangs on the same
  net, and both leaf nets are routed again. compare_valid moved to clkbuf_leaf_14, 21.7 um away.
* A branch's kind is judged by most of its registers, so that a moved register cannot hide it.

Results
-------

bank-r12 is bank-r11's route taken again through both ECO passes, the final database and the GDS by
make at four threads, since only flow/eco_bank.tcl and flow/finish.tcl had changed. The first pass
moved and buffered these registers and sized the branches::

    flow: compare_valid$_SDFF_PN0_ moved from clkbuf_leaf_7_core_clk_regs to clkbuf_leaf_14_core_clk_regs, 21.7 um away
    flow: rsp_data\[42\]$_DFF_P_ buffered to 1 far loads, output slack 14.2 ps
    flow: clkbuf_branch_4 (response, 58 registers) BUFx12f_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, setup -3.7 ps at SS, +8.4 to +19.7 ps from the mean
    flow: clkbuf_branch_6 (response, 67 registers) BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, setup 9.9 ps at SS, +15.2 to +31.9 ps from the mean
    flow: port registers at SS from -40.5 to +28.1 ps of the mean 175.8 ps, limit 47.05 ps

The repair could not improve the worst path, an SRAM read path of way 1 into rsp_data[118], whose
cells are all SLVT already. Both ECO routes ended with no violation. The final stage, which now
times the outputs as sign-off does, reported::

    report: extracted setup WNS -4.9 ps, TNS -5.1 ps, hold FF 0.8 ps, hold SS 11.8 ps

The miss is one endpoint (rsp_data[54] follows at -0.3 ps). Branch 4 clocks both SRAM read paths
and response outputs, and the first pass settled it where the worst of the two meets. The request
inputs and the outputs are no longer among the worst paths.

``signoff run signoff/vtep_bank.toml -j 4`` on bank-r12 ended in SIGNOFF FAIL::

    fail opens: 2 of 15281 nets open: output_drive_net_25860 (output_drive_25861/Y on M1 at 86.490 59.706 um does not reach _17498_/A), output_drive_net_55863 (output_drive_55864/Y on M1 at 38.538 67.266 um does not reach place3771/A)
    fail setup/func/SS: -0.004868 ns (at least 0), u_way1.u_macro/rd_out[37] to rsp_data[118]$_DFF_P_/D; 2 of 3604 endpoints miss, by 0.005119 ns in all
    fail cell_area_um2: 1990.1, recorded as 1947.2 (within 38.9)
    fail wire_length_um: 1.7205e+05, recorded as 1.6412e+05 (within 3.28e+03)
    SIGNOFF FAIL vtep_bank (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The two open nets fail routing, LVS and parasitics alike. The request inputs, the outputs and the
clock slew pass now::

    hold/func/FF: 0.000638 ns (at least 0), req_key[6] to request_key[6]$_DFF_P_/D
    output_setup/func/SS: 0.014529 ns (at least 0), rsp_data[104]$_DFF_P_/QN to rsp_data[104]
    slew/func/TT: 44.888 ps (at most 60), group_select[13]$_DFF_P_/CLK; 0 of 1518 pins over
    port_skew/func/SS/core_clk: 0.042897 ns (at most 0.04705), request_data[104]$_DFF_P_/CLK at 0.1328, mean 0.1757

DRC, IR drop (0.43% on VDD), gate-level simulation, bench, coverage, mutants, equivalence and port
skew at every corner pass. The port skew at SS keeps 4.2 ps of its limit.

=========  ======  ======  =======  ========  ==========  ========  =====  ===========
run        WNS ps  TNS ps  hold FF  output    clock slew  cell um2  SLVT   utilization
=========  ======  ======  =======  ========  ==========  ========  =====  ===========
bank-r10   +2.3    0.0     +1.8     passes    passes      1947.2    -      53.19%
bank-r11   -5.4    -23.2   +0.3     -4.7 ps   62.9 ps     1995.6    23.1%  53.53%
bank-r12   -4.9    -5.1    +0.6     +14.5 ps  44.9 ps     1990.1    23.2%  53.49%
=========  ======  ======  =======  ========  ==========  ========  =====  ===========

All figures but SLVT and utilization are sign-off's, and clock slew is at TT. bank-r10 rests on the
older placement (bank-p7).

What is open
------------

The partition is not signed off on the clean build, so bank-r10 stays the signed-off run, with its
figures in runs/signoff.csv, which were not renewed.

Two of the seven output buffers were never routed. The first pass inserts them before it starts
the incremental global route, so only the nets that the legalizer later moved got route guides.
The other two stayed without any wire through both passes, which the 12_eco database shows as
well, and the detailed router counts design-rule violations only, so the stage reported none. The
pass must start the incremental global route before it changes anything, as it does for its
repairs. The ECO stage should also fail on any signal net with pins on two cells and no wire, since
sign-off is the first place that sees such a net now. A run of bank-r12's changes with both fixes
was started on bank-r11's route and had not ended when this record was written.

The setup miss into rsp_data[118] (-4.9 ps in the flow) is the tradeoff on branch 4, whose 58
registers end the SRAM read paths of way 1 and start response outputs. A finer choice than one
buffer for the whole branch, such as hanging the read-critical registers on a later leaf, was not
tried. With all seven output buffers routed the outputs on that branch would have more room, but
that was not measured either.

The route stage passes its gate by 4.1 ps in its third round, so a small change upstream can stop
it again. Its repair stops near -18 ps on the SRAM read paths on global-route parasitics, and only
the first ECO pass, which sizes the response branches on extracted wires, reaches the rest.

Branch 4 is an SLVT buffer (BUFx4_ASAP7_75t_SL) and branches 0, 1 and 5 are RVT, while the plan gives the
tree LVT. The ECO pass chose them as the best candidates, and no check bounds the tree's flavour.

The placement margin (+17.5 ps against +60 ps) and the tree margin (-17.9 ps against +30 ps) are
missed as on bank-p8, and the hold margin of 10 ps inside the partition is not met (+0.8 ps at FF
in the flow). The top's flat timing was not run, and no views were written from bank-r12.
