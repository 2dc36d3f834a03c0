Global route over the partitions, logic mapping and the router's memory (learner-r33 to learner-r35, learner-p31, learner-e6 to learner-e8)
===========================================================================================================================================

learner-r31's global route left 940 of overflow in 808 gcells, and its worst
setup path lost about 100 ps to one net's detour. Runs learner-r33 to
learner-r35 find why the router could not spread the crossbar's nets over the
partitions and remove the cause. learner-p31 tries a different logic mapping
for the top's cross-unit paths, and learner-e6 to learner-e8 try to make the
ECO's detailed route fit the machine's memory by changing the allocator.

The detour on the worst path
----------------------------

A probe of learner-r31's global routes (not a project check) reports the
worst setup path, from the lookup-1 pool's clash bits through the scheduler
and the request crossbar into ``u_bank6/req_bucket[5]`` (-278.1 ps). Its last
crossbar gate drives a net that placement parasitics read as 9.9 fF and the
global route as 26.1 fF::

     1    9.9   91.8   44.8 1485.9 v u_request_crossbar/_2693_/Y (NAND2x1_ASAP7_75t_L)   placement
     1   26.1  338.4  144.7 1475.3 ^ u_request_crossbar/_2693_/Y (NAND2x1_ASAP7_75t_L)   global route

The net's guides run from the gate at (325.4, 137.6) um down over
``u_bank2`` to y = 83.8 um and back up to the repeater at (353.0, 152.7) um,
about 150 um of M6 and M7 for a 43 um span. A response net of ``u_bank1``
does the same over its own partition.

Why the router avoids M6 over the partitions
--------------------------------------------

The congestion report of learner-r31 has 175 gcells with a horizontal
capacity of 4 over the partitions, where M6, the only free horizontal layer
there, has about 9 tracks per gcell. The global router counts M6 as a
transition layer, because its default via is wider than 80% of its pitch,
and halves its capacity in every gcell under a macro obstruction on the layer
below (GlobalRouter::adjustTransitionLayers in OpenROAD). The partition's
abstract covers M5 with one obstruction, so M6 is halved over all eight
partitions, where the plan puts the crossbar trunks. No via can come down to
M5 there, so the halving serves no purpose over a partition. A routing
blockage of the top's own is not a macro obstruction and is not halved over.

learner-r33
  The same stage with 30 congestion iterations in place of 10 (branch gr30,
  not adopted) reached 1,263 of overflow at iteration 15 against 1,289 at
  iteration 10, after 4,470 at iteration 5, and was stopped there as not
  converging.

learner-r34
  A probe (not a project check) reads learner-c24 from DEF twice, once with
  the partition's abstract as written and once with a copy whose M5
  obstruction is taken out and put back at the top as one routing blockage
  per partition, and runs the stage's first global route on each:

  .. list-table::
     :header-rows: 1

     * - abstract
       - M6 capacity
       - wire demand
       - wirelength
       - overflow (gcells)
     * - as written
       - 2,814,774
       - 3,615,735
       - -
       - 926 (801)
     * - M5 obstruction as a top blockage
       - 4,545,437
       - 3,385,191
       - 2,216,285 um
       - 0

  The first of the two reproduces learner-r27 (993 in 850 gcells) to within
  the DEF round trip. A probe that tried to delete the obstruction from the
  database's own copy of the abstract did nothing, since a database's
  library cells are frozen, so the stage has to read the abstract again.

The fix
-------

The tree stage's design is written to DEF (``flow/def_learner.tcl``), and the
global route stage reads the kit's LEF files, a copy of the partition's
abstract without its M5 rectangle and that DEF. It then blocks M5 over each
partition with that rectangle less the partition's own M5 pin shapes: 370
signal pins along the port edge and 46 supply straps, on which the top's via
stacks land, in 510 blockages per partition. The later stages read the
database that this stage saves, so the detailed router sees the same
blockages.

