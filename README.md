# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

Release 2.0 is commit 3e31ba0. Run T27 (runs/t27-release.rst) built it in one
uninterrupted `make -j2 signoff SIGNOFF_ARGS=--record` from an empty build folder on this
machine, both revisions and both sign-offs, in 3 hours 51 minutes:

| revision | sign-off | setup, ss | hold, ff | run |
|---|---|---|---|---|
| base (`signoff/rse.toml`) | **SIGNOFF PASS**, 29 checks | +1.048 ns | +0.072 ns | T27, commit 3e31ba0 |
| ECO (`signoff/rse_eco.toml`) | **SIGNOFF PASS**, 30 checks | +1.048 ns | +0.073 ns | T27, commit 3e31ba0 |

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 87ca549 | T14, 4 h 7 min, both SIGNOFF PASS | first release; in the ECO revision the new flop's clock leaf was routed again whole |
| 1.1 | 496910f | T16, 3 h 37 min, both SIGNOFF PASS | the ECO keeps that leaf's base wire and adds only the branch to the new flop, so every base clock wire is held; the base is unchanged |
| 2.0 | 3e31ba0 | T27, 3 h 51 min, both SIGNOFF PASS | a new base, layout 2: each unit placed by the data flow, every lane in front of its own macro, +1.048 ns of setup at ss; the ECO applied again on it |

Release 2.0 has two RTL faults, which main's RTL repairs. A `TAG` write that repeats a
recent tag brought old lane counts back, and an APB access set up in the first two
`pclk` cycles after the APB reset was decided on its synchronizers' reset values, so a
write during a core reset was accepted and a refused access did not wait for the
pending clear. The lanes now mark their histogram words with a tag of their own, which
no `TAG` write changes, and the APB side starts no access until its synchronizers have
refilled (doc/interface.rst, Seed map and clusters and Clocks and resets). The bench has
a test for each fault that fails on release 2.0's RTL (Status).

The repaired RTL has no finished layout yet, so nothing of it is signed off. Its first
release run, T33 (commit 0078fdd), stopped in the base's hold repair on a placement
check (runs/t33-repair-candidate.rst). Run T34 (commit 1ab0ece, which gives the global
route every met3 track, runs/t32-repair-route-trial.rst) routed with no overflow and
+1.100 ns of setup after the route repair, and stopped in the same check and then in its
first electrical round (runs/t34-repair-candidate.rst). Each stop has a row in
signoff/pending. Main's default build is base layout 2 on the repaired RTL with T34's
settings, so `make finish` stops where T34 stopped until that is mended. Base layout 2,
its ECO and both sign-offs must then be built again on the repaired RTL, in one
uninterrupted run. Release 2.0 still builds from commit 3e31ba0.

Release 2.0's base is base layout 2 (doc/plan.rst, Base layout 2), and its stages are
deterministic at 8 threads (`6_final.odb` cb051eceba570d349799b443e096a8cc, equal to
trial T26's). In the ECO revision every one of the 527 clock nets keeps its base wire;
the new flop's leaf gains only its 7.35 um branch (`scripts/clock_wires.py` passes),
and 9 instances moved. `BASE_LAYOUT=1` builds release 1.1's base, layout 1: every
commit since release 1.1 that changed a stage's script rebuilt the changed stages of
layout 1 with release 1.1's MD5 sums (Release 2.0 below). Two of release 2.0's job targets are missed, power and the SRAM nets of lanes
0 to 2 (Release 2.0 below), and case S4 of the design review stays open in part
(Status).

The release 3.0 work (spare cells and decap in the base, and the ECO revision as a
metal-only change) stays behind `SPARES=1 DECAP=1 ECO_METAL=1`, off by default and
outside `make ci`. It last ran at commit bd27363, on release 2.0's RTL (trials T28 to
T31, Release 3.0 work below), and has not been run on the repaired RTL.

