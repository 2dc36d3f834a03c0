vtep_bank: first route and sign-off
===================================

The partition was routed from bank-c4 on M2 to M5 with no overflow. Hold between registers met its
10 ps margin at global route, so detailed routing went ahead with the request inputs still missing
hold. The router cleared its violations in four passes (4,587, 772, about 100, 0), and no antenna
rule applies on ASAP7. Every row was filled, and the GDS was streamed with the platform's layer map
and the kit's cells as instances.

The full sign-off run ended in SIGNOFF FAIL with 23 checks passed. Routing, DRC, LVS, grid, IR drop
(0.34% against 0.8%), clocks (port skew 46.8 ps) and equivalence passed::

    FAIL  slack        33 of 36 items passed, 77 s
        fail setup/func/SS: -0.014953 ns (at least 0), compare_key[29]$_DFF_P_/QN to u_hit_bits.bits[186]$_DFF_P_/D
        fail hold/func/FF: -0.011092 ns (at least 0), req_data[8] to request_data[8]$_DFF_P_/D
    FAIL  electrical   7 of 13 items passed, 77 s
        fail slew/func/SS: 80 pins over; worst channel_buffer_154/A 0.4624 ns (at most 0.32)

===========  =======  =========  ===========  ========  ===  ========  ===========
stage        WNS ps   TNS ps     hold FF ps   overflow  DRC  cell um2  utilization
===========  =======  =========  ===========  ========  ===  ========  ===========
cts          -2.0     -6.2       -5.6         -         -    1923.3    53.03%
groute       -3.2     -32.8      -20.9        0         -    -         -
final        -15.0    -1007.9    -11.1        0         0    1937.5    53.12%
===========  =======  =========  ===========  ========  ===  ========  ===========

The final row gives the sign-off figures. The flow's own extraction read -14.2 ps of hold at FF.

Setup lost 12 ps between the global-route estimate and extraction on the path from compare_key
through the hit vector to the hit bits, and no stage repairs after detailed routing. The slew misses
are on the long nets from a driver low in one SRAM channel to the split buffer at the top of the
other. A second run (bank-r3) added repair_design right after the split, on placement parasitics.
It inserted 154 buffers on 77 nets, but the flow's own extraction still read 507 ps at
channel_buffer_158/A, because the estimate does not see the detour through the port band. The
step was taken out again, so the scripts match the signed-off database. These nets need their
repair on global-route parasitics.

The gate-level bench and the mutant score fail for reasons outside the layout (signoff/pending).
The SRAM paths are estimates, because the SRAM has only a typical timing view, and power and IR drop
take the SRAM at the 3 mW of the limits.
