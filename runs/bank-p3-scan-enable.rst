vtep_bank: scan enable slew
===========================

After bank-p2 the electrical report showed the scan enable undriven in practice::

    compare_key[52]$_DFF_P_/SE      320.00 15153.82 -14833.82 (VIOLATED)

``scan_en`` reaches all 1,518 scan flops and the 16 clock gates. Both modes hold it constant by case
analysis, and neither ``buffer_ports`` nor ``repair_design`` buffers a net held constant, so the
port drove 1,534 pins directly.

The repair stage now lifts the case analysis from the ports named in ``CASE_PORTS`` while it
buffers the ports and repairs slew, capacitance and fanout, and then reads the constraints again.
The net got 29 buffers and the electrical report is empty. Timing did not move (WNS +12.3 ps).
