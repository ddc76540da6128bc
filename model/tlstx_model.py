#!/usr/bin/env python3
# ====================================================================
# tlstx_model.py    TLSTX reference model
# ====================================================================

MAX_LENGTH = 16385
MAX_PARKED = 8192
BLOCK = 16
POWER_TABLES = 10


# --------------------------------------------------------------------
# AES (FIPS-197)
# --------------------------------------------------------------------

def _xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def _gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf256_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _build_sbox()

# round tables, column words with row 0 in the top byte
_TABLE = []
for _row in range(4):
    _entries = []
    for _a in range(256):
        s = SBOX[_a]
        column = [_gf256_mul(s, 2), s, s, _gf256_mul(s, 3)]
        column = column[-_row:] + column[:-_row] if _row else column
        _entries.append((column[0] << 24) | (column[1] << 16) | (column[2] << 8) | column[3])
    _TABLE.append(_entries)
T0, T1, T2, T3 = _TABLE


def _sub_word(word):
    return ((SBOX[word >> 24] << 24) | (SBOX[(word >> 16) & 0xFF] << 16)
            | (SBOX[(word >> 8) & 0xFF] << 8) | SBOX[word & 0xFF])


def expand_key(key):
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes")
    nk = len(key) // 4
    rounds = nk + 6
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % nk == 0:
            temp = _sub_word(((temp << 8) | (temp >> 24)) & 0xFFFFFFFF) ^ (rcon << 24)
            rcon = _xtime(rcon)
        elif nk > 6 and i % nk == 4:
            temp = _sub_word(temp)
        words.append(words[i - nk] ^ temp)
    return [words[4 * r:4 * r + 4] for r in range(rounds + 1)]


class Aes:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))

    def encrypt(self, block):
        keys = self.round_keys
        s = [int.from_bytes(block[4 * c:4 * c + 4], "big") ^ keys[0][c] for c in range(4)]
        for r in range(1, len(keys) - 1):
            k = keys[r]
            s = [T0[s[c] >> 24] ^ T1[(s[(c + 1) % 4] >> 16) & 0xFF]
                 ^ T2[(s[(c + 2) % 4] >> 8) & 0xFF] ^ T3[s[(c + 3) % 4] & 0xFF] ^ k[c]
                 for c in range(4)]
        k = keys[-1]
        out = b""
        for c in range(4):
            word = ((SBOX[s[c] >> 24] << 24) | (SBOX[(s[(c + 1) % 4] >> 16) & 0xFF] << 16)
                    | (SBOX[(s[(c + 2) % 4] >> 8) & 0xFF] << 8) | SBOX[s[(c + 3) % 4] & 0xFF])
            out += (word ^ k[c]).to_bytes(4, "big")
        return out


# --------------------------------------------------------------------
# GF(2^128) and GHASH (SP 800-38D)
# --------------------------------------------------------------------

R = 0xE1 << 120


def gf_mul(x, y):
    # blocks as integers, byte 0 in the top byte, so bit 127 is x^0
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


class HashKey:
    """Multiplication by a fixed H through byte tables."""

    def __init__(self, h):
        self.h = h
        self.tables = []
        for position in range(16):
            shift = 8 * (15 - position)
            base = [gf_mul(bit << shift, h) for bit in (1, 2, 4, 8, 16, 32, 64, 128)]
            table = [0] * 256
            for value in range(1, 256):
                low = value & -value
                table[value] = table[value ^ low] ^ base[low.bit_length() - 1]
            self.tables.append(table)

    def mul(self, x):
        z = 0
        for position, table in enumerate(self.tables):
            z ^= table[(x >> (8 * (15 - position))) & 0xFF]
        return z


def to_int(block):
    return int.from_bytes(block, "big")


def to_block(value):
    return value.to_bytes(16, "big")


def blocks_of(data):
    padded = data + bytes(-len(data) % BLOCK)
    return [to_int(padded[i:i + BLOCK]) for i in range(0, len(padded), BLOCK)]


def ghash(hash_key, blocks):
    y = 0
    for x in blocks:
        y = hash_key.mul(y ^ x)
    return y


def gf_power(h, exponent):
    result = 1 << 127
    base = h
    while exponent:
        if exponent & 1:
            result = gf_mul(result, base)
        base = gf_mul(base, base)
        exponent >>= 1
    return result


# --------------------------------------------------------------------
# GCM (SP 800-38D, 96-bit IV)
# --------------------------------------------------------------------

