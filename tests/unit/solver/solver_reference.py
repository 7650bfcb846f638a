MASK36 = (1 << 36) - 1


def wrap36(value):
    value &= MASK36
    return value - (1 << 36) if value >> 35 else value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return saturate(value)
    half = 1 << (shift - 1)
    if value >= 0:
        quotient = (value + half) >> shift
    else:
        quotient = -((-value + half) >> shift)
    return saturate(quotient)


def crnd(value, shift):
    return (rnd(wrap36(value[0]), shift), rnd(wrap36(value[1]), shift))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshift(a, shift):
    return (a[0] << shift, a[1] << shift)


def reciprocal(pivot):
    if pivot <= 0:
        return 0, 0, True
    zeros = 16 - pivot.bit_length()
    divisor = pivot << zeros
    y = 1 << 15
    z = 0
    for i in range(16):
        if y >= 0:
            y -= divisor >> i
            z += (1 << 15) >> i
        else:
            y += divisor >> i
            z -= (1 << 15) >> i
    return z, zeros, False


def scale(value, recip, shift_base):
    mantissa, exponent, _ = recip
    shift = shift_base - exponent
    return (rnd(value[0] * mantissa, shift), rnd(value[1] * mantissa, shift))


def scale_l(value, recip):
    return scale(value, recip, 17)


def scale_x(value, recip):
    return scale(value, recip, 20)


def match(responses, chips, codes):
    y = [[None] * len(codes) for _ in range(22)]
    for n in range(22):
        for a, code in enumerate(codes):
            acc = (0, 0)
            for t in range(31):
                acc = cadd(acc, cmul(conj(responses[code][t]), chips[16 * n + t]))
            y[n][a] = crnd(acc, 9)
    return y


def correlate(responses, count):
    r0 = {}
    r1 = {}
    for i in range(count):
        for j in range(count):
            if i >= j:
                acc = (0, 0)
                for t in range(31):
                    acc = cadd(acc, cmul(conj(responses[i][t]), responses[j][t]))
                r0[i, j] = crnd(acc, 9)
            acc = (0, 0)
            for t in range(15):
                acc = cadd(acc, cmul(conj(responses[i][t]), responses[j][t + 16]))
            r1[i, j] = crnd(acc, 9)
    return r0, r1


def factor(r0, r1, codes):
    count = len(codes)
    size = 2 * count

    def b_entry(i, j):
        if i < count:
            return r0[codes[i], codes[j]]
        if j < count:
            return r1[codes[i - count], codes[j]]
        return r0[codes[i - count], codes[j - count]]

    lb = {}
    recips = []
    for i in range(size):
        v = []
        for j in range(i):
            acc = cshift(b_entry(i, j), 13)
            for k in range(j):
                acc = csub(acc, cmul(v[k], conj(lb[j, k])))
            v.append(crnd(acc, 13))
            lb[i, j] = scale_l(v[j], recips[j])
        acc = cshift(b_entry(i, i), 13)
        for k in range(i):
            acc = csub(acc, cmul(v[k], conj(lb[i, k])))
        recips.append(reciprocal(crnd(acc, 13)[0]))
    l0 = {(i, j): lb[i, j] for i in range(count) for j in range(i)}
    l1 = {(i, j): lb[i + count, j + count] for i in range(count) for j in range(i)}
    c2 = {}
    for m in range(count):
        v = []
        for j in range(count):
            acc = cshift(r1[codes[m], codes[j]], 13)
            for k in range(j):
                acc = csub(acc, cmul(v[k], conj(l1[j, k])))
            v.append(crnd(acc, 13))
            c2[m, j] = scale_l(v[j], recips[count + j])
    excluded = 0
    for index, recip in enumerate(recips):
        if recip[2]:
            excluded |= 1 << codes[index % count]
    return l0, l1, c2, recips, excluded


def solve(y, r1, codes, l0, l1, c2, recips):
    count = len(codes)
    rec0 = recips[:count]
    rec1 = recips[count:]
    r1c = {(i, j): r1[codes[i], codes[j]] for i in range(count) for j in range(count)}
    u = [None] * count
    w = [[None] * count for _ in range(22)]
    for j in range(count):
        acc = cshift(y[0][j], 13)
        for k in range(j):
            acc = csub(acc, cmul(l0[j, k], u[k]))
        u[j] = crnd(acc, 13)
        w[0][j] = scale_x(u[j], rec0[j])
    t = [None] * count
    for j in reversed(range(count)):
        acc = cshift(w[0][j], 13)
        for k in range(j + 1, count):
            acc = csub(acc, cmul(conj(l0[k, j]), t[k]))
        t[j] = crnd(acc, 13)
    r = [None] * count
    for j in range(count):
        acc = cshift(y[1][j], 10)
        for k in range(count):
            acc = csub(acc, cmul(r1c[j, k], t[k]))
        r[j] = crnd(acc, 10)
    previous = [None] * count
    for j in range(count):
        acc = cshift(r[j], 13)
        for k in range(j):
            acc = csub(acc, cmul(l1[j, k], previous[k]))
        previous[j] = crnd(acc, 13)
        w[1][j] = scale_x(previous[j], rec1[j])
    for n in range(2, 22):
        current = [None] * count
        for j in range(count):
            acc = cshift(y[n][j], 13)
            for k in range(count):
                acc = csub(acc, cmul(c2[j, k], previous[k]))
            for k in range(j):
                acc = csub(acc, cmul(l1[j, k], current[k]))
            current[j] = crnd(acc, 13)
            w[n][j] = scale_x(current[j], rec1[j])
        previous = current
    x = [[None] * count for _ in range(22)]
    for j in reversed(range(count)):
        acc = cshift(w[21][j], 13)
        for k in range(j + 1, count):
            acc = csub(acc, cmul(conj(l1[k, j]), x[21][k]))
        x[21][j] = crnd(acc, 13)
    for n in range(20, 0, -1):
        for j in reversed(range(count)):
            acc = cshift(w[n][j], 13)
            for k in range(count):
                acc = csub(acc, cmul(conj(c2[k, j]), x[n + 1][k]))
            for k in range(j + 1, count):
                acc = csub(acc, cmul(conj(l1[k, j]), x[n][k]))
            x[n][j] = crnd(acc, 13)
    g = [None] * count
    for j in range(count):
        acc = (0, 0)
        for k in range(count):
            acc = cadd(acc, cmul(conj(r1c[k, j]), x[1][k]))
        g[j] = crnd(acc, 10)
    q = [None] * count
    r0v = [None] * count
    for j in range(count):
        acc = cshift(g[j], 13)
        for k in range(j):
            acc = csub(acc, cmul(l0[j, k], q[k]))
        q[j] = crnd(acc, 13)
        s = scale_x(q[j], rec0[j])
        r0v[j] = (saturate(w[0][j][0] - s[0]), saturate(w[0][j][1] - s[1]))
    for j in reversed(range(count)):
        acc = cshift(r0v[j], 13)
        for k in range(j + 1, count):
            acc = csub(acc, cmul(conj(l0[k, j]), x[0][k]))
        x[0][j] = crnd(acc, 13)
    return {"w": w, "x": x, "g": g, "r": r, "t": t}
