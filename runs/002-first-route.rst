First routed layout: setup in the covariance lanes and clock-pin slew
=====================================================================

The first run to GDS used the RTL as it stood at about 07:30 (before the
covariance unit's lane pipeline was rebalanced) and a flow that hung the ten
macros' clock pins directly on register leaf buffers. Sign-off was run with
``--only slack,electrical`` (run ``signoff-slack``) and with the layout and
constraint groups (run ``signoff-layout``).

Setup missed at SS in func::

    FAIL  slack        41 of 42 items passed, 332 s
          fail setup/func/SS: -0.046553 ns (at least 0),
          u_cov.lanes[5].u_lane.u_row_q[4]$_DFF_P_/QN to u_cov.lanes[5].u_lane.u_low[26]$_DFF_P_/D;
          538 of 42271 endpoints miss, by 9.245 ns in all

and the clock check failed on slew::

    FAIL  clocks       14 of 16 items passed, 1048 s
          fail slew/func/TT: 132.36 ps (at most 60), u_cov.lanes[4].u_lane.new_entry[29]$_DFF_P_/CLK; 124 of 20738 pins over

The setup miss was in the partial-product stage of the covariance lanes, and
the later RTL moved part of that sum into the next stage. The slew came from
leaf buffers that drove both registers and a macro's clock pin across the
halo. Each macro now gets a clock buffer of its own, fed from the net above its
nearest leaf (``flow/cts_post.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run ``signoff-run4``)
   * - Setup slack, func SS
     - -46.6 ps
     - +17.9 ps
   * - Hold slack, FF
     - +7.7 ps
     - +8.5 ps
   * - Worst clock-pin slew, TT
     - 132 ps
     - 26.7 ps

Placement, grid, macros, routing, sdc, constrained and exceptions passed in
the same run. It notes that both reset inputs are timed by ``set_max_delay``
alone, without a port budget.
