run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record,change
bank-p1,vtep_bank,placed,-65.9,-4916.9,-0.4,-,-,1817.4,51.56,bank-p2-sram-flip.rst,first run with SRAMs MY and R0 (read pins at the south edge) and pins spread by bit
bank-p2,vtep_bank,placed,12.3,0.0,-0.5,-,-,1755.2,51.14,bank-p2-sram-flip.rst,SRAMs flipped to R180 and MX with the response pins at the middle of the edge
bank-p3,vtep_bank,placed,12.3,0.0,-0.5,-,-,1766.0,51.21,bank-p3-scan-enable.rst,scan_en buffered with its case analysis lifted during repair_design
bank-p4,vtep_bank,placed,-7.8,-19.9,-0.4,-,-,-,51.33,bank-p5-placer-slack.rst,placer net weights raised (rejected)
bank-p5,vtep_bank,placed,48.0,0.0,-0.5,-,-,1756.4,51.15,bank-p5-placer-slack.rst,scan_in left out of the placer's timing until the chain is stitched
bank-p6,vtep_bank,placed,60.5,0.0,-0.5,-,-,1760.7,51.17,bank-p6-second-repair.rst,second setup repair from legal positions
bank-p7,vtep_bank,placed,54.6,0.0,-0.4,-,-,1757.5,51.87,bank-p7-core-size.rst,core sized from the measured growth of 8%
bank-c1,vtep_bank,cts,-33.1,-5325.3,-13.0,-,-,1912.9,52.95,bank-c1-clock-tree.rst,first tree with the SRAM clock pins on the nearest register leaf and the builder's delay buffers kept
bank-c2,vtep_bank,cts,0.6,0.0,-8.5,-,-,-,-,bank-c1-clock-tree.rst,delay buffers removed and each SRAM clocked by its own buffer two levels above the leaf
bank-c3,vtep_bank,cts,-1.9,-2.4,-4.3,1566,-,1884.4,52.75,bank-r1-channel-nets.rst,SRAM clock buffers fed from the root of the register tree
bank-c4,vtep_bank,cts,-2.0,-6.2,-5.6,0,-,1923.3,53.03,bank-r1-channel-nets.rst,nets with pins in both SRAM channels split at the channel tops
bank-r1,vtep_bank,groute,-3.2,-32.8,-20.9,0,-,-,-,bank-r1-channel-nets.rst,a quarter of every layer held back and stopped by the hold gate on the request inputs
bank-r2,vtep_bank,final,-15.0,-1007.9,-11.1,0,0,1937.5,53.12,bank-r2-first-signoff.rst,first detailed route and full sign-off run ending in SIGNOFF FAIL
learner-p1,vtep_learner,repair,-2059.7,-3092818.0,-,-,-,-,-,learner-p1-spread.rst,first top run with 12 um channels and no unit regions (stopped in setup repair)
learner-p2,vtep_learner,global,-,-,-,-,-,-,-,learner-p2-unit-regions.rst,unit regions in 12 um strips (legalization failed after repair_design)
learner-p3,vtep_learner,global,-1823.7,-,-,-,-,-,-,learner-p2-unit-regions.rst,south strip and center channel widened with the engine left without a region (slack after repair_design)
learner-p4,vtep_learner,placed,-469.2,-589820.8,4.5,-,-,12078.2,86.00,learner-p4-widened-strips.rst,engine and register port in a north-strip region
learner-p5,vtep_learner,placed,-531.8,-847869.1,2.7,-,-,12316.9,86.24,learner-p5-engine-center.rst,constants carried across unit ports by opt_hier on a larger engine RTL
learner-p6,vtep_learner,placed,-412.6,-373482.7,0.8,-,-,11988.4,83.61,learner-p5-engine-center.rst,engine moved to the center channel widened to 22.41 um
bank-r3,vtep_bank,final,-19.3,-114.9,-13.2,0,0,-,-,bank-r2-first-signoff.rst,repair_design after the channel split on placement parasitics (no sign-off run and the step taken out again)
learner-p7,vtep_learner,placed,-473.6,-422461.4,0.9,-,-,11996.3,83.61,learner-p7-placed.rst,partition read as an RTL black box and one tie cell for each constant input
learner-p8,vtep_learner,placed,-324.9,-422813.3,14.8,-,-,12823.6,87.58,learner-p8-engine-north.rst,every strip at 12 um with the engine in the north strip and the notification queue in the south strip
bank-r2-rc,vtep_bank,rc-correlation,-15.0,-,-,-,-,-,-,rc-correlation-bank-r2.rst,pre-route wire RC fitted to extraction of bank-r2 with the mean delay error from 10.68% to 3.08% and slacks moving over 25 ps from 806 to 619
bank-p8,vtep_bank,placed,17.5,0.0,-0.5,-,-,-,52.30,rc-correlation-bank-r2.rst,placement with the pre-route RC fitted to extraction (the estimate is no longer 10% optimistic)
bank-c5,vtep_bank,cts,-2.0,-6.2,-5.6,-,-,1923.3,53.03,bank-c6-shared-root.rst,builder's tree as bank-c4 rebuilt at four threads with the same figures
bank-c6,vtep_bank,cts,-2.3,-6.1,-6.1,-,-,1943.6,53.17,bank-c6-shared-root.rst,one root for the clock gates and the register branches with a trunk buffer for each half
bank-c7,vtep_bank,cts,-4.0,-17.3,10.0,-,-,1930.7,53.08,bank-c6-shared-root.rst,leaves of the request registers fed from the root
bank-c8,vtep_bank,cts,-8.1,-54.1,1.0,-,-,1908.7,52.92,bank-c6-shared-root.rst,BUFx24 root and one buffer level under each clock gate
bank-c9,vtep_bank,cts,-8.0,-53.8,10.0,-,-,1876.6,52.70,bank-c6-shared-root.rst,clock gates driven in groups of four
bank-c10,vtep_bank,cts,13.5,0.0,10.0,-,-,1840.6,52.45,bank-c6-shared-root.rst,port branches sized to 83% of the mean latency and SRAM clock buffers at the pins
bank-c11,vtep_bank,cts,-3.0,-3.0,5.3,-,-,1870.3,52.66,bank-c6-shared-root.rst,inner branches fed from the root (rejected)
bank-r4,vtep_bank,groute,-44.0,-2223.0,-0.3,0,-,-,-,bank-c6-shared-root.rst,tree of bank-c10 with repair_design at global route (stopped at the timing gate)
bank-c12,vtep_bank,cts,9.2,0.0,10.0,-,-,1839.7,52.44,bank-c6-shared-root.rst,leaves of the compare registers fed from the root
bank-r5,vtep_bank,final,4.2,0.0,-1.6,0,0,1908.6,-,bank-r5-eco.rst,second setup round at global route and the ECO stage on extracted parasitics; sign-off fails on clock slew and hold
bank-c13,vtep_bank,cts,7.8,0.0,10.0,-,-,1864.6,52.62,bank-c6-shared-root.rst,each gated group split in two halves for the clock slew limit
learner-c1,vtep_learner,cts,-522.4,-577041.8,-103.7,-,-,13024.2,84.27,learner-c1-clock-tree.rst,own trunk to four taps with per-strip roots and clock gates copied by column (gates legalized after the tree)
learner-c2,vtep_learner,cts,-514.5,-574166.5,7.2,-,-,13102.8,84.32,learner-c1-clock-tree.rst,gates and trunk legalized before the tree (global route stopped unconverged)
learner-c3,vtep_learner,cts,-471.4,-676291.6,7.2,-,-,13047.8,84.28,learner-c1-clock-tree.rst,four delay buffers ahead of each south-strip root
learner-r1,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-c1-clock-tree.rst,global route of learner-c3 stopped after 50 congestion iterations and part of a second round (2 h 57 min)
bank-r6,vtep_bank,final,-24.2,-1418.1,4.4,0,0,1936.4,53.12,bank-r6-input-reference.rst,tree of bank-c13 routed and an ECO with input hold judged against the FF reference register (one-corner reading and no sign-off run)
bank-r7,vtep_bank,final,-5.3,-22.3,-4.5,0,0,1925.0,53.04,bank-r6-input-reference.rst,"ECO with the input reference corrected at both corners and slew drivers sized up; sign-off fails on setup, input hold, one slew pin and port skew"
learner-c4-location,vtep_learner,cts,-2300.2,-1659378.7,-18.0,-,-,15914.3,89.29,learner-c4-gated-chains.rst,tree of learner-c3 on the placed learner-p9 with its chains by location (reference for learner-c4)
learner-c4,vtep_learner,cts,-1105.9,-1604603.3,-1.1,-,-,15201.8,88.81,learner-c4-gated-chains.rst,chains of learner-p9 stitched again by clock group on the legal positions (2025 hold buffers against 10657)
learner-c5,vtep_learner,cts,-1048.5,-1602983.1,-3.8,-,-,15156.9,88.78,learner-c4-gated-chains.rst,tree of learner-c4 without the four delay buffers ahead of each south root (1646 hold buffers)
learner-p9,vtep_learner,placed,-296.4,-415485.9,11.3,-,-,13332.3,87.58,learner-p14-channel-room.rst,raw descriptor register at the input pins and the split lookup-2 hash (lookup-path RTL only)
learner-p10,vtep_learner,repair,-,-,-,-,-,-,-,learner-p14-channel-room.rst,registered engine boundary and prefetched result words (legalization failed in the south strip with DPL-0036)
learner-p11,vtep_learner,repair,-2051.1,-,-,-,-,-,-,learner-p14-channel-room.rst,pools of eight and regions spanning the partition rows (53015 cells placed over the partitions and the run stopped)
learner-p12,vtep_learner,global,-,-,-,-,-,-,-,learner-p14-channel-room.rst,partitions as placement blockages under the spanning regions (global placement diverged with GPL-0304)
learner-p13,vtep_learner,global,-,-,-,-,-,-,-,learner-p14-channel-room.rst,regions of several boxes (stopped: the placer bounds a region's cells by the region's bounding box only)
learner-p14,vtep_learner,global,-,-,-,-,-,-,-,learner-p14-channel-room.rst,lookup-1 pool left without a region to spread into the vertical channels (global placement diverged with GPL-0305)
learner-p15,vtep_learner,repair,-,-,-,-,-,-,-,learner-p14-channel-room.rst,one box per region with the south strip sized for 55% and the center channel at 15.39 um (legalization failed with DPL-0036 on 276 cells)
learner-p16,vtep_learner,placed,-664.3,-728683.9,15.6,-,-,16588.6,88.11,learner-p14-channel-room.rst,global placement of learner-p15 with chains stitched by clock gate and the legalizer's window widened to 1500 sites and 300 rows
bank-r8,vtep_bank,final,-3.6,-25.3,-0.9,0,0,1926.5,53.08,bank-r8-second-eco.rst,"second ECO pass on the first pass's extraction (sizing and Vt only, hold misses mended beside their registers); sign-off fails on setup, input hold and port skew"
bank-c14,vtep_bank,cts,-68.4,-4107.0,10.1,-,-,1889.2,52.79,bank-r9-response-branches.rst,"response registers on branches of their own, far-channel sinks hung on a leaf of their own channel, port leaves in groups of four (rejected: port skew 56.4 ps at SS)"
bank-c15,vtep_bank,cts,-68.8,-3432.9,10.0,-,-,1878.0,52.71,bank-r9-response-branches.rst,"as bank-c14 with port leaves in groups of six, on the fitted pre-route RC"
bank-r9,vtep_bank,final,-11.0,-275.5,2.5,0,0,1942.4,53.16,bank-r9-response-branches.rst,"tree of bank-c15 routed with both ECO passes and hold mended below 3 ps; sign-off fails on setup only"
learner-c6,vtep_learner,cts,-1225.8,-1452351.9,-14.5,-,-,18052.3,89.06,learner-r2-result-groups.rst,tree of learner-c5 on the placed learner-p16 with the views of bank-r8 (last legalization undid the repair; 8889 slew and load violations)
learner-r2,vtep_learner,groute,-,-,-,GRT-0228,-,-,-,learner-r2-result-groups.rst,FastRoute on learner-c6 stopped after 65 s with GRT-0228 at a south-strip gcell used 3304 times
learner-r3,vtep_learner,groute,-5368.5,-1999565.5,-,3006501,-,-,-,learner-r2-result-groups.rst,CUGR on learner-c6 for comparison (112856 of 117791 nets over capacity; stopped in hold repair)
learner-p17,vtep_learner,placed,-683.1,-832717.4,10.1,-,-,16374.8,87.72,learner-r2-result-groups.rst,result slots in four groups of eight with boxes of their own and slew repaired after the last legalization
learner-c7,vtep_learner,cts,-1259.1,-1304450.6,-3.6,-,-,17430.8,88.40,learner-r2-result-groups.rst,tree of learner-p17 with slew repaired after its last legalization
learner-r4,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-r2-result-groups.rst,FastRoute on learner-c7 stopped after 10 of 20 congestion iterations (overflow of the 20000 worst gcells 106942 at iteration 5 and 92914 at 10)
learner-p18,vtep_learner,placed,-666.5,-851069.0,10.0,-,-,16339.0,85.50,learner-r2-result-groups.rst,south strip and center channel sized for 45% and 50% fill (18.36 and 19.71 um)
learner-c8,vtep_learner,cts,-779.8,-1266218.9,5.2,-,-,17401.4,86.17,learner-r2-result-groups.rst,tree of learner-p18
learner-r5,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-r2-result-groups.rst,FastRoute on learner-c8 (overflow of the 20000 worst gcells 83751 at iteration 5; 66690 of it over the partitions)
bank-r10,vtep_bank,final,2.3,0.0,1.8,0,0,1947.2,53.19,bank-r10-clock-eco.rst,"route of bank-r9 with the response and port branches sized on its extraction in the first ECO pass; sign-off passes every check"
learner-p19,vtep_learner,placed,-719.4,-730459.7,0.9,-,-,15816.4,82.87,learner-p20-engine-center.rst,engine in the center channel with the lookup units (27.81 um at 50%) and the north strip back to 11.88 um; partition views of bank-r9
learner-c9,vtep_learner,cts,-844.9,-1170980.1,8.8,-,-,16947.7,83.57,learner-p20-engine-center.rst,tree of learner-p19 (3771 hold buffers)
learner-r6,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p20-engine-center.rst,FastRoute on learner-c9 stopped at iteration 13 of 20 (overflow of the 20000 worst gcells 84603 at iteration 5 and 68421 at 10)
learner-p20,vtep_learner,placed,-449.5,-562901.8,2.0,-,-,15807.7,82.94,learner-p20-engine-center.rst,registered engine load flags and lookup-1 clash bits in the RTL; result buffer's own logic and the descriptor input in a box of their own between the slot groups
learner-c10,vtep_learner,cts,-657.6,-934557.2,3.5,-,-,16961.0,83.65,learner-p20-engine-center.rst,"tree of learner-p20 (4850 hold buffers, 3824 of them in the south strip)"
learner-r7,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p20-engine-center.rst,FastRoute on learner-c10 stopped at iteration 11 of 20 (overflow of the 20000 worst gcells 56727 at iteration 5 and 49007 at 10)
learner-p21,vtep_learner,global,-80222.0,-137781936.0,-,-,-,-,-,learner-p20-engine-center.rst,south strip and center channel sized for 40% fill (20.52 and 34.02 um): global placement of the center region did not converge and the repair stage inserted 278130 buffers; stopped in repair and the change withdrawn
learner-c11,vtep_learner,cts,-594.3,-899787.4,8.0,-,-,16958.9,83.65,learner-p20-engine-center.rst,tree of learner-p20 with the clock gates swapped from ICGx1 (RVT) to ICGx4 (LVT) (4731 hold buffers)
learner-r8,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p20-engine-center.rst,FastRoute on learner-c11 stopped at iteration 10 of 20 (overflow of the 20000 worst gcells 56064 at iteration 5 and 49252 at 10)
learner-c12,vtep_learner,cts,-570.5,-850779.8,9.6,-,-,16912.4,83.62,learner-p20-engine-center.rst,"tree of learner-p20 with the clock gates' roots in their own region instead of at the tap (3442 hold buffers, 1845 of them in the south strip)"
learner-r9,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p20-engine-center.rst,FastRoute on learner-c12 (overflow of the 20000 worst gcells 52706 at iteration 5); still running when the records were written and not taken further
bank-p9,vtep_bank,placed,17.5,0.0,-0.5,-,-,1818.9,52.30,bank-r11-clean-build.rst,"placement from a clean checkout on the fitted pre-route RC, with the same figures as bank-p8"
bank-c16,vtep_bank,cts,-17.9,-256.8,-7.0,-,-,1956.0,53.25,bank-r11-clean-build.rst,"tree of bank-p9 from a clean checkout (request_data[76] 55.8 ps before the mean at SS on placement parasitics)"
bank-r11,vtep_bank,final,-5.4,-23.2,0.3,0,0,1995.6,53.53,bank-r11-clean-build.rst,"tree of bank-c16 routed with the unchanged cells locked around each repair's legalization (global route -15.9 ps); sign-off fails on input setup, one output and one clock pin's slew"
bank-r12,vtep_bank,final,-4.9,-5.1,0.6,0,0,1990.1,53.49,bank-r11-clean-build.rst,"route of bank-r11 with an ECO that times the outputs as sign-off does, keeps setup room for hold buffers, buffers far response outputs and rehangs compare_valid; sign-off fails on rsp_data[118] setup and two output buffer nets left unrouted"
learner-p22,vtep_learner,placed,-203.6,-71002.1,-0.5,-,-,15776.4,80.95,learner-p25-center-column.rst,"center column for the lookup units, crossbars and engine, center channel back to 11.88 um, on the placed partition's views"
learner-p23,vtep_learner,placed,-64.3,-4220.8,-0.4,-,-,16140.6,79.87,learner-p25-center-column.rst,"design transition limit of 320 ps in the constraints and the south strip sized for 35% (21.60 um)"
learner-c13,vtep_learner,cts,-401.9,-209132.9,-115.6,-,-,17929.2,80.93,learner-p25-center-column.rst,"tree of learner-p23 on the placed partition's views, whose clock pin carries 361 fF (10163 hold buffers)"
learner-r10,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p25-center-column.rst,"FastRoute on learner-c13 (overflow of the 20000 worst gcells 61459 at iteration 5); stopped at iteration 7"
learner-p24,vtep_learner,placed,-2.7,-2.7,-0.1,-,-,15517.9,79.24,learner-p25-center-column.rst,"notification queue and failed-insert filter with the engine in the center column (60.97 um)"
learner-p25,vtep_learner,placed,-173.9,-27290.5,-0.4,-,-,15557.7,79.26,learner-p25-center-column.rst,"learner-p24 on the views of the routed partition bank-r11"
learner-c14,vtep_learner,cts,-404.5,-260548.3,-137.3,-,-,17129.9,80.19,learner-p25-center-column.rst,"tree of learner-p25 (8976 hold buffers); east column's partitions not balanced"
learner-r11,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p25-center-column.rst,"FastRoute on learner-c14 (overflow 21769 in 10678 congested gcells at iteration 5, 16819 at iteration 10, 15250 at iteration 15); still running when the record was written"
learner-c15,vtep_learner,cts,-300.7,-249350.5,-137.9,-,-,17131.3,80.19,learner-p25-center-column.rst,"tree of learner-p25 with every column's partitions balanced to the center column's registers (9004 hold buffers)"
learner-r12,vtep_learner,groute,-,-,-,not converged,-,-,-,learner-p25-center-column.rst,"FastRoute on learner-c15 (overflow 23744 in 10691 congested gcells at iteration 5, 18944 at iteration 10); still running when the record was written"
bank-r13,vtep_bank,final,-4.9,-6.5,1.1,0,0,1990.1,53.49,bank-r13-eco-route.rst,"route of bank-r11 with bank-r12's ECO, the incremental route started before the first change and a stop on unrouted nets; every net routed, sign-off fails on rsp_data[118] setup"
bank-r14,vtep_bank,final,0.6,0.0,0.5,0,0,1990.0,53.49,bank-r13-eco-route.rst,"bank-r13's ECO with the slow wire of the way 1 read path split by a BUFx4f; sign-off passes every check (SIGNOFF PASS with the record renewed)"
learner-r13,vtep_learner,groute,-717.7,-,-153.8,7517,-,-,-,learner-r13-route-capacity.rst,"global route of learner-c15 with no M6 reserve and the clock nets' non-default rules taken off, 10 iterations (7517 in 5167 gcells, 5401 of it in the south strip); hold repair on the global routes stopped after about 90 minutes"
learner-c16,vtep_learner,cts,-256.7,-,-136.1,-,-,-,-,learner-r13-route-capacity.rst,"tree of learner-p25 with a root for the center column and the roots balanced at 20 ps a stage (roots 858 to 933 ps at SS); stopped before saving, its script edited while it ran"
learner-p26,vtep_learner,placed,-175.0,-28430.0,-0.1,-,-,15464.3,77.03,learner-r13-route-capacity.rst,"south strip filled to 25% (29.70 um, die 595.674 x 295.380 um)"
learner-c17,vtep_learner,cts,-259.7,-,10.0,-,-,-,-,learner-r13-route-capacity.rst,"tree of learner-p26 with the roots balanced at 30 ps a stage first (3016 hold buffers in the last round); stopped before saving, its script edited while it ran"
learner-c18,vtep_learner,cts,-259.5,-121517.6,9.7,-,-,16595.1,77.68,learner-r13-route-capacity.rst,"learner-c17 run again with the committed script (roots 694.5 to 728.7 ps at SS, 3040 hold buffers)"
learner-r14,vtep_learner,groute,-382.0,-,-30.6,991,-,-,-,learner-r13-route-capacity.rst,"global route of learner-c18 (4963 at iteration 5, 1352 at iteration 10, 991 in 844 gcells at the end); slack before the hold repair on the global routes (400 buffers, +10.0 ps); stopped in the incremental route that follows, no database"
learner-g1,vtep_learner,pdn,-,-,-,-,-,-,-,learner-r13-route-capacity.rst,"grid stage alone on the 4_taps database of learner-p26 with the V6 cuts of the rail stacks at a 78 nm pitch; every supply shape connected"
learner-r15,vtep_learner,groute,-382.0,-102882.5,-30.6,1015,-,-,-,learner-r15-first-route.rst,"global route of learner-c18 without hold repair (844 congested gcells, 20 minutes), saved; partition views of bank-r11"
learner-r15,vtep_learner,route,-,-,-,-,123390,-,-,learner-r15-first-route.rst,"detailed route on 12 threads with up to 12 passes; first pass 35 minutes and 38.9 GB, stopped in its second pass; DRT-0419 on every pin of six partitions"
learner-f1,vtep_learner,floorplan,-,-,-,-,-,-,-,learner-r15-first-route.rst,"floorplan stage alone with margins and vertical channels on a 0.432 um grid (channels 11.664 um, die 595.296 x 295.380 um); every partition pin on an M5 track"
learner-r16,vtep_learner,route,-,-,-,-,45010,-,-,learner-r15-first-route.rst,"detailed route of learner-r15's global route, stopped after pass 3 (123390, 72440, 72172, 45010 violations; 2.4 hours on 12 threads, 41.6 GB); report lists 18009 in the center column and 13779 in the south strip"
learner-r16,vtep_learner,final,-637.3,-166587.4,-2.2,-,45010,-,-,learner-r15-first-route.rst,"fill (1208649 filler cells), extraction with 77 nets renamed apart from their instances, GDS with bank-r14's merged; partition views of bank-r14"
learner-r16,vtep_learner,signoff,-637.3,-,-37.0,-,-,-,-,learner-r15-first-route.rst,"signoff run on learner-r16 with bank-r14's run beside it, stopped after 93 minutes before routing, clocks, sdc, constrained, exceptions, levels, goals and record; fails equiv, rtl, lvs (887 shorts), electrical, drc, ir (5.47% and 6.69%), slack, size"
learner-r16,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p27-chain-order.rst,"signoff --only routing,antenna,clocks,sdc,constrained,exceptions,levels,goals,record on learner-r16: sdc, constrained, exceptions and levels pass; clocks fail (73.2 ps clock slew at TT on 75 pins, port skew 47.6 ps at FF); routing fails; goals and record need a whole run"
learner-p27,vtep_learner,placed,-204.6,-37289.8,-0.4,-,-,15570.7,77.14,learner-p27-chain-order.rst,"first placement on learner-f1's floorplan; chains through each partition first; density 0.65 and result boxes at 45% (placement's overflow estimate 817.7 against 1436.1)"
learner-c19,vtep_learner,cts,-288.4,-155568.6,9.5,-,-,16737.1,77.81,learner-p27-chain-order.rst,"tree of learner-p27; scan_in[0] to u_bank0 -247.8 ps at half the period"
learner-c19,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p27-chain-order.rst,"signoff --only equiv,rtl on learner-c19's netlist with the tap nets renamed: both pass (48 of 47253 rtl points rest on random cycles)"
learner-r17,vtep_learner,groute,-283.7,-93199.7,-35.7,850,-,-,-,learner-p27-chain-order.rst,"global route of learner-c19 (725 congested gcells); no detailed route, superseded by learner-p28"
learner-g2,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"old grid rebuilt on a copy of learner-p26, own drop analysis: VDD 38.2 mV, VSS 46.6 mV at the partitions (sign-off on learner-r16: 38.3 and 46.8)"
learner-g3,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"M7 0.544 um, M8 2.0 um at 12.5 um, M9 2.0 um at 25 um, M6 pair with a 0.096 um gap (VSS strap left out by pdngen): VDD 11.6 mV, VSS 22.6 mV"
learner-g4,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"as learner-g3 with M9 at 12.5 um: VDD 11.3 mV, VSS 21.9 mV"
learner-g5,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"as learner-g4 with a 0.2 um gap in the M6 pair: VDD 11.4 mV, VSS 10.1 mV, 23.5% of M7"
learner-g6,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"M7 0.288 um, M8 and M9 2.0 um at 6.25 um, M6 pair: VDD 8.1 mV, VSS 11.5 mV, 14.1% of M7"
learner-g7,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"as learner-g6 with each bump fed at every crossing of its own M8 and M9 straps under it: VDD 7.4 mV (1.06%), VSS 9.8 mV (1.40%); committed"
learner-g8,vtep_learner,grid,-,-,-,-,-,-,-,learner-g7-top-grid.rst,"as learner-g7 with 0.16 um M7: VSS 12.2 mV, over 11.9"
learner-p28,vtep_learner,placed,-180.8,-18674.3,-0.4,-,-,15560.5,77.14,learner-p28-grid-placed.rst,"learner-p27's flow with the grid of learner-g7, scan_in at 10% in functional mode and the scan output's net named after its port; every chain traced whole and shifted (scan shift simulation 9 passed); own drop analysis 9.0 mV VDD, 10.2 mV VSS"
learner-c20,vtep_learner,cts,-269.4,-121333.9,3.3,-,-,16697.5,77.79,learner-p28-grid-placed.rst,"tree of learner-p28"
learner-c20,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p28-grid-placed.rst,"signoff --only equiv,rtl on learner-c20's netlist with the tap nets renamed: both pass (47 of 47253 rtl points rest on random cycles)"
learner-r18,vtep_learner,groute,-290.1,-70247.2,-31.9,1173,-,-,-,learner-p28-grid-placed.rst,"global route of learner-c20 (987 congested gcells, M6 overflow 601 against 414 on learner-r17; M3, M5 and M7 capacity 5 to 6% lower with the grid's wider M7 and its rail stacks); hold SS -57.5 ps"
learner-r19,vtep_learner,groute,-268.9,-70497.6,-51.4,843,-,-,-,learner-p28-grid-placed.rst,"global route of learner-c20 with its grid built again with two-cut rail stacks (691 congested gcells, M6 overflow 366); hold SS -58.9 ps"
learner-g9,vtep_learner,grid,-,-,-,-,-,-,-,learner-p28-grid-placed.rst,"own drop analysis of learner-r19's grid on learner-c20: VDD 10.0 mV (1.43%), VSS 11.6 mV (1.66%) against 11.9 mV; committed"
learner-p29,vtep_learner,placed,-182.2,-17619.0,-0.5,-,-,15564.7,77.14,learner-p29-metadata-roots.rst,"placement with the grid of 35f7dc5 (two-cut rail stacks) from learner-p28's floorplan; scan shift simulation 9 passed"
learner-c21,vtep_learner,cts,-268.3,-142945.6,1.6,-,-,16706.2,77.79,learner-p29-metadata-roots.rst,"tree of learner-p29 with a root for each metadata stage and clock nets over 50 ps at SS split (821c12e); worst clock pin 61.9 ps at SS on placement parasitics against 76.8 ps; 3,415 hold buffers"
learner-r20,vtep_learner,groute,-279.4,-71577.7,-44.2,977,-,-,-,learner-p29-metadata-roots.rst,"global route of learner-c21 (832 congested gcells, M6 overflow 446); hold SS -66.8 ps"
learner-r21,vtep_learner,route,-,-,-,-,18986,-,-,learner-p29-metadata-roots.rst,"detailed route of learner-r20's global route, stopped after pass 3 (96648, 44347, 42906, 18986 violations; 2.0 hours on 12 threads, 46.1 GB); 10199 in the south strip, 7603 in the center column, 47 over the partitions"
learner-r21,vtep_learner,final,-330.7,-115019.4,-42.0,-,18986,-,-,learner-p29-metadata-roots.rst,"fill, extraction with 69 nets renamed apart from their instances, GDS with bank-r14's merged; hold SS -98.0 ps; second metadata stage inputs up to 884.2 ps of slew"
learner-r21,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p29-metadata-roots.rst,"signoff --only equiv,rtl on learner-r21's final database: both pass their items and fail only on their now unneeded pending rows, which are removed (rtl: 48 of 47253 points rest on random cycles)"
learner-r21,vtep_learner,flat,-419.7,-,-42.0,-,-,-,-,learner-p29-metadata-roots.rst,"scripts/flat_timing.py with every partition copy: setup -419.7 ps at u_bank5/request_bucket[2] behind a 594 ps input slew (top alone -330.7 ps); shift hold -79.9 ps at SS, -33.9 ps at FF; inside the partitions at least +9.8 ps at FF"
learner-r21,vtep_learner,rc,-,-,-,-,-,-,-,learner-p29-metadata-roots.rst,"make rc-correlation-learner: mean delay error 5.73% against 5%, 921 of 1000 slacks move over 25 ps, largest +253.4 ps at u_bank5/req_data[16] (10.80% and 751.6 ps on learner-r16)"
learner-r21,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p29-metadata-roots.rst,"signoff --only ir on learner-r21: VDD 1.09% (7.63 mV), VSS 1.43% (10.0 mV at u_bank7) against 1.7%, both items pass and the now unneeded pending row is removed (5.47% and 6.69% on learner-r16)"
learner-r21,vtep_learner,signoff,-,-,-,-,-,-,-,learner-p29-metadata-roots.rst,"signoff --only clocks,slack,electrical on learner-r21, stopped after 48 minutes at the end of the session while functional SS and TT timing still ran, so it gave no verdict"
learner-r21,vtep_learner,signoff,-330.7,-116500.0,-42.0,-,18728,16706.2,-,learner-r21-signoff.rst,"whole run signoff --record (-j 8, 2 h 47 min): SIGNOFF FAIL, 22 pass; open size, routing (18728 rule violations, 4981 shorts, 0 opens), drc (17 rules in 360 windows), lvs (724 shorts), slack (hold FF -42.0, shift SS -461.0 ps), clocks (66.3 ps at TT, port skew 76.9 ps at SS), electrical (496 at SS); record written"
learner-e1,vtep_learner,eco,-,-,-,-,-,-,-,learner-r21-signoff.rst,"first ECO stage on learner-r21: stopped in legalization with DPL-0036 on 41 repair buffers sized up in full rows"
learner-e2,vtep_learner,eco,-286.6,-,-13.1,-,-,-,-,learner-r21-signoff.rst,"ECO with the room beside each cell checked: 1597 cells new or resized, 19740 nets to route; stopped by the kernel at 30.6 GB, 10% into the first router pass, on 6 threads beside the sign-off run"
learner-e3,vtep_learner,eco,-286.6,-,-13.1,-,-,-,-,learner-r21-signoff.rst,"ECO of learner-e2 alone on 12 threads: repairs as before; the router stopped 2 minutes into its first pass with DRT-1231 on two pins beside new cells (u_engine/op_bank[1]/SE, a result slot's bd[3]/D)"
learner-r22,vtep_learner,groute,-234.8,-58192.8,-28.1,967,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c21 with -resistance_aware (3 threads): 832 congested gcells, M7 demand 346k against 305k; hold SS -74.2 ps; 161 slew misses against 200 on learner-r20"
learner-r23,vtep_learner,groute,-1237.4,-935563.7,-696.3,132961,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c21 with -use_cugr: 70465 nets over capacity (wire overflow, not gcell overflow); CUGR writes no congestion report, so the stage's count of 0 congested cells is void"
learner-r24,vtep_learner,groute,-234.8,-58192.8,-28.1,967,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c21 with -resistance_aware -critical_nets_percentage 10: the same result as learner-r22"
learner-c22,vtep_learner,cts,-268.3,-142945.6,-4.7,-,-,16706.8,77.79,learner-c22-resistance-route.rst,"tree stage with a second split pass after the last legalization on learner-p29: 1 net split, 1 clock pin over 50 ps (52.2 ps) by the stage's count, but 61.9 ps at u_md_stage1/q[98] read again from the saved database; 3415 hold buffers, hold SS +9.2 ps"
learner-r25,vtep_learner,groute,-223.6,-64021.5,-22.5,918,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c22 with -resistance_aware: 790 congested gcells, M6 448; hold SS -49.0 ps; 129 slew misses (7 at the second metadata stage, worst 445.6 ps); not routed in detail because overflow is left"
learner-p30,vtep_learner,placed,-182.2,-17922.0,-0.5,-,-,15566.9,-,learner-c22-resistance-route.rst,"stitch with the cfg_clk groups after every core_clk group on learner-p29's global placement, repaired and legalized again: no chain link from cfg_clk into core_clk (one on learner-p29), 46181 um of links; scan shift simulation 9 passed"
learner-c23,vtep_learner,cts,-268.3,-122116.2,-18.5,-,-,16705.8,77.79,learner-c22-resistance-route.rst,"tree of learner-p30 with leaves of more than 24 registers over 20 um split too, the whole placement legalized after the second splits (the first attempt stopped with DPL-0036 with every other cell locked); probe of the saved database 22 clock pins over 50 ps, worst 63.9 ps on a 23-register leaf over 32.1 um"
learner-r26,vtep_learner,groute,-246.5,-50916.8,-34.3,902,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c23 with -resistance_aware: 767 congested gcells, M6 413; hold SS -26.3 ps"
learner-c24,vtep_learner,cts,-268.3,-129119.8,-15.2,-,-,16708.9,77.79,learner-c22-resistance-route.rst,"tree of learner-p30 with every metadata stage leaf over 15 um split as well: 18 and 15 nets split in the first pass; probe of the saved database 0 clock pins over 50 ps, worst 45.5 ps at a result slot's clock gate; 3355 hold buffers, hold SS +9.3 ps"
learner-r27,vtep_learner,groute,-285.0,-75662.6,-46.0,993,-,-,-,learner-c22-resistance-route.rst,"global route of learner-c24 with -resistance_aware: 850 congested gcells, M6 494; hold SS -18.7 ps; 154 slew misses; congestion map committed; not routed in detail because overflow is left"
learner-e4,vtep_learner,eco,-286.6,-,-13.1,-,-,-,-,learner-r31-clock-balance.rst,"ECO of learner-r21 on 12 threads, dropping the wires of DRT-1231 pins' nets and calling the router again in the same session: the second call passed the stop, then the kernel stopped the run at 49.0 GB, 60% into the first pass"
learner-r28,vtep_learner,groute,-,-,-,-,-,-,-,learner-r31-clock-balance.rst,"global route of learner-c24 with the balance on an incremental route, beside learner-e4: stopped by the kernel in its first global route, and the stage passed on learner-r27's database (stage macros fixed)"
learner-r29,vtep_learner,groute,-285.0,-75662.6,-46.0,993,-,-,-,learner-r31-clock-balance.rst,"the same alone: first global route as learner-r27 (roots 587.2 to 739.0 ps, partition pairs 682.5 to 766.2 ps at SS), 3 delay stages added and 14 removed; the incremental route of the changed nets had not ended after 50 minutes and was stopped"
learner-e5,vtep_learner,eco,-286.6,-,-13.1,-,-,-,-,learner-r31-clock-balance.rst,"ECO of learner-r21 on 8 threads with the retry in make: attempt 1 stopped with DRT-1231 on the same two pins and was stopped by the kernel at 43.8 GB; attempt 2, with those nets routed again, passed the stop but reached 42.7 GB at 10% of the first pass and was stopped by hand"
learner-r30,vtep_learner,groute,-,-,-,-,-,-,-,learner-r31-clock-balance.rst,"balance on a first global route of two congestion iterations: the tap-fed roots read 519.4 to 552.0 ps at SS against 587.2 to 677.3 ps after ten; stopped after its plan"
learner-r31,vtep_learner,groute,-278.1,-43765.6,-20.3,940,-,-,-,learner-r31-clock-balance.rst,"global route of learner-c24 with the balance on a full first global route (3 stages added, 14 removed), then routed again: roots 582.8 to 649.4 ps at SS (587.2 to 739.0 before), partition pairs 599.1 to 701.8 ps; 808 congested gcells; hold SS -25.1 ps"
learner-r32,vtep_learner,groute,-232.5,-49965.8,-59.3,-,-,-,-,learner-r31-clock-balance.rst,"experiment (branch bal2, not in the flow): a second balance round on learner-r31's routes (5 stages added), then a third global route: roots 551.7 to 641.0 ps, partition pairs 585.3 to 650.3 ps at SS; 647 congested gcells; hold SS -64.7 ps"
learner-r33,vtep_learner,groute,-,-,-,1263,-,-,-,learner-r35-partition-m5-blockage.rst,"experiment (branch gr30, not adopted): the stage with 30 congestion iterations on learner-c24; 4470 at iteration 5, 1289 at 10 and 1263 at 15, stopped there as not converging"
learner-r34,vtep_learner,groute,-289.7,-65137.3,-23.0,926,-,-,-,learner-r35-partition-m5-blockage.rst,"probe of learner-c24 read from DEF (timing figures with the abstract as written): first global route with the abstract as written 926 in 801 gcells; with its M5 obstruction taken out and blocked at the top instead no overflow, M6 capacity 4.55 million against 2.81 million, wire demand 6.4% lower"
learner-r35,vtep_learner,groute,-127.7,-15488.4,-4.6,0,-,-,-,learner-r35-partition-m5-blockage.rst,"global route of learner-c24 read from DEF with the partition's M5 obstruction as 510 top blockages per partition: no overflow on the second route, roots 546.8 to 587.8 ps and partition pairs 571.1 to 591.3 ps at SS after the balance (21 stages added, 5 removed); hold SS -11.9 ps"
learner-p31,vtep_learner,placed,-186.9,-38064.0,-0.4,-,-,15851.4,-,learner-r35-partition-m5-blockage.rst,"experiment (branch abc2, not adopted): the top mapped with dc2 and balance ahead of dch, 93796 cells against 91117, the lookup-2 pool 22% larger, center column 63.50 um; worse than learner-p30 at -182.2 ps and -17.9 ns"
learner-e6,vtep_learner,eco,-,-,-,-,-,-,-,learner-r35-partition-m5-blockage.rst,"ECO of learner-r21 on 8 threads with MALLOC_ARENA_MAX=2: pin access at 20000 of 64787 groups after about 17 minutes (learner-e5: all in 6 min 51 s); stopped"
learner-e7,vtep_learner,eco,-,-,-,-,-,-,-,learner-r35-partition-m5-blockage.rst,"ECO of learner-r21 with jemalloc preloaded: signal 11 in Tcl during the slew repair, before routing"
learner-e8,vtep_learner,eco,-,-,-,-,-,-,-,learner-r35-partition-m5-blockage.rst,"ECO of learner-r21 on 8 threads with MALLOC_MMAP_THRESHOLD_=4194304: 21.4 GB at 10% of the first router pass against 22.3 GB on learner-e5; stopped"
learner-r36,vtep_learner,route,-,-,-,-,41494,-,-,learner-r35-partition-m5-blockage.rst,"detailed route of learner-r35 on 12 threads: 92,659, 44,508, 41,494 violations after passes 0 to 2, peak 44.4 GB; it was stopped by hand 40% into pass 3 (34,473 violations at that point) to end the session, so no database was saved (learner-r21: 96648, 44347, 42906, 18986)"
learner-p32,vtep_learner,placed,-516.9,-299486.0,-0.5,-,-,13751.1,-,learner-p33-metadata-repeaters.rst,"experiment (not adopted): the repair stage on learner-p30's stitch with every long net (100 um or more, at most 8 sinks) repaired alone on the RC of M6 and M7 and held from later buffering; 95510 cells, 11914 buffers, 2598 wire repeaters against 7676; the placement estimate times the held nets on the fitted RC"
learner-p33,vtep_learner,placed,-190.4,-30468.1,-0.5,-,-,14607.1,-,learner-p33-metadata-repeaters.rst,"experiment (branch lw, not yet adopted): as learner-p32 for the metadata bus's nets only; 99117 cells, 15522 buffers, 3993 wire repeaters; bins over 70% in the channels 8 against 18, the fullest at 85% at the column's east edge"
learner-r38,vtep_learner,groute,-25.7,-174.0,0.2,0,-,-,-,learner-p33-metadata-repeaters.rst,"probe: global route of learner-p30's placement through DEF with the stage's set-up and ideal clocks, for comparing placements only"
learner-r39,vtep_learner,groute,-204.4,-46339.7,0.2,0,-,-,-,learner-p33-metadata-repeaters.rst,"probe: as learner-r38 on learner-p32; worst path from the ntf_ready port through a BUFx2 port buffer driving 30.4 fF into the engine"
learner-r40,vtep_learner,groute,-27.8,-427.5,0.2,0,-,-,-,learner-p33-metadata-repeaters.rst,"probe: as learner-r38 on learner-p33; worst slack to the second metadata stage +473.4 ps, to md_out +4.3 ps"
learner-r37,vtep_learner,route,-114.1,-7774.4,15.2,-,16523,-,-,learner-r37-route-newest-tree.rst,"route stage on learner-r35 (12 threads, 2 h 47 min, peak 43.9 GB): 92659, 44508, 41494 and 16523 violations after passes 0 to 3 (learner-r21: 18986); final stage on commit 750427d with its timing in OpenSTA (hold SS +40.6 ps); sign-off with --only: setup -192.4 ps at SS, hold -13.2 ps at FF, shift hold -257.6 ps, clocks pass, 180 slew misses at SS, LVS 762 shorts, DRC 18 rules"
bench-w1,vtep_learner,bench,-,-,-,-,-,-,-,bench-w1-defined-workload.rst,"workload run on the defined workload (256 VNI mappings, fill centred on 85%, 1,000-cycle warm-up, 10,000 measured): 824 to 896 over seeds 1 to 9 on 33db0be; 930 to 945 with the follower hold and the update queue of four"
bank-r15,vtep_bank,final,0.6,0.0,0.5,0,0,1990.0,53.49,bank-r13-eco-route.rst,"the partition rebuilt from a clean checkout on a new machine (flow of commit 33db0be, the same as bank-r14's): placed +17.5 ps, tree -17.9 ps, final stage +3.4 ps and hold FF +0.6 ps on its own extraction, as bank-p9, bank-c16 and bank-r14; the package's new filter constant leaves the synthesized netlist byte for byte the same; sign-off passes every check with the new bench (SIGNOFF PASS, record renewed, power 26.25 mW with the new workload's activity)"
learner-p34,vtep_learner,placed,-139.3,-18384.6,-0.5,-,-,16075.9,76.59,learner-p34-mended-rtl.rst,"placement of the mended RTL (follower hold, update queue of four, filter stamps, register-port words held across resets) on the partition views of bank-r15: 94,566 synthesized and 106,321 placed cells, the south strip 32.94 um (29.70 um before) and the die 595.296 x 298.620 um; worst path u_bank4 into u_lookup2_pool/in_claim"
learner-c25,vtep_learner,cts,-233.8,-139711.8,-91.2,-,-,17218.5,77.24,learner-p34-mended-rtl.rst,"tree of learner-p34: setup -264.9 ps before its repair, -233.8 ps after (u_lookup2_pool/in_claim into u_bank4); hold at FF -91.2 ps at the scan inputs of u_result_buffer/engine_key from u_lookup1_pool/entry_payload, whose clocks arrive about 150 ps apart; hold at SS +2.0 ps"
learner-r41,vtep_learner,groute,-127.7,-28214.1,-56.5,1,-,-,-,learner-p34-mended-rtl.rst,"global route of learner-c25 (the mended RTL) through DEF with M5 blocked over the partitions, balanced on a first route (25 delay stages added, 4 removed) and routed again: overflow 1 in one M4 gcell, 2,268,778 um; worst path u_bank6 into u_lookup2_pool/in_claim; hold at FF on the scan links into u_result_buffer/engine_key; hold at SS 0.0 ps"
bench-f1,vtep_learner,bench,-,-,-,-,-,-,-,bench-f1-filter-handoff.rst,"hand-off of LEARN_BLOCKED slots: a clear marks the blocked slots instead of advancing the filter count, only operations of other keys count toward the stamp, an operation handed off for its stamp alone is judged by its stamp after a clear and the engine pauses updates for three cycles at a clear (commits 8dfedb3 to ce903d5); displace: K1 after 8 and 12 deletes passes (failed before), blocked-key stream 970 to 997 per 1,000 (252 before), stamp-and-clear case passes (16 of 20 points failed on 9eef4ca); sign-off --only: bench 16 of 16 (60 s), lines 99.6%, branches 98.9%, mutants 30 of 30 and 18 of 20"
learner-c26,vtep_learner,cts,-233.8,-140590.0,10.0,-,-,17288.7,77.28,learner-p35-filter-handoff.rst,"tree of learner-p34 again with the flow of branch flow (commits 61c9f8a and c82ea51): trunk, root and delay buffers drive nets named <buffer>_net so netlists written after the tree compile in Icarus, and the hold repair is called again while it gains and once more after the second splits; hold at FF +10.0 ps and at SS +10.5 ps (-91.2 ps and +2.0 ps on learner-c25), 952 more hold buffers, setup unchanged; a fresh session read -9.7 ps at FF at scan_out[5] (budgets from before the balance) and shift-mode hold -43.0 ps at FF from desc_data into u_ingress; scan shift simulation on it: 9 chains passed"
learner-p35,vtep_learner,placed,-149.0,-16643.2,-0.3,-,-,16192.6,76.46,learner-p35-filter-handoff.rst,"placement of commit ce903d5 (the filter hand-off of LEARN_BLOCKED slots) on the partition views of bank-r15: 95,326 synthesized and 107,022 placed cells, the south strip 33.48 um and the column 61.78 um, die 595.728 x 299.160 um; worst path u_bank4 into u_lookup2_pool/in_claim"
learner-c27,vtep_learner,cts,-232.9,-147365.2,10.0,-,-,17448.8,77.17,learner-p35-filter-handoff.rst,"tree of learner-p35 with the flow of commit c05376c (nets named after their buffers, repeated hold repair, constraints read again after the balance and the splits): hold +10.0 ps at FF and at SS (one repair call had left -115.9 ps), 4,392 hold buffers, 1,981 of them on paths to a scan input; worst path u_bank7 into u_lookup2_pool/in_leader[4]; global route not run"
bank-r15,vtep_bank,signoff,0.6,0.0,0.5,0,0,1990.0,53.49,bank-r13-eco-route.rst,"whole sign-off run again with --record on commit 606b871, the present RTL and bench with the partition's netlist unchanged (-j 3, 40 min, beside the top's detailed route): SIGNOFF PASS, 27 checks pass; lines and branches 100%, mutants 30 of 30 and 19 of 20 (survivor 102, request_valid stuck at 1), power 26.25 mW"
learner-r42,vtep_learner,groute,-111.0,-13276.8,0.9,0,-,-,-,learner-r43-present-rtl-route.rst,"global route of learner-c27 (the present RTL) through DEF with M5 blocked over the partitions, balanced on a first route (23 delay stages added, 4 removed) and routed again: no overflow, 2,246,954 um; worst path inside the result buffer's hand-off (handoff_here[103] to handoff_select[14], 92.7 ps of skew between two leaves of the south strip); hold at SS -15.1 ps"
learner-r43,vtep_learner,route,-169.6,-49320.2,3.0,-,14166,-,-,learner-r43-present-rtl-route.rst,"route stage on learner-r42 (12 threads, 2 h 10 min of routing, peak 45.1 GB): 89771, 41770, 40453 and 14166 violations after passes 0 to 3 (south strip 7,853, center column 4,192, center channel 2,055); final stage with propagated clocks (flow of commit 606b871): setup -169.6 ps at SS, hold FF +3.0 ps, SS +19.8 ps; scan shift simulation on the routed database: 9 chains passed"
learner-r43,vtep_learner,signoff,-169.6,-47390.0,-,-,13947,17450.7,77.17,learner-r43-present-rtl-route.rst,"signoff --only in two parts (-j 6 each, 2 h 3 min and 1 h 54 min), every check but bench, coverage and mutants: equiv, rtl, structure, design, placement, grid, corners, parasitics, clocks (port skew at most 40.8 ps, clock slew 35.5 ps), power (264.9 mW), ir (1.21%), sdc, constrained and exceptions pass; crossings pass after the chain end to scan_out[2] was listed (7 of 8 before); slack open (setup -169.6 ps at SS, functional hold passes at every corner, shift hold -290.5 ps at SS, output hold in shift -283.2 ps); electrical 159 slew pins at SS; routing 13,947 rule violations, 3,827 shorts, no open net; lvs 833 shorts; drc 19 rules in 360 of 1,800 windows; size 86,917 cells; macros fails on the partition abstract's M5 obstructions; gatesim fails backpressure (a testbench race on the register-port inputs, found by a probe)"
bench-f2,vtep_learner,bench,-,-,-,-,-,-,-,bench-f2-two-blocked-keys.rst,"two-key blocked stream of displace behind one learn: 290 to 311 per 1,000 cycles on 5a54ac0 (seeds 1 to 8), 339 at seed 3 with held operations judged in order alone (5c66579), 935 to 998 at seeds 1 to 12 with the engine's held flag read from the update register in the take cycle (ca1c433); all twelve runs pass at seeds 1 to 12 with the bench of 13be736"
learner-p36,vtep_learner,placed,-160.0,-28668.8,-0.4,-,-,16202.3,76.47,learner-r44-two-key-handoff.rst,"placement of ca1c433 (the hand-off mend for two blocked keys) with the flow of 13be736 on the partition views of bank-r15: 107,223 placed cells (107,022 on learner-p35), 19,774 buffers"
learner-c28,vtep_learner,cts,-248.6,-157740.0,10.0,-,-,17386.2,77.14,learner-r44-two-key-handoff.rst,"tree of learner-p36: setup -248.6 ps (learner-c27: -232.9 ps), hold +10.0 ps at FF and +10.6 ps at SS, 114,127 cells, SLVT 5.3%"
learner-r44,vtep_learner,groute,-186.8,-40475.8,2.3,4,-,-,-,learner-r44-two-key-handoff.rst,"global route of learner-c28 through DEF with M5 blocked over the partitions, balanced on a first route: overflow left in 4 gcells (learner-r42: none), setup -186.8 ps (learner-r42: -111.0 ps), hold +2.3 ps at FF and -26.1 ps at SS; worst paths from u_result_buffer/behind_read through the in-order count of possible inserts into the hand-off decision (about 35 cells); not routed in detail"
learner-r43,vtep_learner,final,-169.6,-49320.2,3.0,-,-,-,-,learner-r44-two-key-handoff.rst,"learner-r43's route finished again with the final stage of b37f705, which puts the partition's own abstract back (4,080 top M5 blockages removed, netlist, SPEF and DEF nets unchanged); sign-off --only macros 7 of 7 (6 of 7 before), gatesim 24 of 24 with the bench of 10db694 (23 of 24 before), slack 32 of 33 with the shift SDC of 249d6ba (shift hold and scan_out[2] output hold pass; setup -169.6 ps at SS remains), sdc 21 of 21, exceptions 3 of 3"
bank-r15,vtep_bank,signoff,0.6,0.0,0.5,0,0,1990.0,53.49,bank-r13-eco-route.rst,"whole sign-off run again with --record on commit 13be736 (bench with inputs applied on the falling edge and the two-key items, the partition's netlist unchanged): SIGNOFF PASS, 27 checks, bench_cycles 353,020, sustained 944"
