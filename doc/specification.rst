JADE block specification
========================

JADE is the joint angle-delay estimator of the Marigold-JADE specification. It
takes uplink channel estimates for an 8-antenna row and 48 subcarrier groups,
forms the forward-backward smoothed covariance of every 3-antenna by 4-group
subarray in the real domain of the unitary transform, finds its eigenvectors
with cyclic Jacobi sweeps and solves the angle and delay shift-invariance
equations for up to four paths. Each estimate leaves as one result frame with
an angle, a delay and a power for every path.

The block is one flat ASAP7 hard macro clocked at 1.05 GHz, with about 85,000
cells and ten SRAMs. The base-station SoC places four copies, one per sector
group. Every target holds at the SS corner (0.63 V, 100 C) with 5% on-chip
variation, and hold is also met at FF. A faster grade of the same block runs
at 1.1 GHz (section 'Speed grade 1.1 GHz'). Revision 1.1 of the block adds
one interrupt and is made in metal alone on spare cells of the base (section
'Spare cells and revision 1.1'). The low-power level of revision 1.1 gates the
memories' clocks to the cycles that use them (section 'Low-power level
jade_lp').

This page gives the block as a whole: its units, formats, internal interfaces,
clocks and resets, floorplan and budgets. Each unit's own section follows it.
The ports and registers, as software and the SoC see them, are in the
interface description (`JADE interface`).

Data flow
---------

Data moves west to east, through the floorplan as through the logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Stream input
     - ``jade_stream_in``
     - AXI4-Stream subordinate with a two-entry skid buffer, frame check,
       writes the free input buffer, tags each frame with its sequence number
       and configuration
   * - Input buffers
     - ``jade_inbuf`` (two)
     - one ``fakeram_256x64`` each, used ping-pong
   * - Covariance unit
     - ``jade_cov``
     - snapshot window, unitary transform, 16 multipliers, read-add-write of
       78 entries, three matrix slots, block exponent and engine loads
   * - Accumulator banks
     - ``jade_bank`` (eight)
     - one ``fakeregfile_32x46`` each
   * - Solver engines
     - ``jade_engine`` (``NUM_ENGINES``, default 2)
     - flip-flop register file, CORDIC rotation lane, CORDIC angle unit,
       pivot sequencer
   * - Output unit
     - ``jade_out``
     - subspace selection, shift-invariance least squares, pairing, path
       power, result frames
   * - Register block
     - ``jade_regs``
     - AHB-Lite subordinate, configuration, status, counters, interrupt, and
       the crossings to the core clock
   * - Clock, reset and crossing cells
     - ``jade_clock_gate``, ``jade_sync``, ``jade_reset_sync``,
       ``jade_handshake``
     - wrappers of the ICG cell, synchronisers and the request and
       acknowledge handshake

Matrices go to the engines in turn (matrix n to engine n mod ``NUM_ENGINES``)
and the output unit takes them back in the same order, so results leave in
input order.

Cycle budget
------------

One estimate may take at most 5,600 core cycles in sustained operation
(5.33 us at 1.05 GHz), and one engine at most 11,000 cycles a matrix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work per estimate
     - Budget, core cycles
   * - Stream input
     - 192 words of 64 bits, one a cycle
     - 192
   * - Covariance
     - 270 snapshots of 10 cycles, window fill, one engine load
     - 2,700 + 300
   * - One engine
     - load, 6 sweeps of 66 pivots at 22 cycles, result copy
     - 8,811 + 30 of 11,000
   * - Output unit
     - selection, two least-squares solves, pairing, angles, frame
     - 5,000 at most

