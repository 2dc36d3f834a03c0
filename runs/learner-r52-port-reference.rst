Port references read as sign-off reads them, hold repair on the global routes and Vt swaps in the flow (learner-e7, learner-p38, learner-c31, learner-r52)
==========================================================================================================================================================

The present RTL (commit f9066e9) was laid out again from an empty build
folder with the flow of commit b7c21e4 and the mends after it, after the
partition had been rebuilt and signed off from the same empty folder
(bank-r18). The runs aim at two misses of learner-r51: functional hold at the
metadata inputs in sign-off (-8.6, -15.2 and -23.6 ps at SS, TT and FF at
``md_in[428]`` into ``u_md_stage1/q[428]``, where the flow's own timing read
-0.7 ps at FF), and setup at every stage, which was worse than with the RTL
of ce903d5. The layout has not been routed in detail: the detailed route
takes about 2 h on 12 threads, and the session had less time than that left
after the global route.

Cause of the hold difference
----------------------------

The constraints count every port delay from the register that the sign-off
SDC helper ``at_mean_arrival`` picks when they are read: the register
clocked nearest the mean arrival of all the clock's registers, on the
parasitics loaded at that moment, and, with several corners loaded, the one
nearest the mean at all of them at once. Sign-off reads the extracted
parasitics first and then the constraints, in a session of each corner. The
flow differed in two ways:

- Order. The final timing (``flow/final_timing_learner.tcl``) read the
  constraints before the SPEF, the skew ECO did the same, and the global route
  stage read them once, on bare pins after ``read_def``, and never again. The
  reference was then the register nearest the mean of an unwired tree, which
  the wires clock tens of ps away from the mean.
- Corners. The flow's stages load SS and FF together. On the tree of this
  layout (learner-c31) the register nearest both means lies 11.9 ps before
  the SS mean and 15.9 ps after the FF mean, where a session of FF alone picks
  a register at the FF mean; at FF every input then arrives 15.9 ps later in
  the flow than in sign-off, and hold at the inputs reads that much easier.
  On the placed-partition trial (learner-e7) the same pick lay 12.8 ps before
  the SS mean and 0.7 ps before the FF mean.

learner-r51's database did not survive on this machine, so the flow's new
reading has not been run on it; the figures of that layout stand as sign-off
read them (learner-s2).

Mend
----

``flow/reference_learner.tcl`` reads the constraints for every stage of the
top (``read_constraints``):

- the parasitics are estimated, or the SPEF read, before the constraints are
  read again, in the tree stage (after the build, the balance and the second
  splits), the global route stage (on the global routes, before and after
  the hold repair), the skew ECO, the Vt ECO and the final timing;
- while the SDC is read, each port delay that counts from a reference pin is
  moved by the difference between the session's reference and the register
  that a session of each corner alone would pick, in the direction that
  makes the port harder: an input's minimum delay earlier and its maximum
  later, an output's minimum smaller and its maximum larger. The flow's
  timing, and the hold and setup repairs that act on it, then read no input
  or output more easily than sign-off does at any corner that the session
  times, and exactly as sign-off does at the corner where the difference is
  largest. With one corner loaded the two picks are one register and nothing
  moves;
- each read prints the reference, its offsets from the mean and from the
  single-corner picks, and the moves, for example on learner-c31::

    flow: tree, balanced: core_clk port reference u_result_buffer/gen_group[3].u_group/slot_recheck[2]$_SDFFE_PP0P_/CLK, from the mean arrival: SS -11.9 ps, FF +15.9 ps; from the register that each corner alone picks: SS -11.9 ps, FF +0.0 ps
    flow: tree, balanced: core_clk port delays moved to be no easier than from each corner's own reference: input min +0.0 ps, input max +11.9 ps, output min -11.9 ps, output max +0.0 ps

After the global route and in the final stage, make times both modes at SS,
TT and FF, each in an OpenSTA session of its own with the SPEF read first
(``flow/corner_timing_learner.tcl``), and writes
``reports/<stage>.timing_<mode>_<corner>.metrics``. These figures are for
the record; they stop no stage.

The hold repair moves into ``flow/hold_learner.tcl`` and now also runs on the
global routes, after the roots' balance, with the 10 ps route margin; the
balance moves whole roots by delay stages after the tree stage's repair, and
on learner-e7 it left -50.6 ps at SS and -27.0 ps at FF on the global routes
before the repair. The repair routes the nets that it changes as it goes;
the new cells alone are then legalized and routed again incrementally.

