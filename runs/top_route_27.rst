.. ==========================================================================
.. top_route_27.rst  Top run 27 and the clock tree trials around it
.. ==========================================================================

Top run 27: the top on the engine with its new grid pads
========================================================

1. Run
------

The top's DRC on runs 22 and 26 found rule M4.W.3 on M4 pads 0.096 um high
of the engine's grid vias over its macros (``runs/top_route_26.rst``). The
engine was built again with those pads raised to 0.120 um (commit 2d7f6ec),
which gave new timing views, so the top ran again from synthesis to GDS on
that engine, with no change of its own: run 27, 8 threads, about 30
minutes. Synthesis took the new engine views and gave a new netlist.

The engine of commit 2d7f6ec then failed its own DRC (rule M4.AUX.3, 16
markers): in the engine's sign-off view the macros' M4 pins are drawn, and
the taller pads bent them. Commit 63e92fd draws the macros' pins as grid
metal instead, so run 27's engine is not the engine of record; top run 28
follows on the engine of commit 63e92fd.

2. Layout
---------

Figures from the flow's stage reports (``build/tlstx_top/*_SS.txt``).

=====================  ===========  =============  ==============  =============
figure                 placement    clock tree     global          finish,
                                                   route           extracted
=====================  ===========  =============  ==============  =============
setup WNS, SS (ps)     -50.6        -95.3          -278.1          -152.5
hold WNS, SS / FF      +24.7        +10.1 / +1.0   -65.7 / -71.1   +14.5 / -1.8
cells                  89,607       93,834         93,834          97,966
register clock, SS     ideal        688 to 732     812 to 940      711 to 845
=====================  ===========  =============  ==============  =============

Global routing left 17,924 tracks over capacity (33,595 in run 26), with
3.4% of the die above what detailed routing fills, the tightest spot at
(65.0, 334.0) um, the north-east corner of the keep-out, at 135%
(``top_grt_27_congestion.png``). Detailed routing ended with the same 18
spacing faults between the abutting engines' abstracts. The repair on the
routed top read::

    Routed: setup -190.0 ps, hold -44.7 ps
    Inserted 4132 hold buffers.
    After repair: setup -152.5 ps, hold -3.5 ps

The repair stage was run a second time on the same routed database after
its procedures were regrouped (``reroute_changed``), with the same result.

3. Sign-off of chosen checks
----------------------------

``signoff run --only slack,clocks,electrical`` on this layout
(``build/signoff/top27_quick``, 2 jobs):

- electrical passes; only its pending row failed, which has to go.
- clocks did not finish: it was stopped after an hour, once run 27's
  engine had been replaced.
- slack: setup -154.8 ps at SS (2,697 of 30,978 endpoints), worst
  ``scan_in[8]`` to engine 0's ``scan_in[8]``; output setup -66.3 ps
  (engine 0 to ``scan_out[0]``); hold met.

The failing setup endpoints at SS fall into these groups (worst first):

========================================  =========  ======
start to end                              endpoints  worst
========================================  =========  ======
``scan_in`` ports to engine 0             16         -154.8
``u_combiner`` to ``u_combiner``          469        -145.5
``pt0_tdata`` ports to engine 0           128        -132.2
``pt2_tdata`` ports to engine 2           128        -127.9
``u_combiner`` to ``u_seg_dispatch``      83         -110.4
``u_key_power`` to ``u_session_table``    34         -100.8
``u_seg_dispatch`` to ``u_ctx_feed3``     173        -82.1
``u_seg_dispatch`` internal               416        -81.1
========================================  =========  ======

4. Diagnosis
------------

The register clock arrivals at SS (``scripts/clock_arrivals.tcl`` on the
final database and SPEF, then ``scripts/clock_paths.py``) fall in two
halves: north of the keep-out 742 to 768 ps, south of it 808 to 845 ps.
The tree's top splits into a north and a south branch at (80.1, 261.2) um.
The south branch's second net, from (75.5, 179.4) to (79.7, 44.4) um, was
routed with 448.6 um of wire for 135 um between its ends, and its far end
sees a slew of 286 ps; the north branch's long net has 355.9 um. The worst
combiner path launches from a register of the south half (832.7 ps) and
captures in one of the north half (751.3 ps), which costs it most of its
miss.

