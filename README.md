# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

Release 1.0 is one clean `make -j2 signoff SIGNOFF_ARGS=--record` of one commit, in
an empty build folder. That run has not been made for the present ECO stage. Run T9
(runs/t9-release.rst) signed off both revisions at commit cf21c7e, from one build folder
that was brought forward three times, with an ECO that copied whole cones. Since then
the ECO is a splice of 132 cells (commit 62421d8), and run T10 (runs/t10-eco-splice.rst)
built the new ECO revision on T9's base databases and signed it off:

| revision | sign-off | setup, ss | hold, ff | run |
|---|---|---|---|---|
| base (`signoff/rse.toml`) | **SIGNOFF PASS**, 29 checks | +0.621 ns | +0.099 ns | T9, commit cf21c7e |
| ECO (`signoff/rse_eco.toml`) | **SIGNOFF PASS**, 30 checks | +0.620 ns | +0.099 ns | T10, ECO stage of commit 62421d8 on T9's base |

The base flow has not changed since T9, apart from the antenna data that the finishing
stage now adds to the abstract. Run T11 (runs/t11-trial-build.rst) built both revisions
from an empty folder in 3 hours 25 minutes and passed both sign-offs again, with every
database equal to T9's (base) and T10's (ECO); its clone was brought forward between the
base and the ECO stages, so it is not the release run either. Case S4 of the design review stays open in part, and 14
of the 514 clock nets do not keep their base wires in the ECO revision (Status).

![routed layout, run T9](runs/layout.png)

![placement by unit, run T9](runs/placement_units.png)

![cells added by the ECO, run T10](runs/placement_eco.png)

## Targets and results

