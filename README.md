# Vattern-RSE

Vattern-RSE is the ring-search engine of a RICH Level-1 trigger processor. It takes one
event of up to 64 hits at a time, seeds candidate ring centres from pairs of hit
clusters, histograms the radius of every hit in six candidate lanes, and sends up to
four rings to the trigger merger exactly 352 cycles after the event's trailer, at one
event every 360 cycles. The block is hardened flat in sky130hd at 80.16 MHz with eight
SRAM macros, in two revisions: the base, and an ECO revision that adds the in-time
weight (``CONTROL[0]``) on the base's routed database.

Release 2.1 is release 2.0's RTL repaired (below) on base layout 2 laid out again, with
the ECO applied again on it. Both revisions are signed off from one clean rebuild of
commit 38676b7 (run T37, runs/t37-release.rst); the commits after it on main change
documents, run records, the sign-off record and the open-items list only, so every
figure below is true of main's build. Main's default build is release 2.1's, and release
2.0 still builds from commit 3e31ba0:

| revision | sign-off | setup, ss | hold, ff | run |
|---|---|---|---|---|
| base (`signoff/rse.toml`) | **SIGNOFF PASS**, 29 checks | +0.973 ns | +0.095 ns | T37, commit 38676b7: a clean rebuild, `make -j2 signoff SIGNOFF_ARGS=--record CPUS=0-10` from an empty build folder |
| ECO (`signoff/rse_eco.toml`) | **SIGNOFF PASS**, 30 checks | +0.962 ns | +0.095 ns | T37, the same run |

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 87ca549 | T14, 4 h 7 min, both SIGNOFF PASS | first release; in the ECO revision the new flop's clock leaf was routed again whole |
| 1.1 | 496910f | T16, 3 h 37 min, both SIGNOFF PASS | the ECO keeps that leaf's base wire and adds only the branch to the new flop, so every base clock wire is held; the base is unchanged |
| 2.0 | 3e31ba0 | T27, 3 h 51 min, both SIGNOFF PASS | a new base, layout 2: each unit placed by the data flow, every lane in front of its own macro, +1.048 ns of setup at ss; the ECO applied again on it |
| 2.1 | 38676b7 | T37, 6 h 21 min, both SIGNOFF PASS | the RTL repair of two faults of release 2.0 (below); base layout 2 laid out again on it, with every met3 track in its global route, and the ECO applied again on it |

Release 2.0 has two RTL faults, which release 2.1 repairs. A `TAG` write that repeats a
recent tag brought old lane counts back, and an APB access set up in the first two
`pclk` cycles after the APB reset was decided on its synchronizers' reset values, so a
write during a core reset was accepted and a refused access did not wait for the
pending clear. The lanes now mark their histogram words with a tag of their own, which
no `TAG` write changes, and the APB side starts no access until its synchronizers have
refilled (doc/interface.rst, Seed map and clusters and Clocks and resets). The bench has
a test for each fault that fails on release 2.0's RTL (Status). The ports' behaviour is
otherwise unchanged: the result latency of 352 cycles, the 360-cycle interval and the
sustained workload's port trace are the same in every cycle.

The new layout needed four changes to the flow, each found in a run of the repaired RTL
(runs T32 to T35): base layout 2's global route takes every met3 track and may end with
overflow for the detailed router to clear (T32, T34); the stages that legalize around
locked cells legalize the tie cells again when their padding check fails (T33); the
electrical rounds route their repaired nets without the first global route's layer
reserve, which the detailed wires they count have spent already (T34); and base layout 2
runs a third electrical round, the ECO revision's, which splits a net whose loads lie
far apart by their location (T34). The stages are deterministic at 8 threads: every
base database of runs T34, T36 and T37 is the same (`6_final.odb`
e94e77b54e9eee1e98588e65b380bf7a), and so is every ECO database of run T34's last leg
and run T37 (`6_final.odb` bad00c92bc0334894f9bb75f6a71ea34). The ECO revision's stages take far longer on
this base than on release 2.0's: in run T37 the patch took 2,190 s, the routing of the changes 1,707 s, the repair 1,971 s and the first two electrical rounds 3,085 and 1,468 s, against T27's 1,061, 376, 396, 512 and 231 s. Its detailed routes start from
hundreds to thousands of markers for a few dozen changed nets and need 20 to 40
iterations to clear them, most of them around lane 0's patch cells (runs/t37-release.rst).

