Vattern-RSE implementation plan
===============================

Design
------

Vattern-RSE is one of the four ring-search engines of the RICH Level-1 trigger. It
takes one event at a time from the event builder, finds up to four Cherenkov rings and
sends a two-beat result to the trigger merger at a fixed time after the event's
trailer. We harden it flat in sky130hd at 80.16 MHz, with eight SRAM macros (six lanes, see Sizing). The ports,
registers and behaviour are those of the interface specification.

Data moves from west to east along a channel of standard cells between two rows of
macros.

* The ingest writes each hit into its event's slot of the hit list and hands the hit's
  coarse cell to the seed unit, which counts it in the seed map and builds the cluster
  list.
* After the trailer the seed unit pairs the clusters and loads up to ``LANES`` centres
  into the lanes.
* In each pass the issue loop reads the hits not yet removed and broadcasts them along
  the channel. Each lane histograms a hit's distance from its centre in its histogram
  memory and keeps its running peak.
* The decision unit gathers the peaks in the east half of the channel and tests the
  strongest. It records a ring and starts another pass, or ends the event.
* The result scheduler at the east edge sends the result in its due cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memory
     - place
   * - hit ingest
     - ``rse_ingest``
     - hit list, 256x32, four event slots of 64 words
     - west half of the channel
   * - seed unit
     - ``rse_seed``
     - seed map, 1024x8
     - west third of the channel
   * - issue loop
     - ``rse_issue``
     - removed-hit vector in flip-flops
     - west end of the channel
   * - candidate lane, ``LANES`` copies
     - ``rse_lane``
     - histogram, 256x32 each
     - lanes 0 to 3 one macro column east of their macros, lanes 4 and 5 in front of
       theirs
   * - decision unit
     - ``rse_decide``
     - posterior table, 65 x 8 bits in flip-flops
     - east half of the channel, among lanes 2 to 5
   * - result scheduler
     - ``rse_result``
     -
     - east end of the channel
   * - APB slave and registers
     - ``rse_apb``, ``rse_regs``
     -
     - middle of the channel, east of the port gap

``rse_engine`` groups the issue loop, the lanes and the decision unit. The hit list and
the histograms are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, and the seed map is a
``sky130_sram_1kbyte_1rw1r_8x1024_8``. Each memory writes on port 0 and reads on
port 1, and a read and a write can share a cycle. Read data changes after the falling
clock edge, which leaves half a cycle from the macro to the capturing flip-flop.

Two loops close in one cycle and are not pipelined further. The first is each lane's
read-increment-write, with forwarding of the bins in flight and the update of its
peak, since consecutive hits can fall into one bin. The second is the issue loop, which
picks the next hit not removed and registers the hit-list address. Because each pass
waits for the previous decision, the latency has no room for added stages.

``LANES`` was 8 in the plan, with 6 or 7 accepted after the trial synthesis. The trial
synthesis set it to 6 (see Sizing).
Seeds per event follow ``LANES``.

Event timeline
--------------

We count cycles from cycle T, in which the trailer is accepted. The worst case is an
event of 64 hits with four rings of one in-time hit each. A ring's hits are removed
during the pass after its decision, and a one-hit ring removes the fewest. The four
passes then issue 64, 64, 63 and 62 hits.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - ends in cycle
   * - trailer register, 15 pair-search rounds, seed load across the die
     - 20
     - T + 20
   * - pass 0
     - 64 + 16
     - T + 100
   * - pass 1
     - 64 + 16
     - T + 180
   * - pass 2
     - 63 + 16
     - T + 259
   * - pass 3
     - 62 + 16
     - T + 337
   * - last decision to the result flip-flops at the east edge
     - 4
     - T + 341
   * - wait for the due cycle
     - 11
     - T + 352

The sum is 20 + 64 + 64 + 63 + 62 + 4 x 16 + 4 = 341 cycles, 11 inside the fixed
latency of the interface specification (Result stream). The engine may report its last
decision as late as T + 348 (see Unit interfaces), which spends that margin and no more.

Of the first 20 cycles, 15 are the pair-search rounds, one round of eight disjoint pairs
a cycle (see the interface specification, Pair search). The other five hold the trailer
register, the cluster append of the last hit and three register stages that carry the
seeds to the lanes across the die.

The 16 cycles added to each pass cover the lane pipeline (hit-list read, broadcast,
radius, bin and removal check, increment), the gather of the peaks to the decision unit,
the decision and the restart of the issue loop.

Admission and sustained rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for ``hit_ready`` are in the interface specification (Admission). We check
them against the timeline.

* This event's beat 1 leaves at T + 353 when ``res_ready`` is high. The window then
  opens at T + 360, and the next trailer can be accepted in that cycle.
* While the window is closed the ingest takes one word in two cycles. The next event's
  66 words, from T + 21 on, then take 132 cycles, and its trailer waits at the port
  until T + 360.
* That event's seed load comes at T + 380 at the earliest, and this event's last
  decision at T + 348 at the latest. The lanes therefore serve one event at a time, and
  the quiet window for register writes lasts at least 32 cycles.
* Under sustained traffic a trailer is accepted every 360 cycles. This is the block's
  sustained rate, and the bench measures it on ``test=sustained``.

Memories and tags
-----------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - hit list
     - 32x256
     - {slot, index}
     - hit word as received
   * - seed map
     - 8x1024
     - {cell y, cell x}
     - count [3:0], saturating at 15, and generation [7:4]
   * - histogram, one a lane
     - 32x256
     - {pass, bin}
     - count [31:24], in-time count [23:16], lane tag [15:0]

A lane word whose lane tag, or a seed-map word whose generation, differs from the
current event's reads as zero counts. Lane counts have 8 bits so that the ECO's weight
of two fits without a change of format, because 64 in-time hits at weight two reach 128.

Lane tags
~~~~~~~~~

The lanes mark their words with a 16-bit lane tag that the ingest keeps apart from
``TAG``. It counts every trailer that closes an event, starts at 0 after a core reset,
and no register write loads it, so it recurs only after 65,536 events. At each seed
load every lane, seeded or not, rewrites one word with zero counts, in address order
(see the interface specification, Seed map and clusters). Each of the 256 words is then
rewritten once in 256 seed loads, 256 times as often as the lane tag recurs, whatever
is written to ``TAG``. Nothing of the lane tag is seen at the ports.

Seed-map tags
~~~~~~~~~~~~~

The seed map has room for a 4-bit generation only, not the tag. A header that finds
the current generation holding counts gives its event a new one, and only one that the
refresh has cleared from the whole map, so a ``TAG`` write cannot bring an old count
back. The refresh runs through the map in passes. It reads one word in each cycle in
which no hit and no pair search needs the read port, and in the next cycle writes a
zero count if the word's generation is stale and its count is not zero. A hit to the
same cell in between cancels the write (see the interface specification, Where
requests meet).

Under sustained traffic at most 64 hit reads and 20 pair-search cycles take the read
port in each 360 cycles. At least 276 cycles are left, and the 1,024 words are refreshed
within 3.7 events, so a generation that an event leaves is free again within two such
passes.

An abandoned event and the event that replaces it share a generation, so the abandoned
event's counts would reach the new one. A header that abandons an event therefore starts
the sweep of the seed map described below, with ``hit_ready`` low until it ends. Since
an abandon costs about 1,030 cycles, a stream of abandoned events cannot outrun the
refresh either. ``test=framing`` covers it.

Sweep after reset
~~~~~~~~~~~~~~~~~

