==========================================
TLSTX Transmit Engine: Interface
==========================================

1 Overview
==========

TLSTX encrypts TLS 1.3 record payload with AES-GCM (AES-128 or AES-256) while
the record's TCP segments are sprayed over four segment engines, and returns
each record's tag with the record's last segment. The top level ``tlstx_top``
contains four instances of the hardened ``tlstx_engine`` (``u_engine0`` to
``u_engine3``). Engine ``n`` owns the ports ``sd<n>``, ``pt<n>`` and ``ct<n>``.
Records are opened on ``rd`` and sessions are loaded over APB.

Every port except the APB group and ``presetn`` is synchronous to ``clk``
(678 ps). The APB group is synchronous to ``pclk`` (10 ns), which is
asynchronous to ``clk``. Every handshake is valid/ready. A transfer happens in
a cycle where both are 1. Once asserted, valid stays asserted with stable data
until the transfer, and ready may change in any cycle. No ready output is 1
while the logic behind it is in reset or while BIST runs.

Blocks are held with byte 0 in bits [127:120], as in FIPS-197 and
NIST SP 800-38D. On the streams, ``tdata`` carries stream byte k in bits
[8k+7:8k] and ``tkeep[k]`` qualifies it. The engine reverses the byte order at
intake and output.

2 Top-level ports
=================

The ports of ``tlstx_top`` are listed below. ``{n}`` runs from 0 to 3.

====================================  ===  =============  ================================================
port                                  dir  width          description
====================================  ===  =============  ================================================
clk                                   in   1              core clock
rst_n                                 in   1              core reset, active low, may assert
                                                          asynchronously
pclk                                  in   1              APB clock
presetn                               in   1              APB reset, active low, may assert asynchronously
test_mode                             in   1              1 in test, bypasses the reset synchronizers
scan_en                               in   1              scan shift enable and clock-gate test enable
scan_in                               in   72             section 2.1
scan_out                              out  72             tied to 0 in RTL
pt{n}_tdata, _tkeep, _tlast, _tvalid  in   128, 16, 1, 1  plaintext to engine n
pt{n}_tready                          out  1
ct{n}_tdata, _tkeep, _tlast, _tvalid  out  128, 16, 1, 1  ciphertext from engine n
ct{n}_tuser                           out  25             section 4.3
ct{n}_tready                          in   1
rd_valid, rd_data                     in   1, 64          record descriptor
rd_ready                              out  1
sd{n}_valid, sd{n}_data               in   1, 96          segment descriptor for engine n
sd{n}_ready                           out  1
apb_paddr                             in   12             byte address, bits [1:0] ignored
apb_psel, apb_penable, apb_pwrite     in   1, 1, 1        APB3 controls
apb_pwdata                            in   32
apb_prdata                            out  32
apb_pready, apb_pslverr               out  1, 1
====================================  ===  =============  ================================================

2.1 Scan ports
--------------

Bits [16e+15:16e] of ``scan_in`` and ``scan_out`` carry the 16 chains of
engine e. Bits [69:64] carry the top's ``clk`` chains and bits [71:70] its
``pclk`` chains. The chains are stitched after synthesis.

Scan data is valid only in shift mode (``scan_en`` and ``test_mode`` high).
In functional mode no register captures ``scan_in``, and ``scan_out``
follows the last flop of each chain and must be ignored. The functional
constraints therefore check the setup of these ports only in shift mode.

3 Descriptors
=============

3.1 Record descriptor
---------------------

A record descriptor on ``rd_data`` opens a record slot. Its fields are given
below. The payload length ``len`` is the TLSInnerPlaintext length of
RFC 8446 section 5.2, and the record has n = ceil(len/16) blocks.

=======  ========  ============================================================
bits     field     content
=======  ========  ============================================================
[7:0]    slot      record slot, 0 to 255
[15:8]   session   session index, 0 to 255
[30:16]  len       payload length in bytes, 1 to 16,385
[31]     reserved  ignored, written as 0
[63:32]  seq_lo    record sequence number bits [31:0]
=======  ========  ============================================================

3.2 Segment descriptor
----------------------

