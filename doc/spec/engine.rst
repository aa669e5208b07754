Solver engine
-------------

``jade_engine`` finds the eigenvalues and eigenvectors of one loaded 12x12
matrix by six cyclic Jacobi sweeps. The matrix and the eigenvector estimate
live in a register file of flip-flops. For each pivot ``(p, q)`` a CORDIC angle
unit finds the rotation that zeroes ``a_pq`` and the new diagonal pair, and a
CORDIC rotation lane applies that rotation to the other 22 word pairs that the
pivot touches, one pair a cycle. A sequencer starts one pivot every 22 cycles,
so a matrix takes 8,811 cycles from its first load word to ``done``.

The engine is made of four modules: ``jade_engine_regfile``,
``jade_engine_angle``, ``jade_engine_lane`` and ``jade_engine_sequencer``.

Ports
~~~~~

The load and result signals are those of the engine load and engine result
interfaces above. Each engine takes only load words whose ``load_sel`` equals
its ``ENGINE_ID``, and only while it is idle or already loading.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core clock and the core's synchronised reset
   * - ``scan_en``
     - 1
     - in
     - opens every clock gate of the register file
   * - ``idle``
     - 1
     - out
     - high from reset and from ``res_release`` until the first load word
   * - ``load_valid``, ``load_sel``, ``load_addr``, ``load_data``,
       ``load_last``, ``load_exp``, ``load_tag``
     - 1, 2, 7, 18, 1, 6, 35
     - in
     - load bus
   * - ``done``
     - 1
     - out
     - high from the end of the last sweep until ``res_release``
   * - ``res_exp``, ``res_tag``
     - 6, 35
     - out
     - ``load_exp`` and ``load_tag`` taken with ``load_last``
   * - ``res_rd_en``, ``res_addr0``, ``res_addr1``
     - 1, 8, 8
     - in
     - result reads while ``done`` is high
   * - ``res_data0``, ``res_data1``
     - 18
     - out
     - read data, two cycles after the address (0 when ``res_rd_en`` was low)
   * - ``res_release``
     - 1
     - in
     - frees the engine
   * - ``cycles_valid``
     - 1
     - out
     - one-cycle pulse in the cycle in which ``done`` rises
   * - ``cycles``
     - 16
     - out
     - cycles of the last matrix, held until the next one
   * - ``turnaround_max``
     - 4
     - out
     - largest pivot turnaround since reset

Register file
~~~~~~~~~~~~~

The register file holds 78 matrix words of 18 bits and 144 eigenvector words
of 14 bits, all in flip-flops. Word ``e(r, c)`` (0 to 77) is the matrix entry
``(r, c)`` with ``r <= c``, and word ``78 + 12*c + k`` is ``V[k][c]``. The lane
needs ``a_pk`` for any ``k``, which is stored at ``e(min(p, k), max(p, k))``.

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Words
     - Serves
   * - R0, R1
     - read
     - all 222
     - the lane's operand pair, then ``res_data0`` and ``res_data1``
   * - R2, R3
     - read
     - the 12 diagonal words
     - ``a_pp`` and ``a_qq`` for the angle unit
   * - R4
     - read
     - the 66 off-diagonal words
     - ``a_pq`` for the angle unit
   * - W0, W1
     - write
     - off-diagonal and eigenvector words
     - the lane's rotated pair
   * - W2
     - write
     - matrix words
     - load words, then the zeroed ``a_pq``, the new ``a_pp`` and the new
       ``a_qq``

A read on R0 or R1 takes one cycle from the address register to the operand
register. The address is decoded into a one-hot select register in the cycle
before, and the select tree ORs the selected words first within a matrix row or
an eigenvector column and then across the 24 row results, so that the first
level stays local to a row of words. R2, R3 and R4 select with the one-hot
registers of ``p`` and ``q`` (R4 with their AND), which change only between
pivots. Eigenvector words are sign extended to 18 bits on R0 and R1.

The R0 and R1 select registers take the decoded address only in a cycle with a
read (``res_rd_en`` while ``done`` is high, or a lane read before that), and
clear in every other cycle. The operand registers therefore load 0 one cycle
later, whatever the address, so ``res_data0`` and ``res_data1`` read 0 two
cycles after a cycle without a read.

Every word has its own clock gate (``jade_clock_gate``) whose enable is the OR
of its write hits, so a write port costs an AND-OR a bit and no hold
multiplexer. The gates open while ``rst_n`` is low and in shift. In reset the
matrix words clear to zero, because no port hits, and the eigenvector words
load the identity (4,096 on the diagonal). The eigenvector words load the
identity again in the cycle after the first load word of every matrix.