After a core reset the block writes zero counts into all 1,024 seed-map words and,
in parallel, into the 256 words of each lane. With the reset synchronizer and the write
pipeline this takes about 1,030 cycles, inside the bound of the interface specification
(Clocks and resets). The sweep also replaces the unknown contents of the SRAM models in
simulation.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, ``func``
     - period, ``shift``
     - clocks
   * - ``core_clk``
     - ``clk``
     - 12.475 ns
     - 40 ns
     - all of the block but the APB slave, the lanes through their gates
   * - ``apb_clk``
     - ``pclk``
     - 40 ns
     - 40 ns
     - the APB side of the handshake, scan chain 8

``core_clk`` is one tree from the ``clk`` pin in the port gap. Each lane has a clock
gate (``sky130_fd_sc_hd__sdlclkp`` in ``rse_clock_gate``) with its test enable on
``scan_en``. The gate opens at the seed load and stays open until the lane's last write
of the event, which includes the scrub write. The lane's histogram macro takes both its
clocks after the gate.

Resets
~~~~~~

Both edges of each reset are synchronized in the core domain, and ``presetn`` also in
the APB domain. Each flip-flop then enters and leaves reset on a clock edge of its
domain. The three synchronized resets are listed under Unit interfaces. With
``scan_mode`` high the synchronizers pass the pins through.

* A core reset alone clears the datapath, the ports and the status counters. It keeps
  the configuration and any APB access already handed to the core side, because the
  core side of the handshake is on the APB reset.
* After a core reset the ingest discards words up to the next header, and these
  discarded words set the next result's framing flag. The reset itself sets no flag.
  Bit 63 of each result beat marks beat 0, which lets the merger find the frame again
  after a reset cuts a result short.
* The APB reset clears the APB side two ``pclk`` edges after ``presetn`` falls. In the
  core domain it sets a pending clear, which loads the configuration's reset values like
  a write, outside an event's passes. APB accesses wait until the clear is applied. The
  configuration registers have no reset input.
* The APB reset also clears the APB side's synchronizers of the core's reset, the
  pending clear and the acknowledge, which then hold zeros for two edges. A two-bit fill
  register in ``rse_apb`` holds every access in its access phase until they have
  refilled.

The minimum reset length of the interface specification (Clocks and resets) is five APB
periods for either reset, which lets the APB side see a core reset through its two
``pclk`` stages. ``presetn`` must be seen low by the ``pclk`` reset synchronizer and by
the ``clk`` stages that set the pending clear, and must hold the core side of the
handshake in reset until the APB reset has cleared the request toggle, three ``pclk``
edges after ``presetn`` falls, so that no stale toggle reaches the core side. The APB
side's view of the core's reset state and of the pending clear needs no share of it,
because those synchronizers refill only after the APB reset ends and no access starts
before they have filled.

Handshake and quiet window
~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB access crosses on a request toggle (``pclk`` to ``clk``) and an acknowledge
toggle (``clk`` to ``pclk``), each through ``rse_sync``. Address, write flag and write
data are held in the APB domain, and read data in the core domain, until the toggle has
crossed. The core side applies a write only in the quiet window between an event's last
decision and the next seed load (see the interface specification, Order of writes and
events). Reads are answered without waiting.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - request toggle
     - ``pclk``
     - ``clk``
     - two-stage synchronizer
   * - acknowledge toggle
     - ``clk``
     - ``pclk``
     - two-stage synchronizer
   * - core in reset, configuration clear pending
     - ``clk``
     - ``pclk``
     - two-stage synchronizer
   * - address, write flag, write data
     - ``pclk``
     - ``clk``
     - qualified by the request toggle
   * - read data
     - ``clk``
     - ``pclk``
     - qualified by the acknowledge toggle
   * - ``rst_n``, ``presetn``
     - pins
     - ``clk``, ``pclk``
     - reset synchronizer
   * - ``scan_mode``
     - pin
     - both
     - static in each mode

Scan
----

We use full scan with muxed flip-flops in nine chains. Chains 0 to 7 are on ``core_clk``
and are balanced and cut by location along the channel. Chain 8 holds the ``apb_clk``
flip-flops, and no chain crosses between the clocks. Flip-flops are swapped for scan
flip-flops after the floorplan and stitched by location after global placement. No
chain ends on the first stage of a synchronizer.

A chain that passes from one clock branch to another, such as from the registers'
leaves to a lane behind its clock gate, sees the difference of their insertion delays
on the shift path. We close these with hold repair at every corner, before and after
detailed routing, rather than with lock-up latches: every chain is on one clock and
one edge, and the differences between branches are a few hundred picoseconds, well
inside what delay buffers mend. Run T5 missed hold on 13 such scan inputs in lane 2 at
tt, a corner the flow did not then load.

``scan_mode`` is held high throughout test. It bypasses the reset synchronizers, which
lets both resets reach the flip-flops from their pins, and the SRAM wrappers then hold
all chip selects inactive. ``scan_en`` opens the lanes' clock gates. In the ``shift``
mode both clocks run at 25 MHz, and the constraints hold ``scan_en`` and ``scan_mode``
at 1. A scan shift simulation flushes all nine chains on the final netlist.

Floorplan
---------

Macro rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - wrapped side goes through
   * - north
     - hit list, lanes 0, 2, 4
     - MX
     - both neighbouring gaps, split at the macro's middle
   * - south
     - seed map, lanes 1, 3, 5
     - R0
     - the west gap for the seed map and lane 1, the east gap for lanes 3 and 5

In the macro's frame the 32x256 has its read data, clock 1 and one read-address bit
on the north edge. The south edge holds 42 inputs: write data, mask, clock 0, one
write-address bit and four read-address bits. Seven write-address bits and the port 0
selects are on the west edge, three read-address bits and the port 1 select on the east
edge. The 8x1024 has the same read and write edges, with its clocks and most address
bits on its sides.

A read-data pin may load only 27.6 fF, which is about 150 um of met2 or met3 and the
input of a buffer. The read edge must therefore face the channel, where a buffer can sit
at its foot. This gives MX in the north row and R0 in the south row. The far edge then
faces the die edge, and its inputs wrap round the macro through the gaps and the strip.
Each wrapped input is driven from a flip-flop in the channel and has a full cycle. Four
of them are read-address bits, and the hit-list and histogram read addresses therefore
come straight from flip-flops too. Clock 0 sits at the macro's west corner, and for
lanes 3 and 5 it runs the width of the macro in the strip. It is routed on met3 and met4
at double width and spacing to keep its slew.

Gaps and strips
~~~~~~~~~~~~~~~

The macro rows stand at least 15 um off the north and south die edges, and the macros
stand 60 um apart and 60 um from the west and east edges. The strips are routing only.
The gaps are routing only but for eleven rows at their die-edge ends, next to the
strips. Those rows lie under soft placement blockages, which keep logic out of global
placement and let the legalizer take buffers in. They hold a repeater for each SRAM
clock pin on a far edge, so that the clock wire round the macro is driven from both
ends of the gap, and any repair buffer that lands nearest to them. The south-row gap
nearest the centre, between lanes 1 and 3, is the 110 um port gap. It brings the 105
south pins into the channel on met2 and met4 at one-track spacing, and its rows also
take the south pins' port buffers. The grid's met4 straps reach into those rows, and
the met4 pins skip the straps' tracks. The rows reach past the first met5 strap of
each net, since the met4 straps end at the last rail.

Every channel-facing macro edge lies 0.8 um below a line of the 6.9 um global-routing
grid. The global router blocks the vertical edge above every routing cell that a
macro's obstruction enters. With the south row's top edges 0.8 um above a grid line,
as in runs T3 to T5, that cut the routing cells holding the read pins, and the first
row of the channel above them, off from the north, and global routing kept 29 to 53
overflowing edges there at capacity 0. With the south row 1.6 um lower the same
placement routed with 2 overflowing edges (run T6).

