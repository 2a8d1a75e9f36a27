# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros. It is not signed off: the flow reaches detailed placement.

![placed layout, run T2](runs/layout.png)

## Targets and results

Figures come from commit 20b5845 (the CI flow in a clean clone, run T2 in runs/) unless
the row says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles in every run that holds `res_ready` high | bench |
| bench on RTL | every run passes | 12 of 12 runs pass | signoff --only bench |
| port trace, sustained workload | equal to the first verified RTL | equal to the six-lane trace of commit 29da99f | bench test=sustained |
| mutants | 85% all, 70% control | 93.3% (28 of 30), 80% (16 of 20) | signoff --only mutants |
| coverage | 90% lines and branches | 99.5% lines, 98.6% branches | signoff --only coverage |
| placed standard cells | about 36,000 | 37,935 (plus 7,778 taps) | T2 |
| utilization at placement | 45% | 45.4% | T2, scripts/check_floorplan.py |
| outline | 2:1 | 2163.84 x 1081.92 um | T2 |
| setup slack at placement, ss, OCV | -0.62 ns or better | -0.149 ns | T2 |
| constraints before routing | sign-off early checks | pass in func and shift | signoff --early on T2 |
| clock tree, routing, hold, DRC, LVS, IR drop, power | sign-off | not run yet | |

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its twelve runs, mutants and coverage at their bars;
constraints for both modes; the flow from synthesis through detailed placement with
scan stitching, and its CI checks.

Open (also in signoff/pending where a check is concerned):
- Routing: a trial global route of the placement overflows by 7,616 edges, mostly on
  nets across the macros, so strips, gaps and channel need rework. Clock tree, routing,
  GDS and the full sign-off have not run. The RTL is not frozen.
- The register read multiplexer is the worst placed path (-0.149 ns).
- At six lanes a ring of 12 or more clusters can still take every lane, so the design
  review's case S4 is open in part.
- The locked limits plan 72,000 cells, twice the statement of work's estimate.
- The trace comparison checks `res_data`, `apb_prdata` and `apb_pslverr` only while they
  are valid, not in every cycle.
- Mutant survivors that no port-level test reaches: the `scan_mode` deselection of the
  memories, the clock gates' test enable, the reset synchronizer bypass, one request
  handshake condition and the seed-map refresh cancel.
- Not yet written: the scan shift simulation, the four-state simulation and the skew
  scripts.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. It took 27 minutes on 15 cores.

`make place` builds the placed database in build/rse/, and `make image` its picture. Each
stage keeps its own database and reruns only when the content of its inputs changes.
`python3 tests/gen_cases.py` rewrites the bench's cases and `python3 tests/make_trace.py
COMMIT` the port trace.

Tools: Yosys with read_slang, OpenROAD, Verilator, Python 3, and the installed `signoff`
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
| flow/, Makefile | Yosys and OpenROAD flow |
| scripts/ | floorplan and scan check |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