A segment descriptor on ``sd{n}_data`` names a byte range [offset,
offset + length) of one record, to be encrypted by engine n. Its fields are
given below.

=======  ==========  ==========================================================
bits     field       content
=======  ==========  ==========================================================
[7:0]    slot        record slot
[15:8]   session     session index
[30:16]  offset      record byte offset of the segment's first byte
[45:31]  length      segment length in bytes, 1 to 16,385
[93:46]  seq         record sequence number bits [47:0]
[94]     retransmit  1 for a retransmission (encrypted again, never hashed)
[95]     eor         1 when the segment ends the record (offset + length = len)
=======  ==========  ==========================================================

The nonce is salt XOR {48'b0, seq[47:0]}. Record block i (bytes 16(i-1) to
16i-1) is encrypted with E_K(nonce || i+1). Only seq[31:0] is compared with the
record's ``seq_lo``. Bits [47:32] enter the nonce alone.

3.3 Acceptance
--------------

``rd_ready`` falls after every ``rd`` transfer and rises again once that
record's header and length terms are written into its accumulator.
``sd{n}_ready`` is 1 while the dispatcher has room for one more segment of
engine n.

A segment is checked once, at dispatch, against the state of its slot and
session at that time. A segment accepted in a cycle after the ``rd`` transfer of
its record is always checked against that record. A segment accepted in the
same cycle as that transfer, or earlier, can be checked against either the old
or the new state of the slot.

4 Streams
=========

4.1 Plaintext
-------------

Each segment is one packet on ``pt{n}``, and packets come in the order in which
the segments were accepted on ``sd{n}``. A packet has ceil(length/16) beats.
Every beat is full except the last, whose ``tkeep`` has its low (length mod 16,
or 16) bits set, and ``tlast`` marks the last beat. The engine counts beats from
the descriptor's length alone, so ``tkeep`` and ``tlast`` are not checked. A
segment of length 0 has no plaintext beat.

``pt{n}_tready`` is 0 until the segment's descriptor has been accepted and its
keystream is in the engine's FIFO. It also falls when ``ct{n}`` is held by
``ct{n}_tready`` = 0. A segment to be parked takes no plaintext until the park
buffer has room for the whole segment (section 10).

4.2 Ciphertext
--------------

Each segment gives one packet on ``ct{n}`` with the same number of beats as its
plaintext, and with ``tkeep`` set from the descriptor's length as given for
``pt{n}``. A segment sent with a tag has one more beat, carrying the 16-byte
tag with ``tkeep`` = 16'hFFFF and ``tuser.tag`` = 1. The tag beat carries tag
byte 0 in bits [7:0]. ``tlast`` marks the packet's last beat,
which is the tag beat when there is one. Bytes whose ``tkeep`` bit is 0 are
driven as 0.

A segment of length 0 is always rejected (section 6.1). It has no beat on
``ct{n}``, and the segments after it are handled as usual.

4.3 TUSER
---------

The fields of ``ct{n}_tuser`` are given below. They are constant over a
packet's data beats except for the offset.

=======  ======  ==============================================================
bits     field   content
=======  ======  ==============================================================
[7:0]    slot    record slot from the descriptor
[22:8]   offset  record byte offset of this beat's byte 0, modulo 2^15
                 (descriptor offset + 16k on beat k, ``len`` on the tag beat)
[23]     error   1 on every beat of a rejected segment and of a record-ending
                 segment whose record failed, which then has no tag beat
[24]     tag     1 on the tag beat only
=======  ======  ==============================================================

4.4 Packet order
----------------

Ciphertext packets leave in the order the segments were accepted, except
for parked segments. A segment is parked when it ends its record (``eor`` = 1)
and was not rejected. A parked segment's beats go into the engine's 8 KB park
buffer and leave only when the combiner answers the segment's tag request with
the tag or with a failure. Packets behind a parked segment do not wait for it.

A released segment leaves whole at the next packet boundary, ahead of the next
packet in acceptance order, and never inside another packet. Segments released
by one answer leave in the order in which they were accepted. A parked segment
is released by the first answer for its slot that follows its tag request.
One answer therefore releases both a record's last segment and a
retransmission of it that is parked on another engine.

