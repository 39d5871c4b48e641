"""Bit-exact model of the re-triangularization engine.

The arithmetic is defined in the section Re-triangularization arithmetic of
the THP engine specification. Every value on the data path is a Python
integer and a complex value is a pair (re, im).
"""

from collections import namedtuple

RSQRT_INDEX_BITS = 7

Rsqrt = namedtuple("Rsqrt", "mantissa exponent normalized")
Step = namedtuple("Step", "shift norm zero w u c")


# scalar helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def redundant_sign_bits(value, bits):
    count = 0
    sign = (value >> (bits - 1)) & 1
    for position in range(bits - 2, -1, -1):
        if ((value >> position) & 1) != sign:
            break
        count += 1
    return count


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(a, real):
    return (a[0] * real, a[1] * real)


def scalar13(mantissa):
    return min(8191, rnd(mantissa, 2))


def cmap(function, a, *arguments):
    return (function(a[0], *arguments), function(a[1], *arguments))


# reciprocal square root

def isqrt(value):
    root = 0
    for position in range((value.bit_length() + 1) // 2, -1, -1):
        trial = root | (1 << position)
        if trial * trial <= value:
            root = trial
    return root


def _rsqrt_tables():
    seeds = []
    cubes = []
    for index in range(1 << RSQRT_INDEX_BITS):
        difference = isqrt((2 * index + 2) << 60) - isqrt((2 * index) << 60)
        seed = ((difference + (1 << 16)) >> 17) << 5
        seeds.append(seed)
        cubes.append((seed ** 3 + (1 << 28)) >> 29)
    return tuple(seeds), tuple(cubes)


RSQRT_SEED, RSQRT_CUBE = _rsqrt_tables()


def rsqrt(value):
    """Return (Y, E, M >> 15) with 1/sqrt(value) close to Y * 2**(E - 29)."""
    if not 1 <= value < 1 << 30:
        raise ValueError("rsqrt operand %d out of range" % value)
    exponent = (29 - (value.bit_length() - 1)) // 2
    normalized = value << (2 * exponent)
    index = normalized >> 23
    mantissa = normalized >> 14
    seed = RSQRT_SEED[index]
    cube = RSQRT_CUBE[index]
    result = ((3 * seed << 15) - mantissa * cube + (1 << 15)) >> 16
    return Rsqrt(min(result, 32767), exponent, normalized >> 15)


# matrix input

def matrix_from_vector(vector):
    C = [[None] * 4 for _ in range(4)]
    for j in range(4):
        for i in range(4):
            field = (vector >> (24 * (4 * j + i))) & 0xFFFFFF
            C[i][j] = (to_signed(field, 12), to_signed(field >> 12, 12))
    return C


def matrix_from_beats(beats):
    vector = 0
    for number, beat in enumerate(beats):
        vector |= (beat & ((1 << 64) - 1)) << (64 * number)
    return matrix_from_vector(vector)


def column_norms(C):
    return [sum(C[i][j][0] ** 2 + C[i][j][1] ** 2 for i in range(4)) for j in range(4)]


def sort_order(norms):
    return sorted(range(4), key=lambda j: (-norms[j], j))


# one Householder step

def _normalize(x):
    parts = [part for element in x for part in element]
    shift = min(redundant_sign_bits(part & 0xFFFF, 16) for part in parts)
    return shift, [cmap(lambda part: part << shift, element) for element in x]


def _energy(element):
    high = cmap(lambda part: sat(rnd(part, 4), 12), element)
    return element[0] * high[0] + element[1] * high[1]


def householder_step(x):
    """Reduce the active column x; return the step record."""
    shift, xs = _normalize(x)
    norm = sum(_energy(element) for element in xs)
    if norm == 0:
        return Step(shift, norm, True, (0, 0), [(0, 0)] * len(x), (0, 0))

    norm_root = rsqrt(norm)
    norm13 = scalar13(norm_root.mantissa)
    pivot_shift, (pivot,) = _normalize(x[:1])
    pivot_energy = _energy(pivot)
    if pivot_energy == 0:
        w = (16384, 0)
        ratio = 0
    else:
        root = rsqrt(pivot_energy)
        root13 = scalar13(root.mantissa)
        w = cmap(lambda part: sat(rnd(part * root13, 15 - root.exponent), 16), pivot)
        half_root = rnd(root.normalized * root13, 13)
        ratio_shift = 10 + root.exponent - norm_root.exponent + pivot_shift - shift
        ratio = sat(rnd(half_root * norm13, ratio_shift), 18)
    c = cmap(lambda part: sat(rnd(part, 14), 14), cscale(w, norm13))
    if len(x) == 1:
        return Step(shift, norm, False, w, [], c)

    unit = [cmap(lambda part: sat(rnd(part * norm13, 15 - norm_root.exponent), 16), element)
            for element in xs]
    q13 = scalar13(rsqrt(65536 + ratio).mantissa)
    first = (unit[0][0] + w[0], unit[0][1] + w[1])
    u = [cmap(lambda part: sat(rnd(part * q13, 17), 12), first)]
    for element in unit[1:]:
        u.append(cmap(lambda part: sat(rnd(part * q13, 17), 12), element))
    return Step(shift, norm, False, w, u, c)


def apply_reflection(u, column):
    """Reflect the rows of column that u covers, in place."""
    acc = (0, 0)
    for ui, bi in zip(u, column):
        product = cmul(conj(ui), bi)
        acc = (acc[0] + product[0], acc[1] + product[1])
    p = cmap(lambda part: sat(rnd(part, 10), 16), acc)
    for i, ui in enumerate(u):
        product = cmul(ui, p)
        column[i] = (sat(column[i][0] - rnd(product[0], 10), 16),
                     sat(column[i][1] - rnd(product[1], 10), 16))


def feedback_row(upper, step, sign):
    """Return (exponent, coefficients, saturated) of one row of L."""
    raw = [cmap(lambda part: sign * part, cmul(conj(r), step.c)) for r in upper]
    base = 19 - step.shift - rsqrt(step.norm).exponent
    for exponent in range(4):
        row = [cmap(rnd, value, base + exponent) for value in raw]
        if all(-2048 <= part <= 2047 for value in row for part in value):
            return exponent, row, False
    return 3, [cmap(sat, value, 12) for value in row], True


# packing

def pack_complex12(value):
    return (value[0] & 0xFFF) | ((value[1] & 0xFFF) << 12)


def pack_set(order, exponents, lower, ua, ub, uc):
    value = 0
    for k in range(4):
        value |= order[k] << (2 * k)
    for k in range(3):
        value |= exponents[k] << (8 + 2 * k)
    for number, element in enumerate(lower + ua + ub + uc):
        value |= pack_complex12(element) << (16 + 24 * number)
    return value


def set_words(value):
    return [(value >> (64 * n)) & ((1 << 64) - 1) for n in range(6)]


# engine

def retriangulate_detail(C):
    norms = column_norms(C)
    order = sort_order(norms)
    B = []
    for k in range(4):
        column = [C[i][order[k]] for i in range(4)]
        shift = min(redundant_sign_bits(part & 0xFFF, 12) for element in column for part in element)
        B.append([cmap(lambda part: part << (shift + 2), element) for element in column])

    steps = []
    reflections = []
    lower = {}
    exponents = [0, 0, 0]
    saturated = False
    zero_diagonal = False
    for k in range(4):
        step = householder_step(B[k][k:])
        steps.append(step)
        if step.zero:
            zero_diagonal = True
        elif k > 0:
            sign = 1 if k == 3 else -1
            exponent, row, row_saturated = feedback_row([B[k][j] for j in range(k)], step, sign)
            exponents[k - 1] = exponent
            saturated |= row_saturated
            for j in range(k):
                lower[(k, j)] = row[j]
        if k < 3:
            reflections.append(step.u)
            for j in range(k + 1, 4):
                active = B[j][k:]
                apply_reflection(step.u, active)
                B[j][k:] = active

    L = [lower.get(key, (0, 0)) for key in ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))]
    uc, ub, ua = reflections
    value = pack_set(order, exponents, L, ua, ub, uc)
    flags = {"coef_saturated": saturated, "zero_diagonal": zero_diagonal}
    detail = {"norms": norms, "order": order, "B": B, "steps": steps, "L": L,
              "exponents": exponents, "ua": ua, "ub": ub, "uc": uc}
    return value, flags, detail


def retriangulate(C):
    """Return (set, flags) for the channel matrix C, C[i][j] = (re, im)."""
    value, flags, _ = retriangulate_detail(C)
    return value, flags
