import cmath
import math
import random

import pytest

from model import thp_retri as r

np = pytest.importorskip("numpy")

L_KEYS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))
U_NAMES = ("uc", "ub", "ua")


def realistic_channel(rng, crosstalk):
    C = []
    for i in range(4):
        row = []
        for j in range(4):
            scale = rng.uniform(600, 1500) if i == j else rng.uniform(0, crosstalk * 1500)
            value = scale * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
            row.append((int(round(value.real)), int(round(value.imag))))
        C.append(row)
    return C


def uniform_channel(rng, bound=2048):
    return [[(rng.randrange(-bound, bound), rng.randrange(-bound, bound)) for _ in range(4)]
            for _ in range(4)]


def to_array(C):
    return np.array([[complex(*C[i][j]) for j in range(4)] for i in range(4)])


def vector(values):
    return np.array([complex(*value) for value in values]) / 1024


def float_steps(B, fixed_vectors=None):
    """Float Householder QR; with fixed_vectors each step reflects by the quantized u."""
    A = B.astype(complex).copy()
    vectors = []
    for k in range(3):
        x = A[k:, k]
        norm = np.linalg.norm(x)
        phase = x[0] / abs(x[0]) if abs(x[0]) else 1
        v = x.copy()
        v[0] += phase * norm
        u = math.sqrt(2) * v / np.linalg.norm(v)
        vectors.append(u)
        applied = u if fixed_vectors is None else fixed_vectors[k]
        A[k:, :] -= np.outer(applied, applied.conj() @ A[k:, :])
    return vectors, A


def float_lower(R):
    return {(k, j): np.conj(R[j, k] / R[k, k]) for k, j in L_KEYS}


def stored_lower(detail):
    result = {}
    for index, (k, j) in enumerate(L_KEYS):
        scale = 2 ** detail["exponents"][k - 1]
        result[(k, j)] = complex(*detail["L"][index]) * scale / 1024
    return result


def effective_channel(C, detail):
    """Rows in encoding order of C^H times the product of the stored reflections."""
    Q = np.eye(4, dtype=complex)
    for name in U_NAMES:
        u = np.zeros(4, dtype=complex)
        values = vector(detail[name])
        u[4 - len(values):] = values
        Q = Q @ (np.eye(4) - np.outer(u, u.conj()))
    return (to_array(C).conj().T @ Q)[detail["order"], :]


def lane_precode(x, set_value, bitload16):
    try:
        from model.thp_model import precode
    except ImportError:
        precode = _local_precode
    return precode(x, set_value, bitload16)


def _local_precode(x, set_value, bitload16):
    def field(offset):
        return r.to_signed(set_value >> offset, 12), r.to_signed(set_value >> (offset + 12), 12)

    order = [(set_value >> (2 * k)) & 3 for k in range(4)]
    exponents = [0] + [(set_value >> (8 + 2 * k)) & 3 for k in range(3)]
    lower = {key: field(16 + 24 * index) for index, key in enumerate(L_KEYS)}
    reflections = [field(160 + 24 * index) for index in range(9)]
    rows = {"ua": (2, 3), "ub": (1, 2, 3), "uc": (0, 1, 2, 3)}
    vectors = {"ua": reflections[0:2], "ub": reflections[2:5], "uc": reflections[5:9]}
    y = []
    for k in range(4):
        s = min((bitload16 >> (4 * order[k])) & 15, 9)
        target = x[order[k]]
        if k:
            acc = [0, 0]
            for j in range(k):
                product = r.cmul(lower[(k, j)], y[j])
                acc = [acc[0] + product[0], acc[1] + product[1]]
            target = tuple(part - ((a << exponents[k]) + 512 >> 10) for part, a in zip(target, acc))
        y.append((0, 0) if s == 0 else tuple(r.to_signed(part, s + 1) for part in target))
    z = list(y)
    for name in ("ua", "ub", "uc"):
        u = dict(zip(rows[name], vectors[name]))
        acc = [0, 0]
        for i, ui in u.items():
            product = r.cmul(r.conj(ui), z[i])
            acc = [acc[0] + product[0], acc[1] + product[1]]
        p = tuple(r.sat((a + 512) >> 10, 16) for a in acc)
        for i, ui in u.items():
            product = r.cmul(ui, p)
            z[i] = tuple(r.sat(zi - ((a + 512) >> 10), 16) for zi, a in zip(z[i], product))
    return [tuple(r.sat(part, 12) for part in value) for value in z]


# reciprocal square root

def test_rsqrt_relative_error():
    rng = random.Random(1)
    operands = list(range(1, 4096)) + [(1 << 30) - 1, 1 << 29, (1 << 28) - 1, 65536, 131072]
    operands += [rng.randrange(1, 1 << 30) for _ in range(20000)]
    for value in operands:
        result = r.rsqrt(value)
        assert 16384 <= result.mantissa <= 32767
        assert (1 << 28) <= value << (2 * result.exponent) < (1 << 30)
        estimate = result.mantissa * 2.0 ** (result.exponent - 29)
        assert abs(estimate * math.sqrt(value) - 1) < 2 ** -13


