Strap offset at the new register file, and the clean release run
================================================================

Release 1.5 left ``jade`` and the grade ending global routing with 6 and 92
gcell edges one track over their adjusted capacity, on the M5 strap columns
through the output unit's register file at its new place on the east edge
(record 'Correlated pairing and the first word after a release'). Two trials,
padding round the file and padding with a congestion target of 0.90, had not
removed them. This record gives the third trial, the strap-column cure of
record 'Overflow at the strap columns', and the clean ``make signoff`` of the
released layouts with the release bars.

The straps moved half a pitch
-----------------------------

Each trial ran the level's flow from its synthesized netlist (copied from the
level's build) with one change, in a build folder of its own, through
detailed routing: ``make LEVEL=jade BUILD=build/t-j03 JADE_M5_OFFSET=0.3
route``, and the same for ``jade_1100``. This puts the M5 straps back half a
pitch to the west, at the offset that the grade had before record 'Overflow
at the strap columns'. Overflow is given after the first route, after
``repair_design`` and after ``repair_timing``; slack is the flow's own figure
on extracted wires after the last repair (``RCX-0910``).

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 20 20

   * - Run
     - Level and M5 offset
     - Overflow (edges)
     - Setup, hold (ps, flow)
     - Router violations
   * - ``base-l1``
     - ``jade``, 1.65 um (released)
     - 22, 22, 6
     - +19.1, +8.8
     - 0
   * - ``base-s1``
     - ``jade``, 0.3 um
     - 16, 16, 3
     - +20.6, +8.7
     - 0
   * - ``g-l1``
     - ``jade_1100``, 1.65 um (released)
     - 121, 121, 92
     - +19.9, +9.4
     - 0
   * - ``g-s1``
     - ``jade_1100``, 0.3 um
     - 93, 93, 88
     - +15.4, +9.2
     - 0

The edges moved with the straps. In the grade, the edges of the released
layout stand in the gcell columns at x = 169.9, 172.1, 175.0 and 177.8 um,
each touching a strap pair (at 170.13, 172.83, 175.53 and 178.23 um); with
the straps 1.35 um to the west they stand at x = 171.0 and 176.7 um, again
beside straps. The file's read selects and the roots of its word clocks cross
it from side to side over x = 165 to 180 um in the grade and 181 to 195 um in
``jade``, so the peak of horizontal demand spans five or six strap columns.
In the grade's old place (record 'Overflow at the strap columns') the peak
lay on one column, and half a pitch took it off. Here any offset leaves
columns inside the peak, and the trial lowered the count without removing it.

A fourth trial, ``base-b1``, tested that reading on ``jade``: a placement
blockage of 65% maximum density over the file's place (x = 160 to 205 um, y =
35 to 82 um) during global placement, taken away before legalisation (a trial
hook outside the tree), so that the file would spread upwards as well as
sideways, where padding widens it only. The placer moved the file south, to y
= 21 to 77 um, and 8 edges stood over after repair, 7 of them at x = 183.0
and 185.8 um just under the blockage's lower edge, again on strap columns
(setup +17.6 ps and hold +9.0 ps by the flow, router violations 0). It was
not taken.

Three different trials (padding, padding with a congestion target of 0.90,
and the strap offset), and the blockage, have now missed on this placement. The released layouts
stay: ``base-s1`` would need ``jade``, ``jade_eco1`` and the grade to be laid
out and signed off again for 3 edges in place of 6. The overflow stays an
open item of both levels with its figure and cause; every edge has free
tracks, and the detailed router ends with no violation on every level. The
cause points at the demand across the file rather than at the grid; a lever
that shapes the file itself (its words placed as a taller, narrower block, so
that fewer read selects cross each strap column) was not tried.

The clean release run
---------------------

Run ``clean-12`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
from a clean clone of commit 1cd2728 with an empty build folder and HOME,
all four levels in turn, with nothing heavy beside it.
It took 250 minutes and left 29 GB in the clone's build folder.

For each level it built the layout, ran the level's own checks (floorplan
on the placed and final layouts, scan, xprop, clocks, equivalence, views and
check-views, ``make formal``; for ``jade`` also the 34 negative cases, all
of which failed on their bad input as they must; the spare inventories;
``make released-layouts`` on ``jade_lp``), and then ``signoff run
signoff/LEVEL.toml -j 8 --release``. Every step passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - Verdict with the release bars
     - Figures against the record run
   * - ``jade``
     - 40d96870..., as ``base-whole3``
     - SIGNOFF PASS, 28 checks
     - all 98 equal to ``base-whole3``'s but the bench's run time
   * - ``jade_eco1``
     - a727f9e1..., as ``eco-held2``
     - SIGNOFF PASS, 29 checks; frozen 4 of 4
     - all 103 equal to ``eco-held2``'s but the bench's run time
   * - ``jade_1100``
     - 501bd9a1..., as ``g-whole-4``
     - SIGNOFF PASS, 29 checks
     - all 105 equal to ``g-whole-4``'s but the bench's run time and
       the control mutants (85% against 90%, see below)
   * - ``jade_lp``
     - c11f1e22..., as ``lp-whole4``
     - SIGNOFF PASS, 29 checks; 73.0 mW over 49,376.9 ns
     - all 103 equal to ``lp-whole4``'s but the bench's run time

The lock check was not applicable in the clone, as in earlier clean runs,
and ``signoff lock`` in the working tree gave LOCK PASS on the same files.
Each record check of the release bars held the run's recorded figures to
``runs/signoff.csv`` and passed.

The grade's mutant draw differed from ``g-whole-4``'s in one control mutant,
though every input that the report lists was the same file but the GDS,
whose bytes differ between builds only in 1,254 bytes of its records' time
stamps. ``g-whole-4`` drew mutant 101 as ``u_regs.report_received``
inverted in the counters' update (caught by ``test=reset_both``); this run
did not draw it, its numbers 101 to 108 are ``g-whole-4``'s 102 to 109 (all
caught again), and its 109 is the divider's ``prepare`` inverted as the
condition of ``forced``. That is the mutant that survives on ``jade`` and
``jade_eco1`` and that ``make formal`` proves equivalent at the output
unit's ports (record 'The undecided mutants decided'). So the grade's
survivors in this run are 17, 27, 92, 99 and 109, as on ``jade``, and its
control score 85% (17 of 20, at least 70 required) in place of 90%. The
figure is not a recorded one. The cause of the different draw was not
looked for.

DRC windows of jade
-------------------

After ``clean-12``, eight seeds ran on ``jade``'s GDS, four at a time, each
``signoff run signoff/jade.toml --only drc --seed N -j 3 --out
build/drc-jade-sN`` (957 to 1,010 s each), and each passed.
``scripts/drc_windows.py`` read the windows from each run's clipped GDS
files: with ``base-whole3``'s 59, seeds 2 to 9 added 44, 39, 28, 21, 15,
14, 9 and 9 new windows, so 238 of the 294 are judged, all clean, and 56
were never drawn (most on the west edge, by the input buffers). Seed 101's
run (``drc-jade-s101``, clean) no longer had its folder, so its windows are
not in the count. The seeds were taken in order, not chosen to cover the
rest.

What is open
------------

- The overflow of ``jade`` and the grade, above.
- DRC over the whole die: ``jade`` only, below; the other levels are judged
  only in the 59 windows that each run draws.
- The open items of the earlier releases that the README's status names.
