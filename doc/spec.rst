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
                                         dispatch, APB, MBIST sequencing,
                                         engine stages, port buffers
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

RTL freeze is declared on the RTL of commit 26d9716, which has not changed
since. The outline, the engine's size and the bump grid of section 10.6 are
computed from its scan netlist. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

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
multiplies. OPEN computes (A·H^(n+1) + L)·H, a chain to the exponent n + 1
followed by one multiply by H, so it takes at most eleven multiplies. HASH
takes at most ten.

3 Segment engine
================

3.1 Engine units
----------------

The engine contains the units below. Their sizes are given in section 10.6.

==============  ================================================================
unit            function
==============  ================================================================
``seg_ctrl``    two context banks of five beats, each beat behind its own clock
                gate, counter blocks, E_K(J0) request, hand-off to the data path
``aes_ring``    R unrolled round stages (``aes_round``, ``aes_sbox``,
                ``aes_key_step``), three sub-stages each, two entry points
``ks_fifo``     64 x 128 keystream FIFO on two ``fakeregfile_64x64``, seven-entry
                write buffer, valid bits in flops, three-entry read queue
``xor_path``    keystream rotation to the record offset, intake, XOR, edge masks,
                record-aligned hash blocks
``ghash_fold``  four interleaved chains over one 4-stage ``gf128_mul``
``park_buf``    512 x 128 park buffer on two ``fakeram_256x128``, four parked
                segments, each with its own tag register, release on answer
``part_out``    message queue of four segments, J0, HASH, TAGREQ and REJECT in
                order
``ct_out``      direct queue, merge of released segments, output register and
                skid, tag beat, TUSER
``eng_mbist``   March C- for the four engine macros
wrappers        ``sram_sp_256x128``, ``sram_2p_64x64``, ``clock_gate``
==============  ================================================================

3.2 Data path
-------------

The stages from a plaintext beat to its ciphertext beat are listed below. The
keystream of each beat is rotated to the record offset ahead of time and waits
in a two-entry beat queue, so no memory read and no rotation lies on this path.

=====  =======  ===============================================================
cycle  stage    work
=====  =======  ===============================================================
1      intake   ``pt`` beat registered with its byte order reversed (wiring),
                beside its keystream from the beat queue
2      xor      XOR, bytes beyond the segment's length cleared
3      queue    direct queue of ``ct_out``
4      out      ``ct`` register with skid buffer, TUSER
=====  =======  ===============================================================

The bench measures 4 cycles on every run (commit 03f8b21), inside the 8-cycle
bound. After the xor stage, ciphertext also goes to a realign register that
rebuilds record-aligned blocks C'_a to C'_b for ``ghash_fold``, one more block
than beats when the segment starts inside a block. A segment to be parked
writes the park buffer from the xor stage instead of ``ct``.

3.3 AES ring
------------

The ring holds R = 4 round stages of three register sub-stages each, so 12
slots of about 400 bits (state 128, key state 256, round count, key size, FIFO
address, valid). A slot moves one sub-stage a cycle and goes round the ring in
12 cycles. The S-box is computed in the composite field GF((2^4)^2), and each
round is cut inside it, as in "High throughput rate AES algorithm structure
based on the pipelining and subpipelining", sections 1.2 and 2.2, here into
three sub-stages rather than the paper's six. The sub-stages are listed below.

=========  ====================================================================
sub-stage  work
=========  ====================================================================
1          input basis change into GF((2^4)^2) and the norm (12 bits a byte
           registered)
2          GF(2^4) inverse of the norm and the GF(2^4) products, giving the
           inverse still in the composite basis (8 bits a byte registered)
3          output basis change with the affine map, ShiftRows, MixColumns
           (skipped in the last round) and AddRoundKey
=========  ====================================================================

The stages are unrolled rounds as in the paper's section 2.1, closed into a
ring so that four stages serve all rounds. The key step makes one round key a
stage on the fly, with RotWord, SubWord and Rcon, or SubWord alone on
alternate AES-256 steps (FIPS-197 section 5.2), and is cut alongside the
round.

The first placement, with two sub-stages a round, missed the period by 85 ps.
Of 507 failing endpoints, 503 ended in the second sub-stage, which held the
second half of the inversion, the output basis change, ShiftRows, MixColumns
and AddRoundKey, about 550 ps of logic against the 515 ps a stage holds
(runs/engine_place_01.rst). With three sub-stages each takes about 337 ps at
synthesis, and the same placement closed at +9.3 ps.

Blocks enter at two points, the head (input of stage 1) and the input of stage
R/2 + 1 = 3. Both apply the initial AddRoundKey. A block leaves after Nr
stages. Nr = 10 and Nr = 14 are both 2 modulo 4, so a block that enters at one
point leaves exactly at the other, and no stage runs in bypass. A block may
enter at a point in the cycle the slot arriving there is free or is leaving.
``seg_ctrl`` issues at most one request a cycle.

A block takes 30 cycles from entry to exit at AES-128 and 42 at AES-256. At
most 12 blocks are in the ring, so the ring gives one block every 3.5 cycles
at AES-256 and every 2.5 cycles at AES-128, R/Nr blocks a cycle as with two
sub-stages. With R = 2 a block leaves at the point where it entered, and R = 3
needs each key size on its own entry point, and neither meets the rate
(section 10.2).

3.4 Keystream FIFO and write buffer
-----------------------------------

Blocks of different key sizes leave the ring out of order (an AES-128 block
overtakes an AES-256 block that entered up to 11 cycles earlier). Every block
therefore gets its FIFO address when it enters, is written there when it
leaves, and is read in address order once its entry is valid. A valid bit is
set at the edge that writes the entry, so the earliest read comes a cycle later
and never meets the macro's old data on a same-address collision. The E_K(J0)
block takes a FIFO entry like any other and is read out ahead of its segment's
first keystream block.

