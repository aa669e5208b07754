JADE interface
==============

JADE takes channel estimates on an AXI4-Stream, returns one result frame per
estimate on a second AXI4-Stream, and is set up and watched by software through
a 32-bit AHB-Lite register port with one interrupt. Both streams run on
``core_clk``. The register port and the interrupt run on ``fabric_clk``, which
is asynchronous to it. The testbench is written from this page.

This page describes revision 1.1 of the block, which the level ``jade_eco1``
carries. Revision 1.0 (the levels ``jade`` and ``jade_1100``) differs only in
the register bits named under Register map.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 11 52

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 1.05 GHz
   * - ``fabric_clk``
     - 1
     - in
     - 
     - register port clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - core
     - channel-estimate word
   * - ``s_axis_tvalid``
     - 1
     - in
     - core
     - word valid
   * - ``s_axis_tlast``
     - 1
     - in
     - core
     - last word of a frame
   * - ``s_axis_tready``
     - 1
     - out
     - core
     - JADE accepts the word
   * - ``m_axis_tdata``
     - 64
     - out
     - core
     - result word
   * - ``m_axis_tvalid``
     - 1
     - out
     - core
     - result word valid
   * - ``m_axis_tlast``
     - 1
     - out
     - core
     - last word of a result frame
   * - ``m_axis_tready``
     - 1
     - in
     - core
     - the receiver takes the word
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - JADE is selected
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - byte address within JADE
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - transfer size, only ``010`` (32 bits) is served
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - the bus's ready, high whenever no data phase is stalled
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - JADE ends its data phase
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - read data
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - ERROR response when high
   * - ``irq``
     - 1
     - out
     - fabric
     - interrupt, active high level
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift, low in functional mode
   * - ``test_mode``
     - 1
     - in
     - 
     - manufacturing test, low in functional mode
   * - ``scan_in``
     - 16
     - in
     - 
     - scan chain inputs, chain 15 on ``fabric_clk``, the rest on ``core_clk``
   * - ``scan_out``
     - 16
     - out
     - 
     - scan chain outputs

Every output comes from a flip-flop. ``s_axis_tready``, ``m_axis_tvalid``,
``ahb_hreadyout`` and ``ahb_hresp`` also pass through a gate that pulls them
low as soon as their domain's reset is asserted.

Every bit of ``ahb_hwdata`` and ``ahb_htrans[0]`` must be wired to the bus and
never tied, even where the revision in hand ignores it. Revision 1.1 does not
read ``ahb_htrans[0]`` or ``ahb_hwdata[7:4]``, and revision 1.0 does not read
``ahb_hwdata[3]`` either, but a later revision may read any of them, and a
metal change inside the block cannot reach the SoC's wiring. With
``ahb_hwdata[3]`` tied low, for example, revision 1.1 could never set
``IRQ_ENABLE[3]`` or clear ``IRQ_STATUS[3]``.

Channel-estimate stream
-----------------------

.. include:: interface/stream_in.rst

Result stream
-------------

.. include:: interface/result.rst

Register map
------------

Registers are 32 bits wide at word offsets within the 4 KiB window. Reserved
bits read as 0 and ignore writes. Every offset not listed is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A41_4445
     - "JADE" in ASCII
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0101_0002
     - [31:24] major 1, [23:16] minor 1, [7:0] engine count (2 here)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``CLEAR_COUNTERS``: writing 1 sets the three counters to 0. Reads
       as 0.
   * - 0x00C
     - ``CONFIG``
     - RW
     - 0x0100_2004
     - [31:16] ``ABS_FLOOR``, [15:8] ``REL_THRESHOLD`` (Q0.8),
       [2:0] ``MAX_PATHS``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - [3] ``READY``, [2] ``FRAME_IN``, [1] ``FRAME_BAD``,
       [0] ``RESULT_OUT``. A bit is set by its event and cleared by writing 1.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - [3:0] enables, bits as in ``IRQ_STATUS``
   * - 0x018
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [1] ``CONFIG_PENDING``, [0] ``CORE_RESET``
   * - 0x020
     - ``FRAMES_IN``
     - RO
     - 0x0000_0000
     - good frames accepted on the input stream
   * - 0x024
     - ``FRAMES_BAD``
     - RO
     - 0x0000_0000
     - frames dropped by the input's frame check
   * - 0x028
     - ``RESULTS_OUT``
     - RO
     - 0x0000_0000
     - result frames sent, counted at their last word
   * - 0x030
     - ``MATRIX_CYCLES``
     - RO
     - 0x0000_0000
     - [15:0] core cycles of the last matrix finished by any engine
   * - 0x034
     - ``MAX_TURNAROUND``
     - RO
     - 0x0000_0000
     - [3:0] the largest pivot turnaround of any engine since the core reset