def test_rsqrt_rejects_out_of_range():
    for value in (0, 1 << 30, -5):
        with pytest.raises(ValueError):
            r.rsqrt(value)


# sort

def test_sort_by_decreasing_norm():
    C = [[(0, 0)] * 4 for _ in range(4)]
    for i, j, value in ((0, 0, 100), (1, 1, 900), (2, 2, 400), (3, 3, 1600)):
        C[i][j] = (value, 0)
    assert r.retriangulate_detail(C)[2]["order"] == [3, 1, 2, 0]


def test_sort_ties_go_to_lower_line():
    C = [[(0, 0)] * 4 for _ in range(4)]
    for j in range(4):
        C[j][j] = (0, 700) if j % 2 else (700, 0)
    assert r.retriangulate_detail(C)[2]["order"] == [0, 1, 2, 3]
    C[2][2] = (0, 701)
    assert r.retriangulate_detail(C)[2]["order"] == [2, 0, 1, 3]
    C = [[(3, 4)] * 4 for _ in range(4)]
    C[0][3] = (4, 3)
    assert r.retriangulate_detail(C)[2]["order"] == [0, 1, 2, 3]


def test_sort_matches_stable_float_sort():
    rng = random.Random(3)
    for _ in range(200):
        C = uniform_channel(rng, rng.choice([4, 64, 2048]))
        norms = [sum(C[i][j][0] ** 2 + C[i][j][1] ** 2 for i in range(4)) for j in range(4)]
        expected = sorted(range(4), key=lambda j: -norms[j])
        assert r.retriangulate_detail(C)[2]["order"] == expected


# comparison with floating point

@pytest.mark.parametrize("kind", ["realistic", "uniform"])
def test_steps_match_float_householder(kind):
    rng = random.Random(4)
    errors_u = []
    errors_l = []
    for _ in range(300):
        if kind == "realistic":
            C = realistic_channel(rng, rng.choice([0.1, 0.3, 0.6]))
        else:
            C = uniform_channel(rng)
            if np.linalg.cond(to_array(C)) > 20:
                continue
        _, flags, detail = r.retriangulate_detail(C)
        if flags["coef_saturated"]:
            continue
        assert not flags["zero_diagonal"]
        fixed = [vector(detail[name]) for name in U_NAMES]
        vectors, R = float_steps(to_array(C)[:, detail["order"]], fixed)
        for k in range(3):
            assert abs(np.vdot(fixed[k], fixed[k]).real - 2) < 0.006

            # the phase of a tiny pivot is not defined well enough to compare
            if abs(vectors[k][0]) > 1.03:
                errors_u.append(np.max(np.abs(fixed[k] - vectors[k])) * 1024)
        lower = float_lower(R)
        stored = stored_lower(detail)
        for k, j in L_KEYS:
            errors_l.append(abs(stored[(k, j)] - lower[(k, j)]) * 1024 / 2 ** detail["exponents"][k - 1])
    assert max(errors_u) < 3
    assert np.mean(errors_u) < 0.8
    assert max(errors_l) < 5
    assert np.mean(errors_l) < 1.0


def test_first_reflection_matches_unquantized_float():
    rng = random.Random(5)
    for _ in range(500):
        C = uniform_channel(rng, rng.choice([16, 300, 2048]))
        _, _, detail = r.retriangulate_detail(C)
        vectors, _ = float_steps(to_array(C)[:, detail["order"]])
        assert np.max(np.abs(vector(detail["uc"]) - vectors[0])) * 1024 < 1.5


def test_lower_matrix_matches_effective_channel():
    rng = random.Random(6)
    errors = []
    for _ in range(300):
        C = realistic_channel(rng, rng.choice([0.1, 0.3, 0.6]))
        _, _, detail = r.retriangulate_detail(C)
        E = effective_channel(C, detail)
        stored = stored_lower(detail)
        for k, j in L_KEYS:
            errors.append(abs(E[k, j] / E[k, k] - stored[(k, j)]) * 1024 / 2 ** detail["exponents"][k - 1])
        upper = max(abs(E[k, j] / E[k, k]) for k in range(4) for j in range(k + 1, 4))
        assert upper < 0.004
    assert max(errors) < 4
    assert np.mean(errors) < 1.0


