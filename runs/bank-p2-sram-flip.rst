vtep_bank: SRAM orientation and pin order
=========================================

The first placed partition (bank-p1) missed setup by 66 ps. Every one of the 1,143 failing endpoints
was a ``rsp_data`` bit, and every worst path started at an SRAM read::

    u_way2.u_macro/rd_out[40] (fakeram_256x128)        239.8
    place2390/Y (BUFx10_ASAP7_75t_SL)                   749.7
    rebuffer4480/Y (BUFx12f_ASAP7_75t_SL)               789.5
    rsp_data[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         936.7
    slack (VIOLATED)                                    -65.9

About 240 ps of the path was buffers and wire between the correction logic and the response
register. The macro's read data pins are its lowest 37 um of pins, so with the SRAMs placed R0 and
MY the correction logic sat at the south edge, about 80 um below the port band that holds the
response register. The response pins were also spread over the whole 110 um edge, so the way
select had to reach both ends of the partition.

The SRAMs are now flipped top to bottom as well (ways 0 and 2 R180, ways 1 and 3 MX), which keeps
the facing pairs and brings the read pins next to the port band. The response outputs take the
middle of the edge beside ``core_clk``, and the request inputs take both ends.

===========  =======  ========  =========  ============  ===========
run          WNS ps   TNS ps    hold ps    cell um2      utilization
===========  =======  ========  =========  ============  ===========
bank-p1      -65.9    -4916.9   -0.4       1817.4        51.56%
bank-p2      +12.3    0.0       -0.5       1755.2        51.14%
===========  =======  ========  =========  ============  ===========

Hold is at FF with ideal clocks, on the request inputs, and is left to the clock tree stage. This
run still had 15 ns of slew on ``scan_en`` (bank-p3).
