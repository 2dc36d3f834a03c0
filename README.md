# VTEP learner

`vtep_learner` is the VXLAN tunnel-endpoint learner of a leaf switch, built on ASAP7 at 1.0625 GHz (941 ps at the SS corner, 0.63 V, 100 C). For every decapsulated descriptor it maps the VNI to a bridge domain and checks the inner source MAC against the outer IPv4 source bound to it: a hit refreshes the binding's age, a changed address is a station move, and a miss is learned. VNI mappings and MAC bindings share one SEC-DED protected cuckoo table of eight banks. Each bank is a hardened partition, `vtep_bank`, with four `fakeram_256x128` SRAMs, placed eight times (`u_bank0` to `u_bank7`).

This repository holds the RTL, the testbench, the constraints by mode, the Yosys and OpenROAD flow driven by make, the sign-off configurations and the documents. Start with [the specification](doc/specification.rst) and [the interface](doc/interface.rst).

![Routed vtep_bank partition](doc/images/vtep_bank_routed.png)

The picture is the routed partition (run bank-r14): the four SRAMs in two facing pairs along the south edge with their read pins turned towards the port band at the north edge, the logic between the pin columns and in the port band, and M5 straps over the whole block. The placed top (run learner-p37, the present RTL; learner-p38 draws the same picture byte for byte, since its Vt swaps move no cell), with the lookup units, crossbars and engine in the center column between the second and third partition columns and the result buffer in the south strip, is in [doc/images/vtep_learner_placed.png](doc/images/vtep_learner_placed.png). The routed top (run learner-r51, the present RTL), with its dense center column and result slot groups and the filler cells of the strips and channels, is in [doc/images/vtep_learner_routed.png](doc/images/vtep_learner_routed.png). The pictures are written by `flow/image.py` during the flow. The gcells that the top's global route left with overflow before M5 was blocked over the partitions at the top (run learner-r31) are drawn in [doc/images/vtep_learner_congestion.png](doc/images/vtep_learner_congestion.png) by `make learner-congestion-map`; the global routes of learner-r35 and learner-r42 leave none.

## Status

The partition `vtep_bank` is **signed off**: `signoff run signoff/vtep_bank.toml` gives SIGNOFF PASS (28 checks, the record among them) on run bank-r18, rebuilt by make from an empty build folder with the partition flow, RTL and bench of commit b7c21e4 (setup +0.6 ps, hold +0.5 ps, the figures of bank-r15 and bank-r17 again); its figures were recorded by bank-r15 (`--record` at commit 13be736) and are in `runs/signoff.csv`.

The top `vtep_learner` is **not signed off**, and RTL freeze has not been declared. The present RTL (commit f9066e9) judges which queued and running operations may insert into the failed-insert filter a cycle ahead and keeps the judgement in registers, so the hand-off decision no longer counts them in its own cycle; a simulation-only block compares it with the in-order judgement in every cycle of every Verilator run, and the bench passes with its figures unchanged ([runs/bench-f2-two-blocked-keys.rst](runs/bench-f2-two-blocked-keys.rst)).

