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


# write buffer flow control, in clk_dfi cycles

FLOW_SLOTS = 64
FLOW_HIGH_WATER = 48
FLOW_QUEUE = 8
FLOW_VERIFY_QUEUE = 4
FLOW_PASS_LIMIT = 8
FLOW_IDLE_LIMIT = 16
FLOW_RETURN_LINES = 7
FLOW_READ_QUEUE = 6

# dfi timing between command registers
FLOW_SAME_GAP = 8
FLOW_WRITE_TO_READ = 18
FLOW_READ_TO_WRITE = 12

# fixed delays of the design
FLOW_ACCEPT_GAP = 4
FLOW_CHECK = 4
FLOW_ENCODER_BUSY = 12
FLOW_ALLOC_TO_READY = 20
FLOW_TAKE = 6
FLOW_READ_TO_SCHEDULER = 8
FLOW_DECIDE = 23
FLOW_SLOT_FREE = 6
FLOW_RESPONSE = 8
FLOW_MASK_READY = 10
FLOW_READ_DATA = 48
FLOW_CREDIT_BACK = 50



class WriteBufferFlow:
    def __init__(self, writes, reads, read_pass_limit=FLOW_PASS_LIMIT, fail=None):
        self.host_writes = list(writes)
        self.host_reads = list(reads)
        self.read_pass_limit = read_pass_limit
        self.fail = fail or (lambda line, retries: False)
        self.t = 0
        self.live = {}
        self.ready = []
        self.staged = None
        self.next_accept = 0
        self.next_alloc = 0
        self.encoding = []
        self.reads = []
        self.queue = []
        self.batch = 0
        self.written = 0
        self.verifies = []
        self.next_take = 0
        self.last_write = -100
        self.last_read = -100
        self.idle = 0
        self.credits = []
        self.read_turn = False
        self.turn_reads = 0
        self.events = []
        self.write_latency = []
        self.held_latency = []
        self.read_latency = []
        self.batches = []
        self.commands = []

    # front end
    def accept_write(self):
        if self.staged is None and self.host_writes and self.t >= self.next_accept \
                and self.host_writes[0][0] <= self.t:
            start, line = self.host_writes.pop(0)
            # held reads by reference, since the id of a read that has issued can be reused
            older = [r for r in self.reads if r["line"] == line]
            self.staged = {"line": line, "accepted": self.t, "checked": self.t + FLOW_CHECK,
                           "older_reads": older, "held_since": None}

    def accept_read(self):
        while self.host_reads and self.host_reads[0][0] <= self.t and len(self.reads) < FLOW_READ_QUEUE:
            start, line = self.host_reads.pop(0)
            after_write = self.staged is not None and self.staged["line"] == line
            self.reads.append({"line": line, "accepted": self.t, "arrives": self.t + FLOW_READ_TO_SCHEDULER,
                               "after_write": after_write})

    def read_blocked(self, read):
        if read["line"] in self.live:
            return self.live[read["line"]]["slot"]
        if read["after_write"] and self.staged is not None and self.staged["line"] == read["line"]:
            return -1
        return None

    def allocate(self):
        s = self.staged
        if s is None or self.t < s["checked"]:
            return
        if s["line"] in self.live:
            if s["held_since"] is None:
                s["held_since"] = self.t
            return
        if any(r is older for r in self.reads for older in s["older_reads"]):
            return
        used = {entry["slot"] for entry in self.live.values()}
        if len(used) == FLOW_SLOTS or self.t < self.next_alloc:
            return
        slot = min(set(range(FLOW_SLOTS)) - used)
        self.live[s["line"]] = {"slot": slot, "line": s["line"], "accepted": s["accepted"],
                                "released": s.get("released")}
        self.encoding.append((self.t + FLOW_ALLOC_TO_READY, s["line"]))
        self.next_alloc = self.t + FLOW_ENCODER_BUSY
        self.next_accept = self.t + FLOW_ACCEPT_GAP
        self.staged = None

    def blocking_slots(self):
        slots = []
        if self.staged is not None and self.t >= self.staged["checked"] and self.staged["line"] in self.live:
            slots.append(self.live[self.staged["line"]]["slot"])
        if self.reads and self.reads[0]["line"] in self.live:
            slots.append(self.live[self.reads[0]["line"]]["slot"])
        return slots

    # scheduler
    def in_queue(self, slot):
        return [i for i, e in enumerate(self.queue) if e["slot"] == slot]

    def ready_prefix(self):
        count = 0
        for entry in self.queue:
            if not entry["ready"] or count == FLOW_QUEUE:
                break
            count += 1
        return count

    def take(self):
        room = len(self.queue) + len(self.verifies) < FLOW_QUEUE
        if not room or not self.ready or self.t < self.next_take:
            return
        line = self.ready[0]
        waiting = [slot for slot in self.blocking_slots()
                   if not self.in_queue(slot) and not any(v["slot"] == slot for v in self.verifies)]
        if waiting and not any(self.live[c]["slot"] in waiting for c in self.ready):
            return
        for slot in self.blocking_slots():
            for candidate in self.ready:
                if self.live[candidate]["slot"] == slot:
                    line = candidate
                    break
            else:
                continue
            break
        self.ready.remove(line)
        entry = self.live[line]
        self.queue.append({"slot": entry["slot"], "line": line, "ready": True, "rewrite": False,
                           "retries": 0, "passed": 0})
        self.next_take = self.t + FLOW_TAKE

    def close_rules(self):
        prefix = self.ready_prefix()
        if self.batch or prefix == 0:
            return set()
        room = len(self.queue) + len(self.verifies) < FLOW_QUEUE
        rules = set()
        for slot in self.blocking_slots():
            where = self.in_queue(slot)
            in_flight = any(v["slot"] == slot for v in self.verifies)
            if where and where[0] < prefix:
                rules.add(1)
            elif where or (not in_flight and room):
                return set()
            elif not in_flight:
                rules.add(1)
        if len(self.live) >= FLOW_HIGH_WATER and not self.read_turn:
            rules.add(3)
        if any(e["passed"] >= FLOW_PASS_LIMIT or (e["rewrite"] and e["passed"] >= self.read_pass_limit)
               for e in self.queue):
            rules.add(4)
        if self.idle >= FLOW_IDLE_LIMIT:
            rules.add(5)
        if prefix == FLOW_QUEUE and not self.read_turn:
            rules.add(6)
        return rules

    def holds_read(self):
        return bool(self.reads) and self.read_blocked(self.reads[0]) is None and self.reads[0]["arrives"] <= self.t

    def read_ready(self):
        if not self.reads or self.read_blocked(self.reads[0]) is not None:
            return False
        return self.reads[0]["arrives"] <= self.t and len(self.credits) < FLOW_RETURN_LINES

    def pass_blocked(self):
        return any(v["passed"] >= self.read_pass_limit for v in self.verifies) or \
            any(e["rewrite"] and e["passed"] >= self.read_pass_limit for e in self.queue[self.batch:])

    def issue(self):
        write_ok = self.t - self.last_write >= FLOW_SAME_GAP and self.t - self.last_read >= FLOW_READ_TO_WRITE
        read_ok = self.t - self.last_read >= FLOW_SAME_GAP and self.t - self.last_write >= FLOW_WRITE_TO_READ
        if self.written < self.batch:
            if write_ok:
                self.last_write = self.t
                self.commands.append((self.t, "write", self.queue[self.written]["line"]))
                self.written += 1
            return
        if self.batch:
            if read_ok and len(self.verifies) < FLOW_VERIFY_QUEUE:
                entry = self.queue.pop(0)
                entry["verified"] = self.t
                entry["passed"] = 0
                self.verifies.append(entry)
                self.batch -= 1
                self.written -= 1
                self.last_read = self.t
                self.idle = 0
                self.commands.append((self.t, "verify", entry["line"]))
            return
        if read_ok and self.read_ready() and not self.pass_blocked():
            read = self.reads.pop(0)
            self.last_read = self.t
            self.idle = 0
            self.credits.append(self.t + FLOW_CREDIT_BACK)
            self.read_latency.append((self.t + FLOW_READ_DATA - read["accepted"], read["line"]))
            self.commands.append((self.t, "read", read["line"]))
            for entry in self.queue + self.verifies:
                entry["passed"] += 1
            if self.read_turn:
                self.turn_reads += 1

    def decide(self):
        while self.verifies and self.verifies[0]["verified"] + FLOW_DECIDE <= self.t:
            entry = self.verifies.pop(0)
            if self.fail(entry["line"], entry["retries"]) and entry["retries"] < 3:
                entry.update(rewrite=True, ready=False, retries=entry["retries"] + 1)
                self.queue.append(entry)
                self.events.append((self.t + FLOW_MASK_READY, "mask", entry))
            else:
                self.events.append((self.t + FLOW_SLOT_FREE, "free", entry["line"]))
                live = self.live[entry["line"]]
                done = self.t + FLOW_RESPONSE
                if live.get("released") is not None:
                    self.held_latency.append((done - live["released"], entry["line"]))
                else:
                    self.write_latency.append((done - live["accepted"], entry["line"]))

    def step(self):
        for due, kind, item in [e for e in self.events if e[0] <= self.t]:
            self.events.remove((due, kind, item))
            if kind == "mask":
                item["ready"] = True
            else:
                del self.live[item]
                if self.staged is not None and self.staged["line"] == item and self.staged["held_since"] is not None:
                    self.staged["released"] = self.t + FLOW_RESPONSE - FLOW_SLOT_FREE
        self.credits = [c for c in self.credits if c > self.t]
        for due, line in [e for e in self.encoding if e[0] <= self.t]:
            self.encoding.remove((due, line))
            self.ready.append(line)
        self.accept_read()
        self.accept_write()
        self.allocate()
        self.decide()
        self.take()
        if self.read_turn and (self.turn_reads >= FLOW_PASS_LIMIT
                               or (self.batch == 0 and not self.holds_read())):
            self.read_turn = False
        rules = self.close_rules()
        if rules:
            self.batch = self.ready_prefix()
            self.batches.append((self.t, min(rules), self.batch))
            self.read_turn = True
            self.turn_reads = 0
        self.issue()
        # the idle timer holds while the head read waits only for a verify decision
        waits_on_verify = self.batch == 0 and self.holds_read() and \
            any(v["passed"] >= self.read_pass_limit for v in self.verifies)
        if not waits_on_verify:
            self.idle += 1
        self.t += 1

    def run(self, cycles):
        while self.t < cycles:
            self.step()
        return self


