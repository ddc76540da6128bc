==========================================
TLSTX Transmit Engine: Specification
==========================================

1 Design
========

TLSTX is the TLS 1.3 transmit engine of one 200 Gb/s DPU port. It encrypts
record payload with AES-GCM (AES-128 or AES-256) while the record's TCP
segments are sprayed over four segment engines, and it returns each record's
tag after the last of its segments has been hashed. It is built in ASAP7 at
1.475 GHz (678 ps) at the SS corner (0.63 V, 100 C) as two levels. The ports,
registers and outcomes seen from outside are specified in ``doc/interface.rst``.

The names below are fixed, and the RTL, constraints and sign-off configurations
use them.

=================  ====================  ======================================
item               name                  value
=================  ====================  ======================================
top level          ``tlstx_top``         combiner, session and power tables,
                                         dispatch, APB, MBIST sequencing, port
                                         buffers
partition          ``tlstx_engine``      hardened once, placed four times as
                                         ``u_engine0`` to ``u_engine3``
core clock         ``clk``               678 ps in ``func``, 10 ns in ``shift``
APB clock          ``pclk``              10 ns, asynchronous to ``clk``
modes              ``func``, ``shift``   ``shift`` holds ``scan_en`` = 1 and
                                         ``test_mode`` = 1 by case analysis
resets             ``rst_n``,            active low, synchronized inside,
                   ``presetn``           synchronous reset of every control flop
sizing parameter   ``ROUND_STAGES``      R = 4, default of ``tlstx_engine`` and
                                         ``aes_ring``, never overridden
=================  ====================  ======================================

A record descriptor opens a record slot in the combiner. Segment descriptors
arrive on the engine's own port ``sd<n>``, and the dispatcher adds the
session's key, hash key H and salt. The engine's AES ring computes counter
keystream ahead of the data into a 64-entry FIFO. Plaintext beats are XORed
with keystream rotated to the segment's record offset. The ciphertext leaves
on ``ct<n>`` and is folded into a GHASH partial with the bytes outside the
segment masked to zero. The combiner multiplies the partial by a power of H
and adds it to the record's accumulator. A record's last segment is parked in
the engine's 8 KB buffer until the combiner returns the tag.

2 Function
==========

2.1 Record and tag
------------------

A record of ``len`` payload bytes (1 to 16,385) has n = ceil(len/16) blocks
C_1 to C_n, the last one zero-padded. With the 5-byte record header A padded
to one block (RFC 8446 section 5.2) and the length block L = 40 || 8·len
(NIST SP 800-38D section 7.1), the hash and the tag are

.. code-block:: text

   S = A·H^(n+2) + sum_{i=1..n} C_i·H^(n-i+2) + L·H
   T = E_K(J0) + S,   J0 = nonce || 0x00000001

where + is XOR and · the GF(2^128) product of NIST SP 800-38D section 6.3.
Record block i is encrypted with E_K(nonce || i+1).

2.2 Segments and partials
-------------------------

A segment covers record bytes [offset, offset + length) and record blocks a to
b, with a = floor(offset/16) + 1 and b = floor((offset + length - 1)/16) + 1.
The engine forms C'_i, the record-aligned ciphertext block i with every byte
outside the segment set to 0, and folds

.. code-block:: text

   Q = sum_{i=a..b} C'_i·H^(b-i+2)

The combiner adds Q·H^d with d = n - b, so each term becomes C'_i·H^(n-i+2),
the term of S for block i. The first-send segments of a record are disjoint
and cover it, and a block split between two segments has its bytes in C'_i of
one segment and zeros in the other's, so the C'_i of all segments sum to C_i by
linearity. The accumulator starts at A·H^(n+2) + L·H when the record opens,
and E_K(J0) is added when the segment at offset 0 delivers it. Once the
first-send bytes reach len, the accumulator holds T. The terms may arrive in
any order because addition commutes.

The largest record has n = 1,025, so n + 2 is at most 1,027 and d at most
1,024.

2.3 Power chain
---------------

The combiner holds, for every session, the ten powers H^(2^k), k = 0 to 9,
and multiplies by one of them for each set bit of the exponent. An exponent up
to 1,023 takes at most ten multiplies. An exponent e from 1,024 to 1,027 is
taken as 512 + 512 + (e - 1,024), which uses H^512 twice and at most four
multiplies. OPEN takes one chain for A·H^(n+2) and one multiply for L·H, so at
most eleven multiplies. HASH takes at most ten.

