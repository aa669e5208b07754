Whole sign-off run: SIGNOFF PASS
================================

Run ``whole-3`` took the layout of commit 905693d (``make final`` on a build
whose synthesis, floorplan, placement and tree were current, so only routing
and the final stage ran again; the result equals run ``whole-2``'s figure for
figure) through every check in 57 minutes with four cores
(``signoff run signoff/jade.toml -j 4 --record``). The verdict::

    SIGNOFF PASS jade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` did not change: every recorded figure equals whole-2's.
The two checks that failed there now pass with the entries of
``signoff/jade.toml``::

    PASS  structure    7 of 7 items passed
          unread_input: 0 unlisted unread inputs
    PASS  crossings    8 of 8 items passed
          unlisted/func: 0 crossings with no [[crossing]] entry
          reset/core_rst_n 2, reset/fabric_rst_n 2, synchroniser/core_rst_n 2,
          other/core_rst_n 6414, synchroniser/...request 4, qualified/...held 71

Excerpts of the other checks::

    slack setup/func/SS   +0.023758 ns  engines[1].u_engine.u_angle.stage_y[81] to stage_y[126]
    slack hold/func/FF    +0.007744 ns  u_out.u_core.u_regfile.word_gates[63].value[23] to word_gates[66].value[19]/SI
    slack hold/func/SS    +0.024247 ns  engines[1].u_engine.u_angle.stage_x[36] to u_regfile.vector_words[119].value[6]/SI
    slack setup/shift/SS  +0.63536 ns;  output_hold/func/FF +0.036811 ns (scan_out[11])
    clocks port_skew/func/SS/core_clk 11.0 ps (at most 47.6); slew/func/TT 29.0 ps (at most 60)
    electrical slew/func/SS worst 0.2812 ns (at most 0.32), 0 pins over
    routing   0 of 128508 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    drc       deck ran 258 rules on 59 of the die's 294 windows; 0 GDS wires or cells missing
    lvs       7 of 7 (no LVS deck for asap7: metal and vias traced to the cells' pins)
    ir        VDD 2.1887 % (13.8 mV at u_bank5.u_macro), VSS 2.0851 % (at most 3)
    power     103.7 mW on test=workload, func, SS (memories as the limits state: an estimate)
    equiv     20976 of 20976 registers proved equal to the synthesised netlist
    rtl       102 of 102 outputs and 18854 of 20976 registers' next states proved
              equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    gatesim   8 runs on the synthesised and on the final netlist, from seed1, seed2, seed3, ones
    coverage  lines 98.6 %, branches 98.4 % (at least 90)
    mutants   28 of 30 (at least 26); control 17 of 20 (at least 14)
    goals     estimate interval 4445, matrix 8811, pivot turnaround 3 cycles

Notes that sign-off printed and that bound these figures: the memories'
timing views are typical only, so paths that touch them are estimates; the
DRC deck ran on 59 of 294 windows (a ``--seed`` draws others); 70,765 DRC
markers lie in 14 rules that stock blocks break too and are not judged; and
glitch power is left out.

The flow's global route of this layout left 16 gcell edges over the adjusted
capacity by 16 tracks, and 5 edges by 5 tracks after the repairs, all with
free tracks; the detailed router ended with 0 violations.

Surviving mutants
-----------------

Five mutants of the draw survive, the same as in whole-2. Each was read
against the RTL; none has been caught by a new test.

- 17, ``report_matrix_cycles[8]`` stuck at 0. The engine's count runs from a
  matrix's first load word to its last write, and every matrix takes the same
  8,811 cycles (0x226B, bit 8 clear); after a core reset it is 0. No input
  sequence sets bit 8, so no test can catch it.
- 27, engine 1's register-file ``read_enable`` stuck at 1. The enable only
  keeps the read registers still when no read is issued. With it stuck at 1
  in both engines, all eight testbench runs pass (run ``mutant-re``, a
  scratch copy of the RTL, 31 s): no output uses the extra reads. We judge it
  a power-saving enable; sign-off's proof did not finish within its time.
- 92, the output unit's exponent register captures while the fetch is busy
  instead of while it is idle. The engine holds its exponent until it is
  released, and the job takes the exponent before the release, so the
  captured value is the same. We judge it equivalent.
- 109, the divider's ``forced`` flag is written on every cycle but the
  prepare cycle. Its inputs are held from the start pulse on, so the flag
  differs only in the first busy cycle, when nothing reads it. We judge it
  equivalent.
- 99, the configuration handshake's held word follows the fabric-side
  register at every cycle instead of at each launch. The handshake relaunches
  whenever it is idle, so the original delivers a new CONFIG value at the
  next round trip and the mutant may deliver it one round trip earlier; both
  lie within the 20 fabric cycles that the register map allows, so no test
  from the specification can tell them apart. What the mutant breaks is the
  held word's stability while the core copies it, which a zero-delay
  simulation cannot show. That stability is the condition under which the
  crossing is listed as qualified in ``signoff/jade.toml``; the crossings
  check reads the structure, not this mutant. It stays listed as a survivor.