`BASE_LAYOUT=1` builds layout 1, release 1.1's floorplan and placement, on the current
RTL. It has not been built since the RTL repair, and the electrical rounds' route
(commit 0106d53) changed after its last check (Release 2.0 below). Three of release
2.0's job targets are missed in release 2.1: power, the SRAM nets of lanes 0 and 1, and
setup at ss of at least +1.0 ns (Release 2.0 below). Case S4 of the design review stays
open in part (Status).

The release 3.0 work (spare cells and decap in the base, and the ECO revision as a
metal-only change) stays behind `SPARES=1 DECAP=1 ECO_METAL=1`, off by default and
outside `make ci`. It last ran at commit bd27363, on release 2.0's RTL (trials T28 to
T31, Release 3.0 work below), and has not been run on release 2.1's RTL.

Some sign-off checks pass with notes on what they leave out, and no figure below is
called proved or clean beyond them:
- `rtl` (netlist against RTL): 45 of 13,212 compare points in the base and 43 of 13,215
  in the ECO revision (lane 0's `radius2` bits among them) rest on 20,000 random cycles
  and are not proved (run T37).
- `equiv` and `rtl` compare only with `scan_en` and `scan_mode` at 0; the chains'
  shift is simulated on each final netlist by scripts/scan_shift.py instead.
- `drc` does not check metal density (the flow inserts fill; the limits set no density
  deck, which the statement of work does not fix), and `drc` and `lvs` treat the SRAM
  macros as the kit's black boxes.
- Every figure through an SRAM rests on its typical-only view and is an estimate.

![routed layout, run T36](runs/t36-layout.png)

![placement by unit, run T36](runs/t36-placement-units.png)

![cells added by the ECO, run T37](runs/t37-placement-eco.png)

The base pictures are of run T36's `6_final.odb`, which run T37 built again with the same
MD5 sum.

Release 2.0's pictures are runs/t27-layout.png, runs/t27-placement-units.png and
runs/t27-placement-eco.png (run T27), release 1.1's runs/layout.png (run T9),
runs/placement_units.png (run T9) and runs/placement_eco.png (run T16). Each picture is written by `make image` or `make
eco-image` and copied here.

## Targets and results

Both revisions' figures come from run T37, the clean rebuild of commit 38676b7
(`signoff run signoff/rse.toml` and `signoff run signoff/rse_eco.toml` inside `make -j2
signoff SIGNOFF_ARGS=--record`), unless the row says otherwise; release 2.0's figures are
in runs/t27-release.rst and release 1.1's in runs/t16-release.rst. The RTL was frozen at
commit 18a58d4; two changes since: commit 9a1ea1b clears the result and read-data
registers at reset, because the port trace compared in every cycle failed at gate level
from a random start, and release 2.1's repair gives the lanes their own tag and holds
each APB access until the synchronizers have refilled after the APB reset.

| target | specification | base revision | ECO revision | from |
|---|---|---|---|---|
| event interval | at most 360 cycles | 360 cycles | 360 cycles | sign-off goals, bench test=sustained |
| result latency | exactly 352 cycles | 352 cycles | 352 cycles | sign-off goals |
| bench on RTL and netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 | 16 of 16; gatesim 24 of 24 | sign-off bench, gatesim |
| port trace, sustained workload | equal to the first verified RTL in every cycle | equal in all 205 output bits in every cycle | equal (`CONTROL[0]` clear) | bench test=sustained |
| mutants | 85% all, 70% control | 96.7%, 90% | 96.7%, 90% | sign-off mutants |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | 99.5% lines, 99.3% branches | sign-off coverage |
| cells | about 36,000 placed, at most 72,000 | 35,470 synthesized, 42,206 placed | 35,407 synthesized, 42,342 placed | sign-off size, placement |
| outline | die at most 2,519,300 um2 | 2244.64 x 1122.32 um, 2,519,200 um2 | the same | sign-off goals |
| global route overflow | none | 0 edges in both global routes (after 12 and 38 extra iterations, before and after its timing repair) | incremental routes only, none stopped on overflow | global_route.log, the ECO stages' logs |
| setup slack, every mode and corner | not negative | +0.973 ns (ss) | +0.962 ns (ss) | sign-off slack |
| hold slack, every mode and corner | not negative | +0.095 ns (ff) | +0.095 ns (ff) | sign-off slack |
| clock-pin slew at tt | at most 150 ps | 101 ps | 102 ps | sign-off clocks |
| port registers against the mean clock arrival | within 500 ps | 0.315 ns worst (core_clk, ss) | 0.307 ns worst (core_clk, ss) | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner; worst slew 0.671 ns at ss against 0.75 ns, load 24.68 fF against 27.56 fF | 0 pins over; the same worst slew and load | sign-off electrical |
| port buffers | every data port | passed | passed | sign-off electrical |
| routing, antennas, DRC, LVS | clean | 0 router violations, 0 antenna nets, 0 DRC violations (density not checked), LVS matched; SRAMs as black boxes | the same | sign-off |
| ECO moves | at most 2% of the base's placed instances | not applicable | 10 moved, 20 removed, 10 resized, 141 added as sign-off counts them (0.02% of the base's 50,884 instances) | sign-off goals and frozen; scripts/eco_report.py gives the same counts, by unit and class |
| ECO frozen items | ports, pins, pin order, outline, clock tree, met5 and via4 | not applicable | 0 changes, the clock tree's one allowed change (the new flop on its leaf) | sign-off frozen |
| ECO clock wires | every clock net keeps its base wires, the new flop's leaf its old ones | not applicable | 530 of 530 clock nets keep every base shape; the new flop's leaf gains a branch of 41.16 um | scripts/clock_wires.py, scripts/clock_latency.tcl |
| netlists against RTL | equivalent | 4,217 of 4,217 register next states and 100 of 100 outputs of the netlist proved against the synthesized netlist; against the RTL 4,216 of 4,261 next states proved and 45 of 13,212 compare points rest on 20,000 random cycles; both with scan_en and scan_mode at 0 | 4,218 of 4,218 and 100 of 100; against the RTL 4,219 of 4,262, and 43 of 13,215 compare points on random cycles; the same modes | sign-off equiv, rtl |
| power, sustained workload | recorded | 76.9 mW | 76.9 mW | sign-off power |
| static IR drop | at most 3% | 0.040% (0.72 mV), fed over all met5 straps (an estimate until the real bumps are known) | 0.040% | sign-off ir |
| scan shift through every chain | every chain shifts | 9 of 9 chains (515 x 7, 514 and 92 flops) | 9 of 9 (515 x 6, 516, 514 and 92) | scripts/scan_shift.py |
| no unknown control output after reset | none | none in 1,837 samples | none in 1,837 samples | scripts/four_state.py |
| clock insertion, ss | recorded | core_clk flip-flops 2.88 to 3.51 ns, SRAM clock pins 3.31 to 4.22 ns, apb_clk 1.20 to 1.23 ns | flip-flops 2.89 to 3.52 ns, SRAM clock pins 3.32 to 4.23 ns, apb_clk 1.20 to 1.23 ns | scripts/clock_latency.tcl |