3 Segment engine
================

3.1 Engine units
----------------

The engine contains the units below. Cell estimates are for R = 4 and two
sub-stages a round, before scan and repair.

==============  ========  ================================================================
unit            estimate  function
==============  ========  ================================================================
``seg_ctrl``    3 k       context queue (two segments), counter blocks, E_K(J0) request
``aes_ring``    24 k      R unrolled round stages (``aes_round``, ``aes_sbox``,
                          ``aes_key_step``), two sub-stages each, two entry points
``ks_fifo``     1 k       64 x 128 keystream FIFO on two ``fakeregfile_64x64``, write
                          buffer, valid bits in flops
``xor_path``    3 k       intake, keystream rotation to the record offset, XOR, edge masks
``ghash_fold``  33 k      four interleaved Horner recurrences over one 4-stage
                          ``gf128_mul``, merge at the segment's end
``park_buf``    2 k       512 x 128 park buffer on two ``fakeram_256x128``, eight parked
                          segments with their tags, release on answer
``ct_out``      2 k       output stream, tag beat, TUSER
``eng_mbist``   1 k       March C- for the four engine macros
wrappers                  ``sram_sp_256x128``, ``sram_2p_64x64``, ``clock_gate``
==============  ========  ================================================================

The engine total is about 69,000 cells, against the planned 72,000.

3.2 Data path
-------------

The stages from a plaintext beat to its ciphertext beat are listed below. The
keystream window is filled from the FIFO ahead of the beat, so no memory read
lies on this path.

=====  =======  ===============================================================
cycle  stage    work
=====  =======  ===============================================================
1      intake   ``pt`` beat registered, byte order reversed (wiring)
2      align    two keystream blocks rotated by offset mod 16
3      xor      XOR, bytes beyond the segment's length cleared
4      out      ``ct`` register with skid buffer, TUSER
=====  =======  ===============================================================

The latency is therefore within the 8-cycle bound with margin for repair.
After the xor stage, ciphertext also goes to a realign register that rebuilds
record-aligned blocks C'_a to C'_b for ``ghash_fold``, one more block than
beats when the segment starts inside a block. A segment to be parked writes the
park buffer from the xor stage instead of ``ct``.

3.3 AES ring
------------

The ring holds R = 4 round stages of two register sub-stages each, so 8 slots
of about 400 bits (state 128, key state 256, round count, key size, FIFO
address, valid). A slot moves one sub-stage a cycle and goes round the ring in
8 cycles. The S-box is computed in the composite field GF((2^4)^2) and each
round is cut inside it, as in "High throughput rate AES algorithm structure
based on the pipelining and subpipelining", sections 1.2 and 2.2, here into
two sub-stages rather than the paper's six. The stages are unrolled rounds as
in its section 2.1, closed into a ring so that four stages serve all rounds.
The key step makes one round key a stage on the fly, with RotWord, SubWord and
Rcon, or SubWord alone on alternate AES-256 steps (FIPS-197 section 5.2).

Blocks enter at two points, the head (input of stage 1) and the input of stage
R/2 + 1 = 3. Both apply the initial AddRoundKey, and the last round skips
MixColumns. A block leaves after Nr stages. Nr = 10 and Nr = 14 are both 2
modulo 4, so a block that enters at one point leaves exactly at the other, and
no stage runs in bypass. A block may enter at a point in the cycle the slot
arriving there is free or is leaving. ``seg_ctrl`` issues at most one request a
cycle.

At most R·2 = 8 blocks are in the ring. An AES-256 block holds its slot 28
cycles and an AES-128 block 20, so the ring gives one block every 3.5 cycles at
AES-256 and every 2.5 cycles at AES-128. With R = 2 a block leaves at the point
where it entered, and R = 3 needs each key size on its own entry point, and
neither meets the rate (section 10.2).

3.4 Keystream FIFO and write buffer
-----------------------------------

