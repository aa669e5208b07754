Result stream
-------------

JADE sends one result frame for every good input frame, in input order, on a
64-bit AXI4-Stream manager port on the east edge. A frame is a header word
followed by one word per path, up to four, and ``m_axis_tlast`` is set on its
last word. The ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``m_axis_tdata[63:0]``
     - out
     - header or path word
   * - ``m_axis_tvalid``
     - out
     - a word is offered
   * - ``m_axis_tlast``
     - out
     - last word of the frame
   * - ``m_axis_tready``
     - in
     - the SoC takes the word offered in this cycle

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``seq``
     - sequence number of the input frame, counting good frames from 0 after a
       core reset, modulo 256
   * - 10:8
     - ``paths``
     - number of path words that follow, 0 to 4
   * - 15:11
     - 0
     -
   * - 21:16
     - ``exp``
     - block exponent ``s``, two's complement, -16 to 31
   * - 23:22
     - 0
     -
   * - 24
     - below floor
     - the largest eigenvalue was under the absolute floor, so no path is
       reported
   * - 25
     - saturated
     - a result of the solve was clipped to its range, so the paths of this
       frame may be wrong
   * - 26
     - capped
     - more eigenvalues passed the relative threshold than ``max_paths``
       allowed
   * - 31:27
     - 0
     -
   * - 55:32
     - ``noise``
     - mean of the eigenvalues not taken as paths, unsigned, in eigenvalue
       units (negative values are sent as 0)
   * - 63:56
     - 0
     -

Path word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``angle``
     - ``mu / pi`` in Q1.15, two's complement, -32,767 to 32,767
   * - 31:16
     - ``delay``
     - ``-nu / pi`` in Q1.15, two's complement, -32,767 to 32,767
   * - 63:32
     - ``power``
     - path power, unsigned, in eigenvalue units

A path whose channel estimate on antenna ``a`` and subcarrier group ``g`` goes
as ``exp(j (mu a + nu g))`` has the spatial frequencies ``mu`` and ``nu``. With
half-wavelength antenna spacing, ``angle / 32768`` is ``sin(theta)`` for the
angle ``theta`` from broadside towards higher antenna numbers. With a subcarrier
group spacing ``f_g``, ``delay / 32768`` is ``2 f_g tau`` for the delay ``tau``,
so the field wraps once ``tau`` reaches ``1 / (2 f_g)``.

Eigenvalue units scale with the block exponent. A power field ``P`` stands for
``P * 2**exp`` in units of the covariance accumulator, and a path of complex
amplitude ``A`` on every antenna sample gives ``6480 |A|**2`` there (2 for the
real transform, 270 snapshots, 12 snapshot elements). The noise field ``N``
stands for a complex noise power of ``N * 2**exp / 540`` per sample. Note that
the noise field is only as fine as one eigenvalue word, so at high SNR it often
reads 0 or 1.

Paths come in the order of the pairing, not sorted by power. Each power is that
of its own path, for paths that the smoothing leaves correlated as for
uncorrelated ones, so two equal paths report equal powers whatever their angle
and delay.

Example
~~~~~~~

Two paths, each 6 dB under a full-scale sample, at ``mu`` of 0.2 and
``0.2 + pi/3`` and the same ``nu`` of 0.8, with noise 40 dB under full scale,
give this frame (sequence number 3).

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Fields
   * - header
     - ``0x00000001_001A0203``
     - seq 3, 2 paths, exp 26, status 0, noise 1
   * - path
     - ``0x000065A7_DF6832E0``
     - angle 13,024 (``mu`` 1.2487), delay -8,344 (``nu`` 0.8000), power 26,023
   * - path, last
     - ``0x0000657B_DF6D081B``
     - angle 2,075 (``mu`` 0.1989), delay -8,339, power 25,979

A power of 26,023 at exponent 26 is ``1.746e12`` accumulator units, and
``1.746e12 / 6480`` is ``2.695e8``, the square of the amplitude ``16,417``
(the frame's is 16,422).

Frames without paths
~~~~~~~~~~~~~~~~~~~~

A frame with ``paths`` at 0 is the header alone, with ``m_axis_tlast`` set on
it. This happens for an all-zero input, for an input whose largest eigenvalue is
under the absolute floor (the below-floor bit is then set), and when no
eigenvalue is above zero.

Flow control
~~~~~~~~~~~~

The SoC may hold ``m_axis_tready`` low for any number of cycles. A word that is
offered stays on ``m_axis_tdata`` and ``m_axis_tlast`` with ``m_axis_tvalid``
high until it is taken. While ``m_axis_tready`` stays high, words of one frame
leave at most one every two cycles, and ``m_axis_tvalid`` may fall between
them. After a stall the next word can follow in the cycle after the held word
is taken. No word is repeated or dropped.

While a frame drains, the unit works on the next estimate and keeps its result
until the frame has left. If the SoC stalls for longer than one estimate, the
unit stops taking results from the engines, the engines and then the covariance
unit hold their work, and in the end the input stream stops accepting words. No
result is lost.

Reset
~~~~~

While the core is in reset ``m_axis_tvalid`` is low, and it falls as soon as
``core_rst_n`` is asserted, so no word is taken in reset. ``m_axis_tready`` is
ignored. A reset during a frame cuts it short: the words already taken stay
with the SoC, the rest never come, and no ``m_axis_tlast`` ends the frame. The
SoC should drop a frame that is open when it sees the core reset. The results
of estimates still inside the block are lost.

After the reset ends, the stream is idle until the first new input frame has
been through the block. Its result frame carries sequence number 0.
