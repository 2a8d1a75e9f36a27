Vattern-RSE integration notes
=============================

Vattern-RSE is the ring-search engine of the RICH Level-1 trigger, of which the trigger
ASIC holds four identical copies that the event builder feeds in turn. Each takes hits
on its west edge, sends results from its east edge and is configured over APB from its
south edge. We deliver it as a hard block in sky130hd, hardened flat at 80.16 MHz with
eight SRAM macros, in a base and an ECO revision. Its ports and registers behave as the
interface specification says. Release 2.1's design is that of commit 38676b7: run T37
built both revisions of it from an empty folder, and both passed sign-off (SIGNOFF
PASS). The figures below come from run T37, or from run T36, whose base databases run
T37 built again with the same MD5 sums, unless they name another source.

Release 2.1 repairs two faults of release 2.0's RTL (commit 3e31ba0). In release 2.0 a
``TAG`` write that repeats a recent tag can bring old lane counts back, so a trigger
system with release 2.0 should not write ``TAG`` while events run, and an APB access set
up in the first two ``pclk`` cycles after the APB reset ends is decided on stale
synchronizer values, so software should wait four ``pclk`` cycles after ``presetn``
rises before its first access. The behaviour described below, which the interface
specification gives, is release 2.1's.

Block
-----

========================  ===============================================================
item                      value
========================  ===============================================================
die                       2244.64 x 1122.32 um (2.519 mm2), origin at the south-west corner
core area                 x 0 to 2244.34 um, y 2.72 to 1117.92 um
standard-cell rows        the channel (y 413.44 to 701.76 um) and 11 port-buffer rows in the port gap
macros                    seven ``sky130_sram_1kbyte_1rw1r_32x256_8``, one
                          ``sky130_sram_1kbyte_1rw1r_8x1024_8``
signal layers             met1 to met4, clock nets on met3 and met4
supply layers             met1 rails, met4 straps in the channel, met5 straps across the die
placed cells              42,206 in the base and 42,342 in the ECO revision (run T37), as sign-off counts them
========================  ===============================================================

The macros stand in two rows along the north and south edges, with the standard cells in
a channel between them. The hit and result pins sit at the channel's west and east ends,
and all other pins in the port gap of the south row. Met5 carries only the supply
straps, and the chip must route nothing across the block.

The abstract ``rse.lef`` is written by the finishing stage with
``write_abstract_lef -bloat_occupied_layers``. It contains the outline (``CLASS BLOCK``),
the 205 signal pins as rectangles on met2, met3 and met4, ``VPWR`` and ``VGND`` as their
met5 straps alone (the met1 rail ends are left out), and one obstruction on each of
nwell, pwell, li1 and met1 to met5 over all that the block draws.

A second session of the finishing stage gives each signal pin the antenna data of its net
inside the block, read from the final database. ``ANTENNAGATEAREA`` is the sum of the
gate areas of the cell inputs on the net and ``ANTENNADIFFAREA`` that of the driving
output and any antenna diode, both as the cell LEF states them and without a layer, so
they apply on every layer. ``ANTENNAPARTIALMETALAREA`` gives, on the pin's own layer, the
routed metal of that layer that reaches the pin without a via, the pin shape included.
Both areas count the whole net, although a net that climbs above the pin's layer inside
the block reaches its cells only once that layer is made. The inputs
``apb_paddr[1:0]`` and ``apb_pwdata[27]`` have no load in the block and carry no antenna
data. Run T36 did not record the values of release 2.1's abstracts, nor a reading of
them with OpenROAD's and KLayout's LEF readers.

The GDS has one top cell, ``rse``, with the standard cells and the SRAMs from the kit's
GDS, and filler cells but no metal fill. Our DRC and LVS treat the SRAMs as black boxes.

Pins
----

The floorplan script places the pins by port name, so their edges and order are fixed,
and both revisions share them. The positions below were read with OpenROAD's Python
(module ``odb``) from the floorplan database of the current flow (``2_1_floorplan.odb``,
commit be85f92). A span runs from the low edge of the first pin to the high edge of the
last, and within a bus bit 0 comes first. In this flow every port but ``clk`` and
``pclk`` meets a ``sky130_fd_sc_hd__buf_4`` of its own at the pin.

On the west (x = 0) and east (x = 2244.64 um) edges each pin is a 1.0 x 0.3 um met3
rectangle on every second met3 track (1.36 um pitch), near the middle of the channel.