A gap carries the wrapped nets of its neighbours and their edge pins (9 on the west edge
and 4 on the east edge of a 32x256, 10 and 9 on the 8x1024). In the north row each
macro sends 29 wrapped nets to its west gap (clock 0, mask, one write-address bit, write
data 22 to 0) and 13 to its east gap (write data 31 to 23, read address 7 to 4). Lanes 1
and 3 send all of theirs away from the port gap, and lane 5 sends all of its own to
the east edge.

The first floorplan had 30 um gaps and a 70 um port gap, about 57% and 65% of their
met2 and met4 tracks by count. Its global route overflowed on 9,413 edges, most of them
over the macros: the router took write-side nets straight across a macro rather than
round it, and the port gap, which also carries half of each neighbour's write side,
was near 88% of its tracks. With 60 um gaps, a 110 um port gap and routability-driven
placement the overflow fell to 23 edges (run T3 in runs/).

Channel and pins
~~~~~~~~~~~~~~~~

All logic sits in the channel between the rows, from y = 413.4 to 701.8 um. The hit pins
are on the west edge and the result pins on the east edge, both centred on the channel.
APB, scan, clock and reset pins are in the port gap. Every data port meets its logic
through a buffer of its own at its pin, so that the port's load and drive are those of
one known cell (``buffer_ports`` after placement, the scan ports included, since the
flow leaves them live).

Unit placement
~~~~~~~~~~~~~~

In base layout 1, which releases 1.0 and 1.1 build, global placement is timing- and
routability-driven at a target density of 0.6, with no regions or fences, and the
units settle where their connections pull them. Base layout 2, the default from
release 2.0, places the units by the data flow; see Base layout 2 below. We read
run T9's routed base database with ``scripts/unit_wires.py``. The macro columns span
x = 60 to 540 um (hit list, seed map), 576 to 1,088 um (lanes 0 and 1), 1,156 to
1,645 um (lanes 2 and 3) and 1,705 to 2,185 um (lanes 4 and 5), and the port gap
x = 1,055 to 1,165 um. A unit's centroid weights each cell by its area, and its extent
covers 5% to 95% of its cell centres.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centroid x, y (um)
     - extent in x (um)
     - macros at the centroid, north and south
   * - hit ingest
     - 725
     - 602, 541
     - 81 to 1,260
     - gap east of the hit list, lane 1
   * - seed unit
     - 11,680
     - 556, 564
     - 161 to 965
     - gap east of the hit list, gap east of the seed map
   * - issue loop
     - 1,209
     - 162, 647
     - 73 to 324
     - hit list, seed map
   * - lane 0
     - 2,147
     - 1,141, 639
     - 998 to 1,303
     - gap east of lane 0, port gap
   * - lane 1
     - 2,147
     - 1,167, 547
     - 985 to 1,360
     - lane 2, lane 3
   * - lane 2
     - 2,147
     - 1,737, 643
     - 1,530 to 1,909
     - lane 4, lane 5
   * - lane 3
     - 2,147
     - 1,753, 482
     - 1,591 to 1,897
     - lane 4, lane 5
   * - lane 4
     - 2,147
     - 1,989, 625
     - 1,777 to 2,121
     - lane 4, lane 5
   * - lane 5
     - 2,147
     - 1,989, 488
     - 1,799 to 2,114
     - lane 4, lane 5
   * - decision unit
     - 2,749
     - 1,731, 553
     - 1,072 to 2,179
     - lane 4, lane 5
   * - result scheduler
     - 659
     - 2,189, 558
     - 2,137 to 2,231
     - gaps at the east edge
   * - APB slave, registers and reset synchronizers
     - 4,311
     - 1,383, 525
     - 1,091 to 1,604
     - lane 2, lane 3

* The seed unit holds a third of the units' cells. It fills the channel from the issue
  loop to x = 965 um, in front of the hit list, the seed map and the macros of lanes 0
  and 1.
* The lanes are pushed east by it. The centroids of lanes 0 to 3 lie 293, 352, 341 and
  348 um east of their own macros' centres. Lanes 0 and 1 sit in front of the east ends
  of their macros, the port gap and the west ends of lanes 2 and 3. Lanes 2 and 3 reach
  from the east ends of their macros into the column of lanes 4 and 5, where their
  centroids lie. Lanes 4 and 5 lie 44 um east of theirs. Of each pair, the north-row
  lane sits toward the north edge of the channel and the south-row lane toward the
  south edge.
* The decision unit spreads over the east half of the channel, its centroid among
  lanes 2 to 5 and 609 um east of the die's centre.
* The register block sits in the middle of the channel in front of lanes 2 and 3. Its
  west end lies over the port gap, and its centroid 273 um east of the gap's centre.

A connection starts at an output of a unit cell or macro and follows its nets through
the buffers that the flow added, up to the unit cells and macro pins that it reaches.
Scan data inputs are not counted as ends, because the chains are stitched by location.
The hit broadcast holds the connections from the issue loop to the lanes (``hit_valid``,
``hit_x``, ``hit_y``, ``hit_in_time``), the seed load those from the seed unit to the
lanes, and the peak gather those from the lanes to the decision unit (peak count,
in-time count and bin, ``remove`` and ``swept``, 23 for each lane). A lane's SRAM nets
are the connections from its macro's read-data pins and the paths from the driver to
each of its input pins, clocks left out (87 pins). The wire is the routed length of
every net in the group, and a net that also reaches other loads counts whole.

.. list-table::
   :header-rows: 1

   * - group (run T9)
     - connections
     - nets
     - wire, um
     - longest net, um
     - longest connection, um
     - wire in run T9's ECO revision, um
   * - hit broadcast
     - 18
     - 87
     - 31,724
     - 963
     - 2,835 (``hit_y[0]``)
     - 33,009
   * - seed load
     - 100
     - 537
     - 145,194
     - 1,169
     - 4,903 (``seed_load``)
     - 150,208
   * - peak gather
     - 138
     - 160
     - 10,212
     - 421
     - 759 (lane 1 ``remove``)
     - 10,550
   * - lane 0 SRAM nets
     - 87
     - 207
     - 52,929
     - 1,073
     - 2,822 (``addr1[7]``)
     - 53,119
   * - lane 1 SRAM nets
     - 87
     - 216
     - 57,714
     - 1,117
     - 2,985 (``addr1[7]``)
     - 57,994
   * - lane 2 SRAM nets
     - 87
     - 219
     - 47,968
     - 932
     - 1,199 (``addr0[0]``)
     - 48,050
   * - lane 3 SRAM nets
     - 87
     - 218
     - 47,716
     - 989
     - 1,283 (``addr0[5]``)
     - 48,073
   * - lane 4 SRAM nets
     - 87
     - 186
     - 43,391
     - 863
     - 2,131 (``addr1[7]``)
     - 43,477
   * - lane 5 SRAM nets
     - 87
     - 182
     - 43,388
     - 957
     - 1,779 (``addr1[7]``)
     - 43,483

* The hit broadcast runs from the issue loop at the west end to lanes spread over
  x = 985 to 2,121 um, about 1.8 mm of wire for each of its 18 bits.
* The peak gather is short because the decision unit sits among the lanes. Its longest
  connections are the ``remove`` flags of lanes 1 and 0 (759 and 665 um).