The base revision's figures come from `signoff run signoff/rse.toml` in the last `make
-j2 signoff SIGNOFF_ARGS=--record` of run T9, the ECO revision's from `signoff run
signoff/rse_eco.toml --record` in run T10, unless the row says otherwise. The RTL was
frozen at commit 18a58d4; one change since, in commit 9a1ea1b, clears the result and
read-data registers at reset, because the port trace compared in every cycle failed at
gate level from a random start.

| target | specification | base revision | ECO revision | from |
|---|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | 360 cycles | sign-off goals, bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles | 352 cycles | sign-off goals |
| bench on RTL and netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 | 16 of 16 bench items (with test=weight); gatesim 24 of 24 | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL in every cycle | equal in all 205 output bits in every cycle | equal to the base trace with `CONTROL[0]` clear | bench test=sustained |
| mutants | 85% all, 70% control | 96.7%, 90% | 96.7%, 90% | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.0% branches | sign-off coverage |
| cells | about 36,000 placed, at most 72,000 | 35,585 synthesized, 41,806 placed | 35,305 synthesized, 41,939 placed | sign-off size, placement |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | the same (frozen) | sign-off goals |
| global route overflow | none | 0 edges in both global routes | not run again (incremental) | global_route.log |
| setup slack, every mode and corner | not negative | +0.621 ns (ss) | +0.620 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.099 ns (ff) | +0.099 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | 96 ps | 96 ps | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.331 ns worst (core_clk, ss) | 0.331 ns worst (core_clk, ss) | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew 0.663 ns at ss, load 27.06 fF against 27.56 fF | 0 pins over at every corner; worst slew 0.665 ns at ss, load 25.75 fF against 27.56 fF | sign-off electrical |
| port buffers | every data port | passed | passed | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC and LVS clean | 0 router violations, 0 antenna nets, DRC and LVS clean | sign-off |
| ECO moves | at most 2% of the base's placed instances | | 12 moved (goal at most 1,009); 147 added, 26 removed, 12 resized | sign-off goals and frozen; scripts/eco_report.py gives the same counts with 12 antenna diodes more among the added (159), by unit and class |
| ECO frozen items | ports, pins, pin order, outline, clock tree, met5 and via4 | | 0 changes but the new flop on `clknet_leaf_195_clk_regs` (listed) | sign-off frozen |
| ECO clock wires | every clock net keeps its base wires, the new flop's leaf its old ones | | 14 of 514 clock nets differ (the leaf among them); arrivals at ss 0.01 to 0.02 ns later than the base's in every group | scripts/clock_wires.py, scripts/clock_latency.tcl (pending row clock-wires) |
| ECO netlist against its RTL | proved | | 4,200 of 4,200 register next states and 100 of 100 outputs proved | sign-off equiv |
| power, sustained workload | recorded | 76.4 mW | 76.4 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | 0.040% (0.72 mV), the same estimate | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | 9 of 9 chains (chain 3 of 514 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | none in 1,837 samples | scripts/four_state.py |
| clock insertion, ss | recorded | core_clk flip-flops 2.96 to 4.31 ns, SRAM clock pins 3.26 to 4.92 ns, apb_clk 1.25 to 1.27 ns | core_clk flip-flops 2.97 to 4.32 ns, SRAM clock pins 3.27 to 4.93 ns, apb_clk 1.26 to 1.28 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures match sign-off's: setup +0.621 ns at ss and hold +0.099 ns at
ff in the base (run T9), +0.620 ns and +0.099 ns in the ECO revision (run T10,
build/rse*/reports/final_wns.txt). The worst paths of both revisions are the same
(seed_sy[6] to seed_sx[9] for setup at ss, the hit list's data input for hold at ff;
excerpts in runs/t10-eco-splice.rst).

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its runs, the port trace compared on every output
in every cycle, mutants and coverage at their bars on both revisions; constraints for
both modes; the flow from synthesis to GDS with scan, clock tree, routing with no
overflow, port buffers, repairs after routing, after the antenna rounds and for slew and
load on extracted wires, antenna diodes and fill; the ECO stage on the base's routed
database (a splice of 20 cells in each lane and 12 in the register block, proved against
the ECO netlist before the database is touched, cone copy only as the named fallback,
incremental routing, repair with the clock cells held, three electrical rounds, fill,
GDS); hand-off views of both revisions (GDS, LEF with antenna data on every signal pin,
Liberty per corner, netlist, SPEF per corner, SDC per mode); sign-off of the base in run
T9 and of the spliced ECO revision in run T10 (SIGNOFF PASS); the scan shift,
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
  rows. Lane logic does not sit in front of its own macro (placement picture). The plan
  gives the measured wire of the hit broadcast, the peak gather and each lane's SRAM
  nets (doc/plan.rst, Unit placement); placement guides are left for a later revision,
  since release 1.0 keeps run T9's base placement.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The release run has not been made: no one uninterrupted build of one commit from an
  empty folder, both revisions and both sign-offs, has run. Run T11 came closest: the
  base from an empty folder at commit 42e4a38 (2 hours 42 minutes), then `make -j2
  signoff` at commit 4b8809d (43 minutes), both SIGNOFF PASS. A release run should take
  about 3 hours 30 minutes on this machine.
- 14 of the 514 clock nets do not keep their base wires in the ECO revision (pending
  row clock-wires, `make eco-checks` shows the check failing). The new flop's leaf was
  routed again whole, and 13 others changed where the detailed router repaired the nets
  of new cells next to their sinks. We found no way to make the router hold a net: special
  wires gave false spacing markers and a crash, taking the clock nets' guides off let
  more of them change, and copying the base wires back did not converge
  (runs/t10-eco-splice.rst). At ss the ECO's clock arrivals lie within -0.010
  and +0.016 ns of the base's in every group of registers (minimum, mean and maximum).
  The common shift of about 0.01 ns comes from the trees' root nets: at ss the
  extracted load of the clock port's net to the core roots (one of the 14) rose from
  231.2 to 234.5 fF, and that of the `pclk` net from 103.3 to 105.2 fF with its wires
  unchanged, since new wires run beside it. Run T9's ECO had differed by up to 0.43 ns.
- The two electrical rounds of flow/electrical.tcl take the capacitance misses from
  OpenSTA's violator list, which left out an SRAM read pin 0.2 fF over its limit on run
  T9's ECO database (`-verbose` showed it VIOLATED). The base revision is not changed for
  this in release 1.0. The ECO's third round, which reads each SRAM output's load from
  the net report, was run in a dry run on the base's last routed database of run T9: it
  lists one pin above its 95% margin (lane 2 `dout1[20]`, 27.06 fF against 27.56 fF) and
  none over the limit, the value sign-off gave.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 11 minutes (SIGNOFF_CORES=7, flow on CPUs 0 to 7) in a clean clone of commit 76b770a, with an empty HOME.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (about 3 hours on 8 threads in run T9, of which detailed routing took 81
minutes, the antenna rounds 32 and the two electrical repair rounds 24). `make
eco-finish` applies eco/ to a copy of the sources (`make eco`), synthesizes it (`make
eco-synth`), splices the change into the base's last routed database before fill
(eco/splice.json, eco/lane_patch.sv) and finishes the ECO revision in build/rse_eco/ (37
minutes on 8 threads in run T10). `make layout-checks` and `make eco-checks` run the
clock latency report at each corner, the scan shift and the four-state simulation of each
revision's final netlist, the former also the unit wire report, the latter also the ECO
report (build/rse_eco/reports/eco_report.txt) and the clock wire check against the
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
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency, clock wire, unit wire, path excerpt, ECO report and placement picture scripts, and the two routing trials of run T10 |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
