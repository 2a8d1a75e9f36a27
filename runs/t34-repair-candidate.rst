T34: the repaired RTL with met3 whole in the global route (stopped in the first electrical round)
=================================================================================================

Run T34 was the second release run of the repaired RTL, commit 1ab0ece, which gives layout
2's global route every met3 track (runs/t32-repair-route-trial.rst): a clean clone,
``build/`` linked to an empty folder, ``make -j2 signoff SIGNOFF_ARGS=--record`` on 8
threads pinned to CPUs 8 to 14, from 09:59, beside run T33. It stopped twice and went on
each time from its own databases after a fix, and it did not reach the end.

=======================================  ==================  ==================
point                                    T33 (met3 0.1)      T34 (met3 0.0)
=======================================  ==================  ==================
global route overflow, first and second  57 and 25           0 and 0
setup at ss after the global route       +0.088 ns           +1.109 ns
hold at ff after the global route        +0.051 ns           +0.063 ns
global route stage                       789 s               258 s
detailed route                           0 violations,       0 violations,
                                         1,407 s             1,971 s
setup at ss after the route repair       +1.075 ns           +1.100 ns
antenna stage                            2,835 s             2,525 s
hold repair                              DPL-0033            DPL-0033, then
                                                             passed (2,650 s)
first electrical round                   not reached         GRT-0232, then
                                                             DRT-0352
=======================================  ==================  ==================

First stop, in the hold repair at 11:52, as in run T33 (81 hold buffers, then
``DPL-0011 Padding check failed (1)`` and ``DPL-0033``). The clone was brought to commit
b2694c5, which legalizes the tie cells once more when that check fails, and ``make``
went on at 11:53 on CPUs 0 to 7. The route repair ran again, since its script had
changed, and wrote the same ``5_2_repair.odb`` (MD5 18582a18796029e22be8b1770a73fdfe),
so the antenna stage was not run again. The hold repair printed ``tie padding: tie cells
legalized again`` and passed (``5_3_repair.odb`` 0c06df452c91c886eba2b2105f05c0c8).

Second stop, in the first electrical round at 12:49, after it had buffered the nets over
the slew and load limits and marked 151 nets to route again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit e68d411 lets the incremental route of the electrical rounds and of the ECO stages
go on with its overflow. The round ran again from 12:50 and stopped in its detailed
route::

    [INFO GRT-0015] Inserted 13 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The incremental route counts the routed wires against its own capacity model. With met3
whole in the first global route the detailed router filled met3 where the route had
planned it, so once the round's 151 nets were routed again some edges stood over
capacity, and the detailed router refuses such guides. Release 2.0's rounds (met3 0.1,
run T27) routed again without a stop, and so did T34's route repair and hold repair,
which change fewer nets. Run T33's base, with met3's
reserve, stopped in its first electrical round in the same way when it was run on by
hand (runs/t33-repair-candidate.rst), so the stop does not come from the met3 setting
alone. Commit e68d411 did not get past this stop, and commit e360461
takes it back, so that the stage stops at its cause, the incremental route.

The probe of the round, run again by hand to its incremental route with the overflow
allowed and stopped there, left two congestion markers, both at routing cells of
capacity 0 in the middle of the channel: horizontal at (903.9, 593.4) to
(910.8, 600.3) um and vertical at (917.7, 586.5) to (924.6, 593.4) um, each with a usage
of 1, crossed by 9 and 10 met3 guides. Both cells lie on the issue unit's
``removed`` flags (the flip-flops ``removed[2]``, ``[12]``, ``[25]``, ``[33]``, ``[37]``,
``[61]`` and ``[63]`` with their next-state gates, placed from x = 898 to 928 um), with no
blockage or obstruction there, so the incremental route saw them already full of routed
wires. Whether the placement of that register bank or the met3 setting is to change was
not decided before the work was committed.
