==========================
VTEP Learner Specification
==========================

The learner sits behind the VXLAN decapsulation of one pair of ingress
pipelines. For every descriptor it maps the VNI to a bridge domain and checks
the inner source MAC against the outer IPv4 source that the table binds to it.
A hit refreshes the binding's age, a changed address is a station move, and a
miss is learned. VNI mappings and MAC bindings share one exact-match table of
``NUM_BANKS`` banks (8 as planned). Every key hashes to two candidate buckets
in two different banks, and an insert into two full buckets displaces
residents cuckoo-style. The block runs at 1.0625 GHz (941 ps) and is closed at
the SS corner of ASAP7 (0.63 V, 100 C).

What the block shows at its ports and registers is specified in the *VTEP
Learner Interface*. This document covers how the block does it, and the
floorplan, clocking and budgets it is built to.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Level
     - Module
     - Copies
     - Contents
   * - top
     - ``vtep_learner``
     - 1
     - Hashing, lookup pools and bank scheduler, request and response
       crossbars, result buffer and decision, insertion and displacement
       engine, age sweep, notification queue, register port and its crossing,
       reset synchronizers, the two metadata bus stages.
   * - partition
     - ``vtep_bank``
     - ``NUM_BANKS``, as ``u_bank0`` upwards
     - One bank: request register, four SRAMs behind ``vtep_sram``, SEC-DED
       correction and key compare per way, hit bits, write path with
       check-bit encoding, clearing after reset, response register.

In each cycle the table can serve the engine and two lookups, each lookup
reading two banks. It is written only by the engine, one operation at a time.
Reads never write the SRAMs. Hit bits, kept in flip-flops beside each bank,
carry the evidence of activity from the lookups to the sweep, which turns them
into ages.


Table format
============

Buckets and entries
-------------------

A bank holds 256 buckets of four ways. Way *w* of every bucket is held in SRAM
*w* of its bank (instance ``u_way``\ *w*, a ``fakeram_256x128``) at the bucket
index. At 8 banks the table has 8,192 entries. The 120 data bits of an entry
(valid, kind, static, age, key, value) are laid out as given in the *VTEP
Learner Interface*, section "Table entries". A VNI mapping is written only by
the CPU and is always static. A MAC binding is learned by traffic or added by
the CPU.

SEC-DED code
------------

The stored word is ``{check[7:0], data[119:0]}``, an extended Hamming code
that corrects one error and detects two. Data bit *i* (0 to 119) sits at
Hamming position *p(i)*, the *i*-th integer (counting from 0) in 3 to 127 that
is not a power of two. Data bit 0 is therefore at position 3, bit 1 at 5, bit
2 at 6, bit 3 at 7, bit 4 at 9, and bit 119 at 127.

* ``check[j]`` for *j* = 0 to 6 is the XOR of the data bits whose position
  has bit *j* set.
* ``check[7]`` is the XOR of all 120 data bits and ``check[6:0]``.

To decode, the partition computes the syndrome *s* (the recomputed
``check[6:0]`` XOR the stored ``check[6:0]``) and the overall parity *q* (the
XOR of all 128 stored bits).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - *q*
     - *s*
     - Result
   * - 0
     - 0
     - Clean.
   * - 1
     - 0
     - Single error in ``check[7]``. Corrected.
   * - 1
     - 2\ :sup:`j`
     - Single error in ``check[j]``. Corrected.
   * - 1
     - other
     - Single error in the data bit at position *s*. Corrected.
   * - 0
     - not 0
     - Double error. Uncorrectable.

The all-zero word is a clean codeword, which is what the clearing after reset
writes. Two examples you can use to check an encoder: data bit 0 alone gives
check bits 0x83, and data bit 119 alone gives 0x7F.

The code is linear, so a raw write can plant an error without a second
encoder. Let *m* be the mask of data bits to invert and *c* the mask of check
bits to invert. The engine sends the data XOR *m* with ``req_check_flip`` =
check(*m*) XOR *c*. The partition computes check(data XOR *m*) = check(data)
XOR check(*m*) and XORs ``req_check_flip`` into it, so the stored check bits
are check(data) XOR *c*.

Hash functions
--------------

