T15: the new flop's leaf keeps its wire and gains a branch
===========================================================

Run T15 rebuilt the ECO revision on run T9's base databases with the ECO stage that adds
``flow/leaf_branch.py`` to run T13's FIXED clock wires, from the patch stage to
sign-off, on CPUs 0 to 7 (8 threads). Like T10 and T13, it did not build the base again.
It is a trial of the change, not a release run. Release 1.0 (run T14) was built from
commit 87ca549, which does not have this change.

The leaf
--------

In run T13 every clock net kept its base wire but the new flop's leaf,
``clknet_leaf_195_clk_regs``, which the detailed router routed again whole. The trials of
T13 show why: the router routes a net either whole or not at all. A net that has a wire
keeps it, and a pin of that net without a wire stays open.

So the patch stage now gives the leaf its base wire back, FIXED, and routes only the
branch, as a net of its own in a scratch copy of the database:

* The branch net joins the new flop's clock pin and a block pin drawn on the leaf's
  met2 or met3 wire at its point nearest the flop. The block pin is as wide as the wire
  and lies on the manufacturing grid.
* The branch gets guides over the routing cells between the two pins, on li1 to met3.
* The router's first iteration routes it. It also routes the nets that the patch left
  without wires, and those results are thrown away with the scratch copy.
* The only markers allowed on the branch are where its pin overlaps the leaf's wire. The
  router cannot clear them, and they disappear once the two are one net. Any other
  marker on the branch stops the stage.
* The branch's wire is appended to the leaf's, the stream is checked to be the base
  wire followed by the branch, and the leaf stays FIXED. Keepouts over its met1 wires
  are added to the others.

A first form of the trial ended the branch on the clock pin of the leaf's nearest
register instead. Its via then stood beside the leaf's own via on that pin, with metal
and cut spacing markers that would stay once both were one net. A block pin on the
leaf's wire makes the branch overlap the wire instead.

Result
------

The patch stage's report (``build/rse_eco/reports/eco_patch.txt``):

::

    clock net clknet_leaf_195_clk_regs: base wire kept (FIXED), branch of 8.74 um routed
    from u_regs.cfg_in_time_weight_reg/CLK to its met3 wire at (1252.390, 494.020);
    scratch route markers: 449, 2 where the branch meets the leaf

The ECO stages took 42 minutes (11:33 to 12:15). The patch stage took 815 s, with the
scratch route, and the first routing pass 305 s (771 markers after its first iteration,
0 after its fifth). The repair stage gave one FIXED clock wire back after global routing, as in
T13.

``scripts/clock_wires.py`` on the final database passes: 1 of the 514 clock nets differs
from the base, the allowed leaf. It keeps every one of its 63 base shapes and gains 10
(met1 3, met2 1, met3 3, vias 3), 8.74 um, from 223.21 to 231.95 um.

The clock arrivals at ss lie 0.000 to 0.013 ns later than the base's in every group
(T13: 0.000 to 0.012 ns). Setup +0.620 ns at ss and hold +0.099 ns at ff
(``final_wns.txt``). ``scripts/eco_report.py`` counts 148 added, 26 removed, 12 resized and
11 moved, as in T13.

``make signoff-eco`` (``signoff run signoff/rse_eco.toml``, without ``--record``): 30 checks
passed, DRC, LVS, ``frozen``, ``equiv`` and ``antenna`` among them, and ``record`` failed
alone, so the revision is not signed off in this run:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1800, recorded as 1798 (within 0.02)
    SIGNOFF FAIL rse_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` holds the ECO figures of run T10 (1,798 excepted endpoints, 17,773
timed). T15's netlist differs from T13's by one antenna diode more (``ANTENNA_1889``) and
one repair buffer fewer, and counts 1,800 excepted and 17,774 timed endpoints. The figures
were not renewed here, since the file carries the release run's figures; a release run
of this ECO stage renews them with ``--record``.