Writes land at the end of their cycle, so a read in the same cycle sees the old
value. Two write ports never hit one word in the same cycle, which an assertion
checks.

CORDIC angle unit
~~~~~~~~~~~~~~~~~

For pivot ``(p, q)`` the rotation by ``theta`` turns the pair of rows
``(p, q)`` as ``p' = c p - s q`` and ``q' = s p + c q``, with ``c = cos theta``
and ``s = sin theta``. It zeroes ``a_pq`` when
``tan 2 theta = 2 a_pq / (a_qq - a_pp)``, and we take the solution with
``|theta| <= pi/4``.

The unit forms ``x = a_qq - a_pp`` and ``y = 2 a_pq`` (19 bits), takes ``sx``
as +1 when ``x >= 0`` and -1 otherwise, and starts from
``X = sx*x * 2**6`` and ``Y = sx*y * 2**6``, so that the vector lies in the
right half plane and its angle is ``2 theta``. The registers are 26 bits, 20
integer bits and 6 guard bits. For ``i`` from 1 to 16 the direction
``d_i`` is +1 when ``Y >= 0`` and -1 otherwise, and each step is a double
rotation by ``-2 d_i atan 2**-i``, written in closed form:

.. code-block:: text

   X' = X - (X >> 2i) + d_i * (Y >> (i-1))
   Y' = Y - (Y >> 2i) - d_i * (X >> (i-1))

Here ``>>`` is an arithmetic shift, which rounds toward minus infinity, and
the product with ``d_i`` is applied to the shifted value. Because every step
turns by twice ``atan 2**-i``, the directions add up to ``theta`` itself:
``theta = sum d_i atan 2**-i``. Starting at ``i = 1`` covers
``|2 theta| <= pi/2`` with room to spare, so the unit needs no step at
``i = 0``.

After 16 steps ``Y`` is within ``X * 2**-14`` plus a few LSBs of zero, which an
assertion checks, and ``X`` is ``r = sqrt(x**2 + y**2)`` times the gain
``K**2 = prod (1 + 4**-i)`` (1.35591) and times ``2**6``. The new diagonal
pair is

.. code-block:: text

   a_pp' = rne((a_pp + a_qq) * 2**26 - sx * X * 773338, 27)
   a_qq' = (a_pp + a_qq) - a_pp'

where 773,338 is ``round(2**20 / K**2)``. This is
``(a_pp + a_qq)/2 - sx*r/2``, and taking ``a_qq'`` as the difference keeps the
trace exact through all sweeps. ``a_pq`` is written as zero.

A zero ``a_pq`` still gets a small rotation, because the directions can never
add up to zero. Its angle shrinks as the block grows (0.37 degrees for
``x = 4``), and the rotation is still an exact similarity, so it costs only
rounding. When ``a_pp = a_qq`` as well, every direction is +1 and ``theta`` is
54.9 degrees. The block is then a multiple of the identity, which any rotation
leaves as it is.

Rotation lane
~~~~~~~~~~~~~

The lane takes a pair ``(u, w)`` from R0 and R1, starts from
``u * 2**6`` and ``w * 2**6`` in 25-bit registers (19 integer bits and 6 guard
bits) and applies each direction once:

.. code-block:: text

   u' = u - d_i * (w >> i)
   w' = w + d_i * (u >> i)

After step 16 it multiplies both by 900,502, which is
``round(2**20 / K)`` with ``K = prod sqrt(1 + 4**-i)`` (1.164435), and rounds
half to even by 26 bits. Matrix words keep the low 18 bits of the result, and
eigenvector words the low 14. The rounding adds half an LSB with the product and
clears the LSB when the dropped bits are exactly one half. For operands within
18 bits an exact half cannot occur, because the product's odd factor would need
a lane value of exactly ``2**24``.

For pivot ``(p, q)`` the matrix pairs are ``(a_pk, a_qk)`` for the 10 values of
``k`` other than ``p`` and ``q``, and the eigenvector pairs are
``(V[k][p], V[k][q])`` for all 12 rows ``k``. Both turn the same way, so that
the new matrix is ``J^T A J`` and the new eigenvectors are ``V J``.

Rounding points
~~~~~~~~~~~~~~~

A pivot rounds in three places only: the lane's result (half to even, 26
bits), the new ``a_pp`` (half to even, 27 bits), and the arithmetic shifts
inside the two CORDIC units, which truncate toward minus infinity. Nothing
saturates. The load's trace bound keeps every matrix word within 18 bits, and
the eigenvector words stay within about 4,096 in magnitude, well inside 14
bits. Inside the units, the lane's 19 integer bits and the angle unit's 20 take
any 18-bit operands without overflow, which the model's self-test checks at the
extremes.

