T24: far-edge diodes kept on the driver's side (trial on run T22's databases)
=============================================================================

Run T22's base failed sign-off on two lane 1 write-data pins on the macro's south edge
(``din0[22]`` 0.840 ns and ``din0[20]`` 0.801 ns at ss, run T22's record). Commit
dcf9a0c keeps a far-edge net's diodes that lie on the channel's side of the macro on the
driver's net, and hands the gap's buffer only the pin and the diodes on the far side.

Both electrical rounds of ``flow/electrical.tcl`` (``ROUND=1`` and ``2``,
``SRAM_LOADS=1``, ``FAR_EDGE=1``) ran again by hand on T22's ``5_3_repair.odb`` and its
extracted wires, each round on the wires extracted after the one before, on 8 threads;
then the three corners were extracted and the state read with every corner loaded, as in
trial T21e.

* Round 1 buffered 39 nets, 21 of them far-edge nets, as in T22. Two of the far-edge
  nets kept 22 diodes each on the driver's side.
* Lane 1's ``din0[22]`` is driven over 293 um of wire with no diode and ``din0[20]``
  over 289 um with 11 (T22: 1,037 and 1,017 um, 53 and 44 diodes).
* Before round 2: 1 slew violation (T22: 2); round 2 buffered one net, ``net8853``
  (0.830 ns), as T22's round 2 did.
* After both rounds: 0 slew and 0 capacitance violations at every corner, setup +0.956 ns
  at ss and hold +0.109 ns at ff on this state read (T22 on the same read before its
  failed sign-off: 2 slew violations).
* The start database of the ECO (``5_3_electrical.odb``) holds 50,491 placed instances
  (T22's: 50,539), so the move goal of a release run that rebuilds it is 1,009.

Sign-off was not run on this trial.
