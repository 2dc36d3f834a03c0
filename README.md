# VTEP learner

`vtep_learner` is the VXLAN tunnel-endpoint learner of a leaf switch, built on ASAP7 at 1.0625 GHz (941 ps at the SS corner, 0.63 V, 100 C). For every decapsulated descriptor it maps the VNI to a bridge domain and checks the inner source MAC against the outer IPv4 source bound to it: a hit refreshes the binding's age, a changed address is a station move, and a miss is learned. VNI mappings and MAC bindings share one SEC-DED protected cuckoo table of eight banks. Each bank is a hardened partition, `vtep_bank`, with four `fakeram_256x128` SRAMs, placed eight times (`u_bank0` to `u_bank7`).

This repository holds the RTL, the testbench, the constraints by mode, the Yosys and OpenROAD flow driven by make, the sign-off configurations and the documents. Start with [the specification](doc/specification.rst) and [the interface](doc/interface.rst).

![Routed vtep_bank partition](doc/images/vtep_bank_routed.png)

The picture is the routed partition (run bank-r2): the four SRAMs in two facing pairs along the south edge with their read pins turned towards the port band at the north edge, the logic between the pin columns and in the port band, and M5 straps over the whole block. The placed top is in [doc/images/vtep_learner_placed.png](doc/images/vtep_learner_placed.png). Both pictures are written by `flow/image.py` during the flow.

## Status

The design is **not signed off**. The partition has been taken to GDS and through one full `signoff` run, which ends in SIGNOFF FAIL on setup (-15.0 ps), hold at FF (-11.1 ps), slew on split nets, gate simulation and its own mutant draw. The top was placed at -296.4 ps (learner-p9); with the present RTL its south strip does not legalize, and its clock tree and route stages exist but global routing did not converge. Every miss stands in `signoff/pending` with its figure and cause.

Closed so far: the specification, interface and review record; the reference, throughput and Murphi models; the whole RTL at 8 banks; the self-checking testbench with its workload, burst and directed runs (passing, with mutants and coverage above their bars at the top); constraints for both levels and modes; the technology set-up; the flow through placement at both levels and through GDS for the partition; the scan shift and four-state reset checks. RTL freeze has not been declared.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sustained throughput (uniform keys, 85% occupancy) | at least 900 per 1,000 cycles | 903 at seed 1, 895 to 910 over seeds 1 to 9 | bench `workload` | 01b97af |
| peak throughput | 1,000 per 1,000 cycles | 1,000 | bench `burst` | dcacdb0 |
| bridge-domain result latency, banks free | at most 12 cycles | 12 (13 in review case R3-1, open) | bench `burst` | 01b97af |
| coverage, lines and branches | 90% | 99.3% and 98.9% | signoff bench2 | dcacdb0 |
| mutants caught at the top, all and control | 85% and 70% | 90% and 90% (27 of 30, 18 of 20) | signoff bench2 | dcacdb0 |
| partition utilization | 52% | 51.9% placed, 53.1% routed | bank-p7, bank-r2 | c71a24c |
| partition setup WNS after placement | +60 ps | +54.6 ps | bank-p7 | c71a24c |
| partition setup WNS after clock tree | +30 ps | -2.0 ps | bank-c4 | c71a24c |
| partition setup WNS after route (sign-off, SS, extracted) | 0 ps | -15.0 ps | bank-r2 | c71a24c |
| partition hold WNS (sign-off, FF) | 0 ps | -11.1 ps | bank-r2 | c71a24c |
| partition static IR drop, SRAMs at 3 mW | 0.8% | 0.34% | bank-r2 | c71a24c |
| partition DRC and LVS | clean | clean, 0 router violations | bank-r2 | c71a24c |
| Vt mix, SLVT share of cells | at most 35% | 15.6% (partition) | bank-p7 | c71a24c |
| top setup WNS after placement | +60 ps | -296.4 ps (lookup-path RTL); the present RTL does not legalize (learner-p10) | learner-p9 | d73a8b4 |
| top channels | at most 12 um | 11.88 um every strip (learner-p8); 12.96 um center channel in learner-p9 | learner-p8, learner-p9 | ee7e654, d73a8b4 |
| synthesized top size | 54,000 logic cells | 66,377 | learner-p7 | 4a41dda |
| placed cells in all | about 194,000 | about 181,000 (8 x 12,489 + 81,104) | bank-p7, learner-p7 | 4a41dda |
| top clock tree, route, IR drop, DRC, LVS | | not run | | |
| RC correlation, per-stage margin record at the top | | not run | | |

`runs/runs.csv` has every run and `runs/*.rst` a record of each run that decided something. The throughput model's figures (0.946 at 8 banks, 0.888 at 6) are in [doc/throughput.rst](doc/throughput.rst). The SRAM has only a typical Liberty view, so every timing figure that includes it rests on that view with a 10% derate and is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock check, model tests, hash check, unit benches, the testbench through `signoff --only lock,design,bench` at both levels, the partition flow through global placement with `signoff --early` at both levels and the floorplan checks; ends with `N passed, M failed` |
| `make sim` | builds the top-level testbench with Verilator and runs its twelve runs |
| `make bank-place` | the partition from synthesis to the placed database in `build/vtep_bank` |
| `make learner-place` | the top from synthesis to the placed database in `build/vtep_learner` |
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
