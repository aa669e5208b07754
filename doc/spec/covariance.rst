Covariance unit
---------------

``jade_cov`` turns a full input buffer into the 78 exact entries of the
forward-backward smoothed covariance in the real domain, and then loads the
finished matrix, scaled to 18-bit block floating point, into an engine. It
takes every subarray of 3 antennas by 4 groups as a snapshot, applies the
unitary transform with sums and differences only, and adds two products per
entry into the eight accumulator banks, eight entries a cycle and one snapshot
every 10 cycles. The banks hold three matrices (slots), so one frame can be
accumulated while the last one waits for an engine.

The unit is made of four modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``jade_cov``
     - snapshot issue, bank ports, slots, choice of engine
   * - ``jade_cov_window``
     - reads the input buffer, stages two snapshots, forms ``u`` and ``v``
   * - ``jade_cov_lane`` (eight)
     - operand select, two products and read-add-write for one bank
   * - ``jade_cov_load``
     - trace, block exponent and the 78 load words

Snapshots
~~~~~~~~~

A frame has 45 x 6 = 270 snapshots, taken with the antenna offset ``a0`` (0 to
5) inside the group offset ``g0`` (0 to 44). Snapshot element ``m = 3*j + i``
is the sample of antenna ``a0 + i`` in group ``g0 + j``. The last snapshot of a
frame is ``g0 = 44``, ``a0 = 5``, which covers antennas 5 to 7 of groups 44 to
47.

Unitary transform
~~~~~~~~~~~~~~~~~

We use the left Pi-real unitary matrix of size 12, with ``I`` the 6 x 6
identity and ``P`` the 6 x 6 exchange matrix (ones on the anti-diagonal)::

    Q = 1/sqrt(2) * [ I   jI ]
                    [ P  -jP ]

With ``x_m = p_m + j q_m``, the real and imaginary parts of
``sqrt(2) * Q^H x`` are, for ``k`` from 0 to 5::

    u[k]     = p[k] + p[11-k]        v[k]     = q[k] + q[11-k]
    u[6 + k] = q[k] - q[11-k]        v[6 + k] = p[11-k] - p[k]

so each is a sum or difference of two 16-bit samples and fits 17 bits. For one
snapshot, ``u u^T + v v^T`` equals ``Q^H (x x^H + J x* x^T J) Q`` exactly, with
``J`` the 12 x 12 exchange matrix, which is the forward and the backward term
of the smoothed covariance in the real domain. The unit adds this over the 270
snapshots with no scaling, and the block exponent takes care of the range
later. Each product is at most 2^32 in magnitude (for example
``(-65,536)^2``), so an entry is below 270 x 2 x 2^32 < 2^42 and needs 43 bits
with its sign. The 46-bit banks cannot overflow.

Window
~~~~~~

The samples of a snapshot lie in two words of each of its four groups,
``4*(g0 + j) + a0 div 2`` and the next one, for even and odd ``a0`` alike. The
window reads these eight words in eight cycles and captures each one two
cycles after its read. For even ``a0`` the first word gives ``i = 0`` from its
low half and ``i = 1`` from its high half, and the second word gives ``i = 2``
from its low half. For odd ``a0`` the first word gives ``i = 0`` from its high
half and the second gives ``i = 1`` and ``i = 2`` from its two halves.

There are two staging sets of 12 samples. The window reads the next snapshot
into one set while the other waits to be taken, so reading never holds up the
10-cycle snapshot period. When the datapath takes a staged snapshot, ``u`` and
``v`` are loaded from the transform of that set and stay for the 10 cycles of
the snapshot. Each of the 24 sample registers and the ``u``, ``v`` register
sits behind its own ``jade_clock_gate``, enabled by its capture or the take and
held open while ``rst_n`` is low, with ``test_enable`` on ``scan_en``. The
window releases the input buffer once it has captured the last word of the
frame's last snapshot.

Accumulation
~~~~~~~~~~~~

Entry ``e(r, c)`` is numbered as in the block specification. In cycle ``t``
(0 to 9) of a snapshot, lane ``k`` handles entry ``8*t + k`` in bank ``k`` at
address ``10*s + t`` of slot ``s``. Entries 78 and 79 do not exist, so lanes 6
and 7 rest in cycle 9. Every lane runs the same five-stage pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - select ``u_r``, ``u_c``, ``v_r``, ``v_c`` of the entry into operand
       registers
   * - 1
     - bank read, four partial products (each product split at bit 9 of its
       second operand into a 17 x 10 and a 17 x 8 product)
   * - 2
     - sum of the partial products, ``u_r u_c + v_r v_c`` in 35 bits
   * - 3
     - old entry from the bank register plus the sum
   * - 4
     - bank write

The first snapshot of a matrix does not read its bank and adds to zero, so a
slot needs no clearing. An entry is read in stage 1 and written in stage 4,
and the same entry comes back 10 cycles later, so a read never meets a pending
write of the accumulation itself. The multiplier is split over stages 1 and 2
to leave each stage about 750 ps of logic at SS.

Slots
~~~~~

The three slots are used in turn. A frame takes the next slot when its first
snapshot is taken, and the unit waits there if that slot still holds a matrix
that no engine has loaded. A slot is finished only when the stage-4 write of
cycle 9 of its last snapshot has happened. It becomes ready in the next cycle,
and only a ready slot can be loaded. This keeps the load from reading entries
72 to 77 (which include ``a_99``, ``a_10,10`` and ``a_11,11``) before the last
snapshot has reached them. Matrices are loaded in slot order, matrix ``n`` to
engine ``n mod NUM_ENGINES``, each as soon as that engine is idle.

