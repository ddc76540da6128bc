.. ==========================================================================
.. top_route_22.rst  Top run 22: routed with 18 faults, clock tree open
.. ==========================================================================

Top run 22: routed with 18 router faults, the clock tree stretched by routing
=============================================================================

1. Run
------

Run 22 takes the stage boxes of run 19 (``runs/top_route_19.rst``) with
1.5 um between the engine stack and the north and south edges, M8 and M9
straps 2 um wide every 6.25 um, bump feed points every 2 um along them,
the monitor ring's corner fix and ``test_mode`` buffered in the layout
flow. It ran from synthesis to GDS on the tree of commits 303fa6f and
7d6c8af (``make top-final``, 8 threads, about 55 minutes), including the
new repair stage on the routed top (``flow/tlstx_top/eco.tcl``).

2. Layout
---------

The die is 289.926 x 579.960 um. The stages are listed below.

=====================  ===========  ===========  ===========  ============
figure                 placement    clock tree   global       finish,
                                                 route        extracted
=====================  ===========  ===========  ===========  ============
setup WNS, SS (ps)     -94.4        -154.4       -543.5       -295.5
setup TNS, SS (ns)     -0.4         -13.7        -460.6       -244.6
hold WNS, SS / FF      +24.2        +9.5 / -4.7  -381.5 /     -40.9 / +1.2
                                                 -321.9
cells                  93,299       96,260       96,260       112,810
register clock, SS     ideal        719 to 773   787 to 1369  692 to 1085
=====================  ===========  ===========  ===========  ============

Global routing left 6% of the die over what detailed routing fills, at
most 136%, with 3,352 tracks over 115% (10,531 in run 19), mostly in the
corridor east of the keep-out (``top_grt_22_congestion.png``). Detailed
routing came down to 18 violations::

    [WARNING DRT-9910] 18 violations are left after 6 rounds; this layout
    does not close.

All 18 are metal spacing on M1 to M6 between the abutting engines'
abstract obstructions, 12 nm apart at the pitch of 144.192 um. The engines'
own metal stays 2 um inside their edges, so no shape of the layout is that
close.

3. Repair on the routed top
---------------------------

The repair stage ran one more routing pass (the same 18 remained),
extracted the layout and read the SPEF once for each corner::

    [INFO FLW-0970] Routed: setup -354.3 ps, hold -158.2 ps
    [INFO RSZ-0032] Inserted 16550 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0971] 24622 nets rerouted after the repair.
    [INFO FLW-0970] After repair: setup -304.2 ps, hold 1.2 ps

The changed nets routed again to the same 18 faults.

4. Clock tree
-------------

The misses come from the top's clock tree. After the tree the registers'
arrivals spread over 54 ps at SS, and once routed over 393 ps. The worst
setup paths run inside the combiner, launched at 1,071 ps and captured at
785 ps. The worst hold path at FF ran from engine 3 (clock pin at 286 ps)
into ``u_part_pipe3``, whose clock passed one net of 290 um along the
corridor (``clknet_4_0__f_clk``, a BUFx12f with five loads from 191 to
479 um high), with 186 ps of wire delay and 556 ps of slew at FF. Wire
delay does not scale with the corner as the engines' cell-dominated trees
do, so the top's registers fell late against the engines at FF.

Run 23 rebuilt the tree on this placement with no tree wire over 60 um
(``-distance_between_buffers 60``) and long clock nets buffered after the
tree (``repair_clock_nets -max_wire_length 60``). The tree itself came out
worse, with engine clock pins from 346 to 550 ps and registers from 817 to
1,118 ps at SS, and repair added 22,357 hold buffers, so it was stopped
and the setting not kept.

5. Sign-off
-----------

The sign-off ran on this layout in two parts on the tree of commit 7d6c8af:
every check that reads the layout except DRC (``--only``, 45 minutes), and
DRC alone. Bench, coverage, mutants and gate-level simulation were not run
again, since the RTL did not change since CI ran them. The first part
ended::

    SIGNOFF FAIL tlstx_top (not signed off): 13 passed; failed: routing,
    lvs; open: ir, slack, clocks, electrical

Routing and LVS failed only on their pending rows from run 15, since
nothing fails under them any more. The figures are below.

=============  ===========================================  ================
check          run 22                                       run 15
=============  ===========================================  ================
slack          setup -285.5 ps at SS (2,729 endpoints),     -255.6 ps,
               -106.3 ps at TT, -10.6 ps at FF; hold met    hold -51.9 ps
clocks         port-register skew 232.4 ps at SS            87.3 ps
electrical     5 clock-tree pins over 0.32 ns, worst        17 pins,
               0.555 ns                                     1.53 ns
routing        passes                                       11,722
lvs            passes                                       489 shorts
ir             2.45% VDD, 2.30% VSS                         4.37%, 3.99%
=============  ===========================================  ================

Structure, equivalence, crossings, grid, placement, macros, power
(532 mW), corners, parasitics, SDC, constraints, exceptions and levels
pass. The worst drop lies on the keep-out's north-west side
(``top_ir_vdd.png``), where the monitor's two bumps are missing, and the
engines' supply pins read 1.95% to 2.25%. The
worst setup paths run inside the combiner and from the scan ports to
engine 0 in functional mode, both on the stretched clock.

DRC ran alone with 4 cores for 73 minutes on 343 of the die's 1,711
windows and left one rule open::

    OPEN  drc  3 of 4 items passed
      fail rule/M4.W.3: 137 of 'M4 vertical width may not be an even
      integer multiple of its minimum width' at (189.86, 105.96) ...

The markers lie at x 187 to 190 um inside engines 3 and 1 (about 97 um
from the engine's west edge), in the engine's own layout, in windows that
the engine's sampled DRC (60 of 300 windows) did not draw.

The flat timing of the top with its engines (``make flat-timing`` on the
sign-off runs top_signoff_22 and engine_signoff_05) gave -278.5 ps of setup
at SS and -55.2 ps of hold at FF, with the engines' registers clocked from
781 to 957 ps at SS and the top's from 684 to 1,019 ps.

The shift simulation passes on the routed netlist (72 chains) and the
equivalence tool proves it equal to the RTL.

6. Next
-------

The top's clock tree needs its trunk built for the wires it gets once
routed, so that the engines and the top's registers stay balanced at both
corners: laypnr's ``-distance_between_buffers`` was not kept by the tree
(CTS-0945, cells up to 231 um apart, run 25 on this placement), so the
trunk along the corridor wants buffers placed by script. The drop beside
the keep-out wants the denser M5 there (runs/top_route_19.rst, section 4).
