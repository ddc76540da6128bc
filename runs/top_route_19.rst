.. ==========================================================================
.. top_route_19.rst  Top runs 16 to 21: congestion, stage boxes, grid
.. ==========================================================================

Top runs 16 to 21: stage boxes beside their pins, a routed top with 380 faults
==============================================================================

1. Runs
-------

Run 15 routed with 10,158 faults and its sign-off failed IR (4.37%), slew
on the test nets and slack. Runs 16 to 21 each changed the floorplan, the
grid or the constraints of the flow from the tree of commit 1301e03 and
went to global routing. Run 19 was also routed. All ran with 7 or 8
threads; none was signed off.

2. Causes found in run 15
-------------------------

Cutting the placed netlist at a row across the column showed where the
vertical tracks went. Beside engine 0 (GRT-9011, 145% at 78.7, 478.8 um),
1,131 nets ran along the 6 um strip, mostly between the interface stages
and their engine pins. The stages were held anywhere along their engine,
and the record descriptor stage sat in the strip's north end, where engine
0's context pins are, so the context stage lay 30 to 80 um south of them.
Repair had added 33,304 timing buffers (36% of the top's cells) to long
wires, 2,668 of them in the 25 x 80 um beside the keep-out.

The slew misses were the ``test_mode`` net: under case analysis in the
flow's constraints it got no buffer tree. The reset synchronizers' inputs
over the limit are the bypass multiplexers on that net.

3. Results
----------

The table gives each run's change and its figures at placement, after the
tree, and at global route (overflow as GRT-9012 states it).

=====  ===========================================  ========  ========  =================
run    change                                       place     tree      global route
=====  ===========================================  ========  ========  =================
15     (reference)                                  -13.7 ps  -111 ps   7%, max 145%
16     lane 0 freed beside the keep-out, M8/M9      -125.2    -156.5    15%, max 1054%
       1.4 um every 5 um, descriptor stage in the
       corridor, ``test_mode`` free (synthesis too)
17     run 16 with the lanes of run 15 and           -126.9    -186.5    12%, max 634%
       synthesis kept on the held ``test_mode``
18     run 17 with the lanes of run 16               -68.3               16%, max 1305%
19     run 17 with the stages boxed beside their     -1.6      -92.1     6%, max 140%
       engine pins
20     run 19 with M5 every 2.7 um and M7 every      -110.5    -135.0    9%, max 143%
       5.4 um
21     run 19 with M5 every 2.7 um beside the        -91.8     -130.2    9%, max 152%
       keep-out only, M7 every 5.4 um
=====  ===========================================  ========  ========  =================

Freeing ``test_mode`` in synthesis changed the netlist (53,694 cells
against 55,992), so synthesis keeps it held and only the layout flow frees
it (``SDC_TEST_FREE``). Freeing RAM lane 0 beside the keep-out put nine of
the ten power tables in the south half and overflowed there (runs 16 and
18). Boxing each engine's context, partial and tag stages beside the engine
pins that they drive or read (``regions.tcl``) cut the placed cells from
93,533 to 91,796 and halved the overflow (62,448 to 29,377 tracks).

Run 19 was routed. Detailed routing rested after five rounds::

    [WARNING DRT-9910] 380 violations are left after 5 rounds; this call
    does not close the route.

Of the 380, 120 were V8 cuts of the monitor ring where a strap joined to
the ring beside its corner via (``ring.tcl`` now leaves such straps
short), 68 lay along the south edge under engine 3, where every top wire to
the ciphertext side east of the engines passed through the 0.19 um between
the engine and the die edge, and 76 beside the keep-out's north-east
corner. The flow's extraction refused the layout (``RCX-0577``, 99 faults),
so the repair on the routed database could not run on it. The die now
keeps 1.5 um between the engine stack and the north and south edges.

On the global routes, the registers' clock arrivals read 784 to 999 ps at
SS against 633 to 687 ps after the tree. Routing the clock nets on M5 to M7
(``set_routing_layers -clock``) left the figures unchanged, and the
extracted run 15 had read 606 to 764 ps, so the global router's estimate of
the clock wires is pessimistic and timing is judged after extraction.

4. Grid
-------

The drop was studied on the placement of run 19, with the grid drawn again
and the drop analysed at one activity (0.2) for all cells, which reproduced
run 15's sign-off figure within 6% (4.13% against 4.37%). The column's cells
draw their current through M2 to M5 via stacks of one cut each, so the M5
pitch weighs most.

=============================================================  =====
grid                                                           drop
=============================================================  =====
run 15 (M5 5.4 um, M7 10.8 um, M8 and M9 1.6 um every 10 um)   4.13%
M8 and M9 2.0 um every 6.25 um                                 2.97%
and M7 every 5.4 um                                            2.88%
and M5 every 2.7 um                                            2.07%
and M6 every 2.7 um, M7 1.088 um wide                          1.95%
M8 and M9 2.0 um every 6.25 um, M5 every 2.7 um within 80 um   2.19%
of the keep-out only
=============================================================  =====

Outside 80 um of the keep-out the drop stayed under 0.9% in every case; the
misses lie round the keep-out, where the monitor's two bumps are missing,
and at clusters of clock gates. On run 19's tree, the denser M5 within 80 um
of the keep-out raised the tracks over 115% at global route from 10,531 to
14,176, and M7 every 5.4 um to 18,777. Run 22 takes the M8 and M9 straps
alone and leaves the denser M5 for a later run.