4.5 Latency
-----------

A plaintext beat accepted on ``pt{n}`` is valid on ``ct{n}`` at most 8 cycles
later when its keystream is already in the FIFO and ``ct{n}_tready`` is 1. This
bound covers every segment that is not parked. A parked segment's beats reach
the park buffer within 8 cycles of acceptance. Its first beat is valid on
``ct{n}`` at most 6 cycles after the answer that releases it when no other packet
is in progress and ``ct{n}_tready`` is 1, and its beats then follow one a cycle.
A release that starts while another segment's beats are being written into the
park buffer can take one idle cycle more, before its first beat or between two
of its beats.

5 Registers
===========

5.1 Register map
----------------

The APB3 registers are listed below. Bytes are packed big-endian within a word
(KEYi bits [31:24] hold key byte 4i), and the same packing holds for HKEY and
SALT. Unmapped addresses read 0 and ignore writes, without an error. Writes to
read-only registers are ignored and reads of write-only registers return 0.

===========  ===========  ======  =============================================
address      name         access  content
===========  ===========  ======  =============================================
0x000        ID           RO      32'h544C5354
0x004        STATUS       RO      section 5.2
0x010-0x01C  KEY0-KEY3    RW      key bytes 0 to 15
0x020-0x02C  KEY4-KEY7    RW      key bytes 16 to 31, used by AES-256 only
0x030-0x03C  HKEY0-HKEY3  RW      hash key H = E_K(0^128), bytes 0 to 15
0x040-0x048  SALT0-SALT2  RW      salt (static IV), bytes 0 to 11
0x050        COMMIT       WO      [7:0] session, [8] aes256, [9] valid
                                  (1 commits, 0 invalidates), starts a commit
0x060        BIST_CTRL    WO      [0] start
0x064        BIST_RESULT  RO      fail bit for each macro (section 9)
0x070        ERR_COUNT    RO      segments emitted with the error flag, saturating
0x074        REC_COUNT    RO      tag answers sent with a tag, wrapping
===========  ===========  ======  =============================================

5.2 STATUS
----------

The STATUS bits are listed below. Bits [31:7] read 0.

===  =============  ===========================================================
bit  name           meaning
===  =============  ===========================================================
0    commit_busy    from an accepted COMMIT write until its acknowledge is seen
1    bist_busy      from an accepted start until the core reports its end, and
                    while the core runs a test
2    bist_done      the last test ran to its end, kept until the next start
3    bist_fail      OR of BIST_RESULT
4    core_in_reset  the core is in reset, or no status word has arrived since a
                    reset of either domain
5    engines_idle   every engine with its register stages, the dispatcher and
                    the combiner are idle, and no record descriptor is waiting
                    or being opened. Reads 0 in the first status word after a
                    core reset.
6    records_open   a slot has been opened since the last core reset or test. A
                    slot stays open when its record completes or fails, so once
                    a record has been opened a BIST start needs a core reset
                    first.
===  =============  ===========================================================

Bits 2, 3, 5 and 6, BIST_RESULT, ERR_COUNT and REC_COUNT are copies of core
values, refreshed continuously through a toggle handshake. A copy is never more
than 10 ``pclk`` cycles old and every register is refreshed as a whole word.

5.3 Bus timing and errors
-------------------------

Accesses have no wait states, so ``apb_pready`` is 1 in the first access
cycle, except after a reset (section 8.2). ``apb_pslverr`` is only ever 1
together with ``apb_pready``. Reads never fail. A write that is refused gets
PSLVERR and has no effect. The refusals are listed below.

==========  ===================================================================
register    the write is refused when
==========  ===================================================================
COMMIT      commit_busy, bist_busy or core_in_reset is 1
BIST_CTRL   commit_busy, bist_busy or core_in_reset is 1, or, with start = 1,
            records_open = 1 or engines_idle = 0
==========  ===================================================================

A BIST_CTRL write with start = 0 that is not refused has no effect. The APB
side decides from its copies. The core checks again when a start arrives, as
given in section 9.

5.4 Session commit
------------------

