"""Output unit: path selection, shift-invariance solve and result frames."""

import math
import sys
from collections import namedtuple
from pathlib import Path

from common import entry_index, rne, wrap

SIZE = 12
PATHS = 4
EIGEN_BITS = 18
VECTOR_BITS = 14
WORD_BITS = 24
FRAC = 16
ONE = 1 << FRAC
WORD_MAX = (1 << (WORD_BITS - 1)) - 1
WORD_MIN = -(1 << (WORD_BITS - 1))

# CORDIC
CORDIC_STEPS = 18
ANGLE_GUARD = 4
ROTATE_GUARD = 6
NORMAL_BITS = 23
ANGLE_LIMIT = 32767
CORDIC_ALPHA = [round(math.atan(2.0**-i) / math.pi * 2**(FRAC + ANGLE_GUARD))
                for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0**-i) for i in range(CORDIC_STEPS))
ROTATE_START = round(2**(FRAC + ROTATE_GUARD) / CORDIC_GAIN)

# constant addresses, read only
ZERO, ONE_ADDR, HALF, SQRT2, MINUS_ONE = range(5)
CONSTANTS = {
    ZERO: 0,
    ONE_ADDR: ONE,
    HALF: ONE // 2,
    SQRT2: rne(round(math.sqrt(2.0) * 2**40), 40 - FRAC),
    MINUS_ONE: -ONE,
}

# register file, addresses FILE_BASE and up
FILE_BASE = 8
COS, SIN = 8, 9
ES = 10                    # selected eigenvectors, ES + 12 c + k
LAM = 58                   # selected eigenvalue words
VALID = 62                 # 1.0 for a path in use
PAD = 66                   # 1.0 for a path not in use
NOISE_SUM = 70             # sum of the eigenvalues left out
COUNT_RECIP = 71           # 1 / (12 - d)
ROWS = 72                  # two rows of E1 and E2, 8 words each
GRAM = 88                  # [G | H], 4 rows of 8
PSI_MU = 120               # angle solution, 4 x 4
PIVOT = 136
FILE_END = 137

# registers reused after both solves
LAM_PRIME = 10
ROOT = 14
ROOT_RECIP = 18
SIGMA = 22
WEIGHT = 24                # 4 x 4
PHI_MU = 40                # 4 x 4, upper triangle kept
PHI_NU = 72
PRODUCT = 88               # T_ij = Psi_ij W_ij, rows 8 apart
VECTORS = 104              # U, 4 x 4
TEMP_X = 56
TEMP_PHI = 57
TEMP_THETA = 58
TEMP_CC = 59
TEMP_SS = 60
TEMP_CS2 = 61
TEMP_PP = 62
TEMP_Y = 63
TEMP_CS = 64
TEMP_C2S2 = 65
TEMP_PQ = 66
TEMP_HMU = 67
TEMP_HNU = 68
TEMP_UU = 100              # 4 words
RESULT_MU = 24             # 4 words each
RESULT_NU = 28
RESULT_POWER = 32

# the full matrices of the pairing
A_MU = PSI_MU              # Lambda^-1/2 Psi Lambda^1/2, 4 x 4
A_NU = WEIGHT              # the same of the delay, written over W
B_MU = PHI_MU              # U^T A U, 4 x 4
B_NU = PHI_NU
INVERSE = PSI_MU           # R = S^-1, written over A_MU

SWEEPS = 3

# instruction kinds
MAC, ADD, AXPY, ROTP, DIV, SQRT, VEC, ROT, LOOP, END, VROT = range(11)
STRIDES = (0, 1, 4, 5, 8, 9, 12, 16)

Step = namedtuple("Step", "kind d a b first write neg negb shift dot rep sd sa sb")

# status bits of the header
STATUS_WEAK = 1
STATUS_SATURATED = 2
STATUS_CAPPED = 4


def saturate(value):
    """Word value and whether it was clipped."""
    if value > WORD_MAX:
        return WORD_MAX, True
    if value < WORD_MIN:
        return WORD_MIN, True
    return value, False


# selection matrices

def unitary(n):
    """Left Pi-real unitary matrix of size n, as in the covariance unit."""
    import numpy as np
    k = n // 2
    eye = np.eye(k)
    flip = np.fliplr(eye)
    s = 1 / np.sqrt(2)
    if n % 2 == 0:
        return s * np.block([[eye, 1j * eye], [flip, -1j * flip]])
    z = np.zeros((k, 1))
    middle = np.sqrt(2) * np.ones((1, 1))
    return s * np.block([[eye, z, 1j * eye], [z.T, middle, z.T], [flip, z, -1j * flip]])


def subarray_rows(dimension):
    """Snapshot indices of the first subarray; the second is one step on."""
    if dimension == 0:
        return [3 * j + i for j in range(4) for i in range(2)], 1
    return [3 * j + i for j in range(3) for i in range(3)], 3


def selection_matrices(dimension):
    """Real K1 and K2 of one dimension as float arrays."""
    import numpy as np
    rows, step = subarray_rows(dimension)
    m = len(rows)
    j1 = np.zeros((m, SIZE))
    j2 = np.zeros((m, SIZE))
    for r, index in enumerate(rows):
        j1[r, index] = 1
        j2[r, index + step] = 1
    qm = unitary(m).conj().T
    q12 = unitary(SIZE)
    k1 = qm @ (j1 + j2) @ q12
    k2 = qm @ (1j * (j1 - j2)) @ q12
    return k1.real, k2.real


