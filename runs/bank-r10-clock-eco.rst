vtep_bank: clock branches sized on the extracted route
======================================================

bank-r10 is bank-r9's route (11_route, on the tree of bank-c15) taken again through both ECO
passes, the final database and the GDS by make at four threads. The first ECO pass now sizes the
response and port branches of the clock tree on the route's own extraction before it repairs
anything. Make started at the first ECO pass, since only the stamp of flow/eco_bank.tcl had
changed. Sign-off passes every check, and the partition is signed off.

Cause
-----

On bank-r9 the SRAM read paths into rsp_data missed setup at SS by 11.0 ps. The tree stage had
sized the response branches to put their registers 10% after the mean clock arrival, but it judged
them on placement parasitics. The fitted clock RC makes the long trunk wires slower than extraction
does, so on the routed partition those registers sat at the mean. A later response clock moves the
mean as well, and the earliest request register was already 47.03 ps before it at SS, against the
port skew limit of 47.05 ps. The two branch kinds therefore have to be sized together, and on
extracted wires.

Change
------

The first ECO pass reads the route's SPEF at SS and FF and then tries every size of the clock
buffer list (BUFx4, BUFx8, BUFx12f, BUFx16f) in each flavour (L, R, SL) on each response and port
branch. Port skew is measured as sign-off measures it: the latency of each register behind an input
or ahead of an output, midway between early and late arrival, against the mean of all registers at
each corner. The rules are these:

* A response branch takes the candidate with the most setup slack at SS on its own registers,
  counted up to 20 ps.
* A port branch takes the candidate that clocks its request registers earliest, for hold at FF.
* Every register of the branch stays 4 ps inside the limit at SS and FF, which leaves room for the
  reroute of the resized buffers.
* A candidate replaces the current choice only if it is better by more than 1 ps, so the branch
  stays LVT unless another flavour clearly gains.

The mean moves with every choice, so all four branches are decided twice. The resized buffers count
as changed cells, so they are legalized and their nets are routed again with the rest of the pass.

The step was first tried by hand on 11_route. Moving the response branches alone had the effect
seen on bank-r9, and BUFx4 on the port branch of the west half brought request_data[42] from
-46.8 ps to -32.1 ps at SS. These are the candidates for the west response branch (clkbuf_branch_4,
94 registers), with the offsets of its registers at both corners:

=================  ===========  =====================
buffer             setup at SS  offset from the mean
=================  ===========  =====================
BUFx12f (L)        -27.2 ps     -16.1 to +12.7 ps
BUFx8 (L)          -9.1 ps      +2.3 to +21.8 ps
BUFx8 (R)          +8.3 ps      +11.8 to +37.4 ps
BUFx4 (L)          +17.2 ps     +16.7 to +47.4 ps
=================  ===========  =====================

The pass made these decisions::

    flow: clkbuf_branch_1 (port, 102 registers) BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_L, setup 20.1 ps at SS, -32.7 to -10.1 ps from the mean
    flow: clkbuf_branch_5 (response, 66 registers) BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, setup 22.8 ps at SS, +15.3 to +28.1 ps from the mean
    flow: clkbuf_branch_0 (port, 103 registers) BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L, setup 19.4 ps at SS, -35.2 to -12.6 ps from the mean
    flow: clkbuf_branch_4 (response, 94 registers) BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup 8.3 ps at SS, +11.8 to +37.4 ps from the mean
    flow: port registers at SS from -35.2 to +37.4 ps of the mean 176.9 ps, limit 47.05 ps
    flow: port registers at FF from -17.3 to +29.0 ps of the mean 103.8 ps, limit 47.05 ps

clkbuf_branch_4 is the one RVT buffer in the tree. The plan gives the tree LVT, but no LVT size
lies between BUFx8, which leaves -9.1 ps, and BUFx4, which puts its latest register over the limit.

Stages
------

The first pass read -27.2 ps of setup on the route's extraction and -17.0 ps after the clock step,
then on the hit-bit paths. Repair brought setup to +7.1 ps, and 22 request inputs were mended for
hold. The pass changed 89 cells and routed 1,043 nets again in 29 minutes, and detailed routing
ended with no violation. The reroute cost about 13 ps: timed as sign-off times it, the pass's
extraction reads -6.6 ps at SS on paths into the hit bits, and +3.0 ps of hold at FF.

The second pass sized setup to +5.3 ps and added 168 hold buffers on the request inputs against
the 10 ps hold margin, which it could not reach (RSZ-0064). It changed 170 cells and routed 1,261
nets again in 24 minutes, with no violation. The final stage reported::

    report: extracted setup WNS 3.8 ps, TNS 0.0 ps, hold FF 2.1 ps, hold SS 22.1 ps

