Detailed route of the newest tree, and the design after the DEF round trip (learner-r37)
========================================================================================

learner-r37 runs the route stage, the final stage and the GDS of the flow on
the global route of learner-r35 (tree learner-c24, placement learner-p30),
and a part of sign-off on the result.

Detailed route
--------------

The route stage ran its four passes on 12 threads in 2 h 47 min, with a peak
of 43.9 GB::

    [INFO DRT-0199]   Number of violations = 92659.
    [INFO DRT-0199]   Number of violations = 44508.
    [INFO DRT-0199]   Number of violations = 41494.
    [INFO DRT-0199]   Number of violations = 16523.
    flow: 16523 routing violations, 0 antenna violations after detailed route

learner-r21, on a global route with 977 of overflow, kept 18,986 after the
same four passes. ``make learner-drc-summary`` on the router's report:

=======================  ==========  ==================================  ======
place                    violations  type                                count
=======================  ==========  ==================================  ======
center column            8,056       end-of-line keep-out (LEF58)        7,079
south strip              7,882       short                               4,590
center channel           570         metal spacing                       1,725
north strip              10          end-of-line spacing (LEF58)         1,576
partition port edge      5           cut spacing table (LEF58)           1,183
=======================  ==========  ==================================  ======

By layer: M2 5,058, M4 4,418, M3 4,081, M5 1,119, V3 663, V4 516, M6 354.

Where in the column
-------------------

A probe (not a project check) sums the violations in 10 um bins and sets
them beside the placed cell area of learner-p30 in the same bins (the record "Repeaters of
the metadata bus and the column's local density", section What fills the
column):

====================  ==========  ==============
bin (x, y) in um      violations  cells/area
====================  ==========  ==============
(320, 250)            1,691       50%
(270, 240)            1,300       76%
(320, 240)            1,103       64%
(270, 250)            1,018       73%
(320, 170)            967         64%
(360, 10)             947         52%
(220, 10)             771         50%
(310, 240)            680         76%
====================  ==========  ==============

Over all bins outside the partitions, those filled to 50 to 70% hold about 52
violations each, those at 70 to 80% 246, and the seven bins over 80% only 8.
Cell density alone does not explain them. About 5,500 of the column's 8,056
lie between y = 216 and 282 um, the band of the metadata bus, mostly at the
column's edges beside ``u_bank1`` and ``u_bank2``. The bus's 512 pins sit at
0.128 um, the pitch of M6, so its wires fill every M6 track of that band, and
every bus repeater in the column (1,427 of them from the first stage on
learner-r35) climbs from M1 to M6 through M2 to M5, among the engine's
nets. This is a reading of the figures, not yet tested by a run. The south
strip's violations sit in bins filled to 50 to 60% around x = 220 to 230 um
and 340 to 370 um, in the result slot groups' boxes; their cause has not been
looked at in this run.

Final stage
-----------

The final stage's first run stopped on its own supply check::

    [WARNING ODB-0378] Global connections are not set up.
    Error: finish_learner.tcl, 55 flow: 2400836 supply pins are not connected

The global route stage reads the tree stage's design through DEF, which
carries the supply connections but not the grid stage's rules for them. The
1,200,397 filler cells and the 21 delay stages that the global route stage's
clock balance added (42 pins) were left without supply nets. Both stages now
set the rules again (``add_global_connection`` for VDD and VSS) before they
connect anything; a probe confirmed that setting a rule twice keeps one. The
global route of learner-r35 was not run again, so its 21 stages got their
supply nets only in the final stage.

The second run wrote the database, DEF and netlist and then stopped on its
log check, since read_spef could not find the nets of its own SPEF::

    [WARNING STA-1650] .../final.spef line 1434642, net u_regs/_0913_ not found.
    report: extracted setup WNS 48.6 ps, TNS 0.0 ps, hold FF -68.4 ps, hold SS -30.6 ps

A probe reading the same SPEF into the final database (not a project check)
reports 89,740 unannotated and 10,942 partly annotated drivers, so the figures
of that line are not timing of the routed top. The database that DEF makes
is flat: learner-r21's routed database holds 24 module instances, learner-r37's
none, and read_spef does not find a net named ``u_regs/_0913_`` in a flat
design. The probe found the same with the SPEF's divider set to ``|`` and
with every ``/`` of its name map escaped. The flow's own timing after the
route therefore cannot be read from this database, and the final stage fails
on every design routed through the present global route stage. This is a
defect of the global route stage of 5615d3e: it needs to keep the hierarchy,
for instance by reading the tree stage's database and swapping the partitions
to a renamed copy of the abstract and of the Liberty views for routing, and
back in the final stage. It is open.

