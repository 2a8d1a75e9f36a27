Runs
====

Each row is one run of the flow or of the sign-off command. Each run that decided
something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ns (ss)
     - TNS ns (ss)
     - hold ns
     - overflow
     - DRC
     - standard-cell area um2
   * - T1, 8 lanes
     - before b87c8d6
     - detailed placement
     - -0.173
     - -0.173
     - not run
     - not run
     - not run
     - 262,203 (synthesis)
   * - T2, 6 lanes
     - 20b5845
     - detailed placement (trial global route: 7,616 overflow)
     - -0.149
     - -0.245
     - not run
     - not run
     - not run
     - 265,676 (at placement)
   * - T3a, 30 um gaps
     - 18a58d4
     - global route of the placement
     - +2.173 (placement)
     - 0
     - not run
     - 9,413
     - not run
     - not recorded
   * - T3b, lane regions
     - 18a58d4 with regions
     - global placement (diverged)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - T3d, 60 um gaps
     - 40ed18f
     - global route
     - +1.743 (after tree)
     - 0
     - +0.054
     - 23
     - not run
     - 266,275 (at placement)
   * - T4, sign-off run A
     - 991fab1
     - GDS, full sign-off
     - -0.652
     - -14.09
     - +0.040
     - 23, then 57
     - 0
     - 312,951 (routed, with diodes and buffers)
   * - T5, sign-off run B
     - ed74f09 and 708290a
     - GDS, full sign-off
     - +0.418
     - 0
     - -0.169
     - 29, then 53
     - 0
     - 316,793 (routed, with diodes and buffers)

   * - T6, routing grid fix
     - be85f92 (RTL 9a1ea1b)
     - post-route repair
     - +0.111 (extracted, before repair)
     - 0
     - -0.153 (before repair)
     - 0, then 0
     - 0
     - not recorded
   * - T7, closing run
     - 2663c9b to 94e3d55, clean clone
     - GDS, full sign-off
     - +0.619
     - 0
     - +0.096
     - 0, then 0
     - 0
     - 316,170 (routed, with diodes and buffers)
   * - T8, electrical repair trial
     - run T7's database with flow/electrical.tcl
     - repaired routed database, no sign-off
     - +0.604
     - 0
     - +0.098
     - not recorded
     - 0 (router)
     - not recorded
   * - T9, release run, base revision
     - 9463214 to cf21c7e, clean clone
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.621
     - 0
     - +0.099
     - 0, then 0
     - 0
     - 317,301 (routed, with diodes and buffers)
   * - T9, release run, ECO revision (first sign-off failed on slew and load)
     - 624209b to cf21c7e, same folder
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.622
     - 0
     - +0.098
     - not run (incremental routing)
     - 0
     - 320,552 (routed, with diodes and buffers)
   * - T10, ECO revision as a splice on run T9's base
     - 62421d8 (ECO stages only)
     - GDS, full sign-off (SIGNOFF PASS after ``record`` was renewed)
     - +0.620
     - 0
     - +0.099
     - not run (incremental routing)
     - 0
     - 318,480 (routed, with diodes and buffers)
   * - T11, trial build from an empty folder, both revisions
     - 42e4a38 (base), then 4b8809d (ECO and sign-off)
     - GDS, full sign-off of both (SIGNOFF PASS)
     - +0.621 (base), +0.620 (ECO)
     - 0
     - +0.099
     - 0 edges
     - 0
     - the same as T9 (base) and T10 (ECO)
   * - T12, release run of commit 05bb00b
     - 05bb00b
     - stopped in the base's antenna rounds after 2 h 12 min, when commit 87ca549 replaced its ECO stage
     - not reached
     - not reached
     - not reached
     - 0 edges
     - not reached
     - not reached
   * - T13, ECO revision with FIXED clock wires on run T9's base
     - 87ca549 (ECO stages only)
     - GDS, sign-off of the ECO revision (SIGNOFF PASS)
     - +0.620
     - 0
     - +0.099
     - not run (incremental routing)
     - 0
     - 318,440 (routed)
   * - T14, release run of release 1.0, both revisions from an empty folder
     - 87ca549
     - GDS, full sign-off of both (SIGNOFF PASS), 4 h 7 min
     - +0.621 (base), +0.620 (ECO)
     - 0
     - +0.099
     - 0 edges
     - 0
     - 317,300 (base), 318,444 (ECO)
   * - T15, ECO revision with the leaf's branch on run T9's base
     - 40b9050 (ECO stages only)
     - GDS, sign-off of the ECO revision (record failed alone, against run T10's figures)
     - +0.620
     - 0
     - +0.099
     - not run (incremental routing)
     - 0
     - 318,430 (routed)
   * - T16, release run of release 1.1
     - 496910f
     - GDS and sign-off of both revisions (SIGNOFF PASS both)
     - +0.621 base, +0.620 ECO
     - 0
     - +0.099
     - 0
     - 0
     - 317,301 base, 318,432 ECO (routed)
   * - T17a to T17k, placement by unit (base layout 2)
     - 781c2a8 and trial scripts
     - global route of the placement (T17f, g, i), short global route (T17f to T17k)
     - +0.962 to +1.280 (after the tree), -0.622 (T17h, placement)
     - 0 (T17h: -2.420)
     - +0.050 to +0.058 (after the tree)
     - 144 (T17i), 198 (T17g)
     - not run
     - not recorded
   * - T19b to T19s, seeded global placement (base layout 2)
     - trial scripts with flow/unit_seeds.py of b63f5f6
     - global placement, short global route of the placement (T19m to T19r)
     - not timed (placement without timing)
     - not timed
     - not run
     - short route: 36 (T19r) to 514 (T19m)
     - not run
     - not recorded
   * - T19t, T19u, seeded placement by the flow
     - b63f5f6 with UNIT_PROFILE 1000:50 and 1000:55
     - global route of the repaired tree (stopped, not converged)
     - +1.397, +1.460 (after the tree)
     - 0
     - +0.053, +0.054 (after the tree)
     - short route: 493, 868
     - not run
     - not recorded
   * - T19v, T19w, seeded placement by the flow
     - b63f5f6 with UNIT_PROFILE of trial T19r, and 2799b82 (T19w's profile, the default)
     - global route (T19v failed with 53 overflow; T19w passed, continued as run T20)
     - +1.692, +1.623 (after the tree)
     - 0
     - +0.053, +0.051 (after the tree)
     - 53 (T19v), 0 (T19w)
     - not run
     - not recorded
   * - T20, base layout 2 to sign-off (trial T19w continued)
     - 2799b82 with BASE_LAYOUT=2
     - both sign-offs: SIGNOFF FAIL (base: electrical, one SRAM input slew 0.869 ns, and
       record; ECO: the same, and routing and lvs, the leaf branch shorts into the new flop)
     - +0.672
     - 0
     - +0.085
     - 0
     - sign-off drc passed
     - 317,270
   * - T21e, T21k, T21r, fixes for layout 2 on run T20's databases
     - a31afaa (stages run by hand)
     - T21e: both base electrical rounds; T21k: ECO patch and its detailed route; T21r:
       route repair
     - +0.669 (T21e), +1.050 (T21r, after route repair)
     - 0
     - +0.108 (T21e)
     - not run
     - T21k: 0 router violations
     - not recorded
   * - T22, release run of the release 2.0 candidate (base layout 2)
     - 301321f (branch rel20)
     - base sign-off: SIGNOFF FAIL (electrical, two lane 1 SRAM inputs at 0.840 and
       0.801 ns); the ECO stages continued after the run (see the record)
     - +1.044
     - 0
     - +0.070
     - 0
     - sign-off drc passed
     - 317,826
   * - T23, clock tree of clkbuf_4 and clkbuf_8 (trial)
     - 1fe0b07 with CTS_BUFFERS set
     - first electrical round (GRT-0232, congestion in its incremental global route)
     - +0.476 (before the electrical rounds)
     - 0
     - +0.099 (before the electrical rounds)
     - 0
     - not run
     - not recorded
   * - T24, far-edge diodes on the driver's side (trial on T22's databases)
     - dcf9a0c (stages run by hand)
     - both base electrical rounds
     - +0.956
     - 0
     - +0.109
     - not run
     - not run
     - not recorded
   * - T25, the ECO's second electrical round with the clock wire restore (trial on
       T22's ECO databases)
     - a534f8a (stage run by hand)
     - ECO electrical round 2
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
   * - T26, base sign-off of T22's layout with T24's electrical rounds (trial)
     - 301321f, with T24's 5_3_electrical.odb
     - base sign-off: SIGNOFF FAIL on record alone (29 passed)
     - +1.048
     - 0
     - +0.072
     - 0 (T22's global route)
     - sign-off drc passed
     - 317,656
   * - T27, release run of release 2.0 (base layout 2)
     - 3e31ba0
     - GDS and sign-off of both revisions (SIGNOFF PASS both)
     - +1.048 base, +1.048 ECO
     - 0
     - +0.072 base, +0.073 ECO
     - 0
     - 0
     - 317,656 base, 318,847 ECO (routed)
   * - T28, base with spare cells and decap (trial)
     - af0b561 (e63757c from the fill stage)
     - base GDS and sign-off: SIGNOFF FAIL on record alone (29 passed)
     - +0.996
     - 0
     - +0.052
     - 0 after the repair (the first route's left, GRT_ALLOW_CONGESTION=1)
     - sign-off drc passed
     - 322,106
   * - T29, decap filler on release 2.0's layout with spares added (trial)
     - af0b561 (stages run by hand)
     - filler and its routing pass
     - not read
     - not read
     - not read
     - not run
     - 0 markers after the pass
     - not recorded
   * - T30, metal-only ECO on T28's routed database, first attempt (trial)
     - 26018bc (stages run by hand)
     - ECO detailed route, stopped after 26 iterations
     - +1.595 (placement estimate)
     - not read
     - not read
     - not run
     - 136 to 402 markers, not converging
     - not recorded
   * - T31, base with the spare outputs kept free (trial), and the ECO on its routed
       database (second attempt)
     - 5044450 (the ECO stages of 26018bc run by hand)
     - base antenna stage (GRT-0183 in its incremental global route); ECO detailed route
     - +0.673 (global route)
     - 0
     - +0.046 (global route)
     - overflow left in both routes (GRT_ALLOW_CONGESTION=1)
     - base 0; ECO 52 markers after 27 iterations, still falling when stopped
     - not recorded
   * - T32, the repaired RTL's base (trial)
     - 1275f59, then 0078fdd's setting
     - global route (GRT-0116); with overflow allowed, stopped in detailed routing
     - +0.088 (global route)
     - 0
     - +0.051 (global route)
     - 57 and 25 (met3 reserve 0.1); 0 in a probe route with met3 whole
     - not run
     - not recorded
   * - T33, the repaired RTL with met3's reserve, first release run
     - 0078fdd
     - base hold repair (DPL-0033, a hold buffer in a tie cell's padding)
     - +1.075 (route repair)
     - 0
     - +0.051 (route repair)
     - 57 and 25, cleared by the detailed router
     - 0
     - not recorded
   * - T34, the repaired RTL with met3 whole in the global route, second release run
     - 1ab0ece, then b2694c5 and e68d411 from the hold repair on, 0106d53 and 47ee4ed
       from the first and second electrical rounds on
     - at 1ab0ece to e68d411 the base's first electrical round (GRT-0232; DRT-0352 with
       the overflow allowed); at 0106d53 base SIGNOFF FAIL (``electrical``: 0.847 ns at
       ss on one net; ``record``); at 47ee4ed base SIGNOFF PASS, then the ECO's stages,
       stopped in its first electrical round and run on from it to the ECO's sign-off
       (SIGNOFF FAIL only on ``record``, against release 2.0's ECO rows)
     - +0.973 (sign-off, 47ee4ed)
     - 0
     - +0.095 (sign-off, 47ee4ed)
     - 0 and 0
     - 0
     - 319,749
   * - T35, release run of commit 0106d53
     - 0106d53
     - stopped by hand in the antenna stage, its databases equal to T34's
     - not run
     - not run
     - not run
     - 0 and 0
     - 0 (detailed route)
     - not recorded
   * - T36, release run of release 2.1
     - 47ee4ed
     - base SIGNOFF PASS (3 h 43 min); the ECO's patch stage held and stopped
     - +0.973 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0 and 0
     - 0
     - 319,749
   * - T37, release run of release 2.1
     - 38676b7
     - both revisions SIGNOFF PASS (6 h 21 min)
     - +0.973 base, +0.962 ECO (sign-off)
     - 0
     - +0.095 base, +0.095 ECO (sign-off)
     - 0 and 0 (base)
     - 0
     - 319,749 base, 320,905 ECO
   * - T18, release 1.0's ECO stage on run T16's base
     - 87ca549 (ECO stages only)
     - GDS of the ECO revision, no sign-off
     - +0.620 (flow)
     - 0
     - +0.099 (flow)
     - not run (incremental routing)
     - 0
     - not recorded

Records:

* T1: trial synthesis and the lane count
* T2: six-lane floorplan and placement
* T3: routing congestion of the six-lane floorplan
* T4: first routed layout and sign-off run A
* T5: routed layout and sign-off run B
* T6: overflow at the south macros, port buffers and the post-route repair
* T7: closing run
* T8: electrical repair on run T7's database
* T9: release run
* T10: the ECO as a splice
* T11: trial build from an empty folder
* T13: the clock wires held as FIXED wires
* T14: release run of release 1.0 (worst-path excerpts in t14-worst-paths.txt)
* T15: the new flop's leaf keeps its wire and gains a branch
* T16: release run of release 1.1 (worst-path excerpts in t16-worst-paths.txt), with run
  T18, which rebuilt release 1.0's ECO stage on T16's base for comparison
* T17: placement by unit for base layout 2
* T19: seeded global placement for base layout 2
* T20: base layout 2 built to sign-off, a trial (picture t20-placement-units.png)
* T21: trials of the far-edge buffering, the new flop's leaf keepout and the route
  repair's setup margin on run T20's databases
* T22: release run of the release 2.0 candidate, base SIGNOFF FAIL (worst-path excerpts
  in t22-worst-paths.txt, picture t22-placement-units.png)
* T23: a clock tree without clkbuf_16, a trial for power
* T24: far-edge diodes kept on the driver's side, on T22's databases
* T25: the clock wire restore in the ECO's second electrical round, on T22's databases
* T26: the base's sign-off on T22's layout with T24's electrical rounds
* T27: release run of release 2.0 (worst-path excerpts in t27-worst-paths.txt, pictures
  t27-layout.png, t27-placement-units.png and t27-placement-eco.png, written by ``make
  image`` and ``make eco-image`` in the run's folder after the run)

* T28: the base with spare cells and decap, a trial for release 3.0
* T29: the decap filler and its routing pass on a routed layout, a trial
* T30: the metal-only ECO, first attempt, on T28's routed database
* T31: the base with the spare outputs kept free of base wires, a trial, and the ECO's
  second attempt on its routed database
* T32: the repaired RTL's global route, a trial, and probe routes of its clock tree
  database
* T33: the repaired RTL's first release run, stopped in the hold repair
* T34: the repaired RTL's second release run, met3 whole in the global route, stopped in
  the first electrical round, then run on in legs after each fix
* T35: a release run of commit 0106d53, stopped with its databases equal to T34's
* T36: clean rebuild of release 2.1, base signed off, ECO revision not finished
  (worst-path excerpts in t36-worst-paths.txt, pictures t36-layout.png and
  t36-placement-units.png, written by ``flow/image.tcl`` and ``scripts/unit_picture.py``
  as ``make image`` runs them, on the run's database after the base's sign-off)
* T37: clean rebuild of release 2.1, both revisions signed off (worst-path excerpts of
  both revisions in t37-worst-paths.txt, picture t37-placement-eco.png, written by
  ``make eco-image`` in the run's folder after the run)

The file runs/signoff.csv is written by ``make signoff SIGNOFF_ARGS=--record`` and holds the
figures of both revisions from run T37 (release 2.1), against which the sign-off check
``record`` compares later runs.
runs/layout.png (``flow/image.tcl``, as ``make image`` runs it) and runs/placement_units.png
(``scripts/unit_picture.py``, retitled) are run T9's routed base layout and its placement
by unit, and runs/placement_eco.png (``make eco-image``, in run T16's folder after the run)
the ECO revision's placement in release 1.1 with the 148 instances that the base does not
hold marked.
