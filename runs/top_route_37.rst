.. ==========================================================================
.. top_route_37.rst  Top run 37: mended RTL, root slew, repair order
.. ==========================================================================

Top run 37: the mended RTL laid out at both levels
==================================================

1. Cause
--------

The RTL was mended for six faults against the interface specification (park
buffer release order and entries, old segments at a slot's reopening, the
record identity in the combiner, the BIST start check and core_in_reset
after presetn), so both levels were laid out again from synthesis. The
engine's power and drop are now taken over the workload's full-rate window
(2424 to 6491 ns), as the top's are. The routed repair also carried three
changes planned after run 36: an error-stage clock lead of 45 ps, a chain
for each port register more than 22 ps before the port registers' mean,
and a slew pass after the last reroute.

2. Runs
-------

The engine was laid out once (``engine_route_09``, 8 threads): setup
+20.2 ps at SS, hold +14.9 ps at SS and +9.9 ps at FF in the flow's final
report, 91,557 cells. The top took four runs, 8 threads each, with figures
from the flow's stage reports at SS.

=========  ==========================================  ========================
run        what changed                                outcome
=========  ==========================================  ========================
37a        new netlist, repair_design as the slew      routed -209.6 ps, repair
           pass after the repair rounds                rounds -162.3 ps, after
                                                       the slew pass -397.3 ps
37b        a buffer after the driver of each net       repair -162.5 ps; fast
           over the slew limit instead                 pass -310.9 ps
37c        long clock nets buffered after the tree;    repair -88.8 ps; final
           fast pass with a hold margin just under 0   -139.3 ps, FF hold -0.3
37d        fast pass mends only the ends that miss     final -100.0 ps, FF hold
           hold, aimed 1.5 ps past it                  -0.1 ps, no slew miss
=========  ==========================================  ========================