=====  ==================  ===  ==================
edge   pins                dir  y span, um
=====  ==================  ===  ==================
west   ``hit_valid``       in   559.15 to 559.45
west   ``hit_ready``       out  560.51 to 560.81
west   ``hit_data[31:0]``  in   561.87 to 604.33
east   ``res_valid``       out  513.59 to 513.89
east   ``res_ready``       in   514.95 to 515.25
east   ``res_data[63:0]``  out  516.31 to 602.29
=====  ==================  ===  ==================

On the south edge the pins lie from west to east in the middle of the 110 um port gap
(x 1055.24 to 1165.18 um). Met2 pins (0.14 x 1.0 um) take every met2 track at 0.46 um,
and met4 pins (0.3 x 1.0 um) the met4 tracks clear of the grid's met4 straps. The two
layers interleave, so the abstract gives each pin's layer.

====================  ===  ====  ====  ====================
pins                  dir  met2  met4  x span, um
====================  ===  ====  ====  ====================
``scan_in[8:0]``      in   4     5     1091.43 to 1096.02
``scan_mode``         in         1     1096.03 to 1096.33
``scan_en``           in   1           1096.34 to 1096.48
``rst_n``             in   1           1096.80 to 1096.94
``clk``               in         1     1096.95 to 1097.25
``pclk``              in   1           1097.26 to 1097.40
``presetn``           in   1           1097.72 to 1097.86
``apb_psel``          in   1           1098.18 to 1098.32
``apb_penable``       in   1           1098.64 to 1098.78
``apb_pwrite``        in   1           1099.10 to 1099.24
``apb_paddr[11:0]``   in   9     3     1099.56 to 1103.38
``apb_pwdata[31:0]``  in   21    11    1103.39 to 1113.04
``apb_prdata[31:0]``  out  21    11    1113.36 to 1123.01
``apb_pready``        out  1           1123.02 to 1123.16
``apb_pslverr``       out  1           1123.48 to 1123.62
``scan_out[8:0]``     out  6     3     1123.63 to 1128.53
====================  ===  ====  ====  ====================

Clocks and resets
-----------------

========  =====  =====================  =========  ===========================================
clock     pin    period, ``func``       ``shift``  clocks
========  =====  =====================  =========  ===========================================
core_clk  clk    12.475 ns (80.16 MHz)  40 ns      the whole block but the APB slave side
apb_clk   pclk   40 ns (25 MHz)         40 ns      the APB slave side and scan chain 8
========  =====  =====================  =========  ===========================================

``clk`` and ``pclk`` are asynchronous, and the block needs no phase relation between
them. ``core_clk`` is one tree from ``clk``, with a clock gate for each lane and its
histogram macro, and ``apb_clk`` has a small tree of its own. ``clk`` drives one
``sky130_fd_sc_hd__clkbuf_16`` beside its pin, which feeds both roots of the tree. The
table gives the arrivals at the clock pins of the base revision in run T36, by group
(``scripts/clock_latency.tcl`` on the final database, ns, min / mean / max). In
sign-off each clock's mean arrival at the registers, to which the port budgets refer,
was 3.060 ns (``core_clk``) and 1.158 ns (``apb_clk``) at ss, 1.712 and 0.659 ns at tt,
and 1.134 and 0.435 ns at ff, and the port registers lay within 0.315 ns of their
clock's mean in the base (``core_clk``, ss). The tree's cells and connections are the
same in both revisions. In release 2.1's ECO revision all 530 clock nets keep their base
wires, written as FIXED wires in its DEF and database, and the new flop's leaf gains
only a 41.16 um branch to the new flop (run T37); the port registers lie within
0.307 ns of their clock's mean there (``core_clk``, ss). The chip should be timed with
the views of the revision it carries.

=========================  =====================  =====================
group (base)               ss, ns                 ff, ns
=========================  =====================  =====================
``core_clk`` ungated       2.875 / 3.140 / 3.357  1.079 / 1.173 / 1.251
``core_clk`` lanes 0 to 5  means 3.060 to 3.472   means 1.130 to 1.266
``core_clk`` SRAM pins     3.313 / 3.773 / 4.224  1.226 / 1.394 / 1.556
``apb_clk``                1.201 / 1.216 / 1.227  0.451 / 0.457 / 0.463
=========================  =====================  =====================

Both resets are active low and asynchronous to the clocks. They are asserted and
released through two-stage synchronizers in every clock domain that uses them, so the
clocks must run for a reset to act. Both clocks must run while either reset is
asserted.

===========  =======  ==============================================================  ==================================
reset        minimum  clears                                                          keeps
===========  =======  ==============================================================  ==================================
``rst_n``    200 ns   events in flight (no result), the hit and result ports,         the configuration, an APB access
                      ``STATUS``, ``LATE_COUNT``, ``EVENTS``, ``TAG``, the memories   in flight
