T36: clean rebuild of release 2.1 (base signed off, ECO revision not finished)
===============================================================================

Run T36 is the clean rebuild of release 2.1, commit 47ee4ed: the repaired RTL (the
lanes' own tag and the APB side's fill register) on base layout 2, with every met3 track
in the global route, the tie cells' second legalization (commit b2694c5), the electrical
rounds' route without the stored layer reserve (commit 0106d53) and base layout 2's
third electrical round (commit 47ee4ed), and the ECO applied again on it. A clone of the
commit in a new folder, with ``build/`` linked to an empty folder, ran:

::

    make -j2 signoff SIGNOFF_ARGS=--record CPUS=0-10

The flow ran on 8 threads pinned to CPUs 0 to 10, sign-off on its default 12 workers,
from 15:59:31. Beside it ran run T34's last two legs on CPUs 11 to 14 (later 0 to 14),
``make ci`` of the same commit on CPUs 11 to 14 (passed, 1,191 s) and short scripts.

The base's last stage wrote ``6_final.gds`` at 19:27 (3 hours 28 minutes) and the
base's sign-off ended at 19:42 (3 hours 43 minutes):

::

    SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable when ``--record`` writes the figures; the run renewed the
base's rows of ``runs/signoff.csv`` (the ECO revision's rows are still release 2.0's).
The ECO revision's first stage (the patch) started at 19:26 beside the base's checks. It
was held (SIGSTOP) from 19:27 so that run T34's ECO stages, on the same base databases,
had the CPUs, and the run was stopped when this record was committed, before its ECO
stages ended. The ECO revision is therefore not signed off in this run.

Base revision
-------------

Every base database has the MD5 sum of run T34's, which built the same stages in legs
at four commits (runs/t34-repair-candidate.rst), and up to the route repair of run
T35's: the stages are deterministic at 8 threads.

=============================  ================================
database                       MD5 (T34 and T36)
=============================  ================================
``3_place.odb``                fe992ee9e5e5ba78c9b5593864145c66
``5_1_grt.odb``                b5a971fa6aabdbed693a489c4196763a
``5_2_route.odb``              27ff86e5c518e222e5a5232706a50a3f
``5_2_repair.odb``             18582a18796029e22be8b1770a73fdfe
``5_3_antenna.odb``            41fe11c773975dedf3d57b42991c6ea0
``5_3_repair.odb``             0c06df452c91c886eba2b2105f05c0c8
``5_3_electrical_1.odb``       68fcb5ce34864c173c71e739e1ace49c
``temp/5_3_electrical_2.odb``  55684377feef384d8eee051acd04c4e6
``5_3_electrical.odb``         8f886861567f8534197b2c584f6f7b7d
``6_final.odb``                e94e77b54e9eee1e98588e65b380bf7a
=============================  ================================

Stage times, beside release 2.0's run T27:

==========================  =========  =========
stage                       T36, s     T27, s
==========================  =========  =========
synthesis                   46         48
global placement            892        996
global route with repair    359        454
detailed route              2,216      3,001
post-route repair           347        731
antenna rounds              2,337      1,661
repair after the antennas   2,605      1,186
electrical repair, round 1  2,403      937
electrical repair, round 2  221        274
electrical repair, round 3  598        not run
==========================  =========  =========

The main figures, from sign-off's report, beside release 2.0's base (run T27):

==========================================  ==============  ==============
figure                                      T27 base        T36 base
==========================================  ==============  ==============
setup slack, ss                             +1.048 ns       +0.973 ns
hold slack, ff                              +0.072 ns       +0.095 ns
clock-pin slew, tt                          103.4 ps        101.2 ps
port registers from the mean, core_clk ss   0.200 ns        0.315 ns
synthesized cells                           35,585          35,470
placed cells                                41,813          42,206
cell area                                   317,656 um2     319,749 um2
wire length                                 1,855,040 um    1,828,891 um
power, sustained workload                   76.78 mW        76.91 mW
clock power                                 10.61 mW        10.74 mW
static IR drop                              0.040%          0.040%
==========================================  ==============  ==============

Some checks passed with notes that say what they left out. ``rtl`` proved 4,216 of the
base's 4,261 register next states against the RTL; 45 of 13,212 compare points (lane
0's ``radius2`` bits among them) rest on 20,000 random cycles (64 runs, 0 differences),
not on a proof. ``equiv`` (4,217 of 4,217 next states, 100 of 100 outputs) and ``rtl``
compare with ``scan_en`` and ``scan_mode`` at 0 only. ``drc`` did not check metal
density, and ``drc`` and ``lvs`` treat the SRAM macros as black boxes. Every figure
through an SRAM rests on its typical-only view. ``make layout-checks`` passed: the scan
shift through all 9 chains (515 flip-flops in seven core chains, 514 in one, 92 in chain
8) and the four-state simulation (no unknown control output in 1,837 samples).

The worst setup path at ss (``runs/t36-worst-paths.txt``) runs from the input
``hit_valid``, at its 5.0 ns budget, through the hold delay cell ``hold9120`` (1.128 ns
at ss, which ``u_ingest.take_q`` needs for hold at ff) to ``u_ingest.trl_d2_max[4]``
(+0.973 ns); the seed unit's own worst path gives +1.037 ns in the flow's timing
(``scripts/group_slack.tcl``). The worst hold path at ff runs from ``scan_in[8]`` into
``u_apb.req_wdata[28]`` (+0.095 ns). The flow's final figures are +0.980 ns and
+0.095 ns (``final_wns.txt``).

The electrical rounds:

* Round 1: 49 nets given 100 buffers, 151 nets routed again; the incremental route ended
  without overflow, and the detailed route went from 5,734 markers to 0 in 15
  iterations, then 18 diodes and 0 markers again.
* Round 2: 10 nets given 18 buffers.
* Round 3 (``flow/eco_electrical.tcl``): the scan output gates' enable
  (``electrical2_179241``, 0.847 ns at ss across 926 um) split into two buffers, one for
  the four loads at (174.0, 533.1) um and one for the two at (973.7, 627.2) um. Sign-off's
  worst slew at ss is then 0.671 ns against 0.75 ns, on lane 5's macro pin ``addr1[5]``.

Job targets of release 2.0 on this base (``make layout-checks``): SRAM nets of lanes 0 to
5 50,818, 48,737, 45,397, 45,689, 43,681 and 45,352 um (lanes 0 and 1 over 46,000 um);
143 delay cells, 3 of them over 0.5 ns at ss on a path within 1.5 ns of the WNS
(``hold9120``, ``hold8759``, ``hold8760``); every lane's centroid inside its macro's
x-range and in its half of the channel; the longest lane clock net 360 um (lane 5, 1.52
times its half-perimeter).

ECO revision
------------

Not built in this run (see above). Run T34's last leg ran the ECO stages on a base with
these MD5 sums (runs/t34-repair-candidate.rst).
