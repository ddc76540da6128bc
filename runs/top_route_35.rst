.. ==========================================================================
.. top_route_35.rst  Top run 35: run 33's layout with the port-register chains
.. ==========================================================================

Top run 35: run 33's layout with the port-register chains
=========================================================

1. Cause
--------

Top sign-off 33 read 127.8 ps of port-register skew at SS, from the four
error-stage registers east of the engines, clocked 128 ps before the mean
arrival (runs/top_route_33.rst). Top run 34 (runs/top_route_34.rst) showed
that the straps into the monitor hole and the branch-buffer moves cost more
than they give, so run 35 goes back to run 33's grid and tree and keeps
only the routed repair's chains before early port registers' clocks, with
the wider clearing of persistent shorts.

2. Run
------

From the floorplan, 8 threads. The placement, the tree and the routing
equal run 33's (placement -83.0 ps at SS, the routed top -258.2 ps of
setup and -30.4 ps of hold at SS and FF together, as in run 33). On run
33's routed top, 57 port registers were more than 20 ps early in late
arrivals at SS, over the cap of 40, so the first try of run 35 delayed
none; the tolerance was set to 28 ps (about 27 ps in sign-off's midway
terms) and the cap to 80. The repair then put chains before the four
error stages only::

    8 buffers before the clock pin of u_error_stage0.q$_DFF_P_: 719.4 ps against a mean of 888.4 ps.
    8 buffers before the clock pin of u_error_stage1.q$_DFF_P_: 719.5 ps against a mean of 888.4 ps.
    6 buffers before the clock pin of u_error_stage2.q$_DFF_P_: 753.1 ps against a mean of 888.4 ps.
    6 buffers before the clock pin of u_error_stage3.q$_SDFF_PP0_: 755.5 ps against a mean of 888.4 ps.
    473 port registers of clk from 863.6 to 923.2 ps, mean arrival of all 888.4 ps

so the port registers span -24.8 to +34.8 ps around the mean in late
arrivals at SS, about -23.6 to +33.1 ps in sign-off's midway terms,
against 33.9 ps.

The first repair round then rerouted 10,394 nets and left two of them
shorted at one spot. The reroutes of the shorted nets took 2, then 210
(within 3 um), 614 (6 um) and 2,343 nets (10 um), and the last call ended
with 573 faults, which extraction refuses, so the repair stopped (log
excerpt)::

    [INFO FLW-0971] 10394 nets rerouted after the repair1.
    [INFO FLW-0973] 2 nets with shorts or within 0 um of one routed again after the repair1.
    [INFO FLW-0973] 210 nets with shorts or within 3 um of one routed again after the repair1.
    [INFO FLW-0973] 614 nets with shorts or within 6 um of one routed again after the repair1.
    [INFO FLW-0973] 2343 nets with shorts or within 10 um of one routed again after the repair1.
    [ERROR RCX-0577] 573 faults of the layout; no parasitics are kept.

3. Outcome
----------

Run 34c ended the same way after its first repair round. The chains and
the wider clearing are taken out again, and the routed repair is run 33's
(commit 0bc895d): the flow builds run 33's layout, whose sign-off record
stands (top_signoff_33). Rerun from run 35's routed top with that repair
(8 threads, 30 minutes for the repair and finish), it read the same
figures as run 33 at every step (routed -258.2 ps, after the repair
-210.7 ps and +0.7 ps, fast corner -0.8 ps; the first round's short
cleared on the third reroute), and the top's GDS equals run 33's bit for
bit (MD5 4bbd6466721b...). Run 35's placement, tree and routing came
from the landed grid and tree scripts with both switches off. The port skew stays open with the error stages
early by 128 ps at SS. What the chains would need is a repair that
reroutes a changed clock net without disturbing the first repair round's
routing, or the tree itself clocking the error stages with the mean.
