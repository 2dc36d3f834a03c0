vtep_bank: ECO route with every net wired, and the slow wire of the read path
=============================================================================

bank-r11 is the partition as a clean checkout builds it. It missed sign-off on input setup, one
output and one clock pin, and bank-r12 mended all three but left two output buffers without wires
(see the record of bank-r11). This record covers the two ECO runs that followed on bank-r11's route,
both by make at four threads from ``11_route.odb``: bank-r13 with the route fix, and bank-r14 with
the split of one slow wire on the SRAM read path. The placement, tree, route stage, RTL and
constraints are those of bank-r11.

Unrouted nets (bank-r13)
------------------------

The first pass inserted its output buffers before it started the incremental global route, so only
nets that the legalizer later moved got guides. The pass now starts the incremental route before
its first change, and both passes stop with an error when a signal net with pins on two cells has
no wire after the ECO route. Both passes of bank-r13 routed every net::

    flow: 7 response registers buffered
    flow: 0 routing violations after the ECO route
    flow: every signal net routed
    report: extracted setup WNS -4.9 ps, TNS -5.0 ps, hold FF 1.5 ps, hold SS 12.6 ps

``signoff run signoff/vtep_bank.toml`` on bank-r13 failed on setup and on the record only. Input
setup, the outputs, clock slew, port skew, routing, LVS and DRC passed::

    fail setup/func/SS: -0.004878 ns (at least 0), u_way1.u_macro/rd_out[37] to rsp_data[118]$_DFF_P_/D; 3 of 3604 endpoints miss, by 0.006469 ns in all
    output_setup/func/SS: 0.015531 ns (at least 0), rsp_data[104]$_DFF_P_/QN to rsp_data[104]
    slew/func/TT: 44.569 ps (at most 60), group_select[13]$_DFF_P_/CLK; 0 of 1518 pins over
    port_skew/func/SS/core_clk: 0.042854 ns (at most 0.04705), request_data[99]$_DFF_P_/CLK at 0.1327, mean 0.1755

Slow wire on the read path
--------------------------

The three failing paths run from way 1's read data through the correction logic into
rsp_data[118], rsp_data[54] and rsp_data[75], and all pass one stage that sizing cannot mend. The
driver is a NOR2x2 in SLVT, the largest NOR2 in the kit, at x = 32.0 um, and its only load, an
AOI21, sits at x = 87.7 um::

    _13083_/Y -> _13084_/A2 slew 126.4 wire 33.2

The ECO's setup repair sizes and swaps Vt only, because a new buffer's nets are timed without
wires until they are routed. Each pass now splits such wires itself. On every path still within
5 ps of the route margin after sizing, a stage whose driver slew is over 90 ps and whose wire takes
over 15 ps gets a BUFx4f (SLVT) halfway between driver and load, and the pass's reroute gives it
its wires. bank-r14 split that one wire in its first pass::

    flow: _13083_/Y to _13084_/A2 split halfway, slew 120.7 ps, wire 33.2 ps, path slack -3.7 ps
    flow: 1 slow wires split
    report: extracted setup WNS 3.4 ps, TNS 0.0 ps, hold FF 0.6 ps, hold SS 11.7 ps

Results
-------

``signoff run signoff/vtep_bank.toml`` on bank-r14 passed every check but the record, whose
figures had moved with the new build (cell area 1990.0 um2 against 1947.2, wire length 172,078 um
against 164,115). The run was repeated with ``--record`` from the main checkout, with bank-r14's
database in its build folder, and gave::

    SIGNOFF PASS vtep_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup/func/SS 0.000573 ns (at least 0), req_key[42] to request_key[42]$_DFF_P_/D
    hold/func/FF 0.000515 ns (at least 0), req_key[6] to request_key[6]$_DFF_P_/D
    output_setup/func/SS 0.014854 ns (at least 0), rsp_data[104]$_DFF_P_/QN to rsp_data[104]
    port_skew/func/SS/core_clk 0.043026 ns (at most 0.04705), request_data[104]$_DFF_P_/CLK at 0.1326, mean 0.1757; 0 of 367 port registers over
    slew/func/TT 44.187 ps (at most 60), group_select[13]$_DFF_P_/CLK; 0 of 1518 pins over
    drop/VDD 0.43029 % (at most 0.8), 3.01 mV at clkbuf_sram_way0 (21.276, 1.89)

The SRAM read paths are no longer among the worst. DRC, LVS, routing, IR drop, gate-level
simulation, bench, coverage and mutants pass, and runs/signoff.csv now holds bank-r14's figures.

=========  ======  ======  =======  ========  ==========  ========  ===========
run        WNS ps  TNS ps  hold FF  output    clock slew  cell um2  routed nets
=========  ======  ======  =======  ========  ==========  ========  ===========
bank-r11   -5.4    -23.2   +0.3     -4.7 ps   62.9 ps     1995.6    all
bank-r12   -4.9    -5.1    +0.6     +14.5 ps  44.9 ps     1990.1    2 open
bank-r13   -4.9    -6.5    +1.1     +15.5 ps  44.6 ps     1990.1    all
bank-r14   +0.6    0.0     +0.5     +14.9 ps  44.2 ps     1990.0    all
=========  ======  ======  =======  ========  ==========  ========  ===========

The figures are sign-off's, and clock slew is at TT.

What is open
------------

bank-r14 is the partition as a clean checkout of this flow builds it: bank-p9, bank-c16 and
bank-r11's route were made by make from a clean checkout, and the two ECO passes, the final stage
and the GDS were made by make from bank-r11's route with the ECO stage of this commit. The
stages were run in that order and not as one ``make signoff`` from an empty build folder.

Setup passes by 0.6 ps at an input and hold by 0.5 ps at FF, so the margins are thin. The hold
margin of 10 ps inside the partition is not met (+0.5 ps at FF), the placement margin (+17.5 ps
against +60 ps) and the tree margin (-17.9 ps against +30 ps) are missed as before, and the
route margin is met by 0.6 ps. Branch 4 stays an SLVT buffer and branches 0, 1 and 5 RVT, against
the plan's LVT tree. The top's flat timing was not run on bank-r14's views.
