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
-j2 signoff`` signed off the base revision and went on with the ECO stages until it
was stopped in the ECO's first electrical round. A third ``make -j2 signoff`` in the
same folder took the ECO stages on from that round, passed the base revision again and
failed the ECO revision's sign-off on slew and load alone. Commit cf21c7e added a third
electrical round for the ECO, which no earlier stage uses, and a fourth ``make -j2
signoff`` passed both revisions. A stage reruns only when the content of its inputs
changes, so every stage is what a clone of commit cf21c7e builds, but no clone of
cf21c7e has been built from an empty folder in one go. The figures below come from the
fourth run unless a paragraph says otherwise.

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

==============================  =========
stage                           seconds
==============================  =========
ECO synthesis                   44
cone copy (``5_1_patch``)       480
routing of the changes          3,830
repair on extracted wires       2,987
electrical repair, round 1      4,793
electrical repair, round 2      3,245
electrical repair, round 3      1,310
finishing and views             about 170
==============================  =========

The cone copy found 223 changed endpoints and one new register, copied 1,780 cells and
swept 1,291, put ``u_regs.cfg_in_time_weight_reg`` on ``clknet_leaf_195_clk_regs`` (12
sinks before) and in chain 3 between ``u_ingest.tag_next[1]_reg`` and
``u_ingest.tag_next[12]_reg``, and removed the wires of 758 nets. Its routing started
from 23,939 markers and ended clean. The repair (``flow/eco.tcl``) left, in the flow's
own figures, setup +0.608 ns at ss, hold +0.099 ns at ff, 53 pins over the slew limit
with 10% margin and 2 over their load limit; its routing stood at one met1 short for
about 20 iterations and ended clean. Electrical round 1 gave 19 nets 25 buffers, and its
antenna rounds 163 and then 19 diodes, each followed by a routing pass that started from
5,589 and 559 markers. Round 2 gave 8 nets 9 buffers; routing the 17 nets it touched
started from 2,145 markers. Most of the ECO's time goes to these passes, because the
copied cells sit in the dense channel.

First ECO sign-off
~~~~~~~~~~~~~~~~~~

The third run's sign-off of the ECO revision passed 29 checks and failed ``electrical``:

::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 15 pins over; worst scan_out_gate_6/B 0.7645 ns (at most 0.75)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst
           u_engine.g_lane[2].u_lane.u_hist.u_macro/dout1[23] 27.78 fF (at most 27.56)

The 15 pins are the loads of one net, ``scan_mode`` behind round 1's and round 2's
buffers: 1,253 um of wire from a buf_8 to the six core ``scan_out`` gates, the reset
bypass gates and their diodes, spread over 900 um on both sides of the driver. Rounds 1
and 2 place their buffers on the line from the driver to the loads' centre, which here
lay 69 um from the driver, so round 2's buffer changed nothing. The SRAM read pin drives
114 um to a copied flop. On the database after round 2, with the flow's own extraction, OpenSTA
disagreed with itself::

    report_check_types -max_capacitance -verbose
    Pin u_engine.g_lane[2].u_lane.u_hist.u_macro/dout1[23] ^ (corner ss_100C_1v60)
    max capacitance    0.03
    capacitance        0.03
    Slack             -0.00 (VIOLATED)

    report_net -corner ss_100C_1v60 -digits 5
    Total capacitance: 0.02760-0.02778

while ``report_check_types -max_capacitance -violators``, from which flow/electrical.tcl
takes its capacitance misses, listed nothing and ``sta::max_capacitance_violation_count``
gave 0. Why the list leaves this pin out was not traced in the timer.

Third electrical round
~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_electrical.tcl`` runs on the wires extracted after round 2. A net over 95% of
the slew limit is cut across its loads' longer side into slices of at most 400 um, each
slice gets a buf_8 at the centre of its gates, and on each side of the driver the
buffers form a chain outwards. Each SRAM output whose net's total load, from the net
report, is over 95% of its limit gets a buf_4 beside the pin. A dry run on the failed
database listed what the round then did::

    electrical_3_nets.txt
    u_engine.g_lane\[0\].u_lane.u_hist.u_macro/dout1[23]  26.46 fF of 27.56 fF, buffer at (900.5, 702.5)
    u_engine.g_lane\[2\].u_lane.u_hist.u_macro/dout1[20]  26.95 fF of 27.56 fF, buffer at (1429.7, 702.3)
    u_engine.g_lane\[2\].u_lane.u_hist.u_macro/dout1[23]  27.78 fF of 27.56 fF, buffer at (1448.6, 701.5)
    electrical2_19515  sky130_fd_sc_hd__buf_8  0.764 ns, loads across 884 um: 6 loads at (1131.7, 445.3),
                       4 loads at (1899.0, 556.4), 5 loads at (1490.7, 493.9)

Six buffers and 10 nets to route again; the routing started from 148 markers, ended
clean, and the antenna check found nothing. The flow's final report then listed no pin
over a limit.

Sign-off
~~~~~~~~

The fourth run's sign-off of the ECO revision: SIGNOFF PASS, 30 checks passed.

=======================================  ==========================  ==========================
figure                                   base revision               ECO revision
=======================================  ==========================  ==========================
setup slack, ss                          +0.621 ns                   +0.622 ns
hold slack, ff                           +0.099 ns                   +0.098 ns
worst slew, ss                           0.663 ns                    0.663 ns
worst SRAM read load                     27.06 fF                    25.11 fF
clock-pin slew, tt                       96 ps                       99 ps
mean core_clk arrival, ss                3.151 ns                    3.097 ns
cells synthesized, placed                35,585, 41,806              35,305, 42,572
cell area                                317,301 um2                 320,552 um2
power, sustained workload                76.4 mW                     76.5 mW
instances moved against the base         --                          28 (goal at most 1,009)
frozen items changed                     --                          none but the listed flop
equivalence with the RTL's synthesis     4,199 registers proved      4,200 registers proved
scan chains shifted                      9 of 9                      9 of 9 (chain 3 of 514)
=======================================  ==========================  ==========================

Sign-off counted 1,834 cells added, 1,291 removed and 39 resized; scripts/eco_report.py
counts 2,057 instances added and 28 moved (0.06%). The two added counts were not
reconciled. At ss the ECO revision's clock arrivals are up to 0.43 ns earlier than the
base's (lane 1's flip-flops up to 3.88 ns against 4.31, the SRAM clock pins up to 4.49
against 4.92), though ``frozen`` found the tree's cells and connections unchanged. The
clock nets that the ECO touched were routed again. Their wire lengths, read from both
final databases, show where the time went:

=======================================================  ========  =======
clock net                                                base, um  ECO, um
=======================================================  ========  =======
``clknet_2_0__leaf_u_engine.g_lane[1].u_lane.lane_clk``  1,600.8   546.3
``clk_port9470`` (clock port to the roots)               1,121.9   983.3
``sram_clk_68884``                                       874.7     1,105.8
=======================================================  ========  =======

The base's lane 1 leaf net, with 9 pins, detours over three times the length of the
ECO's route. Over all 514 clock nets the ECO has 732 um less wire.

Release bars
~~~~~~~~~~~~

``signoff run signoff/rse.toml --release`` and the same for ``signoff/rse_eco.toml``,
each with its own ``--out``, then ran on the same databases: SIGNOFF PASS with 30 and
31 checks, ``record`` included (every figure within its band of runs/signoff.csv). The
pending row for design review case S4 is the project's own and judges nothing.

The ECO's final database has MD5 sum d7b787733c22831d37c162639a56fee4 and the base's
64da1ac5eebba697d8aa27936a4b955d, for comparison with a later rebuild.
