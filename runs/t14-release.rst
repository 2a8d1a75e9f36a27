T14: release run of release 1.0
===============================

Run T14 is the release run of release 1.0, commit 87ca549. A clone of that commit in a
new folder, with ``build/`` linked to an empty folder, ran once and without interruption:

::

    make -j2 signoff SIGNOFF_ARGS=--record CPUS=8-14 SIGNOFF_CORES=7

The flow ran on 8 threads pinned to CPUs 8 to 14 (seven cores), and sign-off on 7
workers. Other runs shared the machine: run T12's base on CPUs 0 to 7 until 11:33, runs
T13 and T15 and a ``make ci`` check. Stage times are therefore longer than on an idle
machine.

It started at 10:24:25 and ended at 14:31:21 with status 0: 4 hours 7 minutes, within the
5.5 hours set for a build of both revisions and both sign-offs.

Verdicts
--------

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` passed in both, since the clone lay beside the locked limits. ``record`` is not
applicable when ``--record`` writes the figures: the base's equal the committed ones of
run T9, and the ECO's replace run T10's in ``runs/signoff.csv`` (setup +0.620366 ns
against +0.619771, cell area 318,444 against 318,480 um2). The main figures:

==========================================  ======================  ======================
figure                                      base                    ECO
==========================================  ======================  ======================
setup slack, ss                             +0.621 ns               +0.620 ns
hold slack, ff                              +0.099 ns               +0.099 ns
worst slew, ss                              0.663 ns (SRAM addr0)   0.663 ns (SRAM addr0)
worst load, ss                              27.06 fF of 27.56       25.75 fF of 27.56
clock-pin slew, tt                          96.2 ps                 96.3 ps
port registers from the mean, core_clk ss   0.331 ns                0.332 ns
mean core_clk arrival, ss / tt / ff         3.151 / 1.756 / 1.159   3.156 / 1.759 / 1.161
placed cells                                41,806                  41,928
power, sustained workload                   76.41 mW                76.43 mW
static IR drop                              0.040% (0.72 mV)        0.040% (0.72 mV)
equivalence                                 4,199 registers         4,200 registers
==========================================  ======================  ======================

The scan shift passed through all 9 chains and the four-state simulation found no unknown
control output in both revisions. The worst paths are the same in both revisions and as
in runs T9 and T10: ``seed_sy[6]`` to ``seed_sx[9]`` for setup at ss in ``func``, the hit
list's data input (``word_q[4]`` to the SRAM's ``din0[4]``) for hold at ff in ``func``
and ``shift``, and a path from ``rst_n`` for setup at ss in ``shift`` (+5.19 ns).
``runs/t14-worst-paths.txt`` holds the excerpts that ``scripts/path_excerpts.py`` wrote
from each sign-off's reports.

Base revision
-------------

The base's stages ran from 10:24 to about 13:48 (3 hours 24 minutes), beside run T12
until 11:33 and runs T13 and T15 for most of the time:

==========================  =========  =========
stage                       T14, s     T9, s
==========================  =========  =========
synthesis                   58         42
global placement            719        610
global route with repair    173        182
detailed route              5,508      4,871
post-route repair           879        806
antenna rounds              2,289      1,920
repair after the antennas   545        571
electrical repair, round 1  1,038      1,013
electrical repair, round 2  498        416
==========================  =========  =========

The base flow has not changed in effect since run T9. ``flow/electrical.tcl`` now sources
``flow/clock_hold.tcl``; in the base both of its procedures found nothing to do
(``clock wires: 0 FIXED clock wires held``). Every database has the MD5 sum of runs T9
and T11:

=======================  ================================  =========
database                 MD5                               T9, T11
=======================  ================================  =========
``5_2_route.odb``        1991f1e41e609f3612f7d04b52c40dfd  equal
``5_3_repair.odb``       5b08d21a8b81fc0af951aae558ac92ac  equal
``5_3_electrical.odb``   5950f39e802b72d96d62d4b77e034d85  equal
``6_final.odb``          64da1ac5eebba697d8aa27936a4b955d  equal
=======================  ================================  =========

The detailed router ran the same 34 passes as in run T11, with the same marker
counts after each of them.

ECO revision
------------

The ECO stages ran from 13:48 to 14:18 (30 minutes), beside the base revision's checks
and sign-off:

==============================  =========
stage                           seconds
==============================  =========
ECO synthesis                   57
patch (splice, FIXED wires)     489
routing of the changes          307
repair on extracted wires       271
electrical repair, round 1      227
electrical repair, round 2      177
electrical repair, round 3      243
extraction (four times)         171
finishing, GDS and views        141
==============================  =========

Every ECO database has the MD5 sum of run T13, which built the same ECO stage on run
T9's base (``5_1_patch.odb`` 71655b828fb14c9ab72398b446285677, ``5_2_route.odb``
cb15fc98047123d5ef63984fef8f8573, ``6_final.odb`` 82d38f53e8d4e540f2d9d771ecc44f95).
The figures of run T13's record therefore hold for release 1.0, in brief:

* The patch stage added 132 cells by the plan and 7 buffers, swept 26 cells, gave the
  513 clock nets other than the new flop's leaf FIXED wires (one of them got its base
  wire back after the incremental global route), and put 34,919 keepouts over their
  met1 wires. Its first routing pass ended with 0 violations after 5 iterations.
* Sign-off's ``frozen`` check and ``scripts/eco_report.py`` count 148 cells added, 26
  removed, 12 resized and 11 moved. By unit: each lane 20 added (the conditional
  incrementer) and 3 removed, the register block 13 added (12 by the plan and the new
  flop) and 7 removed, and 15 buffers outside the units (7 from the patch stage's repair
  of the new register's net to the lanes, 8 from the later repairs) with 1 removed. No
  antenna diode was added.
* ``scripts/clock_wires.py`` fails on one net: the new flop's leaf
  ``clknet_leaf_195_clk_regs``, routed again whole (36 of its 63 shapes removed, 45
  added, 223.21 to 237.17 um). The other 513 clock nets keep their base wires exactly.
  ``make`` shows the failure and goes on to sign-off (pending row clock-wires).
* At ss the clock arrivals lie 0.000 to 0.012 ns later than the base's in every group
  of registers.

Run T12
-------

Run T12 was the release run of commit 05bb00b, started at 09:20 on CPUs 0 to 7. Its base
had the same stages as T14's, and its ``5_2_route.odb`` had T9's MD5 sum
(1991f1e41e609f3612f7d04b52c40dfd), with 0 overflowing edges in global routing. It was
stopped at 11:33 in the antenna rounds, after 2 hours 12 minutes, because commit 87ca549
had replaced its ECO stage (run T13). Its stage times (seconds) were: synthesis 49,
global placement 605, detailed placement 40, clock tree 68, global route 164, detailed
route 4,412, post-route repair 857.