Setup by Vt swaps
-----------------

``flow/vt_swap_learner.tcl`` swaps the LVT and RVT cells on the data part of
the worst path of each endpoint that misses setup at SS to SLVT, round by
round, within a share of the cells: the placement repair (25%, three rounds),
the tree stage after its setup repair (30%, three rounds), the global route
stage before its hold repair (30%, two rounds) and the final stage, where
``flow/vt_eco_learner.tcl`` swaps after the skew ECO in OpenSTA and puts back
every swapped cell on a path that then misses hold at FF or SS. A swap keeps
the cell's outline and pins, so no placement or routing changes.

Runs
----

learner-e7 is a trial of the flow on partition views written from the placed
partition (``BANK_VIEW_SOURCE=placed``), made in a build folder of its own to
find faults in the new steps before the real chain reached them. It found
two: ``get_cells`` missed bracketed hierarchical names of the placed top, so
the swaps now act on the timer's own instance objects; and the hold repair on
the global routes stopped with EST-0104 (inconsistent parasitics state), first
with the incremental route started before it and again with the global
routes estimated after the swaps. The repair refuses to start while any net
stands in the estimator's set of nets left invalid by an edit, which the
global routes' estimate keeps and the placement estimate empties; with the
placement estimate run first, the repair started (171 endpoints, -50.6 ps),
and the trial was stopped there to free the machine. Its figures rest on
ideal partition clocks and are not compared with any other run.

learner-p38 is the placement of the present RTL with the swaps in the
placement repair:

=========================  ===================  ===================  ===================
figure                     learner-p35          learner-p37          learner-p38
                           (ce903d5)            (f9066e9)            (f9066e9, swaps)
=========================  ===================  ===================  ===================
setup WNS, TNS             -149.0 ps, -16.6 ns  -162.1 ps, -21.2 ns  -162.1 ps, -12.4 ns
SLVT share of cells        not recorded         not recorded         5.8%
=========================  ===================  ===================  ===================

The swaps took 1,813 cells in three rounds (4.1% to 5.8% SLVT) and TNS from
-23.4 to -10.5 ns in the repair stage, but not the worst slack (-171.5 ps
there, -162.1 ps after detailed placement). The worst paths after placement
run from ``u_bank4/rsp_ways[29]`` through the response crossbar's three wire
buffers into ``u_lookup2_pool/in_leader`` and ``in_claim``. A probe of the
placed database (an OpenROAD session that lists the cells of the 40 worst
paths) finds four cells on them that are not SLVT (two RVT wire buffers and
two LVT NAND gates in ``u_response_crossbar``), and the next path,
``u_bank7/rsp_ways[29]`` into ``in_leader[3]`` at -156.9 ps, with none. The
swaps look at the worst path of each endpoint only; that the worst path of
``in_leader[4]`` in the repair stage was another one would explain why these
four were left, but it was not checked. Swapping them could gain about 5 ps
at placement and no more, since the paths beyond are SLVT already.
The placement target of the RTL of ce903d5 (-149.0 ps) is missed by 13.1 ps.

learner-c31 is the tree of learner-p38. After the balance, the constraints'
reference lay 11.9 ps before the SS mean and 15.9 ps after the FF mean, so
the inputs' maximum delays and the outputs' minimum delays were moved by
11.9 ps while the constraints were read. The swaps after the setup repair
took 5,143 cells to SLVT and the worst slack from -253.0 to -249.4 ps and
TNS from -102.5 to -41.5 ns; the hold repair then added 3,753 buffers (357
and 34 in its later calls), met its 10 ps margin at FF and SS, and gave setup
back, to -253.0 ps and TNS -97.1 ns. The worst path after the tree,
``u_lookup1_pool/ready_valid`` into ``u_bank0``, is all SLVT, and carries six
rebuffer cells in runs of up to three (102 ps in all) between the scheduler
and the request crossbar, which no stage of the flow removes.