The pivot loop itself needs 21 cycles (1 read, 9 in the lane, 3 of
turnaround, 9 in the angle unit), and the lane's 22 issue slots set the pivot
period at 22 cycles, inside the 26-cycle budget of the plan. The engine's
matrix time (8,841 cycles with the copy) leaves 20% of margin against 11,000.
With two engines the sustained interval is set by the engines, at about
8,841 / 2 cycles a frame, and the testbench run ``test=workload`` measures
4,445 cycles per estimate, well inside 5,600.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. Where a value is
narrowed, it is rounded half to even: the dropped bits are compared with one
half of the new LSB, and an exact half rounds to the even neighbour. The
function ``rne(x, n)`` below means ``x`` divided by ``2**n`` and rounded that
way (for ``n`` of zero or less it is ``x * 2**-n``, exact).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Channel estimate sample
     - 16-bit I and 16-bit Q, signed integers
   * - Transformed snapshot (``u``, ``v``)
     - 17-bit signed integers
   * - Covariance entry in the banks
     - 46-bit signed integer, exact sum
   * - Matrix word in an engine
     - 18-bit signed integer ``m``; the entry is ``m * 2**s`` with the
       matrix's block exponent ``s``
   * - Block exponent ``s``
     - 6-bit signed integer, -16 to 31
   * - Eigenvector word
     - 14-bit signed, Q2.12 (4,096 is 1.0), so the identity is exact

Covariance index
~~~~~~~~~~~~~~~~

The snapshot index of antenna offset ``i`` (0 to 2) and group offset ``j`` (0
to 3) is ``m = 3*j + i``. The 78 upper-triangle entries ``(r, c)`` with
``r <= c`` are numbered row by row,
``e(r, c) = 12*r - r*(r-1)/2 + (c - r)``, so ``e(0,0) = 0``, ``e(0,11) = 11``,
``e(1,1) = 12`` and ``e(11,11) = 77``.

Block exponent
~~~~~~~~~~~~~~

With ``T`` the trace of the finished 46-bit matrix (always 0 or positive) and
``b`` its bit length, ``s = b - 16`` when ``T > 0`` and ``s = 0`` when
``T = 0``. Each of the 78 entries loads as ``rne(a, s)``. The scaled trace then
lies in ``[2**15, 2**16]``, every entry's magnitude is at most the trace, and
no word overflows 18 bits in any sweep because the trace bounds every
eigenvalue.

Internal interfaces
-------------------

These are the signals between units at the top level, all on ``core_clk``
unless said otherwise. ``rst_n`` is the core's synchronised reset, active low.

Frame tag
~~~~~~~~~

A tag travels with each frame from the stream input to the output unit, so the
configuration that a frame uses is the one that held when its first word was
accepted. Software changes therefore never split a frame.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``seq``
     - 8
     - frame sequence number, counting accepted good frames from 0 after core
       reset, modulo 256
   * - ``max_paths``
     - 3
     - largest path count to report, 1 to 4
   * - ``rel_threshold``
     - 8
     - eigenvalue threshold as a fraction of the largest, Q0.8
   * - ``abs_floor``
     - 16
     - absolute floor of the largest eigenvalue, see the output unit

The tag is 35 bits, packed ``{abs_floor, rel_threshold, max_paths, seq}`` with
``seq`` in the low bits.

Input buffers
~~~~~~~~~~~~~

