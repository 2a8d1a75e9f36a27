T28: the base with spare cells and decap (trial)
================================================

Run T28 built the base revision of the release 3.0 work with spare cells and decap:
``make finish SPARES=1 DECAP=1 GRT_ALLOW_CONGESTION=1 CPUS=0-7`` in a clone of commit
af0b561 (with commit e63757c's routing-pass check pulled in before the fill stage), then
``make signoff-base`` with the same settings. Synthesis, floorplan and power grid came
from run T27's folder with their stamps. Initial, seeded and global placement were
taken from T27 too: their inputs are unchanged, and the first two were run again here
and gave MD5-equal databases (``3_1_unstitched.odb`` d8dc49b4...), so only the spares
and the stitching ran on it. Before the layout checks the global placement's database
was touched by hand, because ``scripts/unit_picture.py``, a stamp input of that stage
that only draws pictures, had changed after it (commit ef1835e). The delay cell report
of commit 5199344 was copied in for the layout checks.

Global route
------------

The first try stopped in the global route: after its timing repair the second route
ended with overflow on met3 after 100 extra iterations (``GRT-0116``, 122 in the
congestion table, one routing cell of overflow 1 in the report, at the port gap's pin
row, x = 1097 um, y = 0 to 6.9 um). Release 2.0's base routed with none (48 and 58
extra iterations). With ``GRT_ALLOW_CONGESTION=1`` the stage went on: its first route
ended with the same overflow and the second, after the repair, with none. The stage
took 1,291 s against 454 s in run T27, almost all in the extra iterations.
The detailed route ended with 0 violations (2,116 s).

Spares and decap
----------------

``build/rse/reports/spares.txt``: 539 spares (3,350.7 um2), six lane pools of 59, the
register pool of 57 and eight channel pools of 16, each spare on average 6 to 23 um
from its pool's anchor. They are 1.27% of the 42,387 standard cells of the final
database (taps left out). The flop chains take the 17 spare flip-flops; chain 8 now ends
on ``u_regs.spare_sdfxtp_1_4``.

The filler put 28,382 decap cells (266,500.6 um2) and 16,917 fill cells. The routing pass
after it found 74 markers in its first iteration and 0 after its fourth, then 0 nets
over the antenna ratio (267 s).

Sign-off
--------

``SIGNOFF FAIL rse``: 29 checks passed, only ``record`` failed, since a trial does not
renew the record (excepted endpoints 1,762 against T27's 1,756). Among the passes are
``equiv``, ``rtl``, ``structure``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``placement``
and ``electrical``, none of which needed an entry for the spares.

=================================  ==================  ==================
figure                             T27 (release 2.0)   T28
=================================  ==================  ==================
placed cells                       41,813              42,387
cell area um2                      317,656             322,106
wire um                            1,855,040           1,882,850
setup, ss, func                    +1.048 ns           +0.996 ns
hold, ff                           +0.072 ns           +0.052 ns
power, sustained workload          76.78 mW            77.20 mW
of it clock power                  10.61 mW            10.93 mW
leakage                            0.0763 mW           0.0764 mW
global route overflow              0                   0 (after allowing the first route's)
=================================  ==================  ==================

Power rose by 0.43 mW, 0.31 mW of it in the clock network, which now drives the 17
spare flip-flops, and 0.24 mW in switching. Decap cells have no signal pin, so the final
netlist and sign-off's power leave them out. The kit gives each 0.0032 nW of leakage at
tt, about 92 nW for all of them.

Setup at ss is 4 ps short of the release's +1.0 ns target. The flow's own final report
puts the worst path inside the seed unit (``cand_sx_q[1]`` to ``seed_sy[29]``). The scan shift passed through all nine chains, the four-state check 7 of 7, and
the delay cell report lists 125 delay cells and 22 unused spare ones.

The ECO on this base is run T30.