* The SRAM nets of lanes 0 and 1, whose logic lies furthest from its macro, have 22% and
  33% more wire than those of lanes 4 and 5. Lanes 2 and 3 have 11% and 10% more.
* Run T9's ECO revision, which copied whole cones, moved 28 of the base's instances, and every group grew by at most 4%
  (the hit broadcast).

Run T9 passes sign-off with this placement, with 0.621 ns of setup slack at ss.

Base layout 2
^^^^^^^^^^^^^

Fences do not serve here. The global placer's regions diverge in this OpenROAD (runs T3b
and T17a), and bounds imposed after global placement (run T17) put every lane in front
of its macro but left the global route with 144 overflow and 15% more wire. Base
layout 2 instead starts the global placer with each unit at its seed and lets the
placer arrange the cells (run T19):

1. ``flow/initial_place.tcl`` runs the placer's initial (quadratic) placement alone.
2. ``flow/unit_seeds.py`` moves each unit's cells, in their order in that clump, into
   a box at the unit's seed, and covers the channel with partial placement blockages
   that let the placer fill a given share of the sites in each step along x.
3. ``flow/global_place.tcl`` runs the timing- and routability-driven placer from that
   start with an initial density penalty of 1.0 instead of the default 8e-5, so that
   the units grow around their seeds from the first iteration, at a target density of
   0.72, and removes the blockages when it is done.

The seeds follow the data flow. Each lane starts at its own macro's centre, in the half
of the channel next to it; the hit ingest at the hit list's centre, the seed unit at the
seed map's, and the issue loop at the west column's east edge toward the lanes; the
register block at the APB pins in the port gap; the decision unit in the middle of the
channel at the gap between lanes 2 and 4, the middle of the peak gather; the result
scheduler at the result pins.

The placer spreads cells evenly over the free sites, so without blockages every unit
takes a share of the channel in proportion to its area, and the register block and the
decision unit push lanes 2 to 5 east of their macros (run T19e and g). The profile,
``UNIT_PROFILE`` in the Makefile, thins the sites in steps:

=====================  ==============  ===================================================
x, um                  sites that may  why
                       be filled
=====================  ==============  ===================================================
0 to 900               75%             the seed unit keeps about its layout 1 density
                                       (0.41 of the channel), which its candidate logic
                                       needs to route (run T19m: 468 of 514 short-route
                                       overflow at x = 400 to 600 um when packed)
900 to 1,080           100%            lanes 0 and 1 in front of their macros
1,080 to 1,330         83%             the register block at the port gap
1,330 to 1,600         68%             lanes 2 and 3 in front of their macros
1,600 to the east end  50%             the decision unit, lanes 4 and 5, the result
                                       scheduler
=====================  ==============  ===================================================

The blockages raise the placer's utilization of the free sites from 48% to 68%, and a
target density of 0.72 above it leaves the routability mode room to inflate cells. In
run T19w, built by the flow, every lane's centroid lies inside its macro's x-range and
in its half of the channel (lanes 0 to 5 at x = 1,026, 948, 1,546, 1,581, 1,951 and
1,952 um), the half-perimeter is 0.4% below layout 1's, setup after the tree is
+1.623 ns against +0.793 ns, and the global route ends with no overflow after 48 extra
iterations (layout 1: 8). The same flow at profile T19r, two to three points less thin
in the east, ended with 53 overflow and failed. The timing-driven placer's first timing
repair comes with the units already spread and takes about 15 minutes, so global
placement takes 1,122 s against 497 s.

Run T20 built T19w through detailed routing and sign-off (runs/t20-layout2-trial.rst).
The lanes stay in front of their macros (centroids at x = 1,026, 948, 1,545, 1,581,
1,951 and 1,953 um), the hit broadcast takes 23,110 um against 31,724 um, the peak
gather 22,460 um against 10,212 um, and the lanes' SRAM nets 51,737, 48,625, 48,873,
44,675, 43,119 and 43,550 um against T9's 52,929 to 43,388 um. Sign-off failed on one
SRAM input's slew (lane 1 ``din0[15]``, a 1,006 um net with 47 antenna diodes that
wraps round the macro to its south edge); setup is +0.672 ns, set by the seed unit's
candidate logic.

