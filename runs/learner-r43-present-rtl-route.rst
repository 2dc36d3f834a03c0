Route of the present RTL (learner-r42, learner-r43)
===================================================

learner-r42 is the global route stage on the tree of learner-c27 (placement
learner-p35, commit ce903d5's RTL), and learner-r43 the route and final
stages on it, with the flow of commit 606b871. Sign-off's layout and timing
checks then ran on the result with ``--only``.

Global route
------------

The stage read the tree through DEF with M5 blocked over the partitions,
balanced the clock roots on a first route (23 delay stages added, 4 removed)
and routed again. The second route left no overflow::

    flow: global route left 0 congested cells
    [INFO GRT-0018] Total wirelength: 2246954 um
    report: global route setup WNS -111.0 ps, TNS -13276.8 ps, hold FF 0.9 ps, hold SS -15.1 ps

The worst path no longer crosses the partition boundary. It runs inside the
result buffer's hand-off, from ``u_result_buffer/handoff_here[103]`` to
``handoff_select[14]``, and loses 92.7 ps to skew: the launching flop hangs on
a leaf of ``clk_tap2_south`` at 581.6 ps, the capturing one on leaf 18 of
``clk_tap1_south`` at 488.9 ps, against 572.2 ps for that root on average.

Detailed route
--------------

The route stage ran its four passes on 12 threads in 2 h 10 min of routing,
with a peak of 45.1 GB::

    [INFO DRT-0199]   Number of violations = 89771.
    [INFO DRT-0199]   Number of violations = 41770.
    [INFO DRT-0199]   Number of violations = 40453.
    [INFO DRT-0199]   Number of violations = 14166.
    flow: 14166 routing violations, 0 antenna violations after detailed route

``make learner-drc-summary`` on the router's report, beside learner-r37:

=======================  ===========  ===========
place                    learner-r37  learner-r43
=======================  ===========  ===========
south strip              7,882        7,853
center column            8,056        4,192
center channel           570          2,055
over the partitions      -            29
partition port edge      5            26
north strip              10           11
=======================  ===========  ===========

By type: 5,969 end-of-line keep-outs, 4,120 shorts, 1,484 metal spacing,
1,322 end-of-line spacing, 883 cut spacing. By layer: M2 4,770, M4 3,751,
M3 3,497. The column's violations halved, but the south strip keeps as many
as before, spread over the result slot groups at x = 160, 220 and 360 to 430
um (up to 782 in one 10 um bin), and the center channel has four times as
many. Their cause has not been looked at in this run.

Final stage
-----------

The final stage timed the route in OpenSTA with the clocks propagated (the
tree flag set before the constraints are read)::

    report: extracted setup WNS -169.6 ps, TNS -49320.2 ps, hold FF 3.0 ps, hold SS 19.8 ps

The worst paths are again the partitions' responses into the lookup-2 pool
(``u_bank4`` to ``u_lookup2_pool/in_claim`` and ``in_leader``), followed by the
result buffer's hand-off path of the global route at -147.1 ps. The scan shift
simulation (``scripts/scan_shift_sim.py``) passed the partition's chain and
the top's eight chains on the routed database.

Sign-off
--------

Sign-off ran on the final database and GDS in two parts with ``--only``, each
with its own output folder and 6 jobs, side by side (2 h 3 min and 1 h 54 min): the layout's timing and
wires (routing, parasitics, slack, clocks, electrical) and the rest but the
bench, coverage and mutants, which ran on the same RTL at commit ce903d5
(bench-f1). The crossings check then ran once more with the configuration of
commit 651534c.

============  ======  =============================================================
check         result  figure
============  ======  =============================================================
equiv         pass    6 of 6, with scan_en and scan_mode at 0
rtl           pass    7 of 7; 47 of 49,563 compare points rest on 20,000 random
                      cycles
crossings     pass    9 of 9 after the chain end was listed; 7 of 8 before, with
                      ``u_regs.path_limit[0]`` (cfg_clk) to ``scan_out[2]``
                      (core_clk) unlisted
clocks        pass    16 of 16: port skew at most 40.8 ps, clock slew 35.5 ps
                      at the pins, both modes
power, ir     pass    264.9 mW with each partition at 26.25 mW; static IR
                      drop 1.21% (8.47 mV) against 1.7%
sdc           pass    21 of 21
constrained   pass    19 of 19
exceptions    pass    3 of 3
structure     pass    7 of 7
placement     pass    4 of 4
grid          pass    7 of 7
corners       pass    11 of 11
parasitics    pass    3 of 3
design, lock  pass    14 of 14, 2 of 2
slack         open    setup -169.6 ps at SS (1,162 of 33,123 endpoints, 47.4 ns,
                      ``u_bank4/rsp_ways[29]`` to ``u_lookup2_pool/in_claim``);
                      setup at TT and functional hold at every corner pass;
                      shift-mode hold -290.5 ps at SS, -253.4 ps at TT, -230.0 ps
                      at FF (3 links from ``u_regs/xfer_target`` into
                      ``u_command_sync/u_control_gate``'s enable); output hold in
                      shift -283.2 ps at ``scan_out[2]``
electrical    open    159 pins over the 320 ps slew limit at SS in both modes,
                      none at TT or FF (worst ``u_decide/_3554_/A``, 357.8 ps)
size          open    86,917 cells, buffers and ties aside, against 54,000
routing       open    no open net among 116,079; 13,947 rule violations of the
                      router's checks, 3,827 shorts (1,824 short markers on M2),
                      2,251 end-of-line keep-outs on M4 (learner-r37: 16,342
                      and 4,209)
lvs           open    833 shorts, VDD to VSS among them; 6 of 7 items pass
drc           open    19 rules broken in the 360 of 1,800 windows the deck ran
                      (3 of 22 items pass): 672 M4 horizontal spacing, 238 M4
                      bends, 158 M4 vertical spacing, 130 M5 vertical spacing,
                      most at x = 320 to 325 um, y = 249 to 255 um (the metadata
                      bus's band, as on learner-r37)
macros        fail    the partition's abstract in the database lacks its M5
                      obstructions (the global route stage's copy)
gatesim       fail    23 of 24: the routed netlist fails ``backpressure`` from
                      every seed and start value
============  ======  =============================================================

Against learner-r37, setup gained 22.8 ps at SS and functional hold at FF
went from -13.2 ps to a pass, and the flow's own timing with propagated clocks
now reads the same worst setup slack as sign-off. Shift-mode hold into the
command clock gate's enable is 33 ps worse.

Gate-level simulation
---------------------

The routed netlist fails the bench run ``backpressure`` in its case "blocked
learn overtaken by a filter clear and a learn", which passes on the RTL and on
the synthesized netlist::

    ERROR [25651] key after a blocked learn: LOOKUP outcome 2 entry 000000000000000000000000000000, expected a dynamic binding to 075aac57
    ERROR 6 MOVE notifications, expected 8

A probe outside the repository (not a project check) compared the flops and
clock-gate latches of the synthesized and routed simulations at every core_clk
edge. They first differ at 302.9 ns, a cfg_clk edge at which the testbench
drives ``reg_req``: in the synthesized and RTL simulations
``u_regs.request`` takes the new value at that same edge, and in the routed
netlist's simulation one edge later. With the register-port inputs delayed by
1 ps in a copy of the synthesized netlist, or in a copy of the testbench on the
RTL, the synthesized and routed simulations match flop for flop over the first
26 us, and the RTL fails ``backpressure`` exactly as the routed netlist does,
while its other eleven runs pass with the routed netlist's cycle counts.
Changing the clock-gate model's latch to a nonblocking assignment did not
change the routed result. Under the later input timing the case's raw writes
overwrite a VNI mapping still in use, one of its moves ends as ``VNI_MISS``,
the notification queue does not fill, and the key's second learn is decided
while the key is still in the filter, so the case's expectations do not hold
for the stimulus it builds. The failure is therefore a testbench race and a
case that checks too little of its own set-up, not a fault of the netlist; it
stays a listed miss until the testbench drives its inputs away from the
sampling edges and the case chooses keys whose buckets hold no mapping in use.
The sign-off runs' three seeds use one stimulus, since the bench reads
``+seed=`` and the check passes a simulator seed.

Not run
-------

The bench, coverage and mutants checks were not repeated on this route (they
ran on the same RTL). No whole sign-off run with ``--record`` was made. The
flat timing, RC correlation, Vt mix and channel scripts were not run on
learner-r43. No ECO ran: its router outgrows the machine on the top.
