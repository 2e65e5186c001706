#!/usr/bin/env python3
# Arithmetic vectors for the model package
import random
import sys


def sat16(x):
    return max(-32768, min(32767, x))


def farrow(x0, x1, x2, x3, mu):
    a3 = (x3 - x0) + 3 * (x1 - x2)
    a2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    a1 = x2 - x0
    a0 = 2 * x1
    v2 = a2 + ((a3 * mu) >> 12)
    v1 = a1 + ((v2 * mu) >> 12)
    v0 = a0 + ((v1 * mu) >> 12)
    for v in (a3, a2, v2, v1, v0):
        assert -(1 << 20) <= v < (1 << 20), "intermediate exceeds 21 bits"
    return sat16((v0 + 1) >> 1)


def nco_map(c, s, quadrant):
    neg = lambda v: sat16(-v)
    return [(c, s), (neg(s), c), (neg(c), neg(s)), (s, neg(c))][quadrant]


def mix(yi, yq, co, si):
    return sat16((yi * co - yq * si + (1 << 14)) >> 15)


EQ_TAPS = 3
EQ_HALF = (EQ_TAPS - 1) // 2


def equalize(z, h):
    acc = h[0] * z[EQ_HALF]
    for i in range(1, EQ_HALF + 1):
        acc += h[i] * (z[EQ_HALF - i] + z[EQ_HALF + i])
    return sat16((acc + (1 << 13)) >> 14)


def position_step(p_int, p_rem, n, d, length):
    t = p_rem + 4 * d
    c = 2 if t >= 2 * n else 1 if t >= n else 0
    return (p_int + c) % length, t - c * n


def lane_position(p_int, p_rem, k, n, d, recip, length):
    u = p_rem + k * d
    c = 2 if u >= 2 * n else 1 if u >= n else 0
    rem = u - c * n
    start = (p_int - 1 + c) % length
    w0 = ((p_int - 1) % length) // 2
    offset = (start - 2 * w0) % length
    mu = ((rem * recip) >> 16) & 0xFFF
    return start, offset, mu


def s16(rng):
    return rng.choice([-32768, 32767, 0, -1, 1]) if rng.random() < 0.2 else rng.randint(-32768, 32767)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    lines = []

    # hand values, checked here against the formulas first
    hand = [
        ("farrow", (100, 100, 100, 100, 2048), 100, farrow),
        ("farrow", (0, 1000, 2000, 3000, 0), 1000, farrow),
        ("farrow", (0, 1000, 2000, 3000, 2048), 1500, farrow),
        ("farrow", (-32768, 32767, -32768, 32767, 2048), 0, farrow),
        ("mix", (16384, 0, 32767, 0), 16384, mix),
        ("mix", (-32768, -32768, -32768, 32767), 32767, mix),
    ]
    for kind, args, expected, function in hand:
        assert function(*args) == expected, (kind, args, function(*args), expected)
        lines.append("%s %s %d" % (kind, " ".join(map(str, args)), expected))
    assert nco_map(1000, -32768, 1) == (32767, 1000)
    lines.append("nco 1000 -32768 1 32767 1000")
    assert equalize([0] * EQ_HALF + [1000] + [0] * EQ_HALF, [16384] + [0] * EQ_HALF) == 1000
    lines.append("eq 0 1000 0 16384 0 1000")
    assert position_step(1, 0, 4096, 2048, 16384) == (3, 0)
    lines.append("step 1 0 4096 2048 16384 3 0")
    assert lane_position(1, 0, 3, 4096, 2048, 65535, 16384) == (1, 1, 2047)
    lines.append("lane 1 0 3 4096 2048 65535 16384 1 1 2047")

    for _ in range(400):
        x = [s16(rng) for _ in range(4)]
        mu = rng.choice([0, 4095]) if rng.random() < 0.1 else rng.randint(0, 4095)
        lines.append("farrow %d %d %d %d %d %d" % (*x, mu, farrow(*x, mu)))
    for _ in range(200):
        y = [s16(rng) for _ in range(4)]
        lines.append("mix %d %d %d %d %d" % (*y, mix(*y)))
    for _ in range(100):
        c, s, q = s16(rng), s16(rng), rng.randint(0, 3)
        co, si = nco_map(c, s, q)
        lines.append("nco %d %d %d %d %d" % (c, s, q, co, si))
    for _ in range(200):
        z = [s16(rng) for _ in range(EQ_TAPS)]
        h = [s16(rng) for _ in range(EQ_HALF + 1)]
        lines.append("eq %s %s %d" % (" ".join(map(str, z)), " ".join(map(str, h)), equalize(z, h)))
    for _ in range(200):
        n = rng.randint(4096, 65535)
        d = rng.randint((n + 63) // 64, n // 2)
        recip = ((1 << 28) - 1) // n
        length = rng.choice([16384, 2 * 8 * rng.randint(1, 512)])
        p_int, p_rem = rng.randint(0, length - 1), rng.randint(0, n - 1)
        ni, nr = position_step(p_int, p_rem, n, d, length)
        lines.append("step %d %d %d %d %d %d %d" % (p_int, p_rem, n, d, length, ni, nr))
        k = rng.randint(0, 3)
        start, offset, mu = lane_position(p_int, p_rem, k, n, d, recip, length)
        assert offset <= 3
        lines.append("lane %d %d %d %d %d %d %d %d %d %d" % (p_int, p_rem, k, n, d, recip, length,
                                                             start, offset, mu))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