The last finished layout of the top is learner-r51: the present RTL (commit f9066e9) taken by make through every stage to GDS with the flow of commit 80a00c6, placed as learner-p37 (-162.1 ps), given its tree as learner-c30 (-249.4 ps), routed globally as learner-r48 (-121.4 ps, port registers within the limit at SS, TT and FF), routed in detail as learner-r50 (four passes, 6,226 violations) and finished as learner-r51. Its final stage swaps clock buffers to another Vt where the routed layout leaves port registers beyond 44.05 ps of the mean at any corner: the route left `u_ingress/alloc_ipv4[24..31]` at +52.2 ps at FF, and seven buffers of tap 1's south tree at SLVT bring every port register within 30.8, 36.5 and 42.9 ps at SS, TT and FF. Sign-off on learner-r51 (learner-s2, with `--only` in three parts) passes its clocks check at every corner and 23 checks in all; setup (-214.0 ps at SS, the hand-off word's prefetch read, which the skew ECO clocks 20.5 ps tighter), hold at the metadata input `md_in[428]` (-8.6, -15.2 and -23.6 ps at SS, TT and FF, where the flow's own timing read -0.7 ps at FF), slew, size, routing, LVS and DRC stay open. The record is [runs/learner-r50-route-skew-eco.rst](runs/learner-r50-route-skew-eco.rst).

The flow from commit b7c21e4 on (with the mends of 92ebe4a and 059c89a to its global route stage and corner timing) reads the top's constraints as sign-off reads them. The cause found for the hold difference at `md_in` is the flow's old reading: the constraints' `at_mean_arrival` picks the register that every port delay counts from on the parasitics loaded when the SDC is read, and the final timing read the SDC before the SPEF, the global route stage on bare pins; and with SS and FF loaded together it picks the register nearest both means, which on the present tree lies 15.9 ps after the FF mean (learner-c31), where sign-off, timing FF alone, picks one at the mean. Every stage now estimates or reads the parasitics before the constraints and, while reading them, moves each port delay by the difference between its reference and each corner's own, in the direction that makes the port harder (`flow/reference_learner.tcl`), so no input or output reads easier in the flow than in sign-off at SS or FF. Make also repairs hold again on the global routes, times both modes at SS, TT and FF, each corner in a session of its own as sign-off does, after the global route and in the final stage, and swaps data cells of failing paths to SLVT in the placement repair, the tree, the global route and the final stage (`flow/vt_swap_learner.tcl`, `flow/vt_eco_learner.tcl`). The present RTL has been laid out with it through the global route: learner-p38 (-162.1 ps, TNS -12.4 ns), learner-c31 (-253.0 ps, TNS -97.1 ns, hold +10.0 ps at FF) and learner-r52 (-121.8 ps and TNS -12.3 ns on the global routes, no overflow, hold +9.6 ps at FF after the new repair; each corner alone, as sign-off reads it: setup -110.4 ps at SS, functional hold +11.8, +10.1 and +9.1 ps and shift hold +12.2, +10.1 and +9.0 ps at SS, TT and FF, `md_in` at +9.4 ps at FF; port registers within 27.2, 14.2 and 13.2 ps of the mean). It has not been routed in detail or signed off, so the flow's reading is not yet confirmed on a route, and it has not been run on learner-r51, whose database this machine no longer holds. The record is [runs/learner-r52-port-reference.rst](runs/learner-r52-port-reference.rst). The trial of Vt swaps alone on learner-r51 (learner-e6: -179.7 ps and TNS -26.2 ns, not applied) is no stage of the flow; its script `flow/vt_setup_trial_learner.tcl` and `make learner-vt-setup-trial` stay in the tree outside the chain and CI, and run at commit 83aaf4a on that layout's netlist and SPEF.

CI judges the bench's figures against `runs/signoff.csv` at both levels (sign-off's `record` check with the bench), so a bench change that moves them fails until they are recorded again, and it plants the RTL faults that the bench once missed (sign-off's `faults` check, `tests/faults`). The port skew of a routed layout cannot be judged in CI, because CI does not route the top.

| check on learner-r51 (learner-s2) | result |
|---|---|
| lock, design, bench, coverage, mutants, faults, record, equiv, rtl, gatesim, structure, crossings, placement, grid, power, ir, macros, parasitics, corners, sdc, constrained, exceptions, levels | pass (gatesim 24 of 24 on the routed netlist; mutants with the two known control survivors) |
| clocks | 16 of 17: port skew and clock slew pass at SS, TT and FF in both modes; the one failure was the pending row for the port skew, now removed |
| slack | open, 26 of 33: setup -214.0 ps at SS (1,407 of 33,161 endpoints, 81.9 ns, `u_result_buffer/handoff_select[27]` to `handoff_next[53]`); hold -8.6, -15.2 and -23.6 ps at SS, TT and FF in both modes at `md_in[428]` into `u_md_stage1/q[428]` |
| electrical | open: 201 pins over the 320 ps slew limit at SS, none at TT or FF; one pin over its capacitance limit |
| size | open: 87,067 cells without buffers and ties, against 54,000 |
| routing | open: no open net among 115,313, but 6,104 rule violations of the router's checks and 1,595 shorts |
| lvs | open: 379 shorts, VDD to VSS among them |
| drc | open: 17 of 20 items fail on 360 windows |
| goals | fail in the layout part, which ran no bench; the bench figures pass in the RTL part (record 11 of 11) |

The older routed builds of the top are in their records: learner-r37 (the tree of learner-c24, [runs/learner-r37-route-newest-tree.rst](runs/learner-r37-route-newest-tree.rst)) and learner-r21, the only whole sign-off run with `--record` of the top so far (SIGNOFF FAIL, 22 checks passed, [runs/learner-r21-signoff.rst](runs/learner-r21-signoff.rst)). Every miss stands in `signoff/pending` with its figure and cause.

Closed so far: the specification, interface and review record; the reference, throughput and Murphi models; the whole RTL at 8 banks; the self-checking testbench with its workload, burst and directed runs, passing at seeds 1 to 12, with mutants and coverage above their bars at the top (the present RTL and bench, commit f9066e9); the sustained rate on the Throughput Model's uniform workload, above the target at every seed; constraints for both levels and modes; the technology set-up; the flow through placement and the clock tree at both levels and through route, ECO, GDS and sign-off for the partition, which signs off as a clean checkout builds it; the scan shift and four-state reset checks; chains stitched along the clock gates at the top; a whole sign-off run of an older routed top, with its figures in `runs/signoff.csv`; the RTL of ce903d5 laid out through every stage of the flow (learner-r43), with its clocks, equivalence, RTL match, crossings and functional hold passing sign-off; the top's clock tree, which passes sign-off's clocks check on learner-r37, learner-r43 and, with the final stage's skew ECO, on the present RTL's learner-r51 at SS, TT and FF; the present RTL laid out to GDS by make (learner-r51); the port registers' clock arrival measured by the flow at SS, TT and FF after the global route, which make requires within the limit before the detailed route.

Open: a whole sign-off run of the present routed top as one run (learner-s2 ran in parts); top setup at each stage no worse than with the RTL of ce903d5 (-162.1, -253.0 and -121.8 ps on learner-p38, learner-c31 and learner-r52 with the present flow, -214.0 ps after the route on learner-r51, against -149.0, -232.9, -111.0 and -169.6 ps); functional hold at the metadata inputs after the route (-23.6 ps at FF in sign-off on learner-r51; the cause is found and mended in the flow, but no layout of the present flow has been routed or signed off); the final stage's Vt ECO, which has not run on a route; the Vt swaps take the worst path of each endpoint only and leave other failing paths to it (four cells on the worst path after placement are not SLVT); the hold repair after the tree gives back setup (-249.4 to -253.0 ps and TNS -41.5 to -97.1 ns on learner-c31), and the worst path after the tree carries six rebuffer cells in runs of up to three (102 ps), which no stage removes; top setup in the cycles that cross the partition boundary, about -180 ps at SS on learner-r51 (-169.6 ps on learner-r43), which needs less logic there, since the result latency already takes all 12 cycles; an ECO route that runs to its end (its router, starting from the whole routed top, needed more than the machine's 47 GB in learner-e4 and learner-e5), so no ECO repairs the top's setup or slew; the flow's repairs do not read the shift mode's constraints (its sessions after the global route and in the final stage time shift mode for the record only), whose hold passed in sign-off on learner-r43 through the shift SDC's exception on the command synchronizer's clock gate enables and the scan outputs timed from cfg_clk; the sign-off runs' seeds are one stimulus, since the bench reads `+seed=`; the stamp-and-clear case of `displace` now finds all 20 of its points in its window, because a register transfer takes one cfg_clk edge longer, and its offsets have not been centred again; a clean detailed route of the top (6,226 violations on learner-r50, 3,909 of them in the center column); the global route stage reads the tree stage's design through DEF, which leaves it flat, so it needs to keep the hierarchy; a clock group of its own for the center column's registers in the stitch stage (not made); no bench case puts a sweep step's clear between a held operation's hand-off and its start; the center column and the south strip far over 12 um, because the top's logic is about five times the plan's estimate; the partition's stage margins and its 10 ps internal hold margin; RC correlation, flat timing, Vt mix and channels not run on learner-r51; the bench time against 40 s; the top's LEF abstract and Liberty model, which make does not build yet; `make signoff` has not run end to end, and no whole sign-off run with `--record` has been made of the present RTL. A placement repair that buffers the metadata bus on the RC of M6 and M7 halves the top's wire repeaters at the same timing on the global routes (learner-p33, on a branch, not in the flow; [runs/learner-p33-metadata-repeaters.rst](runs/learner-p33-metadata-repeaters.rst)) but has not been routed in detail.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained throughput (uniform keys, 85% occupancy) | at least 900 per 1,000 cycles | 936 at the lowest of seeds 1 to 9 (944 at seed 1, which CI runs) with the present bench; 930 to 945 over seeds 1 to 12 with the bench of ce903d5 | bench `workload`, `make sim-workload` | 13be736, ce903d5 |
| peak throughput | 1,000 per 1,000 cycles | 1,000 | bench `burst` | ce903d5 |
| bridge-domain result latency, banks free | at most 12 cycles | 12, also on the review case R3-1 streams | bench `burst` | ce903d5 |
| bench time, all runs | under 40 s | 60 s in sign-off with the inputs applied on the falling edge and the two-key items (1.95 million cycles), 41.5 s with `make sim`; 60 s in sign-off on the bench of ce903d5 (1.66 million cycles) (open) | bench | 13be736, ce903d5 |
| coverage, lines and branches | 90% | top 99.6% and 99.3% on the present RTL, partition 100% and 100% | signoff bench, coverage | f9066e9 |
| mutants caught, all and control | 85% and 70% | top 30 of 30 and 18 of 20 on the present RTL (two control survivors that no port shows, see the Verification Plan), partition 30 of 30 and 19 of 20 | signoff mutants | f9066e9 |
| partition utilization | 52% | 52.3% placed, 53.5% routed | bank-p9, bank-r14 | 852f8a5, 8b8ccf5 |
| partition setup WNS after placement | +60 ps | +17.5 ps on a clean build (+54.6 ps on bank-p7, under bank-r10) | bank-p9 | 852f8a5 |
| partition setup WNS after clock tree | +30 ps | -17.9 ps on a clean build (-68.8 ps in bank-c15, under bank-r10) | bank-c16 | 852f8a5 |
| partition setup WNS after route (sign-off, SS, extracted) | 0 ps | +0.6 ps (+2.3 ps on bank-r10) | bank-r14 | 8b8ccf5 |
| partition hold WNS (sign-off, FF) | 0 ps | +0.5 ps (10 ps margin inside the partition not met) | bank-r14 | 8b8ccf5 |
| partition clock slew at the pins (sign-off, TT) | 60 ps | 44.2 ps | bank-r14 | 8b8ccf5 |
| partition port skew (sign-off, every corner) | 47.05 ps | 43.0 ps at SS, 32.9 ps at TT, 33.8 ps at FF | bank-r14 | 8b8ccf5 |
| partition static IR drop, SRAMs at 3 mW | 0.8% of the 2.5% per rail | 0.43% | bank-r14 | 8b8ccf5 |
| partition DRC and LVS | clean | clean, 0 router violations | bank-r14 | 8b8ccf5 |
| Vt mix, SLVT share of cells | at most 35% | 23.2% (partition routed), 3.6% (top placed), 4.4% (top after its tree and routed) | bank-r14, learner-p26, learner-c18, learner-r16 | 8b8ccf5, e13a3b6, cbe868e |
| top setup WNS after placement | +60 ps | -162.1 ps, TNS -12.4 ns on the present RTL with the Vt swaps of the present flow (learner-p38); -162.1 ps, TNS -21.2 ns with the flow before them (learner-p37); -149.0 ps, TNS -16.6 ns on the RTL of ce903d5 (learner-p35); -139.3 ps, TNS -18.4 ns before the filter hand-off changes (learner-p34); -182.2 ps before the follower hold and update queue (learner-p29) | learner-p38, learner-p37, learner-p35, learner-p34, learner-p29 | b7c21e4, f9066e9, ce903d5, 235189d, 35f7dc5 |
| top setup WNS after clock tree | +30 ps | -253.0 ps, TNS -97.1 ns, hold +10.0 ps at FF and +10.2 ps at SS on the present RTL with the present flow (learner-c31); -249.4 ps, TNS -158.2 ns, hold +10.0 ps at FF and +10.2 ps at SS with the flow before it (learner-c30); -232.9 ps, TNS -147.4 ns, hold at FF and SS +10.0 ps on the RTL of ce903d5 (learner-c27); -233.8 ps, hold at FF -91.2 ps before the repeated hold repair (learner-c25), +10.0 ps with it on the same placement (learner-c26); -268.3 ps on learner-c21 | learner-c31, learner-c30, learner-c27, learner-c26, learner-c25, learner-c21 | b7c21e4, c9e010f, c05376c, c82ea51, 235189d, 821c12e |
| top setup WNS on the global routes | no target | -121.8 ps, TNS -12.3 ns, hold at FF +9.6 ps and at SS +12.5 ps, no overflow on the present RTL with the present flow (learner-r52; -110.4 ps at SS and hold +9.1 ps at FF in sessions of each corner alone); -121.4 ps, TNS -34.5 ns, hold at FF -2.9 ps and at SS +11.3 ps, overflow in 1 gcell on the present RTL (learner-r48); -186.8 ps, TNS -40.5 ns on the RTL of ca1c433 (learner-r44); -111.0 ps, TNS -13.3 ns, hold at FF +0.9 ps and at SS -15.1 ps, no overflow on the RTL of ce903d5 (learner-r42); -127.7 ps, TNS -28.2 ns, hold at FF -56.5 ps, overflow 1 on the mended RTL (learner-r41); before it -127.7 ps, TNS -15.5 ns, hold at FF -4.6 ps with M5 blocked over the partitions at the top (learner-r35); -278.1 ps, TNS -43.8 ns, hold at FF -20.3 ps with the partition's M5 obstruction in its abstract (learner-r31); -285.0 ps without the clock balance on the global routes (learner-r27) | learner-r52, learner-r48, learner-r44, learner-r42, learner-r41, learner-r35, learner-r31, learner-r27 | 059c89a, c9e010f, 13be736, 606b871, 235189d, 5615d3e, 4bb7bb7, 988ca1c |
| top setup WNS after route (sign-off, SS) | 0 ps | -214.0 ps, TNS -81.9 ns on the present RTL after the skew ECO (learner-r51; -193.5 ps in the flow's own timing before it, learner-r50); functional hold -23.6 ps at FF at `md_in[428]` (open); -169.6 ps, TNS -47.4 ns on the RTL of ce903d5 (learner-r43); -179.7 ps in a trial of Vt swaps alone on learner-r51 (learner-e6, not applied) | learner-s2, learner-r50, learner-r43, learner-e6 | 80a00c6, c9e010f, 606b871, 83aaf4a |
| top channels | at most 12 um | center column 61.34 um in place of the middle vertical channel, other vertical channels 11.66 um, center channel 11.88 um, south strip 33.48 um and center column 61.78 um on the present RTL (32.94 um and 61.34 um on learner-p34, 29.70 um before), north strip 11.88 um | learner-p35, learner-p34, learner-p27 | ce903d5, 235189d, 9ed75df |
| synthesized top size | 54,000 logic cells | 95,503 cells with buffers and ties on the present RTL (learner-p37; 95,326 on learner-p35, 94,566 before the filter hand-off changes, 91,117 before the update queue, the filter stamps and the follower hold) | learner-p37, learner-p35, learner-p34, learner-p20 | f9066e9, ce903d5, 235189d, 7582c44 |
| placed cells in all | about 194,000 | about 207,200 (8 x 12,489 + 107,333) | bank-p7, learner-p37 | c71a24c, f9066e9 |
| top route, DRC, LVS, sign-off | clean | learner-r51 (sign-off with `--only`, learner-s2): router 6,226 violations after four passes (learner-r50), sign-off's routing check 6,104 rule violations (1,595 shorts, no open net), LVS 379 shorts, DRC 17 of 20 items failing on 360 windows. Before: learner-r43 13,947 rule violations (3,827 shorts), LVS 833 shorts | learner-s2, learner-r43 | 80a00c6, 606b871 |
| top clock slew at the pins (sign-off, TT) | 60 ps | 32.1 ps, no pin over, both modes (learner-s2 on learner-r51); 35.5 ps on learner-r43 | learner-s2, learner-r43 | 80a00c6, 606b871 |
| top port skew (sign-off) | 47.05 ps | 30.8 ps at SS, 36.6 ps at TT and 42.9 ps at FF, none of 1,301 port registers over, after the final stage's skew ECO (learner-s2 on learner-r51); 32.7, 45.0 and 52.2 ps with 9 over at FF in the flow's own measure before it (learner-r50); 50.74 ps at TT and 55.46 ps at FF on the routed tree of learner-c28 (b310f72) | learner-s2, learner-r50, b310f72 | 80a00c6, c9e010f, b310f72 |
| top static IR drop, partitions at 26.35 mW | 1.7% of the 2.5% per rail | 1.21% (8.47 mV), the worst of the two rails, each partition at the 26.25 mW of its own run (learner-r43); 1.09% VDD (7.63 mV) and 1.43% VSS (10.0 mV at u_bank7) on learner-r21 with the sized grid (5.47% and 6.69% on learner-r16 with the old grid) | learner-r43, learner-r21 | 606b871, 821c12e |
| RC correlation | mean error 5%, no slack moving over 25 ps | partition: 2.93% mean, 541 of 1,000 slacks move over 25 ps; top: 5.73% mean, 921 of 1,000 move over 25 ps, up to 253.4 ps (10.80% and 751.6 ps on learner-r16) | bank-r14, learner-r21 | 8b8ccf5, 821c12e |

After that run, the stitch stage puts the cfg_clk groups after every core_clk group, so that no chain passes from cfg_clk into core_clk (learner-p30, scan shift simulation 9 passed), the tree stage also splits long leaves, which takes the first metadata stage's clock pins from 61.9 ps to under 46 ps at SS on placement parasitics (learner-c24), and the global router weighs layer resistance, which moved the long nets between the partitions and the column onto M6 and M7 and gained 44.6 ps of setup on the same tree (learner-r22). The ECO stage (`make learner-eco`) repairs slew, setup by sizing and hold on the extracted route, and runs again when its router stops with DRT-1231, but its router has not yet run to its end on the top, because it needs more memory than this machine's 47 GB, so the final stage still reads the route itself. The global route stage balances the clock tree's roots on a first global route and then routes again (learner-r31). It reads the tree stage's design through DEF with a copy of the partition's abstract whose M5 obstruction is blocked at the top instead, because the global router halves M6 over every macro obstruction on M5, and with that the newest tree routes globally with no overflow (learner-r35). The final stage puts the M5 obstruction back into the abstract in its database and removes the M5 blockages under it, so the final database holds the partition's abstract as its LEF gives it. A different logic mapping of the top (learner-p31) placed worse and was not adopted. The records are [runs/learner-r21-signoff.rst](runs/learner-r21-signoff.rst), [runs/learner-c22-resistance-route.rst](runs/learner-c22-resistance-route.rst), [runs/learner-r31-clock-balance.rst](runs/learner-r31-clock-balance.rst) and [runs/learner-r35-partition-m5-blockage.rst](runs/learner-r35-partition-m5-blockage.rst).

`runs/runs.csv` has every run and `runs/*.rst` a record of each run that decided something. The throughput model's figures (0.946 at 8 banks, 0.888 at 6) are in [doc/throughput.rst](doc/throughput.rst). The SRAM has only a typical Liberty view, so every timing figure that includes it rests on that view with a 10% derate and is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock check, model tests, hash check, unit benches, the testbench through `signoff --only lock,design,bench,coverage,mutants,faults,record` at the top and `--only lock,design,bench,record` at the partition, the three reset runs of `make sim` with the register-port crossing checker, the partition flow through global placement with `signoff --early` at both levels and the floorplan checks; ends with `N passed, M failed` |
| `make sim` | builds the top-level testbench with Verilator and runs its twelve runs |
| `make bank-place` | the partition from synthesis to the placed database in `build/vtep_bank` |
| `make bank-final` | the partition on to its clock tree, route, ECO on extracted parasitics, final database and GDS |
| `make learner-place` | the top from synthesis to the placed database in `build/vtep_learner` |
| `make learner-cts`, `make learner-groute`, `make learner-route`, `make learner-final` | the top's clock tree, global route, detailed route (four passes of the router, saved with the violations it leaves) and final database with the partitions' GDS merged; after the global route and in the final stage, both modes are also timed at SS, TT and FF, each corner in an OpenSTA session of its own, into `reports/<stage>.timing_<mode>_<corner>.metrics` |
| `make learner-vt-setup-trial` | the trial of Vt swaps alone on a final layout's netlist and SPEF (learner-e6); outside the chain and CI, it runs at commit 83aaf4a |
| `make learner-eco` | extracts the top's route and runs the ECO on it (slew, setup by sizing, hold, incremental route), up to four times when the router stops with DRT-1231; the final stage does not read its result yet, because its router needs more than 47 GB on the top |
| `make learner-drc-summary` | sums the top's detailed route violations by place, type and layer |
| `make learner-cuts` | counts the nets across north-south cuts of the top's strips in a database (`STAGE=9_placed` by default) |
| `make learner-congestion` | sums the top's global route overflow by area from the router's report (`ITERATION=5` by default) |
| `make learner-congestion-map` | draws the last global route's congested gcells into `doc/images/vtep_learner_congestion.png` |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs `signoff` and the project's own checks on each (outside CI; it takes hours) |
| `make model` | the Murphi models of the update rules (needs the Debian package rumur; not run in CI) |
| `make model-py` | the cycle-level throughput model |
| `make scan-sim`, `make reset-xcheck` | the scan shift simulation and the four-state reset check |

`build/` holds every result and can be a link to a cache folder. Each stage saves its database, and make restarts from the stage whose inputs changed.

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command, configured in `signoff/`), OpenROAD, OpenSTA (`sta`, for the top's final timing and the flat timing), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7` (read in place, never copied). Python 3 with pytest runs the model tests; `.ci/run` installs pytest and docutils. The Murphi models need the Debian package `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, unit benches and simulation models of the SRAM and clock gate |
| `model/` | the reference model, the throughput model, the hash check and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the technology set-up generator and one script per stage |
| `scripts/` | the project's own checks (floorplan, Vt mix, channels, scan shift, four-state reset) and the congestion summary |
| `signoff/` | sign-off configurations, the specification's locked limits and `signoff/pending` |
| `doc/` | the specification, interface, integration notes, review record, verification plan and models |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | model tests, the bad inputs that each project check must reject, and the RTL faults that the bench once missed (`tests/faults`, planted by sign-off's faults check) |
