"""Accuracy of the re-triangularization over drawn channels, for the figures of the
re-triangularization arithmetic (section Accuracy).

Usage: python3 -m model.accuracy [--channels N] [--symbols M] [--seed S] [--jobs J]
(--symbols 0 measures L alone)

Two classes of channels, N of each, 12-bit parts:
  dominant  the model tests' channels (model/test_retri.py, realistic_channel): diagonal
            elements of magnitude 600 to 1500, the others at most 0.1, 0.3 or 0.6 x 1500,
            each with a uniform phase
  cond20    parts uniform in -2048 to 2047, kept when the condition number of C is below 20

For each channel it reports two measures.
  L error   the complex distance of E[k][j] / E[k][k] from the stored L[k][j], in LSB of
            the row (1/1024 x 2^e), where E is C^H times the product of the stored
            reflections in encoding order: how far L is from the feedback that the stored
            reflections actually produce
  receiver  for M symbols of random constellation points, precoded through the lane
            arithmetic (model/thp_model.py, precode), the distance of the received point
            C^H out, divided by E[k][k] and reduced modulo 2M, from the sent point, in LSB
            of the constellation; for the engine's set and for a set from a floating-point
            Householder QR of the same column order, quantized to the same formats (u and L
            rounded to 12 bits, each row's exponent the least that fits, else saturated)

Channels whose set has the saturated or the zero-diagonal flag are counted and left out of
both measures. The output is deterministic for a given seed, whatever the number of jobs.
"""
import argparse
import cmath
import math
import multiprocessing
import random

import numpy as np

from model import thp_model as m
from model import thp_retri as r

L_KEYS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))
U_NAMES = ("uc", "ub", "ua")
BITLOADS = (0x9999, 0x6789, 0x2468, 0x5555)


def dominant_channel(rng):
    crosstalk = rng.choice([0.1, 0.3, 0.6])
    C = []
    for i in range(4):
        row = []
        for j in range(4):
            scale = rng.uniform(600, 1500) if i == j else rng.uniform(0, crosstalk * 1500)
            value = scale * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
            row.append((int(round(value.real)), int(round(value.imag))))
        C.append(row)
    return C


def cond20_channel(rng):
    while True:
        C = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
             for _ in range(4)]
        if np.linalg.cond(to_array(C)) < 20:
            return C


def to_array(C):
    return np.array([[complex(*C[i][j]) for j in range(4)] for i in range(4)])


def effective_channel(C, vectors, order):
    """Rows in encoding order of C^H times the product of the reflections."""
    Q = np.eye(4, dtype=complex)
    for u in vectors:
        Q = Q @ (np.eye(4) - np.outer(u, u.conj()))
    return (to_array(C).conj().T @ Q)[order, :]


def padded(values):
    u = np.zeros(4, dtype=complex)
    u[4 - len(values):] = [complex(*value) / 1024 for value in values]
    return u


def float_set(C, order):
    """A set from a floating-point Householder QR of the columns in order, quantized."""
    A = to_array(C)[:, order].astype(complex)
    quantized = {}
    for k, name in enumerate(U_NAMES):
        x = A[k:, k]
        norm = np.linalg.norm(x)
        phase = x[0] / abs(x[0]) if abs(x[0]) else 1
        v = x.copy()
        v[0] += phase * norm
        u = math.sqrt(2) * v / np.linalg.norm(v)
        elements = [(r.sat(int(round(z.real * 1024)), 12), r.sat(int(round(z.imag * 1024)), 12)) for z in u]
        quantized[name] = elements
        ue = padded(elements)[k:]
        A[k:, :] -= np.outer(ue, ue.conj() @ A[k:, :])
    exponents = []
    lower = []
    for k in range(1, 4):
        row = [np.conj(A[j, k] / A[k, k]) for j in range(k)]
        for e in range(4):
            parts = [(int(round(z.real * 1024 / 2 ** e)), int(round(z.imag * 1024 / 2 ** e))) for z in row]
            if all(-2048 <= p <= 2047 for part in parts for p in part):
                break
        else:
            parts = [(r.sat(a, 12), r.sat(b, 12)) for a, b in parts]
        exponents.append(e)
        lower.extend(parts)
    value = m.pack_set(order, exponents, lower, quantized["ua"], quantized["ub"], quantized["uc"])
    return value, [padded(quantized[name]) for name in U_NAMES]


