T22: release run of the release 2.0 candidate (base SIGNOFF FAIL)
==================================================================

Run T22 was the release run of commit 301321f on the branch ``rel20``: commit a31afaa
(base layout 2 with far-edge buffering, the route repair's setup margin of 1.1 ns and
the new flop's leaf keepout) with base layout 2 made the default and the ECO's move
goal set to 1,008. A clone of the commit in a new folder, with ``build/`` linked to an
empty folder, ran once and without interruption:

::

    make -j2 signoff SIGNOFF_ARGS=--record

The flow ran on 8 threads pinned to CPUs 0 to 7, sign-off on its default 12 workers. It
started at 10:28:53. For its first ten minutes a ``make ci`` check of the same commit
also ran on CPUs 0 to 7 (its stages pin CPUs 0 to 7 unless told otherwise) and was
stopped; the global placement time below includes that. Trials T23 and T24 shared the
machine on CPUs 8 to 14. The base's sign-off ended at 13:18:27 with SIGNOFF FAIL, and make
stopped after the ECO's detailed route: 10,174 s. Release 2.0 is not made by this run.

Base revision
-------------

``SIGNOFF FAIL rse: 28 passed; failed: electrical``. ``record`` was not applicable
(``--record``).

* ``electrical``: 2 pins over the slew limit at ss in both modes,
  ``u_engine.g_lane[1].u_lane.u_hist.u_macro/din0[22]`` at 0.8402 ns and ``din0[20]``
  at 0.8009 ns, against 0.75 ns. The flow's final report shows the same two.
* ``din0[22]`` sits on lane 1's macro's south edge at (810.7, 15.7) um. The first
  electrical round buffered its net along the way through the west gap, as
  ``FAR_EDGE`` intends: a buf_8 in the gap's repeater rows at (542.4, 13.9) um. But the
  net also carried 53 antenna diodes, which the antenna stage had put at the legal sites
  nearest the pin, in the channel directly above the macro at x = 789 to 836 um and
  y = 416 to 441 um, and the round handed them to that buffer with the pin. The buffer's
  net therefore runs along the south strip to the pin and round the macro again to the
  diodes: 1,037 um of wire (met1 213, met2 466, met3 348, met4 10 um) after the second
  round's buffer, which the legalizer also put in the gap's rows. ``din0[20]`` is the
  same case. In trial T21e on run T20's databases the far-edge pins happened to have
  their diodes beside the gap (lane 1 ``din0[15]``: 321 um), and every slew passed.

Figures from sign-off's report (base), beside run T9's (releases 1.0 and 1.1) and trial
run T20's:

==========================================  ==============  ==============  ==============
figure                                      T9              T20             T22
==========================================  ==============  ==============  ==============
setup slack, ss, func                       +0.621 ns       +0.672 ns       +1.044 ns
hold slack, ff                              +0.099 ns       +0.085 ns       +0.070 ns
power, sustained workload                   76.41 mW (T14)  76.82 mW        76.78 mW
clock power                                 10.46 mW        10.62 mW        10.61 mW
wire length                                 1,818,500 um    1,855,800 um    1,857,200 um
cell area                                   317,300 um2     317,270 um2     317,830 um2
clock-pin slew, tt                          96.2 ps         not compared    102.9 ps
port registers from the mean, core_clk ss   0.331 ns        not compared    0.203 ns
==========================================  ==============  ==============  ==============

The worst setup path at ss is inside the seed unit, ``u_seed.seed_sy[25]`` to
``seed_sx[35]`` (``scripts/group_slack.tcl``, below). The route repair's 1.1 ns margin
took setup from +0.729 ns before it to +1.124 ns on the stage's own estimate; the
antenna rounds took it to +0.917 ns and the final figure is +1.044 ns.

Job targets of base layout 2
----------------------------

Each figure is from the run's own reports: ``scripts/unit_wires.py`` and
``scripts/group_slack.tcl`` (commit 35de374, run after the run on its final base database
and the ss view's parasitics), ``scripts/clock_latency.tcl`` and
``scripts/delay_cells.tcl`` (the run's ``make layout-checks``).

* Lane centroids: (1,026.0, 647.9), (948.1, 491.9), (1,545.2, 634.8), (1,581.2, 474.2),
  (1,951.1, 633.1) and (1,952.5, 491.3) um, each inside its own macro's x-range
  (lanes 0 and 1: 608 to 1,088 um; 2 and 3: 1,156 to 1,645 um; 4 and 5: 1,705 to
  2,185 um) and in its macro's half of the channel (north above y = 558 um).
* SRAM nets: 50,867, 52,473, 50,221, 43,716, 42,588 and 44,057 um for lanes 0 to 5
  (target 46,000; T9: 52,929, 57,714, 47,968, 47,716, 43,391, 43,388 um). Of these,
  35,423 to 41,371 um end at the 41 pins on each macro's far edge (din0, wmask0, four
  addr1 bits, addr0[0], on the die-edge side); lane 1's far-edge share holds the two
  wrapped nets above.
* Hit broadcast 22,700 um (T9: 31,724); peak gather 22,378 um to the first decision
  cell and 26,568 um up to the peak comparison (T9: 10,212 and 14,306 um).
* Worst setup slack at ss of the paths through each group (T9 in brackets): hit
  broadcast +8.279 ns (+6.755), seed load +1.044 ns (+0.621, the seed unit's own
  worst path, which ends on a seed register that the lanes load), peak gather +3.325 ns
  (+4.763, lane 0 to ``pair_bin[0][1]``), gather to the comparison +3.325 ns (+4.763),
  pair registers +5.706 ns (+5.295). The worst SRAM path is +2.218 ns (+2.329), from the
  hit list's ``dout1[14]`` to the issue loop; each lane's read path is +2.428 to
  +2.956 ns.
* Clock arrivals at ff (T9 in brackets): ungated core registers 1.129 to 1.255 ns, mean
  1.196 (1.102 to 1.236, mean 1.175); lane means 1.261, 1.244, 1.254, 1.194, 1.175 and
  1.199 ns (1.363, 1.428, 1.377, 1.188, 1.111, 1.208); SRAM clock pins 1.278 to
  1.619 ns (1.204 to 1.788). At ss the lane means are 3.203 to 3.464 ns against an
  ungated mean of 3.217 ns.
* Delay cells: 121 dlygate4sd3_1 (T9: 169). Two are over 0.5 ns on a path within 1.5 ns
  of the WNS, ``hold8558`` (1.123 ns) and ``hold8559`` (1.106 ns) on the hit data
  inputs ``u_ingest.word_q[31]`` and ``word_q[30]``; no delay cell sits on a lane's path.
* Power 76.78 mW against the 76.5 mW target; 0 global route overflow.

Stage times
-----------

==================  ==========  ==========  ==========
stage               T16, s      T20, s      T22, s
==================  ==========  ==========  ==========
synthesis           43          43          42
global placement    497         1,135       801 (shared for ten minutes)
global route        133         944         359
detailed route      4,075       3,286       2,402
route repair        834         1,170       655
antenna             1,922       1,457       1,675
hold repair         502         957         1,110
electrical rounds   945 + 393   621 + 388   905 + 681
==================  ==========  ==========  ==========

ECO revision
------------

The ECO's stages ran beside the base's sign-off until make stopped: the patch (972 s)
and its detailed route (271 s, 0 violations). The new flop
``u_regs.cfg_in_time_weight_reg`` stayed off its leaf's met1 wire, and the branch's
scratch route converged at the four markers where the branch meets the leaf; the branch
is 8.27 um long.

After the run, ``make signoff-eco CPUS=0-7 SIGNOFF_CORES=7`` in the same folder continued
the ECO stages (1,567 s). They are not part of the release run.

* ``make eco-checks`` stopped at ``scripts/clock_wires.py``: lane 1's leaf
  ``clknet_leaf_35_u_engine.g_lane[1].u_lane.lane_clk`` changed 16 of its 57 shapes. In the
  ECO's second electrical round the antenna repair put 19 diodes for lane 1's two
  wrapped ``din0`` nets and left the leaf without a wire (0 um in
  ``5_4_electrical.odb``); the third round, whose start is that database, routed it
  afresh. Commit a534f8a gives such a wire back after each antenna repair and stops the
  stage if one is still lost; that second round again on this folder's
  ``5_4_electrical_1.odb`` (trial T25) gave the leaf's wire back once, and
  ``clock_wires.py`` then passes (only the new flop's leaf differs, by its 11 added
  shapes).
* The flow's final report of the ECO revision: setup +1.042 ns at ss, hold +0.070 ns at
  ff, and the base's two slew misses (``din0[22]`` 0.92 ns, ``din0[20]`` 0.87 ns).
* ``scripts/eco_report.py``: 185 added, 26 removed, 14 resized and 11 moved, 0.02% of the
  base's 50,539 instances.
* ``signoff run signoff/rse_eco.toml --only routing,lvs,frozen,goals,equiv``: routing,
  lvs, frozen and equiv passed, so the new flop's clock branch no longer shorts into it
  (run T20's ECO failed routing and lvs there). ``goals`` failed only on the figures of
  checks that a partial run does not run (the bench's interval and latency, the die
  area); ``cells_moved`` passed at 11 against the goal of 1,008. The whole ECO sign-off
  was not run.

The base's start database holds 50,539 placed instances, so 2% is 1,010; the goal of
1,008 came from run T20's 50,419.
