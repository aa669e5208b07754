Output unit
-----------

The output unit (``jade_out``) turns each finished eigendecomposition into a
result frame. It takes the matrices back from the engines in the order they
were handed out, keeps the eigenvectors of the strongest paths, solves the
unitary ESPRIT shift-invariance equations for the antenna and the delay
dimension, pairs the two solutions and works out the power of every path.

The solve runs as a fixed program on a small datapath: a register file of 24-bit
words, one multiply-accumulate pipeline, a serial divider that also takes square
roots, and a CORDIC. The program is the same for every matrix, so the unit takes
the same number of cycles whatever the data. The model (``model/out.py``) builds
this program, runs it by the same rules as the RTL and writes it out as the RTL's
program ROM (``rtl/jade_out_rom.sv``), so the two cannot drift apart. Its
self-test fails if the ROM file differs from the program.

Operation
~~~~~~~~~

A matrix passes through four phases, one matrix at a time.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - Fetch
     - read the 12 eigenvalues, choose the paths, read 48 eigenvector words,
       release the engine, write the selection into the register file
     - 83
   * - Solve
     - run the program
     - 4,254
   * - Wait
     - hold until the frame buffer has sent the previous frame
     - 0 while the sink keeps up
   * - Copy
     - read 13 results into the frame buffer
     - 13

Measured in the unit testbench with an engine always ready, one matrix takes
4,356 cycles from one engine release to the next, against the 5,000 allowed and
under the 4,420 that two engines need between estimates.
An engine is held for 69 cycles from the first read to its release, because
only one read port is used and the register file takes one word a cycle.
The frame buffer holds one frame, so the next matrix is fetched while that frame
drains.

Fetch and path selection
~~~~~~~~~~~~~~~~~~~~~~~~

Matrix ``n`` comes from engine ``n mod NUM_ENGINES``. The unit waits for
``eng_done`` of that engine and reads it through read port 0 only, one address a
cycle from a registered address. The 12 diagonal words ``e(k, k)`` come first.
As each eigenvalue arrives it is inserted into a sorted list of the four largest
(signed compare, a later index never passes an equal earlier one), and all 12 are
summed. The unit then reads ``V[k][c]`` for the four listed columns, largest
first, and writes them into the register file. The engine is released in the
cycle after the last eigenvector word arrives.

With ``lambda_0`` the largest eigenvalue word and ``s`` the block exponent, the
path count ``d`` is worked out as follows.

#. ``count`` is the number of listed eigenvalues with
   ``256 * lambda_k > rel_threshold * lambda_0``.
#. ``d = min(count, max_paths, 4)``. The header's capped bit is set when
   ``count > max_paths``.
#. The absolute floor is ``M * 2**E`` in units of the 46-bit accumulator, with
   the mantissa ``M = abs_floor[10:0]`` and the exponent
   ``E = abs_floor[15:11]``. It covers 1 to about ``2**42``. If
   ``lambda_0 * 2**s < M * 2**E`` (exact integer comparison), ``d = 0`` and the
   header's below-floor bit is set instead of the capped bit.

An all-zero matrix gives ``d = 0`` for any settings, because no eigenvalue is
above zero. Eigenvectors of unused paths are written as zero, which keeps them
out of every later step.

For example a single sample of one LSB at a corner of the frame (antenna 0 or
7 of group 0 or 47), which only one snapshot holds, gives a trace of 2 and
``s = -14``, so ``lambda_0 * 2**s`` is at most 2 and any floor of 3 or more
rejects it. The noise-only frame of the model's self-test (samples 80 dB below
full scale) has its largest eigenvalue near 7,500 accumulator units and stays
under a floor of ``2**20`` (``abs_floor = 0xA001``).

Note that ``rel_threshold`` must sit above the noise eigenvalues. With a
threshold of 0 the noise eigenvalues count as paths, their corrected eigenvalue
is near zero, the reciprocal square root saturates and the header's saturated
bit is set.

Word format and rounding
~~~~~~~~~~~~~~~~~~~~~~~~