def receiver_errors(C, set_value, vectors, order, rng, symbols):
    E = effective_channel(C, vectors, order)
    H = to_array(C).conj().T
    errors = []
    for _ in range(symbols):
        bitload = rng.choice(BITLOADS)
        x = []
        for line in range(4):
            bound = 1 << min((bitload >> (4 * line)) & 15, 9)
            x.append((rng.randrange(-bound, bound), rng.randrange(-bound, bound)))
        out = m.precode(x, set_value, bitload)
        received = H @ np.array([complex(*value) for value in out])
        for k in range(4):
            bound = 1 << min((bitload >> (4 * order[k])) & 15, 9)
            error = received[order[k]] / E[k, k] - complex(*x[order[k]])
            error = complex((error.real + bound) % (2 * bound) - bound,
                            (error.imag + bound) % (2 * bound) - bound)
            errors.append(abs(error))
    return errors


def measure(task):
    kind, seed, symbols = task
    rng = random.Random(seed)
    C = dominant_channel(rng) if kind == "dominant" else cond20_channel(rng)
    set_value, flags, detail = r.retriangulate_detail(C)
    if flags["coef_saturated"] or flags["zero_diagonal"]:
        return kind, None
    order = detail["order"]
    vectors = [padded(detail[name]) for name in U_NAMES]
    E = effective_channel(C, vectors, order)
    l_errors = []
    for index, (k, j) in enumerate(L_KEYS):
        stored = complex(*detail["L"][index]) * 2 ** detail["exponents"][k - 1] / 1024
        l_errors.append(abs(E[k, j] / E[k, k] - stored) * 1024 / 2 ** detail["exponents"][k - 1])
    engine = []
    reference = []
    if symbols:
        engine = receiver_errors(C, set_value, vectors, order, random.Random(seed + 1), symbols)
        float_value, float_vectors = float_set(C, order)
        reference = receiver_errors(C, float_value, float_vectors, order, random.Random(seed + 1), symbols)
    return kind, (float(np.linalg.cond(to_array(C))), l_errors, engine, reference)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--channels", type=int, default=20000)
    parser.add_argument("--symbols", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    tasks = [(kind, args.seed * 10_000_000 + 2 * n + (kind == "cond20") * 5_000_000, args.symbols)
             for kind in ("dominant", "cond20") for n in range(args.channels)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, tasks, chunksize=200)
    print(f"# model/accuracy.py --channels {args.channels} --symbols {args.symbols} --seed {args.seed}")
    for kind in ("dominant", "cond20"):
        rows = [result for name, result in results if name == kind]
        kept = [row for row in rows if row is not None]
        print(f"{kind}: {len(rows)} channels, {len(rows) - len(kept)} left out (saturated or zero diagonal)")
        for label, chosen in (("all", kept), ("condition number below 20", [row for row in kept if row[0] < 20])):
            errors = np.array([error for row in chosen for error in row[1]])
            print(f"{kind}: L error, {label} ({len(chosen)} channels): mean {errors.mean():.3f}, "
                  f"99.9% within {np.quantile(errors, 0.999):.2f}, worst {errors.max():.2f} LSB")
        if args.symbols:
            engine = [error for row in kept for error in row[2]]
            reference = [error for row in kept for error in row[3]]
            print(f"{kind}: receiver error, engine: mean {np.mean(engine):.3f}, worst {np.max(engine):.2f} LSB")
            print(f"{kind}: receiver error, quantized float QR: mean {np.mean(reference):.3f}, "
                  f"worst {np.max(reference):.2f} LSB")

if __name__ == "__main__":
    main()