A COMMIT write copies the staged KEY, HKEY and SALT values, with the session
index and key size, into a held register that stays stable until the core
acknowledges. KEY, HKEY and SALT can be written again at once without
affecting the commit in flight. The core then runs the following steps for a
commit (valid = 1):

#. It clears the session's valid flop.
#. It writes key, H, salt and key size into the session table. For AES-128,
   key bytes 16 to 31 are stored as 0.
#. It squares H nine times and writes H^(2^k), k = 0 to 9, into the ten power
   tables.
#. It sets the session's valid flop and acknowledges.

An invalidation (valid = 0) clears the valid flop and acknowledges at once.
Records opened while a session is invalid open failed, and segments checked
while it is invalid are rejected.

6 Errors
========

6.1 Rejection at dispatch
-------------------------

A segment is rejected for any of the causes below. A rejected segment is never
hashed and never parked, gets no tag, and leaves in acceptance order with
``tuser.error`` = 1 on every beat. It is still encrypted with its session's key
and salt, or with an all-zero key, H and salt when the session is invalid, so
the stream timing does not depend on the error. A rejected first-send segment
(retransmit = 0) marks its slot failed, with the exceptions below.

* A segment rejected because its slot is not open marks nothing, because the
  slot may hold a newer record by the time its message arrives.
* A rejection is dropped when the slot has completed or has since been opened
  for another record (section 6.3).

===  ==========================================================================
no.  cause
===  ==========================================================================
1    the slot is not open
2    seq[31:0] differs from the slot's seq_lo
3    the session is not valid
4    offset + length > len
5    eor disagrees with offset + length = len
6    length = 0
7    eor = 1 and length > 8,192
===  ==========================================================================

6.2 Failed records
------------------

A slot is failed when it was opened for an invalid session or when a
first-send segment of it was rejected. The record descriptor's len is not
checked (rule 6 of section 7). The segments of a
failed slot are handled normally, with two exceptions. Their first-send bytes
are not hashed. A record-ending segment, first-send or retransmitted, is parked
and then leaves with ``tuser.error`` = 1 on every beat and no tag beat.

A slot that has completed stays complete. A later rejected segment of it is
emitted with the error flag but does not fail the slot, and later partials are
ignored.

6.3 Slot states
---------------

The combiner answers tag requests from the slot's state, as listed below.

=================  ============================================================
slot state         answer to a tag request
=================  ============================================================
done               the tag at once
failed             the failure at once
closed             the failure at once
open, neither      held until the record completes (tag) or fails (failure)
=================  ============================================================

A record completes when the first-send bytes added to it reach len or more. Its
accumulator then holds the tag, which stays until the slot is opened again.
Opening a slot whose tag request is still held answers that request with the
failure first.

Every opening of a slot has an identity, and every J0, HASH and REJECT
carries the identity of the opening that its segment was checked against.
The combiner drops one whose identity differs from the slot's current one,
because it belongs to a record that has since been replaced. A slot never
gets an identity again while a message of an earlier opening that carries it
can still arrive, so two records of one slot are told apart even when their
seq_lo is the same. The combiner also drops J0 and HASH of a slot that is
closed, failed or done, and REJECT of a slot that is closed or done.

REC_COUNT counts answers that carry a tag, so a record whose tag answers two
requests (its last segment and a retransmission) counts twice. ERR_COUNT
counts segments emitted with the error flag, over all four engines.

7 Rules for the DPU
===================

The DPU must keep the rules below. The table gives the outcome when one is
broken. No broken rule except rule 5 hangs the design while the DPU keeps to
the valid/ready rules, keeps draining ``ct`` and in the end presents the
plaintext of every segment accepted.

===  ============================================  ==================================================
no.  rule                                          outcome when broken
===  ============================================  ==================================================
1    The record descriptor is accepted before any  The segment is rejected (slot not open) or checked
     segment of the record is presented.           against the slot's old record.
2    A slot is opened again only after every       The slot is opened again and its old state is
     record-ending segment of its previous         lost. A parked old segment whose tag request is
     record that was presented, retransmissions    held leaves with the failure. One whose request
     included, has left ``ct``, and no             arrives later, and old segments checked after the
     retransmission of that record can still       reopen, go to the new record, so ciphertext or
     arrive.                                       tags are wrong. Old J0, HASH and REJECT still
                                                   queued are dropped.