Every register holds a 24-bit two's complement word with 16 fraction bits (Q7.16,
-128 to just under 128). Eigenvector words enter as ``V * 16`` (Q2.12 to Q7.16)
and eigenvalue words enter unscaled, so an eigenvalue word ``w`` reads as
``w / 65536``.

Products and sums are exact inside a 52-bit accumulator. Only a write to the
register file rounds, half to even, by 15, 16, 17 or 20 bits (a result doubled,
as is, halved, or divided by 16), and then saturates to the word range. A
saturation sets the header's saturated bit.

Five addresses read as constants.

.. list-table::
   :header-rows: 1

   * - Address
     - Value
   * - 0
     - 0
   * - 1
     - 1.0 (65,536)
   * - 2
     - 0.5 (32,768)
   * - 3
     - sqrt(2), rounded (92,682)
   * - 4
     - -1.0

Addresses 8 to 136 are the register file. Words 8 and 9 hold the cosine and sine
of the last CORDIC rotation. The model's source lists the use of every other
address for each part of the program.

Shift invariance
~~~~~~~~~~~~~~~~

The unit uses the covariance unit's unitary transform, the 12-point left
Pi-real matrix ``Q = [[I, jI], [Pi, -jPi]] / sqrt(2)`` over the snapshot index
``m = 3 j + i``. The angle dimension compares subarrays of antennas 0 and 1
with antennas 1 and 2 in all four groups (``m' = 2 j + i``, 8 rows). The delay
dimension compares groups 0 to 2 with groups 1 to 3 on all three antennas
(``m' = 3 j + i``, 9 rows). With ``Q_m`` the left Pi-real matrix of the subarray
(for ``m' = 9`` it has the extra middle row), the real selection matrices are
``K1 = Q_m^H (J1 + J2) Q`` and ``K2 = Q_m^H j (J1 - J2) Q``. Every row has two
entries of +1 or -1, or one of +sqrt(2) or -sqrt(2).

.. list-table:: Rows of K1 and K2, as snapshot index and sign
   :header-rows: 1

   * - Dimension
     - K1
     - K2
   * - angle, rows 0 to 7
     - ``+0 +1``, ``+1 +2``, ``+3 +4``, ``+4 +5``, ``+6 +7``, ``+7 +8``,
       ``+9 +10``, ``+10 +11``
     - ``-6 +7``, ``-7 +8``, ``-9 +10``, ``-10 +11``, ``+0 -1``, ``+1 -2``,
       ``+3 -4``, ``+4 -5``
   * - delay, rows 0 to 8
     - ``+0 +3``, ``+1 +4``, ``+2 +5``, ``+3 +5``, ``+4 * sqrt(2)``,
       ``+6 +9``, ``+7 +10``, ``+8 +11``, ``+9 -11``
     - ``-6 +9``, ``-7 +10``, ``-8 +11``, ``-9 -11``, ``-10 * sqrt(2)``,
       ``+0 -3``, ``+1 -4``, ``+2 -5``, ``+3 -5``

With ``E`` the 12 x 4 matrix of the kept eigenvectors, ``E1 = K1 E`` and
``E2 = K2 E``, and the solution ``Psi = (E1^T E1)^-1 E1^T E2`` has the
eigenvalues ``tan(mu / 2)`` of the paths. The program forms one row of ``E1``
and ``E2`` at a time into a double row buffer and adds its products into
``G = E1^T E1`` and ``H = E1^T E2``, rounding each partial sum. A unit is added
to ``G_kk`` for every unused path, so ``G`` stays invertible and the unused rows
and columns of ``Psi`` come out as zero. Gauss-Jordan elimination on ``[G | H]``
(one reciprocal per pivot, no pivot search) then leaves ``Psi`` in place of
``H``.

Pairing and power
~~~~~~~~~~~~~~~~~

The noise power ``sigma^2`` is the mean of the 12 - d eigenvalues left out, and
the corrected signal eigenvalues are ``lambda'_k = lambda_k - sigma^2`` (1.0 for
an unused path). With ``L = diag(lambda')`` the unit works on
``A = L^-1/2 Psi L^1/2`` of each dimension. In the noise-free case
``Psi = T Omega T^-1`` for both dimensions with the same eigenvectors ``T``, so
one real similarity ``M`` makes ``M^-1 A_mu M`` and ``M^-1 A_nu M`` diagonal,
and their diagonals are the paired eigenvalues ``tan(mu_k / 2)`` and
``tan(nu_k / 2)``. For uncorrelated paths ``A`` is symmetric, because
``T P T^T = L`` for the diagonal matrix ``P`` of the path powers, and ``M`` is
orthogonal. Paths that the smoothing leaves correlated make ``A`` unsymmetric.
Two paths at one delay, for example, are decorrelated only by the six antenna
offsets and keep a correlation of ``|sum_k exp(j k dmu)| / 6`` over
``k = 0 .. 5``, and no orthogonal ``M`` diagonalizes their ``A``.

``M`` is found in two steps, and two paths that share an angle or a delay still
separate in both, because neither weights one dimension against the other.

#. A joint Jacobi diagonalization of the symmetric parts
   ``Phi = (A + A^T) / 2`` gives an orthogonal ``U``. For pivot ``(p, q)`` both
   matrices give ``h = ((a_qq - a_pp) / 2, a_pq)``, and the rotation angle is
   ``theta = atan2(2 sum h_1 h_2, sum (h_1^2 - h_2^2)) / 4``, the principal
   axis of ``sum h h^T``. Both matrices and ``U`` are rotated by ``theta``
   (pairs ``x' = c x - s y``, ``y' = s x + c y``, and the new diagonal and
   off-diagonal pair from ``c^2``, ``s^2`` and ``cs``). Three cyclic sweeps of
   the six pivots (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) are done.
#. ``B = U^T A U`` is formed in full for both dimensions, and one sweep of
   shear pairs over the same pivots removes its skew part. For pivot
   ``(p, q)``, with ``D = B_qq - B_pp`` and ``n = (B_pq - B_qp) / 2`` of both
   dimensions, ``t = sin(atan(sum n D / sum D^2))``. Both ``B`` are then
   transformed by the shear ``S = I + t E_pq`` and after it by
   ``I + t E_qp`` (column ``q`` plus ``t`` times column ``p``, then row ``p``
   minus ``t`` times row ``q``), each an exact similarity. To first order
   ``t`` cancels the skew pair, and it never exceeds 1, so paths that are too
   close to separate cannot blow the transform up. ``C = U S`` and
   ``R = S^-1`` follow the shears.

The path results are then

* ``mu_k = 2 atan(B_mu[k][k])`` and ``nu_k = 2 atan(B_nu[k][k])``,
* ``P_k = (sum_i lambda'_i C_ik^2) (sum_j R_kj^2)``, in eigenvalue word units.

The power comes from the unit steering vectors of the signal subspace, the
columns of ``T = L^1/2 C N^-1`` with ``N`` their norms
(``N_kk^2 = sum_i lambda'_i C_ik^2``). Because ``C^-1 = R U^T``,
``diag(T^-1 L T^-T) = diag(N R R^T N)``, which is the product above. For
uncorrelated paths ``S = I`` and ``P_k = sum_i lambda'_i U_ik^2``.

Take two uncorrelated unit-power paths with real unit steering vectors of inner
product 0.6. The signal eigenvalues are 1.6 and 0.4, ``T`` has the columns
``(0.894, 0.447)`` and ``(0.894, -0.447)``, and ``diag(T^-1 L T^-T)`` gives 1
and 1. The eigenvalues alone would report 6 dB between two equal paths. Two
paths at one delay 2.6 rad apart in angle have a correlation of 0.17, and the
Jacobi step alone would report their angles 0.025 rad off and their powers 3%
and 5% high. The shear sweep brings both within the tolerances (section
Accuracy).

With noise, ``Psi_mu`` and ``Psi_nu`` no longer share their eigenvectors
exactly, and the diagonals are those of the pair's joint diagonalization. They
differ from the eigenvalues of either matrix by the order of the noise.

Sign convention
~~~~~~~~~~~~~~~

A path whose channel estimate on antenna ``a`` and subcarrier group ``g`` goes
as ``exp(j (mu a + nu g))`` has spatial frequencies ``mu`` and ``nu``. The
frame reports ``mu`` as the angle and ``-nu`` as the delay, so a later path has
a larger delay field. For half-wavelength antenna spacing ``mu = pi sin(theta)``
with ``theta`` measured from broadside towards higher antenna numbers, and for
a subcarrier group spacing ``f_g``, ``nu = -2 pi f_g tau``. The field formats
are in the interface description (`Result frame`).

Program
~~~~~~~

An instruction names a destination ``d`` and two operands ``a`` and ``b`` and
may repeat up to 16 times, stepping each address by its own stride (0, 1, 4, 5,
8, 9, 12 or 16).

.. list-table::
   :header-rows: 1

   * - Kind
     - Each repetition
   * - MAC
     - ``acc = acc + (+/-) R[a] R[b]``, optionally cleared first and written to
       ``R[d]``; as a dot product only the first repetition clears and only the
       last writes
   * - ADD
     - ``acc = acc + (+/-)(R[a] +/- R[b]) * 65,536``, with the same options
   * - AXPY
     - ``R[d] = R[d] +/- R[a] R[b]``, one cycle when ``R[a]`` stays put (read
       once before the first), else two
   * - ROTP
     - ``R[a], R[b] = c R[a] - s R[b], s R[a] + c R[b]`` with the last CORDIC
       cosine and sine, four cycles
   * - DIV
     - ``R[d] = R[a] / R[b]``; a zero divisor gives the largest word of the sign
       of ``R[a]``
   * - SQRT
     - ``R[d] = sqrt(R[a])``; a negative operand gives 0
   * - VEC
     - ``R[d] = atan(R[b] / R[a])`` with ``R[a]`` folded to the right half-plane,
       in units of ``pi / 65,536`` and limited to +/-32,767; in full-range mode
       ``atan2(R[b], R[a])`` without limit
   * - ROT
     - cosine and sine of ``R[a]`` (units of ``pi / 65,536``) into words 8 and 9
   * - VROT
     - VEC of ``R[a]`` and ``R[b]``, then ROT by that angle or a quarter of it
       (rounded half to even), in one CORDIC run
   * - LOOP
     - go back to the start of the Jacobi sweep until it has run three times
   * - END
     - stop

The sequencer issues one multiply or sum a cycle into the pipeline (operands,
partial products, term, accumulate, round and write). It stalls while an operand
has a write in flight, which costs up to four cycles on a dependent step. An
AXPY whose ``R[a]`` stays put reads it once and then reads ``R[d]`` and ``R[b]``
on the two ports in one cycle, and the pipeline adds ``R[d]`` in at the
accumulate stage. DIV, SQRT, VEC, ROT and VROT run one at a time and the
sequencer waits for them. The program has 724 instructions.

Divider and CORDIC
~~~~~~~~~~~~~~~~~~

The divider takes ``|a| * 65,536 / |b|`` two quotient bits a cycle (24 bits),
rounds half to even from the remainder, applies the sign and saturates. The
square root takes ``a * 65,536`` four radicand bits a cycle (20 result bits)
and rounds up when the remainder exceeds the root, which is half to even
because a tie cannot occur. Both latch their operands and prepare them in the
next cycle, and the result is written 14 (divide) or 12 (root) cycles after the
start.

The CORDIC does 18 steps, two a cycle, on 26-bit lanes and a 30-bit angle with
the table ``alpha_i = round(atan(2**-i) / pi * 2**20)``. In vectoring the
operands are folded to ``x >= 0``, then both are shifted left until the larger
magnitude has 23 bits, and a step turns towards ``y = 0``. The angle is rounded
half to even by 4 bits. A zero ``y`` gives an angle of exactly 0 (or a half turn
in full-range mode where ``x < 0``). In rotation the lanes start at
``(2,547,003, 0)``, which is ``2**22`` divided by the gain of 18 steps, the
angle is shifted left by 4 bits and each step turns towards a zero angle. Cosine
and sine are rounded half to even by 6 bits. An angle of exactly 0 gives 1.0 and
0, so a pivot between a used and an unused path leaves both exactly as they
were. Its result is registered and written 12 cycles after the start. A VROT
turns the rounded angle of its vectoring pass into the start of a rotation
pass, in the cycle of the vectoring's last result, and writes the cosine and
sine 23 cycles after the start.

Output stage
~~~~~~~~~~~~

The frame buffer holds the header and four path words. A staging register takes
the next word from it, and the output flops ``m_axis_tdata``, ``m_axis_tlast``
and the valid flop load whenever ``m_axis_tready`` is high or the stage is
empty. ``m_axis_tready`` therefore reaches only those 66 load enables and the
staging flag. The staging register refills in the cycle after its word is
taken, so while ``m_axis_tready`` stays high words leave at most every second
cycle, which is far more than one frame in 4,356 cycles needs. During a stall
the staging register refills behind the held word, so the next word can follow
in the cycle after the held one is taken. No word is lost or repeated.
``m_axis_tvalid`` is the valid flop gated by ``rst_n``. ``ev_result_out``
pulses in the cycle after the last word of a frame is taken.

Accuracy
~~~~~~~~

The model's self-test builds the ideal real covariance of one to four paths in
floating point, quantizes it to the block exponent, 18-bit eigenvalue words and
Q2.12 eigenvectors as an ideal engine would (in a shuffled order and with random
signs), and runs the unit. Every angle and delay must be within 0.002 rad and
every power within 1% of the truth. The scenes include two equal paths pi/3
apart with the same delay and two paths of steering correlation 0.6, and both
also run through the covariance and engine models, as does a clean frame of two
paths at one delay 2.6 rad apart in angle (amplitudes 9,000 and 8,000). At a
noise power 30 dB under the paths the errors are below 0.0005 rad and 0.1%.

A second test (``python3 model/out.py --pairs``, and on the RTL the output
unit bench's chain run) takes 24 random clean pairs of paths at one delay, 1 to
5 rad apart in angle, and 24 at one angle, 1 to 5 rad apart in delay, with
``|mu|`` and ``|nu|`` up to 3.0, through the covariance and engine models. The
worst errors are 0.00233 rad and 0.19% at one delay and 0.00102 rad and 0.05% at
one angle. The one frame beyond 0.002 rad, two paths 1.27 rad apart, is a
listed miss of both tests. The engine's eigenvectors set its error: the same
pairing in floating point on them is as far off, and on a floating-point
eigendecomposition of the same covariance it is within 0.00002 rad.

Over 300 random scenes of two to four paths on an ideal engine, 30 dB over the
noise (``python3 model/out.py --survey``, run ``out-survey``), the median angle
error is 0.00019 rad and 95% of the powers are within 0.16%. Of the 28 scenes
that miss, 25 have two paths closer than about 0.7 rad in ``(mu, nu)``, where
the weaker eigenvalue can fall under the relative threshold or the solve
becomes ill-conditioned. Of the other three, one loses its weakest path under
the relative threshold, one has a path at 2.995 rad, where the pivot saturates
(below), and one with a path at -2.933 rad is 0.0044 rad off.

The range of the solve is limited by the word format. The pivot angle sums
squares of ``Phi`` entries divided by 16, and so does the shear parameter of
diagonal differences of ``B``, so they saturate when an entry passes about 22,
that is beyond ``|mu|`` or ``|nu|`` of about 175 degrees. ``Phi``
itself saturates at ``tan(mu / 2) = 128`` (179 degrees). Either sets the
saturated bit.