def test_precoding_end_to_end():
    rng = random.Random(7)
    errors = []
    for _ in range(60):
        C = realistic_channel(rng, rng.choice([0.1, 0.3, 0.6]))
        set_value, flags = r.retriangulate(C)
        _, _, detail = r.retriangulate_detail(C)
        order = detail["order"]
        E = effective_channel(C, detail)
        for _ in range(20):
            bitload = rng.choice([0x9999, 0x6789, 0x2468, 0x5555])
            x = []
            for line in range(4):
                bound = 1 << min((bitload >> (4 * line)) & 15, 9)
                x.append((rng.randrange(-bound, bound), rng.randrange(-bound, bound)))
            out = lane_precode(x, set_value, bitload)
            received = to_array(C).conj().T @ np.array([complex(*value) for value in out])
            for k in range(4):
                bound = 1 << min((bitload >> (4 * order[k])) & 15, 9)
                error = received[order[k]] / E[k, k] - complex(*x[order[k]])
                error = complex((error.real + bound) % (2 * bound) - bound,
                                (error.imag + bound) % (2 * bound) - bound)
                errors.append(abs(error))
    assert max(errors) < 10
    assert np.mean(errors) < 1.0


# special cases

def test_feedback_uses_row_exponent():
    C = [[(0, 0)] * 4 for _ in range(4)]
    C[0][0] = (2000, 0)
    C[0][1] = (1800, 0)
    C[1][1] = (800, 0)
    set_value, flags, detail = r.retriangulate_detail(C)
    assert detail["order"][:2] == [0, 1]
    assert detail["exponents"][0] == 1
    assert abs(detail["L"][0][0] - 1152) <= 2 and abs(detail["L"][0][1]) <= 2
    assert not flags["coef_saturated"]
    assert flags["zero_diagonal"]
    assert detail["L"][1:] == [(0, 0)] * 5
    assert (set_value >> 8) & 0x3F == 1


def test_saturated_row():
    C = [[(0, 0)] * 4 for _ in range(4)]
    C[0][0] = (2000, 0)
    C[0][1] = (1990, 0)
    C[1][1] = (50, 0)
    C[2][2] = (30, 0)
    C[3][3] = (20, 0)
    _, flags, detail = r.retriangulate_detail(C)
    assert flags["coef_saturated"]
    assert detail["exponents"][0] == 3
    assert detail["L"][0] == (2047, 0)


def test_zero_column():
    rng = random.Random(8)
    for zero in range(4):
        C = realistic_channel(rng, 0.3)
        for i in range(4):
            C[i][zero] = (0, 0)
        set_value, flags, detail = r.retriangulate_detail(C)
        assert detail["order"][3] == zero
        assert flags["zero_diagonal"] and not flags["coef_saturated"]
        assert detail["L"][3:] == [(0, 0)] * 3
        assert detail["exponents"][2] == 0
        assert detail["steps"][3].zero


def test_zero_matrix():
    C = [[(0, 0)] * 4 for _ in range(4)]
    set_value, flags = r.retriangulate(C)
    assert set_value == 0b11100100
    assert flags == {"coef_saturated": False, "zero_diagonal": True}


def test_rank_two_matrix():
    C = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        C[i][0] = (500 * (i + 1), 0)
        C[i][1] = (0, 300 * (4 - i))
        C[i][2] = C[i][0]
        C[i][3] = (C[i][0][0] // 2, 0)
    _, flags, detail = r.retriangulate_detail(C)
    assert flags["coef_saturated"] or flags["zero_diagonal"]


def test_extreme_values_stay_in_range():
    corners = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0), (-1, -1), (1, 0)]
    rng = random.Random(9)
    for _ in range(400):
        C = [[rng.choice(corners) for _ in range(4)] for _ in range(4)]
        set_value, _, detail = r.retriangulate_detail(C)
        assert 0 <= set_value < 1 << 376
        assert (set_value >> 14) & 3 == 0
        for column in detail["B"]:
            for value in column:
                assert all(-32768 <= part <= 32767 for part in value)


def test_packing_layout():
    rng = random.Random(10)
    C = realistic_channel(rng, 0.5)
    set_value, _, detail = r.retriangulate_detail(C)
    assert [(set_value >> (2 * k)) & 3 for k in range(4)] == detail["order"]
    assert [(set_value >> (8 + 2 * k)) & 3 for k in range(3)] == detail["exponents"]
    fields = [(r.to_signed(set_value >> (16 + 24 * n), 12), r.to_signed(set_value >> (28 + 24 * n), 12))
              for n in range(15)]
    assert fields == detail["L"] + detail["ua"] + detail["ub"] + detail["uc"]
    words = r.set_words(set_value)
    assert sum(word << (64 * n) for n, word in enumerate(words)) == set_value


def test_matrix_from_beats():
    rng = random.Random(11)
    C = uniform_channel(rng)
    vector_value = 0
    for j in range(4):
        for i in range(4):
            vector_value |= r.pack_complex12(C[i][j]) << (24 * (4 * j + i))
    beats = [(vector_value >> (64 * b)) & ((1 << 64) - 1) for b in range(6)]
    assert r.matrix_from_beats(beats) == C
    assert r.matrix_from_vector(vector_value) == C
