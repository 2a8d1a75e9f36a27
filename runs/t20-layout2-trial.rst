T20: base layout 2 built to sign-off (trial)
============================================

Run T20 is trial T19w (runs/t19-seeded-placement.rst) continued through the whole base
flow and sign-off: ``make -j2 signoff BASE_LAYOUT=2 CPUS=0-7 SIGNOFF_CORES=7
GRT_ALLOW_CONGESTION=1`` in a copy of commit 2799b82, after its placement, clock tree
and global route had been built with ``CPUS=8-11`` (every OpenROAD run at 8 threads, as
open.tcl sets). ``GRT_ALLOW_CONGESTION=1`` changes nothing in a route that ends with no
overflow, as both of T20's did. It was a trial, not a release: no ``--record``, no
clean folder (the synthesis and floorplan came from the same folder's earlier runs,
with the same stamps), and the ECO's move goal still stands at run T9's 1,009.

Sign-off of the base revision
-----------------------------

``SIGNOFF FAIL rse``: 28 checks passed, ``electrical`` and ``record`` failed.

* ``electrical``: one pin over the slew limit in both modes at ss,
  ``u_engine.g_lane[1].u_lane.u_hist.u_macro/din0[15]``, 0.8687 ns against 0.75 ns.
  The net (1,006 um of wire) runs from a buf_8 that the second electrical round put in
  the channel at (810, 427) um, down the gap west of lane 1's macro and along the
  south strip to the pin on the macro's south edge at (770, 16) um, and carries 47
  antenna diodes that the antenna rounds added at the gap's foot. The flow's own final
  report shows the same miss (0.87 ns), so the electrical rounds saw it and their
  buffer did not cure it.
* ``record``: the figures differ from release 1.1's record, as a new layout's must:
  excepted endpoints 1,742 against 1,798 and wire 1,855,800 um against 1,818,500 um.
  A release run renews the record.

