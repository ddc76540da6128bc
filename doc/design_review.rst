==========================================
TLSTX Transmit Engine: Design Review
==========================================

The plan was reviewed against the requirements by working concrete cases
through it (R1 to R10), and read a second time for its own hazards (S1 to S4).
Every fix below is held in the plan, and each finding names the run that
covers it.

+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| id  | failing case                                   | severity | fix or reason for none                   | covered by             |
+=====+================================================+==========+==========================================+========================+
| R1  | An AES-256 segment followed by an AES-128      | high     | Each block gets its FIFO address at ring | test=mixed_keys        |
|     | segment on one engine. The AES-128 blocks      |          | entry and is written there at exit. The  |                        |
|     | leave the ring sooner and overtake, so each    |          | FIFO is read in address order.           |                        |
|     | segment takes some of the other's keystream.   |          |                                          |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R2  | A 16,385-byte record needs H^1027 for the      | high     | Length 1 to 16,385 bytes, offset and     | test=long_records      |
|     | header term and d = 1,024, beyond ten distinct |          | length of 15 bits. Above 1,023 the chain |                        |
|     | powers. A 14-bit offset cannot address byte    |          | uses H^512 twice, at most ten            |                        |
|     | 16,384.                                        |          | multiplies.                              |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R3  | A record ending in an 8,932-byte segment fills | high     | A record-ending segment is at most 8,192 | test=park, message     |
|     | the 512-beat park buffer, the partial never    |          | bytes. A longer one is rejected and      | model                  |
|     | finishes and the tag never returns.            |          | emitted at once with the error flag and  |                        |
|     |                                                |          | no tag.                                  |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R4  | The single-entry ring gives 188.8 Gb/s raw.    | high     | Two entry points on the ring, 215.77     | test=workload, FIGURE  |
|     | The E_K(J0) block and unaligned segments take  |          | Gb/s raw.                                | throughput_gbps        |
|     | 1 KB records to 185.9 Gb/s, below the          |          |                                          |                        |
|     | requirement.                                   |          |                                          |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R5  | Parked beats wait hundreds of cycles for the   | medium   | The bound applies to segments that are   | FIGURE latency_cycles  |
|     | tag and fail the 8-cycle latency bound.        |          | not parked. The parked path is specified | of every run,          |
|     |                                                |          | in cycles.                               | test=park              |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R6  | BIST started in traffic overwrites valid       | high     | Start refused unless no slot is open and | test=bist              |
|     | keystream entries and open accumulators, so    |          | every engine is idle. No port is ready   |                        |
|     | ciphertext equals plaintext.                   |          | during BIST. Sessions and slots are      |                        |
|     |                                                |          | invalid after it.                        |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R7  | After a session index is committed again, a    | high     | A key update takes a new session index.  | test=rekey             |
|     | retransmission of its old record is encrypted  |          | The outcome of breaking this rule is     |                        |
|     | with the new key and takes the old tag.        |          | specified.                               |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R8  | presetn alone clears the request toggle, so    | high     | Each reset is synchronized into both     | test=reset_apb,        |
|     | the core sees a request with zeroed data.      |          | domains and clears both sides of the     | test=reset_core,       |
|     | rst_n alone clears the acknowledge, so the     |          | crossing. COMMIT and BIST_CTRL are       | test=reset_both        |
|     | core repeats the last request.                 |          | refused while the core is in reset.      |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R9  | A 64 um engine band cannot hold an unturned    | high     | Long side north to south. Engines of     | engine floorplan run,  |
|     | 16.72 x 84 um macro. No top signal can cross   |          | about 176 x 130 um are stacked on the    | top floorplan run,     |
|     | an engine west to east on vertical M7.         |          | east and the top fills a west column.    | floorplan check        |
|     |                                                |          | Macros are never turned.                 |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| R10 | A keep-out blocked on every layer cuts off the | medium   | Placement and signal-routing blockage on | top floorplan run, top |
|     | monitor's bumps, and the core grid has no path |          | M1 to M7. No core-grid metal in the      | IR run                 |
|     | round it.                                      |          | square, and an M8 and M9 ring round it.  |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| S1  | Mixed key sizes on one engine let 8 blocks     | high     | Write buffer of four entries, the peak   | test=mixed_keys        |
|     | leave the ring in 4 cycles against one FIFO    |          | excess of exits over writes. The bench   |                        |
|     | write a cycle, which overflows a two-entry     |          | asserts that it never overflows.         |                        |
|     | write buffer.                                  |          |                                          |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| S2  | A first-send segment is rejected after the     | high     | The rejection fails the slot and answers | test=rekey             |
|     | record's last segment was parked and its tag   |          | a held request. Parked and later         |                        |
|     | requested. The record can never complete, so   |          | record-ending segments leave with the    |                        |
|     | the parked segment stays for ever.             |          | error flag and no tag.                   |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| S3  | Session valid bits held in the session table   | high     | Session valid and slot open bits are     | test=errors,           |
|     | survive a reset, and a commit cut short leaves |          | reset flops. The valid flop is set only  | test=reset_core        |
|     | a session valid with part of its tables        |          | after the tenth power is written.        |                        |
|     | written.                                       |          |                                          |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
| S4  | A short record's partial reaches the combiner  | high     | rd_ready rises only after OPEN's         | test=errors            |
|     | before its queued OPEN, so the record          |          | accumulator write, and a segment of a    |                        |
|     | completes without its header and length terms. |          | slot being opened waits in the           |                        |
|     |                                                |          | dispatcher.                              |                        |
+-----+------------------------------------------------+----------+------------------------------------------+------------------------+