Both hashes are H3 hashes over the 64-bit word ``x = {3'b0, kind, key}``.
Hash *h* is the XOR of ``column[i]`` over every bit *i* of *x* that is set.
``column[i]`` is the (*i* + 1)-th state of a xorshift32 generator that steps
``s ^= s << 13``, ``s ^= s >> 17``, ``s ^= s << 5`` from its seed.

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - Hash
     - Seed
     - ``column[0]``
     - ``column[1]``
   * - *h_a*
     - 0x9E3779B9
     - 0x510C4619
     - 0xE02E553E
   * - *h_b*
     - 0x85EBCA6B
     - 0x687C5338
     - 0xA17F6495

The columns are constants of ``vtep_pkg`` and the XOR tree has no more than 61
inputs per output bit.

Candidate buckets
-----------------

``vtep_pkg::candidates(kind, key)`` returns ``{bank_a, bucket_a, bank_b,
bucket_b}`` with

* ``bank_a = (h_a[31:16] * NUM_BANKS) >> 16``,
* ``bucket_a = h_a[7:0]``,
* ``bank_b = (bank_a + 1 + ((h_b[31:16] * (NUM_BANKS - 1)) >> 16)) mod
  NUM_BANKS``,
* ``bucket_b = h_b[7:0]``.

For example, the VNI mapping of VNI 1 (kind 0, key 1) has *h_a* = 0x510C4619
and *h_b* = 0x687C5338, which gives bank 2, bucket 0x19 and bank 5, bucket
0x38 at 8 banks.

The offset added for ``bank_b`` lies in 1 to ``NUM_BANKS`` - 1, so the two
candidates are always in different banks and a lookup can read both in one
cycle. Multiplying the top 16 hash bits by the bank count, rather than taking
a field modulo the count, keeps the choice uniform for 6, 7 and 8 banks. Each
bank receives either the floor or the ceiling of 65,536 / ``NUM_BANKS`` of the
16-bit values, which at 6 banks is 10,922 or 10,923, a spread of 0.01%. A
3-bit field taken modulo 6 would give two of the banks twice the share of the
others. ``bank_b`` is then uniform over the banks other than ``bank_a``, and so
over all banks. The bucket bits come from the low byte, which is disjoint from
the bits that choose the bank.

Note that both column sets are orbits of the same linear xorshift map, so
*h_b* is a fixed invertible linear function of *h_a*. The candidate pair of a
key therefore rests on 32 bits of hash rather than 64. This is more than the
22 bits needed to name a pair of buckets at 8 banks, and the bits that choose
``bank_a`` and ``bucket_a`` are full-rank functions of the key, but the two
candidates are not independent. The throughput model uses these exact
functions, so its figures include this effect.


Partition
=========

A partition accepts one request per cycle and answers it three cycles later.
The request register captures ``req_*`` at the end of cycle *t*, the four
SRAMs are read in *t* + 1 (read data is valid 218 ps after the clock), and
correction, compare and the hit-bit update all happen in *t* + 2, ending in
the response register. ``rsp_*`` are visible in *t* + 3. The operations and
the response fields are given in the *VTEP Learner Interface*, section
"Partition ports".

Each partition keeps one hit bit for each of its 1,024 entries in flip-flops,
clock-gated in groups of 16 buckets. Every sample, set and clear of a hit bit
is made in cycle *t* + 2 in the order of the operations, so a lookup and a
sweep read of one bucket on consecutive cycles never lose a hit. A response
always reports the hit bit as it was before its own operation.

While ``rst_n`` is low, and for 256 cycles after it rises, the partition
writes the all-zero codeword to its four SRAMs at every bucket and clears all
hit bits. ``rsp_cleared`` then rises. The path from the SRAM outputs through
correction and compare to the hit vector is the longest in the partition and
must stay within one cycle, because a stage there would add a cycle to each of
the two lookups of a descriptor.


Lookup pipeline
===============

A descriptor needs two dependent lookups. Lookup 1 reads both candidate
buckets of its VNI mapping and gives the bridge domain. Lookup 2 reads both
candidate buckets of the MAC binding ``{bd, mac}``. Both bank reads of a
lookup are granted in the same cycle, so each lookup returns after a fixed
latency and needs no tag inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage (banks free, no older descriptor waiting)
   * - 0
     - Descriptor accepted into the raw register beside the ``desc_`` pins.
   * - 1
     - Result-buffer slot allocated. VNI hash, bank masks and the MAC part
       of the MAC-binding hash, into the lookup-1 input register at the die
       center.
   * - 2
     - Lookup-1 pool bypass, scheduler grant, request crossbar drives
       ``req_*``.
   * - 3
     - SRAM read.
   * - 4
     - Correction, compare, response register.
   * - 5
     - Response crossbar, bridge domain, MAC-binding candidates into the
       lookup-2 input register.
   * - 6
     - Lookup-2 pool bypass, grant, request crossbar.
   * - 7
     - SRAM read.
   * - 8
     - Correction, compare, response register.
   * - 9
     - Response crossbar, decision into a register at the center.
   * - 10
     - Result slot written.
   * - 11
     - Result-buffer head selects the slot.
   * - 12
     - ``res_valid`` and ``res_data`` output register.

The result is due within 12 cycles, and the pipeline now takes all 12. The
plan kept two cycles in hand and both are spent where placed timing showed a
path that the floorplan cannot fix. Cycle 1 carries the descriptor from the
south strip to the die center, so no hash sits between the ``desc_`` pins
and the grant. Cycle 10 carries the decision from the center to its slot in
the south strip. With free banks a descriptor whose VNI is mapped gets its
result exactly 12 cycles after acceptance, and one with a VNI miss exactly 8
cycles after, so any further stage on this path breaks the requirement.

Hashes on the lookup path
-------------------------

Both hashes are linear over GF(2), so the hash of a MAC binding ``{bd, mac}``
is the hash of ``{kind, 12'b0, mac}`` XOR the hash of the bridge-domain bits
alone. The MAC part is formed in cycle 1 from the descriptor and travels with
the lookup. Cycle 5 hashes only the 12 bridge-domain bits, XORs in the MAC
part and forms the bank masks. ``vtep_pkg::candidates`` stays the reference,
and the split form (``mac_hash``, ``bd_hash``, ``bank_masks``) is checked
against it for every bridge domain and for random keys of both kinds in the
learner smoke test.

The bank masks compare each 16-bit hash field with constant steps instead of
multiplying. ``(h * n) >> 16`` is at least *k* exactly when *h* is at least
``ceil(k * 65536 / n)``, so bank a and the offset of bank b each come out
one-hot, and bank b is bank a rotated by one plus the offset.

Cycle 5 starts from the partitions' responses at 30% of the period. Bank a
and bank b of the VNI mapping each give a bridge domain, and both candidate
sets are formed in parallel before the match bits pick one. The fields of the
lookup that answers, the leader in flight or the oldest answered follower,
are loaded into the decision unit's answer registers a cycle ahead, so only
the leader's match and data bits are late. The same holds for lookup 2 in
cycle 9.

Lookup pools and coalescing
---------------------------

Lookup 1 and lookup 2 each have a pool of eight waiting lookups behind an input
register. The lookup-2 credit counts up to three leaders in flight, the input
register and three followers waiting for their decision, and a smaller pool
would hold back lookup-1 grants and give a 13-cycle result with free banks. A
new lookup bypasses its pool when it can be granted at once. An entry of a
pool is in one of three states:

* WAIT: it needs a bank read.
* FOLLOW: its key equals that of a lookup waiting or in flight. It reads no
  bank and takes that lookup's answer.
* ANSWERED: its answer is in and it waits to move on.

Coalescing is what keeps one busy VNI or one heavy flow from holding a bank
pair. Without it every descriptor of one VNI reads the same two banks, which
bounds the rate at about 0.68 per cycle at 8 banks. A key is compared
with the waiting entries, the input register and the lookup granted in the
previous cycle while it is still on its way to the input register, so the
follow flag is a register.

The scheduler grants, in each cycle:

#. the engine's request, which uses one or two banks and is always granted,
#. the oldest lookup-2 in WAIT (the input register only when the pool has
   none), if the engine leaves both its banks free,
#. the oldest lookup-1 in WAIT whose banks meet no waiting lookup-2, granted
   or not, and for which lookup-2 credit exists, if the engine leaves both
   its banks free.

The choices are made from registered state, and the engine can only hold a
choice back for a cycle. Note that a lookup held back by the engine is not
passed by a younger one whose banks are free, and that lookup-1 also keeps
off the banks of a lookup-2 that is not granted. The throughput model grants
the oldest lookup with free banks, so the RTL's rate can lie slightly below
the model's.

The grant starts from registers. The lookup-2 pool keeps its oldest waiting
entry's slot, banks, key and buckets registered. The oldest and second-oldest
waiting entries are found from registers, and because at most one entry of a
pool is granted per cycle, the grant only picks between them for the next
cycle's head. The request crossbar selects per bank among engine lane 0,
engine lane 1, lookup 2 and lookup 1, and only ``req_valid`` waits for the
grants.

The lookup-1 pool keeps one ready flag per entry (waiting, and clear of the
waiting lookup-2 banks). It also registers, for each entry and for its input
register, the bitwise AND of its banks with the banks that the lookup-2 input
register will hold. The lookup-2 banks arrive late in their cycle, so the
reduction of these bits is left to the grant cycle, where it is gated with the
claim flag of the lookup-2 input register, and no bank mask is compared there.
The fields of the chosen lookup-1 come from a one-hot AND-OR select, in which
the lookup-1 input register is one more leg, flagged by the scheduler when no
entry is ready.

Credits
-------

Nothing after a fixed-latency stage can refuse its output, so every stage is
granted on credit.

* A lookup-1 leader is granted only while the lookup-2 pool has a free slot
  for it and for every lookup-1 leader in flight. Its answer goes into that
  reserved slot, or straight to its result slot on a VNI miss.
* Followers that took an answer stay ANSWERED in the lookup-1 pool and move to
  the lookup-2 pool one per cycle, oldest first, into a slot that no leader in
  flight has reserved.
* Lookup-2 answers, of leaders and of ANSWERED followers at one per cycle, go
  to the decision stage, which writes the descriptor's own result slot.
* A follower moves, or is decided, only in a cycle in which no leader of its
  stage answers. Leaders answer three cycles after their grant, so when an
  ANSWERED follower waits and the grants of the last three cycles take the
  stage in this cycle and the next two, that stage's grant is held for one
  cycle. The follower then moves within three cycles, however dense the
  leaders are. The lookups that the hold delays are younger than the
  follower, so their results leave after its result anyway, or have already
  waited in the pool.
* ``desc_ready`` is registered at the die center beside the grant. It is high
  in the next cycle only if every partition is cleared, the core reset is
  released, and both of these sums stay below their limits, where *a* is 1
  when a descriptor is accepted in this cycle:

  - result slots in use, plus the raw register, plus *a*, below 32,
  - lookup-1 pool entries next cycle (after this cycle's grant and follower
    move), plus the lookup-1 input register, the raw register and *a*,
    below eight.

  A descriptor accepted in cycle *t* is written into the pool at the end of
  cycle *t* + 2 at the earliest, so the pool has a free entry for it whatever
  the grants do meanwhile.

Result buffer
-------------

The result buffer has 32 slots allocated in order. A slot holds the
descriptor, its state, the bridge domain, the MAC-key candidates, the decision
and the update. Results leave in order from the head through the registered
``res_`` port. A second pointer hands updates to the engine, also in order,
through a queue of four copies of updates: the ``upd_`` register, which holds
the oldest until the engine takes it, and three entries behind it. A slot is
freed when its result has left and its update has been queued, or it has
none. The pointer never queues a fifth update, so the queue never overflows.
While the queue is full, the pointer passes every slot that needs no update,
so a busy engine holds only the slots from the fifth waiting update onwards.
A cuckoo search at 85% occupancy can take over 100 cycles, and with a queue
of one the slots behind the next learn filled the buffer in about 9% of the
cycles of the workload run. About 26 descriptors can sit between
acceptance and decision (the raw register, two input registers, two pools of
eight, two partition round trips of three cycles and the decision register),
which leaves 6 slots for decided descriptors that wait for the engine.

The slots are spread along the south strip, so neither pointer selects its
slot in the cycle that uses it. A pointer moves by at most one slot a cycle,
so in every cycle the words of its slot and of the next slot are read through
one-hot selects into registers, and a 2:1 choice on whether the pointer moved
gives the current word. The slots are kept in four groups of eight, each a
module of its own (``vtep_result_group``) with its slots' storage, flags,
broadcast compares and its share of the four word selects. Each group is
placed in a box of its own along the strip, two west and two east of the
buffer's own logic. The shares are ORed along two chains, from group 0 into
group 1 and from group 3 into group 2, and the ends of the chains meet at the
word registers, so that at most one share of the words crosses between two
groups. The head word holds the decided flag, the sequence
number, the bridge domain and the status. The hand-off word holds the decided,
checkable, recheck and update flags, the key, the address and the candidates.
A word shows its slot as it was one cycle earlier. The decision and the VNI
miss of that cycle are taken from registers that hold them with their tags,
and the broadcasts are compared at the hand-off, as described below. A slot
counts as occupied only against the tail pointer of the previous cycle, so a
word never shows the flags of the slot's previous descriptor. The head adds no
latency: a decision written to its slot in cycle 10 reaches the ``res_``
register from the decision register at the end of cycle 11.

The ``upd_`` register crosses to the engine with a register at each end. The
result buffer raises ``upd_valid`` for one cycle when an update enters the
register and holds the fields until ``upd_ready`` returns. ``upd_ready`` is a
one-cycle pulse that the engine sends when it takes the update. It passes the
same registers as the engine's current key, so it reaches the result buffer in
the cycle in which that key is first seen there. The next queued update enters
the register at the end of that cycle.

Decision and recheck
--------------------

The decision rules and the status codes are given in the *VTEP Learner
Interface*, section "Decision rules". The failed-insert filter is queried
combinationally at the decision stage.

A ``HIT`` needs no update unless a write is on its way. Each slot has a
recheck flag for this. When the engine writes a MAC binding with a changed
value or a new key (a learn, a move or a CPU add) it broadcasts the kind and
key, and every occupied slot whose lookup-2 key is known and equal sets its
recheck flag. At the in-order hand-off, a ``HIT`` slot is passed to the engine
as a key operation if its recheck flag is set or if the engine's current key
operation has the same key. Without this, D1 (K, B) followed by D2 (K, A) with
K bound to A would leave K at B. A descriptor with ``learn_disable`` never
updates the table, so its slot is never passed on for a recheck.

The engine and the result buffer are up to 270 um apart, so the engine's key
and broadcast reach the result buffer two cycles late, and a slot can be
handed off while a broadcast of its key is still on its way. The rule stays
exact because, from the hand-off of a key operation until the flags of its
broadcast are set, the result buffer holds its key in at least one place that
the hand-off compares:

#. From the offer until ``upd_ready`` arrives, the key is in the queue.
#. The engine's current key leaves through the same registers as
   ``upd_ready``, so it is seen from the cycle in which ``upd_ready`` arrives,
   one cycle before the register is released. An assertion in the result
   buffer checks this.
#. The engine holds ``eng_key_valid`` through the cycle of its broadcast, and
   ``bcast_*`` leave through the same registers, so the broadcast is seen no
   later than the last cycle of the key.
#. The flags are set at the end of the cycle in which the broadcast register
   holds the broadcast, and a prefetched word shows them a cycle later.

A checkable slot is therefore handed off as a key operation when its recheck
flag is set or when its key equals a queued update, the engine's current key,
or the broadcast register of this cycle or of the previous one. For a
``LEARN_BLOCKED`` slot, queued operations of its key that were handed off for
their filter entry alone (below) are left out of that compare.

The broadcast must not set flags too early either. It reaches the flags one
cycle after its write is granted at the request crossbar. A slot whose
lookup-1 answer arrives in that cycle or later has its lookup-2 granted no
earlier, so that lookup reads the new entry, and only slots whose key is
already known are flagged. A follower takes its leader's answer instead of
reading, so it is given the leader's flag together with the broadcast of the
same cycle and inherits a broadcast that arrives while it waits.

A ``LEARN_BLOCKED`` decision rests on the filter as it was at the decision,
and an older failed insert or a clear can take the key out of the filter
before the slot reaches the hand-off. The filter counts its inserts, and each
entry holds the count at which it will be replaced (its insert count plus
nine). The decision stores that stamp in the slot. At the hand-off, a
checkable ``LEARN_BLOCKED`` slot is passed to the engine as a key operation
when the filter's count, plus one for each queued update and for the engine's
traffic key operation that may still insert and whose key differs from the
slot's, has reached the stamp. An operation handed off for its stamp alone
(below) may insert only if its own entry can leave first, that is, if its
stamp is within the count plus the operations ahead of it that may insert.
The operations are therefore judged in their order, the engine's first, and
every other operation may insert. An operation of the slot's own key cannot
insert while the entry stays, so it is not counted. The result buffer makes
this judgement a cycle ahead, from the next state of the engine's operation,
the queue and the count, and keeps it in registers. Only an operation handed
off in the cycle before is judged in its own cycle, against the registered
number of possible inserts ahead of it, since it is last in the order. The
engine's own filter compare then decides between a learn and nothing. A clear leaves
the count alone and sets the recheck flag of every blocked slot decided
before it, so each of them is decided by the engine again, however many
clears fall before its hand-off. Otherwise a blocked slot passes with no
operation.

An operation handed off for its stamp alone carries the stamp. A clear that
comes while it is queued is taken to come after it, because the blocked
descriptors of its key behind it have passed on the filter as it was, so the
engine then decides it by its stamp (a learn only if the count has reached
the stamp) and not by the emptied filter. Such operations are also the only
ones of the slot's key that a blocked slot does not treat as in flight, since
they cannot write the key while its entry stays.

The count and the clear reach the result buffer from registers, so the count
is seen in the cycle after the engine's current key is last seen, and the two
hand-off words read before a clear's flags reach them are treated as flagged.
A clear is made only by a CPU command or a sweep step, which the engine runs
alone, and the engine starts no update in the clear's cycle or the two after
it, so every operation queued before the clear starts with its mark. The count has seven bits, so its signed distance spans the inserts that
can fall between a decision and its hand-off, at most one for each result
slot, queued update and running operation.


Throughput
==========

The sustained rate is limited by bank conflicts between the two lookups of
neighbouring descriptors and by the engine's bank use. A first queueing
estimate, with uniform keys, one insert per 64 descriptors and 85%
occupancy, is in the table. The cycle-level model of the scheduler, pools,
coalescing, credits, bank latency, engine operations and result buffer
replaces these figures. You run it with ``make model-py``, and its figures
with their command and what the model leaves out are kept in the *Throughput
Model* document.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 16 30

   * - Workload
     - Banks
     - Pools
     - First estimate
     - Model
   * - Uniform keys, 1 insert per 64, 85% full
     - 8
     - 6
     - 0.98
     - not yet entered
   * - Uniform keys, 1 insert per 64, 85% full
     - 6
     - 6
     - 0.93
     - not yet entered
   * - Uniform keys, 1 insert per 64, 85% full
     - 8
     - 4
     - 0.94
     - not yet entered
   * - Uniform keys, 1 insert per 64, 85% full
     - 6
     - 4
     - 0.86
     - not yet entered
   * - Few VNIs, one dominant flow
     - 8
     - 6
     -
     - not yet entered
   * - Burst, free banks: longest latency (cycles)
     - 8
     - 6
     - 10
     - not yet entered

The targets are 0.90 descriptors per cycle sustained at 8 banks (0.85 at 6),
one per cycle peak with free banks, and a result within 12 cycles. The
testbench measures the same three figures on the RTL (``sustained_permille``,
``peak_permille`` and ``bd_latency_cycles``).


Table updates
=============

The insertion and displacement engine is the only writer of the table. It runs
one operation at a time and each operation reads before it writes, so no
update is lost. Its sources, in priority order, are:

#. a CPU command from the register port,
#. a sweep step, when one is due and four notification slots are free,
#. a descriptor update, in order from the result buffer.

An operation that can notify starts only with a free notification slot.
Notifications are never dropped, so with the queue full the engine waits.

The engine drives up to two bank requests per cycle on lanes 0 and 1. They are
always granted and their responses return on the same lanes. Only lane 0
writes. The engine is placed up to about 150 um from the die center and up to
270 um from the result buffer, so every signal that leaves it or arrives from
afar passes a register with no logic behind it. A request is decided into an
issue register, copied into the ``eop_`` output register, and granted at the
request crossbar in the next cycle. Its response is registered when it
arrives. A request that depends on a response therefore goes out seven cycles
after the request it waits for, and requests that depend on nothing go out in
consecutive cycles. The lanes' banks still reach the scheduler from a register
in the grant cycle, so the lanes are always granted.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Signals
     - Direction
     - Registers on the way
   * - ``eop_*``
     - out
     - issue register, output register
   * - ``erp_*``
     - in
     - arrival register
   * - ``upd_valid``, ``upd_key``, ``upd_value``, ``upd_candidates``
     - in
     - ``upd_`` register in the result buffer, engine input register.
       ``upd_valid`` is a one-cycle pulse.
   * - ``upd_ready``
     - out
     - take register, output register, result-buffer input register. A
       one-cycle pulse.
   * - ``eng_key_valid``, ``eng_key``, ``bcast_*``
     - out
     - output register, result-buffer input register
   * - ``cmd_valid``
     - in
     - engine input register. ``cmd_ready`` is a registered one-cycle pulse,
       and the engine ignores ``cmd_valid`` after a take until it has fallen.
   * - ``tables_ready``, ``age_limit``, ``path_limit``, ``sweep_enable``,
       ``sweep_interval``
     - in
     - engine input register
   * - notification word
     - to the queue
     - notification register, counted as a used slot

The failed-insert filter's query from the decision stage stays combinational,
as the decision needs its answer in the same cycle.

Key operation
-------------

Learns, moves and rechecks from traffic, and the CPU's ``ADD``, ``DELETE``
and ``LOOKUP``, are key operations on a kind and key.

#. Both candidate buckets are read in one cycle with the key compared.
#. If the key is found in either bucket:

   * traffic with the same value does nothing,
   * traffic with a different value does nothing to a static entry, and
     rewrites a dynamic one with the new value, age 0 and ``HIT_SET``, then
     notifies ``MOVE``,
   * ``ADD`` rewrites the entry in place with the command's value and static
     flag (a VNI mapping is always static), age 0 and ``HIT_SET``,
   * ``DELETE`` writes zero data with ``HIT_CLEAR``,
   * ``LOOKUP`` returns the entry.

#. If it is not found, ``DELETE`` and ``LOOKUP`` end with "not found". A
   traffic key in the failed-insert filter does nothing. Otherwise the entry
   (valid, kind, static, age 0, key, value) is written with ``HIT_SET`` into a
   free way. The bucket with more free ways is used, then bucket a, then the
   lowest free way. A way with an uncorrectable error is not free.
#. If both buckets are full, the engine searches a displacement path.

A move therefore gives one notification however many descriptors reported
the old address, and a move queued behind a learn that displaced its key
finds the key where it now is.

The first read returns the data of the way at the victim pointer in each
bucket. When traffic finds its key in that way, the value is compared from
this read. Otherwise the matching way is read once more for its value. The
value compare is made as the response is registered, and the engine's own
filter compare is registered while the key read is on its way.

Displacement
------------

The path search uses reads only and takes up to ``path_limit`` steps (1 to 8,
reset 8). At each step the engine picks a victim way in the current full
bucket that is not static, not uncorrectable and not already on the path,
with a rotating choice. Every bucket read of the search is made at the victim
pointer, so the victim's entry usually comes with the bucket read. Only a
victim at another way is read on its own. The victim choice, which compares
the bucket with every slot already on the path, is registered before a step
acts on it. The victim's key is registered, its hash bits are registered, and
the bank arithmetic of ``vtep_pkg::candidates`` fills a third register, so the
XOR trees and the scaling fall in separate cycles. The key register and the
victim's entry register load under flags that the state machine decodes from
its next state and registers, so their wide load enables start at a flip-flop.
They therefore also load where the value is not used. An idle engine loads the
command's key in every cycle, and only a command start leads from idle to the
hash states. A pick loads the entry at the victim pointer even when the
victim's own read is still to come, and that read loads it again. An assertion
holds the split hash to the package function. The victim's other candidate
bucket is then read. If it has a free way the path ends. Otherwise the search
continues from there. No slot is used twice. The search works on lane 0 reads
only, so a search that must start in bucket b, because bucket a holds no
movable entry, reads bucket b again. CPU key operations hash their key in the
same two cycles.

The moves then run backwards from the end of the path. The last resident is
written into the free way with ``HIT_CLEAR``, from the read that chose it,
in the cycle after the search ends. The other residents are read again on
lane 1, last first, one per cycle, and each response is written on lane 0 in
the next cycle. A read that would meet that write in one bank waits a cycle.
Each of these writes overwrites the previous resident's old slot with
``HIT_CLEAR``, and its response gives that slot's old hit bit. If it was set,
a ``HITSET`` on lane 0 follows on the moved copy's new slot after the last
write. Finally the new key is written into the first slot with ``HIT_SET``,
and the old hit bit of the first displaced entry, from that write's response,
is carried in the same way. Entries keep their age when moved. No sweep step
can run between a copy and its ``HITSET``, and a lookup only ever sets a hit
bit, so the later ``HITSET`` gives the same hit bits as an immediate one.

Each entry is written to its new slot before its old slot is reused, so a key
is held twice only while it is being moved, and then in two identical copies.
The decision counts two matching copies as one hit. The hit bit follows the
entry rather than the slot, so a displaced idle binding ages out on time and
an active one is not aged out.

If the search fails, nothing is written. A traffic learn notifies
``INSERT_FAIL`` and puts the key into the failed-insert filter. A CPU ``ADD``
ends with "table full" and neither notifies nor touches the filter.

Failed-insert filter
--------------------

The filter holds the last eight keys whose learn failed, replacing the
oldest. It stops later descriptors of such a key from repeating the search
and the notification. It is cleared whole whenever an entry is deleted (by
the CPU, by an age-out or for an ECC error) and at the end of every sweep
pass, so a key blocked by full buckets is learned once room appears.

Sweep and scrub
---------------

The sweep walks every bucket of every bank, bank 0 first with the bucket
index counting fastest. With ``sweep_enable`` set and ``SWEEP_INTERVAL`` not
0, one bucket step falls due every ``SWEEP_INTERVAL`` core cycles. A due step
waits for an idle engine and four free notification slots, and due steps do
not accumulate. A sweep stopped by ``sweep_enable`` 0 or an interval of 0
keeps its place and resumes at the next bucket, and a core reset starts it
again at bank 0, bucket 0. A step takes 9 core cycles of the engine for a
bucket with nothing to write, about 15 plus one for each rewritten way
otherwise, and about 10 more for each way that ages out. Two steps start at
least 10 cycles apart, so below an interval of 10 a pass takes about
``NUM_BANKS`` x 256 x 10 cycles. Sweep steps come before descriptor updates,
so below an interval of 24 the sweep can hold the engine until descriptor
updates stop and ``desc_ready`` stays low. Keep ``SWEEP_INTERVAL`` at 24 or
more while descriptors arrive. A pass is ``NUM_BANKS`` x 256 steps, which at 8
banks and the reset interval of 4,096 is 8,388,608 cycles (about 7.9 ms).

A step reserves four notification slots, so its decisions are never held
behind back-pressure, and then issues a ``SWEEP`` of the bucket, which
returns and clears the four hit bits. Each way is then handled on its own:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Way as read
     - Action
   * - Uncorrectable
     - Zero written with ``HIT_CLEAR``, ``ECC_DELETE`` notified, filter
       cleared.
   * - Empty, with a corrected error
     - Zero written.
   * - Static (VNI mappings included), corrected
     - Way read and written back corrected, ``HIT_KEEP``.
   * - Dynamic, hit bit set
     - Age becomes 0.
   * - Dynamic, hit bit clear
     - Age incremented.
   * - Dynamic, new age at least ``age_limit``
     - Zero written with ``HIT_CLEAR``, ``AGE`` notified, filter cleared.
   * - Dynamic, age or correction changed
     - Way read and written back with the new age, ``HIT_KEEP``.

For a dynamic entry the new age is found first (0 after a hit, else one
more), and then at most one of the last two rows applies. Nothing is written
for a way that none of the rows writes. At the end of a pass the filter is
cleared.

The ways are not handled strictly one after another. After the ``SWEEP``
response, the step issues, one per cycle, a ``READ`` of every way that it
rewrites or deletes for an ECC error and the write of every empty way with a
corrected error. These requests end before the first ``READ`` returns, and
each way is written in the cycle after its ``READ`` response arrives, with
``ECC_DELETE`` notified then. Ways that age out follow one at a time, because
the delete's response decides whether the entry comes back (see below). The
delete of such a way is issued in the cycle after its ``READ``, and both
responses are awaited together. Within a step, ``ECC_DELETE`` notifications
therefore come before ``AGE`` notifications, each in way order.

An idle binding is deleted at the ``age_limit``-th step on its bucket without
a hit, counting from the step that found its last hit. With the reset values this is between 7 and 8 passes after
the last descriptor of the station (55 ms to 63 ms).

A lookup can still hit an entry after the ``SWEEP`` has sampled its bucket.
The age-out delete returns the slot's old hit bit, and the engine waits for
it before it notifies. If the bit is set, the entry is written back with age
0 and ``HIT_SET``, and neither ``AGE`` nor the filter clear follows. An age
write uses ``HIT_KEEP``, so a late hit survives it and resets the age at the
next step.

The sweep writes back every entry that it read with a corrected error, so a
single upset in a static VNI mapping is scrubbed before a second one can make
it uncorrectable.

Register-port commands
----------------------

The CPU commands, their outcomes and the result registers are given in the
*VTEP Learner Interface*, section "Commands". ``ADD``, ``DELETE`` and
``LOOKUP`` are key operations. ``READ_RAW`` is a ``READ`` of one way and
``WRITE_RAW`` a ``WRITE`` with ``HIT_KEEP`` and the flip mask described under
`SEC-DED code`_.


Overlapping lookups and updates
===============================

Lookups read the table while the engine writes it, so a descriptor can see
the table before or after an update of an earlier descriptor of the same key.
Four rules make the outcome well-defined:

* Every key operation reads both buckets again and decides on what it finds.
* Every write of a changed MAC binding is broadcast, and a ``HIT`` that
  overtook it is rechecked.
* Moves copy before they overwrite, and two identical copies count as one.
* Hit bits are sampled, set and cleared in one stage in operation order.

Leaving aside the sweep and CPU commands, whose place in that order is free,
the table and the notifications then end as if the descriptors had been
handled one at a time in acceptance order. Only the status of a descriptor
that overlapped an update of its own key may differ. The allowed
outcomes for every such case, and for CPU commands against traffic, are listed
in the *VTEP Learner Interface*, section "Where requests meet".

The update rules are model-checked in Murphi at the smallest size at which
requests collide and a displacement is forced: three banks of one bucket with
two ways, and keys with chosen candidate pairs. One model covers the messages
between lookups, the engine, the sweep and the notification queue, and a
second the engine's read-then-write pipeline cycle by cycle with hit bits. You
run both with ``make model``. What they cover, what they leave out and what
they found are recorded in the *Protocol Models* document.


Register-port crossing
======================

The register file lives in ``cfg_clk``. Writes to ``CONTROL``,
``SWEEP_INTERVAL`` and ``COMMAND`` cross to ``core_clk`` through one toggle
channel, with the two-flop synchronizers behind ``vtep_sync``, to the core
half (``vtep_command_sync``). The core half holds the core copies of
``CONTROL`` and ``SWEEP_INTERVAL`` and one command register, and acknowledges
the transfer with a toggle back. It never waits for the engine, so the
acknowledge waits only for the crossing. A command that arrives while the cfg
side was busy is dropped and reported as overrun. The engine copies the whole
command when it takes it and finishes from its copy. It registers
``cmd_valid`` on arrival and answers with a one-cycle ``cmd_ready`` from a
register. The core half drops ``cmd_valid`` when ``cmd_ready`` arrives, and
the engine takes no command until it has seen ``cmd_valid`` low again, so a
command is never taken twice. The command fields stay in the command register
until the command completes, so the engine copies them without a register of
its own. Completion, with the outcome and the result data, crosses back by a
second toggle, and the cfg side then clears ``busy``.

The core half is reset from ``cfg_rst_n`` synchronized into ``core_clk`` on
both edges. Its reset then acts on core edges like any other synchronous
signal, so the engine copies either the whole command or none of it, and a
command is executed whole or not at all. Because the engine sees
``cmd_valid`` one cycle late, it can still take a command in the cycle after a
cfg reset has cleared it. The fields are still those of that command, so it is
executed whole and, like a command already taken, not reported. A core reset
does not touch the core half, so it can only hold off new commands and can
never cut an acknowledge short.

Every word that crosses under a toggle stays stable from the toggle until the
other side has taken it, whichever reset is asserted, and the crossing
exceptions of the constraints rely on this. The transfer register
(``xfer_target``, ``xfer_wdata``, ``xfer_busy``) and the drop flag
(``xfer_dropped``) have no reset. The staging registers keep their reset
values, but a cfg reset that meets a transfer in flight clears them one
``cfg_clk`` edge late, because the core half can still take them until the
reset has passed its synchronizer, which takes at most four ``core_clk``
edges, so the crossing needs the clock ratio given in the *VTEP Learner
Interface*, section "Clocks". The engine clears ``cmd_outcome``,
``cmd_result_data`` and ``cmd_result_info`` in a core reset only while it
holds a command. A command cut short by a core reset therefore reports
outcome 0, and a finished one keeps its result words until the cfg side has
loaded them.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own clock (``u_core_reset_sync`` and
``u_cfg_reset_sync``, both ``vtep_reset_sync``). These are the only flip-flops
with an asynchronous reset, they stay out of the scan chains, and
``scan_mode`` bypasses them. Every other flip-flop has a synchronous
active-low reset or none, and the metadata bus stages have none.

Minimum lengths
---------------

``core_rst_n`` must be held for at least 4 ``core_clk`` cycles. The
asynchronous assertion can fall just after an edge, which loses up to one
cycle. A register behind a clock gate is reset only through an edge that its
gate lets pass, and the gate samples its enable in the cycle before, which
takes a second edge. A third edge resets the register, and the fourth cycle
is kept in hand. Every pipeline and queue in the core is cleared by that edge,
because they all reset synchronously, and the clearing of the SRAMs continues
for 256 cycles after the release.

``cfg_rst_n`` must be held for at least 4 ``cfg_clk`` cycles plus 4
``core_clk`` cycles. The cfg side needs 4 of its own cycles for the same
reasons. The core half sees the reset through its own two-flop synchronizer
in ``core_clk``, which takes up to three core edges to pass it and one more to
act. The sum holds whatever the ratio of the two clocks.

Effect
------

A core reset alone restarts the descriptor path, the results, the
notifications, the engine and the table. Descriptors in flight are lost
without a result. The core half of the register port and the metadata bus are
untouched. A cfg reset alone restarts the register file and the core half. A
command already taken by the engine completes but is not reported. Both
together have the effect of each. What each port accepts during and after a
reset is given in the *VTEP Learner Interface*, section "Resets".

The testbench applies each reset alone in mid-traffic, both together, each at
its minimum length from a random start state and in each cycle of a register
transfer, and makes an access in the first cycle after each reset ends.


Modes
=====

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - ``core_clk`` at 941 ps, ``cfg_clk`` at 10 ns, ``scan_en`` and
       ``scan_mode`` at 0.
   * - ``shift``
     - Both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1.

In ``shift`` the reset synchronizers are bypassed and every clock gate is
open, through its test-enable pin, which ``scan_en`` drives. There are eight
chains, chain *i* from ``scan_in[i]`` through ``u_bank``\ *i*, and the flow
stitches the top's own flip-flops in after the partition.

The tester drives both clocks in phase in ``shift``, so chain links from one
clock to the other are timed as ordinary paths. The cfg_clk flops are clocked
about 540 ps before the core_clk flops, so a link from cfg_clk into core_clk
missed hold by 461 ps (run learner-r21). The flow therefore stitches the
cfg_clk groups after every core_clk group, and the chains pass only from
core_clk into cfg_clk. The functional crossings of
the register port, which end on the D pins of the receiving flops, are not
captured while ``scan_en`` is 1, but the kit's scan flop keeps its check on D.
They keep the bound of ``func`` (one core_clk period) and have no hold check
in ``shift``.


Size and bank count
===================

``NUM_BANKS`` is the sizing parameter. It is planned at 8 and allowed from 6
to 8, and the sustained target at 6 banks is 0.85 descriptors per cycle. It
is set after the first synthesis to come nearest to 194,000 placed cells and
32 macros, against a first estimate of about 22,000 cells per partition and
18,000 at the top. Function is never padded or cut to reach a size. If the
design is still off its estimate at 8 banks, the planned size is corrected
here. The synthesis size check is bounded by the planned cell counts in the
sign-off limits (44,000 for the partition and 36,000 for the top).

``NUM_BANKS`` is 8. The first synthesis at 8 banks gives 11,295 cells for the
partition (10,833 without buffers and ties, 1,518 flip-flops) and 72,910 for
the top without its partitions (about 66,400 without buffers and ties, about
12,300 flip-flops). After placement the partition has 12,489 cells (run
bank-p7) and the top 81,104 (run learner-p6 and its successor, taps and
repair buffers included), so the block places about 181,000 cells against
the estimate of 194,000. Fewer banks would not come nearer: each partition
removed takes about 12,500 cells away. The split differs from the estimate,
so the planned sizes are corrected to about 12,500 cells per partition and
about 81,000 at the top. The top is larger than planned because its 32 result
slots, two pools, engine, failed-insert filter and notification queue hold
about 12,300 flip-flops, each mapped to a scan flip-flop whose only output is
inverted. The top's synthesized count is over the sign-off size bound of
54,000 (1.5 x 36,000), which stands as an open item.


Floorplan
=========

Partition floorplan
-------------------

The partition is sized from the first area estimate, to be recomputed from
the first synthesis. Its four SRAMs take 4 x 16.72 x 84.0 = 5,618 um2, and
about 22,000 cells at about 0.12 um2 each take 2,640 um2. At 52% utilization,
counting the macros, the partition needs 15,881 um2, which gives about 127 um
wide by 125 um high.

The port edge faces the center channel. The four SRAMs stand along the
opposite edge in two facing pairs, way 0 mirrored to face way 1 and way 2
mirrored to face way 3. The correction and compare logic of each pair sits
between its pin columns. The hit vector, the hit bits and the request and
response registers sit in the band along the port edge, which is about 41 um
deep beside the 84 um SRAMs. The pins are on M5 along the port edge with
``core_clk`` at its center.

Top floorplan
-------------

The partitions are placed in two rows of four. The south row is placed R0 and
the north row MX, so every partition's port edge faces the center channel.
Every channel is 12 um, and so are the south strip (descriptor, result and
notification logic, result buffer) and the north strip (register port,
crossing, configuration, scan). West and east margins of 10 um hold the
metadata bus's port-side buffers. This gives the die:

* width: 10 + 4 x 127 + 3 x 12 + 10 = 564 um,
* height: 12 + 125 + 12 + 125 + 12 = 286 um.

Like the partition, these figures come from the first area estimate and are
recomputed from the first synthesis. The top's logic came out at about five
times the estimate, so the floorplan script sizes each strip for its units:
65% of the rows before repair for the north strip and 25% for the south strip.
At 55% the south strip was 88% full after the clock tree, and legalizing the
tree's hold buffers stretched the repaired nets (runs learner-c6 and
learner-c7). At 45% it was 17.01 um high and a cut across it carried up to
1,018 nets (run learner-p22). At 35% it was 21.60 um high, and global routing
left 5,401 of overflow in it, on its horizontal layers west and east of the
center column (run learner-r13). At 25% it is 29.70 um high, and 298 are left
(run learner-r14, iteration 10).

