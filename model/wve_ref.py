#!/usr/bin/env python3
import argparse
import random
import sys

FIELD_BITS = 10
FIELD_ORDER = (1 << FIELD_BITS) - 1
PRIMITIVE = 0x409
T = 4
LINE_BITS = 576
MESSAGE_BITS = 536
PARITY_BITS = 40
DATA_BITS = 512
GROUP_BITS = 9
GROUPS = LINE_BITS // GROUP_BITS
BEAT_BITS = 36
BEATS = LINE_BITS // BEAT_BITS

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (1 << FIELD_BITS)


def build_tables():
    value = 1
    for power in range(FIELD_ORDER):
        EXP[power] = value
        EXP[power + FIELD_ORDER] = value
        LOG[value] = power
        value <<= 1
        if value >> FIELD_BITS:
            value ^= PRIMITIVE


build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(exponent):
    return EXP[exponent % FIELD_ORDER]


def gf_square(a):
    return gf_mul(a, a)


# polynomials over GF(2) are ints, bit k = coefficient of x^k

def poly2_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly2_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(power):
    coset = set()
    member = power % FIELD_ORDER
    while member not in coset:
        coset.add(member)
        member = (member * 2) % FIELD_ORDER

    # product of (x + alpha^c) with field coefficients, lowest first
    coefficients = [1]
    for exponent in sorted(coset):
        root = gf_pow(exponent)
        shifted = [0] + coefficients
        scaled = [gf_mul(root, c) for c in coefficients] + [0]
        coefficients = [s ^ r for s, r in zip(shifted, scaled)]

    result = 0
    for index, c in enumerate(coefficients):
        if c not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        result |= c << index
    return result


def generator_polynomial(broken=False):
    generator = 1
    for power in range(1, 2 * T, 2):
        generator = poly2_mul(generator, minimal_polynomial(power))
    if broken:
        generator ^= 1 << 17
    return generator


GENERATOR = generator_polynomial()


def bit_reverse(value, width):
    result = 0
    for index in range(width):
        if (value >> index) & 1:
            result |= 1 << (width - 1 - index)
    return result


# line ints: bit i = codeword bit i, coefficient of x^(575 - i)

def line_to_poly(line):
    return bit_reverse(line, LINE_BITS)


def encode_parity(message, generator=GENERATOR):
    message_poly = bit_reverse(message, MESSAGE_BITS)
    remainder = poly2_mod(message_poly << PARITY_BITS, generator)
    return bit_reverse(remainder, PARITY_BITS)


def encode(message, generator=GENERATOR):
    return message | (encode_parity(message, generator) << MESSAGE_BITS)


def make_message(data, meta):
    return data | (meta << DATA_BITS)


def beat(line, index):
    return (line >> (BEAT_BITS * index)) & ((1 << BEAT_BITS) - 1)


def syndromes_direct(line, powers=range(1, 2 * T + 1)):
    result = {}
    for power in powers:
        value = 0
        for i in range(LINE_BITS):
            if (line >> i) & 1:
                value ^= gf_pow(power * (LINE_BITS - 1 - i))
        result[power] = value
    return result


def syndromes_by_beat(line):
    # horner over 36-bit beats, as the hardware accumulates them
    result = {}
    for power in range(1, 2 * T, 2):
        value = 0
        for index in range(BEATS):
            value = gf_mul(value, gf_pow(power * BEAT_BITS))
            word = beat(line, index)
            for b in range(BEAT_BITS):
                if (word >> b) & 1:
                    value ^= gf_pow(power * (BEAT_BITS - 1 - b))
        result[power] = value
    return result


def key_equation(odd_syndromes):
    s1, s3, s5, s7 = (odd_syndromes[p] for p in (1, 3, 5, 7))
    s2 = gf_square(s1)
    s4 = gf_square(s2)
    s6 = gf_square(s3)
    syndrome = [0, s1, s2, s3, s4, s5, s6, s7]

    # inversionless berlekamp-massey, odd steps skipped for a binary code
    locator = [1, 0, 0, 0, 0]
    previous = [1, 0, 0, 0, 0]
    gamma = 1
    degree = 0
    for step in range(T):
        delta = 0
        for i in range(T + 1):
            index = 2 * step + 1 - i
            if index >= 1:
                delta ^= gf_mul(locator[i], syndrome[index])
        updated = [gf_mul(gamma, locator[i]) ^ (gf_mul(delta, previous[i - 1]) if i else 0)
                   for i in range(T + 1)]
        if delta != 0 and degree <= step:
            previous = [0] + locator[:T]
            degree = 2 * step + 1 - degree
            gamma = delta
        else:
            previous = [0, 0] + previous[:T - 1]
        locator = updated
    return locator, degree


