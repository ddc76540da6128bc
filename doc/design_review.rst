==========================================
TLSTX Transmit Engine: Design Review
==========================================

The plan was reviewed against the requirements by working concrete cases
through it (R1 to R10), and read a second time for its own hazards (S1 to S4).
The protocol models then found four cases that changed the design (M1 to M4,
specification section 13). Every fix below is held in the RTL, and each
finding names the bench run or flow run that covers it. The bench runs are
those of ``tb/runs.txt``.

The findings are listed below.

+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| id   | failing case                                   | severity | fix or reason for none                   | covered by             |
+======+================================================+==========+==========================================+========================+
| R1   | An AES-256 segment followed by an AES-128      | high     | Each block gets its FIFO address at ring | test=mixed_keys        |
|      | segment on one engine. The AES-128 blocks      |          | entry and is written there at exit. The  |                        |
|      | leave the ring sooner and overtake, so each    |          | FIFO is read in address order.           |                        |
|      | segment takes some of the other's keystream.   |          |                                          |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R2   | A 16,385-byte record needs H^1027 for the      | high     | Length 1 to 16,385 bytes, offset and     | test=long_records      |
|      | header term and d = 1,024, beyond ten distinct |          | length of 15 bits. Above 1,023 the chain |                        |
|      | powers. A 14-bit offset cannot address byte    |          | uses H^512 twice, at most ten            |                        |
|      | 16,384.                                        |          | multiplies.                              |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R3   | A record ending in an 8,932-byte segment fills | high     | A record-ending segment is at most 8,192 | test=park, message     |
|      | the 512-beat park buffer, the partial never    |          | bytes. A longer one is rejected and      | model                  |
|      | finishes and the tag never returns.            |          | emitted at once with the error flag and  |                        |
|      |                                                |          | no tag.                                  |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R4   | The single-entry ring gives 188.8 Gb/s raw.    | high     | Two entry points on the ring, 215.77     | test=workload, FIGURE  |
|      | The E_K(J0) block and unaligned segments take  |          | Gb/s raw. Three sub-stages a round keep  | throughput_gbps        |
|      | 1 KB records to 185.9 Gb/s, below the          |          | the rate. The bench measures 214.5 Gb/s  |                        |
|      | requirement.                                   |          | (commit 03f8b21).                        |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R5   | Parked beats wait hundreds of cycles for the   | medium   | The bound applies to segments that are   | FIGURE latency_cycles  |
|      | tag and fail the 8-cycle latency bound.        |          | not parked. The parked path is specified | of every run,          |
|      |                                                |          | in cycles.                               | test=park              |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R6   | BIST started in traffic overwrites valid       | high     | Start refused unless no slot is open and | test=bist              |
|      | keystream entries and open accumulators, so    |          | every engine is idle. No port is ready   |                        |
|      | ciphertext equals plaintext.                   |          | during BIST. Sessions and slots are      |                        |
|      |                                                |          | invalid after it.                        |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R7   | After a session index is committed again, a    | high     | A key update takes a new session index.  | test=rekey             |
|      | retransmission of its old record is encrypted  |          | The outcome of breaking this rule is     |                        |
|      | with the new key and takes the old tag.        |          | specified.                               |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R8   | presetn alone clears the request toggle, so    | high     | Each reset is synchronized into both     | test=reset_apb,        |
|      | the core sees a request with zeroed data.      |          | domains and clears both sides of the     | test=reset_core,       |
|      | rst_n alone clears the acknowledge, so the     |          | crossing. COMMIT and BIST_CTRL are       | test=reset_both        |
|      | core repeats the last request.                 |          | refused while the core is in reset.      |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R9   | A 64 um engine band cannot hold an unturned    | high     | Long side north to south. Engines of     | engine floorplan run,  |
|      | 16.72 x 84 um macro. No top signal can cross   |          | 193.5 x 144.2 um (engine sign-off run)   | top floorplan run,     |
|      | an engine west to east on vertical M7.         |          | are stacked on the east and the top      | floorplan check        |
|      |                                                |          | fills a west column. Macros are never    |                        |
|      |                                                |          | turned.                                  |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| R10  | A keep-out blocked on every layer cuts off the | medium   | Placement and signal-routing blockage on | top floorplan run, top |
|      | monitor's bumps, and the core grid has no path |          | M1 to M7. No core-grid metal in the      | IR run (not yet run)   |
|      | round it.                                      |          | square, and an M8 and M9 ring round it.  |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| S1   | Mixed key sizes on one engine let 12 blocks    | high     | Write buffer of seven entries, the peak  | test=mixed_keys        |
|      | leave the three-sub-stage ring in 6 cycles     |          | excess of six exits over writes plus one |                        |
|      | against one FIFO write a cycle, which          |          | for the capture register. An assertion   |                        |
|      | overflows a short write buffer.                |          | checks on every run that it never        |                        |
|      |                                                |          | overflows.                               |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| S2   | A first-send segment is rejected after the     | high     | The rejection fails the slot and answers | test=rekey             |
|      | record's last segment was parked and its tag   |          | a held request. Parked and later         |                        |
|      | requested. The record can never complete, so   |          | record-ending segments leave with the    |                        |
|      | the parked segment stays for ever.             |          | error flag and no tag.                   |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| S3   | Session valid bits held in the session table   | high     | Session valid and slot open bits are     | test=errors,           |
|      | survive a reset, and a commit cut short leaves |          | reset flops. The valid flop is set only  | test=reset_core        |
|      | a session valid with part of its tables        |          | after the tenth power is written.        |                        |
|      | written.                                       |          |                                          |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| S4   | A short record's partial reaches the combiner  | high     | rd_ready rises only after OPEN's         | test=errors            |
|      | before its queued OPEN, so the record          |          | accumulator write, and a segment of the  |                        |
|      | completes without its header and length terms. |          | slot accepted after the rd transfer      |                        |
|      |                                                |          | waits in the dispatcher.                 |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| M1   | A segment presented the cycle after its rd is  | high     | The dispatcher holds a segment of the    | test=errors (also rd 1 |
|      | checked before OPEN has run. It finds the slot |          | slot accepted after the rd transfer      | to 8 cycles after a    |
|      | closed or the previous record's seq_lo, is     |          | until OPEN's write, and its flag copy is | waiting segment),      |
|      | rejected and fails a correct record            |          | current when the segment is read. One    | test=rekey, test=park  |
|      | (DISPATCH_WAITS_FOR_OPEN).                     |          | accepted up to the transfer is checked   |                        |
|      |                                                |          | against the previous record, and OPEN is |                        |
|      |                                                |          | deferred until it has been.              |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| M2   | A record fails on an oversized last segment    | high     | part_info carries the identity of the    | test=rekey (also the   |
|      | and its slot is reopened. The J0, HASH or      |          | slot's opening as read at dispatch, and  | same seq_lo),          |
|      | REJECT of the old record still queued in an    |          | the combiner drops J0, HASH and REJECT   | test=errors            |
|      | engine reaches the new record                  |          | whose identity differs. The slot never   |                        |
|      | (MESSAGE_SEQUENCE_CHECK).                      |          | gets an identity again while a message   |                        |
|      |                                                |          | that carries it can still arrive, so a   |                        |
|      |                                                |          | reopen with the same seq_lo is told      |                        |
|      |                                                |          | apart. A segment rejected because its    |                        |
|      |                                                |          | slot is not open sends no REJECT.        |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| M3   | Overlapping first sends bring bytes_covered    | high     | Completion at bytes_covered >= len, and  | test=errors            |
|      | past len. Completion on equality never fires   |          | J0, HASH and REJECT of a done slot are   |                        |
|      | and the record's parked segments hang          |          | dropped. The tag is then wrong, which    |                        |
|      | (COMPLETE_AT_OR_ABOVE).                        |          | the interface specifies.                 |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
| M4   | The last segment leaves with its tag while a   | high     | DPU rule: a slot is reopened only after  | test=rekey             |
|      | retransmission of it is still parked on        |          | every record-ending segment of its       |                        |
|      | another engine. The DPU reopens the slot, and  |          | previous record that was presented,      |                        |
|      | the retransmission leaves with the new         |          | retransmissions included, has left ct.   |                        |
|      | record's tag (REOPEN_AFTER_LAST_OUT).          |          | An OPEN of a slot with a held tag        |                        |
|      |                                                |          | request answers it with the failure.     |                        |
+------+------------------------------------------------+----------+------------------------------------------+------------------------+
