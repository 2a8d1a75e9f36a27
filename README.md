# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

Release 1.1 is commit 496910f. Run T16 (runs/t16-release.rst) built it in one
uninterrupted `make -j2 signoff SIGNOFF_ARGS=--record` from an empty build folder on this
machine, both revisions and both sign-offs, in 3 hours 37 minutes:

| revision | sign-off | setup, ss | hold, ff | run |
|---|---|---|---|---|
| base (`signoff/rse.toml`) | **SIGNOFF PASS**, 29 checks | +0.621 ns | +0.099 ns | T16, commit 496910f |
| ECO (`signoff/rse_eco.toml`) | **SIGNOFF PASS**, 30 checks | +0.620 ns | +0.099 ns | T16, commit 496910f |

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 87ca549 | T14, 4 h 7 min, both SIGNOFF PASS | first release; in the ECO revision the new flop's clock leaf was routed again whole |
| 1.1 | 496910f | T16, 3 h 37 min, both SIGNOFF PASS | the ECO keeps that leaf's base wire and adds only the branch to the new flop, so every base clock wire is held; the base is unchanged |

The base's databases have the MD5 sums of runs T9, T11 and T14 (`6_final.odb`
64da1ac5eebba697d8aa27936a4b955d). In the ECO revision every one of the 514 clock nets
keeps its base wire; the new flop's leaf gains only its 8.74 um branch
(`scripts/clock_wires.py` passes). Case S4 of the design review stays open in part
(Status). A new physical revision of the base (layout 2, `BASE_LAYOUT=2`, a seeded
global placement by the data flow) is not the default and not released: the release run
of its candidate (run T22, commit 301321f on the branch `rel20`) failed the base's
sign-off on two SRAM input slews, fixed since in commit dcf9a0c and tried on T22's
databases (run T24), but not yet built in a release run (Release 2.0 below).