Blocks of different key sizes leave the ring out of order (an AES-128 block
overtakes an AES-256 block that entered up to 7 cycles earlier). Every block
therefore gets its FIFO address when it enters, is written there when it
leaves, and is read in address order once its entry is valid. A valid bit is
set in the cycle after the write, so a read never meets the macro's old data
on a same-address collision. The E_K(J0) block takes a FIFO entry like any
other and is read out ahead of its segment's first keystream block.

The FIFO has one write port and two blocks can leave in one cycle. The write
buffer in front of it is sized from the following bound. Each of the 8 slots
leaves at most once in 20 cycles and at most two slots leave in a cycle. In any
window of W cycles, W at most 20, at most min(2W, 8) blocks leave while W are
written, so the excess peaks at 4 blocks for W = 4. Longer windows hold at most
8·ceil(W/20) exits, which is less than W for W above 20. The write buffer has
four entries, and the bench asserts that it never overflows.

3.5 GHASH fold
--------------

``gf128_mul`` is a 4-stage pipelined 128 x 128 carry-less multiplier with the
reduction by 1 + x + x^2 + x^7 + x^128. A Horner recurrence Y = Y·H^4 + X
waits 4 cycles for each product and takes a block only every fourth cycle, so ``ghash_fold`` runs four recurrences
interleaved, block j going to recurrence j mod 4, and takes one block a cycle.
When a segment's context is loaded, H^2, H^3 and H^4 are computed in the same
multiplier. At the segment's end, with Y_0 the recurrence that took the last
block and Y_1 to Y_3 the ones before it,

.. code-block:: text

   Q = (Y_3·H^3 + Y_2·H^2 + Y_1·H + Y_0)·H^2

which takes three independent multiplies and one more. A 1 KB segment folds in
about 64 cycles plus the merge, against 224 cycles of keystream, so the fold
never limits the rate.

3.6 Park buffer and output
--------------------------

The park buffer holds 512 beats in two ``fakeram_256x128`` and up to eight
parked segments. A segment to be parked waits, before any of its plaintext is
taken, until the buffer has room for all its beats and a free entry, and until
the engine's message queue has room for its messages. Space is allocated as a
ring of beats, and space that a release frees is reused once every older
parked segment has left too. Each
parked segment keeps its slot, beat range, TUSER fields, a request-sent flag
and, after its answer, the tag or the failure. ``ct_out`` sends a released
segment at the next packet boundary, oldest first, ahead of the next segment in
order, and appends the tag beat or sets the error flag.

The park buffers cannot deadlock while the DPU presents a record's last
first-send segment only after all its other first-send segments were accepted.
Suppose some parked segment is never answered, and take P, the earliest
accepted of them. The other segments of P's record were accepted before P. On
their engines, each can wait only for segments accepted before it, and those
wait for park space only behind parked segments accepted still earlier, which
are answered because P is the earliest that is not. So every other segment of
P's record is hashed, the record completes or fails, and P is answered.

4 Top level
===========

4.1 Top units
-------------

The top level contains the units below.

=================  ========  ========================================================
unit               estimate  function
=================  ========  ========================================================
``apb_regs``       2 k       APB3 slave, session staging, BIST and status registers
``cfg_cdc``        0.5 k     request and acknowledge toggles through ``sync_2ff``,
                             held data (qualified crossing), status copies
``session_table``  1 k       four ``fakeram_256x128`` read in one cycle (key 256,
                             H 128, salt 96, key size), valid flops
``key_power``      2 k       squares H nine times after a commit, writes H^(2^k)
                             into ten ``fakeram_256x128``
``seg_dispatch``   3 k       four ``sd<n>`` ports, round-robin session reads, checks,
                             context beats to each engine
``rec_open``       1 k       ``rd`` port, slot open, OPEN request
``combiner``       14 k      message intake from four engines, 1,280-bit power read,
                             128 x 32 digit-serial multiplier, accumulator
                             read-modify-write, completion, answers
``top_mbist``      2 k       March C- for the sixteen top macros, engine sequencing
port buffers       1 k       a buffer at each top-level port, added by the flow
=================  ========  ========================================================

The top total is about 26,500 cells, against the planned 29,000.

4.2 Dispatch and record open
----------------------------

``rec_open`` accepts a record descriptor, sets the slot's open flop (failed
when the session is invalid or len is out of range), writes {seq_lo, len,
bytes_covered = 0} into the record control macro and queues OPEN for the
combiner. ``rd_ready`` stays 0 until OPEN has written the accumulator.