Engine load
~~~~~~~~~~~

The load uses the banks' read ports, so the two cannot overlap. A waiting load
(ready slot, idle engine) holds back the next snapshot at the boundary and
starts once the last snapshot has made its final bank read. Counting from the
first cycle of the load:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reads
   * - 0
     - diagonal entries 0, 12, 23, 33 (banks 0, 4, 7, 1)
   * - 1
     - diagonal entries 72, 68, 63, 42 (banks 0, 4, 7, 2)
   * - 2
     - diagonal entries 77, 75, 57, 50 (banks 5, 3, 1, 2)
   * - 3 to 80
     - entry ``cycle - 3`` from bank ``e mod 8``

The diagonal data arrive in cycles 2 to 4 and are summed into the trace. The
block exponent ``s`` is set in cycle 5 as the block specification gives it
(see "Block exponent"). Each entry then passes through a register, a shift and
a rounding stage, and leaves on the load bus five cycles after its read, in
the order ``load_addr`` 0 to 77, with ``load_last`` on word 77. The banks are
free again after cycle 80, and the snapshots go on from there.

The shift places the 46-bit entry 16 bits up and shifts it right
arithmetically by ``s + 15``, which is 0 to 44 for every ``s`` from -15 to 29.
Bit 0 of the result is then the rounding bit, bits 18 to 1 are the quotient,
and the bits shifted out below are ORed into a sticky bit. The word is the
quotient plus one when the rounding bit is set and either the sticky bit or
the quotient's lowest bit is set. For example, with ``s = 2`` the entries 6, 10
and -6 load as 2, 2 and -2.

Cycle budget
~~~~~~~~~~~~

A snapshot takes 10 cycles, so a frame takes 2,700 cycles of accumulation.
A load pauses the accumulation for 81 to 83 cycles. In the unit bench, frames
that arrive back to back finish one every 2,781 cycles, and a frame that finds
the unit idle leaves its last load word 2,810 cycles after its buffer is full.
Both are within the 3,000 cycles that the block budget gives the covariance
stage, and far below the estimate interval that the engines set.

Bank wrapper
~~~~~~~~~~~~

``jade_bank`` drives one ``fakeregfile_32x46`` (instance ``u_macro``) with
``rclk`` and ``wclk`` on the core clock and ``wmask_in`` tied high. The
macro's ``rdata_out`` goes straight into a 46-bit register in the wrapper, so
read data is valid two cycles after ``rd_en``. Three slots use addresses 0 to
29. Like the input buffer, the macro has only LEF and a typical Liberty view
(218 ps from clock to output, 50 ps setup), and its kit Verilog model has the
wrong ports. Our model, ``sim/fakeregfile_32x46.sv``, writes at ``wclk`` and
reads at ``rclk``, and a read of the address being written in the same cycle
returns unknown data, because the macro gives no order between its ports.

Checks
~~~~~~

The RTL carries these assertions.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule
   * - ``no_read_meets_pending_write``
     - ``jade_cov``
     - no bank read of an address whose write is still in stages 2 to 4, and
       no load read while a snapshot is in stage 0 or 1
   * - ``word_fits``
     - ``jade_cov_load``
     - every scaled entry fits 18 bits before rounding
   * - ``one_side_at_a_time``
     - ``jade_inbuf``
     - the buffer is never written and read in one cycle
   * - ``no_write_to_full_buffer``
     - ``jade_stream_in``
     - no word is written into a buffer that holds an unread frame
   * - ``no_release_of_empty_buffer``
     - ``jade_stream_in``
     - the covariance unit releases only a full buffer

Verification
~~~~~~~~~~~~

``model/cov.py`` gives the exact entries and the load of a frame, and its
self-test compares the exact sum with a floating-point smoothed covariance
transformed by ``Q`` and checks the 46-bit range for full-scale frames.
``tests/cov/run.sh`` runs a unit bench of the stream input, both input
buffers, the covariance unit and the eight banks, with an engine stand-in that
records every load and compares it bit for bit with the model.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``basic``
     - four random frames back to back, the frame interval and one word a
       cycle at the port
   * - ``malformed``
     - frames of 1, 10, 191, 193 and 260 words between good ones, gaps in
       ``tvalid``, configuration changes inside frames
   * - ``last_snapshot``
     - full-scale samples in the last snapshot (``g0 = 44``, ``a0 = 5``) with
       both engines idle, so the load starts as early as it can
   * - ``extremes``
     - full-scale, zero, single-LSB and tiny frames, exact rounding ties
   * - ``backpressure``
     - slow engines, so that slots and buffers fill and ``s_axis_tready``
       falls
   * - ``reset``
     - a core reset in the middle of a frame with a word offered, and the
       frames after it
   * - ``reset_accumulating``, ``reset_loading``
     - a core reset while a frame is accumulated or while it is loaded, with
       a second frame waiting in the other buffer

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis at the SS corner with LVT cells, against a 952 ps clock with
30 ps of uncertainty, gave 23,249 cells (3,337 um2) for ``jade_cov``, against
14,000 planned in the JADE block plan (Data flow and units). The eight lanes
take about 2,000 cells each, most of it in the two products, and the window
takes about 3,300. The synthesis met the clock by its layout estimate, and at
850 ps it still met with 3% more area, which leaves roughly 100 ps per stage
for the layout. These figures rest on the typical-only macro views and are
estimates.