3    A session is not committed again while its    Retransmissions are encrypted with the new key and
     records can still be retransmitted (a key     take the old tag.
     update takes a new session index).
4    First-send segments of a record do not        Bytes are counted twice, so the record can
     overlap.                                      complete early with a wrong tag.
5    The last first-send segment is presented      The park buffers can deadlock.
     only after all other first-send segments of
     the record were accepted.
6    Descriptor fields are in range and            The segment is rejected (section 6.1). A record
     consistent, and a segment that ends a record  descriptor with len outside 1 to 16,385 is not
     is at most 8,192 bytes.                       checked, and that record's tag is not defined.
7    A segment names its record's session.         Its ciphertext and the record's tag are wrong.
8    A slot is opened the fourth time after a      The fourth opening can wait until that plaintext
     record only once every first-send segment of  is taken, with ``rd_ready`` at 0 for every slot
     that record that was accepted has had all     meanwhile.
     its plaintext taken.
===  ============================================  ==================================================

8 Resets
========

8.1 Reset effects
-----------------

Each reset is synchronized into both clock domains inside the design, and both
clocks must run while it is asserted. The effects and minimum lengths are given below.

=============  ==========  ==========================================================================
reset          minimum     effect
=============  ==========  ==========================================================================
rst_n alone    8 ``pclk``  All core state is cleared. Sessions become invalid, slots close, engines
               periods     empty and parked data is dropped. No ``ct`` beat is valid and no ready is
               (80 ns)     1. The core side of the APB crossing is cleared, and the ``pclk`` side
                           through a synchronizer. APB keeps answering and registers keep their
                           values. core_in_reset reads 1 and COMMIT and BIST_CTRL writes are refused.
                           A commit in flight is lost and commit_busy clears. A running BIST stops
                           without bist_done. BIST_RESULT, ERR_COUNT and REC_COUNT become 0.
presetn alone  8 ``pclk``  APB registers become 0 and both sides of the crossing are cleared. The
               periods     core keeps running traffic and a running BIST continues. A commit the core
                           has seen completes its table writes and sets the valid flop but is not
                           acknowledged. A commit caught in the crossing runs at most once, and only
                           with the data of its COMMIT write. The copies read 0 until the first
                           status word arrives.
both           8 ``pclk``  Everything is cleared.
               periods
=============  ==========  ==========================================================================

A transfer on ``rd``, ``sd{n}`` or ``pt{n}`` at one of the first five rising
``clk`` edges that sample ``rst_n`` low is lost with the rest of the core
state, and from the sixth such edge no ``clk`` domain ready and no
``ct{n}_tvalid`` is 1.
Software must commit its sessions again after any reset, because it
cannot tell whether a commit in flight ran.

8.2 First cycle after a reset
-----------------------------

An access in the first cycle after a reset ends is legal. After ``rst_n`` rises,
``rd_ready`` and every ``sd{n}_ready`` rise within 8 ``clk`` cycles, and a
descriptor presented earlier is taken then. After ``presetn`` rises,
``apb_pready`` is 0 at the first four rising ``pclk`` edges that sample
``presetn`` high, so an access whose setup phase starts at one of them gets at
most two wait states and then completes normally.
STATUS reads core_in_reset = 1 until the first status word
from the core arrives, so a COMMIT in that window is refused.

9 BIST
======

A start runs March C- on all 32 macros: the 16 top macros, and the 4 macros of
each engine through the engine's own controller. The start is refused as in
section 5.3. From the cycle after the start reaches the core, ``rd_ready`` and
every ``sd{n}_ready`` are 0, and the core checks again that no slot is open and
every engine and the dispatcher are empty. A descriptor accepted up to that
cycle counts. An engine that still takes plaintext is not empty. If the
check fails, the core reports a refusal (bist_busy clears, bist_done and
BIST_RESULT read 0) and the readies rise again.

