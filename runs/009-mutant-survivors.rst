Better tests and proofs for the surviving mutants
=================================================

Run ``whole-3`` left five survivors in sign-off's mutant draw (28 of 30 caught,
control 17 of 20). Each now has a unit test or a proof, or is written down as
open with its reason. We changed neither the RTL nor the draw. Run
``mutants-4`` is sign-off's mutants check on the working tree with the new
tests (``signoff run signoff/jade.toml --only mutants -j 4``, 9 min 38 s).

Tests
-----

Mutant 99 loads the configuration handshake's held word in every fabric cycle
instead of at each launch. The crossing is listed as qualified on the condition
that the held word is stable while a request is open, so the testbench now
asserts exactly that. ``jade_tb_handshake_checker`` is bound to every
``jade_handshake`` instance (both the configuration and the report handshake)
and fails the run when ``held`` changes in a source cycle that follows one with
``request`` high. The register unit bench and the project's run of the block
testbench (``tests/bench/run.sh``, part of ``make test``) compile it from
``tests/bench/jade_handshake_check.sv``. Sign-off's own build of the testbench
leaves it out, because its design check fails a bench that reaches inside the
design (``bench/inside``, seen in the first try of run ``whole-4``). The lines
below were printed when the checker still stood in
``tb/jade_tb_ahb_checker.sv``; it moved unchanged. On a scratch copy of the RTL with the mutant applied to the configuration
instance only (``/var/cache/jade-build/mutants-h/m99``), all four seeds of the
register bench fail (31 to 37 assertion failures each, no other failure), and
so do the block runs ``ahb`` and ``handshake_fabric``::

    ERROR: tb/jade_tb_ahb_checker.sv:140: tb_regs.u_dut.u_config_handshake.u_held_check.held_stable: held word changed while its request was open
    [188.000 ns] %Error: jade_tb_ahb_checker.sv:140: Assertion failed in jade_tb.dut.u_regs.u_config_handshake.u_held_check.held_stable

Mutant 27 ties engine 1's R0 and R1 read enable to 1. The RTL clears the
select registers in a cycle without a read, so the operands read 0 two cycles
later. They are not held. The engine section of the specification now says
so, and the engine bench follows every result read with a cycle without a read
whose address names an eigenvector word, then requires both operands to read
0. On a scratch copy with the enable tied to 1 (``mutants-h/m27``) the bench
fails 279 times on that check alone::

    ERROR: tests/engine/jade_engine_tb.sv:170: matrix 0: read data 00306 3ff31 after a cycle without a read

Neither test can act in sign-off's mutants check. That check simulates a
flattened netlist of the whole block, which has no ``jade_handshake`` instance
to bind to and no engine ports, and both mutants leave the block's ports as
they were in every bench run. They remain survivors there.

Proofs
------

``make formal`` (``tests/formal/run.sh``) runs SymbiYosys on the committed RTL
(smtbmc with z3, induction), with each mutated or changed unit made by sed
into ``build/formal``. Every setup is also run once on a change that must
fail. The whole target took 10 min 11 s and ends in failure, because its last
step is not decided (below). The decided part takes 11 s::

    PASS m109-proof: DONE (PASS, rc=0)
    PASS m109-caught: DONE (FAIL, rc=0)
    PASS m92-hold: DONE (PASS, rc=0)
    PASS m92-hold-changed: DONE (FAIL, rc=0)
    PASS m92-exponent: DONE (PASS, rc=0)
    PASS m92-exponent-unheld: DONE (FAIL, rc=0)

