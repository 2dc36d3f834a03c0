vtep_bank: nets across the SRAM channels
========================================

The first global route of bank-c3 (a fifth of every layer held back, 30 iterations) did not clear
its overflow. All of it lay on M2 over ways 1 and 2, in cells with no capacity::

    M2              262785         64831           24.67%             1 /  0 / 1566
    violation type: Horizontal congestion
        srcs: net:net1947
        comment: capacity:0 usage:1 overflow:1

The write data and the address reach all four SRAMs. Ways 1 and 2 abut, and neither M2 nor M4
crosses an SRAM, so a net with pins low in both pin channels can only join them through the port
band above the SRAMs. The global router does not find that detour when the pins lie far below the
band: 27 nets, driven by repair buffers that placement had put low in the west channel, each ran
straight across the pair.

The clock tree stage now splits every net with pins in both channels. The pins in the channel away
from the driver move behind a BUFx4 placed at the top of their channel, 350 signal nets in all.
A clock net gets a copy of its driver instead, fed from the same net, so its moved sinks keep their
latency (one leaf net). The global router then still left about 300 overflows after 5 iterations
and had not cleared them after 50, with half of M2 held back. With a quarter of every layer held
back it finished with none.

===========  =======  =======  ===========  ========  ===========  ========
run          WNS ps   TNS ps   hold FF ps   overflow  cell um2     note
===========  =======  =======  ===========  ========  ===========  ========
bank-c3      -1.9     -2.4     -4.3         1566      1884.4       cts
bank-c4      -2.0     -6.2     -5.6         0         1923.3       cts
bank-r1      -3.2     -32.8    -20.9        0         -            global route
===========  =======  =======  ===========  ========  ===========  ========

At global route the request inputs missed hold by 20.9 ps at FF, while hold between registers was
met with its 10 ps margin. The first route run stopped there, because the stage then judged hold
on every path. It now stops only for a miss between registers and reports the inputs apart.