The lookup pools, the scheduler, the crossbars, the decision stage and the
engine with its notification queue and failed-insert filter sit at the die
center in a column that takes the place of the middle vertical channel. The
column runs from the south strip to the north strip and is sized so that its
units fill 50% of its rows. Before, these units filled a center channel of
27.54 um along the whole die, spread over about 520 um, and a cut across the
channel carried up to 2,244 of their nets (run learner-c10). In the column
their nets cross its vertical layers instead, and the center channel is back
to 11.88 um for the crossbar trunks and their buffers. The column is 60.97 um
wide, which is over the 12 um channel limit and listed as open. The other
vertical channels are 11.99 um, the south strip 29.70 um and the north strip
11.88 um, for a die of 595.674 by 295.380 um and a core of 593.514 by
294.300 um (run learner-p26).

The partition's pins all lie on its own M5 tracks, so each partition's west
edge must lie on an M5 track of the top as well as on the site grid. The
margins and vertical channels are therefore whole multiples of 0.432 um (8
sites and 9 M5 tracks), and the floorplan stage stops if any partition pin
is off a track. On learner-p26 the edges followed the site grid alone, and six
partitions had every pin between two of the top's tracks (run learner-r15).
With the 0.432 um grid the vertical channels are 11.664 um, the margins
9.936 um. The floorplan stage sizes the column and the south strip from the
cells they hold, and on the present RTL the column is 61.776 um and the south
strip 33.480 um, for a die of 595.728 by 299.160 um and a core of 593.568 by
298.080 um (run learner-p35).

