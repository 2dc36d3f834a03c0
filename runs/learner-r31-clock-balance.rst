Clock balance on the global routes, and the ECO's memory (learner-r28 to learner-r31, learner-e4, learner-e5)
=============================================================================================================

The top's tree stage balances its roots on placement parasitics, and on the
routed learner-r21 sign-off found port registers 76.9 ps from the mean at SS.
Runs learner-r28 to learner-r31 balance the roots again on the global routes
of learner-c24. Runs learner-e4 and learner-e5 run the ECO stage on
learner-r21 with a retry for the router's DRT-1231 stop. Both ECO runs ran
out of memory, so the final stage still reads the route itself.

Which parasitics predict the routed clock
-----------------------------------------

A probe of learner-r21 (not a project check) times the same tree three ways:
placement parasitics and global-route parasitics on learner-r20's database,
and the flow's extraction on learner-r21's final database. The figures are
the mean clock arrival at SS of the top's registers in each placement region
and the arrival at each partition pair's clock pin.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - placement
     - global route
     - extracted
   * - center column
     - 7,922
     - 705.0 ps
     - 650.6 ps
     - 666.1 ps
   * - descriptor input (south strip)
     - 948
     - 708.7 ps
     - 601.1 ps
     - 587.6 ps
   * - result groups 0 to 3
     - 4 x 1,112
     - 706.1 to 741.4 ps
     - 576.2 to 621.2 ps
     - 575.1 to 619.2 ps
   * - metadata stages 1 and 2
     - 498 and 510
     - 721.7 and 722.4 ps
     - 639.7 and 617.7 ps
     - 623.8 and 600.4 ps
   * - partition clock pins, columns 0 to 3
     - 
     - 491.5 to 512.0 ps
     - 416.4 to 505.9 ps
     - 399.8 to 492.2 ps

Placement parasitics put every group within 36 ps of the others. The global
routes read each group within 24 ps of extraction, and both show the column
about 60 ps after the south strip. On the global routes the top's port
registers lie from -56.4 ps to +46.1 ps around the mean of the top's
registers, the widest spread among the descriptor input's registers, which
hang on two taps' roots.

The balance
-----------

The global route stage now routes once, times the tree on those routes, adds
or removes delay stages (LVT BUFx4, about 30 ps each) ahead of each root and
each column's partition pair toward the mean arrival of the top's registers,
legalizes the new stages alone and routes again.

learner-r28
  The first run, beside learner-e4, was stopped by the kernel for memory in
  its first global route. The stage still passed, because the stage macro
  discarded OpenROAD's exit status and the database of learner-r27 stood
  under the same name in the copied build folder::

      bash: line 1: 30618 Killed                  env DESIGN=vtep_learner ... openroad ... groute_learner.tcl 2>&1
      test -s build/vtep_learner/11_groute.odb
      rc=0

  Both stage macros now remove the stage's database first and keep the exit
  status. A stand-in ``openroad`` that kills itself fails the new macro
  (make exits 2 and leaves no database) and passes the old one (make exits 0
  on a stale database).

learner-r29
  The balance moved 14 stages out and 3 in, then routed the changed nets
  incrementally. With 850 congested gcells left, the incremental route kept
  rerouting nets in the congested cells and had not ended after 50 minutes;
  the run was stopped.

learner-r30
  A first route of two congestion iterations in place of ten, to save time,
  read the tap-fed roots 519 to 552 ps, where ten iterations had read 587 to
  677 ps, because the clock nets take their detours only in the later
  iterations. The run was stopped after its plan, which would have moved the
  wrong way, and the first route is now the full one.

learner-r31
  The first route of ten iterations gave learner-r27's figures again. The
  plan took 14 stages out (four ahead of the first metadata stage, eight
  ahead of three partition pairs, two ahead of tap roots) and put 3 in, and
  the second global route gave:

.. list-table::
   :header-rows: 1

   * - figure (global routes, SS)
     - learner-r27 (no balance)
     - learner-r31
   * - mean arrival of each root's registers
     - 587.2 to 739.0 ps
     - 582.8 to 649.4 ps
   * - partition pairs with their 214 ps inside
     - 682.5 to 766.2 ps
     - 599.1 to 701.8 ps
   * - top's port registers around the mean of the top's registers
     - -45.2 to +124.6 ps (first metadata stage +90.1 to +124.6 ps)
     - -60.5 to +29.8 ps (metadata stages -60.5 to -25.5 ps)
   * - setup WNS, TNS
     - -285.0 ps, -75.7 ns
     - -278.1 ps, -43.8 ns
   * - hold WNS at FF, SS
     - -46.0 ps, -18.7 ps
     - -20.3 ps, -25.1 ps
   * - overflow (congested gcells)
     - 993 (850)
     - 940 (808)

