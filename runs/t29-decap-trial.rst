T29: decap in the filler on a routed layout (trial)
===================================================

Run T29 tried the decap step of release 3.0 on a full routed layout before the base
trial T28 reached it. Its start was release 2.0's final database (run T27, commit
3e31ba0) with the fill taken out, the spare cells of ``flow/spares.json`` (commit
af0b561) put into the freed sites by ``flow/spares.py``, each spare flip-flop joined to
its nearest core clock leaf and chain, and the changed nets routed again (8 threads,
CPUs 8 to 11). That routing ended with 0 violations after 64 iterations, since the
spares landed under wires already routed. This start is not a release database: in the
flow the spares exist before routing.

The filler of ``flow/fill.tcl`` with ``DECAP=1``, then the routing pass of
``flow/fill_route.tcl``, each as the base flow runs them:

===========================================  ===============================
filler instances                             45,440
decap cells (``decap_3`` to ``decap_12``)    28,462, 267,492.8 um2
markers at the routing pass's first iteration 61 (li1 spacing 7, met1 spacing 53, met2 short 1)
markers after the pass                       0
time of the pass                             492 s
===========================================  ===============================

The markers lie where a decap's li1 and met1 meet a neighbour's pin access, which fill
cells do not carry. The pass cleared them in six iterations, so decap placed after the
last electrical round needs the pass, and the pass is enough on this layout.

Not checked here: power, the antenna rule after the pass (the check was added to
``flow/fill_route.tcl`` afterwards, commit e63757c) and sign-off. Trial T28 runs the
step in the flow.
