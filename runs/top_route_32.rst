.. ==========================================================================
.. top_route_32.rst  Top runs 30 to 32, the DRC fix and the engine straps
.. ==========================================================================

Top runs 30 to 32: park RAM strips, engine straps and a fast-corner pass
========================================================================

1. Cause
--------

Top sign-off 28 failed DRC on rule M4.S.2 (62 markers) at the west edges
of the engines' park RAMs (``fakeram_256x128``). The RAMs' M4 supply pins
start 0.048 um inside the RAM, 24 nm from the ends of the signal pins on
the same tracks, and since commit 63e92fd the engine draws those supply
pins as grid metal. The rule wants 40 nm end to end. The same run read
its worst VSS drop at engine 3's supply pins (2.28% against 1.9%).

Sign-off's drop analysis places each engine's current on its M6 supply
pins at the engine's centre line, one node a pin
(``build/signoff/tlstx_top/ir/VSS.current.csv`` of top_signoff_28). The
nearest core M7 strap of VSS stood 2.6 um west of that line and the next
8.2 um east, so each pin's 2.8 mA crossed up to 2.6 um of the engine's
0.288 um M6 (about 6.7 mV) and one V6 array of six cuts (about 2.3 mV), of
the 16 mV read there.

2. Runs
-------

The three runs are listed below. All ran with 8 threads.

======  =====================================================  ===========================
run     change                                                 outcome
======  =====================================================  ===========================
30      strips cut back to 40 nm in the engine's grid step;    global route -708.5 ps,
        two straps of each rail over the engines' centre       36,382 tracks over; 1,187
        line in the top's grid step                            violations after detailed
                                                               routing, unrouted nets
31      strips drawn whole in the grid step and cut back       finish -168.0 ps at SS,
        after the engine's fill (``pin_clearance.tcl``);       hold -57.7 ps at FF; a
        top straps still in the grid step                      fast-corner pass then gave
                                                               hold +4.7 ps and setup
                                                               -332.8 ps
32      as 31, with the top's straps drawn after routing       finish -239.7 ps at SS,
        (``engine_straps.tcl``) and a fast-corner hold pass    hold +21.7 ps at SS and
        without margin                                         +5.1 ps at FF
======  =====================================================  ===========================

Run 30's engine, with its strips cut in the grid step, routed differently,
and its timing views moved enough for synthesis to map the top anew:
55,887 cells against 53,721, with 3,452 more INVx1 and 2,056 more AO32x1
cells in the flattened logic. Its placement then crowded the corridor
beside engine 3 as well as the channel east of the keep-out, and detailed
routing did not close. With the strips cut after the fill instead, the
engine's routing and views stay those of commit 63e92fd, and the top's
synthesized netlist is identical to run 28's, byte for byte.

Run 31's straps in the top's grid step changed the routability estimate
in placement, and the placement with it (-195.3 ps against -225.6). Its
global route left 21,279 tracks over, and its routed tree reached the
top's registers at 733 to 937 ps at SS and the engines' clock pins at 478
to 557 ps, so the engines' input ports missed setup at SS (-168.0 ps,
engines 0 and 1) and hold at FF (-57.7 ps, engine 3). The repair's view
loads both corners at once and picks one port reference register for
both; it read hold +5.0 ps there. A pass with FF alone mended hold and cost
165 ps of setup at SS over the descriptor, stream and combiner paths.

Run 32 reproduces run 28 through routing (placement -225.6 ps, tree
-269.9 ps, global route -371.6 ps, the same repair figures) and then
adds the fast-corner pass and the straps::

    After repair: setup -222.4 ps, hold -4.5 ps, 243059 instances.
    Routed: setup 68.7 ps, hold -0.0 ps, 243059 instances.
    4 M7 straps over 1 engine columns, 784 vias.
    After repair: setup 68.4 ps, hold 5.1 ps, 243537 instances.

