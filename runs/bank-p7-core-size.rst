vtep_bank: core size
====================

The floorplan sized the core for 52% utilization with a 12% allowance for placement repair on top
of the scan netlist. The placed runs grew by 8% (1,631 um2 after the scan swap, 1,761 um2 placed)
and had about four tap cells a row, so utilization came out at 51.2%.

The allowance is now 8% and the tap estimate four a row. The core shrank from 121.4 x 119.6 um to
120.5 x 118.8 um, and utilization is 51.87%. The placement changed with the outline, and WNS came
out 6 ps lower.

===========  =======  ========  ============  ===========  ==============
run          WNS ps   TNS ps    cell um2      utilization  core um
===========  =======  ========  ============  ===========  ==============
bank-p6      +60.5    0.0       1760.7        51.17%       121.4 x 119.6
bank-p7      +54.6    0.0       1757.5        51.87%       120.5 x 118.8
===========  =======  ========  ============  ===========  ==============

Not checked at this stage: hold after the clock tree, routing congestion and the IR drop of the
partition grid.
