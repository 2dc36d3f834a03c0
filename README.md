# VTEP learner

`vtep_learner` is the VXLAN tunnel-endpoint learner of a leaf switch, built on ASAP7 at 1.0625 GHz (941 ps at the SS corner, 0.63 V, 100 C). For every decapsulated descriptor it maps the VNI to a bridge domain and checks the inner source MAC against the outer IPv4 source bound to it: a hit refreshes the binding's age, a changed address is a station move, and a miss is learned. VNI mappings and MAC bindings share one SEC-DED protected cuckoo table of eight banks. Each bank is a hardened partition, `vtep_bank`, with four `fakeram_256x128` SRAMs, placed eight times (`u_bank0` to `u_bank7`).

This repository holds the RTL, the testbench, the constraints by mode, the Yosys and OpenROAD flow driven by make, the sign-off configurations and the documents. Start with [the specification](doc/specification.rst) and [the interface](doc/interface.rst).

![Routed vtep_bank partition](doc/images/vtep_bank_routed.png)

The picture is the routed partition (run bank-r9): the four SRAMs in two facing pairs along the south edge with their read pins turned towards the port band at the north edge, the logic between the pin columns and in the port band, and M5 straps over the whole block. The placed top (run learner-p18) is in [doc/images/vtep_learner_placed.png](doc/images/vtep_learner_placed.png). Both pictures are written by `flow/image.py` during the flow.

## Status

The design is **not signed off**, and RTL freeze has not been declared. The partition has been taken to GDS and through a full `signoff` run (bank-r9), which ends in SIGNOFF FAIL on setup at SS only (-11.0 ps on 55 SRAM read paths into the response registers). Hold, port skew, slew, DRC, LVS, routing, IR drop, equivalence, crossings, gate simulation on the final netlists, the bench, coverage and mutants pass there. The top is placed (learner-p18, -666.5 ps) and has its clock tree (learner-c8, -779.8 ps, hold +5.2 ps at FF), with the result buffer's slots now in four groups and the south strip and center channel at 18.36 um and 19.71 um, over the 12 um limit. Its global route passes the router's first stage but leaves overflow over the partitions, where only M6 and M7 are free, so it has not been routed in detail, streamed or signed off. Every miss stands in `signoff/pending` with its figure and cause.

Closed so far: the specification, interface and review record; the reference, throughput and Murphi models; the whole RTL at 8 banks; the self-checking testbench with its workload, burst and directed runs (passing, with mutants and coverage above their bars at both levels); constraints for both levels and modes; the technology set-up; the flow through placement and the clock tree at both levels and through GDS and sign-off for the partition, with hold and port skew met there; the scan shift and four-state reset checks; chains stitched along the clock gates at the top.

