jade_lp layout
==============

``jade_lp`` is revision 1.1 with its memory clocks gated, two idle unit
gates and a threshold-voltage recovery after routing, laid out from
synthesis in ``jade``'s die, pins and macro places, with the base's spare
cells and grid settings (JADE block specification, section 'Low-power level
jade_lp'). This record follows the level from its first synthesis to the
sign-off of its layout. Its power plan is the page 'Power plan for jade_lp',
read from revision 1.1's run ``eco-held1``.

Synthesis
---------

With the memory clock gates alone, synthesis gave 107,844 cells (20,979
registers), and with the unit gates 107,583 cells (20,986 registers). Both
are under the 110,000 cells that one level's sign-off fits on this machine,
and sign-off's size check counts 107,573 in the final run. The unit gates add
12 clock gates and 7 drain flip-flops, and synthesis maps the rest a little
smaller.

Clock tree
----------

``flow/cts_gates_pre.tcl`` found each of the 18 memory clock pins alone on
the output of one gate and took the gates' clock inputs off the tree.
``flow/cts_gates_post.tcl`` hung them, one gate a pin, on the net that feeds
the leaf buffer of the nearest register, as ICGx8DC cells placed at the
pins::

    clock tree: 18 memory clock gates held off the tree, one for each memory clock pin
    clock tree: u_bank0.u_wclk_gate.u_icg on clknet_leaf_31_core_clk for u_bank0.u_macro/wclk (leaf of u_cov.lanes\[0\].u_lane.new_entry\[45\]$_DFF_P_)
    clock tree: u_bank0.u_rclk_gate.u_icg on clknet_leaf_31_core_clk for u_bank0.u_macro/rclk (leaf of u_cov.lanes\[0\].u_lane.new_entry\[45\]$_DFF_P_)
    clock tree: 18 memory clock gates hung on the register tree

The memory paths each have one gated end. ``make LEVEL=jade_lp
report-memory-paths`` gives them on the final layout in the flow's timing
after the tree and after routing, and ``scripts/memory_path_slack.py`` gives
them from sign-off's own timing of run ``lp-whole3``:

.. list-table:: Worst slack of the memory paths (ps), setup at SS and hold at FF
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Paths
     - Tree, setup
     - Tree, hold
     - Routed, setup
     - Routed, hold
     - Sign-off, setup
     - Sign-off, hold
   * - Bank write data (the lane's sum)
     - 599.5
     - 13.7
     - 570.1
     - 17.4
     - 575.0
     - 16.2
   * - Bank write address and enable
     - 559.5
     - 11.7
     - 573.6
     - 16.0
     - 570.3
     - 14.8
   * - Bank read address and enable
     - 234.8
     - 19.3
     - 233.5
     - 19.0
     - 240.7
     - 17.7
   * - Bank read data into the wrapper
     - 626.1
     - 150.2
     - 622.9
     - 150.1
     - 622.8
     - 150.8
   * - Buffer data, address and enables
     - 383.4
     - 13.3
     - 376.9
     - 18.2
     - 362.4
     - 18.8
   * - Buffer read data into the wrapper
     - 607.6
     - 170.8
     - 607.6
     - 169.9
     - 607.2
     - 170.2
   * - Memory clock gate enables
     - 297.0
     - 78.5
     - 287.6
     - 74.8
     - 296.3
     - 73.4

The bank's read-add-write loop runs through the wrapper register and the
lane's pipeline, so its two gated ends are the first and fourth rows. The
flow's routed-stage reports had timed the routed database without its wires,
because the timer sees an extraction only with ``-for_timing`` or through a
SPEF written and read back. They showed memory-input hold at -27.8 ps on
the same layout. ``flow/report_timing.tcl`` and ``flow/memory_paths.tcl``
now extract with ``-for_timing``, and the routed figures above agree with
sign-off's within a few picoseconds. Earlier records that quote the flow's
routed-stage slack from ``flow/report_timing.tcl`` quote it without wires.

Global-route overflow
---------------------

The first layout, with jade's placement settings, ended global routing 21,
21 and 13 gcell edges over their adjusted capacity after the first route,
after ``repair_design`` and after ``repair_timing``. Every edge but two was
horizontal and lay on an M5 strap column through the output unit's register
file, which this placement put on the east edge, near its result pins, rather
than south-west of engine 1 as in ``jade``. This is the cause that record
'Overflow at the strap columns' found in the grade. Each trial below ran the
level's flow with one change, in a build folder of its own, to detailed
routing. Slack is the flow's own figure on extracted wires after the last
repair (``RCX-0910``).

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 16 12

   * - Run
     - Change
     - Overflow (edges)
     - Setup, hold (ps, flow)
     - Router violations
   * - ``lp-1``
     - memory gates, jade's settings
     - 21, 21, 13
     - +17.7, +6.8
     - 0
   * - ``lp-pad1``
     - 1 site of padding each side of the output register file's cells
     - 8, 2, 1
     - +16.0, +9.5
     - 0
   * - ``lp-pad2``
     - ``lp-pad1`` and a soft blockage from (17.8, 38.0) to (20.8, 100.5) um
     - 4, 1, 1
     - +10.8, +9.9
     - 0
   * - ``lp-blk3``
     - the blockage alone
     - 19, 6, 3
     - +17.4, +6.3
     - 0
   * - ``lp-pad4``
     - 2 sites of padding and the blockage
     - 3, 0, 0
     - +19.3, +9.5
     - 0
   * - ``lp-pad5``
     - 1 site on the output register file and on the engines' register
       files, and the blockage
     - 1, 4, 4
     - +10.0, +8.5
     - 0
   * - ``lp-3``
     - ``lp-pad4``'s settings, with the unit gates in the RTL
     - 9, 9, 5
     - +18.8, +9.4
     - 0
   * - ``lp-t6``
     - ``lp-3`` with 3 sites of padding
     - 12, 5, 4
     - +14.6, +9.2
     - 0
   * - ``lp-t7``
     - ``lp-3`` with 1 site on the engines' register files as well
     - 75, 53, 31
     - +17.9, +9.5
     - 0
   * - ``lp-t8``
     - ``lp-3`` with a placement density addon of 0.04 in place of 0.08
     - 22, 12, 2
     - +13.1, +9.4
     - 0
   * - ``lp-t9``
     - ``lp-3`` with a congestion target of 0.90 in place of 0.95
     - 12, 6, 0
     - +16.9, +9.5
     - 0

``lp-pad1`` cleared the strap columns of the register file but left one
vertical edge at the top-right corner of ``inbuf1`` (17.7, 42.8 um), where
the write-data bus that both input buffers take (64 data and 8 address nets,
with their hold buffers) runs north along the buffers' pin edges. The soft
blockage keeps cells out of the 3 um next to those pin edges between the two
buffers. ``lp-pad4`` left no edge over, but the unit gates changed the
netlist, the placer moved the output register file to the north-east, and
five edges stood again on one strap column through it (``lp-3``). More
padding or padding of the engines' files made it worse. A congestion target
of 0.90 (``lp-t9``), which inflates the file's cells further while they are
placed, left no edge over after repair, and ``jade_lp`` takes it with
``lp-pad4``'s padding and blockage (``flow/jade_lp/config.mk``). The level's
own build reproduced ``lp-t9``'s routed DEF bit for bit.

Threshold voltage
-----------------

``flow/vt_recover.tcl`` runs in the level's detailed-route hook after the
repair on extracted wires. On the final layout it swapped 10,771 cells::

    vt_recover: 21351 SLVT cells, 17745 candidates, kept: clock 973 untimed 2 short 2631 dont_touch 0 footprint 0
    vt_recover: 10771 cells swapped from SLVT to LVT in 3 passes (163 s)
    vt_recover: SLVT share 17.58% before, 8.71% after, of 121421 cells
    vt_recover: worst setup slack at SS 16.86 ps before, 17.11 ps after
    vt_recover: worst hold slack at FF 9.54 ps before, 9.54 ps after
    vt_recover: leakage at SS 3.6020 mW before, 3.1901 mW after
    vt_recover: worst setup slack at SS through a swapped cell 30.01 ps

A trial on a copy of ``jade``'s routed database first swapped 9,174 cells
and changed no net, special net or pin in the DEF, only the 9,174 masters'
names. ``scripts/vt_footprints.py`` finds all 212 SLVT masters equal to
their LVT twins in size, site, symmetry, pins and obstructions, and fails on
an SLVT LEF with one pin of ``NAND2xp5`` moved by 0.018 um (negative case
``vt-footprint``). Downsizing was not tried, because a smaller cell changes
the footprint and needs new routing.

Each lever on the routed layout
-------------------------------

Each lever was judged on the routed layout with sign-off's power check on
the workload, which is the figure that the limit judges, rather than by an
estimate at placement. Each row's layout is a separate build, so small
differences of placement and repair come with each lever.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Layout
     - Power (mW)
     - Sequential (mW)
     - Leakage (mW)
     - Setup, hold (ps)
     - Run
   * - revision 1.1 (``jade_eco1``)
     - 104.2
     - 
     - 
     - +18.6, +10.0
     - ``eco-held1``
   * - memory gates (``lp-1``)
     - 75.3
     - 12.8
     - 4.22
     - +24.4, +6.3
     - ``so-lp-t1``, ``so-lp-p1``
   * - and the unit gates (``lp-3``)
     - 74.0
     - 11.5
     - 4.17
     - +25.7, +9.0
     - ``so-lp-t2``, ``so-lp-p2``
   * - and the threshold voltage (final)
     - 73.3
     - 11.5
     - 3.56
     - +23.6, +9.0
     - ``lp-whole1``

The memory gates take 28.9 mW, as the plan predicted (29.0 mW). The unit
gates take 1.2 mW of the plan's 1.9 mW, because the output core's 297
operand registers stay on the free clock and the new gates' trees add 0.2 mW
of clock power. The swap takes 0.6 mW of leakage at SS in sign-off's
figure, more than the plan's 0.1 mW, because it ranks cells by their slack
after routing rather than the plan's bound of 201 ps through every endpoint.
The page 'Power of jade_lp by unit' splits the final figure by unit and by
memory, with each memory's clock duty.

Sign-off
--------

``lp-whole1`` (``signoff run signoff/jade_lp.toml -j 8 --record``) passed
28 checks and failed one: its configuration, copied from the grade's, listed
``ahb_hwdata[3]`` as an unread input, which revision 1.1 reads
(``IRQ_ENABLE[3]``). With the list of ``jade_eco1`` in its place, the same
command ran again on the same layout (final DEF SHA-256 7b9f5f7e..., rebuilt
bit for bit from the committed settings before it ran). That run,
``lp-whole2``, was stopped after the disk filled under it: the trials' build
folders had taken 20 GB, and seven checks could not write their files. The
trials' logs were kept, their folders deleted, and ``lp-whole3`` ran the
same command again.

``lp-whole3`` gave SIGNOFF PASS with 29 checks in 33 minutes::

    PASS  power        4 of 4 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  rtl          7 of 7 items passed, 1985 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS jade_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jade_eco1`` (``eco-held1``)
     - ``jade_lp`` (``lp-whole3``)
   * - Power on the workload at SS (limit 80.0 mW)
     - 104.2 mW
     - 73.3 mW
   * - ``workload_ns`` (48,000 to 50,500)
     - 49,234
     - 49,234
   * - Setup slack at SS, func and shift
     - +18.6 ps, +710.6 ps
     - +23.6 ps, +531.6 ps
   * - Hold slack at FF, at SS
     - +10.0 ps, +26.9 ps
     - +9.0 ps, +22.4 ps
   * - Static drop, VDD and VSS
     - 2.35%, 2.12%
     - 1.45%, 1.30%
   * - Cells synthesized; cell area
     - 107,302; 18,970 um2
     - 107,573; 19,077 um2
   * - Wire length, router violations
     - 717,135 um, 0
     - 729,080 um, 0
   * - Mutants caught, coverage
     - survivors 17, 27, 92, 99
     - 90% and 90%, survivors 6, 17, 27, 92, 99; 98.6% of lines, 98.4% of
       branches

Its figures are recorded in ``runs/signoff.csv``, and the worst slack by
corner and mode in ``runs/signoff-slack-jade_lp.csv``. The run's own DRC drew
59 of the die's 294 windows, and the seeds of the next section judged the
others.

DRC over the whole die
----------------------

Sign-off's deck judges 59 of the die's 294 windows in a run, drawn from its
seed. As in record 'DRC over the whole die', we predicted each seed's draw
from the layout's signal wires, picked seeds by cover, and read the windows
that each run judged back from its own clipped GDS files with
``scripts/drc_windows.py``. Each run is ``signoff run signoff/jade_lp.toml
--only drc --seed N -j 3 --out build/signoff-drc-lp-sN`` on the final GDS,
two at a time, 13 to 30 minutes each. Together with ``lp-whole3`` they judged
all 294 windows, with no marker in any judged rule::

    294 of 294 windows judged, 0 never drawn

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - New windows
     - Windows judged so far
     - Markers in the rules that stock blocks break too (not judged)
   * - ``lp-whole3``
     - 0 (default)
     - 59
     - 59
     - 63,428
   * - ``drc-lp-s29451``
     - 29451
     - 57
     - 116
     - 63,009
   * - ``drc-lp-s206795``
     - 206795
     - 49
     - 165
     - 65,526
   * - ``drc-lp-s154``
     - 154
     - 36
     - 201
     - 66,041
   * - ``drc-lp-s11075``
     - 11075
     - 23
     - 224
     - 64,145
   * - ``drc-lp-s188``
     - 188
     - 12
     - 236
     - 64,736
   * - ``drc-lp-s48911``
     - 48911
     - 12
     - 248
     - 63,496
   * - ``drc-lp-s64018``
     - 64018
     - 12
     - 260
     - 66,900
   * - ``drc-lp-s72429``
     - 72429
     - 11
     - 271
     - 63,830
   * - ``drc-lp-s213554``
     - 213554
     - 12
     - 283
     - 63,477
   * - ``drc-lp-s239042``
     - 239042
     - 7
     - 290
     - 64,787
   * - ``drc-lp-s114848``
     - 114848
     - 4
     - 294
     - 61,894

The first tries of seeds 29451 and 206795 ended in error when the disk
filled (below), and were run again. The markers of the 14 stock rules are
counted, not judged.

Mutants
-------

The draw of ``jade_lp``'s RTL leaves 6, 17, 27, 92 and 99 alive (27 of 30 and
18 of 20 caught, 90% and 90%), and judges 10 equivalent. 17, 27, 92 and 99 are
the survivors of ``jade`` and ``jade_eco1`` in modules that the power patches
do not touch, with the proofs and checks of record 'The undecided mutants
decided'. Mutant 6 holds bit 8 of lane 1's low product at 0. The block
testbench's frames carry block exponents large enough that the error falls
below the last bit of every loaded word. The covariance unit bench's small
and extreme frames load it, and fail on the mutant
(``tests/lp/survivors.sh``, in ``make test``)::

    caught m6_lane_low_bit by tests/cov/run.sh: ERROR: tests/cov/tb_cov.sv:334: load 3 word 1 is -9222, expected 762

The script fails when the patch leaves the design as it is. Sign-off cannot
run our unit bench, so it still counts 6 as a survivor.

The released levels
-------------------

A change to ``tools/flow.mk`` made while the level's routing hook was added
(and taken back) emptied the stage folders of ``jade`` and ``jade_1100``.
Run ``rebuild-released`` (``make LEVEL=jade final``, ``make LEVEL=jade_eco1
final``, ``make LEVEL=jade_1100 final``, then ``make released-layouts``)
rebuilt all three from the floorplan and ECO onwards, and each final DEF
matched its released SHA-256 (da4f33a0..., b5b5fdc6..., da889757...). The
level's routing hook now goes to the flow through the top ``Makefile``, and
``tools/flow.mk`` is unchanged.

Misses on the way
-----------------

- The trials' build folders (20 GB) were left in place, and the disk filled
  during ``lp-whole2`` and the first tries of two DRC seeds. Each was run
  again after the folders were deleted. A trial's folder now goes once its
  figures are read.
- The first routing hook was passed through ``tools/flow.mk``, which is an
  input of every level's floorplan stage, so ``jade`` and ``jade_1100`` were
  rebuilt from their floorplans (``rebuild-released``, identical DEFs). The
  hook now goes through the top ``Makefile``.
- The wrapper benches were written twice, in two sessions started with the
  same task, one of them from a task text that named a file for the
  specification's Style and Tools paragraphs where it should have carried
  them. The two sets were merged (the bank bench of one, the buffer bench,
  scripts and bad designs of the other), and every run was repeated on the
  merged set.

Not done
--------

- The clean ``make signoff`` of all four levels, and ``--release`` runs of
  every level, are in the README's section 'Release 1.4'.
- Downsizing off the critical cones was not tried.
- The memories have a typical view only, so their clock power, like every
  memory figure, is an estimate.
