vtep_learner: first placement, no unit regions
=============================================

The first top run placed the partitions and pins as planned, with 12 um channels and strips,
and let the timing-driven placer spread the top's cells over every channel. At a target
density of 0.55 and again at 0.70 the placer filled all channels, strips and margins evenly:
the inflated cell area (15,680 um2 after global placement) needs 59% of the 26,688 um2 of rows,
so no unit could stay compact. Result-buffer flops ended up in every vertical channel and half
of the lookup-2 pool in the north strip::

    u_result_buffer  south strip 2800, vertical channels 1652 (flops)
    u_lookup2_pool   north strip 745, vertical channels 196
    u_engine         center 603, north 232, south 445, vertical channels 582

After repair_design the worst path ran from the hand-off pointer of the result buffer through
its 32-slot select and back, across most of the die, with 30 wire buffers::

    -3070   slack (VIOLATED)   u_result_buffer.handoff_select[2] -> u_result_buffer.handoff_select[11]

The first setup repair round stopped with RSZ-0062 at -2060 ps, and the run was stopped there.
With ideal wires the same netlist misses by only 7 ps, so the placement, not the logic alone,
made this path 3 ns long.

=============  ==========  =============  ========================
run            WNS ps      violating      stage
=============  ==========  =============  ========================
learner-p1     -3070       7751           after repair_design
learner-p1     -2060       7743           first repair_timing
=============  ==========  =============  ========================

The next run gives each unit a region, so the floorplan and not the placer decides where the
result buffer, the lookup path and the metadata bus stages sit.
