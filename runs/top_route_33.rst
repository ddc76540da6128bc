.. ==========================================================================
.. top_route_33.rst  Top run 33, the denser grid west of the keep-out
.. ==========================================================================

Top run 33: the grid west of the keep-out
=========================================

1. Cause
--------

Top sign-off 32 read its worst static drop on VDD at the die's west edge
beside the keep-out (2.19% at 2.1, 320.5 um) and on VSS at the die's
south-west corner (1.97% at 2.4, 4.9 um), against the 1.9% share. Both
spots are cells in the rows between the die's west edge and the lane-0
RAMs, whose rails run 3 um from the edge to the RAM's halo. Their only via
stacks stand at the rails' west ends, under the west-most M5 pair, so a
clock buffer 2 um in draws its current along 2 um of 18 nm rail and one
single-cut stack. The RAMs west of the keep-out draw 7.3 mW each and read
2.01% at their own pins.

OpenROAD's drop analysis, run on the layout of top_signoff_32 with its
bump points and its instance powers, gave the same 2.19% on VDD, and then
the effect of each change on that layout:

======================================================  ======  ======
change drawn on the layout of top_signoff_32            VDD     VSS
======================================================  ======  ======
none                                                    2.19%   1.97%
M8 and M9 without resistance (a bound)                  0.84%   .
M9 straps joined across the monitor hole (a bound)      2.16%   1.96%
second M5 pair in the west edge rows                    2.01%   .
M7 at half the spacing west of x = 90 um                2.05%   1.86%
both                                                    1.83%   1.69%
both, M7 west of the keep-out's east edge only, and     1.80%   1.69%
three M7 straps over each RAM beside the keep-out
======================================================  ======  ======

The last row is drawn by ``flow/tlstx_top/west_grid.tcl`` in the grid
step. The M7 in the channel east of the keep-out, the most crowded part of
the die, is left as it was.

2. Run
------

The top ran again from the floorplan with the new grid, 8 threads, 34
minutes to the routed layout and 40 minutes for the repair and finish. The
added straps take 1.5% of the global router's resources (7,424,431 against
7,535,315), and the placement moved. The repair on the routed top stopped
once on an M2 short between two rerouted nets at the keep-out's south-east
corner, which extraction refuses, so it now routes again any nets that the
router leaves shorted (``eco.tcl``, ``clear_shorts``); the short cleared on
the third attempt. Its log reads::

    Routed: setup -258.2 ps, hold -30.4 ps
    Inserted 6150 hold buffers.
    After repair round 1: setup -218.2 ps, hold -0.5 ps
    Inserted 557 hold buffers.
    After repair: setup -210.7 ps, hold 0.7 ps
    Routed: setup 51.7 ps, hold -0.7 ps          (fast corner alone)
    Inserted 285 hold buffers.
    After repair: setup 51.7 ps, hold -0.8 ps

Figures from the flow's stage reports, one corner a session, beside run
32's.

=====================  ===========  ============  ===============  ==============
figure, run 33 (32)    placement    clock tree    global route     finish,
                                                                   extracted
=====================  ===========  ============  ===============  ==============
setup WNS, SS (ps)     -83.0        -134.7        -490.8           -264.9
                       (-225.6)     (-269.9)      (-371.6)         (-239.7)
hold WNS, SS / FF      +26.9        +11.7 / +1.4  -179.1 / -94.1   -7.5 / -0.8
                       (+26.0)      (+9.8 / +2.1) (-105.6/-116.5)  (+21.7 / +5.1)
tracks over capacity   .            .             21,775 (18,505)  .
register clock, SS     ideal        754 to 821    846 to 1,125     721 to 935
                                    (634 to 683)  (767 to 972)     (610 to 795)
engine clock pins, SS  .            410 to 443    517 to 645       433 to 523
cells                  90,009       .             .                101,293
=====================  ===========  ============  ===============  ==============

Placement now meets far more (-83.0 ps), but the tree reaches the engines'
clock pins about 90 ps later than run 32's and balances the top's
registers to that, and once routed the register clocks spread over 214 ps
against 185 ps. The finish misses setup by 25 ps more than run 32. The
stage report's hold at SS (-7.5 ps) is on engine 0's ``ct0_tdata`` outputs
timed against the latest register clock as the port reference, and at FF
(-0.8 ps) on ``sd0_data`` inputs into the dispatcher, where the last pass
could not add more.

3. Sign-off
-----------

