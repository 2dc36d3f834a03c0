Throughput model
================

The throughput model runs the learner's lookup pipeline cycle by cycle. It holds the input
register, the lookup-1 and lookup-2 pools with coalescing and the lookup-2 credit, the bank
scheduler, partitions with a fixed latency of three cycles, the in-order result buffer of 32 slots
and the engine. The table, the decisions and the engine's bank requests come from the
transaction-level reference model, so a learn into two full buckets really searches a displacement
path, and its reads and writes take bank cycles away from the lookups.

Running the model
-----------------

Run ``make model-py`` from the top of the repository. It prints a line for each run as it goes and
then the summary table, and takes about 45 seconds on one core. The seeds are fixed, so the figures
repeat exactly. ``python3 model/throughput.py --help`` lists the options.

A sustained run first fills the table through the engine's own insert, with random stations, to 85%
occupancy less half of the stations that the run will add, so the run is centred on 85%. The table
holds 256 VNI mappings (four in the few-VNI run). ``desc_valid`` and ``ntf_ready`` stay high. The
first 1,000 cycles are a warm-up and the next 10,000 are measured, for each of six seeds. These are
the workloads:

- ``uniform``: each descriptor is a random resident station, or, with a probability of 1/64, a new
  station of a random VNI.
- ``few_vni``: four VNIs, and half of the descriptors belong to one flow. The rest are as in
  ``uniform``.
- ``burst``: 2,000 descriptors back to back, chosen so that no two reads granted in one cycle meet in
  a bank and no lookup coalesces. This is the free-bank case.
- ``burst_vni``: as ``burst``, with every descriptor in one VNI, so three lookup-1s in four follow a
  leader.

Results
-------

The rate is accepted descriptors per cycle, averaged over the seeds, with the lowest seed beside it.
Latency counts from the cycle in which ``desc_valid`` and ``desc_ready`` are both high to the first
cycle in which ``res_valid`` is high. In the sustained runs it includes the time spent waiting in the
pools, since the source never pauses. The engine column is the fraction of cycles in which the
engine is busy, and the last column gives the new stations that failed to insert.

========= ===== ===== ===== ====== ============ =========== ====== ======
workload  banks pools rate  lowest mean latency max latency engine failed
========= ===== ===== ===== ====== ============ =========== ====== ======
uniform   8     4     0.877 0.870  16.4         37          0.198  1.7%
uniform   8     6     0.946 0.935  21.0         43          0.214  1.8%
uniform   8     8     0.954 0.942  23.8         44          0.216  1.8%
uniform   6     4     0.799 0.793  16.5         28          0.175  1.9%
uniform   6     6     0.888 0.880  21.0         43          0.203  2.1%
uniform   6     8     0.929 0.919  25.3         37          0.214  2.0%
few_vni   8     6     0.985 0.970  14.8         20          0.102  0.8%
few_vni   6     6     0.973 0.962  15.3         22          0.113  0.8%
burst     8     6     1.000                     11
burst_vni 8     6     1.000                     11
burst     6     6     1.000                     11
burst_vni 6     6     1.000                     11
========= ===== ===== ===== ====== ============ =========== ====== ======

With pools of six, the sustained rate is 0.946 at 8 banks and 0.888 at 6 banks, so both targets
(0.90 and 0.85) are met, also by the lowest seed. Pools of four miss both targets. Pools of eight
add little at 8 banks and 0.04 at 6 banks. The model has no input register ahead of the pools. The
RTL has one, and with it pools of six held back a lookup-1 grant now and then, so the RTL's pools
have eight entries (see the specification, Lookup pools and coalescing).

The plan's queueing estimate (0.98 and 0.93) counts bank conflicts between lookups alone. With no
new stations (``--pools 6 --insert-every 0``) the model gives 0.981 and 0.924, which agrees with
it. The difference is the engine, which is busy for about a fifth of the cycles. A learn into a
free way takes 5 cycles, each displacement step adds 9, and a search that fails after eight steps
takes 68. While the engine is busy the hand-off pointer waits at the next update, the result
buffer fills and ``desc_ready`` falls.

At 85% occupancy about 56% of the buckets are full. Because a learn takes the emptier of its two
buckets, two residents in three of a full bucket have a full second bucket too. About a quarter of
the learns need a displacement, and about 2% of new stations are not inserted because the search
reaches the path limit of 8. Each of them sends an INSERT_FAIL notification.

With free banks every descriptor gets its result after 11 cycles in the model, including the
followers of a shared VNI lookup, and the burst runs at one descriptor per cycle. The RTL has since
gained an input register at the pins (12 cycles) and registers at the engine's boundary, which
make a dependent engine access take 7 cycles instead of 5. The
model does not include either change, so its rates are an upper estimate. Coalescing holds the
few-VNI run at 0.98 (8 banks) and 0.97 (6 banks).

Timing assumptions
------------------

The specification leaves some engine and hand-off timing to the RTL. The model uses these rules:

