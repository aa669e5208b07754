First whole sign-off run
========================

Run ``whole-1`` took the layout of commit 1859e79 (with the output unit's
edits of that hour, committed later as 75f2216) through every check of the
sign-off command in 43 minutes with four cores.

The layout itself came through::

    PASS  slack        42 of 42 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  lvs          7 of 7 items passed, 224 s
    figures: ... setup_slack_ns=0.023314 hold_slack_ns=0.008294

but every check that reads the final netlist stopped at the same line::

    ERROR rtl          0 of 1 items passed, 27 s
          error run: yosys exited with 1: .../layout/final.v:519499: ERROR: Cannot add cell
          `\clkbuf_macro_u_bank0_u_macro' because a signal with the same name was already created

The flow named each macro's new clock buffer and its output net alike. The
layout tools accept that, but a netlist reader does not, so rtl, equiv,
structure, crossings, gatesim on the final netlist, power and ir could not run,
and parasitics failed on the ten nets whose names it could not match. The
buffers and nets now have different names (commit 651c311).

The mutant check passed its bars (26 of 30, 16 of 20) with eight survivors,
which the testbench answers next. Coverage passed, and so did design, bench,
size, placement, grid, macros, routing, sdc, constrained, exceptions and goals.
