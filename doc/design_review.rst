Vattern-RSE design review
=========================

The plan stands after two reviews. Every fault found is fixed in the plan or the
interface specification, except S4, which six lanes reopen in part. The first review of
the plan found thirteen faults, eight of them serious. The second review, of the plan
with those fixes, found five more, all serious, and writing the plan from it found a
sixth. Each fix is now in the plan or in the
interface specification, and each failing case has a bench run, a flow run or a check
of its own that covers it. Bench runs are named by their plusargs. A third review, of the work order
for spare cells and a metal-only ECO, found five serious faults and three minor ones
(C1 to C8 below), each fixed in that order and covered by a check or a run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A trailer already waits at the port when the registered ``hit_ready`` rises. It
       is taken 294 cycles early, and its result falls due while the lanes are still
       busy. Holding ``hit_ready`` low instead stretches the event rate to 426 cycles.
     - serious
     - While the admission window is closed the ingest takes one word in two cycles and
       sees each waiting word's kind before it raises ``hit_ready``. A combinational
       ready was rejected to keep the west interface registered.
     - ``test=admission``, ``test=sustained``
   * - R2
     - A header right after a trailer, then three hits in one cell, appends a cluster to
       the list that the pair search is still reading. The pair search also loses the
       seed map's read port.
     - serious
     - ``hit_ready`` stays low for the 20 cycles after an accepted trailer, until the
       pair search has ended.
     - ``test=admission``
   * - R3
     - A write of ``R_MIN`` during pass 2 moves the removal filter's bins. Hits
       outside the ring are removed, and the ring's hits stay. The ECO bit set in
       mid-event mixes two weights in one histogram.
     - serious
     - Each register write, the table and ``CONTROL`` included, is applied only between
       an event's last decision and the next seed load. The seed parameters are copied
       at the header.
     - ``test=config``
   * - R4
     - A lane left without a seed did not rewrite its words. After 65,536 events its old
       counts matched the 16-bit tag again, and its stale peak reached the decision.
     - serious
     - Each lane, seeded or not, opens its gate at each seed load, clears its peak and
       rewrites one word. A word is then refreshed once in 256 events.
     - ``make lane-tag-check``, outside sign-off: two events, 65,534 empty events, then the
       first two again under their old lane tags, with every result checked exactly
   * - R5
     - The SRAMs start with random contents, and a core reset leaves words tagged for
       the events that come next. Early events can then match old counts.
     - serious
     - After a core reset a sweep writes zero counts into all seed-map and lane
       words, with ``hit_ready`` low until it ends.
     - ``test=core_reset``, ``test=both_resets``, gate-level runs from random starts
   * - R6
     - ``res_ready`` stays low across a result's due cycle. That result has not left when
       the next one falls due, and the next one has no storage.
     - serious
     - Beat 0 is raised in its due cycle and held, a sticky flag and a counter record the
       late result, and the next trailer waits until beat 1 has been taken.
     - ``test=backpressure``
   * - R7
     - With the read edge toward the die edge, the read-data nets load 86 to 108 fF
       against the pin's 27.6 fF, and no buffer can sit in the routing-only strip.
     - serious
     - The north row is MX and the south row R0, with the read edges facing the
       channel. The write side, all inputs, wraps round the macro and has a full cycle.
     - trial placement and global route, electrical check at the first full pass
   * - R8
     - The filter lane's histogram grows back in the next pass, and the same ring is
       recorded twice.
     - minor
     - An accepted lane loses its seed, and as the filter it computes bins without
       writing its histogram.
     - ``test=rings``
   * - R9
     - A table entry of 0 accepts an empty peak, each pass then issues 64 hits, and the
       budget left out the trailer register, the seed load and the result flip-flops.
     - minor
     - A ring needs at least one in-time hit, and the budget names each stage, 341 of
       352 cycles.
     - ``test=rings``, ``test=sustained``
   * - R10
     - A core reset just after the APB request toggles ends the access with
       ``apb_pslverr``, while the write still lands.
     - minor
     - ``apb_pslverr`` is decided in the setup phase. A request that has toggled always
       waits for its acknowledge.
     - ``test=core_reset``
   * - R11
     - A 50 um port gap carries the 105 south pins, 13 macro edge pins and 34 wrapped
       nets on 152 of its 162 tracks, 117% after the router's capacity reduction.
     - minor
     - The port gap is 70 um wide, with its pins on met2 and met4 at one-track spacing,
       and the macros beside it wrap through their other gaps (118 nets, 65%).
     - trial placement and global route
   * - R12
     - A 20 um gap carries 55 nets on 61 free tracks, 90% before any detour.
     - serious
     - Gaps are 30 um (57%). The rows then set the least width, and gaps are narrowed
       below that only as far as the congestion map allows.
     - trial placement and global route
   * - R13
     - With six lanes and the last column dropped, a 2:1 core round the rows leaves a
       187 um channel, 0.36 mm2 for at least 0.375 mm2 of cells.
     - minor
     - Below eight lanes the outline still follows the area formula, and the width freed
       past the last column holds logic.
     - trial placement and global route at the lane count of the trial synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The APB reset alone cleared the configuration asynchronously under a running
       event. Flip-flops fed by the accept comparison could disagree, the filter lane
       recomputed its bins with ``R_MIN`` of 0, and a cleared table accepted one-hit
       rings. ``rst_n`` also changed the quiet-window enable of a pending write
       asynchronously.
     - serious
     - Both edges of each reset are synchronized in the core domain. The configuration
       clear after ``presetn`` is applied like a write, outside an event's passes, and
       APB accesses wait until it has been applied.
     - ``test=apb_reset``, ``test=both_resets``
   * - S2
     - Peaks were ranked and tested on the in-time count alone, so the ECO's weight of
       two could not change the winner. With 5 in-time hits in lane 0 and 2 in-time
       plus 4 late hits in lane 1, the weight should move the choice from lane 1 (6
       against 5) to lane 0 (10 against 8).
     - serious
     - Peaks are tracked, ranked and tested on the count field, which takes the ECO's
       weight. The in-time count is kept beside it, reported, and must be at least 1.
     - ``test=rings``, and ``test=weight`` of the ECO revision's bench (the case with the
       ``CONTROL`` bit clear and set)
   * - S3
     - A write applied in the quiet window between event N's last decision and event
       N + 1's seed load, after N + 1's header had copied the seed parameters, gave
       N + 1 old seed parameters and new lane parameters.
     - serious
     - ``SEED`` and ``LANE`` are both copied at the header and reach the lanes with the
       event's seeds. ``TABLE`` and ``CONTROL`` stay fixed from the seed load to the
       last decision.
     - ``test=config``
   * - S4
     - Midpoints had no ranking rule, so a ring of 12 clusters could take all eight
       lanes and a second ring of 4 clusters was lost.
     - serious
     - The pair search examines 15 rounds of eight disjoint pairs in a fixed order. It
       keeps a proposal unless one of its clusters is already used or its midpoint lies
       within 2 half-cells of a kept one, inside the 20-cycle budget. Open at six lanes:
       in 30 of 3,000 random builds of the 12-plus-4 event the first ring took all six
       lanes and the second was lost. A cap on the lanes one ring may seed would close
       it.
     - ``test=rings`` (a build in which both rings are found)
   * - S5
     - A core reset in mid-event left the hit and result streams out of frame.
     - serious
     - After a core reset the rest of the interrupted event is discarded up to the next
       header, and these discarded words set the next result's framing flag; the reset
       itself sets no flag. Bit 63 of each beat marks beat 0.
     - ``test=core_reset``
   * - S6
     - A header that abandons an event takes the abandoned event's tag for the new one,
       or, with a tag a header, sixteen abandoning headers within 32 cycles bring a
       4-bit seed-map tag back. Either way a cell counted in the abandoned event counts
       again in the next one.
     - serious
     - The tag advances only at a trailer that closes an event, and a header that
       abandons an event starts a sweep of the seed map with ``hit_ready`` low until it
       ends.
     - ``test=framing``