def selection_rows_from_q(dimension):
    """Each row of K1 and K2 as a list of (column, coefficient code).

    A coefficient is +1 or -1, or +2 or -2 for +sqrt(2) and -sqrt(2).
    """
    k1, k2 = selection_matrices(dimension)
    table = []
    for matrix in (k1, k2):
        rows = []
        for row in matrix:
            terms = []
            for col, value in enumerate(row):
                if abs(value) < 1e-9:
                    continue
                if abs(abs(value) - 1) < 1e-9:
                    terms.append((col, 1 if value > 0 else -1))
                elif abs(abs(value) - math.sqrt(2)) < 1e-9:
                    terms.append((col, 2 if value > 0 else -2))
                else:
                    raise ValueError("unexpected selection coefficient")
            rows.append(terms)
        table.append(rows)
    return table


# rows of K1 and K2 for the angle and the delay dimension
SELECTION_ROWS = (
    (
        [[(0, 1), (1, 1)], [(1, 1), (2, 1)], [(3, 1), (4, 1)], [(4, 1), (5, 1)],
         [(6, 1), (7, 1)], [(7, 1), (8, 1)], [(9, 1), (10, 1)], [(10, 1), (11, 1)]],
        [[(6, -1), (7, 1)], [(7, -1), (8, 1)], [(9, -1), (10, 1)], [(10, -1), (11, 1)],
         [(0, 1), (1, -1)], [(1, 1), (2, -1)], [(3, 1), (4, -1)], [(4, 1), (5, -1)]],
    ),
    (
        [[(0, 1), (3, 1)], [(1, 1), (4, 1)], [(2, 1), (5, 1)], [(3, 1), (5, 1)], [(4, 2)],
         [(6, 1), (9, 1)], [(7, 1), (10, 1)], [(8, 1), (11, 1)], [(9, 1), (11, -1)]],
        [[(6, -1), (9, 1)], [(7, -1), (10, 1)], [(8, -1), (11, 1)], [(9, -1), (11, -1)], [(10, -2)],
         [(0, 1), (3, -1)], [(1, 1), (4, -1)], [(2, 1), (5, -1)], [(3, 1), (5, -1)]],
    ),
)


# program

class Program:
    def __init__(self):
        self.steps = []

    def emit(self, kind, d=0, a=0, b=0, first=1, write=1, neg=0, negb=0, shift=0,
             dot=0, rep=1, sd=0, sa=0, sb=0):
        assert 1 <= rep <= 16 and sd in STRIDES and sa in STRIDES and sb in STRIDES
        # the unit reads a fixed multiplier of an update once, before any write
        assert kind != AXPY or sa != 0 or all(a != d + t * sd for t in range(rep))
        self.steps.append(Step(kind, d, a, b, first, write, neg, negb, shift, dot, rep, sd, sa, sb))

    def mac(self, d, a, b, **kw):
        self.emit(MAC, d, a, b, **kw)

    def add(self, d, a, b=ZERO, **kw):
        self.emit(ADD, d, a, b, **kw)

    def copy(self, d, a, rep=1, sd=1, sa=1):
        self.emit(ADD, d, a, ZERO, rep=rep, sd=sd, sa=sa)

    def dot(self, d, a, b, rep, sa=1, sb=1, neg=0):
        self.emit(MAC, d, a, b, dot=1, rep=rep, sa=sa, sb=sb, neg=neg)


def emit_row(program, terms, target):
    """One row of E = K Es into four words."""
    if len(terms) == 1:
        col, code = terms[0]
        program.mac(target, ES + col, SQRT2, neg=int(code < 0), rep=4, sd=1, sa=12)
        return
    (c0, s0), (c1, s1) = terms
    program.add(target, ES + c0, ES + c1, neg=int(s0 < 0), negb=int(s0 != s1), rep=4, sd=1, sa=12, sb=12)


def emit_solve(program, dimension):
    """Least squares Psi = (E1^T E1)^-1 E1^T E2 into GRAM[:, 4:8]."""
    k1_rows, k2_rows = SELECTION_ROWS[dimension]
    program.add(GRAM, ZERO, rep=16, sd=1)
    program.add(GRAM + 16, ZERO, rep=16, sd=1)
    for r in range(len(k1_rows)):
        row = ROWS + 8 * (r % 2)
        emit_row(program, k1_rows[r], row)
        emit_row(program, k2_rows[r], row + 4)
        for a in range(4):
            program.emit(AXPY, GRAM + 9 * a, row + a, row + a, rep=4 - a, sd=1, sb=1)
        for a in range(4):
            program.emit(AXPY, GRAM + 8 * a + 4, row + a, row + 4, rep=4, sd=1, sb=1)

    # keep unused paths apart with a unit pivot
    program.emit(AXPY, GRAM, ONE_ADDR, PAD, rep=4, sd=9, sb=1)
    for a in range(3):
        program.copy(GRAM + 9 * a + 8, GRAM + 9 * a + 1, rep=3 - a, sd=8, sa=1)

    # Gauss-Jordan on [G | H]
    pivot = PIVOT
    for k in range(4):
        program.emit(DIV, pivot, ONE_ADDR, GRAM + 9 * k)
        program.mac(GRAM + 9 * k + 1, GRAM + 9 * k + 1, pivot, rep=7 - k, sd=1, sa=1)
        for i in range(4):
            if i != k:
                program.emit(AXPY, GRAM + 8 * i + k + 1, GRAM + 8 * i + k, GRAM + 9 * k + 1,
                             neg=1, rep=7 - k, sd=1, sb=1)


