Port registers of the top's clock tree at every corner (learner-r45 to learner-r47)
===================================================================================

Sign-off holds every register on a port path of core_clk within 5% of the
period (47.05 ps) of the mean clock arrival of core_clk's registers, at every
corner. A clean-checkout ``make signoff`` of commit b310f72, whose top is the
RTL of ca1c433 on the tree that learner-c28 reproduces, routed in detail,
failed that check at TT and FF and passed it at SS::

    vtep_learner:clocks:port_skew/func/TT/core_clk: 0.05074 ns (at most 0.04705), u_md_stage1/q[96]$_DFF_P_/CLK at 0.5139, mean 0.4632; 50 of 1301 port registers over
    vtep_learner:clocks:port_skew/func/FF/core_clk: 0.05546 ns (at most 0.04705), u_md_stage1/q[96]$_DFF_P_/CLK at 0.4412, mean 0.3857; 74 of 1301 port registers over

The project did not route that tree itself. The runs below measure it and
the trees after it on the global routes and on placement parasitics, with
``flow/port_skew_learner.tcl`` (one OpenSTA session per corner, the latencies
from the procedure that the constraints' ``at_mean_arrival`` uses, so the
same definition as sign-off's). It finds 1,303 port registers, where sign-off
counted 1,301; the two that differ have not been named.

The tree of learner-c28
-----------------------

learner-r45 is the global route of learner-c28 again, with the flow of
b310f72 and a report of the port registers after the final route. Its
figures are those of learner-r44 (setup -186.8 ps, hold +2.3 ps at FF).

.. list-table:: learner-r45, distance from the mean (ps)
   :header-rows: 1

   * - root
     - registers on ports
     - SS, lowest to highest
     - FF, lowest to highest
   * - ``clk_md_stage1``
     - 512
     - -15.7 to +21.0
     - -18.9 to +14.3
   * - ``clk_md_stage2``
     - 512
     - +2.4 to +13.8
     - +10.7 to +18.7
   * - ``clk_column``
     - 121
     - -13.6 to -0.5
     - -38.8 to -27.4
   * - ``clk_tap1_south``
     - 83
     - -14.6 to -3.7
     - -0.1 to +12.5
   * - ``clk_tap2_south``
     - 73
     - -37.3 to -25.2
     - -19.4 to -9.1

No register is over on the global routes, and ``u_md_stage1/q[96]`` is the
latest of the first stage (+21.0 ps at SS, +14.3 ps at FF). On the same tree
with placement parasitics (the tree stage's database, probe of this run) it
reads +74.8 ps at SS, +75.9 ps at TT and +78.1 ps at FF, with 182, 192 and
222 registers over. The first stage's registers spread over 36.7 ps at SS:
one buffer of its tree drives 25 leaf buffers along 46 um of the channel
(``clkbuf_1_0__f_clk_md_stage1_net``, box 3.9 by 46.4 um), and q[96]'s leaf
(37 registers) sits at its far end. The tree stage split only leaves in the
metadata stages, counting register pins, so a net of buffer loads stayed
whole. Where the wire dominates, the arrival moves with the parasitics'
estimate and with the corner unlike the cells: the column's port registers read
7.7 ps before the mean at SS and 34.6 ps before it at FF on average, the
second stage's 9.8 ps and 15.9 ps after it.

learner-r46 moved the two metadata stages' roots for the port registers
alone, at SS and FF together (first stage one delay stage earlier, second
two later), as a first try. The widest went to -43.5 ps at SS
(``u_md_stage1/q[380]``) and +44.7 ps at FF (``u_ingress/alloc_mac[6]``),
and setup fell to -268.9 ps and hold at FF to -42.2 ps, so it was not
adopted.

Splitting the metadata stages' inner nets
-----------------------------------------

From commit c9e010f the tree stage splits every net of the metadata stages'
trees that one of the tree's buffers drives and that spans more than 15 um,
buffer loads counted, and never copies a root buffer. learner-c29 is that
tree on the placement of learner-p36 (hold +10.0 ps at FF and +10.6 ps at
SS), and learner-r47 its global route, where the roots that hold port
registers may take up to three stages more or fewer than the balance to the
mean at SS, chosen for the port register farthest from the mean at SS and FF
(the column +1, the south gates of tap 1 +1 and of tap 2 -1).

.. list-table:: learner-r47, distance from the mean (ps)
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
   * - ``u_md_stage1`` (512)
     - +5.1 to +22.2
     - +6.2 to +20.8
     - +7.2 to +20.7
   * - ``u_md_stage2`` (512)
     - -5.5 to +5.0
     - +4.8 to +13.3
     - +10.0 to +17.5
   * - ``u_ingress`` (122)
     - -6.8 to +10.6
     - +1.5 to +22.8
     - +6.0 to +29.9
   * - ``u_result_buffer`` (36)
     - -11.9 to +17.6
     - -0.5 to +30.4
     - +6.3 to +38.0
   * - ``u_engine`` (115)
     - -8.0 to +1.5
     - -15.4 to -6.7
     - -19.8 to -11.5
   * - widest, registers over
     - 22.2 ps, none
     - 30.4 ps, none
     - 38.0 ps, none

The first stage now spreads over 17.1 ps at SS and 13.5 ps at FF (36.7 and
33.2 ps on learner-r45), and it stands at the same distance from the mean at
every corner. The widest register is ``u_result_buffer/res_data[1]`` at FF,
9.1 ps inside the limit. The global route read setup -200.8 ps (the RTL of
ca1c433, whose hand-off count is the worst path), hold -1.2 ps at FF and
-18.8 ps at SS, with overflow in 1 gcell.

How far the routed layout moves from these figures is not known: on the tree
of learner-c28 the routed q[96] read about 40 ps later against the mean at
FF than on the global routes, behind the net that the split now breaks. The
flow measures the port registers at SS, TT and FF after the global route and
does not hand the tree on if one is over (``make learner-groute``), and the
final stage measures the routed layout in the same way.
