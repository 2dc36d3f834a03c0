vtep_bank: clock tree with one root
===================================

The tree of bank-c4 was rebuilt at four threads first (bank-c5), and it gave the same figures as
at eight: -2.0 ps setup and -5.6 ps hold at FF after the stage, with 685 hold buffers. The request
inputs were read with one corner loaded at a time, as sign-off reads them. In the routed database of
bank-r2 the request registers were clocked 18 ps after the mean arrival at FF and 12 ps after it at
SS, and their 20 to 30 ps of spread came on top::

    mean 111.0
    request_data*   n= 120 mean 128.9 min 120.8 max 133.2
    request_key*    n=  60 mean 123.6 min 113.4 max 133.8

The builder gave the clock gates and the registers trees of their own that parted at the clock
port. The register tree ran from a root in the middle of the partition back up to the port band,
through long wires whose delay does not scale with the corner. Sharing the top of the tree buys
nothing here, because OpenSTA credits no reconvergence pessimism between an input delay with a
reference pin and the capturing clock. What counts is the latency itself: with the 5% derates and the
spread of slews, the early and late arrivals of one path lie about 19% apart, so every picosecond of
latency at FF costs about 0.75 ps of the window between hold at FF and setup at SS on a request
input.

The stage now keeps the builder's leaves and gated trees and rebuilds the rest:

- a BUFx24 root beside the clock port, driving four buffers for the clock gates, the port and
  compare branches and two trunk buffers,
- one level under each clock gate instead of two, split in two halves by place,
- leaves that mostly clock request registers (port leaves) or compare registers fed from the root
  through branches of their own, the other leaves through the trunks, with each register moved to
  the nearest leaf of its kind,
- each port branch sized so that its request registers sit at 83% of the mean latency at FF,
- each SRAM clock buffer beside its clock pin instead of at the top of the pin column.

At the top of the column the SRAM buffer drove 60 to 90 um of wire into the pin and reached it with
176 ps of slew at SS, which cost the read paths into the response register about 60 ps.

===========  =======  =======  ===========  ========  =====================================================
run          WNS ps   TNS ps   hold FF ps   cell um2  tree
===========  =======  =======  ===========  ========  =====================================================
bank-c5      -2.0     -6.2     -5.6         1923.3    builder's tree, as bank-c4, at four threads
bank-c6      -2.3     -6.1     -6.1         1943.6    one root for gates and register branches, with trunks
bank-c7      -4.0     -17.3    10.0         1930.7    port leaves fed from the root
bank-c8      -8.1     -54.1    1.0          1908.7    BUFx24 root, one level under each gate
bank-c9      -8.0     -53.8    10.0         1876.6    gates driven in groups of four
bank-c10     13.5     0.0      10.0         1840.6    port branches sized, SRAM buffers at the pins
bank-c11     -3.0     -3.0     5.3          1870.3    inner branches from the root (rejected)
bank-c12     9.2      0.0      10.0         1839.7    compare leaves fed from the root
bank-c13     7.8      0.0      10.0         1864.6    gated groups split in two halves (slew)
===========  =======  =======  ===========  ========  =====================================================

bank-c10 met hold at FF and placed the request registers 12 ps before the mean at FF and 23 ps
before it at SS, against 18 and 12 ps after it before. It stopped at global route with -44 ps on the
paths from the compare registers of one SRAM channel into the response data of the other, so bank-c12
clocks the compare registers early as well. bank-c13 answers the clock slew that sign-off found on
bank-r5 (84 ps at TT against 60 ps, on the widest hit-bit groups under one BUFx16f).

What is still open: the stage ends at +7.8 ps, not +30 ps. The worst endpoints are the request
inputs with logic before the register (request_valid, bank_rst_n). The flow times both corners in
one session, so the SDC picks one reference register for both, while sign-off picks the one nearest
the mean at each corner. Between registers the stage is at +30 ps or better.
