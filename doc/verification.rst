=================
Verification Plan
=================

The top-level testbench (``vtep_tb``) drives the learner through its ports
only. It offers descriptors, takes results and notifications, runs the CPU
side of the register port in ``cfg_clk`` and applies both resets. Every
output is checked against a scoreboard written from the *VTEP Learner
Interface* and the *VTEP Learner Specification*, not from the RTL. The
partition ``vtep_bank`` has no bench of its own. It is tested where it stands,
as ``dut.u_bank0`` to ``dut.u_bank7``. Its configuration names four runs
(``smoke``, ``workload``, ``displace`` and ``sweep``), which between them use
every operation, every hit setting and every error case of the partition, and
its mutants and coverage are judged on those. The other runs add simulation
time, which gate simulation multiplies, but nothing that the partition does
not already see in the four. Its power comes from the workload run.

The bench is in ``tb/vtep_tb.sv``, with its package ``tb/vtep_tb_pkg.sv`` and
its runs in ``tb/vtep_tb_tests.svh``. The SRAM model
``tb/models/fakeram_256x128.sv`` and the clock-gate model
``tb/models/ICGx1_ASAP7_75t_R.sv`` are built with it.


Running the bench
=================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - What it does
   * - ``make sim``
     - Builds the bench once with Verilator (two threads, about a minute)
       and runs all twelve runs. It prints each verdict, time and figure.
   * - ``make sim-run TEST=sweep``
     - Runs one run. Add ``SEED=3`` for another stimulus and ``VERBOSE=1``
       to print every result and notification.
   * - ``make sim-workload``
     - Runs ``workload`` at seeds 1 to 9 and prints each seed's
       ``sustained_permille``, its occupancy and the lowest figure. It fails
       if any seed is below 900. It is not one of the twelve runs.
   * - ``signoff run signoff/vtep_learner.toml --only design,bench``
     - The sign-off bench check, from the project's root.

The build and the logs go to ``build/bench``. A run prints its progress with
the core cycle in brackets, ``FIGURE`` lines, an error line for each check
that fails (the first 20 are printed) and ends with ``BENCH PASS`` or
``BENCH FAIL``. Every run ends with ``BENCH FAIL`` if a watchdog of 800 us of
simulated time expires.

``core_clk`` runs at the period given by ``+period_ns`` (0.941 ns) and
``cfg_clk`` at 10 ns, with a phase that depends on the seed. The stimulus
comes from the bench's own generator, seeded by ``+seed`` (1 by default), so a
run repeats exactly.
The twelve runs take 1.95 million core cycles in all at seed 1. The speed of
the simulation follows the load that other jobs put on the machine. Run one
after another on one core while other jobs loaded the machine, they took 51.4
s, of which the sweep run, the longest at about 688,000 cycles, took 17.1 s.
The sign-off command's bench check, running three at a time, gave 44 s as
the sum of the runs' own times. The workload run takes about 353,000 cycles
(9.5 s), and its 256 VNI mappings take 74,000 of those cycles, because each
needs four transfers of the register port in ``cfg_clk``. Every run passes at
seeds 1 to 12 on the present RTL.

Driving and sampling the ports
------------------------------

The bench sets every input at the rising edge of its clock and applies it at
the falling edge that follows, half a period before the rising edge that
takes it. This holds for ``desc_valid``, ``desc_data``, ``ntf_ready`` and
``md_in`` in ``core_clk`` and for every input of the register port in
``cfg_clk``. Outputs are sampled at the rising edge, before the updates of
that edge. An input driven on the sampling edge itself can reach a flop behind
a clock gate or a buffered clock before or after that flop's own edge, so the
RTL and the netlists could take it in different cycles.

Resets and ``scan_mode`` change at least 100 ps from every rising edge of
either clock, at assertion and at release. ``scan_mode`` bypasses the reset
synchronizers, so in scan mode the reset pins reach the flops directly, and
``cfg_rst_n`` also reaches the core half of the register port. The cfg reset cuts of ``cfg_reset`` are the exception, as they are
placed 0.1 to 0.7 ns before a ``cfg_clk`` edge on purpose. ``scan_en`` and
``scan_in`` are held at 0.

Power-up from a random start state
----------------------------------

Every run starts from power-up. The bench drives ``core_rst_n`` and
``cfg_rst_n`` high at time 0 and low 1 ps later, before the first edge of
either clock, holds both for 10 ns past the minimum length of ``cfg_rst_n``
and releases them at random phases clear of the clock edges. The 1 ps high
pulse is needed because both resets are asserted asynchronously and act on
their falling edge in simulation. A start state that already holds a reset low
would give no edge, and the reset synchronizers would keep their start state
until the first clock edge, while the bench's reset checks and the assertions
in the RTL (which are disabled by the synchronized reset) already take the
block to be in reset. With the pulse, every reset is a real assertion from any
start state, so the same runs serve for gate-level simulation.

You can repeat the RTL runs from random start states with a build that adds
``--assert --x-assign unique --x-initial unique`` to the Verilator command of
``make sim``. Then run each test with ``+verilator+rand+reset+2
+verilator+seed+N`` for seed N, or with ``+verilator+rand+reset+1`` for all
ones. The table gives the twelve runs over seeds 1 to 12 and all ones, with
assertions on.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bench
     - Starts that pass all twelve runs
     - First error of a failing start
   * - Resets driven low from time 0 (seeds 1, 3, 7 and 10 run)
     - seed 1
     - seeds 3 and 10: ``taken_is_current`` of ``vtep_result_buffer`` at
       cycle 0. Seed 7: ``reg_ack high in cfg reset`` at cycle 24.
   * - High at time 0, low 1 ps later
     - all 13
     - none

