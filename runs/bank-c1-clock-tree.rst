vtep_bank: clock tree
=====================

The first tree was built from the placed database (bank-p7) with the LVT clock buffers, the clock
wire RC of M5, and the SRAM clock pins taken off the net before the tree and hung on the nearest
register leaf after it. Setup repair stopped at -33 ps on the read path from the SRAMs to the
response register::

    final |  0 | 685 | 15 | 13 | 22 | +0.1% | -33.148 | 0.0 | -5384.4 | 1126 | rsp_data\[56\]$_DFF_P_/D

The SRAM clock pins lie at the far end of the pin columns, 60 to 90 um from the nearest leaf. The
stretched leaf net had a slew of 181 ps at the pin and clocked u_way0 79 ps after the response
register::

    15   53.0   28.1   36.3  194.6 ^ clkbuf_leaf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
              180.7   79.1  273.7 ^ u_way0.u_macro/clk (fakeram_256x128)

Each SRAM now has a BUFx12f of its own, fed from the root of the register tree and placed in the
port band above its pin column. A tap two levels above the leaf still left the SRAMs 30 ps after
the response register, so the root was taken.

Hold at FF stopped at -13 ps on the request inputs. The tree builder had added two delay buffers
ahead of the register tree to match its estimate of the gated hit-bit branches, which left the
request register about 35 ps after the hit-bit flops at FF. Since the hit-bit flops are two thirds
of all registers, they set the mean arrival that the port budgets count from. The flow removes
those two buffers after the tree.

===========  =======  =========  ===========  ========  ===========
run          WNS ps   TNS ps     hold FF ps   cell um2  utilization
===========  =======  =========  ===========  ========  ===========
bank-c1      -33.1    -5325.3    -13.0        1912.9    52.95%
bank-c2      +0.6     0.0        -8.5         -         -
bank-c3      -1.9     -2.4       -4.3         1884.4    52.75%
===========  =======  =========  ===========  ========  ===========

bank-c2 fed the SRAM buffers two levels above the leaf, and bank-c3 from the root. Both are
reported after the last legalization of the stage.

What is still open: the request inputs sit between their setup budget and hold. Inputs arrive at
80% of the period against the mean arrival, which is a hit-bit flop behind the RVT clock gate. The
gated branch and the register tree scale differently between the corners, so the request register
is 30 ps before the reference at SS and 20 ps after it at FF. A request input then needs about
42 ps of delay at FF for hold, and RVT hold buffers slow down about 2.5 times from FF to SS, which
is more than the 90 ps left for setup. Hold repair stops at -4 to -9 ps with setup at 0 on those
paths. The +30 ps margin after the tree is met between registers (+25.8 to +29.8 ps before the
hold round) but not at the request inputs.
