#!/usr/bin/env python3
"""Bit-exact model of the solver engine: cyclic Jacobi sweeps with CORDIC."""

import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from common import entry_index, rne, wrap  # noqa: E402

SIZE = 12
MATRIX_WORDS = 78
VECTOR_WORDS = 144
MATRIX_BITS = 18
VECTOR_BITS = 14
VECTOR_ONE = 4096
SWEEPS = 6

# CORDIC settings
ITERATIONS = 16
ANGLE_WIDTH = 26
LANE_WIDTH = 25
ANGLE_GUARD = 6
LANE_GUARD = 6
GAIN_BITS = 20
ANGLE_STEPS_PER_CYCLE = 2
LANE_STEPS_PER_CYCLE = 2

# lane gain K = prod sqrt(1 + 4**-i), angle unit gain K**2, i = 1 .. ITERATIONS
ANGLE_GAIN = math.prod(Fraction(4**i + 1, 4**i) for i in range(1, ITERATIONS + 1))
LANE_GAIN_INVERSE = 900502
ANGLE_GAIN_INVERSE = round(Fraction(1 << GAIN_BITS) / ANGLE_GAIN)

# pipeline depths in cycles
ANGLE_DEPTH = 1 + -(-ITERATIONS // ANGLE_STEPS_PER_CYCLE)
LANE_DEPTH = -(-ITERATIONS // LANE_STEPS_PER_CYCLE) + 1
PAIRS_PER_PIVOT = 10 + SIZE
PIVOT_PERIOD = max(PAIRS_PER_PIVOT, ANGLE_DEPTH + LANE_DEPTH + 3)
LANE_READ_OFFSET = ANGLE_DEPTH + 1
LANE_WRITE_OFFSET = LANE_READ_OFFSET + LANE_DEPTH + 1
ZERO_WRITE_OFFSET = ANGLE_DEPTH + 2
DIAGONAL_WRITE_OFFSET = ANGLE_DEPTH + 4
START_OFFSET = 2
DONE_OFFSET = LANE_WRITE_OFFSET + PAIRS_PER_PIVOT


def vector_index(row, col):
    """Word number of V[row][col]."""
    return MATRIX_WORDS + SIZE * col + row


def lane_gain_inverse():
    gain = math.prod(math.sqrt(1.0 + 4.0**-i) for i in range(1, ITERATIONS + 1))
    return round((1 << GAIN_BITS) / gain)


def pivots():
    return [(p, q) for p in range(SIZE - 1) for q in range(p + 1, SIZE)]


def issue_order(p, q):
    """Word pairs of pivot (p, q) in lane issue order.

    The pair holding the next pivot's a_pq goes first, so that its angle can
    start as soon as that pair is written.
    """
    others = [k for k in range(SIZE) if k not in (p, q)]
    first = None
    if q < SIZE - 1:
        first = q + 1
    elif p == SIZE - 3:
        first = SIZE - 2
    if first is not None:
        others.remove(first)
        others.insert(0, first)
    pairs = [(entry_index(p, k), entry_index(q, k)) for k in others]
    pairs += [(vector_index(k, p), vector_index(k, q)) for k in range(SIZE)]
    return pairs, first is not None


def angle(a_pp, a_qq, a_pq):
    """Angle unit: directions of theta and the new diagonal pair."""
    x = a_qq - a_pp
    y = 2 * a_pq
    flip = x < 0
    big_x = (-x if flip else x) << ANGLE_GUARD
    big_y = (-y if flip else y) << ANGLE_GUARD
    directions = []
    for i in range(1, ITERATIONS + 1):
        up = big_y >= 0
        directions.append(up)
        cross_x = big_x >> (i - 1)
        cross_y = big_y >> (i - 1)
        shrink_x = big_x - (big_x >> (2 * i))
        shrink_y = big_y - (big_y >> (2 * i))
        if up:
            big_x, big_y = shrink_x + cross_y, shrink_y - cross_x
        else:
            big_x, big_y = shrink_x - cross_y, shrink_y + cross_x
        if max(abs(big_x), abs(big_y)) >= 1 << (ANGLE_WIDTH - 1):
            raise OverflowError(f"angle unit at step {i}")
    total = a_pp + a_qq
    scale = ANGLE_GUARD + GAIN_BITS
    half_r = big_x * ANGLE_GAIN_INVERSE
    if flip:
        half_r = -half_r
    new_pp = rne((total << scale) - half_r, scale + 1)
    new_qq = total - new_pp
    return directions, wrap(new_pp, MATRIX_BITS), wrap(new_qq, MATRIX_BITS)


def rotate(x, y, directions, bits):
    """Rotation lane: turn (x, y) by theta, remove the gain, round."""
    x <<= LANE_GUARD
    y <<= LANE_GUARD
    for i, up in enumerate(directions, start=1):
        step_x = x >> i
        step_y = y >> i
        if up:
            x, y = x - step_y, y + step_x
        else:
            x, y = x + step_y, y - step_x
        if max(abs(x), abs(y)) >= 1 << (LANE_WIDTH - 1):
            raise OverflowError(f"lane at step {i}")
    shift = LANE_GUARD + GAIN_BITS
    x = rne(x * LANE_GAIN_INVERSE, shift)
    y = rne(y * LANE_GAIN_INVERSE, shift)
    return wrap(x, bits), wrap(y, bits)


def directions_angle(directions):
    return sum((1 if up else -1) * math.atan(2.0**-i) for i, up in enumerate(directions, start=1))


def schedule(pivot_count):
    """Accesses of every pivot in program order, with their cycle numbers.

    Cycle 0 is the angle unit's read of pivot 0.
    """
    accesses = []
    for n, (p, q) in enumerate(pivots() * (pivot_count // 66 + 1)):
        if n == pivot_count:
            break
        start = n * PIVOT_PERIOD
        pq = entry_index(p, q)
        for word in (entry_index(p, p), entry_index(q, q), pq):
            accesses.append(("read", word, start))
        accesses.append(("write", pq, start + ZERO_WRITE_OFFSET))
        accesses.append(("write", entry_index(p, p), start + DIAGONAL_WRITE_OFFSET))
        accesses.append(("write", entry_index(q, q), start + DIAGONAL_WRITE_OFFSET + 1))
        pairs, _ = issue_order(p, q)
        for slot, pair in enumerate(pairs):
            for word in pair:
                accesses.append(("read", word, start + LANE_READ_OFFSET + slot))
            for word in pair:
                accesses.append(("write", word, start + LANE_WRITE_OFFSET + slot))
    return accesses


def check_schedule(accesses):
    """Every read sees the last write before it in program order.

    A write lands at the end of its cycle, so a read in the same cycle still
    sees the old value.  Returns a list of faults.
    """
    last_write = {}
    last_read = {}
    faults = []
    for kind, word, cycle in accesses:
        write_cycle = last_write.get(word, -1)
        if kind == "read":
            if cycle <= write_cycle:
                faults.append(f"read of word {word} in cycle {cycle} before its write in cycle {write_cycle}")
            last_read[word] = max(last_read.get(word, -1), cycle)
        else:
            if cycle <= write_cycle or cycle < last_read.get(word, -1):
                faults.append(f"write of word {word} in cycle {cycle} out of order")
            last_write[word] = cycle
    return faults


def turnaround():
    """Cycles from the write of the next a_pq to the angle unit's read of it."""
    return PIVOT_PERIOD - LANE_WRITE_OFFSET + 1


def matrix_cycles(load_span=MATRIX_WORDS, pivot_count=SWEEPS * 66):
    """Cycles from the first load word to the rise of done."""
    return load_span - 1 + START_OFFSET + (pivot_count - 1) * PIVOT_PERIOD + DONE_OFFSET


def solve(words, exp=0, sweeps=SWEEPS):
    """Run the sweeps on 78 loaded words.

    Returns the final 78 words, V as 12 rows of 12 words and statistics.
    """
    matrix = [wrap(w, MATRIX_BITS) for w in words]
    vector = [VECTOR_ONE if k == c else 0 for c in range(SIZE) for k in range(SIZE)]
    off_norms = [off_norm(matrix)]
    count = 0
    for _ in range(sweeps):
        for p, q in pivots():
            pivot(matrix, vector, p, q)
            count += 1
        off_norms.append(off_norm(matrix))
    v_rows = [[vector[SIZE * c + k] for c in range(SIZE)] for k in range(SIZE)]
    stats = {
        "pivots": count,
        "cycles": matrix_cycles(pivot_count=count),
        "turnaround": turnaround(),
        "pivot_period": PIVOT_PERIOD,
        "off_norms": off_norms,
        "exp": exp,
    }
    return matrix, v_rows, stats


def pivot(matrix, vector, p, q):
    pp, qq, pq = entry_index(p, p), entry_index(q, q), entry_index(p, q)
    directions, new_pp, new_qq = angle(matrix[pp], matrix[qq], matrix[pq])
    matrix[pp], matrix[qq], matrix[pq] = new_pp, new_qq, 0
    pairs, _ = issue_order(p, q)
    for first, second in pairs:
        if first < MATRIX_WORDS:
            matrix[first], matrix[second] = rotate(matrix[first], matrix[second], directions, MATRIX_BITS)
        else:
            a, b = first - MATRIX_WORDS, second - MATRIX_WORDS
            vector[a], vector[b] = rotate(vector[a], vector[b], directions, VECTOR_BITS)
    return directions


def first_pivot_writes(words):
    """Writes of pivot (0, 1) in port order: W2 three times, then W0 and W1."""
    matrix = [wrap(w, MATRIX_BITS) for w in words]
    vector = [VECTOR_ONE if k == c else 0 for c in range(SIZE) for k in range(SIZE)]
    pp, qq, pq = entry_index(0, 0), entry_index(1, 1), entry_index(0, 1)
    _, new_pp, new_qq = angle(matrix[pp], matrix[qq], matrix[pq])
    writes = [(pq, 0), (pp, new_pp), (qq, new_qq)]
    pivot(matrix, vector, 0, 1)
    pairs, _ = issue_order(0, 1)
    for first, second in pairs:
        if first < MATRIX_WORDS:
            writes += [(first, matrix[first]), (second, matrix[second])]
        else:
            writes += [(first, vector[first - MATRIX_WORDS]), (second, vector[second - MATRIX_WORDS])]
    return writes


def off_norm(matrix):
    return 2 * sum(matrix[entry_index(r, c)] ** 2 for r in range(SIZE) for c in range(r + 1, SIZE))


def full_matrix(words):
    return [[words[entry_index(r, c)] for c in range(SIZE)] for r in range(SIZE)]


def random_load(rng, rank=None):
    """A random covariance as the load would scale it, trace in [2**15, 2**16)."""
    rank = rank or rng.randint(1, SIZE)
    columns = [[rng.gauss(0.0, 1.0) for _ in range(SIZE)] for _ in range(rank)]
    weights = [rng.uniform(0.05, 1.0) ** 2 for _ in range(rank)]
    dense = [[sum(w * col[r] * col[c] for w, col in zip(weights, columns)) for c in range(SIZE)] for r in range(SIZE)]
    dense = [[dense[r][c] + (0.01 if r == c else 0.0) for c in range(SIZE)] for r in range(SIZE)]
    trace = sum(dense[i][i] for i in range(SIZE))
    scale = rng.uniform(2.0**15, 2.0**16 - 64) / trace
    return [round(dense[r][c] * scale) for r in range(SIZE) for c in range(r, SIZE)]


def random_symmetric(rng, limit):
    return [rng.randint(-limit, limit) for _ in range(MATRIX_WORDS)]


# self-test


def check(condition, message, failures):
    if not condition:
        failures.append(message)
        if len(failures) <= 10:
            print("FAIL", message)


def selftest():
    import numpy as np

    failures = []
    rng = random.Random(11)

    check(LANE_GAIN_INVERSE == lane_gain_inverse(), "lane gain constant out of date", failures)

    # 45 degree case
    directions, new_pp, new_qq = angle(10000, 30000, 10000)
    theta = directions_angle(directions)
    check(abs(theta - math.pi / 8) < 2e-5, f"45 degree case: theta {theta}", failures)
    check((new_pp, new_qq) == (5858, 34142), f"45 degree case: diagonal {new_pp} {new_qq}", failures)
    turned = rotate(16000, 0, directions, MATRIX_BITS)
    check(turned == (14782, 6123), f"45 degree case: (16000, 0) turned to {turned}", failures)
    residual = 0.5 * math.sin(2 * theta) * (10000 - 30000) + math.cos(2 * theta) * 10000
    check(abs(residual) < 1.0, f"45 degree case: a_pq left at {residual}", failures)

    # random 2x2 blocks and the extremes
    blocks = [(0, 0, 1), (0, 0, -1), (65535, 0, 0), (0, 65535, 0), (100, 100, 32767), (-5, 7, 0)]
    # the widest 18-bit operands must not overflow either unit
    extreme = [(-(1 << 17), (1 << 17) - 1, -(1 << 17)), ((1 << 17) - 1, -(1 << 17), (1 << 17) - 1)]
    for a_pp, a_qq, a_pq in extreme:
        directions, _, _ = angle(a_pp, a_qq, a_pq)
        rotate(-(1 << 17), -(1 << 17), directions, MATRIX_BITS)
        rotate((1 << 17) - 1, -(1 << 17), directions, MATRIX_BITS)
    blocks += [(rng.randint(0, 65535), rng.randint(0, 65535), rng.randint(-32768, 32767)) for _ in range(3000)]
    blocks += [(rng.randint(0, 64), rng.randint(0, 64), rng.randint(-32, 32)) for _ in range(1000)]
    worst_residual = 0.0
    worst_diagonal = 0.0
    for a_pp, a_qq, a_pq in blocks:
        directions, new_pp, new_qq = angle(a_pp, a_qq, a_pq)
        theta = directions_angle(directions)
        c, s = math.cos(theta), math.sin(theta)
        left = 0.5 * math.sin(2 * theta) * (a_pp - a_qq) + math.cos(2 * theta) * a_pq
        exact_pp = c * c * a_pp - 2 * c * s * a_pq + s * s * a_qq
        exact_qq = s * s * a_pp + 2 * c * s * a_pq + c * c * a_qq
        worst_residual = max(worst_residual, abs(left))
        worst_diagonal = max(worst_diagonal, abs(new_pp - exact_pp), abs(new_qq - exact_qq))
        if a_qq != a_pp:
            exact = 0.5 * math.atan(2 * a_pq / (a_qq - a_pp))
        else:
            exact = math.copysign(math.pi / 4, a_pq)
        magnitude = math.hypot(a_qq - a_pp, 2 * a_pq)
        # the guard bits bound the angle's error near a zero vector
        bound = 2 * math.atan(2.0**-ITERATIONS) + 2.0 / max(magnitude, 1.0)
        check(abs(theta - exact) <= bound or magnitude == 0, f"block {a_pp} {a_qq} {a_pq}: theta {theta}", failures)
    check(worst_residual < 2.0, f"2x2 blocks: a_pq left at up to {worst_residual:.3f}", failures)
    check(worst_diagonal < 2.0, f"2x2 blocks: diagonal off by up to {worst_diagonal:.3f}", failures)
    print(f"2x2 blocks: {len(blocks)}, a_pq left at most {worst_residual:.3f}, diagonal off at most {worst_diagonal:.3f}")

    # schedule
    faults = check_schedule(schedule(SWEEPS * 66))
    check(not faults, f"schedule: {faults[:3]}", failures)
    check(turnaround() <= 4, f"turnaround {turnaround()} over 4", failures)
    check(matrix_cycles() < 11000, f"matrix takes {matrix_cycles()} cycles", failures)
    print(f"schedule: period {PIVOT_PERIOD}, turnaround {turnaround()}, matrix {matrix_cycles()} cycles")

    # whole matrices against numpy
    worst_value = 0.0
    worst_orthogonality = 0.0
    cases = [random_load(rng) for _ in range(6)] + [random_load(rng, rank=1), random_load(rng, rank=2)]
    cases.append(random_symmetric(rng, 2000))
    for index, words in enumerate(cases):
        final, v_rows, stats = solve(words)
        norms = stats["off_norms"]
        for sweep in range(1, len(norms)):
            falling = norms[sweep] < norms[sweep - 1] or norms[sweep] <= 2000
            check(falling, f"matrix {index}: off-diagonal norm {norms[sweep - 1]} to {norms[sweep]} in sweep {sweep}", failures)
        reference = np.linalg.eigvalsh(np.array(full_matrix(words), dtype=float))
        values = np.sort(np.array([final[entry_index(i, i)] for i in range(SIZE)], dtype=float))
        worst_value = max(worst_value, float(np.max(np.abs(values - reference))))
        v = np.array(v_rows, dtype=float) / VECTOR_ONE
        worst_orthogonality = max(worst_orthogonality, float(np.max(np.abs(v.T @ v - np.eye(SIZE)))))
        check(stats["pivots"] == 396, "pivot count", failures)
    check(worst_value <= 16.0, f"eigenvalues off by up to {worst_value}", failures)
    check(worst_orthogonality <= 0.005, f"V off orthogonal by up to {worst_orthogonality}", failures)
    print(f"matrices: {len(cases)}, eigenvalues within {worst_value:.2f} LSB of numpy, V orthogonal within {worst_orthogonality:.5f}")

    # a large a_(10,11) across the step from (9,11) to (10,11)
    words = random_load(rng)
    words[entry_index(10, 11)] = 20000
    words[entry_index(10, 10)] = 20000
    words[entry_index(11, 11)] = 20000
    final, _, _ = solve(words)
    reference = np.linalg.eigvalsh(np.array(full_matrix(words), dtype=float))
    values = np.sort(np.array([final[entry_index(i, i)] for i in range(SIZE)], dtype=float))
    check(float(np.max(np.abs(values - reference))) <= 16.0, "large a_(10,11) case", failures)

    print("PASS" if not failures else f"FAILED {len(failures)}")
    return 0 if not failures else 1


# vectors for the unit bench


def write_vectors(folder, count, seed):
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)
    loads = []
    results = []
    traces = []
    for index in range(count):
        if index == 0:
            words = [0] * MATRIX_WORDS
            words[entry_index(0, 0)] = 10000
            words[entry_index(1, 1)] = 30000
            words[entry_index(0, 1)] = 10000
            for k in range(2, SIZE):
                words[entry_index(k, k)] = 1000 * k
                words[entry_index(0, k)] = 500 + 37 * k
                words[entry_index(1, k)] = -300 * k
        elif index == 2:
            words = [0] * MATRIX_WORDS
            for k in range(SIZE):
                words[entry_index(k, k)] = 20000 if k < 4 else 3000
            words[entry_index(5, 9)] = 7
        else:
            words = random_load(rng)
            if index == 1:
                words[entry_index(10, 11)] = 12000
        exp = rng.randint(-16, 31)
        final, v_rows, stats = solve(words, exp)
        order = list(range(MATRIX_WORDS))
        rng.shuffle(order)
        for addr in order:
            loads.append(f"{(addr << 24) | ((words[addr] & 0x3FFFF) << 6) | (exp & 0x3F):08x}")
        result = [final[a] for a in range(MATRIX_WORDS)]
        result += [v_rows[k][c] for c in range(SIZE) for k in range(SIZE)]
        results += [f"{w & 0x3FFFF:05x}" for w in result]
        results.append(f"{stats['cycles']:05x}")
        traces += [f"{(addr << 18) | (value & 0x3FFFF):07x}" for addr, value in first_pivot_writes(words)]
    (folder / "load.hex").write_text("\n".join(loads) + "\n")
    (folder / "expect.hex").write_text("\n".join(results) + "\n")
    (folder / "pivot.hex").write_text("\n".join(traces) + "\n")
    (folder / "plusargs").write_text(f"+count={count} +turnaround={turnaround()}\n")
    print(f"{count} matrices, {matrix_cycles()} cycles each, turnaround {turnaround()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--vectors", type=Path)
    parser.add_argument("--count", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if args.vectors:
        write_vectors(args.vectors, args.count, args.seed)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