The sign-off command's gate simulation of the top runs all twelve runs on the
synthesized and the routed netlist, each from three random start states and
from all ones. All 24 items pass on learner-r43. The partition's uses the four
runs of its configuration in the same way, and all eight items passed on the
netlists of runs bank-r7 and bank-r9 with the bench as it was before its
inputs moved to the falling edge. Note that the command's seeds set only the
start state. They are not passed as ``+seed``, so every gate-level run has the
stimulus of seed 1. To run another stimulus on a netlist, add ``+seed=N`` to
the command in the ``.cmd`` file beside the run's log.


How results are checked
=======================

Table model
-----------

The scoreboard keeps, for every key it has used, the sequence of states that
the engine's writes give that key. A descriptor's update is applied in
acceptance order, as the engine takes updates in order and re-reads before it
writes. Each accepted descriptor records the range of states its lookup can
see: from the last state that an earlier result proved to be in the table, up
to the state left by all older descriptors. Its status must be the one that
the decision rules give for one of those states. When only one state fits,
later descriptors can no longer see older states. In this way a descriptor
that overlaps an update of its own key may report any outcome that the
interface allows, and every other descriptor is checked exactly. The bridge
domain and the sequence number of each result are checked, and results must
arrive in acceptance order.

CPU commands, age-outs and ECC deletes are placed in the model when they are
seen. If such a change meets traffic of the same key in flight, the key is
left open and settled later by a probe.

Notifications
-------------

``MOVE`` notifications are predicted exactly. A move is expected whenever a
descriptor without ``learn_disable`` carries an address that differs from the
key's state at that point in acceptance order, and moves must arrive in
descriptor order with the new address. An ``AGE`` is accepted only for a
present dynamic binding while the sweep runs, and only if no lookup of that
key was accepted within ``age_limit`` passes of ``NUM_BANKS`` x 256 x
``SWEEP_INTERVAL`` cycles before it (lookups in the last 40 cycles are
allowed, as the interface permits). When a register write or a cfg reset
makes that span longer, the shorter one still applies for 200 cycles, because
a sweep step under way can still use the old settings. ``ECC_DELETE`` and
``INSERT_FAIL`` are accepted only where a run has planted an error or built a full bucket pair.
In the workload run an insert can fail by chance, so there an ``INSERT_FAIL``
is counted and its key is settled by a probe. ``ntf_valid`` and ``ntf_data``
must hold until ``ntf_ready``.

Settling and probes
-------------------

To close a phase, the bench sends a fence. It learns a fresh key and probes it
with ``learn_disable`` until it hits. Since updates are taken in order, every
earlier update has then been applied. Missing notifications are reported at
that point. At the end of each run every MAC binding that the bench knows is
probed at line rate with ``learn_disable``, which checks the whole table. A
few are read back with ``LOOKUP``, checked field by field and for a location
in one of the key's two candidate buckets, and that location is read again
with ``READ_RAW``.

A ``WRITE_RAW`` replaces whatever its way held, so the bench first reads the
way with ``READ_RAW`` and drops the entry it finds from the model. The read is
left out where the way still holds the zero codeword from the clearing: no
raw write has used it since the last core reset, and no key that the model
has ever held, or left open, hashes to its bucket. A wrong guess leaves an
entry in the model that the table has lost, which the final probes report.
The ECC cases of ``sweep`` keep their raw writes off every bucket that can
hold a VNI mapping, because the bench goes on sending on each VNI it has
added.

Checks inside the RTL
---------------------

The result buffer judges which queued and running operations may insert a
cycle ahead and keeps the judgement in registers (*VTEP Learner
Specification*, filter hand-off). Under Verilator, a block of its own
(``ifdef VERILATOR``) makes the same judgement again from the registers of
the cycle, in queue order, and stops the run with ``$fatal`` where the two
differ, so every Verilator run of ``make sim`` compares them in every cycle.
Synthesis, Icarus and the gate netlists do not contain it. The check was seen
to fail once: with the next state of the update register's stamp left at its
old value when the queue moves up, ``displace`` stopped at seed 1 with
``ERROR: result buffer possible inserts 10000, in-order judgement 11010``.
The assertions written as properties (``taken_is_current``) are checked
only in a build with ``--assert`` (see *Power-up from a random start state*).

Register port
-------------

One process performs every register transfer. It checks the four-phase
handshake in every ``cfg_clk`` cycle: ``reg_ack`` rises only on a request,
within 10 cycles, falls within 3 cycles of the request falling and never
while the request is high, and ``reg_rdata`` is stable while ``reg_ack`` is
high after a read. The only exceptions are the reset cases of the interface.
A transfer that follows another at once raises ``reg_req`` at the falling
edge after the edge at which the previous ``reg_ack`` was seen low, as the
protocol allows, so command sequences run at the port's full rate.

Register-port crossing words
----------------------------

The words that cross between the clocks beside a toggle must hold from the
toggle until the other side has taken them. A checker in
``tb/vtep_crossing_check.sv`` is bound into ``vtep_learner`` and watches every
one of them by its hierarchical name:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Toggle
     - Words
     - Taken when
   * - ``u_regs.xfer_toggle``
     - ``u_regs.xfer_target``, ``xfer_wdata``, ``xfer_busy`` and every
       ``stage_*`` word
     - ``u_command_sync.xfer_toggle_seen`` takes the toggle's new value
   * - ``u_command_sync.done_toggle``
     - ``u_engine.cmd_outcome``, ``cmd_result_data``, ``cmd_result_info``
     - ``u_regs.done_toggle_seen`` takes the new value
   * - ``u_command_sync.xfer_ack_toggle``
     - ``u_command_sync.xfer_dropped``
     - ``u_regs.ack_toggle_seen`` takes the new value

