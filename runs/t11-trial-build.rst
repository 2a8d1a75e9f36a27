T11: trial build from an empty folder
=====================================

Run T11 measured how long the release run takes. A clone of commit 42e4a38 built the
base revision with ``make finish`` on 8 threads (CPUs 8 to 15) in an empty build folder,
beside runs T10's trials on the other cores. The base's stages have not changed since
that commit, apart from the antenna data of the finishing stage, which the clone carried
as uncommitted copies of ``flow/abstract_antenna.py`` and the Makefile identical to
commit ce440ff. After the base's last view the clone was brought forward to commit
4b8809d, before any ECO stage ran, and ``make -j2 signoff CPUS=0-7 SIGNOFF_CORES=7``
followed. So this was not one uninterrupted build of one commit, and it is not the
release run.

Both revisions passed sign-off, the ``record`` check included:

::

    SIGNOFF PASS rse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rse_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check was not applicable in this clone's folder, as in the clean clone that
``make ci`` was timed in; it passed in the working repository (run T10).

The flow repeats exactly at 8 threads. The base's databases have the MD5 sums of run T9
(``5_2_route.odb`` 1991f1e41e609f3612f7d04b52c40dfd, ``5_3_repair.odb``
5b08d21a8b81fc0af951aae558ac92ac, ``5_3_electrical.odb``
5950f39e802b72d96d62d4b77e034d85, ``6_final.odb`` 64da1ac5eebba697d8aa27936a4b955d), and
the ECO's those of run T10 (``5_1_patch.odb`` c6394f8c206b0082bfd87bdf9ca59ff4,
``6_final.odb`` 112f523d44b18e696b31b22afd96876d). The clock wire check failed as in run
T10 (14 of 514 nets) and ``make`` went on to sign-off.

===================================  ==========  =======================================
step                                 minutes     note
===================================  ==========  =======================================
base, synthesis to views             162         detailed routing 71, antenna rounds 32
ECO stages                           31          patch 6, routing 4, electrical rounds 12
base checks and sign-off             about 10    beside the ECO stages
ECO checks and sign-off              about 12    DRC 11 of it, on 7 cores
``make -j2 signoff`` after the base  43
total                                205         05:29 to 09:02 with 7 minutes between
===================================  ==========  =======================================

A release run of one commit should therefore take about 3 hours 30 minutes on this
machine, within the 5.5 hours set for it. Detailed routing of the base (71 minutes
alone, 81 in run T9 beside other runs) and its antenna rounds stay the largest steps;
the base is not changed for release 1.0.
