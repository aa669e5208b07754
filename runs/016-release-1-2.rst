Release 1.2: both levels
========================

Release 1.2 carries ``jade`` at 1.05 GHz and its grade ``jade_1100`` at
1.1 GHz. This record gives the runs that sign off both, the grade's DRC
windows and the flat timing of four copies at a top. The grade's figures here
are those of its first layout (commit cf3b399). Record 'Overflow at the strap
columns' replaces that layout and gives the grade's present figures.

jade signed off again
---------------------

jade's layout is that of release 1.0 (final DEF SHA-256 393e5e53...). The
grade changed one script that jade shares, ``flow/cts_post.tcl``, which now
takes the memories' clock buffer from ``JADE_MACRO_CLOCK_BUFFER`` where that
is set. jade does not set it. Its layout was rebuilt from the clock tree on
after the change and came out with the same SHA-256. Run ``whole-6``
(``signoff run signoff/jade.toml --record`` on commit b7d4b23, 38 minutes)
gave SIGNOFF PASS with 28 checks, and ``runs/signoff.csv`` did not change::

    figures: ... power_mw=104.19 period_ns=0.952 setup_slack_ns=0.021645 hold_slack_ns=0.008883 ...
    SIGNOFF PASS jade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC windows of the grade
------------------------

The grade's GDS is new, so its windows were judged again. Each run is
``signoff run signoff/jade_1100.toml --only drc --seed N -j 3 --out
build/signoff-1100-drc-sN``, two or three at a time, 15 to 20 minutes each,
and ``scripts/drc_windows.py`` reads the windows of each run from its clipped GDS
files. Every run passed its three items (GDS wires, GDS cells, deck with 258
rules) with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - New windows
     - Windows judged so far
     - Markers in rules that stock blocks break too (not judged), and rules
   * - ``g-whole-1``
     - default
     - 59
     - 59
     - 71,153 in 14
   * - ``drc-s2``
     - 2
     - 49
     - 108
     - 73,149 in 17
   * - ``drc-s3``
     - 3
     - 41
     - 149
     - 73,143 in 17
   * - ``drc-s4``
     - 4
     - 24
     - 173
     - 77,089 in 14
   * - ``drc-s5``
     - 5
     - 17
     - 190
     - 74,422 in 14
   * - ``drc-s6``
     - 6
     - 21
     - 211
     - 71,524 in 17
   * - ``drc-s7``
     - 7
     - 10
     - 221
     - 73,415 in 15
   * - ``drc-s8``
     - 8
     - 9
     - 230
     - 77,102 in 14
   * - ``drc-s9``
     - 9
     - 11
     - 241
     - 75,430 in 14
   * - ``drc-s10``
     - 10
     - 9
     - 250
     - 72,366 in 15
   * - ``drc-s11``
     - 11
     - 3
     - 253
     - 73,331 in 16
   * - ``drc-s12``
     - 12
     - 7
     - 260
     - 74,540 in 15
   * - ``drc-s13``
     - 13
     - 2
     - 262
     - 75,907 in 15
   * - ``drc-s14``
     - 14
     - 1
     - 263
     - 75,259 in 16
   * - ``drc-s15``
     - 15
     - 3
     - 266
     - 75,348 in 13

The map after the last run, north up::

    #.#####.#############
    ..####.##############
    ..###################
    .##.#################
    #####################
    ######.##############
    ###.###############.#
    ##.###.#############.
    ###.#################
    ###.#################
    ..#.#######.#########
    ..###################
    ..###################
    ..#.#################
    266 of 294 windows judged, 28 never drawn

Seeds 2 to 15 reached 266 of the 294 windows. The 28 left are mostly the input
buffers' columns on the west edge and single windows elsewhere,
which the draw seldom picks because they hold few signal wires. The seeds of
jade's record were picked by computing the draw ahead, and they reach
different windows of the grade, whose name and wires differ. No further seed
was run, so 28 windows of the grade's GDS have not been judged. This is an
open item of the grade.

Some seeds list markers in 15 or 17 stock-broken rules, where jade's runs
listed 14. The extra rules are among those that sign-off counts but does not
judge, and they depend on which windows a seed draws.

Flat timing of four copies
--------------------------

``make flat-top`` writes a top of four copies (``u_jade0`` to ``u_jade3``),
every port of a copy on a top port of its own and both clocks fed to each
copy through a ``BUFx4_ASAP7_75t_R``, the driver that the block's constraints
put at its ports. Each copy's SPEF is read with ``read_spef -path``, and the
top's own wires are ideal. Each corner and mode is a session of its own in
OpenSTA, and the block alone is timed in the same session on the same netlist
and SPEF with its own constraints. The top's constraints are the block's as
the timer wrote them out (``write_sdc``), with every port and pin command
repeated under each copy.

