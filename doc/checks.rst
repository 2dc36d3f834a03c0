=================
Simulation Checks
=================

Two simulation checks of the project run beside sign-off. The scan shift
simulation shows that every scan chain of a stitched database shifts, with
the length and polarity that its netlist gives. The four-state reset check
shows that no control output of the learner or the partition is unknown once
both resets have been applied for their minimum length from an all-unknown
start. Both run in Icarus Verilog (``iverilog -g2012``) with the ASAP7 kit's
own cell models, read where they lie under
``$FLOW_HOME/platforms/asap7/verilog/stdcell``.

Both checks print their progress, end with a line ``N passed, M failed`` and
exit with status 0 when everything passed, 1 when a check failed and 2 when a
run could not be made. A missing database or netlist, a tool error, an
unreadable netlist line or a simulation without a verdict counts as failed.

Running the checks
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it runs
   * - ``make scan-sim``
     - The scan shift simulation of the partition and the top, each from the
       latest stage from ``7_stitch.odb`` on in ``build/vtep_bank`` and
       ``build/vtep_learner``. Set ``SCAN_DESIGNS`` to run one design, for
       example ``SCAN_DESIGNS=vtep_bank=build/vtep_bank``.
   * - ``make reset-xcheck``
     - The four-state reset check in all four runs. Set ``XCHECK_RUNS`` to
       choose runs, for example ``XCHECK_RUNS=rtl-bank``.
   * - ``make check-cases-sim``
     - Every bad-input case in ``tests/cases`` for these two checks. Each case
       passes only when its check fails with the report that the case names.

The work files go to ``build/checks``. Each run keeps its compiler and
simulator logs there, and the scan check also keeps the netlist that it wrote
from the database.

Cell models
===========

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
=====================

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
------------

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
   * - ``vtep_learner``
     - 0 to 7
     -
     -
     -
     - not run

The partition run takes about 20 s. The top has no stitched database yet, so
its run fails as not run. Expect the top to take several minutes, because
all eight partitions are simulated with it.

Four-state reset check
======================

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
-------------------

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
     - not run
     - Icarus cannot elaborate a non-constant index into a two-dimensional
       packed array (``vtep_lookup_pool.sv``, ``vtep_scheduler.sv``,
       ``vtep_response_crossbar.sv``).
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

Each case in ``tests/cases`` is a JSON file that names its check, its bad
input and the report that the check must give.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Bad input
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

Limits
======

Note what these checks leave out:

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
