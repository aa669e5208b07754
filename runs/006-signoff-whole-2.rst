Whole sign-off run on the frozen RTL
====================================

Run ``whole-2`` took commit 651c311 (the RTL as frozen) from a clean layout
build through every check in 53 minutes with four cores, and wrote
``runs/signoff.csv``. Every check passed but two::

    FAIL  structure    5 of 6 items passed, 61 s
          fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
          ahb_htrans[0], ahb_hwdata[3], ahb_hwdata[4], ahb_hwdata[5], ahb_hwdata[6] and 1 more
    FAIL  crossings    1 of 2 items passed, 296 s
          fail unlisted/func: 6495 crossings with no [[crossing]] entry
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: ... power_mw=103.74 setup_slack_ns=0.023758 hold_slack_ns=0.007744

The unread inputs are HTRANS[0] (NONSEQ and SEQ are served alike) and the
reserved bits 7:3 of every writable register. The crossings had simply not
been listed. The configuration now lists both, and the two checks pass alone
(runs ``signoff-xing`` and ``signoff-xing4``). No whole run has been made
since, so the block is not signed off.

Static drop at SS was 13.8 mV (2.19%) on VDD and 13.1 mV (2.08%) on VSS,
fed over the 19 M9 pin shapes of each rail, against 3%. The memories' power is
only what the locked limits state (4 mW and 2 mW), so the drop is an estimate.

Three mutants survive the testbench: a register-file read enable stuck at 1
in engine 1 (we judge it power only), the output unit's exponent capture
condition inverted, and the divider's forced flag condition inverted; a fourth
(bit 8 of MATRIX_CYCLES stuck at 0) cannot be seen at the ports, since the
count is always 0 or 8,811. The mutant bars passed (26 of 30 and 16 of 20 in
the earlier draw).
