T17: placement by unit for base layout 2
========================================

Run T9's base, which every release so far keeps, leaves the units where the global
placer puts them. The seed unit (11,680 cells) fills the channel to x = 965 um and pushes
lanes 0 to 3 east, 293 to 352 um past their own macros' centres (doc/plan.rst, Unit
placement). Base layout 2 gives each unit a bound of its own. Trials T17a to T17k built
the placement on CPUs 8 to 14 beside the release run T16, from the same synthesized and
floorplanned database as run T9, and judged each idea at placement, after the clock
tree and in a short global route. None went to detailed routing. At commit 170ecdd,
``make place BASE_LAYOUT=2`` builds trial T17i's placement (the same legalized HPWL,
1,485,289 um); the default stays layout 1. Layout 2 has since been replaced by the
seeded placement of run T19 (runs/t19-seeded-placement.rst), and
``flow/unit_regions.py`` and ``flow/unit_legalize.tcl`` left the flow; they remain in
that commit.

Reference
---------

The reference is layout 1 rebuilt from this commit. Its databases up to the clock tree
match run T9's placement (the same unit centroids as in the plan's table).

============================================  ===========
figure                                        layout 1
============================================  ===========
HPWL after legalization                       1,349,733 um
of which nets within one unit                 1,185,403 um
of which nets between units                   135,775 um
setup WNS at placement, ss, ideal clocks      +2.216 ns
setup WNS after the tree and its repair       +0.793 ns
global route, 5 iterations: overflowing edges 44 (49 overflow)
global route in the flow                      0 overflow, 2,386,785 um
============================================  ===========