``jade_inbuf`` has a write side (``wr_en``, ``wr_addr[7:0]``,
``wr_data[63:0]``), driven by the stream input, and a read side (``rd_en``,
``rd_addr[7:0]``, ``rd_data[63:0]``), driven by the covariance unit. A read's
data is valid two cycles after ``rd_en`` (one in the macro and one in the
wrapper's output register). Ownership is exclusive: the stream input writes a
buffer only while its ``full`` flag is clear, and the covariance unit reads it
only while the flag is set, so the two sides never meet on one buffer.

The stream input sets ``buf_full[b]`` and ``buf_tag[b]`` when the last word of
a good frame has been written. The covariance unit pulses ``buf_release[b]``
when it has read all it needs; the flag clears on the next edge. Buffers fill
and drain in turn, starting with buffer 0.

Accumulator banks
~~~~~~~~~~~~~~~~~

``jade_bank`` has ``rd_en``, ``rd_addr[4:0]``, ``rd_data[45:0]`` (valid two
cycles after ``rd_en``, registered in the wrapper) and ``wr_en``,
``wr_addr[4:0]``, ``wr_data[45:0]``. Entry ``e`` of slot ``s`` lives in bank
``e mod 8`` at address ``10*s + e div 8``. The write mask is tied high inside
the wrapper.

Engine load
~~~~~~~~~~~

The covariance unit loads one engine at a time over a shared bus.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``eng_idle[e]``
     - 1 each
     - engine to covariance
     - engine ``e`` holds no matrix and can take a load
   * - ``load_valid``
     - 1
     - covariance to engines
     - a load word this cycle
   * - ``load_sel``
     - 2
     - covariance to engines
     - the engine that takes it
   * - ``load_addr``
     - 7
     - covariance to engines
     - matrix word ``e(r, c)``, 0 to 77, in any order
   * - ``load_data``
     - 18
     - covariance to engines
     - the scaled entry
   * - ``load_last``
     - 1
     - covariance to engines
     - last word; the engine latches ``load_exp`` and ``load_tag`` with it
       and starts its sweeps
   * - ``load_exp``
     - 6
     - covariance to engines
     - block exponent ``s``
   * - ``load_tag``
     - 35
     - covariance to engines
     - the frame tag

Engine results
~~~~~~~~~~~~~~

When its sweeps are done, an engine raises ``eng_done[e]`` and holds its
register file, ``eng_exp[e]`` and ``eng_tag[e]``. The output unit reads it
through two read ports: ``res_rd_en[e]``, ``res_addr0[e]``, ``res_addr1[e]``
(8 bits each) and ``res_data0[e]``, ``res_data1[e]`` (18 bits each, valid two
cycles after the address). Word addresses 0 to 77 are the matrix words
``e(r, c)``, so the eigenvalues are the diagonal words. Word ``78 + 12*c + k``
is ``V[k][c]``, element ``k`` of the eigenvector of eigenvalue ``c``, sign
extended to 18 bits. The output unit pulses ``res_release[e]`` once it has
copied what it needs, and the engine then becomes idle.

Configuration, status and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``jade_regs`` holds the configuration in the fabric domain and sends it across
by handshake. On the core side it gives ``cfg_valid`` (a configuration has
arrived since the core's reset ended), ``cfg_max_paths``,
``cfg_rel_threshold`` and ``cfg_abs_floor``. The stream input accepts no word
while ``cfg_valid`` is low. The core side reports back single-cycle event
pulses (``ev_frame_in``, ``ev_frame_bad``, ``ev_result_out``) and the values
``eng_matrix_cycles`` (16 bits, the last finished matrix of any engine) and
``eng_max_turnaround`` (4 bits, the largest pivot turnaround since reset), which
cross by the same kind of handshake.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Scan shift
   * - ``core_clk``
     - ``core_clk``
     - 0.952 ns (1.05 GHz)
     - 10 ns
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns

The constraints name the clocks after their ports in both modes, ``func`` and
``shift``. Setup uncertainty is 30 ps on ``core_clk`` and 75 ps on
``fabric_clk``, and hold uncertainty 8 ps, in both modes.

Resets and test
---------------

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through a two-stage synchroniser in their own domain
(``jade_reset_sync``). Every other flip-flop has a synchronous reset or none,
because no ASAP7 scan flip-flop has an asynchronous reset. Ports that signal a
transfer (``s_axis_tready``, ``m_axis_tvalid``, ``ahb_hreadyout``) are gated
after their flip-flops by the synchronised reset, which falls at once, so no
transfer completes in reset. ``jade_clock_gate`` opens its gate while its
domain is in reset, so that synchronous resets reach the flip-flops behind it.

``test_mode`` is held high through manufacturing test and bypasses both reset
synchronisers. ``scan_en`` selects shift, and also forces every clock gate
open, so that shift always clocks every chain while capture sees the
functional enables. There are 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``: chains 0 to 14 on ``core_clk`` and chain 15 on
``fabric_clk``. Scan flip-flops are placed after synthesis. ASAP7's scan
flip-flop has only an inverted output, so each chain inverts.

The chains are stitched by location after the first global placement, and
ordered again once the clock tree is built, so that each chain visits the
flip-flops of one leaf of the tree one after another. A shift path has no
logic to absorb the skew between two leaves, so each step between leaves is a
hold repair. The reorder keeps each chain's flip-flops, ends and length, and
cut the steps between leaves from 11,883 to 1,957 and the hold buffers from
7,933 to 3,163 (record 'Cell and area growth from synthesis to the final
layout').

Floorplan
---------

The outline is a rectangle whose die, the macro's LEF size, is 3:2. Its core
is sized so that the synthesized netlist's cell area, macros included, fills
66% of it. It was fixed at RTL freeze from the netlist of commit 651c311:
107,538 cells and 18,483 um2 by the cells' and macros' LEF sizes, of which the
two input buffers take 1,404.5 um2 and the eight banks 817.2 um2. At 66% that
asks for 28,005 um2 of core. The core keeps a margin of 1.08 um (four rows)
all round, so a die of width W and height H has a core of
(W - 2.16) x (H - 2.16) um. With W = 1.5 H that gives H = 138.44 um. On the
row and site grid (0.27 um rows, 0.054 um sites) the die is 513 rows by 3,847
sites, 207.738 by 138.510 um (28,773.8 um2, aspect 1.4998), and the core is
505 rows by 3,807 sites, 205.578 by 136.350 um (28,030.6 um2), for a starting
utilization of 65.9%. One site more would make the die 28,781 um2 and one row
less would raise the starting utilization to 66.2%. Scan flip-flops, hold
buffers, the clock tree and timing repair add 8 to 12 points after that.

Data enters on the west edge and leaves on the east edge, and the floorplan
follows it::

              north: ahb_*, irq
   +--------+---+-----+---+------------------------------------------+
   | inbuf0 |   |     |   |                                          |
   |  (MY)  |b0 | cov |b4 |   engine 0, engine 1 and the output unit |
 W +--------+b1 |data |b5 |   placed by the tool around their        | E
 s_axis_*   |b2 |path |b6 |   register files                         | m_axis_*
   +--------+b3 |     |b7 |                                          |
   | inbuf1 |MY |     |R0 |                                          |
   |  (MY)  |   |     |   |                                          |
   +--------+---+-----+---+------------------------------------------+
              south: clocks, resets, scan

The two input buffers sit flush with the west core edge, mirrored so that
their pins face east, with a 15 um channel between them for the stream input.
The eight banks stand in two columns of four, 2 um apart, centred on the core
height (4 x 16.8 + 3 x 2 = 73.2 um, well inside 136.35 um). The west column is
mirrored and the east one is not, so both pin edges face the 25 um covariance
datapath between them. Every macro has a 2 um hard blockage round it, because
rows that narrow would get no well taps. The macros are found by their
masters in ``flow/macros.tcl``, which fails if it finds other than two and
eight.

The logic is placed by the tool. Synthesis flattens the design, so only the
registers keep their unit's name, and a fence would hold the registers
without their logic. In the final layout the covariance unit fills the
north-west round the banks, engine 0 the north and centre, engine 1 the
south-east, and the output unit the south-west and centre, between the banks
and engine 1. The output unit's only links are the engines' result reads and
the result stream, and the placer puts the result stream's pins at the south
end of the east edge, nearest its output registers. So the output unit does
not sit on the east edge, as the block plan drew it. Setting the result pins
to the middle of the east edge did not move it, and its paths meet timing
where it is. The global placer aims at a routing congestion of 0.95 rather
than the default, because the tree and repair add about a tenth more cells
after placement, in the register files' clusters above all.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at a
2.7 um pitch (M5 crosses the macros' M4 pins and joins them), M7 straps every
10.8 um where M6 and M8 run the same way, and M8 and M9 straps at a 10.8 um
pitch. The block's supply pins are its M9 straps. The M5 straps start
1.65 um from the core's edge, half a pitch over from the 0.3 um of release
1.2's ``jade`` layout, and the via stacks from the rails to them sit on the M3
and M4 tracks at minimum width. The stacks' pads otherwise take enough M4
tracks that global routing overflows where a strap column crosses a register
file. The 1.1 GHz grade brought this grid in, and the base with spare cells
took it over.

Clock tree
----------

Both clocks are built for the SS corner. The tree's skew is bounded at 30 ps,
because sign-off holds the registers on port paths within 30 ps of the mean
arrival on this kit. The macros' clock pins are taken off before the tree is
built and hung afterwards on a buffer of their own, fed from the net above
their nearest register leaf, which keeps the leaf slew at the registers under
60 ps.

Speed grade 1.1 GHz
-------------------

The SoC also takes a faster bin of the block. The level ``jade_1100`` is the
block of the level ``jade`` closed with ``core_clk`` at 0.909 ns (1.1 GHz), in
the same outline and with the same pins, so either grade fits the SoC's slot
for the block. Release 1.2 carries both levels, each built in its own build
folder and judged against its own limits.

Only what depends on the core period in time changes. The power, the minimum
core reset and the bound on events lost at a core reset follow from the
period, and the estimate interval and the matrix time are bounded in
nanoseconds as well as in cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - ``jade``
     - ``jade_eco1``
     - ``jade_1100``
   * - ``core_clk`` in functional mode
     - 0.952 ns (1.05 GHz)
     - 0.952 ns (1.05 GHz)
     - 0.909 ns (1.1 GHz)
   * - Estimate interval, sustained
     - at most 5,600 cycles
     - at most 5,600 cycles
     - at most 5,600 cycles and 4,041 ns
   * - Engine time per matrix
     - at most 11,000 cycles
     - at most 11,000 cycles
     - at most 11,000 cycles and 8,010 ns
   * - Minimum ``core_rst_n``
     - 10 core cycles (9.5 ns)
     - 10 core cycles (9.5 ns)
     - 11 core cycles (10.0 ns)
   * - Event-loss bound at a core reset
     - 31 core cycles
     - 31 core cycles
     - 32 core cycles
   * - Power at SS
     - 104.2 mW (run ``whole-5``, the layout of release 1.2)
     - from its own sign-off run
     - 108.0 mW (run ``g-whole-2``)

Everything else is that of ``jade``. The RTL, the memories, the two engines
and the function are the same, and so are the cycle counts measured in the
testbench run ``test=workload``: 4,445 cycles per estimate, 8,811 per matrix
and a pivot turnaround of 3. At 0.909 ns that is 4,040.5 ns per estimate and
8,009.2 ns per matrix, and the grade's limits bound the two at 4,041 ns and
8,010 ns. A design that spent more cycles to close the faster clock would
therefore fail the grade, even inside 5,600 and 11,000 cycles.

``fabric_clk`` stays at 2.5 ns, scan shift at 10 ns on both clocks, and the
uncertainties at 30 ps and 75 ps for setup and 8 ps for hold. The port budgets
stay as absolute times, because the SoC's logic outside the block does not get
faster: 430 ps each way on the channel-estimate stream, 380 ps on the result
stream and 1.25 ns on AHB-Lite and ``irq``. The die stays 207.738 x 138.510 um,
and every pin keeps its name, layer and position. The pins are placed from
``jade``'s final DEF (``scripts/pins_from_def.py`` writes
``flow/jade_1100/pins.tcl``), and the grade's sign-off configuration holds
pins, pin order and outline to that DEF. SLVT stays at most 32% of cells, the
static IR drop at most 3% per rail at SS, signals on M1 to M7 and power on M8
and M9. The corners are those of ``jade``.

The grade's power is its own. About 76 mW of the 104.2 mW of run ``whole-5``
scales with the clock, so the grade draws about 108 mW, and more as its SLVT
share grows (block plan, section 'Speed grade 1.1 GHz'). The IR drop is held
to 3% at that power. The grade's design file carries the 0.909 ns clock,
because sign-off runs the testbench and the power analysis at the design
file's period. The figures of the grade's layout (slack, power, IR drop and
SLVT share) are given in the README, sections 'Targets and results of
jade_1100' and 'Release 1.2', with the runs that produced them.

An RTL change for the grade alone is a patch that the grade's build applies to
a copy, as for an ECO, so that ``jade`` still builds from ``rtl/`` and its
layout still rebuilds bit for bit. The grade closed without one.

The reset lengths are derived in time, so the Resets section derives them
again at 0.909 ns (subsection 'Minimum lengths at 1.1 GHz'). The core reset
grows to 11 core cycles and the fabric reset stays at 11 fabric cycles. Both
grades run the same block testbench, unchanged, and it applies the 10-cycle
core reset of ``jade``, which at 0.909 ns is one cycle short of the grade's
minimum. This is a limit of the grade. The grade's reset lengths are exercised
by the register block's unit bench.

Spare cells and revision 1.1
----------------------------

A block without spare cells can only be changed with a new set of base layers.
The layout of release 1.2 has none, so the next base of ``jade`` carries them,
and the first change after it, revision 1.1 of the register block, is made on
that base in metal alone. This proves the spares and the flow of a metal
change before the SoC needs one.

Levels
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 30 22

   * - Level
     - Revision
     - RTL
     - Layout
     - Targets
   * - ``jade``
     - 1.0 at 1.05 GHz
     - ``rtl/``
     - the base with spare cells, built by the flow from synthesis
     - this specification's
   * - ``jade_eco1``
     - 1.1 at 1.05 GHz
     - ``rtl/`` with the patch in ``eco/`` applied to a copy
     - ``flow/eco1.tcl`` on ``jade``'s routed database, in metal alone
     - those of ``jade``, and no cell added, removed, moved or resized
   * - ``jade_1100``
     - 1.0 at 1.1 GHz
     - ``rtl/``
     - built by the flow from synthesis, without spare cells, in ``jade``'s
       die and pins
     - section 'Speed grade 1.1 GHz'
   * - ``jade_lp``
     - 1.1 at 1.05 GHz, low power
     - ``rtl/`` with the patches in ``eco/`` and then ``lp/`` applied to a
       copy
     - built by the flow from synthesis, with spare cells, in ``jade``'s die,
       pins and macro places
     - those of ``jade``, and at most 80.0 mW on the workload (section
       'Low-power level jade_lp')

Revision numbers are those that ``VERSION`` reads, and they are apart from
the numbers of the releases. ``rtl/`` and ``tb/`` stay as they are, so
``jade`` and ``jade_1100`` are judged by the released testbench. The RTL and
testbench of ``jade_eco1`` are copies in its build folder with the patches in
``eco/`` applied, and its testbench adds a run for ``READY``
(``test=ready``). Each level builds in its own folder. The spare cells, the
released pin list and the grid of the base are switched on by ``jade``'s own
settings file (``flow/jade/config.mk``), which the grade's settings never
read, and ``make signoff`` checks that each level's final DEF is the one that
its release signed off. Carrying the spares and revision 1.1 to the grade is a
later change.

Revision 1.1
~~~~~~~~~~~~

Software wants to know, without polling, when the core has left a reset and
holds the configuration. Revision 1.1 adds one interrupt for that and nothing
else.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Revision 1.0
     - Revision 1.1
   * - ``VERSION``
     - [23:16] minor
     - 0 (0x0100_0002)
     - 1 (0x0101_0002)
   * - ``IRQ_STATUS``
     - [3] ``READY``
     - reserved, reads 0
     - set in the cycle after ``STATUS`` first reads zero again, cleared by
       writing 1
   * - ``IRQ_ENABLE``
     - [3]
     - reserved, reads 0
     - enables ``READY`` into ``irq``

The change is all in ``jade_regs`` on ``fabric_clk``. A new flip-flop holds
whether ``STATUS`` was non-zero in the last cycle, and the event is that
flip-flop set while ``STATUS`` reads zero. ``READY`` and its enable are two
more flip-flops, both cleared by a fabric reset, and ``irq`` stays registered
one cycle after the status and the enable. No new path crosses between the
clocks, and the internal interfaces stay as they are. Revision 1.1 reads
``ahb_hwdata[3]``, whose pin stays at the west end of the north edge, about
190 um of wire from the register block, so from this base on every
``ahb_hwdata`` bit and ``ahb_htrans[0]`` must be wired to the bus. The JADE
interface gives ``READY`` after each reset and in its races (sections
Interrupt and 'Where requests meet').

The base with spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The base is ``jade`` rebuilt from the same RTL with three changes.

* Spare cells. 82 groups of 16 cells, 1,312 cells in all and about 1.1% of
  the cells. Every group has two ``INVx2``, an ``INVx4``, a ``BUFx2``, a
  ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
  ``OAI22x1``, an ``XOR2x1``, two ``SDFHx1``, a ``TIELOx1`` and a
  ``TIEHIx1``, all LVT.
* Power grid. The grade's settings: rail via stacks on track at minimum width
  on M3 and M4, and the M5 straps half a pitch over, at an offset of 1.65 um
  (section Floorplan).
* Pins. They are placed from the released pin list, the one the grade reads,
  so the die (207.738 x 138.510 um) and every pin stay where release 1.2 has
  them.

74 groups lie on a 20 um grid over the standard-cell area. Inside the boxes
of the two engines' sequencers and the output unit's frame control, where a
functional change is most likely, a second grid offset by half a pitch
doubles the density. A unit's box is the middle 80% of its flip-flops in x
and in y. The register block is small, so its 8 groups are sized from the
difference that revision 1.1 makes, mapped onto the mix, rather than from
the grid. They hold 16 ``NAND2``, 16 ``NOR2``, 24 inverters, 8 ``AOI22``, 8
``OAI22`` and 16 flip-flops, at least twice each type that revision 1.1
takes, so that the next change there still finds spares.

Groups are named ``spare_gNNN`` on ``core_clk`` and ``spare_regsNNN`` on
``fabric_clk``, and their cells ``spare_gNNN_*`` and ``spare_regsNNN_*``.
Every logic input is tied to a tie cell of its own group, NAND, AOI and XOR
inputs to the ``TIEHI`` and the rest, the flip-flops' D included, to the
``TIELO``, and the outputs are left open. The flip-flops take the ungated
root of their domain's clock, ``core_clk``, or ``fabric_clk`` over the
register block. Each is spliced into the scan chain of the nearest flip-flop
of its domain, after it and on its scan enable net, so the ``fabric_clk``
spares join chain 15. The groups are placed after global placement, each in
one row, and held FIRM, so the placer legalizes the logic round them. Gates
and tie nets are dont_touch, so repair never sizes, moves or removes them.
``flow/spares.tcl`` makes the groups.

The spares raise the starting utilization a little in the frozen die. The
base is closed at 0.952 ns against the same targets as before.

Revision 1.1 in metal
~~~~~~~~~~~~~~~~~~~~~

``flow/eco1.tcl`` maps revision 1.1 onto the spares of the register block's
groups, and uses 25 gates and 3 flip-flops:

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
   * - ``NAND2x1``
     - 8
   * - ``NOR2x1``
     - 6
   * - ``INVx2`` or ``INVx4``
     - 8
   * - ``AOI22x1``
     - 2
   * - ``OAI22x1``
     - 1
   * - ``SDFHx1``
     - 3

It reconnects pins only and destroys the wires of every net that it changes.
The changed nets are then routed alone with every other net held: a scratch
session reads the patched design from DEF, makes every other net a special
net of its present shapes, routes the changed nets, and a third session puts
their wires into the patched database (``flow/eco1_route.tcl``,
``flow/eco1_wires.tcl``). The flow's final report and GDS steps then write
the database, DEF and GDS of ``jade_eco1``, and ``scripts/eco_nets_check.py``
fails the stage unless every other net keeps the base's wiring word for word
and each changed net has the wiring routed alone. Fill, taps and every cell
stay as they are. The spare flip-flops are already sinks of ``fabric_clk``
and links of chain 15, so neither the clock tree nor the chains change. The
``IRQ_ENABLE[3]`` flip-flop sits behind the settings clock gate in the RTL
and becomes an ungated spare that holds its value through an ``AOI22``, which
equivalence reads as an enable. ``make LEVEL=jade_eco1 final`` builds the
final stage of ``jade`` first where needed, and runs the ECO again when the
base's database or the script changes.

``jade_eco1`` is judged by its own sign-off configuration, whose locked limits
hold the targets of ``jade``. Its frozen table holds the change to the base:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``start``
     - ``jade``'s final DEF
   * - ``keep``
     - ``base_layers``, ``pins``, ``pin_order``, ``outline``

The locked limits add four goals on the frozen check's figures,
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``,
each at most 0. The synthesized netlist that sign-off reads is that of the
revision 1.1 RTL, so equivalence and the RTL checks prove the ECO netlist
against the new function. ``ahb_htrans[0]`` and ``ahb_hwdata[7:4]`` remain
the only inputs that the function leaves unread.

The next metal change is made the same way: a new patch in ``eco/``, a script
like ``flow/eco1.tcl`` that names its gates by type and the nets that it
taps, a level with its own sign-off configuration and frozen table, and
equivalence of the result with the newly synthesized RTL. The JADE
integration notes give the spares that are left (section Spare cells).

.. include:: spec/input.rst

.. include:: spec/covariance.rst

.. include:: spec/engine.rst

.. include:: spec/output.rst

.. include:: spec/resets.rst

Low-power level jade_lp
-----------------------

Half of the block's power at SS on the workload is the memories' clock
energy. Each clock pin of a memory draws 1.345 pJ on every edge, whether its
port is enabled or not, and the workload uses a bank port in about 46% of
cycles and an input buffer in about 20%. ``jade_lp`` is revision 1.1 with the
memory clocks gated to the cycles that use them, two idle unit gates and a
threshold-voltage recovery after routing. Software sees no difference from
``jade_eco1``: the registers, the interrupts and ``VERSION`` (0x0101_0002)
are the same, and so are the estimate interval (4,445 cycles), the matrix
cycles (8,811) and the pivot turnaround (3 cycles) on the workload.

The changes reach the level as patches on copies of revision 1.1, in the
order of their names, so that the released levels and the locked testbench
stay as they are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``lp/01-cov_bench_scan_en.patch``
     - the covariance unit bench ties the wrappers' new ``scan_en`` low
   * - ``lp/memory_clock_gates.patch``
     - a clock gate on every memory clock pin, in ``jade_bank`` and
       ``jade_inbuf``
   * - ``lp/unit_gates.patch``
     - idle gates on the covariance lanes and the output unit's core

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every memory clock pin has a gate of the project's module
(``jade_clock_gate``) of its own. A bank's ``rclk`` is enabled by its
``rd_en`` and its ``wclk`` by its ``wr_en``, and a buffer's ``clk`` by its
chip enable (``wr_en | rd_en``), which are the signals that drive the
memory's enable pins, so a memory never has an enable in a cycle whose edge
is stopped. The memory's output holds between reads, and nothing reads it
except in the cycle after a read, so read data is still valid two cycles after
``rd_en``. The gates' test enable is ``scan_en``, as for the block's other
gates, so every memory is clocked on every shift edge.

Each wrapper asserts on every cycle that a port is enabled only where its
gate passes the edge, that each gated clock rises only in a cycle with an
access of its own port or in shift, that the memory's output changes only
after an enabled read, and that ``rd_data`` changes only two cycles after
``rd_en``.

Idle unit gates
~~~~~~~~~~~~~~~

Two units had registers on the free clock that do nothing for long
stretches of the workload (page 'Power plan for jade_lp'):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Registers
     - Enable
   * - Covariance lanes (one gate a lane)
     - 2,024
     - ``issue_valid``, the four cycles after it or after a reset
       (``lanes_draining``), ``return_valid[1]`` of the load (its read data
       enters the last stage), or reset
   * - Output unit's core (sequencer, multiply control, divider, CORDIC)
     - 755
     - ``start``, ``running``, the three cycles after it (``draining``), or
       reset

Both enables come from the unit's own registers, so the gate is open in the
cycle before every edge at which a gated register loads a new value. Each
gate has an assertion that every register behind it would hold on the edges
that the gate stops. The output core's multiply operands, products and sums
(297 registers) stay on the free clock, because they follow the register
file's read ports every cycle, and those move between estimates. The input
stream, its skid buffer and ready flop, and the output stage get no gate:
their loads follow ``s_axis_tvalid`` and ``m_axis_tready`` in the same cycle,
so a gate opened from registered state would lose or repeat a word.

Clock tree of jade_lp
~~~~~~~~~~~~~~~~~~~~~

The released levels take the memory clock pins off the tree before it is
built and hang each memory on a buffer of its own, fed from the net that
feeds the leaf buffer of its nearest register. In ``jade_lp`` each pin's gate
takes that buffer's place, one gate per pin and fed from the same net
(``flow/cts_gates_pre.tcl``, ``flow/cts_gates_post.tcl``), so the gate's
delay replaces the buffer's. The gate becomes an ``ICGx8DC``, because a
memory clock pin is 25 fF and the RTL's x1 gate would give it an edge of about
270 ps at SS. The wrappers' registers and the lanes stay on the free or unit
clock, so every memory path has exactly one gated end.

Threshold voltage after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the repair on extracted wires, ``flow/vt_recover.tcl`` swaps SLVT cells
to their LVT twins, largest setup room first, wherever the worst setup slack
through the cell at SS stays at least 30 ps and no endpoint's hold at SS or
FF falls under 5 ps or its starting slack. Clock-tree cells and memories are
never swapped. An SLVT cell and its LVT twin have the same size, pins and
obstructions in the kit's LEF (``scripts/vt_footprints.py``), so a swap
changes no wire. Downsizing is left out, because a smaller cell has another
footprint and would need new routing.
