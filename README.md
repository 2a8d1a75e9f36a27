# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros. It is routed to GDS but not signed off: the last full sign-off run gives
SIGNOFF FAIL with three checks missed (hold, clock slew, slew and capacitance).

![routed layout, run T5](runs/layout.png)

## Targets and results

The RTL is frozen at commit 18a58d4 (the indexed TABLE read was the last change, called
for by the worst placed path of run T2). From then on an RTL change needs a reason from a
report, a review or a failing test. Figures come from run T5 in runs/ (the flow at
commit ed74f09 with the antenna stage of commit 708290a, and `signoff run
signoff/rse.toml` run B) unless the row says otherwise. `make antenna` at commit
6ce7f80 rebuilt that stage's database equal bit for bit to the one run B signed.

| target | specification | measured | from |
|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles in every run that holds `res_ready` high | bench |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; gatesim 24 of 24 items | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL | equal to the six-lane trace of commit 29da99f | bench test=sustained |
| mutants | 85% all, 70% control | 93.3% (28 of 30), 80% (16 of 20) | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 98.6% branches | sign-off coverage |
| cells | about 36,000 placed | 35,302 synthesized; 42,368 placed after routing (with 2,746 antenna diodes and the repair buffers) | sign-off size, placement |
| utilization at placement | 45% | 43.0% (266,275 of 618,776 um2); the macro rows set the width | scripts/check_floorplan.py |
| outline | 2:1 | die 2244.64 x 1122.32 um (2.519 mm2), core 2244.64 x 1116.88 um | build/rse/reports/outline.txt |
| setup slack, every mode and corner | not negative | +0.418 ns | sign-off slack |
| hold slack | not negative | **-0.169 ns** at tt, 13 endpoints | sign-off slack |
| clock-pin slew at tt | at most 150 ps | **179.7 ps**, 35 pins | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.292 ns | sign-off clocks |
| slew, capacitance, port buffers | Liberty and SDC limits | **171** pins over slew and 9 over capacitance at ss; 76 ports without a buffer | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, DRC and LVS clean | sign-off |
| power, sustained workload | recorded | 76.0 mW, of which 52.9 mW in the SRAMs | sign-off power |
| static IR drop | at most 3% | 0.04%, fed over all met5 straps (an estimate until the real bumps are known) | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | scripts/four_state.py |
| clock insertion and spread, ss | recorded | core_clk 3.33 to 4.51 ns (mean 3.63), apb_clk 1.19 to 1.22 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates.

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes, frozen; self-checking bench with its twelve runs, mutants and coverage at
their bars; constraints for both modes, crossings and structure listed in the sign-off
configuration; the flow from synthesis to GDS with scan, clock tree, routing, antenna
diodes, fill, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC); the
scan shift, four-state and clock latency scripts; a full sign-off run on the routed GDS.

Open (rows in signoff/pending carry the figures):
- Hold: 13 scan data inputs in lane 2 miss by up to 0.169 ns. The flow repairs hold
  before detailed routing only.
- Slew and capacitance after routing, and 76 data ports without a port buffer. A repair
  on the routed database needs an incremental route; two attempts stopped (run T5).
- Clock-pin slew of 180 ps on 35 leaf pins at tt.
- Global route leaves 29 to 53 overflowing edges in the first routing cells beside the
  south-row macros; detailed routing clears them.
- At six lanes a ring of 12 or more clusters can still take every lane, so the design
  review's case S4 is open in part.
- The locked limits plan 72,000 cells, twice the statement of work's estimate.
- The trace comparison checks `res_data`, `apb_prdata` and `apb_pslverr` only while they
  are valid, not in every cycle.
- Mutant survivors that no port-level test reaches: the `scan_mode` deselection of the
  memories, the clock gates' test enable, the reset synchronizer bypass, one request
  handshake condition and the seed-map refresh cancel.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The ECO revision and its sign-off configuration are not started.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 21 minutes on 7 cores in a clean clone of commit ed74f09.

`make finish` builds everything from synthesis to the GDS and the hand-off views in
build/rse/ (about 70 minutes on 8 threads), `make image` the picture of the routed
layout, `make layout-checks` the clock latency report at each corner, the scan shift
and the four-state simulation of the final netlist, and `make signoff` all of that and
then the whole sign-off (about 10 more minutes). Each stage keeps its own database and
reruns only when the content of its inputs changes.
`python3 tests/gen_cases.py` rewrites the bench's cases and `python3 tests/make_trace.py
COMMIT` the port trace.

Tools: Yosys with read_slang, OpenROAD, KLayout's Python module, Icarus Verilog, Verilator,
Python 3, and the installed `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Contents

| folder | what |
|---|---|
| doc/ | interface specification, plan, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| model/ | Python reference model |
| tests/ | stimulus generator and its cases, model self-test, trace generator |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | Yosys, OpenROAD and KLayout flow |
| scripts/ | floorplan and scan check, scan shift, four-state and clock latency scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
