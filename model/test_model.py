#!/usr/bin/env python3
# ====================================================================
# test_model.py    reference model against vectors and split records
# ====================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tlstx_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name} {detail}".rstrip())


def read_cases(path):
    """Sections of 'name = hex' lines. A line that starts with a blank continues the value."""
    cases = []
    field = None
    with open(path) as text:
        for line in text:
            stripped = line.split("#", 1)[0].strip()
            if not stripped:
                continue
            if stripped.startswith("["):
                cases.append((stripped.strip("[]"), {}))
            elif "=" in stripped:
                field, value = (part.strip() for part in stripped.split("=", 1))
                cases[-1][1][field] = "" if value == "-" else value
            elif line[0].isspace() and field is not None:
                cases[-1][1][field] += stripped
            else:
                raise ValueError(f"{path}: cannot read '{stripped}'")
    return [(name, {k: bytes.fromhex(v) for k, v in fields.items()}) for name, fields in cases]


# --------------------------------------------------------------------
# Published vectors
# --------------------------------------------------------------------

def test_aes(cases_dir):
    cases = read_cases(os.path.join(cases_dir, "fips197_appendix_c.txt"))
    check("FIPS-197 vectors present", len(cases) == 2, f"found {len(cases)}")
    for name, case in cases:
        out = model.Aes(case["key"]).encrypt(case["plaintext"])
        check(f"FIPS-197 {name}", out == case["ciphertext"], out.hex())


def test_gcm(cases_dir):
    cases = read_cases(os.path.join(cases_dir, "gcm_test_cases.txt"))
    check("GCM test cases present", len(cases) == 8, f"found {len(cases)}")
    for name, case in cases:
        ciphertext, tag, hash_key = model.gcm_encrypt(case["key"], case["iv"],
                                                      case["plaintext"], case["aad"])
        check(f"GCM test case {name} hash key", hash_key == case["hash_key"], hash_key.hex())
        check(f"GCM test case {name} ciphertext", ciphertext == case["ciphertext"],
              ciphertext.hex())
        check(f"GCM test case {name} tag", tag == case["tag"], tag.hex())


# --------------------------------------------------------------------
# Combiner algebra
# --------------------------------------------------------------------

def test_power_chain(rng):
    h = rng.getrandbits(128)
    tables = model.power_tables(h)
    hash_key = model.HashKey(h)
    power = 1 << 127
    worst = 0
    wrong = []
    for exponent in range(0, 1028):
        worst = max(worst, len(model.power_chain(exponent)))
        if model.chain_multiply(1 << 127, tables, exponent) != power:
            wrong.append(exponent)
        power = hash_key.mul(power)
    check("power chain H^0 to H^1027", not wrong, f"wrong at {wrong[:5]}")
    check("power chain at most ten multiplies", worst <= 10, f"worst {worst}")


def random_split(rng, length):
    cuts = set()
    for _ in range(rng.randint(0, 7)):
        cut = rng.randint(1, length - 1) if length > 1 else None
        if cut:
            cuts.add(cut if rng.random() < 0.5 else max(1, cut - cut % 16))
    edges = [0] + sorted(cuts) + [length]
    return [(start, end - start) for start, end in zip(edges, edges[1:]) if end > start]


def test_split_records(rng):
    lengths = [1, 15, 16, 17, 1024, 16336, 16337, 16384, 16385]
    lengths += [rng.randint(1, 16385) for _ in range(6)]
    for length in lengths:
        key = bytes(rng.getrandbits(8) for _ in range(rng.choice((16, 32))))
        salt = bytes(rng.getrandbits(8) for _ in range(12))
        seq = rng.getrandbits(48)
        plaintext = bytes(rng.getrandbits(8) for _ in range(length))
        ciphertext, tag, h = model.record_encrypt(key, salt, seq, plaintext)
        hash_key = model.HashKey(model.to_int(h))
        tables = model.power_tables(hash_key.h)
        n = model.record_blocks(length)

        aad = model.record_header(length)
        whole = model.ghash(hash_key, model.blocks_of(aad) + model.blocks_of(ciphertext)
                            + [model.length_block(length)])

        for trial in range(2):
            pieces = random_split(rng, length)
            if trial == 1 and length > 16:
                pieces = [(0, 16)] + random_split(rng, length - 16)
                pieces = [pieces[0]] + [(offset + 16, size) for offset, size in pieces[1:]]
            acc = model.open_accumulator(tables, length)
            for offset, size in pieces:
                q, b = model.segment_partial(hash_key, offset, ciphertext[offset:offset + size])
                acc ^= model.chain_multiply(q, tables, n - b)
            check(f"split record len {length} into {len(pieces)} segments",
                  acc == whole, f"splits {pieces[:4]}")

        aes = model.Aes(key)
        nonce = model.record_nonce(salt, seq)
        ek_j0 = model.to_int(aes.encrypt(model.counter_block(nonce, 1)))
        check(f"record len {length} tag from accumulator",
              model.to_block(whole ^ ek_j0) == tag)


# --------------------------------------------------------------------
# Design behaviour
# --------------------------------------------------------------------

def session_of(rng, design, index, key_bytes=32):
    key = bytes(rng.getrandbits(8) for _ in range(key_bytes))
    h = model.Aes(key).encrypt(bytes(16))
    salt = bytes(rng.getrandbits(8) for _ in range(12))
    design.commit(index, key, h, salt)
    return key, salt


