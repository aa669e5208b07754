Closure of the 1.1 GHz grade
============================

The grade ``jade_1100`` is the block of ``jade`` closed with ``core_clk`` at
909 ps. Its layout starts from the same RTL, the same floorplan script and
jade's pins (``flow/jade_1100/pins.tcl``, written from jade's final DEF by
``scripts/pins_from_def.py``), with its own functional constraints
(``constraints/jade_1100_func.sdc``) and flow settings
(``flow/jade_1100/config.mk``). No RTL change was needed, so the grade has no
patch and ``rtl/`` and jade's layout are as released.

First timing at 909 ps
----------------------

Run ``whole-5``'s final netlist and sign-off parasitics, timed at SS in func
with the grade's constraints (``scripts/timing_classes.tcl``), miss by
21.4 ps on 259 endpoints. Only logic inside the units fails. No memory path,
port, clock gate or reset path is among them, and hold at SS is +27.7 ps::

    worst setup slack -21.4 ps, 259 failing endpoints
    class                endpoints  worst (ps)
    angle other                  6        -7.9
    angle stage_x               75       -15.6
    angle stage_y               77       -21.4
    lane                        62       -14.3
    logic u_out                 39       -16.0

The angle units' ``stage_x`` and ``stage_y`` registers lead, as the block
plan expects, then the covariance lanes (``v_col_q`` to ``v_low``) and the
output unit's CORDIC (``cycle`` to ``x``).

Runs
----

Each idea was judged at placement or after the clock tree on the flow's own
report, and only a layout with timing nearly met went on to detailed routing
and sign-off's timing group. Every run rebuilds from synthesis in about three
minutes at 8 threads, and repeats bit for bit (run ``g-clk`` twice gave final
DEF SHA-256 b4d441e3...).

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 14 12

   * - Run
     - Change
     - Placed WNS (ps, TNS ns)
     - After tree (ps)
     - Routed, flow (setup / hold ps)
     - GRT edges over
   * - ``g-high``
     - synthesis at 909 ps with more mapping effort
     - -78.7 (-14.8)
     - 
     - 
     - 
   * - ``g-a1``
     - synthesis at 909 ps, jade's flow settings
     - -61.8 (-8.1)
     - +8.2
     - +17.9 / +7.4
     - 15
   * - ``g-clk``
     - ``g-a1`` with a BUFx12f on each memory's clock pins
     - -61.8 (-8.1)
     - +9.3
     - +18.4 / +7.1
     - 11
   * - ``g-out``
     - ``g-clk`` with the output unit's named cells in a region on the east edge
     - -121.7 (-15.4)
     - 
     - 
     - 
   * - ``g-rc90``
     - ``g-clk`` with a congestion target of 0.90
     - -64.0 (-8.1)
     - +10.7
     - +15.1 / +8.3
     - 10
   * - ``g-pad``
     - ``g-clk`` with a site of padding round the OA331 and OA332 cells
     - -64.0 (-7.4)
     - -1.5
     - 
     - 9

Synthesis. The grade's netlist is synthesized at 909 ps. More mapping effort
(``g-high``) traded speed for area: 104,418 cells and a layout estimate 73 ps
short, against 108,989 cells and 50 ps short at the default effort, and it
placed 17 ps worse with twice the TNS. The default effort stays. The netlist
at 909 ps has 1,451 cells more than jade's, and the repair after the tree
brings SLVT to 18.1% of the final cells (jade 16.6%, bound 32%). That was
the first lever of the plan, taken by synthesis and repair on their own. No
cone had to be set to SLVT by hand.

Sign-off's timing group on ``g-a1`` (``signoff run signoff/jade_1100.toml
--only timing,frozen``, run ``g-a1-timing``, 17 minutes) passed, with the
frozen pins, pin order and outline::

    figures: period_ns=0.909 setup_slack_ns=0.024777 hold_slack_ns=0.007055 ...
    PASS  frozen       3 of 3 items passed
    PASS  slack        42 of 42 items passed

Memory clocks
-------------

The tree hangs each memory's clock pins on a buffer of its own after the
tree is built (``flow/cts_post.tcl``). That buffer copied the master of the
nearest register's leaf buffer. In jade that gave banks 1 and 4 a BUFx4f,
and in ``g-a1`` every memory got a BUFx3. A bank's two clock pins then saw a
159 ps edge, and the pins were clocked 90 to 100 ps after the registers'
mean arrival. The cause is the cell, not the wire. Every buffer stood within
2.5 um of its pins and 5 to 29 um from the tree buffer that feeds it, and its
input edge was 25 to 36 ps.

