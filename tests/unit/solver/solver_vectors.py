import os
import random

import solver_reference as ref

TRIANGLE = [0, 1, 2, 3, 4, 6, 8, 10, 12, 15, 18, 21, 24, 28, 32, 36]
R1_BASE, C_BASE, R0_BASE, L0_BASE, L1_BASE, SCRATCH_BASE = 0, 64, 128, 168, 208, 240
OPS = {"match": 0, "correlate": 1, "factor": 2, "solve": 3}


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def pack12(value):
    return ((value[1] & 0xFFF) << 12) | (value[0] & 0xFFF)


class Memory64:
    def __init__(self, rng):
        self.words = [rng.getrandbits(64) for _ in range(256)]

    def put(self, address, half, value):
        shift = 32 * half
        word = self.words[address] & ~(0xFFFFFFFF << shift)
        self.words[address] = word | (pack(value) << shift)

    def copy(self):
        other = Memory64.__new__(Memory64)
        other.words = list(self.words)
        return other


class Factor:
    def __init__(self, rng):
        self.banks = [Memory64(rng), Memory64(rng)]

    def put(self, address, entry, value):
        self.banks[entry >> 1].put(address, entry & 1, value)

    def copy(self):
        other = Factor.__new__(Factor)
        other.banks = [bank.copy() for bank in self.banks]
        return other


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def random_case(rng, count, style):
    """Responses. 'channel' builds them from codes and a channel as the
    builder does, 'random' draws every value freely, and 'saturate' gives
    even codes 1100 and odd codes -1100j on every chip, so that the
    imaginary parts of R0 and R1 saturate with both signs."""
    responses = []
    for code in range(16):
        if style == "channel":
            taps = [(int(rng.gauss(0, 260)), int(rng.gauss(0, 260))) for _ in range(16)]
            chips = [rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1)]) for _ in range(16)]
            response = []
            for t in range(31):
                acc = (0, 0)
                for w in range(16):
                    if 0 <= t - w <= 15:
                        acc = ref.cadd(acc, ref.cmul(chips[t - w], taps[w]))
                response.append((ref.saturate(ref.rnd(acc[0], 2), 12), ref.saturate(ref.rnd(acc[1], 2), 12)))
        elif style == "saturate":
            response = [(0, -1100) if code & 1 else (1100, 0)] * 31
        else:
            response = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(31)]
        responses.append(response)
    return responses


def random_chips(rng, responses, count, style):
    if style != "channel":
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(368)]
    chips = [(0, 0)] * 368
    level = 60
    for k in range(count):
        for n in range(22):
            symbol = (rng.choice([-level, level]), rng.choice([-level, level]))
            for t in range(31):
                chips[16 * n + t] = ref.cadd(chips[16 * n + t], ref.cmul(responses[k][t], symbol))
    result = []
    for value in chips:
        noise = (int(rng.gauss(0, 2000)), int(rng.gauss(0, 2000)))
        result.append((ref.saturate((value[0] + noise[0]) >> 8, 12), ref.saturate((value[1] + noise[1]) >> 8, 12)))
    result[367] = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
    return result


