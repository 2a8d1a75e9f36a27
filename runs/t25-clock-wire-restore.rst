T25: the ECO's second electrical round with the clock wire restore (trial)
==========================================================================

In run T22's ECO stages (continued after the run), the second electrical round's antenna
repair put 19 diodes for lane 1's two wrapped ``din0`` nets and left lane 1's leaf
``clknet_leaf_35_u_engine.g_lane[1].u_lane.lane_clk`` without a wire; the third round
routed it afresh, and ``scripts/clock_wires.py`` failed.

Commit a534f8a calls ``clock_wires_restore`` after each antenna repair in
``flow/electrical.tcl`` and ``flow/eco_electrical.tcl``, and stops the stage if a FIXED
clock wire is still lost after the rounds. ``flow/electrical.tcl`` with ``ROUND=2`` and
``FAR_EDGE=1`` ran again by hand on T22's ECO ``5_4_electrical_1.odb`` and its extracted
wires, on 8 threads:

* ``clock wires: 527 FIXED clock wires held, 1 of them given back`` after the first
  antenna repair, none after the second, and the stage ended without error.
* ``scripts/clock_wires.py`` against T22's base ``5_3_electrical.odb``, with the new
  flop's leaf allowed: PASS; 1 of 527 clock nets differs, the new flop's leaf, by 11
  added shapes and none removed.

The later stages and sign-off were not run on this trial.