Figures from sign-off's report of T20 beside run T9's (release 1.1 keeps T9's base):

==========================================  ==================  ==================
figure                                      T9                  T20
==========================================  ==================  ==================
setup slack, ss, func                       +0.621 ns           +0.672 ns
hold slack, ff                              +0.099 ns           +0.085 ns
power, sustained workload                   76.41 mW (T14)      76.82 mW
wire length                                 1,818,500 um        1,855,800 um
cell area                                   not compared here   317,270 um2
==========================================  ==================  ==================

runs/t20-worst-paths.txt holds the worst path of each mode and corner from the base's
sign-off reports, written by ``scripts/path_excerpts.py build/signoff/rse``. The worst
setup path lies inside the seed unit, ``seed_sx[17]`` to ``seed_sx[35]``:
34 stages of the candidate comparison (``cand_ok_q``, ``cand_close_q``) and no delay
cell. Setup after the clock tree was +1.623 ns on estimated wires; after detailed
routing it was -1.605 ns (route repair's report before repair), and the route repair
brought it back. The paths that set T9's slack, through the delay cells ``hold9417``
and ``hold9398``, have no counterpart here (delay cells below).

Targets of the base layout, against run T9
------------------------------------------

Wire by group from ``scripts/unit_wires.py`` on T20's final database:

=========================  ==========  ==========  ==========
group                      T9, um      T20, um     target
=========================  ==========  ==========  ==========
hit broadcast              31,724      23,110      recorded
seed load                  145,194     159,796     recorded
peak gather                10,212      22,460      recorded
gather to the comparison   14,306      26,667      recorded
SRAM nets, lane 0          52,929      51,737      46,000
SRAM nets, lane 1          57,714      48,625      46,000
SRAM nets, lane 2          47,968      48,873      46,000
SRAM nets, lane 3          47,716      44,675      46,000
SRAM nets, lane 4          43,391      43,119      46,000
SRAM nets, lane 5          43,388      43,550      46,000
=========================  ==========  ==========  ==========

* Every lane's centroid lies inside its own macro's x-range and in its macro's half of
  the channel: lanes 0 to 5 at (1,026, 648), (948, 492), (1,545, 635), (1,581, 474),
  (1,951, 633) and (1,953, 491) um (``runs/t20-placement-units.png``).
* Lanes 3, 4 and 5 meet the 46,000 um target; lanes 0, 1 and 2 miss it (51,737, 48,625
  and 48,873 um). Lane 0's longest connection is ``addr1[6]`` at 2,962 um: the macros'
  second-port pins face away from the channel, and the wire wraps round the macro
  through a gap wherever the lane sits.
* The peak gather doubles, because the lanes now spread over the whole channel and the
  decision unit sits in its east half; the hit broadcast shrinks by a quarter. The
  worst setup slack of each group's paths was not taken.
* Delay cells (``scripts/delay_cells.tcl`` and ``.py`` on T20's extracted views): 128
  dlygate4sd3_1 against 169. Two are over 0.5 ns on a path within 1.5 ns of the WNS,
  ``hold8558`` (1.123 ns, setup +0.878 ns through it, for ``u_ingest.word_q[31]``)
  and ``hold8559`` (1.103 ns, +1.109 ns, ``u_ingest.word_q[30]``), both on hit data
  input paths; in T9 five are, the first two ``hold9417`` and ``hold9398`` for lane 1's
  ``centre_y[0]`` and ``centre_x[3]``.
* Clock (``scripts/clock_latency.tcl`` on the final views): at ff the lanes' mean
  arrivals lie between 1.159 and 1.254 ns against 1.180 ns for the 2,453 ungated
  registers (1.109 to 1.242 ns); in T9 lane 1's reached 1.559 ns and its mean
  1.428 ns. No lane clock net detours: the longest of the 229 is 373 um (a branch of
  lane 0's tree), and the worst ratio of routed wire to the pins' half-perimeter is
  2.25 (a 116 um leaf), where T9's lane 1 and lane 0 leaves spanned 498 and 591 um
  and took 1,601 and 1,676 um. The cause of T9's detour was lane logic spread east of its macro with
  one leaf buffer left near the macro; with the lanes in front of their macros the
  builder makes no such leaf. The tree itself is unchanged.
* The base electrical rounds read each SRAM output's load from the net report
  (``SRAM_LOADS=1``): the first round added ``u_ingest.u_hit_list.u_macro/dout1[8]``
  (26.42 fF of 27.56 fF) and ``dout1[26]`` (25.00 fF) to its list.
* Power is 0.32 mW over the 76.5 mW target, with 2% more wire than T9.

Stage times
-----------

==================  ==========  ==========
stage               T16, s      T20, s
==================  ==========  ==========
synthesis           43          43
global placement    497         1,135 (CPUs 8 to 11)
global route        133         944 (CPUs 8 to 11)
detailed route      4,075       3,286
route repair        834         1,170
antenna             1,922       1,457
hold repair         502         957
electrical rounds   945 + 393   621 + 388
==================  ==========  ==========

The ECO revision on T20's base
------------------------------

``make signoff-eco`` in the same folder (CPUs 0 to 7) after the base's sign-off had
stopped ``make -j2``. ECO stage counts (``scripts/eco_report.py``): 157 added, 26
removed, 13 resized, 11 moved, 0.02% of the base. The 120 added cells of the lanes lie
64.2 um from their lane's centroid on average and 159.1 um at most (release 1.1: lane
0's 81 to 125 um, lane 1's 161 to 229 um). ``scripts/clock_wires.py`` passes: the new
flop's leaf ``clknet_leaf_181_clk_regs`` keeps its 70 base shapes and gains 6
(1.63 um). The move goal was not changed; T20's start database holds 50,419
placed instances, 2% of which is 1,008.

Sign-off of the ECO revision: ``SIGNOFF FAIL rse_eco``, 27 checks passed, ``routing``,
``lvs``, ``electrical`` and ``record`` failed (``frozen``, ``goals``, ``equiv`` and
``rtl`` passed). Setup +0.672 ns, hold +0.085 ns, 76.84 mW, wire 1,863,500 um.

* ``electrical``: the base's slew miss at lane 1's ``din0[15]`` (0.8556 ns); the ECO's
  third electrical round did not cure it either.
* ``routing`` and ``lvs``: the leaf branch shorts into the new flop. The router's
  checker finds 4 met1 shorts between ``clknet_leaf_181_clk_regs`` and
  ``u_regs.cfg_in_time_weight_reg`` at y = 483.31 um, and LVS one short of the leaf
  with the flop's internal net ``a_27_47#`` at (1,151.38, 482.80) um. In release 1.1
  the same stage routed its branch clean; here the branch (``flow/leaf_branch.py``,
  routed in a scratch copy and appended to the leaf's wire) crosses the flop's own
  met1, which the scratch route did not see.

Open after T20
--------------

* The slew miss at lane 1's ``din0[15]``: the net must be buffered nearer its pin, or
  protected without a string of diodes, before layout 2 can sign off.
* Setup +0.672 ns against the +1.0 ns target, limited by the seed unit's candidate
  logic, not by a delay cell; SRAM nets of lanes 0 to 2 over 46,000 um; power 76.82 mW
  over 76.5 mW.
* The ECO revision's leaf branch short into the new flop (``flow/leaf_branch.py``).
* The move goal of 1,008 for the new base, and the clean release run.
