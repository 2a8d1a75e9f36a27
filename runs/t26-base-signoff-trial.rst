T26: sign-off of run T22's base with run T24's electrical rounds (trial)
========================================================================

Run T24 built both base electrical rounds again on run T22's databases with commit
dcf9a0c (``5_3_electrical.odb`` f7f28fd8e52c08bed627d5ab96df0aa9). Trial T26 put that
database into a copy of T22's folder and ran ``make signoff-base CPUS=0-7
SIGNOFF_CORES=12`` in a clone of commit 301321f (release 2.0's candidate of run T22).
The electrical stamps were unchanged, so make built only fill, the finishing, the views,
``make layout-checks`` and the base's sign-off (1,089 s). It is not a release run: the
database comes from a stage run by hand, and the commit's electrical script is older
than the one that built it.

``SIGNOFF FAIL rse: 29 passed; failed: record``. Every check passed but ``record``,
which compares with release 1.1's figures in runs/signoff.csv, as run T20's did:
excepted endpoints 1,756 against 1,798, setup +1.0481 ns against +0.621 ns, and wire
1,855,000 um against 1,818,500 um. A release run with ``--record`` renews that record.
``electrical`` passed (19 of 19), with lane 1's two far-edge SRAM inputs that failed in
run T22.

==========================================  ==============
figure                                      T26
==========================================  ==============
setup slack, ss                             +1.048 ns
hold slack, ff                              +0.072 ns
power, sustained workload                   76.78 mW
clock power                                 10.61 mW
wire length                                 1,855,000 um
cell area                                   317,656 um2
clock-pin slew, tt                          103.4 ps
port registers from the mean                0.200 ns
placed cells                                41,813
router violations; DRC violations           0; 0
==========================================  ==============

The ECO revision was not built on this base.
