.. ==========================================================================
.. engine_place_01.rst  First engine placement and the ring's depth
.. ==========================================================================

Engine placement 01: round depth
================================

1. Run
------

The first complete engine (commit 63a2d42, the ring with two register
sub-stages a round) was synthesized and placed at SS with scan flops swapped
in, clock gates, 5% derates and 20 ps of setup uncertainty, with ideal clocks.
Synthesis gave 77,490 cells and already estimated a miss of 68 ps.

2. Result
---------

Placement missed the period by 85 ps. Of the 507 failing endpoints, 503 were
in the ring's second sub-stage, for example::

    Startpoint: u_aes_ring.stage[1].mid_state[146]
    Endpoint:   u_aes_ring.ring_state[1][65]
                -84.8   slack (VIOLATED)

That path runs through the second half of the S-box inversion, the output
basis change and affine map, ShiftRows, MixColumns, the last-round select and
AddRoundKey: 22 cells and about 667 ps. The key step's path into AddRoundKey
missed by 73 ps.

3. Cause and fix
----------------

Two sub-stages leave about 550 ps of logic in the deeper half, above the
515 ps that a stage holds. The round was split into three register
sub-stages (basis change and norm, norm inverse and GF(2^4) products, then
affine map with MixColumns and AddRoundKey), each about 337 ps at synthesis.
Throughput does not change, because a ring of R stages still finishes R/Nr
blocks a cycle. The ring's latency rises to 30 and 42 cycles, and the bound
on blocks waiting for the keystream FIFO's write port rises from 4 to 6, so
its write buffer holds 7.

4. Before and after
-------------------

The table compares the placements before and after the change.

=================  ===============  ===============
Figure             Two sub-stages   Three sub-stages
=================  ===============  ===============
Commit             63a2d42          8769e76
Synthesized cells  77,490           80,582
Placed cells       84,290           86,258
WNS (ps)           -84.8            +9.3
TNS (ps)           -22,911          0
Hold WNS (ps)      +29.5            +26.4
Utilization        65.4%            65.3%
=================  ===============  ===============

5. Not checked
--------------

Clocks were ideal. The ring's entry paths keep under 20 ps of margin, which
the clock tree can take.