The FIFO has one write port, and two blocks can leave in one cycle. The write
buffer in front of it is sized from the following bound. Each of the 12 slots
leaves at most once in 30 cycles, and at most two slots leave in a cycle. In a
window of L cycles, at most min(2L, 12·ceil(L/30)) blocks leave while L are
written, so the excess min(2L, 12·ceil(L/30)) - L peaks at 6 blocks for L = 6
and is negative from L = 30 on. An exit is captured into the buffer before it
is written, which takes one more entry. The write buffer therefore has seven
entries, and an assertion in ``ks_fifo`` checks on every bench run that it
never overflows.

3.5 GHASH fold
--------------

``gf128_mul`` is a 4-stage pipelined 128 x 128 carry-less multiplier built
from nine 32 x 32 carry-less products by two levels of Karatsuba, with the
reduction by 1 + x + x^2 + x^7 + x^128. A chain that waits for its own product
takes a block only every fourth cycle, so ``ghash_fold`` runs four chains
interleaved and weights each block ahead by the distance to the segment's end.
For a segment of m blocks X_0 to X_(m-1), block j goes into chain j mod 4 as

.. code-block:: text

   chain = (chain + X_j)·H^e,   e = min(4, m - j)
   Q     = (chain_0 + chain_1 + chain_2 + chain_3)·H

Each chain then holds the terms X_j·H^(m-j), so Q is the sum of X_j·H^(m-j+1),
the partial of section 2.2. The exponent needs the distance to the last block,
so up to three blocks wait in a buffer until a fourth arrives or the last one
is seen. When a segment's hash key is loaded, H^2, H^3 and H^4 are computed in
the same multiplier, and the first three blocks may arrive meanwhile. The fold
takes one block a cycle, and once H^4 is ready Q follows at most 13 cycles
after the last block. A 1 KB segment folds in about 77 cycles against 224
cycles of AES-256 keystream, so the fold never limits the rate.

3.6 Park buffer and output
--------------------------

The park buffer holds 512 beats in two ``fakeram_256x128`` and up to four
parked segments. A segment to be parked waits, before any of its plaintext is
taken, until the buffer has room for all its beats and a free entry, and until
the engine's message queue has room for its messages. An entry is free as soon
as its segment has left. Space is allocated as a ring of beats, and space that
a release frees is reused once every older parked segment has left too, so a
segment can wait for space that a younger segment has already given up. Each
parked segment keeps its slot, beat range,
TUSER fields, a request-sent flag and, after its answer, the tag or the
failure in its own register. ``ct_out`` sends a released segment at the next
packet boundary, once every direct beat already taken in has left, ahead of
the next segment in order, and appends the tag beat or sets the error flag.
Segments released by one answer leave in acceptance order. Those of different
answers can leave in either order, because the buffer starts reading a
released segment as soon as its reader is free, before the packet boundary.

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

The top level contains the units below. Their sizes are given in section 10.6.

=================  ============================================================
unit               function
=================  ============================================================
``apb_regs``       APB3 slave, session staging, held bank, BIST and status
                   registers
``cfg_cdc``        request and acknowledge toggles through ``sync_2ff``, held
                   data (qualified crossing), status mirror, event counters
``session_table``  four ``fakeram_256x128`` read in one cycle (key 256, H 128,
                   salt 96, key size), valid flops
``key_power``      commit sequencer, squares H nine times after a commit and
                   writes H^(2^k) into ten ``fakeram_256x128``
``seg_dispatch``   four ``sd<n>`` ports, round-robin checks, its own copy of
                   the slot flags, context beats to each engine
``rec_open``       ``rd`` port behind two one-entry stages (``u_rd_pipe``,
                   ``u_rd_stage``), session check, OPEN request, AAD and
                   length blocks
``combiner``       message intake from four engines, 1,280-bit power read,
                   two-stage 128 x 32 digit-serial multiplier, accumulator
                   read-modify-write, completion, answers
``top_mbist``      March C- for the sixteen top macros, engine sequencing
engine stages      per engine ``u_ctx_feed<n>``, ``u_ctx_pipe<n>``,
                   ``u_part_pipe<n>``, ``u_tag_stage<n>``,
                   ``u_status_stage<n>`` (section 4.5)
port buffers       a buffer at each top-level port, added by the flow
=================  ============================================================

Each top unit registers the synchronized core reset in a flop of its own, and
each engine's reset comes from a flop of its own (``engine_rst_n``), so no
reset net spans the die. The BIST controllers of the session and power tables
take the reset through a flop beside their macro.

4.2 Dispatch and record open
----------------------------

``rec_open`` accepts a record descriptor, reads the session's valid flop
(the record opens failed when the session is invalid) and queues OPEN for the
combiner with the AAD and length blocks. OPEN writes {seq_lo, identity, len,
bytes_covered = 0} into the record control macro and the initial value into
the accumulator, and the combiner sets the slot's flops one cycle later.
``rd_ready`` stays 0 until OPEN has written the accumulator. The length field
is not range-checked.

``seg_dispatch`` takes the four ``sd<n>`` ports round-robin and checks one
segment at a time over four cycles. For each segment it reads the session
table and the record control macro in a cycle the combiner leaves the macro
free, and checks the rules of section 6.1 of the interface specification. It
keeps its own copy of the open and failed flags, which follows the combiner's
updates one cycle later, and selects a slot's flags in two steps, sixteen by
the low slot bits and then one by the high bits. It then sends the five
context beats. Beat 4 carries the reject and failed flags, the identity of
the slot's opening as read from record control (section 4.3), and a quiet flag
for a segment rejected because its slot is not open, which then sends no
REJECT. A segment of an invalid session gets an all-zero key, H and salt at
AES-128.

An OPEN is pending from the cycle after its ``rd`` transfer until it has
finished, and a record descriptor is taken only while none is. Each
descriptor register has a flag that is set when its descriptor is accepted
while an OPEN is pending and cleared when the OPEN finishes, so it marks the
descriptors accepted after the ``rd`` transfer. A flagged descriptor whose
slot equals the slot of the pending OPEN belongs to the new record and waits
in the dispatcher until OPEN's write, so no partial of a record can reach the
combiner before its header and length terms. It is issued no earlier than
three cycles after OPEN's write, so the dispatcher's flag copy is current
when it is read.

