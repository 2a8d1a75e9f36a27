T31: the base with the spare outputs kept free (trial)
======================================================

Run T31 built the base of commit 5044450, in which every spare gate's output has a met1
obstruction over its largest li1 shape and the spare is FIRM, with ``make finish
SPARES=1 DECAP=1 GRT_ALLOW_CONGESTION=1 CPUS=8-11``. Synthesis, floorplan, power grid
and global placement came from trial T28's folder (T27's global placement, as there).
The stages ran beside other runs on 4 CPUs, the detailed route on 7 from its second
iteration, always with 8 threads, so their times say little and the databases will not
repeat at 8 CPUs.

* ``build/rse/reports/spares.txt``: 539 spares as in T28, and 412 met1 obstructions.
  The first try stopped in detailed placement (DPL-0011, padding check): a FIRM tie
  cell had lost its one-site padding to a port buffer legalized beside it. Commit
  5044450 keeps the ties movable and makes only spares with a reserved output FIRM.
* Both global routes ended with overflow on met3 (90 and 66 in the congestion table,
  two routing cells of overflow 1 in the report: the port gap's pin row at x = 1090 um
  and lane 1's macro corner at (835, 407) um). Setup at ss after the route's repair
  +0.673 ns, hold +0.046 ns.
* The detailed route ended with 0 violations, after a long tail at 7 (4,940 s).
* The antenna stage stopped: its first repair put in 1,306 diodes for 360 nets, and the
  incremental global route that followed crashed (``GRT-0183``, heap underflow during
  3D maze routing, on ``net8576``). T28 passed the same stage. The run stopped there.
  The net is the wrapped write-data input ``din0[22]`` of lane 4's macro on its far
  edge, driven by a buffer in the gap. The stage run again by hand on the same
  ``5_2_repair.odb`` with the 412 obstructions taken off crashed the same way on the same
  net, so the obstructions are not its cause.

The metal-only ECO on this base
-------------------------------

With the obstructions taken off T31's ``5_2_route.odb``, the ECO of run T30 was applied
again (same plan, CPUs 12 to 14). It used the same 178 spares, tied off 26 cells and
rewired 328 nets, and 39,658 nets kept their wires as FIXED wires.

The largest li1 shape of every used spare output was now free of other nets' met1 (0
of 178, against 106 of 178 on T28's database by the same measure; by the pins' whole
boxes 106 and 152). The router still began with many markers, mostly met1 and met2
shorts: 1,804, 1,085, 907 and 603 in its first four iterations, against 2,136, 1,434,
1,157 and 834 in T30. After 27 iterations it stood at 52 (met1 shorts 29, met2 shorts
17, spacing 6), against T30's 136 to 402 after 21 to 26, and still falling:

=========================  ====================================================
iterations 1 to 10         1,804, 1,085, 907, 603, 472, 336, 305, 294, 240, 229
iterations 11 to 20        207, 174, 174, 171, 166, 162, 152, 284, 151, 103
iterations 21 to 27        103, 101, 96, 90, 69, 179, 52
=========================  ====================================================

The run was still going when this record was written and ended with it, so whether the
router reaches no marker, and what the antenna rounds, ``scripts/net_wires.py`` and
sign-off then find, is not known. The keep-out of the outputs is the second of the
three attempts that the release allows the metal-only ECO.