``presetn``  200 ns   the APB side, a write not yet applied, the configuration        events in flight and their results
                      registers (to their reset values)
===========  =======  ==============================================================  ==================================

The interface specification (Clocks and resets) gives these sequences.

* At power-up both resets are held low for at least 200 ns with both clocks running.
  After ``rst_n`` rises the block clears its memories, and ``hit_ready`` stays low until
  this sweep ends, at most 1,050 cycles later, when ``STATUS.ready`` (bit 8) reads 1.
* A core reset alone lowers ``hit_ready`` within three cycles. After the sweep the
  block discards words up to the next header, and these discarded words set the next
  result's framing flag. The reset itself sets no flag. Bit 63 of each beat marks
  beat 0, so the merger can find the frame again.
* An APB reset alone clears the configuration in the first cycle outside an event's
  passes, and every access waits in its access phase until the clear has been applied.
  An access set up in the first four ``pclk`` cycles after ``presetn`` rises also waits
  until the APB side has learned the core's reset state and any pending clear. It is
  refused if the core is still in reset at the third ``pclk`` edge after ``presetn``
  rises, and is otherwise carried out.
* An APB access whose setup phase finds the core in reset ends with ``apb_pslverr`` and
  has no effect. An access that has reached the core side always completes.

Scan and test modes
-------------------

The block has full scan with muxed flip-flops in nine chains, each from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 7 shift on ``clk`` and chain 8 on ``pclk``. In the
base revision of run T36 seven core chains hold 515 flip-flops and one holds 514, and
chain 8 holds 92. The ECO revision adds one flip-flop to core chain 4 (516 flip-flops in
run T37).

=========  =============  ===========  ============  ============
mode       ``scan_mode``  ``scan_en``  core_clk      apb_clk
=========  =============  ===========  ============  ============
``func``   0              0            12.475 ns     40 ns
``shift``  1              1            40 ns         40 ns
=========  =============  ===========  ============  ============

The constraints hold both test inputs at these values by case analysis. With
``scan_mode`` high the reset synchronizers pass ``rst_n`` and ``presetn`` straight to the
flip-flops, and every SRAM is deselected, so the chains do not test the memories.
``scan_en`` opens the lanes' clock gates. Each ``scan_out`` is gated by ``scan_mode`` and
stays low in functional operation. Only these two modes are constrained, so capture
cycles (``scan_mode`` 1, ``scan_en`` 0) are timed by neither.

Port budgets
------------

The SDC gives each port the share of the cycle that lies outside the block. A delay
counts from the clock's mean arrival at the block's registers, not from the clock pin
(the written SDC names one such clock pin as ``-reference_pin``), so the chip's tree must
bring the neighbouring registers to about the ungated arrival given above.

===============================================  ========  =============  ==============
ports                                            clock     input max/min  output max/min
===============================================  ========  =============  ==============
``hit_valid``, ``hit_data``                      core_clk  5.0 / 0.0 ns
``hit_ready``                                    core_clk                 5.0 / 0.0 ns
``res_ready``                                    core_clk  6.2 / 0.0 ns
``res_valid``, ``res_data``                      core_clk                 6.2 / 0.0 ns
``apb_psel``, ``apb_penable``, ``apb_pwrite``    apb_clk   18.0 / 0.0 ns
``apb_paddr``, ``apb_pwdata``                    apb_clk   18.0 / 0.0 ns
``apb_prdata``, ``apb_pready``, ``apb_pslverr``  apb_clk                  18.0 / 0.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``              core_clk  2.0 / 0.0 ns   2.0 / 0.0 ns
``scan_in[8]``, ``scan_out[8]``                  apb_clk   2.0 / 0.0 ns   2.0 / 0.0 ns
===============================================  ========  =============  ==============

Every input, the clocks included, is driven by ``sky130_fd_sc_hd__buf_4``, and every
output drives 10 fF. The transition limit is 0.75 ns. Setup uncertainty is 0.37 ns on
``core_clk`` and 1.2 ns on ``apb_clk``, hold uncertainty 50 ps, and the derates are 5%
on cells and nets and 10% on the SRAMs. The shift mode keeps the data ports' budgets.
The paths from the asynchronous ``rst_n`` and ``presetn`` to their synchronizers are held
to 12.475 ns with no hold check.

Result beat 0 leaves in cycle T + 352, where T is the cycle of the event's trailer, and
beat 1 in the next cycle. The merger must hold ``res_ready`` high in both, or the result
is held and marked late (interface specification, Result stream).

Timing models
-------------

