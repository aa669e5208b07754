The undecided mutants decided
=============================

Sign-off's mutant draw leaves five survivors (runs ``whole-3`` and
``whole-4``): 17, 27, 92, 99 and 109. Record 'Better tests and proofs for the
surviving mutants' gave 92 a proof and 27 and 99 unit-level checks, and left
17 and 109 undecided. Now 17 and 109 are proven equivalent at the ports, and
27 and 99 are shown to be invisible at the block's ports, or visible only in
ways that the specification allows. Neither the RTL nor the draw changed.
Sign-off cannot use our proofs, so it still counts all five as survivors.

``make formal`` (``tests/formal/run.sh``) now passes. It runs 11 steps in
53 s, and each proof comes with a changed design that must fail::

    PASS m109-proof: DONE (PASS, rc=0)
    PASS m109-caught: DONE (FAIL, rc=0)
    PASS m109-use: DONE (PASS, rc=0)
    PASS m109-use-core-changed: DONE (FAIL, rc=0)
    PASS m109-use-unit-changed: DONE (FAIL, rc=0)
    PASS m92-hold: DONE (PASS, rc=0)
    PASS m92-hold-changed: DONE (FAIL, rc=0)
    PASS m92-exponent: DONE (PASS, rc=0)
    PASS m92-exponent-unheld: DONE (FAIL, rc=0)
    PASS m17-proof: DONE (PASS, rc=0)
    PASS m17-skipped: DONE (FAIL, rc=0)

It joins ``make signoff`` and CI. A time-out or an undecided step still fails
it.

Mutant 17: the matrix count cannot set bit 8
--------------------------------------------

Mutant 17 holds bit 8 of the register core's ``report_matrix_cycles`` at 0.
We first looked for a stimulus that changes the count, and found none:

- The covariance unit's load reads its 78 entries one a cycle with no stall
  input, and starts only when it and the target engine are idle.
- The engine sequencer has no stall input. It always runs 396 pivots of 22
  cycles, and the lane has a fixed depth of 10.
- No control decision reads data, so there is no early exit on convergence.
- The output stream and the fetch only delay ``res_release``, which comes
  after the count is taken.

This agrees with the JADE block specification (section Solver engine), where the count is
(L - 1) + 2 + 395 x 22 + 42 = 8,811 with L = 78 load words. So we took the
proof route. ``tests/formal/m17/`` builds the unchanged covariance unit, both
engines and the register core, leaves every other input free (``scan_en``,
``res_release``, ``report_ready``, all data) and assumes only a reset in the
first cycle. A 1-step induction holds the load unit's pipeline and each
engine's sequencer state as functions of one counter, and proves that
``cycles`` and ``report_matrix_cycles`` are always 0 or 8,811 (0x226B), so bit
8 is never set. A load unit that skips one entry fails at step 43. With 8,812
in place of 8,811 the induction fails, so the invariants fix the value
exactly.

Mutant 109: the divider's use rules
-----------------------------------

The proof of 109 rested on two rules of the output core: a division starts
only when none is open, and ``result`` and ``sat`` are read only with
``done``. ABC's PDR had not decided them in 600 s, because the whole output
unit stayed in the model. The rules read no data, so the new setup cuts the
outputs of the register file, the accumulate pipeline, the program ROM and the
frame buffer and makes them free. That allows any program and any data, so a
safety property proven on it also holds on the unit. The script checks that
exactly those 10 cut points were made and that no latch or other clock
remains. Invariants that tie the fetch, the unit's phase, the core's wait and
each serial unit's open state together close a k-induction of depth 3 in
under a second. Both rules are now asserted in reset cycles too, and the
miter's assumption was narrowed to match. Two changed cores fail the rules
(ABC's bmc3): one whose ``active`` ignores ``waiting`` at step 87, and one
that leaves RUN without waiting for ``core_busy`` at step 173.

Mutant 27: engine 1's register-file read enable stuck at 1
----------------------------------------------------------

The block's ports cannot show it. We ran all 8 block runs with seeds 1 to 3 on
the RTL and on a copy with the mutant, and every output matched cycle for
cycle in all 24, although engine 1 read in all 51,693 cycles of the workload
instead of 35,088. The mutant changes only what R0 and R1 hold after a cycle
without a read, and nothing uses those words. The lane takes operands only
with their valid bit, which follows ``issue_valid``. The output unit reads
engine results through port 0 only, and takes the data exactly two cycles
after ``res_rd_en``, as the JADE block specification (section Solver engine)
gives the read data, two cycles after the address. The rule that the read data
is 0 after a cycle without a read is a rule of the engine's own ports, which the engine bench checks and the
block does not bring out.

Mutant 99: the configuration handshake's held word
--------------------------------------------------

With the mutant, the held word follows the register on every fabric cycle
instead of loading at each launch. The request, the acknowledge, the copy,
``cfg_valid`` and ``CONFIG_PENDING`` are all unchanged. Only the copied word
can differ, and only when a ``CONFIG`` write ends on a launch edge and the
core's copy (three core edges after the launch) comes more than one fabric
period after it. In the 24 block runs this happened once (run
``handshake_fabric``, seed 2), and both RTLs passed: the core took the new
word one round trip earlier. The word that it then never takes is either the
value that it already holds, or an earlier write that was not yet sent, and
the interface allows both. The JADE interface says in section 'Where requests
meet' that if several writes come within one round trip, only the last may
reach the core, and its section Register map gives only an upper bound on when
a written word reaches the core. Every copied word is whole and the words come in write order, so
no check written from the specification can fail. The bound handshake
assertion in the register bench catches the mutant.

What is open
------------

- Sign-off's mutants check still reports 17, 27, 92, 99 and 109 as survivors,
  because it simulates the block's testbench only. Our proofs (17, 92, 109)
  and the port analysis (27, 99) are the project's own.
- The proofs are on the RTL, and sign-off mutates the synthesized netlist.
  The equivalence check links the two. Power-up before the first reset is not
  covered.
- The m17 negative needs a second change (loads that start without a ready
  slot) to reach a load within its 60 steps, and it trips an invariant, not
  the bit-8 assertion. That assertion was seen to fail only in the trial with
  8,812.
- For 27 and 99 the evidence is simulation and reasoning over the RTL, not a
  proof.