An unflagged descriptor of that slot was accepted in the cycle of the
transfer or earlier and is checked against the previous record, as the
interface specification requires in section 3.3. While one is still in its
register, the dispatcher raises ``open_hold`` and the combiner defers the OPEN
(section 4.3). The slot compares and ``open_hold`` are registered, and
``open_hold`` is current three cycles after the transfer, well before OPEN
can reach the combiner's decide step. A descriptor leaves its register only
after it has read record control and the flags, so it has read them before
OPEN's write.

4.3 Combiner
------------

The combiner runs one operation at a time, with no overlap of
read-modify-writes. Its operations are OPEN from ``rec_open`` and J0, HASH,
TAGREQ and REJECT from the engines, taken round-robin and in order per engine.
The source is chosen one cycle before the message is taken, because
``part_valid`` arrives late. The steps of an operation are listed below.

====  =========  ===============================================================
step  name       work
====  =========  ===============================================================
1     take       register the message and the slot
2     read       read record control, the accumulator and the ten power tables
                 of the session in one cycle, and select sixteen of the slot's
                 flags by the low slot bits
3     capture    register the 1,280 power bits and the two words, select the
                 slot's flags by the high slot bits
4     decide     drop, answer or choose the exponent
5     chain      chain the needed powers through the 128 x 32 digit-serial
                 multiplier, 5 cycles a multiply, at most ten (eleven for OPEN)
6     add        add the product (or E_K(J0)) to the accumulator, add the
                 length to bytes_covered
7     write      write accumulator and record control, set done when
                 bytes_covered reaches len or more, broadcast an answer if one
                 is due
====  =========  ===============================================================

Flag updates are registered and applied one cycle after the write, and the
next operation reads the flags no earlier than three cycles later.

The rules are as follows. J0 and HASH are dropped when the slot is closed,
failed or done, or when the identity they carry differs from the slot's (a
message of a record that has since been replaced). REJECT of an open slot that
is not done and carries the slot's identity sets failed and answers a held tag
request with the failure, and is dropped otherwise. TAGREQ of a done slot is
answered with the tag at once, of a failed or closed slot with the failure at
once, and otherwise sets tag_pending. Completion is bytes_covered >= len, so
overlapping first sends cannot hang a record, and it sets done and answers a
held request. OPEN of a slot whose tag_pending is set broadcasts the failure
for it and clears the bit, also when the OPEN is deferred, so a parked segment
of the replaced record never waits for the OPEN.

Every opening of a slot has a two-bit identity, held in bits [31] and [15] of
the record control word. The dispatcher sends it in context beat 4, and the
engine returns it with every message of the segment. An OPEN of an open slot
takes the slot's identity plus one, modulo four, and an OPEN of a closed slot
takes identity 0.

The combiner keeps a table of 48 entries, one for each segment that still owes
a HASH or REJECT, holding the segment's slot and identity. The dispatcher
reports such a segment one cycle after its verdict, and the combiner frees
one entry of the message's slot and identity two cycles after taking it. In
the capture step of every operation the table is searched for entries of the
operation's slot, by identity. An OPEN whose new identity is held by an entry
of its own slot, or that meets ``open_hold`` (section 4.2), ends at the
decide step without a write and is deferred. ``rec_open`` sends it again at
once, and the retries take their turn in the round-robin with the engines.
Entries of other slots never defer an OPEN.

A message's identity therefore never equals that of a later opening of its
slot. Take a message of opening k of a slot. Openings k + 1 to k + 3 take the
other three identities, and opening k + 4 takes the message's identity again.
The message's segment was checked before the write of opening k + 1 and
counted within six cycles of its check, and the search of opening k + 4
comes at least two whole OPEN operations later, so opening k + 4 is deferred
until the message has been taken. A segment counted after a search carries
the slot's present identity, never the new one. J0 needs no entry, because
the engine sends it before its segment's HASH, and TAGREQ carries no identity
check. An OPEN thus waits for a message only in this case, which rule 8 of
interface section 7 lets the DPU avoid. Under rule 2 it arises only for a
record that failed, or whose record-ending segment was never presented,
while a segment of it that owes a HASH or REJECT still waits for plaintext.

At most eleven counted segments can be on their way per engine (the
dispatcher's bank, the context stages, two engine context registers, four in
the message queue and three whose messages are in the message register or the
part stage), 44 for four engines. The dispatcher starts no segment check
while more than 44 entries are taken, and at most two more segments are
counted after that decision, so the table cannot overflow even if the bound
did not hold. Assertions in simulation check that the count never exceeds 44
and that every HASH or REJECT taken finds its entry.

4.4 Session commit and key powers
---------------------------------

A commit crosses from ``pclk`` as a request toggle with held data, and the
acknowledge toggle returns through ``sync_2ff``. In the cycle the synchronized
toggle arrives, the command fields and the held key, H and salt are copied into
core flops, and the command starts a cycle later, so only those flops are timed
against ``pclk`` registers. Without this capture a top placement missed by
52 ps on paths from the held command through the decode into
``seg_dispatch`` (commit 9cfba6a). ``key_power`` takes priority over new
reads once a combiner operation that already holds power data is finished. It
clears the session's valid flop, writes the session table and H into the
first power table, writes one power a cycle after, then sets the valid flop.
The acknowledge waits for one complete status transfer taken after the
command, so STATUS shows the result when commit_busy drops. The valid flops
and the slot flops (open, failed, done, tag_pending) are reset flops, so no
reset or half-finished commit can leave a session valid with stale tables.

4.5 Engine stages
-----------------

Every interface between the top units and an engine passes one register stage,
instantiated per engine so that the floorplan can hold it beside the engine
pins that it serves. The stages are listed below.

=====================  ===============  ======  ===============================
instance               kind             bits    adds
=====================  ===============  ======  ===============================
``u_ctx_feed<n>``      ``stream_pipe``  128     1 cycle on ``ctx``, beside the
                                                dispatcher
``u_ctx_pipe<n>``      ``stream_pipe``  128     1 cycle on ``ctx``, full rate
                                                through a two-entry FIFO
