vtep_bank: second repair round
==============================

In bank-p5 the setup repair stopped at +45.8 ps with 138 endpoints inside the 60 ps placement
margin, and legalization then moved it to +48.0 ps::

    final |  0 | 1743 | 38 | 12 | 156 | +0.2% | 45.844 | 0.0 | 0.0 | 138 | rsp_data\[41\]$_DFF_P_/D

The remaining paths end in weak gates that drive the wire to the response register. The repair
stage now legalizes and repairs once more, so the second round sees the wires as they are after
the first round's buffers have been placed::

    final |  0 |   85 | 27 |  2 |  85 | +0.1% | 59.699 | 0.0 | 0.0 |   1 | rsp_data\[59\]$_DFF_P_/D

===========  =======  ========  ============  ===========
run          WNS ps   TNS ps    cell um2      utilization
===========  =======  ========  ============  ===========
bank-p5      +48.0    0.0       1756.4        51.15%
bank-p6      +60.5    0.0       1760.7        51.17%
===========  =======  ========  ============  ===========

The second round adds about 20 s.