learner-r52 is the global route of learner-c31. The balance added 21 delay
stages and removed 3, and planned the port registers within 20.8 ps; the
route left no gcell with overflow. The constraints were read on the global
routes' parasitics: the reference lay 0.8 ps after the SS mean and 3.0 ps
after the FF mean, and the inputs' minimum and the outputs' maximum delays
moved by 3.0 ps. Before the swaps the routes read -131.6 ps (TNS -16.9 ns),
hold -15.5 ps at FF and -35.9 ps at SS. Two rounds took 276 cells to SLVT
(-121.8 ps, TNS -11.1 ns), and one call of the hold repair met the 10 ps
margin with 219 cells::

    flow: global route: core_clk port reference u_md_stage1/q[359]$_DFF_P_/CLK, from the mean arrival: SS +0.8 ps, FF +3.0 ps; from the register that each corner alone picks: SS +0.8 ps, FF +3.0 ps
    flow: vt before: setup SS -131.6 ps, TNS -16.9 ns, hold FF -15.5 ps, hold SS -35.9 ps
    flow: vt round 1 (408 endpoints, 213 cells): setup SS -121.8 ps, TNS -13.0 ns, hold FF -15.5 ps, hold SS -35.9 ps
    flow: hold repair on the global routes, call 1, worst hold 10.0 ps at FF and SS
    flow: hold repair on the global routes added 219 cells
    report: global route setup WNS -121.8 ps, TNS -12324.5 ps, hold FF 9.6 ps, hold SS 12.5 ps

The port registers lie within 27.2, 14.2 and 13.2 ps of the mean at SS, TT
and FF, none of 1,303 over 47.05 ps. make's first run of the stage (flow of
92ebe4a) stopped after the port skew measure, in the corner timing, on the
fault that commit 059c89a mends; ``make learner-groute`` at 059c89a then ran
the whole stage again and gave the same figures to the digit, the stage's own
and these of the sessions of each corner alone, on the stage's netlist and
SPEF with the SPEF read first::

    report: 11_groute func SS: setup -110.4 ps (302 endpoints, -8.9 ns), hold 11.8 ps (0 endpoints, 0.0 ns)
    report: 11_groute func TT: setup 132.1 ps (0 endpoints, 0.0 ns), hold 10.1 ps (0 endpoints, 0.0 ns)
    report: 11_groute func FF: setup 195.2 ps (0 endpoints, 0.0 ns), hold 9.1 ps (0 endpoints, 0.0 ns)
    report: 11_groute shift SS: setup 723.5 ps (0 endpoints, 0.0 ns), hold 12.2 ps (0 endpoints, 0.0 ns)
    report: 11_groute shift TT: setup 790.6 ps (0 endpoints, 0.0 ns), hold 10.1 ps (0 endpoints, 0.0 ns)
    report: 11_groute shift FF: setup 826.5 ps (0 endpoints, 0.0 ns), hold 9.0 ps (0 endpoints, 0.0 ns)

The worst metadata input at FF, ``md_in[229]`` into ``u_md_stage1/q[229]``,
reads +9.4 ps. The worst setup path is the same in the stage and in the SS
session (``u_lookup1_pool/ready_valid`` into ``u_bank1``), but the stage reads
-121.8 ps on its estimate in memory and the session -110.4 ps on the SPEF that
the estimate writes; the 11.4 ps between them has not been traced.

Against the column of the RTL of ce903d5
----------------------------------------

=======================  ====================  ====================  ====================
stage (flow's own)       ce903d5               f9066e9, old flow     f9066e9, this flow
=======================  ====================  ====================  ====================
placement                -149.0 ps, -16.6 ns   -162.1 ps, -21.2 ns   -162.1 ps, -12.4 ns
                         (learner-p35)         (learner-p37)         (learner-p38)
tree                     -232.9 ps, -147.4 ns  -249.4 ps, -158.2 ns  -253.0 ps, -97.1 ns
                         (learner-c27)         (learner-c30)         (learner-c31)
global route             -111.0 ps, -13.3 ns   -121.4 ps, -34.5 ns   -121.8 ps, -12.3 ns
                         (learner-r42)         (learner-r48)         (learner-r52)
route                    -169.6 ps, -47.4 ns   -214.0 ps, -84.9 ns   not routed
                         (learner-r43)         (learner-r51)
=======================  ====================  ====================  ====================

TNS is better at every stage, but the worst slack misses the column by 13.1,
20.1 and 10.8 ps after placement, the tree and the global route; those stay
misses. The worst paths are the partition boundary's, whose data parts are
SLVT already, so the swaps do not reach them; what would is less logic or
wire in those cycles, the rebuffer runs on the tree's worst path, and a hold
repair that gives back less setup. SLVT stands at 11.2% after the tree.

What was not run
----------------

The detailed route, the final stage (with its skew ECO and the new Vt ECO)
and sign-off of this layout; sign-off of learner-r52's tree and routes was not
attempted either. The flow's new reading was not run on learner-r51.
