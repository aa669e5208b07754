JADE integration notes
======================

JADE is a flat ASAP7 hard macro, the joint angle-delay estimator of the
Marigold-JADE specification. It takes channel estimates on one AXI4-Stream,
returns angle, delay and power results on another, and is set up over an
AHB-Lite register port. It holds ten SRAMs. The SoC places four copies, one
per sector group. This page tells the SoC team how to place, power, clock,
reset, test and time them. What a port or register does is specified in the
JADE interface, and the JADE block specification covers the inside of the
block.

Figures name the run that made them. Run ``whole-5`` is the whole sign-off
of jade's layout in release 1.2 (SIGNOFF PASS), and the models' figures come
from the hand-off views of that same layout. Release 1.5 lays every level out
again with the mended output unit and register block. Its figures are in the
README, section 'Release 1.5', and the figures below stay those of the runs
they name. The 1.1 GHz grade ``jade_1100``
has a section of its own below, with the figures of its run ``g-whole-2``.
Since release 1.2, ``jade`` is rebuilt as a base with spare cells in the same
die and pins, and revision 1.1 of the block is the level ``jade_eco1``, a
metal-only change of that base (sections Revision 1.1 and Spare cells). Their
own figures stand in their run records.

Outline and placement
---------------------

The block is a ``CLASS BLOCK`` macro of 207.738 x 138.510 um, which is exactly
3,847 sites of 0.054 um by 513 rows of 0.27 um. Its core sits 1.08 um inside
the outline on every side. The abstract obstructs M1 to M9 (and the Vt implant
layers) over the whole outline, so the SoC cannot route through a copy below
the Pad layer. The block's own signals stay on M1 to M7, and M8 and M9 carry
its power grid.

A copy may be placed in four orientations, and its origin (the lower-left
corner of the placed outline) must then lie on the grid below. The grid is
counted from the SoC's origin, with the kit's M4 and M5 tracks starting 12 nm
from it as they do in the block. 0.432 um is the least common multiple of the
site width and the 0.048 um track pitch of M4 and M5, and 2.16 um is that of
the row height and the same pitch. Because the width and height of the block
are not whole numbers of track pitches, a mirror moves the pins off the SoC's
tracks (by 18 nm in x and 6 nm in y), and the offsets in the table put them
back.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Orientation
     - DEF
     - Origin x
     - Origin y
   * - R0
     - N
     - a multiple of 0.432 um
     - a multiple of 2.16 um
   * - MY (flipped east to west)
     - FN
     - 0.270 um plus a multiple of 0.432 um
     - a multiple of 2.16 um
   * - MX (flipped north to south)
     - FS
     - a multiple of 0.432 um
     - 0.810 um plus a multiple of 2.16 um
   * - R180
     - S
     - 0.270 um plus a multiple of 0.432 um
     - 0.810 um plus a multiple of 2.16 um

Quarter turns (R90, R270) are not allowed. The east and west pins are on M4,
which runs horizontally, and the north and south pins on M5, which runs
vertically, so a quarter turn would put every pin across its layer's direction.
It would also turn the gates of the cells inside.

We suggest a hard placement halo of 2 um round each copy, as the block keeps
round its own memories. It keeps the SoC's cells off an outline that is
obstructed up to its edge, and it gives the SoC's router room to leave the
densest pin group (67 pins in 11.9 um on the west edge) on M4. Between two
copies placed side by side, leave either no channel for cells or one wide
enough for the SoC's well taps, because rows cut short between two macros get
no taps on this kit.

Pins
----

There are 259 signal pins. Every pin shape is 0.024 um wide and 0.084 um deep,
and neighbouring pins stand at least 0.096 um apart (every second track).
Positions are measured along the edge from the south-west corner of the block
in R0. Chain 15 is the only scan chain on ``fabric_clk``.

