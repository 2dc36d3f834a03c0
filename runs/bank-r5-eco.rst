vtep_bank: route, ECO and second sign-off
==========================================

The tree of bank-c12 was routed with two changes to the route stage. repair_design now runs on the
global routes, where the nets into the channel buffers show their detour through the port band: it
found 86 slew misses and inserted 184 buffers. A second setup round follows the hold repair, because
the hold buffers and their legalization had cost 18 ps on the paths between the SRAM channels::

    report: global route setup WNS -25.3 ps, TNS -151.2 ps, hold FF 5.2 ps, hold SS 20.7 ps   (one round)
    report: global route setup WNS -0.1 ps, TNS -0.1 ps, hold FF 5.2 ps, hold SS 20.7 ps     (two rounds)

Detailed routing ended with no violation after 50 minutes at four threads. The route stage then
writes its database and extracts it, and the new ECO stage (flow/eco_bank.tcl) reads that SPEF at
each corner with read_spef -corner. It repairs slew, setup and hold, legalizes only new and resized
cells, drops the wires of every net on them and routes those nets again. repair_timing crashed in
its buffer-removal move on nets with extracted parasitics (signal 11 in
Resizer::estimateSlewsAfterBufferRemoval), so the ECO skips that move. On bank-r5 it found 8 slew
misses, -4.6 ps of setup and 161 hold endpoints, and changed 171 cells on 338 nets. The detailed
router cleared 2,347 markers to none in about 12 minutes. DRT-1231 did not occur.

The sign-off run ended in SIGNOFF FAIL::

    FAIL  slack        34 of 37 items passed, 133 s
        fail hold/func/FF: -0.001568 ns (at least 0), req_bucket[0] to request_bucket[0]$_DFF_P_/D; 6 of 3604 endpoints miss, by 0.005275 ns in all
    FAIL  clocks       8 of 10 items passed, 336 s
        fail slew/func/TT: 83.646 ps (at most 60), u_hit_bits.bits[336]$_DFF_P_/CLK; 200 of 1518 pins over

Setup passed at +4.2 ps, and the slew limits held at every corner. The clock slew came from the
single BUFx16f under each clock gate (bank-c8), which drove all 64 flops of a group. On the widest
groups that reached 84 ps at TT. The stage now splits each group in two halves (bank-c13). The six
hold misses are on request registers of a west port leaf that had gathered 30 flops from mixed
leaves and sat 4 ps after the reference at FF. The flow's own extraction read +5.8 ps there, because
its one session picks a single reference register for both corners.

===========  =======  =======  ===========  ===============  ===========
stage        WNS ps   TNS ps   hold FF ps   slew             clock slew
===========  =======  =======  ===========  ===============  ===========
bank-r2      -15.0    -1007.9  -11.1        462 ps, 80 over  passed
bank-r5      +4.2     0.0      -1.6         passed           84 ps at TT
===========  =======  =======  ===========  ===============  ===========

The gate-level bench now fails differently (desc_ready, res_valid or ntf_valid high in core reset,
from seed 3), on the synthesized netlist as on the final one, so it does not come from the layout.
