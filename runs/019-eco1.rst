Revision 1.1 in metal
=====================

Revision 1.1 adds ``READY`` (``IRQ_STATUS[3]``), its enable and the new
``VERSION``. The level ``jade_eco1`` makes it on the spare cells of the base's
routed database, with pins connected and disconnected and nothing else, and
signs it off with the same targets as ``jade`` and a frozen check that finds
no cell added, removed, moved or resized.

The script
----------

``flow/eco1.tcl`` reads the base's final database (run ``base-whole2``, DEF
SHA-256 da4f33a0...) and writes the ECO's ``6_1_fill.odb``, from which the
flow's final report and GDS steps write the ECO's database, DEF and GDS
(``make LEVEL=jade_eco1 final``, about 2 minutes with the held routing). It taps eight nets that
synthesis named in the base netlist, the nets that bits 0 to 2 of the same
registers use (the block's reset, the ``IRQ_STATUS`` write strobe, the
``IRQ_ENABLE`` load, the read selects of ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``VERSION``, and the read-data hold), checks each against the function of its
driver, and builds bit 3 and bit 16 the same way. The three flops stand for
``status_busy_q``, ``irq_status[3]`` and ``irq_enable[3]``. The last is in the
gated settings clock in the RTL and an ungated spare with a hold path in the
layout, which sign-off's equivalence reads as an enable.

Each gate takes the nearest free spare of its type among the register block's
groups; the ``ahb_hwdata[3]`` buffer takes the BUFx4 of the core group nearest
the pin (``spare_g064``, 18 um from it), because sign-off wants a buffer at
every port that switches and the wire to the register block is 174 um. The
script clears dont_touch on the cells it takes, destroys the wires of every
net whose pins changed, sets dont_touch again and writes the patched database
and DEF. The changed nets are then routed alone with every other net held
(section 'Held routing').

.. list-table::
   :header-rows: 1

   * - Spares taken
     - Count
   * - NAND2x1
     - 8
   * - NOR2x1
     - 6
   * - INVx2, INVx4
     - 8
   * - AOI22x1
     - 2
   * - OAI22x1
     - 1
   * - SDFHx1
     - 3
   * - BUFx4 (core group, port buffer)
     - 1

``runs/spare-inventory.csv`` and ``runs/spare-inventory-jade_eco1.csv`` give
the inventory by group and type before and after (``make spare-inventory``),
and ``doc/spares-jade_eco1.png`` shows the groups and the cells in use. The
ECO's inventory that landed with ``eco-whole1`` had been written before the
port buffer was added, and showed both buffers of ``spare_g064`` free; it was
written again on the held routing and now shows one of them taken.

Changed nets
------------