The final stage's timing now runs in OpenSTA (``flow/final_timing_learner.tcl``)
on the written netlist and SPEF, which finds every net. Run on learner-r37's
netlist and SPEF it reads::

    Found 1279 unannotated drivers.
    report: extracted setup WNS -114.1 ps, TNS -7774.4 ps, hold FF 15.2 ps, hold SS 40.6 ps

The 1,279 drivers without parasitics are nets with no routed load: the 783
clock-tree dummy loads' outputs, the tie cells' outputs, the nine ignored
inputs and the four ``clk_tapN_center`` buffers, which the tree stage leaves
driving nothing (already so in learner-c24's DEF; a weakness, listed). On
learner-r21's route the flow read -330.7 ps and hold -42.0 ps at FF, so the
newest tree, the clock balance on the global routes and the M5 blockages
gained about 217 ps of setup on the extracted route.

The GDS step was run with the final database held (``final.gds`` with 211
cells, the partition's GDS of bank-r14 merged in), and the layout picture of
the final DEF was drawn by ``flow/image.py`` with the flow's picture command.

Sign-off
--------

``signoff run signoff/vtep_learner.toml -j 8 --only routing,lvs,drc,parasitics,slack,clocks,electrical``
ran on the final database and GDS of learner-r37's first build (the second
build differs only in the final stage's timing step). It took 1 h 37 min and
ended in SIGNOFF FAIL, the clocks check failing only on its pending row; the
other checks were not run on this route:

============  ======  =============================================================
check         result  figure
============  ======  =============================================================
clocks        pass    all 16 items: core_clk port skew 37.0 ps at SS, 39.7 ps at TT
                      and 42.0 ps at FF (at most 47.05 ps, none of 1,301 port
                      registers over), clock slew 31.4 ps at TT (at most 60 ps);
                      the only failing item was the pending row, now unneeded and
                      removed (learner-r21: 76.9 ps and 66.3 ps)
parasitics    pass    3 of 3
slack         open    setup -192.4 ps at SS (1,057 of 31,574 endpoints, 48.7 ns,
                      u_bank3/rsp_ways[2] to u_lookup2_pool/in_claim); output
                      setup -17.3 ps (scan_out[4]); setup at TT and functional
                      hold at SS and TT pass; hold -13.2 ps at FF (54 endpoints,
                      md_in[23] to u_md_stage1/q[23]); shift hold -257.6 ps at SS,
                      -230.1 ps at TT, -211.8 ps at FF (u_regs/xfer_target into
                      u_command_sync's clock gate enables); output hold in shift
                      -247.9 ps (scan_out[2])
electrical    open    180 pins over the 320 ps slew limit at SS in both modes, none
                      at TT or FF; worst u_engine/_27319_/A1 at 449.9 ps
lvs           open    762 shorts, VDD to VSS among them; 6 of 7 items pass
drc           open    18 rules in the 360 windows the deck ran (3 of 21 items
                      pass): 876 M4 horizontal spacing, 250 M4 bends, 214 M5
                      vertical spacing, 184 M4 vertical spacing, most at x = 318 to
                      326 um, y = 247 to 256 um
routing       open    no open net among 110,761; 16,342 rule violations of the
                      router's checks, 4,209 shorts (1,878 on M2), 2,706
                      end-of-line keep-outs on M4 (learner-r21: 18,728, 4,981)
============  ======  =============================================================

Against learner-r21's whole run, setup gained 138.3 ps at SS and hold 28.8 ps
at FF; the sign-off reads setup 78.3 ps worse than the flow's own extraction
(-114.1 ps), where learner-r21 read both at -330.7 ps, so the RC correlation
of this route needs its own table. ``make rc-correlation-learner`` could not
make it: the script reads the SPEF in OpenROAD on the flat final database and
stops on its own check::

    Error: rc_correlation.tcl, 65 rc: 147212 loaded nets have no extracted parasitics, first u_cfg_reset_sync/_4_/Y

The shift-mode hold misses are the three links from the register port's cfg_clk flops into the enables of the clock
gates in u_command_sync, which the flow's timing cannot see behind clock gates
held open (pending row for slack).

Result
------

The clock tree is signed off at the top's level for the first time, setup and
hold are much closer, and the route keeps fewer violations, but the route is
still far from clean, the final stage needed two fixes after the global route
stage's DEF round trip, and that stage must keep the hierarchy.