In revision 1.0 ``VERSION`` reads 0x0100_0002 (minor 0), and bit 3 of
``IRQ_STATUS`` and of ``IRQ_ENABLE`` is reserved and reads 0. Bits [31:4] of
both registers are reserved in either revision. Software can therefore tell
from the minor number whether ``READY`` exists.

``CONFIG`` fields go to the core as one word, and the frame tag takes them when
a frame's first word is accepted. ``MAX_PATHS`` is 1 to 4. A write of 0 stores
1, and a write of 5 to 7 stores 4, so the register reads back the value in use.
``ABS_FLOOR`` and ``REL_THRESHOLD`` are used as the output unit's section of the
specification describes.

``CORE_RESET`` is high while the core is in reset, as seen through a
synchroniser on ``fabric_clk``. It rises within 3 fabric cycles of
``core_rst_n`` falling, and falls at most 3 core cycles plus 3 fabric cycles
after ``core_rst_n`` rises. ``CONFIG_PENDING`` is high from a write to
``CONFIG``, a fabric reset or a core reset until the core holds that
configuration. With the core out of reset it falls within 20 fabric cycles of
the end of the write's data phase. At a core reset it rises one fabric cycle
after ``CORE_RESET``. After ``core_rst_n`` or ``fabric_rst_n`` rises, with the
other reset not asserted, ``STATUS`` returns to zero within 4 core cycles plus
25 fabric cycles. The register block's bench measures at most 28.0 ns after a
core release and 25.0 ns after a fabric release at 1.05 GHz, and 35.0 ns and
27.5 ns at 1.1 GHz. When both bits read 0, the core holds the value of ``CONFIG`` and
``cfg_valid`` is high.

The three counters wrap at 2^32. Each counted event reaches its counter and
its ``IRQ_STATUS`` bit (bits 2 to 0) within 35 core cycles, and
``MATRIX_CYCLES`` and ``MAX_TURNAROUND`` follow the engines within the same
time. For ``FRAMES_IN`` and ``FRAMES_BAD`` this time, and the bound on events
lost at a core reset, count from the frame's event, which comes within two core
cycles of the acceptance of its last word. It comes later only when a frame of
one or two words waits at its first word for a free buffer. A core reset sets
both figures back to 0, and the registers show that within the same time after
the release. After a fabric reset alone they show the core's figures again
within the same time after the release, without a new matrix.

Register port
-------------

The register port is an AHB-Lite subordinate. A transfer is a NONSEQ or SEQ
address phase with ``ahb_hsel`` and ``ahb_hready`` high. Writes take effect at
the end of their data phase, and a read returns the register as it stood at the
end of its address phase, or at the end of its wait state.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Address phase
     - Response
     - Wait states
   * - read or write of a mapped register, 32 bits, word-aligned
     - OKAY
     - 0
   * - read of a mapped register in the data phase of an OKAY write
     - OKAY
     - 1
   * - unmapped offset, ``ahb_haddr[1:0]`` not 0, ``ahb_hsize`` not ``010``,
       or a write to a read-only register
     - ERROR, nothing changes
     - 1, then the second ERROR cycle
   * - IDLE or BUSY with ``ahb_hsel`` high
     - OKAY
     - 0

The ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high, the second with both high. An address phase presented during
the second cycle is accepted as usual, and the manager can cancel it by driving
IDLE. The one wait state after a write lets a read see the write and all its
effects, for example ``STATUS.CONFIG_PENDING`` after a ``CONFIG`` write or a
counter after ``CLEAR_COUNTERS``. A refused access in the data phase of an
OKAY write gets the same two-cycle ERROR response, with no wait state before
it, and a read after a refused write gets no wait state.