def emit_pivot(program, p, q):
    """One joint Jacobi rotation of Phi_mu, Phi_nu and U."""
    def entry(base, r, c):
        return base + 4 * min(r, c) + max(r, c)

    matrices = (PHI_MU, PHI_NU)
    for base, half in zip(matrices, (TEMP_HMU, TEMP_HNU)):
        program.add(half, entry(base, q, q), entry(base, p, p), negb=1, shift=1)

    # angle of the principal axis of sum h h^T, h = ((a_qq - a_pp) / 2, a_pq)
    program.mac(TEMP_X, entry(PHI_MU, p, q), entry(PHI_MU, p, q), write=0, neg=1)
    program.mac(TEMP_X, entry(PHI_NU, p, q), entry(PHI_NU, p, q), first=0, write=0, neg=1)
    program.mac(TEMP_X, TEMP_HMU, TEMP_HMU, first=0, write=0)
    program.mac(TEMP_X, TEMP_HNU, TEMP_HNU, first=0, shift=3)
    for step, (base, half) in enumerate(zip(matrices * 2, (TEMP_HMU, TEMP_HNU) * 2)):
        program.mac(TEMP_Y, half, entry(base, p, q), first=int(step == 0), write=int(step == 3), shift=3)
    program.emit(VROT, 0, TEMP_X, TEMP_Y, negb=1, shift=1)

    for base in matrices:
        for k in range(4):
            if k not in (p, q):
                program.emit(ROTP, 0, entry(base, p, k), entry(base, q, k))
    program.emit(ROTP, 0, VECTORS + p, VECTORS + q, rep=4, sa=4, sb=4)
    program.mac(TEMP_CC, COS, COS)
    program.mac(TEMP_SS, SIN, SIN)
    program.mac(TEMP_CS, COS, SIN)
    program.mac(TEMP_CS2, COS, SIN, shift=2)
    program.add(TEMP_C2S2, TEMP_CC, TEMP_SS, negb=1)
    for base in matrices:
        pp, qq, pq = entry(base, p, p), entry(base, q, q), entry(base, p, q)
        program.mac(TEMP_PP, TEMP_CC, pp, write=0)
        program.mac(TEMP_PP, TEMP_CS2, pq, first=0, write=0, neg=1)
        program.mac(TEMP_PP, TEMP_SS, qq, first=0)
        program.mac(TEMP_PQ, TEMP_C2S2, pq, write=0)
        program.mac(TEMP_PQ, TEMP_CS, pp, first=0, write=0)
        program.mac(TEMP_PQ, TEMP_CS, qq, first=0, neg=1)
        program.add(0, pp, qq, write=0)
        program.add(qq, ZERO, TEMP_PP, first=0, negb=1)
        program.copy(pp, TEMP_PP)
        program.copy(pq, TEMP_PQ)


def emit_shear_pair(program, p, q):
    """Shears at (p, q) and (q, p) that remove the skew part of B's pair."""
    program.add(TEMP_HMU, B_MU + 5 * q, B_MU + 5 * p, negb=1)
    program.add(TEMP_HNU, B_NU + 5 * q, B_NU + 5 * p, negb=1)
    program.add(TEMP_PP, B_MU + 4 * p + q, B_MU + 4 * q + p, negb=1, shift=1)
    program.add(TEMP_PQ, B_NU + 4 * p + q, B_NU + 4 * q + p, negb=1, shift=1)
    program.mac(TEMP_X, TEMP_HMU, TEMP_HMU, write=0)
    program.mac(TEMP_X, TEMP_HNU, TEMP_HNU, first=0, shift=3)
    program.mac(TEMP_Y, TEMP_PP, TEMP_HMU, write=0)
    program.mac(TEMP_Y, TEMP_PQ, TEMP_HNU, first=0, shift=3)

    # t = sin(atan(y / x)), which is y / x when small and never above one
    program.emit(VROT, 0, TEMP_X, TEMP_Y)

    for a, b in ((p, q), (q, p)):
        for base in (B_MU, B_NU):
            program.emit(AXPY, base + b, SIN, base + a, rep=4, sd=4, sb=4)
            program.emit(AXPY, base + 4 * a, SIN, base + 4 * b, neg=1, rep=4, sd=1, sb=1)
        program.emit(AXPY, VECTORS + b, SIN, VECTORS + a, rep=4, sd=4, sb=4)
        program.emit(AXPY, INVERSE + 4 * a, SIN, INVERSE + 4 * b, neg=1, rep=4, sd=1, sb=1)


