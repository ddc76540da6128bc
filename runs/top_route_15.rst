.. ==========================================================================
.. top_route_15.rst  Top placement 15 through routing and sign-off
.. ==========================================================================

Top run 15: a corridor beside the engines, first routed top
===========================================================

1. Run
------

Placement 14 showed that with RAMs in all four lanes, engines 0 and 3 reach
the middle of the column only along the 6 um strip behind two RAM rows at
each end (``top_grt_14_congestion.png``). Run 15 (commit 538c4c0, with the
clock buffer names of commit after it) leaves lane 3 free of RAMs, so the
four engines' interfaces reach the logic through a corridor of about
27 um, and stacks the sixteen RAMs in lanes 0 to 2 from both edges, lane 0
past the keep-out. The engine stage regions stay 6 um wide and the
multiplier has no region. The run went from placement through the clock
tree, global and detailed routing to GDS with 8 threads.

2. Results
----------

The stages gave the figures below.

=====================  ==============  =================  ==================
figure                 placement       clock tree         global route
=====================  ==============  =================  ==================
setup WNS, SS (ps)     -13.7           -111.3             -429.0
setup TNS, SS (ns)     -0.02           -8.6               -358.1
hold WNS, SS / FF (ps) +24.0           +8.6 / -3.6        -170.0 / -168.3
cells                  93,533          98,391             98,391
cell area (um2)        13,045 (65.3%)  13,199             13,199
SLVT share             12.1%
=====================  ==============  =================  ==================

Global routing, with the congestion allowed, left 7% of the die over
capacity, at most 145% of it, against 2,550% in run 12, mostly in the
corridor beside engine 0 and at the keep-out's corners
(``top_grt_15_congestion.png``). On the global routes the clock tree's
wires go round that congestion: the register clock arrivals spread from
768 to 1,063 ps at SS, against 614 to 676 ps after the tree, which
accounts for most of the setup and hold loss. Detailed routing rested after
five rounds::

    [WARNING DRT-9910] 10158 violations are left after 5 rounds; this call
    does not close the route.
    Violations left: 1190 Lef58EolKeepOut on M5, 1186 Lef58EolKeepOut on M3,
    802 Short on M3, 795 Short on M5, ...
    82 at ( 79.19 476.66 ) - ( 80.62 478.06 ): more nets than tracks

The flow's extraction then refused the layout for its shorts
(``RCX-0577 2808 faults of the layout``), so the flow wrote no SPEF for
the top and the project's flat timing could not be run. The GDS was
written with the engines merged.

3. Own checks on the routed top
-------------------------------

The shift simulation passes on the routed netlist with the engines' routed
netlists inside: 72 chains, 64 of 1,074 or 1,075 flops through the engines
and 8 of the top (2,076, 2,077 and 559 flops). The equivalence tool proves
the routed netlist equal to the RTL in 14 s (RTL to ``synth.v`` and
``synth.v`` to ``final.v``, engines as black boxes).

4. Next
-------

The router's faults sit where the corridor passes engine 0's north end and
at the keep-out's corners. The clock tree needs its trunks routed before
the signals, on M5 to M7, so that congestion cannot stretch it, and hold
repair after routing. Both are flow changes; the corridor width and the
number of bits crossing the middle are the floorplan and RTL levers.
