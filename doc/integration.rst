=================
Integration Notes
=================

The switch carries four learners (``vtep_learner``), one for each pair of
ingress pipelines. Each one is a hard macro of 595.728 by 299.160 um (run
learner-p35, with every partition pin on a track) with eight hardened
``vtep_bank`` partitions inside. Every instance has its own register
port, its own pair of resets and its own section of the metadata bus from the
ingress pipeline to the traffic manager. The port behaviour is specified in
the *VTEP Learner Interface*.

Placement and pins
==================

Place each learner with its long side east to west, in line with the metadata
bus, which enters on the west edge and leaves on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Clock
   * - south
     - ``desc_*``, ``res_*``, ``ntf_*``
     - 261
     - ``core_clk``
   * - north
     - ``reg_*``, ``scan_*``, ``core_clk`` (at the center), ``cfg_clk``,
       ``core_rst_n``, ``cfg_rst_n``
     - 101
     - ``cfg_clk`` for ``reg_*``
   * - west
     - ``md_in``, at the north row's outer band
     - 512
     - ``core_clk``
   * - east
     - ``md_out``, at the north row's outer band
     - 512
     - ``core_clk``

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. It is fed
by VDD and VSS bumps, each on a 50 um pitch, over M9 straps. Its static IR drop
is held to 1.7% at its own level and 0.8% inside the partitions, which together
take the full 2.5% of the rail. Nothing is left for a chip-level grid between
the bumps and the block.

Port budgets
============

The learner is timed with these external delays in ``core_clk`` (941 ps) and
``cfg_clk`` (10 ns). Your logic on the other side of each port must fit the
remainder, measured from the same clock edge. Every port of the learner is
registered inside, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load
assumed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External delay
     - Note
   * - ``desc_*``, in and out
     - 380 ps
     - ``desc_ready`` is a register output.
   * - ``res_*`` out, ``ntf_*`` in and out
     - 420 ps
     - ``res_valid`` has no back-pressure.
   * - ``md_in``, ``md_out``
     - 470 ps each
     - The neighbors are distant, so most of the budget is wire.
   * - ``reg_*``
     - 5 ns
     - Four-phase handshake in ``cfg_clk``.

Clocks and resets
=================

``core_clk`` (941 ps, 1.0625 GHz) enters at the center of the north edge and
is distributed inside to the eight partitions and the top's registers, with
the top's tree balanced to the partitions' insertion delay. ``cfg_clk``
(10 ns) is asynchronous to ``core_clk``. You need not relate the two clocks or
constrain any path between them outside the learner.

Both resets are active low, may be asserted asynchronously, and are released
inside through a synchronizer in their own clock. Hold each one for at least
its minimum length:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum assertion
     - Ready again
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``desc_ready`` rises 256 to 300 cycles after release, once the table
       is cleared.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles plus 4 ``core_clk`` cycles
     - The next register transfer is acknowledged once the synchronizers
       release.

Each reset can be used alone. A core reset loses the descriptors in flight and
clears the table, so the CPU must add its VNI mappings and static bindings
again afterwards. ``STATUS.ready`` tells it when it can. A cfg reset returns
the configuration to its reset values and leaves the traffic running.

Metadata bus
============

``md_out`` is ``md_in`` delayed by exactly two ``core_clk`` cycles in
functional mode. The two stages have no reset and no clock gate, so the bus
keeps flowing through either reset, and you must not count on a reset value
at ``md_out``. The stages sit inside the learner at about 143 um from each
edge, so the bus has segments of about 143, 278 and 143 um.

Test
====

In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at
1. The learner has eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
chain *i* through partition ``u_bank``\ *i* first and then through its share
of the top's own flip-flops. ``scan_mode`` also bypasses the reset synchronizers, so the
resets are driven straight from their ports. Hold ``scan_en`` and
``scan_mode`` at 0 in functional mode. The register port's flip-flops, which
are clocked by ``cfg_clk``, come last in their chains, so one scan output
(``scan_out[2]`` on the present layout) follows a ``cfg_clk`` flip-flop. Drive
both clocks in phase from one tester edge. The shift-mode SDC therefore times
every ``scan_out`` from ``cfg_clk``'s mean arrival, the earlier of the two
trees, and ``scan_in`` and the functional ports from ``core_clk``'s. Sample
``scan_out`` only in shift mode, since it has no defined value in functional
mode.

Views
=====

The learner is handed off as its GDS, LEF abstract, Liberty timing models,
netlist, SPEF and the SDC of each mode (``func`` and ``shift``). From a clean
checkout, ``make learner-final`` routes the top and writes its GDS with the
partitions' GDS merged in (``build/vtep_learner/final.gds``), its netlist
(``final.v``) and its SPEF (``final.spef``). The SDC files of the two modes are
``constraints/vtep_learner.sdc`` and ``constraints/vtep_learner_shift.sdc``.
The learner's LEF abstract and Liberty model are not built yet, and the route
that the other views come from has not passed sign-off. Netlists, SPEF
and GDS are never committed, so you take them from the build. The SRAMs are
``fakeram_256x128`` macros of the ASAP7 kit, whose own LEF and Liberty you
take from the kit. Their Liberty has a typical view only, so timing that rests
on it is an estimate and carries a 10% derate on the macro.

Inside the learner, each partition is represented by its own LEF from the
routed partition and by Liberty written with ``write_timing_model``. The
partition views are written from an SDC with no driving cell on
``core_clk``, one corner per OpenROAD run, so that they agree with flat timing
within the 10 ps hold margin.