The result buffer's four slot groups each get a box of the south strip, filled
to 60%, two west and two east of a middle box for the buffer's own logic and
the descriptor input, filled to 55%. No two boxes overlap, because global
placement fills each box on its own. With the slots spread over the whole
strip, a north-south cut through the south strip crossed up to 3,823 nets,
3,520 of them inside the result buffer (run learner-c6), where the strip
offers the global router about 700 horizontal tracks on M2, M4 and M6. With
the groups and the taller strip the peak is 1,446 nets (run learner-c10).

The center channel's M2 and M4 carry about 580 tracks across its 12 um
(333 at the 36 nm M2 pitch and 250 at the 48 nm M4 pitch), which cannot hold
both crossbars. A partition has about 205 request and 160 response wires. The
crossbar trunks therefore run on M6 over the port-side band of each row, and
the center column keeps the crossbar cells, the pools and the scheduler. The metadata bus runs on M6 over the outer band of the north row, where
its 512 wires take about 33 um at the 64 nm M6 pitch. Its two stages
(``u_md_stage1`` and ``u_md_stage2``) sit in the north row's first and third
vertical channels, at x = 139 um and x = 457 um, so its segments are about 139,
318 and 139 um long. Its pins sit on the west and east edges at that band.

The flow holds no net to a layer, so the global router runs with its
resistance weighting, which moves the long nets between the partitions and the
column to M6 and M7. Without it, the bus segment from the column's repeaters
to the second stage was routed over M2 to M7 on about 2.5 times its 146 um
bounding box, with up to 884 ps of slew at the stage (run learner-r21). With
it, setup on the global routes improved by 44.6 ps at the same overflow (run
learner-r22).