Some sign-off checks pass with notes on what they leave out, and no figure below is
called proved or clean beyond them:
- `rtl` (netlist against RTL): 45 of 13,158 compare points in the base and 46 of 13,161
  in the ECO revision (lane 0's `radius2` bits among them) rest on 20,000 random cycles
  and are not proved.
- `equiv` and `rtl` compare only with `scan_en` and `scan_mode` at 0; the chains'
  shift is simulated on each final netlist by scripts/scan_shift.py instead.
- `drc` does not check metal density (the flow inserts fill; the limits set no density
  deck, which the statement of work does not fix), and `drc` and `lvs` treat the SRAM
  macros as the kit's black boxes.
- Every figure through an SRAM rests on its typical-only view and is an estimate.

![routed layout, run T9](runs/layout.png)

![placement by unit, run T9](runs/placement_units.png)

![cells added by the ECO, run T16](runs/placement_eco.png)

## Targets and results

Both revisions' figures come from run T16, the release run of commit 496910f (`signoff
run` on each configuration inside `make -j2 signoff SIGNOFF_ARGS=--record`), unless the
row says otherwise. The base's figures equal runs T9's and T14's, since its databases
are the same.
The RTL was frozen at commit 18a58d4; one change since, in commit 9a1ea1b, clears the
result and read-data registers at reset, because the port trace compared in every cycle
failed at gate level from a random start.

| target | specification | base revision | ECO revision | from |
|---|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | 360 cycles | sign-off goals, bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles | 352 cycles | sign-off goals |
| bench on RTL and netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 | 16 of 16 bench items (with test=weight); gatesim 24 of 24 | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL in every cycle | equal in all 205 output bits in every cycle | equal to the base trace with `CONTROL[0]` clear | bench test=sustained |
| mutants | 85% all, 70% control | 96.7%, 90% | 96.7%, 90% | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.0% branches | sign-off coverage |
| cells | about 36,000 placed, at most 72,000 | 35,585 synthesized, 41,806 placed | 35,305 synthesized, 41,928 placed | sign-off size, placement |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | the same (frozen) | sign-off goals |
| global route overflow | none | 0 edges in both global routes | not run again (incremental) | global_route.log |
| setup slack, every mode and corner | not negative | +0.621 ns (ss) | +0.620 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.099 ns (ff) | +0.099 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | 96 ps | 96 ps | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.331 ns worst (core_clk, ss) | 0.332 ns worst (core_clk, ss) | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew 0.663 ns at ss, load 27.06 fF against 27.56 fF | 0 pins over at every corner; worst slew 0.663 ns at ss, load 25.75 fF against 27.56 fF | sign-off electrical |
| port buffers | every data port | passed | passed | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, 0 DRC violations (density not checked), LVS matched; SRAMs as black boxes | the same | sign-off |
| ECO moves | at most 2% of the base's placed instances | | 11 moved (goal at most 1,009); 148 added (one of them an antenna diode), 26 removed, 12 resized | sign-off goals and frozen; scripts/eco_report.py gives the same counts, by unit and class |
| ECO frozen items | ports, pins, pin order, outline, clock tree, met5 and via4 | | 0 changes but the new flop on `clknet_leaf_195_clk_regs` (listed) | sign-off frozen |
| ECO clock wires | every clock net keeps its base wires, the new flop's leaf its old ones | | all 514 keep their base wires (FIXED); the new flop's leaf keeps its 63 shapes and gains 10 (8.74 um); arrivals at ss 0.000 to 0.013 ns later than the base's in every group | scripts/clock_wires.py (passes), scripts/clock_latency.tcl |
| netlists against RTL | equivalent | 4,199 register next states of the netlist proved against the synthesized netlist; against the RTL 45 of 13,158 compare points rest on 20,000 random cycles; both with scan_en and scan_mode at 0 | 4,200 of 4,200 next states and 100 of 100 outputs proved against the ECO's synthesized netlist; against the changed RTL 4,198 of 4,244 next states proved and 46 of 13,161 compare points on 20,000 random cycles; both with scan_en and scan_mode at 0 | sign-off equiv, rtl |
| power, sustained workload | recorded | 76.4 mW | 76.4 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | 0.040% (0.72 mV), the same estimate | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | 9 of 9 chains (chain 3 of 514 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | none in 1,837 samples | scripts/four_state.py |
| clock insertion, ss | recorded | core_clk flip-flops 2.96 to 4.31 ns, SRAM clock pins 3.26 to 4.92 ns, apb_clk 1.25 to 1.27 ns | core_clk flip-flops 2.97 to 4.32 ns, SRAM clock pins 3.27 to 4.93 ns, apb_clk 1.25 to 1.27 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures match sign-off's: setup +0.621 ns at ss and hold +0.099 ns at
ff in the base, +0.620 ns and +0.099 ns in the ECO revision (run T16,
build/rse*/reports/final_wns.txt). The worst paths of both revisions are the same
(seed_sy[6] to seed_sx[9] for setup at ss, the hit list's data input for hold at ff;
excerpts of run T16 in runs/t16-worst-paths.txt).

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its runs, the port trace compared on every output
in every cycle, mutants and coverage at their bars on both revisions; constraints for
both modes; the flow from synthesis to GDS with scan, clock tree, routing with no
overflow, port buffers, repairs after routing, after the antenna rounds and for slew and
load on extracted wires, antenna diodes and fill; the ECO stage on the base's routed
database (a splice of 20 cells in each lane and 12 in the register block, proved against
the ECO netlist before the database is touched, cone copy only as the named fallback,
incremental routing around the base's clock wires held as FIXED wires, the new flop's
clock branch added to its leaf's base wire, repair with the clock cells held, three
electrical rounds, fill, GDS); hand-off views of both revisions (GDS, LEF with antenna data on every signal pin,
Liberty per corner, netlist, SPEF per corner, SDC per mode); releases 1.0 and 1.1, both
revisions built from an empty folder and signed off in one `make -j2 signoff` of commits
87ca549 (run T14, 4 hours 7 minutes) and 496910f (run T16, 3 hours 37 minutes), every
base clock wire held in release 1.1's ECO revision; the scan shift,
four-state, floorplan, clock latency, clock wire, unit wire, path excerpt and ECO report
scripts, the last with counts by class and unit that reproduce sign-off's; the
integration notes (doc/integration.rst); the plan's account of the placed units
(doc/plan.rst, Unit placement).

Open:
- Case S4 of the design review is open in part: at six lanes a ring of 12 or more
  clusters can take every lane (30 of 3,000 random builds of the 12-plus-4 event). It
  has a row in signoff/pending.
- Three mutants survive on both revisions: the clock gates' test enable, one request
  handshake condition in the register block (`cmd_write_q`) and the seed-map refresh
  cancel (`sc2_cancel_q`). Each was applied by hand to a scratch copy of the RTL and all
  twelve bench runs were simulated with Verilator from three random starts: every port
  gave the same trace as the frozen RTL in every cycle. From the RTL, none of the three
  can change a port in functional operation. The gate's mutant only adds lane clock
  edges while the lane's valid pipeline is empty and its memory is deselected. The
  handshake mutant loads the request fields in cycles where they are held stable. The
  refresh's extra zero write lands one edge before the hit's own write to the same cell,
  which read the same word and counts it as zero. These are arguments, not proofs
  (sign-off's proof left all three undecided). The bench already has the twelve runs
  that the design check allows, and may not look inside the design, so no port test and
  no internal assertion can tell them apart.
- The specification's case of a seed-map refresh and a hit in the same cell is reached
  only by chance in the random runs. In a scratch trial, a cancel dropped for a hit in
  the refresh's write cycle survived all twelve runs, since the kit's SRAM model returns
  the old word where the silicon's read would be undefined.
- In release 1.1's base (layout 1) lane logic does not sit in front of its own macro
  (placement picture), and one leaf net of lane 1's gated clock detours over 1,601 um:
  its driver at x = 988 um feeds seven loads within 55 um and one leaf buffer at
  x = 557 um, and the wire runs down to y = 9.9 um, under lane 1's macro along the south
  strip, instead of 499 um of half-perimeter along the channel (run T16's final
  database; clock nets may use met3 and met4 only). The lanes' gated clocks arrive later
  than many ungated registers that feed them (at ff, lane 1's clock pins 1.362 to
  1.559 ns against 1.102 to 1.236 ns for the ungated registers), and hold repair puts
  delay cells on the senders' outputs, one of them (`hold9417`, 1.18 ns at ss) on the
  worst setup path. Its two electrical rounds take the capacitance misses from
  OpenSTA's violator list, which left out an SRAM read pin 0.2 fF over its limit on run
  T9's ECO database. Base layout 2 answers each of these (Release 2.0 below); release
  1.1 keeps its base.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.

## Release 2.0 (open)

Release 2.0 is base layout 2 released, with the ECO applied again on it. It is not done:
no release run has yet signed off both revisions. Until it is, `make -j2 signoff` on
main builds release 1.1's databases. Each commit that changed a stage's script was
checked in a clone on run T16's databases, rebuilding the changed stages with the
default layout: commit d794fca gave `3_1_global.odb`, `3_place.odb` and
`5_3_electrical.odb`, b63f5f6 `3_1_global.odb` and `3_place.odb`, a31afaa
`3_1_global.odb`, `5_2_repair.odb`, `5_3_electrical.odb` and the ECO's `5_1_patch.odb`,
and 1fe0b07 `4_1_cts.odb` and `4_cts.odb`, each with release 1.1's MD5 sum
(`5_3_electrical.odb` 5950f39e802b72d96d62d4b77e034d85, `5_1_patch.odb`
fce140d9c5b5bcb61747d24de3446b0a). At commit a534f8a the same clone rebuilt both base
electrical rounds and the ECO's three electrical rounds, again each with release 1.1's
MD5 sum (`5_4_electrical_3.odb` d034f6737c869fcc29b157e5b3985be2), and main's `make ci`
at commit 924b545 passed in a clean clone with an empty HOME (928 s, CPUs 0 to 6).

What base layout 2 is (doc/plan.rst, Base layout 2): the global placer starts with each
unit at a seed chosen by the data flow, and partial blockages thin the free sites
eastwards, so that every lane sits in front of its own macro (runs T19 and T20); a net to
an SRAM pin on a macro's far edge is buffered along its way through the nearest gap,
with the last buffer in the gap's repeater rows (`FAR_EDGE`, run T21e), and since commit
dcf9a0c the antenna diodes on its channel side stay on the driver's net (run T24); the
route repair works to a setup margin of 1.1 ns (`ROUTE_SETUP_MARGIN`, run T21r); both
electrical rounds read each SRAM output's load from the net report; and in the ECO the
new flop stays off its own leaf's met1 wire and the branch's scratch route runs to
convergence (`LEAF_KEEPOUT`, `BRANCH_ROUTE_ITERS`, run T21k).

Run T22 (runs/t22-release-candidate.rst) was the release run of commit 301321f, which
made layout 2 the default on the branch `rel20`: one `make -j2 signoff
SIGNOFF_ARGS=--record` from an empty folder. The base's sign-off failed on `electrical`
alone (28 checks passed): lane 1's `din0[22]` and `din0[20]` at 0.840 and 0.801 ns
against 0.75 ns at ss, two far-edge nets whose gap buffer took over antenna diodes in
the channel and wrapped round the macro to them (1,037 um). Make stopped there, after
the ECO's detailed route. Commit dcf9a0c fixes the cause; run T24, both electrical
rounds again on T22's databases, leaves 0 slew and 0 capacitance violations, and trial
run T26, the base's sign-off on that database (runs/t26-base-signoff-trial.rst), passed
29 checks and failed only `record`, which compares with release 1.1's figures and which a
release run renews (setup +1.048 ns, hold +0.072 ns, 76.78 mW). Neither is a release
run. Its ECO stages, continued after the run, held the new flop off its leaf's wire:
`routing`, `lvs`, `frozen` and `equiv` passed on the ECO revision (they failed on the new
flop's branch in run T20), but `scripts/clock_wires.py` failed on lane 1's leaf, which
the second ECO electrical round's antenna repair had left without its wire; commit
a534f8a gives it back (run T25, that round again: the check passes).

The job's targets, from sign-off's report of run T22's base (commit 301321f) and the
project's scripts on its final database, beside run T9's (releases 1.0 and 1.1):

| figure | T9 | T22 (base, not signed off) | target |
|---|---|---|---|
| lane centroids | lanes 0 to 3 about 300 to 350 um east of their macros | every lane inside its macro's x-range and in its half of the channel | met |
| SRAM nets of each lane | 43,388 to 57,714 um | 50,867, 52,473, 50,221, 43,716, 42,588, 44,057 um (lanes 0 to 5) | at most 46,000 um: lanes 0 to 2 miss |
| hit broadcast; peak gather (to the first decision cell, to the comparison) | 31,724 um; 10,212 and 14,306 um | 22,700 um; 22,378 and 26,568 um | recorded |
| worst setup slack at ss by group | hit broadcast +6.755, seed load +0.621, gather to the comparison +4.763 ns | +8.279, +1.044, +3.325 ns | recorded |
| setup slack, ss, func | +0.621 ns | +1.044 ns | at least +1.0 ns: met |
| worst SRAM-path slack, ss | +2.329 ns (lane 0 read) | +2.218 ns (hit list read to the issue loop) | recorded |
| hold slack, ff | +0.099 ns | +0.070 ns | not negative: met |
| dlygate cells | 169 | 121; 2 over 0.5 ns within 1.5 ns of the WNS (hold8558, hold8559, for the hit data inputs `word_q[31]` and `word_q[30]`) | fewer, listed: met |
| power, sustained workload | 76.41 mW (T14) | 76.78 mW | at most 76.5 mW: missed |
| lane clock means at ff against the ungated registers | 1.111 to 1.428 ns against 1.175 ns | 1.175 to 1.261 ns against 1.196 ns | recorded |
| global route overflow; sign-off | 0; SIGNOFF PASS | 0; SIGNOFF FAIL (electrical) | 0; SIGNOFF PASS |

Two targets are missed so far, each with what limits it:
- SRAM nets of lanes 0 to 2. Each lane macro has 41 signal pins on its die-edge side
  (din0, wmask0, four addr1 bits, addr0[0]), reached only through a gap and the 15 um
  strip; those connections alone take 35,423 to 41,371 um per lane in T22 (35,134 to
  40,371 um in T9). Lanes 0 to 2 have the largest far-edge shares (38,429, 41,371 and
  37,425 um, lane 1's with the two wrapped nets above) and the longest single
  connections (3,062, 3,180 and 2,044 um). Attempts: the placement trials of run T19 (18 profiles), run T20
  (51,737, 48,625 and 48,873 um) and run T22.
- Power. The clock tree takes 10.61 mW; in T20's report 522 clkbuf_16 took 10.17 mW
  against 510 and 10.07 mW in release 1.1, and the spread-out lanes lengthen the seed
  load and the gather. Attempts: run T20 (76.82 mW), run T22 (76.78 mW) and trial run
  T23, a tree without clkbuf_16 (runs/t23-clock-buffers.rst), which cost 0.45 ns of setup
  after routing and stopped in its first electrical round on global route congestion.

Remaining for release 2.0: the release run of a new candidate (main with commits dcf9a0c
and a534f8a, layout 2 the default and the move goal at 2% of the new start database's
placed instances: 1,009 of the 50,491 that run T24's rounds leave), with both sign-offs
and the record; the plan's Unit placement and Clock tree sections then take that run's
figures in place of run T22's. A risk seen once: trial run T23 (another clock tree)
stopped in its first electrical round on congestion in the incremental global route
(GRT-0232); runs T20 and T22 did not.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 16 minutes (982 s,
flow on CPUs 8 to 14, beside a flow run on CPUs 0 to 7) in a clean clone of commit
d794fca with an empty HOME, 17 minutes (1,018 s, CPUs 8 to 11, beside run T20's ECO
stage) in a clean clone of commit 20cb97f with an empty HOME, and 13 minutes (784 s)
at commit 2253209. With base layout 2 as the default (commit 301321f on the branch
`rel20`) it passed in 20 minutes (1,196 s) in a clean clone with an empty HOME, its
flow on CPUs 12 to 14 beside run T22.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (2 hours 41 minutes on 8 threads in run T16, beside other runs, of which
detailed routing took 68 minutes, the antenna rounds 32 and the two electrical repair
rounds 22; a slower machine of the same kind can take up to twice as long).
On this branch base layout 2, placed by the data flow from seeds, is the default
(release 2.0's candidate; see Release 2.0) and `BASE_LAYOUT=1` builds release 1.1's
base. `make layout-checks` also writes the worst setup path
through each unit wire group at ss (scripts/group_slack.tcl, since commit 8d08783). `make
eco-finish` applies eco/ to a copy of the sources (`make eco`), synthesizes it (`make
eco-synth`), splices the change into the base's last routed database before fill
(eco/splice.json, eco/lane_patch.sv), gives the base's clock nets FIXED wires with
placement keepouts over their met1 wires (flow/wire_type.py, flow/clock_hold.tcl), routes
the new flop's clock branch (flow/leaf_branch.py, since commit 40b9050) and finishes the
ECO revision in build/rse_eco/ (38 minutes on 8 threads in run T16). `make layout-checks` and `make eco-checks` run the
clock latency report at each corner, the delay cell list (since commit 274031d), the
scan shift and the four-state simulation of each
revision's final netlist, the former also the unit wire report, the latter also the ECO
report (build/rse_eco/reports/eco_report.txt, which since commit b63f5f6 also gives each
added lane cell's distance from its lane's centroid in the base) and the clock wire check against the
database the ECO started from. `make -j2 signoff` builds both revisions, runs those
checks and then `signoff run` on both configurations, the base's beside the ECO stages,
and writes the worst-path excerpts of each sign-off; `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv. `make image` draws the routed layout and
the placement by unit, and `make eco-image` the ECO revision's placement with the cells
it added. Each stage keeps its own database and reruns only when the content of its
inputs changes. `python3 tests/gen_cases.py` rewrites the bench's cases and `python3
tests/make_trace.py COMMIT` the port trace.

Tools: Yosys with read_slang, OpenROAD, KLayout's Python module, Icarus Verilog, Verilator,
Python 3, and the installed `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Contents

| folder | what |
|---|---|
| doc/ | interface specification, plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the ECO revision as patches to the RTL, model and bench, and the splice that patches the base netlist |
| tb/ | self-checking testbench |
| model/ | Python reference model |
| tests/ | stimulus generator and its cases, model self-test, trace generator |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | Yosys, OpenROAD and KLayout flow |
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency, delay cell, clock wire, unit wire (with each macro's far-edge share), group slack (the worst setup path through each unit wire group), path excerpt, ECO report and placement picture scripts, and the two routing trials of run T10 (not in the flow) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