53 nets changed pins: 26 new ones (``eco1_*``), 9 tie nets of the groups
used, the three spare flops' chain links (their QN, now also read by the new
logic), the three base flops' old D nets, which the new logic reads, eleven
tapped base nets (the eight named ones and the three status flops' outputs)
and the port net. Their wires after the ECO, from the script's report
``eco1_nets.txt``:

.. list-table::
   :header-rows: 1

   * - Net
     - Length
   * - ``eco1_data_3`` (port buffer to the register block)
     - 172.2 um
   * - ``_028619_`` (block reset, one more load)
     - 38.5 um
   * - ``ahb_hwdata[3]`` (pin to the buffer)
     - 27.2 um
   * - every other changed net
     - 18.3 um or less

The lengths are those of the held routing (commit dd5dfcf), 615.5 um in all.
The first, incremental route (run ``eco-whole1``) gave 173.6, 34.7 and 27.2 um
for the first three.

Held routing
------------

The first ECO routed the changed nets incrementally in the session that made
the edits. Its router also moved one via of one neighbouring net
(``net639``, an input buffer's net in the register block) by 0.048 um, so
sign-off's frozen check counted 54 nets rerouted for the 53 changed (run
``eco-whole1``). Since commit dd5dfcf the ECO stage runs three sessions, as
sign-off's closing notes describe for held wiring (section 'ECOs'):

1. ``flow/eco1.tcl`` makes the edits, destroys the changed nets' wires and
   writes the patched database and its DEF.
2. ``flow/eco1_route.tcl``, a scratch session, reads that DEF and turns each
   of the other 124,519 nets into a special net whose special wires are its
   present shapes: 2,610,002 segments, vias and patches, each net's shapes
   held to its wire's bounding box. The global router then routes the 53
   changed nets (615 um) and the detailed router makes 2 violations in its
   first pass (one metal spacing each on M2 and M5) and none after its
   second. The session writes the changed nets' wires as text.
3. ``flow/eco1_wires.tcl`` puts those wires into the patched database, reads
   each back and compares it with its text, and writes ``6_1_fill.odb``.

``scripts/eco_nets_check.py`` then compares the final DEF with the base's:
the 124,519 other nets' entries are equal word for word, the special nets
(the supply grid) are equal, and each of the 53 changed nets carries the
wiring that the scratch session routed. It fails the stage on any
difference, and ``make check-negative`` shows it failing on a copy of the
base's DEF with one via moved by 0.048 um (case ``eco-net-moved``).

Mistakes found on the way
-------------------------

- The first mapping used ``_028620_``, which synthesis made as the
  complement of the block's reset. Repair had since put an inverter pair into
  that net, so the name carried the reset itself. Equivalence found it ("the
  designs differ at irq in frame 2"), and its trace showed ``_028620_`` high
  in reset. The script now makes the complement from ``_028619_`` with a
  spare inverter, and checks each tapped net's driver.
- ``ahb_hwdata[3]`` had no port buffer, since revision 1.0 does not read it.
  The first ECO wired the pin straight to two gates, and sign-off's
  electrical check failed ("1 ports meet logic with no buffer or pad
  between: ahb_hwdata[3]").

Timing of the changed paths
---------------------------

On sign-off's parasitics of ``eco-whole1`` (the flow's timer with SS and FF
SPEF read per corner, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``irq_status[3]`` (spare_regs080_flop_a)
     - +963.9 ps, from ``ahb_hwdata[3]``
     - +48.7 ps
   * - ``irq_enable[3]`` (spare_regs081_flop_a)
     - +977.2 ps
     - +53.0 ps
   * - ``status_busy_q`` (spare_regs080_flop_b)
     - +2,224 ps
     - +44.3 ps
   * - ``rdata_q[3]``
     - +427.6 ps, from ``ahb_haddr[4]``
     - +50.4 ps
   * - ``rdata_q[16]``
     - +502.6 ps
     - +58.0 ps
   * - ``irq``
     - +1,970 ps
     - +44.9 ps

No path needed a spare buffer or a detour for timing.

Sign-off
--------

Run ``eco-whole1`` is ``signoff run signoff/jade_eco1.toml -j 8 --record`` on
the layout of commit 257a9cb: SIGNOFF PASS, 29 checks. Setup +18.6 ps and hold
+10.0 ps at the worst corners, 104.2 mW, IR drop 2.35% and 2.12%, the same
paths as the base. The frozen check finds 0 cells added, removed, moved or
resized and no change to base layers, pins, pin order or outline. Sign-off's
equivalence proves 21,092 of 21,092 registers' next states and 102 of 102
outputs against the synthesized revision 1.1 RTL, gate simulation passes all
nine runs of the patched testbench on the final netlist, and the mutants'
survivors are 17, 27, 92 and 99, the released five less one (none in the
revision 1.1 logic).

Run ``eco-held1`` is the same command on the held routing (commit dd5dfcf,
final DEF b5b5fdc6...): SIGNOFF PASS, 29 checks, in 27 minutes. The frozen
check finds 0 cells added, removed, moved or resized and counts 53 nets
rerouted, the changed nets and no other. Setup +18.6 ps at SS and hold +10.0
ps at FF, 104.2 mW, IR drop 2.35% (VDD) and 2.12% (VSS), wire length
717,135 um (15 um more than ``eco-whole1``), 0 router violations and no open
net; equivalence again proves 21,092 of 21,092 registers and 102 of 102
outputs, gate simulation passes every run, and the survivors are 17, 27, 92
and 99 again. ``runs/signoff-slack-jade_eco1.csv`` now holds this run's
figures; no corner or mode moved by more than 0.11 ps.

Run ``clean-10`` is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
from a clean clone of commit 1a05eab with an empty build folder and HOME.
It built the base again to DEF da4f33a0... and the ECO again to DEF
b5b5fdc6..., the same files as in ``base-whole2`` and ``eco-held1``, with
the wiring check passing. The ECO's own checks passed, and sign-off with the
release bars gave SIGNOFF PASS, 29 checks, with 53 nets rerouted and the
figures of ``eco-held1``.

Equivalence
-----------

Sign-off's equiv proves the ECO netlist against the synthesized revision 1.1
netlist (``files.synth``), register by register, and the project's own
equivalence check proves that netlist against the revision 1.1 RTL
(``make LEVEL=jade_eco1 equivalence``, 67 s). Together they take the ECO
netlist to the RTL. The own check could not do it in one step. Its hints are
the synthesis' intermediate netlists, which follow the revision 1.1 synthesis
and not the base's, from which the ECO netlist comes. Run on the ECO netlist
against the RTL it ended undecided every time:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - as ``jade``
     - hints of the revision 1.1 synthesis
     - no relation between the registers found (186 s)
   * - spares renamed
     - the three spare flops given their registers' names in the check's copy
     - the same
   * - reset named
     - ``reset`` of both resets for 4 ticks
     - wall budget of 900 s spent
   * - clock gates as enables
     - ``clock_gates: as_enables``, with and without the reset
     - no relation found; budget spent
   * - base hints
     - the base's intermediate netlists as hints, reset named, gates as
       enables
     - budget spent at 900 s, and again at 3,600 s ("the search for a
       relation used up its share at 2969 s")

The renaming was taken out again. The first trial, on the first mapping,
found the real fault of the reset's polarity (section 'Mistakes found on the
way').

DRC over the changed nets
-------------------------

The ECO's GDS differs from the base's only in the wires of the changed nets,
so the windows to judge are the 25 that those nets cross (from the ECO's
DEF: the port buffer's wire runs down column 7 and along row 6 to the
register block). As in record 'DRC over the whole die', we computed
sign-off's seeded draw from the ECO's DEF for seeds 0 to 19,999 and picked by
greedy cover the seeds that reach them. ``eco-whole1`` (seed 0) judged 6 of
the 25, and ``signoff run signoff/jade_eco1.toml --only drc --seed N -j 3
--out build/signoff-drc-jade_eco1-sN`` for N = 599, 188 and 24 judged the
other 19, each run passing with no marker in a judged rule. The four runs
together judged 179 of the die's 294 windows, exactly the computed draw.

.. list-table::
   :header-rows: 1

   * - Run
     - New windows
     - Judged so far
     - Changed-net windows judged so far
     - Markers in the rules that stock blocks break too (not judged)
   * - ``eco-whole1``
     - 59
     - 59
     - 6
     - 64,123
   * - ``drc-e599``
     - 43
     - 102
     - 16
     - 64,276
   * - ``drc-e188``
     - 41
     - 143
     - 23
     - 66,032
   * - ``drc-e24``
     - 36
     - 179
     - 25
     - 64,302


The held routing crosses the same 25 windows (computed from its DEF), and
sign-off's draws for seeds 0, 599, 188 and 24 are the same on its DEF. Run
``eco-held1`` (seed 0) and ``--only drc`` runs ``drc-eh599``, ``drc-eh188``
and ``drc-eh24`` (``--out build/signoff-drc-eco-held-sN``, ``-j 3``) each
passed with no marker in a judged rule, so all 25 windows that the changed
nets cross are judged clean on the held routing too. The markers in the
rules that stock blocks break too were 64,169, 64,307, 66,057 and 64,302.

Views
-----

``make views check-views`` for ``jade`` and ``make LEVEL=jade_eco1 views
check-views`` for the ECO both passed. Every one of the twelve corner and
mode figures, timed on the delivered parasitics, equals its sign-off run's
(``base-whole2``, ``eco-whole1``) within 0.1 ps. On the held routing the
ECO's views were written and checked again (``eco-views2``, check-views
passed in 281 s): all twelve figures equal ``eco-held1``'s to 0.1 ps; the spare cells' open
outputs are the 1,121 (base) and 1,094 (ECO) unannotated drivers, none with a
load.

Sign-off's closing notes were corrected after this release's first views:
with several corners loaded in one session, a block's fast timing view takes
the slow clock-to-output and hides hold misses at the top. The views here are
written one corner a session (``tools/views.mk``), and check-views fails
unless the slow model's clock-to-output exceeds the fast one's. In
``eco-views2`` the models give ``core_clk`` to ``m_axis_tvalid`` 237.4 ps at
SS, 170.0 ps at TT and 132.7 ps at FF, so the fast view carries fast delays.
The models are also written from constraints without a driving cell, as the
notes ask.

In the grade's views, hold at FF in shift had read 7.4 ps against sign-off's
8.6 ps on the ``scan_in[0]`` path. The cause is the port budgets' reference
register. The shift constraints take it as the register whose clock arrives
nearest the mean, and each session picks it on its own parasitics. On the
grade, the views' check picked ``u_bank0.rd_data[1]`` (clocked at 116.9 ps at
FF) and sign-off picked ``engines[0].u_engine.u_angle.stage_up[65]`` (118.4
ps), so the input budget of ``scan_in[0]`` starts 1.5 ps earlier in the
check, and the path reads 1.2 ps less hold. The models and the parasitics
are not at fault. In the ECO's views the two sessions again pick different
registers (``u_cov.lanes[3].u_lane.u_col_q[1]`` and
``engines[1].u_engine.u_regfile.matrix_words[41].value[3]``), but the worst
hold at FF in shift is a register path there (+10.0 ps in both), and
``scan_in[0]`` reads +20.1 ps in the check, so the figures agree.

Not done
--------

- Done since: the changed nets are routed alone with every other net held
  (section 'Held routing'), and the frozen check counts 53 nets rerouted
  (``eco-held1``).
- The own equivalence check does not prove the ECO netlist in one step
  (section 'Equivalence').
