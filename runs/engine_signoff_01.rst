.. ==========================================================================
.. engine_signoff_01.rst  First routed engine and its sign-off
.. ==========================================================================

Engine sign-off 01: first routed engine
=======================================

1. Run
------

The engine of engine_cts_01 was repaired again on global routes, routed in
detail on 8 threads, filled and streamed (commit a4ee2ad with the flow's
working tree). Global routing left no edge short of tracks (137 tracks over
the derated capacity, all with free tracks), and the router ended with no
violation. The whole sign-off then ran on the routed DEF and GDS.

2. Result
---------

Timing passed in both modes at every corner, and so did drc, lvs, routing,
equivalence, the bench, gate simulation and mutants. The run failed on five
checks::

    FAIL  structure  fail unread_input: 18 unread inputs not listed under [[allow]]
    FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_tvalid
    FAIL  ir         fail drop/VDD: 2.1526 % (at most 0.5), 15.1 mV at u_fifo1.u_macro (100.948, 99.048)
                     fail drop/VSS: 2.3173 % (at most 0.5), 16.2 mV at u_fifo0.u_macro (100.948, 127.968)
    FAIL  clocks     fail slew/func/TT: 79.384 ps (at most 60), u_ghash_fold.u_multiplier.partial_q[8][15]$_DFF_P_/CLK; 63 of 17189 pins over
    ERROR record     runs/signoff.csv has no row for tlstx_engine

The slack that sign-off read is listed below (functional mode).

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
SS      +17.2       +14.0
FF      +146.9      +3.9
TT      +106.3      +9.3
======  ==========  =========

3. Causes and fixes
-------------------

The unread inputs are ``pt_tkeep``, ``pt_tlast`` and ``test_mode``. The
first two are not checked by design (doc/interface.rst, section 4.1), and the
engine has no reset synchronizer for ``test_mode`` to bypass. They are listed
under [[allow]] with those reasons.

Repair on global routes had folded the port buffer of ``pt_tvalid`` into the
logic behind it. The global-route step now ends with grt_ports.tcl, which
puts a buffer back on any input whose loads are not all buffers or inverters.

The 63 slow clock pins were the registers on the two leaf nets that also
carried the register files' ``wclk`` and ``rclk``. Each macro now has a
BUFx12f of its own, driven by the parent of the nearest ungated leaf, so it
keeps the latency of its neighbours without loading their leaf.

The drop was set by the keystream FIFO macros. Each draws about 8 mW on 18 M4
straps of each supply, and only one or two M5 straps at 5.4 um crossed them,
so 18 V4 cuts carried up to 1 mA each (about 11 mV). Beside the macros' halos
the M5 straps had been cut, which left rails of up to 4.5 um and cells at
6.5 mV. The FIFO macros now have M5 straps of their own at 1.08 um, joined to
M6, and the core's M5 pitch went from 5.4 to 2.7 um.

The fast-corner hold of +3.9 ps leaves nothing for the 4 to 6 ps that flat
timing at the top takes, so the hold margin went from 10 to 15 ps.

4. Before and after
-------------------

The drop was checked before the next route with OpenROAD's analyzer on this
run's instance power and the sign-off resistances. On this run's layout it
gave the sign-off figures again. On the next placement, whose clock tree and
hold buffers are not yet built, it gave the figures below, so the new grid
values are estimates.

===================  =========  ==========
Figure               Old grid   New grid
===================  =========  ==========
VDD worst drop (mV)  15.1       2.27
VSS worst drop (mV)  16.2       2.27
Worst cell (mV)      6.5        0.96
===================  =========  ==========

5. Not checked
--------------

The power rests on the macros' typical Liberty views and the added macro
power of the limits, so drop and macro paths are estimates.