.. list-table::
   :header-rows: 1
   :widths: 9 36 9 7 19 20

   * - Side
     - Ports
     - Dir
     - Layer
     - Along the edge (um)
     - Clock
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - M4
     - y 46.0 to 57.9
     - ``core_clk``
   * - west
     - ``s_axis_tready``
     - out
     - M4
     - y 48.6
     - ``core_clk``
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - M4
     - y 0.8 to 21.7
     - ``core_clk``
   * - east
     - ``m_axis_tready``
     - in
     - M4
     - y 14.3
     - ``core_clk``
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:8]``, ``ahb_hwdata[2:0]``,
       ``ahb_hready``
     - in
     - M5
     - x 122.8 to 128.0
     - ``fabric_clk``
   * - north
     - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``, ``irq``
     - out
     - M5
     - x 125.0 to 135.6
     - ``fabric_clk``
   * - north
     - ``ahb_htrans[0]``, ``ahb_hwdata[7:3]`` (only ``ahb_hwdata[3]`` is
       read, from revision 1.1 on)
     - in
     - M5
     - x 0.8 to 1.3
     - ``fabric_clk``
   * - south
     - ``core_clk``
     - in
     - M5
     - x 101.3
     - 
   * - south
     - ``fabric_clk``
     - in
     - M5
     - x 128.4
     - 
   * - south
     - ``core_rst_n``, ``fabric_rst_n``
     - in
     - M5
     - x 122.3, 123.0
     - asynchronous
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - M5
     - x 127.3, 123.3
     - static
   * - south
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - M5
     - x 14.5 to 201.8
     - ``core_clk``
   * - south
     - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - M5
     - x 126.6, 128.9
     - ``fabric_clk``

Revision 1.0 reads none of these six inputs, so they were placed at the west
end of the north edge, away from the rest of the register port. Revision 1.1
reads ``ahb_hwdata[3]``, whose pin stays where the released pin list puts it,
about 190 um of wire from the register block. Every ``ahb_hwdata`` bit and
``ahb_htrans[0]`` must be wired to the bus, never tied, because a later
revision may read any of them and a metal change inside the block cannot reach
the SoC's wiring. With ``ahb_hwdata[3]`` tied low, revision 1.1 could never
set ``IRQ_ENABLE[3]`` or clear ``IRQ_STATUS[3]``.

Power
-----

The supply pins are the block's own M9 straps. They run south to north over
the core, from y = 1.071 um to 137.439 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres in R0
   * - ``VDD``
     - M9
     - 19
     - 1.6 um
     - 10.8 um
     - x = 5.68 um + k 10.8 um
   * - ``VSS``
     - M9
     - 19
     - 1.6 um
     - 10.8 um
     - x = 3.08 um + k 10.8 um

The SoC's grid meets the block on these straps. Because the abstract
obstructs M9 between them, the simplest connection comes from above. Straps on
the Pad layer run east to west across each copy and drop onto every M9 strap
they cross with V9 vias. That needs no alignment in x, and it works for every
orientation. If the SoC's grid ends at M9 instead, its straps must lie exactly
on the block's straps where they meet a copy. In a copy flipped east to west the
centres move to x = 7.658 um + k 10.8 um for ``VDD`` and 10.258 um + k 10.8 um
for ``VSS``, counted from the copy's west edge.

On the sustained workload (testbench run ``test=workload``) in functional mode
at SS, sign-off's power check gives 104.2 mW for one copy (run ``whole-5``).
It is made of three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Standard cells, from the extracted layout and the workload's activity
     - 16.7
     - 8.4
     - 2.9
     - 28.0
   * - Memories, from their Liberty views (8 banks 46.3 mW, 2 input buffers 5.9 mW)
     - 50.9
     - 0.03
     - 1.3
     - 52.2
   * - Memories, the power that the specification states for the IR drop
       (4 mW for each input buffer, 2 mW for each bank)
     - 
     - 
     - 
     - 24.0
   * - Block
     - 67.5
     - 8.5
     - 4.2
     - 104.2

