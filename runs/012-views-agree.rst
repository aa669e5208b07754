Hand-off views that agree with sign-off
=======================================

Release 1.0's views sessions printed ``ss setup worst slack -3.8 ps`` and
``ff hold worst slack 4.5 ps`` for the layout that sign-off timed at +21.6 ps
and +8.9 ps (run ``whole-4``). An SoC that timed a copy flat with
``jade_ss.spef`` would have seen a setup violation that sign-off does not, and
the models' arcs and minimum period came from the same sessions. The layout
did not change for this work. Every session below read the final layout of
release 1.0 (final DEF SHA-256 393e5e53...) with the SS libraries and
``constraints/jade_func.sdc``.

Cause
-----

We split the gap into extraction and timer by crossing the two tools. Sign-off
extracts with OpenROAD after it sets each cut layer's resistance (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), because neither the
technology LEF nor the extraction rules give the vias any. The views sessions
ran extraction and timing in the layout tool, which guesses a cut's
resistance from its size where the LEF gives none.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Session
     - Parasitics and timer
     - Setup, SS func (ps)
     - Hold, SS func (ps)
   * - A
     - layout tool's extraction, layout tool's timer (release 1.0)
     - -3.8
     - 27.8
   * - B
     - as A, with sign-off's cut resistances set first
     - -3.8
     - 27.8
   * - E
     - sign-off's own ``SS.spef``, layout tool's timer
     - +1.7
     - 27.7
   * - D
     - sign-off's own ``SS.spef``, OpenROAD's timer
     - +21.6
     - 27.7
   * - C
     - OpenROAD's extraction with the cut resistances, OpenROAD's timer
     - +21.6
     - 27.7
   * - check
     - release 1.0's parasitics, OpenROAD's timer
     - +16.5
     - 27.8

So about 5 ps of the gap came from the parasitics and about 20 ps from the
timer. Setting the cut resistances did not change the layout tool's
extraction. On one path and the same parasitics, the layout tool's timer gives
each full adder and majority cell 6 to 8 ps more than OpenROAD's (sign-off's)
timer, with slightly larger slews::

    _198793_/CON (FAx1_ASAP7_75t_L)   40.1 ps in OpenROAD, 46.0 ps in the layout tool
    _198795_/CON (FAx1_ASAP7_75t_L)   38.3 ps               46.7 ps
    _199212_/Y   (MAJx2_ASAP7_75t_L)  43.2 ps               50.3 ps

Session C's SPEF differs from sign-off's ``SS.spef`` only in its date line
(224,871,944 against 224,871,946 bytes).

Fix
---

The layout tool still writes the abstract and the netlist. Extraction, the
models and the mode constraints now run in OpenROAD, the open tool that
sign-off uses, because the layout tool's extraction and timer were seen to
disagree with it (``tools/logs/views-extraction.txt``):

- ``flow/views_extract.tcl`` reads the final DEF, sets the cut resistances
  from the platform's via values (V9 as V8, since the platform gives none),
  extracts once and writes the SPEF. The kit has one set of extraction rules,
  so ``jade_ss.spef``, ``jade_tt.spef`` and ``jade_ff.spef`` are the same file,
  as sign-off's three are.
- ``flow/views_timing.tcl`` writes each corner's model in a session of its
  own, from constraints without ``set_driving_cell``. OpenROAD's models had
  two faults that we mend in the same session: the supply ports came out as
  signal inputs (now ``pg_pin`` groups with a voltage map), and there was no
  minimum period. Each clock pin now carries the period at which the
  clock's worst register-to-register setup slack would be zero, uncertainty
  and derates included.

Checks
------

``make check-views`` gained a slack step. It reads the final DEF and each
delivered SPEF in OpenROAD, one session for each corner and mode, with the
project's mode constraints, and holds the worst setup and hold slack to the
sign-off figures of that layout within 2 ps. The figures are in
``runs/signoff-slack.csv``, written by ``scripts/signoff_slack.py`` from run
``whole-4``'s report (setup is the least of the setup, output setup and
recovery items, hold the least of hold, output hold and removal). The file
names the layout's DEF by its SHA-256, and the check fails on another layout.
All twelve figures agree::

    ok   slack ss func setup: 21.6 ps, sign-off 21.6 ps, difference +0.0
    ok   slack ss func hold: 27.7 ps, sign-off 27.7 ps, difference +0.0
    ok   slack ff func hold: 8.9 ps, sign-off 8.9 ps, difference +0.0
    ok   slack tt shift setup: 770.6 ps, sign-off 770.6 ps, difference -0.0

On release 1.0's parasitics (``make views-release-1.0``, byte for byte the
files that release 1.0 delivered), the check fails, which is the new negative
case ``views-slack``::

    FAIL slack ss func setup: 16.5 ps, sign-off 21.6 ps, difference -5.2
    FAIL slack ff func setup: 273.1 ps, sign-off 275.6 ps, difference -2.4

The structure check now also requires the ``VDD`` and ``VSS`` pg_pins and a
minimum period on each clock pin. A model as OpenROAD writes it fails both
(negative case ``views-model-period``)::

    FAIL before.lib: supply pins are missing, not VDD primary_power and VSS primary_ground
    FAIL before.lib: clock pin core_clk has no minimum period

The same work found that the LEF step's failure test read its log by a
relative path after changing folder, so it had never been able to fail. It
now reads it by its absolute path.

Models before and after
-----------------------

Clock insertion and arcs as ``make check-views`` reads them (the arcs at the
wrapper of ``scripts/check_views_model.tcl``). Release 1.0's insertion was
read at a 20 ps edge at the pin, and OpenROAD's models hold a single value
each, for an ideal edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, SS
     - Release 1.1, SS
     - Release 1.1, TT
     - Release 1.1, FF
   * - ``core_clk`` insertion, shortest and longest (ps)
     - 171.8, 245.5
     - 167.8, 241.7
     - 128.5, 178.6
     - 105.6, 144.1
   * - ``fabric_clk`` insertion, shortest and longest (ps)
     - 96.2, 104.3
     - 91.5, 99.5
     - 68.5, 75.8
     - 55.5, 62.2
   * - setup of ``s_axis_tvalid`` to ``core_clk`` (ps)
     - 280.1
     - 254.6
     - 184.0
     - 145.8
   * - ``core_clk`` to ``m_axis_tvalid`` (ps)
     - 224.4
     - 228.3
     - 163.9
     - 128.5
   * - minimum period, ``core_clk`` (ps)
     - 936.1
     - 930.3
     - 682.1
     - 552.5
   * - minimum period, ``fabric_clk`` (ps)
     - 1,149.6
     - 1,137.0
     - 827.4
     - 658.7

``make views`` took 11 min 42 s with three sessions side by side, and
``make check-views`` 352 s.

What was not checked
--------------------

- The models' arcs were not compared path by path with flat timing of the
  netlist and SPEF. Only the worst slack of each corner and mode is held to
  sign-off.
- The minimum period counts paths between registers of one clock, the
  memories included. It leaves out the memories' own pulse-width and period
  limits, which sign-off judges apart (its ``min_period`` items leave 795 ps
  of slack at every corner).