The short global route (``global_route -congestion_iterations 5 -allow_congestion`` on
the repaired tree database, with the flow's layer adjustments) is a quick measure of
how much a placement leaves to the router, not the flow's route.

The global placer's fences
--------------------------

T17a gave each group a region and a group in OpenDB and ran the flow's global placement.
The placer spreads each group against its own cells only, so the regions must not overlap
and every cell must join one (the top-level region kept 11 cells with no free site).
It diverged::

    [INFO GPL-0019] Utilization:                   -76.662 %
    [INFO GPL-0023] Placement target density:      -0.9100
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Each group's free area is its region less every blocked site of the core outside it,
so every region came out negative. T17b placed one group at a time with the other
groups' cells held and their bounds walled by placement blockages. The placer counted a
held cell and the blockage under it both (``Utilization 397.675 %``, 122.2% and 105.4%
as the walls thinned); with 40% of each wall left open it raised the target density to
0.75, its overflow stayed at 1.0 and it diverged again. Neither form of fence is usable
in this OpenROAD.

Moving placed units into their bounds
-------------------------------------

The flow therefore keeps the global placer's result and moves each unit into its bound
(``flow/unit_regions.py``). The bounds lie on the row and site grid. The legalizer takes
them as fences, which it handles (``flow/unit_legalize.tcl``); the regions are removed
before ``check_placement``, which stops on them with an index error, and
``improve_placement`` then takes back part of the added wire within 60 um along the rows.

========  ==================================================  ===========  ========  ========  ==============
trial     change                                              HPWL, um     WNS       WNS       short route
                                                                           placed    tree      overflow
========  ==================================================  ===========  ========  ========  ==============
T17c      each axis spread by rank over the bound             1,698,646    not run   not run   not run
T17d      each unit scaled into its bound                     2,036,728    not run   not run   not run
T17e      table flops with the decision unit, in a band       1,649,712    +1.390    not run   not run
T17f      register block and decision unit as one group       1,467,207    +1.794    +0.889    10,458
T17g      recursive bisection by area                         1,469,224    +1.947    +1.119    432
T17h      a band along each lane's own macro                  1,742,015    -0.622    not run   not run
T17i      bisection with 1.25 um2 for each pin                1,485,289    +2.008    +1.196    397
T17j      lanes 4 and 5 over their whole column               1,583,048    +1.999    +0.962    1,738
T17k      T17i at a target density of 0.6                     1,521,494    +1.857    +1.280    1,784
========  ==================================================  ===========  ========  ========  ==============

* T17c kept the wire within units (1,182,388 um against 1,185,403) and tripled the wire
  between them (436,655 um). Spreading each axis by rank left lane 1's cells at a mean
  local density of 0.77, and the placement stage's first ``repair_design`` had not
  finished after 8 minutes (layout 1's whole stage takes 34 s), so it was stopped.
* T17d kept the placer's shapes, which then overlapped; the legalizer added 32% wire.
* In T17e the posterior table's 520 flops spread along the band apart from the
  threshold multiplexer that they feed: 153,994 um of half-perimeter against 8,892 um in
  layout 1. Putting the register block and the decision unit into one group (T17f) took
  that back to 15,229 um.
* From T17g the cells are placed by recursive bisection: the cells are split at the
  median of their area along the longer side of the bound, and the bound at the same
  share of its area. The local density under every unit then lies between 0.44 and
  0.53, against 0.49 to 0.56 in layout 1. T17i counts each connected pin as 1.25 um2 of
  area, which thinned the pair search's candidate logic at the west group's east end.
* T17h tied each lane to a thin band along its own macro. The peak gather and the lanes'
  own paths grew (gather 68,182 um of half-perimeter), and setup failed at placement.
* T17j made lanes 4 and 5 as wide as their column; their thin bands then overflowed
  between x = 1,600 and 2,000 um.
* T17k packed every bound to 0.6, the global placer's own target. The bounds moved west
  (the west group ends at 737 um), but the short route overflowed four times as much
  as T17i's, most of it at x = 600 to 800 um and 1,000 to 1,200 um.

T17i's bounds, in um, at a target density of 0.5:

=============  ===============  ===============  =========
group          x                y                cells
=============  ===============  ===============  =========
west           0 to 864.8       413.4 to 701.8   15,525
lane 0         864.8 to 1113.2  557.6 to 701.8   2,352
lane 1         864.8 to 1113.2  413.4 to 557.6   2,380
control        1113.2 to 2165.2 413.4 to 701.8   7,912
lane 2         1366.2 to 1674.9 587.5 to 701.8   2,363
lane 3         1366.2 to 1674.9 413.4 to 527.7   2,358
lane 4         1787.6 to 2101.7 587.5 to 701.8   2,347
lane 5         1789.9 to 2099.4 413.4 to 527.7   2,318
result         2194.2 to 2244.3 413.4 to 701.8   753
=============  ===============  ===============  =========

The control group covers the full height from 1113.2 to 1366.2 um (the registers'
share, beside the port gap) and a band from 527.7 to 587.5 um eastwards to 1915 um (the
decision unit's share); the lanes 2 and 3 bounds start at 1366.2 um above and below
that band. Every lane's centroid lies inside its own macro's x-range and in
its macro's half of the channel: lane 0 at 986 um (macro 608 to 1088), lane 1 at 988
(575 to 1055), lanes 2 and 3 at 1522 and 1523 (1156 to 1645), lanes 4 and 5 at 1945 and
1942 (1705 to 2185). The west group reaches x = 865 um at density 0.5, past the hit list
and seed map column (60 to 540 um): the channel in front of that column, up to lane 1's
macro, holds about 138,000 um2 and the group needs 221,000.

Where T17i stands
-----------------

The short route overflowed on 347 edges (397 overflow), against 44 in layout 1, in two
places: at x = 600 to 800 um, where the seed unit's pair-search candidate nets
(``cand_ok_q``, ``cand_close_q``) and lanes 0 and 1 meet at the west group's east end,
and at x = 1,400 to 1,600 um, where lanes 2 and 3 meet the register read-back
(``ack_rdata``) and the decision unit's threshold logic. T17g's full global route with
the flow's layer adjustments, allowed to end congested, ended with 198 overflow after
100 extra iterations and 2,727,846 um of wire, and T17i's ended with 144 overflow (93 of
it on met3) and 2,746,903 um, 15% more than layout 1's route, after which the trial was
stopped. Neither form would pass the flow's global route, which allows no overflow. The
next step is to take the seed unit's pair search, which has no tie to the seed map
macro, out of the west group into the middle of the channel, so that the west group ends
before lanes 0 and 1 and the pair search's candidate nets leave the lanes' columns. No
trial has been routed, so none has a routed SRAM-net, setup or hold figure. The clock
tree is unchanged in all trials; see Clock tree below.

Wire estimates
--------------

``scripts/unit_wires.py --estimate`` multiplies each group's half-perimeter on a placed
database by the ratio of run T9's routed wire (its final database, which release run
T16 rebuilt with the same MD5 sum) to the half-perimeter of T9's placed database. On
T9's own placement it gives back T9's routed figures within 0.1%, by construction. The
gather to the comparison adds to the peak gather the connections from the decision
unit's pair registers to the strongest-peak comparison.

==========================  ===============  ===============  =========
group, estimate (um)        layout 1 (T9)    T17i             ratio
==========================  ===============  ===============  =========
hit broadcast               31,711           36,635           1.177
seed load                   145,137          162,289          1.250
peak gather                 10,211           46,728           1.128
gather to the comparison    14,309           50,442           1.123
SRAM nets, lane 0           52,917           58,015           1.495
SRAM nets, lane 1           57,702           61,517           1.515
SRAM nets, lane 2           47,959           42,307           1.286
SRAM nets, lane 3           47,721           43,754           1.357
SRAM nets, lane 4           43,383           51,381           1.600
SRAM nets, lane 5           43,382           53,863           1.636
==========================  ===============  ===============  =========

In front of their macros, lanes 2 and 3 gain about 5,000 um each, but lanes 0, 1, 4 and
5 lose: a 32x256's write side wraps round the macro through the gaps (lane 1's and lane
5's entirely through one gap), and a lane in the middle of its macro's x-range lies
farther from that gap than T9's lanes 4 and 5, which sat 44 um east of their macros'
centres beside the east gap. The ratios were taken with the lanes where T9 put them,
and the wrapped nets' routes go round the macro where their half-perimeter crosses it,
so these estimates are rough for lanes that move. The peak gather grows fivefold,
because the decision unit's band runs from x = 1,366 to 2,165 um while lanes 0 and 1 end
at 1,113 um. A bound for each lane toward the gaps that its wrapped side uses, and the
pair reductions beside their lanes, are the next changes to try with these figures.

Clock tree
----------

Two builds of layout 1's tree on T16's placed database, read with
``scripts/clock_latency.tcl`` at ff before routing, show where the lanes' gated clocks
stand. The tree builder in this OpenROAD reports ``-balance_levels`` as obsolete, and
the flow's tree built without it gives the same arrivals in every group. By default the
builder treats the six lane clock gates as sinks of a tree of their own, beside the
tree of the 2,453 ungated registers (``Clock net "clk" for macros has 6 sinks``), and
the lanes' mean arrivals then lie between 1.246 and 1.364 ns against 1.338 ns for the
ungated registers. With ``-no_insertion_delay`` the gates join the registers' tree, and
the lanes arrive at 1.611 to 1.747 ns against 1.140 ns, up to 0.6 ns late. So the
default tree already sets the gates ahead by about their own delay before routing. In
run T16's final database lane 1 reaches 1.559 ns at ff against at most 1.236 ns for the
ungated registers, behind its detoured leaf (README, Status), and that detour is the
cause to remove first.