# bounds of the interface document, in clk_dfi cycles, by READ_PASS_LIMIT
def flow_period(read_pass_limit):
    wait = {0: 15, 1: 7}.get(read_pass_limit, 0)
    return 16 * 8 + 8 * 8 + 14 + wait, wait


def flow_bounds(read_pass_limit):
    period, wait = flow_period(read_pass_limit)
    # each further read waiting on a distinct live line adds two batches of at most six and five lines, or
    # eight and five at READ_PASS_LIMIT 0
    further = 259 if read_pass_limit == 0 else 212
    return {"write": 8 * period + 148, "held write": 8 * period, "read": 238 + wait,
            "read behind a waiting read": 581 + wait,
            "read behind three waiting reads": 581 + wait + 2 * further,
            "write held behind a read": 190 + wait + 8 * period + 148}


def flow_stream(count, base):
    return [(0, base + i) for i in range(count)]


def flow_full(read_pass_limit, cycles):
    model = WriteBufferFlow(flow_stream(4000, 1000), flow_stream(4000, 100000), read_pass_limit)
    return model.run(cycles)


def flow_youngest(read_pass_limit, position, write_first):
    # a write to line 7 becomes the youngest live line, a second write to it is held, and a read of it
    # waits with a read of an untouched line (50) behind
    writes = flow_stream(4000, 1000)
    writes[position:position] = [(0, 7), (0, 7)]
    model = WriteBufferFlow(writes, [], read_pass_limit)
    while not (7 in model.live and model.staged is not None and model.staged["line"] == 7):
        model.step()
    start = model.t
    later = [(start + 1 + i, 200000 + i) for i in range(4000)]
    if write_first:
        model.host_reads = [(start, 7), (start, 50)] + later
    else:
        model.reads.append({"line": 7, "accepted": start, "arrives": start + FLOW_READ_TO_SCHEDULER,
                            "after_write": False})
        model.staged["older_reads"] = [model.reads[-1]]
        model.host_reads = [(start, 50)] + later
    return model.run(start + 3000)