The global router treats M6 as a transition layer, since its vias are wide,
and halves it in every gcell under a macro obstruction on M5. The partition's
abstract covers M5 with one rectangle, which left the trunks about 4 of the 9
M6 tracks of each gcell over the partitions and sent the nets between the
column and the nearer partitions' pins on detours of up to three times their
span. The global route stage therefore reads the abstract without that
rectangle and blocks M5 over each partition at the top instead, open at the
partition's M5 pins and supply straps. The detailed router sees the same
blockages, and the router's M6 capacity grows from 2.81 to 4.55 million
tracks in all (run learner-r34). The final stage adds the rectangle back to
the abstract in the top's database and removes the M5 blockages that lie
under it, so the final database holds the abstract as the partition's LEF
gives it. The blockages along each partition's outer edge stay, because they
reach past the abstract's obstructions, which leave 0.133 um at that edge and
1.08 um at each side open.

The descriptor, result and notification pins are on the south edge. The
register port, the scan pins, both clocks and both resets are on the north
edge, with ``core_clk`` at its center.

.. figure:: images/vtep_learner_congestion.png
   :width: 100%

   Global route overflow of the top after ten iterations (run learner-r31,
   before the M5 blockages over the partitions), drawn by
   ``make learner-congestion-map``. Grey boxes are the partitions,
   and each coloured gcell has overflow, red from 5. Most of it lies in the
   center channel where the crossbar trunks meet the column, in the south
   strip below the column's edges, and at the north ends of the north row's
   first and third vertical channels, which hold the metadata stages.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layers
     - Partition
     - Top
   * - M1 to M5
     - Signals, M5 power straps and pins
     - Signals
   * - M6, M7
     - Not used
     - Signals (crossbar trunks and metadata bus on M6), power via stacks
   * - M8, M9
     - Not used
     - Power mesh