No signal wire of the top uses M7 between x = 185 and 189 um, where the
straps stand (run 28's DEF).

3. Layout
---------

Figures of run 32 from the flow's stage reports, one corner a session.

=====================  ===========  ============  ===============  =============
figure                 placement    clock tree    global           finish,
                                                  route            extracted
=====================  ===========  ============  ===============  =============
setup WNS, SS (ps)     -225.6       -269.9        -371.6           -239.7
hold WNS, SS / FF      +26.0        +9.8 / +2.1   -105.6 / -116.5  +21.7 / +5.1
cells                  90,230       .             .                105,008
register clock, SS     ideal        634 to 683    767 to 972       610 to 795
=====================  ===========  ============  ===============  =============

4. Sign-off
-----------

The whole sign-off ran on run 32 with its record (``signoff run
signoff/tlstx_top.toml -j 6 --record``, commit 9554524,
``build/signoff/tlstx_top``, 93 minutes, most of it in DRC), after
engine_signoff_08 and a CI run had ended. It ended::

    SIGNOFF OPEN tlstx_top (not signed off): 26 passed; open: ir, slack,
    clocks; not applicable: frozen, antenna, rebuilt, faults, record

The figures are below, beside run 28's.

=============  ============================================  ==================
check          run 32                                        run 28
=============  ============================================  ==================
slack          setup -219.2 ps at SS (2,476 endpoints),      -188.4 ps
               +15.8 ps at TT, +92.3 ps at FF; output        (2,402), met at
               setup -116.9 ps (engine 0 to                  TT and FF;
               ``scan_out[10]``); hold +5.5 ps at FF         -117.0 ps; +2.7 ps
clocks         port-register skew 84.7 ps at SS, 55.1 ps     the same
               at TT, 50.8 ps at FF
ir             2.19% VDD at (2.1, 320.5) um, 1.97% VSS at    2.25% VDD,
               (2.4, 4.9) um; engine pins 1.32% to 1.56%     2.28% VSS at
                                                             engine 3
drc            passes, 343 of 1,711 windows                  M4.S.2, 62
electrical,    pass                                          pass
lvs, routing
=============  ============================================  ==================

The worst setup path now runs inside the combiner
(``u_combiner.source`` to ``u_combiner.op_session``); the fast-corner
hold pass cost about 30 ps of setup at SS against run 28. The worst drop
maps are ``top_ir_vdd.png`` and ``top_ir_vss.png`` (``scripts/ir_map.py``
on sign-off's voltages, scale 0 to 1.9%). Both remaining spots lie beside
RAMs at the die's west edge. Each 256x128 RAM counts 7.3 mW there, its
Liberty power of 4.1 mW and the 3.2 mW that the limits' power table adds.

Every other check passes, among them structure, placement, equivalence,
crossings, parasitics, electrical, corners, power (539.4 mW), bench,
coverage, mutants (96.7% of all, 95% of control), gate-level simulation,
LVS, routing, DRC, and the levels check against engine_signoff_08.

The flat timing of the top with its engines (``make flat-timing`` on
top_signoff_32 and engine_signoff_08) gave -224.3 ps of setup at SS and
+3.2 ps of hold at FF. A clean clone of commit 79bce6b ran ``.ci/run`` in
46 minutes (18 passed, 0 failed), with the top's equivalence and chain
shift on its routed netlist, and rebuilt the engine's and the top's GDS
bit for bit against run 32; a build of commit 412133e (the shared pin
procedure) gave both GDS bit for bit again, and so did a clean clone of
commit 6817a8f through ``.ci/run`` (55 minutes, 18 passed, 0 failed).

5. Next
-------

The drop beside the RAMs at the west edge, where two bumps feed the
monitor and the M8 and M9 straps are at their widest; the clock tree and
its detours through the channel east of the keep-out; the engines' clocks
against the top's, which also sets the fast-corner hold at the engines'
ports; and the error counter's path across the die.
