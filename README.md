# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

Run T9 (runs/t9-release.rst) is the release run of release 1.0: one clone built by `make
-j2 signoff` in one build folder, in which every stage is what a clone of commit cf21c7e
builds. Both revisions passed sign-off there:

| revision | sign-off | setup, ss | hold, ff | GDS |
|---|---|---|---|---|
| base (`signoff/rse.toml`) | **SIGNOFF PASS**, 29 checks | +0.621 ns | +0.099 ns | build/rse/6_final.gds |
| ECO (`signoff/rse_eco.toml`) | **SIGNOFF PASS**, 30 checks | +0.622 ns | +0.098 ns | build/rse_eco/6_final.gds |

Run again with the release bars on the same databases (`signoff run CONFIG --release`),
both passed as well, with the `record` check against runs/signoff.csv (30 and 31
checks). The clone was brought forward three times while the run went on, each time before any stage
that the new commits change, and the ECO revision's first sign-off failed on slew and
load (record T9). Neither revision has been rebuilt from an empty build folder at commit
cf21c7e in one go. Case S4 of the design review stays open in part (Status).

![routed layout, run T9](runs/layout.png)

![placement by unit, run T9](runs/placement_units.png)

![cells added by the ECO, run T9](runs/placement_eco.png)

## Targets and results

Figures come from the last `make -j2 signoff SIGNOFF_ARGS=--record` of run T9, unless
the row says otherwise; the base revision's come from `signoff run signoff/rse.toml`
and the ECO revision's from `signoff run signoff/rse_eco.toml`, both in that run. The
RTL was frozen at commit 18a58d4; one change since, in commit 9a1ea1b, clears the result
and read-data registers at reset, because the port trace compared in every cycle failed
at gate level from a random start.

| target | specification | base revision | ECO revision | from |
|---|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | 360 cycles | sign-off goals, bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles | 352 cycles | sign-off goals |
| bench on RTL and netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 | 16 of 16 bench items (with test=weight); gatesim 24 of 24 | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL in every cycle | equal in all 205 output bits in every cycle | equal to the base trace with `CONTROL[0]` clear | bench test=sustained |
| mutants | 85% all, 70% control | 96.7%, 90% | 96.7%, 90% | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.0% branches | sign-off coverage |
| cells | about 36,000 placed, at most 72,000 | 35,585 synthesized, 41,806 placed | 35,305 synthesized, 42,572 placed | sign-off size, placement |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | the same (frozen) | sign-off goals |
| global route overflow | none | 0 edges in both global routes | not run again (incremental) | global_route.log |
| setup slack, every mode and corner | not negative | +0.621 ns (ss) | +0.622 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.099 ns (ff) | +0.098 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | 96 ps | 99 ps | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.331 ns worst (core_clk, ss) | 0.329 ns worst (core_clk, ss) | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew 0.663 ns at ss, load 27.06 fF against 27.56 fF | 0 pins over at every corner; worst slew 0.663 ns at ss, load 25.11 fF against 27.56 fF | sign-off electrical |
| port buffers | every data port | passed | passed | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC and LVS clean | 0 router violations, 0 antenna nets, DRC and LVS clean | sign-off |
| ECO moves | at most 2% of the base's placed instances | | 28 moved (goal at most 1,009); 1,834 added, 1,291 removed, 39 resized | sign-off goals and frozen; scripts/eco_report.py gives 28 moved (0.06%) and 2,057 added, a count of instances that was not reconciled with sign-off's |
| ECO frozen items | ports, pins, pin order, outline, clock tree, met5 and via4 | | 0 changes but the new flop on `clknet_leaf_195_clk_regs` (listed) | sign-off frozen |
| ECO netlist against its RTL | proved | | 4,200 of 4,200 register next states and 100 of 100 outputs proved | sign-off equiv |
| power, sustained workload | recorded | 76.4 mW | 76.5 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | 0.040% (0.72 mV), the same estimate | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | 9 of 9 chains (chain 3 of 514 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | none in 1,837 samples | scripts/four_state.py |
| clock insertion, ss | recorded | core_clk flip-flops 2.96 to 4.31 ns, SRAM clock pins 3.26 to 4.92 ns, apb_clk 1.25 to 1.27 ns | core_clk flip-flops 2.90 to 3.88 ns, SRAM clock pins 3.19 to 4.49 ns, apb_clk 1.26 to 1.28 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures match sign-off's: setup +0.621 ns at ss and hold +0.099 ns at
ff in the base, +0.622 ns and +0.098 ns in the ECO revision
(build/rse*/reports/final_wns.txt). The clock tree is frozen, yet the ECO revision's
clock arrivals at ss are up to 0.43 ns earlier than the base's (lane 1 and the SRAMs
most), because the ECO routed some clock nets again. In the base, one leaf net of lane
1's gated clock (9 pins) detours over 1,601 um, which the ECO routed in 546 um, and the
clock port's net to the tree's roots shrank from 1,122 to 983 um (wire lengths read from
both final databases).

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its runs, the port trace compared on every output
in every cycle, mutants and coverage at their bars on both revisions; constraints for
both modes; the flow from synthesis to GDS with scan, clock tree, routing with no
overflow, port buffers, repairs after routing, after the antenna rounds and for slew and
load on extracted wires, antenna diodes and fill; the ECO stage on the base's routed
database (cone copy, incremental routing, repair with the clock tree held, three
electrical rounds, fill, GDS); hand-off views of both revisions (GDS, LEF, Liberty per
corner, netlist, SPEF per corner, SDC per mode); sign-off of both revisions (SIGNOFF
PASS in run T9); the scan shift, four-state, floorplan, clock latency and ECO report
scripts; the integration notes (doc/integration.rst).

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
  rows. Lane logic does not sit in front of its own macro (placement picture).
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The release run was not one uninterrupted build from an empty folder. Its databases
  are what commit cf21c7e builds, because every stage reruns on the content of its
  inputs, but no build of cf21c7e from scratch has been run.