Every register is served while the core is in reset. A ``CONFIG`` write is
stored and reaches the core after its reset, and the counters and figures hold
their values.

The block remembers an open data phase in a flip-flop that follows the bus
through its own reset, because it must answer that data phase after the reset.
The system must therefore drive ``ahb_hready`` high whenever no data phase is
stalled, as an AHB-Lite interconnect does, including at least one fabric edge
during the power-up reset. A bench that connects ``ahb_hreadyout`` straight
back to ``ahb_hready`` breaks this rule, because ``ahb_hreadyout`` is low in
reset.

Interrupt
---------

``irq`` is a flip-flop that goes high one fabric cycle after any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set, and low one cycle after no such
pair remains. It is a level, cleared by writing 1 to the status bits or by a
fabric reset. A fabric reset clears it on the first fabric edge after the
assertion.

Ready event
~~~~~~~~~~~

``READY`` (``IRQ_STATUS[3]``) tells software, without polling, that
``STATUS`` has returned to zero, so the core is out of reset and holds the
value of ``CONFIG``. A flip-flop of the register block holds whether
``STATUS`` was non-zero in the previous fabric cycle, and the event is that
flip-flop set while ``STATUS`` now reads zero. ``READY`` therefore reads 1
from the cycle after the first cycle in which ``STATUS`` reads zero, which is
the second cycle after the last non-zero one. With ``IRQ_ENABLE[3]`` set,
``irq`` rises one cycle after that. For example, if a read of ``STATUS`` is
the first to return zero and a read of ``IRQ_STATUS`` follows it back to back,
the second read finds ``READY`` set.

In normal operation ``STATUS`` leaves zero only on a ``CONFIG`` write.
``CONFIG_PENDING`` is then high until the core holds the new word, for at most
20 fabric cycles with the core out of reset, and ``READY`` is set once when it
falls.

``STATUS`` also leaves zero at each reset, so ``READY`` is set once after
each:

* A fabric reset clears ``READY`` and ``IRQ_ENABLE[3]`` with the other
  registers. After the release ``STATUS`` reads ``CONFIG_PENDING`` until the
  default configuration has made its round trip, and ``READY`` is then set.
  ``irq`` stays low until software sets ``IRQ_ENABLE[3]`` again, and rises
  one cycle after that write takes effect if ``READY`` is already set.
* During a core reset ``STATUS`` reads ``CORE_RESET``, and after the release
  ``CONFIG_PENDING`` until the configuration has reached the core again.
  ``READY`` is set once, after that round trip. ``IRQ_ENABLE`` keeps its value
  through a core reset, so ``irq`` follows if bit 3 is enabled.
* At power-up, with both resets asserted in either order, ``STATUS`` stays
  non-zero until the default configuration has reached the core, and
  ``READY`` is set once.

A ``CONFIG`` write that takes effect while ``STATUS`` still reads non-zero
keeps it non-zero, so the change and the reset or earlier write before it give
one ``READY`` between them. Section 'Where requests meet' gives the cases.

Software uses ``READY`` in place of polling ``STATUS``. It starts a change of
configuration once ``STATUS`` reads zero, clears ``READY`` by writing
0x0000_0008 to ``IRQ_STATUS``, writes ``CONFIG`` and waits for the interrupt.
From then on, every frame whose first word is accepted uses the new
configuration. After a core reset, ``READY`` marks the point at which the
stream input takes words again. After a fabric reset, software sets
``IRQ_ENABLE[3]`` again and takes the interrupt that follows, which comes at
once if ``READY`` is already set.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of
its own clock. The Resets page of the specification derives the minimum lengths
below and tells what each reset does inside. A reset at least this long may come at any
time, from any state and with either clock phase. Both clocks must run during
every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In the other clock
   * - ``core_rst_n``
     - 10 core cycles (9.5 ns)
     - 4 fabric cycles
   * - ``fabric_rst_n``
     - 11 fabric cycles (27.5 ns)
     - 29 core cycles

