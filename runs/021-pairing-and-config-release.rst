Correlated pairing and the first word after a release
=====================================================

Two faults were found in RTL that every level carries. The output unit's
pairing biased the angles and powers of paths that the smoothing leaves
correlated, and the register block let the core take a configuration word
that the fabric had loaded before it saw a core release. Both are mended in
``rtl/``, so release 1.5 lays all four levels out again. This record gives
the causes, the mends and their cost, the layouts and the sign-off runs.

Output unit pairing
-------------------

The pairing took ``mu`` and ``nu`` from the diagonal of the jointly
diagonalized ``Phi = sym(L^-1/2 Psi L^1/2)``. That matrix is symmetric only
for uncorrelated paths. Two paths at one delay are decorrelated by the six
antenna offsets alone, so two clean paths at ``nu = 1.0``, 2.6 rad apart in
angle (amplitudes 9,000 and 8,000), kept a correlation of 0.17 and came out
0.025 rad off, with powers 3% and 5% high. The model gave the same words, so
the method was at fault, not its rounding.

The program now forms ``B = U^T A U`` of both dimensions after the three
Jacobi sweeps and runs one sweep of shear pairs over the six pivots, each
pair an exact similarity with a parameter ``t = sin(atan(sum n D / sum D^2))``
that is bounded by one (specification, section 'Pairing and power'). The
power follows from ``C = U S`` and ``R = S^-1``. The method was first tried
in a floating-point sketch beside the model, which is not kept in the tree,
against an eigendecomposition of ``Psi_mu + j Psi_nu``; the figures below are
all from the model and the RTL.

The longer program (724 instructions against 536) ran 4,705 cycles a matrix
in the output unit bench, past the 4,420 that two engines need between
estimates. Three changes of the datapath paid for it:

.. list-table::
   :header-rows: 1

   * - Output unit
     - Cycles a matrix
   * - release 1.4 program
     - 4,200
   * - with the pairing, as first written
     - 4,705
   * - AXPY with a fixed multiplier in one slot an element
     - 4,383 with the next two
   * - VROT: vectoring and rotation in one CORDIC run, the pivot's quarter
       angle rounded in the unit
     -
   * - divider and root two result bits a cycle
     -
   * - pivot sums reordered to start on the ready operands
     - 4,356

The one-slot AXPY reads its multiplier once and then the old value and the
other operand on the two ports, and the pipeline adds the old value in at the
accumulate stage. Its results equal the two-slot AXPY's bit for bit, as do
the divider's and the root's. The block testbench still measures 4,445
cycles per estimate, 8,811 per matrix and a pivot turnaround of 3.

.. list-table:: Accuracy on frames through the covariance and engine models
   :header-rows: 1

   * - Frames
     - Release 1.4 program
     - Mended program
   * - two paths at one delay, 2.6 rad apart
     - 0.02538 rad, 4.78%
     - 0.00036 rad, 0.03%
   * - 24 random pairs at one delay, 1 to 5 rad apart
     - worst 0.05271 rad, 8.78%
     - worst 0.00233 rad, 0.19%
   * - 24 random pairs at one angle, 1 to 5 rad apart
     - worst 0.00102 rad, 0.78%
     - worst 0.00102 rad, 0.05%
   * - frames beyond 0.002 rad or 1%
     - 19 of 49
     - 1 of 49

The one frame left, two paths at one delay 1.27 rad apart, is 0.00233 rad off
in angle. The same pairing in floating point on the engine's eigenvectors is
as far off, and on a floating-point eigendecomposition of the same covariance
it is within 0.00002 rad, so the engine's eigenvectors set the error.
``python3 model/out.py --pairs`` and the output unit bench's chain run list it
in ``tests/known_misses``. Over 300 random scenes on an ideal engine (run
``out-survey``, ``python3 model/out.py --survey``) the median error is
0.00019 rad and 95% of the powers are within 0.16%.

First word after a core release
-------------------------------

The configuration handshake ran all the time, and the core set ``cfg_valid``
on every word it received after its release. A word that the fabric had
loaded before it saw the release could therefore reach the core just after
it: a ``CONFIG`` write that ended 20 to 220 ps before ``core_rst_n`` rose was
lost for the next frames, and so were the defaults of a fabric reset that
fell just after the release. The fabric's ``STATUS`` logic knew which launch
counted, but the core was never told.

The handshake's source now waits for ``core_running``, the fabric's
synchronised view of ``core_rst_n``, so every word that the core takes after
a release was loaded after the fabric saw it. The word stays 27 bits and no
crossing is added. The register bench gains the two cases and a core reset
inside a fabric reset:

.. list-table::
   :header-rows: 1

   * - Register bench, ten runs
     - Late writes failing (of 40 a run)
     - Fabric resets failing (of 72 a run)
   * - release 1.4 RTL
     - 2 to 11, in every run
     - 3 to 9, in every run
   * - mended RTL
     - 0
     - 0