The finishing stage writes one Liberty model for each corner (``ss_100C_1v60``,
``tt_025C_1v80``, ``ff_n40C_1v95``) with ``write_timing_model``, each in an OpenROAD
session of its own, because with a second corner loaded the fast model took the slow
corner's clock-to-output times. A model is built on that corner's extracted parasitics
and the functional SDC without its driving cells, since the chip drives the pins itself.
It holds setup and hold arcs from every data and scan input to ``clk`` or ``pclk``
(setup only from ``rst_n`` and ``presetn``), clock-to-output arcs to every data output,
and the least and greatest clock insertion of ``clk`` and ``pclk``. Every port is
registered, so there are no combinational arcs. ``scan_en``, ``scan_mode`` and
``scan_out`` have no arcs, because the functional mode holds them constant.

The SRAMs have a typical view only, which every corner reads with the 10% derates, so
every figure that passes through a macro is an estimate. The worst setup slack was
+0.973 ns (ss) and the worst hold slack +0.095 ns (ff) in the base, and +0.962 ns and
+0.095 ns in the ECO revision, in run T37's sign-off.

Supply
------

``VPWR`` and ``VGND`` leave the block only as met5 straps that run east to west across
the die from x = 0 to 2244.34 um. The nets alternate every 13.6 um.

=========  ======  =======  =======  ==================  ==================
net        straps  width    pitch    lowest strap, y um  highest strap, y um
=========  ======  =======  =======  ==================  ==================
``VGND``   41      1.6 um   27.2 um  15.52 to 17.12      1103.52 to 1105.12
``VPWR``   41      1.6 um   27.2 um  29.12 to 30.72      1117.12 to 1118.72
=========  ======  =======  =======  ==================  ==================

These come from the power grid database of the current flow (``2_2_pdn.odb``, commit
be85f92), which every later run shares. Via4 joins them to each SRAM's met4 ring.

The static drop may be at most 3% of 1.80 V per rail, with 5 mW for each active SRAM.
Sign-off feeds every met5 strap as an ideal supply, and gave 0.040% (0.72 mV) at worst
in both revisions (run T37). The real bump positions are not known, so this figure is
an estimate. The drop in the chip's own grid up to the straps adds to it.

The power was 76.91 mW in the base and 76.93 mW in the ECO revision (run T37) at tt on
the bench's sustained workload (``test=sustained``, twelve events of 64 hits with four
rings each, at the sustained rate of one event every 360 cycles). It includes the eight
SRAMs on their typical view and the 5 mW per macro of the limits, so it is an estimate.
Of the base's figure, sign-off gives 52.95 mW to the macros and 10.74 mW to the clock.

Revisions
---------

Both revisions ship, since the collaboration approves the ECO only after test-beam
data. The ECO revision adds the in-time weight to the frozen base on its routed
database. The clock tree and the macros stay, at most 2% of the placed instances move,
and the one new flip-flop joins an existing clock leaf and scan chain. Both revisions
have the same pins, outline, supply straps and clock tree. Their netlists, parasitics
and timing models differ, and one core chain is one flip-flop longer in the ECO revision
(``build/rse_eco/reports/scan_chains.txt``).

``CONTROL[0]`` (address 0x004) is the in-time weight. While it is set, an in-time hit
adds 2 to the count of its bin in every lane instead of 1, and still adds 1 to the
bin's in-time count. Peaks are ranked and tested against ``TABLE`` on the count, so the
bit changes which lane wins and which peaks pass. The in-time count reported in each ring
field is unchanged. ``presetn`` clears the bit. The base revision reserves it, and there
it reads 0 and ignores writes.

Write ``CONTROL[0]`` only while the event builder holds back events, and in all four
engines alike, because no result records the weight that its event used. A write under
traffic is still safe. It waits in its access phase for the quiet window after the
running event's last decision (up to about 345 core cycles, 110 APB cycles) and applies
from the next seed load, so each event uses one weight. Since ``TABLE`` is compared with
the weighted count, a table set for weight one passes peaks with fewer hits once the bit
is set, so software should write both in the same pause.

Both revisions read ``ID`` as 0x5253_0601. Software can tell them apart by writing 1 to
``CONTROL[0]`` and reading it back, which gives 1 only in the ECO revision.