The top is fed by VDD and VSS bumps, each on a 50 um pitch, with the M9 straps
running under each 16 um bump.

The top's grid is sized for its 1.7% share of the drop. Each net has a 2.0 um
M8 and M9 strap every 6.25 um, so several straps of its own net lie under each
bump, and a 0.288 um M7 strap every 5.4 um, so no M7 run to an M8 strap of
its net is longer than about 3.2 um. The M7 straps drop onto the M1 and M2 rails of the
channels through stacks held to two cuts, since wider stacks took 6% of the
M3 and M5 routing capacity. Over each partition, M6 straps of 0.288 um every
10.8 um and a pair across its middle join the partition's M5 supply straps to
the M7 straps. Sign-off's static drop check on the routed top reads 7.6 mV on
VDD and 10.0 mV on VSS against the 11.9 mV share (run learner-r21). The flow's
own analysis of the grid on an earlier placement gave 10.0 mV and 11.6 mV (run
learner-g9).


Clocking
========

``core_clk`` enters at the north edge center (x = 298 um), runs down the
center column to the center channel and branches to four taps at
the column centers. Each partition's clock pin is at the middle of its port
edge, so each tap feeds the two partitions of its column and the top's
registers nearby. The top's tree is balanced to the partitions' insertion
delay, and flat timing across the hierarchy is the proof. ``cfg_clk`` enters
on the north edge and serves only the north strip.

