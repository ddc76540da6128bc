.. ==========================================================================
.. top_place_06.rst  Top placement after the port and pipe fixes
.. ==========================================================================

Top placement 06 and 07: port stages
====================================

1. Runs
-------

Both runs placed the top of commit ebff530 on the floorplan of
top_place_04, at SS with ideal clocks, 5% derates and 20 ps of setup
uncertainty. The RTL added a one-entry stage on the rd port (``u_rd_pipe``),
a register on each engine's error event at its ct tap (``u_error_stage<n>``),
two-entry FIFOs in ``stream_pipe`` whose wide enables come from local flops,
a registered per-byte compare in the power tables' BIST and four copies of the
combiner's chain select. Run 07 also held ``u_rd_pipe`` in a region at the
north end of the strip beside the engines during global placement.

2. Results
----------

Run 06 left ``u_rd_pipe`` near the middle of the column, 500 um from its
ports::

    Startpoint: rd_data[36] (input port clocked by clk)
    Endpoint:   u_rd_pipe.out_data[36]
                -193.4   slack (VIOLATED)

With the region of run 07 the port paths met, and the worst paths are now of
three kinds, listed below with their slack.

===================================================  ===========
Path                                                 Slack (ps)
===================================================  ===========
``u_engine0`` outputs to ``scan_out`` and the top     -144.7
``u_rd_pipe`` to ``scan_out[69]`` (functional mode)   -125.4
``u_seg_dispatch`` beats to ``u_ctx_pipe3``           -120.2
``u_rd_pipe`` to ``u_rec_open.open_sequence``         -107.3
===================================================  ===========

The engine's outputs launch at about 538 ps with ideal top clocks, because
its view carries its own insertion delay, so these paths are expected to move
once the top's tree is balanced to the engines. The others need a second
register on the long wires (dispatch to the southern engines, and rd stage to
the record intake).

3. Before and after
-------------------

The table compares the last three placements.

=============  ============  ============  ============
Figure         top_place_04  top_place_06  top_place_07
=============  ============  ============  ============
WNS (ps)       -250.7        -193.4        -144.7
TNS (ps)       -71,108       -55,139       -35,848
Hold (ps)      +23.6         +25.1         +21.9
Cells          93,892        94,448        97,395
SLVT           22.2%         22.8%         24.2%
Utilization    64.6%         65.1%         65.4%
=============  ============  ============  ============

4. Not checked
--------------

Clocks are ideal, no global routing was run, so no overflow figure exists,
and the scan chains are stitched without regard to the clock domains'
functional-mode port budget at the far end of engine 0.
