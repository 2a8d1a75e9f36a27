T10: the ECO as a splice
========================

Run T10 rebuilt the ECO revision on run T9's base databases, from the patch stage to the
views, with the ECO stage of this commit. The base revision was not built again in this
run; its databases are T9's (``5_3_electrical.odb`` MD5 5950f39e802b72d96d62d4b77e034d85,
the database the ECO starts from). The release run from one clean build of this commit
has not been run.

The RTL change is one line in each lane, the weight of a count (1, or 2 for an in-time
hit while ``CONTROL[0]`` is set), and one register bit with its write and read-back.
Run T9 patched it by copying the fan-in cones of the 223 changed endpoints from the ECO
netlist. That put 1,780 cells into the channel, swept 1,291, and its routing passes
started from 23,939, 5,589 and 2,145 markers.

Splice
------

The base adds 1 to the count after forwarding (``current_count``). Since count + 2 equals
(count + 1) + 1, the ECO puts a conditional incrementer in front of the base's
incrementer and leaves everything after it in place: ``eco/lane_patch.sv`` adds
``in_time & in_time_weight`` to the count, and ``eco/splice.json`` names the cut (the
count as a function of the forwarding registers) and the patch's other inputs.
``flow/eco.py`` then works on the netlists first:

* It finds every base net that carries a bit of the cut, in either polarity, by its
  signature under random patterns over the registers. All eight bits were found in each
  lane, five of them only inverted, so the patch reads each bit from the net nearest the
  registers and gives the changed value in the polarity that each load expects.