Figures through SRAM paths rest on the SRAMs' typical-only views and are estimates. The
flow's own final figures: setup +0.980 ns at ss and hold +0.095 ns at ff in the base,
+0.969 ns and +0.095 ns in the ECO revision (run T37, build/rse*/reports/final_wns.txt),
within 0.007 ns of sign-off's. Both revisions' worst paths are in
runs/t37-worst-paths.txt and are the same in both: setup at ss from the input
`hit_valid`, at its 5.0 ns budget, through the hold delay cell `hold9120` into
`u_ingest.trl_d2_max[4]`, and hold at ff from `scan_in[8]` into `u_apb.req_wdata[28]`.

## Status

Closed: specification, plan and design review; reference model and cases; full RTL at
six lanes; self-checking bench with its runs, the port trace compared on every output
in every cycle, mutants and coverage at their bars on both revisions; constraints for
both modes; the flow from synthesis to GDS with scan, clock tree, routing with no
overflow, port buffers, repairs after routing, after the antenna rounds and for slew and
load on extracted wires, antenna diodes and fill; the ECO stage on the base's routed
database (a splice of 18 cells in each lane and 12 in the register block in release 2.1,
20 in each lane in release 2.0, proved against
the ECO netlist before the database is touched, cone copy only as the named fallback,
incremental routing around the base's clock wires held as FIXED wires, the new flop's
clock branch added to its leaf's base wire, repair with the clock cells held, three
electrical rounds, fill, GDS); hand-off views of both revisions (GDS, LEF with antenna
data on every signal pin, Liberty per corner, netlist, SPEF per corner, SDC per mode);
releases 1.0, 1.1, 2.0 and 2.1, both revisions built from an empty folder and signed off
in one `make -j2 signoff` of commits 87ca549 (run T14, 4 hours 7 minutes), 496910f (run
T16, 3 hours 37 minutes), 3e31ba0 (run T27, 3 hours 51 minutes) and 38676b7 (run T37,
6 hours 21 minutes), every base clock wire held in the ECO revisions of releases 1.1 to 2.1;
the RTL repair of the
lanes' tag and of the APB side after its reset (release 2.1), with its bench tests (tests/cases/tag_recur.hex in `test=tag_wrap`, writes set up
just after `presetn` rises in `test=both_resets`, tests/cases/clear_wait.hex in
`test=apb_reset`, each seen to fail on the RTL before the repair) and the lane tag
recurrence check (`make lane-tag-check`); base layout 2 with each unit placed by the data flow, every
lane in front of its own macro (setup at ss +1.048 ns in release 2.0, +0.973 ns in
release 2.1); base layout 2's third electrical round and the electrical rounds' route
without the stored layer reserve (release 2.1); the scan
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
- The ECO revision's stages take far longer on release 2.1's base than on release 2.0's
  (3 hours 0 minutes from the patch to the GDS in run T37, against 53 minutes in run T27), because each of their detailed routes needs 20 to 40 iterations to clear
  the markers left around a few dozen changed nets. A probe found three quarters of the
  patch route's markers around lane 0's patch cells, which legalization puts at the
  channel's north edge under lane 0's macro; the FIXED clock wires
  made no difference to its first two iterations (runs/t37-release.rst). No fix was tried. A
  clean rebuild of both revisions took 6 hours 21 minutes on this machine (run T37). On a
  machine of this kind 1.67 times slower, which release 1.0's rebuild once met, it
  would take about 10 hours 36 minutes, over 8 hours.