The checker keeps the words as they stand at the first ``core_clk`` edge after
the toggle moves, and compares them at every edge of either clock until they
are taken. A crossing is given up only when the receiving side is in reset,
because a reset of the sending side can return its toggle while the old value
is still in the synchronizer, and the receiving side can still take the words
then. A toggle that a reset moves opens no crossing. Each change is reported
once as an error, with the words that moved, and the checker prints its count
of crossings when the run ends.

The checker is part of every run of ``make sim``. It reaches inside the design,
so the sign-off bench, which must not, and whose runs are repeated on
netlists without these names, is built without it. In a two-state simulation
a word that is cleared early shows at the ports only as a lost command, so
the reset cases of ``core_reset`` and ``cfg_reset`` fail only under
``make sim`` when such a word moves.

Resets and metadata bus
-----------------------

From the first core edge of a core reset, ``desc_ready``, ``res_valid`` and
``ntf_valid`` must be low, and everything in flight is dropped from the
model. Results and notifications are taken only while ``core_rst_n`` is high,
because a netlist from a random start can show them at the first edge. After
the release ``desc_ready`` must rise between 256 and 300 cycles later, and a
descriptor that waits at that point must be taken in that cycle. In every run
and in every cycle ``md_out`` must equal ``md_in`` of two edges earlier,
whatever the resets do.

Hash functions
--------------

