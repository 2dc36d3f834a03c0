The mended RTL at the top (learner-p34, learner-c25, learner-r41)
=================================================================

The RTL changed in four places after the routed top of learner-r37: the
scheduler's grant hold for answered followers, the result buffer's update
queue of four, the failed-insert filter's stamps with a field in every result
slot, and the register port's crossing words held across either reset. These
runs take the new RTL through the flow of commit 235189d, on the partition
views of bank-r15, the partition rebuilt from a clean checkout on a new
machine. The detailed route, the final stage and sign-off have not run.

Size and floorplan
------------------

Synthesis gives 94,566 cells against 91,117. The update queue, the filter
stamps and their compares sit in the result buffer, so the floorplan stage
sizes the south strip for more logic, 32.94 um against 29.70 um, and the die
grows to 595.296 x 298.620 um (295.380 um before).

===========================  ==============  ==============
figure                       learner-p30     learner-p34
===========================  ==============  ==============
synthesized cells            91,117          94,566
placed cells                 --              106,321
cell area (um2)              15,566.9        16,075.9
flip-flops                   14,928          15,644
south strip (um)             29.70           32.94
setup WNS after placement    -182.2 ps       -139.3 ps
setup TNS after placement    -17.9 ns        -18.4 ns
===========================  ==============  ==============

The worst placed path is the same kind as before, a partition's lookup
response into ``u_lookup2_pool/in_claim`` (u_bank4), so the new logic in the
south strip does not set the slack.

Clock tree
----------

=============================  ==============  ==============
figure                         learner-c24     learner-c25
=============================  ==============  ==============
setup WNS                      -268.3 ps       -233.8 ps
setup TNS                      -129.1 ns       -139.7 ns
hold WNS at FF                 -15.2 ps        -91.2 ps
hold WNS at SS                 --              +2.0 ps
cells                          --              112,609
=============================  ==============  ==============

The tree stage's setup repair took the worst slack from -264.9 ps to
-233.8 ps, ``u_lookup2_pool/in_claim`` into u_bank4 as before. Hold at FF is
much worse than on learner-c24. The worst paths are scan links, from
``u_lookup1_pool/entry_payload`` in the center column into the scan inputs of
``u_result_buffer/engine_key`` in the south strip, where the capture clock
arrives about 150 ps after the launch clock (389.9 ps against 541.3 ps in the
report). The stitch stage made these links on the new placement. They are
real only in shift mode, but the stage's hold repair left them.

Global route
------------

The global route stage on learner-c25 (learner-r41) balanced the roots on a
first global route (25 delay stages added and 4 removed) and routed again.

=============================  ==============  ==============
figure                         learner-r35     learner-r41
=============================  ==============  ==============
setup WNS at SS                -127.7 ps       -127.7 ps
setup TNS at SS                -15.5 ns        -28.2 ns
hold WNS at FF                 -4.6 ps         -56.5 ps
overflow                       0               1 (M4)
wirelength                     --              2,268,778 um
=============================  ==============  ==============

The worst setup path is u_bank6's response into ``u_lookup2_pool/in_claim``
and ``in_leader``, the same cycle as on learner-r35. The hold misses at FF are
the tree's scan links into ``u_result_buffer/engine_key``, which the stage's
hold repair did not close. The one overflowed gcell and these links should be
looked at before the detailed route starts.

Final stage timing
------------------

The final stage's OpenSTA script now sets the clock-tree flag before it reads
the SDC, so the clocks are propagated and the port budgets count from the
registers' mean clock arrival, as in every other script after the tree. With
no routed top on this machine, the script was run on the partition's first
ECO database of bank-r15 (its netlist written from the database, its SPEF,
``DESIGN=vtep_bank`` and the partition's SDC), once as committed and once as
before:

======================  ===============  ===============
figure                  before           with the flag
======================  ===============  ===============
clocks in the report    ideal            propagated
setup WNS at SS         -13.8 ps         -2.3 ps
hold WNS at FF          +6.0 ps          +9.3 ps
======================  ===============  ===============

Unchecked
---------

The detailed route, the final stage (now timed with propagated clocks), the
ECO and sign-off of this layout have not run. The scan shift simulation
(``scripts/scan_shift_sim.py``) could not run on the tree or the global route
database: the tree stage names its clock buffers after the nets they drive
(``clk_column``, ``clk_column_delay1`` and so on), so the netlist written from
either database declares each name twice and Icarus stops on it. On the
placed database of learner-p34 it traced all eight chains (3,471 to 3,472
flops each) and compiled, but the run was stopped 25 minutes into the shift
of 3,536 cycles, with no verdict. The figures above come from the flow's own reports
on placement parasitics and the global routes.