def run_record(rng, design, slot, session, key, salt, length, retransmit_last=False):
    seq = rng.getrandbits(48)
    plaintext = bytes(rng.getrandbits(8) for _ in range(length))
    design.record(slot, session, length, seq)
    pieces = random_split(rng, length)
    if pieces[-1][1] > model.MAX_PARKED:
        pieces = [(0, length - 100), (length - 100, 100)]
    packets = []
    for number, (offset, size) in enumerate(pieces):
        segment = model.Segment(slot, session, offset, size, seq,
                                plaintext=plaintext[offset:offset + size])
        packets += design.segment(number % 4, segment)
    if retransmit_last:
        offset, size = pieces[-1]
        segment = model.Segment(slot, session, offset, size, seq, retransmit=True,
                                plaintext=plaintext[offset:offset + size])
        packets += design.segment(1, segment)
    expected = model.record_encrypt(key, salt, seq, plaintext)
    return packets, expected, pieces, seq, plaintext


def unpack(beats):
    data = b""
    for tdata, keep, _, user in beats:
        if user >> 24 & 1:
            continue
        data += tdata.to_bytes(16, "little")[:bin(keep).count("1")]
    return data


def test_design(rng):
    design = model.Tlstx()
    key, salt = session_of(rng, design, 3)

    for length in (1, 100, 4096, 16385):
        packets, (ciphertext, tag, _), pieces, _, _ = run_record(
            rng, design, 7, 3, key, salt, length, retransmit_last=True)
        data = b"".join(unpack(beats) for _, beats in packets[:len(pieces)])
        tags = [beats[-1] for _, beats in packets if beats[-1][3] >> 24 & 1]
        check(f"design record len {length} ciphertext", data == ciphertext)
        check(f"design record len {length} tag on last and retransmission",
              len(tags) == 2 and all(t[0] == model.pack_tdata(tag) for t in tags))
        check(f"design record len {length} tag beat tuser",
              all(t[3] == model.pack_tuser(7, length, tag=True) and t[1] == 0xFFFF and t[2]
                  for t in tags))

    # beats of one unaligned segment
    design.record(1, 3, 100, 5)
    segment = model.Segment(1, 3, 20, 37, 5)
    [(engine, beats)] = design.segment(2, segment)
    check("beats of a 37-byte segment",
          engine == 2 and [b[1] for b in beats] == [0xFFFF, 0xFFFF, 0x1F]
          and [b[2] for b in beats] == [False, False, True]
          and [b[3] >> 8 & 0x7FFF for b in beats] == [20, 36, 52])

    # the last segment is parked until the record completes
    last = design.segment(0, model.Segment(1, 3, 57, 43, 5))
    check("last segment parked while bytes are missing", last == [] and len(design.parked) == 1)
    released = design.segment(1, model.Segment(1, 3, 0, 20, 5))
    check("parked segment leaves after the missing bytes",
          len(released) == 2 and released[1][0] == 0 and released[1][1][-1][3] >> 24 & 1)

    # dispatch checks
    design.record(2, 3, 1000, 9)
    rejects = [
        ("slot not open", model.Segment(200, 3, 0, 16, 9)),
        ("sequence mismatch", model.Segment(2, 3, 0, 16, 10)),
        ("session not valid", model.Segment(2, 4, 0, 16, 9)),
        ("zero length", model.Segment(2, 3, 0, 0, 9, eor=False)),
        ("beyond record", model.Segment(2, 3, 900, 200, 9)),
        ("eor mismatch", model.Segment(2, 3, 0, 16, 9, eor=True)),
    ]
    for reason, segment in rejects:
        check(f"reject: {reason}", design.check(segment) == reason, str(design.check(segment)))

    design.record(4, 3, 9000, 11)
    oversized = model.Segment(4, 3, 0, 9000, 11)
    check("reject: last segment above 8,192 bytes",
          design.check(oversized) == "last segment too long")
    [(_, beats)] = design.segment(0, oversized)
    check("rejected segment leaves at once with the error flag and no tag",
          all(b[3] >> 23 & 1 for b in beats) and not any(b[3] >> 24 & 1 for b in beats)
          and beats[-1][2])

    # a rejected first-send segment fails the record, and its last segment gets the failure
    design.record(5, 3, 64, 12)
    design.segment(0, model.Segment(5, 3, 0, 32, 99))
    [(_, beats)] = design.segment(1, model.Segment(5, 3, 32, 32, 12))
    check("failed record: last segment leaves with error, no tag",
          all(b[3] >> 23 & 1 for b in beats) and not any(b[3] >> 24 & 1 for b in beats))

    # record on a session that was never committed
    design.record(6, 9, 32, 13)
    [(_, beats)] = design.segment(0, model.Segment(6, 9, 0, 32, 13))
    check("invalid session: error flag, encrypted with the zero key",
          all(b[3] >> 23 & 1 for b in beats)
          and unpack(beats) == model.keystream(model.Aes(bytes(16)),
                                               model.record_nonce(bytes(12), 13), 0, 32))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    for test in (lambda: test_aes(args.cases), lambda: test_gcm(args.cases),
                 lambda: test_power_chain(rng), lambda: test_split_records(rng),
                 lambda: test_design(rng)):
        try:
            test()
        except Exception as error:  # a check that cannot run counts as failed
            check("test ran", False, f"{type(error).__name__}: {error}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
