T37: clean rebuild of release 2.1, both revisions signed off
============================================================

Run T37 is the clean rebuild of release 2.1: commit 38676b7, whose RTL, constraints and
flow are those of commit 47ee4ed (run T36). The commits after it on main change
documents, run records, the sign-off record and the open-items list only.
A clone of the commit in a new folder, with ``build/`` linked to an empty folder, ran:

::

    make -j2 signoff SIGNOFF_ARGS=--record CPUS=0-10

The flow ran on 8 threads pinned to CPUs 0 to 10, sign-off on its default 12 workers,
from 20:42:40. Beside it ran, on CPUs 11 to 14: the ECO stages of run T34's last leg on
the same base databases (run T34's record), and ``make ci`` of commit 5b9cd7b.

The base's last stage wrote ``6_final.gds`` at 23:53 (3 hours 11 minutes) and the base's
sign-off ended at 00:07 (3 hours 25 minutes). The ECO revision's stages ran from 23:52,
beside the base's checks and sign-off at first, to its ``6_final.gds`` at 02:52 (3 hours
0 minutes), and its checks and sign-off ended at 03:03:18, 6 hours 21 minutes after the
start:

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable when ``--record`` writes the figures: the run renewed every
row of ``runs/signoff.csv``, both revisions' from this run.

Base revision
-------------

Every base database has the MD5 sum of runs T34 and T36 (runs/t36-release.rst gives
them; ``6_final.odb`` e94e77b54e9eee1e98588e65b380bf7a), so the base's figures, its
checks (``make layout-checks``: the unit wire report and the delay cell list are equal
to T36's line for line) and its pictures (runs/t36-layout.png,
runs/t36-placement-units.png) are those of run T36. Setup +0.973 ns at ss, hold
+0.095 ns at ff; the flow's own final figures +0.980 ns and +0.095 ns.

Stage times, beside run T36 (the same stages and databases; T36 shared the machine with
legs of run T34):

==========================  =========  =========
stage                       T37, s     T36, s
==========================  =========  =========
synthesis                   40         46
global placement            674        892
global route with repair    341        359
detailed route              1,933      2,216
post-route repair           214        347
antenna rounds              2,272      2,337
repair after the antennas   2,789      2,605
electrical repair, round 1  2,247      2,403
electrical repair, round 2  202        221
electrical repair, round 3  424        598
==========================  =========  =========

ECO revision
------------

Every ECO database has the MD5 sum of run T34's last leg, which ran the same stages on
the same base databases (``5_1_patch.odb`` af9610949c573c8b43795c663b8623d9,
``5_3_repair.odb`` ee625bce10a9d68331a21998c76cc64d, ``5_4_electrical_3.odb``
23301db00b37c56a555621cddb351736, ``6_final.odb`` bad00c92bc0334894f9bb75f6a71ea34,
``6_final.gds`` af408e6186ae4eeb1a2f707e9a41352c), and T34's ECO sign-off gave the same
figures, failing only ``record`` against release 2.0's rows.

Stage times, beside release 2.0's run T27:

==============================  =========  =========
stage                           T37, s     T27, s
==============================  =========  =========
ECO synthesis                   38         52
patch (splice, FIXED wires,     2,190      1,061
branch of the new flop's leaf)
routing of the changes          1,707      376
repair on extracted wires       1,971      396
electrical repair, round 1      3,085      512
electrical repair, round 2      1,468      231
electrical repair, round 3      160        215
==============================  =========  =========

Of the patch, the scratch route of the new flop's branch (``BRANCH_ROUTE_ITERS`` = 20
iterations on the whole design) took most. The repair added 2 buffers and routed 57
nets again (2,285 markers to 0 in 39 iterations); the first electrical round gave 7 nets
11 buffers, then 11 and 4 antenna diodes, with three detailed routes (954, 713 and 258
markers to 0); the second gave 3 nets 4 buffers (881 markers to 0 in 30 iterations);
the third found no net to split.

The patch stage's report (``eco_patch.txt``):

::

    clock nets given FIXED wires: 529, of which 3 got their base wire back after global
    routing; placement keepouts over their met1 wires: 35999
    clock net clknet_leaf_184_clk_regs: base wire kept (FIXED), branch of 41.16 um routed
    from u_regs.cfg_in_time_weight_reg/CLK to its met2 wire at (1201.290, 476.890);
    scratch route markers: 23, 5 where the branch meets the leaf
    worst setup slack at global route: ss_100C_1v60 2.587 ns, tt_025C_1v80 4.303 ns,
    ff_n40C_1v95 4.718 ns

The splice gives each lane 18 cells and the register block 12 (7 of a cone copy for
``u_regs.ack_rdata[0]_reg/D``, which the splice and the reused nets left different from
the ECO netlist, and 5 for the new register ``u_regs.cfg_in_time_weight_reg``); the plan
was proved against the ECO netlist before the database was touched (2,766 endpoints of
equal structure, 1,983 proved equal by ABC, 16 reused base nets).

