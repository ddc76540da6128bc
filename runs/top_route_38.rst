.. ==========================================================================
.. top_route_38.rst  Top run 38: per-slot identities, RAM pin mouth
.. ==========================================================================

Top run 38: the combiner's per-slot identities laid out
=======================================================

1. Cause
--------

The combiner gave every OPEN an identity from one era shared by all slots,
so a segment of any slot that waited for plaintext could hold the OPENs of
every other slot, with ``rd_ready`` at 0 (commit cdf2185 mends it). Each
slot now steps its own identity, and a table of 48 entries (slot and
identity of every segment that owes a HASH or REJECT) takes the place of
the four counts. Top synthesis grew from 55,113 to 57,617 cells. The
engine's netlist is unchanged, so engine run 09 stands and only the top was
laid out again.

2. Runs
-------

Each run used 8 threads. Figures are from the flow's stage reports at SS
unless stated.

=========  ==========================================  ========================
run        what changed                                outcome
=========  ==========================================  ========================
38a        new netlist, flow as run 37d                placed clk group -0.8 ps;
                                                       detailed routing left 68
                                                       violations, extraction
                                                       refused the layout
38b        hard placement blockage over the lane-0     global-route overflow
           gap beside ``g_power[6]``'s pins            59,386 tracks; stopped
38d        38a's placement, global-route capacity on   61 violations; not kept
           M5 and M6 halved over that gap
38e        38a's floorplan with a partial blockage     18 violations (engine
           (cells up to 40%) over the gap              abstracts); final
                                                       -82.6 ps
=========  ==========================================  ========================

In run 38a 40 of the 68 violations were shorts on M6 over the west edge of
``u_key_power.g_power[6]``, where its pins sit beside the gap in lane 0
between ``g_power[3]`` and ``g_power[1]``. Placement had packed that gap to
49% (39% on run 37d), and 494 of its cells were hold buffers (27 on run
37d). They mend scan and data paths into the gap's registers, whose branch
of the tree comes 90 ps after its neighbours' at FF though only 17 ps at
SS (long trunk wires weigh more at FF). The router's own note named the
same macro. A hard blockage over the gap (38b) moved its logic into the
4 um gaps between the RAMs of lanes 1 and 2 and tripled global-route
congestion; less global-route capacity there (38d) moved the hot spot by
1 um and left 61 violations. A partial blockage that lets cells take 40% of
the gap (``PIN_MOUTH_DENSITY``, ``macros.tcl``) brought the gap to 15.6%
in run 38e, and the router closed everything but the 18 spacing markers
between the abutting engines' abstracts, as on every top run since run 28.
Run 38c only checked that the global-route hook of 38d ran and is not
reported.

The table compares run 38e with run 37d.

=============================  ===================  ===================
figure at SS                   run 38e              run 37d
=============================  ===================  ===================
placement setup, clk group     +1.3 ps              -96.6 ps
global route overflow          17,456 tracks        19,442 tracks
routed setup, before repair    -177.1 ps            -165.1 ps
repair, setup / hold           -82.5 / +3.1 ps      -88.8 / +0.3 ps
finish, setup (TNS)            -82.6 ps (-98.1 ns)  -100.0 ps (-83.5 ns)
finish, hold SS / FF           +13.7 / +3.1 ps      +9.4 / -0.1 ps
register clocks                738 to 816 ps        725 to 831 ps
cells, area                    100,406, 13,154 um2  98,846, 12,951 um2
detailed-route violations      18                   18
=============================  ===================  ===================

3. Sign-off
-----------

The sign-off figures of run 38e are in ``runs/runs.csv`` under
``top_signoff_38`` and in the README.
