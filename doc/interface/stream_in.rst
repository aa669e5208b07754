The SoC sends one frame of channel estimates per estimate on an AXI4-Stream
subordinate port on ``core_clk``. A frame holds 8 antennas by 48 subcarrier
groups of complex samples in 192 words of 64 bits, and ``s_axis_tlast`` marks
its last word. There is no ``tkeep``, ``tstrb``, ``tid`` or ``tuser``, and every
word carries all 64 bits.

Word layout
~~~~~~~~~~~

Word ``n`` of a frame (``n`` counting from 0 at the first word) holds group
``g = n div 4`` and the antenna pair ``a = 2 * (n mod 4)`` and ``a + 1``. Each
sample is a signed 16-bit integer pair.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - I of antenna ``a``
   * - 31:16
     - Q of antenna ``a``
   * - 47:32
     - I of antenna ``a + 1``
   * - 63:48
     - Q of antenna ``a + 1``

For example, word 0 holds antennas 0 and 1 of group 0, word 3 holds antennas 6
and 7 of group 0, and word 191 holds antennas 6 and 7 of group 47.

Frames
~~~~~~

A frame is every word from the one after a ``tlast`` (or the first word after
a core reset) up to and including the next word with ``s_axis_tlast`` high. A
frame is good only if it has exactly 192 words. Each good frame gives one
estimate and one pulse of the ``frame_in`` event, and its sequence number is
the count of good frames before it since the core reset, modulo 256. Bad frames
take no sequence number.

The configuration that a frame uses (path maximum, relative threshold and
absolute floor) is the one that the core held when the frame's first word was
accepted. A register write that arrives in the middle of a frame applies from
the next frame on.

Malformed frames
~~~~~~~~~~~~~~~~

A frame of any other length is dropped and counted once in ``frame_bad``.

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
   * - short frame, ``tlast`` on word 0 to 190
     - accepts every word, drops the frame at its ``tlast``
   * - long frame, no ``tlast`` on word 191
     - accepts every word, drops the frame at its ``tlast`` and takes the
       word after that ``tlast`` as the first word of a new frame
   * - no ``tlast`` ever
     - accepts every word and counts nothing until a ``tlast`` arrives

A dropped frame never disturbs an earlier good frame or its result, and no
result frame is sent for it. Because a frame's length is known only at its
end, every frame waits at its first word for a free input buffer, good or not.

Back-pressure
~~~~~~~~~~~~~

``s_axis_tready`` comes from a flip-flop, so the block takes words into a
two-word skid buffer and may take up to two more words after it sees a reason
to stop. It accepts one word a cycle while an input buffer is free. The block
has two input buffers, and a buffer stays taken from a good frame's last word
until the covariance unit has read its last snapshot, about 2,700 cycles after
it started on that frame. When both buffers are taken, the block accepts the
next frame's first two words into the skid buffer and then holds
``s_axis_tready`` low until a buffer is released. The SoC may hold ``s_axis_tvalid`` low at any time, and a
gap inside a frame is legal.

In sustained operation the engines set the pace, one frame per estimate
interval, and each frame enters at full rate into a free buffer.

Reset and start-up
~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is low while ``core_rst_n`` is asserted. It falls as soon as
the reset is asserted, within the cycle, so no word is accepted in reset.
After the reset ends, it stays low until the register block has sent the
configuration to the core (the ``cfg_valid`` condition of the block
specification) and rises one cycle after that.

A core reset discards every frame in the block: a frame still arriving, good
frames waiting in the input buffers, and matrices not yet sent to an engine.
The sequence number starts again at 0. The first word accepted after the reset
starts a new frame, so the SoC should restart its stream at a frame boundary.
If it continues in the middle of a frame, the rest of that frame is a short
frame and is counted as bad. A fabric reset alone does not affect the stream.
