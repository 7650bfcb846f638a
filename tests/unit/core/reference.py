SYMBOLS = 22
CHIPS = 367
SPAN = 31
CHIP_VALUES = ((1, 0), (0, 1), (-1, 0), (0, -1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift, bits=16):
    if shift:
        half = 1 << (shift - 1)
        value = (value + half) >> shift if value >= 0 else -((-value + half) >> shift)
    return saturate(value, bits)


def build(code_word, taps):
    chips = [CHIP_VALUES[(code_word >> (2 * c)) & 3] for c in range(16)]
    response = []
    for t in range(SPAN):
        total_i = 0
        total_q = 0
        for w in range(16):
            if 0 <= t - w <= 15:
                ci, cq = chips[t - w]
                hi, hq = taps[w]
                total_i += ci * hi - cq * hq
                total_q += ci * hq + cq * hi
        response.append((rnd(total_i, 2, 12), rnd(total_q, 2, 12)))
    return response


def level(value, amplitude, qam):
    if qam:
        low = (amplitude + 1) >> 1
        high = min((3 * amplitude + 1) >> 1, 32767)
        magnitude = high if abs(value) >= amplitude else low
    else:
        magnitude = amplitude
    return magnitude if value >= 0 else -magnitude


def decide(symbols, qam, threshold, floor=168):
    total = sum(abs(i) + abs(q) for i, q in symbols)
    amplitude = rnd(total * 1489, 16)
    sliced = [(level(i, amplitude, qam), level(q, amplitude, qam)) for i, q in symbols]
    error = sum(((x[0] - s[0]) ** 2 + (x[1] - s[1]) ** 2) >> 6 for x, s in zip(symbols, sliced))
    signal = sum((s[0] ** 2 + s[1] ** 2) >> 6 for s in sliced)
    if qam:
        threshold = max(threshold, floor)
    return amplitude, sliced, 16 * signal >= threshold * error


def cancel(chips, response, sliced):
    result = []
    for t in range(CHIPS):
        total_i = 0
        total_q = 0
        for n in range(SYMBOLS):
            if 0 <= t - 16 * n <= 30:
                bi, bq = response[t - 16 * n]
                si, sq = sliced[n]
                total_i += bi * si - bq * sq
                total_q += bi * sq + bq * si
        g_i = rnd(total_i, 10)
        g_q = rnd(total_q, 10)
        result.append((saturate(chips[t][0] - g_i, 12), saturate(chips[t][1] - g_q, 12)))
    return result
