Sustained rate on the defined workload (bench-w1)
=================================================

The workload run used to map 32 VNIs, fill the table to 85% and add its new
stations on top, and measure 12,000 cycles from a quiesced block. It now runs
the workload of the Throughput Model's uniform run: 256 VNI mappings, a fill
by traffic learns to 85% less half of the stations that the run adds, one new
station in 64, 1,000 cycles of warm-up and 10,000 measured. On that workload
the RTL of commit 33db0be missed the target at every seed.

Causes
------

Counters in a copy of the bench (a monitor module, not in the repository)
split the cycles with ``desc_ready`` low in the measured window. Two causes
stood out.

An answered lookup-1 follower moved to lookup 2 only in a cycle in which no
leader answered, and at 0.9 descriptors per cycle that is about one cycle in
ten. Results leave in order, so every younger result waited with it. The
scheduler now holds a lookup grant for one cycle when a follower waits and
the leaders' answers take the stage in this cycle and the next two, at both
lookup stages, so a follower moves within three cycles of its answer.

With the follower hold in, seed 3 still gave 863, and the result buffer was
full in 913 of the 10,000 cycles, in 897 of them because the hand-off
pointer had stopped. The engine was busy with traffic key operations in 38%
of the cycles, and a cuckoo search took 48 to 127 cycles. While one search
ran, the next learn waited in the single ``upd_`` register and the pointer
stopped at the learn after it, so every slot behind that one stayed
allocated. The throughput model showed the same effect: with its engine
slowed to the RTL's busy share (``--pools 6 --engine-delay 7 --seeds 4``) and
the hand-off waiting at every update, it fell from 0.946 to 0.898, and a
queue of one, two or four updates gave 0.946, 0.959 and 0.967 (a change to a
copy of the model, not in the repository). The result buffer now queues up
to four updates.

Results
-------

``make sim-workload`` (seeds 1 to 9, per 1,000 cycles):

=========================================  ===========  ========  =============
RTL                                        lowest       highest   seed 3
=========================================  ===========  ========  =============
33db0be                                    824 (s3)     896       824
follower hold                              --           --        863
follower hold and update queue of four     930 (s2)     945       945
=========================================  ===========  ========  =============

The follower hold alone was also run over seeds 1 to 9 on the bench's first
draw of the defined workload (before the VNI mappings were added without CPU
delay, which changed the draw): 877 to 942, five seeds below 900.

In the measured window of seed 2 on the final RTL the monitor counts 696
cycles with ``desc_ready`` low, all with the lookup-1 pool full, and none
with the result buffer full. The engine is busy in 46% of the cycles. The
burst run's latency with free banks stays 12 cycles and its peak rate 1,000.

Unchecked
---------

The model's queue is a copy, not the project's model. The RTL's engine search
takes longer per step than the model's, and no RTL change to the engine was
tried. Gate-level simulation of the new RTL has not run.