def build_program():
    program = Program()

    # both shift-invariance solves, the angle solution kept aside
    emit_solve(program, 0)
    for r in range(4):
        program.copy(PSI_MU + 4 * r, GRAM + 8 * r + 4, rep=4)
    emit_solve(program, 1)

    # signal eigenvalues less the noise, and their roots
    program.mac(SIGMA, NOISE_SUM, COUNT_RECIP)
    program.add(LAM_PRIME, LAM, PAD, rep=4, sd=1, sa=1, sb=1)
    program.emit(AXPY, LAM_PRIME, SIGMA, VALID, neg=1, rep=4, sd=1, sb=1)
    for k in range(4):
        program.emit(SQRT, ROOT + k, LAM_PRIME + k)
    for k in range(4):
        program.emit(DIV, ROOT_RECIP + k, ONE_ADDR, ROOT + k)

    # W_ij = sqrt(lambda_j / lambda_i), exactly one on the diagonal
    for i in range(4):
        program.mac(WEIGHT + 4 * i, ROOT, ROOT_RECIP + i, rep=4, sd=1, sa=1)
    program.copy(WEIGHT, ONE_ADDR, rep=4, sd=5, sa=0)

    # A = Lambda^-1/2 Psi Lambda^1/2 in place, the delay's over W, and its
    # symmetric part Phi for both dimensions
    for i in range(4):
        program.mac(A_MU + 4 * i, PSI_MU + 4 * i, WEIGHT + 4 * i, rep=4, sd=1, sa=1, sb=1)
    for i in range(4):
        program.mac(A_NU + 4 * i, GRAM + 4 + 8 * i, WEIGHT + 4 * i, rep=4, sd=1, sa=1, sb=1)
    for phi, a in ((PHI_MU, A_MU), (PHI_NU, A_NU)):
        for i in range(4):
            program.add(phi + 4 * i, a + 4 * i, a + i, shift=1, rep=4, sd=1, sa=1, sb=4)

    # U = I
    program.copy(VECTORS, ZERO, rep=16, sa=0)
    program.copy(VECTORS, ONE_ADDR, rep=4, sd=5, sa=0)

    # cyclic Jacobi sweeps
    body = len(program.steps)
    for p in range(3):
        for q in range(p + 1, 4):
            emit_pivot(program, p, q)
    program.emit(LOOP, 0, body, SWEEPS)

    # B = U^T A U, in full
    for a, b in ((A_MU, B_MU), (A_NU, B_NU)):
        for i in range(4):
            for j in range(4):
                program.dot(PRODUCT + 4 * i + j, a + 4 * i, VECTORS + j, rep=4, sa=1, sb=4)
        for i in range(4):
            for j in range(4):
                program.dot(b + 4 * i + j, VECTORS + i, PRODUCT + j, rep=4, sa=4, sb=4)

    # C = U S and R = S^-1 follow the shears
    program.copy(INVERSE, ZERO, rep=16, sa=0)
    program.copy(INVERSE, ONE_ADDR, rep=4, sd=5, sa=0)

    # one sweep of shear pairs
    for p in range(3):
        for q in range(p + 1, 4):
            emit_shear_pair(program, p, q)

    # per path: the angles from the diagonals, and the power
    for k in range(4):
        program.emit(VEC, RESULT_MU + k, ONE_ADDR, B_MU + 5 * k)
        program.emit(VEC, RESULT_NU + k, MINUS_ONE, B_NU + 5 * k)
        program.mac(TEMP_UU, VECTORS + k, VECTORS + k, rep=4, sd=1, sa=4, sb=4)
        program.dot(TEMP_X, LAM_PRIME, TEMP_UU, rep=4)
        program.dot(TEMP_Y, INVERSE + 4 * k, INVERSE + 4 * k, rep=4)
        program.mac(RESULT_POWER + k, TEMP_X, TEMP_Y)
    program.emit(END)
    return program.steps


PROGRAM = build_program()


# datapath

WRITE_SHIFTS = {0: 0, 1: 1, 2: -1, 3: 4}


def write_value(acc, shift):
    return saturate(rne(acc, FRAC + WRITE_SHIFTS[shift]))


def divide(a, b):
    if b == 0:
        return WORD_MAX if a >= 0 else WORD_MIN, True
    n = abs(a) << FRAC
    d = abs(b)
    q, r = divmod(n, d)
    if 2 * r > d or (2 * r == d and q & 1):
        q += 1
    return saturate(-q if (a < 0) != (b < 0) else q)


def square_root(a):
    if a < 0:
        return 0, True
    n = a << FRAC
    q = math.isqrt(n)
    return q + (n - q * q > q), False


