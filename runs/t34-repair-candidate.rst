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

Third leg, at commit 0106d53. The incremental route of the electrical rounds counts the
detailed wires as used tracks and still applied the first global route's layer reserve
(met1 0.45, met2 0.35, met4 0.1, stored in the database) on top of them, so the two
cells of the flag bank had no track left for the round's new nets. Commit 0106d53 runs
that one route without the reserve. The probe, run again by hand from
``5_3_repair.odb`` with that change, ended its incremental route without overflow. The
clone was then brought to commit 0106d53 and ``make -j2 signoff`` went on from the first
electrical round at 14:46, on CPUs 11 to 14 (8 threads), beside run T35 on CPUs 0 to 10:

=======================================  ==========================================
point                                    T34 at 0106d53
=======================================  ==========================================
first electrical round                   49 nets, 100 buffers, 151 nets routed
                                         again; incremental route without overflow;
                                         detailed route from 5,734 markers to 0 in
                                         15 iterations, 18 diodes, then 0 again;
                                         3,166 s on 4 CPUs
second electrical round                  10 nets, 18 buffers, 407 s
base sign-off                            SIGNOFF FAIL: 28 passed; failed
                                         ``electrical`` and ``record``
=======================================  ==========================================

``electrical`` failed at ss in both modes::

    fail slew/func/ss_100C_1v60: 7 pins over; worst scan_out_gate_0/B 0.8472 ns (at most 0.75)

All seven pins lie on one net, the enable of the three scan output gates at x = 47, 300
and 973 um, driven by one buf_8 at (589.7, 574.2) um through 1,558 um of wire. Its first
driver stood at x = 1,040 um, and each round had put its buffers on the line toward the
loads' centre (x = 440 um), which brought the driver no nearer to the gates at its two
ends. ``record`` failed on ``excepted_endpoints`` (1,832 against release 2.0's recorded
1,756, more than 2% apart); a release run renews the record with ``--record``. Setup at
ss was +0.973 ns in sign-off's figures.

Commit 47ee4ed gives base layout 2 the ECO revision's third electrical round
(flow/eco_electrical.tcl), which splits such a net by its loads' location. Its dry run on
this run's ``5_3_electrical.odb`` listed the net, 0.847 ns at ss across 926 um, with one
buffer for the four loads at (174.0, 533.1) um and one for the two at (973.7, 627.2) um.
The clone was brought to commit 47ee4ed at 16:07 and ``make -j2 signoff
SIGNOFF_ARGS=--record`` went on from the second electrical round, whose output now has a
name of its own, on CPUs 11 to 14, beside release run T36 on CPUs 0 to 10.

Fourth leg, at commit 47ee4ed, from 16:07. Round 2 wrote its database under its new
name with the old MD5 sum (55684377feef384d8eee051acd04c4e6), and round 3 buffered the
one net of its dry run (1,162 s on 4 CPUs; detailed route to 0 markers). The base's
sign-off::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.973 ns at ss, hold +0.095 ns at ff and sign-off's worst slew 0.671 ns at
ss. Release run T36 later built the same base databases from an empty folder
(runs/t36-release.rst).

The ECO revision's stages then ran on this base, on CPUs 11 to 14 beside run T36 and
``make ci`` (on CPUs 0 to 14 from 19:16):

==============================  =========  =========
stage                           T34, s     T27, s
==============================  =========  =========
patch (splice, FIXED wires,     3,462      1,061
branch of the new flop's leaf)
routing of the changes          2,558      376
repair on extracted wires       3,235      396
==============================  =========  =========

The routing of the changes needed 37 router iterations to reach 0 markers. The repair
added 2 buffers, resized 16 cells and routed 57 nets again, and its detailed route
started from 2,285 markers and reached 0 after 39 iterations, with 530 clock nets held
as FIXED wires. Its setup at ss before the repair was +0.643 ns. The first ECO
electrical round gave 7 nets 11 buffers and routed 18 nets again; its detailed route
went from 954 markers to 0 in 32 iterations, and the antenna round after it (11 diodes)
was still routing when the leg was stopped.

A last leg, at commit 47ee4ed, ran the ECO stages on from the first electrical round
(``make signoff-eco CPUS=11-14``, from 21:43, beside run T37 on CPUs 0 to 10). Before it,
the ECO's patch stage was run again in run T36's folder on the same base databases and
gave ``5_1_patch.odb`` with this leg's MD5 sum (af9610949c573c8b43795c663b8623d9, in
2,951 s). Stage times on CPUs 11 to 14:

==============================  =========  =========
stage                           T34, s     T27, s
==============================  =========  =========
electrical repair, round 1      5,469      512
electrical repair, round 2      1,949      231
electrical repair, round 3      207        215
==============================  =========  =========

Round 1's three detailed routes (after the repair, after 11 diodes and after 4 more on
one net) started from 954, 713 and 258 markers and ended at 0; the last one held at one
met1 short through 13 iterations before it cleared. Round 2 gave 3 nets 4 buffers and
routed 7 nets again, from 881 markers to 0 in 30 iterations; round 3 found no net to
split. ``make eco-checks`` passed, and the
ECO's sign-off gave::

    SIGNOFF FAIL rse_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` compared this leg's figures with release 2.0's ECO rows in
``runs/signoff.csv`` (1,832 excepted endpoints against 1,756 recorded), since the leg
ran without ``--record``; every other check passed, with setup +0.962 ns at ss and hold
+0.095 ns at ff. Run T37 built the same revision from an empty folder with
``--record`` (runs/t37-release.rst).
