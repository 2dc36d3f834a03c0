====================
Design Review Record
====================

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Findings DR-1 to DR-20 come from that review. R2-1 to R2-5 were found later by
reading the plan and the requirements again, without running anything.
R3-1 to R3-4 come from the same kind of review of the later changes: the input
register at the pins, the split lookup-2 hash, the registered engine boundary,
the recheck with a registered broadcast, the registered notification word and
the engine's place in the north strip. Every
fix below is in the *VTEP Learner Specification* and the *VTEP Learner
Interface*. Three later changes have not had such a review: the
engine's move from the north strip into the center channel (run learner-p19),
the engine's registered load flags with the lookup-1 pool's registered clash
bits (run learner-p20), and the center column that takes the lookup units, the
crossbars and the engine out of the center channel into the place of the
middle vertical channel (runs learner-p22 to learner-p25). All three keep
every port's function and cycle timing, which the bench shows, but no case has
been worked through them by a reviewer. R4-1 to R4-5 were found by running
the RTL on the defined workload and on directed cases, with counters added to
a copy of the RTL, and each fix has a bench case that failed before it.

Bench runs are named by their ``test`` plusarg. Model runs are ``make model``
(the Murphi models) and ``model/throughput.py``. Flow runs are the partition
and top placements and the top's global route with its congestion map. A test
or run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - DR-1
     - The CPU holds ``ntf_ready`` low and the engine's queue fills before
       ``desc_ready`` falls. Up to 21 accepted descriptors still reach their
       decision with no room for their learns and moves, and a lookup-2
       returning at fixed latency can find its pool full.
     - serious
     - A lookup-1 is granted only with lookup-2 room for it and for every
       lookup-1 in flight. A descriptor keeps its result slot until its
       update is in the engine's hand-off register, which takes no second
       update while full.
     - Bench ``backpressure``: ``ntf_ready`` low through a burst of new keys
       and moves, and a hot flow with engine traffic.
   * - DR-2
     - A learn displaces K and writes N into K's old way, then a queued move
       of K rewrites that way. N is lost and K is held twice. Every descriptor
       in the window before the write also sends its own move notification.
     - serious
     - Every key operation reads both candidate buckets again and decides on
       what it finds.
     - Bench ``moves``: a station moves at line rate and exactly one
       notification appears. Bench ``displace``: a move queued behind a
       displacing learn.
   * - DR-3
     - With two banks of one bucket, two ways and three keys, the Murphi model
       can never fill both candidate buckets, so displacement is never
       reached. Its invariant "no key twice" also contradicts copy-first
       moves.
     - serious
     - Three banks of one bucket with two ways, and keys with chosen hashes
       that force a move and a failed search. A key may have two identical
       copies while it is moved, and the decision counts them as one.
     - ``make model``. Its counterexamples are bench tests: ``moves`` (a hit
       overtaking a move), ``backpressure`` (a static conflict and a blocked
       learn overtaken by a delete and a learn) and ``sweep`` (late hits in
       a long sweep step).
   * - DR-4
     - Entry E at one below the age limit is hit, then displaced into a slot
       whose hit bit is clear. The next sweep ages E out although the station
       is active, and the key written into E's old slot inherits the refresh.
     - serious
     - Every write sets, clears or keeps the hit bit of its way. Displaced
       entries carry their old hit bit (see R2-5).
     - Bench ``displace``: that sequence, with no ``AGE`` notification.
   * - DR-5
     - A lookup of bucket b sets its hit bit one cycle after a sweep read of b
       clears it, both on one edge, and the hit is lost.
     - serious
     - Every sample, set and clear of a hit bit happens in one partition
       stage, in operation order.
     - Bench ``sweep``: lookups walked cycle by cycle through the sweep read
       of their bucket. ``make model``, engine pipeline model.
   * - DR-6
     - The sweep reads a bucket, then waits for notification space before
       its delete. A station that becomes active meanwhile is deleted and
       reported as aged.
     - serious
     - The sweep reserves four notification slots before it reads a bucket.
     - Bench ``sweep`` with ``ntf_ready`` low while entries age.
   * - DR-7
     - A descriptor from a different address rewrites a binding that the CPU
       made static, and it then stays static and is never aged.
     - serious
     - Traffic never rewrites a static entry, and the result reports
       ``STATIC_CONFLICT``.
     - Bench ``smoke`` and ``moves``: a static binding and descriptors from
       another address.
   * - DR-8
     - Every descriptor of one VNI reads the same two banks, which bounds the
       rate at about 0.68 per cycle at 8 banks, and at 0.50 when the dominant
       flow shares a bank with it.
     - serious
     - A lookup whose key equals one waiting or in flight follows it and
       reads no bank.
     - Bench ``coalesce``: few VNIs and one dominant flow.
       ``model/throughput.py``, the same workload.
   * - DR-9
     - The acknowledge waits for the engine, and the engine waits for
       ``ntf_ready``. A CPU blocked in the register access never drains the
       notifications.
     - serious
     - A command register is loaded on acceptance, the acknowledge depends on
       neither the engine nor the notification queue, and ``STATUS`` reports
       busy and the outcome.
     - Bench ``backpressure`` and ``sweep``: commands issued while
       ``ntf_ready`` is low.
   * - DR-10
     - Every later descriptor of a key that failed to insert repeats the path
       search and the notification.
     - minor
     - An eight-entry filter of recently failed keys, checked at the decision
       and by the engine.
     - Bench ``displace``: repeated descriptors of such a key give one
       notification.
   * - DR-11
     - A corrected error in a static VNI mapping stays in the SRAM until a
       second upset makes it uncorrectable, and the tenant is cut off.
     - minor
     - The sweep writes back every entry read with a corrected error, static
       entries included, and deletes and reports an uncorrectable one.
     - Bench ``sweep``: ``WRITE_RAW`` with one and then two flipped bits,
       then one sweep pass.
   * - DR-12
     - A VNI mapping ages like a binding and its tenant is cut off.
     - minor
     - VNI mappings are written only by the CPU and are always static.
     - Bench ``sweep``: a VNI mapping survives many sweep passes.
   * - DR-13
     - Gate simulation starts the memories at all ones, a clean codeword, so
       every way reads as a valid static entry and every learn fails. A
       random start holds about 12% of the ways for good.
     - serious
     - Each partition writes the zero codeword to every bucket after reset
       (256 cycles). ``desc_ready``, ``STATUS.ready`` and ``COMMAND`` wait
       for it.
     - Bench ``smoke``: a descriptor waiting from power-up is taken in the
       first cycle that ``desc_ready`` allows. Every run starts from power-up
       with a learn and a hit. The same runs on the netlist from every start
       state (planned).
   * - DR-14
     - The metadata bus has no handshake, so a core reset could only clear or
       hold it, and the traffic manager would get wrong metadata.
     - serious
     - The bus stages have no reset and no clock gate, and ``md_out`` equals
       ``md_in`` two cycles earlier in ``func``.
     - Every bench run checks ``md_out`` in every cycle. Bench
       ``core_reset`` and ``both_resets``: core resets in mid-traffic.
   * - DR-15
     - The core half raises the acknowledge and a core reset clears it one or
       two core cycles later, shorter than a ``cfg_clk`` period.
     - minor
     - The core half is reset from ``cfg_rst_n``, and a core reset only holds
       off new commands.
     - Bench ``core_reset``: core reset in each cycle of a ``CONTROL`` write
       and of a command.
   * - DR-16
     - At the cut beside the first column about 690 crossbar wires must
       cross the center channel, which has about 580 M2 and M4 tracks. The
       bus's first stage also needed more area than the channel junction.
     - serious
     - Crossbar trunks on M6 over each row's port-side band. The bus on M6
       over the north row's outer band, its stages in that row's first and
       third vertical channels.
     - Top global route (run learner-r20, 977 of overflow in 832 gcells,
       446 of it on M6, most of it in the center channel where the trunks
       meet the column, at the north edge beside the bus stages and in the
       south strip below the column; learner-r17 left 850 in 725), with its
       congestion map in the specification's floorplan section. The only
       detailed route so far (learner-r16, on an earlier and denser
       placement) kept 45,010 violations, so the finding is not closed.
   * - DR-17
     - With outputs leaving by 15% of the period, 111 ps remain after
       uncertainty, and clock-to-output plus the port buffer take about
       104 ps at SS, far from the +60 ps placement margin.
     - serious
     - Partition inputs arrive at 80% of the period and outputs leave by
       30%.
     - Partition placement with its port budgets (run bank-p9, +17.5 ps
       after placement, against +60 ps) and its signed-off route (bank-r14,
       +0.6 ps at SS).
   * - DR-18
     - In cycles 1 and 5, the hash, two grants, the select and a 145 um wire
       add up to about 790 ps with OCV.
     - serious
     - The VNI hash moves onto the input path and the MAC-key hash into
       cycle 4, with registered bank masks. The pools and the scheduler sit
       at the die center.
     - Top placement, timing at SS. After the tree of learner-c18 the
       cycle-5 paths into the partitions missed by 96 to 253 ps, and cycle 4
       sets the worst slack (-204.6 ps after placement on learner-p27), so
       the finding is not closed.
   * - DR-19
     - Partition views written with the clock port's driving cell make every
       arc out of a partition 25 ps late, more than the 10 ps hold margin.
     - minor
     - Views are written without that driving cell, one corner per
       OpenROAD run.
     - Flat timing against level timing, hold at FF (scripts/flat_timing.py
       on learner-r16: -25.0 ps flat against -2.2 ps in the top's own
       timing, with views written one corner per run). The gap is larger
       than the partition's 10 ps hold margin, so the finding is open.
   * - DR-20
     - A bank choice of a 3-bit field modulo 6 is not uniform, and "banks
       free" did not say that no older descriptor may be waiting.
     - minor
     - Bank choice by multiplying the top 16 hash bits by the bank count.
       "Banks free" is defined with no older descriptor waiting.
     - Bank histogram at 6 banks in the reference model's tests. Bench
       ``burst``: latency with free banks.
   * - R2-1
     - A waiting VNI lookup has five followers with different MACs while the
       lookup-2 pool is half full. The credit counts only leaders, so the
       followers' answers arrive with no lookup-2 slot to go to.
     - serious
     - Followers stay ANSWERED in the lookup-1 pool and move one per cycle
       into lookup-2 slots that no leader in flight has reserved.
     - Bench ``coalesce``: that case, and all six descriptors get
       results.
   * - R2-2
     - K is bound to A. D1 (K, B) is followed one cycle later by D2 (K, A),
       which sees A before D1's move is written and reports a hit that needs
       no update. The table ends at B.
     - serious
     - Each result slot has a recheck flag set by the engine's broadcast of
       a changed key. A hit with the flag set, or with the engine's current
       key equal to its own, is handed to the engine in order as a key
       operation.
     - Bench ``moves``: that case, also with ``ntf_ready`` low for a while.
       The table and a CPU ``LOOKUP`` end at A with two ``MOVE``
       notifications. ``make model``, message model.
   * - R2-3
     - A cfg reset alone reaches the core half asynchronously while a
       command is valid towards the engine. It can land in the cycle in which
       the engine takes the command, so the engine copies fields that are
       partly reset and writes a wrong entry.
     - serious
     - The core half's reset is synchronized into ``core_clk`` on both edges,
       and the engine copies the whole command when it takes it.
     - Bench ``cfg_reset``: a cfg reset in every cycle of a static ``ADD``.
       The entry is either absent or exactly right.
   * - R2-4
     - K fails to insert and enters the filter. Entries in its buckets then
       age out, but K stays in the filter, so its descriptors report
       ``LEARN_BLOCKED`` and it is never learned.
     - serious
     - The filter is cleared on every delete and at the end of every sweep
       pass.
     - Bench ``displace``: that sequence, after which K is learned, and the
       filter cleared by a sweep pass and a CPU delete. Bench
       ``core_reset``: a full filter cleared by a core reset.
   * - R2-5
     - A displaced copy is written with its hit bit set. An idle binding
       displaced one sweep before its age limit is refreshed and outlives
       its limit.
     - minor
     - The copy is written with the hit bit clear, and a ``HITSET`` follows
       when the overwritten slot's old hit bit was set.
     - Bench ``displace`` with the sweep: the binding still ages out on time.
       ``make model``, engine pipeline model.
   * - R3-1
     - Three VNIs map to one bridge domain B, so descriptors that rotate
       through them all reach lookup 2 with key {B, M} as one leader and two
       followers. With the input register counted, the lookup-2 credit
       reaches six after the seventh descriptor and holds back the next
       lookup-1 grant for a cycle, so its result appears after 13 cycles with
       free banks.
     - serious
     - Both pools have eight entries: three leaders in flight, the input
       register and three waiting followers fit in seven.
     - Bench ``burst``: two, three and four VNIs of one bridge domain take
       turns with one MAC at line rate. Every result must come within 12
       cycles, with ``desc_ready`` high throughout. Built with pools of six,
       the run fails at 13 cycles on the three-VNI sequence.
   * - R3-2
     - With pools of six after the input register was added, bench
       ``workload`` gave 895 to 910 per 1,000 over seeds 1 to 9, below the
       900 target at seeds 5 and 7.
     - serious
     - Pools of eight entries (R3-1).
     - Bench ``workload`` on the workload of the Throughput Model's uniform
       run, ``make sim-workload`` over seeds 1 to 9 (R4-1). CI runs seed 1.
   * - R3-3
     - A sweep step that rewrites a way takes 17 cycles with the registered
       engine boundary, so at a ``SWEEP_INTERVAL`` of 16 a step is always due
       when the last ends, and a waiting learn is held for a whole pass.
     - minor
     - The interface now gives 24 as the smallest interval that leaves the
       engine room for updates, as the specification does.
     - None beyond the documents. Note that one bench run sweeps at an
       interval of 16.
   * - R3-4
     - Four timing statements were stale: the pipeline's 10 cycles, the
       ``res_`` register at the end of cycle 10, the VNI hash inside the
       ``desc_`` budget and a 6-cycle dependent engine access.
     - minor
     - Corrected to 12 cycles, the end of cycle 11, the input register and
       7 cycles.
     - None beyond the documents.
   * - R4-1
     - On the Throughput Model's uniform workload (256 VNI mappings, 85%
       occupancy, one new station in 64, a warm-up), the RTL accepted 824 to
       896 per 1,000 over seeds 1 to 9. An answered lookup-1 follower moved
       only in a cycle with no leader answer, about one in ten, and the
       results behind it waited in order. With one update register, the slots
       behind the next learn filled the buffer while a long search ran.
     - serious
     - A lookup grant is held for a cycle when an answered follower waits and
       the answer stage is taken for three cycles, at both lookup stages, and
       the engine takes updates from a queue of four.
     - Bench ``workload`` (now on the defined workload) and ``make
       sim-workload``: 930 to 945 over seeds 1 to 9, 931 at seed 1 in CI.
   * - R4-2
     - A ``LEARN_BLOCKED`` decided on a filter entry that an older failed
       insert evicts before the slot's hand-off queued nothing, so the key's
       learn and its ``INSERT_FAIL`` were lost, against acceptance order.
     - serious
     - The filter stamps each entry with the insert count at which it leaves,
       and a blocked slot whose stamp the count may have reached is handed to
       the engine as a key operation.
     - Bench ``displace``: K9 evicts K1 while K1 is decided, at gaps of 1 to
       26 cycles. It failed at 21 gaps before the fix.
   * - R4-3
     - A reset of one side cleared register-port words while their toggle
       was still crossing: a core reset after a command completed cleared its
       result words before the cfg side loaded them, and a cfg reset cleared
       the transfer and staging words while the core half could still take
       them.
     - serious
     - The result words are cleared only for a command the reset cuts short,
       the transfer words and the drop flag have no reset, and the staging
       words are cleared one ``cfg_clk`` edge late when a transfer is in flight.
     - Bench ``core_reset``, ``cfg_reset`` and ``both_resets`` with the
       crossing checker of ``make sim``, which fired in ``core_reset`` and
       ``cfg_reset`` before the fix.
   * - R4-4
     - A clear advanced the filter's seven-bit insert count by eight, so eight
       or more clears between a ``LEARN_BLOCKED`` decision and its hand-off
       wrapped the stamp's distance, and a slot whose entry had been evicted
       passed with no operation: its learn and ``INSERT_FAIL`` were lost.
     - serious
     - A clear leaves the count alone and sets the recheck flag of every
       blocked slot decided before it.
     - Bench ``displace``: K1 waits at the hand-off behind twenty held moves
       and K9's failure while the CPU deletes 1, 6, 8, 12 or 16 bindings.
       It failed at 8 and 12 deletes before the fix.
   * - R4-5
     - Every queued or running operation counted as one that may insert, and
       every queued operation of a blocked slot's key as one that may write
       it, so after one learn each blocked descriptor of the filter's oldest
       key went to the engine behind the one before it, and a stream half of
       such a key ran at the engine's rate.
     - serious
     - Only operations of other keys count toward the stamp. An operation
       handed off for its stamp alone is left out of the key compare of the
       blocked slots behind it and carries its stamp, and if a clear comes
       while it is queued the engine decides it by the stamp, as if the clear
       came after the slots that passed behind it.
     - Bench ``displace``, blocked-key stream (FIGURE
       ``blocked_stream_permille``): 970 to 997 over seeds 1 to 6, 243 to
       259 before the fix. Bench ``backpressure``, blocked learn overtaken by
       a filter clear, fails if every queued operation of the key is left out.
