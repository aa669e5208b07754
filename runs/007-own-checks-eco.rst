Own checks on bad inputs, and the first ECO round
==================================================

Runs ``negative-1`` and ``eco-1`` to ``eco-3`` took commit 905693d's layout
(built again by ``make final``, setup +43.5 ps and hold +7.9 ps in the flow's
own report) and the parasitics of sign-off run ``whole-3``.

Own checks
----------

``make check-floorplan check-scan check-xprop check-clocks`` passed on the
final database (placed utilization 0.736, SLVT 14.3% of 113,772 placed cells;
scan shift through all 16 chains; no control output unknown after each reset,
in the synthesized and the layout netlist; skew of core_clk 29.2 ps over
20,697 registers and 47.2 ps with the 18 macro clock pins, slow corner, shift
mode). ``make check-final-floorplan`` (new) holds the final layout to the same
rules: utilization 0.765 without fill and decap, SLVT 15.9% of 122,065 cells.

``tests/checks/negative.sh`` (``make check-negative``, 67 s) makes a bad
input for each check from the build and requires the check to fail on it with
the reason that the input should give. All seven failed::

    failed as it should  floorplan-utilization: FAIL starting utilization 0.660 is not 0.6
    failed as it should  floorplan-macro: FAIL u_bank0.u_macro is PLACED, not fixed
    failed as it should  final-slvt-share: FAIL SLVT share 1.000 is over 0.32
    failed as it should  scan-cut-chain: check-scan FAILED (trace exit 1, simulation exit 1)
    failed as it should  xprop-open-output: FAIL open reset core (exit 1)
    failed as it should  clocks-slew-limit: ERROR slew 33.4 ps over 20.0 ps at
                         u_out.u_core.u_regfile.word_gates[120].u_gate.u_icg/GCLK (core_clk)
    failed as it should  read-ports-missing: ERROR read port engine 0 R5: no registers named no_such_register
    NEGATIVE PASS: 7 checks each failed on their bad input

The bad inputs are: a configuration asking for 60% starting utilization; one
register-file bank left movable; every LVT cell of the final layout swapped to
SLVT; the interrupt register's scan input tied low, which cuts chain 15; the
buffer that drives ``m_axis_tvalid`` fed from an undriven net (the output was
unknown in 174 samples after the core reset); a clock-path slew limit of
20 ps; and a read port whose registers do not exist. Before this run the
read-port report skipped a missing port silently; it now fails.

The constraints set no clock-path slew limit, so ``check-clocks`` reports the
largest clock-tree slews (111 ps at the macros' clock buffers, SS) and judges
none; the negative run shows that a limit, once set, is judged.

ECO round
---------

``make eco ECO_SPEF_DIR=build/signoff-whole3/parasitics`` reads sign-off's SS
and FF parasitics into the routed database. Nothing failed its margin (setup
+23.0 ps at SS, hold +7.8 ps at FF, margins 0 and 5 ps), so the default edits
changed nothing and the round came out with the same cells (``eco-2``,
14 s). An earlier version of the edits ran the repair unconditionally
(``eco-1``): the repair then padded 1,118 endpoints that already met hold and
added 723 buffers, which is why the edits now repair only a failing check. A
trial with the hold margin raised to 15 ps (``eco-3``) exercised the whole
round: 5,557 cells added, 1,339 resized, 13,657 nets routed again, 0 router
violations after 7 passes, and hold +15.3 ps at FF, setup +19.1 ps at SS on a
fresh extraction. Neither ECO database is the sign-off layout; sign-off reads
the final stage.
