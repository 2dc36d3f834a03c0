vtep_bank: pre-route RC fitted to extraction
============================================

The RC correlation of the routed partition of run bank-r2 failed on both of its limits. The
placement estimate was optimistic on almost every one of the 1,000 worst paths::

    rc: vtep_bank: 1000 paths, mean delay error 10.68% (estimate -9.77% on average), largest slack move +160.4 ps at u_hit_bits.bits[457]$_DFF_P_/D
    rc: FAIL vtep_bank: mean delay error 10.68% over 5.0%, 806 slacks move over 25 ps

Cause
-----

The estimate and the extraction were compared net by net on the same database: wire capacitance
and pin capacitance from OpenSTA, resistance and Elmore delay to every sink from the two SPEF
files, routed length and vias per layer from ``final.def``, and the Steiner length split into
horizontal and vertical from a second estimate with a unit horizontal RC. On the 14,412 signal
nets:

============================  ===========  ============  =====
Figure                        Estimate     Extraction    Ratio
============================  ===========  ============  =====
Length (um)                   142,931      159,574       1.12
Wire capacitance (fF)         24,773       27,994        1.13
Resistance (kohm)             5,303        6,798         1.28
Elmore delay, sum over sinks  87,786 ps    149,934 ps    1.71
============================  ===========  ============  =====