def flow_held(read_pass_limit, position):
    writes = flow_stream(4000, 1000)
    writes[position:position] = [(0, 7), (0, 7)]
    return WriteBufferFlow(writes, flow_stream(4000, 100000), read_pass_limit).run(position * 40 + 4000)


def flow_waiting_reads(read_pass_limit, position, count):
    # under both streams, count reads of the youngest live lines not yet taken by the scheduler are accepted
    # together, then a read of an untouched line (50)
    model = WriteBufferFlow(flow_stream(4000, 1000), flow_stream(4000, 100000), read_pass_limit)
    model.run(position * 40)
    model.host_reads = []
    while len(model.reads) > FLOW_READ_QUEUE - count - 1 or len(model.ready) < count:
        model.step()
    start = model.t
    model.host_reads = [(start, line) for line in model.ready[-count:]] + [(start, 50)] + \
        [(start + 1 + i, 300000 + i) for i in range(4000)]
    model.run(start + 4000)
    return [latency for latency, line in model.read_latency if line == 50]


def flow_write_behind_read(read_pass_limit, position):
    # under both streams, a read of an untouched line (60) is accepted behind five reads, and a write to that
    # line right after it, held until the read issues
    model = WriteBufferFlow(flow_stream(4000, 1000), flow_stream(4000, 100000), read_pass_limit)
    model.run(position * 40)
    model.host_reads = []
    while len(model.reads) > FLOW_READ_QUEUE - 1:
        model.step()
    start = model.t
    model.host_reads = [(start, 60)] + [(start + 1 + i, 300000 + i) for i in range(4000)]
    model.step()
    model.host_writes.insert(0, (model.t, 60))
    model.run(start + 5000)
    return [latency for latency, line in model.write_latency if line == 60]


