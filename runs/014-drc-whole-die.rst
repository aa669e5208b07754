DRC over the whole die
======================

Sign-off's deck checks 59 of the die's 294 windows in a run (21 by 14 windows
of 9.89 um, a fifth of them), drawn from the seed. Runs ``whole-4`` and
``drc-s2`` to ``drc-s6`` had covered 205 windows, all clean. Ten further seeds
now cover the other 89, so every window of the release GDS has been judged,
with no marker in any judged rule.

Each further run is ``signoff run signoff/jade.toml --only drc --seed N -j 3
--out build/signoff-drc-sN`` on the GDS of release 1.0 (SHA-256 402ce11a...,
unchanged in release 1.1), two at a time, 14 to 16 minutes each. The draw
favours windows that hold many signal wires, so the last windows (the input
buffers' columns on the west edge and a few over the memories) are seldom
drawn. We read in the sign-off command's source how it draws: it ranks the
windows by a hash of the design's name, the seed and the window, weighted by
the signal wires in each window. We computed that ranking for seeds 7 to
199,999 before running any, and picked by greedy cover the ten that reach the
remaining windows. That choice only saved runs, and the windows judged are
taken from the runs themselves. Each run's windows
were then read from its own clipped GDS files by ``scripts/drc_windows.py``,
which takes the centre of the layers whose extent is one window wide and high.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - New windows
     - Windows judged so far
     - Markers in the 14 rules that stock blocks break too (not judged)
   * - ``whole-4``
     - default
     - 59
     - 59
     - 71,286
   * - ``drc-s2``
     - 2
     - 48
     - 107
     - 73,767
   * - ``drc-s3``
     - 3
     - 38
     - 145
     - 70,145
   * - ``drc-s4``
     - 4
     - 27
     - 172
     - 75,265
   * - ``drc-s5``
     - 5
     - 16
     - 188
     - 75,786
   * - ``drc-s6``
     - 6
     - 17
     - 205
     - 72,793
   * - ``drc-s109023``
     - 109023
     - 29
     - 234
     - 72,306
   * - ``drc-s165737``
     - 165737
     - 20
     - 254
     - 70,748
   * - ``drc-s16256``
     - 16256
     - 13
     - 267
     - 75,186
   * - ``drc-s12870``
     - 12870
     - 8
     - 275
     - 71,449
   * - ``drc-s3147``
     - 3147
     - 6
     - 281
     - 72,397
   * - ``drc-s71529``
     - 71529
     - 4
     - 285
     - 73,427
   * - ``drc-s18422``
     - 18422
     - 3
     - 288
     - 72,254
   * - ``drc-s37602``
     - 37602
     - 3
     - 291
     - 70,898
   * - ``drc-s38209``
     - 38209
     - 2
     - 293
     - 74,193
   * - ``drc-s98``
     - 98
     - 1
     - 294
     - 73,365

Every run passed its three items (GDS wires, GDS cells, deck with 258 rules)
with ``drc_violations`` 0. The map after the last run, north up::

    die 207.738 x 138.510 um, 21 x 14 windows of 9.89 x 9.89 um
    ...
    drc-s38209: 59 windows, 2 new, 293 judged so far
    drc-s98: 59 windows, 1 new, 294 judged so far
    294 of 294 windows judged, 0 never drawn

All 294 positions of the map are judged, so no window is left that no seed
reached.

The record 'Closure at the 3:2 die' gave 204 windows after seed 6 and a map
with 90 left. Its windows were read from the centre of each clip's smallest
layer, which can be a single strip near the window's edge. In run ``drc-s3147``
that put two clips on one window, which the script now rejects. With the
present rule the same six runs give 205 windows, which is also what the
ranking gives.

What was not checked
--------------------

- The 14 rules that stock blocks of the kit break too are counted, not
  judged (70,145 to 75,786 markers a run). A full-chip DRC will report them in
  every copy.
- A marker that straddles two windows is judged in each, and the deck sees
  each window with a margin of 0.6 um only. No run read the die in one piece.