``scripts/clock_wires.py`` on the final database against the base's last routed
database passes: 1 of 530 clock nets differs, the allowed leaf
``clknet_leaf_184_clk_regs``, which keeps all 66 of its base shapes, gains the new
flop's ``CLK`` pin and 15 shapes (met1 1, met2 4, met3 3, met4 1, vias 6) and grows from
126.93 to 168.09 um; no instance on a clock net moved or was resized. Sign-off's
``frozen`` check passed with that one change allowed.

``scripts/eco_report.py`` counts 156 cells added (141 as sign-off counts them, which
leaves out the 15 antenna diodes), 20 removed, 10 resized and 10 moved, 0.02% of the
base's 50,884 instances; sign-off's ``cells_moved`` is 10 against the goal of 1,009. By
unit: each lane 18 added and 2 removed, the register block 13 added and 7 removed, and
outside the units 20 buffers and 15 antenna diodes added and one buffer removed. The
108 cells added to the lanes lie 62.6 um from their lane's centroid in the base on
average, 103.6 um at most (runs/t37-placement-eco.png).

The main figures, from sign-off's report:

==========================================  ==============  ==============
figure                                      T37 base        T37 ECO
==========================================  ==============  ==============
setup slack, ss                             +0.973 ns       +0.962 ns
hold slack, ff                              +0.095 ns       +0.095 ns
clock-pin slew, tt                          101.2 ps        102.0 ps
port registers from the mean, core_clk ss   0.315 ns        0.307 ns
worst slew, ss (against 0.75 ns)            0.671 ns        0.671 ns
synthesized cells                           35,470          35,407
placed cells                                42,206          42,342
cell area                                   319,749 um2     320,905 um2
wire length                                 1,828,891 um    1,836,517 um
power, sustained workload                   76.91 mW        76.93 mW
clock power                                 10.74 mW        10.75 mW
static IR drop                              0.040%          0.040%
router and DRC violations                   0 and 0         0 and 0
==========================================  ==============  ==============

Some checks passed with notes that say what they left out. ``rtl`` proved 4,219 of the
ECO revision's 4,262 register next states against the RTL; 43 of 13,215 compare points
(lane 0's ``radius2`` bits among them) rest on 20,000 random cycles (64 runs,
0 differences), not on a proof. ``equiv`` (4,218 of 4,218 next states, 100 of 100
outputs) and ``rtl`` compare with ``scan_en`` and ``scan_mode`` at 0 only. ``drc`` did not
check metal density, and ``drc`` and ``lvs`` treat the SRAM macros as black boxes. Every
figure through an SRAM rests on its typical-only view. ``make eco-checks`` passed: the
scan shift through all 9 chains (515 flip-flops in six core chains, 516 in chain 4, 514
in chain 7 and 92 in chain 8) and the four-state simulation (no unknown control output
in 1,837 samples).

The ECO revision's worst setup path at ss (``runs/t37-worst-paths.txt``) is the base's:
from the input ``hit_valid`` through ``hold9120`` into ``u_ingest.trl_d2_max[4]``
(+0.962 ns). Its worst hold path at ff is the base's too, from ``scan_in[8]`` into
``u_apb.req_wdata[28]`` (+0.095 ns). The flow's final figures are +0.969 ns and
+0.095 ns (``final_wns.txt``).

Why the ECO's stages take long
------------------------------

Each detailed route of the ECO revision reports hundreds to thousands of markers after
its first iteration, where the stage changed a few dozen nets, and then needs 20 to 40
iterations to reach 0: the route of the patch started from 2,560 markers for 85 nets
without wires, the second electrical round's from 881 for 7 nets, and the third route
of the first electrical round, after 4 diodes on one net, from 258. Release 2.0's ECO
stages, on a base whose global route held back a tenth of met3, took 1,061, 376, 396
and 512 s for the patch, the routing, the repair and the first electrical round (run
T27). The base's
own incremental routes behave alike (3,243 markers after the first iteration of the
hold repair's route, 37 iterations).

A probe beside the run, on run T34's ``5_1_patch.odb`` (the same database as T37's, MD5
af9610949c573c8b43795c663b8623d9), ran the routing of the changes for two iterations
only, on 2 threads, twice: as the flow has it, and with the 530 clock nets' FIXED wires
set to ROUTED first. Both gave 2,560 and then 1,580 markers, so the FIXED wires do not
explain the first iterations' markers. Of the 1,580 markers, 1,181 lie in x = 900 to 1,050 um,
y = 650 to 702 um, where lane 0's 18 patch cells sit (x = 955 to 1,034 um, y = 650 to
696 um) at the channel's north edge under lane 0's macro; 1,263 are on met1. Lane 2's
patch, in the same position under its own macro, has 27 markers around it, and no
other 50 um square has more than 63. So the slow routes come mostly from where
legalization put lane 0's patch; why that spot draws so many markers was not studied,
and no other placement of the patch was tried. No setting was changed for it in this release.