Every run first checks its own implementation of the hash and candidate
functions against the worked example of the specification and against
``vtep_pkg::candidates`` for 500 keys. Constructed cases use keys that share
a candidate pair, found from the null space of the hash, which is linear.


Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does and checks
   * - ``smoke``
     - A descriptor waits from power-up and is taken in the cycle in which
       ``desc_ready`` rises. Register map: reset values, unused bits,
       unmapped addresses, address bits 1:0, read-only registers. Every
       status from traffic, a static binding against traffic, every CPU
       command with its result registers, which must read 0 after a command
       that is not done. In every bank, entries whose key bits equal the
       lookup's but whose kind differs must not match, while a VNI mapping
       with a corrected error in a key bit and a binding with a corrected
       error in its kind bit must. VNI mappings written into their second
       candidate bucket, at bucket numbers that give every bucket bit both
       values, must map their descriptors. A short mixed stream ends the
       run.
   * - ``workload``
     - Adds 256 VNI mappings through the register port and enables the sweep
       at its reset interval. Traffic learns of random stations (a random
       MAC, mapped VNI and IPv4 source) then fill the table to 6,878 of its
       8,192 entries, which is 85% less half of the 171 new stations that
       11,000 cycles would add at one descriptor per cycle. A learn that
       fails does not count. With ``desc_valid`` and ``ntf_ready`` held high, each
       descriptor is a random resident station, or with a probability of
       1/64 a new station of a random VNI. After 1,000 cycles of warm-up the
       accepted descriptors are counted over 10,000 cycles. This window is
       the activity for power, and the run fails below the sustained target
       (900, or 850 at six banks). The occupancy at the start and end of the
       window is printed (about 84.1% and 86%), and it must be within 0.5% of
       the table of the filled count plus one entry for every 64 accepted
       descriptors.
       The whole table is probed afterwards. Then a core reset empties the
       table, and keys built for chosen candidates fill every way: the two
       buckets at one index of banks 2m and 2m+1 take eight learns, one in
       each of eight bridge domains (8,184 learns, since the eight VNI
       mappings hold the other ways). Each binding is looked up once after
       the sweep starts at interval 9 with ``age_limit`` 1. The bindings of
       one bucket in sixteen are then looked up every quarter pass and must
       stay. All the others must age out, none earlier than a pass after its
       lookup, so every hit bit of every partition is set, read and cleared
       once.
   * - ``burst``
     - Isolated descriptors, each alone in the pipeline, for the latency with
       free banks (each must be at most 12 cycles). Then two, three and four
       VNIs of one new bridge domain take turns with one MAC of that domain,
       48 hits at line rate for each count. The VNIs' banks avoid the
       binding's two banks, so every bank is free, and every result must come
       within 12 cycles while ``desc_ready`` stays high. Then a burst of 354 hits
       on one VNI, on keys whose banks avoid the VNI's two banks, with
       ``desc_valid`` held high. The last table write before the burst is a
       learn in the burst's own bridge domain, which gives no hit of the
       burst a reason to go to the engine. Every descriptor of the burst must
       be taken in consecutive cycles.
   * - ``coalesce``
     - Two VNIs with 70% of the descriptors from one flow, then a single
       flow alone. Both must keep 900 descriptors per 1,000 cycles. Then a
       VNI whose lookup competes for its two banks with lookup-2s and engine
       writes, followed by five descriptors of other MACs in that VNI.
   * - ``moves``
     - Station moves at line rate, with and without other traffic between,
       must give one ``MOVE`` each. D1 (K, B) then D2 (K, A) at every spacing
       from 0 to 21 cycles, which passes the hand-off of D1, also with
       ``ntf_ready`` low. K must end at A after ``MOVE`` to B and then to A.
       A, B, A in
       consecutive cycles, a learn followed by a move, ``learn_disable``, a
       static binding under a stream, and 2,000 moves on 16 keys with
       ``ntf_ready`` taken at random.
   * - ``backpressure``
     - ``ntf_ready`` held low through 64 learns and 64 moves. ``desc_ready``
       must fall and stay low. A ``LOOKUP`` and a static ``ADD`` must be
       acknowledged and complete meanwhile. After release no result or
       notification may be missing. The run then counts the moves applied
       while ``ntf_ready`` is low, which gives the number of notification
       slots, and uses it to hold a learn of K behind full notifications. In
       one case the CPU adds K static at A, D1 (K, B) reports
       ``STATIC_CONFLICT`` and the CPU deletes K. In the other, raw writes
       fill K's two buckets with static bindings, so K fails to insert. No
       key of the run can use that pair, because the writes replace what the
       buckets held, and every move that fills the queue must report
       ``MOVE``. D1 (K, B) reports ``LEARN_BLOCKED`` and a CPU delete clears
       the filter. In both, the waiting learn writes K, and K must end as a
       dynamic binding to B after one more ``MOVE``. Then a hot flow with
       learns and moves and ``ntf_ready`` high 15% of the time.
   * - ``displace``
     - A key between two buckets full of residents that share its pair:
       ``ADD`` gives table full, a ``COMMAND`` while busy sets overrun, the
       traffic learn gives one ``INSERT_FAIL`` and later descriptors are
       blocked. Eight more failures replace it in the filter, and each of the
       eight must then be blocked. The residents
       then age out and the key is learned. The filter is cleared at the end
       of a sweep pass and by a CPU delete. A two-step path fails with
       ``path_limit`` 0 and succeeds with 2. A move queued behind the learn
       that displaces its key leaves one copy. Four learns into one full
       pair of buckets, each holding one static binding, must never move a
       static binding and must take their first victim from at least two
       different ways (``READ_RAW`` of all eight ways after each). Then bucket
       a holds four dynamic residents whose other buckets are free and bucket
       b four static entries, so each learn has one victim to choose. The way
       that each learn takes is refilled, and four learns must take four
       different ways. Eight learns into an empty bucket pair must land in
       a0, b0, a1, b1 and so on (more free ways, then bucket a, then the
       lowest way) with their hit bits set, and then stay idle: at
       ``age_limit`` 2 none may age out within two passes of its last
       lookup. Residents at age limit minus one are displaced, hit first or
       idle. Last, nine MACs K1 to K9 of one bridge domain share two buckets
       of static bindings. K1 to K8 fail 30 cycles apart, so the filter holds
       them with K1 oldest. K9 is then sent, and K1 follows it after a gap of
       1 to 26 cycles, which spans the time from K9's decision to its filter
       update. K9 must report ``LEARN`` and K1 ``LEARN`` or
       ``LEARN_BLOCKED``, and ``INSERT_FAIL`` must come for K9 and then for
       K1, as in acceptance order, where K9 evicts K1 and K1 evicts K2.
       Probes with ``learn_disable`` must then find every key blocked but
       K2. A CPU delete of a spare binding empties the filter before each
       gap. Then eight learns fill one more bucket pair, and with
       ``path_limit`` 1 a key K of that pair fails, followed by seven others.
       With ``ntf_ready`` low, sixteen moves fill the notification queue and
       the update queue, and a descriptor of K reports ``LEARN_BLOCKED`` and
       waits behind them at the hand-off while a CPU delete clears the
       filter. After the release K must be tried again and give a second
       ``INSERT_FAIL``, in each of five rounds. Then K1 to K8 fill the
       filter again and the CPU adds 64 dynamic bindings elsewhere. One learn
       is followed by 3,000 descriptors in consecutive cycles, half of them
       K1 and the rest residents with their own addresses. Every K1 must
       report ``LEARN_BLOCKED``, and the stream must be accepted at 900 or
       more per 1,000 cycles. The stream is repeated with K1 and K2 sharing
       its blocked half, and K1 and then K2 follow the learn at once, so
       that the operations that each key sends to the engine for its stamp
       alone meet the other key's slots. Every K1 and K2 must report
       ``LEARN_BLOCKED``, no ``INSERT_FAIL`` may follow and the rate must
       again reach 900. In four rounds K9 fails, K1 follows it after 1 to 4
       cycles and K2 in the next cycle. Where both are decided while still
       in the filter, K1's operation waits for its stamp behind K9's
       failure, which evicts K1, so it can insert and must count toward
       K2's stamp. ``INSERT_FAIL`` must come for K9, K1 and K2 in that
       order, every key but K3 must then be blocked, and the run fails if
       no round decides both K1 and K2 blocked. Then, with ``ntf_ready``
       low, twenty moves, K9, K1 and K8 report ``MOVE``, ``LEARN``,
       ``LEARN_BLOCKED`` and ``LEARN_BLOCKED``, and the CPU deletes 1, 6, 8,
       12 or 16 bindings (one count a round) while K1 and K8 wait behind the
       hand-off. After the release ``INSERT_FAIL`` must come for K9, K1 and
       K8 in that order.
       K8's filter entry is the newest, so only the clear can send it back to
       the engine, and hits ahead of the moves place it at accept counts 2,
       11, 20, 29 and 6 modulo 32, in every group of eight result slots. Last,
       K9 and a tenth key fail after K1 is decided and before it reaches the
       hand-off with five moves still ahead of it, and K1 must then give
       ``INSERT_FAIL`` although no clear came. Then K6, K7 and K8 alone in the
       filter wait behind twenty held moves while a delete clears it, in
       eleven rounds that place them in all 32 result slots, and each round
       must give ``INSERT_FAIL`` for all three. After them, K1 to K8 fill the
       filter again, and a learn of a new station A is followed in the next
       cycle by D1 of K1, so D1 goes to the engine for its stamp alone. A CPU
       ``DELETE`` of one of the static bindings in K1's buckets reaches the
       engine during A's learn, so it runs next and clears the filter while
       D1's operation waits. D2 of K1, with another address, reaches the
       hand-off after A's operation has left. A is accepted between 7 cycles
       before and 1 cycle after the rise of ``reg_req`` for the ``DELETE``,
       and D2 follows D1 after 12 to 20 idle cycles (20 points). K1 must end
       absent (the clear taken after D2) or bound to D2's address with no
       ``MOVE`` (the clear between D1 and D2) or with one (the clear before
       D1), and never bound to D1's address. The run fails if no point ends
       with K1 absent or at D1's address, which are the points where D2
       passed while D1's operation waited across the clear.
   * - ``sweep``
     - Inverted codeword bits in every way of every bank. Pairs over every
       zero-field and check bit must read as uncorrectable, so a probe must
       miss. Two more pairs per bank lie inside the compared field (valid,
       kind and key). The sixteen of each way put an inverted bit in every
       aligned pair of neighbouring field bits, and a probe must miss again.
       Single bits at one position in each syndrome group of even parity
       (positions 3, 25, 41, 49, 73, 82, 100 and 127) must be corrected, read
       back with ``READ_RAW``, and must still match a probe, which compares
       without the decoder. Planted errors: one correctable and one
       uncorrectable entry in each way (static and dynamic bindings, VNI
       mappings, and an entry whose stored valid bit is 0). A second
       uncorrectable VNI mapping holds the inverse VNI and bridge domain of
       the first, so every bit of the ``bd`` field and of the VNI in the
       ``ECC_DELETE`` of a VNI mapping is seen as 0 and as 1 at every seed,
       and a descriptor of each lost VNI must report ``VNI_MISS``. A station
       move right after the last of these raw writes, which inverted two
       bits, must be written with clean check bits. One pass must
       scrub and delete them, with exact ``ECC_DELETE`` fields. Then a sole
       lookup per sweep step, walked through the cycles around the sweep read
       of its bucket. Then late hits in a long sweep step. Eighteen keys sit
       at ``age_limit`` minus one in way 3 behind two static ways with a
       corrected error. Each key is looked up at its own offset from 0 to 17
       cycles after a marker in the bucket before it ages out, and again
       three cycles later. A key whose first lookup hit must not be reported
       aged, and every key must still be resident afterwards. Both lookups of
       at least one key must come before its delete, and the lookup of at
       least one key must come after it. Then aging with ``ntf_ready`` low,
       and the VNI mappings after all passes.
   * - ``core_reset``
     - Core reset at its minimum length at four random points of a stream,
       with the sweep settings staying in force. A core reset in
       ``scan_mode``. A core reset in each of 80 cycles of a ``CONTROL``
       write and in every third of 120 cycles of a static ``ADD``, and a
       ``COMMAND`` right after a core reset, which must wait for ``ready``.
       Eight keys of one bucket pair that failed to insert fill the filter,
       and all of them are learned after a core reset, since the filter
       restarts with the core. No VNI mapping can use that pair, because the
       mappings are added again after the reset and would leave the eight
       keys too few ways. A static ``ADD`` with a core reset every third
       cycle from 16 to 88 cycles after its request, which places resets before the engine
       takes it, while it runs, between its completion and the cfg side's
       load of the result, and after that load. ``STATUS.outcome`` and the
       result registers must show the command's own result (the entry as
       written, way 0 of bucket a), or outcome 0 with zero results for a
       command lost in the reset, and both must occur.
   * - ``cfg_reset``
     - Cfg reset at its minimum length during a stream, which must go on
       unharmed, then a write in the first cycle after the reset and the reset
       values. After one of these resets the first access is a ``LOOKUP``
       command, which must complete with its own outcome. The sweep must
       stop, which is shown by a sweep with ``age_limit`` 0 before the reset
       and no age-out after it. A cfg reset in ``scan_mode``, in each of 80
       cycles of a ``CONTROL`` write and in each of 110 cycles of a static
       ``ADD``. Then eight static ``ADD`` commands written while the tables
       clear after a core reset, each cut by a cfg reset asserted 0.1 to
       0.7 ns before a ``cfg_clk`` edge that falls up to about 12 cycles
       before ``ready`` rises. The cfg side clears its transfer at that edge
       while the core half is still out of reset. A ``LOOKUP`` must then find
       the entry absent or exactly as commanded.
   * - ``both_resets``
     - Both resets together at their minimum lengths, at six random points
       of a stream with register transfers running, and in every fifth of 100
       cycles of a ``COMMAND`` transfer.
   * - ``mixed``
     - 12,000 random descriptors of hits, moves, learns, misses and unknown
       VNIs, with ``ntf_ready`` at random, CPU commands on keys of their own,
       raw reads, an unused op code and ``path_limit`` changes.