- Three of release 2.0's job targets are missed in release 2.1: power (76.91 mW in the
  base, 76.93 mW in the ECO revision, against 76.5 mW; release 2.0 missed it too),
  the SRAM nets of lanes 0 and 1 (50,818 and 48,737 um against 46,000 um; in release 2.0
  lanes 0 to 2 missed) and setup at ss of at least +1.0 ns (+0.973 ns in the base, +0.962 ns in
  the ECO revision; release 2.0 met it with +1.048 ns). Release 2.0 below gives what limits each. No new attempt at them was
  made for release 2.1, whose job was the RTL repair alone.
- The IR drop assumes feeds on every met5 strap; the real bump positions are not known.
- The lane tag recurrence check (`make lane-tag-check`, 65,538 events, about 2 minutes)
  runs on the RTL only, outside `make ci` and sign-off, and watches two lane words.
- The release 3.0 work has not been run on release 2.1's RTL (Release 3.0 work below).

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

The job's targets, from sign-off's report of runs T27 and T37 and the project's scripts
on each final base database (`make layout-checks`), beside run T9's (releases 1.0 and
1.1). Release 2.1 (run T37) is measured against the same targets, which its job did not
set again; its base database and its layout checks are equal to run T36's:

| figure | T9 | T27 (release 2.0) | T37 (release 2.1) | target |
|---|---|---|---|---|
| lane centroids | lanes 0 to 3 about 300 to 350 um east of their macros | every lane inside its macro's x-range and in its half of the channel | the same | met |
| SRAM nets of each lane | 52,929, 57,714, 47,968, 47,716, 43,391, 43,388 um | 50,877, 50,012, 50,226, 43,717, 42,588, 44,057 um (lanes 0 to 5) | 50,818, 48,737, 45,397, 45,689, 43,681, 45,352 um | at most 46,000 um: lanes 0 to 2 miss in T27, lanes 0 and 1 in T37 |
| hit broadcast; peak gather (to the first decision cell, to the comparison) | 31,724 um; 10,212 and 14,306 um | 22,702 um; 22,379 and 26,569 um | 23,408 um; 17,006 and 20,989 um | recorded |
| worst setup slack at ss by group | hit broadcast +6.755, seed load +0.621, gather to the comparison +4.763 ns | +8.288, +1.048, +3.354 ns | +8.046, +1.037, +5.510 ns | recorded |
| setup slack, ss, func | +0.621 ns | +1.048 ns in both revisions | +0.973 ns base, +0.962 ns ECO (both from `hit_valid`, through a hold delay cell) | at least +1.0 ns: met in T27, missed in T37 |
| worst SRAM-path slack, ss | +2.329 ns (lane 0 read) | +2.246 ns (hit list read to the issue loop); lane reads +2.457 to +2.986 ns | +2.601 ns (hit list read to the issue loop); lane reads +2.929 to +3.246 ns | recorded |
| hold slack, ff | +0.099 ns | +0.072 ns base, +0.073 ns ECO | +0.095 ns base, +0.095 ns ECO | not negative: met |
| dlygate cells | 169 | 121; 2 over 0.5 ns within 1.5 ns of the WNS (`hold8558`, `hold8559`, for the hit data inputs `word_q[31]` and `word_q[30]`) | 143; 3 (`hold9120` for `u_ingest.take_q`, `hold8759` and `hold8760` for `word_q[31]` and `word_q[30]`) | fewer than T9's, listed: met |
| power, sustained workload | 76.41 mW base, 76.43 mW ECO (T14) | 76.78 mW base, 76.80 mW ECO | 76.91 mW base, 76.93 mW ECO | at most 76.5 mW: missed |
| lane clock means at ff against the ungated registers | 1.111 to 1.428 ns against 1.175 ns | 1.162 to 1.247 ns against 1.181 ns | 1.130 to 1.266 ns against 1.173 ns | recorded |
| longest lane clock net | 1,601 um (lane 1's leaf, 3.21 times its half-perimeter) | 387 um (lane 0, 1.71 times) | 360 um (lane 5, 1.52 times) | recorded |
| global route overflow; sign-off | 0; SIGNOFF PASS | 0; SIGNOFF PASS in both revisions | 0; SIGNOFF PASS in both revisions | met |

Three targets are missed in release 2.1, each with what limits it:
- SRAM nets of lanes 0 and 1. Each lane macro has 41 signal pins on its die-edge side
  (din0, wmask0, four addr1 bits, addr0[0]), reached only through a gap and the 15 um
  strip. Those connections alone take 35,423 to 38,988 um per lane in T27 and 35,271 to
  41,935 um in T36 (35,134 to 40,371 um in T9), so the floorplan sets most of each lane's
  figure, not where the lane sits. Lanes 0 and 1 have the largest far-edge shares in T36
  (41,935 and 39,105 um) and the longest single connections (2,383 and 2,157 um).
  Attempts, all for release 2.0: the placement trials of run T19 (18 profiles), run T20
  (51,737, 48,625 and 48,873 um for lanes 0 to 2), run T22 (50,867, 52,473 and 50,221
  um) and run T27.
- Power. The clock tree takes 10.74 mW in T36 against 10.61 mW in T27 and 10.46 mW in
  release 1.1, because the spread-out lanes lengthen the seed load and the peak gather,
  and T36 has 42,206 placed cells against T27's 41,813. Attempts, all for release 2.0:
  run T20 (76.82 mW), run T22 (76.78 mW) and trial run T23, a tree without clkbuf_16
  (runs/t23-clock-buffers.rst), which cost 0.45 ns of setup after routing and stopped in
  its first electrical round on global route congestion. Run T27 gave 76.78 mW.
- Setup at ss of at least +1.0 ns. T36's worst path runs from the input `hit_valid`, at
  its 5.0 ns budget, through the hold delay cell `hold9120` (1.128 ns at ss, which
  `u_ingest.take_q` needs for hold at ff) into `u_ingest.trl_d2_max[4]`. The seed unit's
  own worst path, T27's worst, gives +1.037 ns in the flow's timing. No attempt was
  made for release 2.1.

Time: run T37 (release 2.1) took 6 hours 21 minutes on 8 threads: the base's stages to the
GDS 3 hours 11 minutes, its sign-off 14 minutes more, and the ECO's stages, checks and
sign-off 3 hours 11 minutes after the base's third electrical round (Status, Open). Run T27
took 3 hours 51 minutes on 8 threads. Its critical path is the base's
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
d034f6737c869fcc29b157e5b3985be2). Those checks ended with the RTL repair, which changes
every database of either layout. Of the stage scripts changed since, commits b2694c5
(the tie cells' second legalization, which acts only when their padding check fails) and
0106d53 (the electrical rounds' route) reach layout 1; neither was run with it.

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
in 17 minutes (999 s) the same way, beside a hold repair run by hand on CPUs 0 to 7. At
commit 47ee4ed (release 2.1) it passed in 20 minutes (1,191 s) in a clean clone with an
empty HOME, pinned to CPUs 11 to 14 beside run T36 on CPUs 0 to 10 and a leg of run T34
on CPUs 11 to 14, and at commit 5b9cd7b in 20 minutes (1,180 s) the same way (`.ci/run`, pinned to CPUs 11
to 14 beside run T37's ECO stages on CPUs 0 to 10). At commit 8be4149, which changes the
interface specification only, it passed in 23 minutes (about 1,380 s) with an empty HOME and
an empty build folder, pinned to CPUs 0 to 14 with nothing beside it.

`make lane-tag-check` runs the RTL through 65,538 events (tb/rse_lane_tag_tb.sv playing
tests/cases/lane_tag.hex, which `python3 tests/gen_lane_tag.py` writes), so that the
lanes' own tag comes round to that of the first two events, whose repeats must give the
model's exact results. It took 2 minutes on one CPU at commit 4ac109c and is outside
`make ci` and sign-off.

`make finish` builds the base revision from synthesis to the GDS and the hand-off views
in build/rse/ (3 hours 11 minutes on 8 threads in run T37, release 2.1, from 20:42 to
23:53 with its final stage; 2 hours 44 minutes in run T27, of which detailed routing
took 50 minutes, the antenna rounds 28, the hold repair after them 20 and the two
electrical repair rounds 20, on a day when this machine routed at T14's speed; a slower
machine of the same kind can take 1.67 times as long). Base layout 2 is the default, and `BASE_LAYOUT=1` builds release 1.1's base
(layout 1). `make eco-finish` applies eco/ to a copy of the sources (`make eco`),
synthesizes it (`make eco-synth`), splices the change into the base's last routed
database before fill (eco/splice.json, eco/lane_patch.sv), gives the base's clock nets
FIXED wires with placement keepouts over their met1 wires (flow/wire_type.py,
flow/clock_hold.tcl), routes the new flop's clock branch (flow/leaf_branch.py) and
finishes the ECO revision in build/rse_eco/ (3 hours 0 minutes on 8 threads in run T37,
53 minutes in run T27).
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