Pivot and issue order
~~~~~~~~~~~~~~~~~~~~~

Pivots run in cyclic row order, ``(0,1), (0,2) ... (0,11), (1,2) ... (10,11)``,
66 a sweep and six sweeps, 396 in all.

Within a pivot the lane issues the pair that holds the next pivot's ``a_pq``
first, because the next angle cannot start without it. Within a row that is
``k = q + 1``. At the step from ``(9,11)`` to ``(10,11)`` it is ``k = 10``,
whose pair holds ``a_{10,11}``. The other row changes, from ``(p,11)`` to
``(p+1, p+2)`` and from ``(10,11)`` to ``(0,1)``, do not depend on the pivot
before. The remaining matrix pairs follow in ascending ``k``, then the 12
eigenvector pairs in ascending ``k``. For pivot ``(0,1)`` the order is
``k = 2, 3 ... 11`` and then ``V`` rows 0 to 11, and for ``(3,5)`` it is
``k = 6, 0, 1, 2, 4, 7, 8, 9, 10, 11``.

Pivot loop
~~~~~~~~~~

Each of the two CORDIC units does two steps a cycle. Cycle 0 below is the
cycle in which R2, R3 and R4 read the operands of pivot ``n``, and the pivot
period is 22 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - R2, R3 and R4 read ``a_pp``, ``a_qq`` and ``a_pq`` into the angle unit's
       operand registers
   * - 1
     - ``X``, ``Y`` and ``sx`` are formed
   * - 2 to 9
     - eight stages of two double rotations, directions valid from cycle 10
   * - 8 + j
     - address of lane pair ``j`` (0 to 21) computed into the address register
   * - 9 + j
     - address decoded into the one-hot select register
   * - 10 + j
     - R0 and R1 read pair ``j`` (the read cycle)
   * - 11 + j to 18 + j
     - eight lane stages of two rotations
   * - 19 + j
     - gain and rounding
   * - 20 + j
     - W0 and W1 write pair ``j``
   * - 10, 11, 12
     - product ``X * 773338``, then the rounded new diagonal pair
   * - 11
     - W2 writes ``a_pq = 0``
   * - 13, 14
     - W2 writes the new ``a_pp``, then the new ``a_qq``
   * - 22
     - R4 reads the next pivot's ``a_pq``, written in cycle 20

The loop that limits the period runs from the read of the first lane pair to
the angle unit's directions for the next pivot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - read (R0, R1)
     - 1
   * - lane, eight CORDIC stages and the gain stage
     - 9
   * - turnaround (the write, one idle cycle and the R4 read)
     - 3
   * - angle unit, set-up stage and eight CORDIC stages
     - 9
   * - pivot period
     - 22

The loop alone would close in 21 cycles. The lane takes one pair a cycle and a
pivot has 22 pairs, so the period is 22 and the turnaround waits one cycle.
This is within the budget of 26 cycles (1 read, at most 4 turnaround, at most
21 for the lane and angle unit together).

A matrix takes ``(L - 1) + 2 + 395 * 22 + 42`` cycles from its first load word
to ``done``, where ``L`` is the number of cycles from the first load word to the
last. With the 78 words on consecutive cycles that is 8,811 cycles. The 2
cycles take the last load word through its W2 write to the first angle read,
and the 42 run from the last pivot's angle read through its last lane write,
with ``done`` high in the cycle after.

Pending writes
~~~~~~~~~~~~~~

When the next pivot reads its row, the remaining pairs of the pivot before are
still in the lane, so the schedule must never let a read meet a write that has
not yet landed. We prove that by schedule, and the RTL checks it. The model
lists every access of all 396 pivots in program order with its cycle and
checks that each read comes after the last write before it and that no write
overtakes an earlier read or write of the same word. The orders above pass.
Pivot ``n`` writes its pair ``i`` in cycle ``20 + i`` and pivot ``n + 1``
reads its pair ``j`` in cycle ``32 + j``, so a word may come up to 11 slots
later in the first order than in the second. The largest such lag is 9 slots,
from ``(p,9)`` to ``(p,10)``, where the pair ``k = 11`` comes last among the
matrix pairs of one pivot and first in the next. The tightest access of all is
the next pivot's ``a_pq``, read two cycles after its write.

In the RTL the lane asserts that no R0 or R1 read and no angle-unit read hits
a word whose write is anywhere in the lane's pipeline, including its write
cycle. The sequencer asserts that the angle unit's W2 writes are done before
the next capture, that no lane read hits the ``a_pq`` that W2 has yet to zero,
and that the lane never reads a diagonal word.

