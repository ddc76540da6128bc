.. ==========================================================================
.. engine_signoff_02.rst  Routed engine with the denser grid
.. ==========================================================================

Engine sign-off 02: routed engine passes
========================================

1. Run
------

The engine was laid out again from the floorplan with the fixes of
engine_signoff_01: M5 straps at 2.7 um, M5 straps of their own over the
keystream FIFO macros, a BUFx12f for each macro's clock, the port buffer check
after global routing and a hold margin of 15 ps. Global routing left 14 tracks
over the derated capacity, all with free tracks, and the router ended with no
violation. The whole sign-off ran with ``--record`` and ended::

    SIGNOFF PASS tlstx_engine: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

2. Results
----------

The slack that sign-off read is listed below. Shift mode has the same hold
figures and over 9.3 ns of setup slack.

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
SS      +17.6       +29.0
FF      +145.9      +12.0
TT      +103.7      +21.2
======  ==========  =========

The other figures of the run are given in the next table.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
IR drop, VDD                    0.396 % (2.77 mV at clkbuf_leaf_192_clk), limit 0.5
IR drop, VSS                    0.392 % (2.75 mV at clkbuf_leaf_307_clk)
Power at TT, workload           96.26 mW, of which 11.78 mW clock
Clock pin slew at TT            33.4 ps, limit 60
Clock latency at SS (mean)      317 ps
Port register skew at SS        9.8 ps, limit 33.9
Cell area                       14,337 um2 (66.9 % with taps and macros)
Signal wire                     614,760 um
==============================  ===================================================

The drop now peaks at clock buffers in the open core, no longer at the FIFO
macros, whose own straps carry their 8 mW.

3. Flow figures
---------------

The flow's own slack, by estimates at each stage and by extraction at the
end, is given below for the record.

==========  ==============  ============  ===========
Stage       WNS at SS (ps)  TNS at SS     Hold at FF
==========  ==============  ============  ===========
Tree        -0.5            -0.5          +13.1
Global      +2.0            0             +14.5
Final       +12.4           0             +9.9
==========  ==============  ============  ===========

4. Not checked
--------------

The macros have a typical view only, so macro paths, power and drop are
estimates. The check ``levels`` is for the top. The GDS was then made
reproducible by clearing its dates, and the same layout was signed off again
(engine_signoff_03).
