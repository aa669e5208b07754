Spare cells and the new base
============================

The released layout of ``jade`` carries no spare cells, so a change after
tape-out would need new base layers. The new base is ``jade`` rebuilt from the
same RTL with spare groups, the grade's power-grid settings and the released
pin list. It closes at 0.952 ns with every target, and its one global-route
edge over capacity is gone. The grade keeps its released layout.

Sizing the register block's pool
--------------------------------

Revision 1.1 was synthesized first (``make LEVEL=jade_eco1 synth``). Its 21,578
registers are the base's 21,575 and three more (``u_regs.status_busy_q``,
``u_regs.irq_status[3]``, ``u_regs.irq_enable[3]``), so the change is local to
the register block. We mapped it onto the group mix by hand, onto the base's
own nets, as ``flow/eco1.tcl`` writes it: the set, clear, enable, interrupt
and read-data logic of the two new bits and of ``VERSION`` bit 16, each bit
built like bits 0 to 2 of the same registers.

.. list-table::
   :header-rows: 1

   * - Type
     - Revision 1.1 takes
     - Eight register-block groups hold
   * - NAND2x1
     - 8
     - 16
   * - NOR2x1
     - 6
     - 16
   * - INVx2, INVx4
     - 8
     - 24
   * - AOI22x1
     - 2
     - 8
   * - OAI22x1
     - 1
     - 8
   * - SDFHx1
     - 3
     - 16
   * - BUFx2, BUFx4
     - 0 (one BUFx4 of a core group buffers ``ahb_hwdata[3]``)
     - 16

Six groups would have held 12 NAND2 gates against the 16 that twice the
change needs, so the register block has eight. The first count was 24 gates;
the ECO then needed an inverter for the block's reset (record 'Revision 1.1 in
metal') and a port buffer, and the pool still holds twice every type.

The groups
----------

``flow/spares.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``,
set only in ``flow/jade/config.mk``). It places 82 groups of 16 cells, 1,312
in all (1.1% of the final 119,099 cells): 74 on a 20 um grid over the
standard-cell area, with a second grid offset by half a pitch inside the
boxes of the two sequencers and the frame control, and 8 spread over the
register block's box (the middle 80% of its ``fabric_clk`` flops, 123.6 to
133.5 um by 52.2 to 71.0 um). Each group stands FIRM in one row, in the
nearest free span clear of taps, blockages and earlier groups. Its inputs are
tied to the group's TIEHI or TIELO, its gates and tie nets are dont_touch,
and its two flops take the ungated clock root of their domain and are spliced
into the chain of the nearest flop of that domain. The placer then
legalised the logic round them, and none moved or changed master through the
tree, repair and routing (``scripts/spare_inventory.py``, all 1,312 in place).

Two first tries failed and were mended before the run below:

- The splice moved only the SI pins on a flop's QN net, so where the next
  link passed through an inverter pair the chain forked. ``check_floorplan.py``
  failed 8 chains ("chain 3: does not reach scan_out[3] after 16 flops"), and
  the tree stage stopped in the chain reorder. A spare now follows only a flop
  whose link is direct.
- The tie nets had the tie cells' names. Sign-off's equivalence stopped
  reading the netlist ("Cannot add cell `\\spare_g000_tie_hi' because a
  signal with the same name was already created"), so the nets are now
  ``spare_*_low`` and ``spare_*_high``.

Grid and pins
-------------

The base takes the grade's grid settings (``JADE_M5_OFFSET`` 1.65 and on-track
rail stacks at minimum width on M3 and M4) and the released pin list. All 261
pins of the final DEF match release 1.2's in layer, shape and place (only the
DEF's PLACED becomes FIXED), and the grade's frozen check of its pins and
outline against the new DEF passes (``signoff run signoff/jade_1100.toml
--only frozen``, 3 of 3).

Result
------

Run ``base-whole2`` is ``signoff run signoff/jade.toml -j 8 --record`` on the
layout of commit cdfc07f (final DEF SHA-256 da4f33a0...): SIGNOFF PASS, 28
checks, 27 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``whole-6``)
     - New base (``base-whole2``)
   * - Setup at SS, func
     - +21.6 ps
     - +18.6 ps
   * - Hold at FF (SS)
     - +8.9 ps (+27.7 ps)
     - +10.0 ps (+26.9 ps)
   * - Power at SS
     - 104.2 mW
     - 104.2 mW
   * - IR drop VDD, VSS
     - 2.18%, 2.07%
     - 2.35%, 2.12%
   * - Cell area
     - 18,887 um2
     - 18,970 um2
   * - Utilization, final
     - 75.7%
     - 76.0% (74.1% placed)
   * - SLVT share placed, final
     - 14.3%, 16.6%
     - 14.1%, 16.5%
   * - Global-route overflow after repair
     - 1 edge
     - 0 (2 edges after the first route's own iterations, 0 after
       repair_design and after repair_timing)
   * - Router violations, open nets
     - 0, 0
     - 0, 0
   * - Mutants caught, line coverage
     - 28 of 30, 98.6%
     - 28 of 30 (survivors 17, 27, 92), 98.6%

Timed endpoints rose from 86,470 to 86,798, the 164 spare flops' D and SI.
The drop rose by 0.17 points on VDD, at the same memory (``u_bank5``), from
the grid's moved straps. Global routing leaves two edges over after its own
iterations, and none after either repair.

The views of the base are in record 'Revision 1.1 in metal' (section
'Views'), beside the ECO's.

DRC over every window
---------------------

The base has a new GDS, so every window was judged again. As in record 'DRC
over the whole die', we computed sign-off's seeded draw from the final DEF
for seeds 0 to 19,999 (seed 0 is the default; the computed draw for it
matched ``base-whole2``'s 59 windows exactly) and picked by greedy cover the
15 seeds that reach the other 235. Each ran as ``signoff run signoff/jade.toml
--only drc --seed N -j 3 --out build/signoff-drc-jade-sN``, two at a time,
15 to 25 minutes each with the rest of the machine busy. Every run passed,
with no marker in a judged rule, and each gained as many windows as the
computed draw foretold, so all 294 windows are judged clean
(``scripts/drc_windows.py``).

.. list-table::
   :header-rows: 1

   * - Run
     - New windows
     - Judged so far
     - Markers in the rules that stock blocks break too (not judged)
   * - ``base-whole2`` (seed 0)
     - 59
     - 59
     - 64,090
   * - ``drc-s14123``
     - 56
     - 115
     - 64,948
   * - ``drc-s4261``
     - 47
     - 162
     - 64,993
   * - ``drc-s7499``
     - 37
     - 199
     - 63,404
   * - ``drc-s11520``
     - 29
     - 228
     - 66,145
   * - ``drc-s33``
     - 22
     - 250
     - 66,073
   * - ``drc-s16896``
     - 16
     - 266
     - 62,450
   * - ``drc-s7176``
     - 9
     - 275
     - 63,226
   * - ``drc-s1618``, ``drc-s1892``, ``drc-s4738``
     - 5, 3, 3
     - 286
     - 66,043, 62,800, 64,558
   * - ``drc-s611``, ``drc-s3220``, ``drc-s9600``
     - 2, 2, 2
     - 292
     - 64,157, 64,102, 66,433
   * - ``drc-s54``, ``drc-s98``
     - 1, 1
     - 294
     - 63,208, 65,280
