T30: metal-only ECO, first attempt (trial)
==========================================

Run T30 applied the metal-only ECO (``flow/eco_metal.py`` of commit ef1835e with the
guide fix of commit 26018bc) to trial T28's routed database
``5_2_route.odb``, the first database in which the spares had been routed around. The
stages after it (repair, antenna rounds, fill) were left out, since the question was
whether the ECO's router can reach the spares while every other wire is held. The plan
was read back from an earlier run on the same netlists (``ECO_PLAN_CACHE=1``), and the
runs used 8 threads on CPUs 12 to 14.

The patch stage took 80 s. It used 178 spares (26 gates in each lane, 19 in the
register block, the spare flip-flop for ``CONTROL[0]`` and two ``buf_8``), tied off 26
cells and rewired 328 nets. The other 39,656 nets kept their wires as FIXED wires, and
none lost its wire in the incremental global route.

The first try of the detailed router stopped at its guide check (DRT-0222, a tie cell's
pin visited by no guide). A tie net that loses its spare loads can end up with every pin
in one routing cell, so the incremental route gives it no guide and the base route's old
guides stay. The patch stage now clears the guides of every touched net.

The router then ran 26 iterations without converging:

=========================  ====================================================
iterations 1 to 10         2,136, 1,434, 1,157, 834, 678, 604, 507, 443, 386, 356
iterations 11 to 20        272, 216, 216, 210, 205, 203, 203, 402, 302, 191
iterations 21 to 26        155, 141, 141, 140, 136, 320
=========================  ====================================================

Most markers were met1 shorts (374 of 604 at iteration 6). The cause was read from the
patched database: 152 of the 178 output pins of the used spares lay under another net's
met1, against 23 of 353 input pins, whose tie wires the patch removes. A spare's output
has no net in the base, so the base's router routed over it, and with that wire held the
ECO could not reach the pin. The run was stopped after 26 iterations.

Fix (commits ef21586 and 5044450): every spare gate's output gets a met1 obstruction
over its largest li1 shape when the spares are created, the spare is FIRM so that no
legalization moves it away from the obstruction, and the finishing stage removes the
obstructions. Trial T31 builds a base with them.