The balance halves the spread of the roots and the worst port register's
distance from the mean, and setup TNS falls by 42%. It does not reach the
47.05 ps port skew limit, because the second route moves the clock nets
again: the second metadata stage lost 49.4 ps with no stage changed ahead of
it, and the first stage came out 36 ps earlier than its four removed stages
should give. Tap 1's partition pair (701.8 ps) had no delay stage left to
remove. The worst setup path now runs from the lookup-1 pool's clash bits
into ``u_bank6`` (-278.1 ps), whose pair is clocked earliest (599.1 ps),
and the worst in the other direction leaves ``u_bank1`` (-232.5 ps).
The port register figures come from the same probe as the table above, run
on both databases. The committed congestion map is now learner-r31's.

learner-r32
  An experiment outside the flow ran a second round on learner-r31's routes
  (5 stages added) and a third global route. The roots came out from 551.7
  to 641.0 ps and the partition pairs from 585.3 to 650.3 ps, setup -232.5 ps
  with TNS -50.0 ns, hold at FF -59.3 ps and at SS -64.7 ps, and 647
  congested gcells. The first metadata stage fell another 31.3 ps after a
  stage was added ahead of it, so the router's movement between runs
  outweighs a second round, and the stage keeps one.

Where the overflow lies
-----------------------

Of learner-r31's 808 congested gcells, 443 lie in the center channel, 151 in
the south strip and 147 in the north strip. In the channel they sit from
x = 200 to 266 um and from 320 to 400 um, in front of the port edges of
``u_bank1``, ``u_bank5``, ``u_bank2`` and ``u_bank6`` where the channel meets
the column (x = 267 to 328 um). Counted over those gcells, the nets are the
response crossbar's own nets (4,091 gcell crossings), repair buffers' nets
(2,213) and the partition buses (``rsp_data`` 754, ``req_key`` 659,
``rsp_ways`` 384): every partition's buses leave its pins on the channel side
and funnel into the column there. In the south strip the result buffer's
nets (3,162) fill the gcells, and in the north strip the repeaters of the
metadata bus (``md_middle``). Each congested gcell is over by one or two
tracks. This count is from the router's congestion report, read by a short
script that is not a project check.

The ECO's route
---------------

learner-e3 had stopped in the router with DRT-1231 on two pins. A probe of
the ECO's repairs on learner-r21 (the stage up to its legalization, not a
project check) shows that neither pin's cell was changed and that no new or
resized cell lies within 5 um of either in its own or the adjacent rows, so
widening the neighbourhood whose nets are routed again would not have caught
them.

learner-e4
  The stage caught the error, dropped the two nets' wires and called the
  router again in the same session. The router's memory had grown from
  23.2 GB to about 45 GB before the error returned, the second call passed the
  place of the stop (4,524 violations at 10% of the first pass) and the
  kernel stopped the run at 49 GB, 60% into the first pass (58,755
  violations)::

      Out of memory: Killed process 29155 (openroad.bin) total-vm:50518232kB, anon-rss:48988404kB

learner-e5
  The retry moved into make: an attempt that stops with DRT-1231 leaves its
  pins in ``13_eco.retry`` and the next attempt drops those nets' wires too.
  On 8 threads the first attempt stopped on the same two pins 4 minutes into
  the first pass at 22.3 GB and grew to 44 GB before the kernel stopped it.
  The second attempt, started by hand with the pins that the make loop takes
  from the log, passed the place of the stop with the same 2,262 violations
  at 10%, but reached 42.7 GB beside a 4 GB global route and was stopped by
  hand to keep that route alive.

The router starts from the whole routed top with its 18,986 violations, and
in both runs its first pass needed more memory than the machine's 47 GB.
learner-r21's own route, from global routes only, peaked at 46.1 GB on 12
threads. The final stage therefore still reads the route, and the ECO's
repairs (setup -286.6 ps, hold -13.1 ps before routing) stay unrouted.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - what stopped it
     - memory
   * - learner-e4
     - 12
     - kernel, 60% into the second call's first pass
     - 49.0 GB
   * - learner-e5, attempt 1
     - 8
     - kernel, after DRT-1231 at 10% of the first pass
     - 43.8 GB
   * - learner-e5, attempt 2
     - 8
     - by hand, after 10% of the first pass, no DRT-1231
     - 42.7 GB

Not run for this record: detailed routing of learner-r31 (its global route
leaves overflow), sign-off, and the project's own checks.