The partition's timing views are written from an SDC with no driving cell on
``core_clk``, one corner per OpenROAD run. A driving cell there would make
every arc out of a partition about 25 ps late at the top, which is more than
the 10 ps hold margin that the partition keeps for the difference between flat
and level timing.

Clock gates are instantiated only through ``vtep_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. They are used on
wide register groups with an enable: each result-buffer slot, each group of 16
buckets' hit bits and the configuration registers. The metadata bus stages and
the synchronizers are never gated.

At the top the tree stage swaps every gate for ``ICGx4_ASAP7_75t_L``, which has
the same pins and function, and gives the gates of each column and region a
root of their own in that region, so that the registers behind a gate are
clocked near the ungated registers beside them (run learner-c12).

The center column's registers and its clock gates get a root each, fed from
the trunk above the die center, because the column exchanges data with every
partition and every strip. Hung on the roots of two taps by their position,
one unit's registers there were clocked up to 227 ps apart at FF (run
learner-c15). Each root's tree is built on its own, so the tree stage then puts
LVT delay buffers ahead of every root whose registers are clocked, on average
at SS, more than half a stage before those of the latest root, and balances
the partitions to the column's registers. This left the roots' means between
695 and 729 ps at SS, and hold at FF at +9.7 ps after the tree's repair, with
3,040 hold buffers in place of 9,004 (run learner-c18).