The capacitance per routed um is right (0.175 fF against the platform's 0.173), so the missing
capacitance is missing length. The router adds little to horizontal length (1.04 times the
Steiner length) but much to vertical (1.19). A fit of routed vertical length per net gives 0.95 um
for each vertical Steiner um and 0.33 um for each horizontal one, because ASAP7 realizes a
horizontal connection as M2 and M4 runs joined by M3 jogs. The vias follow the same pattern: 0.70
for each horizontal um, 0.11 for each vertical um and 2.7 for each pin.

Resistance was wrong in two opposite ways. The wire itself is cheaper than the platform's table
says, since OpenRCX takes the resistance of the rules file (M2 29.7 ohm/um, against 46.2 in
``setRC.tcl``), and a per-layer fit of the extracted resistance reproduces the rules to 0.1%. The
layer mix of the routed nets gives 25.5 ohm/um. The vias, however, are 40% of the extracted
resistance (152,000 cuts, 2,730 kohm), and the estimate has one cut of 15.4 ohm at each pin (the
mean of V2 to V4) and none along the wire. On Elmore delay the net effect depends on the net. Long
nets with few sinks, routed on M4 and M5, were estimated about right, while nets with 17 sinks or
more reached only 0.4 to 0.5 of their extracted delay. Pin capacitance comes from Liberty in both
timings and is no cause.

The share of each net class in the error was measured by replacing the estimate of that class
alone with its extracted parasitics and timing the 1,000 paths again:

=========================================  ==========  =====  =================
Nets taken from extraction                 Mean error  Bias   Slacks over 25 ps
=========================================  ==========  =====  =================
none (the estimate)                        10.68%      -9.77  806
clock (212)                                10.68%      -9.77  789
into the SRAM channel buffers (340)        6.57%       -5.66  804
other, 8 sinks or more (492)               9.59%       -8.69  806
other, fewer than 8 sinks (13,580)         5.19%       -5.19  785
=========================================  ==========  =====  =================

The nets into the channel buffers run up into the port band to get round the SRAM pairs, 1.23
times their Steiner length. The estimate cannot see that detour. Clock nets do not change the
path delay, but they moved the worst slack by 18 ps through the launch latency. Only 7 clock nets
take the clock wire RC in the estimate, the trunk of the register tree. The 205 others, the trees
behind the hit-bit clock gates and the SRAM clock nets included, take the signal values.

Fix
---

``flow/tech/setup.py`` now writes these wire RC values per um of Steiner length. Capacitance was
fitted by least squares to each net's extracted wire capacitance, and resistance by least squares
to the extracted Elmore delay of every sink, with the capacitance held at its fit. The fit used
half of the signal nets (split by a hash of the net name, 7,150 nets) and left out the nets into
the channel buffers:

==============  =================  =================  =============================
Wire            Resistance ohm/um  Capacitance fF/um  Before
==============  =================  =================  =============================
signal, across  80.4               0.234              32.3, 0.173 in both directions
signal, up      34.8               0.154
clock trunk     33.4               0.209              19.3, 0.172 (M5)
==============  =================  =================  =============================

The clock trunk values are the extracted totals of its 7 nets, with resistance fitted to their 48
sinks. A fit of resistance to each net's total resistance instead of its Elmore delay gave 49.5
and 30.9 ohm/um and left the held-out Elmore delays 32% low, so the delay fit was kept. Fitted on
the other half, the values were 84.9 and 25.5 ohm/um and 0.256 and 0.150 fF/um, so the vertical
resistance is the least certain of the four.

The per-layer table, which the global-route estimate reads, now takes each layer's resistance
from the extraction rules and the capacitance of M2 to M5 from a fit of extracted capacitance per
routed um (0.205, 0.153, 0.202 and 0.157 fF/um). M6 and M7 keep the platform's capacitance and
M8 and M9 the values scaled from M7. Via resistance stays the platform's, because OpenRCX reads it
from the same lines.

Result
------

On the 7,127 held-out nets, the wire capacitance went from 0.92 to 1.01 of extraction and the
Elmore delay from 0.54 to 0.96 (mean error on sinks over 1 ps 6.8 ps to 4.8 ps). The correlation
on the same routed copy, ``make rc-correlation-bank`` with ``RC_BANK_DB`` and ``RC_BANK_SPEF`` set
to ``build/vtep_bank_be``::

    rc: vtep_bank: 1000 paths, mean delay error 3.08% (estimate -1.58% on average), largest slack move -92.3 ps at u_way1.u_macro/wd_in[122]
    rc: FAIL vtep_bank: 619 slacks move over 25 ps

=========================  ==============  ===================
Figure                     Platform RC     Fitted RC
=========================  ==============  ===================
mean delay error           10.68%          3.08%
mean signed error          -9.77%          -1.58%
delay error, 10th to 90th  -15.4 to 1.6%   -4.5 to 2.5%
median slack move          +110.6 ps       +33.5 ps
largest slack move         +160.4 ps       -92.3 ps
slacks moving over 25 ps   806 (15 lower)  619 (17 lower)
=========================  ==============  ===================

The mean error now meets the 5% limit, and the slack limit is still missed. Note that half of the
nets on the judged paths were in the fit. The paths are not independent either: 786 of the 1,000
start at ``compare_key`` and share a few long nets, so one net's error moves hundreds of slacks.

What is left
------------

Timing again with one class taken from extraction (the fitted values before rounding) shows where
the remaining moves come from:

* Nets with few sinks that detour around congestion: with them extracted, 99 slacks still move.
  On the worst paths, ``net1818`` runs 131 um for a Steiner length of 62 um, up through the port
  band to 111 um from the south edge.
* Clock nets: with them extracted, 425 slacks move instead of 621. Each SRAM clock net is an
  87 um run along its SRAM edge with no neighbours, at 0.077 fF/um, and its estimated Elmore
  delay of 97 to 107 ps is 27 to 58 ps over extraction.
* Nets into the channel buffers: their capacitance is 11% low and their Elmore delay 2.4 times
  high, since their detours run on M4 and M5. Taken from extraction, the largest slack move falls
  from 92 ps to 68 ps and the mean error does not improve.

None of these can be written as a wire RC per um. A pin via stack of two cuts in place of the one
average cut was also tried in a fit with one value for both directions, and it improved the
held-out Elmore error by 0.1 ps only, so the estimate keeps its own pin via.

Not checked: the global-route estimate was not compared with extraction, so the new per-layer
table is unchecked at the route stage. The top is not routed, and its correlation was not run.
The partition's own stages were not rerun with the new values.
