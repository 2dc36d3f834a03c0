==============
Project Checks
==============

The ``signoff`` command judges function, logic, timing at each level, layout
and the decks. The project's own checks cover the rest: the floorplan, scan
and layer targets, the threshold-voltage mix, the setup margin of each stage,
the correlation of the pre-route RC estimate with extraction, flat timing
across the hierarchy, a scan shift simulation through every chain and a
four-state simulation of the resets.

Every check prints its progress as it runs and ends with a verdict. It exits
with status 0 when everything passed and 1 when a target was missed. A check
that cannot run fails as well: a missing database, report or figure, a line
it cannot read, a tool error or a time-out is never taken as a pass.

Running the checks
==================

Each check has a make target. None of them names a database as a
prerequisite, so make never starts the flow for a check. The inputs are make
variables that default to the flow's outputs in ``build/vtep_bank`` and
``build/vtep_learner``. Set ``CHECK_BANK`` or ``CHECK_LEARNER`` to point every
check at another build folder of that level, or set one input alone, for
example ``make rc-correlation-bank RC_BANK_DB=... RC_BANK_SPEF=...``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it checks, and its inputs
   * - ``make floorplan-check-bank``
     - Utilization, SRAM placement and keep-outs, pin side, layers and the
       scan chain of the partition, in ``FLOORPLAN_BANK_DEF``
       (``final.def``).
   * - ``make floorplan-check-learner``
     - Partition rows and orientation, channels, metadata stages, pin sides,
       layers and the eight scan chains of the top, in
       ``FLOORPLAN_LEARNER_DEF`` (``final.def``), with the partition's LEF
       from ``CHECK_VIEWS`` (``build/bank_views``).
   * - ``make vt-mix``
     - The SLVT share of the cells in each DEF of ``VT_DEFS`` (both levels'
       ``final.def``).
   * - ``make stage-margins``
     - Setup WNS after placement, clock tree and route at both levels, read
       from the flow's reports in the folders of ``STAGE_LEVELS``.
   * - ``make rc-correlation``
     - Pre-route estimates against extraction at both levels. It runs
       ``rc-correlation-bank`` (``RC_BANK_DB``, ``RC_BANK_SPEF``) and
       ``rc-correlation-learner`` (``RC_LEARNER_DB``, ``RC_LEARNER_SPEF``),
       by default each level's ``final.odb`` and ``final.spef``.
   * - ``make flat-timing``
     - The top with all eight partition copies, flat, against each level
       alone. The inputs are ``FLAT_BANK_DB``, ``FLAT_BANK_SPEF``,
       ``FLAT_LEARNER_DB``, ``FLAT_LEARNER_SPEF`` and the partition's Liberty
       views in ``CHECK_VIEWS``.
   * - ``make scan-sim``
     - The scan shift simulation of both levels.
   * - ``make reset-xcheck``
     - The four-state reset check.
   * - ``make signoff-scripts``
     - Every check above in turn. Each one runs even when an earlier one has
       failed, and the target fails if any failed.
   * - ``make check-cases``, ``make check-cases-timing``,
       ``make check-cases-sim``
     - Every check on its bad inputs in ``tests/cases`` (see `Bad inputs`_).

The OpenROAD and OpenSTA sessions run on ``CHECK_THREADS`` threads (2). The
tables and logs go to ``build/checks``.

Floorplan and scan
==================

``scripts/check_floorplan.py`` reads a placed or routed DEF with the LEF of
every master in it. At the partition it checks:

* utilization of the core by cells, taps and SRAMs (fill and decap aside),
  52% within 1.5 points,
* the four SRAMs on the south edge, ways 0 and 1 and ways 2 and 3 facing
  each other, read pins towards the port band, and no cell or row within
  2 um of an SRAM,
* every pin on the north edge, ``core_clk`` within 1 um of its middle,
* the flow's layer ranges, pins and wires within M5, supply wires within M5,
* every flop a scan flop on ``scan_en``, and one chain from ``scan_in`` to
  ``scan_out`` through all of them.

