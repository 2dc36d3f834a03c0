vtep_learner: unit regions in 12 um strips
==========================================

Synthesis now keeps each unit of the top as a module, so every cell carries its unit's instance
name, and global placement holds each unit in a region: the result buffer and descriptor input
in the south strip, the lookup pools, scheduler, crossbars and decision in the center channel,
and the metadata bus stages at the bus band of their vertical channels. The regions are
released after global placement so that repair buffers, which join no region, are not pushed
out of them.

Two faults showed on the way. The placer treats a region as the bounding box of its boxes, so a
region made of the south strip and two vertical channels covered half the die (GPL-0015 gave
72,623 um2). Each region is now one rectangle. With single rectangles the units fit the 12 um
strips only tightly, before any repair::

    floorplan: region results   rows   5342 um2, cells with scan flops   3634 um2 (68%)
    floorplan: region lookup    rows   5390 um2, cells with scan flops   3757 um2 (70%)

repair_design then inserted 10,288 buffers, and legalization failed::

    [INFO RSZ-0038] Inserted 10288 buffers in 4247 nets.
    [ERROR DPL-0036] Detailed placement failed.

The strips are 545 um long and under 10 um of rows high, so every unit becomes a long line and
most of its nets need repeaters. The floorplan now sizes the south strip and the center channel
so that their units fill at most 55% of the rows before repair. This is a miss against the
12 um channel limit, recorded with its figures in the next run.

A third trial (learner-p3) widened the strips but left the engine without a region. The units
with regions stayed in place, but the engine spread over all six vertical channels, and its
own paths set the worst slack after repair_design::

    -1824   u_engine/path_bucket[]      (67 endpoints)
    -1649   u_engine/u_notify_queue.stored_data[]
    -1578   u_result_buffer/upd_key[]

The engine, the register port and the command crossing now share a region in the north strip,
which holds them at 48% without widening.

===========  ====================  =================  ====================================
run          south/center strip    worst after        note
                                   repair_design ps
===========  ====================  =================  ====================================
learner-p2   11.88 / 11.88 um      -                  legalization failed (DPL-0036)
learner-p3   13.50 / 14.85 um      -1824              engine without a region
===========  ====================  =================  ====================================
