.. ==========================================================================
.. top_route_34.rst  Top run 34: grid into the monitor hole, port-skew chains
.. ==========================================================================

Top run 34: the grid into the monitor hole and the port-register chains
=======================================================================

1. Cause
--------

Top sign-off 33 (runs/top_route_33.rst) failed the static drop with 2.03%
on VDD under ``clkbuf_10_14__f_clk`` (22.68, 335.61 um) and 2.09% on VSS
under ``clkbuf_10_11__f_clk`` (23.11, 259.20 um), against the 1.9% share,
and the port skew with 127.8 ps at SS from the four error-stage registers,
clocked 128 ps before the mean.

The drop was taken apart with OpenROAD's drop analysis on the layout of
top_signoff_33, with sign-off's own instance powers of that run and its
bump points, which gives 2.03% and 2.09% as sign-off did. Each row below
draws one change on that layout (or, for a bound, zeroes a resistance) and
reads the worst drop again. The band is 80 um north and south of the
keep-out; the zone is west of the keep-out's east edge within that band.

=======================================================  ==============  =====
change drawn on the layout of top_signoff_33             VDD             VSS
=======================================================  ==============  =====
none                                                     2.03%           2.09%
M8 and M9 without resistance (a bound)                   1.16%           1.06%
M7 without resistance (a bound)                          1.30%           .
M5 and M6 without resistance (a bound)                   1.18%           .
10_14, 10_11 and 10_4, in the channels, drawing nothing  1.82%           1.63%
those three moved 4 to 63 um along their channels        2.06%           1.63%
10_14 moved to (50.0, 345.3) um instead                  1.82%           .
those three and 10_1 centred over their M5 pairs         2.03%           1.64%
M7 midway between the straps west of the keep-out, band  1.89%           2.04%
M8 and M9 on into the monitor hole (hole fit)            1.94%           2.07%
hole fit, the three buffers drawing nothing              1.79%           .
hole fit, the buffers moved out of channels and zone     1.82% to 1.86%  1.75%
=======================================================  ==============  =====

Three things follow. The buffers themselves: each BUFx12f of the tree's
tenth level draws 60 to 75 uW, and wherever it stands it raises the drop
under it by about 0.3% of the supply, centred over a via stack or not. The
ground it stands on: north-west of the keep-out, where the monitor's VDD
bump is missing and the lane-0 RAMs draw 7.3 mW each, the drop is 1.75%
before any buffer, and nearly every layer shares it (each bound above
takes the peak below 1.3%). And the hole: the M8 and M9 grid stopped at
the box round the square and both pads, so the corners of that box beside
the square carried no M8 or M9. The M7 straps would take M7 tracks from
the most crowded spot of the die (the global router's tightest area of run
33 is at 18.2 to 20.5, 322.6 to 324.9 um), and were left out.

2. Changes
----------

* ``flow/tlstx_top/hole_fit.tcl``, sourced by ``ring.tcl``: every M8 and
  M9 strap that meets the monitor rings from outside runs on into the hole
  up to the ring spacing (1.6 um) from the square and the pads, keeping the
  wide-metal spacing off the inner ring, with vias to each crossing strap
  of its net, M7 included: 24 straps and 66 vias.
* ``flow/tlstx_top/clock_balance.tcl`` and ``eco.tcl``: in the routed
  repair's main pass, each register on a port path (by the netlist, from
  the ports whose budgets count from the clk tree) whose clock arrives
  more than ``PORT_SKEW_TOLERANCE`` (20 ps in run 34) before the mean
  arrival of all registers at SS gets a chain of about ``PORT_SKEW_DELAY``
  (22 ps) buffers before its clock pin, unless more than
  ``PORT_SKEW_MOST`` (40 in run 34) would. Read on run 33's routed layout, the script finds sign-off's 473
  port registers and the same four error stages early.
* ``cts_repair.tcl``: the tree's ungated branch buffers can move out of the
  channels between macros and out of the zone west of the keep-out's east
  edge within 80 um of it, after which the tree is evened out on the
  placement's wire estimates. This is off (``TREE_CLEAR_RAILS = 0``); see
  below.
* ``eco.tcl``: the fast-corner pass repairs nothing where hold is met.

3. Attempts
-----------

Run 34a had the hole fit, the moves (30 buffers, 3 to 41 um) and the chains.
The moved branches arrive later: once routed, the port registers spread
from 764 to 932 ps (late arrivals at SS) against a mean of 872 ps, 394 of
them more than 20 ps late, which chains cannot mend. Its main repair pass
ended at -207.5 ps of setup. Its fast-corner pass found hold met at
+4.5 ps and still padded 1,154 buffers, after which the router's faults
went from 1,046 to between 126 and 6,335 over the reroutes of shorted
nets; it was stopped.

Run 34b evened the tree out after the moves (14 chains of 30 ps on the
placement's estimates, which left 1 port register late and 4 early by
those estimates). Once routed, the bulk of the registers arrived later
than the port registers: 453 of the 473 were more than 20 ps early, 417
of them more than 50 ps, and the 453 chains (about 1,400 buffers) left
the router with 1,557 faults, which extraction refuses; the repair
stopped. Routed setup was -307.8 ps against -224.8 ps for run 34a.

So the moves stay off, and the routed repair's chains are capped.

Run 34c had the hole fit and the capped chains, from the same placement
(-113.2 ps at SS; run 33's was -83.0 ps, and the placement moved with the
hole fit although the global placement did not). The tree reached the
registers at 727 to 767 ps at SS and the engines' clock pins at 362 to
408 ps; global routing read -316.5 ps with 23,695 tracks over capacity.
Once routed, the repair put 4 to 5 buffers before each error stage's
clock and one before three other port registers, and then read setup
-219.7 ps and hold -57.8 ps; the port registers spanned 836 to 895 ps
(late arrivals at SS) against a mean of 855 ps, where before the chains
they had started at 737 ps. After the first repair round
the same two nets shorted on M2 at the keep-out's south-east corner
(64.98, 294.91 um) through all three reroutes, extraction refused the
layout, and the repair stopped. From the second reroute on, the nets of
every cell within 3, 6 and then 10 um of each short now go along (190,
562 and 1,355 nets at that corner), in up to four calls.

Run 34d repeated 34c with the wider short clearing, from the same
placement, tree and routing. The routed top read setup -220.5 ps and hold
-57.8 ps at SS and FF together; the short at the keep-out's corner cleared
on the second call (192 nets within 3 um), the eight chains (4 to 5
buffers before each error stage, one before four other registers) took
the port registers to 836 to 895 ps against a mean of 856 ps (late
arrivals at SS; about 38 ps in sign-off's midway terms at the latest, so a
few would still stand past the 33.9 ps limit), and the first repair round
rerouted 12,870 nets. Each router call on this layout took 6 to 10
minutes, and after 48 minutes the repair was still clearing the first
round's shorts, where run 33's whole repair and finish took 40 minutes. CI
runs the top at 4 threads within its 180 minutes, so the run was stopped,
and the hole fit is kept behind ``HOLE_FIT`` (off) with the top back on
run 33's grid.

4. Next
-------

The drop stays open. On run 33's layout the estimate puts the hole fit at
1.94% on VDD and 2.07% on VSS, and only moving the tree's tenth-level
buffers off the channels and the keep-out's surroundings brings it under
1.9%, which would have to happen before the tree is balanced rather than
after it. The port skew's late side (port registers up to about 38 ps
after the mean in run 34) needs the tree itself to balance the port
registers to the mean.
