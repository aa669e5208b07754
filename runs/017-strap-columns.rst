Overflow at the strap columns
=============================

Release 1.2 left two targets of the grade open: global routing ended 11 gcell
edges past their adjusted capacity after repair, and 28 of the die's 294 DRC
windows had not been drawn by any seed. This record finds the cause of the
overflow, removes it in the grade with a change to the grade's power grid,
and signs off the new layout with DRC over every window. jade's layout is
unchanged.

Cause
-----

Every overflowing edge of the released grade is horizontal, and every one
touches a gcell that holds an M5 strap of the power grid. The straps stand in
pairs (VDD and VSS) at a pitch of 2.7 um from x = 1.38 um, and each is joined
to the M2 rails below by a stack of vias at every rail of its net. The stacks'
landing pads take horizontal tracks on M4, which lowers the capacity of the
gcells on a strap column. About half of all gcell pairs touch a strap column,
and all 39 overflowing edges of the released grade and of the four padding
trials below do. jade's single edge, at (124.8, 103.2) um, is beside the
strap at x = 125.58 um. As a diagnosis only, we deleted the 104,178 via boxes
from M2 to M5 of both supplies in a copy of the grade's routed database and
routed it afresh with 100 congestion rounds and no timing weights: 2 edges
were left over, against 12 with the vias.

Demand is the other half. Eight of the 11 edges stood in the column at x =
49.6 to 52.4 um, y = 8.5 to 20.5 um, which is the middle of the output unit's
register file (3,096 scan flops, its read multiplexers and 129 word clock
gates, placed from x = 28 to 65 um south of the banks). The nets through those
edges are that file's read selects (up to 60 pins, spanning 30 to 63 um), the
gated clock roots of its words (25 pins each) and the multiplexer outputs.
They cross the file from side to side, so horizontal demand peaks near its
middle, and with the released offset a strap column runs through x = 49.98
um. The other three edges lay in engine 1's register file.

Trials
------

Each trial ran the grade's flow with one change, in a build folder of its own
(``make LEVEL=jade_1100 BUILD=build/g-pN final`` with the settings below),
through detailed routing. Slack is the flow's own figure on extracted wires
after the last repair (``RCX-0910`` in the routing log); for the released
grade it reads +18.4 ps setup and +7.1 ps hold where sign-off reads +26.4 and
+8.6 ps. Overflow is given after the first route, after repair_design and
after repair_timing.

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 16 12

   * - Run
     - Change
     - Overflow (edges)
     - Setup, hold (ps, flow)
     - Router violations
   * - released
     - none
     - 32, 20, 11
     - +18.4, +7.1
     - 0
   * - ``g-p1``
     - 1 site of padding each side of the output register file's 3,225 cells
     - 27, 13, 11
     - +12.6, +7.9
     - 0
   * - ``g-p2``
     - 1 site each side of all three register files (11,577 cells)
     - 18, 12, 5
     - +20.7, +9.3
     - 0
   * - ``g-p3``
     - 2 sites on the output register file, 1 on the engines'
     - 21, 10, 6
     - +16.3, +9.4
     - 0
   * - ``g-p4``
     - 2 sites on all three register files
     - 25, 15, 8
     - +11.5, +8.4
     - 0
   * - ``g-p5``
     - M5 straps at 5.4 um, the platform's pitch
     - 30, 30, 17
     - +22.1, +6.9
     - 0
   * - ``g-p6``
     - rail stacks on the M3 and M4 tracks (``-ongrid {M3 M4}``)
     - 18, 10, 6
     - +14.4, +8.5
     - 0
   * - ``g-p7``
     - ``g-p6`` with the stacks' M3 and M4 pads at minimum width
       (``-min_width_layers {M3 M4}``)
     - 3, 3, 1
     - +15.2, +8.5
     - 0
   * - ``g-p8``
     - ``g-p7`` with ``g-p2``'s padding
     - 13, 12, 1
     - +10.7, +8.9
     - 0
   * - ``g-p10``
     - ``g-p7`` with the M5 straps moved half a pitch, offset 1.65 um in
       place of 0.3 um
     - 10, 2, 0
     - +13.1, +8.1
     - 0

