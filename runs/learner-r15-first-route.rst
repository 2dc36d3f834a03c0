vtep_learner: first detailed route, GDS and sign-off run
=======================================================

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
stopped in its second pass. The stage now stops after pass 3, the fourth, and saves the database with
whatever violations are left (learner-r16).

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
