Top chains through the partitions first, and a less dense placement (learner-p27, learner-c19, learner-r17)
============================================================================================================

Runs learner-p27 (placement), learner-c19 (clock tree) and learner-r17 (global
route) are the first top runs on the 0.432 um floorplan of learner-f1, built
by make from commit 9ed75df with the synthesis and partition views of
learner-r16. A sign-off run limited to equiv and rtl was made on the netlist
of learner-c19. The checks that the stopped sign-off run of learner-r16 never
reached were run on learner-r16 as well.

Chain order
-----------

Sign-off on learner-r16 failed equiv and rtl on the eight partition scan
inputs::

    FAIL  equiv        5 of 6 items passed, 283 s
            fail macros: 8 of 1688 macro inputs differ from the synthesised netlist: u_bank7/scan_in,
            u_bank6/scan_in, u_bank5/scan_in, u_bank4/scan_in, u_bank3/scan_in and 3 more

The RTL joins ``scan_in[i]`` to ``u_bank<i>/scan_in`` and ``u_bank<i>/scan_out``
to ``scan_out[i]``. The stitch stage had put the top's flops between
``scan_in[i]`` and the partition, so in functional mode the partition's scan
input was driven by a top flop. The stage now leaves the partition's input on
its port and stitches the top's flops between the partition's scan output and
``scan_out[i]``, whose outputs sign-off does not compare (``[[inserted]]``). A
run of the stage on a stitched database restores the old links first, so the
stage also stitches learner-p26's placed database again (114 port and repair
buffers of the old links removed). On a copy of learner-c19 with the tap nets
renamed apart from their instances, as the final stage does::

    PASS  equiv  6 of 6 items passed, 38 s
    PASS  rtl    7 of 7 items passed, 282 s
          note: not a full proof: 48 of 47253 compare points rest on 20000 random cycles

The scan shift simulation (scripts/scan_shift_sim.py) on learner-r17's
database then found every chain forked after its partition::

    scan: vtep_learner: chain 0: FAIL, the chain forks after u_bank0 into scan_out[0], u_result_buffer/gen_group[1].u_group/gen_slot[4].ipv4[9]$_DFF_P_
    ...
    1 passed, 8 failed

The stitch stage had moved port ``scan_out[i]`` onto the last flop's net, but
the partition's net kept the name ``scan_out[i]``, and placement repair then
buffered the port from the net of that name, so the port hung on the
partition's output again and the last flop drove nothing but its functional
loads. equiv could not see it, since scan outputs are not compared. The stitch
stage now gives the port's net the port's name and renames the partition's net
apart (commit ff96d37, first run in learner-p28).

Since ``scan_in[i]`` now drives its partition directly from the north edge,
the functional-mode path to ``u_bank0/scan_in`` crosses the north row with one
wire segment of 138 ps that no buffer can break (418 ps of slew), and missed
the half-period budget by 247.8 ps after the tree. The chains are quiet in
functional mode, so ``scan_in`` now gets 10% of the period there (commit
19d759f, first placed in learner-p28). The old order had the same kind of long
leg on the output side (``u_bank0/scan_out`` to ``scan_out[0]``, -202.9 ps in
sign-off on learner-r16).

Density
-------

The detailed route of learner-r16 kept 18,009 violations in the center column
and 13,779 in the south strip, where the placement was densest. Global
placement now spreads cells to a target density of 0.65 (0.80 before), and
the result slot boxes and the result buffer's own box in the south strip are
sized for 45% of their rows (60% and 55% before).

.. list-table::
   :header-rows: 1

   * - figure
     - learner-p26, -c18, -r15
     - learner-p27, -c19, -r17
   * - placement's routing overflow estimate (RUDY)
     - 1,436.1
     - 817.7
   * - center column, south half and north half
     - 60.4% and 49.1%
     - 57.3% and 53.3%
   * - setup after placement
     - -175.0 ps, TNS -28.4 ns
     - -204.6 ps, TNS -37.3 ns
   * - setup after the tree
     - -259.5 ps, TNS -121.5 ns
     - -288.4 ps, TNS -155.6 ns
   * - global route overflow, congested gcells
     - 1,015 in 844
     - 850 in 725
   * - setup and hold at FF on the global routes
     - -382.0 ps, -30.6 ps
     - -283.7 ps, -35.7 ps

The global route keeps its overflow in the center channel beside the column
(316 gcells between y = 150 and 175 um), at the north edge beside the
metadata stages (213) and in the south strip (162, against 260 before). The
picture is ``doc/images/vtep_learner_congestion.png``. The worst paths are
still those of cycle 4, from the outer partitions' responses to the pools'
clash and leader bits (``u_bank4`` to ``u_lookup2_pool/in_leader[1]``,
-283.7 ps), and the worst hold is at ``scan_out[2]`` (-35.7 ps at FF), which
a chain's last flop now drives.

No detailed route was made on learner-r17, since learner-p28 carries the new
grid and scan budget and would need a new route anyway.

Checks that learner-r16's sign-off run had not reached
-------------------------------------------------------

Run with ``--only routing,antenna,clocks,sdc,constrained,exceptions,levels,goals,record``
on learner-r16, with the constraints as they stood before the shift change
below::

    FAIL  clocks       13 of 16 items passed, 4628 s
            fail slew/func/TT: 73.231 ps (at most 60), u_md_stage1/q[145]$_DFF_P_/CLK; 75 of 14928 pins over
            fail port_skew/func/FF/core_clk: 0.047616 ns (at most 0.04705), u_ingress/alloc_seq[5]$_DFFE_PP_/CLK at 0.4479, mean 0.4003; 11 of 1300 port registers over
    PASS  exceptions   3 of 3 items passed, 4628 s
    PASS  constrained  19 of 19 items passed, 4628 s
    PASS  sdc          21 of 21 items passed, 4630 s
    OPEN  routing      4 of 43 items passed, 5992 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 3 items passed, 0 s
            error bench_sustained_permille: this run measured no figure bench_sustained_permille; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vtep_learner: run once with --record, and commit it

routing reported OPEN only because the worktree's pending row still matched;
its 39 failing items are the router's and the rules' violations of the dirty
route, Cut_Short and Lef58CutSpacingTable on V2 to V6 among them.

goals and record can only be judged by a whole run. The shift constraints now
bound the register port's functional crossings, which end on D pins, as
functional mode does. On learner-r16 the flow's own timing at SS then reads
+39.5 ps of shift hold, against -467.6 ps in sign-off before. Sign-off has
not read the new shift constraints yet.
