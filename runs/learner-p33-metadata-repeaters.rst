Repeaters of the metadata bus and the column's local density (learner-p32, learner-p33, learner-r38 to learner-r40)
===================================================================================================================

The detailed routes of learner-r16, learner-r21 and learner-r36 keep most of
their violations in the center column and the south strip, and the deck's
markers on learner-r21 cluster at x = 318 to 326 um, y = 247 to 256 um. These
runs look at what fills that part of the column and try a different
placement repair for the metadata bus. None of it is in the flow: the repair
of learner-p33 is kept on the branch ``lw`` until a detailed route shows
whether it helps.

What fills the column
---------------------

A probe (not a project check) sums the cell area of learner-r35's global
route database in 10 um bins outside the partitions:

==================================  ===========
place                               cells/area
==================================  ===========
center column, x = 270 to 320 um    54.7%
  its south half                    57.1%
  its north half                    53.7%
south strip                         25.6%
center channel                      14.6%
north strip                         10.1%
==================================  ===========

The average hides a few full bins: (310, 220) um at 96.7%, (310, 230) um at
94.2%, (320, 220 to 240) um at 85%, and (450, 220 to 230) um in the third
vertical channel at 90%. Between x = 305 and 330 um and y = 205 and 255 um
the probe finds 3,548 engine cells (526.8 um2) and 865 wire repeaters
(274.3 um2), 891 BUFx16f among them. Each of 173 output bits of
``u_md_stage1`` has five of its repeaters there. Over the whole top,
repair_design's wire repeaters number 8,862 (5,064 BUFx16f, 1,502 BUFx12f,
1,911 BUFx6f): 3,128 on the bus between the two stages (1,427 in the column,
905 in the north row's vertical channels, 796 in the north strip), 1,579
after the second stage, and 2,014 on the request crossbar's trunks (1,776 of
them in the center channel).

The cause
---------

The placement estimate gives every signal net the wire RC fitted to the
partition's routes (the RC correlation record of run bank-r2): 80 ohm per um
horizontally, about 6.8 times the 11.9 ohm per um of M6, on which the global
router routes the bus (learner-r22). On that RC the placement repair buffers
the bus's 278 um middle segment about every 46 um. The repeaters' places lie
over ``u_bank1`` and ``u_bank2``, so the legalizer moves them to the nearest
free rows, which are the edges of the column and the north strip, several
side by side. The bus then runs out of its band and back, which matches the
routed bus wires of about 2.5 times their bounding box on learner-r22.

The repair tried
----------------

``flow/repair.tcl`` runs a level's own ``repair_design_stage`` in place of its
first repair_design when the level defines one. The branch's
``repair_learner.tcl`` holds the long nets (100 um or more, at most 8 sinks,
no clock pin) out of a first repair_design on the fitted RC, repairs them
alone on the RC of M6 and M7 (``set_wire_rc -signal -layers {M6 M7}``), and
marks every piece of them do-not-touch, so that the later repairs on the
fitted RC leave them alone. The global route stage reads the tree stage's
design through DEF, which does not carry the mark.

learner-p32 treats every long net so, learner-p33 only those with a pin on a
metadata stage. Both repair learner-p30's stitched database in the repair and
placement stages of the flow, on 6 threads. The tool's lines::

    learner-p30  [INFO RSZ-0038] Inserted 10047 buffers in 3259 nets.
    learner-p32  place: 3070 long nets of 100 um or more and few sinks
                 [INFO RSZ-0038] Inserted 1299 buffers in 308 nets.
                 [INFO RSZ-0038] Inserted 2248 buffers in 1149 nets.
                 place: 2248 buffers on the long nets, 5318 of their nets held from later buffering
    learner-p33  place: 1554 long nets of 100 um or more and few sinks
                 [INFO RSZ-0038] Inserted 5893 buffers in 1705 nets.
                 [INFO RSZ-0038] Inserted 1062 buffers in 529 nets.
                 place: 1062 buffers on the long nets, 2616 of their nets held from later buffering

The placement estimate still times the held nets on the fitted RC, so its
slack says little about them. Each placement was therefore also routed
globally by a probe (not a project check) that runs the global route stage's
set-up (the partition's M5 obstruction blocked at the top, the same layer
reserves, ten congestion iterations, resistance-aware) on the placed design
read through DEF, with ideal clocks. With ideal clocks the paths across the
partition boundary are not timed as after the tree, so these figures only
compare placements with each other:

===========  ===========  =======  =======  =========  ====================  ========
run          placement    cells    buffers  wire       setup on the global   overflow
                                            repeaters  routes, ideal clocks
===========  ===========  =======  =======  =========  ====================  ========
learner-r38  learner-p30  102,881  19,286   7,676      -25.7 ps, -0.17 ns    none
learner-r39  learner-p32  95,510   11,914   2,598      -204.4 ps, -46.3 ns   none
learner-r40  learner-p33  99,117   15,522   3,993      -27.8 ps, -0.43 ns    none
===========  ===========  =======  =======  =========  ====================  ========

(Placement estimates: -182.2 ps and -17.9 ns on learner-p30, -516.9 ps and
-299.5 ns on learner-p32, -190.4 ps and -30.5 ns on learner-p33.)

learner-p32 loses the timing repair's buffers on the crossbar trunks and
port nets: its worst path runs from the ``ntf_ready`` port through a BUFx2
port buffer that drives 30.4 fF at a slew of 200 ps into the engine. It is
not adopted. learner-p33 times like learner-p30 on the global routes; its bus
meets timing with its fewer repeaters (worst slack to the second stage's
inputs +473.4 ps, to the first stage's +229.2 ps, to ``md_out`` +4.3 ps).

The local density of the placed designs (the same probe, 10 um bins):

===========  ======  =========  ============  ============  =====================
placement    column  its north  bins over     bins over     fullest bins
                     half       80%           70%
===========  ======  =========  ============  ============  =====================
learner-p30  51.8%   51.4%      4             18            (310, 220) 93%,
                                                            (310, 230) 90%
learner-p33  50.3%   48.4%      3             8             (320, 230) 85%,
                                                            (320, 240) 85%
===========  ======  =========  ============  ============  =====================

Fewer bins are full, but the fullest ones moved to the column's east edge
next to ``u_bank2``: between x = 318 and 328.3 um and y = 215 and 265 um
learner-p33 has 374 wire repeaters (119.3 um2) against 262 (81.8 um2) on
learner-p30, since the repeater whose place lies over ``u_bank2`` is now
legalized to that edge for every bit. The engine's own 265 to 271 um2 there
does not change.

Result
------

The bus's over-buffering is found and a repair that keeps the timing on the
global routes halves the top's wire repeaters, but the column's fullest bins
stay at 85%, so whether the detailed route gains is not known. learner-p33
needs its tree, global route and detailed route before it can be judged, and
its repeaters a place inside the column rather than at its edge. Weakness:
the held nets are timed on the fitted RC through the tree stage, so that
stage's repairs see them as slower than they route.