``seg_dispatch`` takes the four ``sd<n>`` ports round-robin. For each segment
it reads the session table and the record control macro (in a cycle the
combiner leaves it free) and checks the rules of section 6.1 of the interface
specification. It then sends the five context beats with the reject and failed
flags. A segment whose slot is still being opened waits until OPEN's
accumulator write, so no partial of a record can reach the combiner before its
header and length terms.

4.3 Combiner
------------

The combiner runs one operation at a time, with no overlap of
read-modify-writes. Its operations are OPEN from ``rec_open`` and J0, HASH,
TAGREQ and REJECT from the engines, taken round-robin and in order per engine.
The steps of an operation are listed below.

====  =========================================================================
step  work
====  =========================================================================
1     read record control, accumulator and the ten power tables of the
      session in one cycle, and the slot's state flops
2     register the 1,280 power bits and the two words
3     chain the needed powers through the 128 x 32 digit-serial multiplier,
      4 cycles a multiply, at most ten (eleven for OPEN)
4     add the product (or E_K(J0)) to the accumulator, add the length to
      bytes_covered
5     write accumulator and record control, set done when bytes_covered
      reaches len or more, broadcast an answer if one is due
====  =========================================================================

The rules are as follows. HASH and J0 of a slot that is closed, failed or done
are dropped. REJECT of an open slot that is not done sets failed and answers a
held tag request with the failure. TAGREQ of a done slot is answered with the
tag at once, of a failed or closed slot with the failure at once, and
otherwise sets tag_pending. Completion sets done and answers a held request.
Opening a slot again leaves tag_pending as it was, so a parked segment of a
replaced record is released by the new record's answer.

4.4 Session commit and key powers
---------------------------------

A commit crosses from ``pclk`` as a request toggle with held data, and the
acknowledge toggle returns through ``sync_2ff``. The core clears the session's
valid flop, writes the session table, squares H nine times in ``key_power``
and writes the ten power tables, then sets the valid flop and acknowledges.
Session table writes take cycles without a dispatch read, and power writes
cycles without a combiner read. The valid flops and the slot flops (open,
failed, done, tag_pending) are reset flops, so no reset or half-finished commit
can leave a session valid with stale tables.

5 Memories
==========

The design uses the 32 macros below. Every macro has a typical-only Liberty
view, so its timing carries the 10% derate and every figure that rests on it is
an estimate.

==================  =====================  ======  =====  ==============  ========
use                 macro                  level   count  size (um)       area um2
==================  =====================  ======  =====  ==============  ========
keystream FIFO      ``fakeregfile_64x64``  engine  2 x 4  8.36 x 28.0     234
park buffer         ``fakeram_256x128``    engine  2 x 4  16.72 x 84.0    1,404
session table       ``fakeram_256x128``    top     4      16.72 x 84.0    1,404
key powers          ``fakeram_256x128``    top     10     16.72 x 84.0    1,404
accumulator         ``fakeram_256x128``    top     1      16.72 x 84.0    1,404
record control      ``fakeram_256x64``     top     1      16.72 x 42.0    702
==================  =====================  ======  =====  ==============  ========

Macro clock-to-output is 218 ps, 240 ps with the derate, so read data is
registered or has less than about 250 ps of logic behind it. The shipped
Verilog model of ``fakeregfile_64x64`` does not match its LEF, so the project
keeps its own model with separate read and write clocks and the write mask.

6 Floorplan
===========

6.1 Outline
-----------

The outline is 2:1 with its long side north to south. Over an engine the top
level has only M7 for signals, and M7 is vertical, so no top-level signal can
cross an engine west to east. The four engines are therefore stacked north to
south on the east side, each with its west edge facing the top column and its
east edge a channel's width from the die's east edge. The top's logic and
macros fill a column on the west side. Plaintext enters at the west and
crosses the top column on M6 over the macros. Ciphertext leaves each engine's
east edge into a column of port buffers.