- The ECO stages are slow: 4 hours 45 minutes in run T9, of which routing took 64
  minutes, the repair 50 and the three electrical rounds 80, 54 and 22. The copied cells
  land in the dense channel, and each routing pass starts from thousands of markers.
- The two electrical rounds of flow/electrical.tcl take the capacitance misses from
  OpenSTA's violator list. On the ECO database after round 2, `report_check_types
  -max_capacitance -verbose` showed an SRAM read pin at 27.78 fF against 27.56 fF as
  VIOLATED, while `-violators` listed nothing and `sta::max_capacitance_violation_count`
  gave 0, so the rounds missed it. Why the list leaves a pin 0.2 fF over out was not
  traced in the timer. The ECO's third round reads each SRAM output's total load from
  the net report instead; the base revision still relies on the list (its worst pin,
  27.06 fF, passes).

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 14 minutes (SIGNOFF_CORES=7, flow on CPUs 0 to 7) in a clean clone of commit 2ea27ed.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (about 3 hours on 8 threads in run T9, of which detailed routing took 81
minutes, the antenna rounds 32 and the two electrical repair rounds 24). `make
eco-finish` applies eco/ to a copy of the sources (`make eco`), synthesizes it (`make
eco-synth`), copies the changed cones into the base's last routed database before fill
and finishes the ECO revision in build/rse_eco/ (4 hours 45 minutes on 8 threads in run
T9). `make
layout-checks` and `make eco-checks` run the clock latency report at each corner, the
scan shift and the four-state simulation of each revision's final netlist, the latter
also the ECO report (build/rse_eco/reports/eco_report.txt). `make -j2 signoff` builds
both revisions, runs those checks and then `signoff run` on both configurations, the
base's beside the ECO stages; `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. `make image` draws the routed layout and the placement by unit, and `make eco-image`
the ECO revision's placement with the cells it added. Each
stage keeps its own database and reruns only when the content of its inputs changes.
`python3 tests/gen_cases.py` rewrites the bench's cases and `python3 tests/make_trace.py
COMMIT` the port trace.

Tools: Yosys with read_slang, OpenROAD, KLayout's Python module, Icarus Verilog, Verilator,
Python 3, and the installed `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Contents

| folder | what |
|---|---|
| doc/ | interface specification, plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the ECO revision as patches to the RTL, model and bench |
| tb/ | self-checking testbench |
| model/ | Python reference model |
| tests/ | stimulus generator and its cases, model self-test, trace generator |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | Yosys, OpenROAD and KLayout flow |
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency, ECO report and placement picture scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