When both are asserted together, as at power-up, each must meet its own
minimum, and their order is free.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - ``s_axis_tready``
     - low at once, and low after the release until the configuration has
       arrived again
     - unaffected
   * - ``m_axis_tvalid``
     - low at once
     - unaffected
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - unaffected
     - low at once. A transfer whose data phase is open across the reset, or
       whose address phase ends while the domain is still in reset, ends with
       ERROR after the release. That includes address phases ending on the
       first two fabric edges after ``fabric_rst_n`` rises, or three when the
       synchroniser goes metastable. An IDLE or BUSY data phase that meets the
       reset ends with OKAY after the release.
   * - ``ahb_hrdata``
     - unaffected
     - 0 from the first fabric edge
   * - ``irq``
     - unaffected during the reset. ``READY`` is set once the configuration
       has reached the core after the release, and ``irq`` follows if
       ``IRQ_ENABLE[3]`` is set.
     - low from the first fabric edge. ``READY`` is set once the default
       configuration has reached the core, but its enable is cleared, so
       ``irq`` stays low.
   * - registers
     - unchanged, with ``STATUS.CORE_RESET`` and ``CONFIG_PENDING`` high.
       ``MATRIX_CYCLES`` and ``MAX_TURNAROUND`` return to 0 after the release.
     - reset values. Counters count events from the release on, and
       ``MATRIX_CYCLES`` and ``MAX_TURNAROUND`` show the core's figures again
       after the release.

An event that comes at least 31 core cycles before ``core_rst_n`` falls is
counted exactly once, and a later one is counted once or not at all, never
twice. A fabric reset never counts an event from before its assertion after its
release, and an event during the reset may or may not be counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read in the data phase of a write, to the same register or another
     - One wait state, then the value after the write.
   * - A write of 1 to an ``IRQ_STATUS`` bit in the fabric cycle in which its
       event arrives, ``READY`` included
     - The event wins and the bit stays set.
   * - ``CLEAR_COUNTERS`` in the fabric cycle in which events arrive
     - The counter takes the arriving events, so none is lost.
   * - A counter read in the cycle in which events arrive
     - The read returns the count before them, and the next read includes
       them.
   * - A ``CONFIG`` write while a frame is being received or processed
     - The frame keeps the configuration in its tag. The new one applies from
       the first frame whose first word is accepted after it reaches the core.
   * - A ``CONFIG`` write while an earlier configuration is on its way
     - The core takes the earlier word and then the new one, each whole. If
       several writes come within one round trip, only the last may reach the
       core.
   * - A ``CONFIG`` write while the core is in reset
     - Stored, and sent when the core leaves reset. ``STATUS`` stays non-zero
       throughout, and ``READY`` is set once, after the word sent after the
       release has made the round trip.
   * - A ``CONFIG`` write whose data phase ends in a cycle in which
       ``STATUS`` reads non-zero, the last such cycle included
     - ``STATUS`` stays non-zero until the word sent after the write has made
       the round trip, and ``READY`` is set once, after that.
   * - A ``CONFIG`` write whose data phase ends in the first cycle in which
       ``STATUS`` reads zero
     - The earlier change still sets ``READY``, and the write sets it again
       after its word has made the round trip. A read after the write sees
       ``CONFIG_PENDING`` high.
   * - Two engines finish a matrix in the same core cycle
     - ``MATRIX_CYCLES`` takes the count of the higher-numbered engine.
   * - Events of one kind in consecutive core cycles
     - Each is counted. The count held between two report words never wraps.

Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade of the block (level ``jade_1100``) runs ``core_clk`` at
1.1 GHz (0.909 ns). It carries revision 1.0, so it has no ``READY`` and its
``VERSION`` reads 0x0100_0002. Its ports, pin positions, stream formats,
cycle counts and behaviour are otherwise those given above, and
``fabric_clk`` stays at 400 MHz. The minimum core reset and the bound on
events lost at a core reset are set in time, so they change with the core
period.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In the other clock
   * - ``core_rst_n``
     - 11 core cycles (10.0 ns)
     - 4 fabric cycles
   * - ``fabric_rst_n``
     - 11 fabric cycles (27.5 ns)
     - 31 core cycles

An event that comes at least 32 core cycles before ``core_rst_n`` falls is
counted exactly once, and a later one is counted once or not at all, never
twice. The Resets page of the specification derives these figures at 0.909 ns
(subsection 'Minimum lengths at 1.1 GHz'). Note that a reset source that
counts the 10 core cycles of the 1.05 GHz grade is too short for this one.
