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

=====================  ===========  ============  ===============  =============
figure                 placement    clock tree    global           finish,
                                                  route            extracted
=====================  ===========  ============  ===============  =============
setup WNS, SS (ps)     -225.6       -269.9        -371.6           -222.4
hold WNS, SS / FF      +26.0        +9.8 / +2.1   -105.6 / -116.5  +21.7 / -0.0
cells                  90,230       .             .                104,384
cell area (um2)        12,782       .             .                13,509
register clock, SS     ideal        634 to 683    767 to 972       610 to 795
=====================  ===========  ============  ===============  =============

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

The whole sign-off ran on this layout with its record
(``signoff run signoff/tlstx_top.toml -j 4 --record``, commit 804cf64,
``build/signoff/tlstx_top``, 130 minutes, most of it in DRC). A first
attempt was stopped at 21 minutes by the kernel's out-of-memory killer
while CI ran beside it; the run of record ran alone but for a DRC run of
its own with 8 jobs (``top_drc_28``), which gave the same markers first.
It ended::

    SIGNOFF FAIL tlstx_top (not signed off): 25 passed; failed: drc;
    open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt,
    faults, record

DRC failed rather than stood open because its pending row was written
after the run had read the pending file. The figures are below, beside
run 26's.

=============  ============================================  ===============
check          run 28                                        run 26
=============  ============================================  ===============
slack          setup -188.4 ps at SS (2,402 endpoints),      -213.8 ps,
               met at TT and FF; output setup -117.0 ps      -16.4 ps at TT;
               (engine 0 to ``scan_out[10]``); hold met      -133.0 ps
clocks         port-register skew 84.7 ps at SS, 55.1 ps     135.4 ps,
               at TT, 50.8 ps at FF                          86.0, 62.0 ps
electrical     passes                                        6 pins over
ir             2.25% VDD, 2.28% VSS                          2.37%, 2.24%
lvs            passes                                        passes
routing        passes                                        passes
drc            M4.S.2, 62 markers inside engine copies;      M4.W.3, 137
               every other rule passes
=============  ============================================  ===============

DRC drew 343 of the die's 1,711 windows. M4.W.3 is gone, and rule M4.S.2
(spacing across the M4 track, 40 nm) shows 62 markers at the west edges of
the engines' park RAMs (``fakeram_256x128``): the RAMs' M4 supply pins,
drawn as grid metal since commit 63e92fd, start 0.048 um from the RAM's
edge, 24 nm from the ends of the signal wires that the router lays on the
RAMs' pins there. The FIFO macros' pins start 0.096 um in and show none.
The strips want to start at least 40 nm clear of those wires.

Every other check passes: structure, placement, size, design, grid,
equivalence, crossings, RTL, parasitics, corners, power, bench, coverage,
macros, exceptions, constraints, SDC, gate-level simulation, mutants and
goals, and the levels check passes against engine_signoff_06. Power at
the top's workload is 539.3 mW, hold slack +2.7 ps. The worst setup path runs from a partial-tag register of
engine 3's stage (``u_part_pipe3``) into the combiner. Its groups are
listed below.

======================================  =========  ======
start to end                            endpoints  worst
======================================  =========  ======
``u_part_pipe3`` to ``u_combiner``      90         -188.4
``u_part_pipe2`` to the quiet flag      1          -172.9
engine reset flops to status stage 3    5          -148.3
``scan_in`` ports to engine 0           16         -142.6
``sd3_data`` ports to the dispatcher    96         -140.1
``u_combiner`` internal                 278        -136.9
``u_key_power`` internal                323        -122.9
``u_seg_dispatch`` to ``u_ctx_feed3``   241        -112.8
======================================  =========  ======

The worst VDD drop is at the die's west edge beside the keep-out (2.1,
320.5 um), between the monitor's two bumps, and the worst VSS drop at
engine 3's supply pins (``top_ir_vdd.png``, ``top_ir_vss.png``). The grid
is that of run 26.

The flat timing of the top with its engines (``make flat-timing`` on
top_signoff_28 and engine_signoff_06) gave -217.7 ps of setup at SS and
-3.0 ps of hold at FF, the latter on a descriptor input (``sd1_data[21]``)
timed from the flat script's port reference, where sign-off's hold passes.
The top's register clocks span 590 to 746 ps at SS and the engines' 608 to
676 ps.

The routed top's netlist is proven equal to the RTL (``make top-eqcheck``
on ``build/tlstx_top/final.v``) and a shift through all 72 chains passes
(``make top-scan-shift``).

4. Next
-------

The channel east of the keep-out and the clock tree through it, the error
counter's path across the die (an RTL change now needs this report as its
reason), the engines' clocks against the top's, and the drop beside the
keep-out and at the engines, as in ``runs/top_route_27.rst``, section 7.
