# VTEP learner

`vtep_learner` is the VXLAN tunnel-endpoint learner of a leaf switch, built on ASAP7 at 1.0625 GHz (941 ps at the SS corner, 0.63 V, 100 C). For every decapsulated descriptor it maps the VNI to a bridge domain and checks the inner source MAC against the outer IPv4 source bound to it: a hit refreshes the binding's age, a changed address is a station move, and a miss is learned. VNI mappings and MAC bindings share one SEC-DED protected cuckoo table of eight banks. Each bank is a hardened partition, `vtep_bank`, with four `fakeram_256x128` SRAMs, placed eight times (`u_bank0` to `u_bank7`).

This repository holds the RTL, the testbench, the constraints by mode, the Yosys and OpenROAD flow driven by make, the sign-off configurations and the documents. Start with [the specification](doc/specification.rst) and [the interface](doc/interface.rst).

![Routed vtep_bank partition](doc/images/vtep_bank_routed.png)

The picture is the routed partition (run bank-r7): the four SRAMs in two facing pairs along the south edge with their read pins turned towards the port band at the north edge, the logic between the pin columns and in the port band, and M5 straps over the whole block. The placed top (run learner-p16) is in [doc/images/vtep_learner_placed.png](doc/images/vtep_learner_placed.png). Both pictures are written by `flow/image.py` during the flow.

## Status

The design is **not signed off**, and RTL freeze has not been declared. The partition has been taken to GDS and through a full `signoff` run (bank-r8), which ends in SIGNOFF FAIL on setup at SS (-3.6 ps on 14 SRAM read paths), input hold at FF (-0.9 ps on six request inputs) and port skew (50.5 ps against 47.05 on three port registers). DRC, LVS, routing, IR drop, equivalence, crossings, the bench, coverage and mutants pass there, and gate simulation passes on bank-r7's netlists since the testbench's reset fix (not yet run on bank-r8's). The top on the present RTL (pools of eight, registered engine boundary) is placed at -664.3 ps (learner-p16) with its center channel at 15.39 um, over the 12 um limit; its clock tree has been built only on an older placement, and it has never been routed. Every miss stands in `signoff/pending` with its figure and cause.

Closed so far: the specification, interface and review record; the reference, throughput and Murphi models; the whole RTL at 8 banks; the self-checking testbench with its workload, burst and directed runs (passing, with mutants and coverage above their bars at both levels); constraints for both levels and modes; the technology set-up; the flow through placement at both levels and through GDS and sign-off for the partition; the scan shift and four-state reset checks; chains stitched along the clock gates at the top.

Open: top setup (the worst paths are wire-dominated crossings between the result buffer, the pools, the scheduler and the partitions), the top's clock tree on the present placement, routing, GDS and sign-off; the partition's last sign-off misses; RC correlation at the top; the stage margins; the bench time against 40 s; `make signoff` has not run end to end.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained throughput (uniform keys, 85% occupancy) | at least 900 per 1,000 cycles | 916 at seed 1, 909 to 922 over seeds 1 to 9 | bench `workload` | 1620b46 |
| peak throughput | 1,000 per 1,000 cycles | 1,000 | bench `burst` | 1620b46 |
| bridge-domain result latency, banks free | at most 12 cycles | 12, also on the review case R3-1 streams | bench `burst` | 1620b46 |
| bench time, all runs | under 40 s | 31 s to 47 s with `make sim`, 40.0 s in sign-off (open) | bench | 1620b46 |
| coverage, lines and branches | 90% | top 99.6% and 98.8%, partition 100% and 100% | signoff bench, coverage | 1620b46 |
| mutants caught, all and control | 85% and 70% | top 30 of 30 and 17 of 20, partition 30 of 30 and 19 of 20 | signoff mutants | 1620b46 |
| partition utilization | 52% | 51.9% placed, 53.0% routed | bank-p7, bank-r7 | c71a24c, 2db489d |
| partition setup WNS after placement | +60 ps | +54.6 ps | bank-p7 | c71a24c |
| partition setup WNS after clock tree | +30 ps | +7.8 ps | bank-c13 | 940036d |
| partition setup WNS after route (sign-off, SS, extracted) | 0 ps | -3.6 ps | bank-r8 | 27c303c |
| partition hold WNS (sign-off, FF) | 0 ps | -0.9 ps | bank-r8 | 27c303c |
| partition clock slew at the pins (sign-off, TT) | 60 ps | passes | bank-r7 | 2db489d |
| partition port skew (sign-off, FF) | 47.05 ps | 50.5 ps | bank-r8 | 27c303c |
| partition static IR drop, SRAMs at 3 mW | 2.5% per rail | 0.34% (bank-r2), passes in bank-r7 | bank-r2, bank-r7 | c71a24c, 2db489d |
| partition DRC and LVS | clean | clean, 0 router violations | bank-r8 | 27c303c |
| Vt mix, SLVT share of cells | at most 35% | 15.6% (partition), 5.2% (top) | bank-p7, learner-p16 | c71a24c, dd044e3 |
| top setup WNS after placement | +60 ps | -664.3 ps | learner-p16 | dd044e3 |
| top setup WNS after clock tree | +30 ps | -1,048.5 ps on the older placement learner-p9 | learner-c5 | ae50a95 |
| top channels | at most 12 um | vertical channels 11.99 um, center channel 15.39 um (south strip 14.58 um, north strip 11.88 um) | learner-p16 | dd044e3 |
| synthesized top size | 54,000 logic cells | 90,354 cells with buffers and ties | learner-p16 | dd044e3 |
| placed cells in all | about 194,000 | about 208,400 (8 x 12,489 + 108,515) | bank-p7, learner-p16 | c71a24c, dd044e3 |
| top route, IR drop, DRC, LVS, sign-off | | not run | | |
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
| `make learner-cts`, `make learner-route`, `make learner-final` | the top's clock tree, route and final database with the partitions' GDS merged (not yet run through on the present placement) |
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