Note that the first slack lines of each ECO pass are not sign-off's. The SDC picks its reference
register for the input delays when it is read, which is before the SPEF, and in the second pass it
picked rsp_data[11], a late register. The pass corrects the inputs for this before it repairs
anything (``flow: shared reference 22.9 ps from sign-off's at SS``), but its first line,
``worst slack max -23.67``, is on the request inputs timed against that register.

Sign-off
--------

``signoff run signoff/vtep_bank.toml -j 4 --out build/signoff-r10`` ended in SIGNOFF FAIL, with
every check passing except the two pending rows::

    FAIL  slack        36 of 37 items passed, 201 s
        fail pending/setup/func/SS: nothing fails under the pending row vtep_bank:slack:setup/func/SS: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vtep_bank (not signed off): 25 passed; failed: slack; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The setup row and the record row were removed. ``signoff run signoff/vtep_bank.toml -j 4
--record`` then ran every check again, wrote the run's figures to runs/signoff.csv and ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vtep_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's. The timing and clock items read::

    setup/func/SS: 0.002331 ns (at least 0), req_check_flip[7] to request_check_flip[7]$_DFF_P_/D
    hold/func/FF: 0.001765 ns (at least 0), req_key[26] to request_key[26]$_DFF_P_/D
    port_skew/func/SS/core_clk: 0.039415 ns (at most 0.04705), rsp_data[116]$_DFF_P_/CLK at 0.2171, mean 0.1776
    port_skew/func/TT/core_clk: 0.034134 ns (at most 0.04705), rsp_data[116]$_DFF_P_/CLK at 0.1644, mean 0.1303
    port_skew/func/FF/core_clk: 0.030644 ns (at most 0.04705), rsp_data[116]$_DFF_P_/CLK at 0.1351, mean 0.1044

The worst setup path is now a request input with a hold buffer ahead of its register. The SRAM
read paths into rsp_data have +17.7 ps (u_way0 into rsp_data[95]), and those into the hit bits
+3.8 ps (u_way1 into u_hit_bits.bits[977]).

=========  ======  ======  =======  ===================  ===================  ===================  ========
run        WNS ps  TNS ps  hold FF  port skew SS         port skew TT         port skew FF         cell um2
=========  ======  ======  =======  ===================  ===================  ===================  ========
bank-r9    -11.0   -275.5  +2.5     47.03 ps (request)   31.2 ps (request)    22.8 ps (request)    1942.4
bank-r10   +2.3    0.0     +1.8     39.42 ps (response)  34.1 ps (response)   30.6 ps (response)   1947.2
=========  ======  ======  =======  ===================  ===================  ===================  ========

Both rows are sign-off's. The worst port register is now a late response register, 7.6 ps inside
the limit at SS. DRC, LVS, IR drop (0.40%), gate-level simulation, bench, coverage and mutants pass
as on bank-r9.

What is open
------------

The hold margin of 10 ps inside the partition is not met: hold at FF is +1.8 ps, on the request
inputs. These inputs sit between setup at SS (+2.3 ps, the worst setup path) and hold at FF, so the
second pass's hold buffers could not reach the margin. The top's flat timing, which checks this
margin, has not been run on these views.

The first ECO reroute took about 13 ps of setup, against 6.7 ps on bank-r9. It also routed the
root and trunk nets of the resized branches again, but how much of the loss comes from those nets
was not measured. The tree stage still sizes the
branches on placement parasitics, and its margin of +30 ps is still missed (bank-c15, -68.8 ps).
The tree stage was not changed, so the placement and the tree were not run again.

The clock step finds its branches by the tree stage's names (clkbuf_branch_*) and by the names of
the registers under them. If the tree stage renames them, the step sizes nothing and does not stop,
so the pass's ``flow:`` lines must be read after a change there.

Views for the top
-----------------

The LEF and the three Liberty views were written again from the bank-r10 final database by the
flow's view rules (``make bank-views VIEWS=build/bank_views_final LEARNER_THREADS=4``) into
build/bank_views_final, each Liberty in a session with one corner loaded and no driving cell on
core_clk. The LEF has the same outline (122.688 by 120.96 um) and the same 372 pins, with the same
shapes, as bank-r9's. The views give this clock insertion delay (rising edge, ps):

======  ==================  ==================
corner  earliest (bank-r9)  latest (bank-r9)
======  ==================  ==================
SS      95.3 (94.2)         236.1 (233.5)
TT      74.2 (73.0)         165.6 (163.0)
FF      63.0 (61.8)         134.4 (124.9)
======  ==================  ==================

The latest arrival at FF is 9.5 ps later than on bank-r9, from the later response registers, so
the top's tree should be balanced to these views again. The top's timing was not run on them.