In run 37a repair_design, asked to mend four slew misses, also rebuffered
1,760 long wires and 1,104 nets over the engines (2,266 buffers, 5,505 nets
rerouted), which took setup at SS from -162.3 to -397.3 ps. Run 37b mended
the slew misses with a buffer after each driver instead, but its fast
pass, which sees FF alone, padded 644 ends that already met hold narrowly
with 1,683 buffers and took setup at SS to -310.9 ps in the final report.
Both runs also showed the clock root's slew at 903 ps estimated and 512 ps
routed: the tree builder hung the engines' four leaves on the root net,
414 um from the first engine to the last. ``repair_clock_nets`` with a
200 um bound after the tree removed it (run 37c). A fast pass with a
margin just under 0 padded nothing but left three input-port ends at
-0.1 to -0.3 ps, and one that mends only the ends that miss hold, aimed
1.5 ps past it, left one at -0.1 ps (run 37d, flow's view).

The table compares run 37d with run 36d.

=============================  ===================  ===================
figure at SS                   run 37d              run 36d
=============================  ===================  ===================
placement setup, clk group     -96.6 ps             -53.9 ps
routed setup, before repair    -165.1 ps            -172.6 ps
repair, setup / hold           -88.8 / +0.3 ps      -87.7 / +0.8 ps
finish, setup (TNS)            -100.0 ps (-83.5 ns) -138.4 ps (-93.1 ns)
finish, hold SS / FF           +9.4 / -0.1 ps       +21.6 / +5.2 ps
register clocks                725 to 831 ps        705 to 831 ps
cells, area                    98,846, 12,951 um2   102,124, 13,206 um2
global route overflow          19,442 tracks        30,076 tracks
=============================  ===================  ===================

The flow's placement and final reports also time a path from ``rst_n``
through the test bypass of the pclk reset synchronizer into STATUS and
PSLVERR (-102.1 ps placed, -74.4 ps final), since the flow leaves
``test_mode`` free. The routed repair set the engines' chains and then
gave 24 port registers, the most it allows, one chain buffer each: two
error stages that stood 35 ps before the mean once their chains were taken
out, and 22 ``u_rd_pipe`` registers 22 to 23 ps before it.

3. Sign-off
-----------

The engine's whole sign-off ran on its new layout (``signoff run
signoff/tlstx_engine.toml -j 4 --record``, 45 minutes, beside the top's)
and passed::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup +18.9 ps and hold +11.5 ps, 80,923 synthesized cells, 104 mW, and a
static drop over the full-rate window of 0.476% on VDD and 0.451% on VSS
(0.5% allowed), at ``clkbuf_4_3_0_clk``.

The top's whole sign-off ran on run 37d's layout beside the engine's
(``signoff run signoff/tlstx_top.toml -j 4 --record``, 128 minutes) and
ended::

    SIGNOFF FAIL tlstx_top (not signed off): 23 passed; failed: crossings,
    ir, clocks, electrical, levels; open: slack; not applicable: frozen,
    antenna, rebuilt, faults, record

Three of the failures are pending rows under which nothing failed any
more: port skew, slew and the drop on VSS now pass, and the rows are gone.
Crossings found ``rst_n`` and ``presetn`` reaching ``u_cfg_cdc`` and
``u_apb_regs`` flops through the test bypass of the pclk reset
synchronizers, which synthesis built into an OA222 this time; functional
mode holds ``test_mode`` at 0, and ``signoff/tlstx_top.toml`` now lists
them with that reason (a crossings-only run passes). Levels and the power
check ran before the engine's run had ended, so the top's power (148.1 mW)
and drop left out the engines' own power; they were run again afterwards
(below). The table compares the run with top_signoff_36.

===========  ================================================  =====================
check        top_signoff_37                                    top_signoff_36
===========  ================================================  =====================
slack        setup -116.0 ps at SS (2,109 of 30,230            -124.4 ps (2,165),
             endpoints), +22.3 ps at TT, +77.4 ps at FF;       +45.1 ps at TT;
             output setup +20.6 ps; hold +10.0 ps (SS),        output +36.0 ps;
             +6.2 ps (FF)                                      hold +1.6 ps (FF)
clocks       port skew 23.2 ps at SS, 17.2 ps at TT, 22.2 ps   34.1 ps at SS,
             at FF, none of 461 registers over; clock slew     43.4 ps at FF
             34.4 ps at TT
electrical   passes, worst slew 249 ps at SS                   one pin at 357.6 ps
drc, lvs,    pass                                              pass
routing
===========  ================================================  =====================

Setup at SS misses on 2,109 endpoints. The worst are the descriptor port
registers ``u_seg_dispatch.g_descriptor[n].held``, -100 to -116 ps from
``sd{n}_data``: each of these inputs carries up to six hold buffers (about
250 ps at SS) for the fast corner, where the input's minimum delay of 0
counts from the registers' mean. The path from ``rst_n`` through the test
bypass of ``u_apb_core_reset`` into STATUS and PSLVERR misses by 75.0 ps;
functional mode holds ``test_mode`` at 0, but the OA222 that holds the
bypass still carries the arc.

After the engine's run had ended and the stale rows were gone, levels,
crossings, power, ir, clocks and electrical ran again on the same layout
(``signoff run signoff/tlstx_top.toml --only
levels,crossings,power,ir,clocks,electrical -j 6``, ``top37_recheck``)
and all six passed. With the engines' own power the top draws 564.1 mW
over the full-rate window, and the static drop is 1.82% on VDD at
``u_key_power.g_power[0]``'s RAM (12.41, 357.79 um) and 1.77% on VSS at
``clkbuf_7_7__f_clk`` (34.13, 283.50 um), against 1.9%
(``top_ir_vdd.png``, ``top_ir_vss.png``, ``scripts/ir_map.py`` on its
voltages, scale 0 to 1.9%). Whole runs of the other checks were not
repeated.

4. Own checks
-------------

On run 37d's layout and the engine of the same RTL: ``make
engine-eqcheck`` and ``make top-eqcheck`` prove both routed netlists equal
to the RTL; a shift through all 16 engine chains and all 72 top chains
passes; every scan input of the routed top reaches only scan-select pins;
the four-state reset check passes; the floorplan check passes on the
placed and final layouts of both levels but for the listed channel misses
(the engine's 30.00 um park band, the top's 27.86 um corridor beside the
engines and 24.09 um from the keep-out's halo to engine 1, against 12 um),
with SLVT at 3.4% and 4.9% (engine, placed and final) and 11.3% and 15.7%
(top). ``make flat-timing`` on top_signoff_37 and engine_signoff_09 gives
-109.1 ps of setup at SS and +75.3 ps at FF, and hold +9.9 ps at SS and
+6.2 ps at FF.

5. Next
-------

The descriptor ports' hold buffers and setup pull against each other:
the port budget leaves 338 ps at SS from ``sd{n}_data`` to its register,
and the fast corner's hold then needs those registers' clocks no later than
the mean. A lead for the descriptor registers like the engines' (their
clocks set a little before the mean) would trade hold buffers for setup on
those paths. The ``rst_n`` path wants the reset synchronizer beside the
pin, or its bypass out of the functional path. The channels of both
floorplans miss the 12 um of the outline and would need the engine's park
RAMs to abut and the top's RAM lanes to reach the engines.
