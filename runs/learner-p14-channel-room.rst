vtep_learner: room for the result buffer and the deeper pools
=============================================================

learner-p9 placed the top with the lookup-path RTL at -296.4 ps. The update-path RTL that came
next (registered engine boundary, prefetched result words) grew the result buffer to about
3,400 um2, and learner-p10 failed to legalize it in the 12.69 um south strip, where the units
filled 63% of the rows before repair::

    [ERROR DPL-0036] Detailed placement failed.      (896 cells of u_result_buffer listed)

The pools of eight entries then added about 880 um2 to the center channel's units. Four runs
tried to keep every strip and channel at 11.88 um by letting the south strip's and the center
channel's units reach into the vertical channels. None of them placed:

* learner-p11 gave the results and lookup regions boxes that span the partition rows. The
  global placer kept each unit in its box, but not off the partitions inside it: 53,015 of
  101,377 cells sat over a partition after global placement, and legalization had not ended
  after 30 minutes. The placer marks fixed instances as occupied only for the group they belong
  to, so partitions outside a region's group are free space to it.
* learner-p12 added the partitions as placement blockages. Each region's placer then counted
  every blockage of the die against its own box, printed a negative utilization and diverged::

      [INFO GPL-0019] Utilization:                    -8.447 %
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

* learner-p13 gave each region several boxes, one per channel piece. The installed placer sizes
  a region by the bounding box of its boxes (the regions' utilization came out the same as in
  learner-p11) and adds no dummy cells outside them, so the run was stopped before it could
  repeat learner-p11.
* learner-p14 took the lookup-1 pool out of the regions so that it could spread into the
  vertical channels. The placer of the cells without a region never got below an overflow of
  0.63 and diverged after 2,420 iterations (GPL-0305).

learner-p15 goes back to one box per region. The south strip is sized for 55% of its rows,
because the result buffer gathers under the res_ pins rather than along the whole strip; it
lies between the partitions and the die edge, so the channel limit does not bind it. The center
channel is sized as before (65%), which makes it 15.39 um wide for 5,039 um2 of lookup units,
over the 12 um limit::

    floorplan: south strip 14.580 um for 4023 um2 of results, wider than the plan's 12 um
    floorplan: center channel 15.390 um for 5039 um2 of lookup, wider than the 12 um channel limit
    floorplan: die 546.696 x 283.770 um (155136 um2), core 544.536 x 282.690 um (153935 um2)

Even so, learner-p15 failed in the same way as learner-p10. repair_design inserted 17,385
buffers in 6,533 nets (10,482 in learner-p9), most of them on the result buffer's select and
broadcast nets along the south strip, and 276 cells found no site within the legalizer's
default window of 500 sites and 100 rows (27 um)::

    [INFO RSZ-0038] Inserted 17385 buffers in 6533 nets.
    [ERROR DPL-0036] Detailed placement failed.

learner-p16 starts again from learner-p15's global placement with two changes: the chains are
stitched along the clock gates (runs/learner-c4-gated-chains.rst), and the top's legalizer may
move a cell by 1,500 sites and 300 rows (81 um), so that a full strip can hand cells to the next
vertical channel. It legalized. After repair the strips and the center channel are full, and the
vertical channels of the south row are nearly empty::

    area             width_um height_um  rows_um2 cells_um2   util
    south_strip        546.70    14.58      7106      5218  73.4%
    center_channel     546.70    15.39      7302      5948  81.5%
    north_strip        546.70    11.88      5636      3300  58.5%
    south_channel1      11.99   120.96      1189        65   5.4%
    north_channel3      11.99   120.96      1189       712  59.9%

Setup at SS is -664.3 ps, against -296.4 ps for learner-p9 on the older RTL. The worst path is
not a logic path. desc_valid enables the descriptor input's allocation registers, and after the
wide legalization moves the driver's buffer tree no longer matches the loads, so a BUFx2 drives
204 ps of wire into a NOR2 whose output takes 280 ps::

    -664.3  desc_valid -> u_ingress/alloc_ipv4[12]
            96.4  u_ingress/_1963_/Y (BUFx2)   204.4 wire   280.3 u_ingress/_1964_/Y (NOR2x1)

Of the 1,119 worst endpoints read, those below -300 ps are the engine's command result into the
register port and into the lookup-2 pool (169), the response crossbar into the decision stage (60),
the lookup-2 pool's masks to the partitions' request pins (120) and the descriptor input (20).

===========  ========  ==========  =========  ========  ============  ===============
run          WNS ps    TNS ns      hold FF    cells     area um2      center channel
===========  ========  ==========  =========  ========  ============  ===============
learner-p9   -296.4    -415.5      +11.3      90,514    13,332.3      12.96 um
learner-p16  -664.3    -728.7      +15.6      108,515   16,588.6      15.39 um
===========  ========  ==========  =========  ========  ============  ===============

The top's own cells grew by a quarter with the registered engine boundary, the prefetched result
words and the deeper pools, and the strips cannot hold them at the plan's widths. The figures of
learner-p16 are a record of this state, not a base for the tree: a legalizer that moves cells by
up to 81 um undoes the repair before it. What is still open: a repair round after the wide
legalization, a smaller result buffer or one whose slots sit by column, and RTL changes on the
engine's command result and on the lookup-2 masks. Not run on this database: the clock tree,
routing and the early sign-off.
