Cell and area growth from synthesis to the final layout
=======================================================

The synthesized netlist has 107,538 cells and 16,261.6 um2 of cells, which
with the ten macros (2,221.6 um2) fill 65.9% of the core of the 3:2 outline
(28,030.6 um2). The layout of that outline before the fix below, flow run ``o2`` (commit
26932b1), has 126,770 cells without fill and decap, or 123,029 without the 3,741 tap
and end cells, and fills 76.8% of the core. Run ``whole-3`` had 122,065 cells
on the same count (taps left out) and 76.5%.

The split comes from ``make report-cell-growth`` (``scripts/cell_growth.tcl``,
5 s with THREADS=4), run on a copy of that build. It reads the synthesized
netlist and the five saved databases, matches the synthesized instances by
name and compares their masters, so that sizing, Vt swaps and the scan swap
show as area and not as new cells. New cells are classed by the names that
the flow's commands give them (``clkbuf_``, ``hold``, ``rebuffer``,
``remap``, ``load_slew``, ``input``, ``output``, ``TAP_``, ``PHY_EDGE_ROW``)
and tie cells by their masters. The classes must account for every cell and
every square micron at each stage, and unclassified cells may take at most 1%
of the growth, or the report fails.

Growth by class
---------------

The two tables below are of run ``o2``, before the fix.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells added
     - Cells removed
     - Area (um2)
     - Share of the area growth
     - Points of utilization
   * - scan (20,972 flops swapped to SDFHx1)
     - 0
     - 0
     - 1,528.9
     - 50.4%
     - 5.45
   * - hold buffers
     - 7,933
     - 0
     - 607.3
     - 20.0%
     - 2.17
   * - design repair
     - 4,840
     - 468
     - 340.1
     - 11.2%
     - 1.21
   * - clock tree
     - 1,543
     - 0
     - 204.3
     - 6.7%
     - 0.73
   * - setup repair
     - 1,221
     - 257
     - 204.0
     - 6.7%
     - 0.73
   * - tap and end cells
     - 3,741
     - 0
     - 109.1
     - 3.6%
     - 0.39
   * - port buffers
     - 250
     - 0
     - 20.3
     - 0.7%
     - 0.07
   * - tie cells
     - 431
     - 2
     - 18.8
     - 0.6%
     - 0.07
   * - antenna diodes, others
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 19,232 net
     -
     - 3,032.7
     - 100%
     - 10.82

Setup repair includes the resizing and Vt swaps of 17,600 synthesized cells
(+90.3 um2) and the logic that it rebuilt. Each scan flop is five sites wider
than the flop that it replaces (0.073 um2), so the swap alone takes half of
the growth. The design repair row is mostly the buffering that timing-driven
global placement keeps, after the 468 synthesized buffers and inverters
removed ahead of it (a net 5,604 cells and 395.9 um2 at placement). These
cells carry the name ``rebuffer`` too, and are told apart from timing repair
by the stage in which they first appear. Timing repair removes 1,240 of them
again at the clock tree stage.

Growth by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Added area (um2)
     - Utilization
     - Main additions
   * - synthesis
     - 107,538
     - 16,261.6
     -
     - 65.9%
     -
   * - floorplan
     - 111,742
     - 17,978.4
     - +1,716.8
     - 72.1%
     - scan swap, taps, ties, early setup repair
   * - placement
     - 117,484
     - 18,379.6
     - +401.2
     - 73.5%
     - design repair, port buffers
   * - clock tree
     - 124,639
     - 19,142.8
     - +763.2
     - 76.2%
     - 5,810 hold buffers, 1,543 tree buffers
   * - routing
     - 126,770
     - 19,294.4
     - +151.6
     - 76.8%
     - 2,123 hold buffers
   * - final
     - 126,770
     - 19,294.4
     - 0
     - 76.8%
     -

Against the plan
----------------

The block plan's Floorplan section allowed 10 to 15 points for scan flops,
hold buffers on the macros' 980 signal inputs, the clock tree and repair. The
specification's Floorplan section gives 8 to 12. The measured 10.8 points
(10.4 without the taps, which neither lists) fall inside both. One class is
far off its plan, though. The plan expected about one hold buffer for each of
the 980 macro inputs, roughly 75 um2 or 0.3 points at the mean hold buffer of
0.077 um2. The layout has 7,933 hold buffers (2.17 points), eight times that.
The report follows each buffer to the pins that it pads::

    hold buffers in 6_final by the pins they pad
       5476  scan input
       2105  macro input
        263  register data

    scan links in 6_final by clock leaf
       8079 links on one leaf        0 padded,      0 hold buffers
      11883 links on two leaves   4922 padded,   5412 hold buffers
       1010 scan inputs driven by other cells, not traced

