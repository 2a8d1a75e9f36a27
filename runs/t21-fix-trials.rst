T21: trials of the layout 2 fixes on run T20's databases
========================================================

Three trials, each a stage run again by hand on a copy of run T20's databases (commit
2799b82, base layout 2) with the changed scripts of commit a31afaa, 8 OpenROAD threads
each. They decided what went into release 2.0's candidate; none is a release figure.

T21e: electrical rounds with FAR_EDGE=1
---------------------------------------

Both rounds of ``flow/electrical.tcl`` (``ROUND=1`` and ``2``, ``SRAM_LOADS=1``,
``FAR_EDGE=1``) on T20's ``5_3_repair.odb`` and its extracted wires, each round on the
wires extracted after the one before, then the three corners extracted again and the
state read in one session with every corner loaded (a script of the trial, as in the
stage's own before-report).

* Round 1 buffered the same 34 nets as T20's round 1. 17 of them are far-edge nets
  (gates in a macro's die-edge half, driver in the channel) and now get buffers on the
  way to the gap's top and one in the gap's repeater rows: 61 buffers in all against 38.
* Before round 2, on the new extracted wires: 0 slew and 0 capacitance violations at
  every corner (T20: 4 nets went to its round 2, and lane 1's ``din0[15]`` was left at
  0.869 ns by round 2's buffer, legalized to the channel's edge).
* Round 2 buffered one net (a round-1 buffer's output at 0.713 ns, over the round's
  0.675 ns margin).
* After both rounds: setup +0.669 ns at ss, hold +0.108 ns at ff, 0 slew and 0
  capacitance violations (T20 after its rounds: +0.667 ns, +0.109 ns, 1 slew violation).
  Lane 1's ``din0[15]`` is now driven over 321 um of wire from a buf_8 in the west gap's
  repeater rows at (547.0, 5.7) um; T20's net was 1,006 um from a buf_8 at the channel's
  edge at (812.4, 427.3) um. The antenna rounds still put 35 diodes on it (46 in T20).

T21k: ECO patch with LEAF_KEEPOUT=1
-----------------------------------

``flow/eco.py`` on T20's ``5_3_electrical.odb``, then ``flow/detail_route.tcl`` on its
output. In T20 the new flop ``u_regs.cfg_in_time_weight_reg`` was legalized at (1,145.86,
481.44) um, under its own leaf's base met1 wire from (1,146.02, 483.24) to (1,163.64,
483.38) um, since the keepouts over the base's clock wires left out the nets that the
patch touches; the ECO's router reported nothing, and sign-off's routing check found 4
met1 shorts there and LVS a short into the flop.

* With the leaf's base wire under keepouts too, the flop landed at (1,148.16, 519.52) um,
  and no met1 shape of the leaf overlaps it.
* The branch's scratch route, with its single iteration as in release 1.1, stopped the
  patch stage: the flop's clock pin now lay under a kept signal net's met1
  (``u_regs.late_count_q[15]_sky130_fd_sc_hd__inv_1_A_Y``), and the first iteration left
  that short. With ``BRANCH_ROUTE_ITERS=20`` the scratch route converged to the two
  markers where the branch's pin meets the leaf's wire, and the 35.95 um branch was
  grafted.
* The ECO's detailed route then ended with 0 violations. ``scripts/clock_wires.py``
  against T20's base: the leaf keeps its 70 shapes and gains 12 (161.41 um to
  197.36 um); no other clock net differs. (Run without ``--allow``, the script lists the
  leaf as a failure, as it must; the Makefile names the touched leaf.)

T21r: route repair with ROUTE_SETUP_MARGIN=1.1
----------------------------------------------

``flow/route_repair.tcl`` on T20's ``5_2_route.odb`` with its extracted wires, setup
margin 1.1 ns, then the three corners extracted and the state read as above; the same
state was read from T20's own ``5_2_repair.odb``.

=====================  =====================  =====================
after route repair     T20 (margin 0.05 ns)   T21r (margin 1.1 ns)
=====================  =====================  =====================
setup, ss              +0.721 ns              +1.050 ns
hold, ff               -0.015 ns              +0.010 ns
slew violations        44                     52
changes by the repair  no setup repair        13 resized, 1 buffer
nets routed again      218                    249
=====================  =====================  =====================

The slew violations at this point are those that the antenna, hold and electrical stages
after it clear (T20's run ended with one, the far-edge net above). The resizer read
setup +0.716 ns before its setup repair and +1.112 ns after, on the stage's wires.
