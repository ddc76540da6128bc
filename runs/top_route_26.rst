.. ==========================================================================
.. top_route_26.rst  Top run 26: denser M5 beside the keep-out
.. ==========================================================================

Top run 26: denser M5 beside the keep-out, the top's figures of record
======================================================================

1. Run
------

Run 26 is run 22 (``runs/top_route_22.rst``) with M5 straps every 2.7 um
within 80 um of the keep-out and every 5.4 um elsewhere
(``flow/tlstx_top/grid_band.tcl``), the step that the study of
``runs/top_route_19.rst`` put first. It ran from synthesis to GDS with 8
threads in about 45 minutes on the tree of commit 838743e with that change,
which commit f2e6940 then took in. The die and floorplan are those of
run 22.

2. Layout
---------

The stages are listed below.

=====================  ===========  ===========  ===========  ============
figure                 placement    clock tree   global       finish,
                                                 route        extracted
=====================  ===========  ===========  ===========  ============
setup WNS, SS (ps)     -100.5       -133.9       -404.1       -226.2
setup TNS, SS (ns)     -0.2         -50.0        -435.3       -218.8
hold WNS, SS / FF      +26.5        +16.1 / +4.3 -315.4 / .   +18.4 / -12.0
cells                  92,138       .            .            112,686
register clock, SS     ideal        752 to 804   933 to 1435  783 to 1089
=====================  ===========  ===========  ===========  ============

SLVT cells are 12.2% of the placed cells. Global routing left 6% of the die
over what detailed routing fills, at most 134%, with 4,959 tracks over 115%
(3,352 in run 22), mostly beside the keep-out (``top_grt_26_congestion.png``).
Detailed routing ended as in run 22 with the 18 spacing faults between the
abutting engines' abstracts. The repair on the routed top read::

    [INFO FLW-0970] Routed: setup -255.6 ps, hold -138.2 ps
    [INFO RSZ-0032] Inserted 15306 hold buffers.
    [INFO FLW-0970] After repair: setup -226.2 ps, hold 1.6 ps

The cell area after the repair is 14,258 um2.

3. Sign-off
-----------

Sign-off ran in two parts on this layout: every check that reads the
layout except DRC (``--only``, 35 minutes), and DRC alone with 8 cores.
Bench, coverage, mutants and gate-level simulation were not run again; the
RTL has not changed since CI ran them. The figures are below, beside run
22's.

=============  ============================================  ===============
check          run 26                                        run 22
=============  ============================================  ===============
slack          setup -213.8 ps at SS (3,089 endpoints),      -285.5 ps,
               -16.4 ps at TT, met at FF; output setup       -106.3, -10.6;
               -133.0 ps (engine 0 to scan_out[11]);          -35.5 ps
               hold met
clocks         port-register skew 135.4 ps at SS, 86.0 ps    232.4 ps
               at TT, 62.0 ps at FF
electrical     6 pins over 0.32 ns at SS, worst              5 pins,
               clkbuf_8_2_0_clk/A 0.471 ns                   0.555 ns
routing        passes                                        passes
lvs            passes                                        passes
ir             2.37% VDD, 2.24% VSS                          2.45%, 2.30%
drc            M4.W.3, 137 markers inside engine copies;    the same
               every other rule passes
=============  ============================================  ===============

Structure, equivalence, crossings, grid, placement, macros, power, corners
and parasitics pass, as do SDC, constraints, exceptions and levels. The worst VDD drop is at the die's west edge
between the monitor's two bumps (2.4, 311.3 um), and the worst VSS drop at
engine 3's supply pins. Away from 80 um of the keep-out the top's cells
stay under 1.99%, while the engines' pins read 1.95% to 2.24%
(``top_ir_vdd.png``, ``top_ir_vss.png``).

DRC ran alone with 8 cores for 41 minutes on 343 of the die's 1,711
windows. Only rule M4.W.3 stays open, with the 137 markers that run 22
showed at the same places, at x 187 to 190 um inside engines 3 and 1. They
lie on the M4 pads of the engine's own M4-M5 grid vias over its keystream
FIFO macros (``VIA_via4_5_216_96_2_1_250_58``, pads 0.216 x 0.096 um, and
0.096 um is an even multiple of M4's least width). The engine's sampled DRC
(60 of 300 windows) drew none of those windows, neither in
engine_signoff_05 nor with a second seed (``--only drc --seed 2``, which
passed), so the engine's FIFO grid needs another via there.

The flat timing of the top with its engines (``make flat-timing`` on the
sign-off runs top_signoff_26 and engine_signoff_05) gave -218.5 ps of setup
at SS and -0.6 ps of hold at FF, with the four engines' registers clocked
within 42 ps of one another at SS (837 to 854 ps means) and the top's from
756 to 1,013 ps.

4. Next
-------

The top's clock tree is balanced after the tree but spreads by about
300 ps once routed, which sets the setup, port skew and clock slew
misses; it wants a trunk whose buffers stand no further apart than the
routed wires allow. The drop wants more metal on M7 over the engines and
beside the keep-out's west side, or less power there.
