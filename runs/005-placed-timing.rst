Timing at placement
===================

Run ``place-5`` (commit 651c311) reports timing after placement at SS in
func, with scan flip-flops, clock gates, 5% derates and uncertainty in, with
ideal clocks and before any timing repair (the flow repairs setup only after
the clock tree)::

    slow setup worst slack -69.2 ps
    tns max -7395.0

    engines[0].u_engine.u_angle.stage_y[103]$_DFF_P_/D  894.41  963.59  -69.18 (VIOLATED)
    engines[1].u_engine.u_angle.stage_y[152]$_DFF_P_/D  892.60  960.27  -67.68 (VIOLATED)
    engines[1].u_engine.u_angle.stage_x[70]$_DFF_P_/D   893.26  951.83  -58.56 (VIOLATED)

Every path worse than -48 ps (5% of the period) ends in the angle units'
``stage_x`` and ``stage_y`` registers. Each stage makes two double rotations
of the CORDIC in one cycle, which is four dependent add-and-select steps on
26-bit words. The depth is set by the pivot loop: at one double rotation a
cycle the angle unit would take 17 cycles instead of 9 and the loop 30 cycles,
past the 26-cycle budget. The flow's repair after the tree closes these paths
by sizing and SLVT cells:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
   * - placement, before repair
     - -69.2
     - -7.4
   * - after the tree and repair
     - +18.5
     - 0
   * - routed, sign-off (run ``whole-1``)
     - +23.3
     - 0

The register-file read ports, each its own path group, have at least 213 ps
of slack after the tree (engine 1, R4) and at least 250 ps at placement.
