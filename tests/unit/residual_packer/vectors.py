#!/usr/bin/env python3
"""Stimulus and expected records for the residual packer testbench."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import packer as model_packer  # noqa: E402

CHANNELS = 12
TAPS = 6
KF = [0] + [int(433.4703 * 16 / n + 0.5) for n in range(1, 21)]
INVL2 = [0] + [int(65536 / n ** 2 + 0.5) for n in range(1, 21)]
R_MAX = (1 << 23) - 1


def div15(numerator, denominator):
    if denominator <= 0:
        return 0
    quotient = abs(numerator << 15) // denominator
    quotient = -quotient if numerator < 0 else quotient
    return max(-32767, min(32767, quotient))


def div_u16(numerator, denominator):
    return min(numerator // denominator, 0xFFFF)


def norm_shift(values):
    for shift in range(9):
        if all(-32768 <= (v >> shift) <= 32767 for v in values):
            return shift
    return 8


def discriminators(coherent, previous, length, noise_ref, r_code_k, r_carr_k):
    ei, eq, pi, pq, li, lq = coherent
    pi1, pq1 = previous if previous is not None else (0, 0)
    shift = norm_shift((ei, eq, pi, pq, li, lq, pi1, pq1))
    ei, eq, pi, pq, li, lq, pi1, pq1 = (v >> shift for v in (ei, eq, pi, pq, li, lq, pi1, pq1))
    pe, pl = ei * ei + eq * eq, li * li + lq * lq
    pp, pp1 = pi * pi + pq * pq, pi1 * pi1 + pq1 * pq1
    z_code = -32 * div15(pe - pl, pe + pl)
    df = div15(2 * (pi1 * pq - pq1 * pi), pp1 + pp)
    z_carr = -((df * KF[length]) >> 19)
    n2 = 2 * length * noise_ref
    praw = pp << (2 * shift)
    if praw <= n2 + (n2 >> 4):
        return dict(z_code=z_code, z_carr=z_carr, r_code=0, r_carr=0, ok=0, carr=0, inv=0)
    inv = div_u16(n2 << 8, praw - n2)
    r_code = min(R_MAX, max(1, (r_code_k * inv) >> 8))
    r_carr = min(R_MAX, max(1, (((r_carr_k * inv) >> 8) * INVL2[length]) >> 16))
    return dict(z_code=z_code, z_carr=z_carr, r_code=r_code, r_carr=r_carr, ok=1,
                carr=int(previous is not None), inv=inv)


def checked(coherent, previous, length, noise_ref, r_code_k, r_carr_k):
    """Our reference, which must agree with model/packer.py field for field."""
    record = discriminators(coherent, previous, length, noise_ref, r_code_k, r_carr_k)
    model = model_packer.discriminators(tuple(coherent), previous, length, noise_ref,
                                        r_code_k, r_carr_k)
    expected = dict(z_code=model.z_code, z_carr=model.z_carr, r_code=model.r_code,
                    r_carr=model.r_carr, ok=int(model.code_ok), carr=int(model.carr_ok),
                    inv=model.inv)
    if record != expected:
        sys.exit(f"reference and model disagree for {coherent}, {previous}, L = {length}:\n"
                 f"  reference {record}\n  model     {expected}")
    return record


def block_diff(a, b):
    """a - b as a signed 16-bit block count."""
    d = (a - b) & 0xFFFF
    return d - 0x10000 if d & 0x8000 else d


def data_bit(word, base, index):
    offset = (index - base) & 0xFF
    return (word >> offset) & 1 if offset < 32 else 0


class Packer:
    """Interval bookkeeping with dump0 kept as four block slots."""

    def __init__(self, coh_len, noise_ref, r_code_k, r_carr_k):
        self.set_lengths(coh_len)
        self.noise = (noise_ref, r_code_k, r_carr_k)
        self.start = [0] * CHANNELS
        self.length = [1] * CHANNELS
        self.full = [False] * CHANNELS
        self.base = [[0] * TAPS for _ in range(CHANNELS)]
        self.prev = [None] * CHANNELS
        self.last = [None] * CHANNELS
        self.slots = [[[0] * TAPS for _ in range(4)] for _ in range(CHANNELS)]
        self.databits = [(0, 0)] * CHANNELS
        self.chain = 0
        self.closes = [False] * CHANNELS
        self.seen = set()

    def set_lengths(self, coh_len):
        fields = [(coh_len >> (5 * c)) & 31 for c in range(CHANNELS)]
        self.coh = [1 if f == 0 else min(f, 20) for f in fields]

    def run_start(self):
        for c in range(CHANNELS):
            self.start[c], self.full[c], self.prev[c] = 0, True, None
            self.base[c] = [0] * TAPS
            self.closes[c] = False

    def handover(self, ch, block):
        self.start[ch], self.full[ch], self.prev[ch] = block, True, None
        self.base[ch] = [0] * TAPS
        self.closes[ch] = False

    def chain_start(self, block, active):
        self.chain = block
        self.seen = set()
        self.computed = set()
        for c in range(CHANNELS):
            self.full[c] = self.full[c] and bool(active >> c & 1)
            self.length[c] = self.coh[c]
            # N - s + 1 >= L; a start ahead of the chain never closes
            self.closes[c] = block_diff(block, self.start[c]) + 1 >= self.length[c]

    def chain_end(self):
        for c in range(CHANNELS):
            if self.closes[c]:
                self.start[c] = (self.chain + 1) & 0xFFFF
                self.full[c] = True
                self.base[c] = [0] * TAPS
                self.prev[c] = self.last[c] if c in self.computed else None
                self.closes[c] = False

    def sums(self, ch, block, part_a, part_b, bit_a, bit_b):
        word, base = self.databits[ch]
        sign_a = -1 if data_bit(word, base, bit_a) else 1
        sign_b = -1 if data_bit(word, base, bit_b) else 1
        w = [sign_a * a + sign_b * b for a, b in zip(part_a, part_b)]
        self.slots[ch][block % 4] = w
        age = (self.chain - self.start[ch]) & 0xFFFF
        if ch not in self.seen and block == self.chain and age >= 3:
            fold = self.slots[ch][(self.chain - 3) % 4]
            self.base[ch] = [b + f for b, f in zip(self.base[ch], fold)]
        self.seen.add(ch)
        if not (self.closes[ch] and self.full[ch]):
            return dict(z_code=0, z_carr=0, r_code=0, r_carr=0, ok=0, carr=0, inv=0)
        coherent = list(self.base[ch])
        for back in range(min(age, 2) + 1):
            slot = self.slots[ch][(self.chain - back) % 4]
            coherent = [x + y for x, y in zip(coherent, slot)]
        self.computed.add(ch)
        self.last[ch] = (coherent[2], coherent[3])
        return checked(coherent, self.prev[ch], self.length[ch], *self.noise)


def pack_sums(part_a, part_b):
    value = 0
    for k, v in enumerate(list(part_a) + list(part_b)):
        value |= (v & 0x3FFFF) << (18 * k)
    return value


def random_sums(rng, strength):
    """Parts A and B for one block: a prompt-heavy signal of the given size."""
    split = rng.random()
    total = []
    for tap in range(TAPS):
        scale = strength if tap in (2, 3) else strength // 2
        value = rng.randint(-scale, scale)
        if tap == 2:
            value = rng.choice((-1, 1)) * rng.randint(strength // 2, strength)
        total.append(value)
    part_a = [int(v * split) for v in total]
    part_b = [v - a for v, a in zip(total, part_a)]
    clip = lambda v: max(-131072, min(131071, v))
    return [clip(v) for v in part_a], [clip(v) for v in part_b]


def generate(seed, build):
    rng = random.Random(seed)
    lengths = [1, 2, 4, 5, 3, 8, 0, 25, 1, 6, 2, 4]
    coh_len = sum(v << (5 * c) for c, v in enumerate(lengths))
    # Odd seeds use the reset values, even seeds large gains that reach the ceiling
    noise_ref = 71680
    if seed % 2:
        r_code_k, r_carr_k = 0x3A980, 0x30000
    else:
        r_code_k, r_carr_k = rng.randint(0xC00000, 0xFFFFFF), rng.randint(0xC00000, 0xFFFFFF)
    packer = Packer(coh_len, noise_ref, r_code_k, r_carr_k)
    events, expected = [], []

    events.append(f"0 {coh_len:015x} {noise_ref:05x} {r_code_k:06x} {r_carr_k:06x}")
    events.append("1")
    packer.run_start()
    handed = {c: 0 for c in range(CHANNELS)}
    for c in range(CHANNELS):
        base, bits = rng.randint(0, 255), rng.getrandbits(32)
        packer.databits[c] = (bits, base)
        events.append(f"3 {c:x} {base:02x} {bits:08x}")

    strength = [rng.choice((400, 800, 1500, 3000, 30000, 120000)) for _ in range(CHANNELS)]
    strength[8] = 100       # always weak
    gapfree = 0
    for block in range(23):
        gapfree = min(gapfree + 1, 15)
        if block == 6:
            packer.handover(3, block)
            handed[3] = block
            events.append(f"2 3 {block:04x}")
        if block == 9:
            for c in (0, 5):
                base, bits = rng.randint(0, 255), rng.getrandbits(32)
                packer.databits[c] = (bits, base)
                events.append(f"3 {c:x} {base:02x} {bits:08x}")
        active = 0xFFF & ~(1 << 10 if block == 4 else 0)
        packer.chain_start(block, active)
        events.append(f"4 {block:04x} {active:03x}")
        replays = min(3, gapfree - 1)
        passes = [block] + [block - replays + 1 + r for r in range(replays)]
        for pass_block in passes:
            for c in range(CHANNELS):
                if not active >> c & 1 or pass_block < handed[c]:
                    continue
                part_a, part_b = random_sums(rng, strength[c])
                if c == 6 and pass_block == 7:
                    part_a, part_b = [0] * TAPS, [0] * TAPS
                if c == 0 and pass_block == 10:
                    for tap in (0, 1, 4, 5):
                        part_a[tap] = part_b[tap] = 0
                base = packer.databits[c][1]
                bit_a = (base + rng.randint(-4, 40)) & 0xFF
                bit_b = (bit_a + rng.randint(0, 1)) & 0xFF
                offset = rng.getrandbits(32)
                record = packer.sums(c, pass_block, part_a, part_b, bit_a, bit_b)
                value = pack_sums(part_a, part_b)
                events.append(f"5 {c:x} {pass_block:04x} {bit_a:02x} {bit_b:02x} {offset:08x} {value:054x}")
                expected.append((c, record, offset))
        packer.chain_end()
        events.append("6")

    events.append("7")
    write(build, events, expected, labels=None)


def write(build, events, expected, labels):
    Path(build, "events.txt").write_text("\n".join(events) + "\n")
    lines = []
    for c, r, offset in expected:
        lines.append(f"{c} {r['ok']} {r['carr']} {r['z_code'] & 0xFFFFFF:06x} {r['z_carr'] & 0xFFFFFF:06x} "
                     f"{r['r_code']:06x} {r['r_carr']:06x} {r['inv']:04x} {offset:08x}")
    Path(build, "expected.txt").write_text("\n".join(lines) + "\n")
    label_path = Path(build, "labels.txt")
    if labels:
        label_path.write_text("\n".join(labels) + "\n")
    elif label_path.exists():
        label_path.unlink()
    strong = sum(1 for _, r, _ in expected if r["ok"])
    ceiling = sum(1 for _, r, _ in expected if R_MAX in (r["r_code"], r["r_carr"]))
    print(f"{len(expected)} records, {strong} with residuals, {ceiling} at the variance ceiling")


def generate_directed(build):
    """Lengths written while the engine runs, and starts ahead of the chain.

    Channel 0 starts at block 0 with L = 8. Before the chain of block 3 its
    length is cut to 2, which is below the 4 blocks already summed, so the
    interval closes at block 3 (N - s + 1 = 4 >= 2) and then at every second
    block. Channels 1 and 3 are handed over with starts 20 and 0x7FF0, ahead
    of every chain here (negative ages), and must not close. Channel 2 has
    L = 1 and closes at every block. Each record's signal is strong, so its
    code_ok shows whether the interval closed.
    """
    rng = random.Random(3)
    noise_ref, r_code_k, r_carr_k = 71680, 0x3A980, 0x30000
    lengths = [8] + [1] * (CHANNELS - 1)
    coh_len = sum(v << (5 * c) for c, v in enumerate(lengths))
    packer = Packer(coh_len, noise_ref, r_code_k, r_carr_k)
    channels = (0, 1, 2, 3)
    events, expected, labels = [], [], []
    closing = {c: [] for c in channels}

    events.append(f"0 {coh_len:015x} {noise_ref:05x} {r_code_k:06x} {r_carr_k:06x}")
    events.append("1")
    packer.run_start()
    for c in channels:
        base, bits = rng.randint(0, 255), rng.getrandbits(32)
        packer.databits[c] = (bits, base)
        events.append(f"3 {c:x} {base:02x} {bits:08x}")
    for c, start in ((1, 20), (3, 0x7FF0)):
        packer.handover(c, start)
        events.append(f"2 {c:x} {start:04x}")

    for block in range(13):
        if block == 3:
            lengths[0] = 2
            coh_len = sum(v << (5 * c) for c, v in enumerate(lengths))
            packer.set_lengths(coh_len)
            events.append(f"0 {coh_len:015x} {noise_ref:05x} {r_code_k:06x} {r_carr_k:06x}")
        packer.chain_start(block, 0xFFF)
        events.append(f"4 {block:04x} fff")
        for c in channels:
            part_a, part_b = random_sums(rng, 30000)
            base = packer.databits[c][1]
            bit_a = (base + rng.randint(0, 31)) & 0xFF
            bit_b = bit_a
            offset = rng.getrandbits(32)
            closes = packer.closes[c]
            record = packer.sums(c, block, part_a, part_b, bit_a, bit_b)
            if closes and not record["ok"]:
                sys.exit(f"directed case: channel {c} block {block} closes with a weak record")
            if closes:
                closing[c].append(block)
            events.append(f"5 {c:x} {block:04x} {bit_a:02x} {bit_b:02x} {offset:08x} "
                          f"{pack_sums(part_a, part_b):054x}")
            expected.append((c, record, offset))
            labels.append(f"channel {c} block {block} ({'interval closes' if closes else 'interval stays open'})")
        packer.chain_end()
        events.append("6")

    # The case as the interface states it, apart from the model above
    want = {0: [3, 5, 7, 9, 11], 1: [], 2: list(range(13)), 3: []}
    if closing != want:
        sys.exit(f"directed case: the model closes {closing}, the interface {want}")
    events.append("7")
    write(build, events, expected, labels)


def compare(build):
    expected = Path(build, "expected.txt").read_text().split("\n")[:-1]
    result_path = Path(build, "result.txt")
    if not result_path.exists():
        print("no result file")
        return 1
    got = result_path.read_text().split("\n")[:-1]
    label_path = Path(build, "labels.txt")
    labels = label_path.read_text().split("\n")[:-1] if label_path.exists() else []
    errors = 0
    for k, (e, g) in enumerate(zip(expected, got)):
        if e != g:
            errors += 1
            if errors <= 5:
                where = f", {labels[k]}" if k < len(labels) else ""
                print(f"record {k}{where}: expected {e}\n           got      {g}")
    if len(got) != len(expected):
        print(f"{len(got)} records, expected {len(expected)}")
        errors += 1
    print(f"{len(expected)} records compared, {errors} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    if sys.argv[1] == "gen" and sys.argv[2] == "directed":
        generate_directed(sys.argv[3])
    elif sys.argv[1] == "gen":
        generate(int(sys.argv[2]), sys.argv[3])
    else:
        sys.exit(compare(sys.argv[2]))