The macro inputs take about two buffers each, close to the plan. The excess
is on the scan shift paths, which go from one flop's QN straight to the next
flop's SI with no logic between them. ``flow/scan_stitch.tcl`` orders the
chains by location after the first global placement, before the tree exists,
so 11,883 of the 19,962 links join flops under different leaf buffers (1,352
leaves for both clocks). Not one link under a single leaf needed a buffer,
while 41% of the links across leaves did, because such a link sees the skew
between two leaves (19.2 ps across the core_clk tree at the tree stage) on a
path with no logic. Hold repair runs with the 10 ps margin of
``HOLD_SLACK_MARGIN`` at the clock tree and global routing, and with 5 ps
after routing, so these paths are padded beyond the 8 ps hold uncertainty of
the constraints. The margin's own share was not measured.

Fix: chains reordered by clock leaf
-----------------------------------

The chains are now ordered again once the tree is built
(``flow/scan_reorder.tcl``, sourced by the clock tree's hook before its timing
repair). Each chain keeps its flops, its ends and its length, and visits the
flops under one leaf one after another, in the order in which the old chain
first met each leaf. The old last flop stays last, since the stitch chose it
not to be a synchroniser's first stage. Buffers and inverter pairs that only
served the old links are removed (34 of them). ``make check-scan`` passes on
the result. The chains now step between leaves 1,957 times instead of 11,883.

Flow run ``o3`` (commit 7c791da) rebuilt the layout with the reorder. The
report on it::

    hold buffers in 6_final by the pins they pad
       2217  macro input
        596  scan input
        256  register data

    scan links in 6_final by clock leaf
      18672 links on one leaf        0 padded,      0 hold buffers
       1905 links on two leaves    524 padded,    549 hold buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``o2``
     - Run ``o3``
   * - Hold buffers (area)
     - 7,933 (607.3 um2)
     - 3,163 (267.2 um2)
   * - Hold buffers on scan inputs
     - 5,476
     - 596
   * - Cells without fill, decap and taps
     - 123,029
     - 118,392
   * - Area growth from synthesis
     - 3,032.7 um2, 10.8 points
     - 2,734.2 um2, 9.75 points
   * - Final utilization
     - 76.8%
     - 75.7%
   * - Global route after repair (flow)
     - 1 edge over by 1 track
     - 1 edge over by 1 track
   * - Setup at SS (flow's extraction)
     - +47.8 ps
     - +51.8 ps

Hold buffers are now 0.95 points, of which the macro inputs take about two
buffers an input, as before. The 10 ps hold margin of the flow was left as it
is.

Scan enable
-----------

The scan enable tree that ``flow/scan_stitch.tcl`` builds (four levels of
``scan_en_tree_`` buffers) does not reach the layout. It is removed with the
synthesized buffers at the start of global placement, and repair rebuilds the
net. In the final layout the net carries 1,047 buffers and inverters
(160.9 um2), 497 of them from the placement's repair and 549 from timing
repair, counted in those classes above. If the designed tree is wanted, its
buffers need to be kept from removal.

Not checked
-----------

- The hold buffers are followed through at most six logic levels. 74 of them
  reach logic beyond that depth, 28 with no other target. The 1,010
  scan inputs that a repair buffer or inverter drives were not traced to their
  launching flop.
- The stage tally nets each class, so the 1,240 design repair cells that
  timing repair removes at the clock tree stage show as a fall in design
  repair, not as setup repair.
- The whole ``tests/checks/negative.sh`` was not run. Its two new cases were
  run alone on the copy of the build, and both failed as they should::

      failed as it should  growth-unclassified: ERROR cell growth: 2_floorplan has 85830 unclassified cells (10035.85 um2), over 1.0% of the growth
      failed as it should  growth-missing-stage: ERROR cell growth: missing .../growth_results/5_route.odb

  The first feeds a synthesized netlist in which every instance is renamed,
  and the second leaves out the routed database.