The test writes and reads every word with all-zero and all-one data and lasts
under 10,000 ``clk`` cycles. While it runs no port of the ``clk`` domain is
ready, and APB keeps answering. At its end every macro holds 0, every session is
invalid and every slot is closed. ERR_COUNT and REC_COUNT keep their values.

The BIST_RESULT bits are given below. A bit is 1 when its macro failed.

========  =====================================================================
bits      macro
========  =====================================================================
[3:0]     engine 0: fifo0, fifo1, park0, park1
[7:4]     engine 1, same order
[11:8]    engine 2, same order
[15:12]   engine 3, same order
[19:16]   session tables 0 to 3
[29:20]   power tables H^(2^0) to H^(2^9)
[30]      accumulator
[31]      record control
========  =====================================================================

10 Concurrent requests
======================

The following table gives the outcome wherever requests can meet on one address
or resource. Where it says the order is free, the results are the same in
either order and only the timing differs.

===========================  ========================================================================
requests                     outcome
===========================  ========================================================================
commit and dispatch read     The valid flop is cleared before the table is written and set after the
                             last power is written. A segment checked while it is 0 is rejected with
                             an all-zero key, and one checked while it is 1 gets the old or the new
                             key consistently, never a mix.
commit and power-table read  Power-table writes take cycles the combiner does not read. A record of
                             the session being committed breaks rule 3 of section 7 and gets a wrong tag.
commit and record open       The session's valid flop is read at the ``rd`` transfer. An invalid
                             session opens the slot failed.
partials of one record       The combiner runs one read-modify-write at a time, taking engines
                             round-robin and each engine's messages in order. Addition in GF(2^128)
                             commutes, so the order is free.
record open and partials     A segment of the slot accepted after the ``rd`` transfer waits in the
                             dispatcher until the header and length terms are written, so every
                             partial is added after them. One accepted in the cycle of the transfer
                             or earlier is checked against the previous record, and OPEN waits for
                             that check. Partials of the previous record that are still queued carry
                             the identity of its opening and are dropped. OPEN can also wait for
                             a HASH or REJECT of the record opened in the same slot four openings
                             before, when rule 8 of section 7 is broken. ``rd_ready`` stays 0 while
                             OPEN waits.
record open and tag request  An OPEN of a slot whose tag request is held answers it with the failure,
                             also while the OPEN waits, and the new record starts with no held
                             request.
tag request and completion   Either order gives the same answer. A request that arrives first is held
                             and answered at completion, and one that arrives later is answered at
                             once.
tag request and rejection    A rejection fails an open, incomplete slot and answers a held request
                             with the failure.
answer and tag request       An answer releases only segments whose request was transferred in an
                             earlier cycle. A request in the same cycle gets its own answer.
BIST start and traffic       Decided on the descriptors accepted up to the cycle the start reaches
                             the core (section 9).
full park buffer             The buffer holds 512 beats and at most 4 parked segments. A segment to
                             be parked waits, before any of its plaintext is taken, until the buffer
                             has room for all its beats and a free entry. Beats are allocated as a
                             ring, so the beats of a segment that leaves ahead of an older parked
                             segment are free again once that one has left too. Packets behind it on the
                             same engine wait too. Packets already parked keep leaving as they are
                             answered, and rule 5 of section 7 keeps this free of deadlock.
two ring exits, one write    Both blocks enter a seven-entry write buffer in front of the FIFO's
                             single write port. The buffer cannot overflow (specification section
                             3.4), and the FIFO is read in address order, so keystream order is
                             unaffected.
===========================  ========================================================================

11 Engine interface
===================

11.1 Engine ports
-----------------

The boundary of ``tlstx_engine`` is a hand-off interface between the engine and
the top's dispatcher and combiner. Its ports are listed below. All are
synchronous to ``clk``. ``rst_n`` comes from a top-level flop and is registered
once inside the engine before use.

