Protocol models
===============

Two Murphi models check the table update rules of the *VTEP Learner Specification*. They were
written before the engine's RTL. The message model covers lookups, the result buffer, the engine,
the sweep, the failed-insert filter and the notification queue, with each step taken as one atomic
message. The pipeline model covers the engine and the partitions cycle by cycle, with the
three-cycle bank latency and the hit bits. Both are checked with Rumur.

Both models use the smallest table at which requests collide and a displacement is forced. There
are three banks of one bucket with two ways each, and five MAC keys with fixed candidate pairs:

.. list-table::
   :header-rows: 1

   * - Key
     - Bucket a
     - Bucket b
   * - K0, K1
     - bank 0
     - bank 1
   * - K2, K3
     - bank 1
     - bank 0
   * - K4
     - bank 1
     - bank 2

With K0, K1, K2 and a dynamic K4 resident, a learn of K3 must move K4 into bank 2, or take a longer
path through both ways of banks 0 and 1. With K4 static in bank 1, the same learn fails and K3
enters the filter.

Running the models
------------------

Install Rumur from the Debian package (``apt-get install rumur``) and run ``make model`` from the
top of the repository. The target stops with a message if ``rumur`` is missing. It generates each
verifier into ``build/murphi/``, compiles it with ``cc -O2 -mcx16``, runs it on four threads and
fails unless the verdict is "No error found". CI does not run it.

``make model-counterexamples`` reruns each model with one rule switched back to its first form and
passes only if the model then finds the counterexample listed under Findings. This shows that the
checks can fail.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ``update_messages.m``, depth 22
     - about 3.1 million
     - 64 s
     - no error
   * - ``engine_pipeline.m``
     - 5,705,353
     - 157 s
     - no error

The whole target takes about four minutes. The message model's state count varies by a few
thousand from run to run, because its threads reach the depth bound in different orders.
``make model-counterexamples`` takes about 20 seconds.

Message model
-------------

``model/murphi/update_messages.m`` has two result-buffer slots and a notification queue of depth
two. Each descriptor carries K3 (the key that displaces or fails) or K4 with one of two addresses
(the key that moves and can be static). Its lookup reads both candidate buckets in one step and
decides HIT, MOVE, LEARN or a status with no update (STATIC_CONFLICT, LEARN_BLOCKED). Slots are
handed to the engine in order. The filler keys K0 to K2 are learned by descriptors that pass
through the result buffer at once, which the model allows only while no slot or operation holds
that key.

The engine runs one operation at a time. A key operation reads both buckets in one step and then
performs each write as its own step, so lookups and hand-offs fall between the writes of a
displacement. The path search tries every start bucket and every victim order, which covers any
rotating choice. The CPU adds K4 as static or deletes it. A sweep step takes any bucket, ages out
any set of its dynamic ways, reserves a notification slot for each way and may end a pass. The CPU
drains notifications at any time.

These properties are checked in every state:

* A present key has a copy in the table, and a key without a copy is not present.
* A key has one copy, except during a displacement, and two copies are identical.
* A lookup never misses a present key.
* A notification is never pushed into a full queue, and a command completion or broadcast never
  arrives when none is expected.
* Traffic never writes over a static entry.
* Every entry sits in one of its candidate buckets, and a key in the filter has both buckets full.
* Once no slot or operation holds a key, its dynamic entry carries the address of the newest
  descriptor of that key (review case 2 in both orders).

Rumur's deadlock check is on. The exploration is bounded at a depth of 22 steps, which reaches
both the displacement and the failed search. The full state space did not finish within 30 minutes
even at this size, so longer sequences are not checked.

Pipeline model
--------------

``model/murphi/engine_pipeline.m`` advances every unit by one core clock cycle per rule. Each bank
has a request register, the SRAM cycle and the hit-bit stage, and the response reaches the engine
three cycles after the request. A write changes the SRAM in the cycle after its request, so a read
in the next cycle sees it. Every sample, set and clear of a hit bit happens in the hit-bit stage in
operation order. The engine drives two lanes and always has priority. A lookup of K0, K3 or K4 can
start in any cycle in which both of its banks are free, and it sets the hit bit of every matching
way.

The table starts with K0 and K1 in bank 0 and K2 and K4 in bank 1, with every combination of hit
bits. The engine can then learn K3 (with its displacement) or sweep any bank, with an age limit of
two. A displacement searches with reads, then writes from the free way backwards, one write per
cycle. When a write's response shows that the overwritten slot's hit bit was set, the engine sends
HITSET to that entry's new slot on the second lane. A write to the bank of that HITSET waits one
cycle. A sweep step reads the bucket with SWEEP, and then handles each way in turn with a READ and a
WRITE.

A ghost bit for each key records whether the key was hit or learned since its last sweep sample.
The checks are:

* Every SWEEP sample of an entry equals its ghost bit, so a hit is never lost between a sample and
  a write-back.
* Whenever the engine and its requests are idle, every entry's hit bit equals its ghost bit. This
  is the OR of the old bit and the hits on the new copy for every moved entry. Free ways have no hit
  bit set.
