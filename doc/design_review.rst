Design review
=============

The block plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases came from a later reading
of the same two documents. Each row below is a fault shown by a worked case,
the fix that went into the specification, and the test or run that covers it.
A row whose cover is marked "open" names a test that does not pass yet, or
does not exist yet, and is listed in ``signoff/pending`` or in the testbench's
list of known misses.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vectoring on (a_qq - a_pp, 2 a_pq) converges to 2 theta. With
       a_pp = 10,000, a_qq = 30,000 and a_pq = 10,000 the lane turns
       (16,000, 0) by 45 degrees instead of 22.5.
     - serious
     - Every angle-unit step is a double rotation, so its directions are
       those of theta and the lane applies each once.
     - Engine model self-test (45-degree case, random 2x2 blocks, falling
       off-diagonal norm); engine unit bench against the model.
   * - R2
     - The 26-cycle pivot period left out both CORDIC latencies; at 28 cycles
       a matrix takes 11,208 cycles.
     - serious
     - The loop is budgeted as 1 read, at most 4 turnaround, at most 21 for
       lane and angle unit; the engine section gives each stage's depth.
     - ``FIGURE matrix_cycles`` (8,811) and ``FIGURE pivot_turnaround_cycles``
       (3) in the testbench run ``test=workload``, against the goals; placed
       timing of the CORDIC stages at SS.
   * - R3
     - Two equal-power paths pi/3 apart have signal eigenvalues 20P and 4P,
       so power from an eigenvalue reports 7 dB between equal paths.
     - serious
     - Power comes from the pairing (see S1 for the corrected formula).
     - Output model self-test with two equal-power paths; the two-path scene
       in ``test=workload``.
   * - R4
     - At the step from (9,11) to (10,11) the first-issued pair does not hold
       a_{10,11}, so a schedule proof that took row changes as independent
       would read a stale word.
     - minor
     - The lane issues first the pair that holds the next pivot's a_pq
       (k = q + 1 in a row, k = 10 at that step).
     - RTL assertion that no read meets a pending write; engine unit bench
       with a large a_{10,11}.
   * - R5
     - An engine load at the snapshot boundary reads entries 72 to 77 before
       their last writes retire, so the exponent misses snapshot 270.
     - serious
     - A slot is finished only when its last write has retired; an RTL
       assertion checks that no bank read meets a pending write.
     - Covariance unit bench, and the first frame of ``test=workload``
       (full-scale last snapshot at g0 = 44, a0 = 5, both engines idle).
   * - R6
     - Registered inputs made the AHB-Lite ERROR response and wait states
       impossible, and a registered ``m_axis_tready`` repeats or drops a word.
     - serious
     - ``m_axis_tready`` drives the output stage's enable directly, the
       address phase decodes into the response flops, and the input stream
       has a two-entry skid buffer.
     - ``test=ahb`` with the AHB-Lite protocol checker (error, idle, wait
       cases); ``test=stream`` with random ``m_axis_tready`` and a
       scoreboard for lost or repeated words.
   * - R7
     - A toggle-coded event fires falsely when one side alone is reset after
       an odd number of results.
     - serious
     - Events, counters and status cross by request and acknowledge.
     - Register block unit bench; ``test=reset_core`` and
       ``test=reset_fabric`` after an odd and an even number of results.
   * - R8
     - Synchronous resets never reach flops behind a closed clock gate.
     - serious
     - ``jade_clock_gate`` opens while its domain is in reset.
     - ``make check-xprop``: the synthesized and the layout netlist from all
       X, each reset alone and both, every reset flip-flop known at release.
   * - R9
     - A fabric reset inside an open configuration handshake could tear the
       word (0 or 6 paths).
     - serious
     - Held data loads only while the handshake is idle, and a reset clears
       the request, never the held data.
     - Register block unit bench (every fabric cycle of a transfer);
       ``test=handshake_fabric`` (fabric resets 0 to 7 fabric cycles into a
       transfer), ``test=reset_core`` and ``test=workload`` (core resets 0, 3
       and 6 core cycles into one).
   * - R10
     - Any nonzero matrix gave at least one path, so one LSB of input
       reported a path.
     - serious
     - An absolute floor on the largest eigenvalue scaled back by the
       exponent, below which no path is reported.
     - Output model self-test; the all-zero, one-LSB and noise-only scenes
       in ``test=workload``.
   * - R11
     - ``s_axis_tready`` and ``m_axis_tvalid`` stay high until the next edge
       after reset is asserted, so one word moves in reset.
     - minor
     - Both are gated after their flops by the synchronised reset.
     - ``test=reset_core``, ``test=reset_fabric`` and ``test=reset_both``
       during traffic.
   * - R12
     - A density cap over the register files pushed the rest of the core to
       73% before scan and repair.
     - serious
     - No density cap; per-word clock gates, row-local read levels and row
       subtrees relieve the register file instead.
     - Placement at the frozen outline with global-route overflow reported;
       the floorplan check in CI.
   * - R13
     - Eight banks stacked in one column need 134.4 um against a core about
       113 um tall.
     - minor
     - Two columns of four, the west one mirrored, pins facing the
       covariance datapath.
     - Floorplan check in CI (overlap, orientation, pin side); sign-off's
       placement and macro checks.
   * - R14
     - Own skew and insertion figures were said to repeat a sign-off check.
     - none
     - Kept: sign-off counts registers only, and our figure includes the ten
       macros' clock pins and judges nothing that sign-off judges.
     - ``make check-clocks``: skew and insertion with the macros' clock pins
       listed apart, at SS and FF.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two uncorrelated unit-power paths with real unit steering vectors of
       inner product 0.6 give signal eigenvalues 1.6 and 0.4 and
       T = [0.894 0.894; 0.447 -0.447]. The diagonal of T Lambda T^T returns
       1.6 and 0.4, the eigenvalues again, where both powers are 1.
     - serious
     - Power is the diagonal of T^-1 (Lambda_s - sigma^2 I) T^-T with unit
       columns in T.
     - Output model self-test with this example and with known powers on
       non-orthogonal steering vectors.
   * - S2
     - An AHB-Lite read whose address phase meets the data phase of a write
       to the same register returned the old value.
     - serious
     - Settled in the register block; see the interface description.
     - Register block unit bench; the pipelined read-after-write case of
       ``test=ahb`` (one wait state, new value).
   * - S3
     - No rule said which frame a configuration change applies to, and after
       a core reset a frame could start before the configuration arrived.
     - serious
     - The configuration is sampled with each frame's first accepted word and
       travels with the frame; after a core reset the stream input stays not
       ready until the configuration has arrived.
     - ``test=reset_core`` (three configuration writes back to back after a
       core reset) and ``test=workload``.
   * - S4
     - A write in its data phase when ``fabric_rst_n`` falls was acknowledged
       and lost.
     - serious
     - ``ahb_hreadyout`` is gated low by the synchronised fabric reset, and a
       data phase that spans the reset ends with the ERROR response.
     - Register block unit bench; ``test=reset_fabric``.
   * - S5
     - ``test_mode`` forced every clock gate open through capture, so a gate
       whose functional enable is stuck at 0 could not be detected.
     - serious
     - The clock gates' test enable is ``scan_en``, so gates are forced open
       in shift only; ``test_mode`` keeps only the reset bypass.
     - ``make check-scan`` shifts through every chain. Capture with a stuck
       enable is not simulated, because the project has no pattern
       generator; the gate's test pin is tied to ``scan_en`` in
       ``jade_clock_gate``'s callers.