========================================  ===  =============  ==========================================
port                                      dir  width          description
========================================  ===  =============  ==========================================
clk, rst_n                                in   1, 1           ``rst_n`` from a top flop
test_mode, scan_en                        in   1, 1
scan_in                                   in   16
scan_out                                  out  16             tied to 0 in RTL
pt_tdata, _tkeep, _tlast, _tvalid         in   128, 16, 1, 1  as ``pt{n}``
pt_tready                                 out  1
ct_tdata, _tkeep, _tlast, _tvalid         out  128, 16, 1, 1  as ``ct{n}``
ct_tuser                                  out  25
ct_tready                                 in   1
ctx_valid, ctx_data                       in   1, 128         context (section 11.2)
ctx_ready                                 out  1
part_valid, part_data, part_info          out  1, 128, 76     messages (section 11.3)
part_ready                                in   1
tag_valid, tag_slot, tag_fail, tag_data   in   1, 8, 1, 128   answers (section 11.4), no ready
bist_start                                in   1              one-cycle pulse
bist_done                                 out  1              level, from a test's end to the next start
bist_fail                                 out  4              fifo0, fifo1, park0, park1
idle                                      out  1
========================================  ===  =============  ==========================================

``idle`` is 1 when no context is queued or active, the ring and FIFO are empty,
nothing is parked and no message is waiting.

In ``tlstx_top`` every one of these ports except the stream ports meets a
register stage placed beside the engine (specification section 4.5). Each
stage adds one cycle between the engine and the dispatcher or combiner, and
the engine's port timing is unchanged by it.

11.2 Context
------------

The dispatcher sends 5 context beats for every segment, in the order below and
never interleaved with another segment's. ``ctx_ready`` is 1 while the engine
has a free context register (two segments deep). A register is freed once all
its segment's counter blocks, E_K(J0) included, have entered the AES ring and
the segment has been handed to the data path. ``ctx_ready`` is 0 from the
cycle after a ``bist_start`` pulse up to the cycle before ``bist_done`` rises.

====  =========================================================================
beat  content
====  =========================================================================
0     key bytes 0 to 15
1     key bytes 16 to 31, zero for AES-128
2     H
3     [127:32] nonce (salt XOR seq), [31:0] zero
4     [7:0] slot, [15:8] session, [30:16] offset, [45:31] length, [46] aes256,
      [47] retransmit, [48] eor, [49] reject, [50] failed, [82:51] identity
      ([52:51], the rest zero), [83] quiet, [127:84] zero
====  =========================================================================

The identity field is the identity of the slot's opening (section 6.3) as the
dispatcher read it from record control. The quiet bit marks a segment
rejected because its slot is not open. The failed bit marks a segment of a
slot that has already failed.

The engine hashes a segment when retransmit, reject and failed are all 0. It
parks a segment when eor = 1 and reject = 0, and sends a tag request for every
parked segment. It sends REJECT for a segment with reject = 1, retransmit = 0
and quiet = 0.

11.3 Messages to the combiner
-----------------------------

Each engine sends its messages in order on ``part_*``. ``part_info`` holds
[1:0] type, [9:2] slot, [17:10] session, [28:18] b (record index of the
segment's last block, 1 to 1,025), [43:29] length in bytes and [75:44] the
identity field of context beat 4. On REJECT, b and length can be out of range
and are ignored. The message types are listed below.

====  ======  =========  ======================================================
type  name    part_data  sent
====  ======  =========  ======================================================
0     HASH    Q          at the end of every hashed segment
1     J0      E_K(J0)    for a hashed segment at offset 0, before its HASH
2     TAGREQ  0          when a parked segment is wholly in the park buffer,
                         after its HASH if any
3     REJECT  0          for a first-send segment with reject = 1 and
                         quiet = 0
====  ======  =========  ======================================================

Q is the sum of C'_i H^(b-i+2) over the segment's record blocks a to b, where
C'_i is ciphertext block i with bytes outside the segment set to 0.

11.4 Answers
------------

The combiner answers a tag request with a one-cycle broadcast on ``tag_*`` to
all four engines: ``tag_fail`` = 0 with the tag on ``tag_data`` (byte 0 in
bits [127:120]), or ``tag_fail`` = 1. The combiner also broadcasts
``tag_fail`` = 1 when it opens a slot whose tag request is still held. Every
engine releases every parked segment of ``tag_slot`` whose tag request was
transferred on ``part_*`` in an earlier cycle. A broadcast that matches
nothing is ignored.