Run ``flat-top`` (jade's views, 10.5 to 11.5 minutes a top session at two
threads, up to 7.7 GB), slack in ps::

    corner mode  check paths                    alone      flat    loss
    ss     func  setup register to register    21.645    21.733  -0.088
    ss     func  hold  register to register    27.659    27.659   0.000
    ss     func  hold  every endpoint          27.659     9.781  17.878
    ss     shift hold  register to register    27.659    27.659   0.000
    ff     func  setup every endpoint         276.019   276.536  -0.517
    ff     func  hold  register to register     8.883     8.883   0.000
    ff     func  hold  every endpoint           8.883    -4.141  13.024
    ff     shift hold  register to register     8.883     8.883   0.000
    ff     shift hold  every endpoint           8.883     2.775   6.108

The four copies agree to the picosecond, and inside them nothing is lost.
The block alone gives sign-off's own worst slack (+21.6 ps setup at SS,
+8.9 ps hold at FF). The 4 to 6 ps of hold loss that the integration notes
quoted does not appear here, so the notes now give the measured figure.

Every endpoint's worst hold is an input port path (``ahb_hwdata[29]`` in
func, ``scan_in[15]`` in shift). The timer keeps a net's parasitics with its
driver, so a copy's wire from the input pin to its first cell is lost when
the top drives the pin, and the path reads faster. This belongs to the
method, not to the block, and the SoC's own flat timing on its real drivers
and wires gives the real figure.

The script fails when an input is missing, a netlist does not link, a copy
has more unannotated drivers than the block alone, the top's constraints name
a missing object, a session fails or times out, or a figure can't be read.
Reading copy 2's SPEF under copy 1's path (``make flat-top-negative``, at FF
in func) failed as it should::

    FAIL annotation: u_jade2 has 124690 unannotated drivers where the block alone has 131, so its parasitics are missing or read under another path

The grade's run ``g-flat-top`` (``scripts/flat_top/run.sh`` with the inputs
that ``make LEVEL=jade_1100 flat-top`` gives it, in
``build/jade_1100/flat-top``, 43 minutes) gives the same picture::

    corner mode  check paths                    alone      flat    loss
    ss     func  setup register to register    26.356    26.356   0.000
    ss     func  hold  register to register    26.190    26.190   0.000
    ss     func  hold  every endpoint          26.190     7.441  18.749
    ss     shift setup register to register   532.281   532.360  -0.079
    ff     func  setup every endpoint         255.490   253.371   2.119
    ff     func  hold  register to register     9.200     9.200   0.000
    ff     func  hold  every endpoint           8.554    -3.241  11.795
    ff     shift hold  register to register     9.949     9.949   0.000
    ff     shift hold  every endpoint           9.949     8.613   1.336

No copy loses hold or setup register to register. The worst hold at every
endpoint is again an input port (``ahb_hwdata[19]`` at FF in func). The FF
setup row at every endpoint (2.1 ps) is a port path too. The block alone
reads +9.9 ps of hold at FF in shift, where sign-off reads +8.6 ps. The
script's port budgets take their reference register from the sign-off
procedure as OpenSTA runs it, which may pick another register than
OpenROAD does, and a port path's hold then moves by that register's skew.
The comparison of alone and flat is not affected, because both use the same
reference.

The failing case ran once, by ``scripts/flat_top/run.sh`` on jade's views.
The make target that wraps it was written afterwards and has not been run itself. It
is not part of ``make check-negative``, because a top session takes 10
minutes and 8 GB.

What stays open or unchecked
----------------------------

- 28 of the grade's 294 DRC windows have not been drawn by any seed.
- Global routing leaves 11 gcell edges (grade) and 1 (jade) one track over
  their adjusted capacity after repair (record 'Closure of the 1.1 GHz
  grade').
- The locked block testbench applies jade's 10-cycle core reset, one cycle
  short of the grade's 11, so the grade's length is tested in the register
  block's unit bench alone. That bench's launch check uses the derivation's
  bound (4 Tc + 3 Tf), which counts up to one core cycle more than the exact
  edge would, so 10 cycles fail there by the bound and not by a fault the
  simulation shows. The event latency of 34.5 core cycles at 0.909 ns in the
  resets section is derived the same way; a probe outside the project saw up
  to 33.0 core cycles, so the margin is thin, and no test holds it.
- ``make flat-top`` and ``make flat-top-negative`` are run by hand, not in CI
  or ``make signoff``, and the second has not been run as a make target.
- No CI trial of the new ``.ci/run`` was run before landing. Its new steps ran
  one by one: the grade's function groups and layout groups inside
  ``g-whole-1``, its early run (6 minutes, passed), both flows, the floorplan
  checks and equivalence inside ``clean-4``.