def vector_angle(x, y, full=False):
    """atan(y / x) in units of pi / 2**16, x folded to the right half plane.

    With full set it is atan2(y, x), from -pi to pi, and not clipped.
    """
    turn = 0
    if full and x < 0:
        turn = 1 << FRAC if y >= 0 else -(1 << FRAC)
    if y == 0:
        return turn
    if x < 0:
        x, y = -x, -y
    shift = max(0, NORMAL_BITS - max(abs(x), abs(y)).bit_length())
    x <<= shift
    y <<= shift
    z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ALPHA[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ALPHA[i]
    if full:
        return rne(z, ANGLE_GUARD) + turn
    return max(-ANGLE_LIMIT, min(ANGLE_LIMIT, rne(z, ANGLE_GUARD)))


def rotate_unit(z):
    """cos and sin of z (units of pi / 2**16)."""
    if z == 0:
        return ONE, 0
    x, y, z = ROTATE_START, 0, z << ANGLE_GUARD
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ALPHA[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ALPHA[i]
    return rne(x, ROTATE_GUARD), rne(y, ROTATE_GUARD)


class Machine:
    def __init__(self):
        self.regs = [0] * FILE_END
        for address, value in CONSTANTS.items():
            self.regs[address] = value
        self.saturated = False
        self.acc = 0

    def read(self, address):
        if address < FILE_BASE:
            return CONSTANTS.get(address, 0)
        return self.regs[address]

    def write(self, address, value, clipped=False):
        assert FILE_BASE <= address < FILE_END
        self.regs[address] = value
        self.saturated |= clipped

    def run(self, steps):
        pc = 0
        loops = 0
        while True:
            s = steps[pc]
            if s.kind == END:
                return
            if s.kind == LOOP:
                if loops < s.b - 1:
                    loops += 1
                    pc = s.a
                else:
                    loops = 0
                    pc += 1
                continue
            self.execute(s)
            pc += 1

    def execute(self, s):
        if s.kind in (MAC, ADD, AXPY, ROTP):
            for t in range(s.rep):
                d, a, b = s.d + t * s.sd, s.a + t * s.sa, s.b + t * s.sb
                last = t == s.rep - 1
                if s.kind == ROTP:
                    x, y = self.read(a), self.read(b)
                    c, n = self.read(COS), self.read(SIN)
                    self.write(a, *write_value(c * x - n * y, 0))
                    self.write(b, *write_value(n * x + c * y, 0))
                    continue
                if s.kind == AXPY:
                    product = self.read(a) * self.read(b)
                    acc = (self.read(d) << FRAC) + (-product if s.neg else product)
                    self.write(d, *write_value(acc, s.shift))
                    continue
                if s.kind == MAC:
                    term = self.read(a) * self.read(b)
                else:
                    term = (self.read(a) + (-self.read(b) if s.negb else self.read(b))) << FRAC
                if s.neg:
                    term = -term
                if s.first and (not s.dot or t == 0):
                    self.acc = 0
                self.acc += term
                if s.write and (not s.dot or last):
                    self.write(d, *write_value(self.acc, s.shift))
        elif s.kind == DIV:
            self.write(s.d, *divide(self.read(s.a), self.read(s.b)))
        elif s.kind == SQRT:
            self.write(s.d, *square_root(self.read(s.a)))
        elif s.kind == VEC:
            self.write(s.d, vector_angle(self.read(s.a), self.read(s.b), full=bool(s.negb)))
        elif s.kind == ROT:
            c, n = rotate_unit(self.read(s.a))
            self.write(COS, c)
            self.write(SIN, n)
        elif s.kind == VROT:
            angle = vector_angle(self.read(s.a), self.read(s.b), full=bool(s.negb))
            c, n = rotate_unit(rne(angle, 2) if s.shift else angle)
            self.write(COS, c)
            self.write(SIN, n)


# selection

def unpack_tag(tag):
    return {
        "seq": tag & 0xFF,
        "max_paths": (tag >> 8) & 0x7,
        "rel_threshold": (tag >> 11) & 0xFF,
        "abs_floor": (tag >> 19) & 0xFFFF,
    }


def pack_tag(seq, max_paths, rel_threshold, abs_floor):
    return (seq & 0xFF) | (max_paths << 8) | (rel_threshold << 11) | (abs_floor << 19)


def strongest(eigen):
    """Indices of the four largest eigenvalues, largest first, lower index on a tie."""
    order = []
    for k, value in enumerate(eigen):
        position = len(order)
        for i, other in enumerate(order):
            if value > eigen[other]:
                position = i
                break
        order.insert(position, k)
        del order[PATHS:]
    return order


def select(eigen, exp, fields):
    """Path count, status and the four chosen columns."""
    order = strongest(eigen)
    largest = eigen[order[0]]
    floor = fields["abs_floor"]
    mantissa, power = floor & 0x7FF, floor >> 11
    weak = largest * 2**(exp + 16) < mantissa * 2**(power + 16)
    count = sum(1 for k in order if 256 * eigen[k] > fields["rel_threshold"] * largest)
    paths = min(count, fields["max_paths"], PATHS)
    status = 0
    if count > fields["max_paths"]:
        status |= STATUS_CAPPED
    if weak:
        paths = 0
        status = STATUS_WEAK
    return paths, status, order


def count_reciprocal(paths):
    """1 / (12 - d), rounded half to even."""
    d = SIZE - paths
    q, r = divmod(ONE, d)
    if 2 * r > d or (2 * r == d and q & 1):
        q += 1
    return q


def load(machine, eigen, vectors, paths, order):
    """What the unit writes into its file before the program starts."""
    for c in range(PATHS):
        column = order[c]
        for k in range(SIZE):
            word = vectors[SIZE * column + k] if c < paths else 0
            machine.write(ES + SIZE * c + k, word << (FRAC - 12))
    for c in range(PATHS):
        used = c < paths
        machine.write(LAM + c, eigen[order[c]] if used else 0)
        machine.write(VALID + c, ONE if used else 0)
        machine.write(PAD + c, 0 if used else ONE)
    machine.write(NOISE_SUM, sum(eigen) - sum(eigen[order[c]] for c in range(paths)))
    machine.write(COUNT_RECIP, count_reciprocal(paths))


def header_word(seq, paths, exp, status, noise):
    noise = max(0, noise)
    return (seq | paths << 8 | (exp & 0x3F) << 16 | status << 24 | noise << 32)


def path_word(mu, nu, power):
    return (mu & 0xFFFF) | (nu & 0xFFFF) << 16 | max(0, power) << 32


def solve(eigen_words, vector_words, exp, tag):
    """Run the unit on one matrix; returns the frame words and the machine."""
    eigen = [wrap(w, EIGEN_BITS) for w in eigen_words]
    vectors = [wrap(w, VECTOR_BITS) for w in vector_words]
    fields = unpack_tag(tag)
    paths, status, order = select(eigen, wrap(exp, 6), fields)
    machine = Machine()
    load(machine, eigen, vectors, paths, order)
    machine.run(PROGRAM)
    if machine.saturated:
        status |= STATUS_SATURATED
    regs = machine.regs
    words = [header_word(fields["seq"], paths, exp, status, regs[SIGMA])]
    for k in range(paths):
        words.append(path_word(regs[RESULT_MU + k], regs[RESULT_NU + k], regs[RESULT_POWER + k]))
    return words, machine


def result_frame(eigen_words, vector_words, exp, tag):
    """The 64-bit words of the result frame.

    eigen_words are the 12 diagonal words, vector_words the 144 words
    V[k][c] at index 12 c + k, exp the block exponent and tag the packed
    35-bit frame tag.
    """
    return solve(eigen_words, vector_words, exp, tag)[0]


# program ROM for the RTL

# The RTL's program ROM is written from PROGRAM by --rom, so that the model and
# the RTL run the same steps; the self-test fails if the file is out of date.

WORD_FIELDS = 48


def encode(s):
    assert len(PROGRAM) <= 1024
    if s.kind == LOOP:
        return s.kind | s.a << 24 | s.b << 40
    code = {v: i for i, v in enumerate(STRIDES)}
    word = s.kind
    word |= s.first << 4 | s.write << 5 | s.neg << 6 | s.negb << 7 | s.shift << 8 | s.dot << 10
    word |= (s.rep - 1) << 11 | code[s.sd] << 15 | code[s.sa] << 18 | code[s.sb] << 21
    word |= s.d << 24 | s.a << 32 | s.b << 40
    return word


def rom_text():
    lines = ["// Output unit program, written by model/out.py --rom", "module jade_out_rom (",
             "  input  logic [9:0]  address,",
             f"  output logic [{WORD_FIELDS - 1}:0] word",
             ");", "", "  always_comb begin", "    case (address)"]
    for pc, s in enumerate(PROGRAM):
        lines.append(f"      10'd{pc}: word = {WORD_FIELDS}'h{encode(s):012x};")
    lines += [f"      default: word = {WORD_FIELDS}'h{END:012x};", "    endcase", "  end", "", "endmodule", ""]
    return "\n".join(lines)


ROM_PATH = Path(__file__).resolve().parent.parent / "rtl" / "jade_out_rom.sv"


# self-test

def steering(mu, nu):
    """Real steering vector of a path in the transformed domain, norm sqrt(12)."""
    import numpy as np
    a = np.array([np.exp(1j * (mu * (i - 1) + nu * (j - 1.5))) for j in range(4) for i in range(3)])
    d = unitary(SIZE).conj().T @ a
    assert np.abs(d.imag).max() < 1e-9
    return d.real


def scene_matrix(paths, noise, scale_bits=38):
    """Accumulator entries of an ideal covariance; paths are (mu, nu, power)."""
    import numpy as np
    r = noise * np.eye(SIZE)
    for mu, nu, power in paths:
        d = steering(mu, nu)
        r += power * np.outer(d, d)
    scale = 2.0**scale_bits / np.trace(r)
    return np.rint(r * scale), scale


def engine_stand_in(entries, rng):
    """Block exponent, eigenvalue words and vector words as an ideal engine gives them."""
    import numpy as np
    trace = int(sum(entries[k, k] for k in range(SIZE)))
    exp = trace.bit_length() - 16 if trace > 0 else 0
    words = np.array([[rne(int(entries[r, c]), exp) for c in range(SIZE)] for r in range(SIZE)], dtype=float)
    values, vectors = np.linalg.eigh(words)
    order = rng.permutation(SIZE)
    signs = rng.choice([-1, 1], SIZE)
    eigen = [int(np.rint(values[c])) for c in order]
    vector_words = [0] * (SIZE * SIZE)
    for c_new, c in enumerate(order):
        for k in range(SIZE):
            vector_words[SIZE * c_new + k] = int(np.rint(signs[c_new] * vectors[k, c] * 4096))
    return exp, eigen, vector_words


def decode(words):
    header = words[0]
    paths = []
    for word in words[1:]:
        paths.append((wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16), word >> 32))
    return {
        "seq": header & 0xFF,
        "paths": (header >> 8) & 0x7,
        "exp": wrap((header >> 16) & 0x3F, 6),
        "status": (header >> 24) & 0x7,
        "noise": (header >> 32) & 0xFFFFFF,
    }, paths


def path_errors(truth, reported, exp, scale):
    """Worst angle and delay error (radians) and power ratio over the best matching."""
    from itertools import permutations
    best = None
    for perm in permutations(range(len(reported)), len(truth)):
        angle = delay = ratio = 0.0
        for (mu, nu, power), index in zip(truth, perm):
            field_mu, field_nu, field_power = reported[index]
            angle = max(angle, abs(field_mu * math.pi / 32768 - mu))
            delay = max(delay, abs(-field_nu * math.pi / 32768 - nu))
            expected = SIZE * power * scale / 2.0**exp
            ratio = max(ratio, abs(field_power / expected - 1.0))
        if best is None or angle + delay < best[0] + best[1]:
            best = (angle, delay, ratio)
    return best


def correlation_step(target):
    """Angle step at which two three-antenna steering vectors have the given correlation."""
    low, high = 1e-6, 2 * math.pi / 3
    for _ in range(60):
        mid = (low + high) / 2
        value = abs(math.sin(1.5 * mid) / (3 * math.sin(0.5 * mid)))
        low, high = (mid, high) if value > target else (low, mid)
    return (low + high) / 2


# Scenes of paths (mu, nu, power) with a noise power, the path cap and the
# relative threshold. Every reported angle and delay must be within
# TOLERANCE_ANGLE radians and every power within TOLERANCE_POWER of the truth.
TOLERANCE_ANGLE = 0.002
TOLERANCE_POWER = 0.01


def scenes():
    step = correlation_step(0.6)
    four = [(-2.0, 0.3, 1.0), (-0.6, -1.8, 0.8), (0.7, 1.4, 0.6), (2.1, -0.7, 0.5)]
    return [
        ("one path", [(0.9, -1.3, 1.0)], 1e-3, 4, 26),
        ("one path, end-fire", [(2.9, 0.4, 1.0)], 1e-3, 4, 26),
        ("two paths", [(-0.7, 0.5, 1.0), (1.2, -0.9, 0.5)], 1e-3, 4, 26),
        ("two equal paths pi/3 apart", [(0.2, 0.8, 1.0), (0.2 + math.pi / 3, 0.8, 1.0)], 1e-3, 4, 26),
        ("correlation 0.6", [(-0.3, -0.6, 1.0), (-0.3 + step, -0.6, 1.0)], 1e-4, 4, 26),
        ("three paths", [(-1.5, 1.0, 1.0), (0.3, -0.2, 0.7), (1.9, 2.2, 0.4)], 1e-3, 4, 13),
        ("four paths", four, 1e-3, 4, 13),
        ("four paths, cap of two", four, 1e-3, 2, 13),
    ]


def chain_images(waves, noise_db=None):
    """Block exponent, eigenvalue and vector words of one frame of scenes.Path
    waves, through the covariance and engine models."""
    import cov
    import engine
    import scenes as channel
    i, q = channel.estimate(waves, noise_power=noise_db, seed=3)
    samples = [[(int(i[a, g]), int(q[a, g])) for g in range(channel.GROUPS)] for a in range(channel.ANTENNAS)]
    exp, words = cov.engine_load(cov.covariance(samples))
    matrix, rows, _ = engine.solve(words, exp)
    eigen = [matrix[entry_index(k, k)] for k in range(SIZE)]
    vector_words = [rows[k][c] for c in range(SIZE) for k in range(SIZE)]
    return exp, eigen, vector_words


def chain_frame(paths, noise_db, tag):
    """A frame through the covariance and engine models; paths are (mu, nu, dB)."""
    import scenes as channel
    exp, eigen, vector_words = chain_images([channel.Path(mu, nu, db) for mu, nu, db in paths], noise_db)
    return result_frame(eigen, vector_words, exp, tag)


def waves(paths):
    """scenes.Path waves of paths given as (mu, nu, amplitude, phase)."""
    import scenes as channel
    return [channel.Path(mu, nu, 20 * math.log10(amplitude / 32767), phase) for mu, nu, amplitude, phase in paths]


def correlated_scenes(count=24, seed=11):
    """Clean pairs of paths that share a delay or an angle, 1 to 5 rad apart in
    the other, as (name, [(mu, nu, amplitude, phase)]). The first is two paths
    at one delay 2.6 rad apart, whose steering correlation of 0.17 biased the
    symmetric pairing by 0.025 rad."""
    import numpy as np
    rng = np.random.default_rng(seed)
    listed = [("two paths at one delay", [(-2.0, 1.0, 9000, 0.0), (0.6, 1.0, 8000, 0.5)])]
    for shared in ("delay", "angle"):
        made = 0
        while made < count:
            common, first = rng.uniform(-3.0, 3.0, 2)
            second = first + rng.uniform(1.0, 5.0) * rng.choice([-1, 1])
            second = (second + math.pi) % (2 * math.pi) - math.pi
            if abs(second) > 3.0:
                continue
            amplitudes = rng.uniform(6000, 10000, 2)
            phases = rng.uniform(0, 2 * math.pi, 2)
            pair = [(common, first), (common, second)] if shared == "angle" else [(first, common), (second, common)]
            listed.append((f"pair at one {shared}",
                           [(mu, nu, a, ph) for (mu, nu), a, ph in zip(pair, amplitudes, phases)]))
            made += 1
    return listed


def chain_errors(paths, reported, exp):
    """Worst angle and delay error (radians) and power ratio of a chain frame;
    a path of amplitude A reports 6480 |A|^2 / 2^exp."""
    from itertools import permutations
    best = None
    for perm in permutations(range(len(reported)), len(paths)):
        angle = delay = ratio = 0.0
        for (mu, nu, amplitude, _), index in zip(paths, perm):
            field_mu, field_nu, field_power = reported[index]
            angle = max(angle, abs(field_mu * math.pi / 32768 - mu))
            delay = max(delay, abs(-field_nu * math.pi / 32768 - nu))
            ratio = max(ratio, abs(field_power / (6480 * amplitude**2 / 2.0**exp) - 1.0))
        if best is None or angle + delay < best[0] + best[1]:
            best = (angle, delay, ratio)
    return best


def check_correlated(listed, corrupt=False):
    """Failures of chain frames of correlated pairs against the tolerances."""
    failures = []
    worst = {}
    for name, paths in listed:
        exp, eigen, vector_words = chain_images(waves(paths))
        if corrupt:
            vector_words[0] ^= 0x100
        header, reported = decode(result_frame(eigen, vector_words, exp, pack_tag(0, 4, 13, 0)))
        if header["paths"] != 2 or header["status"] != 0:
            failures.append(f"{name} {paths}: header {header}")
            continue
        errors = chain_errors(paths, reported, exp)
        worst[name] = [max(pair) for pair in zip(worst.get(name, (0, 0, 0)), errors)]
        if max(errors[:2]) > TOLERANCE_ANGLE or errors[2] > TOLERANCE_POWER:
            failures.append(f"{name} {[tuple(round(float(v), 4) for v in path) for path in paths]}: "
                            f"errors {errors[0]:.5f} {errors[1]:.5f} rad, {100 * errors[2]:.2f}%")
    for name, (angle, delay, ratio) in worst.items():
        print(f"{name:34s} angle {angle:.5f} delay {delay:.5f} rad, power {100 * ratio:.2f}% at worst")
    return failures


def check_formula():
    """Power as diag(T^-1 L T^-T) on two unit paths with correlation 0.6."""
    import numpy as np
    t = np.array([[2, 2], [1, -1]]) / np.sqrt(5)
    lam = np.diag([1.6, 0.4])
    inverse = np.linalg.inv(t)
    return np.allclose(np.diag(inverse @ lam @ inverse.T), [1, 1])


def selftest(corrupt=False):
    import numpy as np
    rng = np.random.default_rng(5)
    failures = []
    if not check_formula():
        failures.append("power formula")
    for dimension in range(2):
        if selection_rows_from_q(dimension) != [list(rows) for rows in SELECTION_ROWS[dimension]]:
            failures.append(f"selection rows of dimension {dimension} differ from Q")
    if not ROM_PATH.exists() or ROM_PATH.read_text() != rom_text():
        failures.append("rtl/jade_out_rom.sv differs from the program")

    for name, paths, noise, max_paths, rel in scenes():
        entries, scale = scene_matrix(paths, noise)
        exp, eigen, vector_words = engine_stand_in(entries, rng)
        if corrupt:
            vector_words[0] ^= 0x100
        header, reported = decode(result_frame(eigen, vector_words, exp, pack_tag(7, max_paths, rel, 0)))
        if header["paths"] != min(len(paths), max_paths) or header["exp"] != exp or header["seq"] != 7:
            failures.append(f"{name}: header {header}")
            continue
        if max_paths < len(paths):
            if header["status"] != STATUS_CAPPED:
                failures.append(f"{name}: status {header['status']}")
            continue
        angle, delay, ratio = path_errors(paths, reported, exp, scale)
        print(f"{name:34s} angle {angle:.5f} delay {delay:.5f} rad, power {100 * ratio:.2f}%")
        if max(angle, delay) > TOLERANCE_ANGLE or ratio > TOLERANCE_POWER:
            failures.append(f"{name}: errors {angle:.5f} {delay:.5f} {ratio:.4f}")

    # the same two equal paths through the covariance and engine models
    equal = [(0.2, 0.8, -6.0), (0.2 + math.pi / 3, 0.8, -6.0)]
    header, reported = decode(chain_frame(equal, -40.0, pack_tag(3, 4, 13, 0)))
    powers = sorted(p for _, _, p in reported)
    angles = sorted(mu * math.pi / 32768 for mu, _, _ in reported)
    print(f"{'equal paths through the chain':34s} powers {powers}, angles {angles[0]:.4f} {angles[1]:.4f}")
    if header["paths"] != 2 or powers[1] > 1.01 * powers[0] or abs(angles[0] - 0.2) > 0.005:
        failures.append("equal paths through the chain")

    # two correlated paths at one delay through the chain
    failures += check_correlated(correlated_scenes()[:1], corrupt)

    # frames without paths
    zero = result_frame([0] * SIZE, [0] * (SIZE * SIZE), 0, pack_tag(1, 4, 26, 0))
    if len(zero) != 1 or decode(zero)[0]["paths"] != 0:
        failures.append("all-zero matrix gave paths")
    entries, _ = scene_matrix([(0.5, 0.5, 1.0)], 1e-3, scale_bits=4)
    exp, eigen, vector_words = engine_stand_in(entries, rng)
    weak = result_frame(eigen, vector_words, exp, pack_tag(2, 4, 26, 100))
    if len(weak) != 1 or decode(weak)[0]["status"] != STATUS_WEAK:
        failures.append("weak matrix passed the floor")
    strong = result_frame(eigen, vector_words, exp, pack_tag(2, 4, 26, 1))
    if len(strong) != 2:
        failures.append("matrix above the floor gave no path")

    # noise only (eigenvalues near 10,000) stays under a floor of 2**20
    header, _ = decode(chain_frame([], -80.0, pack_tag(4, 4, 26, 20 << 11 | 1)))
    if header["paths"] != 0:
        failures.append("noise only gave paths")
    # so does a single sample of one LSB under a floor of 64
    import cov
    floor = 64
    samples = [[(0, 0)] * 48 for _ in range(8)]
    samples[3][20] = (1, 0)
    exp, words = cov.engine_load(cov.covariance(samples))
    diagonal = [words[entry_index(k, k)] for k in range(SIZE)]
    identity = [4096 if k == c else 0 for c in range(SIZE) for k in range(SIZE)]
    single = result_frame(diagonal, identity, exp, pack_tag(5, 4, 26, floor))
    if decode(single)[0]["paths"] != 0:
        failures.append("a single LSB gave paths")

    for failure in failures:
        print("FAIL", failure)
    return not failures


def survey(count=300, seed=21):
    """Error figures over random scenes of two to four paths on an ideal engine."""
    import numpy as np
    rng = np.random.default_rng(seed)
    angles, powers, misses = [], [], []
    for _ in range(count):
        paths = [(rng.uniform(-3.0, 3.0), rng.uniform(-3.0, 3.0), rng.uniform(0.3, 1.0))
                 for _ in range(rng.integers(2, 5))]
        entries, scale = scene_matrix(paths, 1e-3)
        exp, eigen, vector_words = engine_stand_in(entries, rng)
        header, reported = decode(result_frame(eigen, vector_words, exp, pack_tag(0, 4, 13, 0)))
        closest = min(math.hypot((a[0] - b[0] + math.pi) % (2 * math.pi) - math.pi,
                                 (a[1] - b[1] + math.pi) % (2 * math.pi) - math.pi)
                      for n, a in enumerate(paths) for b in paths[n + 1:])
        if header["paths"] != len(paths):
            misses.append((closest, f"{header['paths']} of {len(paths)} paths"))
            continue
        angle, delay, ratio = path_errors(paths, reported, exp, scale)
        angles.append(max(angle, delay))
        powers.append(ratio)
        if max(angle, delay) > TOLERANCE_ANGLE or ratio > TOLERANCE_POWER:
            misses.append((closest, f"errors {max(angle, delay):.4f} rad, {100 * ratio:.2f}%"))
    print(f"{count} scenes of two to four paths, noise 30 dB under a unit path")
    print(f"angle or delay error: median {np.median(angles):.5f} rad, worst {max(angles):.5f} rad")
    print(f"power error: 95% within {100 * np.percentile(powers, 95):.2f}%, worst {100 * max(powers):.2f}%")
    print(f"{len(misses)} scenes beyond the tolerances or with a wrong path count")
    for closest, what in sorted(misses):
        print(f"  closest paths {closest:.2f} rad apart: {what}")


if __name__ == "__main__":
    if "--survey" in sys.argv:
        survey()
        sys.exit(0)
    if "--rom" in sys.argv:
        ROM_PATH.write_text(rom_text())
        sys.exit(0)
    if "--selftest" in sys.argv:
        ok = selftest(corrupt="--corrupt" in sys.argv)
        print("out model self-test", "passed" if ok else "failed")
        sys.exit(0 if ok else 1)
    if "--pairs" in sys.argv:
        found = check_correlated(correlated_scenes(), corrupt="--corrupt" in sys.argv)
        for failure in found:
            print("FAIL", failure)
        print("correlated pairs", "passed" if not found else f"failed, {len(found)} frames")
        sys.exit(1 if found else 0)
    print("usage: out.py --selftest [--corrupt] | --pairs [--corrupt] | --rom")
    sys.exit(2)
