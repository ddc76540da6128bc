.. ==========================================================================
.. top_place_01.rst  Top placement with stage regions
.. ==========================================================================

Top placement 01: interface stages beside the engines
=====================================================

1. Run
------

The top of commit 03f8b21 was synthesized (51,715 cells) and placed at SS
with ideal clocks, against the engine's abstract and Liberty views as they
stood. That commit gives every engine a register stage on each interface
(``u_ctx_pipe``, ``u_part_pipe``, ``u_tag_stage``, ``u_status_stage`` and an
``engine_rst_n`` flop, 820 cells an engine). Five placements were run.

2. Result
---------

The first placement, with the floorplan unchanged, missed by 513 ps. The
stages were placed beside the dispatcher and the combiner, not beside their
engines, so the short side of each stage became the long one::

    u_engine3/ctx_data[116] (tlstx_engine)  445.82  959.01 -513.19 (VIOLATED)
    30 buffers, 189 um apart, 1,105 um of wire on the path

The placer had also put 5,535 cells into the 6 um gap east of the engines,
where only the ciphertext port buffers belong. No top wire crosses an engine
from east to west, so every wire from there runs round the stack.

3. Cause and fix
----------------

The global placer starts all cells in the middle of the die, which lies
inside the engine stack, and the cells pushed east of it stay in the gap.
Nothing held the stages near their engines either. The floorplan now does
the following:

- The RAM lanes keep the least channel (4.0 um) and leave a strip of
  5.97 um between the last lane and the engines.
- Each engine's stages are a region in that strip at the engine's height
  (298.9 um2 of cells in 716.9 um2).
- The ciphertext port buffers are inserted at the floorplan, kept, and form
  a region in the gap beside their engine, with the logic that reads the
  ciphertext handshake up to its first register (``error_events``). This
  closes the gap to every other cell.
- The regions are removed after global placement.

The last point was found the hard way. The placer closes every region that
holds cells to all others, and a repair buffer joins the group of the cell
that drives it. With the regions kept through repair, buffers on a pipe's
output stayed in the strip while their loads lay 400 um south, so the wires
ran back and forth along it (top_place_03). A region for the combiner in the south
half of the band was tried too (top_place_05). It drew the 1,280 power bits through
the narrow lane channels into one corner, and the routing estimate rose to
6.8 times the target in the worst 1%. It was stopped in repair and taken out.

4. Before and after
-------------------

The table lists the runs in order, as named in the run table.
Run top_place_04 was repeated with the same result.

============  ====================================  ========  ==========  =======  =======  =====  ========
Run           Floorplan                             WNS (ps)  TNS (ps)    Hold ps  Cells    SLVT   Cell um2
============  ====================================  ========  ==========  =======  =======  =====  ========
top_place_01  as committed                          -513.2    -102,879    +25.4    87,970   21.9%  12,022
top_place_02  stage regions, gap open               -7,067.1  -6,203,447  +26.6    156,078  19.1%  18,683
top_place_03  stage and gap regions through repair  -1,618.6  -419,370    +25.2    99,357   26.4%  13,900
top_place_04  regions for global placement only     -250.7    -71,108     +23.6    93,892   22.2%  12,649
top_place_05  04 with a combiner region             stopped   stopped     stopped  n/a      n/a    n/a
============  ====================================  ========  ==========  =======  =======  =====  ========

In top_place_04 the stages stay beside their engines after repair, and no path
into an engine's interface pins is among the 200 worst ends. Utilization is
64.6%. ``make top-check`` passes, and the early sign-off run on the placed
DEF ends PARTIAL with lock, placement, constrained, exceptions and sdc
passed.

5. Paths still failing
----------------------

The worst ends of top_place_04 fall into the groups below. None can be closed by
placement alone.

=========================================  ======  ==========================================
Path                                       Slack   Cause
=========================================  ======  ==========================================
``rd_data`` to ``u_rec_open``              -250.7  port 340 ps outside, register 510 um south
``error_events_q`` to ``error_count``      -224.5  handshake tap goes round the engine stack
dispatcher beat to ``u_ctx_pipe3``         -178.0  far valid gates 256 enables in the strip
``u_engine0/scan_out`` to ``scan_out[6]``  -174.6  engine launch 537.7 ps, ideal clocks
power RAM 0 read to its BIST fail          -164.4  128-bit compare after a typical-only read
``chain_mask`` to ``digit_rest``           -141.3  one select register drives 96 digit bits
``u_part_pipe0`` to ``op_data``            -127.8  combiner placed 460 um south of engine 0
power RAM 0 read to ``u_multiply.digit``   -124.0  RAM read 500 um from the multiplier
=========================================  ======  ==========================================

6. Not checked
--------------

Clocks were ideal, so paths between the engines and the ports read about
330 ps worse than they will behind a tree balanced to the engines. Of the
cells in the east gap after repair (5,059 in top_place_04, port buffers included),
the share that repair buffers take there was not analysed. No clock tree,
routing or congestion map was made, because placement is far from the
target.