``u_part_pipe<n>``     ``stream_pipe``  204     1 cycle on ``part`` (data and
                                                76-bit info)
``u_tag_stage<n>``     ``reg_stage``    139     1 cycle on the tag broadcast
                                                and ``bist_start``
``u_status_stage<n>``  ``reg_stage``    6       1 cycle on ``bist_done``,
                                                ``bist_fail`` and ``idle``
``u_error_stage<n>``   ``reg_stage``    1       1 cycle on the error event
                                                tapped at ``ct<n>``
=====================  ===============  ======  ===============================

A tag request therefore reaches the combiner one cycle later and its answer
reaches the engines one cycle later than without stages. Each
``stream_pipe`` reports busy for three cycles after its last beat leaves, so
no message falls between two idle reports. The stages were added after the
top placement of commit 9cfba6a missed by up to 459 ps, together with the local
resets, the two-stage multiplier and the two-step flag reads (commit 03f8b21). The bench
passes all runs with them at 214.5 Gb/s and 4 cycles of latency (commit
03f8b21).

The context crosses up to 300 um between the dispatcher and the southern
engines, which placement 07 missed by 120 ps with one stage, so the context
passes two stages (``u_ctx_feed<n>`` beside the dispatcher). The record
descriptor likewise passes two one-entry stages on its way from the north edge
to ``rec_open`` (107 ps short with one). Each of the two takes a descriptor
only while the next one is empty, so at most one descriptor is on its way, and
a descriptor held in either stage counts as a pending OPEN for the
dispatcher's slot check. The bench passes all runs with both at 214.2 Gb/s
and 4 cycles of latency.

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
south on the east side, abutting one another, each with its west edge facing
the top column and its east edge 6 um from the die's east edge. The stack
keeps 1.5 um from the die's north and south edges, because every top wire to
the ciphertext side east of the engines passes there. The top's macros stand in four lanes on the west
side, each lane with a channel on its pin side. Plaintext enters at the west
and crosses the top column on M6 over the macros. Ciphertext leaves each
engine's east edge into a column of port buffers. The placed arrangement is
sketched below (top placements 15 to 26).

.. code-block:: text

                 north: rd_*, sd0_* .. sd3_*
           +-------------------------+------------------------+
           | ses0 ses2 ses3 |        | engine 0               |
           | ses1 acc  ctl  |        |                        |
           | pow0           |corridor|------------------------|
    pt0..3 |     [keep-out] |        | engine 1               | ct0..3
           | pow1           |        |------------------------|
           |      pow6 pow9 |        | engine 2               |
           | pow3 pow5 pow8 |        |------------------------|
           | pow2 pow4 pow7 |        | engine 3               |
           +-------------------------+------------------------+
                 south: apb_*, pclk, presetn, clk, rst_n, test_mode, scan_*

The RAMs stand in three lanes, each stacked from the north and the south
edge, so that no logic lies between a RAM and an edge. The fourth lane,
beside the engines, holds no RAM and forms a corridor of about 27 um over
the whole height. All four engines' interfaces reach the top logic through
it, and the logic between the RAM stacks fills the middle. Lane 0 lies west
of the keep-out, so its RAMs continue past half the height. The session
tables take the north row, the accumulator and the record control the row
under it, and the ten power tables the rest, so the combiner lies between
its RAMs. During global placement, each engine's context, partial and tag
stages (section 4.5) are held in a box of the corridor beside the engine
pins that they drive or read, 6 um wide or wider where their cells need it,
the record descriptor stage in the corridor's north end, and each power
table's BIST in its table's channel. Held anywhere beside their engine, the
stages strayed from their pins and filled the strip with wires along it
(top run 17).

Three earlier arrangements did not route. With the southern RAM rows short
of the south edge, the logic below them reached the middle only over the
RAMs (top placement 09). With four full lanes, engines 0 and 3 reached the
middle only along a 6 um strip behind two RAM rows at each end, and global
routing overflowed on 16% of the die (top placement 14). A placement region
keeps every other cell out of its box, so a region for the power multiplier
packed the rest of the logic north of the keep-out (top placement 12).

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
north  ``rd_*``, ``sd<n>_*``, over the top column
south  ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, over the top column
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
macros to the engines' insertion delay. Clock pins with a lead below are
then set apart from the tree by a chain of buffers in front of each, so
that their registers arrive that lead before the top registers' mean late
arrival at SS once routed. An engine's registers count its clock pin plus
its view's mean insertion.

=====================  ======  ===============================================
clock pins             lead    reason
=====================  ======  ===============================================
``u_engine*/clk``      25 ps   inputs and outputs timed from that mean
error stages 0 to 3    15 ps   port registers, within 5% of the period
=====================  ======  ===============================================

An engine's inputs come from ports and top flops whose budgets count from
the top registers' mean clock, and its outputs go to the same. On
top_signoff_33 the engines' registers were clocked 63 to 154 ps before that
mean, so every engine's inputs missed setup by 94 to 173 ps while its
stream outputs kept 80 ps or more. With a lead of 25 ps the worst input and
output paths of engines 0 and 3 balance. The error stages capture
``ct_tready`` and must lie within 5% of the period of the mean.

The tree step puts first chains in front of these pins (``CLOCK_OFFSETS``),
sized on the placement's estimates to the offsets that the stage report
gave on the routed top of run 36b. The same tree with other first chains,
routed in runs 36b and 36c, put the registers' mean 77 ps apart and the engines' clock pins
up to 80 ps apart, so the routed repair measures the extracted arrivals and
lengthens or shortens each chain to its lead before it repairs timing.

Clock gates (``clock_gate`` around ``ICGx1_ASAP7_75t_R``) gate the engine's
context beats, the dispatcher's descriptor and context banks and the APB
staging and held banks, with the test enable on ``scan_en``.

7.2 Crossings
-------------

Every signal entering the other domain goes through ``sync_2ff`` or
``reset_sync``, as listed below. Each crossing is bounded by one period of the
capturing clock and has no hold check.