Sign-off adds the stated memory power to each memory on top of its Liberty
power, so the memories count twice, once by each estimate. Of the standard
cells, the clock tree draws 6.1 mW, engine 0 5.7 mW, the covariance unit
5.7 mW, engine 1 5.3 mW and the output unit 3.4 mW. ``runs/power-breakdown.rst``
(``make power-breakdown``, generated from the run's own power report) splits
every unit into internal, switching and leakage power.

We suggest that the SoC budgets 104.2 mW for each copy, about 165 mA at
0.63 V, and 417 mW for the four. It is the power at which sign-off judged the
static drop below, so the grid is shown to carry it. The memories' true power
is not known, because the kit has placeholder memories with typical views
only, and this figure covers the larger of the two estimates with room to
spare. The standard cells' 28.0 mW is the only part taken from the layout
itself. The figure leaves out glitch power.

The specification allows a static drop of 3% per rail (18.9 mV at 0.63 V),
and the drops of the block and of the SoC add. Sign-off measured the block's
own drop at 104.2 mW, with every M9 strap held at the supply. What remains is the SoC's
share, from its supply down to every point of the block's straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block (run ``whole-5``)
     - Left for the SoC
   * - ``VDD``
     - 3% (18.9 mV)
     - 2.18% (13.7 mV, worst at ``u_bank5``)
     - 0.82% (5.2 mV)
   * - ``VSS``
     - 3% (18.9 mV)
     - 2.07% (13.0 mV)
     - 0.93% (5.9 mV)

Clocks
------

``core_clk`` runs at 1.05 GHz (0.952 ns) and carries both streams.
``fabric_clk`` runs at 400 MHz (2.5 ns), asynchronous to ``core_clk``, and
carries the register port and the interrupt. In scan shift both run at
100 MHz (10 ns). The block was closed with a setup uncertainty of 30 ps on
``core_clk`` and 75 ps on ``fabric_clk`` and a hold uncertainty of 8 ps on
both, so the SoC's clock jitter must fit inside these. The two clocks meet
only in the register block's synchronisers and handshakes, so the SoC needs no
phase relation between them.

Each clock has its own tree inside the block, built for SS, and starts at its
pin. The timing models carry the tree as a shortest and a longest path from
the pin to the block's clock sinks, each a single value for an ideal rising
edge at the pin. The values below come from the hand-off views of the
``whole-5`` layout (record 'Hand-off views that agree with sign-off').
Sign-off held the registers on port paths within 8.9 ps of their mean arrival
on ``core_clk`` at SS (run ``whole-5``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` shortest (ps)
     - ``core_clk`` longest (ps)
     - ``fabric_clk`` shortest (ps)
     - ``fabric_clk`` longest (ps)
   * - SS
     - 167.8
     - 241.7
     - 91.5
     - 99.5
   * - TT
     - 128.5
     - 178.6
     - 68.5
     - 75.8
   * - FF
     - 105.6
     - 144.1
     - 55.5
     - 62.2

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchroniser of its own clock
inside the block, so the SoC may drive them from any source. A core reset
alone clears the core and leaves the register port working, and the
configuration is sent to the core again after the release. A fabric reset
alone returns the registers to their defaults and clears ``irq``, while the
core finishes its frames with the configuration it holds. When both are
asserted, as at power-up, their order is free. The JADE interface gives the
full behaviour at the ports (section Resets), and the JADE block
specification the reasons (section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First access after the release
   * - ``core_rst_n``
     - 10 core cycles (9.5 ns)
     - ``s_axis_tready`` stays low until the configuration has reached the
       core again, so the first word is taken when the stream handshake
       allows it.
   * - ``fabric_rst_n``
     - 11 fabric cycles (27.5 ns)
     - An address phase that ends on one of the first two fabric edges after
       the release (three when the synchroniser goes metastable) is answered
       with ERROR. Start the first transfer so that its address phase ends on
       the fourth edge or later.

Both clocks must run throughout every reset. The SoC's interconnect must also
drive ``ahb_hready`` high whenever no data phase is stalled, for at least one
fabric edge during the power-up reset too (JADE interface, section Register
port).

Test
----

The block has full scan in 16 chains. In functional use ``scan_en`` and
``test_mode`` must both be held low. ``test_mode`` is held high through
manufacturing test. It bypasses the reset synchronisers, so that the tester
drives every reset directly. ``scan_en`` high selects shift and forces every
clock gate open. Shift runs on both clocks at the rate given in section
Clocks.

Each scan flip-flop passes its inverted output to the next one, so a chain of
odd length returns its input inverted. The lengths below are from the layout
of run ``whole-5``. The four flip-flops of the two reset synchronisers are not
scanned, because they have an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 1,379
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``core_clk``
     - 1,380
     - true
   * - 15
     - ``fabric_clk``
     - 277
     - inverted

A full load of the longest chain takes 1,380 shift cycles, 13.8 us. The base
with spare cells adds its spare flip-flops to these chains (section Spare
cells).

Timing models
-------------

``make views`` writes a Liberty model for each of three corners, ``ss``
(0.63 V, 100 C), ``ff`` and ``tt``. The parasitics are extracted as sign-off
extracts them, and the models are written by the same timer that sign-off
uses, so timing the delivered SPEF gives sign-off's worst slack in every
corner and mode (``make check-views`` holds all twelve figures within 2 ps;
they agree to 0.1 ps). Each model is made in a session of its own, because
with several corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the top. The functional constraints given to these sessions have no
``set_driving_cell``, because the model would otherwise count the clock port's
driver into every arc, and hold at the top would look about 25 ps better than
it is. SS and FF are the sign-off corners (setup at SS, hold at FF and SS). TT
was not signed off.

The block was closed against the port budgets below. A budget is the time
that the SoC may spend outside the block. An input may arrive that long after
the clock edge, and an output must leave that much of the period to the SoC.
The edge is the one at the block's registers. The hand-off constraints name
the register whose clock arrives closest to the mean as the reference, so at
the SoC's side of the pin the budget starts about one insertion delay after
the edge at the clock pin. Inputs were driven by
``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. Every minimum budget is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``s_axis_*``
     - ``core_clk``
     - 430 ps each way
   * - ``m_axis_*``
     - ``core_clk``
     - 380 ps each way
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1.25 ns each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 476 ps (half the period)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 1.25 ns (half the period)
   * - every port in scan shift
     - both
     - 5 ns (half the period)

The models' arcs start at the block's clock pins and include the tree. Each
clock pin also carries a minimum period, the period at which the clock's worst
register-to-register setup slack inside the block would be zero, with the
block's uncertainty and derates included. For example, in the views of the
``whole-5`` layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup of ``s_axis_tvalid`` to ``core_clk`` (ps)
     - ``core_clk`` to ``m_axis_tvalid`` (ps)
     - Minimum period, ``core_clk`` (ps)
     - Minimum period, ``fabric_clk`` (ps)
   * - SS
     - 254.6
     - 228.3
     - 930.3
     - 1,137.0
   * - TT
     - 184.0
     - 163.9
     - 682.1
     - 827.4
   * - FF
     - 145.8
     - 128.5
     - 552.5
     - 658.7

A copy can be timed at the top in either of two ways.

* With the models, read ``jade_ss.lib`` and ``jade_ff.lib`` (and the LEF for
  the layout). The SoC supplies its own clock definitions, its drive at every
  input and the clock's slew at the pins. The reset pins and ``test_mode``
  carry no arcs, because the resets are released through the block's own
  synchronisers and ``test_mode`` is static. ``scan_en`` has setup and hold
  arcs against both clocks.
* With flat timing, read ``jade.v`` for each copy and the SPEF of the corner
  with ``read_spef -path`` under each copy's instance. The block's own
  exceptions for the clock crossings and the resets (the ``set_max_delay``
  and ``set_false_path`` lines of ``jade_func.sdc`` and ``jade_shift.sdc``)
  must then be applied under each copy's path, and the memories need their
  10% derate, as in the block.

The block leaves +21.6 ps of setup slack at SS and +8.9 ps of hold slack at FF
beyond its own uncertainties (run ``whole-5``). ``make flat-top`` times the
four copies flat at a small top in OpenSTA, each copy's ``jade.v`` and SPEF
read under its instance path, one corner and mode a session, beside the block
alone on the same files (``scripts/flat_top/README.rst`` gives the top and its
constraints). In run ``flat-top`` every copy's register-to-register slack
equals the block's in all four corner and mode pairs: hold loses 0.0 ps, and
setup moves by less than 0.1 ps (+21.7 ps flat at SS in func). The whole
hold margin of +8.9 ps at FF therefore stays inside the copies.

Port paths read differently at the top, for a reason of the method. The timer
keeps a net's parasitics with its driver, so a copy's input wire from the pin
to its first cell is lost when the SoC drives the pin, and an input path reads
faster. The worst hold at any endpoint of run ``flat-top`` is such a path:
``ahb_hwdata[29]`` into the register block reads -4.1 ps at FF in func, against
+8.9 ps in the block (+2.8 ps flat in shift, at ``scan_in[15]``). The SoC's
own flat timing, with its drivers and wires on those nets, gives the real
figure, and the port budgets' zero minimum delay must then hold at the SoC's
side of the pin.

The memories have a typical Liberty view only, which every corner reads with a
10% derate. Any figure on a path that starts or ends at a memory is therefore
an estimate, and so are the power and the IR drop above. The port arcs and the
clock-tree paths of the models do not pass through a memory, because every
memory's output is registered in its wrapper and the memories' clock pins hang
on buffers of the tree.

The four copies
---------------

Nothing couples the copies. Each has its own clocks, resets, register port,
interrupt, scan chains and supply pins, and no signal, state or timing
constraint runs from one copy to another. All four are the same block, so they
return the same ``ID`` and ``VERSION``, and software tells them apart by the
address windows that the SoC's interconnect decodes. Skew between the clocks
of different copies matters only to the SoC's own paths between them, which
the port budgets above cover.

What does depend on placement and orientation:

* A mirrored copy turns its port groups to the other edge. In MY the stream
  input faces east and the results leave on the west edge, and in MX the
  register port faces south.
* The origin of each copy must follow the grid in the table of section Outline
  and placement for its orientation.
* If the SoC's grid joins the copies on M9, the strap positions change with a
  flip from east to west. A grid that comes down from the Pad layer is not
  affected.
* The SoC's own drop to each copy depends on where the copy sits on the SoC's
  grid, and copies side by side draw about 165 mA each from the same straps.
* Wire lengths from the SoC's logic to the ports count against the port
  budgets above. The result stream leaves near the south end of the east edge
  in R0, and the stream input enters in the middle of the west edge.

The block's own timing, power and IR drop do not change with orientation, and
the same models and parasitics serve every copy.

The 1.1 GHz grade
-----------------

The level ``jade_1100`` is the same block closed with ``core_clk`` at 909 ps
(1.1 GHz). Its RTL, memories, function and cycle counts are jade's, and so are
the die, every pin, the supply straps, the orientation rules, the port budgets
in absolute time, ``fabric_clk`` at 2.5 ns, scan shift at 10 ns and the clock
uncertainties. Either grade fits the same slot. Its views are made by ``make
LEVEL=jade_1100 views`` in ``build/jade_1100/views/`` under the same file
names, and ``make check-views`` holds them to the grade's sign-off run
``g-whole-2`` (eleven of the twelve corner and mode figures agree to 0.1 ps,
and hold at FF in shift reads 7.4 ps against sign-off's 8.6 ps). Inside the
block the grade's grid differs from jade's: its M5 straps stand half a pitch
further east and its rail via stacks are narrower (record 'Overflow at the
strap columns'). The supply pins on M9 are the same. What differs for the
SoC:

* The core reset must last at least 11 core cycles at 909 ps, and an event
  may be lost in the 32 core cycles before a core reset (the JADE interface,
  section 'Speed grade 1.1 GHz'). The fabric reset stays at 11 fabric cycles.
* The scan ports' functional budget is half the new period, 454.5 ps.
* The power is the grade's own. On the sustained workload at SS, sign-off
  gives 108.0 mW for one copy (run ``g-whole-2``): standard cells 29.4 mW
  (internal 17.5, switching 8.8, leakage 3.2), the memories' Liberty power
  54.5 mW and the memory power that the specification states, 24.0 mW.
  Of the standard cells, the clock tree draws 6.3 mW, engine 0 6.1 mW, the
  covariance unit 5.9 mW, engine 1 5.7 mW and the output unit 3.7 mW
  (``runs/power-breakdown-jade_1100.rst``). We suggest budgeting 108.0 mW for
  each copy, about 171 mA at 0.63 V, and 432 mW for four.
* The block's own static drop at that power is 2.43% on ``VDD`` (15.3 mV,
  worst at ``u_bank5``) and 2.19% on ``VSS`` (13.8 mV), which leaves the SoC
  0.57% (3.6 mV) and 0.81% (5.1 mV).
* The clock trees and the models differ, as the table gives (views of the
  ``g-whole-2`` layout; insertion is the models' shortest and longest clock
  path of ``core_clk``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup of ``s_axis_tvalid`` to ``core_clk`` (ps)
     - ``core_clk`` to ``m_axis_tvalid`` (ps)
     - ``core_clk`` insertion, shortest and longest (ps)
     - Minimum period, ``core_clk`` (ps)
     - Minimum period, ``fabric_clk`` (ps)
   * - SS
     - 278.9
     - 335.6
     - 173.9, 211.1
     - 889.7
     - 1,179.1
   * - TT
     - 196.4
     - 257.2
     - 134.6, 159.4
     - 652.2
     - 860.5
   * - FF
     - 150.2
     - 213.0
     - 112.4, 134.6
     - 522.9
     - 686.9

The input and output arcs are longer than jade's (254.6 and 228.3 ps at SS),
and both still meet their budgets at 909 ps in sign-off. The worst output
path at SS runs from the core reset synchroniser's last stage through the
synchronised reset's buffer tree to ``s_axis_tready`` (slack +104.0 ps), and
the one to ``m_axis_tvalid`` keeps +131.2 ps (arrival 584.0 ps with the
clock's insertion, against the 380 ps budget). The worst input path, from
``s_axis_tvalid`` to the stream input's skid register, keeps +107.1 ps. The
memories' clock pins arrive with the registers (longest clock path 211.1 ps
at SS), because each memory has a strong clock buffer of its own (record
'Closure of the 1.1 GHz grade'). The grade leaves +19.3 ps of setup slack at
SS and +8.6 ps of hold slack at FF beyond its uncertainties. Flat timing of four
copies (run ``g-flat-top-2``) reads every copy's register-to-register slack
equal to the block's, so that margin stays inside the copies, and its worst
input port path reads -3.4 ps of hold at FF in func (``ahb_hwdata[19]``), for
the reason given under Timing models.

Revision 1.1
------------

Revision 1.1 adds one interrupt, ``READY``, which tells software when the
core has left a reset and holds the configuration, so that software need not
poll ``STATUS``. ``IRQ_STATUS[3]`` reads 1 from the cycle after ``STATUS``
first reads zero again. It is cleared by writing 1 and enabled into ``irq``
by ``IRQ_ENABLE[3]``. ``STATUS`` leaves zero after a fabric reset, during and
after a core reset, and for up to 20 fabric cycles after a ``CONFIG`` write,
so ``READY`` rises once after each. ``VERSION`` reads 0x0101_0002 (minor 1)
in place of 0x0100_0002. The pins, port budgets, resets, streams and the other
registers are those of revision 1.0. The JADE interface gives the full
behaviour (sections Register map, Interrupt and 'Where requests meet').

Software changes the configuration once ``STATUS`` reads zero. It clears
``READY`` by writing 0x0000_0008 to ``IRQ_STATUS``, writes ``CONFIG`` and
waits for the interrupt, after which every frame whose first word is accepted
uses the new configuration. After a core reset, ``READY`` marks the point at
which the stream input takes words again. A fabric reset clears
``IRQ_ENABLE``, so software sets bit 3 again and then takes the interrupt,
which comes at once if ``READY`` is already set. Driver code that must also
run on revision 1.0 reads the minor number of ``VERSION`` first, because bit
3 is reserved there and never set.

The level ``jade_eco1`` is the layout that carries revision 1.1. It is the
base ``jade`` changed in metal alone, so it has the same cells in the same
places, the same die, pins and supply straps, and the same targets. It fits
the same slot, and ``make LEVEL=jade_eco1 views`` writes its hand-off views
under the same file names in ``build/jade_eco1/views/``. ``jade`` and
``jade_1100`` stay at revision 1.0.

Spare cells
-----------

The base, level ``jade``, carries 1,312 spare cells, about 1.1% of its cells,
so that later changes can be made in metal alone. They stand in 82 groups of
one mix of 16 LVT cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
   * - ``INVx2``
     - 2
   * - ``INVx4``
     - 1
   * - ``BUFx2``
     - 1
   * - ``BUFx4``
     - 1
   * - ``NAND2x1``
     - 2
   * - ``NOR2x1``
     - 2
   * - ``AOI22x1``
     - 1
   * - ``OAI22x1``
     - 1
   * - ``XOR2x1``
     - 1
   * - ``SDFHx1`` (scan flip-flop)
     - 2
   * - ``TIELOx1``
     - 1
   * - ``TIEHIx1``
     - 1

74 groups lie on a 20 um grid over the standard-cell area. Inside the boxes
of the two engines' sequencers and the output unit's frame control, where a
functional change is most likely, a second grid offset by half a pitch doubles
the density. The other 8 groups stand over the register block. That pool was
sized from revision 1.1 rather than from the grid, and holds at least twice
each cell type that revision 1.1 takes, so that the next change there still
finds spares. Groups on ``core_clk`` are named ``spare_gNNN`` and those over
the register block ``spare_regsNNN``, and each cell adds its type to the
group's name (``spare_regsNNN_nand_a``, for example).

Every logic input is tied to a tie cell of its own group, NAND, AOI and XOR
inputs to the ``TIEHI`` and the rest, the flip-flops' D included, to the
``TIELO``. A metal change takes an input over by moving it off its tie. The
outputs are left open. The flip-flops take the ungated root of their domain's
clock, ``core_clk``, or ``fabric_clk`` over the register block. Each is
spliced into the scan chain of the nearest flip-flop of its domain, right
after it and on its scan enable net, so the 16 spare flip-flops on
``fabric_clk`` are in chain 15 and the other 148 in chains 0 to 14. The
groups are placed after global placement and held FIRM, each in one row.
Their gates and tie nets are dont_touch, so repair never sizes, moves or
removes them. The grade ``jade_1100`` has no spares.

Revision 1.1 took these cells from the register block's groups. Of the core
groups it took one cell, the ``BUFx4`` of ``spare_g064`` near the
``ahb_hwdata[3]`` pin, which buffers that input; every other core spare is
still free:

.. list-table::
   :header-rows: 1

   * - Type
     - Register block's groups
     - Revision 1.1 took
     - Left
   * - ``NAND2x1``
     - 16
     - 8
     - 8
   * - ``NOR2x1``
     - 16
     - 6
     - 10
   * - ``INVx2``, ``INVx4``
     - 24
     - 8
     - 16
   * - ``AOI22x1``
     - 8
     - 2
     - 6
   * - ``OAI22x1``
     - 8
     - 1
     - 7
   * - ``SDFHx1``
     - 16
     - 3
     - 13
   * - ``BUFx2``, ``BUFx4``
     - 16
     - 0
     - 16
   * - ``XOR2x1``
     - 8
     - 0
     - 8

The inventory by group and type, with each group's place and clock, is in
``runs/spare-inventory.csv`` for the base and
``runs/spare-inventory-jade_eco1.csv`` after revision 1.1. ``make
spare-inventory`` writes it for the level in hand and fails if any spare cell
has moved, changed its master or gone since the base.

The base also takes the grade's grid inside the block (section 'The 1.1 GHz
grade') and places its pins from the released pin list, so the die, every
pin and the M9 supply straps stay where release 1.2 has them.

The next metal change
---------------------

A later revision is made as revision 1.1 was, on the routed database of the
level that it changes. The RTL and testbench changes go into a new patch in
``eco/``, which make applies to copies in the new level's build folder, while
``rtl/`` stays as it is so that ``jade`` still rebuilds. A script like
``flow/eco1.tcl`` makes the change. It names each new gate by its type and the
nets that it taps, takes the free spare of that type nearest the flip-flops
that the change feeds, and reconnects pins only. It then destroys the wires of
every changed net and writes the patched database and its DEF. A scratch
session (``flow/eco1_route.tcl``) reads that DEF, turns every other net into a
special net whose special wires are its present shapes, so that the routers
take it as fixed metal, and routes the changed nets alone; a third session
(``flow/eco1_wires.tcl``) puts their new wires into the patched database, and
the flow's final report and GDS steps write the new database, DEF and GDS.
``scripts/eco_nets_check.py`` then holds the final DEF to the base: every
other net's entry word for word, the supply grid unchanged, and each changed
net as the scratch session routed it. The three sessions share the wire
procedures of ``flow/eco_wires.tcl``, which a new ECO script reuses as they
are. The new level's
sign-off configuration has a ``[frozen]`` table and the goals of no cell
added, removed, moved or resized, and sign-off proves its netlist equivalent
to the newly synthesized RTL.

A few things in ``flow/eco1.tcl`` need care when it is copied:

* The nets that it taps in the base carry the names that synthesis gave them
  (``_045683_``, the write strobe of ``IRQ_STATUS``, for example), and these
  change whenever the base is synthesized again. Repair may also resize a
  driver or put an inverter pair into a net, so that the named net carries
  the other polarity. The script checks each net against its driver's cell
  type and inputs and stops on a mismatch, so names must be read from the
  netlist of the database being changed.
* Spare cells and their tie nets are dont_touch, which bars a metal change
  too, so the script clears the flag on the cells that it takes and on their
  nets.
* A spare flip-flop keeps its clock, scan input and scan enable, and only its
  D leaves the tie. Its QN is still the next link of its chain and also feeds
  the new logic, so neither the clock tree nor the chains change. Because the
  spares are ungated, a flip-flop behind a clock gate in the RTL becomes a
  spare that holds its value through logic (the ``IRQ_ENABLE[3]`` bit is
  one), and equivalence reads that as an enable.
* The script draws on the register block's groups only. A change elsewhere
  takes ``spare_g`` groups near its logic, and the inventory of the level it
  starts from shows what is free.

The low-power level jade_lp
--------------------------

The level ``jade_lp`` is revision 1.1 with lower power, for the SoC's next
build. Software sees no difference from ``jade_eco1``: the registers, the
interrupts, ``VERSION`` (0x0101_0002), the streams and the cycle counts are
the same. It has the same die, pins, supply straps and port budgets, and
fits the same slot, so the SoC's floorplan and grid do not change. It is a
new layout from synthesis, though, so its views must replace ``jade``'s or
``jade_eco1``'s everywhere, and its timing models differ in detail.
``make LEVEL=jade_lp views`` writes them in ``build/jade_lp/views/`` under
the usual file names.

Inside, every memory clock pin has a clock gate of its own that passes an
edge only in a cycle that uses the memory, the covariance lanes and the
output unit's core are gated while they are idle, and SLVT cells off the
critical paths became LVT after routing (JADE block specification, section
'Low-power level jade_lp'). The gates' test enable is ``scan_en``, as for the
block's other gates. While ``scan_en`` is high every gate passes every edge,
so the memories are clocked on each shift edge with whatever enables the
chains hold, as in the other levels. The memories' contents are therefore not
kept through scan shift, in any level.

On the workload at SS, sign-off gives 73.3 mW for one copy (run
``lp-whole3``), against 104.2 mW for ``jade`` and ``jade_eco1``:

.. list-table::
   :header-rows: 1

   * - Part
     - ``jade_eco1`` (mW)
     - ``jade_lp`` (mW)
   * - Standard cells
     - 28.0
     - 26.1
   * - Memories, from their Liberty views
     - 52.2
     - 23.2
   * - Memories, the power that the specification states
     - 24.0
     - 24.0
   * - Block
     - 104.2
     - 73.3
   * - Four copies
     - 417
     - 293

We suggest that the SoC budgets 73.3 mW for each copy of ``jade_lp``, about
116 mA at 0.63 V, and 293 mW for the four. Sign-off judged the block's static
drop at that power: 1.45% on ``VDD`` (9.1 mV, worst at ``u_bank5``) and 1.30%
on ``VSS``, which leaves 1.55% and 1.70% of the 3% for the SoC's share. The
memories' figures rest on their typical Liberty views, as for every level.
The figure is that of the whole workload run (49,234 ns). An idle copy was
not measured; its memories and gated units then get no clock edges.

The block closes with +23.6 ps of setup slack at SS and +9.0 ps of hold slack
at FF (run ``lp-whole3``), and its views time every corner and mode within
0.1 ps of sign-off (run ``lp-views``). The port arcs differ from
``jade_eco1``'s, because the output unit now sits in the north-east, farther
from the result pins on the east edge:

.. list-table::
   :header-rows: 1

   * - Arc at SS (FF)
     - ``jade_eco1``
     - ``jade_lp``
     - Budget
   * - Clock to ``m_axis_tvalid``
     - 237.4 ps (132.7 ps)
     - 334.4 ps (194.6 ps)
     - 380 ps
   * - Setup of ``s_axis_tvalid``
     - 289.6 ps (160.4 ps)
     - 318.0 ps (170.4 ps)
     - 430 ps

Both stay inside the budgets that the SoC was given, so the SoC's own paths
to and from the streams need no change, but a top timed with ``jade``'s
models must be timed again with ``jade_lp``'s.

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - The SoC's share of the static drop is small.
     - 5.2 mV on ``VDD`` and 5.9 mV on ``VSS`` down to the M9 straps (run
       ``whole-5``)
   * - Hold margin at FF is small, and input ports lose their pin wire in
       flat timing at a top. In revision 1.1 that includes the wire of
       ``ahb_hwdata[3]``, about 190 um from its pin to the register block.
     - +8.9 ps at FF in the block and in every copy flat (run ``flat-top``,
       register to register); input paths read up to 13.0 ps less hold flat
       (``ahb_hwdata[29]``, -4.1 ps at FF in func)
   * - The memories have typical views only, so power, drop and memory paths
       are estimates.
     - of the 104.2 mW, 52.2 mW is the memories' Liberty power and 24.0 mW
       the memory power that the specification states; sign-off counts both
       (run ``whole-5``)
   * - Sign-off's DRC deck judged every window of the die, but 14 rules that
       stock blocks of the kit also break are counted and not judged. A
       full-chip DRC will report these in every copy.
     - 294 of 294 windows clean over runs ``whole-5`` and ``drc-s2`` to
       ``drc-s98`` (record 'DRC over the whole die'); 70,145 to 75,786
       markers in those 14 rules in each run of 59 windows
   * - There is no LVS deck for ASAP7. Sign-off traced metal and vias to the
       cells' pins instead.
     - 7 of 7 items (run ``whole-5``)
   * - Antennas were not judged, and the LEF carries no antenna areas.
     - sign-off's antenna check did not apply (run ``whole-5``)
   * - Scan capture (``test_mode`` high, ``scan_en`` low) has no constraints
       of its own, so at-speed capture has not been timed.
     - only ``func`` and ``shift`` are constrained
   * - Revision 1.1 exists at 1.05 GHz only. The grade is revision 1.0 with
       no spare cells, and carrying both to the grade is a later change.
     - ``jade_1100`` reads ``VERSION`` 0x0100_0002 and has no ``READY``
   * - No SoC top has been built with the block, so the halo and the grid
       connection from the Pad layer are untried. Flat timing ran at a small
       top of four copies with ideal top wires only.
     - run ``flat-top``; no SoC layout run