def build(directory, seed, count, subset, style, order="fused"):
    """Commands of both passes in the field's order. The first pass runs the
    fused match and correlate (or, with order 'separate', a match-only
    command and the correlate command), then factor and solve. The second
    pass runs factor, match and solve, so that match overwrites the register
    files between factor and solve."""
    rng = random.Random(seed)
    responses = random_case(rng, count, style)
    chips = [random_chips(rng, responses, count, style), random_chips(rng, responses, count, style)]
    os.makedirs(directory, exist_ok=True)

    response_words = [rng.getrandbits(48) for _ in range(256)]
    for k in range(16):
        for p in range(16):
            low = pack12(responses[k][2 * p])
            high = pack12(responses[k][2 * p + 1]) if 2 * p + 1 < 31 else 0
            response_words[16 * k + p] = (high << 24) | low
    write_hex(os.path.join(directory, "response.hex"), response_words, 12)
    for index, field in enumerate(chips):
        words = [rng.getrandbits(48) for _ in range(256)]
        for m in range(184):
            words[m] = (pack12(field[2 * m + 1]) << 24) | pack12(field[2 * m])
        write_hex(os.path.join(directory, f"chip{index}.hex"), words, 12)

    factor = Factor(rng)
    symbol = Memory64(rng)
    write_hex(os.path.join(directory, "init.f0.hex"), factor.banks[0].words, 16)
    write_hex(os.path.join(directory, "init.f1.hex"), factor.banks[1].words, 16)
    write_hex(os.path.join(directory, "init.sym.hex"), symbol.words, 16)

    commands = []
    recips = [(0, 0, False)] * 32
    excluded = 0

    def record(op, pass_index, codes, chip_index):
        step = len(commands)
        code_word = 0
        for a, code in enumerate(codes):
            code_word |= code << (4 * a)
        commands.append(f"{OPS[op]} {pass_index} {len(codes)} {code_word:016x} {chip_index}")
        write_hex(os.path.join(directory, f"step{step}.f0.hex"), factor.banks[0].words, 16)
        write_hex(os.path.join(directory, f"step{step}.f1.hex"), factor.banks[1].words, 16)
        write_hex(os.path.join(directory, f"step{step}.sym.hex"), symbol.words, 16)
        table = [(recip[1] << 16) | recip[0] for recip in recips]
        write_hex(os.path.join(directory, f"step{step}.recip.hex"), table + [excluded], 5)

    def put_y(codes, chip_index):
        y = ref.match(responses, chips[chip_index], codes)
        for n in range(22):
            for a in range(len(codes)):
                symbol.put(8 * n + (a >> 1), a & 1, y[n][a])
        return y

    def put_correlations(r0, r1):
        for (i, j), value in r0.items():
            factor.put(R0_BASE + TRIANGLE[i] + (j >> 2), j & 3, value)
        for (i, j), value in r1.items():
            factor.put(R1_BASE + 4 * i + (j >> 2), j & 3, value)

    def run_factor(pass_index, codes, chip_index, r0, r1):
        nonlocal recips, excluded
        k = len(codes)
        l0, l1, c2, table, excluded = ref.factor(r0, r1, codes)
        for (i, j), value in l0.items():
            factor.put(L0_BASE + TRIANGLE[i] + (j >> 2), j & 3, value)
        for (i, j), value in l1.items():
            factor.put(L1_BASE + TRIANGLE[i] + (j >> 2), j & 3, value)
        for (m, j), value in c2.items():
            factor.put(C_BASE + 4 * m + (j >> 2), j & 3, value)
        recips = [(0, 0, False)] * 32
        for index, recip in enumerate(table):
            slot = index if index < k else 16 + index - k
            recips[slot] = recip
        record("factor", pass_index, codes, chip_index)
        return l0, l1, c2, table

    def run_solve(pass_index, codes, chip_index, y, r1, factors):
        k = len(codes)
        result = ref.solve(y, r1, codes, *factors)
        for n in range(22):
            for a in range(k):
                symbol.put(8 * n + (a >> 1), a & 1, result["x"][n][a])
        for j in range(k):
            symbol.put(SCRATCH_BASE + j, 0, result["w"][0][j])
            symbol.put(SCRATCH_BASE + j, 1, result["g"][j])
        record("solve", pass_index, codes, chip_index)

    codes = list(range(count))
    r0, r1 = ref.correlate(responses, count)
    y = put_y(codes, 0)
    if order == "fused":
        put_correlations(r0, r1)
        record("match", 0, codes, 0)
    else:
        record("match", 1, codes, 0)
        put_correlations(r0, r1)
        record("correlate", 0, codes, 0)
    factors = run_factor(0, codes, 0, r0, r1)
    run_solve(0, codes, 0, y, r1, factors)

    if subset:
        factors = run_factor(1, subset, 1, r0, r1)
        y = put_y(subset, 1)
        record("match", 1, subset, 1)
        run_solve(1, subset, 1, y, r1, factors)

    with open(os.path.join(directory, "commands.txt"), "w") as handle:
        handle.write(f"{len(commands)}\n")
        for line in commands:
            handle.write(line + "\n")
    return commands