.. code-block:: text

               north: rd_*, sd0_* .. sd3_*
           +-------------+-----------------------------+
           | session x4  | engine 0                    |
           | pow x4      |                             |
           |-------------+-----------------------------|
    pt0..3 | pow x4      | engine 1                    | ct0..3
           | [keep-out]  |                             |
           | combiner    |-----------------------------|
           | pow x2      | engine 2                    |
           | acc ctl     |                             |
           |-------------+-----------------------------|
           | dispatch    | engine 3                    |
           | apb mbist   |                             |
           +-------------+-----------------------------+
               south: apb_*, pclk, presetn, clk, rst_n, test_mode, scan_*

6.2 Macros and channels
-----------------------

Every macro is placed R0, MX, MY or R180, never turned by 90 degrees, because its
pins and supply straps are on M4, which is horizontal. The macro pins are on
its west edge, and each macro faces its pin edge to a channel. The 84 um macros
set the least height of an engine and fit the top column four abreast. Channels
between hard objects are at most 12 um.

6.3 Keep-out
------------

The keep-out is a 40 um square with a placement blockage and signal-routing
blockages on M1 to M7. Its centre lies midway between two adjacent bump sites
of the westmost bump column, the pair nearest half the die's height, and those
two bumps (one VDD, one VSS) feed the process monitor. No core-grid metal
enters the square or touches the monitor's pads, and a ring on M8 and M9
carries the core grid round it. The combiner sits beside it.

6.4 Pins
--------

Pins are placed by side as listed below. Engine pins are all on the engine's
west edge except ``ct_*``, which are on its east edge.

=====  ========================================================================
side   top-level ports
=====  ========================================================================
west   ``pt<n>_*``, each engine's group at that engine's height
east   ``ct<n>_*``, each engine's group at that engine's height
north  ``rd_*``, ``sd<n>_*``
south  ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ========================================================================

Engines use M1 to M6 and the top M1 to M7. M8 and M9 carry only power.

7 Clocking and reset
====================

7.1 Clocks
----------

The clocks are listed below. Timing is signed off at the slow and fast corners
with 20 ps setup and 8 ps hold uncertainty and a 5% derate.

=====  ======  =======  ========  =============================================
clock  mode    period   source    reaches
=====  ======  =======  ========  =============================================
clk    func    678 ps   port      engines, top core units, macros
clk    shift   10 ns    port      every ``clk`` scan flop
pclk   both    10 ns    port      ``apb_regs``, ``pclk`` side of ``cfg_cdc``
=====  ======  =======  ========  =============================================

Each engine has its own clock tree. The top's tree balances its flops and
macros to the engines' insertion delay. Clock gates (``clock_gate`` around
``ICGx1_ASAP7_75t_R``) gate the context, GHASH and descriptor register banks
and the APB staging bank, with the test enable on ``scan_en``.

7.2 Crossings
-------------

Every signal entering the other domain goes through ``sync_2ff`` or
``reset_sync``, as listed below.

=========================  ==========  ========================================
signal                     direction   scheme
=========================  ==========  ========================================
commit and BIST request    pclk > clk  toggle through ``sync_2ff``, held data
                                       sampled after the toggle
acknowledge                clk > pclk  toggle through ``sync_2ff``
status copies              clk > pclk  toggle handshake, held data
``rst_n``                  both        ``reset_sync`` into each domain
``presetn``                both        ``reset_sync`` into each domain
=========================  ==========  ========================================

7.3 Resets
----------

Each reset is synchronized into its own domain and into the other one, so a
reset of either domain clears both sides of the crossing. ``reset_sync`` has
two flops with no asynchronous reset, because ASAP7 scan flops have none, and
``test_mode`` bypasses it. Each engine's ``rst_n`` comes from a top flop and is
registered once in the engine. While the core is in reset, APB writes that
need the core get PSLVERR. The minimum length of 8 ``pclk`` periods covers the
two-flop synchronizer into ``pclk``, the core's longest pipeline and the
clearing of a toggle caught in flight.

8 Test
======

Scan uses ``SDFH`` flops, stitched by location after synthesis. The chains are
listed below. The engines' chains reach top-level ports.

==============  ======  ========================================================
level           chains  ports
==============  ======  ========================================================
each engine     16      ``scan_in[16e+15:16e]``, ``scan_out[16e+15:16e]``
top, ``clk``    6       ``scan_in[69:64]``, ``scan_out[69:64]``
top, ``pclk``   2       ``scan_in[71:70]``, ``scan_out[71:70]``
==============  ======  ========================================================

