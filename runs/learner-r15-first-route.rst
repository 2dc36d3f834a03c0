vtep_learner: first detailed route, GDS and sign-off run
========================================================

This record covers the top's first pass from its clock tree to a sign-off run: the global route
of learner-c18 without repair (learner-r15), a detailed route of twelve passes that was stopped
after its first (learner-r15), a detailed route of four passes (learner-r16) and the final
database, GDS and sign-off run made from it. Every run used learner-p26's placement and the tree of
learner-c18, which were made with the views of the routed partition bank-r11. The final stage
and sign-off read the views of the signed-off partition bank-r14, whose abstract is the same file
as bank-r11's. The RTL and constraints are unchanged.

Global route without repair
---------------------------

On learner-r14 the global route stage repaired hold on global-route parasitics for about an hour
on one thread, and the incremental route that had to follow had not ended 40 minutes later. The
stage now routes, times and saves, and hold after the routes is left for a later ECO stage on
extracted parasitics::

    flow: global route left 844 congested cells
    report: global route setup WNS -382.0 ps, TNS -102882.5 ps, hold FF -30.6 ps, hold SS -16.6 ps

The stage took 20 minutes. The router's final report gives a total overflow of 1,015 (490 of it
on M6), in the same 844 gcells as learner-r14.

Detailed route
--------------

The route stage ran on 12 threads with a limit of twelve search-and-repair passes. The first pass
took 35 minutes, 6.4 hours of CPU time and a peak of 38.9 GB, and left 123,390 violations::

    [INFO DRT-0199]   Number of violations = 123390.
    [INFO DRT-0267] cpu time = 06:25:04, elapsed time = 00:34:31, memory = 35967.18 (MB), peak = 38875.32 (MB)

At that rate twelve passes would not have ended inside the working session, so the run was
stopped in its second pass. The stage now stops after pass 3, the fourth, and saves the
database with whatever violations are left (learner-r16).

Partition pins between the top's tracks
---------------------------------------

The router's pin access warned for every signal pin of six partitions::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank0/req_bucket[0]

The partition's 372 pins are all on its own M5 tracks, 0.048 um apart from an offset of 0.012 um.
The floorplan stage put each partition's west edge on the site grid (0.054 um), so only u_bank2
and u_bank6, at x = 328.320 um, had their pins on the top's M5 tracks; the others were 6, 42 or
36 nm off. The floorplan stage now rounds the margins and vertical channels to 0.432 um, a whole
number of both sites and M5 tracks, and stops if any partition pin is off an M5 track. Run alone
on the synthesized top (learner-f1), it places every pin on a track::

    floorplan: vertical channels 11.664, 61.344, 11.664 um, north strip 11.880 um, margins 9.936 um
    floorplan: die 595.296 x 295.380 um (175839 um2), core 593.136 x 294.300 um (174560 um2)
    floorplan: every partition pin on an M5 track of the top

With the old rounding the same check stops the stage::

    Error: bad_floorplan.tcl, 213 floorplan: 2220 partition pins lie between the top's M5 tracks

learner-r16 still routes learner-p26's placement with the old grid, since a new floorplan needs a
new placement and tree.

Four passes
-----------

learner-r16 ran the route stage again with the limit at pass 3. The passes took 33, 39, 28 and
about 40 minutes, with a peak of 41.6 GB::

    [INFO DRT-0199]   Number of violations = 123390.
    [INFO DRT-0199]   Number of violations = 72440.
    [INFO DRT-0199]   Number of violations = 72172.
    [INFO DRT-0199]   Number of violations = 45010.
    flow: 33351 routing violations, 0 antenna violations after detailed route

The router's report holds 33,351 entries, and it stops listing a type at 10,000, which both
shorts and end-of-line keep-outs reached, so the sums below are a lower bound. ``make
learner-drc-summary`` (scripts/drc_summary.py) sums the entries by the place of each marker on
learner-p26's floorplan:

=============================  =======
place                          entries
=============================  =======
center column                  18,009
south strip                    13,779
center channel                 832
north strip                    701
over the partitions            23
within 2 um of a port edge     6
other channels and margins     1
=============================  =======

