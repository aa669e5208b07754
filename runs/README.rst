Runs
====

Every run that reached a stage worth recording, in order. Slack is at SS in
func (setup) and at FF (hold), from sign-off where sign-off ran and from the
flow's own report otherwise (marked "flow"). Overflow is the global router's
final count, DRC the detailed router's. Area is the placed cell area without
fill, macros included. A record (``.rst`` in this folder) explains each run
that decided something.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 8 8 10 24

   * - Run
     - Tree
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record, note
   * - synth-e1/e2/e3
     - working tree at 07:02
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``001-engine-count.rst``: 77,911, 107,599 and 138,162 cells for one,
       two and three engines; two chosen
   * - route-1
     - working tree at 07:30
     - GDS
     - -46.6
     - -9.2
     - +7.7
     - 21
     - 0
     - 19,347
     - ``002-first-route.rst``: covariance lane stage short; 124 clock pins
       over the 60 ps slew limit
   * - grid-2
     - working tree at 07:45
     - GDS
     - 
     - 
     - 
     - 119
     - 0
     - 
     - ``003-power-grid.rst``: flow's drop estimate 160 mV to 40.5 mV with
       denser straps
   * - route-4
     - working tree at 08:03
     - GDS
     - +17.9
     - 0
     - +8.5
     - 119
     - 0
     - 
     - macro clock buffers; sign-off slack, electrical and clocks pass
   * - whole-1
     - 1859e79 with the output unit's later edits
     - GDS, whole sign-off
     - +23.3
     - 0
     - +8.3
     - 
     - 0
     - 19,290
     - ``004-whole-signoff.rst``: DRC, LVS, slack, clocks pass; a cell and a
       wire of one name stopped the netlist checks
   * - place-5
     - 651c311
     - placement
     - -69.2 (flow, ideal clocks, before repair)
     - -7.4
     - 
     - 
     - 
     - 
     - ``005-placed-timing.rst``: angle units' double-step stages
   * - whole-2
     - 651c311
     - GDS, whole sign-off
     - +23.8
     - 0
     - +7.7
     - 
     - 0
     - 19,100
     - ``006-signoff-whole-2.rst``: all pass but structure and crossings,
       both listed since; IR 2.19%
   * - negative-1
     - 2a53977
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``007-own-checks-eco.rst``: each of 7 own checks failed on its bad
       input; the read-port report no longer skips a missing port
   * - eco-1
     - working tree at 15:00 (905693d layout)
     - ECO, routed
     - +23.0 (flow, sign-off parasitics)
     - 0
     - +7.8
     - 
     - 0
     - 
     - ``007-own-checks-eco.rst``: unconditional repair padded hold, 723
       buffers; edits changed to repair only a failing check
   * - eco-2
     - 06ad89d (905693d layout)
     - ECO, routed
     - +23.0 before, +18.8 after (flow)
     - 0
     - +7.8 before, +8.0 after
     - 
     - 0
     - 
     - ``007-own-checks-eco.rst``: nothing failed its margin, no edit
   * - eco-3
     - 06ad89d, hold margin 15 ps (trial)
     - ECO, routed
     - +19.1 after (flow)
     - 0
     - +15.3 after
     - 
     - 0
     - 
     - ``007-own-checks-eco.rst``: 5,557 cells added, routed clean; not the
       sign-off layout
   * - whole-3
     - layout of 905693d, checks of 806af55
     - GDS, whole sign-off
     - +23.8
     - 0
     - +7.7
     - 5 edges, 5 tracks (flow, after repair)
     - 0
     - 19,100
     - ``008-signoff-whole-3.rst``: SIGNOFF PASS, 28 checks; IR 2.19%,
       103.7 mW; five mutants survive
   * - mutant-re
     - 806af55, scratch copy with read_enable tied to 1 in both engines
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``008-signoff-whole-3.rst``: all 8 runs pass; the enable is power only
   * - ci-1
     - a0ec8cf, clean clone, empty HOME
     - CI (``.ci/run``) to GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - passed in 36 minutes: tests, function and layout groups, early run,
       equivalence; the final DEF's SHA-256 (530bfa11...) equals that of the
       layout signed off in ``whole-3``, so the sign-off layout rebuilds from
       committed files
   * - o1
     - 536c770 (3:2 die)
     - GDS, sign-off layout groups
     - +20.1
     - 0
     - +7.9
     - 12 edges, 12 tracks (flow, after repair)
     - 0
     - 19,155
     - ``011-outline-closure.rst``: every layout group passes; global route
       over capacity round engine 1's register file
   * - o2
     - 26932b1 (congestion target 0.95)
     - GDS, sign-off layout groups
     - +22.6
     - 0
     - +9.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 19,185
     - ``011-outline-closure.rst``; ``010-cell-growth.rst``: 7,933 hold
       buffers, 5,476 on scan links across clock leaves
   * - rc-0.92, pins-east
     - trials on 26932b1
     - GDS, placement
     - +52.0 (flow)
     - 0
     - 
     - 2 edges (rc-0.92)
     - 0
     - 
     - ``011-outline-closure.rst``: a lower target gained nothing; result
       pins in the middle of the east edge did not move the output unit
   * - o3
     - 7c791da (scan reorder by clock leaf)
     - GDS, sign-off layout groups
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 18,887
     - ``010-cell-growth.rst``: hold buffers 3,163, utilization 75.7%;
       ``make check-scan`` and crossings pass
   * - mutants-4
     - working tree of 0ed6b3b (tests only)
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``009-mutant-survivors.rst``: 28 of 30, 18 of 20 (draw shifted);
       99 and 27 caught by the unit benches, 92 proven, 17 and 109 open
   * - negative-2
     - layout of o3, 7e9efa2
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``make check-negative``: all 16 own checks fail on their bad input,
       the die aspect, six bad views and two bad growth inputs included
   * - whole-4
     - layout of ad6dafb
     - GDS, whole sign-off
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 18,887
     - ``011-outline-closure.rst``: SIGNOFF PASS, 28 checks, with
       ``--record``; die 28,774 um2, aspect 1.4998; IR 2.18%, 104.2 mW
   * - drc-s2 to drc-s6
     - layout of ad6dafb
     - DRC group, seeds 2 to 6
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``011-outline-closure.rst``: each passes; with whole-4, 204 of the
       294 windows drawn
   * - ci-2
     - fdab285, clean clone, empty HOME
     - CI (``.ci/run``) to GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - passed in 43 minutes, ``make check-negative`` (16 checks, views
       included) now among its steps; the final DEF's SHA-256 (393e5e53...)
       equals that of the layout of ``whole-4``
   * - clean-2
     - d1416ad, clean clone, empty build folder and HOME
     - ``make signoff`` from synthesis
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 18,887
     - ``011-outline-closure.rst``: SIGNOFF PASS, 29 checks (record
       included), all own checks and the views' check pass, 69 minutes;
       figures equal those of ``whole-4``
   * - release-1
     - layout of ad6dafb, f2e0d27
     - ``--release``
     - 
     - 
     - 
     - 
     - 
     - 
     - killed by the kernel for lack of memory after 39 minutes, while
       ``clean-2`` and ``ci-2`` ran beside it; no verdict
   * - release-2
     - layout of ad6dafb, 2f4a204
     - ``--release``, -j 8, alone on the machine
     - +21.6
     - 0
     - +8.9
     - 
     - 0
     - 18,887
     - SIGNOFF PASS, 29 checks with the release bars and nothing open,
       39 minutes; the release 1.0 run
   * - views-1.1
     - layout of ad6dafb, dc50698 and 432e910
     - hand-off views and ``make check-views``
     - +21.6
     - 
     - +8.9
     - 
     - 
     - 
     - ``012-views-agree.rst``: parasitics and models in sign-off's
       extraction and timer; all twelve worst slacks equal sign-off's to
       0.1 ps; release 1.0's parasitics give +16.5 ps and fail the check
   * - formal-2
     - 0b6e688
     - ``make formal``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``013-mutants-decided.rst``: 11 steps pass in 53 s; mutants 17 and 109
       proven equivalent; 27 and 99 not visible at the ports
   * - drc-s109023 to drc-s98
     - layout of ad6dafb
     - DRC group, ten further seeds
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``014-drc-whole-die.rst``: each passes; with whole-4 and seeds 2 to 6,
       all 294 windows judged
   * - negative-3
     - 432e910
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``make check-negative``: all 18 own checks fail on their bad input,
       the views' slack against sign-off and the models' minimum period
       included, 11 minutes
   * - whole-5
     - layout of ad6dafb, 61a9c8a
     - GDS, whole sign-off, -j 8
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 18,887
     - SIGNOFF PASS, 28 checks, with ``--record``, 32 minutes; every figure
       of ``runs/signoff.csv`` unchanged from ``whole-4``; mutants 28 of 30,
       17 of 20 in control, the same five survivors; its DRC draw is
       ``whole-4``'s 59 windows; the release 1.1 record run
   * - release-3
     - layout of ad6dafb, 61a9c8a
     - ``--release``, -j 8
     - +21.6
     - 0
     - +8.9
     - 
     - 0
     - 18,887
     - SIGNOFF PASS, 29 checks with the release bars and nothing open,
       32 minutes; the release 1.1 run
   * - ci-3
     - 61a9c8a, clean clone, empty HOME
     - CI (``.ci/run``)
     - 
     - 
     - 
     - 
     - 
     - 
     - tests, sign-off's function groups, the flow to GDS, the floorplan
       checks, ``make check-negative`` (18 checks) and ``make formal`` passed
       in 53 minutes; then stopped by our memory guard while
       ``release-3`` ran beside it, in sign-off's layout groups (killed,
       no verdict); those last steps were run again as ``ci-3-tail``
   * - ci-3-tail
     - 61a9c8a, the clone of ``ci-3``, empty HOME
     - the rest of ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 
     - sign-off's early run and layout groups (8 passed) and the
       equivalence check passed in 23 minutes; the clone's final DEF has
       the release layout's SHA-256 (393e5e53...)
   * - clean-3
     - f2735ed, clean clone, empty build folder and HOME
     - ``make signoff`` from synthesis
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow, after repair)
     - 0
     - 18,887
     - SIGNOFF PASS, 28 checks (lock not applicable in the clone, record
       passed), every own check passed (views' slack, 18 negative cases,
       proofs), 89 minutes; figures equal those of ``whole-5``, final DEF
       SHA-256 393e5e53...
   * - ``g-first``
     - whole-5's layout
     - timing at 909 ps
     - -21.4
     -
     - +27.7 (SS)
     -
     -
     -
     - ``015-grade-closure.rst``: 259 failing endpoints, all inside units
       (angle stages, lanes, output CORDIC)
   * - ``g-high``
     - daead10, mapping effort high
     - placement
     - -78.7 (flow)
     - -14.8
     -
     -
     -
     -
     - synthesis traded speed for area; dropped
   * - ``g-a1``
     - daead10
     - GDS
     - +17.9 (flow)
     - 0
     - +7.4 (flow)
     - 15 edges, 1 track
     - 0
     -
     - the grade's first layout, synthesis at 909 ps
   * - ``g-a1-timing``
     - daead10, layout of ``g-a1``
     - sign-off timing and frozen
     - +24.8
     - 0
     - +7.1
     -
     -
     -
     - ``--only timing,frozen``: 9 checks passed, 17 minutes
   * - ``g-clk``
     - cf3b399
     - GDS
     - +18.4 (flow)
     - 0
     - +7.1 (flow)
     - 11 edges, 1 track
     - 0
     - 19,052
     - BUFx12f memory clock buffers; kept (final DEF SHA-256
       b4d441e3...)
   * - ``g-out``
     - cf3b399 with the output unit's region
     - placement
     - -121.7 (flow)
     - -15.4
     -
     -
     -
     -
     - output unit on the east edge; dropped
   * - ``g-rc90``
     - cf3b399 with a congestion target of 0.90
     - GDS
     - +15.1 (flow)
     - 0
     - +8.3 (flow)
     - 10 edges, 1 track
     - 0
     -
     - overflow at the same place; dropped
   * - ``g-pad``
     - cf3b399 with padding on OA331 and OA332
     - GDS
     - -1.5 after the tree (flow)
     -
     -
     - 9 edges, 1 track
     -
     -
     - dropped
   * - ``g-whole-1``
     - 3ffba14 (layout of cf3b399)
     - sign-off, ``--record``
     - +26.4
     - 0
     - +8.6
     - 11 edges, 1 track (flow)
     - 0
     - 19,052
     - SIGNOFF PASS ``jade_1100``, 29 checks, 35 minutes; 107.9 mW,
       IR 2.26% / 2.14%
   * - ``g-views``
     - facaeaf (layout of cf3b399)
     - ``make LEVEL=jade_1100 check-views``
     -
     -
     -
     -
     -
     -
     - all twelve corner and mode figures equal ``g-whole-1``'s to 0.1 ps
   * - ``whole-6``
     - b7d4b23 (layout of ad6dafb)
     - sign-off, ``--record``
     - +21.6
     - 0
     - +8.9
     - 1 edge, 1 track (flow)
     - 0
     - 18,887
     - SIGNOFF PASS ``jade``, 28 checks, 38 minutes; every figure of
       ``runs/signoff.csv`` unchanged
   * - ``clean-4``
     - b7d4b23, clean clone, empty build folder and HOME
     - ``make signoff SIGNOFF_FLAGS=--release`` from synthesis, both levels
     - +21.6 / +26.4
     - 0
     - +8.9 / +8.6
     - 1 edge / 11 edges, 1 track (flow)
     - 0
     - 18,887 / 19,052
     - SIGNOFF PASS with the release bars for ``jade`` (29 checks) and
       ``jade_1100`` (30 checks, record included), every own check passed,
       167 minutes; final DEFs 393e5e53... and b4d441e3...
   * - ``flat-top``
     - 73b5cd7 (jade's views)
     - flat timing of four copies
     - +21.7
     - 
     - +8.9 (copies), -4.1 (input port)
     - 
     - 
     - 
     - ``016-release-1-2.rst``: no loss register to register in any corner
       or mode; input port paths lose their pin wire at the top
   * - ``drc-s2`` to ``drc-s15`` (grade)
     - facaeaf (layout of cf3b399)
     - drc group, seeds 2 to 15
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``016-release-1-2.rst``: 266 of 294 windows judged, all clean
   * - ``g-flat-top``
     - 73b5cd7 (the grade's views)
     - flat timing of four copies
     - +26.4
     - 
     - +9.2 (copies), -3.2 (input port)
     - 
     - 
     - 
     - ``016-release-1-2.rst``: no loss register to register in any corner
       or mode
   * - ``g-p1`` to ``g-p5``
     - d7bcf90 with padding (``g-p1`` to ``g-p4``) or M5 straps at 5.4 um (``g-p5``)
     - GDS
     - +11.5 to +22.1 (flow)
     - 0
     - +6.9 to +9.4 (flow)
     - 5 to 17 edges, 1 track
     - 0
     -
     - ``017-strap-columns.rst``: the overflow moves along the strap columns; dropped
   * - ``g-p6`` to ``g-p8``
     - d7bcf90 with rail via stacks on track (``g-p6``), at minimum width (``g-p7``), with padding (``g-p8``)
     - GDS
     - +10.7 to +15.2 (flow)
     - 0
     - +8.5 to +8.9 (flow)
     - 6, 1 and 1 edges
     - 0
     -
     - ``017-strap-columns.rst``: narrow stacks take 11 edges to 1; dropped
   * - ``g-p10``
     - ``g-p7`` with the M5 straps moved half a pitch
     - GDS
     - +13.1 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - 19,064
     - ``017-strap-columns.rst``: no overflow after repair; kept (commit 706e34c)
   * - ``g-whole-2``
     - 706e34c (layout of 706e34c)
     - sign-off, ``--record``
     - +19.3
     - 0
     - +8.6
     - 0 (flow)
     - 0
     - 19,064
     - ``017-strap-columns.rst``: SIGNOFF PASS, 29 checks, 32 minutes; 108.0 mW, drop 2.43% and 2.19%
   * - ``g-views-2``
     - e5072ab
     - ``make LEVEL=jade_1100 views check-views``
     - +19.3
     -
     - +8.6 (+7.4 in shift)
     -
     -
     -
     - eleven of twelve figures equal ``g-whole-2``'s within 0.1 ps; hold at FF in shift 1.2 ps under sign-off's
   * - ``regs-latency``
     - 82a66ba
     - register block bench
     -
     -
     -
     -
     -
     -
     - every event within 35 core cycles: worst 34.0 (0.909 ns) and 27.5 (0.952 ns); fails at a limit of 33
   * - ``flat-top-negative``
     - d7bcf90 (jade's views)
     - ``make flat-top-negative``
     -
     -
     -
     -
     -
     -
     - copy ``u_jade1``'s parasitics read twice and ``u_jade2`` left without: the annotation check fails, as it must (6 minutes after the views)
   * - ``g-flat-top-2``
     - e5072ab (the grade's views)
     - flat timing of four copies
     - +19.3
     -
     - +9.3 (copies), -3.4 (input port)
     -
     -
     -
     - ``017-strap-columns.rst``: no loss register to register in any corner
       or mode
   * - ``drc-s3360`` to ``drc-s53405`` (grade)
     - e5072ab (layout of 706e34c)
     - drc group, 13 seeds chosen by cover
     -
     -
     -
     -
     - 0
     -
     - ``017-strap-columns.rst``: with ``g-whole-2``, 294 of 294 windows
       judged, all clean
   * - ``clean-5``
     - e5072ab, clean clone
     - ``make signoff``, release bars
     - +21.6 / +19.3
     - 0
     - +8.9 / +8.6
     - 1 edge / 0 (flow)
     - 0
     - 18,887 / 19,064
     - SIGNOFF PASS for ``jade`` (29 checks) and ``jade_1100`` (30 checks),
       every own check passed; the grade's half resumed in the same clone
       after the disk filled (72 and 53 minutes); final DEFs 393e5e53... and
       da889757...
   * - ``ci-6``
     - b07de4d, clean clone
     - ``.ci/run`` with an empty HOME
     -
     -
     -
     -
     -
     -
     - every step passed in 80 minutes, both flows through detailed routing
   * - ``base1``
     - working tree (base with spares, first try)
     - placement
     -
     -
     -
     -
     -
     -
     - ``018-spare-base.rst``: spliced spares forked 8 chains where links ran
       through inverter pairs; the tree stage stopped in the chain reorder
   * - ``base1-slack``
     - working tree (base with spares)
     - GDS, ``--only slack,electrical``
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     -
     - ``018-spare-base.rst``: 42 of 42 slack items passed
   * - ``base-whole2``
     - cdfc07f
     - sign-off, ``--record``
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     - 18,970
     - ``018-spare-base.rst``: SIGNOFF PASS, 28 checks; the first whole run
       on the base was stopped once sign-off's equivalence could not read
       tie nets named like their cells
   * - ``eco1`` to ``eco3``
     - working tree
     - ECO, equivalence
     -
     -
     -
     -
     - 0
     -
     - ``019-eco1.rst``: equivalence found the reset's polarity wrong in the
       first mapping; the mended mapping left the check undecided
   * - ``eco1-quick``
     - working tree
     - ECO, ``--only slack,electrical,frozen,routing``
     - +18.6
     - 0
     - +10.0
     -
     - 0
     -
     - ``019-eco1.rst``: electrical failed, ``ahb_hwdata[3]`` met logic with
       no buffer; mended with a spare BUFx4
   * - ``eco-whole1``
     - 257a9cb
     - sign-off, ``--record``
     - +18.6
     - 0
     - +10.0
     -
     - 0
     - 18,970
     - ``019-eco1.rst``: SIGNOFF PASS, 29 checks; frozen: 0 cells added,
       removed, moved or resized, 54 nets rerouted
   * - ``g-frozen-base``
     - 22a91dd
     - sign-off, ``--only frozen`` (grade)
     -
     -
     -
     -
     -
     -
     - ``018-spare-base.rst``: the grade's pins, pin order and outline equal
       the new base's (3 of 3)
   * - ``base-views``
     - 22a91dd
     - ``make views check-views``
     - +18.6
     -
     - +10.0
     -
     -
     -
     - ``019-eco1.rst``: all twelve corner and mode figures equal
       ``base-whole2``'s within 0.1 ps
   * - ``eco-views``
     - 22a91dd
     - ``make LEVEL=jade_eco1 views check-views``
     - +18.6
     -
     - +10.0
     -
     -
     -
     - ``019-eco1.rst``: all twelve figures equal ``eco-whole1``'s within
       0.1 ps; the views' check and sign-off pick different reference
       registers for the port budgets, which set the grade's 1.2 ps
   * - ``drc-e599``, ``drc-e188``, ``drc-e24``
     - 257a9cb
     - ``jade_eco1`` drc group, 3 seeds chosen by cover
     -
     -
     -
     -
     - 0
     -
     - ``019-eco1.rst``: with ``eco-whole1``, all 25 windows that the
       changed nets cross judged, clean
   * - ``drc-s14123`` to ``drc-s98`` (base)
     - cdfc07f
     - ``jade`` drc group, 15 seeds chosen by cover
     -
     -
     -
     -
     - 0
     -
     - ``018-spare-base.rst``: with ``base-whole2``, 294 of 294 windows
       judged, all clean
   * - ``clean-6``
     - 5998722, clean clone
     - ``make signoff``, release bars
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     - 18,970
     - jade's half: every own check passed (32 negative cases) and SIGNOFF
       PASS with the release bars (28 checks), final DEF da4f33a0...; the
       ECO's sign-off was killed by the out-of-memory killer while CI and
       another sign-off shared the machine (its own checks had passed)
   * - ``clean-6b``
     - the same clone
     - ``make signoff SIGNOFF_LEVELS=jade_eco1``, release bars
     -
     -
     -
     -
     -
     -
     - every own check of the ECO passed again; its sign-off was killed by
       the out-of-memory killer beside a run of the grade's sign-off, which
       was stopped
   * - ``ci-7``
     - 5998722, clean clone
     - ``.ci/run`` with an empty HOME
     -
     -
     -
     -
     -
     -
     - every step passed in 159 minutes, the base, its ECO and the grade
       through detailed routing, with ``clean-6`` and fifteen DRC runs beside
       it
   * - ``clean-6c``
     - the same clone
     - ``signoff run signoff/jade_eco1.toml -j 8 --release``, alone
     - +18.6
     - 0
     - +10.0
     -
     - 0
     - 18,970
     - SIGNOFF PASS with the release bars, 29 checks, 31 minutes; final DEF
       3fe25efe..., figures equal to ``eco-whole1``'s
   * - ``eco-held1``
     - dd5dfcf
     - ``signoff run signoff/jade_eco1.toml -j 8 --record``
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     - 18,970
     - ``019-eco1.rst``: the changed nets routed alone with every other net
       held; SIGNOFF PASS, 29 checks, 27 minutes; frozen: 0 cells added,
       removed, moved or resized, 53 nets rerouted; final DEF b5b5fdc6...
   * - ``drc-eh599``, ``drc-eh188``, ``drc-eh24``
     - dd5dfcf
     - ``jade_eco1`` drc group, the 3 seeds of ``drc-e*``
     -
     -
     -
     -
     - 0
     -
     - ``019-eco1.rst``: with ``eco-held1``, all 25 windows that the changed
       nets cross judged, clean
   * - ``eco-views2``
     - dd5dfcf
     - ``make LEVEL=jade_eco1 views check-views``
     - +18.6
     -
     - +10.0
     -
     -
     -
     - ``019-eco1.rst``: all twelve figures equal ``eco-held1``'s within
       0.1 ps; clock-to-output 237.4 ps at SS, 132.7 ps at FF
   * - ``clean-8``
     - dd5dfcf, clean clone
     - ``make signoff SIGNOFF_FLAGS="--release --record"``
     -
     -
     -
     -
     -
     -
     - every own check of ``jade`` passed (33 negative cases, ``eco-net-moved``
       among them), then sign-off stopped with SIGNOFF ERROR: a release run
       may not write the record, so the two flags cannot share a run; run
       again as ``clean-9`` with the release bars alone
   * - ``g-whole-3``
     - 2a19a7f
     - ``signoff run signoff/jade_1100.toml -j 8 --record``
     - +19.3
     - 0
     - +8.6
     -
     - 0
     - 19,064
     - ``016-release-1-2.rst``: the grade's released layout (DEF
       da889757...) on this release's commit: SIGNOFF PASS, 29 checks, 28
       minutes; the recorded figures equal ``g-whole-2``'s (no row of
       ``runs/signoff.csv`` changed); frozen pins, pin order and outline
       against the new base unchanged
   * - ``clean-9``
     - 2a19a7f, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     - 18,970
     - jade's half passed: every own check (33 negative cases) and SIGNOFF
       PASS with the release bars (28 checks), final DEF da4f33a0...; the
       ECO built again to DEF b5b5fdc6... with the wiring check passing, and
       then its views' check failed, rightly: that commit still carried the
       figures of the first ECO layout in ``runs/signoff-slack-jade_eco1.csv``
       (written anew in fe9f30b). Run again as ``clean-10``
   * - ``clean-9g``
     - the same clone, pulled to 1a05eab
     - ``make signoff SIGNOFF_LEVELS=jade_1100``, release bars
     -
     -
     -
     -
     -
     -
     - the grade's own checks passed and its DEF matched the released
       SHA-256; sign-off was killed by the out-of-memory killer after 16 of
       its checks had passed (none failed), because it ran beside ``clean-10``'s sign-off
       of jade (each sign-off's main process held about 11 GB). Not run
       again; the grade's release bars come from ``clean-10``
   * - ``clean-10``
     - 1a05eab, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``, all three
       levels
     - +18.6
     - 0
     - +10.0
     - 0 (flow)
     - 0
     - 18,970
     - every own check of every level passed (33 negative cases) and SIGNOFF
       PASS with the release bars for ``jade`` (28 checks, DEF
       da4f33a0...), ``jade_eco1`` (29 checks, DEF b5b5fdc6..., 53 nets
       rerouted) and ``jade_1100`` (29 checks, DEF da889757..., setup +19.3
       ps, hold +8.6 ps); 174 minutes, 22 GB left in the build folder; the
       figures equal ``base-whole2``'s, ``eco-held1``'s and ``g-whole-3``'s
   * - ``lp-1``
     - 1308e50, memory clock gates
     - GDS
     - +24.4
     - 0
     - +6.3
     - 13 (flow)
     - 0
     - 
     - ``020-jade-lp.rst``: first layout of ``jade_lp``, jade's settings;
       107,844 cells synthesized; sign-off ``--only slack,electrical`` and
       ``--only power,goals`` (75.3 mW; goals erred for want of the other
       groups' figures)
   * - ``lp-pad1`` to ``lp-pad5``, ``lp-blk3``
     - working tree, trial settings
     - detailed route
     - (flow)
     - 
     - 
     - 1, 1, 3, 0, 4
     - 0
     - 
     - ``020-jade-lp.rst``: padding and a soft blockage against the
       overflow; ``lp-pad4`` left none
   * - ``lp-3``
     - 297842f, with the unit gates
     - GDS
     - +25.7
     - 0
     - +9.0
     - 5 (flow)
     - 0
     - 
     - ``020-jade-lp.rst``: 107,583 cells; sign-off ``--only
       slack,electrical,power``: 74.0 mW
   * - ``lp-t6`` to ``lp-t9``
     - working tree, trial settings
     - detailed route
     - (flow)
     - 
     - 
     - 4, 31, 2, 0
     - 0
     - 
     - ``020-jade-lp.rst``: a congestion target of 0.90 (``lp-t9``) left no
       edge over
   * - ``lp-whole1``
     - 892dd0c's layout (DEF 7b9f5f7e...)
     - sign-off, ``--record``
     - +23.6
     - 0
     - +9.0
     - 0 (flow)
     - 0
     - 19,077
     - ``020-jade-lp.rst``: SIGNOFF FAIL on structure alone (an allow entry
       for ``ahb_hwdata[3]``, which revision 1.1 reads); 73.3 mW, drop
       1.45%; mutants 6, 17, 27, 92, 99 survive
   * - ``rebuild-released``
     - working tree after 61aed56
     - GDS of ``jade``, ``jade_eco1``, ``jade_1100``
     - 
     - 
     - 
     - 
     - 
     - 
     - the three released levels rebuilt from emptied stage folders; each
       final DEF equal to its released SHA-256
   * - ``lp-whole2``
     - the same layout
     - sign-off, ``--record``
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped: the disk filled during the run (trial build folders), and
       power, ir, sdc, exceptions, clocks, constrained and drc could not
       run. Space was freed and the run started again as ``lp-whole3``
   * - ``lp-whole3``
     - 892dd0c's layout (DEF 7b9f5f7e...)
     - sign-off, ``--record``
     - +23.6
     - 0
     - +9.0
     - 0 (flow)
     - 0
     - 19,077
     - ``020-jade-lp.rst``: SIGNOFF PASS, 29 checks, 33 minutes; 73.3 mW on
       the workload (limit 80.0), drop 1.45% and 1.30%
   * - ``drc-lp-s29451`` and 10 more seeds
     - the same GDS
     - ``--only drc``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``020-jade-lp.rst``: with ``lp-whole3``, all 294 windows judged,
       clean
   * - ``lp-views``
     - 85e1dcf
     - views and their check
     - +23.6
     - 
     - +9.0
     - 
     - 
     - 
     - twelve figures equal to ``lp-whole3``'s within 0.1 ps after the check's
       shift session timed the registers behind gates (before: 26.2 ps hold
       at SS in shift against 22.4)
   * - ``lp-release1``
     - e0e4f88, working build
     - sign-off, ``--release``
     - +23.6
     - 0
     - +9.0
     - 
     - 0
     - 19,077
     - SIGNOFF PASS with the release bars, 30 checks, figures equal to
       ``lp-whole3``'s
   * - ``rel14-jade_eco1``
     - 3c6a5a4, working build
     - sign-off, ``--release``
     - +18.6
     - 0
     - +10.0
     - 
     - 0
     - 
     - SIGNOFF PASS with the release bars, 30 checks, figures equal to
       ``eco-held1``'s
   * - ``rel14-jade``
     - the same
     - sign-off, ``--release``
     - 
     - 
     - 
     - 
     - 
     - 
     - killed by the out-of-memory killer after 3 checks had passed, while
       the views of ``jade`` and ``jade_eco1`` were checked beside it; run
       again as ``rel14b-jade``
   * - ``views-check-14``
     - 85e1dcf
     - views and their check, ``jade`` and ``jade_eco1``
     - 
     - 
     - 
     - 
     - 
     - 
     - the new shift session: all twelve figures of each equal their
       sign-off runs' within 0.1 ps
   * - ``rel14-jade_1100``
     - 3c6a5a4, working build
     - sign-off, ``--release``
     - +19.3
     - 0
     - +8.6
     - 
     - 0
     - 
     - SIGNOFF PASS with the release bars, 30 checks, figures equal to
       ``g-whole-3``'s
   * - ``rel14b-jade``
     - 4441947, working build
     - sign-off, ``--release``
     - +18.6
     - 0
     - +10.0
     - 
     - 0
     - 
     - SIGNOFF PASS with the release bars, 29 checks, figures equal to
       ``base-whole2``'s

   * - ``g-views-14``
     - 17f4dcc, working build
     - views and their check, ``jade_1100``
     - 
     - 
     - 
     - 
     - 
     - 
     - the new shift session: eleven of twelve figures equal ``g-whole-2``'s
       within 0.2 ps; hold at FF in shift 7.4 ps against 8.6 ps on the
       ``scan_in[0]`` path, as in ``g-views-2``
   * - ``ci-14a``
     - 2bc8bc2, clean clone, empty HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 
     - passed in 145 minutes with ``clean-11`` beside it from its 38th
       minute; free disk 65 GB at the start and 25 GB at the end, build
       folder 27 GB
   * - ``clean-11``
     - 2bc8bc2, clean clone, empty build and HOME
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
     - +18.6
     - 0
     - +10.0
     - 
     - 0
     - 
     - ``jade``: every own check of the level, then SIGNOFF PASS with the
       release bars, 28 checks (the lock check not applicable in a clone
       away from the working tree; ``signoff lock`` gave LOCK PASS on the
       same files in the working tree), final DEF da4f33a0...,
       figures equal to ``base-whole2``'s. ``jade_eco1``'s sign-off was then
       killed by the out-of-memory killer while ``ci-14a``'s layout groups
       ran beside it; the run stopped there
   * - ``clean-11b``
     - 2bc8bc2, the same clone and build folder, new empty HOME
     - ``make signoff SIGNOFF_LEVELS="jade_eco1 jade_1100 jade_lp"
       SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
     - +23.6
     - 0
     - +9.0
     - 0
     - 0
     - 
     - alone on the machine, 168 minutes: every own check of each level,
       then SIGNOFF PASS with the release bars for ``jade_eco1`` (29
       checks, DEF b5b5fdc6..., figures equal to ``eco-held1``'s),
       ``jade_1100`` (29 checks, built from synthesis to DEF da889757...,
       figures equal to ``g-whole-3``'s) and ``jade_lp`` (29 checks, built
       from synthesis to DEF 7b9f5f7e..., 73.3 mW, figures equal to
       ``lp-whole3``'s); slack columns are ``jade_lp``'s. No committed file
       changed in the clone
   * - ``regs-15``
     - b7e8925
     - register bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``021-pairing-and-config-release.rst``: all ten runs pass with
       40 late writes, 72 fabric resets at the release and 32 core
       resets inside a fabric reset each; every run failed both
       cases on the release 1.4 RTL
   * - ``out-pairs``
     - d5759ed
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``python3 model/out.py --pairs``: 48 of 49 correlated pairs
       within 0.002 rad and 1% (19 of 49 with the release 1.4 program);
       frame 19 0.00233 rad off, a listed miss
   * - ``out-survey``
     - d5759ed
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``python3 model/out.py --survey``: 300 random scenes, median
       0.00019 rad, 95% of powers within 0.16%, 28 misses (25 with two
       paths closer than 0.7 rad)
   * - ``base-l1``
     - 10b93c2
     - GDS
     - +19.1 (flow)
     - 0
     - +8.8 (flow)
     - 6
     - 0
     - 19,240
     - ``021-pairing-and-config-release.rst``: 109,174 cells
       synthesized; DEF 40d96870...
   * - ``base-p1``
     - 10b93c2 and a trial setting
     - GDS
     - +12.9 (flow)
     - 0
     - +8.3 (flow)
     - 6
     - 0
     - 
     - two sites of padding round the output register file;
       reverted
   * - ``base-p2``
     - 10b93c2 and trial settings
     - GDS
     - +18.0 (flow)
     - 0
     - +7.9 (flow)
     - 12
     - 0
     - 
     - padding and a congestion target of 0.90; reverted
   * - ``g-l1``
     - 10b93c2
     - GDS
     - +19.9 (flow)
     - 0
     - +9.4 (flow)
     - 92
     - 0
     - 
     - the grade from synthesis; DEF 501bd9a1...
   * - ``g-p1``
     - 10b93c2 and a trial setting
     - GDS
     - +15.0 (flow)
     - 0
     - +9.7 (flow)
     - 87
     - 0
     - 
     - as ``base-p1``; reverted
   * - ``g-p2``
     - 10b93c2 and trial settings
     - GDS
     - +20.8 (flow)
     - 0
     - +9.4 (flow)
     - 129
     - 0
     - 
     - as ``base-p2``; reverted
   * - ``eco-l1``
     - bce3b6a
     - ECO
     - 
     - 
     - 
     - 
     - 0
     - 
     - revision 1.1 on ``base-l1``'s spares: 29 spare cells, 52 nets
       changed and routed alone; DEF a727f9e1...
   * - ``lp-l1``
     - 10b93c2
     - GDS
     - +15.2 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 
     - jade_lp from synthesis; 2 edges after repair_timing, none after
       the last route; DEF c11f1e22...
   * - ``base-whole3``
     - base-l1's layout
     - sign-off, ``--record``
     - +27.1
     - 0
     - +7.7
     - 6 (flow)
     - 0
     - 19,240
     - SIGNOFF PASS, 28 checks, 38 minutes; 104.5 mW, drop 2.35% and
       2.11%; DRC clean in 59 of 294 windows
   * - ``drc-jade-s101``
     - the same GDS
     - ``--only drc --seed 101``
     - 
     - 
     - 
     - 
     - 0
     - 
     - 59 more windows, clean
   * - ``eco-held2``
     - eco-l1's layout
     - sign-off, ``--record``
     - +27.1
     - 0
     - +7.8
     - 6 (flow)
     - 0
     - 
     - SIGNOFF PASS, 29 checks, 40 minutes; frozen: no cell added,
       removed, moved or resized
   * - ``g-whole-4``
     - g-l1's layout
     - sign-off, ``--record``
     - +27.3
     - 0
     - +9.2
     - 92 (flow)
     - 0
     - 
     - SIGNOFF PASS, 29 checks, 37 minutes; 107.9 mW, drop 2.43% and
       2.19%; estimate 4,040.5 ns, matrix 8,009.2 ns
   * - ``lp-whole4a``
     - lp-l1's layout
     - sign-off, ``--record``
     - 
     - 
     - 
     - 
     - 
     - 
     - killed by the out-of-memory killer after 9 checks had passed,
       while the grade's views check (six timing sessions) and the
       DRC seed ``drc-g-s101`` ran beside it; the seed was stopped
       and the run started again alone as ``lp-whole4``
   * - ``lp-whole4``
     - lp-l1's layout
     - sign-off, ``--record``
     - +20.8
     - 0
     - +8.8
     - 0 (flow)
     - 0
     - 19,219
     - SIGNOFF PASS, 29 checks; 73.0 mW on the workload (limit 80.0),
       drop 1.45% and 1.30%
   * - ``test-15``
     - HEAD of the sign-off runs
     - ``make test``
     - 
     - 
     - 
     - 
     - 
     - 
     - 21 entries pass, 2 listed misses (``model_out_pairs``,
       ``unit_out_chain``, frame 19)
   * - ``early-15``
     - a8ec6b7
     - ``--early``
     - 
     - 
     - 
     - 
     - 
     - 
     - each level's placed DEF (jade_eco1's final DEF): 5 of 5 groups
       pass on all four levels
   * - ``base-release3``
     - a8ec6b7, base-l1's layout
     - sign-off, ``--release``
     - +27.1
     - 0
     - +7.7
     - 
     - 0
     - 
     - SIGNOFF PASS with the release bars, 29 checks (record
       included), 30 minutes, figures equal to ``base-whole3``'s
   * - ``lp-release2``
     - a8ec6b7, lp-l1's layout
     - sign-off, ``--release``
     - +20.8
     - 0
     - +8.8
     - 
     - 0
     - 
     - SIGNOFF PASS with the release bars, 30 checks (record
       included), 30 minutes, figures equal to ``lp-whole4``'s
   * - ``eco-release2``
     - 00ae08c, eco-l1's layout
     - sign-off, ``--release``
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped by its own 33-minute time limit before the end of the
       session, with 26 checks passed and none failed; no verdict
   * - ``ci-31``
     - 1cd2728, clean checkout
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 
     - passed in 140 minutes (8,376 s), the first run with sign-off's
       function groups beside the flows
   * - ``base-s1``
     - 1cd2728 and a trial setting
     - GDS
     - +20.6 (flow)
     - 0
     - +8.7 (flow)
     - 3
     - 0
     - 
     - ``022-strap-offset-and-clean-release.rst``: M5 straps half a pitch
       west (offset 0.3 um); the edges move with the straps; not taken
   * - ``g-s1``
     - 1cd2728 and a trial setting
     - GDS
     - +15.4 (flow)
     - 0
     - +9.2 (flow)
     - 88
     - 0
     - 
     - as ``base-s1`` on the grade; not taken
   * - ``base-b1``
     - 1cd2728 and a trial hook
     - GDS
     - +17.6 (flow)
     - 0
     - +9.0 (flow)
     - 8
     - 0
     - 
     - ``022-strap-offset-and-clean-release.rst``: a 65% blockage over
       the output register file during global placement; the file moved
       south and the edges with it; not taken
   * - ``clean-12``
     - 1cd2728, clean clone
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``, all four
       levels
     - +27.1
     - 0
     - +7.7
     - 6 (flow)
     - 0
     - 19,240
     - ``022-strap-offset-and-clean-release.rst``: every own check of every
       level passed (34 negative cases) and SIGNOFF PASS with the release
       bars for ``jade`` (28 checks, DEF 40d96870...), ``jade_eco1`` (29,
       a727f9e1...), ``jade_1100`` (29, 501bd9a1...) and ``jade_lp`` (29,
       c11f1e22..., 73.0 mW); figures equal to the four records'; the
       grade's draw took survivor 109 in place of a caught mutant; 250
       minutes, empty HOME
   * - ``drc-jade-s2`` to ``drc-jade-s9``
     - 1cd2728, base-l1's layout
     - ``--only drc``
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``022-strap-offset-and-clean-release.rst``: eight seeds, each PASS;
       with ``base-whole3`` 238 of 294 windows judged, all clean, 56 never
       drawn