def chien_roots(locator):
    # bit i is in error when locator(alpha^-(575 - i)) = 0
    mask = 0
    for i in range(LINE_BITS):
        x = gf_pow(-(LINE_BITS - 1 - i))
        value = 0
        x_power = 1
        for coefficient in locator:
            value ^= gf_mul(coefficient, x_power)
            x_power = gf_mul(x_power, x)
        if value == 0:
            mask |= 1 << i
    return mask


def decode(received):
    syndromes = syndromes_by_beat(received)
    if all(value == 0 for value in syndromes.values()):
        return received, STATUS_CLEAN
    locator, degree = key_equation(syndromes)
    mask = chien_roots(locator)
    roots = bin(mask).count("1")
    if 1 <= degree <= T and roots == degree:
        return received ^ mask, STATUS_CORRECTED
    return received, STATUS_UNCORRECTABLE


def verify(read_back, expected):
    difference = read_back ^ expected
    failed = bin(difference).count("1")
    mask = 0
    for group in range(GROUPS):
        if (difference >> (GROUP_BITS * group)) & ((1 << GROUP_BITS) - 1):
            mask |= 1 << group
    return failed <= 1, mask


def flip_bits(line, positions):
    for position in positions:
        line ^= 1 << position
    return line


def random_message(rng):
    return rng.getrandbits(MESSAGE_BITS)


def self_test(lines, seed, broken):
    rng = random.Random(seed)
    generator = generator_polynomial(broken)
    failures = []
    counts = {"passed": 0}

    def check(condition, text):
        if condition:
            counts["passed"] += 1
        else:
            failures.append(text)

    # field and code
    check(len(set(EXP[:FIELD_ORDER])) == FIELD_ORDER, "alpha is not primitive")
    check(generator.bit_length() - 1 == PARITY_BITS, "generator degree is not 40")
    for power in range(1, 2 * T + 1):
        value = 0
        for k in range(generator.bit_length()):
            if (generator >> k) & 1:
                value ^= gf_pow(power * k)
        check(value == 0, "alpha^%d is not a root of the generator" % power)

    # encoder and syndromes
    for _ in range(max(lines // 10, 4)):
        line = encode(random_message(rng), generator)
        check(poly2_mod(line_to_poly(line), GENERATOR) == 0, "codeword not divisible by g(x)")
        check(all(v == 0 for v in syndromes_direct(line).values()), "codeword has a nonzero syndrome")
        received = flip_bits(line, rng.sample(range(LINE_BITS), rng.randint(1, 8)))
        direct = syndromes_direct(received, (1, 3, 5, 7))
        check(direct == syndromes_by_beat(received), "beat syndromes differ from direct evaluation")

    # up to four errors are corrected exactly
    for errors in range(T + 1):
        for _ in range(lines):
            line = encode(random_message(rng), generator)
            received = flip_bits(line, rng.sample(range(LINE_BITS), errors))
            corrected, status = decode(received)
            expected_status = STATUS_CLEAN if errors == 0 else STATUS_CORRECTED
            check(corrected == line and status == expected_status,
                  "%d errors: status %d, data %s" % (errors, status, "right" if corrected == line else "wrong"))

    # five to eight errors are never returned as clean
    flagged = {}
    miscorrected = {}
    for errors in range(T + 1, 2 * T + 1):
        flagged[errors] = 0
        miscorrected[errors] = 0
        for _ in range(lines):
            line = encode(random_message(rng), generator)
            received = flip_bits(line, rng.sample(range(LINE_BITS), errors))
            corrected, status = decode(received)
            check(status != STATUS_CLEAN, "%d errors returned as clean" % errors)
            if status == STATUS_UNCORRECTABLE:
                flagged[errors] += 1
                check(corrected == received, "uncorrectable line not passed through")
            elif corrected != line:
                miscorrected[errors] += 1

    # verify decision
    for _ in range(lines):
        expected = encode(random_message(rng), generator)
        count = rng.choice([0, 1, 1, 2, 3, rng.randint(4, 40)])
        positions = rng.sample(range(LINE_BITS), count)
        passed, mask = verify(flip_bits(expected, positions), expected)
        groups = 0
        for position in positions:
            groups |= 1 << (position // GROUP_BITS)
        check(passed == (count <= 1), "verify decision wrong for %d failed bits" % count)
        check(mask == groups, "rewrite mask wrong")

    for errors in sorted(flagged):
        print("%d errors: %d of %d flagged uncorrectable (%.1f%%), %d miscorrected" % (
            errors, flagged[errors], lines, 100.0 * flagged[errors] / lines, miscorrected[errors]))
    for text in failures[:10]:
        print("FAIL " + text)
    print("%d passed, %d failed" % (counts["passed"], len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--lines", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-generator", action="store_true",
                        help="flip one generator coefficient to show that the self-test fails")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(args.lines, args.seed, args.break_generator) else 1


if __name__ == "__main__":
    sys.exit(main())