The padding trials set ``PRE_GLOBAL_PLACE_TCL``, ``PRE_DETAIL_PLACE_TCL`` and
``PRE_GLOBAL_ROUTE_TCL`` to ``flow/padding.tcl`` with ``JADE_PAD_INSTANCES``
(for ``g-p3``: ``u_out.u_core.u_regfile*=2 engines*u_regfile*=1``). The grid
trials changed ``flow/pdn.tcl`` in a copy, as the grade's settings now do
through ``JADE_M5_OFFSET`` and ``JADE_RAIL_VIA_ARGS``. A trial with M2 added to
the minimum-width layers gave ``g-p7``'s layout bit for bit, because M2 is one
of the two layers joined.

Padding spreads the register files, and the overflow moves along the same
strap columns without leaving them. Halving the straps (``g-p5``) gathers the
demand on the one column left in the middle of the output register file, where
15 of its 17 edges stand. A fresh global route of the released layout with 100
congestion rounds and no timing weights ended at 12 edges, and repeated
incremental reroutes did not lower it. Narrow on-track stacks (``g-p7``) took
the overflow from 11 edges to 1, again at x = 49.6 um in the output register
file. Moving the straps half a pitch (``g-p10``) takes the column out of the
middle of that file, to x = 48.63 and 51.33 um, and leaves no edge over after
repair. It also joins the macros' M4 supply pins at every crossing: the
released grid logged 110 places where no via from M4 to M5 fitted
(``PDN-0110``), and ``g-p10``'s logs none.

The grade takes ``g-p10``'s settings (commit 706e34c). jade keeps its grid,
and its final DEF is still 393e5e53... after the change to ``flow/pdn.tcl``,
so its one edge over stays an open item of jade, with the same cause and the
same cure at hand.

Sign-off of the new layout
--------------------------

``g-whole-2`` is ``signoff run signoff/jade_1100.toml -j 8 --record`` on the
layout of commit 706e34c (final DEF SHA-256 da889757...). It gave SIGNOFF PASS
with 29 checks in 32 minutes::

    PASS  frozen       3 of 3 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 1920 s
    SIGNOFF PASS jade_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``g-whole-1`` (cf3b399)
     - ``g-whole-2`` (706e34c)
   * - Global-route overflow after repair (flow)
     - 11 edges
     - 0
   * - Setup slack at SS, func
     - +26.4 ps
     - +19.3 ps
   * - Setup slack at SS, shift
     - +532.3 ps
     - +576.2 ps
   * - Hold slack at FF, at SS
     - +8.6 ps, +26.2 ps
     - +8.6 ps, +24.6 ps
   * - Power at SS
     - 107.9 mW
     - 108.0 mW
   * - Static drop, VDD and VSS
     - 2.26%, 2.14%
     - 2.43%, 2.19%
   * - Cell area, final cells, SLVT final
     - 19,052 um2, 120,666, 18.1%
     - 19,064 um2, 121,954, 20.1%
   * - Wire length
     - 711,730 um
     - 706,030 um
   * - ``core_clk`` skew at SS (registers), mean insertion
     - 30.3 ps, 206.0 ps
     - 26.7 ps, 199.7 ps
   * - DRC markers in the rules that stock blocks break too, per run
     - 70,145 to 75,786
     - 62,894 to 64,948 (first two seeds)

The worst setup path is still inside engine 0 (``u_lane.stage_y[211]`` to
``write_data1[16]``), and the new figure is 7.1 ps under the old one, within
the spread that a new placement gives; the flow read +18.4 ps before and
+13.1 ps after. The drop on ``VDD`` rose by 0.17 points, still worst at
``u_bank5``, because the rails reach each M5 strap through narrower pads. The
views of the new layout (``make LEVEL=jade_1100 views check-views``, run
``g-views-2``) time eleven of the twelve corner and mode pairs within 0.1 ps
of ``g-whole-2``. Hold at FF in shift reads 7.4 ps there, on the path from
``scan_in[0]`` to the stream input's skid register, against sign-off's worst
of 8.6 ps in that mode, inside the check's 2 ps. We did not find why the two
timers differ on that input path.

Flat timing of the new layout
-----------------------------

``make LEVEL=jade_1100 flat-top`` (run ``g-flat-top-2``, 38 minutes beside
other runs) timed four copies of the new views at a small top::

    corner mode  check paths                    alone      flat    loss
    ss     func  setup register to register    19.251    19.251   0.000
    ss     func  hold  register to register    24.557    24.557   0.000
    ff     func  hold  register to register     9.287     9.287   0.000
    ff     func  hold  every endpoint           8.382    -3.353  11.735
    ff     shift hold  register to register     9.447     9.447   0.000
    ff     shift hold  every endpoint           7.560    -0.011   7.571