Speed grade 1.1 GHz
-------------------

The plan's section on the 1.1 GHz grade and the grade's limits were read once
more against the budgets and at mode changes. Where the run that covers a row
has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A bound of 4,231 ns on the estimate interval allows 4,654 cycles at
       0.909 ns. Splitting each angle stage over two cycles adds 396 cycles a
       matrix (9,207 a matrix, about 4,643 an estimate, 4,220 ns) and passes
       every goal.
     - serious
     - The grade's limits bound the interval at 4,041 ns and the matrix at
       8,010 ns, the cycle counts of ``jade`` (4,445 and 8,811) at 0.909 ns.
     - Sign-off's goals ``estimate_interval_ns`` (at most 4,041) and
       ``matrix_ns`` (at most 8,010) on the grade's ``test=workload`` run
       (run ``g-whole-2``: 4,040.5 ns and 8,009.2 ns, from 4,445 and 8,811
       cycles).
   * - R16
     - The die goals accepted any 3:2 die up to 28,780 um2 (3,846 sites by 513
       rows passes), and the pin script fixed only edge regions, so moving the
       output unit east would move the result pins and the LEF would no longer
       fit the SoC's slot.
     - serious
     - Goals on the die's width and height. Every pin is placed from
       ``jade``'s final DEF by ``scripts/pins_from_def.py`` into
       ``flow/jade_1100/pins.tcl``, and the ``[frozen]`` table of
       ``signoff/jade_1100.toml`` holds pins, pin order and outline to that
       DEF.
     - Sign-off's frozen and goals checks on the grade (run ``g-whole-2``: 0
       changes of pins, pin order and outline; die 207.738 x 138.510 um).
   * - R17
     - The reset lengths were derived at 0.952 ns only. From a random start
       the core reset must cover 4 Tc + 3 Tf = 11.14 ns before the first
       launch, and 10 cycles at 0.909 ns give (10 + 2) x 0.909 = 10.91 ns. The
       event-loss bound grows from 31 to 32 core cycles, and the block
       testbench applies 10 cycles.
     - serious
     - The specification derives the grade's lengths (core reset 11 core
       cycles, fabric reset 11 fabric cycles, event loss 32 core cycles). The
       block testbench's 10-cycle pulse is a listed limit of the grade.
     - Register block unit bench with ``+grade=jade_1100``
       (``bash tests/regs/run.sh``, runs ``jade_1100_seed1`` to
       ``jade_1100_seed4`` and ``jade_1100_random_start``, least launch margin
       0.683 ns). At 10 cycles (``bash tests/regs/run.sh short_core_reset``)
       it fails on 64 and 52 of 313 launches, least margin -0.226 ns.
   * - R18
     - About 76 mW of the 104.2 mW of run ``whole-5`` scales with the clock,
       so the grade draws at least 107.8 mW and the SoC's four-copy figure of
       417 mW no longer holds. Sign-off runs the power analysis at the design
       file's period, so a design file at 0.952 ns fails the power check.
     - serious
     - The grade's own design file (``designs/jade_1100.json``, 0.909 ns),
       and the grade's power breakdown and drop in the integration notes. The
       3% drop is still judged in the block.
     - Sign-off's power and ir checks on the grade, and the power breakdown
       from its run (run ``g-whole-2``: 108.0 mW at 0.909 ns, drop 2.43% and
       2.19%; ``runs/power-breakdown-jade_1100.rst``).
   * - R19
     - Lever 5 of the plan edits ``rtl/``, from which ``jade`` also builds, so
       its signed-off DEF would no longer rebuild.
     - serious
     - An RTL change for the grade alone is a patch that the grade's build
       applies to a copy.
     - The grade needed no RTL change, so it has no patch. ``jade``'s final
       DEF SHA-256 stayed 393e5e53... after the grade's change to the
       clock-tree script (record 'Closure of the 1.1 GHz grade') and to the
       grid script (record 'Overflow at the strap columns'), and in the clean
       ``make signoff`` runs ``clean-4`` and ``clean-5``.
   * - R20
     - The grade's settings include ``jade``'s and share its placement and
       scan scripts, so a clean ``make signoff`` after the base work would
       rebuild ``jade_1100`` with spare groups and a new grid, and its final
       DEF would leave da889757... for a layout never closed at 0.909 ns.
     - serious
     - The spare step, the released pin list and the grid settings stand in
       ``flow/jade/config.mk``, which only ``jade`` and its ECO read; the
       grade reads ``flow/config.mk`` as before. ``make signoff`` compares the
       grade's final DEF with the released SHA-256 before it signs it off.
     - The grade's frozen check against the new base's DEF (3 of 3 passed)
       and the SHA-256 comparison in ``make signoff`` (target
       ``released-layout``); the clean ``make signoff`` of release 1.3.
   * - R21
     - The integration notes let the SoC tie the unread ``ahb_hwdata[7:3]``.
       With ``ahb_hwdata[3]`` tied low, revision 1.1 can never set
       ``IRQ_ENABLE[3]`` or clear ``IRQ_STATUS[3]``, and a metal change inside
       the block cannot reach the SoC's wiring.
     - serious
     - The interface and the integration notes require every ``ahb_hwdata``
       bit and ``ahb_htrans[0]`` to be wired to the bus, never tied.
     - The patched testbench writes and reads bit 3 of both registers through
       the pin (``test=ready`` and ``test=ahb``, 9 of 9 runs passing on
       revision 1.1, and on the ECO's final netlist in sign-off's gate
       simulation, run ``eco-whole1``).
   * - R22
     - The register block is a strip of about 16 x 36 um, so a grid at twice
       the base density gives it two or three groups, 10 to 15 logic gates,
       while revision 1.1 needs 20 to 30.
     - serious
     - Revision 1.1 was synthesized before the base was built, its
       difference mapped onto the group mix (8 NAND2, 6 NOR2, 8 inverters, 2
       AOI22, 1 OAI22, 3 flops), and the register block given 8 groups, which
       hold at least twice each type.
     - The spare inventory before and after the ECO, by type and group
       (``runs/spare-inventory.csv``, ``runs/spare-inventory-jade_eco1.csv``;
       record 'Spare cells and the new base').
   * - R23
     - The ECO's route starts only after ``jade``'s, a clean ``make signoff``
       of two levels already filled the disk in release 1.2, and a router
       that rewires neighbours and clock trunks widens the change.
     - serious
     - The ECO is a stage of ``jade``'s build that CI runs through routing
       beside the grade. The changed nets are routed alone in a scratch
       session in which every other net is a special net of its present
       shapes, and their wires are put into the patched database
       (``flow/eco1_route.tcl``, ``flow/eco1_wires.tcl``). ``make signoff``
       frees each level's stage databases that no later stage reads.
     - The frozen check counts 53 nets rerouted, exactly the changed ones
       (run ``eco-held1``; the incremental route of ``eco-whole1`` had also
       moved one via of ``net639`` and counted 54).
       ``scripts/eco_nets_check.py`` finds every other net's DEF entry equal
       to the base's in every ECO build, and fails on one moved via
       (negative case ``eco-net-moved``). The CI run's time and the clean
       ``make signoff`` of all three levels (record 'Revision 1.1 in
       metal').

Low-power derivative jade_lp
----------------------------

The plan's section on the low-power level and its locked limits were read
against ordinary operation, resets, mode changes and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The tree script hangs all of a memory's clock pins on one buffer fed
       from the first pin's net. Behind one gate per pin that net holds only
       the memory pin, so both ``rclk`` and ``wclk`` would land on whichever
       gate comes first, and a load's reads or a snapshot's writes would get
       no edge.
     - serious
     - In ``jade_lp`` each pin's gate takes the place of the memory's clock
       buffer, one gate per pin, fed from the net that feeds the nearest
       register's leaf buffer (``flow/cts_gates_pre.tcl``,
       ``flow/cts_gates_post.tcl``). The released levels keep their path.
     - The tree step's log hangs 18 gates, one on each memory clock pin.
       Sign-off's gate-level simulation of the final netlist passes every
       bench run (run ``lp-whole3``). The memory paths, each with one gated
       end, have positive setup at SS and hold at FF after the tree and after
       routing (``make report-memory-paths``; ``scripts/memory_path_slack.py``
       on sign-off's timing; record 'jade_lp layout').
   * - R25
     - Gating behind a top-level parameter would leave sign-off's bench,
       coverage, mutants and RTL check judging the ungated RTL against a
       gated netlist, because the testbench instantiates ``jade`` with its
       defaults.
     - serious
     - The power changes reach ``jade_lp`` only as patches applied to copies
       (``lp/``), after revision 1.1's, and ``designs/jade_lp.json`` names
       the copies.
     - Sign-off's rtl and equiv checks on ``jade_lp`` (run ``lp-whole3``).
       ``make released-layouts`` rebuilt ``jade``, ``jade_eco1`` and
       ``jade_1100`` from an emptied stage folder to their released DEFs
       after the level was added (run ``rebuild-released``).
   * - R26
     - ``[power]`` left the mode and the run open, so a figure from scan
       shift or from an idle tail could pass 80.0 mW with nothing saved.
     - serious
     - The locked ``[power]`` names mode ``func`` and the run
       ``test=workload``, and a locked goal holds ``workload_ns`` between
       48,000 and 50,500.
     - Sign-off's power and goals checks on ``jade_lp`` (run ``lp-whole3``:
       ``workload_ns`` 49,234).
   * - R27
     - A fourth level would overrun CI and the machine: CI took 80 minutes
       idle and 159 beside other runs, clean-10 took 174 minutes for three
       levels, and two sign-offs side by side have been killed for memory.
     - serious
     - Sign-off runs stay one at a time. CI runs ``jade_lp``'s function
       groups and its flow to GDS after the other levels, and its header
       says what it leaves to ``make signoff``. Each level can be run alone
       (``SIGNOFF_LEVELS``). The first synthesized count, 107,844 cells, is
       under the 110,000 that one sign-off fits.
     - The stop's CI run and its time. The clean ``make signoff`` of all
       four levels is not yet run (README, section 'Release 1.4').
   * - R28
     - The input stream loads its skid words on the edge where beat 0
       arrives, and the output stage's load follows ``m_axis_tready`` in the
       same cycle, so a unit gate there would drop a frame or repeat or lose
       a result word.
     - serious
     - The skid buffer, the ready flop and the output stage stay outside
       every gate, the input stream gets none, and the output unit's core is
       gated from its own registered state.
     - ``tests/lp/stream.sh`` on ``jade_lp``'s RTL: beat 0 after idle gaps
       of 300 to 3,000 cycles, each taken in its first cycle, and
       ``m_axis_tready`` held low across the end of a result and across the
       output core's gate closing, every result word delivered once. The
       locked testbench's stream runs pass on the RTL and in sign-off's gate
       simulation.

