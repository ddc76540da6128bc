.. ==========================================================================
.. top_route_36.rst  Top run 36: engine clock leads, scan port setup, halo
.. ==========================================================================

Top run 36: engine clock leads, scan port setup and the keep-out halo
====================================================================

1. Cause
--------

Read with sign-off's own files, the setup misses of top_signoff_33 at SS
group by engine. Every engine's inputs missed and its outputs kept slack,
as the table below shows (worst slack of each side, ps).

======  ==============================  ==============================
engine  inputs                          outputs
======  ==============================  ==============================
0       ``scan_in`` -215.5, pt -165.8   ``scan_out`` -44.0, ct +80.0
1       ``ct_tready`` -117.6, pt -94.5  part +22.4, ct +81.8
2       pt -123.3, ctx -98.1            ct +80.4, status +82.0
3       ``ct_tready`` -173.4, pt -115.7 status -53.6, ct +108.9
======  ==============================  ==============================

Port budgets count from the top registers' mean clock arrival (889 ps late
at SS there), and the engines' registers, their clock pin plus the view's
mean insertion of 303.5 ps, stood 63 to 154 ps before it. The four error
stages, port registers that capture ``ct_tready``, stood 98 to 128 ps
before the mean (port skew 127.8 ps against 33.9 ps). The scan ports set
the worst paths at SS and TT, although no register captures ``scan_in``
while ``scan_en`` is held low.

2. Changes
----------

- The functional constraints check the setup of the scan ports only in
  shift mode (commit 6d3a07e). ``make scan-isolation`` shows on the routed
  netlists that every ``scan_in`` bit reaches only SI pins of flops whose
  SE follows ``scan_en``. On top_signoff_33's layout this alone takes the
  setup at SS from -215.5 to -173.4 ps.
- Chains of buffers in front of the engines' and error stages' clock pins,
  first sized at the tree step and then set again on the routed top to a
  lead of 25 ps (engine registers) and 15 ps (error stages) before the
  registers' mean (commit 45ede21).
- Cells keep 1 um from the keep-out, and the routed repair reroutes a
  persistent short's neighbours within 3, 6 and 10 um (commit 6abbb7b).

3. Runs
-------

Four runs led there, 8 threads each, the figures from the flow's stage
reports at SS.

=========  ==========================================  ==================
run        what changed                                outcome
=========  ==========================================  ==================
36a        run 33's placement, chains at the tree      routed -233.5 ps;
           step sized from top_signoff_33, the scan    the repair chased
           ports still timed by the flow               ``scan_out`` and
                                                       gained 21 ps
36b        scan setup left out in the flow too, the    routed -234.1 ps,
           keep-out halo                               round 1 -149.1 ps
36c        chains from 36b's routed arrivals           routed -172.6 ps
36d        36c's routing, chains set again on it       finished
=========  ==========================================  ==================

Run 36a kept run 33's placement and tree. The routed top was left with
shorts at the keep-out's south-east corner that three reroutes did not
clear, and extraction refused it. A second repair cleared them with the
nets within 6 um (828 nets). Its repair then stopped at the scan outputs,
which the flow still timed, so run 36b left their setup out in the flow
as well and kept cells 1 um from the keep-out. Synthesis, which reads the
same constraints, no longer worked on the scan paths either and gave
56,160 cells against 53,701. The placement changed with it (92,635 cells
against 90,009, -53.9 ps against -16.1 ps read with the same constraints),
and the tree came out 105 ps faster on the placement's estimates. Its
routed top had no short at the keep-out.

The chains first came from top_signoff_33's routed arrivals, but that tree
was gone. Run 36b's stage report gave the chains that its own routed tree
needed, and run 36c took them (``CLOCK_OFFSETS``). Routed with the new
chains, the same tree put the registers' mean late arrival at 742.0 ps
against 818.7 ps on run 36b, and the engines' clock pins moved by up to
80 ps, so the error stages stood 91 ps after their target. The routed
repair therefore now sets each chain again from the extracted arrivals
before it repairs timing (``clock_offsets.tcl``). On run 36d it took 21
chain buffers in or out, and its first repair round left shorts in the
channel west of lane 1 that cleared with the nets within 10 um (5,155
nets).

The table compares run 36d with run 33.

