T27: release run of release 2.0
===============================

Run T27 is the release run of release 2.0, commit 3e31ba0: base layout 2 made the
default (``BASE_LAYOUT ?= 2``) on top of commit 98dd556, which holds the far-edge
buffering with its diodes kept on the driver's net (commits a31afaa and dcf9a0c), the
route repair's setup margin of 1.1 ns, the clock wire restore after each antenna repair
(commit a534f8a) and the ECO's keepouts over the new flop's leaf. The ECO's move goal is
1,009, 2% of the 50,491 placed instances that trial T24 counted in layout 2's start
database (this run's start database holds the same 50,491). A clone of the commit in a
new folder, with ``build/`` linked to an empty folder, ran once and without
interruption:

::

    make -j2 signoff SIGNOFF_ARGS=--record

The flow ran on 8 threads pinned to CPUs 0 to 7 (the Makefile's default), sign-off on its
default 12 workers. It started at 15:25:09 and ended at 19:15:58 with no error in make's
log: 3 hours 51 minutes, within the 5.5 hours set for a build of both revisions and both
sign-offs. For its first 22 minutes ``make ci`` of the same commit ran beside it on CPUs
8 to 14 in a clean clone with an empty HOME (passed, 1,299 s); otherwise only short
script tests ran beside it, on CPUs 8 to 14.

Verdicts
--------

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` passed in both. ``record`` is not applicable when ``--record`` writes the
figures; the run renewed ``runs/signoff.csv`` with release 2.0's figures. The main
figures, beside release 1.1's (run T16):

==========================================  ==============  ==============  ==============  ==============
figure                                      T16 base        T16 ECO         T27 base        T27 ECO
==========================================  ==============  ==============  ==============  ==============
setup slack, ss                             +0.621 ns       +0.620 ns       +1.048 ns       +1.048 ns
hold slack, ff                              +0.099 ns       +0.099 ns       +0.072 ns       +0.073 ns
clock-pin slew, tt                          96.2 ps         96.3 ps         103.4 ps        104.3 ps
port registers from the mean, core_clk ss   0.331 ns        0.332 ns        0.200 ns        0.199 ns
placed cells                                41,806          41,928          41,813          41,934
cell area                                   317,301 um2     318,432 um2     317,656 um2     318,847 um2
wire length                                 1,818,470 um    1,826,390 um    1,855,040 um    1,862,620 um
power, sustained workload                   76.41 mW        76.43 mW        76.78 mW        76.80 mW
clock power                                 10.46 mW        10.47 mW        10.61 mW        10.62 mW
static IR drop                              0.040%          0.040%          0.040%          0.040%
registers proved against the netlist        4,199 of 4,199  4,200 of 4,200  4,199 of 4,199  4,200 of 4,200
==========================================  ==============  ==============  ==============  ==============

Some checks passed with notes that say what they left out. ``rtl`` proved 4,197 of the
base's 4,243 and 4,199 of the ECO revision's 4,244 register next states against the
RTL; 46 of 13,158 compare points in the base and 45 of 13,161 in the ECO revision (lane
0's ``radius2`` bits among them) rest on 20,000 random cycles (64 runs, 0 differences),
not on a proof. ``equiv`` and ``rtl`` compare with ``scan_en`` and ``scan_mode`` at 0
only. ``drc`` did not check metal density, and ``drc`` and ``lvs`` treat the SRAM
macros as black boxes. Every figure through an SRAM rests on its typical-only view. The
bench's sustained run compares every port in every cycle with the first verified RTL's
trace and passed on the base's RTL and netlists (16 of 16 bench items, 24 of 24 gate
simulations); the ECO revision's passed with ``CONTROL[0]`` clear. The scan shift passed
through all 9 chains and the four-state simulation found no unknown control output, in
both revisions. The worst paths of both revisions are in ``runs/t27-worst-paths.txt``:
setup at ss ``u_seed.seed_sy[25]`` to ``seed_sx[35]`` inside the seed unit (34 stages,
no delay cell), hold at ff from ``scan_in[2]`` into lane 1.

Base revision
-------------

Every base database up to ``5_3_repair.odb`` has the MD5 sum of run T22's (the candidate
of commit 301321f), both electrical rounds that of trial T24's, and ``6_final.odb`` that
of trial T26's: the stages are deterministic at 8 threads.

=========================  ================================
database                   MD5
=========================  ================================
``3_place.odb``            36d5e3fa8924ec9982ed90fdfe24b408
``5_2_route.odb``          f35ea9862a35172b2333069284b2b017
``5_3_repair.odb``         da375dc9210b452f720df5b97dae70fe
``5_3_electrical.odb``     f7f28fd8e52c08bed627d5ab96df0aa9
``6_final.odb``            cb051eceba570d349799b443e096a8cc
=========================  ================================

The base's stages ran from 15:25 to 18:09 (2 hours 44 minutes), its checks and sign-off
until 18:26. Stage times beside release 1.0's run T14 (the machine of the 5.5-hour
limit) and run T22:

==========================  =========  =========  =========
stage                       T27, s     T14, s     T22, s
==========================  =========  =========  =========
synthesis                   48         58         42
global placement            996        719        801
clock tree and its repair   68         not kept   not kept
global route with repair    454        173        359
detailed route              3,001      5,508      2,402
post-route repair           731        879        655
antenna rounds              1,661      2,289      1,675
repair after the antennas   1,186      545        1,110
electrical repair, round 1  937        1,038      905
electrical repair, round 2  274        498        681
==========================  =========  =========  =========

T22's detailed route took the same input to the same output (equal MD5 sums) in 2,402 s
against T27's 3,001 s, so this machine's speed varies by a quarter from one day to
the next.

Base layout 2 takes longer than layout 1 in global placement (the timing-driven placer's
first repair meets the units already spread), global route (48 and 58 extra iterations
to clear the overflow, before and after its timing repair) and the hold repair after
the antennas, and less in detailed routing and both electrical rounds.

Job targets of release 2.0
--------------------------

Each figure is from sign-off's report (``report.json``) of this run or from the run's
``make layout-checks``: ``scripts/unit_wires.py``, ``scripts/group_slack.tcl``,
``scripts/clock_latency.tcl`` and ``scripts/delay_cells.tcl`` on the final base
database and its ss view. The lane clock nets are from ``scripts/unit_wires.py`` of
commit 51e8479 on the same database, run after the run.

=====================================  ==============================  ==============================  ==========================
figure                                 T9 (releases 1.0, 1.1)          T27 (release 2.0)               target
=====================================  ==============================  ==============================  ==========================
lane centroids                         lanes 0 to 3 293 to 352 um      every lane inside its macro's   met
                                       east of their macros            x-range, in its half of the
                                                                       channel
SRAM nets, lanes 0 to 5                52,929, 57,714, 47,968,         50,877, 50,012, 50,226,         at most 46,000 um:
                                       47,716, 43,391, 43,388 um       43,717, 42,588, 44,057 um       lanes 0 to 2 miss
hit broadcast                          31,724 um                       22,702 um                       recorded
peak gather (first decision cell;      10,212 um; 14,306 um            22,379 um; 26,569 um            recorded
up to the peak comparison)
worst setup slack at ss: hit           +6.755, +0.621, +4.763 ns       +8.288, +1.048, +3.354 ns       recorded
broadcast, seed load, gather to the
comparison
setup slack, ss, func                  +0.621 ns                       +1.048 ns (both revisions)      at least +1.0 ns: met
worst SRAM-path slack, ss              +2.329 ns                       +2.246 ns (hit list ``dout1``   recorded
                                                                       to the issue loop); lanes'
                                                                       reads +2.457 to +2.986 ns
hold slack, ff                         +0.099 ns                       +0.072 ns base, +0.073 ns ECO   not negative: met
dlygate cells                          169; 5 over 0.5 ns near the     121; 2 (``hold8558``,           fewer, listed: met
                                       WNS                             ``hold8559``)
power, sustained workload              76.41 mW base, 76.43 mW ECO     76.78 mW base, 76.80 mW ECO     at most 76.5 mW: missed
                                       (T14)
global route overflow; sign-off        0; SIGNOFF PASS                 0; SIGNOFF PASS (both)          met
=====================================  ==============================  ==============================  ==========================

* Lane centroids (um): (1,026.0, 647.9), (948.1, 491.9), (1,545.2, 634.8),
  (1,581.2, 474.2), (1,951.1, 633.1) and (1,952.5, 491.3), each inside its own macro's
  x-range (lanes 0 and 1: 608 to 1,088 um; 2 and 3: 1,156 to 1,645 um; 4 and 5: 1,705
  to 2,185 um) and in its macro's half of the channel (north above y = 558 um). The
  placement is run T22's (``runs/t22-placement-units.png``; ``runs/t27-placement-units.png``
  is this run's picture of it).
* SRAM nets: of each lane's, 35,423 to 38,988 um end at the 41 pins on its macro's
  die-edge side (lanes 0 to 5: 38,439, 38,988, 37,418, 35,423, 36,008 and 35,480 um).
  Lane 1's SRAM nets fell from run T22's 52,473 to 50,012 um, since its two far-edge
  ``din0`` nets no longer wrap round the macro (commit dcf9a0c).
* Worst setup slack at ss through each group: peak gather +3.354 ns (lane 0 to
  ``pair_bin[0][1]``), pair registers +5.706 ns, seed load +1.048 ns (the seed unit's own
  worst path, which ends on a seed register that the lanes load).
* Clock arrivals by group (``scripts/clock_latency.tcl``, ns, min / mean / max; T9's
  from run T16's base, whose databases are T9's):

  ====================  ======================  ======================  ======================  ======================
  group                 T9, ss                  T27, ss                 T9, ff                  T27, ff
  ====================  ======================  ======================  ======================  ======================
  core_clk ungated      2.960 / 3.169 / 3.337   2.980 / 3.174 / 3.333   1.102 / 1.175 / 1.236   1.114 / 1.181 / 1.241
  core_clk lane 0       3.698 / 3.760 / 3.917   3.394 / 3.411 / 3.425   1.341 / 1.363 / 1.425   1.239 / 1.247 / 1.253
  core_clk lane 1       3.773 / 3.948 / 4.307   3.329 / 3.363 / 3.389   1.362 / 1.428 / 1.559   1.209 / 1.230 / 1.241
  core_clk lane 2       3.745 / 3.792 / 3.828   3.339 / 3.379 / 3.413   1.358 / 1.377 / 1.391   1.222 / 1.240 / 1.254
  core_clk lane 3       3.213 / 3.256 / 3.276   3.162 / 3.204 / 3.225   1.171 / 1.188 / 1.198   1.157 / 1.180 / 1.190
  core_clk lane 4       2.992 / 3.037 / 3.057   3.109 / 3.153 / 3.188   1.084 / 1.111 / 1.119   1.143 / 1.162 / 1.177
  core_clk lane 5       3.260 / 3.296 / 3.328   3.169 / 3.212 / 3.245   1.192 / 1.208 / 1.218   1.168 / 1.186 / 1.201
  core_clk SRAM pins    3.263 / 3.935 / 4.917   3.425 / 3.797 / 4.369   1.204 / 1.444 / 1.788   1.265 / 1.403 / 1.604
  apb_clk               1.248 / 1.256 / 1.267   1.143 / 1.157 / 1.170   0.454 / 0.458 / 0.463   0.419 / 0.426 / 0.431
  ====================  ======================  ======================  ======================  ======================

  The lanes' means now lie within 0.24 ns of the ungated mean at ss (T9: up to 0.78 ns),
  so the seed-to-lane hold need is small. The lane-to-decision paths now launch earlier,
  which gives them setup and takes hold margin. Their worst setup path still falls to
  +3.354 ns (T9: +4.763 ns), because lanes 0 and 1 now sit about 700 um west of the
  decision unit's centroid, and no hold path between a lane and the decision unit is
  among the ten in sign-off's hold report at ff (func mode).
* Lane clock nets: the longest is 387 um (lane 0's ``clknet_1_1__leaf``, 1.71 times its
  pins' half-perimeter); each lane's longest lies between 269 and 387 um. Release 1.1's
  lane 1 leaf took 1,601 um, 3.21 times its half-perimeter.
* Delay cells: 121 dlygate4sd3_1 in each revision. Two are over 0.5 ns at ss on a path
  within 1.5 ns of the WNS that ``scripts/delay_cells.tcl`` reads (+0.956 ns, an input
  path through the first of them): ``hold8558`` (1.123 ns) and ``hold8559``
  (1.106 ns), needed by the hit data inputs ``u_ingest.word_q[31]`` and ``word_q[30]``;
  none sits on a lane's path.

ECO revision
------------

The ECO's stages ran from 18:06 to 18:59 beside the base's checks and sign-off, its
synthesis at the start beside the base's; its checks and sign-off ended at 19:15:58.

==============================  =========  =========
stage                           T27, s     T14, s
==============================  =========  =========
ECO synthesis                   52         57
patch (splice, FIXED wires,     1,061      489
branch of the new flop's leaf)
routing of the changes          376        307
repair on extracted wires       396        271
electrical repair, round 1      512        227
electrical repair, round 2      231        177
electrical repair, round 3      215        243
==============================  =========  =========

The patch stage's report (``eco_patch.txt``):

::

    clock nets given FIXED wires: 526, of which 1 got their base wire back after global
    routing; placement keepouts over their met1 wires: 35687
    clock net clknet_leaf_181_clk_regs: base wire kept (FIXED), branch of 7.35 um routed
    from u_regs.cfg_in_time_weight_reg/CLK to its met2 wire at (1141.490, 485.790);
    scratch route markers: 2, 2 where the branch meets the leaf
    worst setup slack at global route: ss_100C_1v60 1.687 ns, tt_025C_1v80 4.112 ns,
    ff_n40C_1v95 4.615 ns

``scripts/clock_wires.py`` on the final database against the base's last routed
database passes: 1 of 527 clock nets differs, the allowed leaf
``clknet_leaf_181_clk_regs``, which keeps all 72 of its base shapes, gains the new flop's
``CLK`` pin and 5 shapes (met1 2, met2 1, vias 2) and grows from 164.76 to 172.11 um;
no instance on a clock net moved or was resized. Sign-off's ``frozen`` check passed with
that one change allowed.

``scripts/eco_report.py`` counts 147 cells added (146 as sign-off counts them, which
leaves out the one antenna diode), 26 removed, 12 resized and 9 moved, 0.02% of the
base's 50,491 instances; sign-off's ``cells_moved`` is 9 against the goal of 1,009. By
unit: each lane 20 added and 3 removed, the register block 13 added and 7 removed, and
outside the units 13 buffers and one antenna diode added and one buffer removed. The
120 cells added to the lanes lie 64.0 um from their lane's centroid in the base on
average, 159.1 um at most. The base uses no placement groups or fences (layout 2 seeds
the placer and thins the sites with blockages that global placement removes), so the
ECO stage has no group to put them in; legalization locks every unchanged cell, and
each lane's incrementer stays in its lane (``runs/t27-placement-eco.png``).

The ECO revision's clock arrivals at ss lie within 0.004 ns of the base's in every group
(``scripts/clock_latency.tcl``), and its setup at ss is the base's +1.048 ns on the same
seed-unit path.

Time on a slower machine
------------------------

The run's critical path is the base's stages up to the second electrical round (15:25
to 18:06, 2 hours 41 minutes), the ECO's stages (53 minutes) and the ECO's checks and
sign-off (17 minutes). To place this machine against T14's, release 1.1's detailed route
(run T16's ``5_1_grt.odb``, at commit 496910f) was run again here on 8 threads pinned
to CPUs 0 to 7 after the run (19:16 to 20:49), with ``make ci`` on CPUs 8 to 14 for 21
minutes of it. It wrote the same ``5_2_route.odb`` (MD5 1991f1e41e609f3612f7d04b52c40dfd)
in 5,550 s, against 4,075 s in run T16 and 5,508 s in run T14, so this machine ran at
T14's speed on the day. Its first five passes took 1,479 s against T16's 952 s, a
larger ratio than the whole route's.

==================================================  ===========
case                                                3e31ba0
==================================================  ===========
this run, about T14's speed                         3 h 51 min
slower machine, 1.67 times T14's time               6 h 25 min
==================================================  ===========

The factor 1.67 is release 1.0's clean rebuild on the slower machine against run T14
(6 hours 52 minutes against 4 hours 7 minutes). That leaves an hour to spare within
8 hours, with about half an hour over, so the route stages keep 8 threads. The estimate
scales every stage by that one factor, which is a rough rule: on the slower machine the
antenna rounds took 1.7 times T14's time and detailed routing 1.5 times.
