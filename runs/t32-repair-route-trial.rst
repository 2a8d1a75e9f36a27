T32: the repaired RTL's global route (trial)
============================================

Run T32 built the base of commit 1275f59, the RTL repair (the lanes' own tag and the APB
side's wait after its reset), with ``make -j2 finish eco-finish CPUS=7-14`` in a clean
clone, 8 threads. Synthesis gave 35,481 cells. The scan chains grew by the 16 lane-tag
flip-flops (seven of 515 and one of 514) and chain 8 by the APB side's two fill
flip-flops (92). Setup at ss was +1.959 ns after placement and +1.593 ns after the clock
tree, as in run T22 (+1.623 ns after the tree).

The global route stopped the flow, as the default build then did on any overflow::

    [INFO GRT-0102] Start extra iteration 100/100
    met3            171329         77459           45.21%             1 /  0 / 53
    Total           611941        267662           43.74%             1 /  2 / 57
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named one edge in the 2D route, at the top edge of lane 1's macro
((890, 407) to (897, 414) um, capacity 1, usage 2: lane 1's ``rd_data[28]`` and
``net7362``); the other edges came from layer assignment, 53 of them on met3. Run T27
cleared the same stage after 48 and 58 extra iterations, and trial T31 (spares) left
overflow at lane 1's macro corner too, so layout 2's route had little room above the
seed map and lane 1 before the repair.

With ``GRT_ALLOW_CONGESTION=1`` (commit 0078fdd) the stage went on. Its second route,
after the timing repair, kept 25 edges over capacity, and setup at ss on its wires fell
to +0.088 ns. The worst path runs through ``net7810``, whose driver and sinks lie 240 um
apart at y = 476 to 481 um, above the seed map's macro, but whose route went round the
macro down to the die edge (guides from x = 34 to 683 um and y = 0 to 497 um), with a
2.609 ns slew on a buf_2. The trial was stopped in its detailed route.

Two routes of the same clock tree database, once each with no repair after them, in
the probe ``global_route -allow_congestion`` on 8 threads:

=========================================  ==============  ==============
route                                      overflow        setup at ss
=========================================  ==============  ==============
met3 adjustment 0.1, 100 extra iterations  57              not reported
met3 adjustment 0.1, 30 extra iterations   56              +1.018 ns
met3 adjustment 0.0, 100 extra iterations  0 (met3 40.9%)  +1.083 ns
=========================================  ==============  ==============

With every met3 track given to the global router the route has no overflow. Commit
1ab0ece sets the met3 adjustment of layout 2 to 0.0 (layout 1 keeps 0.1). The probe
routed only once, so its slack is not the flow's figure after the repair and second
route; run T34 gives that. Whether the detailed router keeps up with a met3 that the
global route may fill to its last track was not known when the change was made.