Release 2.0 builds layout 2 (run T27, runs/t27-release.rst, whose placement is
run T22's). Every lane lies in front of its own macro, with centroids at
x = 1,026, 948, 1,545, 1,581, 1,951 and 1,953 um, each inside its macro's x-range and
in its macro's half of the channel. Setup at ss is +1.048 ns and hold at ff +0.072 ns,
with 121 delay cells and 76.78 mW. The units of run T27's final base database, from
``scripts/unit_wires.py``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centroid x, y (um)
     - extent in x (um)
   * - hit ingest
     - 725
     - 656, 584
     - 157 to 1,074
   * - seed unit
     - 11,680
     - 401, 571
     - 50 to 788
   * - issue loop
     - 1,209
     - 859, 621
     - 782 to 928
   * - lane 0
     - 2,147
     - 1,026, 648
     - 907 to 1,144
   * - lane 1
     - 2,147
     - 948, 492
     - 836 to 1,065
   * - lane 2
     - 2,147
     - 1,545, 635
     - 1,415 to 1,695
   * - lane 3
     - 2,147
     - 1,581, 474
     - 1,437 to 1,774
   * - lane 4
     - 2,147
     - 1,951, 633
     - 1,758 to 2,116
   * - lane 5
     - 2,147
     - 1,953, 491
     - 1,780 to 2,115
   * - decision unit
     - 2,749
     - 1,665, 549
     - 1,178 to 2,170
   * - result scheduler
     - 659
     - 2,209, 572
     - 2,162 to 2,239
   * - APB slave, registers and reset synchronizers
     - 4,311
     - 1,232, 535
     - 1,067 to 1,397

The seed unit now reaches x = 788 um, about 250 um past the west column (965 um in
layout 1), and the issue loop sits between it and lanes 0 and 1. The register block lies over
the port gap, 122 um east of its centre, and the decision unit spans the east half of the
channel among lanes 2 to 5.

.. list-table::
   :header-rows: 1

   * - group
     - run T9, um
     - run T27, um
     - worst setup slack at ss, run T27
   * - hit broadcast
     - 31,724
     - 22,702
     - +8.288 ns
   * - seed load
     - 145,194
     - 158,303
     - +1.048 ns (the seed unit's own worst path)
   * - peak gather, to the first decision cell
     - 10,212
     - 22,379
     - +3.354 ns
   * - peak gather, up to the peak comparison
     - 14,306
     - 26,569
     - +3.354 ns
   * - SRAM nets, lanes 0 to 5
     - 52,929, 57,714, 47,968, 47,716, 43,391, 43,388
     - 50,877, 50,012, 50,226, 43,717, 42,588, 44,057
     - lane reads +2.457 to +2.986 ns; worst SRAM path +2.246 ns (hit list to the
       issue loop)

Of each lane's SRAM nets, 35,423 to 38,988 um run to the 41 pins on the macro's
die-edge side (``din0``, ``wmask0``, four ``addr1`` bits and ``addr0[0]``), which a wire
reaches only through a gap and the 15 um strip. That share is set by the floorplan, not
by where the lane sits, and lanes 0 to 2 stay over the 46,000 um target. The peak gather
is longer than in layout 1 because lanes 0 and 1 now sit at their macros, about 700 um
west of the decision unit's centroid, and its worst path keeps +3.354 ns.

Two steps of the flow serve layout 2's far edges:

* The electrical rounds buffer a net from the channel to a far-edge pin along its way:
  buffers at most 450 um apart to the top of the gap nearest the pin, and the last one
  in the gap's repeater rows (``FAR_EDGE``). On the straight line from driver to pin the
  buffers fell on the macro and the legalizer put them at the channel's edge, so that
  in run T20 lane 1's ``din0[15]`` kept 1,006 um of wire from such a buffer (0.869 ns at
  ss).
* The antenna stage puts a far-edge pin's diodes at the legal sites nearest the pin,
  which are often in the channel above the macro. Those diodes stay on the driver's net
  (commit dcf9a0c): handed to the gap's buffer in run T22, they made its net wrap round
  the macro again (1,037 um, 0.840 ns at ss, the base's only sign-off failure).

Two more settings of the route serve layout 2 from release 2.1:

* Its global route takes every met3 track (layer reserves of 0.45, 0.35, 0 and 0.1 on
  met1 to met4) and may end with overflow that the detailed router clears. With met3's
  10% reserve the repaired RTL's route kept 57 and 25 edges of overflow and detoured
  nets (run T32); with every track it ends with none (runs T34 and T36).
* Its last repair has a third electrical round, the ECO revision's
  (``flow/eco_electrical.tcl``), which splits a net whose loads lie far apart by their
  location. The first two rounds move such a net's driver toward its loads' centre,
  which brings it no nearer to the loads at either end: in run T34 the scan output
  gates' enable, spread over 926 um, kept 0.847 ns at ss against 0.75 ns.

Releases 1.0 and 1.1 keep run T9's routed base placement (``BASE_LAYOUT=1``), because
each ECO revision is built on its base with the placement frozen. The layout 2 base has
no placement groups or fences, so the ECO stage puts its cells in none. Legalization
locks every unchanged cell, and in run T27 the 120 cells added to the lanes lie 64 um
from their lane's centroid on average, 159 um at most.

Area and outline
~~~~~~~~~~~~~~~~

Utilization is the standard-cell area at global placement (logic, scan flip-flops, clock
gates, ties and taps, no fill) over the placeable core area, which is the core less the
macros, strips and gaps. The core area is the macro area plus the strip and gap area
plus the cell area over 0.45. The core stops one row short of the north and south die
edges, so that the outer rails stay inside the die, and is otherwise the die.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - 32x256 macro, seven
     - 479.78 x 397.5 um, 0.1907 mm2 each
   * - 8x1024 macro, one
     - 455.3 x 446.46 um, 0.2033 mm2
   * - macro area
     - 1.538 mm2
   * - least width of the rows
     - south 2244.64 um, north 2219.12 um
   * - cell area, synthesis at six lanes
     - 0.255 mm2, 35,302 cells with flip-flops at their scan twins' area
   * - strips and gaps inside the core
     - 0.350 mm2
   * - core from the formula
     - 2.477 mm2, 2231.3 um wide at 2:1
   * - die
     - 2244.64 x 1122.32 um, 2.519 mm2
   * - core
     - 2244.64 x 1116.88 um, 2.507 mm2
   * - placeable area
     - 0.619 mm2, 42.9% used by cells and taps
   * - channel height
     - 239.9 um, between the rows

These figures come from ``build/rse/reports/outline.txt`` of runs T4 and T5. The rows are 13 um
wider than the formula's core, so they set the width, and utilization is 42.9% rather
than 45%. The outline is fixed from this synthesis at RTL freeze.

Sizing
~~~~~~

The trial synthesis gave 40,618 cells at eight lanes, 37,707 at seven and 35,098 at
six. A lane costs about 2,200 cells and the pair search about 13,000. Six lanes come
nearest the estimate of 36,000 placed cells, and we build six (run T1). At six lanes a
ring of 12 or more clusters can take every lane, so the second-review case S4 is not
fully closed (see the design review).

The size limit of 72,000 cells is a ceiling at twice the estimate, not a target.
Synthesis settings alone move the count by about half (the slower adder mapping and
the buffers that ABC keeps), and the tree, the repair buffers and the antenna diodes
add up to a fifth after synthesis.


Power grid
----------

* VPWR and VGND run on the met1 rails of the channel's rows.
* Met4 straps cross the channel from row to row, 1.6 um wide, one of each net every
  27.14 um. The gaps and strips have no straps, but for the repeater rows at the
  gaps' die-edge ends.
* Met5 straps run east to west across the whole die and over the macros, 1.6 um wide,
  one of each net every 27.2 um. They are the block's supply pins.
* Via4 joins a met5 strap to each macro's met4 ring bars (``vccd1`` and ``vssd1``) where
  it crosses them, at the macro's west and east sides. Each macro meets at least three
  straps of each net.

The limit is a static drop of 3% per rail, 54 mV at 1.80 V, with 5 mW for each active
SRAM. Our current estimate follows.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 1.80 V
   * - eight SRAMs at 5 mW
     - 40 mW
     - 22.2 mA
   * - logic and clock tree (estimate)
     - about 15 mW
     - about 8 mA
   * - total in each rail
     - about 55 mW
     - about 30 mA

The logic figure is an estimate until ``test=sustained`` gives the activity. The
sign-off check feeds each net at its met5 pins, and the drop therefore lies in the via4
cuts, the met4 straps and the rails.

* One macro draws 2.8 mA through at least six via4 crossings of 0.38 ohm a cut. Its
  ring bars have 0.027 ohm per um, and even if one bar carried the whole current over
  130 um the drop would be about 10 mV.
* A met1 rail has 0.26 ohm per um. At the channel's mean current density (about
  7 mA per mm2) a rail midway between straps 100 um apart drops far less than 1 mV.

We expect a few millivolts, well under the limit. The IR-drop check decides the pitch.

Clock tree
----------

``core_clk`` has one tree from ``clk``. It reaches 2,453 ungated flip-flops, six lane
clock gates with 275 flip-flops behind each, and the 16 SRAM clock pins. ``apb_clk``
has a small tree of its own from ``pclk`` for the 90 interface flip-flops.

* Buffers are ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, with a ``clkbuf_16`` at the
  root. Clock nets are routed on met3 and met4.
* Leaf clusters hold at most 12 sinks within 35 um. The limit is 150 ps of clock-pin
  slew at tt after routing, and we aim at 125 ps to leave room for the antenna diodes
  and the extracted wire. Run T5 used the builder's default clusters and its routed
  leaves reached 180 ps on 35 pins.
* The builder balances levels, so that a lane's branch through its clock gate has as
  many buffers as an ungated branch. The gate's own delay is not balanced, and a lane
  arrives later than the ungated flip-flops.
* The SRAM clock pins leave the tree for the build, since the builder gave the macros a
  tree of their own that arrived 4 ns after the flip-flops. Each then joins the leaf
  net nearest to it among its own flip-flops' leaves, through a ``clkbuf_16`` of its
  own beside the leaf driver. Clock 0 lies on the macro's far edge, so that buffer
  drives the wire round the macro.
* Clock 0 of every SRAM gets a second ``clkbuf_8`` in the repeater rows at the end of the
  nearest gap, which drives the strip. With one buffer in the channel, run T6 reached
  252 ps at tt on clock 0.
* After routing, the repair stage reads every leaf's sink slew on the extracted wires
  and grows its driver by one size where the sinks see more than 185 ps at ss, about
  125 ps at tt.

``scripts/clock_latency.tcl`` reports the arrival at every clock pin by domain, by
lane and for the SRAMs, at each corner on the final parasitics, and the port registers
against their clock's mean. Run T5 at ss:

.. list-table::
   :header-rows: 1

   * - group
     - arrival, ns
     - spread, ns
   * - ``core_clk`` ungated
     - 3.33 to 3.60
     - 0.27
   * - ``core_clk`` lanes 0 to 5
     - 3.48 to 4.38
     - 0.04 to 0.49 within a lane
   * - ``core_clk`` SRAMs
     - 3.75 to 4.51
     - 0.76
   * - ``apb_clk``
     - 1.19 to 1.22
     - 0.03
   * - ``core_clk`` port registers against the mean
     - -0.30 to -0.06
     -

Lane 2's flip-flops arrived 0.43 ns after the ungated mean at ss, and the scan chain
that passes into them from the register block's flip-flops missed hold. Hold repair at
every corner closes such steps (see Scan).

Base layout 2 builds the tree with the same settings. With each lane in front of its
macro, the builder's clusters stay local, the lanes arrive with the ungated registers
that feed them, and hold repair needs fewer delay cells. Release 2.0's run T27 against
run T9 (``scripts/clock_latency.tcl``, ``scripts/delay_cells.tcl`` and
``scripts/unit_wires.py`` on the final base database and its views):

.. list-table::
   :header-rows: 1

   * - figure
     - run T9 (layout 1)
     - run T27 (layout 2)
   * - ungated ``core_clk`` registers, ff
     - 1.102 to 1.236 ns, mean 1.175
     - 1.114 to 1.241 ns, mean 1.181
   * - lane means, ff (lanes 0 to 5)
     - 1.363, 1.428, 1.377, 1.188, 1.111, 1.208 ns
     - 1.247, 1.230, 1.240, 1.180, 1.162, 1.186 ns
   * - ungated mean and lane means, ss
     - not compared here
     - 3.174 ns; lanes 3.153 to 3.411 ns
   * - SRAM clock pins, ff
     - 1.204 to 1.788 ns
     - 1.265 to 1.604 ns
   * - longest lane clock net
     - 1,601 um (lane 1's detoured leaf, 3.21 times its pins' half-perimeter)
     - 387 um (lane 0, 1.71 times); each lane's longest 269 to 387 um
   * - delay cells; over 0.5 ns within 1.5 ns of the setup WNS
     - 169; 5, the first two on lane 1's hold endpoints
     - 121; 2, both on hit data inputs (``word_q[31]``, ``word_q[30]``)
   * - clock power, sustained workload
     - 10.46 mW
     - 10.61 mW

Lane 1's detour in layout 1 came from its logic spread east of its macro with one leaf
buffer left near the macro; with the lane in front of its macro the builder makes no such
leaf. The tree was not rebalanced against the gates' own delay: the lanes' mean
arrivals at ff now lie within 0.07 ns of the ungated mean, and no delay cell sits on a
lane path near the WNS. The worst hold path at ff runs from ``scan_in[2]`` into lane 1
(+0.072 ns), and the worst lane-to-decision setup path keeps +3.354 ns at ss. A tree without ``clkbuf_16`` (trial run T23) would save clock
power but lost about 0.45 ns of setup after routing.

Timing budgets
--------------

Setup is at ss, 1.60 V, 100 C with 5% OCV derates, and hold also at ff.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - from
   * - register to register, ``core_clk``
     - 12.105 ns
     - 12.475 ns less 0.37 ns setup uncertainty
   * - ``hit_valid``, ``hit_data`` to the west-edge flip-flops
     - 7.105 ns
     - 12.475 - 5.0 - 0.37
   * - ``hit_ready`` from its flip-flop
     - 7.105 ns
     - 12.475 - 5.0 - 0.37
   * - ``res_valid``, ``res_data`` from the east-edge flip-flops
     - 5.905 ns
     - 12.475 - 6.2 - 0.37
   * - ``res_ready`` to the east-edge flip-flops
     - 5.905 ns
     - 12.475 - 6.2 - 0.37
   * - APB inputs and outputs
     - 20.8 ns
     - 40 - 18 - 1.2
   * - SRAM read data to a flip-flop
     - about 5.3 ns (estimate)
     - half period 6.24 ns, less 0.37 ns and an access of 0.48 ns at typical, derated 10%
   * - SRAM inputs from channel flip-flops
     - 12.0 ns (estimate)
     - full cycle less the 0.10 ns setup at typical
   * - held APB address, data and read data
     - one period of the receiving clock
     - stable for two synchronizer stages before use, hold check removed
   * - trial placement
     - worst slack -0.62 ns or better
     - 5% of the period, with scan flip-flops, clock gates, OCV and uncertainty

The SRAMs have a typical Liberty view only. Each SRAM figure is therefore an estimate,
and sign-off derates the macros by 10%. Their inputs state a 40 ps transition limit,
which no driver meets at ss over a wrapped net. We list those pins as macro pins held to
the SDC's maximum transition, with that reason. The port flip-flops sit at their edge,
and the clock tree keeps them within the sign-off port-skew limit.

ECO readiness
-------------

* Each lane writes its increment as the count plus a weight, which is one in the base
  revision. The ECO makes the weight two for an in-time hit while ``CONTROL`` bit 0 is
  set. It applies to the count field only, since the peak is ranked and tested on that
  field, and the in-time count still adds one.
* Counts have 8 bits, as derived above.
* ``CONTROL`` bit 0 is reserved and reads 0. In release 3.0 the ECO gives it a spare
  flip-flop of the register block, already on a core clock leaf and in a chain (up to
  release 2.0 a new flip-flop joined the register bits' leaf and chain). Writes reach it under the
  same quiet-window rule as the table, so it cannot change during an event's passes and
  needs no copy per event.
* The collaboration approves the weight only after test-beam data, which come from the
  base revision's silicon. Release 3.0 therefore makes the ECO on the metal layers
  alone, on spare cells that the base already holds (see Spare cells and Metal-only
  ECO). It is not signed off yet. Releases 1.0 to 2.0 made the ECO on all layers, with
  a 2% move limit.

Spare cells
-----------

Spares are created after global placement and before the chains are stitched
(``flow/spares.py``, pools in ``flow/spares.json``). Each spare takes the free site
nearest its pool's anchor, so the placement around it does not move. Gates, buffers,
delay cells and diodes have every input tied to a tie cell of their own pool
(``sky130_fd_sc_hd__conb_1``, at most 8 loads on each of its two outputs) and are
``dont_touch``, with their tie nets. The supply pins are joined in the same step,
because ``global_connect`` skips ``dont_touch`` cells. Spare flip-flops are
``sky130_fd_sc_hd__sdfxtp_1`` on the clock ports' nets with their data input tied.
They stay free of ``dont_touch``, so the tree builder gives them leaves and the chains
take them by location like any other scan flip-flop.

We size the pools from what the ECO splices and repairs, not from
``eco/lane_patch.sv`` alone.

* Lanes. The splice reads the 8-bit count in the polarity in which the base carries
  each bit and hands 11 nets' loads to the patch. In runs T27 and T28 bit 0 was read
  true and bits 1 to 7 inverted (run T10 had five of eight inverted). Mapped onto the
  pool masters alone, with every other master barred, it takes 26 cells: 6
  ``inv_1``, 7 ``nand2_1``, 3 ``nand3_1``, 2 ``nor2_1``, 2 ``o21ai_1``, 5 ``xnor2_1``
  and 1 ``xor2_1``. The pool holds 39 gates of those masters and of ``a21oi_1`` and
  ``mux2_1``, a margin of 13 (50%) for another polarity or a change not known yet.
  Four ``buf_2`` stand for the drivers that the all-layer ECO resized (4 at most in
  one lane in run T27), two ``buf_8`` for the slew repair that lane nets needed in runs
  T16 and T18, two ``dlygate4sd3_1`` for hold, two flip-flops and four diodes.
* Register block. Its change is the register input of ``CONTROL[0]`` and the
  ``ack_rdata[0]`` read-back term (12 cells in run T27). On the pool masters it maps
  onto 19 gates (6 ``nand2_1``, 6 ``nor2_1``, 2 ``nand3_1``, 2 ``a21oi_1``, 2
  ``inv_1`` and 1 ``o21ai_1``), with the hold multiplexer of ``CONTROL[0]`` among them,
  since ``sedfxtp`` is barred. The pool holds 36 gates, two ``buf_8`` for the two
  trunks of ``CONTROL[0]`` (west and east of the block), four flip-flops on core clock
  leaves and one on ``pclk``.
* Channel. ``CONTROL[0]`` reaches all six lanes, about 1,600 um across the die. Of the
  all-layer ECO's 13 buffers outside the units, 4 sat on that net in run T27 (2
  ``buf_8``, 2 ``buf_12``). A ``buf_8`` at ss reaches the 0.75 ns slew limit at about
  0.30 pF, and met2 and met3 carry 0.14 and 0.21 fF/um, so one buffer drives about
  1,500 um of wire. Pools every 280 um along the channel's middle, from x = 140 um to
  2,100 um, put a buffer within 140 um of any point, so a net across the die needs at
  most two more with half the reach to spare. Each holds two ``buf_8``, two ``buf_4``,
  two ``inv_2``, two ``nand2_1``, two ``nor2_1``, a delay cell and three diodes.
* Diodes. A metal-only change can add no cell, so each pool holds diodes for the
  antenna repairs of its nets. The ECO runs T10 to T27 added 12, 0, 0, 1, 0, 19 and 1
  diodes. The 19 of run T22 went on two far-edge nets that the ECO did not connect and
  the router moved, which the held wires now rule out. The 12 of run T10 fell on the
  splice, about two a lane. Lanes and the register block hold four each and the
  channel pools three, 52 in all.

The spares are 539 cells (3,351 um2), 1.27% of the 42,387 standard cells of trial
T28's final database, taps left out. The pools split them as follows
(``build/rse/reports/spares.txt``):

.. list-table::
   :header-rows: 1

   * - pool
     - where
     - cells
     - of them ties
     - flip-flops
     - area um2
   * - lane, one for each of the six
     - at the centroid of the lane's incrementer (``updated_count`` cells)
     - 59
     - 6
     - 2 (``clk``)
     - 367.9
   * - register block
     - at the centroid of ``u_regs.cmd_addr_q``
     - 57
     - 6
     - 4 (``clk``), 1 (``pclk``)
     - 402.9
   * - channel, eight
     - along the channel's middle, x = 140 to 2,100 um
     - 16
     - 2
     - none
     - 92.6
   * - all
     -
     - 539
     - 58
     - 17
     - 3,350.7

Decap
-----

The base's filler puts ``sky130_fd_sc_hd__decap_12`` down to ``decap_3`` in every gap
of three sites or more and ``fill_2`` and ``fill_1`` in the rest. It runs where the fill
ran, after the last electrical round, because the five stages before it add and resize
cells on the routed database and decap placed earlier would take their sites. Decap
cells carry li1 and met1 of their own, unlike fill, so the detailed router runs once
more on the filled database (``flow/fill_route.tcl``) and the stage stops if a marker
is left.

Metal-only ECO
--------------

The ECO starts from the base's ``6_final.odb`` with its fill and decap. ``flow/eco_metal.py``
compares the two syntheses, builds the splice and the register block's cones as before
(see the run records of T10 and T27), maps every cell of the plan onto the pool
masters and proves the mapped plan against the ECO netlist. Each cell of the plan then
takes the nearest free spare of its master in its own unit's pool, or the nearest
anywhere if the pool has none left. ``CONTROL[0]`` is the register pool's first spare
flip-flop on a core clock leaf, under its base name. Cells that lose their function
keep their places, and their inputs go to tie cells. The net of ``CONTROL[0]`` reaches
the lanes through two spare ``buf_8`` beside the register block, one for the lanes west
of it and one for those east.

No cell is added, removed, resized or moved. Every net that the patch does not touch
keeps its wire, made FIXED so that the detailed router routes round it, and the touched
nets are routed afresh. A net over the antenna ratio takes the nearest free spare diode
and is routed again, in at most three rounds (``flow/eco_antenna.py``). The ECO has no
timing repair of its own, and no stage joins a spare buffer or delay cell for slew or
hold yet. The two ``buf_8`` on ``CONTROL[0]`` are the only repair buffers it places.

A spare's output has no net in the base, so the base's router would route over it. In
trial T30, the first attempt, 152 of the 178 outputs that the ECO used lay under
another net's met1, and with those wires held the ECO's router did not converge. Every
spare gate's output therefore gets a met1 obstruction over its largest li1 shape when
the spares are created. The spare is FIRM, so that no legalization moves it from under
its obstruction, and the finishing stage removes the obstructions, so that neither
revision's database holds them. The inputs need no such care: their tie wires reach
them in the base and are removed when the ECO takes the spare.

Three checks of our own judge the change: ``scripts/eco_report.py --metal-only`` fails
on any instance added, removed, resized or moved, diodes, fill and decap included;
``scripts/net_wires.py`` compares every net's wire and pins with the base's;
``scripts/gds_layers.py`` compares the two GDS files layer by layer and fails if li1 or
any layer below it, met5 or via4 changed.

Flow and sign-off
-----------------

We run our OpenROAD Tcl stages under make, with Python on OpenDB for the floorplan,
the pins and the ECO. Each stage reads the previous stage's database and
writes a new one under ``build/rse/``. Runs use 8 threads, pinned.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - result
   * - synthesis
     - Yosys with ``read_slang``, flip-flop names kept, SRAMs, clock gates and
       synchronizers from their wrappers
     - ``1_synth.v``
   * - floorplan
     - outline, macro rows and orientations found by query, routing-only blockages,
       pins by edge and layer, tap cells
     - ``2_1_floorplan.odb``
   * - power grid
     - rails, channel straps, met5 straps, via4 to the macro rings
     - ``2_2_pdn.odb``
   * - placement
     - scan flip-flop swap, global placement, chain stitching by location, repair,
       detailed placement
     - ``3_place.odb``
   * - clock tree
     - tree from ``clk``, constraints read again on the built tree, timing repair
     - ``4_cts.odb``
   * - routing
     - global route with its congestion map, antenna repair, detailed route
     - ``5_route.odb``
   * - finishing
     - fill, GDS, LEF abstract, Liberty for each corner in a separate session,
       netlist, SPEF, SDC
     - ``6_final.odb``, ``6_final.gds``
   * - ECO
     - RTL patch applied to a copy, resynthesis, changed cones copied onto
       ``6_final.odb``, incremental placement and routing
     - ECO databases under ``build/``

``signoff/rse.toml`` judges the base revision and ``signoff/rse_eco.toml`` the ECO
revision, both on the limits in ``signoff/rse.limits.toml``. The ECO configuration adds
a frozen table against ``6_final.odb``. CI runs the lock, design and bench checks, the
flow through global placement, and the early check on the placed database.
``make signoff`` rebuilds both revisions from a clean checkout and runs the full check
with the scan shift and four-state simulations.

Release 3.0 adds these steps to the release run's critical path, timed in trial T28 on
8 threads (the ECO's stages from trials T30 and T31, its route not yet converged):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - against run T27
   * - spares after global placement
     - 4 s
     - new
   * - global route (extra iterations against the spares' congestion)
     - 1,291 s
     - 454 s
   * - routing pass after the decap filler
     - 267 s
     - new
   * - ECO plan and patch (the comparison and proofs as before)
     - about 700 s (600 s for the plan on 4 CPUs, 80 s for the patch)
     - 1,061 s with its own global route
   * - ECO detailed route and antenna rounds
     - not known yet (trial T30 did not converge in 26 iterations)
     - 376 s, then the all-layer repair and electrical rounds (about 1,500 s)
   * - layer comparison of the two GDS files
     - 21 s
     - new

The base took 2 hours 44 minutes from detailed placement to its views in trial T28,
and about 3 hours with the global placement of run T27 (981 s), 17 minutes more than
run T27. If the ECO's stages stay within the all-layer ECO's 53 minutes, the release run
takes about 4 hours here, and 1.67 times as long, about 6 hours 40 minutes, on the
slower machine, which leaves just over an hour to land. The ECO's route decides it.

Unit interfaces
---------------

The top ``rse`` connects the units below. Every internal signal is in the ``clk``
domain unless it says otherwise, and every reset is active high and synchronous.
Multi-lane fields are packed with lane 0 in the low bits.

Instances
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance in ``rse``
     - module
     - contains
   * - ``u_ingest``
     - ``rse_ingest``
     - ``u_hit_list`` (``rse_sram_256x32``)
   * - ``u_seed``
     - ``rse_seed``
     - ``u_seed_map`` (``rse_sram_1024x8``)
   * - ``u_engine``
     - ``rse_engine``
     - ``u_issue`` (``rse_issue``), ``g_lane[k].u_lane`` (``rse_lane``) with ``u_hist``
       (``rse_sram_256x32``) and ``u_gate`` (``rse_clock_gate``), ``u_decide``
       (``rse_decide``)
   * - ``u_result``
     - ``rse_result``
     -
   * - ``u_apb``, ``u_regs``
     - ``rse_apb``, ``rse_regs``
     -
   * - ``u_core_reset_sync``, ``u_cfg_reset_sync``, ``u_apb_reset_sync``
     - ``rse_reset_sync``
     -

Every SRAM wrapper names its macro ``u_macro``.

Resets and clocking
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``core_reset``
     - ``rse_reset_sync`` on ``rst_n``
     - every core unit but ``rse_regs``' configuration
     - core reset, both edges synchronized; ``rst_n`` low directly in ``scan_mode``
   * - ``cfg_reset``
     - ``rse_reset_sync`` on ``presetn``, in ``clk``
     - ``rse_regs``
     - APB reset seen in the core domain
   * - ``apb_reset``
     - ``rse_reset_sync`` on ``presetn``, in ``pclk``
     - ``rse_apb``
     - APB reset in the APB domain

Ingest to seed unit, result scheduler and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``hdr_push``
     - 1
     - a header opened an event this cycle
   * - ``hit_push``, ``hit_cell_x``, ``hit_cell_y``
     - 1, 5, 5
     - a hit was stored this cycle, with its coarse cell
   * - ``ev_tag``
     - 16
     - lane tag of the open event, valid from ``hdr_push`` on
   * - ``ev_threshold``
     - 4
     - cluster threshold copied at the header
   * - ``trl_push``
     - 1
     - a trailer closed the open event this cycle (cycle T)
   * - ``trl_number``, ``trl_time``, ``trl_hits``, ``trl_slot``
     - 16, 8, 7, 2
     - the closed event's number, time, stored hits and hit-list slot, with ``trl_push``
   * - ``trl_hit_ovf``, ``trl_framing``
     - 1, 1
     - the closed event's flags, with ``trl_push``
   * - ``trl_d2_min``, ``trl_d2_max``, ``trl_r_min``, ``trl_bin_shift``, ``trl_time_window``
     - 11, 11, 9, 2, 8
     - the closed event's copy of ``SEED`` and ``LANE``, with ``trl_push``
   * - ``hl_rd_en``, ``hl_rd_addr``
     - 1, 8
     - hit-list read port 1, from ``rse_issue``; address is {slot, index}
   * - ``hl_rd_data``
     - 32
     - the hit word as received, after the falling edge of the read cycle
   * - ``st_framing``, ``st_hit_ovf``
     - 1, 1
     - one-cycle pulses that set the sticky ``STATUS`` bits

The hit list stores each hit word unchanged at address {slot, index}. Slots are used in
turn, one per closed event.

Seed unit to lanes, issue loop, decision unit and result scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``seed_load``
     - 1
     - one-cycle pulse, no later than T + 20, once for every closed event
   * - ``seed_valid``
     - ``LANES``
     - lane k has a seed
   * - ``seed_sx``, ``seed_sy``
     - 6 x ``LANES`` each
     - the seeds' midpoint sums
   * - ``pe_slot``, ``pe_hits``, ``pe_time``, ``pe_tag``
     - 2, 7, 8, 16
     - the event's hit-list slot, stored hits, event time and tag
   * - ``pe_r_min``, ``pe_bin_shift``, ``pe_time_window``
     - 9, 2, 8
     - the event's copy of ``LANE``
   * - ``pe_cluster_ovf``
     - 1
     - more than 16 clusters
   * - ``sweep_done``
     - 1
     - the seed map's sweep has ended (level)
   * - ``st_cluster_ovf``
     - 1
     - pulse that sets the sticky ``STATUS`` bit

All of these are valid with ``seed_load`` and held until the next ``seed_load``.

Pass engine (issue loop, lanes, decision unit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rse_engine`` takes the seed-load signals, the hit-list read data, ``core_reset``,
``scan_mode`` and ``scan_en``, and gives the signals below. The lanes increment by a
weight that is one; the ECO adds the ``CONTROL`` bit that makes it two for in-time
hits.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_table``
     - 65 x 8
     - ``TABLE``, entry i in bits 8i + 7 to 8i
   * - ``pass_busy``
     - 1
     - high from the ``seed_load`` cycle to the ``dec_done`` cycle inclusive
   * - ``lanes_swept``
     - 1
     - every lane has swept its histogram memory (level)
   * - ``dec_done``
     - 1
     - one-cycle pulse per event, no later than T + 348
   * - ``dec_ring_count``, ``dec_end_reason``, ``dec_rings``
     - 3, 2, 100
     - the event's rings as in result bits 109:107, 101:100 and 99:0, with ``dec_done``

Result scheduler and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``res_pending``
     - 1
     - from ``trl_push`` until beat 1 has been taken; closes the admission window
   * - ``result_sent``
     - 1
     - pulse when beat 1 is taken (``EVENTS``)
   * - ``st_late``
     - 1
     - pulse when a result is late
   * - ``cfg_d2_min``, ``cfg_d2_max``, ``cfg_threshold``
     - 11, 11, 4
     - live ``SEED``, to the ingest
   * - ``cfg_r_min``, ``cfg_bin_shift``, ``cfg_time_window``
     - 9, 2, 8
     - live ``LANE``, to the ingest
   * - ``tag_load``, ``tag_value``
     - 1, 16
     - a ``TAG`` write, applied to the ingest's tag counter
   * - ``tag_next``
     - 16
     - the ingest's tag counter, for ``TAG`` reads

The APB slave and the register block meet through ``rse_sync`` on a request toggle
(``pclk`` to ``clk``) and an acknowledge toggle (``clk`` to ``pclk``), with the address,
write flag and data held in the APB domain and the read data held in the core domain
while the toggles cross. Two levels cross the same way into ``pclk``: the core is in
reset, and the configuration clear after ``presetn`` is still pending.