=========================  ==========  ========================================
signal                     direction   scheme
=========================  ==========  ========================================
commit and BIST request    pclk > clk  toggle through ``sync_2ff``, held data
                                       copied into core flops when the toggle
                                       arrives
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
``test_mode`` bypasses it. Every top unit registers the synchronized core reset
once more inside. Each engine's ``rst_n`` comes from a top flop of its own,
which also resets that engine's stages, and is registered once in the engine,
so the core reset reaches an engine's logic 4 cycles after ``rst_n``. While
the core is in reset, APB writes that need the core get PSLVERR. The minimum
length of 8 ``pclk`` periods covers the two-flop synchronizer into ``pclk``,
the core's longest pipeline and the clearing of a toggle caught in flight.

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

Scan data is valid only in shift mode. In functional mode ``scan_en`` is
held low, so every scan flop takes D and no register captures ``scan_in``,
and ``scan_out`` is not read. The functional constraints therefore check
the setup of the scan ports only in shift mode, and ``make scan-isolation``
shows on the routed netlists of both levels that every ``scan_in`` bit
reaches nothing but SI pins of flops whose SE follows ``scan_en``.

The engine's chains snake over bands of four rows. Every top scan port lies
on the south edge, so each top chain runs north through the west half of a
vertical strip of the column and back south through its east half, and both
of its ends lie at the ports. The chain lengths are 1,077 or 1,078 flops in
the engine, 2,020 or 2,021 on the top's ``clk`` and 559 or 560 on ``pclk``.

MBIST runs March C- on all 32 macros through ``mbist_march`` sequencers, one a
macro, all in parallel. The ten power tables use ``mbist_march_staged``, which
registers per-byte mismatch flags before the 128-bit reduction, because the
read data carries the macros' 10% derate. ``top_mbist`` tests the sixteen top macros and starts
each engine's ``eng_mbist`` with a one-cycle ``bist_start``. It is started and
read through APB, refused unless the design is idle, and leaves every session
and slot invalid.

9 Power grid and IR
===================

Bumps sit on a 50 um grid centred on the die, five columns and eleven rows,
VDD where the column and row indices sum to an even number and VSS elsewhere.
Each bump feeds the M9 straps of its rail under a 16 um pad, at points 2 um
apart along each strap. M8 and M9 carry only power, in straps 2 um wide every
6.25 um, so every bump sees its straps in the same place. The engines' grid
ends in M6 pins, and the top's M7 straps join them. Over the engines' centre
line, where the drop analysis puts each engine's current on its pins,
two more M7 straps of each rail stand 0.8 um apart, drawn after routing.
Below M7 the top's grid
has M6 straps every 5.4 um and M5 straps every 5.4 um, joined to the M1 and
M2 rails by single-cut via stacks. Within 80 um of the keep-out, where two
bumps are missing, M5 runs every 2.7 um. From the die's west edge to the
keep-out's east edge the M7 straps stand 2.7 um apart instead of 5.4 um,
and three more stand over each RAM west of the keep-out within 80 um of
it. The rows between the die's west edge and the lane-0 RAMs end 3 um from
the edge, so a second M5 pair 1.68 um east of the first gives each of
their rails a second via stack.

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

The first routed engine dropped 2.15% on VDD and 2.32% on VSS at the keystream
FIFO macros (runs/engine_signoff_01.rst). The FIFO macros were then given M5
straps of their own and the core's M5 pitch halved, and the engine's sign-off
reads 0.396% on VDD and 0.392% on VSS (runs/engine_signoff_03.rst), and
0.41% with the macros' supply pins drawn as grid metal
(runs/engine_signoff_06.rst). The
routed top dropped 4.37% on VDD and 3.99% on VSS over its whole column with
M8 and M9 straps 1.6 um wide every 10 um (runs/top_route_15.rst). With the
straps above it dropped 2.45% on VDD and 2.30% on VSS (runs/top_route_22.rst),
and with the denser M5 beside the keep-out it drops 2.37% and 2.24%
(runs/top_route_26.rst). On the same grid, top run 28 drops 2.25% on VDD
and 2.28% on VSS (runs/top_route_28.rst), the latter at engine 3's supply
pins. The drop analysis puts each engine's current on its pins at the
engine's centre line, and the straps added there take the engines' pins
from 2.14% to 2.28% down to 1.32% to 1.56% (top run 32,
runs/top_route_32.rst). Run 32 drops 2.19% on VDD at the die's west edge
between the monitor's bumps and 1.97% on VSS at the die's south-west
corner, both beside RAMs that count 7.3 mW each. With the denser grid west
of the keep-out, top run 33 drops 2.03% on VDD and 2.09% on VSS, each at
a single clock buffer of the tree's tenth level in the channel between the
lane-0 and lane-1 RAMs (runs/top_route_33.rst). The broad drop west of
the keep-out is gone, and those channels' rails still reach one via stack
on each side. Each such buffer draws 60 to 75 uW and raises the drop
under it by about 0.3% wherever it stands, and north-west of the keep-out
the drop is 1.75% before any buffer. OpenROAD's drop analysis of run 33's
layout puts M8 and M9 straps run on into the monitor hole up to the square
and the pads at 1.94% on VDD and 2.07% on VSS, and with the tree's branch
buffers also moved off the channels and the keep-out's surroundings at
1.82% to 1.86% on VDD and 1.75% on VSS (runs/top_route_34.rst). In top
run 34 the straps moved the placement and slowed the routed repair, and
the moves put the port registers far from the mean clock arrival, so both
stay off (``HOLE_FIT``, ``TREE_CLEAR_RAILS``). On top run 36, with the keep-out's halo, the
new placement and its tree, the drop is 1.82% on VDD and 1.93% on VSS, the
latter again at a single clock buffer of the tenth level, south-west of
the keep-out (runs/top_route_36.rst).

10 Derivations
==============

10.1 Period budget
------------------