Review of spare cells and the metal-only ECO
--------------------------------------------

The work order for release 3.0 (spare cells in the base, decap in its filler and the
ECO revision on the metal layers alone) was read against the budgets and limits and at
its changes of mode. Five faults were serious and three minor. Their covering runs are
the trials of that release (runs/index.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Sign-off's frozen counts leave out every antenna diode that an ECO adds (run T10:
       147 cells against 159 in ``scripts/eco_report.py``; run T27: 146 against 147), so
       an ECO that adds one diode could read as no cell added.
     - serious
     - The counts come from ``scripts/eco_report.py --metal-only``, which counts
       diodes, fill and decap and fails on any change. ``scripts/gds_layers.py`` shows
       li1 and every layer below it unchanged in the GDS. A pass of sign-off's frozen
       check where either shows a change goes to signoff/pending as a tool item.
     - ``make eco-checks`` with ``ECO_METAL=1``; both scripts seen to fail on release
       2.0's all-layer ECO
   * - C2
     - Pools sized from ``eco/lane_patch.sv`` alone miss the inverters of the cut's
       base polarities, the buffers for resized drivers and slew repair, and the
       register block's 12-cell change.
     - serious
     - Each lane pool is sized from the splice with its base polarities, mapped onto
       the pool masters (26 cells), plus a margin, four ``buf_2``, two ``buf_8`` and two
       delay cells. The register pool is sized from its change mapped onto the same
       masters (19 cells), the hold multiplexer of ``CONTROL[0]`` among them.
     - plan, Spare cells; ``build/rse_eco/reports/eco_patch.txt`` lists every spare
       used and its pool
   * - C3
     - The router moves nets that the change does not touch (run T16: a reset branch
       needing a diode; run T22: 19 diodes on two far-edge nets), more than any pool's
       diodes.
     - serious
     - Every net that the ECO does not connect keeps its wire, FIXED, and
       ``scripts/net_wires.py`` compares every net's wire and pins with the base's.
       Diodes are budgeted from the ECO runs T10 to T27.
     - ``make eco-checks`` with ``ECO_METAL=1``; the script seen to fail on release
       2.0's ECO route
   * - C4
     - With ``base_layers`` and ``placement`` frozen, one repair cell that routing
       happens to need fails the ECO revision, and the spare base would never ship.
     - serious
     - After three well-founded attempts the release ships the spare base with the ECO
       made on all layers, as in release 2.0, and the README says so.
     - README, Release 3.0
   * - C5
     - Fill runs after stages that add and resize cells on the routed database, so
       decap placed before routing would take their sites. Decap is a core cell, not a
       spacer.
     - serious
     - Decap goes in where the fill went, after the last electrical round, and a
       routing pass follows (``flow/fill_route.tcl``), which stops the stage on any
       marker left.
     - the decap trials (runs/index.rst)
   * - C6
     - The ECO configuration's exception for a new sink and its move goal no longer fit
       a start with fill and spares.
     - minor
     - The spare keeps its base name, the exception goes, and the goal is 2% of the new
       start's instances, fill and decap included.
     - ``signoff/rse_eco.toml`` of release 3.0
   * - C7
     - ``make ci`` took 1,299 s against the 20-minute aim before the spares, which land
       in the placed database that CI builds.
     - minor
     - ``make ci`` is timed at the release candidate.
     - README, Use
   * - C8
     - The release run had about 20 minutes to spare on the slower machine.
     - minor
     - A trial times each step that release 3.0 adds to the run's critical path, and
       the plan states the new path.
     - plan, Flow and sign-off