Review findings and cases
=========================

The findings of the *Design Review Record* that a bench can test, and the five
review cases of the specification, are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Item
     - Run
     - How it is tested
   * - DR-1
     - ``backpressure``
     - ``ntf_ready`` low through learns and moves, and a hot flow with engine
       traffic. Every learn and notification must arrive.
   * - DR-2
     - ``moves``, ``displace``
     - A station move at line rate gives one notification. A move queued
       behind a displacing learn rewrites the key where it now is, with one
       copy left.
   * - DR-4
     - ``displace``
     - A resident at age limit minus one is hit and then displaced. It must
       not be aged out at its next sweep step and is found afterwards.
   * - DR-5
     - ``sweep``
     - Thirteen keys, each hit once per pass with the offset to its bucket's
       sweep read moving by one cycle a pass, reach the bank in every cycle
       from about 19 after the read to 19 before it, the cycle just before
       the read included. The lookups are timed on a pass of one step per
       interval, the shortest there is. An ``AGE`` of a key within half a pass
       of its last lookup fails.
   * - DR-6
     - ``sweep``
     - The notification queue fills about 120 steps before an idle key's
       bucket falls due and stays full past that point, and the key is hit
       while the sweep waits for slots. The key must survive its step, which
       the age-out of a marker in the next bucket shows has happened.
   * - DR-7
     - ``smoke``, ``moves``
     - ``STATIC_CONFLICT``, no notification and the binding unchanged.
   * - DR-8
     - ``coalesce``
     - The rate with one dominant flow and with a single flow.
   * - DR-9
     - ``backpressure``, ``sweep``
     - Commands acknowledged and completed while ``ntf_ready`` is low.
   * - DR-10
     - ``displace``
     - One ``INSERT_FAIL`` for repeated descriptors, then ``LEARN_BLOCKED``.
       A failed insert that evicts a key while that key is decided. Blocked
       keys behind up to 16 filter clears or two failed inserts, and a stream
       of one blocked key and of two at full rate.
   * - DR-11
     - ``sweep``
     - ``WRITE_RAW`` with one and with two flipped bits, then one pass.
   * - DR-12
     - ``sweep``
     - VNI mappings after passes with ``age_limit`` 1.
   * - DR-13
     - every run
     - Each run starts from power-up, makes a learn and a hit, and takes a
       waiting descriptor in the first cycle of ``desc_ready``.
   * - DR-14
     - every run
     - ``md_out`` checked in every cycle, through core resets in mid-traffic.
   * - DR-15
     - ``core_reset``
     - Core reset in each cycle of a register transfer, with the handshake
       checked in every cycle.
   * - Case 1
     - ``coalesce``
     - A waiting VNI lookup with five followers of other MACs while
       lookup-2s and engine writes hold its banks. All six get results.
   * - Case 2
     - ``moves``
     - D1 (K, B) then D2 (K, A), two ``MOVE`` notifications and K at A, also
       with ``ntf_ready`` low.
   * - Case 3
     - ``cfg_reset``
     - Cfg reset in every cycle of a static ``ADD``. Two probes show the
       entry absent or static with the commanded value, and both outcomes
       occur.
   * - Case 4
     - ``displace``
     - K fails, the residents of its buckets age out, then K is learned.
   * - Case 5
     - ``displace``
     - An idle resident displaced one step before its age limit ages out at
       that step.
   * - R3-1
     - ``burst``
     - Three VNIs of one bridge domain with one MAC give three lookup-1
       leaders in flight and followers of one lookup-2 key, which fills the
       lookup-2 credit. No result may take more than 12 cycles.

