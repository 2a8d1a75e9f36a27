T1: trial synthesis and the lane count
======================================

We synthesized the full RTL (commit b87c8d6) with ``flow/synth.tcl`` at
``LANES`` = 8, 7 and 6 and placed the 8-lane netlist on the planned two-row
floorplan. The statement of work asks for the lane count that comes nearest an
estimated 36,000 placed standard cells.

Cells per unit at 8 lanes, from ``build/rse/reports/synth_cells.txt``::

   instance                                       cells  flops   area um2 macros
   rse                                            40618   4796     265089     10
     u_engine                                     21621   2634     140896      8
       g_lane[0].u_lane                            2187    275      14415      1
       u_decide                                    2882    267      17244      0
       u_issue                                     1243    167       8332      0
     u_ingest                                       750    161       5817      1
     u_regs                                        3759    680      27406      0
     u_result                                       643    143       5934      0
     u_seed                                       13415   1083      81781      1

The placed 8-lane design (an earlier state of the same RTL, 39,583 synthesized
cells) held 42,703 standard cells besides 15,845 taps, 1.079 times the
synthesized count, because scan flops, repair buffers and ties are added. Its
worst setup slack after detailed placement was -0.173 ns at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - placed cells (8 lanes measured, others at 1.079 times)
     - standard-cell area um2
   * - 8
     - 40,618
     - 43,800 (estimate)
     - 265,089
   * - 7
     - 37,707
     - 40,700 (estimate)
     - 246,469
   * - 6
     - 35,098
     - 37,900 (estimate)
     - 228,707

A lane costs about 2,200 cells and the seed unit's pair search about 13,000, so
the lane count moves the size by 2,600 cells a lane. Six lanes come nearest the
36,000 cells, and we set ``LANES`` to 6. The last column of macros goes, and the
outline follows the area formula of the plan (the placed run that follows gives
the outline).

Not checked in this run: routing, hold, and the 7- and 6-lane placed counts,
which are estimates until the 6-lane placement.
