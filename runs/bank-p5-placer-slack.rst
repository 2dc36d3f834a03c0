vtep_bank: the placer's worst slack
===================================

The global placement log of every run so far read::

    [INFO GPL-0106] Timing-driven: worst slack -7.528e-10

while the database before placement had -16.5 ps and the one after it -170.6 ps. The -752.8 ps is
the input delay of ``scan_in`` (80% of 941 ps). Before the chain is stitched the port drives
nothing, and the placer took its delay as the worst slack of the design. It scales its net weights
by that slack, so the real paths looked far from critical.

bank-p4 raised the net weights (``-timing_driven_net_weight_max 4``, 15% of nets) without knowing
the cause, and came out worse (WNS -7.8 ps), so it was dropped. The global placement session now
sets a false path from ``scan_in``, which exists only in that session. The placer then reads
-88.7 ps, and the placed slack before repair improved from -170.6 to -101.5 ps.

===========  =======  ========  ============  ===========
run          WNS ps   TNS ps    cell um2      utilization
===========  =======  ========  ============  ===========
bank-p3      +12.3    0.0       1766.0        51.21%
bank-p4      -7.8     -19.9     not kept      51.33%
bank-p5      +48.0    0.0       1756.4        51.15%
===========  =======  ========  ============  ===========
