# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros. It is routed to GDS but **not signed off**: the closing run T7 gives
SIGNOFF OPEN, with 28 checks passed and one open, electrical (111 pins over the slew
limit at ss, 21 at tt, and one SRAM read pin over its capacitance limit). The ECO
revision is not signed off either (see Status).

![routed layout, run T7](runs/layout.png)

![placement by unit, run T7](runs/placement_units.png)

## Targets and results

Figures come from run T7 (runs/t7-closing-run.rst): one clean clone built and signed
off by make, whose last commit was 94e3d55, and `signoff run signoff/rse.toml --record`
on its layout, unless the row says otherwise. The RTL was frozen at commit 18a58d4; one
change since, in commit 9a1ea1b, clears the result and read-data registers at reset,
because the port trace compared in every cycle failed at gate level from a random start.

| target | specification | measured | from |
|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | sign-off goals, bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles | sign-off goals (`bench_result_latency_cycles`) |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; gatesim 24 of 24 items | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL in every cycle | equal in all 205 output bits in all 5,811 cycles to the trace of commit 29da99f | bench test=sustained |
| mutants | 85% all, 70% control | 96.7% (29 of 30), 90% (18 of 20) | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 99.0% branches | sign-off coverage |
| cells | about 36,000 placed, at most 72,000 | 35,585 synthesized | sign-off size |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | sign-off goals |
| global route overflow | none | 0 edges in both global routes, without `-allow_congestion` | global_route.log |
| setup slack, every mode and corner | not negative | +0.619 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.096 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | passed | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | passed; -0.365 ns worst at ss | sign-off clocks, scripts/clock_latency.tcl |
| port buffers | every data port | passed | sign-off electrical |
| slew and capacitance | Liberty and SDC limits | **111** pins over 0.75 ns at ss (worst 1.44 ns), 21 at tt, none at ff; 1 pin over capacitance (28.85 fF against 27.56 fF) | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC and LVS clean | sign-off |
| power, sustained workload | recorded | 76.3 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | scripts/four_state.py |
| clock insertion and spread, ss | recorded | core_clk flip-flops 3.27 to 4.67 ns (mean 3.64), SRAM pins 3.58 to 5.28 ns, apb_clk 1.27 to 1.29 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures match sign-off's: setup +0.619 ns at ss and hold +0.096 ns at
ff in both (build/rse/reports/final_wns.txt).

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its twelve runs, the port trace compared on every
output in every cycle, mutants and coverage at their bars; constraints for both modes;
the flow from synthesis to GDS with scan, clock tree, routing with no overflow, port
buffers, a repair after routing and one after the antenna rounds on extracted wires,
antenna diodes, fill and the hand-off views (LEF, Liberty per corner, netlist, SPEF per
corner, SDC per mode); the scan shift, four-state, floorplan and clock latency scripts;
the ECO revision's function (eco/ patches, `make eco`, `make eco-synth`, bench run
`test=weight`); the placement picture by unit.

Open (rows in signoff/pending carry the figures):
- Slew: 111 pins over 0.75 ns at ss. The post-route repair adds buffers on nets that
  have no extracted wire yet and sizes them as if the wire were short, and the antenna
  diodes load some nets after the last slew repair.
- Capacitance: one SRAM read pin (lane 0, `dout1[26]`) at 28.85 fF against 27.56 fF.
- The SRAMs' far-edge data inputs have repeater rows at the gaps' die-edge ends, which
  take the far-edge clocks' second buffers; the data nets get a repeater there only
  where the resizer's buffer lands nearest to those rows.
- Lane logic does not sit in front of its own macro (placement picture); lane regions
  diverged in global placement (run T3).
- Case S4 of the design review is open in part: at six lanes a ring of 12 or more
  clusters can take every lane (30 of 3,000 random builds of the 12-plus-4 event).
- Three mutants survive that no port-level test reaches: the clock gates' test enable,
  one request handshake condition and the seed-map refresh cancel. No port of the RTL
  shows them in 490,000 cycles of the twelve runs.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The ECO revision's physical stage (the changed cones copied into the routed database)
  and its sign-off configuration signoff/rse_eco.toml are not finished; the ECO revision
  has no routed database or sign-off result from this repository's state.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 21 minutes on 7 cores in a clean clone of commit ed74f09.

`make finish` builds everything from synthesis to the GDS and the hand-off views in
build/rse/ (about 2 hours 20 minutes on 8 threads in run T7, of which detailed routing
took 67 minutes and the antenna rounds 30), `make image` the pictures of the routed
layout and of the placement by unit, `make layout-checks` the clock latency report at each corner, the scan shift
and the four-state simulation of the final netlist, and `make signoff` all of that and
then the whole sign-off (about 10 more minutes); `make signoff SIGNOFF_ARGS=--record`
renews runs/signoff.csv. `make eco` applies eco/ to a copy of the sources in build/eco/
and `make eco-synth` synthesizes the ECO revision. Each stage keeps its own database and
reruns only when the content of its inputs changes.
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
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency and placement picture scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
