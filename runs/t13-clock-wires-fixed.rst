T13: the clock wires held as FIXED wires
========================================

Run T13 rebuilt the ECO revision on run T9's base databases with the ECO stage of commit
87ca549, from the patch stage to sign-off, on CPUs 8 to 14 (8 threads) beside the release
runs. Like T10, it did not build the base again: the ECO starts from T9's
``5_3_electrical.odb`` (MD5 5950f39e802b72d96d62d4b77e034d85). It is a trial of the
change, not the release run.

Why the clock wires changed
---------------------------

In run T10, 14 of the 514 clock nets ended with other wires than the base's. The trials
below read the ECO's first routing pass (``flow/detail_route.tcl`` on T10's
``5_1_patch.odb``, 7 threads) with ``scripts/clock_wires.py`` against the base.

=================================================================  =========================  ============================
trial                                                              clock nets that differ     markers, last iteration
=================================================================  =========================  ============================
as in T10 (clock nets without non-default rules)                   9                          0 after 5 iterations
``set_dont_touch`` on the 513 clock nets but the new flop's leaf   9                          0 after 5 iterations
FIXED wires on the 512 clock nets that had a wire                  2 (both without a wire     9 shorts, stopped after
                                                                   in ``5_1_patch.odb``)      7 iterations
the same, with the base wires of those two nets copied back,       0, but the new flop's      87, stopped after
the leaf's as an ordinary (ROUTED) wire                            clock pin was left open    3 iterations
=================================================================  =========================  ============================

What the trials show:

* The detailed router ignores ``dont_touch`` on a net.
* It does not rip up a net whose wire is FIXED: it reads such a net as fixed and routes
  the other nets around it.
* With the clock wires fixed, 9 shorts on met1 stayed between fixed clock wires and the
  pins of five new cells (``eco_118``, ``eco_108``, ``eco_37``, ``eco_24``, ``eco_47``),
  which legalization had put under the clock wires. Where the clock wires can move, the
  router clears such spots by moving them, which would explain most of T10's 13 changed
  nets (not traced net by net).
* Two clock nets had no wire in ``5_1_patch.odb`` at all. One is the new flop's leaf. The
  other is lane 1's ``clknet_leaf_37``: the patch stage's repair resized a register on
  it and then gave the register back its master, and the global router's incremental
  mode removes the wires of every net whose instances changed.
* The router does not route a pin of a net that already has a wire. With the leaf's base
  wire copied back, the new flop's clock pin stayed open.

The change (commit 87ca549)
---------------------------

* ``flow/wire_type.py`` writes a net's wire again with another wire type. The stored
  stream is checked to be equal but for the type bits of its path ops.
* At the end of the patch stage, every clock net but the touched one gets its base wire
  back if the global route removed it (1 net), and then a FIXED wire (513 nets).
* Before legalization, the patch stage puts soft placement blockages over the met1 wires
  of those nets, grown by 0.2 um: 34,919 boxes with the property ``clock_keepout``. While
  cells are legalized or diodes placed, ``flow/clock_hold.tcl`` gives them hard copies,
  and removes the copies afterwards. This is needed because ``check_placement`` counts a
  cell under a hard blockage as outside the rows, and the database cannot make a soft
  blockage hard again. The ECO's last electrical round removes all of them.
* The ECO's later stages run ``clock_wires_restore`` after each incremental global
  route. It gives a FIXED clock wire back from the stage's input database if the global
  router removed it: one net in the repair stage. If a FIXED clock wire became another
  wire, the stage stops.
* ``flow/electrical.tcl`` is shared with the base. There, both procedures find no
  keepout and no FIXED wire, and change nothing.
* The new flop's leaf is routed again whole, as before.

Result
------

The ECO stages took 40 minutes (10:09 to 10:49), on 7 cores shared with a release run:

===================  ============  ===========================================
stage                seconds       note
===================  ============  ===========================================
patch                436           keepouts 34,919; 513 FIXED clock wires
route                314           766 markers after the first iteration, 0 after the fifth
repair               354           4 cells added; 1 FIXED wire given back
electrical round 1   305
electrical round 2   278
electrical round 3   336
extraction (all)     194
finish, GDS, views   159
===================  ============  ===========================================

``make signoff-eco``: **SIGNOFF PASS rse_eco, 31 passed** (``lock`` and ``record``
included; not applicable: rebuilt, levels, faults). Setup +0.620 ns at ss, hold
+0.099 ns at ff. Sign-off's ``frozen`` check counts 148 cells added, 26 removed, 12
resized and 11 moved. ``scripts/eco_report.py`` gives the same counts. No antenna diode
was added this time (T10 added 12), so its count needs no correction.

``scripts/clock_wires.py`` (``build/rse_eco/reports/clock_wires.txt``) finds 1 of the 514
clock nets different from the base: the new flop's leaf ``clknet_leaf_195_clk_regs``.
It was routed again whole: 36 of its 63 shapes were removed and 45 added, and its length
went from 223.21 to 237.17 um. The check still fails, since that net should keep its
base wires and only gain a branch. Every other clock net keeps its base wires exactly.

The clock arrivals at ss (``scripts/clock_latency.tcl``) lie 0.000 to 0.012 ns later
than the base's in every group of registers (minimum, mean and maximum). Lane 1 and the
SRAM clock pins have the largest shift. With the clock wires unchanged, that shift comes
from the extracted loads of the nets (new wires beside them) and from the new flop's pin
on the leaf. In T10 the range was -0.010 to +0.016 ns.