Each metadata bus stage gets a root of its own at the middle of its region,
fed from the tap of its column like the region roots. The stages' 512
registers each had shared the north roots of their columns with the north
strip, whose leaves drove 33 to 40 of the first stage's registers up the
narrow channel, with up to 77 ps of slew at SS on placement parasitics (run
learner-c20), and two registers of the second stage were clocked 98 ps apart
at FF on the global routes of learner-r18. After the trees are built, the
stage copies the driver of every clock net with a sink over 50 ps of slew at
SS and gives the copy the sinks beyond the median along the net's longer
side, in two rounds, so that the tree keeps its depth. On learner-c21 the
worst clock pin then reads 61.9 ps at SS on placement parasitics, against
76.8 ps on learner-c20, and 126 pins stay over 50 ps, 125 of them in the first
stage, whose leaves were split before legalization and hold repair, so the
later moves brought some back over the bound, and sign-off read 66.3 ps at
TT on the routed top (run learner-r21). The stage's own reading of a pin's
slew can stay under the bound where the saved database, timed again in a new
session, is over it, and the cause has not been found. The stage therefore
also splits every leaf with more than 24 registers over more than 20 um and
every leaf of the metadata stages longer than 15 um, and runs the splits a
second time after the last legalization. On learner-c24 the worst clock pin
then reads 45.5 ps at SS on placement parasitics, with none over 50 ps.


Budgets
=======

Partition boundary
------------------

Both sides of the partition boundary are registered. Inputs arrive at 80% of
the period and outputs leave by 30%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Top
     - Partition
   * - Top to request register
     - 753 ps (80% of 941)
     - 941 - 753 - 30 = 158 ps
   * - Response register to top
     - 941 - 282 - 30 = 629 ps
     - 282 ps (30% of 941)

The 30 ps is the setup uncertainty. At the partition's outputs, 282 - 30 = 252
ps cover a clock-to-output and a port buffer of about 104 ps at SS, which
leaves more than the +60 ps placement margin. An output budget of 15% would
have left only 111 ps. The 158 ps on the input side cover the port buffer, the
wire to the request register and its setup.

Ports
-----

The external delays are the port budgets of the requirements, which the
sign-off limits hold. The share left inside the block is the period less the
delay and the 30 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - External delay
     - Inside the block
   * - ``desc_*`` in and out
     - 380 ps
     - 531 ps, up to the input register beside the pins
   * - ``res_*``, ``ntf_*``
     - 420 ps
     - 491 ps
   * - ``md_*``, each way
     - 470 ps
     - 441 ps for the 143 um end segments
   * - ``reg_*``
     - 5 ns
     - 4.97 ns

The port drivers are ``BUFx2_ASAP7_75t_R`` and the loads 5 fF.

Latency
-------

The result is due within 12 cycles of acceptance with free banks. The
pipeline uses all 12. Of the plan's two cycles in hand, one went to the input
register beside the ``desc_`` pins, which takes the VNI hash off the input
path, and the other is used by the pipeline described under `Lookup pipeline`_. With that limit, and with the metadata bus held to
exactly two stages, neither the lookup path nor the bus can be repipelined
freely to close timing.

Stage margins
-------------

Setup WNS must be at least +60 ps after placement, +30 ps after clock tree
synthesis and 0 after routing, at both levels. The RC correlation target
allows no slack to move by more than 25 ps from the pre-route estimate to
extraction, so +30 ps after the clock tree covers routing with 5 ps in hand.
The further 30 ps at placement covers the clock tree's skew and buffering,
which ideal clocks do not show. The correlation is judged on the 1,000 worst
paths of each level, with a mean error of at most 5%.

IR drop
-------

The static IR drop limit is 2.5% of each rail, at TT (0.7 V, so 17.5 mV) with
every SRAM taken at 3 mW. The drops of the two levels add, so the limit is
split between them:

* partition, from its M5 supply pins: 0.8% (5.6 mV),
* top, from the bumps to the partition pins: 1.7% (11.9 mV).

At 3 mW and 0.7 V each SRAM draws about 4.3 mA, so the macros alone draw about
17 mA from each partition's grid.

Threshold voltages
------------------

Flip-flops and the clock tree use LVT and hold buffers use RVT. SLVT cells are
used only by timing repair and make up at most 35% of the cells.


Verification
============

The self-checking top-level testbench is written from this document and the
*VTEP Learner Interface* by an engineer other than the RTL's author, and a
transaction-level reference model checks the rules of this document. The
testbench has at most 12 runs, which take under 40 seconds together. The
partition is tested where it stands, through the top's testbench. Its runs, and
the review finding that each covers, are listed in the *Verification Plan*.
