"""Bit-exact arithmetic of the vectoring engine.

Values are Python integers. A complex value is a (re, im) tuple.
"""

COEF_BITS = 16
SAMPLE_BITS = 12
WIDE_BITS = 18
FRAC = 14
ONE = 1 << FRAC

# reciprocal table and threshold
RECIP_INDEX_BITS = 8
SINGULAR_NORM = 1 << 24


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cround(value, shift, bits):
    return (saturate(round_shift(value[0], shift), bits),
            saturate(round_shift(value[1], shift), bits))


def precode(matrix, vector):
    """y = H x for one tone: 16-bit Q2.14 coefficients, 12-bit samples."""
    result = []
    for row in matrix:
        acc_re = 0
        acc_im = 0
        for coef, sample in zip(row, vector):
            product = cmul(coef, sample)
            acc_re += product[0]
            acc_im += product[1]
        result.append(cround((acc_re, acc_im), FRAC, SAMPLE_BITS))
    return result


def recip_table(index):
    """Seed for 1/m, m in [1 + index/256, 1 + (index + 1)/256), rounded at the midpoint, Q0.16."""
    divisor = 513 + 2 * index
    return ((1 << 26) + divisor) // (2 * divisor)


def recip_norm(norm):
    """Reciprocal of norm = m * 2**e, m in [1, 2). Returns (r1, e), r1 ~ 2**16 / m."""
    exponent = norm.bit_length() - 1
    mantissa = norm >> (exponent - 15)
    index = (mantissa >> 7) & 0xFF
    r0 = recip_table(index)
    t = (mantissa * r0) >> 14
    e1 = (1 << 18) - t
    r1 = (r0 * e1) >> 17
    return r1, exponent


def reciprocal(d):
    """q = 1/d = conj(d) / |d|^2 in Q.14, 18 bits; None when |d| is below the threshold."""
    norm = d[0] * d[0] + d[1] * d[1]
    if norm < SINGULAR_NORM:
        return None
    r1, exponent = recip_norm(norm)
    shift = exponent - 12
    return (saturate(round_shift(d[0] * r1, shift), WIDE_BITS),
            saturate(round_shift(-d[1] * r1, shift), WIDE_BITS))


def probe_value(code):
    """Probe element code: 01 is +1, 11 is -1, 00 and 10 are 0."""
    return {0: 0, 1: 1, 2: 0, 3: -1}[code & 3]


def update(matrix, u, v):
    """Sherman-Morrison correction of a stored inverse P.

    matrix: 4x4 complex, 16-bit Q2.14. u: 4 complex, 16-bit Q2.14.
    v: 4 values in {-1, 0, +1}. Returns (new matrix, dropped).
    """
    w = []
    for row in matrix:
        acc = (0, 0)
        for coef, element in zip(row, u):
            product = cmul(coef, element)
            acc = (acc[0] + product[0], acc[1] + product[1])
        w.append(cround(acc, FRAC, WIDE_BITS))

    z = []
    for k in range(4):
        z.append((sum(v[r] * matrix[r][k][0] for r in range(4)),
                  sum(v[r] * matrix[r][k][1] for r in range(4))))

    d = (saturate(ONE + sum(v[r] * w[r][0] for r in range(4)), WIDE_BITS),
         saturate(sum(v[r] * w[r][1] for r in range(4)), WIDE_BITS))
    q = reciprocal(d)
    if q is None:
        return [list(row) for row in matrix], True

    result = []
    for r in range(4):
        scale = cround(cmul(w[r], q), FRAC, WIDE_BITS)
        new_row = []
        for k in range(4):
            product = cmul(scale, z[k])
            delta = (round_shift(product[0], FRAC), round_shift(product[1], FRAC))
            new_row.append((saturate(matrix[r][k][0] - delta[0], COEF_BITS),
                            saturate(matrix[r][k][1] - delta[1], COEF_BITS)))
        result.append(new_row)
    return result, False


def correction(samples, step):
    """u for one tone from its four error samples.

    samples: four (re, im, exponent, flag) with 16-bit re and im and a
    6-bit exponent. Returns None when no flag is set.
    """
    if not any(sample[3] for sample in samples):
        return None
    u = []
    for re, im, exponent, flag in samples:
        if not flag:
            u.append((0, 0))
            continue
        shift = min(16 + exponent, 33)
        u.append((saturate(round_shift(re * step, shift), COEF_BITS),
                  saturate(round_shift(im * step, shift), COEF_BITS)))
    return u


def identity():
    return [[(ONE, 0) if r == k else (0, 0) for k in range(4)] for r in range(4)]
