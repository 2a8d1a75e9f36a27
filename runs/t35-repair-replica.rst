T35: a release run of commit 0106d53, stopped in its antenna stage
==================================================================

Run T35 was started as the release run of commit 0106d53, which runs the electrical
rounds' incremental route without the stored layer reserve
(runs/t34-repair-candidate.rst, third leg): a clean clone, ``build/`` linked to an empty
folder, ``make -j2 signoff SIGNOFF_ARGS=--record`` on 8 threads pinned to CPUs 0 to 10,
from 14:43, beside run T34's third leg on CPUs 11 to 14.

Its databases up to the route repair had run T34's MD5 sums:

=========================  ================================
database                   MD5 (T34 and T35)
=========================  ================================
``5_1_grt.odb``            b5a971fa6aabdbed693a489c4196763a
``5_2_route.odb``          27ff86e5c518e222e5a5232706a50a3f
``5_2_repair.odb``         18582a18796029e22be8b1770a73fdfe
=========================  ================================

Its later stages would therefore have been T34's too, and T34's base at the same commit
failed sign-off on one net's slew (``electrical``, 0.847 ns at ss). The run was stopped
at 15:59, in its antenna stage, and release run T36 of commit 47ee4ed started in its
place.