Some sign-off checks pass with notes on what they leave out, and no figure below is
called proved or clean beyond them:
- `rtl` (netlist against RTL): 46 of 13,158 compare points in the base and 45 of 13,161
  in the ECO revision (lane 0's `radius2` bits among them) rest on 20,000 random cycles
  and are not proved.
- `equiv` and `rtl` compare only with `scan_en` and `scan_mode` at 0; the chains'
  shift is simulated on each final netlist by scripts/scan_shift.py instead.
- `drc` does not check metal density (the flow inserts fill; the limits set no density
  deck, which the statement of work does not fix), and `drc` and `lvs` treat the SRAM
  macros as the kit's black boxes.
- Every figure through an SRAM rests on its typical-only view and is an estimate.

![routed layout, run T27](runs/t27-layout.png)

![placement by unit, run T27](runs/t27-placement-units.png)

![cells added by the ECO, run T27](runs/t27-placement-eco.png)

Release 1.1's pictures are runs/layout.png (run T9), runs/placement_units.png (run T9)
and runs/placement_eco.png (run T16). Each picture is written by `make image` or `make
eco-image` and copied here.

## Targets and results

Both revisions' figures come from run T27, the release run of commit 3e31ba0 (`signoff
run` on each configuration inside `make -j2 signoff SIGNOFF_ARGS=--record`), unless the
row says otherwise. Release 1.1's figures are in runs/t16-release.rst.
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
| cells | about 36,000 placed, at most 72,000 | 35,585 synthesized, 41,813 placed | 35,305 synthesized, 41,934 placed | sign-off size, placement |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | the same (frozen) | sign-off goals |
| global route overflow | none | 0 edges in both global routes (the base's after 48 and 58 extra iterations, before and after its timing repair) | not run again (incremental) | global_route.log |
| setup slack, every mode and corner | not negative | +1.048 ns (ss) | +1.048 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.072 ns (ff) | +0.073 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | 103 ps | 104 ps | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.200 ns worst (core_clk, ss) | 0.199 ns worst (core_clk, ss) | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew 0.672 ns at ss against 0.75 ns, load 24.73 fF against 27.56 fF | 0 pins over at every corner; worst slew 0.672 ns at ss, load 24.73 fF | sign-off electrical |
| port buffers | every data port | passed | passed | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, 0 DRC violations (density not checked), LVS matched; SRAMs as black boxes | the same | sign-off |
| ECO moves | at most 2% of the base's placed instances | | 9 moved (goal at most 1,009, 2% of 50,491); 147 added (one of them an antenna diode), 26 removed, 12 resized | sign-off goals and frozen; scripts/eco_report.py gives the same counts, by unit and class |
| ECO frozen items | ports, pins, pin order, outline, clock tree, met5 and via4 | | 0 changes but the new flop on `clknet_leaf_181_clk_regs` (listed) | sign-off frozen |
| ECO clock wires | every clock net keeps its base wires, the new flop's leaf its old ones | | all 527 keep their base wires (FIXED); the new flop's leaf keeps its 72 shapes and gains 5 (7.35 um); arrivals at ss within 0.004 ns of the base's in every group | scripts/clock_wires.py (passes), scripts/clock_latency.tcl |
| netlists against RTL | equivalent | 4,199 register next states of the netlist proved against the synthesized netlist; against the RTL 4,197 of 4,243 next states proved and 46 of 13,158 compare points rest on 20,000 random cycles; both with scan_en and scan_mode at 0 | 4,200 of 4,200 next states and 100 of 100 outputs proved against the ECO's synthesized netlist; against the changed RTL 4,199 of 4,244 next states proved and 45 of 13,161 compare points on 20,000 random cycles; both with scan_en and scan_mode at 0 | sign-off equiv, rtl |
| power, sustained workload | recorded | 76.8 mW | 76.8 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | 0.040% (0.72 mV), the same estimate | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (513 x 7, 512 and 90 flops) | 9 of 9 chains (chain 4 of 514 flops) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | none in 1,837 samples | scripts/four_state.py |
| clock insertion, ss | recorded | core_clk flip-flops 2.98 to 3.43 ns, SRAM clock pins 3.43 to 4.37 ns, apb_clk 1.14 to 1.17 ns | core_clk flip-flops 2.98 to 3.42 ns, SRAM clock pins 3.42 to 4.37 ns, apb_clk 1.14 to 1.17 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures lie within 0.002 ns of sign-off's: setup +1.048 ns at ss and
hold +0.070 ns at ff in the base, +1.048 ns and +0.074 ns in the ECO revision (run T27,
build/rse*/reports/final_wns.txt). The worst paths of both revisions are the same
(seed_sy[25] to seed_sx[35] inside the seed unit for setup at ss, `scan_in[2]` into lane
1 for hold at ff; excerpts of run T27 in runs/t27-worst-paths.txt).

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
Liberty per corner, netlist, SPEF per corner, SDC per mode); releases 1.0, 1.1 and 2.0,
both revisions built from an empty folder and signed off in one `make -j2 signoff` of
commits 87ca549 (run T14, 4 hours 7 minutes), 496910f (run T16, 3 hours 37 minutes) and
3e31ba0 (run T27, 3 hours 51 minutes), every base clock wire held in the ECO revisions
of releases 1.1 and 2.0; the RTL repair of the lanes' tag and of the APB side after its
reset, with its bench tests (tests/cases/tag_recur.hex in `test=tag_wrap`, writes set up
just after `presetn` rises in `test=both_resets`, tests/cases/clear_wait.hex in
`test=apb_reset`, each seen to fail on the RTL before the repair) and the lane tag
recurrence check (`make lane-tag-check`); base layout 2 with each unit placed by the data flow, every
lane in front of its own macro, setup at ss over +1.0 ns and 121 delay cells; the scan
shift, four-state, floorplan, clock latency, clock wire, unit wire (with the lanes'
clock nets), group slack, path excerpt and ECO report scripts, the last with counts by
class and unit that reproduce sign-off's; the integration notes (doc/integration.rst);
the plan's account of the placed units and the clock tree in both layouts (doc/plan.rst,
Unit placement, Base layout 2 and Clock tree).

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
- Two of release 2.0's job targets are missed, each after three attempts: power (76.78 mW
  in the base and 76.80 mW in the ECO revision, against 76.5 mW) and the SRAM nets of
  lanes 0 to 2 (50,012 to 50,877 um against 46,000 um). Release 2.0 below gives what
  limits each.
- Congestion in the first electrical round's incremental global route (GRT-0232) stopped
  trial run T23 (another clock tree) and run T34 (met3 whole); runs T20, T22 and T27 did
  not stop there.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The repaired RTL has no layout (signoff/pending, rows layout-base and layout-eco), so
  neither revision of it is signed off and no figure of it after placement is a result.
  Run T34 (met3 whole in the global route) stopped in its first electrical round on
  congestion in the incremental global route (GRT-0232), and with that overflow allowed
  on DRT-0352; run T33 (met3 0.1) stopped in its hold repair on a placement check that
  commit b2694c5 now answers (runs/t33-repair-candidate.rst,
  runs/t34-repair-candidate.rst).
  T33's hold repair, run again by hand with that answer and met3's reserve, passed, and
  its first electrical round then stopped on GRT-0232 as T34's did (147 nets to route
  again), so the met3 setting does not decide that stop.
- The lane tag recurrence check (`make lane-tag-check`, 65,538 events, about 2 minutes)
  runs on the RTL only, outside `make ci` and sign-off, and watches two lane words.
- The release 3.0 work has not been run on the repaired RTL (Release 3.0 work below).

## Release 3.0 work

The collaboration approves the in-time weight only after test-beam data from the base's
silicon, so the ECO revision should change the metal masks alone, on spare cells that
the base already holds. The release 3.0 work builds that behind settings that are off by
default (doc/plan.rst, Spare cells, Decap and Metal-only ECO). It ran at commit bd27363,
on release 2.0's RTL and with release 2.0's global route (met3 reserve 0.1), and is
neither part of the default build nor of `make ci`:

| setting | stage | what it does |
|---|---|---|
| `SPARES=1` | global placement | 539 spares in six lane pools, a register pool and eight channel pools (flow/spares.json, flow/spares.py), inputs tied, outputs kept free of base wires by met1 obstructions until the finishing stage |
| `DECAP=1` | fill | decap in every gap of three sites or more, then a routing pass that stops on any marker or antenna violation (flow/fill_route.tcl) |
| `ECO_METAL=1` | ECO | the change mapped onto spares and proved (flow/eco_metal.py), only the touched nets routed with every other wire FIXED, antenna repair with spare diodes (flow/eco_antenna.py), checks by scripts/eco_report.py `--metal-only`, scripts/net_wires.py and scripts/gds_layers.py, sign-off by signoff/rse_eco_metal.toml |
| `GRT_ALLOW_CONGESTION=1` | global route | lets the base's global route go on with overflow left (now the default of base layout 2) |

Trials so far (runs/index.rst):

| run | what | result |
|---|---|---|
| T28 | base with spares and decap, commit af0b561 | SIGNOFF FAIL only on `record` (29 checks passed); setup +0.996 ns, hold +0.052 ns, power 77.20 mW (76.78 in T27); 539 spares, 1.27% of 42,387 standard cells; 28,382 decap cells (266,500.6 um2), routing pass clean |
| T29 | decap on release 2.0's layout with spares added | 61 markers after the filler, 0 after the routing pass (492 s) |
| T30 | metal-only ECO on T28's routed database, first attempt | the plan maps onto 178 spares and 26 cells are tied off; the router, with 39,656 held wires, did not converge (2,136 markers, still 136 to 402 after 26 iterations): 152 of the 178 spare outputs lay under other nets' met1 |
| T31 | base with the spare outputs kept free (commit 5044450) | detailed route clean; stopped in the antenna stage (GRT-0183 in the incremental global route after 1,306 diodes); the ECO on its routed database, second attempt: every used spare output free of base met1, the router at 1,804, 1,085, 907, 603, 472 and 336 markers in its first six iterations (T30: 2,136 to 678) and at 52 after 27, still falling when this was committed (T30: 136 to 402 after 21 to 26) |

The metal-only ECO had one well-founded attempt that failed (T30) and a second in trial
(T31), still converging when it was stopped. No ECO revision of release 3.0 was built to
GDS or signed off. With the spares, the base's global routes needed far more extra
iterations, and trial T28's first route and both of trial T31's ended with overflow at
the port gap's pin row and at lane 1's macro corner; T31's base stopped in the antenna
stage on a global router crash (GRT-0183, on lane 4's far-edge `din0[22]` net).

## Release 2.0

Release 2.0 is base layout 2 with the ECO applied again on it. In release 1.1's base
(layout 1, run T9's placement) the seed unit filled the channel to x = 965 um and pushed
lanes 0 to 3 about 300 um east of their macros, one leaf of lane 1's gated clock
detoured over 1,601 um, the lanes' gated clocks arrived late against the ungated
registers that feed them, and hold repair put 169 delay cells on the senders, one of
them on the worst setup path (+0.621 ns at ss).

What base layout 2 is (doc/plan.rst, Base layout 2): the global placer starts with each
unit at a seed chosen by the data flow, and partial blockages thin the free sites
eastwards, so that every lane sits in front of its own macro (runs T19 and T20); a net to
an SRAM pin on a macro's far edge is buffered along its way through the nearest gap,
with the last buffer in the gap's repeater rows (`FAR_EDGE`, run T21e), and the antenna
diodes on its channel side stay on the driver's net (commit dcf9a0c, run T24); the
route repair works to a setup margin of 1.1 ns (`ROUTE_SETUP_MARGIN`, run T21r); both
electrical rounds read each SRAM output's load from the net report; and in the ECO the
new flop stays off its own leaf's met1 wire and the branch's scratch route runs to
convergence (`LEAF_KEEPOUT`, `BRANCH_ROUTE_ITERS`, run T21k). The tree builder's
settings are unchanged: with each lane in front of its macro the lanes' clocks arrive
with the ungated registers (doc/plan.rst, Clock tree).

The release run T27 (runs/t27-release.rst) built commit 3e31ba0, which made layout 2 the
default, from an empty folder in 3 hours 51 minutes; both revisions passed sign-off.
Its base databases have the MD5 sums of run T22's through `5_3_repair.odb` and of trial
T26's from there on. The earlier candidate's release run, T22 (commit 301321f,
runs/t22-release-candidate.rst), failed the base's sign-off on two far-edge SRAM input
slews, which commit dcf9a0c fixed, and its ECO revision lost lane 1's leaf wire in an
antenna repair, which commit a534f8a gives back.

The job's targets, from sign-off's report of run T27 and the project's scripts on its
final base database (`make layout-checks`), beside run T9's (releases 1.0 and 1.1):

| figure | T9 | T27 (release 2.0) | target |
|---|---|---|---|
| lane centroids | lanes 0 to 3 about 300 to 350 um east of their macros | every lane inside its macro's x-range and in its half of the channel | met |
| SRAM nets of each lane | 52,929, 57,714, 47,968, 47,716, 43,391, 43,388 um | 50,877, 50,012, 50,226, 43,717, 42,588, 44,057 um (lanes 0 to 5) | at most 46,000 um: lanes 0 to 2 miss |
| hit broadcast; peak gather (to the first decision cell, to the comparison) | 31,724 um; 10,212 and 14,306 um | 22,702 um; 22,379 and 26,569 um | recorded |
| worst setup slack at ss by group | hit broadcast +6.755, seed load +0.621, gather to the comparison +4.763 ns | +8.288, +1.048, +3.354 ns | recorded |
| setup slack, ss, func | +0.621 ns | +1.048 ns in both revisions | at least +1.0 ns: met |
| worst SRAM-path slack, ss | +2.329 ns (lane 0 read) | +2.246 ns (hit list read to the issue loop); lane reads +2.457 to +2.986 ns | recorded |
| hold slack, ff | +0.099 ns | +0.072 ns base, +0.073 ns ECO | not negative: met |
| dlygate cells | 169 | 121; 2 over 0.5 ns within 1.5 ns of the WNS (`hold8558`, `hold8559`, for the hit data inputs `word_q[31]` and `word_q[30]`) | fewer, listed: met |
| power, sustained workload | 76.41 mW base, 76.43 mW ECO (T14) | 76.78 mW base, 76.80 mW ECO | at most 76.5 mW: missed |
| lane clock means at ff against the ungated registers | 1.111 to 1.428 ns against 1.175 ns | 1.162 to 1.247 ns against 1.181 ns | recorded |
| longest lane clock net | 1,601 um (lane 1's leaf, 3.21 times its half-perimeter) | 387 um (lane 0, 1.71 times) | recorded |
| global route overflow; sign-off | 0; SIGNOFF PASS | 0; SIGNOFF PASS in both revisions | met |

Two targets are missed, each with what limits it:
- SRAM nets of lanes 0 to 2. Each lane macro has 41 signal pins on its die-edge side
  (din0, wmask0, four addr1 bits, addr0[0]), reached only through a gap and the 15 um
  strip. Those connections alone take 35,423 to 38,988 um per lane in T27 (35,134 to
  40,371 um in T9), so the floorplan sets most of each lane's figure, not where the lane
  sits. Lanes 0 to 2 have the largest far-edge shares (38,439, 38,988 and 37,418 um) and
  the longest single connections (3,062, 2,333 and 2,044 um). Attempts: the placement
  trials of run T19 (18 profiles), run T20 (51,737, 48,625 and 48,873 um), run T22
  (50,867, 52,473 and 50,221 um) and run T27.
- Power. The clock tree takes 10.61 mW against 10.46 mW in release 1.1, and wire grew by
  2% (1,855,040 against 1,818,470 um), because the spread-out lanes lengthen the seed
  load and the peak gather. Attempts: run T20 (76.82 mW), run T22 (76.78 mW) and trial
  run T23, a tree without clkbuf_16 (runs/t23-clock-buffers.rst), which cost 0.45 ns of
  setup after routing and stopped in its first electrical round on global route
  congestion. Run T27 gave 76.78 mW.

Time: run T27 took 3 hours 51 minutes on 8 threads. Its critical path is the base's
stages up to the second electrical round (2 hours 41 minutes), the ECO's stages
(53 minutes) and the ECO's checks and sign-off (17 minutes). Release 1.1's detailed
route, run again here on 8 threads after the run, took 5,550 s to the same database
(equal MD5 sum) against 4,075 s in run T16 and 5,508 s in run T14, so this machine ran
at T14's speed on the day, and the run meets the 5.5 hours set for T14's machine. A
machine of this kind that is 1.67 times slower than T14's (release 1.0's clean rebuild
took 6 hours 52 minutes there, against 4 hours 7 minutes) would take about 6 hours 25
minutes. That leaves an hour to spare within 8 hours, so the route stages keep 8 threads
and two runs can still share the machine. The margin is about half an hour, and the
estimate scales every stage by one factor (runs/t27-release.rst).

Layout 1 stays buildable with `BASE_LAYOUT=1`. Each commit after release 1.1 that changed
a stage's script was checked in a clone on run T16's databases, rebuilding the changed
stages with layout 1: commit d794fca gave `3_1_global.odb`, `3_place.odb` and
`5_3_electrical.odb`, b63f5f6 `3_1_global.odb` and `3_place.odb`, a31afaa
`3_1_global.odb`, `5_2_repair.odb`, `5_3_electrical.odb` and the ECO's `5_1_patch.odb`,
1fe0b07 `4_1_cts.odb` and `4_cts.odb`, and a534f8a both base electrical rounds and the
ECO's three, each with release 1.1's MD5 sum (`5_3_electrical.odb`
5950f39e802b72d96d62d4b77e034d85, `5_4_electrical_3.odb`
d034f6737c869fcc29b157e5b3985be2). No stage script changed after commit a534f8a.

## Use

The test command, which CI runs:

    make ci

It runs the model self-test, `signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage`,
the flow from synthesis through placement with its constraint, supply, floorplan and scan
checks, and `signoff run --early` on the placed database. At commit 3e31ba0 (release
2.0) it passed in 22 minutes (1,299 s) in a clean clone with an empty HOME, its flow on
CPUs 8 to 14 beside run T27, and at commit 1539bbf in 21 minutes (1,275 s), pinned to
CPUs 8 to 14; with layout 1 as the default it took 13 to 17 minutes
(784 s at commit 2253209, 928 s at commit 924b545). At commit 0078fdd, the repaired RTL
with the bench's new tests, it passed in 20 minutes (1,186 s) in a clean clone with an
empty HOME, pinned to CPUs 8 to 14 beside run T33 on CPUs 0 to 7, and at commit 78df56c
in 17 minutes (999 s) the same way, beside a hold repair run by hand on CPUs 0 to 7.

`make lane-tag-check` runs the RTL through 65,538 events (tb/rse_lane_tag_tb.sv playing
tests/cases/lane_tag.hex, which `python3 tests/gen_lane_tag.py` writes), so that the
lanes' own tag comes round to that of the first two events, whose repeats must give the
model's exact results. It took 2 minutes on one CPU at commit 4ac109c and is outside
`make ci` and sign-off.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (2 hours 44 minutes on 8 threads in run T27, of which detailed routing
took 50 minutes, the antenna rounds 28, the hold repair after them 20 and the two
electrical repair rounds 20, on a day when this machine routed at T14's speed; a slower
machine of the same kind can take 1.67 times as long). Base layout 2 is the default, and `BASE_LAYOUT=1` builds release 1.1's base
(layout 1). `make eco-finish` applies eco/ to a copy of the sources (`make eco`),
synthesizes it (`make eco-synth`), splices the change into the base's last routed
database before fill (eco/splice.json, eco/lane_patch.sv), gives the base's clock nets
FIXED wires with placement keepouts over their met1 wires (flow/wire_type.py,
flow/clock_hold.tcl), routes the new flop's clock branch (flow/leaf_branch.py) and
finishes the ECO revision in build/rse_eco/ (53 minutes on 8 threads in run T27).
`make layout-checks` and `make eco-checks` run the clock latency report at each corner,
the delay cell list, the scan shift and the four-state simulation of each revision's
final netlist. The former also runs the unit wire report (with each macro's far-edge
share and each lane's clock nets) and the worst setup path through each unit wire group
at ss (scripts/group_slack.tcl); the latter also runs the ECO report
(build/rse_eco/reports/eco_report.txt, with each added lane cell's distance from its
lane's centroid in the base) and the clock wire check against the database the ECO
started from. `make -j2 signoff` builds both revisions, runs those checks and then
`signoff run` on both configurations, the base's beside the ECO stages, and writes the
worst-path excerpts of each sign-off; `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. `make image` draws the routed layout and the placement by unit, and
`make eco-image` the ECO revision's placement with the cells it added. Each stage keeps
its own database and reruns only when the content of its inputs changes. `python3
tests/gen_cases.py` rewrites the bench's cases and `python3 tests/make_trace.py COMMIT`
the port trace.

With `SPARES=1 DECAP=1 ECO_METAL=1` the same targets build the release 3.0 work (Release
3.0 work above), last run at commit bd27363: the spares after global placement,
decap in the filler with its routing pass, and the ECO revision as a metal-only change
on the base's `6_final.odb`, checked by `make eco-checks` with scripts/eco_report.py
`--metal-only`, scripts/net_wires.py and scripts/gds_layers.py and signed off by
signoff/rse_eco_metal.toml.

Tools: Yosys with read_slang, OpenROAD, KLayout's Python module, Icarus Verilog, Verilator,
Python 3, and the installed `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Contents

| folder | what |
|---|---|
| doc/ | interface specification, plan, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the ECO revision as patches to the RTL, model and bench, and the splice that patches the base netlist |
| tb/ | self-checking testbench, and the lane tag recurrence testbench (rse_lane_tag_tb.sv) |
| model/ | Python reference model |
| tests/ | stimulus generators and their cases, model self-test, trace generator |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | Yosys, OpenROAD and KLayout flow |
| scripts/ | floorplan and scan check, scan shift, four-state, clock latency, delay cell, clock wire, unit wire (with each macro's far-edge share and the lanes' clock nets), group slack (the worst setup path through each unit wire group), path excerpt, ECO report and placement picture scripts, the lane tag check's runner (lane_tag_wrap.py), the metal-only ECO's wire check over all nets (net_wires.py) and GDS layer comparison (gds_layers.py), and the two routing trials of run T10 (not in the flow) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