From release 3.0, which is not signed off yet, the base holds 539 spare cells (about
1.3% of its standard cells) and decap in its filler, and the ECO revision changes the
metal masks alone. The spares are gates, buffers, delay cells, scan flip-flops and
diodes in pools beside each lane's incrementer, beside the register block and along the
channel, with their inputs tied and their outputs open. The spare flip-flops sit on
clock leaves (16 on the core clock, one on ``pclk``) and in the chains, so the scan
chains of both revisions have the same flip-flops in the same order, and ``CONTROL[0]``
is the register pool's first spare flip-flop on the core clock. Every cell and its place,
the fill and decap, and the layers from li1 down to the wells are the same in both
revisions, and so are met5 and via4. Only met1 to met4 and their vias (mcon, via, via2,
via3) differ, and ``scripts/gds_layers.py`` lists which of them did. The base's netlist
carries the spares from release 3.0 (decap, like fill, has no signal pin and is left
out), so its netlist, parasitics and timing models change with that release.

Hand-off files
--------------

==================  =====================================  =========================================
view                base revision                          ECO revision
==================  =====================================  =========================================
layout              ``build/rse/6_final.gds``              ``build/rse_eco/6_final.gds``
abstract            ``build/rse/views/rse.lef``            ``build/rse_eco/views/rse.lef``
timing models       ``build/rse/views/rse_CORNER.lib``     ``build/rse_eco/views/rse_CORNER.lib``
netlist             ``build/rse/6_final.v``                ``build/rse_eco/6_final.v``
parasitics          ``build/rse/views/rse_CORNER.spef``    ``build/rse_eco/views/rse_CORNER.spef``
constraints, func   ``build/rse/6_final.sdc``              ``build/rse_eco/6_final.sdc``
constraints, shift  ``build/rse/6_final_shift.sdc``         ``build/rse_eco/6_final_shift.sdc``
==================  =====================================  =========================================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, and the database and
DEF lie beside the GDS. The netlist keeps the RTL's bus ports and leaves out the supply
pins and the cells without signal pins (taps and fillers). The functional SDC is the one
the finishing stage read on the built tree, so its port delays carry their reference
pins. ``6_final_shift.sdc`` is the shift mode's copy, written the same way, so neither
file needs the sign-off tool's helper that the sources read for the mean arrival.

The views are rebuilt from a clean checkout with make, and each stage reruns only when
the content of its inputs changes.

* ``make finish`` builds the base revision from synthesis to the GDS and the views in
  ``build/rse/`` (3 hours 11 minutes on 8 threads in run T37, pinned to the CPUs in
  ``CPUS``).
* ``make eco`` applies the ECO patches to a copy of the sources, ``make eco-synth``
  synthesizes it, and ``make eco-finish`` splices the change into the base revision's
  last routed database before fill (a conditional incrementer of 18 cells in each lane
  and 12 cells in the register block), holds the base's clock wires as FIXED wires, adds
  the new flop's branch to its leaf's wire and finishes the ECO revision in
  ``build/rse_eco/`` like the base (3 hours 0 minutes on 8 threads in run T37, against
  53 minutes in release 2.0's run T27). ``make
  eco-checks`` reports the instances added, moved and removed against the base by class
  and unit (``build/rse_eco/reports/eco_report.txt``), compares the clock wires with the
  base's and runs the clock latency, scan shift and four-state checks on the ECO
  revision.
* ``make signoff`` builds both revisions and runs those checks and ``signoff run`` on
  ``signoff/rse.toml`` and ``signoff/rse_eco.toml``.

Open items
----------

Release 2.1's design is that of commit 38676b7. Run T37, one ``make -j2 signoff
SIGNOFF_ARGS=--record`` of that commit from an empty folder, built both revisions and
signed them off (SIGNOFF PASS) in 6 hours 21 minutes. Against release 2.0 (commit 3e31ba0,
run T27) it repairs the two RTL faults above and lays base layout 2 out again on the
repaired RTL. The open items are these.

* The ECO revision's stages take far longer on this base than on release 2.0's, and a
  clean rebuild of both revisions takes 6 hours 21 minutes on the machine that built it.
* Design review case S4 is open in part, since at six lanes a ring of 12 or more
  clusters can take every lane.
* The IR drop assumes feeds on every met5 strap, since the bump positions are not known.
* Every figure through an SRAM rests on its typical-only view with the 10% derates.
* Sign-off's netlist-to-RTL check leaves 45 of 13,212 compare points (base) and 43 of
  13,215 (ECO revision) to 20,000 random cycles, both equivalence checks compare with
  ``scan_en`` and ``scan_mode`` at 0 only, and the DRC check does not check metal density.
* Three job targets of release 2.0, which are not sign-off goals, are missed in release
  2.1: the power (see Supply) against 76.5 mW, the SRAM nets of lanes 0 and 1 (50,818
  and 48,737 um against 46,000 um), and setup at ss of at least +1.0 ns (+0.973 ns in
  the base, +0.962 ns in the ECO revision).