The grade names the cell instead (``JADE_MACRO_CLOCK_BUFFER =
BUFx12f_ASAP7_75t_L``). jade keeps the copied master, and its layout rebuilt
with the same final DEF SHA-256 (393e5e53...) after the change. With the
flow's extraction at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``g-a1``
     - ``g-clk``
   * - Edge at a bank's clock pins
     - 158 to 159 ps
     - 47 to 49 ps
   * - Arrival at the banks' clock pins
     - 296 to 309 ps
     - 215 to 230 ps
   * - core_clk skew, registers and memory pins
     - 
     - 37.5 ps (registers alone 30.3 ps)

``make check-clocks`` on ``g-clk`` gives the registers a mean insertion of
206.0 ps and the 18 memory clock pins 208.7 to 229.5 ps, so the memories
are now clocked with the registers. In jade they were 245.6 ps on average
and 65.0 ps of skew with the registers (record 'Closure at the 3:2 die').
Setup after routing gained 0.5 ps, because no memory path is near critical
at 909 ps.

The output unit
---------------

The block plan draws the output unit on the east edge, next to the result
pins, and in jade it sits south-west of engine 1. Trial ``g-out`` held the
output unit's 5,061 named cells (its registers and the cells that keep the
unit's name) in an inclusive region over the east third of the lower core
(x 150 to 206.6 um, y 1.1 to 95 um, ``flow/unit_region.tcl``). The unit
moved there, and the engines moved west. Placement then missed by 121.7 ps
against 61.8 ps, with TNS -15.4 ns against -8.1 ns. The worst paths are the
output unit's own (``u_mac.s1_b``, ``u_core.hold_y``, ``u_frame.words``),
which lost 83 ps because their unnamed gates spread between the region and
the engines' register files, and the engines' angle units lost 28 ps. The
unit reads both engines' register files every cycle (``res_data0`` and
``res_data1``), so it belongs between them. The result stream keeps its
budget where it is: sign-off times every port in the grade with a positive
slack. The trial was dropped, and the output unit stays south-west of
engine 1.

.. figure:: 015-g-out-placement.png
   :width: 560
   :alt: placement of trial g-out, with the output unit on the east edge

   Trial ``g-out`` after global and detailed placement (drawn by
   ``scripts/placement_picture.py`` from its placed DEF). The grade's final
   placement is ``doc/placement-jade_1100.png``. The region script stays in ``flow/`` for that trial alone.

Global-route overflow
---------------------

After repair, global routing leaves 11 gcell edges one track over their
adjusted capacity (jade: 1). All have free tracks, and the detailed router
ends with 0 violations::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (50.2, 16.0) (52.4, 18.2) um: 103% of what detailed routing can fill

Eight of the edges stand in a column at x = 49.6 to 52.4 um, y = 8.5 to
20.5 um, below the west bank column. The cells there are the output unit's
register file (225 flops, 87 OA332 read multiplexers, 30 word clock gates)
and 18 BUFx16f of the tree. The other three lie in engine 1's register file.
Two trials aimed at those clusters. A congestion target of 0.90 in global
placement (``g-rc90``) left 10 edges at the same place. A site of padding on
each side of the 8,057 OA331 and OA332 cells (``g-pad``) left 9 edges and
cost 11 ps after the tree. Neither was kept. The overflow stays an open item
of the grade, as jade's one edge is of jade.

The trials that were not kept ran from the grade's settings with one
change each, in build folders of their own: ``g-out`` with
``PRE_GLOBAL_PLACE_SKIP_IO_TCL=flow/unit_region.tcl`` and
``JADE_OUT_REGION=150,1.08,206.6,95``, ``g-rc90`` with
``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90``, and ``g-pad``
with ``PRE_GLOBAL_PLACE_TCL`` and ``PRE_DETAIL_PLACE_TCL`` set to
``flow/padding.tcl`` and ``JADE_PAD_MASTERS = OA332x1_ASAP7_75t_*
OA331x1_ASAP7_75t_*``.

Not done
--------

Useful skew was not tried, because no path pair needed it. Setup and hold
repair kept jade's passes and margins. No RTL change was made.
