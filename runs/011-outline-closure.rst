Closure at the 3:2 die
======================

The outline fixed at freeze had a 3:2 core (204.606 x 136.890 um) in a die of
206.766 x 139.050 um, which is 1.487 to 1. The SoC places the macro by its
die, so the die is now 3:2: 207.738 x 138.510 um (3,847 sites by 513 rows,
aspect 1.4998, 28,773.8 um2) round a core of 205.578 x 136.350 um
(28,030.6 um2), for 65.9% starting utilization of the 18,483 um2 synthesized
at freeze. Only ``flow/config.mk`` changed. Pins, macros, halos, the grid and
the chains are found by query and followed the outline, and the floorplan
check passed on the first placement. The check now holds the die's aspect to
1.5 within 0.003 and the die and core to the site and row grid. Given the old
die, it fails with ``FAIL die aspect 1.4870 is not 1.5`` (case
``floorplan-die-aspect`` of ``make check-negative``).

The layout was rebuilt three times from the same synthesized netlist. Each
change was judged on the flow's own reports and sign-off's layout groups
(``signoff run ... --only placement,macros,grid,routing,parasitics,slack,
sdc,constrained,ir,power``, each run with its own ``--out``).

Run ``o1``: the new outline alone
---------------------------------

Everything passed, with 2.5 ps less setup slack than run ``whole-3``. Global
routing came out with 21 gcell edges over the adjusted capacity, and still 12
after repair, all in engine 1's register-file cluster (x 160 to 166 um,
y 50 to 60 um)::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
    [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

The placer's routing estimate put the top 1% of tiles at 0.995 of its
target, so placement saw no congestion. The edges fill up afterwards, when
the tree and repair add about a tenth more cells, most of them in the
register files' clusters.

Run ``o2``: a congestion target of 0.95
---------------------------------------

Global placement now aims at ``-routability_target_rc_metric 0.95``, so it
inflates the cells of the crowded tiles until they are 5% below the usual
target and leaves that room for the later cells. Global routing: 6 edges over,
then 1 after repair. A target of 0.92 (trial ``rc-0.92``) gave 3 and then 2,
so nothing was gained by going further, and the global router's own
congestion estimate in the placer (``-routability_use_grt``) gave the same
layout as 0.95 alone.

The cell growth report on this layout showed 7,933 hold buffers, eight times
the plan, with 5,476 of them on scan shift links between flops on different
clock leaves (record 'Cell and area growth from synthesis to the final
layout').

Run ``o3``: scan chains reordered by clock leaf
-----------------------------------------------

``flow/scan_reorder.tcl`` orders each chain again after the tree is built, so
that each leaf's flops are consecutive. The steps between leaves fell from
11,883 to 1,957, hold buffers from 7,933 to 3,163, cells from 123,029 to
118,392 and the final utilization from 76.8% to 75.7%. ``make check-scan``
and sign-off's crossings check (no chain ends on a synchroniser's first stage)
pass. One global-route edge stays one track over its adjusted capacity after
repair::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (124.8300, 103.1700) - (125.4000, 103.7400)

It lies between the register block and engine 0, where the register block's
configuration fans out to both engines. The edge has free physical tracks
(the adjusted capacity keeps a quarter of each layer back for the detailed
router), and the detailed router finished with 0 violations.

A trial that moved the result stream's pins to the middle third of the east
edge (trial ``pins-east``) left the output unit where it was, in the
south-west and centre, and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole-3`` (old die)
     - ``o1``
     - ``o2``
     - ``o3``
   * - Die (um), aspect
     - 206.766 x 139.050, 1.487
     - 207.738 x 138.510, 1.4998
     - same
     - same
   * - Setup WNS at SS, func (sign-off)
     - +23.8 ps
     - +20.1 ps
     - +22.6 ps
     - +21.6 ps
   * - Hold at FF (sign-off)
     - +7.7 ps
     - +7.9 ps
     - +9.9 ps
     - +8.9 ps
   * - Hold at SS (sign-off)
     - +24.2 ps
     - +20.1 ps
     -
     - +27.7 ps
   * - Global route after repair (flow)
     - 5 edges, 5 tracks
     - 12 edges, 12 tracks
     - 1 edge, 1 track
     - 1 edge, 1 track
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells without fill, decap and taps
     - 122,065
     - 122,196
     - 123,029
     - 118,392
   * - Hold buffers
     -
     - 6,956
     - 7,933
     - 3,163
   * - Final utilization, SLVT share
     - 76.5%, 15.9%
     - 76.7%, 15.3%
     - 76.8%, 15.8%
     - 75.7%, 16.6%
   * - IR drop VDD / VSS, power at SS
     - 2.19% / 2.08%, 103.7 mW
     - 2.18%, 104.0 mW
     -
     - 2.18% / 2.07%, 104.2 mW

The ``o3`` figures are those of run ``whole-4``, except the flow's rows.
Setup at SS in shift mode is +691 ps. The worst register-file read port has
+423.4 ps (engine 0, R4, flow's extraction after routing). At SS, core_clk
reaches its 20,697 registers with 24.9 ps of skew and a mean insertion delay
of 209.6 ps (``make check-clocks``). With the 18 memory clock pins the skew
is 65.0 ps, against 47.2 ps on the old die, because the clock buffers of
banks 1 and 4 drive their pins with a 161 ps edge and clock them about 50 ps
after the registers. Sign-off's slew and port-skew checks pass (0.288 ns
worst slew against 0.32, port skew 8.9 ps), so this was left as it is. It is
one cause of the roughly two hold buffers that each memory input carries.

Whole sign-off
--------------

``make signoff`` from a clean clone of commit ad6dafb, with an empty build
folder and an empty HOME, rebuilt the block from synthesis, passed every own
check and the views' check, and its sign-off run passed 28 checks but failed
``record`` (run ``clean-1``, 71 minutes), because that commit still held the
figures of run ``whole-3`` in ``runs/signoff.csv``. Its final DEF has the same
SHA-256 (393e5e53...) as the main build's. After ``runs/signoff.csv`` was
committed, ``make signoff`` from a clean clone of commit d1416ad (run
``clean-2``, 69 minutes) passed every own check (floorplan on the placed and
the final layout, scan shift, reset from all X, clocks, equivalence, the
views' check and the 16 negative cases) and ended in SIGNOFF PASS with 29
checks, ``record`` included. Its figures equal those of ``whole-4``. Run
``whole-4`` (``signoff run signoff/jade.toml -j 4 --record``, 60 minutes)
wrote ``runs/signoff.csv``::

    figures: ... die_area_um2=28774 ... power_mw=104.19 period_ns=0.952 setup_slack_ns=0.021645 hold_slack_ns=0.008883 ... die_aspect_ratio=1.4998
    SIGNOFF PASS jade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new goals pass: the die is 28,773.8 um2 against at most 28,780, and its
aspect 1.4998 lies within 1.497 to 1.503. Mutants: 28 of 30 caught (one more
proven equivalent by sign-off and replaced), 17 of 20 in control logic, with
the five survivors of run ``whole-3`` (record 'Surviving mutants: tests and
proofs'). Coverage 98.6% of lines and 98.4% of branches.

DRC over more of the die
------------------------

Sign-off's deck checks 59 of the die's 294 windows (21 by 14, each 9.89 um
square) in a run, drawn from the seed. The drc group was run again with seeds
2 to 6, each with its own ``--out`` (``signoff run signoff/jade.toml --only
drc --seed N -j 3``, 17 to 19 minutes each). Every run passed with no marker
in a judged rule. The windows were read from each run's clipped GDS files
(the centre of each clip's smallest layer box, on the 21 by 14 grid).

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Windows drawn so far
     - Markers in the 14 rules that stock blocks break too (not judged)
   * - ``whole-4``
     - default
     - 59
     - 59
     - 71,286
   * - ``drc-s2``
     - 2
     - 59
     - 107
     - 73,767
   * - ``drc-s3``
     - 3
     - 59
     - 145
     - 70,145
   * - ``drc-s4``
     - 4
     - 59
     - 171
     - 75,265
   * - ``drc-s5``
     - 5
     - 59
     - 187
     - 75,786
   * - ``drc-s6``
     - 6
     - 59
     - 204
     - 72,793

So 204 of the 294 windows (69%) have been drawn, with no judged marker in
any. The map below shows them (``#``), north up, west on the left; the input
buffers fill most of the two westmost columns, which the draw seldom picks::

    ..#.#.#..#####..#.##.
    ..#..##.###########.#
    ..###...######.#..##.
    ..#...#.##.###.####.#
    ###.###.######.######
    ##.###.#..###.####..#
    .##.######..######..#
    .#.###.#############.
    ###.#..#.##.#######.#
    ..#..#########.##..##
    ..#.#######.######..#
    ...##.##############.
    ..#.#####.#.###.#####
    ..#.####..##########.

What was not checked
--------------------

- 90 windows were never drawn, so DRC has not seen them.
- Sign-off's antenna check does not apply to this kit, and the LEF carries no
  antenna areas; the flow's own antenna check found 0 violations.
- The output unit's placement away from the east edge was not changed.