The drop estimate on run 33's layout, with top_signoff_32's instance
powers, read 1.86% on VDD and 1.67% on VSS, so the drop's pending row was
taken off before the whole sign-off ran with its record (``signoff run
signoff/tlstx_top.toml -j 6 --record``, commit 52a55cd,
``build/signoff/tlstx_top``, 104 minutes). A first attempt was stopped at
21 minutes by the kernel's out-of-memory killer while a CI clone ran its
top routing check beside it. The run of record ended::

    SIGNOFF FAIL tlstx_top (not signed off): 26 passed; failed: ir; open:
    slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

==========  ===============================================  ===================
check       run 33                                           run 32
==========  ===============================================  ===================
ir          2.03% VDD at ``clkbuf_10_14__f_clk`` (22.68,     2.19% VDD,
            335.61) um, 2.09% VSS at ``clkbuf_10_11__f_clk``  1.97% VSS
            (23.11, 259.20) um
slack       setup -215.5 ps at SS (2,118 endpoints), -35.0   -219.2 ps (2,476),
            ps at TT (19), worst ``scan_in[3]`` to engine 0; met at TT;
            output setup -44.0 ps; hold +5.6 ps              -116.9 ps; +5.5 ps
clocks      port skew 127.8 ps at SS and 61.8 ps at TT,      84.7 ps (71 over),
            4 of 473 port registers over, met at FF          55.1 and 50.8 ps
drc         passes, 343 of 1,711 windows                     passes
lvs,        pass                                             pass
routing,
electrical
power       538.9 mW                                         539.4 mW
==========  ===============================================  ===================

Both drop peaks are BUFx12f clock buffers of the tree's tenth level, 61 and
63 uW each, in the 3.5 um channel between the lane-0 and lane-1 RAMs: one
beside the keep-out's north-west corner, where the grid's hole leaves no M8
or M9 to the east, and one in the channel 36 um below the keep-out. Neither
buffer had a power in the estimate, since run 33's tree names them anew,
and that is why the estimate missed. The same solver with sign-off's run 33
instance powers gives 2.03% and 2.09% again. The maps
(``top_ir_vdd.png``, ``top_ir_vss.png``) show the broad drop west of the
keep-out gone. What is left is local to single high-power cells in the
channels between the RAM lanes, whose rails reach one via stack each side.

Every other check passes, among them equivalence, crossings, parasitics,
electrical, corners, power, bench, coverage, mutants, gate-level
simulation, LVS, routing, DRC and the levels check against
engine_signoff_08. The flat timing of the top with its engines (``make
flat-timing`` on top_signoff_33 and engine_signoff_08) gives -173.0 ps of
setup at SS, against -224.3 ps on run 32, and -15.2 ps of hold at FF on
the descriptor inputs into the dispatcher, timed from the flat script's
port reference, where sign-off's hold passes. The routed top's netlist is proven equal to the RTL
(``make top-eqcheck``), a shift through all 72 chains passes
(``make top-scan-shift``), and the floorplan check passes.

The flow's own view of the routed top (OpenROAD's timer at SS on the
final netlist and the flow's extraction) groups the misses as below. The
combiner's own paths miss by 65 ps less than in run 32, and the port
paths into the engines miss by more, since the tree reaches the engines'
clock pins later.

======================================  =========  ======
start to end                            endpoints  worst
======================================  =========  ======
``scan_in`` ports to engine 0           16         -264.9
``ct3_tready`` to engine 3              1          -224.4
``pt0_tdata`` ports to engine 0         128        -217.3
``ct*_tready`` to the error stages      4          -212.8
``sd1_data`` ports to the dispatcher    96         -192.8
``rd_data`` ports to ``u_rd_pipe``      63         -192.2
``u_combiner`` internal                 524        -174.6
``u_seg_dispatch`` to ``u_ctx_feed3``   246        -170.8
======================================  =========  ======

A clean clone of commit 16f9a97 ran ``.ci/run``: every step up to and
including the top's flow passed, and the clone's engine and top GDS equal
run 33's bit for bit. The clone was stopped in its top routing check to
free memory for the sign-off run above, so its remaining steps ran here on
the same build instead: equivalence, chain shift, both levels' early
sign-off runs, the floorplan check and the self-tests passed.

4. Next
-------

The drop: the channels between the RAM lanes want a second via stack on
each rail, as the west edge rows now have, or the tree's tenth-level
buffers kept out of them. The port skew: four error-stage registers are
clocked 128 ps before the port registers' mean. Setup: the tree's longer
path to the engines, which now sets the port paths.