The detours come from the channel between the keep-out and the engines
(x 65 to 90 um). The engines take M1 to M6 over their whole area and the
keep-out M1 to M7, so every vertical wire of the top column passes either
that 25 um channel or the 25 um west of the keep-out. On run 27,
``scripts/band_crossings.py`` counts 1,156 nets crossing y = 315 um in the
channel on M3, M5 and M7 (495, 361 and 300; the channel holds about 690,
520 and 390 tracks less the grid), 637 west of the keep-out, and 823 in
the same channel at y = 150 um. Run 26 had 1,206 there; its tree's
detoured net (545 um of wire for three sinks 283 um apart) ran round the
keep-out's west side.

The engines' registers are clocked about 130 ps before the top's: the
path from ``scan_in[8]`` reaches engine 0's clock pin at 340 ps, and the
engine's own insertion is 317 ps, against 788 ps at the top register that
the port delay counts from.

5. Trials on the clock tree
---------------------------

None of these was taken into the flow. The scripts are in ``tools/``
(``trial_clock_grt.tcl`` and ``trial_clock_routed.tcl``, with the
commands named in ``tools/README.rst``), and ran on run 26's databases with
the engine views of commit 63e92fd.

- Global routing of run 26's tree with a length bound on its clock nets
  over 20 um, without the tree's non-default rules, and with the router's
  own evening-out of the tree after global routing: section 6.
- The router's evening-out of the routed tree, and its repair of routed
  timing in four rounds, on run 26's routed database: section 6.
- ``clock_balance.tcl`` (two passes in the repair stage, on run 27's
  routed database): one chain of one buffer before the north branch, which
  took 78.8 ps once routed, then setup -175.1 ps and hold -1.1 ps after the
  repair, against -152.5 ps without it (``top_eco_27a``). Evening out the
  halves' means moved the misses to paths into the engines and from the
  north half southwards.

6. Trial figures
----------------

On run 26's tree (``4_cts.odb``), after global routing, at SS:

=========================================  ==================  =======  =======
variant                                    clk register        setup    hold
                                           arrivals (ps)       (ps)     (ps)
=========================================  ==================  =======  =======
as the flow routes it                      598.3 to 1,125.9    -369.5   -119.4
length bound on 253 clock nets             598.3 to 1,125.9    -369.5   -119.4
without the tree's rules (178 nets)        768.3 to 1,382.4    -405.1   -186.5
tree evened out after the route            598.3 to 1,125.9    -369.5   -119.4
=========================================  ==================  =======  =======

The length bound changed no route, and the evening-out changed no cell
that moved a figure. Without the rules, the clock nets took more detours.

On run 26's routed database (``5_route_base.odb``), extracted, both
corners: before, setup -255.6 ps and hold -138.2 ps. The router's
evening-out of the routed tree (111 s) took the clk skew by its own count
from 310.5 to 310.1 ps, and left setup -256.7 ps and hold -138.8 ps. The
router's repair of routed timing in four rounds (530 s) left setup
-667.8 ps and hold -134.8 ps.

7. Next
-------

- The tree wants its trunk out of the channel beside the keep-out, or
  that channel wants fewer vertical wires: the combiner's inputs from the
  ten RAMs north and south of it, and the dispatch and context stages, are
  what crosses it.
- The engines' clocks could be brought level with the top's registers;
  the paths into the engines (``pt``, ``scan_in``, context) would gain and
  those out of them would lose, so it wants the margins of both measured.
- The ``scan_in`` and ``scan_out`` paths carry data only in shift, where
  the tester's budget at 10 ns applies; in the functional mode they set the
  worst setup (-154.8 ps) and the output setup miss.