* It synthesizes the patch module behind that polarity wrapper (Yosys and ABC with the
  flow's cell list), and moves the loads of the 11 cut nets of each lane to its outputs.
* The new register's input cone and any endpoint that the splice does not mend are copied
  from the ECO netlist. A copied net whose function a base net already has is taken from
  the base instead, once ABC has proved the two equal (16 nets proved, 234 candidates
  refuted). One endpoint needed this fallback: ``u_regs.ack_rdata[0]_reg/D``, because the
  read-back of ``CONTROL[0]`` is a new term of the register block's read multiplexer,
  which the lane splice does not reach.
* The patched base netlist is compared with the ECO netlist before the database is
  touched: 2,674 endpoints of equal structure and 2,057 proved equal by ABC, none left
  different.

Sign-off's ``equiv`` then proves the routed ECO database against the ECO RTL's synthesis.

The patch stage's own report (``build/rse_eco/reports/eco_patch.txt``) and the logs:

============================================  ==============  ==============
figure                                        T9, cone copy   T10, splice
============================================  ==============  ==============
cells added by the patch                      1,780           132
logic cells swept                             1,291           26
buffers added on the changed nets             11              7
nets whose wires were removed                 758             85
worst setup at global route, ss               +1.499 ns       +2.597 ns
first routing pass, markers at start          23,939          782
============================================  ==============  ==============

By unit, the 132 cells are:

* each lane, 20 cells: the conditional incrementer of 8 bits (three xor2 and three xnor2
  for the sum bits, the rest for the carries and the AND of the in-time flag with the
  weight bit). Each lane sweeps the 3 inverters that gave inverted count bits (bits 4
  and 6 and ``updated_count[0]``), whose loads moved to the patch.
* the register block, 12 cells: 5 for the new register's input and 7 for the read-back
  term of ``ack_rdata[0]``. It sweeps the 7 cells of the old ``ack_rdata[0]`` input.
* the bit's distribution: 7 buffers that the patch stage's repair put on the new
  register's net to the six lanes. One base buffer (``place5959``) on a net that the
  patch took over was swept.

``scripts/eco_report.py`` gives the cells added, removed and resized against the base's
final database by unit and class (``build/rse_eco/reports/eco_report.txt``).

Clock wires
-----------

The clock tree is frozen, yet run T9's ECO changed the wires of 160 of the 514 clock nets
(``scripts/clock_wires.py`` on T9's databases). 69 of them lost their wires in the patch
stage already, although only one had a moved or resized instance; why the others were on
its list of nets to route again was not traced. Run T10 changes three things:

* Registers, macros and clock cells keep their masters through the repairs of the patch
  stage and of ``flow/eco.tcl`` (a resize is undone), so no clock pin moves. As
  dont_touch cells they stopped the resizer from buffering in front of their inputs
  (RSZ-3006).
* The patch stage keeps the wires of the touched clock net (the new flop's leaf) and
  marks it for routing.
* The patch stage takes the non-default rules off the 21 clock nets that have one.

The last point comes from a trial with ``scripts/reroute_trial.tcl`` on T9's
``5_3_electrical.odb``. Routing a single signal net again changed 15 clock nets: the
detailed router's first pass found 40 spacing markers between the rule-routed trunks
and their neighbours, which the base's last pass had not reported, and routed those
nets again whatever else changed. ``-no_pin_access`` gave the same 15 nets.

===========================================  ==========  ======================  ==========
trial (one net routed again)                 markers     clock nets changed      time
===========================================  ==========  ======================  ==========
rules kept                                   40          15 of 514               225 s
rules taken off the clock nets               0           0 of 514                131 s
===========================================  ==========  ======================  ==========

With these changes the ECO's routing passes left 13 clock nets different from the base,
against 160 in T9. The new flop's leaf (``clknet_leaf_195_clk_regs``) was routed again
whole (37 of its 63 shapes changed), and 12 others changed near the new cells, where the
router repaired their nets. In the two nets read closely (lane 5's ``clknet_leaf_22`` and
lane 3's ``clknet_leaf_26``) the changes are short met1 and met2 pieces and vias at
register clock pins, some moved by 0.34 um. The largest change is lane 2's
``clknet_1_0__leaf`` net, 534.6 um in the base and 482.2 um in the ECO.

Three ways to hold the wires failed:

* The clock nets as special nets, with their wires copied into special wires for the
  router's run. The router stopped on the nets' guides (DRT-0218). With the guides set
  aside, its first pass found 1,506 metal-spacing markers between the special wires and
  signal wires that the same shapes did not give as ordinary wires, and it crashed with a
  segmentation fault in ``io::Writer::updateDbAccessPoints``.
* Taking the guides off every clock net but the leaf for the router's run. On the ECO's
  first routing pass (from ``5_1_patch.odb``) 17 clock nets changed, against 9 with the
  guides, and the pass took 41 iterations and 14 minutes, against 5 and 4.
* Copying the base's wires back after the last routing pass and routing the nearby signal
  nets again (``scripts/clock_restore.py``, not part of the flow). Three rounds left 6, 7
  and 8 clock nets different, each round routing 117 to 198 signal nets, so it does not
  converge.

We did not try a dont_touch or FIXED status on the clock nets.

ECO stage times
---------------

On 8 threads (CPUs 0 to 7), while the trial base build of this commit ran on CPUs 8 to 15:

==============================  =========
stage                           seconds
==============================  =========
ECO synthesis                   47
patch                           600
routing of the changes          253
extraction, each round          35 to 39
repair on extracted wires       244
electrical repair, round 1      374
electrical repair, round 2      182
electrical repair, round 3      208
fill, finishing, GDS, views     152
==============================  =========

The ECO stages took 37 minutes, against 4 hours 45 minutes in run T9. The patch stage
spends most of its time in the netlist comparison (about 90 s for each of its three
runs) and the proofs of the reused nets.

Sign-off
--------

``make signoff-eco`` ran the ECO checks and ``signoff run signoff/rse_eco.toml``. It
passed 30 checks and failed ``record`` alone, since runs/signoff.csv still held the
figures of run T9's ECO revision::

    FAIL  record       15 of 17 items passed
          fail excepted_endpoints: 1798, recorded as 1806 (within 0.02)
          fail wire_length_um: 1.8264e+06, recorded as 1.8684e+06 (within 3.74e+04)

The splice changes the revision, so a second ``signoff run signoff/rse_eco.toml
--record``, in a folder of its own, wrote its figures to runs/signoff.csv: SIGNOFF PASS,
30 checks. The base rows are run T9's.

==========================================  ==============  ==============
figure                                      T9 ECO          T10 ECO
==========================================  ==============  ==============
setup slack, ss                             +0.622 ns       +0.620 ns
hold slack, ff                              +0.098 ns       +0.099 ns
worst slew, ss                              0.663 ns        0.665 ns
worst SRAM read load                        25.11 fF        25.75 fF
cells added, removed, resized (sign-off)    1,834, 1,291,   147, 26, 12
                                            39
instances moved (goal at most 1,009)        28              12
nets routed again (sign-off)                not recorded    547
cells placed                                42,572          41,939
cell area                                   320,552 um2     318,480 um2
wire length                                 1,868,360 um    1,826,430 um
power, sustained workload                   76.5 mW         76.4 mW
mean core_clk arrival, ss                   3.097 ns        3.160 ns
registers proved equivalent                 4,200 of 4,200  4,200 of 4,200
clock nets with other wires than the base   160             14
==========================================  ==============  ==============

The base revision's mean ``core_clk`` arrival at ss is 3.151 ns. At ss every group of
registers in ``scripts/clock_latency.tcl`` (each lane, the SRAMs, the ungated core and
``apb_clk``) has its minimum, mean and maximum arrival within -0.010 and +0.016 ns of the
base's. The common shift of about 0.01 ns follows the roots' nets in the extracted
views: the clock port's net to the core roots (``clk_port9470``, one of the 14) went
from 231.2 to 234.5 fF, and ``pclk``, whose wires did not change, from 103.3 to 105.2 fF. The ECO checks passed
but the clock wires: 14 of 514 nets, the 13 that differed after the second electrical
round and one SRAM clock net (``sram_clk_48882``) that the third round changed. The scan
shift passed through all 9 chains (chain 3 of 514 flops), the four-state simulation
found no unknown control output, and ``scripts/eco_report.py`` gave the counts of the
table above.

Worst paths
-----------

Each excerpt is the worst path of sign-off's own ``setup.rpt`` at ss_100C_1v60 or
``hold.rpt`` at ff_n40C_1v95, for the base in run T9 and for the ECO revision in run
T10, as ``scripts/path_excerpts.py --stages 3`` gives it: the launch clock, the three
data stages with the largest delays, the sum of the others, the capture side and the
slack (ns). In both modes the hold report at ff lists the same paths, and the shift
mode's worst setup path is the reset's 12.475 ns maximum delay from ``rst_n``. The
worst setup path at ss is the same in both revisions, and so is the worst hold path,
which ends at an SRAM data pin and is an estimate (typical-only SRAM view).

Base revision, run T9, ``func``, setup at ss::

    Startpoint: u_seed.seed_sy[6]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_seed.seed_sx[9]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type max, 32 data stages, 11.1842 ns
        Delay      Time   Description
                 3.1220 ^ u_seed.seed_sy[6]_reg/CLK (sdfxtp_1)   [launch clock]
       0.7815    3.9035 ^ u_seed.seed_sy[6]_reg/Q (sdfxtp_1)
       1.1805    5.0840 ^ hold9417/X (dlygate4sd3_1)
       7.3363           ... 25 stages
       0.6157   13.0358 ^ u_seed.seed_sx[11]_reg_D_n..._A_nand2_1_Y_B_a21oi_2_Y/Y (a21oi_2)
       1.2702           ... 4 stages
                14.3061   data arrival time
                15.2977 ^ u_seed.seed_sx[9]_reg/CLK (sdfxtp_1)   [capture clock]
      -0.3700   14.9277   clock uncertainty
       0.2565   15.1843   clock reconvergence pessimism
      -0.2572   14.9270   library setup time
                14.9270   data required time
                 0.6210   slack (MET)

Base revision, run T9, ``func``, hold at ff::

    Startpoint: u_ingest.word_q[4]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_ingest.u_hit_list.u_macro (falling edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type min, 3 data stages, 0.3843 ns
        Delay      Time   Description
                 1.1138 ^ u_ingest.word_q[4]_reg/CLK (sdfxtp_4)   [launch clock]
       0.2262    1.3400 v u_ingest.word_q[4]_reg/Q (sdfxtp_4)
       0.1225    1.4625 v place8201/X (buf_4)
       0.0356    1.4980 v u_ingest.u_hit_list.u_macro/din0[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
                 1.4980   data arrival time
                 1.4813 ^ u_ingest.u_hit_list.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)   [capture clock]
       0.0500    1.5313   clock uncertainty
      -0.0760    1.4553   clock reconvergence pessimism
      -0.0560    1.3993   library hold time
                 1.3993   data required time
                 0.0987   slack (MET)

Base revision, run T9, ``shift``, setup at ss::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint:   u_result.beat1_q[51]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay, type max, 18 data stages, 6.8410 ns
        Delay      Time   Description
       0.0000    0.0000 v input external delay   [launch]
       1.2420           ... 5 stages
       0.7102    1.9522 ^ place6922/X (buf_4)
       0.6871    2.6393 ^ place6921/X (buf_4)
       0.9547           ... 2 stages
       0.6252    4.2192 ^ place6918/X (buf_2)
       2.6218           ... 8 stages
                 6.8410   data arrival time
      12.4750   12.4750   max_delay   [capture]
      -0.4451   12.0299   library setup time
                12.0299   data required time
                 5.1888   slack (MET)

Base revision, run T9, ``shift``, hold at ff::

    Startpoint: u_ingest.word_q[4]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_ingest.u_hit_list.u_macro (falling edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type min, 3 data stages, 0.3843 ns
        Delay      Time   Description
                 1.1138 ^ u_ingest.word_q[4]_reg/CLK (sdfxtp_4)   [launch clock]
       0.2262    1.3400 v u_ingest.word_q[4]_reg/Q (sdfxtp_4)
       0.1225    1.4625 v place8201/X (buf_4)
       0.0356    1.4980 v u_ingest.u_hit_list.u_macro/din0[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
                 1.4980   data arrival time
                 1.4813 ^ u_ingest.u_hit_list.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)   [capture clock]
       0.0500    1.5313   clock uncertainty
      -0.0760    1.4553   clock reconvergence pessimism
      -0.0560    1.3993   library hold time
                 1.3993   data required time
                 0.0987   slack (MET)

ECO revision, run T10, ``func``, setup at ss::

    Startpoint: u_seed.seed_sy[6]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_seed.seed_sx[9]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type max, 32 data stages, 11.1853 ns
        Delay      Time   Description
                 3.1317 ^ u_seed.seed_sy[6]_reg/CLK (sdfxtp_1)   [launch clock]
       0.7815    3.9132 ^ u_seed.seed_sy[6]_reg/Q (sdfxtp_1)
       1.1805    5.0937 ^ hold9417/X (dlygate4sd3_1)
       7.3374           ... 25 stages
       0.6157   13.0467 ^ u_seed.seed_sx[11]_reg_D_n..._A_nand2_1_Y_B_a21oi_2_Y/Y (a21oi_2)
       1.2702           ... 4 stages
                14.3170   data arrival time
                15.3065 ^ u_seed.seed_sx[9]_reg/CLK (sdfxtp_1)   [capture clock]
      -0.3700   14.9365   clock uncertainty
       0.2575   15.1940   clock reconvergence pessimism
      -0.2572   14.9368   library setup time
                14.9368   data required time
                 0.6198   slack (MET)

ECO revision, run T10, ``func``, hold at ff::

    Startpoint: u_ingest.word_q[4]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_ingest.u_hit_list.u_macro (falling edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type min, 3 data stages, 0.3843 ns
        Delay      Time   Description
                 1.1174 ^ u_ingest.word_q[4]_reg/CLK (sdfxtp_4)   [launch clock]
       0.2262    1.3436 v u_ingest.word_q[4]_reg/Q (sdfxtp_4)
       0.1225    1.4661 v place8201/X (buf_4)
       0.0356    1.5017 v u_ingest.u_hit_list.u_macro/din0[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
                 1.5017   data arrival time
                 1.4853 ^ u_ingest.u_hit_list.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)   [capture clock]
       0.0500    1.5353   clock uncertainty
      -0.0764    1.4589   clock reconvergence pessimism
      -0.0560    1.4029   library hold time
                 1.4029   data required time
                 0.0987   slack (MET)

ECO revision, run T10, ``shift``, setup at ss::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint:   u_result.beat1_q[51]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay, type max, 18 data stages, 6.8420 ns
        Delay      Time   Description
       0.0000    0.0000 v input external delay   [launch]
       1.2422           ... 5 stages
       0.7105    1.9526 ^ place6922/X (buf_4)
       0.6873    2.6399 ^ place6921/X (buf_4)
       0.9547           ... 2 stages
       0.6253    4.2199 ^ place6918/X (buf_2)
       2.6220           ... 8 stages
                 6.8419   data arrival time
      12.4750   12.4750   max_delay   [capture]
      -0.4451   12.0299   library setup time
                12.0299   data required time
                 5.1880   slack (MET)

ECO revision, run T10, ``shift``, hold at ff::

    Startpoint: u_ingest.word_q[4]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_ingest.u_hit_list.u_macro (falling edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk, type min, 3 data stages, 0.3843 ns
        Delay      Time   Description
                 1.1174 ^ u_ingest.word_q[4]_reg/CLK (sdfxtp_4)   [launch clock]
       0.2262    1.3436 v u_ingest.word_q[4]_reg/Q (sdfxtp_4)
       0.1225    1.4661 v place8201/X (buf_4)
       0.0356    1.5017 v u_ingest.u_hit_list.u_macro/din0[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
                 1.5017   data arrival time
                 1.4853 ^ u_ingest.u_hit_list.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)   [capture clock]
       0.0500    1.5353   clock uncertainty
      -0.0764    1.4589   clock reconvergence pessimism
      -0.0560    1.4029   library hold time
                 1.4029   data required time
                 0.0987   slack (MET)

Delay cell hold9417
~~~~~~~~~~~~~~~~~~~

``hold9417`` is a ``dlygate4sd3_1`` between ``u_seed.seed_sy[6]_reg/Q`` and
``place7405``, a buf_4 with eight loads, and it gives the worst setup path 1.18 ns at ss.
The cell is not in ``5_3_antenna.odb`` and is in ``5_3_repair.odb``, so it came from the
last hold repair (``flow/hold_repair.tcl``). That stage works on the extracted wires of
the antenna rounds with ``scan_en`` and ``scan_mode`` free and a margin of 0.1 ns. Its log
does not name the cell::

    [INFO RSZ-0046] Found 106 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.180 |  -2.240 | u_engine.g_lane[0].u_lane.delta_in_time_reg/D
        final |       0 |      96 |            0 |    +0.1% |   0.100 |   0.000 | u_seed.sc1_cell_q[5]_reg/SCD
    [INFO RSZ-0032] Inserted 96 hold buffers.

``hold9398``, on the next worst setup paths, came from the same stage.

To find the endpoint we loaded ``5_3_antenna.odb`` in a scratch OpenROAD session, with the
antenna stage's SPEF of each corner and ``6_final.sdc`` without the scan case analysis.
It gave the stage's own starting figures (hold WNS -0.180, -0.142 and -0.115 ns at ss, tt
and ff, as in ``hold_repair_before.txt``). Paths through ``place7405`` reach 104 hold
endpoints, and only one of them was inside the margin:
``u_engine.g_lane[1].u_lane.centre_y[0]_reg/D`` at +0.078 ns at ff (+0.421 ns at ss).
The next, ``centre_y[1]``, had +0.133 ns on this net. The endpoint never violated. It
lacked 0.022 ns of the margin, because lane 1's clock reached it 0.366 ns after the seed
unit's flop at ff (1.4625 against 1.0969 ns). For those 0.022 ns the cell adds 1.18 ns
at ss to every setup path through ``place7405``.

On run T9's final database the cell is no longer needed. We read ``6_final.odb``, the
three corners' Liberty as ``flow/open.tcl`` does, each corner's SPEF from ``views/`` and
``6_final.sdc``, which gave sign-off's figures (setup +0.6210 ns at ss, hold +0.0987 ns
at ff), and then changed the cell in the session only:

* ``replace_cell hold9417 sky130_fd_sc_hd__buf_1`` keeps the extracted wires of both nets
  (``report_net`` gives the same wire capacitance before and after).
* ``remove_buffers hold9417`` joins the two nets, and the joined net keeps only part of its
  extracted wire (1.1 fF against 5.1 fF at ff), so that column is an estimate.

The hold figures are for paths through ``place7405``.

=======================================  =============  ===========  ============
figure (ns)                              signed off     buf_1        removed
=======================================  =============  ===========  ============
hold, ``centre_y[0]``, ff                +0.462         +0.165       +0.096
hold, ``centre_y[0]``, ss                +1.619         +0.670       +0.479
hold, ``centre_y[1]``, ff                +0.517         +0.215       +0.136
hold WNS of the block, ff                +0.099         +0.099       +0.096
hold WNS of the block, ss                +0.346         +0.346       +0.346
setup, ``seed_sy[6]`` to ``seed_sx[9]``  +0.621         +1.552       +1.794
setup WNS of the block, ss               +0.621         +0.623       +0.623
=======================================  =============  ===========  ============

No endpoint goes negative. With buf_1, ``centre_y[0]`` keeps 0.165 ns at ff, above the
repair's margin, and the seed path gains 0.931 ns. The block's worst setup path at ss then
becomes ``seed_sx[9]`` to ``seed_sx[26]`` at +0.623 ns, through ``hold9398``. A second
session with ``scan_en`` and ``scan_mode`` free gave the same figures.

Not checked:

* The changed cell was not legalized, routed or extracted again, and its slew and load
  were not checked.
* ``6_final_shift.sdc`` was not read. The session with the scan pins free times the shift
  paths at the functional period.
* The ECO revision has the same cell at the same place. Its what-if was not run.
* Why the resizer chose a 1.18 ns cell for 0.022 ns, and which endpoint ``hold9398``
  serves, were not traced.

Counts against sign-off
-----------------------

``scripts/eco_report.py`` counted 2,057 instances added in run T9, and sign-off's
``frozen`` check 1,834 cells. Both compare the same instances (the base's
``6_final.odb`` is its ``5_3_electrical.odb`` plus fill), and the difference is the 223
antenna diodes that sign-off leaves out. The report now gives its counts by class and
unit and a total as sign-off counts:

=====================  ========  ==========  ==========  =========  ===========  ===========
class                  T9 added  T9 removed  T9 resized  T10 added  T10 removed  T10 resized
=====================  ========  ==========  ==========  =========  ===========  ===========
patch or copied logic  1,780     0           0           132        0            0
other logic            0         1,110       4           0          7            12
buffers                53        67          26          14         1            0
inverters              0         114         1           0          18           0
scan flops             1         0           8           1          0            0
antenna diodes         223       0           0           12         0            0
total                  2,057     1,291       39          159        26           12
as sign-off counts     1,834     1,291       39          147        26           12
=====================  ========  ==========  ==========  =========  ===========  ===========

Run T9 moved 28 instances and run T10 12, in both counts.

How sign-off treats tap, decap and tie cells is not known, since neither run added or
removed one.

Base revision's SRAM loads
--------------------------

The base's electrical rounds take their capacitance misses from OpenSTA's violator
list, which left out a pin 0.2 fF over its limit on run T9's ECO database. The ECO's
third round reads each SRAM output's load from ``report_net`` instead. We ran it with
``DRY_RUN=1`` on the base's ``5_3_electrical.odb`` of run T9, after extracting its three
corners with ``flow/extract.tcl``. It listed one SRAM output above 95% of its limit and
none over it::

    u_engine.g_lane[2].u_lane.u_hist.u_macro/dout1[20]  27.06 fF of 27.56 fF (98.2%)

Sign-off gave the same pin 27.057 fF. The next highest are lane 0's ``dout1[23]``,
``dout1[25]`` and ``dout1[29]`` (25.75, 24.95 and 23.31 fF). The slew part listed no net.
Lane 2's ``dout1[23]``, which failed the ECO of run T9, has 20.71 fF in the base, so
that miss came from the copied flop's load. The base is not changed for this in
release 1.0.

Abstract antenna data
---------------------

``flow/abstract_antenna.py`` was run on copies of run T9's final databases and abstracts
of both revisions, and in run T10 by the finishing stage of both. Each of the 202 connected signal
pins carries its gate area (0.126 to 0.852 um2 on the inputs) or diffusion area (0.891
um2 on every output, 0.4347 um2 more on ``pclk`` for its diode) and its pin-layer metal
(0.18 to 9.14 um2). The inputs ``apb_paddr[1:0]`` and ``apb_pwdata[27]`` have no load and
carry none. It failed, as it must, on a copy of the abstract with a pin renamed, on a
database with a pin's only load disconnected, and on an abstract that already held the
data.
