Top layout on the mended filter hand-off (learner-p35)
======================================================

The RTL of commit ce903d5 (the filter hand-off of LEARN_BLOCKED slots, on top
of the follower hold, the update queue and the register-port words of
learner-p34) was synthesized and placed with the partition views of bank-r15.
The result buffer's queue entries now carry a stamp, a held flag and a
cleared flag, and its hand-off counts the queued operations of other keys, so
the top grew by about 700 synthesized cells.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - learner-p34
     - learner-p35
   * - synthesized cells
     - 94,566
     - 95,326
   * - placed cells
     - 106,321
     - 107,022
   * - setup WNS / TNS at SS
     - -139.3 ps / -18.4 ns
     - -149.0 ps / -16.6 ns
   * - hold at FF / SS
     - -0.5 ps / -
     - -0.3 ps / +11.1 ps
   * - utilization
     - 76.59%
     - 76.46%
   * - south strip, center column
     - 32.94 um, 61.34 um
     - 33.48 um, 61.78 um
   * - die
     - 595.296 x 298.620 um
     - 595.728 x 299.160 um

The worst path is again a partition's response into the lookup-2 pool's claim
register (``u_bank4`` to ``u_lookup2_pool/in_claim``)::

  Startpoint: u_bank4 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_lookup2_pool/in_claim$_SDFF_PN0_
                            -1037.0   data arrival time
                            -149.0   slack (VIOLATED)

Tree stage
----------

The tree stage was changed on learner-p34 first (run learner-c26): its trunk,
root and delay buffers drive nets named after the buffer with ``_net``, so a
netlist written after the tree no longer declares 75 names as both an
instance and a net and compiles in Icarus, and the hold repair is called again
while it gains and once more after the second splits of the clock nets. One
call had stopped at -91.2 ps at FF on the scan links from the center column's
``u_lookup1_pool/entry_payload`` flops into ``u_result_buffer/engine_key``,
whose clocks arrive about 150 ps apart at FF and 80 ps the other way at SS
(+668 ps of setup slack on those links). A second call met the margin with 837
buffers. On learner-c26 hold reads +10.0 ps at FF and +10.5 ps at SS with
setup unchanged at -233.8 ps (TNS -140.6 ns against -139.7 ns) and 952 more
hold buffers, and the scan shift simulation, which now simulates only the
cells that a chain depends on (13 minutes on the placed top in place of 28),
passes its 9 chains on it. A fresh session on learner-c26 read -9.7 ps at FF at
``scan_out[5]``, because the stage read the constraints before the root
balance, so the stage now reads them again after the balance and after the
second splits. Shift-mode hold reads -43.0 ps at FF from ``desc_data`` into
``u_ingress`` on learner-c26, which the stage does not time.

On learner-p35 the stage (flow of commit c05376c) gives learner-c27. The
first hold repair call left -115.9 ps and the second met the margin::

  flow: hold repair after the tree, call 1, worst hold -115.9 ps at FF and SS
  flow: hold repair after the tree, call 2, worst hold 10.0 ps at FF and SS
  flow: 4392 hold buffers (south 2615, center 8, north 172, channels 1597), 1981 of them on paths to a scan input
  report: setup_wns_ps -232.9
  report: setup_tns_ps -147365.2
  report: hold_wns_ff_ps 10.0
  report: hold_wns_ss_ps 10.0

Setup after the tree is -232.9 ps (TNS -147.4 ns, u_bank7 into
``u_lookup2_pool/in_leader[4]``), as on learner-c25, so the hold buffers cost
no worst slack. Shift-mode hold, the scan shift simulation and a fresh timing
session were not run on learner-c27, and its global route has not run. The
scan links between the center column and the south strip carry most of the
1,981 hold buffers on scan paths; a clock group of its own for the column's
registers in the stitch stage would shorten them, but it has not been tried.
