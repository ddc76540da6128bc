.. ==========================================================================
.. top_place_08.rst  Top placements 08 to 12 and the first routing
.. ==========================================================================

Top placements 08 to 12: second stages, RAM rows, first routing
===============================================================

1. Runs
-------

Placement 07 missed by 145 ps, on the context path from the dispatcher to
the southern engines (-120 ps) and on the record descriptor's way from the
north edge to ``rec_open`` (-107 ps). The RTL gave each of them a second
stage (``u_ctx_feed<n>``, ``u_rd_stage``, specification section 4.5), and
the top chains were stitched as loops that start and end at the south edge.
Synthesis then gave 55,992 cells. Four placements followed on that RTL
(commit 26d9716), and three of them were taken through the clock tree into
routing.

2. Placement results
--------------------

Placement 08 kept the RAM rows of placement 07 and missed by 298 ps. The
combiner had moved to the south end, away from the four northern power
tables and engine 0's messages::

    u_part_pipe0.entry_data[1][119] -> u_combiner.op_data[119]    -298.0
    u_key_power.g_power[0].u_sram.u_macro -> u_combiner.u_multiply.digit_rest[3]   -284.3

Its clock tree (run on the placement before the constraint fixes below)
showed two faults in the functional constraints of the flow. The reset
inputs counted their 340 ps from the tree's mean arrival, under a bound
that ignores clock latency, so they missed by 593 ps. ``scan_en``, left
free in the flow, was also timed from ``pclk`` into every ``clk`` flop.
Both were fixed: the resets count from the clock edge at the port, and the
flow times ``scan_en`` from ``clk`` alone and repairs only its hold.

Placement 09 put the session tables in the north row, two power tables
with the accumulator and control under them, and the other eight power
tables in the two rows south of the band. It reached -113.7 ps, with the
northern power tables' read data to the multiplier as the worst path. Its
clock tree gave -193.2 ps at SS and +12.3 ps of hold, and global routing
then overflowed::

    [WARNING GRT-1285] 6517 nets must cross the edge of the area from
    (0.0, 91.8) to (66.7, 154.5) um, but ... the router counts 4272 tracks
    [ERROR GRT-0116] Global routing finished with congestion.

The RAMs block M1 to M4, and the rows south of the band left 29,279 cells
between the lowest row and the south edge, which reached the band only
over the RAMs on M5 to M7. Placement 11 stood the two southern rows
against the south edge, mirrored so that their read data faces the band,
and held the power multiplier in the band and each power table's BIST in
its table's channel during global placement. It reached -177.4 ps, and
global routing overflowed again, worst beside the keep-out, where the
multiplier's region left it two narrow slivers.

Placement 12 held the multiplier between the southern rows and the
keep-out instead. Its figures are the best so far.

=============  ============  ============  ============  ============
Figure         placement 08  placement 09  placement 11  placement 12
=============  ============  ============  ============  ============
WNS (ps)       -298.0        -113.7        -177.4        -97.6
TNS (ns)       -142.6        -26.0         -22.2         -1.8
Hold (ps)      +23.1         +24.3         +25.3         +22.0
Cells          113,014       109,199       106,045       102,861
Utilization    68.4%         68.1%         67.2%         66.8%
Global route   not run       overflow      overflow      overflow
=============  ============  ============  ============  ============

3. Clock tree and routing of placement 12
-----------------------------------------

The tree balanced the engines by the insertion delay of their views: the
engines' clock pins are reached at 287 to 319 ps and the top's registers
at 606 to 670 ps at SS, so the engines' own registers sit near the top's
mean. After the tree, setup was -160.4 ps at SS and hold -82.4 ps at SS
and -79.4 ps at FF, on the descriptor inputs into the dispatcher's held
registers, where hold repair found no room. On global routes the tree's
wires went round the congestion and the registers spread from 700 to
922 ps, so setup read -414.0 ps and hold -118.1 ps.

Global routing overflowed on 15.6% of the die, and the tightest places are
the keep-out's corners::

    [INFO GRT-9011] Tightest area (61.6, 294.1) (63.8, 296.4) um: 2550% of
    what detailed routing can fill; 15.6% of the die is above 100%.
    [WARNING GRT-1285] 5799 nets must cross the edge of the area from
    (0.0, 175.0) to (88.9, 324.3) um, but at these settings the router
    counts 4583 tracks across it

A layer adjustment of 0.1 or 0 in place of 0.25 left 17% of the die
overfull, so capacity settings do not help. Detailed routing, run with the
congestion allowed and cut at eight passes, stopped after its second start
with 415,904 violations and unrouted nets, most of them shorts on M6 and M7
and 13,111 at the keep-out's south-east corner::

    [WARNING DRT-9910] 415904 violations are left after 1 rounds; this
    layout does not close.
    13111 at ( 62.44 290.36 ) - ( 65.18 295.47 ): an obstruction takes the tracks

4. Placement 14
---------------

The density picture of placement 12 (``top_placed_12.png``) showed the logic
packed north of the keep-out and the multiplier's region nearly empty. A
region keeps every other cell out of its box during global placement, so
the multiplier's 237 um2 of registers held 9,531 um2 free of all other
logic. Placement 14 dropped that region. Its density is even over the
middle of the column (``top_placed_14.png``), its WNS is -224.9 ps (TNS
-17.7 ns, 66.6%), and global routing on it still overflows on 16% of the
die. The overflow moved to the strips beside engines 0 and 3, where their
interface stages reach the middle only along the 6 um strip, behind the two
RAM rows at each end (``top_grt_12_congestion.png``,
``top_grt_14_congestion.png``; each shows the 20,000 worst edges that the
router reports).

5. Cause
--------

The column west of the engines is 89 um wide, and the keep-out takes
40 um of it at half the height. Every wire between the column's northern
and southern halves passes the two 25 um gaps beside the keep-out, on
M3, M5 and M7 only, and the engines' west-edge pins of engine 1 lie in the
eastern gap. Counted on the placed netlist, 5,026 nets cross the line of
the keep-out's south edge. The wire of the placed top is about 2.6 m in a
column of about 51,000 um2, some 2.3 times the engine's wire density, and
timing repair added 50% to the synthesized cell area, most of it in
buffers on these long wires. No setting of the router removes that demand.
The plan gave the column about 4,000 um2 of cells and 21,762 um2 of RAMs.
The scan netlist has 9,191 um2 and the placed top 13,700 um2, in a column
whose size the engine stack fixes. Wherever the logic is placed, some part
of it is cut off from the rest by RAM rows or the keep-out. The top needs
either fewer and narrower long interfaces (the 1,280-bit power read of the
multiplier, the engines' context, message and tag buses, the session
reads), or a taller engine, which would lengthen the stack and so widen
the column. Both are RTL or engine changes, not router settings.

6. Not checked
--------------

Placement 12's layout has no final database or GDS, because the flow stops
on unrouted nets, so the top's sign-off checks after placement were not
run. The records of placements 08 to 11 are from the flow's placement
reports only.