Counters
~~~~~~~~

``cycles`` counts from the cycle of the first load word (which counts as 0) to
the cycle in which ``done`` rises, and appears with ``cycles_valid`` in that
cycle. It is 8,811 with consecutive load words.

The pivot turnaround counts the cycles from the write of the pair that holds
the next pivot's ``a_pq`` through the angle unit's read of it, both included,
and ``turnaround_max`` holds the largest since reset. Pivots without that
dependency, after a row change other than ``(9,11)``, are not counted. With the
schedule above every counted turnaround is 3.

Worked example
~~~~~~~~~~~~~~

Take ``a_pp = 10000``, ``a_qq = 30000`` and ``a_pq = 10000``, so
``x = y = 20000``, ``sx = +1`` and ``theta`` is 22.5 degrees. The angle unit
starts from ``X = Y = 1,280,000`` and gives the directions
``+ - + + - + + - - + - + + + + -`` (``d_1`` first), whose angles add up to
22.5006 degrees. Its final ``X`` is 2,454,464, which is
``28284.33 * 1.35591 * 2**6`` against the exact ``r`` of 28,284.27. The
diagonal pair becomes ``a_pp' = rne(40000 * 2**26 - 2454464 * 773338, 27)``,
which is 5,858, and ``a_qq' = 40000 - 5858 = 34,142``, against the exact
eigenvalues 5,857.9 and 34,142.1.

The lane then turns a matrix pair ``(16000, 0)`` to ``(14782, 6123)`` and
``(0, 16000)`` to ``(-6123, 14782)``, and the eigenvector pair
``(4096, 0)`` to ``(3784, 1567)``, which is ``(cos theta, sin theta)`` in
Q2.12.

Accuracy
~~~~~~~~

The model's self-test measures the arithmetic against double precision. Over
4,006 pivots of 2x2 blocks the residual ``a_pq`` of the rotation actually
applied stays below 2 LSB (1.26 measured) and the new diagonal words within 2
LSB of the exact rotation (0.57 measured). Over nine full matrices, random
covariances with a trace between ``2**15`` and ``2**16`` and one symmetric
matrix with entries up to 2,000, the eigenvalues are within 16 LSB of NumPy's
(6.2 measured), ``V^T V`` is within 0.005 of the identity (0.0026 measured),
and the off-diagonal norm falls in every sweep until it is below 2,000
(squared LSB). The error is that of 18-bit storage rounded about 120 times per
word, and more guard bits in the lane do little to reduce it.

Timing and size
~~~~~~~~~~~~~~~

Two CORDIC steps a cycle close at SS with LVT cells, though with little to
spare. In a trial synthesis of the engine alone against 0.952 ns, with 30 ps of
uncertainty and a 5% late derate and without wires, the worst slack is 67 ps in
the lane's stages and 83 ps in the angle unit's. Synthesized against 0.905 ns
instead, which takes the derate out of the period, the engine grows by 4% and
both margins reach 109 ps. The read ports have far more before wires: 549 ps on
R0 and R1, 465 ps on R2 and R3 and 362 ps on R4. The register file's spread
will take much of that once placed, so these are the paths to watch.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
   * - register file
     - 15,004
     - 3,954
   * - angle unit
     - 9,668
     - 658
   * - rotation lane
     - 8,132
     - 692
   * - sequencer
     - 1,085
     - 236
   * - engine, synthesized whole
     - 32,127
     - 5,540

The parts were synthesized one by one, so their sum differs a little from the
whole. The register file's flip-flops are the 3,420 word bits, the 444 one-hot
read selects and 90 operand bits. Its 222 clock gates count as cells.

Verification
~~~~~~~~~~~~

``python3 model/engine.py --selftest`` runs the checks above and the schedule
proof, and exits non-zero on a failure. ``tests/engine/run.sh`` has the model
write load words (in random order) and expected results into
``build/engine/``, simulates ``jade_engine`` alone and compares all 222 result
words, the cycle count, ``turnaround_max``, the held exponent and tag, and the
``idle`` and ``done`` hand-over. The first vector set is the worked example
embedded in a 12x12 matrix, the second has a large ``a_{10,11}`` across the
step from ``(9,11)`` to ``(10,11)``, and the third is diagonal with repeated
values, so that many pivots see ``a_pq = 0`` and ``a_pp = a_qq``. The bench
also compares every write of each matrix's first pivot with the model, which
tests a single pivot at the engine's ports.