MBIST runs March C- on all 32 macros through ``mbist_march`` sequencers, one a
macro, all in parallel. ``top_mbist`` tests the sixteen top macros and starts
each engine's ``eng_mbist`` with a one-cycle ``bist_start``. It is started and
read through APB, refused unless the design is idle, and leaves every session
and slot invalid.

9 Power grid and IR
===================

Bumps sit on a 50 um grid centred on the die, about five columns and ten rows,
VDD where the column and row indices sum to an even number and VSS elsewhere.
Each bump feeds the M9 straps under a 16 um pad. M8 and M9 carry only power.
The engines' grid ends in M6 pins, and the top's M7 straps join them. The grid
is denser beside the keep-out, where two bumps are missing.

The requirement is a static drop within 3% per rail at 1.25 times the peak
workload's power. Static drop scales with current, so this is 3% / 1.25 = 2.4%
at peak power. The drops of the levels add, so the share is split as below.

============================  =====  ==========================================
path                          share  limit key
============================  =====  ==========================================
inside an engine              0.5%   ``ir_drop_pct`` of ``tlstx_engine``
bumps to engine pins and top  1.9%   ``ir_drop_pct`` of ``tlstx_top``
============================  =====  ==========================================

Macros count 3.2 mW (256x128), 1.8 mW (256x64) and 1.4 mW (64x64) on top of
their Liberty power. The peak workload is four engines at full rate, AES-256,
random payload and 1 KB segments.

10 Derivations
==============

10.1 Period budget
------------------

Of the 678 ps period, 20 ps of setup uncertainty and 15 ps of skew leave
643 ps for clock-to-output, logic and setup. The 5% derate leaves 643 / 1.05 =
612 ps of delay before derating, and ``SDFHx1`` clock-to-output plus setup at SS is
about 97 ps, so about 515 ps of logic remains. An AES round is about 25
XOR-class levels and is split in two sub-stages. A 128 x 32 digit step and each
``gf128_mul`` stage fit one cycle. The streams have 270 ps outside the die, the
descriptors 340 ps and APB 4.5 ns of its 10 ns.

10.2 Throughput
---------------

The requirement is four engines each taking an AES-256 block every fourth
cycle, 4 x 128 bits / 4 cycles x 1.475 GHz = 188.8 Gb/s. Every record costs
one extra ring block for E_K(J0), and a segment at an offset that is not a
multiple of 16 costs one more. A ring with one entry point gives a block every
ceil(14/4) = 4 cycles and falls to 188.8 x 64/65 = 185.9 Gb/s on 1 KB records.

The two-entry ring gives a block every 3.5 cycles, 4 x 128 / 3.5 x 1.475 =
215.77 Gb/s raw. A 1 KB record sent as one unaligned segment takes 66 ring
blocks, and 4 x 8,192 bits / (66 x 3.5 cycles) x 1.475 GHz = 209.2 Gb/s, which
is 11% over the requirement. The data path takes one beat a cycle, 188.8 Gb/s
an engine, so the ring sets the rate. R = 3 has six slots, one AES-256 block
every 4.67 cycles at best (161.8 Gb/s), so R = 4 is the only accepted value
that meets the rate. The sign-off goal is ``bench_throughput_gbps`` of at least
188.5.

10.3 Keystream FIFO depth
-------------------------

A 1 KB segment is 64 blocks, or 224 cycles of AES-256 keystream. The 64-entry
FIFO holds a whole segment ahead, so the ring keeps running while a segment's
plaintext waits, and a segment's beats find their keystream ready.

10.4 Park buffer
----------------

The largest segment that may end a record is 8,192 bytes, which is 512 beats,
or two ``fakeram_256x128``. A longer record-ending segment is rejected at
dispatch, so it cannot hold the engine.

10.5 Combiner load
------------------

At 1 KB segments each engine finishes a segment every 224 cycles, so the
combiner receives one partial every 56 cycles on average. A HASH needs at most
ten multiplies, 40 cycles, plus its read and write. An OPEN needs at most 44
cycles of multiplies but comes once a record, and with one-segment records
d = 0 and n + 2 = 66 need no multiply for the HASH and three for the OPEN.