After the change ``STATUS`` reads zero at most 28.0 ns after a core release
and 25.0 ns after a fabric release at 1.05 GHz (35.0 and 27.5 ns at 1.1 GHz),
and ``s_axis_tready`` rises 10.5 to 16.9 ns after a core release. The bench's
two must-fail modes still fail (64 and 52 of 313 launches, 515 and 514
events).

Layouts
-------

Synthesis of ``jade`` gives 109,184 cells (21,053 registers), against
107,538 in release 1.4, and estimates the clock met with 27 ps to spare. The
flow closes every level at its own period; its own figures after the last
repair, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Global-route edges over after repair
     - Final DEF
   * - ``jade``
     - +19.1
     - +8.8
     - 6
     - 40d96870...
   * - ``jade_eco1``
     - as ``jade``
     - as ``jade``
     - as ``jade``
     - a727f9e1...
   * - ``jade_1100``
     - +19.9
     - +9.4
     - 92
     - 501bd9a1...
   * - ``jade_lp``
     - +15.2
     - +8.9
     - 0
     - c11f1e22...

The detailed router leaves no violation on any level. The edges over lie in
the output unit's register file, which now sits at the east edge (x = 155 to
205 um), on the M5 strap columns through it: the file's read selects and the
roots of its word clocks cross it from side to side, and the straps' via
stacks take horizontal tracks on M4, as in record 'Overflow at the strap
columns'. Two trials on ``jade`` and the grade did not remove them:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``jade`` edges, setup, hold
     - Grade edges, setup, hold
   * - as released (target 0.95)
     - 6, +19.1, +8.8
     - 92, +19.9, +9.4
   * - two sites of padding round the file's cells
     - 6, +12.9, +8.3
     - 87, +15.0, +9.7
   * - padding and a congestion target of 0.90, as on ``jade_lp``
     - 12, +18.0, +7.9
     - 129, +20.8, +9.4

Both were reverted. ``jade_lp``, which has both settings and its soft
blockages, ends with no edge over after its last repair.

``flow/eco1.tcl`` names eight nets of the base by their synthesized names,
which the new synthesis changed. ``scripts/eco_net_map.py`` found each in the
new netlist by the named cells it reaches through at most six gates and by its
driver's cell family; the two read selects of ``IRQ_STATUS`` and
``IRQ_ENABLE`` reach the same cells, and their address decode
(``ahb_haddr[2]`` inverted or not) told them apart. The ECO's own net check
passed.

Sign-off
--------

Each level ran ``signoff run signoff/LEVEL.toml -j 8 --record`` on its final
layout, one run at a time, beside the own checks of the other levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict, minutes
     - Setup SS, hold FF (ps)
     - Power (mW), drop VDD
     - Mutants caught, survivors
   * - ``base-whole3``
     - ``jade``
     - PASS, 28 checks, 38
     - +27.1, +7.7
     - 104.5, 2.35%
     - 28 of 30, 17 of 20; 17, 27, 92, 99, 109
   * - ``eco-held2``
     - ``jade_eco1``
     - PASS, 29 checks, 40
     - +27.1, +7.8
     - 104.5, 2.35%
     - 28 of 30, 17 of 20; 17, 27, 92, 99, 109
   * - ``g-whole-4``
     - ``jade_1100``
     - PASS, 29 checks, 37
     - +27.3, +9.2
     - 107.9, 2.43%
     - 28 of 30, 18 of 20; 17, 27, 92, 99
   * - ``lp-whole4``
     - ``jade_lp``
     - PASS, 29 checks
     - +20.8, +8.8
     - 73.0, 1.45%
     - 27 of 30, 18 of 20; 6, 17, 27, 92, 99

The first run of ``jade_lp`` (``lp-whole4a``) was killed by the
out-of-memory killer after 9 checks, while the grade's views check (six
timing sessions of 2.6 GB) and a DRC seed ran beside it. The seed was
stopped and the run started again with nothing heavy beside it.

``eco-held2``'s frozen check finds no cell added, removed, moved or resized
and the base layers, pins, pin order and outline unchanged. The grade's
frozen check finds its pins, pin order and outline equal to ``jade``'s final
DEF. Mutant 109 is proved by ``make formal`` as before; its use proof now
lists VROT among the CORDIC's kinds.

With the release bars, ``jade`` (run ``base-release3``) and ``jade_lp`` (run
``lp-release2``) give SIGNOFF PASS with their figures equal to the records.

Still open
----------

- The release bars were not applied to ``jade_eco1`` and the grade.

- ``jade`` and the grade end global routing with 6 and 92 edges one track
  over their adjusted capacity, each with free tracks, and the detailed
  router leaves no violation. The strap-column cure of record 'Overflow at
  the strap columns' was not tried at the file's new place.
- DRC was judged only in the windows that each run's draw samples; the
  earlier releases' extra seeds over all 294 windows were not run again.
- The frame at 0.00233 rad stays a listed miss of two tests.
