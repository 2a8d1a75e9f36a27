T23: a clock tree of clkbuf_4 and clkbuf_8 on base layout 2 (trial)
====================================================================

The clock tree holds most of the power that base layout 2 adds: in trial run T20's
sign-off, clock buffers took 10.42 mW of the 36.82 mW that the cells' instance figures
sum to, 510 of them clkbuf_16 at 10.07 mW in release 1.1's base and 522 at 10.17 mW in
T20's. The tree builder picks clkbuf_16 for nearly every buffer from its list
(``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``). Trial T23 asked what a tree without
clkbuf_16 (but at the root) gives.

At placement
------------

``flow/cts.tcl`` with the list ``clkbuf_4 clkbuf_8`` on run T20's ``3_place.odb``, then
OpenROAD's ``report_power`` at tt with its default activity on placement parasitics, beside
T20's own tree (a script of the trial):

==========================  ==================  ==================
figure                      T20's tree          clkbuf_4 and _8
==========================  ==================  ==================
clock group power           14.9 mW             11.5 mW
clock buffers               538 (501 _16)       538 (75 _16)
setup after the tree        +1.62 ns            +1.68 ns
clock pins over 150 ps, ss  12                  817
==========================  ==================  ==================

The default activity is not the sustained workload's, so the power figures compare the
two trees with each other only.

Through the flow
----------------

``make -j2 signoff BASE_LAYOUT=2 CTS_BUFFERS="sky130_fd_sc_hd__clkbuf_4
sky130_fd_sc_hd__clkbuf_8" CPUS=8-14 SIGNOFF_CORES=7`` (commit 1fe0b07) in a copy of
run T20's folder, from the clock tree on. It stopped after 6,698 s in the first
electrical round: the incremental global route after its buffers ended with
``GRT-0232 Routing congestion too high``. Setup at ss on the extracted wires, against
run T22 (release 2.0's candidate, the same placement with the default tree):

======================  ==========  ==========
point                   T22         T23
======================  ==========  ==========
after the tree          +1.623 ns   +1.549 ns
after global route      +0.741 ns   +0.551 ns
before route repair     +0.729 ns   +0.305 ns
before hold repair      +0.917 ns   +0.385 ns
before electrical       +0.920 ns   +0.476 ns
======================  ==========  ==========

The smaller buffers cost about 0.45 ns of setup after routing, which the +1.0 ns setup
target cannot spare, and the electrical rounds did not complete. No power figure of
the workload was reached. ``CTS_BUFFERS`` stays a trial setting, empty in every release.
