T6: overflow at the south macros, port buffers and the post-route repair
=======================================================================

Run T6 took the RTL of commit 9a1ea1b (result and read-data registers reset) through the
flow of commit be85f92 to detailed routing, then through the post-route repair stage.
It was stopped there, because the floorplan scripts had moved on, and the closing run
T7 was started from a clean clone. A continuation of run T6's routed database through
the repair stage by hand stopped the same way as the second attempt below, so run T6
has no antenna, fill or sign-off results.

Overflow beside the south row
-----------------------------

In runs T3 to T5 global routing left 23 to 57 overflowing edges, all in the first row of
routing cells above the south macros, at capacity 0. The router's stored grid of run T5
showed the reason: in the routing cell that holds the top 0.8 um of a south macro, met2
and met4 were fully used, at every x over the macro.

::

    x = 1293 um   row 59 (407.1)   row 60 (414.0)   row 61 (420.9)
    met2          15/15            16/15            11/15
    met4           8/8              8/8              1/8

The global router blocks the vertical edge above every routing cell that a macro's
obstruction enters. The north row's macros enter their cell from above, so the blocked
edge leads into the macro and costs nothing. The south row's top edges lay 0.8 um above
a grid line, so the cell holding the read pins, and the first channel row above it,
lost their way north. Moving the south macros of run T5's clock-tree database down by
0.9 um and by 1.6 um, and routing it again, gave 1 and 2 overflowing edges, none of them
beside a macro. The floorplan now puts every channel-facing edge 0.8 um below a grid
line. In run T6 both global routes ended with no overflow, and ``-allow_congestion`` was
dropped from the flow.

Port buffers and the gaps
-------------------------

``buffer_ports`` needs rows at the south pins, which sit at the foot of the port gap. A
first try put rows under soft blockages in every gap. The legalizer then took 95 logic
cells that global placement had left over the gaps into those rows
(``u_apb.apb_penable_sky130_fd_sc_hd__nor2_1_A`` and others), since it does not honour
soft blockages. The gaps went back to routing only, with rows at their die-edge ends
alone, and cells left over gaps or macros now move to the channel before the first
legalization. A first version of that move read the upper part of the port gap as a
north box and moved 12 cells into the port rows; another 3 write-data gates of lane 3
sat over the macro itself and were legalized into the port rows. Both are fixed, and
``check_floorplan.py`` passes on run T7's placement.

The first rows stopped the grid: ``PDN-0179 Unable to repair all channels`` for VGND,
then ``PSM-0038 Unconnected shape on net VPWR`` on every rail of the port rows. The
met4 straps end at the last rail of their rows, so the rows have to reach past the
first met5 strap of each net (VGND at 16.3 um, VPWR at 29.9 um). Eleven rows do. A rail
at the first channel row, 0.24 um past a south gap's end, also lost its strap, so the
straps now reach 1 um into every gap.

Post-route repair
-----------------

The new stage extracts each corner in a session of its own, repairs on those
parasitics, legalizes with every other cell locked, removes the touched nets' wires and
routes them again. On run T6 it ran without a router or global-route fault:

::

    before repair    setup ss +0.111   hold ss -0.153, tt -0.154, ff -0.103
                     98 slew and 1 capacitance violations
    repair           91 slew, 2 capacitance violations: 63 cells resized, 8 buffers
                     no setup violation; 7 hold endpoints, 7 hold buffers
    routing          193 nets routed again, 2,123 violations at the first pass, 0 at the end

The first attempt crashed in ``sta::CheckFanouts::check`` (signal 11) inside
``sta::max_fanout_violation_count``, which the stage's report called; the stage no
longer counts fanout violations. The second attempt routed clean but stopped at its
last lines, because the stage's script had been edited while it ran and the Tcl reader
met a shifted line (``invalid command name "ROUTING"``). OpenROAD reads a script as it
runs it, so a running stage's scripts must not change.

Clock slew
----------

With leaf clusters of 12 sinks within 35 um, 12 clock pins of run T6's routed database
exceeded 150 ps at tt before repair, against 35 in run T5. The worst were flip-flops
left outside the clusters on the trunk nets (257.6 ps at
``u_engine.g_lane[0].u_lane.delta_in_time_reg/CLK``) and five SRAM clock 0 pins (up to
251.7 ps), whose wire runs round the macro from a buffer in the channel. The lane clock
gates hang on one long net and see 0.93 ns at ss. Run T7 gives every far-edge SRAM clock
a second buffer in the gap's end rows, and the repair stage gives every clock pin that
still sees over 185 ps at ss a ``clkbuf_4`` of its own. On run T6's database that added
26 buffers, and setup stayed at +0.11 ns at ss with hold at +0.05 ns.
