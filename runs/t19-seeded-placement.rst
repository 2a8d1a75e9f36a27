T19: seeded global placement for base layout 2
==============================================

Run T17 moved each unit into a bound of its own after global placement; the best trial,
T17i, put every lane in front of its macro but left the global route with 144 overflow
and 15% more wire (runs/t17-unit-placement.rst). T19 instead starts the global placer
from a placement in which each unit sits at its seed, and shapes the density along the
channel with partial placement blockages, so that the placer itself arranges the units
in data-flow order and still optimizes wire, timing and routability. Trials T19b to T19s
ran on CPUs 0 to 14 from the same floorplanned database as the flow (run T9's netlist
and floorplan), without timing-driven placement, which is what makes a trial take 3
minutes; T19t and T19u ran the flow itself (timing-driven) to its global route.
Commit 170ecdd's ``make place BASE_LAYOUT=2`` builds T17i; from this record on,
``BASE_LAYOUT=2`` builds the seeded placement.

Method
------

1. The global placer's initial (quadratic) placement alone (``flow/initial_place.tcl``)
   leaves every cell in one clump in the middle of the channel.
2. ``flow/unit_seeds.py`` moves each unit's cells, keeping their order in the clump, into
   a box around the unit's seed sized for the unit's cell area at a density of 0.6, and
   adds the partial blockages of the profile.
