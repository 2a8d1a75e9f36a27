# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

From this commit the default build is base layout 2 (`BASE_LAYOUT=2`), the candidate for
release 2.0; `make ... BASE_LAYOUT=1` builds release 1.1's layout. Until release 2.0's
run has signed off, the figures below are release 1.1's.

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
global placement by the data flow) is under trial and is not the default
(runs/t19-seeded-placement.rst).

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
- The SRAMs' far-edge data inputs have repeater rows at the gaps' die-edge ends; the
  data nets get a repeater there only where the resizer's buffer lands nearest to those
  rows. Lane logic does not sit in front of its own macro (placement picture), and in
  the base one leaf net of lane 1's gated clock detours over 1,601 um: its driver at x =
  988 um feeds seven loads within 55 um and one leaf buffer at x = 557 um, and the wire
  runs down to y = 9.9 um, under lane 1's macro along the south strip, instead of
  499 um of half-perimeter along the channel (run T16's final database; clock nets may
  use met3 and met4 only). The plan gives
  the measured wire of the hit broadcast, the peak gather and each lane's SRAM nets
  (doc/plan.rst, Unit placement). Base layout 2 (`make ... BASE_LAYOUT=2`, not the
  default) starts the global placer with each unit at its seed and thins the free sites
  eastwards with partial blockages (doc/plan.rst, Base layout 2). In run T19w every
  lane's centroid lies inside its macro's x-range and in its half of the channel, setup
  after the tree is +1.623 ns (layout 1: +0.793 ns) and the global route ends with no
  overflow (runs/t19-seeded-placement.rst). Run T20 built it to sign-off as a trial
  (runs/t20-layout2-trial.rst): SIGNOFF FAIL, on one SRAM input's slew (lane 1
  `din0[15]`, 0.869 ns against 0.75 ns, a 1,006 um net with 47 antenna diodes) and on
  the record of release 1.1's figures; setup +0.672 ns, hold +0.085 ns, 76.82 mW, 128
  delay cells against 169, no detoured lane clock leaf, lane SRAM nets 43,119 to
  51,737 um. Its ECO revision (157 cells added, 11 moved, the leaf's base wire kept)
  fails sign-off on the same slew and on a short of the new flop's clock branch into
  the flop (`routing`, `lvs`). It is not released. Bounds imposed after global placement (run T17)
  overflowed the global route, and the global placer's own fences diverge in this
  OpenROAD. With the default layout, commit d794fca rebuilt release 1.1's
  `3_1_global.odb` and `3_place.odb` (in the clean clone that ran `make ci`) and, from
  run T16's `5_3_repair.odb`, both electrical rounds (`5_3_electrical.odb`
  5950f39e802b72d96d62d4b77e034d85) with equal MD5 sums, and commit b63f5f6, whose
  global placement script gained layout 2's seeded start, rebuilt `3_1_global.odb` and
  `3_place.odb` with equal MD5 sums again; the later base stages are unchanged.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The lanes' gated clocks arrive later than many ungated registers that feed them (at
  ff in run T16, lane 1's clock pins 1.362 to 1.559 ns against 1.102 to 1.236 ns for the
  ungated registers), and hold repair puts delay cells on the senders' outputs, one of
  them (`hold9417`, 1.18 ns at ss) on the worst setup path. The clock tree is
  not yet balanced across the lanes' clock gates. In base layout 2 (trial run T20,
  same tree settings) the lanes' mean arrivals at ff lie between 1.159 and 1.254 ns
  against 1.180 ns for the ungated registers, and no delay cell over 0.5 ns sits on a
  lane path near the setup WNS; `make layout-checks` now lists such cells
  (scripts/delay_cells.tcl and scripts/delay_cells.py: 169 cells and 5 listed in
  release 1.1's base, 128 and 2 in T20's).
- Release 2.0 (base layout 2 released, with the ECO again on it) is not done. Run T20,
  its trial, fails sign-off on one SRAM input's slew (lane 1 `din0[15]`), reaches
  +0.672 ns of setup against the job's +1.0 ns target (the seed unit's candidate logic
  sets it), 76.82 mW against 76.5 mW, and lanes 0 to 2's SRAM nets take 48,625 to
  51,737 um against 46,000; its ECO revision's clock branch shorts into the new flop
  (flow/leaf_branch.py). The fixes, the move goal of 2% of the new base's placed
  instances (1,008 of T20's 50,419) and the clean release run remain.
- The two electrical rounds of flow/electrical.tcl take the capacitance misses from
  OpenSTA's violator list, which left out an SRAM read pin 0.2 fF over its limit on run
  T9's ECO database (`-verbose` showed it VIOLATED). Releases 1.0 and 1.1 keep that base;
  in base layout 2 both rounds also read each SRAM output's load from the net report
  (flow/sram_loads.tcl), which no release run has built yet. The ECO's third round, which reads each SRAM output's load from
  the net report, was run in a dry run on the base's last routed database of run T9: it
  lists one pin above its 95% margin (lane 2 `dout1[20]`, 27.06 fF against 27.56 fF) and
  none over the limit, the value sign-off gave.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 16 minutes (982 s,
flow on CPUs 8 to 14, beside a flow run on CPUs 0 to 7) in a clean clone of commit
d794fca with an empty HOME, 17 minutes (1,018 s, CPUs 8 to 11, beside run T20's ECO
stage) in a clean clone of commit 20cb97f with an empty HOME, and 13 minutes (784 s)
at commit 2253209.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (2 hours 41 minutes on 8 threads in run T16, beside other runs, of which
detailed routing took 68 minutes, the antenna rounds 32 and the two electrical repair
rounds 22; a slower machine of the same kind can take up to twice as long).
`BASE_LAYOUT=2` selects the trial base layout, placed by the data flow from seeds. `make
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
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency, clock wire, unit wire, path excerpt, ECO report and placement picture scripts, and the two routing trials of run T10 (not in the flow) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