DR-3 is covered by the Murphi models, DR-16 to DR-19 by the layout and timing
runs, and DR-20 by the reference model's tests. Each counterexample that the
models found against a rule as first written (*Protocol Models*, section
"Findings") is kept as a directed test:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Counterexample
     - Run
     - How it is tested
   * - ``eng_key_valid`` falls before the broadcast
     - ``moves``
     - K bound to A, D1 (K, B) then D2 (K, A) at gaps of 0 to 21 cycles. K
       ends at A with ``MOVE`` to B and then to A.
   * - Recheck only for HIT slots
     - ``backpressure``
     - ``STATIC_CONFLICT`` and ``LEARN_BLOCKED`` slots overtaken by a CPU
       delete and an older learn. K ends at B.
   * - A sweep delete stands after a late hit
     - ``sweep``
     - Late hits during a sweep step that scrubs two other ways first.


Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Figure
     - Run
     - Meaning
   * - ``sustained_permille``
     - ``workload``
     - Descriptors accepted per 1,000 cycles over the 10,000 cycles that
       follow the warm-up. The target is 900.
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``
     - The measured window, for the power analysis.
   * - ``insert_fail_count``
     - ``workload``
     - Learns that failed while the table filled and in the window.
   * - ``peak_permille``
     - ``burst``
     - Descriptors per 1,000 cycles over the burst with free banks. The
       target is 1,000.
   * - ``bd_latency_cycles``
     - ``burst``
     - The longest latency with free banks, over the isolated descriptors
       and the streams of one MAC, from the cycle of ``desc_valid`` and
       ``desc_ready`` to the cycle of ``res_valid``. The limit is 12.
   * - ``dominant_flow_permille``
     - ``coalesce``
     - The rate with one dominant flow. The run fails below 900.
   * - ``blocked_stream_permille``
     - ``displace``
     - The rate of the 3,000 descriptors that follow one learn, half of them
       a key held in the failed-insert filter, from the first acceptance to
       the last. The run fails below 900.
   * - ``two_blocked_keys_permille``
     - ``displace``
     - The same rate with two keys of the filter, each about a quarter
       of the stream. The run fails below 900.
   * - ``cycles``
     - every run
     - Core cycles of the run.

Workload rate over seeds
------------------------

CI runs the workload at seed 1 only. ``make sim-workload`` runs seeds 1 to 9.
Every seed meets the target of 900, and the lowest rate is 936 at seed 9. The
occupancy columns give the table at the start and end of the measured window.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Seed
     - ``sustained_permille``
     - Occupancy at the start
     - Occupancy at the end
     - ``insert_fail_count``
   * - 1
     - 944
     - 84.14%
     - 85.71%
     - 3
   * - 2
     - 939
     - 84.16%
     - 85.97%
     - 3
   * - 3
     - 940
     - 84.08%
     - 86.05%
     - 4
   * - 4
     - 937
     - 84.18%
     - 86.04%
     - 4
   * - 5
     - 940
     - 84.22%
     - 86.18%
     - 4
   * - 6
     - 951
     - 84.09%
     - 85.60%
     - 4
   * - 7
     - 937
     - 84.22%
     - 86.05%
     - 8
   * - 8
     - 949
     - 84.16%
     - 85.85%
     - 4
   * - 9
     - 936
     - 84.17%
     - 85.80%
     - 5