def flow_mix(lines, seed):
    # two reads to one write, random lines, 1% of writes failing their first verify
    rng = random.Random(seed)
    writes = flow_stream(lines, 10 ** 6)
    reads = flow_stream(2 * lines, 2 * 10 ** 6)
    failing = set(rng.sample(range(10 ** 6, 10 ** 6 + lines), lines // 100))
    model = WriteBufferFlow(writes, reads, fail=lambda line, retries: line in failing and retries == 0)
    accept_write = model.accept_write

    # the host offers a write only after two reads per write have been accepted
    def paced():
        if 2 * (lines - len(model.host_writes)) <= 2 * lines - len(model.host_reads):
            accept_write()

    model.accept_write = paced
    while len(model.read_latency) < 2 * lines or len(model.write_latency) < lines:
        model.step()
    return model


def flow_check(cycles, positions):
    failures = 0
    for limit in (8, 1, 0):
        bounds = flow_bounds(limit)
        worst = dict.fromkeys(bounds, 0)
        full = flow_full(limit, cycles)
        worst["write"] = max(latency for latency, line in full.write_latency)
        worst["read"] = max(latency for latency, line in full.read_latency)
        for position in positions:
            held = flow_held(limit, position)
            worst["held write"] = max([worst["held write"]] + [l for l, line in held.held_latency])
            for write_first in (True, False):
                young = flow_youngest(limit, position, write_first)
                behind = [l for l, line in young.read_latency if line == 50]
                worst["read behind a waiting read"] = max([worst["read behind a waiting read"]] + behind)
            behind = flow_waiting_reads(limit, position, 3)
            worst["read behind three waiting reads"] = max([worst["read behind three waiting reads"]] + behind)
            held = flow_write_behind_read(limit, position)
            worst["write held behind a read"] = max([worst["write held behind a read"]] + held)
        print("READ_PASS_LIMIT %d" % limit)
        for name in bounds:
            over = worst[name] > bounds[name]
            failures += over
            print("  %-32s worst %5d  bound %5d%s" % (name, worst[name], bounds[name], "  OVER" if over else ""))
    mix = flow_mix(3000, 1)
    sizes = [size for time, rule, size in mix.batches]
    cycles_per_line = 2.0 * mix.t / 9000
    print("2:1 mix: %.2f clk_ck a line, %.2f writes a batch" % (cycles_per_line, sum(sizes) / len(sizes)))
    failures += cycles_per_line > 25
    print("%d over" % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--lines", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-generator", action="store_true",
                        help="flip one generator coefficient to show that the self-test fails")
    commands = parser.add_subparsers(dest="command")
    flow = commands.add_parser("flow", help="write buffer flow control against the interface's latency bounds")
    flow.add_argument("--cycles", type=int, default=30000, help="clk_dfi cycles of the full-buffer runs")
    flow.add_argument("--positions", type=int, default=12,
                      help="places in the write stream tried for the same-line cases")
    args = parser.parse_args()
    if args.command == "flow":
        return 0 if flow_check(args.cycles, range(150, 150 + args.positions)) else 1
    if not args.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(args.lines, args.seed, args.break_generator) else 1


if __name__ == "__main__":
    sys.exit(main())
