Hand-off of LEARN_BLOCKED slots (bench-f1)
==========================================

Two faults of the failed-insert filter's stamps were found with directed
cases in ``displace``. Both sit in the result buffer's hand-off, which decides
whether a ``LEARN_BLOCKED`` slot goes back to the engine as a key operation.

Clears wrapped the stamp's distance
-----------------------------------

A clear advanced the filter's seven-bit insert count by eight, so that every
blocked slot decided before it would see its stamp reached. With the
notification queue held full, CPU deletes still run, and nine or more of them
between K1's decision and its hand-off took the signed distance past its
range: K1's slot passed with no operation although K9's failed insert had
evicted it, and no ``INSERT_FAIL`` for K1 came. A sweep of 1 to 17 deletes
missed it at 8 to 15.

The count now moves only on inserts, at most one for each result slot,
queued update and running operation between a decision and its hand-off, so
seven bits hold the distance. A clear sets the recheck flag of every blocked
slot decided before it, and the two prefetched hand-off words that cannot
show the flag yet are treated as flagged.

Blocked descriptors kept the engine busy
----------------------------------------

After one learn of another key, 3,000 descriptors in consecutive cycles, half
of them K1 (the filter's oldest key) with random addresses and half residents
with their own addresses, were accepted at 252 to 254 per 1,000 cycles. Every
queued or running operation counted as one that might insert, and every queued
operation of K1 as one that might write K1, so each K1 slot followed the one
before it into the engine.

Only operations of other keys count toward the stamp now, because an
operation of the slot's own key cannot insert while its entry stays. Leaving
every queued operation of the key out of the key compare as well gave 970 to
997, but lost a learn in ``backpressure`` (blocked learn overtaken by a filter
clear and a learn): a clear that fell after the blocked slot had passed let
the queued learn of the same key write the older address. The fix leaves out
only operations that were handed off for their stamp alone. Such an operation
carries its stamp, a clear that comes while it is queued marks it, and the
engine then decides it by the stamp, as if the clear came after the blocked
slots that passed behind it.

A queued operation and a clear
------------------------------

The stamp-and-clear case of ``displace`` puts a CPU delete's clear between the
hand-off of D1 (K1 handed off for its stamp behind a learn of another key) and
the engine's start of D1's operation, while D2 (K1 at another address) passes
the hand-off. K1 must end absent or at D2's address. On the first version of
the rule it ended at D1's address at 16 of 20 timing points at seeds 1 to 6:
the engine took D1's operation two edges after the clear, before the result
buffer's mark had reached the update fields, and decided it on the emptied
filter. The engine now starts no update in the clear's cycle or the two after
it, and the case passes with 16 of its 20 points in the window.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - RTL of be13d21
     - clears mended (8dfedb3)
     - both mended (ce903d5)
   * - K1 after 8 and 12 deletes (displace)
     - no ``INSERT_FAIL`` for K1
     - pass
     - pass
   * - blocked-key stream, per 1,000 cycles
     - 252 to 254 (seeds 1 to 6)
     - 243 to 259 (seeds 1 to 6)
     - 974 to 999 (seeds 1 to 12)
   * - stamp-and-clear case
     - not in the bench
     - not in the bench
     - pass at seeds 1 to 12 (fails at 16 of 20 points on 9eef4ca)
   * - ``workload``
     - 930 to 945 (seeds 1 to 9)
     - 930 to 945 (seeds 1 to 9)
     - 930 to 945 (seeds 1 to 12)

The last column is the RTL and bench of commit ce903d5 with the
stamp-and-clear case, on which every one of the twelve runs passes at seeds 1
to 12 (144 of 144). Sign-off's bench, coverage and mutants checks
on it (run with ``--only``) give 16 of 16 bench items, 99.6% of lines and
98.9% of branches, and 30 of 30 and 18 of 20 mutants, with the two control
survivors that the Verification Plan explains. The bench runs took 60 s in
that check, over its 40 s bar (pending). The clear of a sweep step goes
through the same registers and the same pause as a CPU delete's, but no
case puts one between a held operation's hand-off and its start.

