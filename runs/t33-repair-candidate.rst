T33: the repaired RTL with met3's reserve kept (stopped in the hold repair)
===========================================================================

Run T33 was the first release run of the repaired RTL, commit 0078fdd: a clean clone,
``build/`` linked to an empty folder, ``make -j2 signoff SIGNOFF_ARGS=--record`` on 8
threads pinned to CPUs 0 to 7, from 09:31. Its global route kept met3's 10% reserve and
went on with the overflow that trial T32 had shown (57 and 25 edges in the two routes,
+0.088 ns at ss on the second route's wires). Its databases through the global route
equal T32's.

The detailed route cleared the overflow: 0 violations after 11 iterations (1,407 s).
The route repair brought setup at ss to +1.075 ns (hold +0.051 ns). The antenna stage
took 2,835 s. The hold repair then stopped the run::

    [INFO RSZ-0032] Inserted 77 hold buffers.
    [WARNING DPL-0011] Padding check failed (1).
     u_engine.g_lane\[1\].u_lane.u_hist.u_macro_wmask0_1_sky130_fd_sc_hd__conb_1_HI
    [ERROR DPL-0033] detailed placement checks failed.

The stage legalizes its new cells with every routed cell locked. A hold buffer was
placed beside a locked tie cell, inside the one-site padding that every tie cell keeps,
and the placement check that follows rejected it. Nothing in the stage could move the
tie cell. Commit 39ab6f4 (moved to ``flow/tie_padding.tcl`` by commit b2694c5) answers
a failed check in the five post-route stages that legalize around locked cells by
legalizing the tie cells alone once more, with every other cell locked, and checking
again. The stage run again by hand on T33's ``5_3_antenna.odb`` with the fix moved 1 of
38 tie cells by 0.5 um, passed the check and went on to route 225 nets. It was stopped
there, while run T34 was the candidate. After T34 stopped in its first electrical round,
the stage was run by hand once more on the same database, with commit b2694c5's scripts
and met3's reserve, to learn whether the electrical rounds get through with the
reserve. It passed (13:01 to 14:14, the detailed route and its antenna rounds ending at
0 violations). The first electrical round, run by hand after it on its extracted wires,
gave 96 buffers to 49 nets, marked 147 nets to route again and stopped as T34's did::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So both met3 settings reach the same stop, and the met3 setting does not decide it.