Open: top setup (the worst paths after the tree are logic paths: the engine's state into its hash key registers, the lookup-2 masks through the scheduler and the crossbar to the partitions' request pins), the top's global and detailed route, GDS and sign-off; the center channel over 12 um; the partition's setup at SS and its stage margins; RC correlation at the top; the bench time against 40 s; `make signoff` has not run end to end.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained throughput (uniform keys, 85% occupancy) | at least 900 per 1,000 cycles | 916 at seed 1, 909 to 922 over seeds 1 to 9 | bench `workload` | 1620b46 (seed 1 again at 819a782: 916) |
| peak throughput | 1,000 per 1,000 cycles | 1,000 | bench `burst` | 1620b46, 819a782 (same figures) |
| bridge-domain result latency, banks free | at most 12 cycles | 12, also on the review case R3-1 streams | bench `burst` | 1620b46, 819a782 (same figures) |
| bench time, all runs | under 40 s | 31 s to 47 s with `make sim`, 40.0 s in sign-off (open) | bench | 1620b46 |
| coverage, lines and branches | 90% | top 99.6% and 98.8%, partition 100% and 100% | signoff bench, coverage | 1620b46, 819a782 (same figures) |
| mutants caught, all and control | 85% and 70% | top 30 of 30 and 17 of 20, partition 30 of 30 and 19 of 20 | signoff mutants | 1620b46, 819a782 (same figures) |
| partition utilization | 52% | 51.9% placed, 53.2% routed | bank-p7, bank-r9 | c71a24c, c6b8ff4 |
| partition setup WNS after placement | +60 ps | +54.6 ps | bank-p7 | c71a24c |
| partition setup WNS after clock tree | +30 ps | -68.8 ps on the fitted pre-route RC (+7.8 ps on the earlier RC, bank-c13) | bank-c15 | c6b8ff4 |
| partition setup WNS after route (sign-off, SS, extracted) | 0 ps | -11.0 ps (-3.6 ps in bank-r8) | bank-r9 | c6b8ff4 |
| partition hold WNS (sign-off, FF) | 0 ps | +2.5 ps (10 ps margin inside the partition not met) | bank-r9 | c6b8ff4 |
| partition clock slew at the pins (sign-off, TT) | 60 ps | passes | bank-r7 | 2db489d |
| partition port skew (sign-off, every corner) | 47.05 ps | 47.03 ps at SS, 22.8 ps at FF | bank-r9 | c6b8ff4 |
| partition static IR drop, SRAMs at 3 mW | 2.5% per rail | 0.34% (bank-r2), passes in bank-r7 | bank-r2, bank-r7 | c71a24c, 2db489d |
| partition DRC and LVS | clean | clean, 0 router violations | bank-r9 | c6b8ff4 |
| Vt mix, SLVT share of cells | at most 35% | 15.6% (partition), 5.2% (top placed), 5.7% (top after its tree) | bank-p7, learner-p18, learner-c8 | c71a24c, ad4d455 |
| top setup WNS after placement | +60 ps | -666.5 ps | learner-p18 | ad4d455 |
| top setup WNS after clock tree | +30 ps | -779.8 ps, hold at FF +5.2 ps | learner-c8 | ad4d455 |
| top channels | at most 12 um | vertical channels 11.99 um, center channel 19.71 um (south strip 18.36 um, north strip 11.88 um) | learner-p18 | ad4d455 |
| synthesized top size | 54,000 logic cells | 92,168 cells with buffers and ties | learner-p17 | 819a782 |
| placed cells in all | about 194,000 | about 208,400 (8 x 12,489 + 108,487) | bank-p7, learner-p18 | c71a24c, ad4d455 |
| top route, IR drop, DRC, LVS, sign-off | clean | global route leaves overflow over the partitions (83,751 in the 20,000 worst gcells at iteration 5); detailed route, GDS and sign-off not run | learner-r5 | ad4d455 |
| RC correlation | mean error 5%, no slack moving over 25 ps | partition: 3.08% mean, 619 of 1,000 slacks move over 25 ps; top not run | bank-r2 | 89d7b93 |

`runs/runs.csv` has every run and `runs/*.rst` a record of each run that decided something. The throughput model's figures (0.946 at 8 banks, 0.888 at 6) are in [doc/throughput.rst](doc/throughput.rst). The SRAM has only a typical Liberty view, so every timing figure that includes it rests on that view with a 10% derate and is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock check, model tests, hash check, unit benches, the testbench through `signoff --only lock,design,bench` at both levels, the partition flow through global placement with `signoff --early` at both levels and the floorplan checks; ends with `N passed, M failed` |
| `make sim` | builds the top-level testbench with Verilator and runs its twelve runs |
| `make bank-place` | the partition from synthesis to the placed database in `build/vtep_bank` |
| `make bank-final` | the partition on to its clock tree, route, ECO on extracted parasitics, final database and GDS |
| `make learner-place` | the top from synthesis to the placed database in `build/vtep_learner` |
| `make learner-cts`, `make learner-groute`, `make learner-route`, `make learner-final` | the top's clock tree, global route, detailed route and final database with the partitions' GDS merged (run through the clock tree on the present placement; the global route leaves overflow) |
| `make learner-cuts` | counts the nets across north-south cuts of the top's strips in a database (`STAGE=9_placed` by default) |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs `signoff` and the project's own checks on each (outside CI; it takes hours) |
| `make model` | the Murphi models of the update rules (needs the Debian package rumur; not run in CI) |
| `make model-py` | the cycle-level throughput model |
| `make scan-sim`, `make reset-xcheck` | the scan shift simulation and the four-state reset check |

`build/` holds every result and can be a link to a cache folder. Each stage saves its database, and make restarts from the stage whose inputs changed.

## Tools

The flow needs the machine's installed tools: `signoff` (the project's sign-off command, configured in `signoff/`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7` (read in place, never copied). Python 3 with pytest runs the model tests; `.ci/run` installs pytest and docutils. The Murphi models need the Debian package `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, unit benches, simulation models of the SRAM and clock gate, `tb/pending` |
| `model/` | the reference model, the throughput model, the hash check and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the technology set-up generator and one script per stage |
| `scripts/` | the project's own checks (floorplan, Vt mix, channels, scan shift, four-state reset) |
| `signoff/` | sign-off configurations, the specification's locked limits and `signoff/pending` |
| `doc/` | the specification, interface, integration notes, review record, verification plan and models |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | model tests and the bad inputs that each project check must reject |