By type, 10,000 are shorts, 10,000 end-of-line keep-outs (LEF58), 5,088 metal spacing, 4,190
end-of-line spacing and 3,113 cut spacing, nearly all on M2 to M4 (25,188) and V3 and V4. The
partition pins off the top's tracks gave almost none: the misses lie where the logic is densest,
in the center column (60.4% of its rows filled after placement in the south half, before the
tree's buffers and 3,040 hold buffers) and in the result slot groups' boxes of the south strip,
which are filled to 60%.

Final stage and GDS
-------------------

The final stage fills the rows (1,208,649 filler cells), extracts the routes and times them. Its
first run stopped on its own check of the log, since the SPEF reader could not find 1,001 nodes of
the tree's tap nets::

    [WARNING STA-1652] /work/wt/top7/build/vtep_learner/final.spef line 6056870, pin clk_tap1_north:68 not found.

The tree stage names 77 nets after the buffers that drive them, and write_spef names a net's
inner nodes NET:N, which read_spef takes for pins of the instance of that name. Read so, the tap
nets lost their parasitics, and hold at SS read -263.3 ps. The final stage now renames every net
that shares an instance's name before it writes anything, and its second run read every node::

    flow: 77 nets renamed apart from instances of the same name
    report: extracted setup WNS -637.3 ps, TNS -166587.4 ps, hold FF -2.2 ps, hold SS -11.7 ps

The GDS was streamed with the partition's GDS of bank-r14 merged in (210 cells). The layout
picture is doc/images/vtep_learner_routed.png.

After routing the worst path lies inside the engine, from u_engine/sweep_issue[2] to
u_engine/sweep_reads[3], through x1 cells that drive wires which the router stretched in the
congested column (a slew of 428 ps at the first register's output). The flow's electrical report
lists 593 slew misses, up to 885 ps at the second metadata stage's inputs. The route stage repairs
nothing on its extracted wires, and the hold ECO stage that was written for it was left out,
because a reroute of the touched nets in this route would take the router's passes again.

The RC correlation table (make rc-correlation-learner) on this database gives a mean delay error
of 10.80% against 5%, with the placement estimates 9.31% fast on average, and 934 of 1,000 slacks
moving by more than 25 ps, up to 751.6 ps at u_engine/sweep_reads[3].

Sign-off run
------------

``signoff run signoff/vtep_learner.toml -j 8`` was run on the final database and GDS of
learner-r16, with the partition's sign-off run of bank-r14 beside it, in a checkout whose
configuration was the committed one before the ignored inputs were listed:

=============  =======  ================================================================
check          result   figure
=============  =======  ================================================================
design         pass
bench          pass     16 of 16 items
coverage       pass
mutants        pass
gatesim        pass     24 of 24 items, final netlist with the partitions as RTL
size           open     83,108 cells against 54,000
structure      fail     9 unread inputs, all documented as ignored (now listed, passes)
equiv          fail     8 partition scan inputs differ from the synthesized netlist
rtl            fail     the same 8 inputs, and 82 of 14,993 registers undecided
placement      fail     only on a stale pending row, since removed
macros         pass
grid           pass
power          pass     each partition counts with the 26.35 mW of its own run
lvs            fail     887 shorts
electrical     fail     592 slew misses at SS, up to 884.7 ps against 320 ps
parasitics     pass
slack          open     setup -637.3 ps, hold -37.0 ps (func FF), -467.6 ps (shift SS)
corners        pass
crossings      pass
drc            fail     19 rules broken in 360 of 1,800 windows
ir             fail     5.47% on VDD and 6.69% on VSS against 1.7%, inside partitions
=============  =======  ================================================================

The run was stopped after 93 minutes, while the timing audit of functional mode at SS was
running, so routing, clocks, sdc, constrained, exceptions, levels, goals and record had not
reported and the run gave no verdict. The shift-mode audit alone had taken about 20 minutes.

The equiv and rtl misses come from the chain order. The RTL joins ``u_bank<i>/scan_in`` to the
port ``scan_in[i]``, and the stitch stage puts the top's own scan flops between them, so in
functional mode a partition's scan input is driven by a top flop. The chains need the partition
first. The shift-mode hold misses lie on the register port's qualified crossings, which the
shift mode times with cfg_clk and core_clk together.