3. The flow's global placement runs from there with ``-skip_initial_place`` and
   ``-init_density_penalty 1.0`` (the placer's default is 8e-5), and the blockages are
   removed once it is done.

The measure of routability is a short global route (``global_route
-congestion_iterations 5 -allow_congestion`` with the flow's layer adjustments) on the
global placer's output, before any buffering and with the clock nets unbuffered. On
layout 1's global placement it gives 34 overflow; on trial T19m it gave 514, against
493 on the same profile built by the flow to its repaired clock tree (T19t), so the
quick measure ranks placements as the flow's stages do.

Trials
------

Lane centroids are the area-weighted means of each lane's cell centres on the global
placer's legalized output. The macro x-ranges are 608 to 1,088 um (lane 0), 575 to 1,055
(lane 1), 1,156 to 1,636 (lane 2), 1,165 to 1,645 (lane 3) and 1,705 to 2,185 (lanes 4
and 5). Half-perimeter wire is after legalization (layout 1: 1,349,733 um). A profile
step ``X:P`` lets the placer fill P% of the sites from X um to the next step; the
density is the placer's target density, which it raises to its utilization where that
is higher.

=====  ========  =======  ============================  =======  ===========  =======================================  ===========
trial  seeds     penalty  profile                       density  HPWL, um     lane centroids x, lanes 0 to 5 (um)      short route
                                                                                                                       overflow
=====  ========  =======  ============================  =======  ===========  =======================================  ===========
b      manual    8e-5     none                          0.60     1,521,260    1045 1390 1736 1823 1916 1958            not run
c      manual    0.01     none                          0.60     1,506,742    1152 1079 1823 1854 2053 2054            not run
d      manual    0.1      none                          0.60     1,456,954    1122  974 1805 1819 2075 2074            not run
e      manual    1.0      none                          0.60     1,388,556    1111 1001 1744 1741 2019 2007            not run
g      manual 2  1.0      none                          0.60     1,376,998    1100  984 1733 1721 1999 2002            not run
j      manual 3  3.0      none                          0.60     1,504,356    1211 1019 1748 1787 2059 2058            not run
k      manual 2  1.0      1000:60                       0.63     1,388,988     915  819 1629 1632 1985 1981            not run
l      manual 2  1.0      900:65                        0.62     1,391,494     923  844 1664 1670 1999 1996            not run
m      manual 2  1.0      1000:50                       0.69     1,384,564     858  771 1549 1585 1957 1957            514
n      flow      1.0      830:84 1400:64 1945:54        0.61     1,376,453     959  842 1599 1616 1956 1954            242
o      flow      1.0      830:75 1400:55 1945:45        0.65     1,355,511     898  803 1538 1561 1925 1926            368
n2     flow      1.0      as n                          0.72     1,352,092     958  853 1600 1615 1947 1948            186
o2     flow      1.0      as o                          0.76     1,370,526     912  820 1569 1584 1938 1941            376
q      flow      1.0      0:67 900:100 1080:82          0.73     1,393,988    1037  930 1631 1632 1973 1987             94
                          1330:67 1600:49
r      flow      1.0      0:75 900:100 1080:85          0.72     1,361,409    1026  914 1601 1610 1968 1964             36
                          1330:70 1600:52
=====  ========  =======  ============================  =======  ===========  =======================================  ===========

* Seeds "manual" (trials b to f): hit ingest (300, 640), seed unit (300, 540), issue loop
  (480, 640), lanes at (848, 640), (815, 476), (1396, 640), (1405, 476), (1945, 640) and
  (1945, 476), registers (1110, 476), decision unit (1400, 558), result scheduler
  (2200, 558). "Manual 2" (g, k, l, m) moves the lanes 0 to 3 west by 15 to 48 um, the
  decision unit to (1620, 558) and the registers to (1110, 500), and boxes the seeds at
  a density of 0.6 instead of 1.0 (f). "Manual 3" (i, j) moves lanes 0 to 3 and the
  registers further west. "Flow" is ``flow/unit_seeds.py``: each lane at its own
  macro's centre in its half of the channel (22% and 78% of its height), the hit
  ingest at the hit list's centre, the seed unit at the seed map's, the issue loop at
  the west column's east edge, the registers at the APB pins, the decision unit at the
  gap between lanes 2 and 4, the result scheduler 35 um inside the result pins.
* With the placer's default penalty (b) or a small one (c, d), the placer draws the
  units together before it spreads them, and the lanes end where layout 1 has them.
  From a penalty of 1.0 the units keep the seeds' order, but without a profile the
  placer spreads the cells evenly along the channel, so that the seed unit reaches
  x = 830 um and the register block, which spreads to 600 um wide, pushes lanes 2 and 3
  east of their macros (e, g). Moving seeds (i) or a stronger penalty (j) does not change
  that.
* A blockage over the east part (k, l, m) pulls lanes 2 to 5 in front of their macros,
  but raises the utilization of the free sites to 63 to 68%, which the placer then takes
  as its target density: the west group packs to that density and the seed unit's
  candidate logic (``cand_ok_q``, ``cand_close_q``, ``cand_sx_q``, feeding ``seed_sx``
  and ``seed_sy``) overflows at x = 400 to 600 um. In T19m 468 of its 514 overflow lie
  there.
* Steps that thin the sites eastwards (n, o) halve that, and a target density above the
  utilization (n2), which leaves the routability mode room to inflate cells, helps a
  little more. The seed unit needs its layout 1 density of about 0.41: q and r hold the
  west part back too (75% in r), leave the lane 0 and 1 part free, and thin the register
  block's, lanes 2 and 3's and the east part's sites. r comes to 36 overflow, layout 1's
  figure within two, with every lane centroid inside its macro's x-range and 0.9% more
  half-perimeter than layout 1.

The flow's timing-driven runs
-----------------------------

T19t built m's profile with the flow (``make global_route BASE_LAYOUT=2``, CPUs 0 to 7)
and T19u the same at 55% (CPUs 8 to 14). Timing-driven global placement took 1,189 s in
T19t against 497 s in layout 1: the placer's first timing repair comes at iteration 25
instead of 273, with the units already spread, and buffering the long nets from scratch
there takes about 15 minutes.

==============================================  ==========  ==========  ==========
figure                                          layout 1    T19t        T19u
==============================================  ==========  ==========  ==========
setup WNS at placement, ss                      +2.216 ns   +1.808 ns   +1.696 ns
setup WNS after the tree and its repair         +0.793 ns   +1.397 ns   +1.460 ns
hold WNS after the tree's repair               +0.051 ns   +0.053 ns   +0.054 ns
short route overflow (on the tree database)     49          493         868
lane centroids after placement, lanes 0 to 5    1141 1167   863 799     910 821
                                                1737 1753   1525 1595   1564 1631
                                                1989 1989   1960 1970   1975 1984
==============================================  ==========  ==========  ==========

The flow's global route of T19t and T19u ran over 100 extra iterations without clearing
the overflow and both were stopped.

T19v built profile r with the flow (CPUs 0 to 7) and T19w profile
``0:75 900:100 1080:83 1330:68 1600:50`` (CPUs 8 to 11), which takes two to three points
more of the sites from the register block's, lanes 2 and 3's and the east part.

==============================================  ==========  ==========  ==========
figure                                          layout 1    T19v        T19w
==============================================  ==========  ==========  ==========
utilization of the free sites, target density   48%, 0.60   68%, 0.72   68%, 0.72
half-perimeter after legalization, um           1,349,733   1,379,046   1,344,785
global placement, s                             497         1,147       1,122
setup WNS at placement, ss                      +2.216 ns   +1.982 ns   +1.800 ns
setup WNS after the tree and its repair         +0.793 ns   +1.692 ns   +1.623 ns
hold WNS after the tree's repair                +0.051 ns   +0.053 ns   +0.051 ns
short route overflow (on the tree database)     49          92          not run
the flow's global route                         0 overflow  53 (46 on   0 overflow
                                                after 8     met3) after after 48
                                                extra       100 extra:  extra
                                                iterations  fails       iterations
global route wire, um (first route)             2,386,785   2,496,620   2,442,199
lane centroids after placement, lanes 0 to 5    1141 1167   1045 958    1026 948
                                                1737 1753   1569 1612   1546 1581
                                                1989 1989   1967 1971   1951 1952
==============================================  ==========  ==========  ==========

T19v's remaining overflow lies at x = 600 to 700 um, where the seed unit's outputs, the
hit ingest and the issue loop meet lanes 0 and 1, and most of its nets there are the
timing-driven placer's buffers; the quick measure on the global placer's output does
not see them. T19w's profile is the plan's (Makefile ``UNIT_PROFILE``), and its build
continues as run T20. Its global route still detours some nets: 65 nets have guides
that span more than 300 um beyond their pins (layout 1: 37), the longest 1,534 um
beyond (``net6250``, a 301 um connection into the issue loop's ``hit_time[3]``
input, 238 guides), which leaves that path at -1.153 ns after the global-route stage's
repair.