Of the 678 ps period, 20 ps of setup uncertainty and 15 ps of skew leave
643 ps for clock-to-output, logic and setup. The 5% derate leaves 643 / 1.05 =
612 ps of delay before derating, and ``SDFHx1`` clock-to-output plus setup at
SS is about 97 ps, so about 515 ps of logic remains. An AES round is split into
three sub-stages of about 337 ps each at synthesis (section 3.3). Each
``gf128_mul`` stage fits one cycle. The combiner's digit-serial multiplier
takes five cycles a multiply. In cycles 0 to 3 it forms the partial product of
one 32-bit digit each, and in cycles 1 to 4 it folds the previous partial into
the accumulator, so neither step carries the other's logic. The digit is held
in four copies, each driving a quarter of the partial-product array. The
streams have 270 ps outside the die, the descriptors 340 ps and APB 4.5 ns of
its 10 ns.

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
an engine, so the ring sets the rate. Three sub-stages a round leave the rate
unchanged, because 12 slots each held 42 cycles still give a block every 3.5
cycles. R = 3 has nine slots, one AES-256 block every 4.67 cycles at best
(161.8 Gb/s), so R = 4 is the only accepted value that meets the rate. The
sign-off goal is ``bench_throughput_gbps`` of at least 188.5, and the bench's
workload measures 214.5 Gb/s (``test=workload``, commit 03f8b21).

10.3 Keystream FIFO depth
-------------------------

A 1 KB segment is 64 blocks, or 224 cycles of AES-256 keystream. The 64-entry
FIFO holds a whole segment ahead, so the ring keeps running while a segment's
plaintext waits, and a segment's beats find their keystream ready. Addresses
are taken at ring entry, so up to 12 of the 64 belong to blocks still in the
ring.

10.4 Park buffer
----------------

The largest segment that may end a record is 8,192 bytes, which is 512 beats,
or two ``fakeram_256x128``. A longer record-ending segment is rejected at
dispatch, so it cannot hold the engine.

10.5 Combiner load
------------------

At 1 KB segments each engine finishes a segment every 224 cycles, so the
combiner receives one partial every 56 cycles on average. An operation takes
about eight cycles of steps plus five a multiply. With 1 KB segments, d is a
multiple of 64 below 1,024 and needs at most four multiplies, so a HASH takes
about 28 cycles. A one-segment 1 KB record needs OPEN (n + 1 = 65, two
multiplies and the one by H), J0, HASH (d = 0) and TAGREQ, about 42 cycles in
all. Both estimates stay below the 56-cycle interval.

10.6 Sizes and outline
----------------------

The cell counts below were measured at synthesis as the design grew. Each
names the commit or run that gave it.

==============================================  =======  =======================
design                                          cells    source
==============================================  =======  =======================
engine without ``ghash_fold``, two sub-stages   46,810   commit 63a2d42
``ghash_fold`` alone                            24,875   commit b99bf4f
whole engine, two sub-stages a round            77,490   engine_place_01
whole engine, three sub-stages a round          80,582   engine_place_01
same, sign-off netlist                          80,578   engine sign-off,
                                                         commit 8769e76
top units, engines as black boxes               37,577   commit 0d68617
with APB commands captured into core flops      38,809   top placement, commit
                                                         9cfba6a
with the timing fixes of section 4.5            51,715   commit 03f8b21
==============================================  =======  =======================

The first plan gave the engine 72,000 cells and the top 29,000. The corrected
planned sizes are the measured ones, with no margin added and no function
removed, for R = 4, the only value that meets the rate.

======  ========  ========  =================================================
level   plan      now       reason
======  ========  ========  =================================================
engine  72,000    80,600    the ring and control units came to 46,810 and the
                            fold to 24,875, 77,490 when synthesized whole, and
                            the ring's third sub-stage added 3,092
top     29,000    51,700    37,577 at first synthesis, 1,232 for the command
                            capture, and 12,906 for the timing fixes: 3,236
                            stage flops (809 per engine), the dispatcher's
                            512 flag flops and both units' flag groups, the
                            multiplier's second stage and digit copies, and
                            the local reset flops
======  ========  ========  =================================================

The sign-off limits stay at twice the first plan, 144,000 and 58,000 cells,
so the top now uses 89% of its limit.

The outline is computed by the floorplan scripts from the scan netlist's
cell area and the macros, as cells and macros over the area open to them,
so the engines' footprints and the keep-out are excluded at the top. The
figures below are those of the frozen RTL (commit 26d9716), from the
floorplan step's log of top runs 27 and 28; the top's synthesis reads the
engine's timing views, so its cell area moves a little with each engine
layout (9,191 um2 in run 26).

======  =========  ==========  ===========  ========================================
level   cells um2  macros um2  utilization  outline
======  =========  ==========  ===========  ========================================
engine  13,382     3,277       63.0%        core 189.22 x 139.86 um, block 193.536 x
                                            144.180 um with its 2.2 um margins
top     9,130      21,769      56.3%        die 289.926 x 579.960 um
======  =========  ==========  ===========  ========================================

At the top, 62% would give a width of 285.6 um, but the four abutting
engines take 576.8 um of height at their pitch, and with 1.5 um to the north
and south edges a 2:1 die of that height is 289.9 um wide, so the engine
stack sets the outline and the utilization comes out at 56.3%. The top column
is the die's width less an engine and the 6 um east channel, 90.4 um.
Timing repair then raised the top's cell area to 12,893 um2 at placement
(63.1% of the open area) and, with 15,306 hold buffers on the routed top,
to 14,258 um2 (top run 26); in run 27, with 4,132 hold buffers, it came to
12,925 um2. These outline figures are frozen with the RTL: the engine is
193.536 x 144.180 um and the die 289.926 x 579.960 um.

The bumps stand on the 50 um grid of section 9, five columns and eleven
rows, column c at x = 44.963 + 50c um and row r at y = 39.980 + 50r um. The
rails alternate as listed below, north row first. The two bumps marked M
(column 0, rows 5 and 6, at 289.980 and 339.980 um) feed the monitor and
are left out of the core's sources.