As for the first layout, nothing is lost register to register. The worst
input path (``ahb_hwdata[19]`` at FF in func) reads -3.4 ps at the top, for the
reason record 'Release 1.2: both levels' gives: the top netlist has no wire
from the top's port to the copy's pin. ``make flat-top-negative`` (run
``flat-top-negative``, on jade's views) was run as a make target for the
first time and failed on the copy left without parasitics, as it must.

DRC over every window
---------------------

The new layout has a new GDS (SHA-256 8708b594...), so every window had to be
judged again. Sign-off's deck checks 59 of the die's 294 windows a run, drawn
from the seed with a weight on the signal wires in each window (record 'DRC
over the whole die'). As there, we computed that draw from the final DEF for
seeds 1 to 100,000 before running any, and picked by greedy cover the 13
seeds that reach the windows which ``g-whole-2`` leaves. Each ran as
``signoff run signoff/jade_1100.toml --only drc --seed N -j 3 --out
build/signoff-1100-drc2-sN``, two or three at a time, 14 to 16 minutes each.
The windows judged are read from each run's own clipped GDS files by
``scripts/drc_windows.py``, and every run gained as many new windows as the
computed draw foretold.

.. list-table::
   :header-rows: 1

   * - Run
     - New windows
     - Judged so far
     - Markers in the rules that stock blocks break too (not judged)
   * - ``g-whole-2`` (default seed)
     - 59
     - 59
     - 62,899 in 10 rules
   * - ``drc-s3360``, ``drc-s14750``, ``drc-s6806``
     - 56, 47, 36
     - 198
     - 62,894 to 65,563
   * - ``drc-s17846``, ``drc-s29277``, ``drc-s8797``
     - 29, 21, 14
     - 262
     - 62,110 to 63,575
   * - ``drc-s9020``, ``drc-s46230``, ``drc-s1483``
     - 10, 7, 4
     - 283
     - 63,005 to 66,508
   * - ``drc-s11411``, ``drc-s47680``, ``drc-s77423``, ``drc-s53405``
     - 3, 3, 3, 2
     - 294
     - 62,690 to 64,057

Every run passed its three items (GDS wires, GDS cells, the deck's 258
rules), so no window holds a marker in a judged rule::

    drc-s53405: 59 windows, 2 new, 294 judged so far
    294 of 294 windows judged, 0 never drawn

One clip of ``g-whole-2``, over the north-west input buffer, held no layer
that fills a window, and the map script stopped on it. The script now takes
such a clip's column and row from the straps that cross it, leaving out the
tap cell that sign-off adds from outside the window. A clip with only a tap
cell in it still fails.

Before the grid changed, three more seeds ran on the first layout
(``drc-s6110``, ``drc-s611`` and ``drc-s1870``, all passed). They are not
counted, because that GDS is no longer the grade's. Three more were stopped
when the GDS was rebuilt under them, and their folders were deleted.

What was not checked
--------------------

- jade's grid is unchanged, so its one overflowing edge stays. We did not
  try the grade's settings on jade, whose layout is released and would have
  to be signed off again.
- The 10 to 14 rules that stock blocks break too are counted and not judged,
  as for jade. No run read the die in one piece.
- We did not print the global router's capacity on the edges between the
  strap columns, so the effect of the stacks is shown by the diagnosis with
  the vias deleted and by the trials, not by a capacity map.
- The grade's IR drop rose from 2.26% to 2.43%; we did not trace which pads
  carry the extra drop.

Clean run
---------

``clean-5`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` from a
clean clone of commit e5072ab, with an empty build folder and HOME. jade's
half passed in 72 minutes (SIGNOFF PASS, 29 checks, 20 negative cases, final
DEF 393e5e53...). The grade's half then stopped in its view extraction,
because the machine's disk had filled with the trials' build folders::

    Error: close for /work/clean5/build/jade_1100/views/work/final.odb failed: basic_ios::clear: iostream error

We deleted the trials' folders, deleted the clone's half-written views, and
resumed the clone with ``SIGNOFF_LEVELS=jade_1100``. It passed in 53 minutes:
every own check, and SIGNOFF PASS with the release bars and 30 checks, the
record among them. Its figures equal ``g-whole-2``'s and its final DEF is
da889757.... The two GDS files differ from the main build's only in the
header's time stamp (same size, first difference at byte 18 or 20).
