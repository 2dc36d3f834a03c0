Two blocked keys at the hand-off (bench-f2)
===========================================

A stream of blocked descriptors of two keys of the failed-insert filter kept
the engine busy. K1 to K8 fill the filter (K1 the oldest), one learn of a new
station follows, and then 3,000 descriptors in consecutive cycles, half of
them K1 or K2 with random addresses and half residents with their own
addresses. Every K1 and K2 descriptor reported ``LEARN_BLOCKED``, as it
should, but nearly every one went to the engine, and the stream was accepted
at 290 to 311 per 1,000 cycles against the Verification Plan's 900.

Held operations counted as possible inserts
-------------------------------------------

A blocked slot goes back to the engine when the filter's count, plus one for
each queued or running operation of another key, reaches the slot's stamp.
The learn brought the first K1 and K2 slots to their stamps, and they were
handed off for their stamps alone. From then on each K1 slot counted the
queued operations of K2 as possible inserts, and each K2 slot those of K1,
although neither can insert while its own entry stays.

Such a held operation now counts only if its own entry can leave first, that
is, if its stamp is within the count plus the operations ahead of it that may
insert. The result buffer judges the engine's operation, the update register
and the queue in that order. Counting no held operation at all would be wrong,
since a held operation can insert once the operations ahead of it can evict
its entry. The second new item of ``displace`` (K9 fails, K1 and K2 follow
while both are still in the filter) shows it. On a copy of the RTL that
counts no held operation, only two ``INSERT_FAIL`` notifications came (K9 and
K1) and K2 ended unblocked, in 3 or 4 of the 4 rounds at seeds 1 to 4.

The engine's flag lagged its key
--------------------------------

With that change alone the stream still ran at 339 at seed 3. The engine
shows a taken update as its current key in the cycle its ``upd_ready``
arrives, but the result buffer's copies of the operation's held flag and
stamp followed a cycle later. A held K1 operation taken behind an ordinary
one therefore showed for one cycle as an open operation of K1, a K1 slot at
the hand-off went to the engine as a key operation, the K1 slots behind it
followed, and they counted toward K2's stamp. In that cycle the flag and
stamp are now read from the update register.

Results
-------

Bench ``displace``, item ``two_blocked_keys_permille`` (from the first
acceptance of the 3,000 descriptors to the last). Bench of commit bff9f85 on
each RTL.

.. list-table::
   :header-rows: 1

   * - seed
     - RTL of 5a54ac0
     - held operations judged in order (5c66579)
     - with the engine's flag from the update register (ca1c433)
   * - 1
     - 304, fail
     - 996
     - 996
   * - 2
     - 299, fail
     - 993
     - 993
   * - 3
     - 290, fail
     - 339, fail
     - 977
   * - 4
     - 311, fail
     - 961
     - 961
   * - 5 to 8
     - 291 to 306, fail
     - 960 to 998
     - 960 to 998
   * - 9 to 12
     - not run
     - not run
     - 935 to 996

The one-key stream of the same run reads 974 to 999 at seeds 1 to 12 on
ca1c433. The ``INSERT_FAIL`` order item passes on 5a54ac0 and on ca1c433. The
twelve runs pass at seed 1 on ca1c433 in 41.5 s with ``make sim``. On 5c66579, with
the runs on two cores of their own, they took 36.96 s, against 35.0 s for
the bench of 5a54ac0 under the same conditions.

To keep seed 1, which CI runs, on the failing path, the stream puts one K1
and one K2 descriptor right behind the learn and stays random after them.
With a purely random stream the RTL of 5a54ac0 passed at seed 1 (998) and
failed at seeds 2 to 4.

Not run
-------

The mutants and coverage of the changed result buffer are the sign-off
run's, named in the README; this record ran no mutant.
