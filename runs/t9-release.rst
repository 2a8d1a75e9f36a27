T9: release run
===============

Run T9 is the run meant for release 1.0: one clean clone of the repository, built and
signed off by ``make signoff`` on 8 threads (CPUs 0 to 7), with ``make -j2`` so that the ECO stages ran
beside the base revision's sign-off. The clone started at commit 9463214 with ``make
hold_repair``. The commits that add the electrical repair and the ECO stage (c52cedc,
624209b, 34c3213) reached the clone while detailed routing ran, before any stage they
change, and ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` followed. Its
base sign-off failed only on the two pending rows that nothing failed under any more;
commit fa54214 removed them, commit 8593ba6 recounted the ECO goal, and a second ``make
-j2 signoff`` signed off the base revision and went on with the ECO stages, which had
not finished when the run ended. A stage reruns only when
the content of its inputs changes, so every stage is what a clone of commit 8593ba6
builds. The figures below come from that second run unless a paragraph says otherwise.

Every stage up to the repair after the antenna rounds is run T7's: ``5_3_repair.odb``
of both runs has the same MD5 sum (5b08d21a8b81fc0af951aae558ac92ac), so the flow
repeats exactly at 8 threads.

Base revision
-------------

==========================  =========
stage                       seconds
==========================  =========
synthesis                   42
global placement            610
global route with repair    182
detailed route              4,871
post-route repair           806
antenna rounds              1,920
repair after the antennas   571
electrical repair, round 1  1,013
electrical repair, round 2  416
finishing and views         171
==========================  =========

Detailed routing and the antenna rounds ran slower than in run T7 because trial runs of
record T8 and of the ECO stage used the other seven cores at the same time.

The electrical repair started from 111 pins over the slew limit at ss and one over its
load limit, as in run T7. Round 1 gave 41 nets 50 buffers and the clock port its
clkbuf_16 and routed 93 nets again; round 2 gave 5 nets 5 buffers and routed 10.

::

    electrical_2_before.txt
    corner         setup wns        tns    hold wns        tns
    ss_100C_1v60       0.621      0.000       0.346      0.000
    tt_025C_1v80       3.358      0.000       0.160      0.000
    ff_n40C_1v95       4.291      0.000       0.099      0.000
    slew violations        0
    capacitance violations 0

Sign-off of the base revision: SIGNOFF PASS, 29 checks passed, after the first ``make signoff`` had failed only on the two pending rows. The worst slew is 0.663 ns at ss (an
SRAM address pin), the worst load 27.06 fF against 27.56 fF (an SRAM read pin), setup
+0.621 ns at ss and hold +0.099 ns at ff. The clock port's buffer moved the mean
``core_clk`` arrival at ss over all its clock pins (``scripts/clock_latency.tcl``) from
3.64 ns in run T7 to 3.31 ns, because the roots no longer see the 0.93 ns edge of the
long port wire.

ECO revision
------------

The run ended before the ECO revision was finished. The stages it completed:

==========================  =========
stage                       seconds
==========================  =========
ECO synthesis               44
cone copy (``5_1_patch``)   480
routing of the changes      3,830
repair on extracted wires   2,987
==========================  =========

The cone copy found 223 changed endpoints and one new register, copied 1,780 cells and
swept 1,291, put ``u_regs.cfg_in_time_weight_reg`` on ``clknet_leaf_195_clk_regs`` (12
sinks before) and in chain 3 between ``u_ingest.tag_next[1]_reg`` and
``u_ingest.tag_next[12]_reg``, and removed the wires of 758 nets. Its routing started
from 23,939 markers and ended clean. The repair (``flow/eco.tcl``) found 265 pins over
the slew limit and left, in the flow's own figures, setup +0.608 ns at ss, hold
+0.099 ns at ff, 53 pins over the slew limit with 10% margin and 2 over their load
limit; its routing started from 6,483 markers for 206 nets, stood at one met1 short for
about 20 iterations and ended clean. The first electrical round gave 19 nets 25
buffers; its antenna rounds found 75 nets, and the routing after their 163 diodes
started from 5,589 markers. The run ended in that round's second antenna round.

A trial of the ECO stage outside make-from-scratch (on the database of record T8's trial a) ran
the cone copy and its routing the same way and was stopped during its repair's routing,
which stood at four met1 spacing markers for over 30 iterations. Neither reached the
ECO revision's sign-off, so ``signoff/rse_eco.toml`` has been read by ``signoff
validate`` and by a function-only run (bench, mutants, coverage) but not judged on a
layout.