Mutant 109 writes the divider's ``forced`` flag in every cycle but the
prepare cycle. The miter runs the original and the mutated divider on the
same inputs, from a reset in the first cycle, and requires ``done`` to match
in every cycle and ``result`` and ``sat`` to match whenever ``done`` is high.
The environment may not start a division while one is open. Auxiliary
assertions that all other registers match, and that ``forced`` differs only in
the first busy cycle, close a 4-step induction. On mutant 8 of ``whole-3``
(``negative`` stuck at 1 at prepare), which the bench catches, the same setup
fails at step 3. This proof holds only under two rules of the divider's use:
the core starts a division only when none is open, and reads ``result`` and
``sat`` only when ``done`` is high (in ``serial_write`` cycles that are not a
vectoring step). ``divider_use.sby`` states both as assertions bound into the
whole output unit. It needs a multi-clock model for the register file's clock
gates, and ABC's PDR had not decided it after 480 s (``T/O = 2  PRV = 0`` at
frame 43), nor in ``make formal`` after 600 s::

    FAIL m109-use (time limit 600 s or an unexpected result), see build/formal/m109-use.log

Mutant 109 therefore is not decided at the ports of any unit.

Mutant 92 loads the fetch's ``exponent`` in every busy cycle instead of in
the idle cycle. The proof has two parts. ``sequencer_hold.sby`` shows on both
engine numbers of the sequencer, with every input free, that an engine keeps
``done`` high and ``res_exp`` unchanged from any cycle with ``done`` high, no
``res_release`` and no reset (1-step induction). Making ``res_exp`` load on
any last load word breaks it at step 1. ``exponent.sby`` then takes that rule
as an assumption at the fetch's engine ports, which the engines drive
directly, and keeps the mutant's exponent register as a shadow beside the
original's. The mutant changes only that register, and only ``job_exp`` reads
it, in the first VECTORS cycle. The proof shows that the shadow equals the
original's register in that cycle (2-step induction). Without the hold
assumption the check fails at step 19. Mutant 92 is proven equivalent at the
output unit's ports, given the sequencer proof. A full two-copy miter of the
fetch was tried first: its induction step ran past 8 minutes with z3 and with
Yices (no 64-bit sum is involved) and was stopped, and the shadow form
replaced it. The fetch's diagonal ROM has to be turned into logic
(``memory_map -rom-only``), or induction takes its words as free state.

Mutant 17 holds bit 8 of the reported matrix cycles at 0. The count is 8,811
(0x226B) for every matrix, so the bit is never set, but that figure depends
on the covariance unit's load timing and on the whole Jacobi schedule, and the
register block takes it from its input ports. No unit below the block has the
mutant equivalent at its ports, and a proof of the engine's count needs
invariants over 8,811 cycles of sequencing. None was attempted in this round,
so mutant 17 is not decided.

Mutants check
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - ``whole-3``
     - 28 of 30 (mutant 9 proved equivalent and replaced)
     - 17 of 20
     - 17, 27; 92, 99, 109
   * - ``mutants-4``
     - 28 of 30 (the same)
     - 18 of 20
     - 17, 27; 92, 99
   * - ``whole-4``
     - 28 of 30 (mutant 9 proved equivalent and replaced)
     - 17 of 20
     - 17, 27; 92, 99, 109

The RTL did not change between the two runs, yet the control draw did. From
number 101 on it holds a new mutant (``jade_regs.sv:270``,
``report_received`` inverted, caught by ``reset_both``) and the following
ones moved up by one, so the divider mutant left the draw. We have not found
why. The rise from 17 to 18 in control comes from that shift and not from the
new tests. Run ``whole-4``, made after the handshake checker had left
sign-off's bench, drew the same control mutants as ``whole-3`` again, so the
checker's bind in sign-off's bench is the likely cause of the shift in
``mutants-4``. The block testbench, the register bench and the engine bench pass
on the unchanged RTL (``tests/bench/run.sh``: 8 runs, 30.0 s).

What is open: mutant 17 has no proof, and the proof of 109 still rests on
two rules of the core that are not decided. Mutant 92 is proven by our own
setup, but sign-off's proof, which has about a minute at block level, still
counts it as a survivor, as it does 27 and 99, whose checks live in unit
benches and bound assertions that its flattened netlist cannot carry.
