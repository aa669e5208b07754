Stream input and input buffers
------------------------------

``jade_stream_in`` takes the channel-estimate stream, checks the length of each
frame and writes it into one of two input buffers, ``u_inbuf0`` and
``u_inbuf1``. Each buffer is a ``jade_inbuf`` around one ``fakeram_256x64``.
Frames fill the buffers in turn, starting with buffer 0, and the covariance
unit reads them in the same order. What the SoC sees at the port is in the
interface description, under the channel-estimate stream.

Skid buffer
~~~~~~~~~~~

Words enter a two-entry skid buffer. ``s_axis_tready`` is a flip-flop that is
set when the buffer will hold at most one word after the current edge and
``cfg_valid`` is high, and the port sees it through an AND with ``rst_n``. That
gate is the only logic after the flip-flop, and it pulls the ready low as soon
as the synchronised reset falls. The writer takes the oldest word out of the
skid buffer in any cycle in which it can place it, so a free input buffer takes
one word a cycle.

Frame writer
~~~~~~~~~~~~

The writer counts the words of the current frame. Word ``n`` goes to address
``n`` of the buffer being filled, through ``wr_en``, ``wr_addr`` and
``wr_data``, which are registered, so the macro writes one cycle after the
word leaves the skid buffer. Words past 191 are not written.

The first word of a frame waits in the skid buffer until the buffer that it
will fill is free (``buf_full`` low). At the frame's ``tlast`` the writer
checks the count.

.. list-table::
   :header-rows: 1

   * - Words up to ``tlast``
     - Result
   * - exactly 192
     - good frame, the buffer is marked full and the next frame fills the
       other buffer
   * - fewer or more
     - ``ev_frame_bad`` pulses, the buffer stays free and the next frame
       overwrites it from address 0

Because frames are delimited by ``tlast`` alone, a long frame ends at its own
``tlast`` and the stream is in step again from the next word. A short frame
wastes no buffer and costs only the cycles of its words.

Frame tag
~~~~~~~~~

The tag's configuration fields are taken from ``cfg_max_paths``,
``cfg_rel_threshold`` and ``cfg_abs_floor`` in the cycle in which the frame's
first word is accepted at the port, not when it leaves the skid buffer, since
the word can wait there for a free buffer. We keep one copy of those fields. A
later first word can overwrite it before the writer reaches the frame only if
that frame had a single word, and such a frame is dropped anyway.

The sequence number counts good frames from 0 after the core reset. It is
written into the tag when the frame completes, which gives the same value as
at its first word because frames complete in order.

Buffer hand-over
~~~~~~~~~~~~~~~~

When the last word of a good frame has been written, the writer sets
``buf_full[b]`` and ``buf_tag[b]`` and pulses ``ev_frame_in``. The flag rises
in the cycle after the macro write, so the covariance unit can never read a
buffer in the cycle of its last write. The covariance unit pulses
``buf_release[b]`` when it has captured the last word that it needs, and the
flag clears on the next edge. The two sides therefore never use one buffer at
the same time, and ``jade_inbuf`` asserts that ``wr_en`` and ``rd_en`` are
never high together.

A core reset clears the skid buffer, the word count, both ``buf_full`` flags
and the sequence number, and the frame that follows starts at buffer 0.

Input buffer wrapper
~~~~~~~~~~~~~~~~~~~~

``jade_inbuf`` drives the single port of its ``fakeram_256x64`` (instance
``u_macro``) from either side: ``ce_in`` is ``wr_en | rd_en``, ``we_in`` is
``wr_en`` and the address comes from the side that is enabled. The macro's
``rd_out`` goes straight into a 64-bit register in the wrapper, so read data
is valid two cycles after ``rd_en``.

The kit supplies the macro as LEF and a typical Liberty view only (218 ps from
clock to output, 50 ps setup), so every figure that rests on it is an
estimate. Its own Verilog model is not used. Our behavioural model,
``sim/fakeram_256x64.sv``, has the kit's module and pin names. A write leaves
``rd_out`` unchanged, and a read returns the word at ``addr_in`` at the next
edge.

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis at the SS corner with LVT cells gave 1,123 cells
(165 um2) for ``jade_stream_in``, about two thirds of the area in flip-flops. The
input ports reach their first flip-flops through the skid buffer's write
enable and the ready update, a few gates after the 430 ps input delay.
