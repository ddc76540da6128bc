.. ==========================================================================
.. top_route_15.rst  Top placement 15 through routing and sign-off
.. ==========================================================================

Top run 15: a corridor beside the engines, first routed top
===========================================================

1. Run
------

Placement 14 showed that with RAMs in all four lanes, engines 0 and 3 reach
the middle of the column only along the 6 um strip behind two RAM rows at
each end (``top_grt_14_congestion.png``). Run 15 (placement on commit 538c4c0,
later stages on commit 4d3dc72, which only renames the RAM clock buffers)
leaves lane 3 free of RAMs, so the
four engines' interfaces reach the logic through a corridor of about
27 um, and stacks the sixteen RAMs in lanes 0 to 2 from both edges, lane 0
past the keep-out. The engine stage regions stay 6 um wide and the
multiplier has no region. The placement ran with 3 threads and the
later stages with 8.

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

4. Sign-off
-----------

The whole sign-off ran on the routed top (``signoff run
signoff/tlstx_top.toml``, tree of commit 4d3dc72). Structure, design,
equivalence, RTL, crossings, grid, placement, macros, power, corners,
parasitics, gate-level simulation, SDC, constraints and exceptions pass,
and bench, coverage and mutants pass as in CI. These fail:

=============  ======================================================
check          figure
=============  ======================================================
slack          setup -255.6 ps at SS (1,927 endpoints), hold -51.9 ps
               at FF (1,309 scan shift endpoints) and -18.3 ps at SS
clocks         port-register skew 87.3 ps at SS against 33.9 ps
electrical     17 pins over the slew limit, worst ``u_engine0/test_mode``
               1.53 ns, on nets under case analysis with no buffer tree
routing        40 of 44 rule items, 11,722 violations
lvs            489 shorts
ir             4.37% on VDD, 3.99% on VSS, against 1.9%
=============  ======================================================

The DRC deck runs over 337 windows of the GDS and had finished 93 after
45 minutes, so the run was stopped there to leave the machine to CI, and
DRC, levels and record have no verdict from it. A separate run of levels
found the engine's sign-off run older than this session's top RTL, which
the engine's bench reads.

The setup and hold figures follow the clock tree, whose spread grew from
62 ps after the tree to nearly 300 ps on routes that go round the
congestion. The drop map (``top_ir_vdd.png``, ``top_ir_vss.png``) shows
the whole column over 1.9%, least near the bumps of the corridor, so the
top grid needs more metal in the column, independent of the routing.

5. Next
-------

The router's faults sit where the corridor passes engine 0's north end and
at the keep-out's corners. The clock tree needs its trunks routed before
the signals, on M5 to M7, so that congestion cannot stretch it, and hold
repair after routing. Both are flow changes; the corridor width and the
number of bits crossing the middle are the floorplan and RTL levers.