Findings after release 1.4
--------------------------

Two faults were found in RTL that every level carries, one in the output
unit's pairing and one in the register block.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - Two paths that share a delay or an angle and that the smoothing leaves
       correlated came out with biased angles and powers, because the pairing
       took the diagonal of the symmetrized solutions, which are the
       eigenvalues only for uncorrelated paths. Two clean paths at one delay
       2.6 rad apart were 0.025 rad and 5% off.
     - serious
     - A sweep of shear pairs after the Jacobi sweeps makes the pairing a
       similarity of the unsymmetric solutions, and the power follows from
       the transform and its inverse (specification, section 'Pairing and
       power'). A one-slot update, a chained CORDIC start and a divider of
       two bits a cycle keep the unit at 4,356 cycles a matrix.
     - The model's self-test (``python3 model/out.py --selftest``), the
       correlated-pair test (``--pairs``, 49 frames, one listed miss set by
       the engine's eigenvectors) and the output unit bench's chain run on
       the RTL, bit-exact. The block testbench measures 4,445 cycles per
       estimate (``test=workload``).
   * - R30
     - After a core release the core took a configuration word that the
       fabric had loaded before it saw the release. A ``CONFIG`` write that
       ended just before the release, or a fabric reset just after it, was
       lost for the frames that followed, and ``s_axis_tready`` rose under
       the old configuration.
     - serious
     - The configuration handshake launches a word only while the fabric
       sees the core out of reset (specification, section Resets).
     - Register block unit bench (``bash tests/regs/run.sh``, all ten runs
       at both grades, and revision 1.1's copy): per run 40 writes ending
       20 to 220 ps before the release, 72 fabric resets around it and 32
       core resets inside a fabric reset, each checked for the value that the
       core holds when ``cfg_valid`` rises.