At the top it checks the two rows of four partitions (south row R0, north row
MX), every channel, the south strip and the north strip at no more than
12 um, the cells of ``u_md_stage1`` and ``u_md_stage2`` in the north row's
first and third vertical channels, each port group on its edge, ``core_clk``
within 2 um of the middle of the north edge, and the layers within M7.

The top has eight chains. Chain *i* must run from ``scan_in[i]`` to
``scan_out[i]`` through ``u_bank``\ *i*, entering at its ``scan_in`` pin and
leaving at its ``scan_out`` pin, and through top scan flops. The flow puts the
partition first, so that its scan input stays on ``scan_in[i]`` as in the RTL,
but the check accepts either order. A chain that forks,
loops, ends, reaches another scan output or passes another partition fails,
and every top scan flop must lie on one of the chains. Links may pass
buffers. The flow keeps the ten flops of the clock-domain synchronizers out of
scan (``SCAN_EXCLUDE``, ``*/u_*_sync/*``), so plain flops matching that pattern
are reported as kept out. Any other plain flop fails.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Database
     - Result
     - Notes
   * - ``vtep_bank`` ``final.def`` (run bank-r14)
     - pass
     - Utilization 53.49%, one chain of 1,518 scan flops.
   * - ``vtep_learner`` ``final.def`` (run learner-r16)
     - fail
     - The center column is 60.97 um and the south strip 29.70 um. Every
       other item passes, including all eight chains (1,864 or 1,865 top
       scan flops each, stitched along the clock gates) and the cells of each
       metadata stage in its channel.

Threshold-voltage mix
=====================

``scripts/vt_mix.py`` counts the cells of a DEF by their threshold-voltage
suffix, taps, fill and decap aside, and fails when SLVT is more than 35% of
them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Database
     - Cells
     - LVT
     - RVT
     - SLVT
   * - ``vtep_bank`` ``final.def`` (run bank-r14)
     - 14,588
     - 70.8%
     - 6.0%
     - 23.2%
   * - ``vtep_learner`` ``9_placed.def`` (run learner-p20)
     - 104,444
     - 85.5%
     - 10.3%
     - 4.2%

Stage margins
=============

``scripts/stage_margins.py`` reads the setup WNS at SS that the flow writes
for each stage and holds it to the stage's margin.

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - Stage
     - Report
     - Margin
     - Timing
   * - place
     - ``reports/placed.metrics``
     - +60 ps
     - ``flow/report.tcl`` after detailed placement, placement estimates,
       ideal clocks
   * - cts
     - ``reports/cts.metrics``
     - +30 ps
     - ``flow/report.tcl`` after the tree and its repair, placement
       estimates, propagated clocks
   * - route
     - ``reports/final.metrics``
     - 0 ps
     - ``flow/finish.tcl`` on the routed database with extracted parasitics

A report that is missing, has no ``setup_wns_ps`` line or a line that cannot
be read fails its stage. So does a report written more than 60 s before the
end of its stage log, because it was left by an earlier run of a stage that
has since failed. The table goes to ``build/checks/stage_margins.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Place
     - CTS
     - Route
   * - ``vtep_bank`` (runs bank-p7, bank-c4, bank-r2)
     - +54.6 ps, fail
     - -2.0 ps, fail
     - -15.0 ps, fail
   * - ``vtep_learner`` (runs learner-p26, learner-c18, learner-r16)
     - -175.0 ps, fail
     - -259.5 ps, fail
     - -637.3 ps, fail

RC correlation
==============

``scripts/rc_correlation.tcl`` compares the pre-route parasitics with
extraction on the 1,000 worst setup paths of one level. It runs in one
OpenROAD session at SS in the functional mode:

#. It reads the routed database, the level's SDC and the extracted SPEF, and
   fails if a net with a load has no extracted parasitics.
#. It takes the worst path to each of the 1,000 worst endpoints.
#. It replaces the SPEF by the flow's pre-route estimate,
   ``estimate_parasitics -placement`` with the wire RC of the technology
   set-up (``build/tech/rc.tcl``), and times the same paths again, from the
   same startpoint to the same endpoint.

The estimate is made on the routed database's own cells and placement. The
placed database would differ by the clock tree and every repair since, which
would hide the parasitics behind other changes. The delay of a path is its
data arrival at the endpoint less its arrival at the startpoint, so it holds
the clock-to-output, the logic and the wires but not the clock latency, which
shows in the slack instead.

The check passes when the mean of the absolute delay errors, (estimate less
extraction) over extraction, is at most 5%, and no path's slack moves by more
than 25 ps. It writes ``build/checks/DESIGN/rc_correlation.txt`` with one row
for each path, worst first:

.. code-block:: text

   rank   extracted  estimated   error%  ext slack  est slack     move  startpoint -> endpoint
   1          753.0      729.1    -3.17      -15.0       28.7     43.7  compare_key[29]$_DFF_P_/QN -> u_hit_bits.bits[186]$_DFF_P_/D
   2          809.4      760.3    -6.07      -14.3       44.8     59.1  compare_key[42]$_DFF_P_/QN -> u_hit_bits.bits[485]$_DFF_P_/D

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Database
     - Mean delay error
     - Slacks moving over 25 ps
     - Result
   * - ``vtep_bank`` (run bank-r2), platform RC
     - 10.68% (the estimate 9.77% fast on average)
     - 806 of 1,000, the largest 160.4 ps
     - fail
   * - ``vtep_bank`` (run bank-r2), fitted RC
     - 3.08% (the estimate 1.58% fast on average)
     - 619 of 1,000, the largest 92.3 ps
     - fail
   * - ``vtep_bank`` (run bank-r10), fitted RC
     - 3.01% (mean signed error of the estimate +0.22%)
     - 473 of 1,000, the largest 75.0 ps
     - fail
   * - ``vtep_bank`` (run bank-r14), fitted RC
     - 2.93% (mean signed error of the estimate +1.01%)
     - 541 of 1,000, the largest 89.4 ps
     - fail
   * - ``vtep_learner`` (run learner-r16)
     - 10.80% (the estimate 9.31% fast on average)
     - 934 of 1,000, the largest 751.6 ps
     - fail

Pre-route wire RC
-----------------

The placement estimate builds a Steiner tree for each net and gives it a
resistance and a capacitance per um, one pair for horizontal and one for
vertical length. Some clock nets take the clock values. In the partition these
are only the 7 trunk nets of the register tree, and the other 205 clock nets,
the trees behind the hit-bit clock gates and the SRAM clock nets included,
take the signal values like every other net. ``flow/tech/setup.py`` writes these values into ``rc.tcl`` from
its constants ``SIGNAL_WIRE_RC`` and ``CLOCK_WIRE_RC``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wire
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - signal, horizontal
     - 80.4
     - 0.234
   * - signal, vertical
     - 34.8
     - 0.154
   * - clock trunk
     - 33.4
     - 0.209

The values are fitted to the extraction of the routed partition (run bank-r2)
and hold more than the wire itself. A horizontal connection is routed as M2
and M4 runs joined by M3 jogs and vias, which a Steiner tree does not have, so
a horizontal um costs more than a vertical one. Capacitance is fitted by least
squares to the extracted wire capacitance of each net, and resistance to the
extracted Elmore delay of each sink with the capacitance held at its fit. The
fit takes half the signal nets and leaves out the nets into the SRAM channel
buffers, whose detour through the port band the estimate cannot see. The clock
trunk values come from its 7 nets. Each layer's resistance in the per-layer
table is the extraction rules' own, and the capacitance of M2 to M5 is the
extracted capacitance per routed um. The global-route estimate reads that
table.

With the fitted values the estimate meets the 5% limit on the mean error, and
the slack limit is still missed. The remaining moves come from nets that
detour around congestion, from the SRAM clock nets (isolated runs along the
SRAM edges, which the estimate makes 27 to 58 ps slow), and from the nets into
the channel buffers. Note that 786 of the 1,000 paths start at
``compare_key`` and share a few long nets, so one net can move hundreds of
slacks.

Refit the values when the floorplan, the layers or the router settings change.
Time the routed database on its extraction, compare each net's wire
capacitance and each sink's Elmore delay with the estimate, and fit on half
the nets, as the run record "vtep_bank: pre-route RC fitted to extraction"
describes. Then rerun ``make rc-correlation-bank`` on that database.

Flat timing
===========

``scripts/flat_timing.py`` times the top with every partition copy in place,
as one flat design, and compares it with each level alone. It writes each
level's netlist from its database with OpenROAD (taps, fill and decap left
out), then runs one OpenSTA session for each view, mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Session
   * - flat
     - Both netlists, linked as ``vtep_learner``. The top's SPEF is read, then
       the partition's SPEF once for each copy with ``read_spef -path``, then
       the top's SDC of the mode.
   * - partition alone
     - The partition's netlist and SPEF with its own SDC of the mode.
   * - top alone
     - The top's netlist and SPEF with the partition as its Liberty view of
       the corner, and the top's SDC.

The modes are ``func`` and ``shift`` (``constraints/vtep_learner.sdc``,
``vtep_learner_shift.sdc``, ``vtep_bank.sdc`` and ``vtep_bank_shift.sdc``).
Each session loads one corner, SS or FF, and reads the SDC after the SPEF,
so that the port budgets follow the built tree. Setup is judged at SS and
hold at SS and FF. Each flat session also reports the worst paths that start
and end inside each copy, and the partition alone reports the same paths
between its own registers and SRAMs.

The check fails when:

* any flat setup or hold slack is negative, in either mode,
* hold inside any copy at FF is more than 10 ps worse flat than in the
  partition alone, which is the hold margin that the partition keeps for the
  difference between flat and level timing,
* the flat design has more drivers without parasitics than the two levels
  alone have together, or any driver whose net is only partly annotated,
  which shows a SPEF that does not fit its netlist,
* an input is missing, or a session fails, times out (``FLAT_TIMEOUT``,
  3600 s) or leaves a figure out.

The table goes to ``build/checks/flat/flat_timing.txt``, with one row for
each mode, corner and check. A flat session of the full design takes about
4 minutes and 4.3 GB, so the whole check takes about 20 minutes.

On the routed top of run learner-r16 with the signed-off partition of run
bank-r14 the check fails on five of its six rows. The top's own timing sets
every flat figure except hold at FF, and the partitions keep their slack
inside the copies:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 16 22 16 16

   * - Mode
     - Corner
     - Check
     - Flat
     - Flat, inside the copies
     - Top alone
     - Partition alone
   * - func
     - SS
     - setup
     - -637.3 ps
     - 13.1 ps
     - -637.3 ps
     - 0.6 ps
   * - func
     - SS
     - hold
     - -11.7 ps
     - 14.1 ps
     - -11.7 ps
     - 14.1 ps
   * - func
     - FF
     - hold
     - -25.0 ps
     - 9.8 ps
     - -37.1 ps
     - 0.5 ps
   * - shift
     - SS
     - setup
     - 7,435.1 ps
     - 9,072.1 ps
     - 7,332.2 ps
     - 1,842.5 ps
   * - shift
     - SS
     - hold
     - -448.1 ps
     - 26.4 ps
     - -448.1 ps
     - -0.1 ps
   * - shift
     - FF
     - hold
     - -357.8 ps
     - 10.7 ps
     - -357.8 ps
     - -4.6 ps

The worst flat setup path lies inside the engine and the worst shift-mode hold
path on the register port's synchronizer, both in the top. The partition
alone reads -0.1 ps and -4.6 ps of hold in shift mode in this session, while
its own sign-off run (bank-r14) passes hold in shift mode, and the copies keep
9.8 ps at FF in functional mode, under the 10 ps margin. The earlier trial on
the placed top of run learner-p7 had no clock tree and is superseded.

Clock-path slew
===============

None of the four SDC files in ``constraints/`` limits the slew on clock
paths (``set_max_transition -clock_path``), so the project has no clock-path
slew measurement. If such a limit is added, a script that reads the slew at
every pin of the clock tree on the final layout, at every corner and mode,
must be added with it.

Simulation checks
=================

The scan shift simulation shows that every scan chain of a stitched database
shifts, with the length and polarity that its netlist gives. The four-state
reset check shows that no control output of the learner or the partition is
unknown once both resets have been applied for their minimum length from an
all-unknown start. Both run in Icarus Verilog (``iverilog -g2012``) with the
ASAP7 kit's own cell models, read where they lie under
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Both end with a line
``N passed, M failed`` and exit with status 2 when a run could not be made.

The scan check runs on the latest stage from ``7_stitch.odb`` on in
``build/vtep_bank`` and ``build/vtep_learner``. Set ``SCAN_DESIGNS`` to run one
design, for example ``SCAN_DESIGNS=vtep_bank=build/vtep_bank``, and
``XCHECK_RUNS`` to choose reset runs, for example ``XCHECK_RUNS=rtl-bank``.
Each run keeps its compiler and simulator logs in ``build/checks``, and the
scan check also keeps the netlist that it wrote from the database.

Simulation cell models
----------------------

The kit ships Verilog models for its RVT cells only. The checks generate, in
``build/checks``, an LVT and an SLVT module for every kit cell, each of which
instantiates the kit's RVT model, because the cells of one function are the
same in every threshold flavour. The project's own ``fakeram_256x128`` model
stands in for the SRAM, since the kit's model ORs a write into the old word.

The wrapper of every flip-flop and latch delays its output by 1 ps. The
clock network is simulated with zero delay, so the clock reaches every
register in the same time step, and the delay keeps data from running through
a register that a clock gate or a clock buffer has clocked a few delta cycles
later. A netlist with an RVT register has no such wrapper and is refused. The
kit's clock gate (``ICGx1_ASAP7_75t_R``) is used as it is.

Icarus reports ``sorry: ifnone with an edge-sensitive path`` three times for
the kit's sequential models and ignores their timing checks. Both are
expected, and the checks filter them from the messages they count.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` takes each design in turn:

#. It writes a Verilog netlist from the database with OpenROAD
   (``write_verilog``, 2 threads).
#. It traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through the
   netlist. A link may pass buffers, inverters and lockup latches, and each
   scan flop adds one inversion because the ASAP7 scan flop (``SDFH``) has
   only a ``QN`` output. A chain that ends, forks, loops or leaves at the
   wrong port fails here.
#. It counts the scan flops of the database. Every one must be on exactly one
   chain. At the top, chain *i* must run through ``u_bank``\ *i* and no other
   partition, and a partition instance counts with the length and inversions
   found for the partition itself.
#. It shifts a Thue-Morse pattern (0110 1001 1001 0110 ...) into every chain
   at once, 64 cycles longer than the longest chain, with a different phase
   for each chain. Both clocks run at 10 ns, ``scan_en`` and ``scan_mode``
   are 1 and every functional input is unknown.

A chain passes when ``scan_out`` stays unknown for exactly its length less
one cycle and then gives the pattern, inverted if the chain has an odd number
of inversions. The unknown start of every register makes the length exact,
because an early known bit at ``scan_out`` means a shorter path.

Scan results
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 22 16

   * - Database
     - Chain
     - Length
     - Inversions
     - Buffers in links
     - Result
   * - ``vtep_bank`` ``9_placed.odb``
     - 0
     - 1,518
     - 1,518
     - 20
     - pass
   * - ``vtep_learner`` ``9_placed.odb`` (run learner-p7)
     - 0 to 7
     - 3,056 to 3,057
     - the same as the length
     - 7 to 49
     - pass

The partition run takes about 20 s. The top run takes about 20 minutes,
because all eight partitions are simulated with it. Each top chain holds
1,538 or 1,539 top flops and the 1,518 of its partition.

Four-state reset check
----------------------

``scripts/reset_xcheck.py`` compiles ``tb/xcheck/vtep_reset_xcheck_tb.sv``
around the design and simulates from the state that Icarus starts with, in
which every register and every SRAM word is unknown. The testbench asserts
both resets at time 0 and releases each after its minimum length from the
*VTEP Learner Specification*, section "Resets": 4 ``core_clk`` cycles for
``core_rst_n`` and 4 ``cfg_clk`` cycles plus 4 ``core_clk`` cycles for
``cfg_rst_n``. The partition run holds its synchronous ``rst_n`` low for the
core length and releases it just after an edge. Clocks run at 941 ps and
10 ns in functional mode. Every data input except ``md_in`` is unknown while
its valid or request is low, and ``scan_in`` is unknown throughout. ``md_in``
is known from time 0 and changes every cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Run
     - Design
     - Sources
   * - ``rtl-bank``
     - ``vtep_bank``
     - ``rtl/*.sv`` with the project's SRAM and clock-gate models
   * - ``rtl-learner``
     - ``vtep_learner``
     - ``rtl/*.sv`` with the project's SRAM and clock-gate models
   * - ``netlist-bank``
     - ``vtep_bank``
     - ``build/vtep_bank/1_synth.v`` with the kit's cell models
   * - ``netlist-learner``
     - ``vtep_learner``
     - ``build/vtep_learner/1_synth.v``, and the partition netlist when the
       top holds it as a black box

From the release of its own reset, every control output is sampled in the
middle of each cycle of its clock for 700 ``core_clk`` cycles, and any unknown
sample fails. The testbench then makes the first accesses, which must complete
with known data.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Design
     - Control outputs, never unknown
     - First access
   * - ``vtep_learner``
     - ``desc_ready``, ``res_valid``, ``ntf_valid``, ``reg_ack``,
       ``scan_out``, and ``md_out`` two edges after ``md_in`` is known
     - A descriptor offered from the release, accepted when ``desc_ready``
       rises, whose result must carry known ``res_data``. A read of ``ID``
       in the first ``cfg_clk`` cycle after the release, whose ``reg_rdata``
       must be known.
   * - ``vtep_bank``
     - ``rsp_valid``, ``rsp_cleared``, ``scan_out``
     - A lookup once ``rsp_cleared`` is high, whose ``rsp_ways``, ``rsp_way``
       and ``rsp_data`` must be known.

The specification allows ``res_data``, ``ntf_data`` and ``reg_rdata`` to be
unknown while their valid or acknowledge is low. The check reports how many of
their bits are unknown at the end and does not fail on them.

Reset check results
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Run
     - Result
     - Notes
   * - ``rtl-bank``
     - pass
     - ``rsp_cleared`` rises 257 cycles after the release.
   * - ``rtl-learner``
     - pass
     - The same figures as ``netlist-learner``.
   * - ``netlist-bank``
     - pass
     - The same figures as the RTL.
   * - ``netlist-learner``
     - pass
     - ``desc_ready`` rises 260 cycles after the release, ``ID`` reads
       0x56544550 after 4 ``cfg_clk`` cycles, and the first descriptor gets
       its result (``VNI_MISS``) 7 cycles after it is accepted.

Bad inputs
==========

Every check has been seen to fail on a bad input kept in ``tests/cases``.
``make check-cases`` runs the cases that need no database, and continuous
integration runs it. ``make check-cases-timing`` needs the placed partition
(``CASES_DB``, ``build/vtep_bank/9_placed.odb``), and ``make check-cases-sim``
needs the partition's stitched database. A case passes only when its check
fails with the report that the case names.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Bad input and expected report
   * - ``bank_way0_facing_away.def``
     - Way 0 of the partition turned to face away from way 1:
       ``FAIL SRAM pair 0-1 orientation``.
   * - ``learner_wide_channel.def``
     - A channel of 14 um between ``u_bank1`` and ``u_bank2``:
       ``FAIL channel u_bank1-u_bank2: 14.00 um``.
   * - ``learner_chains_crossed.def``
     - Chains 5 and 6 of the top cross into each other's partitions:
       ``FAIL scan chain 5: scan_in[5] to scan_out[6]``.
   * - ``vt_mix_slvt_heavy.def``
     - Three of five cells SLVT: ``FAIL SLVT is 60.0%``.
   * - ``stage_margins_short/``
     - Flow reports with +12.0 ps after the clock tree:
       ``FAIL vtep_bank cts: setup WNS 12.0 ps, margin +30 ps``.
   * - ``spef_scaled.awk``
     - Scales every resistance and capacitance of a SPEF by 1.5. SPEF files
       are never kept in the repository, so the case writes the placed
       partition's own placement estimates as a SPEF, shows that the RC
       correlation passes on them, and then fails on the scaled copy:
       ``rc: FAIL vtep_bank: mean delay error``.
   * - (no file)
     - Flat timing with no top database:
       ``flat: FAIL missing input``.
   * - ``reset_xcheck_cleared``
     - ``reset_xcheck_cleared.patch`` removes the reset of the partition's
       ``rsp_cleared`` flop in a copy of ``rtl/`` under ``build/``. The
       ``rtl-bank`` run must report ``rsp_cleared`` unknown after reset.
   * - ``scan_link_cut``
     - The scan input of the 701st flop of the partition's chain is tied low
       in a copy of the netlist. The trace must report where the chain ends.
   * - ``scan_link_swap``
     - The scan inputs of the 301st and 901st flops are swapped, which leaves
       600 flops in a loop. The flop count must fail.
   * - ``scan_enable_cut``
     - The scan enable of the 701st flop is tied low. The chain still traces,
       so only the shift simulation can fail, and it must.

The simulation cases are JSON files that name their check, their bad input
and the report that the check must give.

Limits
======

Note what these checks leave out:

* The stage margins are the flow's own figures. The check reads them and
  does not time the databases again.
* The RC correlation covers setup paths at SS in the functional mode only,
  and the placement estimate only. Global-route parasitics are not compared,
  so the per-layer table is not checked against extraction.
* The wire RC is fitted on the routed partition alone and applies to the top
  as well, which routes on M6 and M7 too.
* OpenSTA has no OpenROAD database, so in the flat and partition sessions
  the SDC's mean clock arrival also counts the four SRAM clock pins of each
  partition, and in the top session the partitions' clock pins. OpenROAD and
  ``signoff`` leave macros out, so the port budgets of these sessions can
  differ slightly from theirs.
* Flat timing judges hold inside each copy against the partition alone and
  every slack against zero. It does not compare the top alone with flat,
  which the table shows for you to read.
* The scan check shifts only. It does not simulate capture, does not
  generate or grade test patterns and runs with zero delay, so shift timing
  and hold are left to sign-off's timing in the ``shift`` mode.
* The reset check runs one reset sequence, both resets together at their
  minimum length with one phase between the clocks. The testbench's runs
  of each reset alone, in mid-traffic and in each cycle of a register
  transfer are the proof for those cases.
* Icarus evaluates the RTL in simulation semantics, which can hide an unknown
  that the synthesized logic would propagate. The netlist runs are there to
  catch those.
* The netlist runs use ``1_synth.v``. Run the check on a later netlist with
  ``--bank-netlist`` and ``--learner-netlist`` when you need it.