learner-r35
  The global route stage with the blockages on learner-c24:

  .. list-table::
     :header-rows: 1

     * - figure
       - learner-r31
       - learner-r35
     * - overflow (congested gcells), second route
       - 940 (808)
       - 0 (0)
     * - setup WNS, TNS at SS
       - -278.1 ps, -43.8 ns
       - -127.7 ps, -15.5 ns
     * - hold WNS at FF, SS
       - -20.3 ps, -25.1 ps
       - -4.6 ps, -11.9 ps

  The stage's second global route, whose congestion the router reports,
  leaves no overflow, and the wirelength falls from 2,376,608 to 2,218,239 um
  (the first route, which only times the tree, prints no report). The clock nets lose their detours too: on
  the first route the tap-fed roots read 472.1 to 508.3 ps at SS, against 587.2
  to 677.3 ps on learner-r31's, so the balance adds 21 delay stages and
  removes 5. After it the roots lie from 546.8 to 587.8 ps and the partition
  pairs from 571.1 to 591.3 ps (582.8 to 649.4 ps and 599.1 to 701.8 ps on
  learner-r31). The worst setup path is the same path as before, now at
  -127.7 ps, and what is left of it is logic: the scheduler's grant and the
  crossbar's select between the pool's registers and the partition's pin.
  The probe of learner-r31's clock balance, run again on this database, reads
  the top's port registers from -30.7 to +27.1 ps around the mean of the top's
  registers on the global routes at SS (-60.5 to +29.8 ps on learner-r31),
  inside the 47.05 ps port skew limit, and the partitions' clock pins from
  357.0 to 377.2 ps. These are global-route estimates from a probe, not
  sign-off figures. The stage's own report::

      flow: 370 pins and 46 straps left open in 4080 M5 blockages over the partitions
      flow: global route left 0 congested cells
      report: global route setup WNS -127.7 ps, TNS -15488.4 ps, hold FF -4.6 ps, hold SS -11.9 ps

  The stage's overflow count reads the router's congestion report, which the
  router writes only while gcells are over capacity. This run found the report
  of learner-r31 in its copied build folder, which was removed by hand before
  the second route, and the stage now removes old reports itself.

learner-r36
  The route stage on learner-r35, 12 threads. The router's passes left
  92,659, 44,508, 41,494 violations (learner-r21: 96,648, 44,347, 42,906
  and 18,986 on learner-r20's global route with 977 of overflow), at a peak
  of 44.4 GB. It was stopped by hand 40% into pass 3 (34,473 violations at
  that point) to end the session, so no database was saved. The global
  route's overflow was therefore not what kept most of the detailed route's
  violations. Where they
  lie on this route was not counted; learner-r21's lay mostly in the south
  strip and the center column, the top's densest regions.

Logic mapping across the units
------------------------------

The top is synthesized with each unit kept as a module, so ABC maps each unit
alone. In the worst path above the scheduler's lookup-1 bank select is a
chain of one AO32 and four AO221 gates (180 ps), the shape of the RTL's loop
that ORs one term per pool entry. Mapping the scheduler alone with ``dc2`` and
``balance`` ahead of ``dch`` took that select from 459.8 to 394.6 ps at SS
with no wires and no area change.

learner-p31
  The top synthesized with those two commands (branch abc2, not adopted):
  93,796 cells against 91,117 and 11,741 um2 against 11,480 um2, the lookup-2
  pool 22% larger, and a center column 63.50 um wide. After placement the top
  reads -186.9 ps and TNS -38.1 ns against -182.2 ps and -17.9 ns on
  learner-p30, with the lookup-2 pool's leader registers now the worst
  endpoints. The gain in the scheduler is lost in the pools, so the mapping
  stays as it was. This is a fourth kind of attempt on the top's setup, after
  the floorplan, the tree and the RTL.

A probe of learner-c24 (not a project check) also put a BUFx6f beside each of
the 1,288 partition output pins. On placement parasitics the worst path from
a partition output moved from -268.3 to -268.6 ps: ``u_bank1/rsp_data[30]``
leaves its pin 26 ps sooner with the lighter load, and the buffer takes
29 ps of it back, so the flow does not add them.

The ECO router's memory
-----------------------

learner-e5's first router pass grew from 10.3 GB to 22.3 GB in its first
10%. Three runs of the ECO stage on learner-r21 (8 threads, build eco4)
changed only the memory allocator's settings:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
   * - learner-e6
     - ``MALLOC_ARENA_MAX=2``
     - pin access had reached 20,000 of 64,787 groups after about 17
       minutes and did not move in the next two, where learner-e5 took
       6 min 51 s for all of them; stopped
   * - learner-e7
     - jemalloc preloaded
     - the stage stopped with signal 11 in Tcl during its slew repair, before
       routing
   * - learner-e8
     - ``MALLOC_MMAP_THRESHOLD_=4194304``
     - 21.4 GB at 10% of the first pass against 22.3 GB; stopped

The growth is the router's own data rather than memory left over from freed
blocks, so an allocator setting does not make the ECO's route fit. The final
stage still reads the route itself.