def counter_block(nonce, count):
    return nonce + (count & 0xFFFFFFFF).to_bytes(4, "big")


def gcm_encrypt(key, iv, plaintext, aad=b""):
    if len(iv) != 12:
        raise ValueError("only 96-bit IVs are modelled")
    aes = Aes(key)
    hash_key = HashKey(to_int(aes.encrypt(bytes(16))))
    stream = b"".join(aes.encrypt(counter_block(iv, 2 + i))
                      for i in range((len(plaintext) + 15) // 16))
    ciphertext = bytes(p ^ k for p, k in zip(plaintext, stream))
    lengths = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    s = ghash(hash_key, blocks_of(aad) + blocks_of(ciphertext) + [lengths])
    tag = to_block(s ^ to_int(aes.encrypt(counter_block(iv, 1))))
    return ciphertext, tag, to_block(hash_key.h)


# --------------------------------------------------------------------
# TLS 1.3 record
# --------------------------------------------------------------------

def record_nonce(salt, seq):
    return bytes(s ^ q for s, q in zip(salt, (seq & (2 ** 48 - 1)).to_bytes(12, "big")))


def record_header(length):
    return bytes([0x17, 0x03, 0x03]) + (length + 16).to_bytes(2, "big")


def record_blocks(length):
    return (length + BLOCK - 1) // BLOCK


def length_block(length):
    return (40 << 64) | (8 * length)


def record_encrypt(key, salt, seq, plaintext):
    return gcm_encrypt(key, record_nonce(salt, seq), plaintext, record_header(len(plaintext)))


def keystream(aes, nonce, offset, length):
    first = offset // BLOCK
    last = (offset + length - 1) // BLOCK
    stream = b"".join(aes.encrypt(counter_block(nonce, i + 2)) for i in range(first, last + 1))
    start = offset - first * BLOCK
    return stream[start:start + length]


# --------------------------------------------------------------------
# Segments, partials and the combiner's powers
# --------------------------------------------------------------------

def segment_blocks(offset, length):
    a = offset // BLOCK + 1
    b = (offset + length - 1) // BLOCK + 1
    return a, b


def segment_partial(hash_key, offset, ciphertext):
    """Q = sum of C'_i H^(b-i+2) over record blocks a..b, and b."""
    a, b = segment_blocks(offset, len(ciphertext))
    aligned = bytes(offset - (a - 1) * BLOCK) + ciphertext
    q = ghash(hash_key, blocks_of(aligned))
    return hash_key.mul(q), b


def power_chain(exponent):
    """Indices k of the H^(2^k) tables multiplied in, H^512 twice above 1,023."""
    chain = []
    if exponent >= 1024:
        chain += [9, 9]
        exponent -= 1024
    chain += [k for k in range(POWER_TABLES) if (exponent >> k) & 1]
    return chain


def power_tables(h):
    tables = [h]
    for _ in range(POWER_TABLES - 1):
        tables.append(gf_mul(tables[-1], tables[-1]))
    return tables


def chain_multiply(value, tables, exponent):
    for k in power_chain(exponent):
        value = gf_mul(value, tables[k])
    return value


def open_accumulator(tables, length):
    n = record_blocks(length)
    aad = to_int(record_header(length) + bytes(11))
    return chain_multiply(aad, tables, n + 2) ^ gf_mul(length_block(length), tables[0])


# --------------------------------------------------------------------
# Descriptors and ct beats
# --------------------------------------------------------------------

class Segment:
    def __init__(self, slot, session, offset, length, seq, retransmit=False, eor=None,
                 plaintext=None):
        self.slot = slot
        self.session = session
        self.offset = offset
        self.length = length
        self.seq = seq
        self.retransmit = retransmit
        self.eor = eor
        self.plaintext = bytes(length) if plaintext is None else bytes(plaintext)


def pack_tuser(slot, offset, error=False, tag=False):
    return slot | (offset << 8) | (int(error) << 23) | (int(tag) << 24)


def pack_tdata(data):
    # stream byte k in bits [8k+7:8k]
    return int.from_bytes(data, "little")


def beats(slot, offset, ciphertext, error=False, tag=None, record_length=None):
    """Beats as (tdata, tkeep, tlast, tuser). Bytes that tkeep drops are zero."""
    out = []
    count = (len(ciphertext) + BLOCK - 1) // BLOCK
    for j in range(count):
        chunk = ciphertext[BLOCK * j:BLOCK * (j + 1)]
        keep = (1 << len(chunk)) - 1
        last = j == count - 1 and tag is None
        out.append((pack_tdata(chunk), keep, last, pack_tuser(slot, offset + BLOCK * j, error)))
    if tag is not None:
        out.append((pack_tdata(tag), 0xFFFF, True, pack_tuser(slot, record_length, tag=True)))
    return out


# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

class Session:
    def __init__(self, key, h, salt):
        self.key = bytes(key)
        self.aes = Aes(key)
        self.hash_key = HashKey(to_int(h))
        self.tables = power_tables(to_int(h))
        self.salt = bytes(salt)


class Slot:
    def __init__(self, session, length, seq_lo, failed, acc):
        self.session = session
        self.length = length
        self.seq_lo = seq_lo
        self.failed = failed
        self.done = False
        self.bytes_covered = 0
        self.acc = acc


class Tlstx:
    """Each segment runs to completion in arrival order. Parked segments wait for their tag."""

    def __init__(self):
        self.sessions = {}
        self.slots = {}
        self.parked = []
        self.errors = 0
        self.tags = 0
        self.zero_key = Aes(bytes(16))

    def commit(self, session, key, h, salt):
        self.sessions[session] = Session(key, h, salt)

    def invalidate(self, session):
        self.sessions.pop(session, None)

    def record(self, slot, session, length, seq_lo):
        valid = session in self.sessions
        acc = open_accumulator(self.sessions[session].tables, length) if valid else 0
        self.slots[slot] = Slot(session, length, seq_lo & 0xFFFFFFFF, not valid, acc)

    def check(self, segment):
        """Reason the segment is rejected at dispatch, or None."""
        slot = self.slots.get(segment.slot)
        end = segment.offset + segment.length
        if slot is None:
            return "slot not open"
        if segment.seq & 0xFFFFFFFF != slot.seq_lo:
            return "sequence mismatch"
        if segment.session not in self.sessions:
            return "session not valid"
        if segment.length == 0:
            return "zero length"
        if end > slot.length:
            return "beyond record"
        eor = end == slot.length if segment.eor is None else segment.eor
        if eor != (end == slot.length):
            return "eor mismatch"
        if eor and segment.length > MAX_PARKED:
            return "last segment too long"
        return None

    def segment(self, engine, segment):
        """Return the (engine, beats) packets that leave, in order."""
        slot = self.slots.get(segment.slot)
        if segment.eor is None:
            segment.eor = slot is not None and segment.offset + segment.length == slot.length
        reason = self.check(segment)
        failed = slot is not None and slot.failed
        session = self.sessions.get(segment.session)

        if session is None:
            aes, salt = self.zero_key, bytes(12)
        else:
            aes, salt = session.aes, session.salt
        nonce = record_nonce(salt, segment.seq)
        stream = keystream(aes, nonce, segment.offset, segment.length)
        ciphertext = bytes(p ^ k for p, k in zip(segment.plaintext, stream))

        out = []
        if reason is not None:
            self.errors += 1
            out.append((engine, beats(segment.slot, segment.offset, ciphertext, error=True)))
            if not segment.retransmit and slot is not None and not slot.done:
                slot.failed = True
                out += self._answer(segment.slot)
            return out

        if not segment.retransmit and not failed and not slot.done:
            if segment.offset == 0:
                slot.acc ^= to_int(aes.encrypt(counter_block(nonce, 1)))
            q, b = segment_partial(session.hash_key, segment.offset, ciphertext)
            distance = record_blocks(slot.length) - b
            slot.acc ^= chain_multiply(q, session.tables, distance)
            slot.bytes_covered += segment.length
            if slot.bytes_covered >= slot.length:
                slot.done = True

        if segment.eor:
            self.parked.append((engine, segment, ciphertext))
            return out + self._answer(segment.slot)
        out.append((engine, beats(segment.slot, segment.offset, ciphertext)))
        return out + self._answer(segment.slot)

    def _answer(self, slot_index):
        slot = self.slots[slot_index]
        if not (slot.done or slot.failed):
            return []
        out = []
        waiting = []
        for engine, segment, ciphertext in self.parked:
            if segment.slot != slot_index:
                waiting.append((engine, segment, ciphertext))
            elif slot.done:
                self.tags += 1
                out.append((engine, beats(segment.slot, segment.offset, ciphertext,
                                          tag=to_block(slot.acc), record_length=slot.length)))
            else:
                self.errors += 1
                out.append((engine, beats(segment.slot, segment.offset, ciphertext, error=True)))
        self.parked = waiting
        return out