- An engine request that needs a response goes out four cycles after the request it waits for.
- A key operation reads both candidate buckets. A key that is found is read again in its own way
  to get its value, because a read returns the data of the requested way only.
- A displacement step reads the victim's way and then the victim's other bucket. The moves are
  written one per cycle, and a carried hit bit is set four cycles after the write that returned it.
- The hand-off pointer passes one result slot per cycle. The engine takes an update when it is idle
  and issues its first request in the next cycle. Passing four slots per cycle (``--handoff 4``)
  raises the rate with pools of six to 0.954 at 8 banks and 0.893 at 6 banks.
- ``desc_ready`` needs a free result slot and room in the lookup-1 pool for the input register and
  one more descriptor.
- A lookup follows a waiting lookup of the same key, or a granted one whose answer is still to come.
  Answered lookup-1 followers move to the lookup-2 pool one per cycle, from the cycle after the
  answer. The 11-cycle latency of followers depends on this.
- The result buffer selects the head slot in the cycle after its decision, and the output register
  shows it one cycle later.

A different choice in the RTL moves the sustained figures, mostly through the time that the engine
is busy. If a dependent request goes out six cycles after the one it waits for (``--pools 6
--engine-delay 6``), the rate with pools of six falls to 0.916 at 8 banks and 0.865 at 6 banks,
and the lowest seeds (0.901 and 0.851) are just above the targets. Keep the engine's turnaround
short for this reason.

The RTL engine's search is slower than the model's, because the victim's key is hashed in three
registered steps before its other bucket is read. In the testbench's workload run, which uses the
uniform workload defined here (256 VNI mappings, 85% occupancy at the middle of the window, one new
station in 64, 1,000 cycles of warm-up and 10,000 measured), traffic key operations keep the engine
busy in 41% of the measured cycles at seed 1 and 46% at seed 2, against the model's 21%. With the
engine's delay set to 7 cycles (``--pools 6 --engine-delay 7 --seeds 4``) the model is busy for
about a third of the cycles and falls to 0.898, because the hand-off pointer waits at every update
while the engine is busy. The RTL queues up to four updates for the engine and moves answered
followers within three cycles of their answer (see the specification, Result buffer and Credits).

On this workload the testbench's workload run (``make sim-workload``, seeds 1 to 9) accepts 930 to
945 descriptors per 1,000 cycles, the lowest at seed 2, and 931 at seed 1, which CI runs. In the
measured window of seed 2 ``desc_ready`` is low for 696 cycles, all of them with the lookup-1 pool
full, and the result buffer is never full (run bench-w1, counted by a monitor in a copy of the
bench).

What the model leaves out
-------------------------

The model has no register port, no CPU commands and no sweep. At the reset interval of 4,096
cycles a sweep step takes at most 9 bank cycles, which is under 0.3% of one bank. There is no
notification back-pressure, no ECC error, no reset and no clearing after reset, and the metadata
bus is not modelled. The uniform workload has no station moves and no ``learn_disable``. An
engine operation changes the table when it starts, and a lookup sees the table in its answer
cycle, so the exact order of a lookup and a write of the same key is not modelled. This affects
only the recheck traffic, which is small in these workloads.

Reference model
---------------

The reference model processes descriptors one at a time, and applies each update before the next
descriptor. It holds the table of ``NUM_BANKS`` x 256 buckets x 4 ways as 128-bit codewords with the
SEC-DED code, the partition's operations and responses, the decisions, the engine's key operations
with path search and moves, the failed-insert filter, the sweep and the notifications. You can use
it to produce expected results for a test:

.. code-block:: python

   import vtep_model as model

   learner = model.Learner(num_banks=8)
   learner.command(model.COMMAND_ADD, model.KIND_VNI, model.vni_key(0x123), 7)
   result = learner.descriptor(0x123, 0x020000000001, 0x0A000001, seq=1)
   data = model.pack_result(result)

Where the specification leaves a choice, the model makes these:

- The path search starts in bucket a, or in bucket b when bucket a has no possible victim. One
  2-bit victim pointer is kept for the whole engine. The victim is the first eligible way at or
  after the pointer, and the pointer advances by one at every pick.
- The sweep counter runs through bank 0 buckets 0 to 255, then bank 1, and so on.
- The sweep compares the new age with the age limit also for an entry that was hit, so an age
  limit of 0 deletes every dynamic entry.
- The sweep reads a way before it deletes it, so that the AGE or ECC_DELETE notification can
  carry the entry's key and value. An empty way with a corrected error is written as zero without
  a read.
- A notification for a VNI mapping carries the mapping's bridge domain.
- READ_RAW reports the stored valid bit as found.
- A CPU add that fails leaves the failed-insert filter as it is.

Run ``make hash-check`` to compare the model's candidate function with ``vtep_pkg::candidates``.
It compiles a small Icarus Verilog program against copies of the package with ``NUM_BANKS`` set to
6, 7 and 8, compares 512 keys at each count, and checks that both bank choices are uniform over
30,000 keys (chi-square under its 0.1% point). Run ``python3 -m pytest tests/test_model.py`` for
the model's tests.
