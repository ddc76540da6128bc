.. ==========================================================================
.. top_route_28.rst  Top run 28, the layout of record
.. ==========================================================================

Top run 28: the top on the engine of record
===========================================

1. Run
------

Run 28 is the top on the engine of commit 63e92fd, whose grid draws the
macros' M4 supply pins as grid metal (``runs/top_route_27.rst``, section
1). The engine's new layout gave new timing views, and the top ran again
from synthesis to GDS with no change of its own: 8 threads, about 40
minutes with the engine's sign-off beside it. Synthesis gave the netlist of
run 27 again (53,721 cells); placement, which reads the engine views, did
not. The repair stage on the routed top then ran again with two rounds
(commits b48cc45 and 1675186).

2. Layout
---------

Figures from the flow's stage reports (``build/tlstx_top/*_SS.txt`` and
``*_FF.txt``), one corner a session.

=====================  ===========  ===========  ============  ============
figure                 placement    clock tree   global        finish,
                                                 route         extracted
=====================  ===========  ===========  ============  ============
setup WNS, SS (ps)     -225.6       -269.9       -371.6        -222.4
hold WNS, SS / FF      +26.0        +9.8 / +2.1  -105.6/-116.5 +21.7 / -0.0
cells                  90,230       .            .             104,384
cell area (um2)        12,782       .            .             13,509
register clock, SS     ideal        634 to 683   767 to 972    610 to 795
=====================  ===========  ===========  ============  ============

Placement's worst path is the 33-bit error counter of ``u_cfg_cdc``: one
wire of its input from ``error_events_q[3]`` crosses the die through 25
buffers (-225.6 ps; -96.4 ps in run 27, whose placement put the register
elsewhere). Global routing left 18,505 tracks over capacity, 3.6% of the
die above what detailed routing fills, the tightest spot at (65.0, 293.0)
um beside the keep-out's south-east corner at 137%
(``top_grt_28_congestion.png``); 1,169 nets cross y = 315 um in the
channel east of the keep-out (``scripts/band_crossings.py``). Detailed
routing ended with the 18 spacing faults between the abutting engines'
abstracts. The repair on the routed top read::

    Routed: setup -325.4 ps, hold -57.5 ps
    Inserted 8435 hold buffers.
    After repair round 1: setup -240.0 ps, hold 0.1 ps
    Inserted 1121 hold buffers.
    After repair: setup -222.4 ps, hold -4.5 ps

The repair stage's own view loads both corners at once; the finish's
reports, one corner a session, read hold +21.7 ps at SS and -0.0 ps at
FF. The second round (``top_eco_28a``) first ran as a second pass of the
whole stage on the repaired database, with the same result.

The engines' clock pins are reached at 333 to 366 ps at SS, and the
engines' own insertion is 317 ps (their SS view), so their registers are
clocked at about 650 to 683 ps, within the top's 610 to 795 ps.

3. Sign-off
-----------

To be filled from the recorded run.