10.6 Area and outline
---------------------

The sizes below are first estimates and are fixed at RTL freeze from the scan
netlist's area. Utilization is cell and macro area over the area open to them,
so the engines' footprints and the keep-out are excluded at the top.

======  =========  ==========  ===========  =========  =========================
level   cells um2  macros um2  utilization  area um2   outline
======  =========  ==========  ===========  =========  =========================
engine  11,200     3,276       63%          22,900     176 x 130 um
top     4,000      21,762      62%          41,600     column about 85 um wide,
                                                       plus the keep-out
die                                         135,000    265 x 530 um
======  =========  ==========  ===========  =========  =========================

Four engines take 520 um of height, which sets the die's long side. The die of
about 135,000 um2 is four engines, the top column, the 1,600 um2 keep-out and
channels.

11 Engine port budgets
======================

The engine's port budgets derive from the top's budgets and the wire across
the top column. Plaintext reaches an engine through a BUFx4 port buffer and
about 90 um of M6 across the top column, and ciphertext reaches the port
buffers a channel away from the engine's east edge. The interfaces to top
units (``ctx``, ``part``, ``tag``, ``bist``, ``idle``, ``rst_n``) run between
an engine flop and a top flop over up to 250 um of buffered wire, so each side
gets half the period. The budgets below are estimates until the top's
floorplan run gives the wire lengths, and the top's flat timing run confirms
them. They are set in ``constraints/tlstx_engine.func.sdc``.

=================================  ========  ==================================
engine ports                       budget    derivation
=================================  ========  ==================================
``pt_*`` in, ``pt_tready`` out     330 ps    270 ps outside the die, about
                                             60 ps of buffer and M6 wire
``ct_*`` out, ``ct_tready`` in     300 ps    270 ps outside the die, about
                                             30 ps to the port buffers
top-unit interfaces                339 ps    half of the 678 ps period
=================================  ========  ==================================

12 Sign-off
===========

Each level has ``signoff/<level>.toml``, which includes the locked
``signoff/<level>.limits.toml``. Both levels are signed off in the modes
``func`` and ``shift``. The engine is tested where it stands, by the top's
bench. The limits are listed below by their keys.

=================================  ==========================  ==================
key                                ``tlstx_engine``            ``tlstx_top``
=================================  ==========================  ==================
``cells``                          144,000                     58,000
``timing.clock`` clk               678 ps func, 10 ns shift    same
``timing.clock`` pclk                                          10 ns
``uncertainty_ns``                 8 ps hold, 20 ps setup      same
``timing.port`` pt*, ct*                                       270 ps, BUFx4, 4 fF
``timing.port`` rd_*, sd*                                      340 ps, BUFx4, 8 fF
``timing.port`` apb_*                                          4.5 ns, BUFx4, 8 fF
``ir_drop_pct``                    0.5                         1.9
``routing`` top and supply layer   M6, M6                      M7, M9
``power.macro_mw``                 256x128 3.2, 64x64 1.4      256x128 3.2,
                                                               256x64 1.8
goal ``bench_throughput_gbps``                                 at least 188.5
goal ``bench_max_latency_cycles``                              at most 8
=================================  ==========================  ==================

The top's bench prints ``FIGURE throughput_gbps`` from its sustained workload
and ``FIGURE latency_cycles``, the most cycles seen on segments that are not
parked. The limit applies to the most over all runs.

The project's own scripts cover what the sign-off command does not measure.

* A scan shift simulation through every chain of both levels.
* A four-state simulation in which no control output is unknown after reset.
* Flat timing across the hierarchy, on each level's final netlist and
  parasitics.
* A check of the placed design and the flow's settings against the floorplan
  and scan targets (utilization, keep-out, pin sides, macro orientation,
  channels, chains, routing layers, SLVT share of at most 32%).
* The slew at every pin of the clock tree, at each corner and mode, against
  the SDC's clock-path limit.

Until sign-off passes, each miss stands in ``signoff/pending`` with its figure.
Measured figures are recorded in ``runs/``.

13 Protocol model findings
==========================

The Murphi models in ``model/`` check the message protocol between
descriptors, engines and the combiner for slot ownership, the data added to
each accumulator, the order of messages and answers, and deadlock.
