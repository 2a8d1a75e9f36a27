T3: routing congestion of the six-lane floorplan
================================================

Runs T3a to T3d looked for the cause of the global-route overflow that T2 left. All ran
on 8 threads, from the RTL with the indexed TABLE read (commit 18a58d4), through global
placement, the clock tree and a global route with the layer adjustments 0.45, 0.35, 0.1
and 0.1 on met1 to met4.

T3a: the T2 floorplan
---------------------

The T2 floorplan (30 um gaps, 70 um port gap, 15 um strips), timing-driven placement at
a density of 0.6. Global route after 50 extra iterations::

   met1            133723         80165           59.95%             3 /  1 / 3794
   met2            126104         95344           75.61%             1 /  5 / 4358
   met3            138975         75268           54.16%             6 /  1 / 906
   met4             86598         29512           34.08%             0 /  2 / 355
   Total           485400        280289           57.74%            10 /  9 / 9413

Of the 9,413 overflowing edges, 7,505 lie over macros, where the SRAM obstructions leave
no track on met1 to met4, and most of the rest lie in the channel between x = 600 and
1,600 um. Two kinds of net cross the macros:

- SRAM write-side nets. ``u_engine.g_lane[1].u_lane.write_data[25]`` runs from its driver
  at (767, 419) straight down over its macro to ``din0[25]`` at (769, 17), where the path
  through the nearest gap is about 930 um long.
- Nets through the 70 um port gap, which carries the 105 south pins and half of the
  write side of each neighbouring lane, about 88% of its vertical tracks.
  ``apb_pwdata[6]`` was routed over lanes 2 and 3.

The lanes' logic also sat up to 400 um east of its macro, behind the 80,000 um2 seed
unit (placed by unit name, once the cells kept their unit's path):

=============================  ==============  ==================
unit                           macro x (um)    logic x, 10 to 90%
=============================  ==============  ==================
``g_lane[0]`` (north)          608 to 1088     987 to 1281
``g_lane[2]`` (north)          1156 to 1636    1552 to 1789
``u_seed`` (south, west end)   60 to 515       378 to 908
=============================  ==============  ==================

T3b: lane regions
-----------------

One placement region per lane, in front of its macro at a density of 0.5. Global placement
did not converge: every region stayed at an overflow of 1.17 and the placer stopped with
``GPL-0305 RePlAce diverged during gradient descent calculation``. Regions were dropped.

T3c and T3d: wider gaps
-----------------------

Gaps of 60 um, as recommended for these SRAMs, and a port gap of 110 um, which brings the
port gap to about 60% of its tracks. The macro rows then set the width: the die grows
from 2164.76 x 1082.38 um to 2244.64 x 1122.32 um, the channel from 205 to 240 um, and
utilization falls from 44.9% to 42.9%.

T3c kept timing-driven placement alone. Its global route was still in its extra
iterations after 12 minutes and was stopped. T3d added routability-driven placement::

   met1            171957         75726           44.04%             0 /  0 /  0
   met2            159108         91594           57.57%             0 /  1 / 16
   met3            171838         85153           49.55%             1 /  1 /  6
   met4            108272         27707           25.59%             0 /  1 /  1
   Total           611175        280180           45.84%             1 /  3 / 23

All 23 overflowing edges lie in the first routing cell above a south-row macro's channel
edge (y = 414 and 462 um), each at a capacity of 0 and a usage of 1. Setup slack after
the tree was +1.743 ns at ss, hold +0.054 ns.

.. list-table::
   :header-rows: 1

   * - run
     - gaps / port gap um
     - placement
     - overflow
   * - T3a
     - 30 / 70
     - timing-driven
     - 9,413
   * - T3b
     - 30 / 70
     - timing-driven, lane regions
     - placement diverged
   * - T3c
     - 60 / 110
     - timing-driven
     - stopped in extra iterations
   * - T3d
     - 60 / 110
     - timing- and routability-driven
     - 23

The incremental global route after a timing repair at this stage stopped on the 23
edges (``GRT-0232 Routing congestion too high``). Since setup and hold were met after
the tree, the repair at global route was taken out of the flow.