Mutants and coverage
====================

The sign-off command judges the bench's mutants and coverage at both levels.
Run these from the project's root (each took about 25 minutes on three
threads while other jobs loaded the machine):

.. code-block:: sh

   signoff run signoff/vtep_learner.toml -j 3 --only lock,design,bench,coverage,mutants
   signoff run signoff/vtep_bank.toml -j 3 --only lock,design,bench,coverage,mutants

CI runs the first with ``-j 8`` and adds the ``faults`` and ``record``
checks, and runs the partition's own configuration with ``--only
lock,design,bench,record``. The ``record`` check compares the bench's figures
(cycles, sustained rate, failed inserts and the other rates) with those in
``runs/signoff.csv``, so a change of the bench or RTL that moves them fails CI
until the figures are recorded again with ``--record``. Coverage and mutants
at the top take in the partition's RTL in all eight copies.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Mutants, all (bar 85%)
     - Control (bar 70%)
     - Lines
     - Branches
     - Runs together
   * - ``vtep_learner``
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 99.6%
     - 98.9%
     - 60 s
   * - ``vtep_bank``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 100%
     - 100%
     - 25.6 s

The top's row comes from the first command on the present RTL, with the bench
as it was before its inputs moved to the falling edge. The partition's row
comes from an earlier run of the second, which was not repeated for this
bench. Both ran while other jobs loaded the machine. The last column is the
sum of the sign-off bench's own run times, which follows that load. Lines and
branches count each module once, over all of its instances. The lines and
branches that the top misses are the engine's CPU ``ADD`` through a
displacement path, its ``ADD`` and ``DELETE`` of an entry held in the second
candidate bucket, the sweep's branch for an empty way with a corrected error
(see `Limits of the bench`_).

The clear's mark held at 0 in slot group 1 (``vtep_result_group.sv``, line
143) is caught by ``displace``, where the K6 to K8 rounds place a blocked
slot decided before a clear in every result slot.

Two control mutants survive, and no input sequence shows either of them at the
ports:

- ``|movable_a`` held at 0 as the condition of the move to
  ``STATE_SEARCH_SCAN`` (``vtep_engine.sv``, line 925), in the logic of
  ``issue_bank`` alone. A search that starts in bucket a then writes
  ``bank_b`` into ``issue_bank[0]`` in a cycle in which ``issue_valid[0]``
  stays low, and the scan state that follows issues nothing. Every later
  request on lane 0 writes the field again, in its own cycle or, for the
  age-out delete and its write-back, in the sweep state that read the way.
  The scheduler reads ``eop_bank`` only together with ``eop_valid``, and
  nothing else reads the field, so it survives.
- ``lookup_hit[i] && !lookup_found`` held at 0 in the load of a slot's filter
  stamp (``vtep_result_group.sv``, line 152, in slot group 1). The stamp
  would then take the decision's value in a cycle that also writes the slot's
  VNI miss. A slot's lookup-1 answer is written in the cycle in which its
  descriptor enters the lookup-2 input register, its decision is registered
  only after the descriptor has left that register, and the slot holds one
  descriptor until its result and update have left, so the two writes never
  fall in one cycle. Even if they did, the stamp is read only while the
  slot's blocked flag is set, the VNI miss clears that flag, and every
  decision that sets it writes the stamp again.

The partition keeps its one control survivor, which cannot be seen at the
ports either: ``request_valid`` stuck at 1 in the decode of a lookup
(``vtep_bank.sv``, ``request_lookup``). An idle cycle then performs a lookup
with the fields that the request crossbar drives while ``req_valid`` is low,
which are those of a lookup waiting for its grant, or key 0 of kind 0 at
bucket 0. It can set that key's hit bit a few cycles before the key's own
lookup does, and the interface lets a hit that meets a sweep step count
before or after the step. Its response fields change only while
``rsp_valid`` is low, which the top never samples.


Reported faults
===============

An RTL fault that the bench once missed is kept in ``tests/faults`` as a
patch against ``rtl/`` whose first line says that it is a deliberate test
bug. Each patch has a ``[[fault]]`` entry in the top's sign-off
configuration, and the sign-off command's ``faults`` check plants it in a
copy of the project and requires the bench to fail there while it passes on
the unchanged copy. CI runs the check with the bench at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Fault
     - Run
     - Error at seed 1
   * - ``notification_vni_bd_bit11``: the ``bd`` field of a VNI mapping's
       notification takes value bits 10:0 of the entry
     - ``sweep``
     - ``ECC_DELETE vni 76bd72 bd 119, expected 919``

The fault above fails ``sweep`` at seeds 1 to 12, each time with one error
line of the same form, and the ``faults`` check took 81 s for it. To add a
fault, write its patch with ``diff -u`` from the repository's root, so that
the files are named ``a/rtl/...`` and ``b/rtl/...``, put the line that names
it a deliberate test bug above the diff, and add its ``[[fault]]`` entry.


Limits of the bench
===================

The bench sees only the ports, so some internal conditions are built rather
than observed. The pool states of review case 1 come from the bank conflicts
that the run arranges, and the run shows only that every descriptor gets its
result. The alignment of DR-5 rests on the sweep stepping exactly once per
interval, which holds at an interval of 16 because a step takes about 13
cycles. The run measures the pass length from its marker entries and prints
it. Other phases that only wait for a pass allow it several times the step
period of the *VTEP Learner Specification* (steps at least 10 cycles apart),
and the check that follows fails if the pass had not ended.