=============================  ===================  ===================
figure at SS                   run 36d              run 33
=============================  ===================  ===================
placement setup                -53.9 ps             -83.0 ps
routed setup, before repair    -172.6 ps            -258.2 ps
repair, setup / hold           -87.7 / +0.8 ps      -210.7 / +0.7 ps
finish, setup (TNS)            -138.4 ps (-93.1 ns) -264.9 ps (-182.5 ns)
finish, hold SS / FF           +21.6 / +5.2 ps      -7.5 / -0.8 ps
register clocks                705 to 831 ps        721 to 935 ps
engine clock pins              409 to 421 ps        433 to 523 ps
cells, area                    102,124, 13,206 um2  101,293, 13,259 um2
=============================  ===================  ===================

Each engine's clock pin stands within 8 ps of its target (413.3 ps: the
registers' mean of 741.8 ps less the lead and the view's insertion), and
each error stage's register within 7 ps of its target of 726.8 ps.

4. Sign-off
-----------

The whole sign-off ran on run 36d's layout (``signoff run
signoff/tlstx_top.toml -j 6 --record``, commit b3ed83c, 62 minutes) and
ended::

    SIGNOFF FAIL tlstx_top (not signed off): 24 passed; failed: crossings,
    electrical; open: ir, slack, clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

The table compares it with top_signoff_33.

===========  ================================================  =====================
check        top_signoff_36                                    top_signoff_33
===========  ================================================  =====================
slack        setup -124.4 ps at SS (2,165 of 30,906            -215.5 ps (2,118),
             endpoints), +45.1 ps at TT, +106.0 ps at FF;      -35.0 ps at TT;
             output setup +36.0 ps; hold +20.3 ps (SS),        output -44.0 ps;
             +1.6 ps (FF)                                      hold +5.6 ps
clocks       port skew 34.1 ps at SS, 41.0 ps at TT,           127.8 ps at SS,
             43.4 ps at FF, 4 of 461 registers over            61.8 ps at TT
ir           1.82% VDD (passes), 1.93% VSS at                  2.03% VDD,
             ``clkbuf_10_1__f_clk`` (22.41, 288.36) um         2.09% VSS
electrical   one pin: slew 357.6 ps against 320 ps             passes
crossings    64 scan inputs into the engines unlisted          passes
power        538.4 mW                                          538.9 mW
drc, lvs,    pass                                              pass
routing
===========  ================================================  =====================

The new crossings are the 64 engine scan inputs, which sign-off takes as
asynchronous once their setup is left out, so ``signoff/tlstx_top.toml``
now lists them (scheme ``other``, functional mode), and ``--only
crossings`` passes with the entry. The slew miss is at ``_101890_/B``, at
the end of a net of 45 um from ``_099325_`` in the channel west of lane 1,
where the routed repair rerouted 5,155 nets round a short; the flow's own
final report reads 372.1 ps there, and the routed repair mends setup and
hold but not slew.

Port skew: the worst early register is
``u_seg_dispatch.g_descriptor[3].held[72]``, 34.1 ps before the mean at SS,
and the four error stages stand 27.7 ps after it at SS and 41 to 43 ps
after it at TT and FF. The flow had put them within 8 ps of its target,
15 ps before the mean, but sign-off's extraction reads their branch of the
tree 28 ps later than the flow's (``clkbuf_3_4_0_clk`` 104.0 against
85.4 ps), while the registers' mean agrees within 2 ps. The drop maps
(``top_ir_vdd.png``, ``top_ir_vss.png``, ``scripts/ir_map.py`` on sign-off's
voltages, scale 0 to 1.9%) show one VSS spot south-west of the keep-out.

The flat timing of the top with its engines (``make flat-timing`` on
top_signoff_36 and engine_signoff_08) gives -124.3 ps of setup at SS and
+104.5 ps at FF, and hold +17.4 ps at SS and +1.5 ps at FF, against
-173.0 ps of setup and -15.2 ps of hold at FF on run 33. The engines'
registers now lie at 683 to 732 ps at SS and the top's at 655 to 766 ps.
The routed top's netlist is proven equal to the RTL (``make
top-eqcheck``), a shift through all 72 chains passes (``make
top-scan-shift``), every scan input reaches only scan-select pins (``make
scan-isolation``) and the floorplan check passes.

5. Next
-------

A repair of the error stages' chains on the same routing, with a lead of
45 ps in the flow's terms (run 36e, not signed off), ended the routed
repair at -82.5 ps of setup with no slew or capacitance miss in the flow's
view. Extracted as sign-off extracts (OpenROAD with the cut resistances)
and read midway between early and late at SS, its error stages stand 11 to
14 ps before the mean, and ``u_seg_dispatch.g_descriptor[3].held[72]``
34.7 ps before it, so that register alone would still miss by 0.8 ps; a
chain for port registers more than about 25 ps early would mend it. Setup at SS is now spread over the dispatcher, the combiner and the
port paths, between -60 and -124 ps.
