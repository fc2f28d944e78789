#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wve_ref as ref

COMMAND = "python3 model/gen_vectors.py"

META_BITS = range(ref.DATA_BITS, ref.MESSAGE_BITS)
PARITY_POSITIONS = range(ref.MESSAGE_BITS, ref.LINE_BITS)


def hex_line(value):
    return "%0144x" % value


def write_file(path, columns, rows):
    with open(path, "w") as handle:
        handle.write("# %s\n" % COMMAND)
        handle.write("# %s\n" % " ".join(columns))
        for row in rows:
            handle.write(" ".join(row) + "\n")


def special_messages():
    all_ones = (1 << ref.MESSAGE_BITS) - 1
    return [
        0,
        all_ones,
        1,
        1 << (ref.MESSAGE_BITS - 1),
        ref.make_message(0, (1 << 24) - 1),
        ref.make_message((1 << ref.DATA_BITS) - 1, 0),
        int("a5" * (ref.MESSAGE_BITS // 8), 16),
    ]


def encoder_rows(rng, count):
    messages = special_messages()
    messages += [rng.getrandbits(ref.MESSAGE_BITS) for _ in range(count - len(messages))]
    for message in messages:
        yield ["%0134x" % message, "%010x" % ref.encode_parity(message)]


def error_positions(rng, errors, kind):
    if kind == "meta":
        return rng.sample(META_BITS, errors)
    if kind == "parity":
        return rng.sample(PARITY_POSITIONS, errors)
    if kind == "burst":
        start = rng.randrange(ref.LINE_BITS - errors + 1)
        return list(range(start, start + errors))
    if kind == "edges":
        return rng.sample([0, 1, 143, 144, 287, 288, 431, 432, 511, 512, 535, 536, 574, 575], errors)
    if kind == "beat":
        base = ref.BEAT_BITS * rng.randrange(ref.BEATS)
        return rng.sample(range(base, base + ref.BEAT_BITS), errors)
    if kind == "mixed":
        pools = [range(0, ref.DATA_BITS), META_BITS, PARITY_POSITIONS]
        chosen = set()
        while len(chosen) < errors:
            chosen.add(rng.choice(pools[len(chosen) % 3]))
        return sorted(chosen)
    return rng.sample(range(ref.LINE_BITS), errors)


def decoder_cases(rng):
    cases = []
    for message in special_messages():
        cases.append((ref.encode(message), 0))
    for _ in range(17):
        cases.append((ref.encode(rng.getrandbits(ref.MESSAGE_BITS)), 0))

    kinds = ["random"] * 6 + ["meta", "parity", "burst", "edges", "beat", "mixed"]
    for errors in range(1, ref.T + 1):
        for index in range(60):
            line = ref.encode(rng.getrandbits(ref.MESSAGE_BITS))
            kind = kinds[index % len(kinds)]
            cases.append((ref.flip_bits(line, error_positions(rng, errors, kind)), errors))

    for errors in range(ref.T + 1, 2 * ref.T + 1):
        for index in range(24):
            line = ref.encode(rng.getrandbits(ref.MESSAGE_BITS))
            kind = kinds[index % len(kinds)]
            cases.append((ref.flip_bits(line, error_positions(rng, errors, kind)), errors))

    # five-error patterns that the code turns into another codeword
    found = 0
    while found < 3:
        line = ref.encode(rng.getrandbits(ref.MESSAGE_BITS))
        received = ref.flip_bits(line, rng.sample(range(ref.LINE_BITS), 5))
        corrected, status = ref.decode(received)
        if status == ref.STATUS_CORRECTED and corrected != line:
            cases.append((received, 5))
            found += 1

    rng.shuffle(cases)
    return cases


def decoder_rows(rng):
    for received, errors in decoder_cases(rng):
        corrected, status = ref.decode(received)
        yield [hex_line(received), hex_line(corrected), "%d" % status, "%d" % errors]


def verify_rows(rng, count):
    for index in range(count):
        expected = ref.encode(rng.getrandbits(ref.MESSAGE_BITS))
        if index % 8 == 7:
            failed = rng.randint(40, 300)
        else:
            failed = [0, 1, 1, 2, 2, 3, 9][index % 7] if index % 3 else rng.randint(0, 12)
        positions = rng.sample(range(ref.LINE_BITS), failed)
        if index % 11 == 5 and failed >= 2:
            group = rng.randrange(ref.GROUPS)
            positions = rng.sample(range(9 * group, 9 * group + 9), min(failed, 9))
        read_back = ref.flip_bits(expected, positions)
        passed, mask = ref.verify(read_back, expected)
        yield [hex_line(read_back), hex_line(expected), "%d" % int(passed), "%016x" % mask]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2026)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    write_file(os.path.join(args.out, "codec_encoder.txt"), ["message[535:0]", "parity[39:0]"],
               encoder_rows(rng, 200))
    write_file(os.path.join(args.out, "codec_decoder.txt"),
               ["received[575:0]", "corrected[575:0]", "status", "errors"], decoder_rows(rng))
    write_file(os.path.join(args.out, "codec_verify.txt"),
               ["read_back[575:0]", "expected[575:0]", "pass", "mask[63:0]"], verify_rows(rng, 240))
    return 0


if __name__ == "__main__":
    sys.exit(main())
