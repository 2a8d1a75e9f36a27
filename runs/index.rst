Runs
====

Each row is one run of the flow or of the sign-off command. Each run that decided
something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ns (ss)
     - TNS ns (ss)
     - hold ns
     - overflow
     - DRC
     - standard-cell area um2
   * - T1, 8 lanes
     - before b87c8d6
     - detailed placement
     - -0.173
     - -0.173
     - not run
     - not run
     - not run
     - 262,203 (synthesis)
   * - T2, 6 lanes
     - 20b5845
     - detailed placement (trial global route: 7,616 overflow)
     - -0.149
     - -0.245
     - not run
     - not run
     - not run
     - 265,676 (at placement)

Records:

* T1: trial synthesis and the lane count
* T2: six-lane floorplan and placement