Every zero-field and check bit is written as 1 in every way, as half of an
uncorrectable pair. Single errors reach eight positions per way, which meet
every bit of the group and pattern constants of a decoder, but not all 128
positions. The pairs inside the compared field are spread over the banks, two
to a bank, so together they reach every way of the partition's RTL, but each
copy of the partition sees only its own two. Stuck bits of the key and value
fields are found only where the runs happen to write both values. The bench
sends unicast source MACs only, so MAC bit 40 is 0 in every key, result and
notification it makes. The ``ECC_DELETE`` notifications of MAC bindings in
``sweep`` carry one bridge domain and three random addresses, and the
other bits of their fields are seen only through the ``AGE`` notifications
of other runs, which the engine builds from the same sweep read.

The sweep branch for an empty way with a corrected error is not reached,
because ``WRITE_RAW`` always writes a valid entry. No run makes a CPU ``ADD``
that needs a displacement path, or one that updates an entry held in its
second candidate bucket, so line and branch coverage miss those parts of the
engine. An age-out that comes too
late is caught only where a run waits for it (``workload``, ``displace`` and
``sweep``). The
failed-insert filter is checked exactly only while the sweep is off, since a
pass can clear it at any time. The scoreboard follows the filter through the
``INSERT_FAIL`` notifications as they arrive, not in acceptance order, and
allows either ``LEARN`` or ``LEARN_BLOCKED`` for a key it had seen in a full
filter. The filter order and hand-off cases of ``displace`` therefore check
their own statuses, notifications and probes. ``res_data`` and ``ntf_data`` are not checked
while their valid is low, and shift mode is not simulated here.

The stamp-and-clear case of ``displace`` cannot see when the engine takes D1's
operation, so it judges its window from K1's final state. In its range of
points K1 ends absent only where D2 passed the hand-off while D1's operation
waited across the clear. A build that printed the result buffer's offers and
passes and the engine's update starts and clears confirmed this at seeds 1 to
6 on an engine that held off its update start for two cycles after a clear: 16
of the 20 points met the window at each seed, and the other 4 ended with K1
learned at D2's address. The present RTL holds it off from the clear's cycle
for three and gave the same counts from K1's end states at seeds 1 to 12 while
the bench drove its inputs on the rising edge, which no printing build has
confirmed. With the inputs on the falling edge the register port takes the
``DELETE`` one ``cfg_clk`` edge later against A, and all 20 points meet the
window by K1's end state at seeds 1 to 12. The range no longer reaches a point
on the far side of the window, and no printing build has confirmed that all 20
lie inside it. A wider range also ends with K1 absent at points outside the
window, for example where D2 reaches the hand-off while A's operation is still
queued, and the case would count those wrongly.

The reset cases of ``core_reset`` and ``cfg_reset`` place a reset between
events that the ports do not show, such as the completion of a command, so
they step the reset through a range of offsets with a margin of about two
``cfg_clk`` periods on either side of the window at seeds 1 to 3. A mixed capture of a word that changes while it is
sampled cannot occur in a two-state simulation. The ports then show a lost
command, which the interface allows, and only the crossing checker of
``make sim`` reports the fault. The checker is bound into the design by
hierarchical names, so the sign-off bench, which also runs on netlists, is
built without it, and CI runs the three reset runs under ``make sim`` for it.
Every cfg reset cut of ``cfg_reset`` loses its command, so the branch that
checks a command executed whole is not reached. The staging words are cleared
one ``cfg_clk`` edge after a cfg reset that meets a transfer, which is safe
only while the core half enters reset within one ``cfg_clk`` period. The
clock ratio that ensures this is given in the *VTEP Learner Interface*,
section "Clocks".

Some choices are left free by the specification. The bench reads its
rotating victim choice as this: four successive searches, each with four
eligible ways and one pick, take four different ways. Which way comes first,
and the choice along a longer path, are not checked. Extra rechecks cost
engine time, so they show only where a run is held to one descriptor per
cycle (the burst). The hit field of an engine request while its valid is low
cannot be seen at the ports. In the workload run every way holds a binding
while the table ages, except the eight ways of the VNI mappings. A hit bit
that is never cleared, or that is set by another bucket of its group, is
found only in the 15 buckets of each group of 16 whose bindings go idle.

The scoreboard takes a lookup that misses a present binding while the sweep
runs as an age-out and waits for its ``AGE``. The sweep run that builds late
hits also allows such a miss with no ``AGE``, which the interface permits
between a delete and its write-back, and then reads every key back with
``LOOKUP``.

The streams of one MAC in ``burst`` reach the lookup-2 credit limit only
through coalescing, which the bench cannot see. Built once with pools of six
entries, the same run reported ``descriptor 9 of 48 (seq 02a0, 3 VNIs of one
bridge domain, one MAC): result 13 cycles after it with free banks``, so the
three-VNI stream does fill the credit. The two-VNI and four-VNI streams failed
on that build as well.

The DR-6 case in ``sweep`` holds the sweep before it reads the key's bucket,
so it shows that a hit while the sweep waits for slots counts. It cannot hold
the sweep between the read and the delete of that bucket, which is where the
fault of DR-6 lay, because a step that has reserved its four slots never
waits there.

Note that the sweep has priority over descriptor updates, so an interval
shorter than a sweep step (about 13 cycles) holds every traffic update back
for as long as the sweep runs. The runs that need updates to go on use
intervals of 16 or more.

Known misses are listed in ``signoff/pending`` with their figures.