=====  ========  ========  ========  ========  ========
row    column 0  column 1  column 2  column 3  column 4
=====  ========  ========  ========  ========  ========
10     VDD       VSS       VDD       VSS       VDD
9      VSS       VDD       VSS       VDD       VSS
8      VDD       VSS       VDD       VSS       VDD
7      VSS       VDD       VSS       VDD       VSS
6      VDD (M)   VSS       VDD       VSS       VDD
5      VSS (M)   VDD       VSS       VDD       VSS
4      VDD       VSS       VDD       VSS       VDD
3      VSS       VDD       VSS       VDD       VSS
2      VDD       VSS       VDD       VSS       VDD
1      VSS       VDD       VSS       VDD       VSS
0      VDD       VSS       VDD       VSS       VDD
=====  ========  ========  ========  ========  ========

The keep-out is centred between the monitor bumps, at (44.963, 314.980) um,
and spans 24.963 to 64.963 um by 294.980 to 334.980 um.

11 Engine port budgets
======================

The engine's port budgets derive from the top's budgets and the wire across
the top column. Plaintext reaches an engine through a BUFx4 port buffer and
about 90 um of M6 across the top column, and ciphertext reaches the port
buffers a channel away from the engine's east edge. The interfaces to top
units (``ctx``, ``part``, ``tag``, ``bist``, ``idle``, ``rst_n``) run between
an engine flop and a top flop over up to 250 um of buffered wire, so each side
gets half the period. The top flop is now the engine's stage (section 4.5),
held beside the engine, so the wire is shorter than this allowance. The
budgets below are estimates until the top's flat timing run confirms them. They
are set in ``constraints/tlstx_engine.func.sdc``.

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
* A walk of the routed netlists from every scan input, which must reach only
  SI pins of flops whose SE follows ``scan_en`` (section 8).
* A four-state simulation in which no control output is unknown after reset.
* Flat timing across the hierarchy, on each level's final netlist and
  parasitics.
* A check of the placed design and the flow's settings against the floorplan
  and scan targets (utilization, keep-out, pin sides, macro orientation,
  channels, chains, routing layers, SLVT share of at most 32%).

Neither SDC sets a clock-path slew limit, so no clock-tree slew script is
needed, and sign-off's own 60 ps limit at TT covers the clock pins. The
clock arrivals at every register, and so the skew and insertion delay, are
reported per level by the flat timing script and after each top stage by
``flow/tlstx_top/stage_report.tcl``.

Until sign-off passes, each miss stands in ``signoff/pending`` with its figure.
Measured figures are recorded in ``runs/``.

The mutants that the bench leaves alive are listed below with the reason
(CI of this landing: engine 28 of 30 and 17 of 20, top 29 of 30 and 19 of
20). The arguments marked proved were checked with a model checker on the
unit alone, the others by reasoning only.

=======================================  ==========================================
mutant                                   reason
=======================================  ==========================================
engine, ``aes_ring`` ring valid reset    stage 3's held valid bit clears in the
                                         first cycle after any reset of the
                                         specified length, before it is read
engine, park bank 0 chip enable stuck    adds reads only, and the park buffer
at 1                                     uses bank data only in the cycle after
                                         its own read
engine, park queue entry 3 select        equivalent at the park buffer's ports
                                         while ``ct_tvalid`` is 1 (proved)
engine, ``ghash_fold`` result pending    a new segment reaches the result step
clear                                    long after the four-cycle multiply
                                         (proved on a narrowed copy)
engine, ``ctx_ready`` ignores BIST       needs a context beat during engine
                                         BIST, which the top never sends; an
                                         engine-level bench would reach it
top, power table 0 chip enable stuck     adds reads of a word that is constant
at 1                                     while the combiner uses it
top, staged BIST read phase              repeats a compare of the same read
                                         data against the same expected value
=======================================  ==========================================

13 Protocol model findings
==========================

13.1 Models
-----------

Two Murphi models in ``model/`` check the record protocol (``make model``,
described in ``model/README.rst``). ``messages.m`` follows every message
between the DPU, the dispatcher, the engines and the combiner, with each
combiner operation taken as one atomic step, which the one-operation-at-a-time
rule makes exact. It holds each slot's identity, the counts of section 4.3 by
slot and identity, and the deferral of OPEN. It checks slot ownership, the data added to
each accumulator, the order of messages and answers, and deadlock, at two
slots, two engines, up to three records (a slot opened up to three times) and
one injected fault a run. Every record is opened with the same seq_lo, so only
the identity tells two records of a slot apart, and the model has two
identities instead of four, so that a slot opened three times comes back to
its first identity.
``combiner.m`` follows the combiner cycle by cycle with its tables and the
record control port it shares with the dispatcher, over one record that is
opened and then reopened, optionally while a descriptor of the first record
accepted up to the ``rd`` transfer still waits for its check. It checks that no
update is lost, that the tag is complete and comes in the completing write,
that every tag request is held and answered, that every OPEN is written in the
end, and that the dispatcher reads the record control word of the record each
segment was accepted for.

The models leave out session commits and key updates, BIST, resets, the
plaintext and ciphertext beats, the session mismatch, an ``rd`` for an open
slot, and the segment checks on offset, eor and length other than the
oversized last segment. Arbitration is free rather than round-robin, so
starvation is not checked. No size beyond the one above is checked, except
four records in one run made outside ``make model``. The
combiner model takes a multiply chain as one cycle, since longer chains only
add free cycles for the dispatcher. The timing bounds of section 4.3 (a
segment counted within six cycles of its check, the search of a later OPEN of
its slot at least two OPEN operations after the next write) are taken as
given, and ``messages.m`` takes each count at the latest point they allow. The
size of the combiner's table, the identities of more than two records of one
slot in ``combiner.m``, and an
OPEN deferred while its slot holds a tag request (which needs a broken DPU
rule 2) are not checked. The results on the project machine, four threads a
model, are listed below.

============================  ===========  ===========  ========
model                         states       rules fired  time
============================  ===========  ===========  ========
``messages.m``                3,084,088    10,653,275   77 s
``messages.m``, queue of 2    8,369,676    30,409,375   229 s
``messages.m``, four records  7,225,892    25,115,251   196 s
``combiner.m``                1,726,975    4,692,674    15 s
============================  ===========  ===========  ========

13.2 Counterexamples
--------------------

