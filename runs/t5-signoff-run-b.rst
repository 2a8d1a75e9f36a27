T5: routed layout and sign-off run B
====================================

The flow ran from synthesis to GDS with the fixes of run T4: bus ports in the netlist,
a ``clkbuf_16`` of its own on each SRAM clock pin, repairs at global route with a 0.7 ns
setup margin and 20% slew and capacitance margins, and the antenna rounds after detailed
routing. The database up to ``5_2_route.odb`` was built by ``make`` at commit ed74f09;
the antenna stage ran the commands of ``flow/antenna.tcl`` (commit 708290a) by hand on
that database, on 8 threads, before the stage was written, and ``make finish`` wrote the
views and the GDS from it. ``make antenna`` later rebuilt the stage from the same
``5_2_route.odb`` in 1,360 s, and its database was equal bit for bit to the one signed. A clean CI clone of ed74f09 gave a placed database equal bit
for bit to this run's. Stage times: synthesis 39 s, global placement 423 s, clock tree
and repair 41 s, global route with repair 719 s, detailed route 1,161 s, antenna rounds
about 20 minutes, finishing under 2 minutes. Sign-off run B took 9 minutes with 12 jobs.

Routing
-------

Global route overflowed on 29 edges, and on 53 after the repaired placement was routed
again. Detailed routing ended with no violation. The antenna rounds found 480, 63, 9, 3
and 3 nets and added 2,029, 589, 77, 24 and 27 diodes, and the last check found none.

A repair on the extracted routes before the antenna rounds was tried in two forms and
dropped. Routing the whole placement again on top of the old wires stopped with a
segmentation fault after ``1 pin not visited`` on many nets. With the wires of the 317
touched nets removed, the routing was clean, but the incremental global route inside the
first antenna round stopped with ``GRT-0183 Net net9366: heap underflow during 3D maze
routing``.

Run B
-----

``SIGNOFF FAIL``: 26 checks passed, three failed, none errored.

=============  =======  =====================================================
check          result   figure
=============  =======  =====================================================
slack          fail     setup +0.418 ns; hold -0.169 ns at tt, 13 endpoints,
                        all scan data inputs in lane 2 from ``u_regs``
clocks         fail     clock-pin slew 179.7 ps at tt (limit 150), 35 pins
electrical     fail     171 pins over 0.75 ns slew at ss, worst
                        ``apb_prdata[18]`` at 3.31 ns; 9 over capacitance
=============  =======  =====================================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, constrained, sdc, exceptions and goals. The SRAMs are black boxes in DRC and
LVS. Paths through the SRAMs rest on their typical-only views and are estimates.

=====================================  ==========  ==========
figure                                 run A (T4)  run B (T5)
=====================================  ==========  ==========
setup slack, worst mode and corner     -0.652 ns   +0.418 ns
hold slack                             +0.040 ns   -0.169 ns
pins over the slew limit at ss         400         171
clock-pin slew at tt                   302 ps      180 ps
antenna nets                           4           0
placed cells                           42,159      42,368
cell area                              312,951     316,793 um2
wire length                            1.97 m      1.97 m
power, sustained workload              not run     76.0 mW
static IR drop                         not run     0.04%
=====================================  ==========  ==========

The IR drop is fed over all the met5 straps, which are the block's supply pins; with the
real supply bumps it will be larger. The power includes 52.9 mW for the eight SRAMs.

Open
----

- Hold: the missed endpoints are scan data inputs whose clock (lane 2, 1.60 ns at ff)
  arrives about 0.24 ns after the mean of the ungated flops (1.36 ns). Hold buffers on
  those nets need a routed-database ECO.
- Slew and capacitance: nets that detour round the macros, and nets that took many
  antenna diodes after the last repair. They need a repair on the routed database with
  an incremental route that does not stop on the overflowing edges.
- Clock slew: leaf nets of the core tree, not repaired after routing.