* A key has one copy, except during a displacement, and two copies are identical, age included.
* When the engine is idle, no key that was hit since its last sample has been deleted.

Decisions
---------

The rules left the following open. The models and the RTL use these answers.

* The engine's current key (``eng_key_valid``) stays asserted until the broadcast of that operation
  has set the recheck flags. A hand-off in between would see neither. In the RTL the flags are set
  two cycles after the broadcast leaves the engine, and the hand-off also compares the broadcasts
  still on their way.
* A slot goes to the engine as a key operation when its recheck flag is set, or when the engine's
  current key operation has its key, whatever its decision. Only MISS_NO_LEARN slots are excluded,
  because ``learn_disable`` must not change the table.
* The recheck flag is cleared only when a slot is allocated, never at its decision, so a broadcast
  between the MAC lookup and the decision is kept.
* The search for a displacement path may start in either bucket. Once an update is loaded
  into the ``upd_`` register, it is held there until the engine's ``upd_ready`` returns.
* A displacement may write one slot per cycle without waiting for responses. The copy is always
  written before the slot it came from is reused. The operation ends when its last carry HITSET has
  been issued, and the next operation may start in the following cycle, because a later request to
  the same bank is handled after the HITSET.
* A sweep reads each way it deletes as well as each way it rewrites, because the AGE notification
  needs the entry's key and value.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule as first written
     - Counterexample
     - Fix
   * - ``eng_key_valid`` falls when the last write is done
     - K bound to B. D0 (K, A) is handed off and the engine starts the move to A. D1 (K, B) reads B
       and decides HIT. The engine writes A and drops its key before the broadcast is seen. D1 is
       handed off with neither recheck nor a key match, so K ends at A although D1 is newer.
     - Hold ``eng_key_valid`` through the cycle in which ``bcast_valid`` sets the recheck flags.
       The hand-off can instead compare ``bcast_key`` in that same cycle.
   * - Recheck and the key match apply only to HIT slots
     - The CPU adds K as static A. D1 (K, B) sees the static entry and decides STATIC_CONFLICT. The
       CPU deletes K, and an older update re-learns K at A. D1 is freed without an update, so K ends
       at A although the newest descriptor came from B. LEARN_BLOCKED fails in the same way.
     - Apply both conditions to every decision except MISS_NO_LEARN.
   * - A sweep delete stands whatever happens after the sample
     - K4 in way 1 is idle at age 1. The sweep of its bucket samples the hit bits and then spends
       about 12 cycles on way 0. A lookup of K4 sets its hit bit 13 cycles after the sample, and
       the delete clears it one cycle later. K4 is deleted and reported as aged while it is active.
       Reserving notification slots does not close this window.
     - The delete's response carries the old hit bit. If it is set, the engine writes the entry
       back with age 0 and HIT_SET, and sends no AGE notification. Lookups in the few cycles
       between the two writes miss and report LEARN, and their key operations find the entry.

Every displacement check passed. No displaced entry was lost or duplicated, every hit bit was
carried, and the DR-5 ordering of samples and sets held.

What the models leave out
-------------------------

* The message model has no lookup-1 and no VNI mappings (these are written only by the CPU and are
  static). It has no ``learn_disable``, no ECC errors, no CPU lookup or raw access, and no command
  overrun. The filler keys have one address each.
* The message model is exhaustive only to a depth of 22 steps. Rumur's liveness check is off,
  because it cannot be proven at the bound. Deadlock is covered only by the check that every state
  has an enabled transition.
* The pipeline model has one lookup per cycle, no lookups of K1 and K2, and learns only of K3. Its
  READ responses return every way's entry, where the RTL returns one selected entry and may need
  another READ to learn a victim's key. That only lengthens the search, and hits during the search
  are carried in the same way.
* Neither model covers resets or the register-port crossing (review case 3), the pools and their
  credit (review case 1), or sizes beyond two ways and three banks.
* The message model hands the engine's current key and the taking of an offer to the hand-off at
  once, and it never lets the hand-off pass slots while an offer waits. In the RTL the engine's
  key, ``upd_ready`` and the broadcast reach the result buffer through registers two cycles late,
  the hand-off reads slot words prefetched a cycle earlier, and the pointer passes slots without an
  update while the ``upd_`` register waits, comparing their keys with it. The argument that no
  such key is missed is given in the *VTEP Learner Specification*, section "Decision and recheck".
  It is checked by an assertion in the result buffer and by the testbench, not by either model.
* The pipeline model's engine sees a response three cycles after its request. The RTL's engine
  registers its requests and the responses once more and waits seven cycles. This widens the
  windows in which lookups fall between an engine read and its write, which the model explores at
  three cycles only. The carry and restore rules do not depend on the length of these windows.
  The RTL's sweep step also issues the reads of all ways that it rewrites before the first
  returns. That only moves writes that keep the hit bit, or clear it on an uncorrectable entry,
  which no lookup matches.
