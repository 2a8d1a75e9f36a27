T8: electrical repair on run T7's database
==========================================

Run T8 tries the electrical repair stage (``flow/electrical.tcl``) on run T7's
``5_3_repair.odb``, the database after its last timing repair, outside make, with
sign-off's parasitics of run T7 as the first round's input. Each later round reads
parasitics extracted by ``flow/extract.tcl`` from the round before, and the counts
below come from the same extraction read by OpenSTA with ``report_check_types``. The
sign-off command did not run on these databases.

Cause
-----

Run T7's 111 pins over the 0.75 ns slew limit at ss lay on ten nets. The worst,
``net8226``, runs from a buf_12 to a nand3 input 0.95 mm away (with 15 diodes beside
it), but its route is 2.56 mm long, down to the die's south edge on met1 and back up on
met2, and gives 1.44 ns. The others were a hold delay cell driving 365 um, the clock
port ``clk`` driving 562 um of wire to the two roots of the tree through the port's
assumed buf_4 (0.93 ns), and buffers of size 4 to 8 driving 450 to 1,000 um. The
resizer inside the repair stages judges a net it splits by its own Steiner estimate,
which misses such detours. One SRAM read pin (lane 0, ``dout1[26]``) drove 28.85 fF
against 27.56 fF.

Trials
------

===========================================  ===========  ===========  ========  ======  ======
trial                                        slew pins    capacitance  setup ss  hold    hold
                                             over at ss   pins over    ns        ss ns   ff ns
===========================================  ===========  ===========  ========  ======  ======
run T7's ``5_3_repair.odb``                  111          1            +0.619    +0.292  +0.096
a: one buffer a net, placed by the ratio of  65           0            +0.412    +0.346  +0.100
load to driver slew
b: round 1, a buffer each 450 um             5            0            +0.604    +0.346  +0.098
b: round 2 on round 1's extraction           0            0            +0.604    +0.346  +0.098
===========================================  ===========  ===========  ========  ======  ======

Trial a took most buf_12 drivers for weak ones, because their own pin slew was high,
and put the new buffer beside them, so a buf_8 drove the same long wire; two of the new
nets detoured again (1.6 mm routed for 0.48 mm apart, 2.5 mm for 0.97 mm). A first form
of trial a destroyed the diodes of the nets it buffered, and the antenna repair that
followed stopped with a segmentation fault in ``RepairAntennas::setDiodeLoc``; the stage
now keeps the diodes on the buffer's output net.

Trial b places one buf_8 for each 450 um of the line from the
driver to the loads' centre, the first beside a driver of size 4 or less, a delay cell
or a macro pin, and gives the clock port a clkbuf_16 beside it. Round 1 buffered 40 nets
with 49 buffers and the clock port, and routed 91 nets again; round 2 buffered 6 nets
and routed 12. Each round ended with 0 routing violations and 0 antenna nets after its
antenna rounds, and took about 15 minutes on 8 threads. Round 2 of trial b left no pin
over the slew or capacitance limit at any corner.

The committed stage is trial b with one rule changed: a net is left to the net before
it when its driving gate sees an input over the limit, and trial b applied that to
flip-flops too, whose output edge follows the clock alone (round 1 so left
``pe_r_min[0]`` to round 2). The release run is the first to run the committed form.

The flow runs both rounds after the repair that follows the antenna stage (``make
electrical``), and the ECO stage runs them too. A clean build reaches them through the
same stages as run T7.
