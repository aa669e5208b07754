"""Covariance unit: exact smoothed covariance of a frame and its engine load."""

import random
import sys

from common import entry_index, rne
from stream import ANTENNAS, GROUPS, frame_samples

SUB_ANTENNAS = 3
SUB_GROUPS = 4
SIZE = SUB_ANTENNAS * SUB_GROUPS
ENTRIES = SIZE * (SIZE + 1) // 2
ENTRY_BITS = 46
WORD_BITS = 18
TRACE_BITS = 16


def snapshot_order():
    """(g0, a0) of every snapshot, in the order the unit takes them."""
    return [(g0, a0)
            for g0 in range(GROUPS - SUB_GROUPS + 1)
            for a0 in range(ANTENNAS - SUB_ANTENNAS + 1)]


def snapshot(samples, g0, a0):
    """The 12 samples of one subarray, index m = 3 j + i."""
    return [samples[a0 + m % 3][g0 + m // 3] for m in range(SIZE)]


def transform(x):
    """u and v, the real and imaginary parts of sqrt(2) Q^H x."""
    u = [0] * SIZE
    v = [0] * SIZE
    half = SIZE // 2
    for k in range(half):
        p, q = x[k]
        pr, qr = x[SIZE - 1 - k]
        u[k] = p + pr
        v[k] = q + qr
        u[half + k] = q - qr
        v[half + k] = pr - p
    return u, v


def covariance(samples):
    """The 78 exact entries, row by row over the upper triangle."""
    entries = [0] * ENTRIES
    for g0, a0 in snapshot_order():
        u, v = transform(snapshot(samples, g0, a0))
        for r in range(SIZE):
            for c in range(r, SIZE):
                entries[entry_index(r, c)] += u[r] * u[c] + v[r] * v[c]
    return entries


def block_exponent(entries):
    trace = sum(entries[entry_index(r, r)] for r in range(SIZE))
    if trace == 0:
        return 0
    return trace.bit_length() - TRACE_BITS


def engine_load(entries):
    """Block exponent and the 78 scaled words that an engine receives."""
    exponent = block_exponent(entries)
    return exponent, [rne(a, exponent) for a in entries]


def frame_load(words):
    return engine_load(covariance(frame_samples(words)))


# self-test

def unitary_matrix():
    import numpy as np
    half = SIZE // 2
    eye = np.eye(half)
    flip = np.fliplr(eye)
    top = np.hstack([eye, 1j * eye])
    bottom = np.hstack([flip, -1j * flip])
    return np.vstack([top, bottom]) / np.sqrt(2)


def float_covariance(samples):
    """Q^H R Q of the forward-backward smoothed covariance, in floating point."""
    import numpy as np
    exchange = np.fliplr(np.eye(SIZE))
    total = np.zeros((SIZE, SIZE), dtype=complex)
    for g0, a0 in snapshot_order():
        x = np.array([complex(*s) for s in snapshot(samples, g0, a0)])
        forward = np.outer(x, x.conj())
        total += forward + exchange @ forward.conj() @ exchange
    q = unitary_matrix()
    return q.conj().T @ total @ q


def random_samples(rng, scale=32768):
    return [[(rng.randrange(-scale, scale), rng.randrange(-scale, scale))
             for _ in range(GROUPS)] for _ in range(ANTENNAS)]


def check_against_float(samples):
    import numpy as np
    exact = covariance(samples)
    reference = float_covariance(samples)
    bound = max(1.0, float(np.abs(reference).max()))
    worst = 0.0
    for r in range(SIZE):
        for c in range(r, SIZE):
            worst = max(worst, abs(exact[entry_index(r, c)] - reference[r, c]))
    return worst / bound < 1e-9


def check_range(samples):
    limit = 1 << (ENTRY_BITS - 1)
    entries = covariance(samples)
    exponent, words = engine_load(entries)
    in_words = all(-(1 << (WORD_BITS - 1)) <= w < (1 << (WORD_BITS - 1)) for w in words)
    in_entries = all(-limit <= a < limit for a in entries)
    return in_entries and in_words and -16 <= exponent <= 31


def selftest():
    import numpy as np
    rng = random.Random(7)
    failures = []

    q = unitary_matrix()
    exchange = np.fliplr(np.eye(SIZE))
    if not np.allclose(q.conj().T @ q, np.eye(SIZE)):
        failures.append("Q is not unitary")
    if not np.allclose(exchange @ q.conj(), q):
        failures.append("Q is not left Pi-real")

    for trial in range(3):
        if not check_against_float(random_samples(rng)):
            failures.append(f"random frame {trial} differs from the float covariance")

    full = 32768
    corners = [(-full, -full), (-full, full - 1), (full - 1, -full), (full - 1, full - 1)]
    for corner in corners:
        samples = [[corner] * GROUPS for _ in range(ANTENNAS)]
        if not check_range(samples):
            failures.append(f"full-scale frame {corner} overflows")
    pattern = [[corners[(a + g) % 4] for g in range(GROUPS)] for a in range(ANTENNAS)]
    if not check_range(pattern):
        failures.append("alternating full-scale frame overflows")

    # bound over any input: each product is at most 2**32
    worst = len(snapshot_order()) * 2 * (1 << 32)
    if worst >= 1 << (ENTRY_BITS - 1):
        failures.append("entry bound exceeds the bank width")

    zero = [[(0, 0)] * GROUPS for _ in range(ANTENNAS)]
    if engine_load(covariance(zero)) != (0, [0] * ENTRIES):
        failures.append("zero frame does not load as zero")

    for failure in failures:
        print("FAIL", failure)
    return not failures


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        ok = selftest()
        print("cov model self-test", "passed" if ok else "failed")
        sys.exit(0 if ok else 1)
    print("usage: cov.py --selftest")
    sys.exit(2)
