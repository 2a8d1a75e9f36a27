T2: six-lane floorplan and placement
====================================

The CI flow (``make ci-flow``) built commit 20b5845 from synthesis through detailed
placement in a clean clone, on 8 threads. Synthesis took 97 s, global placement 868 s
and detailed placement 63 s.

From ``build/rse/reports/outline.txt``::

   macro area                 1538261 um2  (8 macros)
   routing-only area           213313 um2  (strips 15.0 um, gaps 30.0 um, port gap 70.0 um)
   cell area                   254912 um2  (35095 cells, 4193 flops at scan-twin area)
   die and core          2163.84 x 1081.92 um  (2.341 mm2)
   utilization                   44.9 %   (cells and taps over placeable area)
   channel height              205.40 um    (narrowest, between the rows)

From ``scripts/check_floorplan.py`` on the placed database::

   ok   8 macros legal, north row MX, south row R0 in plan order
   ok   no cell in the gaps or strips; blockages cover 213313 um2
   ok   utilization 45.4% (265676 of 585027 um2; 50.4% with 29087 um2 of repair buffers)
   ok   pins: 34 west, 66 east, 105 south in the port gap
   ok   signals and pins end at met4
   ok   9 chains, core [513, 513, 513, 513, 513, 513, 513, 512], apb 90, no domain crossed

The same script, run on the global placement before that stage legalized its cells,
failed as it should: ``FAIL 146 cells in gaps or strips``. Global placement now ends
with a legalization, so that the chains are stitched by legal places.

The placed design holds 37,935 standard cells, 7,778 taps and 8 macros. Worst setup
slack at ss_100C_1v60 with 5% OCV and 0.37 ns uncertainty, ideal clocks and placement
parasitics (``place_wns.txt``)::

   worst slack max -0.149
   tns max -0.245

Two endpoints fail, both register read data::

   Startpoint: u_regs.cmd_addr_q[5]_reg
   Endpoint: u_regs.ack_rdata[6]_reg
                                      11.786   data arrival time
                                      -0.149   slack (VIOLATED)

The read multiplexer of ``rse_regs`` selects among the 65 table entries as a priority
chain about 50 gates deep. An indexed read makes it a tree of multiplexers; that RTL
change is the next step. The next worst paths have 0.30 ns of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - T1, 8 lanes
     - T2, 6 lanes
   * - die
     - 2595.32 x 1297.66 um
     - 2163.84 x 1081.92 um
   * - utilization
     - 26.1%
     - 45.4%
   * - placed standard cells
     - 42,703
     - 37,935
   * - WNS at ss, placement
     - -0.173 ns
     - -0.149 ns

Not run here: clock tree, routing, hold. A trial global route on this placement
(outside the flow, met1 to met4) overflowed by 7,616 edges, about 81% of it on nets
that cross the macros because the strips and gaps beside them are full. The gap
widths and the channel need rework before routing.
