Vattern-RSE implementation plan
===============================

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
     - tag of the open event, valid from ``hdr_push`` on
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
