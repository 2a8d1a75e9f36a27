T7: closing run
===============

Run T7 is one clean clone of the repository, built and signed off with make on 8
threads. ``make layout-checks`` ran at commit 2663c9b. Later commits reached the clone
before the stages they change ran: b3122e9 (the clock-sink buffers of the post-route
repair, pulled during detailed routing), then, after a first ``make signoff`` had read
the hold misses below, dca9fca and 2748d4b (the repair after the antenna rounds, in two
forms), 6c3c870 (``SIGNOFF_ARGS``) and the pending rows that sign-off found closed. A
stage reruns only when the content of its inputs changes, so every stage is what a clone
of commit 94e3d55 builds. The figures below come from the third ``make signoff
SIGNOFF_ARGS=--record`` unless a paragraph says otherwise.

Stage times
-----------

==========================  =========
stage                       seconds
==========================  =========
synthesis                   49
global placement            583
clock tree and its repair   72
global route with repair    153
detailed route              4,003
post-route repair           684
antenna rounds              1,798
repair after the antennas   283 (first form, without its antenna rounds)
==========================  =========

Detailed routing took 34 iterations. It stood at 76 violations for two 9-minute
iterations on single stubborn tiles and reached 0 at the 34th.

Routing
-------

Both global routes ended with no overflowing edge, without ``-allow_congestion``
(commit 2663c9b dropped it):

::

    [INFO GRT-0096] Final congestion report:
    met1   170275   72131   42.36%   0 /  0 /  0
    met2   160863   87869   54.62%   0 /  0 /  0
    met3   171329   73028   42.62%   0 /  0 /  0
    met4   109405   22621   20.68%   0 /  0 /  0

The post-route repair ran its incremental global route and its detailed route without
a fault, and so did the five antenna rounds, each of which routes globally in steps.
The faults of run T5 (``GRT-0183``, the router's segmentation fault) did not come back.
The antenna rounds found 318, 26, 6, 7 and 2 nets and added 1,214, 249, 64, 74 and 13
diodes. One net was left (``addr0[2]`` of lane 5's macro, ratio 7,453 against 7,130).

Correlation
-----------

The flow now extracts each corner with the kit's deck for it and sign-off's cut
resistances. Its figures before the last repair equal sign-off's first run on the same
layout to the picosecond: hold -0.180 ns at ss (flow) against -0.17968 ns (sign-off),
22 endpoints in both, and setup +0.731 against +0.736 ns at ss. The setup margin of
0.7 ns in the Makefile is the estimate's error before routing: the placement estimate
read +1.62 ns, the first extraction after routing +0.32 ns.

Hold
----

Sign-off of the layout after the antenna rounds read hold -0.180 ns at ss, -0.142 ns at
tt and -0.115 ns at ff on 22 to 34 endpoints, all in lanes 0 to 2 (for example
``u_engine.u_issue.hit_in_time_reg`` to ``u_engine.g_lane[0].u_lane.delta_in_time_reg``).
The post-route repair had met hold with 0.05 ns of margin, but it had also given the
clock gates of lanes 0 to 2 a clock buffer of their own, and the 1,614 diodes and the
nets routed again after it moved the paths. A repair on the extracted wires after the
antenna rounds (``flow/hold_repair.tcl``, 0.1 ns margin) found 106 endpoints, added 96
hold buffers, and sign-off then passed hold in every mode and corner.

Sign-off
--------

``SIGNOFF OPEN``: 28 checks passed, electrical is open under its pending rows, and
frozen, rebuilt, levels and faults had nothing to judge. ``--record`` wrote
runs/signoff.csv from this run.

=====================  =====================================  =====================================
check                  run T5 (run B)                         run T7
=====================  =====================================  =====================================
slack, setup           +0.418 ns                              +0.619 ns (ss)
slack, hold            -0.169 ns at tt, 13 endpoints          +0.096 ns (ff)
clocks                 179.7 ps on 35 pins at tt              pass
electrical, slew       171 pins at ss, worst 3.31 ns          111 pins at ss, worst 1.44 ns
                                                              (antenna diodes); 21 at tt; 0 at ff
electrical, cap        9 pins                                 1 pin, SRAM ``dout1[26]`` of lane 0,
                                                              28.85 fF against 27.56 fF
port buffers           76 ports without                       pass
antenna                0 nets                                 0 nets
global route overflow  29, then 53 edges                      0, then 0
power                  76.0 mW                                76.3 mW
=====================  =====================================  =====================================

The project's own scripts passed on the final netlist: the scan shift through all nine
chains, the four-state start, the floorplan check on the placed database, and the clock
latency report at each corner.

Not closed
----------

The remaining slew misses lie on nets that the two repairs after routing buffered. A
buffer added on a net that has no extracted wire yet is sized as if the wire were
short. In the first form of the last repair ``wire9321`` came out as ``clkbuf_1`` and
drove 669 um into ``din0[31]`` of lane 3's macro at 2.7 ns; the repair now starts its
own buffers at ``buf_4``, which took the worst slew from 2.73 ns to 1.44 ns, but the
first repair after routing still sizes the same way. The next step is to estimate the
new nets from global routing inside those repairs and to size by the extracted slew
afterwards. The capacitance miss is one SRAM read pin; its first load was not placed
beside the read edge.

The ECO revision's physical stage was developed on run T5's database and is not in
this run.
