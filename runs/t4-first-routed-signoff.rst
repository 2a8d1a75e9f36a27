T4: first routed layout and sign-off run A
==========================================

The flow ran from synthesis to GDS at commit 991fab1 (60 um gaps, 110 um port gap,
routability-driven placement, setup margin 0.05 ns), on 8 threads. Stage times:
global placement 538 s, clock tree 24 s and repair 25 s, global route with repair
about 12 minutes, detailed route with three antenna rounds 2,563 s. Then
``signoff run signoff/rse.toml`` (run A) took about 10 minutes with 7 jobs.

Routing
-------

Global route left 23 overflowing edges, and 57 after the repaired placement was routed
again. Detailed routing reached no violation in its first pass::

   [INFO DRT-0199]   Number of violations = 23547.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 10480.
   [INFO DRT-0199]   Number of violations = 1186.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.         (stubborn tiles)

The antenna rounds added 2,106, 507 and 98 diodes and left four nets in violation, among
them ``scan_in[8]`` on met2 (ratio 1,861 against 400) and three SRAM input nets on met3
and met4. Sign-off found no router violation, no DRC error and a clean LVS (the SRAMs as
black boxes).

Run A
-----

=============  =======  =====================================================
check          result   cause
=============  =======  =====================================================
gatesim        error    the netlists split the bus ports into single bits
power, ir      error    the same
antenna        fail     four nets, as above
slack          fail     setup -0.652 ns at ss, 56 endpoints, all in the seed
                        unit (``cand_ok_q[2]`` to ``seed_sx``/``seed_sy``)
electrical     fail     400 pins over the 0.75 ns slew limit at ss, worst
                        3.57 ns; 14 pins over their capacitance limit
clocks         fail     clock-pin slew 302 ps at tt (limit 150 ps), 99 pins
record         error    no row in runs/signoff.csv yet
=============  =======  =====================================================

The other 22 checks passed: lock, design, bench, coverage, mutants, size, structure,
equiv, rtl, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics,
constrained, sdc, exceptions and goals.

Diagnosis and fixes
-------------------

- The synthesized netlist was written after ``splitnets -ports``, so the gate-level
  bench found no bus ports. Synthesis now keeps the buses.
- The flow's own extraction read setup at -0.294 ns where sign-off read -0.652 ns. The
  setup margin of the repairs went from 0.05 to 0.7 ns.
- Slew: the worst pins sit on nets whose routes detour round the macros, several of them
  carrying up to ten antenna diodes, which went in after the last repair. The repair at
  global route now works with 20% slew and capacitance margins. A repair on the extracted
  routes with a second routing pass was tried (run T5) and dropped.
- Clock slew: each SRAM clock pin had been joined to the nearest leaf net of its clock,
  and the wire round the macro loaded that leaf. Each SRAM clock pin now has a
  ``clkbuf_16`` of its own beside the leaf driver.

Figures of run A: die 2244.64 x 1122.32 um, 42,159 placed cells (cell area
312,951 um2), wire length 1.97 m, 305,618 vias, clock latency 3.54 ns at ss, clock skew
0.79 ns, port skew 0.39 ns, hold slack +0.040 ns.