Each model is run again once for every rule below with that rule switched off,
and ``make model`` passes only if it then stops on the error the rule
prevents. The cases, the design's response and the bench run that repeats each
case are listed below.

+----------------------------+----------------------------------+----------------------------------------+--------------------+
| rule (model)               | case with the rule off           | response in the design                 | bench run          |
+============================+==================================+========================================+====================+
| DISPATCH_WAITS_FOR_OPEN    | A segment presented the cycle    | The dispatcher holds a segment of the  | ``test=errors``,   |
| (messages, combiner)       | after its ``rd`` is checked      | slot accepted after the ``rd``         | ``test=rekey``,    |
|                            | before OPEN has run, finds the   | transfer until OPEN's write.           | ``test=park``      |
|                            | slot closed or the previous      |                                        |                    |
|                            | record, and fails a correct      |                                        |                    |
|                            | record.                          |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| OPEN_AFTER_WAITING_SEGMENT | A first send of a failed record  | A segment accepted up to the ``rd``    | ``test=errors``    |
| (messages, combiner)       | still waits in the dispatcher    | transfer is checked against the        | (rd 1 to 8 cycles  |
|                            | when its slot is opened again.   | previous record, and the combiner      | after a            |
|                            | With OPEN written first, it is   | defers OPEN while one is held          | retransmission,    |
|                            | checked against the new record,  | (``open_hold``).                       | and a failed       |
|                            | which it joins (same seq_lo) or  |                                        | record)            |
|                            | fails.                           |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| LAST_AFTER_OTHERS          | An 8,192-byte last segment       | DPU rule 5 of the interface            | ``test=park``      |
| (messages)                 | presented first fills the park   | specification, which the model         |                    |
|                            | buffer, its retransmission waits | confirms is sufficient.                |                    |
|                            | behind it, and the other segment |                                        |                    |
|                            | on the same engine is never      |                                        |                    |
|                            | hashed.                          |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| REOPEN_AFTER_LAST_OUT      | A retransmission of the last     | DPU rule: a slot is reopened only      | ``test=rekey``     |
| (messages)                 | segment is still parked when the | after every record-ending segment of   |                    |
|                            | slot is reopened, and leaves     | its previous record that was           |                    |
|                            | with the new record's tag.       | presented, retransmissions included,   |                    |
|                            |                                  | has left ``ct``. Reopening a slot with |                    |
|                            |                                  | a held request answers it with the     |                    |
|                            |                                  | failure.                               |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| MESSAGE_SEQUENCE_CHECK     | A queued J0 or REJECT of a       | ``part_info`` carries the identity of  | ``test=rekey``,    |
| (messages)                 | record that failed and was       | the slot's opening as read at          | ``test=errors``    |
|                            | replaced is applied to the new   | dispatch, the combiner drops J0, HASH  |                    |
|                            | record in the slot.              | and REJECT whose identity differs, and |                    |
|                            |                                  | a segment of a closed slot sends no    |                    |
|                            |                                  | REJECT.                                |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| IDENTITY_NOT_SEQ_LO        | With seq_lo as the mark, a       | Messages are matched by the identity   | ``test=rekey``     |
| (messages)                 | record opened in the slot with   | of the opening, which two openings of  | (same seq_lo)      |
|                            | the same seq_lo takes the queued | a slot never share, not by seq_lo.     |                    |
|                            | J0 and HASH of the failed one.   |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| IDENTITY_COUNT (messages)  | After two more openings of the   | An OPEN is deferred while a segment of | none               |
|                            | slot its identity comes back to  | its own slot that carries its new      |                    |
|                            | the one that a queued J0 of its  | identity still owes a HASH or REJECT.  |                    |
|                            | failed record carries, and the   |                                        |                    |
|                            | J0 is added to the third record. |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| COUNT_BEFORE_NEXT_OPEN     | A segment is counted only when   | The dispatcher reports the segment one | none               |
| (messages)                 | its engine starts it, after the  | cycle after its verdict, well before   |                    |
|                            | OPEN that reuses its identity.   | the search of a later OPEN of its slot |                    |
|                            |                                  | (section 4.3).                         |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| IDENTITY_PER_SLOT          | With one era for all slots, a    | Each slot steps its own identity, and  | ``test=rekey``     |
| (messages, four records)   | slot reopened twice must step    | only entries of its own slot defer an  | (``then=``         |
|                            | the era onto the identity of a   | OPEN.                                  | ``open_wait``)     |
|                            | waiting segment of another slot, |                                        |                    |
|                            | and its OPEN waits for that      |                                        |                    |
|                            | segment with ``rd_ready`` at 0.  |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| COMPLETE_AT_OR_ABOVE       | Overlapping first sends push     | Completion at bytes_covered >= len,    | ``test=errors``    |
| (messages)                 | bytes_covered past len, the      | and J0, HASH and REJECT of a done slot |                    |
|                            | record never completes and its   | are dropped.                           |                    |
|                            | parked segments hang.            |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| ONE_OPERATION_AT_A_TIME    | A J0 of a failed record issued   | The combiner runs one operation at a   | ``test=park``      |
| (combiner)                 | during the reopening OPEN writes | time.                                  |                    |
|                            | back over OPEN's initial value.  |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| CAPTURE_IN_READ_CYCLE      | The combiner registers record    | The combiner registers record control  | ``test=park``      |
| (combiner)                 | control a cycle late and takes   | and accumulator data in the cycle      |                    |
|                            | the word the dispatcher read for | after its read.                        |                    |
|                            | another slot.                    |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+
| PENDING_BIT (combiner)     | A tag request that arrives       | tag_pending holds the request until    | ``test=park``,     |
|                            | before completion is dropped and | the record completes or fails.         | ``test=rekey``     |
|                            | its segment stays parked.        |                                        |                    |
+----------------------------+----------------------------------+----------------------------------------+--------------------+

The model assumes that an engine marks a parked segment as requested when the
combiner takes its tag request. With ``u_part_pipe<n>`` the engine marks it
when the stage takes the request, one or more cycles earlier. An answer for
the same slot in between carries the same tag or failure under the DPU rules,
so the model's result holds. This has not been checked in a model.
