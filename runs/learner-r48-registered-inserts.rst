Layout of the registered possible inserts (learner-p37, learner-c30, learner-r48)
=================================================================================

The RTL of commit f9066e9 judges which queued and running operations may
insert into the failed-insert filter a cycle ahead, from the next state of
the engine's operation, the queue and the count, and keeps the judgement in
registers; only an operation handed off in the cycle before is judged in its
own cycle. The hand-off is the same as with the RTL of ca1c433 in every
cycle of every Verilator run, which a simulation-only block checks. It was
taken by make through placement with the flow of 13be736 and through the
clock tree and the global route with the flow of c9e010f (the metadata
stages' long inner nets split, the port registers balanced at SS and FF and
measured at SS, TT and FF), on the partition views of bank-r15. It has not
been routed in detail: the detailed route takes about 2 h 10 min on 12
threads, and the session had less time left than that and the final stage
after it.

.. list-table::
   :header-rows: 1

   * - stage
     - ce903d5 (learner-p35, -c27, -r42)
     - ca1c433 (learner-p36, -c28, -r44)
     - f9066e9 (learner-p37, -c30, -r48)
   * - placed setup, TNS
     - -149.0 ps, -16.6 ns
     - -160.0 ps, -28.7 ns
     - -162.1 ps, -21.2 ns
   * - placed cells
     - 107,022
     - 107,223
     - 107,333
   * - tree setup, TNS
     - -232.9 ps, -147.4 ns
     - -248.6 ps, -157.7 ns
     - -249.4 ps, -158.2 ns
   * - tree hold at FF and SS
     - +10.0 ps, +10.0 ps
     - +10.0 ps, +10.6 ps
     - +10.0 ps, +10.2 ps
   * - global route setup, TNS
     - -111.0 ps, -13.3 ns
     - -186.8 ps, -40.5 ns
     - -121.4 ps, -34.5 ns
   * - global route hold at FF and SS
     - +0.9 ps, -15.1 ps
     - +2.3 ps, -26.1 ps
     - -2.9 ps, +11.3 ps
   * - gcells left with overflow
     - none
     - 4
     - 1
   * - port registers on the global routes, widest at SS, TT, FF
     - not measured
     - -43.9 ps, not measured, -38.8 ps (learner-r45)
     - 32.7 ps, 37.4 ps, 40.5 ps, none over

The count of possible inserts is off the hand-off path: no path through
``behind_read`` or the count is among the worst of any stage. The result
buffer's worst endpoint after placement is ``handoff_next[53]`` at -79.8 ps.
But the top is not back at the figures of ce903d5 at any stage, on other
paths:

- After placement and after the tree, the worst paths run from the
  partitions into ``u_lookup2_pool/in_leader`` and ``in_claim`` (-162.1 ps
  and -249.4 ps), the cycles that cross the partition boundary, whose RTL has
  not changed since ce903d5. The placement of the larger netlist moves them
  by 13 ps and 17 ps; that has not been traced further.
- On the global routes the worst path is the prefetch read of the hand-off
  word, from ``u_result_buffer/handoff_select[27]`` through the slot groups'
  word select into ``handoff_next[53]`` (-121.4 ps). Its launching register
  is clocked 661.3 ps after the edge and its capturing register 558.0 ps,
  103 ps apart, and ``handoff_select[27]`` drives its 32-slot select through
  an INVx1 at 205 ps of slew. The balance of this run moved the column's
  root one stage later and the south gates of tap 2 one stage earlier for
  the port registers; whether that set the 103 ps has not been measured.
  learner-r49 is the same global route without the port registers'
  moves: its worst path is from ``u_bank6`` into
  ``u_lookup1_pool/clash_banks[34]`` at -146.0 ps, hold at FF -33.7 ps, so
  the moves of learner-r48 did not cost setup there.
  The next worst paths, from ``u_lookup1_pool/ready_valid`` into ``u_bank6``
  and ``u_bank2`` (-120.8 ps) and from ``u_bank6`` into
  ``u_lookup2_pool/in_leader[1]`` (-110.1 ps), cross the partition boundary.

The port registers are within the limit on the global routes at every corner
(``reports/11_groute.port_skew_{SS,TT,FF}.rpt``), the widest a filter stamp
of a result slot, ``u_result_buffer/gen_group[2].u_group/slot_evict_count[7]``,
at +40.5 ps at FF, 6.5 ps inside. On the tree of learner-c28 the routed
layout moved the first metadata stage's far registers about 40 ps later
against the mean than its global route, behind the net that the tree stage
now splits; how far the routed layout of this tree moves is not known until
it is routed.

Without the port registers' moves (learner-r49) the plan from the first
global route put every port register within 28.6 ps of the mean at SS and
FF, but after the final global route 83 of 1,303 were over at every corner,
the widest ``u_ingress/alloc_ipv4[24]`` at +76.7 ps at SS, +81.6 ps at TT
and +83.8 ps at FF, and make kept that database only as
``11_groute.rejected.odb``. So the final global route can move a root's
registers by about 50 ps from the first one's plan, and the margin that
learner-r48 keeps (6.5 ps at FF) is smaller than that; the plan is judged
only by the measurement after the final route.
